Slice rebuilds that differed
============================

1 Finding
---------

The slice database that was signed off at commit 92ca312 holds a
synthesized netlist of 16,720 standard cells. Two later builds of the
slice from clean clones hold 16,959: the whole ``make signoff`` run
started at commit f67b367 (Whole sign-off from a clean checkout,
section 2) and the clone in
which the slice margins of commit eee5819 were tried. The only RTL change
between them is commit e3dc0f1, which put the slice's checks under
```ifndef SYNTHESIS``. All three were built at 4 threads. The two clean
clones agree byte for byte in ``1_synth.v``.

The netlists were compared by cell master and by instance name. The
16,720-cell netlist holds 2,225 SLVT cells (13.3%), which the flow's
synthesis never uses. Its 3,816 named instances (registers, clock gates
and macros) are found in the other netlist with the same masters, and
the instances without a match are all automatic names (``_12345_``).

2 Cause
-------

Commit 92ca312 was synthesized again (``make slice-synth`` in a clone,
1 thread) with each dont-use list. The table below gives the netlists.

===============================  =======  =========  =======  ======  ======
Build                            RTL      List       Threads  Cells   SLVT
===============================  =======  =========  =======  ======  ======
signed-off database              92ca312  placement  4        16,720  2,225
92ca312 again                    92ca312  placement  1        16,720  2,225
92ca312 again                    92ca312  synthesis  1        16,481  0
whole sign-off run, clean clone  f67b367  synthesis  4        16,959  0
slice margins, clean clone       e3dc0f1  synthesis  4        16,959  0
===============================  =======  =========  =======  ======  ======

The second row is the signed-off ``1_synth.v`` byte for byte, and so is
the last row against the fourth. Commit f67b367 holds the RTL of e3dc0f1.

Two effects add up to the 239 cells.

The first is the dont-use list. The Yosys log of the signed-off database
lists the patterns that ``mk/flow.mk`` passes to the stages after
synthesis, which allow SLVT:

.. code-block:: text

   dont_use *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R

The clean clones' logs add ``*_ASAP7_75t_SL``. With the placement list,
92ca312 gave the signed-off netlist again. ORFS makes
synthesis inside any call whose target lies downstream, whenever an input
of synthesis (RTL, SDC, Liberty) is newer than the netlist, and it uses
the list of that call. The signed-off database's log also shows that its
synthesis ran in a work folder outside ``build/flow``. The command line
was not recorded, so which call made it is not known.

The second is the internal naming of Yosys. At the same list the netlist
moved from 16,481 to 16,959 cells with commit e3dc0f1, although the
logic that synthesis reads is the same. The slang front end was run alone
on both commits. Its output (RTLIL) is the same line for line once the
automatic numbers are masked and the lines sorted, and the generic
netlists before ABC have the same 13,972 cells of each type. Only the
automatic numbers differ (``$228y`` in place of ``$227y``). At 92ca312
the check blocks were read by synthesis, which drops the assertions
(``--ignore-assertions``) while the blocks still take automatic numbers.
The difference therefore arises in the technology mapping, whose result
depends on the order in which it receives the logic, and that order
follows the names. Synthesis does repeat for one input: the ``1_synth.v``
of the present RTL came out byte for byte the same in six builds, at 1, 2
and 4 threads and from five clone paths.

The checks have been outside synthesis since e3dc0f1, so they no longer
reach it. Two runs of the front end show this. A further assertion added
inside the slice's ```ifndef SYNTHESIS`` block left the RTLIL unchanged,
and commit 92ca312 with its four check blocks put under the same guard
gave exactly the RTLIL of the present RTL.

3 Fix
-----

``flow/common/cxp_partition.mk`` adds SLVT to the dont-use list of the
ORFS synthesis step itself (``do-yosys``), so that synthesis leaves SLVT
out in whichever call runs it. The other stages keep the placement list.
At commit 410db77 with this setting, a synthesis given the placement list
(``make slice-synth SYNTH_DONT_USE=...``) wrote the same ``1_synth.v`` as
the normal synthesis and as both clean clones (16,959 cells, no SLVT).
The same synthesis without the setting is the 16,720-cell row above.

The naming effect needs no change to the flow, because it follows a change
of the RTL text. It will return wherever synthesis reads code that only
simulation needs.

4 Rebuild check
---------------

Two fresh clones of commit 33c1d7a, each with its own build folder, ran
``make slice-final FLOW_THREADS=2`` side by side (ORFS ``NUM_CORES=2``).
Slack at placement is from ``report_checks`` in OpenROAD on
``3_place.odb`` with the flow's ``3_place.sdc`` and placement parasitics,
both corners loaded, and routed slack likewise on ``6_final.odb``. File
checksums are given by their first eight digits. The table below compares
the two builds.

=================================  ==============  ==============
Figure                             rep_a           rep_b
=================================  ==============  ==============
synthesized standard cells         16,959          16,959
SLVT cells after synthesis         0               0
``1_synth.v``                      35b1c7ac        35b1c7ac
placed instances                   19,242          19,242
setup slack at placement, WC       +0.055 ps       +0.055 ps
``3_place.odb``, ``4_cts.odb``     same bytes      same bytes
``5_1_grt.odb``                    e6abddf9        aa7b202e
router violations                  0               0
routed setup slack                 +7.454 ps       +7.454 ps
routed hold slack                  +2.561 ps       +2.561 ps
``6_final.v``, ``6_final.def``     same bytes      same bytes
``6_final.spef`` without date      same bytes      same bytes
``6_final.gds`` without times      45d45892        45d45892
``6_final.odb``                    ec13ffe5        f2b06696
run time, side by side             6,908 s         6,992 s
=================================  ==============  ==============

Both placement paths run from ``u_fwd_fifo.head[0]$_SDFF_PP0_`` to
``fwd_addr[33]``, and both routed paths from ``u_fwd_fifo.head[1]`` to
``fwd_addr[4]``. The routed slacks are read with the flow's
``6_final.spef`` loaded once for both corners, so they are not sign-off
figures.

The databases from global routing on differ in about 1,100 bytes while
their contents agree. ``5_1_grt.odb`` of both clones was written out as
DEF, route guides and preferred pin access points, and all three were the
same. The routing logs agree in every violation count of every
iteration. The difference is taken to be the order of objects that the
two-thread pin access stores. It has no effect on the netlist, DEF, SPEF
or GDS, which are what sign-off and hand-off read.

``1_2_yosys.v`` differs between the clones only in the source paths of its
``src`` attributes (``rep_a`` against ``rep_b``). It holds no date. Only
the SPEF's date line and the GDS's time stamps were masked elsewhere.

The slice margins clone, built at 4 threads, wrote the same
``3_place.odb`` as both clones, so the thread count does not reach
placement. Its clock tree database differs from theirs, because the
slice's constraints have since been given an output hold budget (commit
410db77), which the repair after the tree reads.

5 Not compared
--------------

Sign-off was not run on the two builds, and the odb files from global
routing on were compared by content only at ``5_1_grt.odb``. The tracker
and the top were not rebuilt. The tracker's synthesis already had SLVT
in its list, so the setting adds nothing there. The top's flow (``mk/flow_top.mk``) passes the
same two lists, and its own configuration does not carry this setting.

The signed-off slice database of 92ca312 cannot be rebuilt from any commit
by the committed flow, because of both effects above. The partition views
that the top uses were written from it, so a release needs the slice
rebuilt from its own commit and signed off again.
