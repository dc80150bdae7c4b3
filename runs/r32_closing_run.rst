Closing run of the useful-skew flow (r31, r32)
==============================================

A stopped pass (r31)
--------------------

Run r31 is ``make signoff THREADS=14 STAGE_TIMEOUT=4h SIGNOFF_ARGS=--record``
from a clean clone of fc10a6e, with build/ linked to an empty folder. Its
stages up to clock repair equal r28's and r29's, and its global route read
the same slacks before the useful skew as r29's. The useful skew of 207c791
then left out all seven candidates on its insertion bound:

.. code-block:: text

   skew: u_scheduler.a\[25\]$_DFFE_PP_ at -2.6 ps left, its clock at 364.5 ps
   skew: u_scheduler.b\[25\]$_DFFE_PP_ at -2.0 ps left, its clock at 362.4 ps
   skew: u_scheduler.b\[17\]$_DFFE_PP_ at -1.5 ps left, its clock at 363.1 ps
   skew: u_scheduler.b\[30\]$_DFFE_PP_ at 1.1 ps left, its clock at 369.2 ps
   skew: u_scheduler.a\[17\]$_DFFE_PP_ at 2.6 ps left, its clock at 364.7 ps
   skew: u_scheduler.a\[30\]$_DFFE_PP_ at 3.6 ps left, its clock at 369.2 ps
   skew: u_scheduler.b\[16\]$_DFFE_PP_ at 5.6 ps left, its clock at 363.1 ps
   worst slack max -3.56
   worst slack min 5.01

The bound of 345 ps had been checked on r28's routed database, where these
clocks read 312.7 to 327.6 ps, but the stage compares it with the
global-route estimate, which reads them 41.6 to 51.8 ps later. Without the
skew the pass would have repeated r28's setup miss, so it was stopped at the
start of detailed routing, and nothing after global route ran.

The estimate against extraction, on the same flip-flops:

.. list-table:: clk_core arrival at the clock pin, SS, late rise, with the constraints' derates (ps)
   :header-rows: 1

   * - Flip-flop
     - global route (r29, r31, before the skew)
     - r28 extracted (no skew)
     - r29 extracted (with its buffer)
     - buffer's delay, extracted
   * - ``u_scheduler.a[25]``
     - 364.5
     - 312.7
     - 334.2
     - 21.5
   * - ``u_scheduler.b[25]``
     - 362.4
     - 311.2
     - 329.7
     - 18.5
   * - ``u_scheduler.b[17]``
     - 363.1
     - 314.9
     - 337.6
     - 22.7
   * - ``u_scheduler.b[30]``
     - 369.2
     - 327.6
     - 350.9
     - 23.3
   * - ``u_scheduler.a[17]``
     - 364.7
     - 312.9
     - 334.2
     - 21.3
   * - ``u_scheduler.b[16]``
     - 363.1
     - 314.9
     - 337.6
     - 22.7
   * - ``u_scheduler.a[30]`` (not skewed)
     - 369.2
     - 327.9
     - 328.7
     -

The extracted figures come from ``scripts/load_timing.tcl`` on r28's and
r29's ``final.odb`` with their ``final.spef``. 375a50f bounds the routed
arrival instead: the global-route arrival less the smallest gap (41.6 ps)
plus the largest delay (23.3 ps) must stay within 348 ps. On these figures
that gives exactly r29's 350.9 ps for ``b[30]``, which is left out, and at
most 346.4 ps for the others (``a[17]``), whose extracted arrivals in r29
were 329.7 to 337.6 ps.

The closing run (r32)
---------------------

Run r32 is ``make signoff THREADS=14 STAGE_TIMEOUT=4h SIGNOFF_ARGS=--record``
from a clean clone of 375a50f, with build/ linked to an empty folder. Its
stages up to clock repair again equal r28's. At global route the useful skew
left ``b[30]`` and ``a[30]`` out on the new bound and put the other five
behind three LVT buffers:

