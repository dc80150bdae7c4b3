r44: revision 2 with unshared slot decoders, full pass
=======================================================

r42 ended at -63.8 ps on the scheduler's slot loop, with 12 pins over the
slew limit and the clock insertion at 360.5 ps. This record holds the
attempt r43, the two placement trials that found the cause of the loop's
length in synthesis, and the full pass r44 of the commit that removes it.

r43
---

r43 is ``make clock THREADS=14 STAGE_TIMEOUT=4h`` from a clean clone of
fdb3bfb, which decodes the four slot numbers of a chained read (``a.slot``,
``a.next``, ``b.slot``, ``b.next``) by a compare per slot ahead of the
rehead select. Synthesized alone by ``flow/synth.tcl`` and timed by OpenSTA
at SS with ideal clocks and no wires, that scheduler reached ``a`` and ``b``
at 708.5 ps, against 822.5 ps for the scheduler before it. In the block it
placed at **-157.0 ps** (TNS -6,918.4 ps, 86,845 cells), all on the slot
loop, from ``op_skipped`` into ``b[3]`` through 28 levels: a 64:1 read by
``after_slot``, a decoder and the row-select buffers of the read. r43 was
stopped in its clock repair.

The synthesis log gave the cause. Yosys's ``share`` pass merged four
``$shl`` cells, every one of them a ``slot_row`` decoder of the scheduler.
The decoder of ``late_second`` in the chained read's second row (active
with ``rehead`` and ``s1_chained``) became one shifter with the decoders of
the grant's new head and second rows and of ``hop_second``, whose input
select is made of ``grant_now``, ``frees_a``, ``op_skipped`` and the slot
flags. r42's synthesis made the same kind of merge with the decoder of the
head row (``$9521``, active with ``rehead`` and ``s1_chained``), which put
``burst_last`` and ``frees_a`` ahead of that decoder: r42's worst path ran
from ``op_start`` through ``burst_last`` into the decoder and the row
selects. The share pass was taken out of ``flow/synth.tcl`` (61a8383). The
scheduler of 56e0f1e synthesized alone without it reaches ``a`` and ``b`` at
706.5 ps, and fdb3bfb's at 691.4 ps.

Placement trials
----------------

Both trials are ``make place THREADS=7`` from clean clones of 61a8383, side
by side, with scan, clock gates, OCV and the clock uncertainty in and ideal
clocks.

.. list-table::
   :header-rows: 1

   * - Trial
     - Scheduler
     - Placed WNS, clk_core
     - Repair start
     - Cells, area
     - Slot loop
   * - t4
     - fdb3bfb's (rows decoded by compare, then selected)
     - +0.2 ps
     - -445.1 ps, 1,195 endpoints; -75.1 ps after the first pass
     - 86,118, 12,791.0 um2
     - ``op_ready`` to ``a[19]`` +0.9 ps through 17 levels
   * - t5
     - 56e0f1e's (numbers selected, then decoded)
     - +0.1 ps
     - -412.7 ps, 762 endpoints; -97.4 ps after the first pass
     - 86,158, 12,778.0 um2
     - ``s2_valid`` to ``a[30]`` +0.1 ps through 23 levels

Both meet setup at placement, where r42 read -11.9 ps and r43 -157.0 ps.
In t4 the slot loop's read is off the list of the worst endpoints, which
hold the evaluation pick's ``s1_owned``, ``chan_ready`` and the ring's index
write, and its paths into ``a`` are six levels shorter than t5's. t4 was
kept, and its folder carries on as r44.

r44
---

r44 is t4's clone and folder: ``make place THREADS=7`` (synthesis to
placement, 14:04 to 14:48) and then ``make signoff THREADS=14
STAGE_TIMEOUT=4h SIGNOFF_ARGS=--record``, started at 14:49 from the clock
tree on.

After the clock tree and its repair r44 reads **+0.8 ps** of setup and +1.6
ps of hold on clk_core at the stage's estimate (r42: -10.5 and -3.0 ps), with
91,969 cells at 53.6% utilization. The worst endpoint is still on the slot
loop (``op_ready`` to ``a[17]``, 17 levels), beside the issuer's block
pointers (``free_four``, +1.7 ps) and the evaluation pick (``s1_owned[9]``,
+1.9 ps).

Global route
------------

