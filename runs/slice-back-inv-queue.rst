Slice rebuilt with the back-invalidate queue
============================================

1 Run
-----

The slice was built from RTL to GDS in the working build with the flow
inputs of commit f1b4112 (RTL of commit 6896045, which adds the
back-invalidate queue ``rtl/cxp_slice_back_inv_queue.sv``), at 4 threads,
in about 70 minutes, with the setup margin of 10 ps and the slew margin of
30% of commit eee5819. ``signoff run signoff/cxp_slice.toml`` was then run
on it. The build was not kept (the build folder was lost with the machine);
the figures below are from its logs and sign-off report as read at the time.

2 Figures
---------

===================================  ======================  ===================
Item                                 Slice of commit 92ca312  With the queue
===================================  ======================  ===================
synthesized cells                    16,720 (see note)        17,122 to 17,126
placed instances, routed             20,406                   20,960
hold buffers inserted at CTS         not recorded             2,470
setup at SS, register paths          +1.4 ps                  passes
output setup at SS                   passes                   -4.0 ps, 6 of 135
                                                              endpoints, 9.2 ps
                                                              total
hold at SS and FF                    +5.5 ps                  +4.9 ps
sign-off verdict                     PASS                     FAIL, 27 checks
                                                              passed
===================================  ======================  ===================

Note: the 92ca312 netlist was synthesized with the placement cell list
(``runs/rebuild-repeat.rst``); the range of the new count is over the
rebuilds made while the queue was written.

Every other check passed: bench (15 runs), gate-level simulation (24),
mutants, coverage, DRC, LVS, IR drop. ``record`` failed on figures that
moved with the added queue (cell area 3,072.4 against the recorded
3,001.6 um2, timed endpoints 21,232 against 20,300), which a passing run
renews with ``--record``.

3 The failing path
------------------

The worst output path starts at the queue's head pointer
(``u_back_inv_queue.head[1]``), goes through the 4-entry read mux of the
victim address and the forward port's 2:1 select of the two queue heads,
and ends at ``fwd_addr[6]``. This is the path named in the review table's
row BQ-3 (the address leaves from a queue head). The flow's repair, with a
setup margin of 10 ps, had left these paths at or above that margin by its
global-route estimate; routed and extracted they came out about 14 ps
longer.

4 Decision
----------

The slice's ``SETUP_SLACK_MARGIN`` goes from 10 to 25 ps
(``flow/cxp_slice/config.mk``, commit ebf68ec), so that repair keeps the
measured estimate gap plus about 10 ps in hand. No constraint is loosened
and the RTL is unchanged. The whole sign-off run from a clean checkout at
that commit (``runs/signoff-closure.rst``) is the run that judges the
change.
