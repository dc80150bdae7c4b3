Clock tree: slew pins and insertion budget (r22)
================================================

Every version here was built from r19's placed database (``7_placed.odb``,
RTL of 0d0a32d) with four threads, by ``make clock`` or, for the trials
marked as such, by ``flow/cts.tcl`` alone. Insertion, skew and clock pin
slew are ``scripts/clock_budget.tcl`` at SS (slew also at TT) with
placement parasitics and clock wires estimated on M5, the way
``scripts/clock_metrics.tcl`` measures the insertion.

The eight clock-slew pins
-------------------------

Sign-off of r19 read 109.5 ps of clock slew at TT on
``u_scheduler.b[25]/CLK``, against 60 ps, and eight pins over. On r19's
final database with its SPEF at TT, all eight are loads of one net,
``clkbuf_flops_51_net``::

  109.5 u_scheduler.b[25]/CLK   net=clkbuf_flops_51_net drv=clkbuf_flops_51 (BUFx16f) at 113.5,105.8 loads=30
  109.5 u_scheduler.b[24]/CLK   (193.2,105.6)
   74.0 u_issuer.slot_free[60]/CLK (143.9,128.8) ... u_issuer.slot_free[56]/CLK (140.1,129.3)
   46.4 to 58.8 for the other 22 loads, x = 85 to 109 um

The builder put these 30 free flip-flops in one cluster of leaf 83 although
they spread over 108 um (x from 85 to 193 um), against a cluster diameter of
60 um, and the flip-flop buffer stood beside the leaf buffer at
x = 113.5 um. The flip-flops had not moved since placement. The same net also gave
the latest clk_core arrival, 386.4 ps at ``u_scheduler.b[24]``.

The flip-flop buffers now take groups of at most 30 free flip-flops within
30 um, found by the halving that splits the gate loads, and each buffer
stands at the middle of its group and is fed from the nearest leaf net of
its clock (ef6e7fb). The buffers went from 105 to 142.

Insertion by segment
--------------------

``scripts/clock_budget.tcl`` splits each clk_core sink's arrival at the
output of the root (the first buffer whose net branches) and at the inputs
of the leaf buffer and of the last cell. On r19's final database::

  kind    sinks figure      pin   trunk    tree gate_level  leaves   total
  gated   13173 latest     42.5    70.1   170.7       51.4    40.6   375.3
  free     2602 latest     42.5    70.1   199.4       25.5    48.9   386.4
  macro      23 latest     42.5    70.1   177.3       42.2    32.6   364.8
  all     15798 mean       42.5    70.1   163.9       39.5    29.6   345.6