The first route took 2 min 14 s and cleared its overflow in four extra
iterations (1,173,466 um of wire). The electrical repair, now 40% below the
slew limit, found 2,400 slew violations and 1 capacitance violation on the
global-route estimate (r42: 826 and 2 at 20%), resized 1,495 cells and added
2,416 buffers on 1,168 nets (+1.4% area); it took 35 minutes. Ahead of the
setup repair the worst path read -143.4 ps (r42: -184.5 ps), ``op_ready``
into ``a[28]`` with the capturing clock 56 ps ahead of the launching one, and
1,343 endpoints failed. The setup repair took it to -16.6 ps (TNS -61.0 ps,
139 endpoints, worst ``s1_owned[25]``), where r42's ended at -76.3 ps.

The hold repair added 215 buffers (-17.9 to +5.0 ps), the threshold part of
the setup repair took the stage to -4.8 ps and the ECO's swap moved 26 more
cells to SLVT, after which ``s1_owned[25]`` read -0.7 ps. The useful skew
placed no buffer: each candidate, all in ``s1_owned``, would have come out
at 369.9 to 371.9 ps of clock once routed, over the bound of 348 ps. The
electrical repair then ran twice, 151 slew violations at 40% and 5 left on
the estimate after the first round (241 buffers on 124 nets), 24 and none
left after the second (40 buffers on 20 nets).

Those buffers cost setup. The stage ends at **-18.6 ps** (TNS -19.8 ps, two
endpoints: ``s2_valid`` into ``a[16]``, 20 levels, and into ``a[38]`` at
-1.3 ps) and -15.6 ps of hold, with no overflow, 95,001 cells and 54.5%
utilization. On ``a[16]`` the capturing clock arrives at 314.5 ps and the
launching one at 376.3 ps, and three wire buffers (two of them LVT) carry
the read's last net 100 ps. The hold stage at FF took hold to +5.02 ps with
17 buffers, and detailed routing started at 16:43.

Detailed route
--------------

Detailed routing took 1 h 32 min (16:43 to 18:23, peak 42.5 GB) and its
twenty iterations left **2 violations** (39,333, 9,554, 8,372 and 811
after the first four; 6 from the 14th to the 18th, 2 after the last two).
Both are M3 metal spacing to a VSS strap at x = 7.9 um near the die's west
edge, one on ``u_reorder.u_decode.dec_data[38]`` (y = 58.3 um) and one on
``net7443`` (y = 61.0 um). r42's route ended with none after eleven
iterations. The stage's own timing, on placement estimates, read +12.9 ps
of setup on clk_core.

ECO stages and extraction
-------------------------

The hold stage at FF read -5.45 ps on the route's extraction, moved 42 cells
to a slower threshold and ended at +2.72 ps. The router's check read 1,498
markers on the database as loaded (the known as-loaded markers) and the same
after the ECO's swaps, none new. The ECO stage read **-49.94 ps** of setup
on the route's extraction, moved 56 cells to SLVT in its first pass (10
endpoints within 5 ps) and none in its second, and ended at -32.52 ps (TNS
-42.10 ps), the same on its fresh extraction.

The final database reads **-32.5 ps** on clk_core (TNS -42.1 ps), clk_ilk
+212.2 ps, clk_cfg +571.3 ps and hold +2.5 ps, at SS. Two endpoints fail::

    -32.5     clk_core      20  u_scheduler.s2_valid$_SDFF_PP0_/CLK   u_scheduler.a[16]$_DFFE_PP_/D
     -9.6     clk_core      19  u_scheduler.s2_valid$_SDFF_PP0_/CLK   u_scheduler.b[16]$_DFFE_PP_/D
      6.2     clk_core      18  u_scheduler.s2_valid$_SDFF_PP0_/CLK   u_scheduler.a[24]$_DFFE_PP_/D

On ``a[16]`` the launching clock arrives at 332.7 ps and the capturing one
at 274.4 ps (25.1 ps of it given back as reconvergence pessimism). The data
takes 952 ps through 20 cells, all SLVT after the ECO: the rehead terms to
626 ps, the row select of the slot reads to 941 ps, the 64:1 read to 1,127
ps, and three wire buffers (95 ps) to the read-stage register. The useful
skew of the global-route stage would have had room here, since ``a[16]``'s
clock is among the earliest of clk_core, but the endpoint met setup when the
skew was chosen and failed only after the last electrical repair.

