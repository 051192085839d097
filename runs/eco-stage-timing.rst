Timing of the closing stage and the ECO rounds
==============================================

1. Symptom
----------

In a rebuild of release 1.0 the closing stage ``make top-close`` reported a
hold fix that it had not made. ``repair_timing -hold`` made no edit, its own
table ended with the endpoint met, the stage reported +0.1 ps, and sign-off
read -10.3 ps at SS and -10.0 ps at FF on that endpoint in both modes::

    ECO start    setup WNS     1.6 ps  TNS      0.0 ps  hold WNS  -13.5 ps
        0 |  0 |  0 |  0 | +0.0% | -13.463 | -13.463 | u_ahb.local_increment[0]$_SDFF_PN0_/SI
    final |  0 |  0 |  0 | +0.0% |   0.062 |   0.000 | u_ahb.local_increment[0]$_SDFF_PN0_/SI
    ECO routed   setup WNS     1.6 ps  TNS      0.0 ps  hold WNS    0.1 ps

The ECO sessions also read some paths worse than sign-off: the top's bus
inputs by 8.4 ps, and the slice's round ended at -0.8 ps in its session
while sign-off read +4.1 ps.

2. Cause
--------

Three faults of the stage's timer were found.

- ``repair_timing`` times on its own parasitic estimates once it starts, so
  its verdict and every report after it in that session were not on the
  SPEF that the session had read.
- The sessions loaded both corners and read the SDC before the SPEF. The
  port budgets count from the registers' mean clock arrival, which the SDC
  takes when it is read, so the inputs and outputs were timed against a
  mean without the wires and of the wrong corner. Sign-off reads one corner
  a session, the SPEF first.
- After a Vt swap the resizer times the swapped cell's nets on its
  estimates too.

The second fault was measured on the final databases of the whole run of
a4aae44, at SS in the functional mode, by a session written the old way and
a session written the new way (``eco/common/stage_timing.tcl``).

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Sign-off
     - New session
     - Old session
   * - top 1.0 GHz, ``u_ahb.ahb_hrdata[13]/D`` from ``ahb_hwdata[3]``
     - +16.7 ps
     - +16.7 ps
     - +8.3 ps
   * - top 1.0 GHz, ``u_request.u_update_bus_gate.u_icg/ENA``
     - not among sign-off's worst
     - +17.5 ps
     - +17.5 ps
   * - slice 1.0 GHz, ``fwd_addr[1]`` (output)
     - +7.1 ps
     - +7.1 ps
     - +2.6 ps
   * - slice 1.0 GHz, ``u_fwd_fifo.g_entry[1].u_gate.u_icg/ENA``
     - +8.1 ps
     - +8.1 ps
     - +8.1 ps
   * - top 960 MHz closed, worst setup and hold at SS, then at FF
     - +15.0 / +22.7 / +202.9 / +3.1 ps
     - +15.0 / +22.7 / +202.9 / +3.1 ps
     - not run

Every input path of the top read 8.3 ps worse in the old session, and every
output path of the slice 4.4 ps worse. Paths between registers, clock-gate
enables included, read the same. The slice round's -0.8 ps against +4.1 ps
is mostly this 4.4 ps on its output paths. The clock-gate enables that read
5.5 to 12 ps worse in the earlier top round were not found worse on these
databases; the resizer's estimates after the swaps are the likely cause,
which was not shown.

3. Fix
------

- ``eco/common/stage_timing.tcl`` times one mode at one corner a session:
  that corner's Liberty alone, the database, sign-off's SPEF, then the SDC
  with the tree built and ``SIGNOFF_MODE`` set. ``scripts/eco_close.sh
  time`` extracts a database with ``signoff run --only parasitics`` and runs
  the four sessions, and ``scripts/eco_timing.py`` sums them up (it fails on
  a missing, incomplete or unparsed session; ``tests/test_eco_timing.py``).
- ``scripts/eco_close.sh close`` is the closing stage of every level: while
  a hold miss is left it inserts delay cells at the endpoints that the
  sessions list (``eco/common/hold_fix.tcl``, as many as the miss needs at
  9 ps each, no more than setup pays for at 30 ps each), legalizes, routes,
  writes the GDS, extracts and times again, at most three times, and fails
  with the endpoints. A setup miss fails it at once.
- Swap sessions (``eco/common/eco_open.tcl``) load the slow corner alone and
  read the SPEF before the SDC, and read it again after the swaps.
- ``make top-close`` is this stage on the routed top, and the ECO rounds of
  each level end with it. The timing of every round's input is written
  beside it (``timing/summary.txt``).

4. Trials on the databases of release 1.0
-----------------------------------------

The new stage was run on the databases of the whole run of a4aae44, which
are not the starts that the rounds were written on. Each closed.

.. list-table::
   :header-rows: 1

   * - Step
     - Start (SS setup / FF hold)
     - What the step decided
     - Result
   * - ``make top-close`` on the routed top
     - +15.0 / -6.2 ps
     - 3 delay cells at 2 endpoints, one pass
     - +15.0 / +5.5 ps
   * - slice round 1
     - -0.9 / +3.8 ps
     - 36 Vt swaps (release 1.0: 102)
     - +7.1 / +3.8 ps, no hold pass
   * - tracker rounds 1 and 2
     - -0.3 / +5.8 ps
     - 4 Vt swaps, then no sizing (release 1.0: 37 swaps and 3 cells sized)
     - +9.2 / +5.8 ps, no hold pass
   * - top round 1 on the closed top above
     - -26.7 / +5.5 ps
     - 51 Vt swaps (release 1.0: 54)
     - +11.7 / +5.5 ps, no hold pass

The round's own session read +11.7 ps after the top's swaps, as did the
four sessions on the extracted result, so a round's verdict is now sign-off's
to 0.1 ps. Touched shares were 0.17%, 0.04% and 0.53%, all ECO targets
passed. The closing stage took 13 minutes at the top, of which 4 are the
detailed router.

5. Not checked here
-------------------

These trials were not signed off; the whole run of the flow records that.