The port's driving cell drives about 90 um of wire to the first of two
buffers (BUFx6f, then BUFx12f) that the builder's long-wire repair
inserted. Between the root and the gates lie six BUFx16f: the builder's
root and four H-tree levels (22 to 27 ps each, 16 to 43 um apart on the
latest gated flip-flop's path) and the leaf buffer. The free flip-flops' tree also holds two delay buffers and a
further buffer that balance them against the gate tree. The budget in the
specification (Clock insertion budget) allows 150 ps for the tree.

Versions
--------

.. list-table:: clk_core at SS, placement parasitics; "trial" rows are the tree stage alone
   :header-rows: 1

   * - Version
     - Change
     - Insertion (ps)
     - Skew (ps)
     - Clock pins over 60 ps at TT
     - Hold buffers
     - clk_core WNS / TNS (ps)
   * - r19
     - clock repair of r19
     - 384.8
     - 70.8
     - 16 (72.8 ps)
     - 6,211
     - +0.6 / 0.0
   * - v1 (ef6e7fb)
     - flip-flop groups within 30 um
     - 374.9
     - 58.7
     - 0 (40.1 ps)
     - 5,970
     - -18.0 / -31.6
   * - E1, trial
     - trunk of five BUFx24 every 65 um to a root at the loads' centroid
     - 431.9
     - 70.3
     - 0
     -
     -
   * - E2, trial
     - E1 with the builder's buffer distance 100 um and branch buffers beyond 25 um
     - 468.2
     - 63.9
     - 0
     -
     -
   * - E3, trial
     - E1 with gates clustered 30 within 50 um and BUFx24 in the tree
     - 461.1
     - 80.9
     - 0
     -
     -
   * - E4, trial
     - trunk of three BUFx24 every 130 um, the root driving eight region taps, a tree below each
     - 471.4
     - 150.9
     - 0
     -
     -
   * - E5, trial
     - E4 without the builder's long-wire repair
     - 443.6
     - 107.0
     - 0
     -
     -
   * - E6, trial
     - four taps, each taken out after the tree so that the builder's roots hang on the root's net
     - 425.6
     - 91.9
     - 0
     -
     -
   * - E7, trial
     - v1 with a BUFx24 root and BUFx24 in the tree
     - 396.3
     - 58.1
     - 0
     -
     -
   * - E8, trial
     - v1 with the trunk of E4 and no taps
     - 411.5
     - 73.4
     - 0
     -
     -
   * - E9, trial
     - v1 with gates clustered 24 within 40 um
     - 418.5
     - 115.6
     - 0
     -
     -

The trials' figures are before clock repair; v1's tree stage alone read
375.3 ps, against 374.9 after its repair.

The scan chains were stitched by location before the tree and are not
touched. Of the 16,533 scan hops, those whose two flip-flops' clock paths
part at the root (where the gate tree and the free flip-flops' tree split)
went from 1,182 in r19 to 952 in v1, counted by tracing both clock paths up
to the port on the clock-repair databases. Hold repair needed 241 fewer
buffers.

v1 removes the long flip-flop net, so the latest sink is now a gated
flip-flop (``u_reorder.u_banks.rd_data0[212]``) and the free flip-flops
arrive with the gated ones. The clock pin slew at TT fell from 72.8 to
40.1 ps with placement parasitics. Setup at SS lost what the late clock of
``u_scheduler.b[*]`` had given: the worst clk_core path is now
``u_scheduler.a[23]`` to ``u_scheduler.b[16]`` at -18.0 ps.

The trunk from the pin to a root at the loads' centroid (144.5, 124.0 um),
258.6 um of Manhattan distance, cost 152.5 ps from the first buffer to the
root's output in E8, against 70.1 ps for r19's trunk to a root at
(109.1, 72.4) um. Each BUFx24 takes 25 to 37 ps at SS, and the estimate
prices the trunk's M6 and M7 wires at M5's resistance. The taps of E4 to E6
took out up to three buffer levels, but the root's net to the taps was too
long to drive, and the builder's trees below the taps differ in depth, so
the skew grew to 92 to 151 ps. Neither the builder's buffer distances nor
larger gate clusters took a level out without adding more in the leaves.

Global route
------------

To see the trunk on its layers, a global route without repairs was run on
the tree-stage databases in a session of its own, and clk_core timed at SS
on global-route parasitics (layer by layer, but with no account of the
trunk rule's width):

.. list-table:: clk_core at SS on global-route parasitics
   :header-rows: 1

   * - Database
     - Clock layers above the leaves
     - Latest (ps)
     - Skew (ps)
   * - v1, clock repair
     - M4 to M7
     - 396.3
     - 67.5
   * - v1, tree stage
     - M6 and M7
     - 360.5
     - 58.3
   * - E8 (trunk), tree stage
     - M6 and M7
     - 380.3
     - 71.2
   * - E6 (four taps), tree stage
     - M6 and M7
     - 399.2
     - 100.0

The global route stage itself (``make build/rawson_dma/10_global_route.odb
THREADS=4``, 63 minutes) then ran on v1's clock-repair database with the
new clock layers. It ended without overflow (M7 at 2.88% of its capacity,
2.35% in r19).

.. list-table:: Global route stage at SS, global-route parasitics
   :header-rows: 1

   * - Figure
     - r19
     - r22 (v1, clock layers M6 and M7)
   * - clk_core WNS / TNS (ps)
     - 0.0 / 0.0
     - -26.2 / -56.5
   * - clk_ilk WNS (ps)
     - +2.7
     - -4.8
   * - clk_cfg WNS (ps)
     - +87.1
     - +83.9
   * - hold WNS (ps)
     - +2.2
     - +5.0
   * - hold buffers added in the stage
     - 284
     - 429
   * - cells
     - 91,567
     - 90,931

``scripts/clock_budget.tcl`` with each stage's own guides (``CLOCK_GUIDES``)
read clk_core on these databases as follows. Reading guides into a fresh
session gives arrivals about 100 ps below a global route made in the same
session (360.5 ps above), so only the two columns compare with each other::

  r19  all  latest  pin 26.2  trunk 51.2  tree 166.4  gate level 19.6  leaves 32.8  total 296.2  (u_issuer.data_block[2])
  r19  earliest 222.1 ps, skew 74.1 ps, clock pin slew 53.1 ps at SS
  r22  all  latest  pin 26.0  trunk 48.6  tree 144.4  gate level 21.2  leaves 25.9  total 266.0  (u_reorder.u_decode.desc_tail[1])
  r22  earliest 213.6 ps, skew 52.4 ps, clock pin slew 53.8 ps at SS

The clk_core misses are ``u_scheduler.a[23]`` into ``u_scheduler.b[16]``
and ``b[17]`` (-26.2 and -20.7 ps), the paths that r19's late clock of
``u_scheduler.b[*]`` had helped. The clk_ilk miss is ``scan_en`` into the
Interlaken output registers' scan inputs, as in r19's clock repair.

The router gives the clock layers only to clock nets that reach no
register clock pin, so the trunk and the tree levels went to M6 and M7,
and the nets into the gates and flip-flops were routed like signals. The trunk to the centroid was 20 ps
later than r19's trunk on these parasitics too, so it was left out. The
clock layers are now M6 and M7.

``scripts/clock_metrics.tcl`` on r22's global-route database: clk_core
insertion 375.3 ps at ``u_reorder.u_banks.rd_data0[212]`` (limit 350,
fail), skew 58.5 ps (limit 80), SLVT share 7.3% (6,622 of 90,931 standard
cells).

Open
----

The insertion still misses 350 ps by 25 ps on the project's measure, and
the tree segment is 20 ps over its budget at the latest gated flip-flop.
The builder's tree needs one buffer level fewer between the root and the
gates, which none of the trials gave with the skew kept. The measure
prices every clock wire at M5, so it does not see the tree's nets on M6
and M7 at all. The tree was not taken through detailed routing, extraction
or sign-off, so the clock slew at TT on extracted wires, the clock skew at
sign-off and the extracted setup of the scheduler's ``a`` to ``b`` paths
are not known for r22. The trunk, tap and cluster trials are not in the
flow.
