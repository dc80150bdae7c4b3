r47: revision 2 with the evaluation groups and the mid-packet give-back, full pass
==================================================================================

r44 ended at -32.5 ps on two slot-loop endpoints, with two router
violations and clk_core insertion at 355.6 ps. This record holds the two
trials on r44's databases that judged the flow's answers to those misses,
the first placement r46 of the scheduler's two new mends, and the pass r47
that carries all of them.

Global route on r44's database (r45)
------------------------------------

r45 is r44's clone pulled to 6dfdc41 and run by ``make final THREADS=14
STAGE_TIMEOUT=4h``, which reran only the global-route stage on r44's
clock-repair database. 6dfdc41 repairs setup once more after the stage's
last electrical repair, swaps and places useful skew there, and routes what
that changed.

The stage ran as r44's did up to its electrical rounds (2,400 slew
violations in the first repair, 26 cells to SLVT after the setup repair,
151 and 24 violations in the two rounds, none left). r44 ended there at
-18.6 ps on ``u_scheduler.a[16]``. The new setup repair found 38 endpoints
under its 30 ps margin, resized 167 cells (143 of them to a faster
threshold), added 6 buffers and swapped pins on 22 cells. The swaps then
found no endpoint within 5 ps, and no flip-flop was given useful skew. The
stage ended at **+10.9 ps** (``s1_valid`` to ``s1_owned[25]``), with no slew
violation on its estimate and hold at -15.6 ps, which the hold stage took to
+5.02 ps with 17 buffers. r45 was stopped at the start of detailed routing,
so the change is not measured on an extraction.

Clock tree on r44's placement (t46)
-----------------------------------

t46 ran flow/cts.tcl, scan_order.tcl, clock_repair.tcl and global_route.tcl
of 5f260ba (THREADS=6) on r44's placed database in a folder of its own. The
clock-tree stage takes out the delay buffer that the tree builder puts
ahead of clk_core's register tree (``delaybuf_1_``): the builder balances
the free flip-flops against the gated ones including the gates' delay, and
the flow then adds a buffer behind every leaf of the free flip-flops only.
On the stage's placement estimate at SS, the latest clk_core sink
(``u_reorder.u_decode.tlp_take``) came from 400.6 to 387.3 ps, the skew from
219.9 to 206.6 ps, the free flip-flops' mean from 361.1 to 347.8 ps against
342.9 ps for the gated ones, and hold from -62.1 to -53.9 ps. After clock
repair the latest source latency read 385.0 ps against r44's 398.3 ps, and
setup +0.42 ps against +0.78 ps.

