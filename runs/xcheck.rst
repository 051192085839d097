Four-state reset simulation
===========================

``make xcheck STAGE=3_place`` at commit 0c4937a ran the whole proxy in Icarus Verilog 13.0,
with the four slices and the tracker inside ``cxp_top``, so that one run
covers the control outputs of every level. It ran three builds of the same
testbench: the RTL of the file lists as written, the Yosys ``read_slang``
elaboration of the same files written back as Verilog (hierarchy kept,
processes lowered to multiplexers), and the placed netlists of all three
levels written from their ``3_place.odb``, with cells from ``read_liberty``.
Macros and the clock gate take the models of sim/. Every register and
memory starts unknown.

``rst_n`` is held low from time 0 for 4 cycles of the 960 MHz clock, the
interface's minimum, and is then released. The outputs are judged in the
middle of every cycle from the first rising edge after ``rst_n`` rises
(cycle 5), which is the edge at which the reset, two synchronizer and two
pipeline stages behind the pin, reaches the partitions. The window runs to
cycle 504. It is idle through the tag walk until cycle 268, when the
tracker and the slices are ready and ``lnk_link_up`` rises, and then
carries a little traffic: a missing snoop, a fill and an invalidating snoop
that hits and is forwarded and answered over the link, nine exclusive fills
to one set, which make a victim and a back-invalidate, five AHB transfers
with one ERROR, and a downgrading snoop that hits.

1 Outputs judged
----------------

The 57 outputs below must be 0 or 1 in every cycle of the window. The data
buses are judged while their valid is high (``fab_snp_rsp_data``,
``lnk_tx_data``) or in the last cycle of a read data phase (``ahb_hrdata``). The run
also fails when the traffic did not flow (fewer than 3 responses, 1
forwarded or 2 link messages), when an RTL assertion fires, and on the
watchdog.

============  =====  ==================================================================
Level         Count  Outputs
============  =====  ==================================================================
cxp_top       8      fab_snp_req_ready, fab_fill_ready, fab_snp_rsp_valid, lnk_tx_valid,
                     lnk_rx_credit, lnk_proxy_up, ahb_hreadyout, ahb_hresp
cxp_slice     4 x 9  ready, credit[1:0], rsp_valid, fwd_req, fwd_eb_valid while fwd_req,
                     evt_forward, evt_local, evt_back_inv
cxp_tracker   13     ready, fwd_grant[3:0], cmp_valid, ans_valid, lnk_tx_valid,
                     lnk_rx_credit, lnk_proxy_up, link_active, evt_link_fatal,
                     evt_rx_drop
============  =====  ==================================================================

2 Results
---------

All three builds passed. The table below gives the runs.

=============  ======  =============================================
Build          Result  Window
=============  ======  =============================================
rtl            PASS    cycles 5 to 504, 3 responses, 2 forwarded,
                       3 link messages
elab           PASS    same
gates-3_place  PASS    same
=============  ======  =============================================

.. code-block:: text

   Run            Result Detail
   rtl            PASS   XCHECK 57 control outputs checked from cycle 5 to 504: 3 responses, 2 forwarded, 3 link messages
   elab           PASS   XCHECK 57 control outputs checked from cycle 5 to 504: 3 responses, 2 forwarded, 3 link messages
   gates-3_place  PASS   XCHECK 57 control outputs checked from cycle 5 to 504: 3 responses, 2 forwarded, 3 link messages
   XCHECK PASS

The target took 34 s from an empty build folder, most of it in the
netlist build. A copy of the testbench that judged from time 0, run once by
hand and not kept, showed 42 of the 57 outputs unknown up to cycle 4 and
known from cycle 5, in the RTL and the placed netlists alike. The two fabric
ready outputs were known from cycle 2.

3 Icarus and the slice
----------------------

Icarus 13 stops in elaboration on the slice as it stood before commit
956c65c:

.. code-block:: text

   cxp_slice.sv:250: assert: ../elab_expr.cc:2677: failed assertion base_index.size()+1 == net->packed_dimensions()

The construct is ``head_op[b].row``, a member of a packed structure taken
from an element of an unpacked array (``op_t head_op [2]``), indexed by the
genvar of a generate loop in a continuous assignment. Commit 956c65c made
the operation arrays packed and takes the row through ``head_row``, and
Icarus 13 has elaborated and run the slice since then, so the rtl build
needs no workaround. The elab build does not depend on Icarus parsing the
RTL and keeps the check running should such a construct return. It is also
less optimistic, since an unknown select of a multiplexer spreads where an
``if`` in the RTL takes its else branch.

4 Self test
-----------

``make xcheck-selftest`` builds two RTL copies, each with the reset
assignment of one control register removed, and runs the rtl and elab
builds of each. The check failed on every copy, on the register that lost
its reset, and passed on the RTL. The table below gives the cases.

============  =======================================  ======================================
Case          Reset removed                            Result, rtl and elab
============  =======================================  ======================================
slice_ready   ``ready_q <= 1'b0`` in cxp_slice         FAIL, u_slice0.ready unknown from
                                                       cycle 5, watchdog (the walk never ends)
proxy_up      ``lnk_proxy_up <= 1'b0`` in              FAIL, lnk_proxy_up unknown from
              cxp_tracker_link_state                   cycle 5
============  =======================================  ======================================

It took 29 s.

5 Not checked
-------------

The routed netlists were not run, and the gate-level build has no self
test of its own: it uses the same testbench and verdict as the RTL builds.
Only the minimum reset from power-up was run, not a reset in mid-traffic or
in test mode, and the scan inputs were held at 0.
