r42: revision 2 mended, full pass
=================================

Revision 2's RTL of 43f73a7 was mended for five design bugs (a descriptor
read across a 4 KB page, an XON channel held back by slots of XOFF channels,
a head from before an enable written back after its ``reg_ack``, the
evaluation pick starving high channel numbers, and an Interlaken reset
dropping packets with no beat in the output FIFO), and the flow for two
faults (the global-route stage read the SDC before its parasitics, and the
reorder-read check timed the final database on placement estimates). Each
bug's story, input and test are in its commit message. This record holds the
slot-loop trials made beside the mends and the full pass of the mended RTL.

Slot-loop trials
----------------

r40 reached global route at -35.4 ps on the scheduler's slot loop, with
``s2_valid`` into the read-stage registers ``a`` through the rehead's
three-way select of slot numbers ahead of the ``slot_row`` decoders
(design review R2-5). Two structural changes of that select were tried.
Both are proven equal to the scheduler of 43f73a7 by Yosys
(``read_slang``, ``flatten``, ``memory``, ``equiv_make``, ``equiv_simple
-seq 2``, ``equiv_induct -seq 2``, 10,083 and 9,955 equivalence cells
proven, and a copy with two rows swapped left 64 unproven and failed). Each
was placed by ``make place THREADS=4`` from a clone, with scan, clock gates,
OCV and the clock uncertainty in and ideal clocks, beside a reference of the
same flow.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Placed WNS / TNS, clk_core
     - Cells
     - Worst endpoint
   * - r40
     - 43f73a7 (fourteen threads)
     - 0.0 / 0.0 ps
     - 83,227
     - ``op_skipped`` to ``chan_dirty[39]``
   * - t1
     - rows of ``a.slot``, ``a.next``, ``b.slot`` and ``b.next`` decoded from the registers, rehead selects rows (634127c)
     - -50.6 / -720.8 ps
     - 83,489
     - ``s2_valid`` to ``a[29]``, 28 levels
   * - t2
     - reference: 43f73a7 with the Interlaken reset mend (787741b)
     - -10.3 / -15.9 ps
     - 83,370
     - ``a[26]`` to ``b[15]``, 26 levels
   * - t3
     - rehead selects between two more 64:1 slot reads of ``a.slot`` and ``a.next`` (not merged)
     - -44.7 / -613.3 ps
     - 89,153
     - ``a[26]`` to ``b[14]``, 25 levels

In t1 rehead drives 128 row selects instead of twelve number bits, and its
buffer tree costs more than the decoders it takes off the path: every worst
endpoint is ``s2_valid`` into ``a`` and ``b``. In t3 rehead is off the read
trees, and ``s2_valid`` is no longer among the worst endpoints, but the two
extra reads add 5,800 cells (12,921.9 against 12,349.2 um2) around the slot
arrays, and the loop from ``a`` through ``chain_skip`` into ``a`` and ``b``
lengthens to -44.7 ps. Neither was kept; the RTL has the select of 43f73a7.
The reference t2 placed 10.3 ps below r40 on four threads instead of
fourteen, which gives the spread of the placed figure between runs of one
RTL.

r41 and r42
-----------

r41, ``make signoff THREADS=12`` from a clean clone of 4f2bf76, was stopped
in its detailed placement at 01:10, when the chained operation's late-link
mend (found by the ``misaligned`` run, round seed3) changed the scheduler.
r42 is ``make signoff THREADS=14 STAGE_TIMEOUT=4h SIGNOFF_ARGS=--record``
from a clean clone of b5a7405, with ``build/`` on an empty folder, started at
01:12.