Project checks
--------------

Run by hand in the clone on the final database while sign-off ran
(``make -k clock-metrics reorder-read utilization completion-latency``, then
``make -k four-state scan-shift``, which printed ``four_state: PASS`` for
``1_synth.v`` and ``final.odb`` and ``scan_shift: PASS, 10 chains, 17200 scan
flops``)::

    clock_metrics: clk_core insertion 355.6 ps (limit 350) at u_reorder.u_decode.rc_ready$_DFF_P_/CLK over 16455 pins, FAIL
    clock_metrics: clk_core skew 73.6 ps (limit 80), earliest 282.0 ps at u_reorder.u_banks.g_slot[0].data[188]$_DFF_P_/CLK, PASS
    clock_metrics: SLVT share 8.3% (limit 35%), 7839 of 95018 standard cells, PASS
    reorder_read: worst slack 426.4 ps, PASS
    utilization: all instances 90.8% of the core area
    isolated requests done at cycle 6161, worst latency 6

The insertion miss is at a register of the reorder unit's decode stage that
no useful-skew buffer delays; the tree itself reaches it last.

The first call of ``make`` for these checks found the scheduler's comment
change of dd8caaa and ran synthesis again; its netlist has the same SHA-256
(6962a91d...) as the one the pass was built from, so no later stage ran.
A second ``make`` started beside it for the image collided on the platform
stamp and stopped; it was run again alone.

Sign-off
--------

``signoff run signoff/rawson_dma.toml -j 14 --out build/signoff/rawson_dma
--record`` started at 19:02 under ``make signoff``. By the end of the
session it had reported 29 checks, and the run ended with the session before
``routing``, ``goals`` and ``record``, so it gave no verdict and wrote no
``runs/signoff.csv``; the figures in that file are still r42's::

    PASS  lock, size, structure, design, placement, crossings, equiv, grid
    PASS  bench        17 of 17 items passed, 496 s
    PASS  coverage     3 of 3 items passed, 527 s
    PASS  lvs          7 of 7 items passed, 812 s
    PASS  rtl          7 of 7 items passed, 940 s
    PASS  gatesim      24 of 24 items passed, 2345 s
    PASS  drc          3 of 3 items passed, 2615 s
    PASS  mutants      2 of 2 items passed, 2644 s
    PASS  power        5 of 5 items passed, 2704 s
    PASS  macros       15 of 15 items passed, 2706 s
    PASS  electrical   13 of 13 items passed, 3034 s
    PASS  parasitics   3 of 3 items passed, 3034 s
    FAIL  slack        38 of 39 items passed, 3039 s
            fail setup/func/SS: -0.032516 ns (at least 0), u_scheduler.s2_valid$_SDFF_PP0_/QN to u_scheduler.a[16]$_DFFE_PP_/D; 2 of 38524 endpoints miss, by 0.0421 ns in all
    PASS  corners      11 of 11 items passed, 3039 s
    PASS  ir           2 of 2 items passed, 3214 s
    PASS  exceptions   3 of 3 items passed, 4153 s
    PASS  clocks       22 of 22 items passed, 4153 s
    PASS  constrained  19 of 19 items passed, 4154 s
    PASS  sdc          24 of 24 items passed, 4155 s

Hold reads +23.2, +14.8 and +5.6 ps at SS, TT and FF in the functional mode
(first lines of ``timing/func/*/hold.rpt``). The slew pins of r42 are gone,
and ``gatesim`` passes ``xon +rounds=2`` at seed 3 and ``reset_core`` under
random register values on both netlists. The kit's DRC deck passed on its
116 windows; the router's 2 violations lie in the ``routing`` check, which
had not reported.

Open after r44
--------------

- The two slot-loop endpoints (-32.5 ps): the global-route stage needs a
  threshold-only setup repair and its useful skew after the last electrical
  repair, whose buffers pushed ``a[16]`` and ``b[16]`` under zero. ``a[16]``'s
  clock is among the earliest of clk_core, so a skew buffer there stays
  within the insertion limit.
- clk_core insertion 355.6 ps at ``u_reorder.u_decode.rc_ready``.
- The router's 2 M3 spacing violations at x = 7.9 um.
- Sign-off's last eight checks of r44.
