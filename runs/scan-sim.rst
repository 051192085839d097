Scan shift simulation
=====================

Every chain of every level was flushed in shift mode with
``make scan-sim STAGE=3_place`` at commit 0c4937a, on the placed databases
of the slice, the tracker and the top. The routed databases (``6_final``, the default stage)
did not exist yet, and the same command then fails on the missing files.

A netlist of each level was written from its ``3_place.odb`` by
``write_verilog`` in an OpenROAD session that only reads the database. Each
chain was traced in the netlist itself, with no use of the stitch scripts:
from ``scan_in[c]`` through buffers and inverters to the SI pin of a scan
flop, on from its QN, and at the top through the partition pins by the
partition's own trace, until ``scan_out[c]``. The trace gives each chain's
length and inversion, and fails a chain that breaks, forks, loops or ends on
another port. It also fails a level with a plain flop, a scan flop on no
chain, or an SE pin that scan_en does not drive through buffers, and a top
chain that does not pass the partition pin that the interface assigns
(slice ``s`` on bits ``8s`` to ``8s+7``, the tracker on 32 to 35, the top's
own registers on 36 to 39).

Each level was then simulated in Verilator 5.046 with cells from
``read_liberty`` of the typical LVT, RVT and SLVT Liberty, the clock gate and
macro models of sim/, ``scan_en`` and ``test_mode`` at 1 as in the shift
constraints, ``rst_n`` at 1 and every other input at 0, from a random start
(seed 1). Each chain shifted its own pseudo-random sequence for twice the
longest chain plus 64 cycles of the 100 MHz clock, and every output bit after
the first pass through the chain was compared with the input bit that
entered the chain's length earlier, inverted where the chain inverts.

1 Results
---------

The table below gives the chains of each level. ASAP7's SDFH has only QN,
so a chain inverts when its number of stages is odd, and none of the paths
between stages holds an inverter.

===========  ======  ===========  ==================================  ===============  ======
Level        Chains  Scan flops   Length                              Inverting        Result
===========  ======  ===========  ==================================  ===============  ======
cxp_slice    8       3,745        468, chain 7 469                    chain 7          PASS
cxp_tracker  4       1,527        382, chain 0 381                    chain 0          PASS
cxp_top      40      1,417 own    0 to 31 as the slices, 32 to 35 as  chains 7, 15,    PASS
                                  the tracker, 36 to 38 354, 39 355   23, 31, 32, 39
===========  ======  ===========  ==================================  ===============  ======

The top's chains 0 to 35 hold no flop of the top: the path from the pin to
the partition and back has buffers only. Each chain compared 446 to 648
bits, and no bit differed. Lines of the summary:

.. code-block:: text

   Level         Chain  Length  Result
   cxp_slice         7     469  PASS
   cxp_tracker       0     381  PASS
   cxp_top          31     469  PASS
   cxp_top          39     355  PASS
   SCAN-SIM PASS
   scan-sim: stage 3_place, 148 s

From an empty build folder the target took 155 s, of which the top's
Verilator build is about 93 s (two jobs).

2 Self test
-----------

``make scan-sim-selftest STAGE=3_place`` runs the same trace and simulation
on three copies of the tracker netlist, each with one fault placed on a
stage taken from the good copy's trace. The check failed on every copy, on
the chain that was broken, and passed on the good netlist. The table below
gives the faults and what was seen.

=====  ==================================================  ===================================================
Case   Fault                                               Result
=====  ==================================================  ===================================================
cut    SI of stage 191 of chain 1 tied low                 FAIL, trace: broken after 191 stages
swap   SI of the middle stages of chains 2 and 3 swapped   FAIL, trace: chain 2 ends at ``scan_out[3]``
clock  middle stage of chain 0 clocked on the falling      FAIL, simulation: 217 of 447 bits differ
       edge through an added inverter
=====  ==================================================  ===================================================

The clock case passes the trace, since the chain is whole, and only the
simulation sees the stage that is one half cycle early. The partitions were
placed again while this record was written, and a repeated run on the new
databases gave the same chains and results. The self test took
72 s.

3 Not checked
-------------

The routed netlists were not run. The simulation has no delays, so hold in
shift is left to sign-off's timing of the shift mode, and capture and
launch with ``scan_en`` at 0 were not simulated. Verilator is two-state, so
an unknown on a chain is not modelled. Functional inputs were held at one
value during the shift.
