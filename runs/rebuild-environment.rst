Rebuild of release 1.0 in another environment
=============================================

1. Symptom
----------

A clean rebuild of release 1.0 (commit 5868836, ``make signoff THREADS=7``,
on another machine of the same kind) did not reproduce the release. The
synthesized netlists of every level and the whole tracker came out equal,
but the slice departed, and the top followed from the slice's views.

The md5 sums of the slice's stage databases locate the first stage that
differs. The rebuild's sums are compared with the whole run of a4aae44.

.. list-table::
   :header-rows: 1

   * - Slice database
     - Whole run of a4aae44
     - Rebuild
   * - ``1_synth.v``
     - 9ab43476
     - 9ab43476
   * - ``2_floorplan.odb``
     - 64a321aa
     - 64a321aa
   * - ``3_3_place_gp.odb``
     - d481a36b
     - d481a36b
   * - ``3_place.odb``
     - 299c5b48
     - 299c5b48
   * - ``4_cts.odb``
     - 7e87e020
     - 4091a838
   * - ``6_final.def``
     - cd6cf63d
     - 85eec7ef

2. Trace
--------

The clock tree step was run again from the release's ``3_place.odb``
(``make do-4_1_cts`` of the flow, 7 threads unless noted) in clones of
5868836 on this machine. The result depends on neither the thread count,
the path of the checkout nor the CPU features that glibc selects, but on the
environment variables of the process.

.. list-table::
   :header-rows: 1

   * - Setting
     - ``4_1_cts.odb``
   * - three clones with 10-character paths, plain environment
     - 4091a838
   * - clone at a 21-character path
     - 4091a838
   * - ``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA,-AVX``
     - 4091a838
   * - 4 threads
     - 4091a838
   * - ``make slice-cts`` with ``RECORD=1 THREADS=7`` in the environment, as
       in the whole runs
     - 7e87e020
   * - ``make slice-cts`` without them
     - 4091a838
   * - direct, ``RECORD=1 THREADS=7``
     - 4091a838
   * - direct, ``RECORX=1 THREADS=7``
     - 7e87e020
   * - direct, ``ZZZZZZ=7``
     - 4091a838

So the whole runs of ebf68ec, e031d18 and a4aae44, all started with
``RECORD=1 THREADS=7``, repeated one another, and the rebuild, started
without ``RECORD=1``, got the other layout. The two layouts differ in the
orientation of two cells side by side, a hold buffer that repair had just
added and a register beside it::

    - hold5272 BUFx2_ASAP7_75t_L ... PLACED ( 46170 117720 ) N ;     release
    - hold5272 BUFx2_ASAP7_75t_L ... PLACED ( 46170 117720 ) FN ;    rebuild

Both logs are the same line for line up to the last mirroring step of the
stage (``optimize_mirroring`` after repair and legalization)::

    [INFO DPL-0022] HPWL after           132373.9 u     release
    [INFO DPL-0022] HPWL after           132374.7 u     rebuild

The tracker showed the same effect on this machine: the ``4_cts.odb`` of the
whole runs of e031d18 and a4aae44 differ in the orientation of one hold
buffer (``hold2595``), which routing happened to wash out.

3. Fix
------

``optimize_mirroring`` is removed from the two steps that run it on cells
that repair has just added: the placement repair
(``flow/common/cxp_place_repair.tcl``) and the clock tree step of the
partitions (``flow/common/cxp_cts_post.tcl``) and of the top
(``flow/cxp_top/cxp_top_cts_post.tcl``). The flow's own detailed placement
keeps its mirroring, which runs on a database read from disk. Without the
command, four environments that gave both layouts before gave one:

.. list-table::
   :header-rows: 1

   * - Setting, ``optimize_mirroring`` removed
     - ``4_1_cts.odb``
   * - direct, plain environment
     - 97d7cd1d
   * - direct, ``RECORD=1 THREADS=7``
     - 97d7cd1d
   * - direct, ``RECORX=1 THREADS=7``
     - 97d7cd1d
   * - ``make slice-cts`` with ``RECORD=1 THREADS=7``
     - 97d7cd1d

The mirroring gained 1.3% of wire length in the clock tree step. The
mechanism inside the command was not traced further; the experiments show
only that its result followed the environment. The power figures of the
1.0 GHz top (118.8 and 136.3 mW on one layout) were not traced in this
work.

4. Not checked here
-------------------

The experiments ran on one machine. Another machine was not available, so
the whole runs are compared in a second setting that covers the cause: a
clone at a path of another length, with extra environment variables, at
the same thread count.