r42 placed the mended RTL at -11.9 ps (TNS -28.7 ps, 8 endpoints) with
ideal clocks, within the specification's placement limit of -50 ps, in the
frozen outline at 52.0% utilization and 86,289 cells (r40: 0.0 ps, 83,227
cells). Every failing endpoint is on the slot loop, into the read-stage
registers from ``op_skipped`` and ``b[0]``; the evaluation pick and the
issuer's commit are not among them::

    -11.9     clk_core      27  u_scheduler.op_skipped$_DFFE_PP_/CLK   u_scheduler.b[17]$_DFFE_PP_/D
     -6.2     clk_core      27  u_scheduler.op_skipped$_DFFE_PP_/CLK   u_scheduler.a[17]$_DFFE_PP_/D
     -5.2     clk_core      26  u_scheduler.b[0]$_DFFE_PP_/CLK         u_scheduler.a[18]$_DFFE_PP_/D
     -1.8     clk_core      26  u_scheduler.b[0]$_DFFE_PP_/CLK         u_scheduler.b[18]$_DFFE_PP_/D
      0.1     clk_core      29  u_scheduler.s2_valid$_SDFF_PP0_/CLK    u_scheduler.s1_owned[53]$_DFFE_PP_/D
      0.2     clk_core      21  u_issuer.fetch_channel[5]$_DFF_P_/CLK  u_issuer.held_half[1][4]$_DFF_P_/D

``op_skipped`` selects the chained operation's second slot, which now also
takes ``late_slot`` after a tail second slot, and ``b[0]`` (``b.next[0]``)
feeds the decode of ``b.next`` beside it.

After the clock tree and its repair r42 read -10.5 ps of setup (TNS -20.6
ps) and -3.0 ps of hold at the stage's estimate, where r40 read +0.1 and
+2.2 ps, with 91,855 cells at 53.7% utilization. The worst endpoints stay on
the slot loop (``op_skipped`` to ``b[17]`` at -10.5 ps, ``s2_valid`` to
``b[21]`` at -9.0 ps).

The global-route stage, which now routes and estimates before it reads the
SDC, first ran with no clock defined: its log read ``Found 0 clock nets``,
so the tree's nets would have been routed as signals on M2 to M7 instead of
on M6 and M7. It was stopped 20 minutes in, during the router's overflow
iterations, and the stage now reads the SDC ahead of its first route as
well (a312d0e). Started again in the same folder at 02:37, where ``make``
kept every earlier stage by content, it found 2,974 clock nets.

The first global route needed its overflow iterations: 50 left overflow,
after which the router took the non-default rule (double spacing) off the
root net of the ``clk_ilk`` register tree (``GRT-0273`` on
``clknet_0_clk_ilk_regs``) and cleared the rest in four more, ending with no
overflow on any layer (M2 40.4%, M3 38.1%, M4 35.4% of their derated
resources) and 1,196,090 um of wire. r40's record does not say whether its
route needed such iterations. The root net of ``clk_ilk`` now has the
default spacing, which the clock checks of sign-off will see.

The stage's electrical repair then added 1,379 buffers and resized 393
cells on the global-route estimate. Its setup repair started from -302.4 ps
(TNS -30,442 ps, 1,946 endpoints, the worst at an input of reorder bank
``u_reorder_s3_b0``), where r40's started from -168.6 ps over 1,407
endpoints. r42 was still in that repair at 04:21, when the session's time for
runs ended, and it was stopped there.

Global route, second run
------------------------

The build folder kept the databases through ``9_clock_repair.odb``. The
congestion report of the stopped route put every overflowing gcell of the
last iterations on ``clknet_0_clk_ilk_regs``, in a row over the output
FIFO's top macro ``u_out_fifo_w3`` with one free horizontal track, where the
double-spaced rule needs two. The stage now takes the rule off that net
itself before it routes (d45085a), and prints the time of each part and its
worst paths ahead of the setup repair. The clone was brought to d45085a,
whose RTL, constraints and earlier flow stages equal b5a7405's, and
``make signoff THREADS=14 STAGE_TIMEOUT=4h SIGNOFF_ARGS=--record`` was
started again in it at 04:47; ``make`` kept every stage through clock repair
by content and began at global route.

