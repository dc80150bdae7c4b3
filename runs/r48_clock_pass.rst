r48: revision 2 with the clock tree mended, pass from the clock tree on
=======================================================================

r47 met setup, hold and routing and read SIGNOFF PASS, but the project's
clock check failed on its extraction: clk_core insertion 372.5 ps (limit
350) at ``u_segmenter.line_kept[149]`` and skew 86.6 ps (limit 80). This
record holds the reading of that miss on a rebuilt placement and the pass
r48 that carries the two changes of d4d2af0.

Placement
---------

``make place THREADS=8`` in a clean clone of d447c22 with ``build/`` on an
empty folder (14:08 to 14:35). The RTL and every input of the stages up to
``7_placed.odb`` are those of r47 (98e7f4a with the flow of 74330ab), and
d4d2af0 changes no input of them, so a clean clone of d4d2af0 rebuilds
this placement. The clock-tree stages of d447c22 on it (t49a, below)
repeat r47's clock-repair figures to the tenth of a ps.

The clock path on the estimate
------------------------------

``scripts/clock_metrics.tcl`` with no extraction named times the clock-repair
database with placement parasitics and every clock wire on M5. t49a (the
flow of d447c22) and t49b (gate clusters of 10 within 30 um, r47's trial
t48a) ran ``flow/cts.tcl``, ``scan_order.tcl`` and ``clock_repair.tcl``
with four threads each, in folders of their own, on the placement above.

t49a's clock-repair database reads insertion 394.6 ps and skew 79.2 ps,
as r47's did, at the same sink. Its clock path against r47's extraction
(r47's figures from ``runs/r47_revision2_pass.rst``), in ps at SS:

=====================================  =============  ==============
arrival at                             t49a estimate  r47 extraction
=====================================  =============  ==============
the root's output                      146.4          117.6
the level-4 buffer's output            260.5          228.0
the gate copy's clock pin              353.4          299.8
``line_kept[149]``                     394.6          372.5
gate copy's clock pin to flip-flop     41.2           72.7
=====================================  =============  ==============

Each arrival up to the gate's clock pin reads 29 to 54 ps later on the
estimate than on the extraction, as ``runs/r20_estimate_correlation.rst``
found for the clock nets, but the last segment does not: the gate copy ``u_keep_gate.u_icg_copy1674``, with
16 flip-flops on 12.5 fF estimated and 12.9 fF extracted, took 31.5 ps more
once extracted. The library gives an SLVT ICGx3 about 38 ps at SS on
12.9 fF with a 57 ps input edge, and the RVT ICGx3 about 63 ps. r47's hold
ECO moved "2 capturing flip-flops" to slower thresholds: its capture swap,
written for flip-flops, also takes a clock gate whose enable misses hold at
FF, one threshold at a time, and the setup guard on the gate's outputs
does not see its clock output. The final database of r47 is not kept, so
which cells it moved is not known; r48 lists every gate that the swap now
leaves alone.

t49b's latest sink is ``u_reorder.u_banks.rd_data1[251]`` at 380.2 ps,
skew 68.3 ps, setup +0.12 ps and hold +3.29 ps, as t48a read on r47's
placement. On its path the root's output reads 155.8 ps (the port's
driving cell and 87 um of wire to the first of two wire buffers 41.4 ps),
five tree levels take it to 278.9 ps, the leaf ``clkbuf_leaf_217`` stands
67 um south of its level-5 buffer (input at 300.4 ps, 72.9 ps edge), its
ten gate pins get the clock at 342.4 ps, and the gate copy with 16
flip-flops takes 37.8 ps. 2,918 of the 16,651 clk_core sinks read above
350 ps on this estimate and 155 above 370 ps.

The pass
--------

d4d2af0 takes two changes into the flow: gate clusters of 10 within 30 um
(``flow/settings/cts.tcl``), and a hold ECO that leaves every ICG at its
threshold and lists the gates it leaves (``flow/eco_hold.tcl``). The clone
of the placement was pulled to d4d2af0 and ran ``make signoff THREADS=14
STAGE_TIMEOUT=4h SIGNOFF_ARGS=--record``; the stamps reran every stage
from the clock tree on.

Clock repair read insertion 380.2 ps and skew 68.3 ps on the estimate,
setup +0.12 ps and hold +3.29 ps, as t49b did. The global route (15:01 to
16:13) found no overflow (first route at 15:04, 1,210,463 um), repaired
setup from -39.3 ps to the stage's end at **+9.60 ps**, with no slew
violation left after two electrical rounds, and gave one flip-flop useful
skew (``u_scheduler.urgent_turn``, its clock at 341.9 ps on the stage's
estimate). The hold stage took hold from +2.57 to +5.02 ps with one buffer.
Detailed routing (16:15 to 17:17, peak 43.7 GB) went from 38,186
violations after its first iteration to **0** after its twelfth. The hold
ECO at FF found 99 endpoints within 3 ps, moved 139 cells to slower
thresholds and left hold at -4.21 ps; no clock gate was among the capturing
cells, and no capturing flip-flop moved. The setup ECO moved 15 cells to
SLVT with no new routing violation. The final stage reads clk_core setup
+9.58 ps, hold -4.21 ps, 97,984 standard cells and 14,649.5 um2.

