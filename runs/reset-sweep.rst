Reset runs from random starts (release 1.0.2)
=============================================

1 Sweep
-------

The requirements ask for each reset at its minimum length, alone and
together, from a random start state, with an access in the first cycle after
the reset ends. ``make reset-sweep`` runs the testbench's two reset runs from
random power-up states (``+verilator+rand+reset+2 +verilator+seed+N``, seeds
1 to 1000) and from all ones, and passes only when every run of every start
ends with ``BENCH PASS`` and without an error, an assertion, a crash or a
time-out. The runs are the following.

============  ================================================================
Run           Resets
============  ================================================================
reset         power-up at 4 cycles, three 4-cycle resets in mid-traffic with
              both request ports offered through the reset and in its first
              cycle, AHB-Lite probes at edges 1 to 3 and after the release,
              back-to-back resets with gaps of 1 to 4 edges and inside the
              initialization walk, and a reset of the proxy and the chiplet
              together after a link failure
queues_reset  a reset with both queues of one slice full and its forwarded
              snoops held for want of transmit credits
============  ================================================================

``SWEEP=rtl`` runs the RTL, and ``SWEEP=960`` and ``SWEEP=1ghz`` the final
netlists of every level of that revision with functional cell models from
the kit's Liberty (the partitions' netlists stand in for their RTL, so no
RTL assertion runs there). A fault that shows in 0.3% of starts is missed
by 1000 starts with a probability of 0.05, and the faults below showed in 3
to 4% of the gate-level starts. ``make signoff`` runs all three with 1000
starts, and CI runs the RTL with 300 starts. The script's own test
(``tests/test_reset_sweep.py``) shows it failing on a missing ``BENCH
PASS``, a bench error, an assertion, a crash, a hang, a missing binary and no
starts.

2 Release 1.0.1
---------------

The sweep was run on the testbench and RTL of release 1.0.1 (tag
``v1.0.1``), and at gate level on that release's final netlists, which the
run of 47ad5f1 wrote. At gate level the failing starts failed in the
``reset`` run only, and ``queues_reset`` passed from every start. On RTL,
``queues_reset`` failed from the starts at which the RTL assertions stop
the simulation in its first edges.

==========  ============  ==========================  ===================
Sweep       Failed        Check                       Cause
==========  ============  ==========================  ===================
RTL         551 of 1001   ``cxp_top_request.sv:398``  credit checks not
                          to 400                      armed (CL-7)
RTL         39 of 1001    ``cxp_slice_evict_          armed on a power-up
                          buffer.sv:167``, 168        pulse (CL-7)
RTL         13 of 1001    ``link not up``             bench (CL-6)
960 MHz     31 of 1001    ``link not up``             bench (CL-6)
1.0 GHz     31 of 1001    ``link not up``             bench (CL-6)
==========  ============  ==========================  ===================

The tool's lines, for one start of each kind::

  4      reset          [3000] %Error: cxp_top_request.sv:398: Assertion failed in cxp_tb.dut.u_request.unnamedblk11: 'assert' failed.
  5      reset          [2000] %Error: cxp_slice_evict_buffer.sv:167: Assertion failed in cxp_tb.dut.u_slice0.u_evict: 'assert' failed.
  42     reset          ERROR cycle 40: link not up with 16 receive credits and ready 29 cycles after lnk_link_up (0 credits)

The failing seeds are these. A seed gives one start state for one build
only, so the lists cannot be compared across builds. The two gate-level
revisions gave the same list. Verilator draws each variable's start value
from a hash of its name, and the ECO renames no flop.

===========================  =================================================
Sweep and check              Seeds
===========================  =================================================
RTL, evict buffer            5 35 40 59 117 118 176 206 207 220 243 260 296
                             304 315 328 334 345 352 375 400 424 439 450 457
                             491 593 622 716 727 740 748 800 885 895 905 976
                             981 991
RTL, ``link not up``         31 80 196 234 321 426 551 829 846 862 871 932 977
960 MHz and 1.0 GHz,         42 115 216 272 288 305 335 346 406 437 438 449
``link not up``              450 481 486 491 573 582 647 660 675 682 703 704
                             750 794 855 877 890 898 906
===========================  =================================================

The request unit's credit checks failed from 551 starts, most at the first
edge. Since they stop the simulation, the RTL sweep shows the bench fault
only from starts that pass them; built without assertions, the release
bench failed 16 of 300 RTL starts of ``reset``.

3 Fixes
-------

