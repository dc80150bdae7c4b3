Full pass of the frozen RTL (r19)
=================================

The RTL of 0d0a32d, unchanged since and frozen with this run, went from
synthesis to the sign-off command and the project's checks in one
``make signoff THREADS=12 SIGNOFF_ARGS=--record`` in a clean clone, with
the flow and bench of 4aa648f. Against r16 the flow has synthesis that
keeps register names (e2b0225), the threshold swap in setup repair and a
swap-only repair after each legalization (c1a4544), tie cells beside their
loads (f76dd39), a capacitance margin in the global-route repair (6c3dd73),
an M9 pair and a denser M8 over the output FIFO column (4b774b1), and the
SLVT clock tree with gate clusters and a buffer below each leaf (5086989).
The clone was moved forward between stages, each time before the stages
that the new commits changed had run, so every database comes from the
scripts of 4aa648f.

Synthesis gave 78,432 cells with 16,559 flip-flops (16,543 scan-ready) and
a cell area of 10,631.8 um2. The floorplan's outline from it at 52%: placed
area 28,194.1 um2 (cells 10,631.8, scan 1,206.0, hold allowance 788.8, tree
434.9, macros 15,132.7), core 285.336 x 190.080 um, die 289.656 x 194.400 um
(56,309 um2).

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

Routing
-------

Detailed route (twelve threads, ten iterations at most, 1 h 46 min, 38.6 GB
at its peak) went from 32,458 violations after the first pass to 0 after
the ninth, with no antenna violation, so no jumper repair ran::

  32458  6190  5333  328  77  10  3  3  0

On the flow's extraction of the routed database the ECO stage read
clk_core setup -61.1 ps (TNS -1,736.5 ps) and hold -8.5 ps at SS and FF.
Its first run on the block repaired hold with 4 buffers (one scan-input
endpoint stayed at -10.8 ps, RSZ-0064) and setup to +4.7 ps with 261
resized cells (119 sized up, 142 swapped to SLVT). The repair removes the
wires of every cell it touches, a threshold swap included, which left 1,827
nets unwired, and the router's first pass over them grew::

  Completing 30% with 2494 violations.
  Completing 60% with 3899 violations.
  Completing 80% with 5188 violations.
      elapsed time = 00:16:27, memory = 42713.77 (MB).

At that rate the stage would have needed about as long as the detailed
route itself, and the machine's 47 GB was nearly taken, so it was stopped
and the repairs were switched off (4aa648f). The stage then placed the
fillers alone, and ``make signoff`` went on from it. The repair figures
above are the repair's own estimates on global routes, not extracted.

Sign-off
--------

The sign-off command's verdict on the final database::

  PASS  size         2 of 2 items passed
  PASS  structure    7 of 7 items passed
  PASS  design       14 of 14 items passed
  PASS  crossings    11 of 11 items passed
  PASS  lvs          7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  placement    4 of 4 items passed
  PASS  bench        17 of 17 items passed
  FAIL  rtl          7 of 9 items passed
          fail pending/registers: nothing fails under the pending row rawson_dma:rtl:registers: remove the row
          fail pending/macros: nothing fails under the pending row rawson_dma:rtl:macros: remove the row
  PASS  coverage     3 of 3 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  grid         7 of 7 items passed
  FAIL  electrical   7 of 14 items passed
          fail slew/func/SS: 507 pins over; worst _129521_/A1 0.807 ns (at most 0.32)
  PASS  parasitics   3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  corners      11 of 11 items passed
  FAIL  slack        32 of 40 items passed
          fail setup/func/SS: -0.061108 ns (at least 0), u_scheduler.s1_chained$_DFF_P_/QN to u_scheduler.a[32]$_DFFE_PP_/D; 150 of 56185 endpoints miss, by 1.736 ns in all
          fail hold/func/FF: -0.011172 ns (at least 0), scan_in[1] to u_reorder.u_banks.g_slot[0].data[29]$_DFF_P_/SI; 111 of 37163 endpoints miss, by 0.1978 ns in all
  PASS  macros       15 of 15 items passed
  PASS  power        5 of 5 items passed
  OPEN  clocks       20 of 22 items passed
          fail slew/func/TT: 109.52 ps (at most 60), u_scheduler.b[25]$_DFFE_PP_/CLK; 8 of 16559 pins over
  PASS  constrained  19 of 19 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  sdc          24 of 24 items passed
  PASS  routing      6 of 6 items passed
  FAIL  ir           2 of 3 items passed
          fail pending/drop/VDD: nothing fails under the pending row rawson_dma:ir:drop/VDD: remove the row
  PASS  goals        2 of 2 items passed
  SIGNOFF FAIL rawson_dma (not signed off): 22 passed; failed: rtl, ir, slack, electrical; open: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The static IR drop is 1.51% (10.6 mV), against 2.90% in r16, with the M9
