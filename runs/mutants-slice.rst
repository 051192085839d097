Slice mutants
=============

With ``EB_ENTRIES`` 48 and the tracker's unused output removed, the CI run of
``signoff run signoff/cxp_slice.toml --only lock,design,bench,mutants``
(commit 4bd5351) missed the bar by one mutant.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 197 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivor 0 (all): rtl/cxp_slice_evict_buffer.sv:41: bit 31 of '~used' stuck at 1 ...
           note: survivor 7 (all): rtl/cxp_slice_evict_buffer.sv:50: u_evict.choice_if_alloc[30] stuck at 0 ...
           note: survivor 28 (all): rtl/cxp_slice_evict_buffer.sv:117: u_evict.g_entry[29].stored[27] stuck at 0

Survivors 0 and 7 choose a wrong free eviction-buffer entry, which only
shows when more than 30 entries are live and allocations come on
consecutive cycles. The evict_full run never did both. It now holds every
acknowledgement on each slice, fills entries 0 to 28, then sends a burst of
fills and invalidating snoops that allocate entries 29 to 32 back to back,
snoops every held line, and returns acknowledgements newest first. Its tags
have bits 18 to 28 set, which also reaches survivor 28.

The table below compares the runs before and after (commit af0a59d).

==========================  ============  ============
Figure                      before        after
==========================  ============  ============
slice, all mutants          25 of 30      28 of 30
slice, control mutants      n/a           20 of 20
top, all and control        n/a           28 and 19
tracker, all and control    n/a           27 and 17
evict_full run time         0.49 s        0.9 s
==========================  ============  ============

Survivors 4 (a downgrade's shared state on way 2, which no port shows) and
12 (the bank queue's head reset value) remain. The slice and tracker figures
after the change come from a run on the bench before a comment-only edit;
the top figure is from the committed bench.