CL-6. ``bring_up`` waited for ``lnk_proxy_up`` from the first falling edge
after ``rst_n`` rose, while the interface defines the port only after edge
5. From a start in which the port powers up at 1, the bench raised
``lnk_link_up`` during the initialization walk and timed out. The bench now
counts power-up from the first reset's first low edge and reads every
output only from the edge after which the interface defines it. The checks
that changed are listed below. None was removed, and each keeps or
tightens what it asserts.

==========================================  ====================================
Check                                       Change
==========================================  ====================================
Readys low in a reset                       also at edge 5 of power-up, which
                                            was skipped
Other reset outputs low                     from edge 6 at power-up too
AHB-Lite ready and OKAY outside a transfer  from edge 4 of power-up, in every
                                            reset
AHB-Lite probes in a reset                  ID read at edge 1, CTRL write at
                                            edge 2 (lost), read at edge 3; the
                                            edge of each probe is checked
Register model                              a write whose data phase ends at
                                            edge 3 or later in a reset is lost
``bring_up``, ``power_up``, ``reset_now``   read ``lnk_proxy_up`` from edge 5
                                            of the latest reset
Link model                                  inactive until edge 6 of power-up
Mid-traffic resets                          start with both readys high (the
                                            bench fails after 200 cycles)
Back-to-back resets                         new rounds with gaps of 1 to 4
                                            edges and inside the walk
==========================================  ====================================

``tests/cases/bench_faults.py`` now tries each fault from 40 random starts
and counts it caught at the first start where it fails with its message
while the unchanged RTL passes. Four faults were added (``lnk_proxy_up``
one edge late, a ready reset lost, an AHB-Lite response in reset, the
FORWARD_ALL reset lost). It passed with 11 of 11 faults caught in 530 s at
3 jobs. The release bench passes two of the new faults.

CL-7. The slice units' checks armed on any cycle of their reset, and the
request unit's credit checks had no arming. Every unit now arms its checks
only once its reset input has been asserted for the minimum 4 cycles, and
the request unit also checks that every later reset reaching it lasts that
long. Arming with a threshold of one cycle brought the failures back
(evict buffer from seed 5, request unit from seed 4, slice from seed 5),
starting armed did so for the FIFO, bank queue and back-invalidate queue,
and a 2-cycle back-to-back reset fired the reset-length check
(``cxp_top_request.sv:416``). These probes were run and not committed. The
edit is under the synthesis guard. The request unit's check process stays
visible to synthesis, because removing it renumbers Yosys's internal names,
and with it gone the top mapped to 6,731 cells instead of 6,547. The
synthesized netlists were compared in section 4.

ECO check (CL-8). ``scripts/eco_targets.py`` compared standard cells only.
It now holds every macro and partition instance to the start's master,
status, location and orientation in every round and hold pass of both
revisions, and in the 960 MHz closing stage before its database is copied
back. ``tests/test_eco_targets.py`` shows it failing on a moved slice macro
(``u_bank1_lo.u_macro``) and a flipped slice copy (``u_slice2``) and passing
on the good pairs.

4 Whole run
-----------

``make signoff RECORD=1 THREADS=7`` ran twice from a clean clone of commit
968f624, each time with ``build/`` linked to an empty folder. Every step of
both runs passed, and both gave SIGNOFF PASS at all six configurations and
the md5 sums of section 5. The first run's build was lost with the machine
before the release runs of the two tops had ended, so the release runs of
section 6 were made on the second run's build, and the figures below are
the second run's (its steps took longer than the first's because CI and
the release runs of the partitions ran beside it)::

  PASS  tracker_final  (954 s)
  PASS  slice_final  (2395 s)
  PASS  top_place  (325 s)
  PASS  top_gds  (1275 s)
  PASS  top_close  (935 s)
  PASS  eco_slice  (246 s)
  PASS  eco_tracker  (190 s)
  PASS  eco_top  (946 s)
  PASS  handoff  (167 s)
  PASS  reset_sweep  (490 s)
  PASS  reset_sweep_1ghz  (462 s)
  PASS  reset_sweep_rtl  (140 s)
  PASS  signoff_cxp_slice  (1510 s)  SIGNOFF PASS cxp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  signoff_cxp_tracker  (990 s)  SIGNOFF PASS cxp_tracker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  signoff_cxp_top  (2067 s)  SIGNOFF PASS cxp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  PASS  signoff_cxp_slice_1ghz  (1547 s)  SIGNOFF PASS cxp_slice_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  PASS  signoff_cxp_tracker_1ghz  (982 s)  SIGNOFF PASS cxp_tracker_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  PASS  signoff_cxp_top_1ghz  (2059 s)  SIGNOFF PASS cxp_top_1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record
  signoff: 0 failed, summary in build/signoff/all/summary.txt