pair and the denser M8 over the output FIFO column. Power with the workload
is 192.3 mW (macros 159.9, clock 13.1, leakage 3.2). ``runs/signoff.csv``
holds the run's recorded figures.

The ``rtl`` check matches every register and macro pin of the final
netlist, and ``ir`` passes its limit; both fail only on pending rows of
r16's misses, which are removed since. Lock was not applicable in the clone (no lock beside it);
``signoff run --only lock`` in the checkout passes. The capacitance miss and
the output setup miss of r16 are gone, and their rows with them.

The worst setup paths at SS are the scheduler's chained skip select and
``scan_en`` into the scheduler's clock-gate copies::

  -61.1  u_scheduler.s1_chained  u_scheduler.a[32]
  -58.8  u_scheduler.op_skipped  u_scheduler.a[14]
  -43.7  u_scheduler.op_skipped  u_scheduler.a[30]
  -40.7  u_scheduler.s1_chained  u_scheduler.op_ready
  -17.1  scan_en                 u_scheduler.g_slot[5].u_static_gate.u_icg_copy1533

The hold misses are on scan inputs into the first flip-flop of a chain
(-11.2 ps at FF) and on u_prefetch's staged descriptor into
``u_desc_cache_lo`` (-8.5 ps at FF). Every slew miss is a load of
``_070163_``, the INVx1 that inverts ``scan_mode`` for ten gates across the
die; it is a constant in both modes, which the repairs leave alone.

The project's scripts on the final database: clk_core insertion 386.4 ps
at ``u_scheduler.b[24]`` (limit 350, fail) and skew 71.7 ps (limit 80) over
15,798 flip-flop and macro clock pins, SLVT share 6.4% (5,868 of 91,567
standard cells); reorder read +466.7 ps at its worst bank
(``u_reorder_s0_b1``); core 285.336 x 190.080 um with standard cells at
34.3% of the area outside the macros; four-state simulation passes on the
synthesized and final netlists; completion beat to readable line in 6
cycles (reorder unit bench); the scan shift passes through all ten chains
of the final netlist (16,543 scan flip-flops)::

  scan_shift: PASS, 10 chains, 16543 scan flops

.. list-table:: r16 against r19
   :header-rows: 1

   * - Figure
     - r16
     - r19
   * - clk_core setup at SS (ps)
     - -127.5 (510 endpoints)
     - -61.1 (150 endpoints)
   * - hold at FF (ps)
     - -6.6 (11 endpoints)
     - -11.2 (111 endpoints)
   * - clk_core insertion / skew (ps)
     - 478.6 / 100.1
     - 386.4 / 71.7
   * - signal slew misses at SS
     - 614 (worst 19.8 ns)
     - 507 (worst 0.807 ns)
   * - ``rtl`` registers unmatched or different
     - 285
     - 0
   * - static IR drop
     - 2.90%
     - 1.51%
   * - clock pins over 60 ps of slew at TT
     - 1,004
     - 8
   * - cells placed and routed
     - 96,492
     - 91,567