Its global route (6dfdc41's stage) found 2,483 slew violations in the first
electrical repair and 147 in the one round after the setup repairs, none
left; the setup repair after it ended the stage at **+10.4 ps**
(``s1_valid`` to ``s1_owned[9]``), hold at +4.7 ps, and no useful-skew
buffer was placed. The latest clk_core source latency there read 387.8 ps
(``u_reorder.u_decode.abort_valid``) against 407.5 ps in r45's stage of the
same design with r44's tree, and the setup skew 148.9 ps against 166.9 ps.
t46 was not routed further.

The latest register clusters still hang far from their level-3 buffer:
``clkbuf_3_0_0_clk_core_regs`` drives eight leaves over 68 by 48 um, and the
farthest, ``clkbuf_leaf_1``, took 42.6 ps of wire and a slow input edge in
r44. That is left as it is.

Router violations
-----------------

r44's two violations and r29's one lie between the M3 pad of a VSS via
stack of the core's M5 straps (x = 7.815 to 7.905 um) and a signal on the
next M3 track (from 7.920 um), 0.015 um against the 0.018 um minimum. Every
strap stood at the same place on the 0.036 um M3 grid, so every pad blocked
a fourth track. 7523e3b moves the straps to an offset of 0.297 um and a
spacing of 0.096 um, which centres both pads of a pair on tracks. pdngen on
r44's floorplan put the VSS pad at 7.812 to 7.902 um and the VDD pad at 8.028
to 8.118 um, both 0.018 um from the tracks beside them, and no longer removed
the 7 M2 to M5 vias at each of seven straps that it removed before.

First placement (r46)
---------------------

r46 is ``make place THREADS=8 STAGE_TIMEOUT=4h`` from a clean clone of
6500f79 with ``build/`` on an empty folder: the two scheduler mends (the
evaluation groups and the give-back of a head slot in the middle of its
packet), the clock tree and grid changes above and 6dfdc41's route. It
synthesized to 84,388 cells and placed at **-44.3 ps** (TNS -920.4 ps,
88,023 cells):

- ``op_channel[0]`` to ``s1_owned[56]`` through 28 levels: the channel
  decoder of ``busy`` (280 ps at SS to its last gate), the pick encoder, and
  three wire buffers and three fanout buffers on the picked index;
- ``b[0]`` to ``urgent_turn`` at -39.4 ps through 29 levels: the write
  stage's ``next_dirty`` through ``dirty_next`` into the tree that counts two
  urgent channels.

r46 was stopped there. 98e7f4a registers the read-stage and write-stage
rows one-hot (set from the pick and from each other), so that ``busy`` comes
from flip-flops, and adds the write stage's late dirty bit to the urgent
counts in their last two levels. An assertion checks in every cycle that the
rows equal the decoded channels. The bench's twelve lines gave the same
figures as before.

The pass (r47)
--------------

r47 is ``make place THREADS=8 STAGE_TIMEOUT=4h`` from a clean clone of
98e7f4a with ``build/`` on an empty folder, then ``make signoff THREADS=14
STAGE_TIMEOUT=4h SIGNOFF_ARGS=--record`` in the same clone pulled to
f4f2900 (a document change). It synthesized to 84,940 cells (11,445.5 um2)
and placed at **-2.1 ps** (TNS -2.1 ps, one endpoint,
``u_reorder.u_banks.fill_slot[0]`` to ``u_scheduler.urgent_turn`` through 26
levels), 88,726 cells, 13,079.6 um2, 52.5% utilization, hold +12.7 ps. Its
repair began at -78.1 ps on 1,098 endpoints.

The clock tree took out its delay buffer, and clock repair ended at
+0.3 ps (``fill_slot[1]`` to ``urgent_turn``), hold +4.3 ps, 94,511 cells,
with the latest clk_core source latency at 369.9 ps (r44: 398.3 ps) and a
setup skew of 132.3 ps (r44: 164.9 ps).

The global route went wrong. Its first route took 48 min (r44's: 3 min):
the root net of clk_cfg, ``clknet_0_clk_cfg``, kept its double-spacing rule
and overflowed, and the router ran ten extra iterations before it took the
rule off by itself (GRT-0273), as r42's route had done for clk_ilk's root.
The electrical repair then found 2,431 slew violations and ran until 01:45,
and the setup repair started from **-329.4 ps** on ``s2_valid`` to
``a[26]``, where the last net, from ``_089395_`` at (115.0, 111.5) um to
``_119023_`` at (184.9, 106.4) um, now ran through nine wire buffers
(310 ps; 14.8 fF and 70.4 ps on the placement estimate, where the path had
+25.5 ps). The repair ended at -110.8 ps with 146 endpoints failing (r44:
-16.6 ps), and r47 was stopped there, at 02:10. Its databases up to clock
repair are kept.

A route of r47's clock-repair database in a probe script, with the rule
taken off ``clknet_0_clk_cfg`` (and clk_ilk's root, as the stage does)
before it, took 3 min 39 s (seven fast extra iterations, no overflow left).
On its estimate, before any repair, ``a[26]`` read -206.9 ps from
``s1_chained``, and the last net of that path, from ``_089325_``, loaded
25.5 fF. The stage now takes the rule off clk_cfg's root net too (this
record's commit).

Global route again, with both root rules taken off (74330ab)
------------------------------------------------------------

The same clone was pulled to 74330ab, whose only flow change from 98e7f4a
is the global-route stage above, and ``make signoff THREADS=14
STAGE_TIMEOUT=4h SIGNOFF_ARGS=--record`` was started again at 03:21. The
stamps reran the stages from the global route on, on the kept clock-repair
database.

The first route took 3 min 58 s with no overflow (M2 40.6%, M3 37.8%, M4
35.8% used). The electrical repair resized 1,394 cells and added 2,859
buffers on 1,360 nets. The setup repair then started from **-218.1 ps**
(``b[2]`` to ``slot_second[54]``, 1,354 endpoints under the 30 ps margin;
t46 began at -199.7 ps) and ended at -64.9 ps; the hold repair added 33
buffers, and after the route of the changes the threshold swaps took the
worst path from -70.8 to -29.3 ps. Two electrical rounds repaired 150 and
23 slew violations, and the setup repair after them ended at **+0.05 ps**
on the margin's terms (27 endpoints to 3). No useful-skew buffer was
placed, and no slew violation was left. The stage's report reads
**+4.5 ps** (``u_reorder.u_banks.fill_slot[0]`` to
``u_scheduler.urgent_turn``; every other path +29.2 ps or more), 98,103
cells, 14,619.7 um2 and 55.3% utilization. The hold stage took hold from
-8.3 ps to **+5.01 ps** with 12 buffers, and detailed routing began at
05:08.

The worst path before the repair shows what the slot loop's nets cost on
the route's estimate: from ``b[2]`` at (211.6, 119.9) um the path runs
west through the channel decode to a fanout buffer at (177.3, 107.2) um,
whose net of 43.1 fF reaches (129.9, 127.2) um, back east to the select
at (165.7, 127.4) um and again to (215.4, 123.1) um: about 210 um of
travel in one cycle across the scheduler's 90 um width.

Detailed route, ECO and final stages
------------------------------------

Detailed routing ran from 05:08 to 06:40 (peak 43.4 GB): 38,390
violations after the first iteration, 6 (three M4 end-of-line keep-outs
and three rechecks) after the twelfth, and **0** after the fourteenth. No
M3 spacing violation came up at the core straps. Its extraction read setup
+0.3 ps (``rq_ready`` to ``u_issuer.head[86]``) and hold -56.6 ps (SS and FF loaded together).
The hold ECO moved 99 cells and 2 capturing flip-flops to slower
thresholds (FF hold +2.07 ps), and the setup ECO moved 13 cells to SLVT
(SS setup -4.20 to +5.53 ps) with no new routing violation. The final
stage reads clk_core +5.5 ps (``s2_valid`` to ``a[26]``), clk_ilk
+230.1 ps, clk_cfg +550.2 ps and hold +2.3 ps, with 98,115 standard cells
(14,620.6 um2, 37.4% of the core outside the macros).

Sign-off
--------

``signoff run`` (1.6d, ``--record``, from the make target above) read
SIGNOFF FAIL with 26 levels passed, and failed only ``slack`` and
``routing``, each with "nothing fails under the pending row": the rows of
r44's setup miss and of its M3 router violations, which the clone's
``signoff/pending`` still held. Every other level passed: lock, design,
equiv, placement, crossings, grid, bench (17 of 17), lvs, coverage, rtl,
parasitics, electrical, corners, gatesim (24 of 24), drc, mutants (all:
28 of 30 with survivors 2 and 19; control: 18 of 20 with survivors 103
and 105), clocks, constrained, sdc, power, macros, ir and goals.

=========================  ==================================================
figure                     r47
=========================  ==================================================
setup, func, SS            +5.5 ps (``u_scheduler.s2_valid`` to ``a[26]``)
setup, func, TT / FF       +117.9 / +156.9 ps (``rq_ready`` to
                           ``u_issuer.head[75]``)
setup, shift, SS           +351.1 ps
hold, func, SS / TT / FF   +16.4 / +8.4 / +2.3 ps
timed endpoints            79,065 (746 under the 23 exceptions)
power (workload)           195.7 mW
static IR drop             1.51% (VDD)
wire length                1,040,680 um
cells synthesized          84,917 (sign-off's count)
=========================  ==================================================

The two rows were removed (d189fb4), the clone was pulled to that commit
(``signoff/pending`` and documents only), and ``signoff run
signoff/rawson_dma.toml -j 12 --out build/signoff/rawson_dma_b --record``
ran on the same build from 08:32 to 09:49: **SIGNOFF PASS**, 28 levels
passed (``slack`` 39 of 39, ``routing`` 6 of 6, ``gatesim`` 24 of 24,
``mutants``, ``ir``, ``goals`` 20 of 20 among them), with the same figures
as the first run. ``runs/signoff.csv`` holds its 39 recorded figures. The
project's clock check below still fails, so the design is not signed off.

The project's checks on the final database
------------------------------------------

Run from the clone's scripts on copies of ``final.odb`` and
``final.spef`` while the sign-off ran:

- ``clock_metrics``: clk_core insertion **372.5 ps** (limit 350) at
  ``u_segmenter.line_kept[149]``, skew **86.6 ps** (limit 80), earliest
  285.9 ps at ``u_issuer.commit_offset[1]``: both **FAIL**. SLVT 8.3%
  (8,155 of 98,115) passes.
- ``scan_shift``: PASS, ten chains, 17,396 scan flip-flops.
- ``four_state``: PASS on the synthesized and the final netlist.
- ``reorder_read``: +466.6 ps, PASS.
- ``utilization``: standard cells 37.4% of the core outside the macros,
  all instances 90.8% of the core.

The latest sink's clock path on the extraction (SS): the port's input
27.0 ps, two wire buffers that the global route's repair put on the port's
net (at (59.6, 37.3) and (109.1, 71.5) um), the root at 117.6 ps, four
tree levels to 228.0 ps, the gate-tree leaf ``clkbuf_leaf_108`` 41.6 um
south of its level-4 buffer, driving 20 gate clock pins on 64.1 fF
(71.8 ps, 56.8 ps slew), and the gate copy ``u_keep_gate.u_icg_copy1674``
with 16 flip-flops on 12.9 fF (70.6 ps). The earliest sink sits behind a
gate copy with a single load (23.2 ps). The placement estimate of the
clock-repair database names the same sink at 394.6 ps, skew 79.2 ps, so
it can judge changes to the tree.

Clock-tree trials on r47's placement (t48)
------------------------------------------

Five runs of cts.tcl, scan_order.tcl and clock_repair.tcl (THREADS=4)
on r47's placed database, each measured by ``scripts/clock_metrics.tcl``
on the clock-repair estimate (r47: 394.6 ps, skew 79.2 ps, setup +0.3 ps,
hold +4.3 ps):

===========================================  ===========  ======  =======  ======
change                                       insertion    skew    setup    hold
===========================================  ===========  ======  =======  ======
t48a: gate clusters of 10 within 30 um       380.2 ps     68.3    +0.1     +3.3
(20 within 40 um)
t48b: t48a and gate copies of 8 loads        379.5 ps     67.6    0.0      +0.6
within 15 um (16 within 20 um); 1,053 more
copies, +387 um2
t48c: t48a and a buffer every 40 um on the   381.1 ps     58.4    0.0      +3.6
tree's wires
t48d: t48a with ICGx5 gates (ICGx3)          388.7 ps     81.0    +0.7     +0.3
t48e: t48a with BUFx24 at the root and in    403.5 ps     63.8    +0.8     +1.6
the tree (BUFx16f, BUFx12f)
===========================================  ===========  ======  =======  ======

Smaller gate clusters take 14 ps off the latest sink and 11 ps off the
skew; the latest sink then moves to a free flip-flop of the read banks,
``u_reorder.u_banks.rd_data1[251]``, behind a level-5 buffer whose leaf
hangs 67 um south of it. Stronger gates and larger tree buffers made the
latest sink later. None of the five reaches 350 ps on the estimate,
which read 22 ps above the extraction in r47. About 115 ps of every sink's
insertion lies between the south-west port and the root at the core's
centre. The plan's answer to a built tree that misses its targets is a
hand-placed trunk with the gated branches balanced by hand; that is not
yet built.