The steps that are not listed (``eco_extract``, the digest, and
``scan_sim``, ``xcheck``, ``flat_sta``, ``clock_report`` and
``check_targets`` in both revisions, and ``check_floorplan``) passed too,
31 steps in all. ``runs/signoff.csv`` came out unchanged in both runs. The
sweeps of the new testbench and RTL read as follows in the second run (the
first run's times were 38, 204 and 183 s, with less beside them).

=========  ===========  ==========  =======  ======================
Sweep      Starts       Runs        Passed   Time (6 jobs)
=========  ===========  ==========  =======  ======================
RTL        1000 + ones  2002        2002     60 s, 131 s with build
960 MHz    1000 + ones  2002        2002     303 s, 479 s with build
1.0 GHz    1000 + ones  2002        2002     280 s, 453 s with build
=========  ===========  ==========  =======  ======================

The ECO target check held every macro and partition in every round of both runs: 4 of
4 in the slice's round 1 and final, 2 of 2 in the tracker's three rounds,
5 of 5 in the 1.0 GHz top's three rounds and in the 960 MHz closing
stage's two hold passes and result. The touched and SLVT shares are those
of release 1.0.1 (slice 0.25% and 3.03%, tracker 0.04% and 0.36%, top
1.24% and 3.02%).

5 Comparison with release 1.0.1
-------------------------------

``build/signoff/all/digest.txt`` of both runs equals the list of
``runs/signoff-47ad5f1.rst`` section 3 for every level's final DEF and
netlist of both revisions (twelve files), and the synthesized netlists have
the md5 sums of release 1.0.1's build. The first run's digest was also
compared line by line with that of the whole run of 4114b5b (release
1.0.1's build) and equals it in every line but three intermediate
databases.

=============================  ================================  =========
File                           md5                               Release
=============================  ================================  =========
``cxp_slice`` ``1_synth.v``    9ab43476cac8bfaf650e7e23559f9b5f  equal
``cxp_tracker`` ``1_synth.v``  636dd5e98bc99f5568992111b14d1af5  equal
``cxp_top`` ``1_synth.v``      1229a6f11c38f7af0ab80048ac5ed5b7  equal
slice ``6_final.def``          6f96786437270fea21c9c2322e64cf2c  equal
closed top ``6_final.def``     a3d00ef0002f2e1de90e048305ce9010  equal
1.0 GHz top ``6_final.def``    82546bfe08f1de9ff797e45d7d226838  equal
=============================  ================================  =========

The three that differ in bytes are the slice's ``5_1_grt.odb`` and
``5_route.odb``, as in every earlier pair of runs, and the top's
``5_1_grt.odb``. Every later file in the list (the top's
``6_final_routed.def`` and every final DEF and netlist) is equal, so the
difference does not reach the layout. The first run's hand-off folders
were compared file by file with those of the 4114b5b run; the second run's
were not, since neither earlier build was left by then. The LEF, Liberty,
netlist and SDC files are byte-equal. The GDS files are equal with the
time stamps of their library and structure records left out, and the SPEF
files with the ``*DATE`` line left out; those stamps are the only
difference.

6 Release runs
--------------

``signoff run --release`` ran at the six configurations on the second
whole run's build, in the checkout of commit 968f624, each in its own output
folder (``build/signoff/release_LEVEL``), the partitions with 2 jobs (the
1.0 GHz partitions with 1, beside the tops' runs) and the tops with 6.
Each gave SIGNOFF PASS, with the record check, which the whole run leaves
out, among the items passed::

  SIGNOFF PASS cxp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cxp_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cxp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS cxp_slice_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS cxp_tracker_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS cxp_top_1ghz: 31 passed; not applicable: antenna, rebuilt, faults

The release is tagged ``v1.0.2`` on the commit that adds this record, which
changes no file that the build reads.

7 Not checked
-------------

- The outputs at edges 1 to 4 of a reset that starts inside an earlier
  reset's initialization walk are defined (0) but not checked. A check of
  them was tried and not kept, because no fault was found that only it
  would catch.
- The gate-level sweep holds no RTL assertion, so the units' checks run
  from random starts on RTL only. Sign-off's gate-level run of the top,
  which puts the partitions' RTL inside the top's netlist, passed its
  four starts.
- Only the start state varies. The testbench's traffic seed stays at its
  default.
- AHB-Lite transfers during the power-up reset are not tested, and the
  interface gives no rule for the idle response in reset beyond the AHB-Lite
  protocol's zero-wait OKAY, which the testbench checks.
- The ``ready_reset_lost`` bench fault is caught from 2 of 60 starts only;
  the fault script fails should a change make it unseen.
- The views were already written one corner a session (design review
  CL-5), as the sign-off tool's notes ask. This was read again and nothing
  was changed.