.. code-block:: text

   skew: u_scheduler.a\[25\]$_DFFE_PP_ at -2.6 ps, its launch at 31.9 ps
   skew: u_scheduler.b\[25\]$_DFFE_PP_ at -2.0 ps, its launch at 335.2 ps
   skew: u_scheduler.b\[17\]$_DFFE_PP_ at -1.5 ps, its launch at 102.2 ps
   skew: u_scheduler.b\[30\]$_DFFE_PP_ at 1.1 ps left, its clock at 369.2 ps here, 350.9 ps routed with the buffer
   skew: u_scheduler.a\[17\]$_DFFE_PP_ at 2.6 ps, its launch at 39.0 ps
   skew: u_scheduler.a\[30\]$_DFFE_PP_ at 3.6 ps left, its clock at 369.2 ps here, 350.9 ps routed with the buffer
   skew: u_scheduler.b\[16\]$_DFFE_PP_ at 5.6 ps, its launch at 41.8 ps
   skew: 2 flip-flops of clkbuf_flops_57_net behind skew_buf_0
   skew: 1 flip-flops of clkbuf_flops_75_net behind skew_buf_1
   skew: 2 flip-flops of clkbuf_flops_56_net behind skew_buf_2
   global route: 3 useful-skew buffers

The stage ended at -0.71 ps of setup on ``b[30]`` (launched by ``a[23]``),
on its own estimate, and -1.44 ps of hold, which the hold stage at FF took to
+5.01 ps with 4 buffers. Detailed routing took 40 min 53 s (peak 40.3 GB)
and ended with no violation in its tenth iteration, a stubborn-tiles one
that cleared the last ten:

.. code-block:: text

   [INFO DRT-0195] Start 7th guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0195] Start 8th guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0195] Start 9th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.

The ten iterations of fc10a6e's parent would have sufficed here; r29 had
not come to a stubborn-tiles iteration within them.