.. list-table::
   :header-rows: 1

   * - Part of the stage
     - First run (02:37)
     - Second run (04:47)
   * - pin access
     - 6 min 42 s
     - 5 min 12 s
   * - first route
     - 50 min 12 s, 53 overflow iterations, the rule dropped by the router
     - 5 min 2 s, 10 overflow iterations
   * - wire after the first route
     - 1,196,090 um
     - 1,190,878 um
   * - electrical repair
     - 1,379 buffers, 393 resized
     - 1,343 buffers, 355 resized (826 slew and 2 capacitance misses)
   * - setup repair, start
     - -302.4 ps, 1,946 endpoints
     - -184.5 ps, 2,253 endpoints (05:26)

The second run's repair started on the reorder banks' write data, from
``write_select`` through a tree of BUFx2 and AO cells into ``wd_in`` of
``u_reorder_s3_b0`` and ``s3_b1`` (-184.5 and -177.1 ps), with the banks
clocked 89 ps before the register (306.7 against 395.8 ps). Its first pass
took these up and ended on the slot loop at -76.3 ps (294 endpoints, 3,027
cells resized, 186 buffers); the threshold pass then reached -64.5 ps, the
ECO swaps moved 69 cells to SLVT, and the useful skew placed 5 buffers
before 8 slew misses were left. The stage ended at 06:50 at -53.5 ps
(TNS -445.7 ps, 22 endpoints) and hold -13.0 ps, 93,789 cells at 54.2%
utilization, with no overflow on any layer (M2 39.8%, M3 37.1%, M4 34.9%).
r40 ended the same stage at -35.4 ps. Every endpoint under -5 ps is the
slot loop, and all but four are ``s2_valid`` into the read-stage registers
``a`` and ``b``::

    -53.5     clk_core      30  u_scheduler.s2_valid$_SDFF_PP0_/CLK      u_scheduler.a[25]$_DFFE_PP_/D
    -48.2     clk_core      27  u_scheduler.s2_valid$_SDFF_PP0_/CLK      u_scheduler.a[14]$_DFFE_PP_/D
    -31.9     clk_core      28  u_scheduler.s2_valid$_SDFF_PP0_/CLK      u_scheduler.a[29]$_DFFE_PP_/D
    -21.1     clk_core      34  u_scheduler.s1_channel[5]$_DFFE_PP_/CLK  u_scheduler.s1_owned[41]$_DFFE_PP_/D
    -11.1     clk_core      28  u_scheduler.op_skipped$_DFFE_PP_/CLK     u_scheduler.a[27]$_DFFE_PP_/D

The worst path, timed on the stage's database with placement estimates
instead of the route's (-2.0 ps there), spends 355 ps from ``s2_valid`` to
the row selects (rehead, then the slot-number select and decode), 400 ps in
the row fan-out and the 64-way AND-OR of ``slot_info``, and 95 ps in three
wire buffers that carry the AND-OR's output to ``a[25]``; ``s2_valid`` is
clocked 55 ps after ``a[25]`` (19 ps net of the common path). The route hold
stage then repaired hold at FF from -11.15 ps to +5.00 ps with 21 buffers.

Detailed route, ECO and extraction
----------------------------------

