Partition port budgets
======================

The first partition constraints gave every input 45% of the period and
every output 75%. OpenSTA on the unplaced netlists at SS, with the 5% derates
and 31.3 ps of setup uncertainty, met every register path with over 400 ps
to spare but missed the slice outputs:

.. code-block:: text

   fwd_addr[29] (output)   229.10  253.78  -24.68 (VIOLATED)
   Startpoint: u_fwd_fifo.head[0]$_SDFF_PP0_

The forward and response FIFOs drive their outputs through a 4:1 head
multiplexer, so 25% of the period is not enough on the inside. Inputs had
217 ps (slice) and 140 ps (tracker) to spare, so 5% moved from the outputs
to the inputs. The top keeps 240 ps between two partitions either way.

The table below gives the worst slack before and after the move, unplaced.

=========  ===============  ===============
Level      45% / 75%        50% / 70%
=========  ===============  ===============
slice      -24.7 ps         +27.4 ps
tracker    +139.7 ps        +87.6 ps
=========  ===============  ===============

In the shift mode OpenSTA leaves 1,968 slice endpoints and 395 tracker
endpoints untimed, all behind clock gates whose SE is held at 1. Sign-off
times those, and they were not checked here. The top constraints were read
on a crude top netlist with the partitions as black boxes, which showed no
unmatched name, and ``signoff run --early`` on the top's synthesized netlist
passed constrained and exceptions.
