Tracker sign-off, first full runs
=================================

The tracker was taken to GDS with ``make tracker-final`` (4 threads) and
signed off with ``signoff run signoff/cxp_tracker.toml -j 2``. Two runs
decided something.

1. Core of 20.25 um, commit f887774
-----------------------------------

The first routed tracker had an instance and a net both named
``cxp_macro_clock_N`` (the macro tap buffers), which a Verilog netlist
cannot hold. Every check that reads the netlist stopped on it:

.. code-block:: text

   ERROR: Cannot add cell `\cxp_macro_clock_0' because a signal with the
   same name was already created

The same names left those four nets without parasitics. Slews on the
scan enable tree reached 446 ps against the 320 ps limit after detailed
routing (``place1279/A``), and setup in the functional mode missed by
44 ps from ``scan_en`` to the scan enable pins, which the functional SDC
then timed at speed. The routed utilization was 54.2%, over the 52%
target by 0.2 points beyond the tolerance. DRC passed.

The fixes were distinct net names in the tree hook, a 20% slew and
capacitance margin for repair (``SLEW_MARGIN``, ``CAP_MARGIN``), case
analysis of ``scan_en`` at 0 in the functional sign-off mode with the
shift mode timing it at 10 ns, and a core of 21.168 um.

2. Core of 21.168 um, commit 674ff61
------------------------------------

The second run passed 25 checks and failed three. The table below gives
its main figures (SS unless noted).

==============================  ======================================
Figure                          Value
==============================  ======================================
setup slack, func SS            +7.0 ps (``rst`` to a clock gate enable)
hold slack, func FF             +8.9 ps
setup slack, shift SS           +2,520 ps
port register skew, SS          20.3 ps (limit 52.1 ps)
clock pin slew, TT              47.2 ps (limit 60 ps)
utilization                     52.0%
static IR drop                  0.59% (limit 1.5%)
power, workload at TT           16.9 mW, 14.6 mW of it in the macros
DRC                             0 violations
==============================  ======================================

The failures were these:

* ``structure``: 77 constant outputs and 116 unread inputs, the zero and
  ignored fields of the link messages. They are now listed under
  ``[[allow]]`` with their interface section.
* ``electrical:port_buffers``: the four ``scan_out`` ports were driven
  straight from the last flop of each chain, because port buffering had
  skipped them while the RTL tied them low. The stitch now puts a buffer
  at each port.
* ``record``: no row in ``runs/signoff.csv`` yet.

The run after these fixes is not recorded here.