Detailed routing ran from 06:52 to 08:15 (1 h 13 min 37 s of routing, peak
42.9 GB), from 39,376 violations after its first iteration to 8,595, 7,281
and 0 after its ninth, with no antenna break. The ECO stages then worked on
the extraction. The hold stage at FF alone moved 65 cells and one capturing
flip-flop to a slower threshold and took hold from -2.91 to +1.37 ps. The
setup swaps found only 27 endpoints within 5 ps that a swap could help,
moved 20 cells to SLVT and left setup at -63.84 ps. The router's check read
1,510 markers before and after the swaps, none new (the known markers of
the database as loaded, ``runs/r32_router_check.rst``). The final extraction
read clk_core setup -63.8 ps (TNS -413.4 ps, 19 endpoints) and hold +1.2 ps
with both corners loaded. The failing endpoints are the slot loop's
read-stage registers, launched from ``op_start`` and ``s2_valid``::

    -63.8     clk_core      23  u_scheduler.op_start$_DFFE_PP_/CLK   u_scheduler.a[14]$_DFFE_PP_/D
    -60.9     clk_core      28  u_scheduler.op_start$_DFFE_PP_/CLK   u_scheduler.a[25]$_DFFE_PP_/D
    -41.8     clk_core      27  u_scheduler.op_start$_DFFE_PP_/CLK   u_scheduler.a[29]$_DFFE_PP_/D
    -38.3     clk_core      23  u_scheduler.op_start$_DFFE_PP_/CLK   u_scheduler.b[14]$_DFFE_PP_/D
    -23.7     clk_core      28  u_scheduler.s2_valid$_SDFF_PP0_/CLK  u_scheduler.a[27]$_DFFE_PP_/D

``op_start`` selects the offset's top bit, which decides ``spans``, then
``chain_skip`` and the selects of the slot reads. On the extraction the
path takes 974 ps from ``op_start``'s clock pin to ``a[14]``: 340 ps to a
BUFx6f with ten loads, 315 ps more to a row select (a BUFx2 with ten loads,
77 ps), 220 ps through the AND-OR of the slot read, and 100 ps in the last
select gate, whose input wire carries 30.5 fF. The capturing clock arrives
58 ps before the launching one at SS (33 ps net of the common path), since
the two flip-flops hang on branches that part below
``clkbuf_1_1_0_clk_core_regs``.

Launch clock moved up the tree (a probe, not part of the flow)
----------------------------------------------------------------

``op_start`` and ``s2_valid`` have 283 and 637 ps of setup at their own data
inputs, so their clocks could come earlier. A timing session on the final
database and extraction moved both clock pins onto nets higher up
``a[14]``'s branch (the new pins get no wire) and read their worst output
paths at SS and their hold at FF:

.. list-table::
   :header-rows: 1

   * - Clock net of both
     - Clock at ``op_start``
     - Setup from ``op_start`` / ``s2_valid``
     - Worst hold from ``op_start`` / ``s2_valid``
   * - as routed
     - 338.4 ps
     - -63.8 / -63.6 ps
     - +28.9 / +12.4 ps
   * - ``a[14]``'s leaf net
     - 320.8 ps
     - -27.7 / -29.9 ps
     - +5.9 / -2.7 ps
   * - one level up
     - 299.4 ps
     - -12.2 / -9.5 ps
     - -6.5 / -15.1 ps
   * - two levels up
     - 270.5 ps
     - +1.2 / -0.8 ps
     - -21.8 / -34.0 ps

The hold misses are the scan inputs of the next flip-flops in their chains
(``slot_free_slot[0]``, ``op_prev[1]``); every functional endpoint behind
them keeps at least 28 ps. The specification's clock limits bound the move,
though. The useful skew of the global-route stage had already delayed the
read-stage registers, so the latest clk_core register now arrives at
360.5 ps (``a[7]``), over the insertion limit of 350 ps, and the earliest at
288.1 ps. Two levels up would take the skew to 90 ps, over its limit of
80 ps, and one level leaves setup about 12 ps short. Moving launch clocks
therefore does not close the loop within the clock limits, and was not run
as a stage.

Sign-off
--------