The pass was stopped at the start of its hold ECO, so that r33, a clean
clone of beb9cf7, could run alone: from the global-route figure of -0.7 ps,
that commit gave ``b[30]`` an SLVT BUFx2, whose shorter delay fits within
the insertion bound. Meanwhile ``scripts/load_timing.tcl`` timed r32's
routed database on its extraction (``11_detail_route.spef``, SS, functional
constraints): setup +5.97 ps at ``a[9]``, then ``a[16]`` +6.41, ``b[15]``
+8.50 and ``b[9]`` +8.78 ps, with ``b[30]`` at +20.85 ps and its clock at
327.3 ps. The global-route estimate had read ``b[30]`` 21.6 ps worse than
the routed wires, so the SLVT buffer was not needed: r33 was stopped in its
power-grid stage, beb9cf7 was reverted (754f397, so that the flow of main
equals 375a50f's), and r32 continued in its own clone and folder by the
same command, from the hold ECO on, three minutes after it had stopped.

The hold ECO at FF took hold from -7.40 to +1.44 ps, moving 58 cells and one
capturing flip-flop to a slower threshold, and the setup ECO ended at
+3.67 ps at SS with no cell swapped (its one candidate was taken back for
hold in each of six passes) and no new routing violation (1,424 on the
router's own check before and after).

.. list-table:: r28, r29 and r32 (SS unless named; slack in ps; the stages' own figures)
   :header-rows: 1

   * - Stage
     - r28
     - r29
     - r32
   * - global route, setup / hold
     - -3.6 / +5.0
     - +4.7 / -1.4
     - -0.7 / -1.4
   * - useful-skew flip-flops, buffers
     - none
     - 6, 4
     - 5, 3
   * - detailed route, violations
     - 0
     - 1
     - 0
   * - hold ECO at FF (routed), before / after
     - -5.62 / +2.35
     - -8.61 / -0.61
     - -7.40 / +1.44
   * - setup ECO (routed)
     - -7.95
     - +2.92
     - +3.67

Sign-off
--------

The verdict is SIGNOFF PASS with 28 checks passing, and ``signoff/pending``
of the clone is empty:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 834 s
   PASS  electrical   13 of 13 items passed, 830 s
   PASS  clocks       22 of 22 items passed, 1606 s
   PASS  routing      6 of 6 items passed, 1741 s
   SIGNOFF PASS rawson_dma: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures, r28 and r32
   :header-rows: 1

   * - Figure
     - r28
     - r32
   * - setup, clk_core, SS
     - -7.95 ps, 4 endpoints
     - +3.67 ps, ``u_scheduler.a[23]`` to ``b[15]``
   * - hold, SS / TT / FF (both modes)
     - +20.5 / +10.4 / +2.35 ps
     - +19.6 / +9.37 / +1.44 ps (FF on ``u_scheduler.g_slot[47].last_n[2]/SI``)
   * - output setup / shift-mode setup, SS
     -
     - +59.0 ps (``rq_valid``) / +360.8 ps
   * - clock skew / port skew / clock slew
     - 55.5 / 25.4 / 43.5 ps
     - 55.3 / 24.9 / 43.7 ps
   * - mean clk_core arrival, SS
     - 289.6 ps
     - 289.0 ps
   * - static IR drop, ``VDD`` / ``VSS``
     - 1.51% / 1.49%
     - 1.51% (10.6 mV) / 1.49% (10.5 mV)
   * - power on the workload, TT
     - 193.0 mW
     - 193.0 mW (macros 159.9, clock 13.5, leakage 3.2)
   * - DRC, LVS, router violations
     - pass, pass, 0
     - pass, pass, 0
   * - netlist against RTL
     - 568 of 568 outputs, 16,568 of 16,578 registers
     - the same
   * - coverage, lines / branches; mutants, all / control
     - 99.8% / 99.4%; 28 of 30, 18 of 20
     - the same
   * - cells, cell area, wire length
     - 88,857, 13,305.3 um2, 932,118 um
     - 88,863, 13,305.8 um2, 932,027 um

``runs/signoff.csv`` holds r32's recorded figures. The sign-off's notes are
those of r28: the DRC deck ran on 116 of the die's 580 windows, the RTL
comparison rests 10 of 52,449 compare points on random cycles, and the
paths through the SRAMs are estimates on their typical-only views.

Project checks
--------------

``make -k checks``, which ``make signoff`` runs after the sign-off command,
passed every check on r32's final database:

.. code-block:: text

   scan_shift: PASS, 10 chains, 16543 scan flops
   four_state: PASS, build/rawson_dma/1_synth.v
   four_state: PASS, build/rawson_dma/final.odb
   clock_metrics: clk_core insertion 340.8 ps (limit 350) at u_reorder.u_banks.rd_data1[76]$_DFF_P_/CLK over 15798 pins, PASS
   clock_metrics: clk_core skew 61.8 ps (limit 80), earliest 279.0 ps at u_scheduler.g_slot[51].done_n$_SDFF_PP1_/CLK, PASS
   clock_metrics: SLVT share 9.3% (limit 35%), 8241 of 88863 standard cells, PASS
   reorder_read: worst slack 466.7 ps, PASS
   FIGURE cpl_to_readable_cycles 6
   utilization: standard cells 34.0% of the core area outside macros
   check_shape: PASS

The skewed flip-flops no longer set the insertion: its latest pin is a
reorder bank's read data register at 340.8 ps (r28: 341.9 ps, r29: 350.9
ps at ``b[30]``).

Release run
-----------

``signoff run signoff/rawson_dma.toml --release -j 8 --out
build/signoff/release`` ran on r32's build from r32's clone, after the
pass, with the clone's ``runs/signoff.csv`` as r32's ``--record`` had
written it. It took 31 min, beside ``make image`` and four
``scripts/compare_views.tcl`` sessions on r32's views. The verdict is
SIGNOFF PASS with 29 checks passing, ``record`` among them (19 of 19
figures against ``runs/signoff.csv``):

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rawson_dma: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not checked
-----------

r32 is not an uninterrupted pass: it ran to detailed routing, was stopped
for three minutes, and continued from the hold ECO in the same clone and
folder. The next section gives an uninterrupted pass of the same flow. The
DRC deck ran on 116 of the die's 580 windows, as sign-off
draws them. The useful skew's bound rests on the estimate-to-extraction
gaps measured on r28 and r29; a change of the tree or the placement needs
them measured again.

An uninterrupted pass of the same flow (r34)
--------------------------------------------

Run r34 is ``make signoff THREADS=14 STAGE_TIMEOUT=4h SIGNOFF_ARGS=--record``
from a clean clone of 24ef85b, whose flow files equal 375a50f's, with build/
linked to an empty folder, run without a stop from 08:45 to 11:40 (its first
minutes beside a CI run). The stage metrics of placement, clock repair,
global route, detailed route and the final database equal r32's, the useful
skew chose the same five flip-flops, detailed routing again cleared its
last ten violations in its tenth iteration, and the ``runs/signoff.csv``
that its ``--record`` wrote equals r32's. The verdict is SIGNOFF PASS with
28 checks passing, and every project check passes with r32's figures
(clk_core insertion 340.8 ps, skew 61.8 ps, SLVT 9.3%, reorder read +466.7
ps, completion latency 6 cycles, scan shift and four-state). The final
databases and GDS files of r32 and r34 differ as files (the first
difference in ``final.odb`` at byte 997,462); what differs was not traced.
No release run was made on r34's build.
