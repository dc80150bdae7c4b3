Scheduler stages and tree buffers
=================================

The RTL of 7425fae moved the scheduler's owner match into the pick cycle and
took ``rq_ready`` off the issuer's clock-gate enables. It passed the bench
(12 of 12 runs with assertions) and the sign-off front (lock, design, bench,
coverage with 100% of lines and 99.5% of branches, mutants 28 of 30 and 17 of
20 with the same five survivors as before). It went through placement with
the flow of 261ecbd.

.. list-table:: Placement at SS, ideal clocks
   :header-rows: 1

   * - Run
     - Cells
     - Util. %
     - clk_core WNS (ps)
     - clk_ilk WNS (ps)
     - clk_cfg WNS (ps)
     - Hold WNS (ps)
   * - r14 (22e9a61)
     - 80,655
     - 50.7
     - -100.7
     - +3.0
     - -5.6
     - +12.8
   * - r15 (7425fae)
     - 82,069
     - 50.8
     - -150.0
     - -57.2
     - +105.5
     - +12.6

The read-stage path is gone from the top of the list, and the rq_ready path
now ends on flip-flop data (-37.7 ps, 7 levels). The new worst path is the
write stage's readiness of the chained guess, 27 levels of small gates from
a register to ``op_ready``::

  -150.0  clk_core  27  u_scheduler.a[21]$_DFFE_PP_/CLK  u_scheduler.op_ready$_DFFE_PP_/D

It compares the head's end with its offset plus 256 (a 10-bit compare),
decides whether the burst ends the packet, moves the offset into the second
slot by a mux and only then computes that slot's end and the lines it needs.
Paths of other units, whose RTL did not change, came out 30 to 50 ps worse
than in r14 (the ring's ``op_late`` to ``index_write`` from -31.6 to -81.6
ps), so part of the loss is the placement's, not the logic's.

The fix (in the RTL of r16) uses the fact that offsets and ends in a slot are
below 512: an end compared with an offset plus 256 needs only the low bytes
compared, and those compares start from the registers. The two places the
pointer can move to in the second slot are evaluated side by side, and the
late ``to_packet`` only selects between them. The change was proven
equivalent to 7425fae with Yosys (``equiv_simple`` over 10,458 points, then
``equiv_induct`` for the end-of-packet compare, which moved from a register
back into the write stage); the same check failed on a copy with one
inverted term.

Clock tree buffers
------------------

The clock tree stage ran three times on the r15 placement with
``scripts/clock_metrics.tcl`` on the result (before clock repair):

.. list-table::
   :header-rows: 1

   * - Tree buffers, clusters
     - clk_core insertion (ps)
     - Skew (ps)
   * - BUFx12f, BUFx8, BUFx4f; 20 sinks, 40 um
     - 508.6
     - 113.6
   * - BUFx16f, BUFx12f; 20 sinks, 40 um
     - 475.7
     - 113.6
   * - BUFx16f, BUFx12f; 30 sinks, 60 um
     - 473.7
     - 111.6

The gate tree has 1,422 sinks (clock gates and their copies) over the whole
die, six levels deep, with 387 um of average sink wire. The latest pins are
reorder macros, the earliest are ungated flip-flops of the scheduler. The last
setting went into the flow.