The views and GDS were written from 08:41, and ``signoff run`` started at
08:53 and ended at 10:16 with::

    SIGNOFF FAIL rawson_dma (not signed off): 25 passed; failed: gatesim, slack, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - r42
   * - ``slack``
     - setup/func/SS -63.8 ps, ``op_start`` to ``a[14]``, 19 of 38,696
       endpoints, -413.4 ps in all; every other item passes (hold +15.8,
       +9.2 and +1.4 ps at SS, TT and FF in both modes; shift setup
       +350.5 ps)
   * - ``electrical``
     - slew at SS in both modes: 12 pins over 0.32 ns, worst ``_090481_/A``
       at 0.374 ns
   * - ``gatesim``
     - 22 of 24: ``xon +rounds=2`` at seed 3 misses 7 cycles in each round
       (99.94% and 99.95%) on the synthesized and the final netlist
   * - ``bench``, ``coverage``, ``mutants``
     - pass: 17 of 17 runs, every line-rate figure 100 at seed 1; mutants 2
       and 19 survive
   * - ``lvs``, ``drc``, ``routing``, ``equiv``, ``rtl``
     - pass; the ``rtl`` comparison rests on 20,000 random cycles for 10 of
       54,420 points
   * - ``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``crossings``
     - pass
   * - ``power``, ``ir``
     - pass; 194.8 mW with the workload, static drop 1.51%

The bench binary of the sign-off run, started alone with
``+verilator+seed+3 +test=xon +rounds=2``, misses the same 7 cycles in each
round on the RTL, so the gate-level miss is the design's. With Verilator's
random initial values as well (``+verilator+rand+reset+2``) the RTL run stops
at 0.713 ns on ``db_ready`` high during the core reset; the gate-level runs
with the same setting pass that phase. That failure was not traced either.

The global-route stage ended with 8 slew misses on its own estimate, and no
stage after it repairs wires, so the routed design keeps 12. Which pins the
two sets share was not compared.

Project checks
--------------

``make signoff`` goes on to ``make -k checks`` after the sign-off command. Its
scan-shift simulation ran from 10:16 to 10:42; the other checks were run
beside it in the same folder by ``make -k four-state clock-metrics
reorder-read completion-latency utilization``::

    scan_shift: PASS, 10 chains, 17200 scan flops
    four_state: PASS, build/rawson_dma/1_synth.v
    four_state: PASS, build/rawson_dma/final.odb
    clock_metrics: clk_core insertion 360.5 ps (limit 350) at u_scheduler.a[7]$_DFFE_PP_/CLK over 16455 pins, FAIL
    clock_metrics: clk_core skew 72.4 ps (limit 80), earliest 288.1 ps at u_reorder.u_banks.g_slot[5].data[31]$_DFF_P_/CLK, PASS
    clock_metrics: SLVT share 10.4% (limit 35%), 9786 of 93810 standard cells, PASS
    reorder_read: worst slack 441.3 ps, PASS
    isolated requests done at cycle 6161, worst latency 6
    utilization: all instances 90.8% of the core area

The latest register, ``a[7]``, hangs behind one of the five useful-skew
buffers of the global-route stage, which delay read-stage registers of the
slot loop. The stage leaves out a flip-flop whose clock would pass 348 ps
once routed, judged from its global-route arrival less the 41.6 ps by which
r28's extraction came earlier, plus the buffer's 23.3 ps from r29. ``a[7]``
passed that bound and reads 360.5 ps on r42's extraction, so the estimate's
lead over the extraction was smaller here than in r28. The insertion miss
comes from the repair of the setup miss.

Open after r42
--------------

- The slot loop misses by 63.8 ps, and neither the flow's repairs nor a
  move of the launching clocks within the clock limits closes it. The loop
  must lose levels in the RTL: the fill compare of the slot after the second
  slot moved into the read stage (R2-5), or rows of ``a.slot`` and ``b.slot``
  kept as the one-hot selects that read them, so that only ``a.next`` and
  ``b.next`` need a decoder. Either needs the bench and the pipeline model,
  and a full pass.
- The 12 slew pins need a repair that reaches the routed wires.
- ``xon +rounds=2`` at seed 3 loses 7 cycles a round; the cause is not
  traced.
- The useful skew's insertion bound needs r42's gap between the global-route
  estimate and the extraction.
- Not checked in r42: no gate-level run was made at other seeds than
  sign-off's, and ``make signoff``'s own runs of the checks after scan shift
  were stopped before they ended, since the same checks had run beside it.
