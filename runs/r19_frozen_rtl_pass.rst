Full pass of the frozen RTL (r19)
=================================

The RTL of 0d0a32d, unchanged since and frozen with this run, went from
synthesis to the sign-off command and the project's checks in one
``make signoff THREADS=12 SIGNOFF_ARGS=--record`` in a clean clone, with the
flow of 5086989. Against r16 the flow has: synthesis that keeps register
names (e2b0225), the threshold swap in setup repair and a swap-only repair
after each legalization (c1a4544), tie cells beside their loads (f76dd39),
a capacitance margin in the global-route repair (6c3dd73), the ECO stage's
repairs (f857069), an M9 pair and a denser M8 over the output FIFO column
(4b774b1), and the SLVT clock tree with gate clusters and a buffer below
each leaf (5086989). The clone was moved forward between stages, and
every stage ran with the scripts of 5086989.

Synthesis gave 78,432 cells with 16,559 flip-flops (16,543 scan-ready) and
a cell area of 10,631.8 um2. The floorplan's outline from it at 52%: placed
area 28,194.1 um2 (cells 10,631.8, scan 1,206.0, hold allowance 788.8, tree
434.9, macros 15,132.7), core 285.336 x 190.080 um, die 289.656 x 194.400 um
(56,308 um2).

.. list-table:: Stage figures at SS (placement parasitics up to clock repair, global-route parasitics after)
   :header-rows: 1

   * - Stage
     - Cells
     - Util. %
     - clk_core WNS (ps)
     - clk_ilk WNS (ps)
     - clk_cfg WNS (ps)
     - Hold WNS (ps)
   * - placement (ideal clocks)
     - 81,907
     - 50.8
     - +0.2
     - +26.6
     - +86.6
     - +12.6
   * - clock tree
     - 84,067
     - 52.0
     - -573.6
     - -33.3
     - +93.1
     - -48.6
   * - clock repair
     - 90,561
     - 52.9
     - +0.6
     - -18.4
     - +92.9
     - +0.7
   * - global route
     - 91,567
     - 53.1
     - 0.0
     - +2.7
     - +87.1
     - +2.2

The clock-tree figures are before ``repair_design``: the 1,654 gate copies
load ``scan_en`` and the gate enables, which the repair buffers. The
clk_ilk miss after clock repair is ``scan_en`` into the Interlaken output
registers' scan inputs, a path that the functional mode holds by case
analysis. Clock repair added 6,211 hold buffers (12,501 in r16) and global
route 284. ``scripts/clock_metrics.tcl`` on the clock-repair database:
clk_core insertion 384.8 ps at ``u_scheduler.b[24]`` and skew 70.7 ps over
15,798 flip-flop and macro clock pins, against 350 and 80; SLVT share 6.3%
(5,671 of 90,561 standard cells). Global route had no overflow (M2 36.0%,
M3 35.5%, M4 32.2% of the capacity left after the adjustments).

The worst paths at global route::

  0.0  clk_core  10  u_reorder.u_banks.residue_select[3]$_SDFF_PP0_/CLK  u_reorder.u_banks.u_reorder_s3_b0.g_256x64.u_macro/wd_in[7]
  0.3  clk_core  12  u_reorder.u_banks.residue_select[1]$_SDFF_PP0_/CLK  u_reorder.u_banks.u_reorder_s3_b3.g_256x64.u_macro/wd_in[15]
  0.7  clk_core  26  u_issuer.fetch_channel[0]$_DFF_P_/CLK  u_issuer.held_half[0][4]$_DFF_P_/D

Routing and sign-off
--------------------

Detailed route started with 32,458 violations after its first pass and
6,190 and 5,333 after the next two; it had not ended when this record was
written, so the routed, extracted and sign-off figures of this run are not
here yet.
