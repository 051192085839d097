Tracker mutants
===============

The first run of ``signoff run signoff/cxp_tracker.toml --only
lock,design,bench,mutants`` (commit 31fc62d) failed its mutant bar.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 106 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
           note: survivor 0 (all): rtl/cxp_tracker_tx_queue.sv:147: u_tx_queue.evt_back_inv_sent inverted
           note: survivor 19 (all): rtl/cxp_tracker_tx_queue.sv:153: u_tx_queue.send_kind stuck at 0 ...

Four of the survivors sat on ``evt_back_inv_sent``, an event output of the
tracker that the top left unconnected, since BACK_INV_COUNT counts the
slices' victims. A flop that drives nothing has no function, and no test can
observe it, so the output was removed (commit de620a4). The other survivors
(a table read enable held on, one find-first mask bit, a clock-gate clock
inverted, the receive-queue bypass held off) change no port value that the
specification defines within the runs, and they stay as survivors.

The rerun at commit de620a4 passed.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 75 s

Note that removing the output changed the draw as well, so the second run
tested a different set of 30 mutants.
