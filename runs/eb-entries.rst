Eviction-buffer size
====================

``EB_ENTRIES`` was chosen after the first synthesis, to come nearest the
planned total of about 126,000 placed instances. The slice was synthesized
generically in Yosys (``synth -flatten``, macros as black boxes) at the three
sizes below, and then through the flow at the size chosen.

The table below gives the cell counts of one slice.

=============  ===============  ========  ===========
EB_ENTRIES     generic cells    flops     clock gates
=============  ===============  ========  ===========
16             10,394           2,455     35
32             13,775           3,100     51
48             17,278           3,745     67
=============  ===============  ========  ===========

Even the largest allowed size gives far fewer cells than the planned 24,000,
so ``EB_ENTRIES`` was set to 48 (commit 31fc62d). The flow then gave the
figures in the next table (runs slice-place, tracker-place and
top_place_final in ``runs.csv``).

============================  ==========
Level                         placed
============================  ==========
cxp_slice, each of four       19,062
cxp_tracker                   8,919
cxp_top, own cells            7,229
total                         about 92,000
============================  ==========

The total is about 73% of the planned 126,000. The shortfall stays open in
``signoff/pending``. The tracker holds 7,400 cells against a planned 20,000,
because its entry contents live in the two macros and only a busy map and
queues remain in flops. No logic was added to reach a size. The stage-C
match over 48 entries is the slice's worst register path at placement
(+41 ps with ideal clocks), which is the cost of this choice.
