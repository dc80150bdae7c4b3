First full pass
===============

The RTL of 22e9a61 (CHANNELS = 48, handshake outputs registered at the pins,
the scheduler at one operation a cycle) went from synthesis through every
stage with the flow of 672dd9f and the detailed-route limit of a06fedb, in
one ``make final`` on a machine shared with other runs (six threads).

Synthesis gave 77,745 cells, of which 16,488 flip-flops. The stitch ended
every chain on a flip-flop with a synchronous reset, after the first try
stopped because the westmost clk_core strip held none (7e17401, 672dd9f).

.. list-table:: Stage figures at SS (placement parasitics up to global route)
   :header-rows: 1

   * - Stage
     - Cells
     - Util. %
     - clk_core WNS (ps)
     - clk_ilk WNS (ps)
     - clk_cfg WNS (ps)
     - Hold WNS (ps)
   * - placement (ideal clocks)
     - 80,655
     - 50.7
     - -100.7
     - +3.0
     - -5.6
     - +12.8
   * - clock tree
     - 82,120
     - 51.5
     - -540.2
     - -93.2
     - -9.9
     - -83.2
   * - clock repair
     - 94,165
     - 53.2
     - -91.0
     - -1.7
     - -15.3
     - +0.4
   * - global route
     - 95,550
     - 53.4
     - -131.0
     - +4.6
     - +6.8
     - -0.9

The clock tree of r12 gave clk_core an insertion of 493.8 ps and a skew of
95.4 ps over 15,727 flip-flop and macro clock pins after repair
(``scripts/clock_metrics.tcl`` on the clock-repair database), against 350
and 80. Hold repair added 11,888 buffers.

The worst path from placement on is inside the scheduler: the read stage
compares the channel register with every slot owner and takes the slot
through a 64:1 AND-OR mux in one cycle, 15 levels of which five are the
buffers that spread ``s1_channel`` to the slot comparators.

.. code-block:: text

   -131.0    clk_core      15     96  u_scheduler.s1_channel[0]$_DFFE_PP_/CLK   u_scheduler.a[22]$_DFFE_PP_/D
   -55.3     clk_core       7     16  rq_ready                                  u_issuer.u_head_gate.u_icg_copy59/ENA
   -24.2     clk_core      21     34  u_prefetch.dreq_read_pointer$_SDFFE_PP0P_ u_ring.wb_addr[60]$_DFFE_PP_/D
   -23.0     clk_core       8     19  u_reorder.u_banks.write_select[4]         u_reorder.u_banks.u_reorder_s3_b0.g_256x64.u_macro/wd_in[19]

The second is ``rq_ready`` straight into the enable of the issuer's head
clock gate, whose clock pin is reached about 60 ps before the flip-flops that
the input budget counts from. Both need the RTL: the owner match one stage
earlier, and ``rq_ready`` registered before it enables anything.

Detailed route ran on twelve threads with the limit of ten iterations
(d573033), after a first start on six threads was stopped in its second
iteration so that the run could end in the time available. It took one hour
(9 h 13 min of processor time, 39.5 GB at its peak) and left 40 violations:

.. code-block:: text

   24321 6474 5555 610 328 235 178 144 132 114 40
   [INFO DRT-0198] Complete detail routing.
   [INFO ANT-0002] Found 0 net violations.
   [ERROR DPL-0050] No fillers found for RVTN.

The stage then stopped in filler placement, before it saved its database, so
the routing was lost: the filler list held LVT cells only, and rows with RVT
cells need RVT fillers. The fillers now include both flavours and are placed
by the ECO stage after its repairs, so the detailed-route stage saves the
routed database first. ECO, final views, GDS and the sign-off run did not
take place.

The stitch of this run ended every chain on a flip-flop with a synchronous
reset. The four-state simulation of its global-route database still found
``scan_out[4]`` to ``[6]`` unknown after reset, because those resets release
into unknown data at gate level, so f7bed9a gates each chain's end with
``scan_en`` instead. A copy of this run's global placement stitched that way
passed the four-state simulation, the scan shift through all ten chains
(16,472 flip-flops), the floorplan check and every early sign-off check.