Sign-off and checks of r48
--------------------------

``signoff run --record`` (1.6d, from the make target) read **SIGNOFF FAIL**
with 27 levels passed and ``slack`` failed: hold at FF -4.21 ps in both
modes, ``u_reorder.u_banks.g_slot[5].data[115]`` to the write data pin
``wd_in[51]`` of ``u_reorder_s1_b3``, 4 of 39,003 endpoints missing by
9.63 ps in all. Setup at SS is +9.58 ps. Every other level passed, among
them gatesim (24 of 24), bench (17 of 17), mutants, equiv, lvs, drc,
routing (6 of 6), electrical, clocks, power and ir. The project's checks,
run on copies of ``final.odb`` and ``final.spef`` beside the sign-off:

- ``clock_metrics``: clk_core insertion **353.8 ps** (limit 350) at
  ``u_scheduler.g_slot[54].owner_n[3]``, **FAIL**; skew 79.8 ps (limit 80,
  earliest 274.0 ps at ``u_issuer.slot_free[62]``), PASS; SLVT 8.5%
  (8,352 of 97,984), PASS.
- ``four_state``: PASS on the synthesized and the final netlist.
- ``reorder_read``: +433.2 ps, PASS.
- ``utilization``: standard cells 37.5% of the core outside the macros,
  all instances 90.8%.
- ``check_shape``: PASS.

``make -k checks`` after the sign-off read the same clock figures and
failed on them alone: ``scan_shift`` PASS (ten chains, 17,396 scan
flip-flops), ``four_state`` PASS on both netlists, ``reorder_read``
+433.2 ps, completion to readable 6 cycles (PASS), and the same
utilization. Its last step, the shape check of the ``checks`` target, did
not run after the clock check failed; the run beside the sign-off above
passed it.

The clock on r48's extraction
-----------------------------

Seven of the 16,651 clk_core sinks read above 350 ps, all behind one gate
copy, ``u_scheduler.g_slot[54].u_static_gate.u_icg_copy1535``, and 179
above 340 ps (r47: the latest at 372.5 ps). The latest path: the port's
driver to the first wire buffer 27.7 ps, the root's output 125.7 ps, five
tree levels to 263.5 ps, the leaf ``clkbuf_leaf_129`` (input 271.4 ps,
twelve loads on 49.2 fF from its level-5 buffer), the gate's clock pin at
305.2 ps, its GCLK at 348.0 ps and the flip-flop at 353.8 ps with a 70.4 ps
edge. The gate drives seven flip-flops spread over 20 by 20 um of the
scheduler on 18.0 fF extracted, against 12.2 fF on the clock-repair
estimate, which read the same gate stage at 37.0 ps against 48.6 ps
extracted. The gate stage is the one segment that the estimate reads
faster than the extraction; in the scheduler's dense slot rows the gated
nets carry half as much capacitance again once routed. All 48 gates with
a flip-flop at 340 ps or later are ICGx3 copies in the scheduler's slots
and links, but one in the reorder banks.

Timed in place on the final database and extraction, with no legality
check: all 48 as ICGx4 read 349.4 ps and skew 75.4 ps, and as ICGx5
348.0 ps and 73.9 ps, with setup at SS unchanged (+9.58 ps).

ECO trials on r48's routed database
-----------------------------------

``flow/eco.tcl`` up to its filler placement, run on copies of r48's
``12_hold.odb`` and ``11_detail_route.spef`` in a folder of their own
(THREADS=4, without the router's check that follows it in the stage):

- Hold rounds with both corners loaded, each slowing the cells of the
  worst path of every missing endpoint where their outputs keep 20 ps of
  setup at SS: four rounds moved 25 cells and took hold from -4.21 to
  **-0.80 ps** at FF, setup at SS unchanged (+9.58 ps). The last miss is the
  same ``wd_in[51]``, now from ``g_slot[1].data[115]`` through an OAI22, the
  shared OR5 and the AO21 that drives the pin, all four cells then RVT, so
  no threshold is left to move. This is in the ECO stage from the commit
  after d4d2af0; no pass has run it.
- ICGx4 for every ICGx3 whose latest flip-flop reads 340 ps or more, in
  place where the site to its right is free: 22 of the 48 gates had room,
  none of them the latest one, and the insertion stayed at 353.8 ps. Not
  kept.
- The macro's clock buffer (``clkbuf_macro_17``, BUFx16f) one threshold
  slower: its clock read 341.6 ps at SS and the missing input's hold went
  from -0.80 to -3.02 ps, since a later capture clock takes hold away. Not
  kept.
