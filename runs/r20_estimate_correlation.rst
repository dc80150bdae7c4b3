Global-route estimate against extraction, and the hold buffers (r20)
====================================================================

This record measures two things on the databases of r19, with no new flow
run. The first is why clk_core met setup on global-route parasitics (0.0 ps
at SS) and missed by 61.1 ps once routed and extracted, the second what the
6,211 hold buffers of clock repair sit on. The figures below come from these
commands, each OpenROAD session at three threads, in the order given::

  CORRELATION_ODB=build/rawson_dma/11_detail_route.odb CORRELATION_SPEF=build/rawson_dma/11_detail_route.spef \
    CORRELATION_OUT=build/rawson_dma/correlation/extracted openroad -no_init -exit scripts/correlation_paths.tcl
  CORRELATION_ODB=build/rawson_dma/10_global_route.odb CORRELATION_PATHS=build/rawson_dma/correlation/extracted/paths.txt \
    CORRELATION_OUT=build/rawson_dma/correlation/estimate openroad -no_init -exit scripts/correlation_paths.tcl
  CORRELATION_ODB=build/rawson_dma/10_global_route.odb CORRELATION_PATHS=build/rawson_dma/correlation/extracted/paths.txt \
    CORRELATION_OUT=build/rawson_dma/correlation/estimate_rc CORRELATION_RC=scripts/correlation_rc.tcl \
    openroad -no_init -exit scripts/correlation_paths.tcl
  scripts/correlation_compare.py build/rawson_dma/correlation build/rawson_dma/11_detail_route.spef
  scripts/correlation_compare.py build/rawson_dma/correlation build/rawson_dma/11_detail_route.spef estimate_rc
  HOLD_ODB=build/rawson_dma/9_clock_repair.odb HOLD_OUT=build/rawson_dma/correlation/hold \
    openroad -no_init -exit scripts/hold_buffers.tcl
  scripts/hold_classes.py build/rawson_dma/correlation/hold build/rawson_dma/scan_chains.txt

The databases are r19's (``10_global_route.odb``, ``11_detail_route.odb``
with its SPEF, ``9_clock_repair.odb`` and ``scan_chains.txt``), linked into
the build folder. A second run of the three OpenROAD scripts as committed
wrote the same reports, byte for byte. Each session took 6 to 12 minutes and
at most 2.0 GB.

Setup estimate against extraction
---------------------------------

The 300 worst clk_core setup endpoints at SS were taken on the routed
database with the flow's extraction, which reads the same -61.1 ps as
sign-off (the ECO stage of r19 only added fillers). Each path was then timed
again, pin by pin and edge by edge, on the global-route database with
``estimate_parasitics -global_routing`` from the guides that global route
stored in it, with the platform's layer RC and the routing layers of the
global-route stage. The estimate needs no new global route. After
``read_guides`` it falls back to placement parasitics (GRT-0008), so the
script leaves the guide file alone. The estimate reads a worst setup slack of
0.05 ps on this database, as the stage's own report did.

On the same 300 paths the estimate saw no endpoint below zero (worst +1.4 ps)
and extraction saw 110 (57 in the scheduler, 52 SRAM write pins in the
reorder banks, one in the issuer). The data paths are slower once
extracted, and both clock paths are faster by nearly the same amount.

.. list-table:: Extracted minus estimated, SS, same pins and edges (ps)
   :header-rows: 1

   * - Term
     - ``u_scheduler.a[32]``
     - Mean of 300 endpoints
   * - slack (estimate, extracted)
     - +8.2, -61.1
     - +23.7, +3.7
   * - slack change
     - -69.3
     - -20.1 (10% of endpoints below -47.3)
   * - data path
     - +70.9
     - +25.0 (cells +13.1, wires +11.9)
   * - launch clock
     - -46.6
     - -47.2
   * - capture clock
     - -40.8
     - -38.7
   * - pessimism removal
     - -3.7
     - -3.3

The data path's change lies on long nets. Over the 1,770 data nets of these
paths, extraction gives 9% more wire capacitance than the estimate, with
almost two thirds of it coupling, but the nets over 20 um carry all of the
excess and the short ones less than estimated:

.. list-table:: Data nets of the 300 paths by routed length
   :header-rows: 1

   * - Routed length (um)
     - Nets
     - Length GR / DR (um)
     - Wire C est / ext (fF)
     - R to the path's sink, sum est / ext (kohm)
     - Vias GR / DR
     - Wire delay, sum est / ext (ps)
   * - under 5
     - 901
     - 1,858 / 1,052
     - 306.6 / 190.2
     - 115.9 / 96.5
     - 3,191 / 4,531
     - 143 / 117
   * - 5 to 20
     - 294
     - 3,633 / 3,083
     - 587.8 / 579.0
     - 108.8 / 106.2
     - 2,172 / 3,872
     - 412 / 421
   * - 20 to 50
     - 223
     - 8,570 / 7,765
     - 1,393.8 / 1,527.8
     - 159.2 / 165.8
     - 3,526 / 6,364
     - 906 / 1,116
   * - 50 and over
     - 352
     - 30,109 / 28,132
     - 4,934.6 / 5,594.6
     - 438.7 / 453.3
     - 8,706 / 14,391
     - 4,188 / 5,232

The detailed router kept the global route's layers. Of the 1,770 nets, 1,393
have the same main layer in both, 179 moved from M2 to M3, and 117 had no
global-route wire (all pins in one gcell). Nets over 20 um are 7 to 9%
shorter once routed, and the short ones much shorter, since the global route
measures between gcell centres, so detours and pin access add no length. Vias
are 1.66 times as many once routed, but the platform's M2 and M3 resistance
(46 and 36 ohm/um) lies above the extracted 32 ohm/um, and on nets over 20 um
the resistance to the path's sink comes within 4% of the estimate. What the
estimate misses is capacitance per micron on M4 to M7. The platform's
``setRC.tcl`` gives M5 0.172, M6 0.176 and M7 0.147 fF/um, while nets routed
at least 80% on one of those layers extract at 0.207, 0.198 and 0.203 fF/um.
The slow stages of the worst path are the loads of these nets (``_081157_``,
an SLVT INVx1, drives 23.9 fF estimated and 27.9 extracted, 90.0 and
103.1 ps). The stages of that path that moved most, from the comparison's
stage table (kind, pin, cell, delay estimated and extracted, change, load
estimated and extracted, in ps and fF)::

  cell _081152_/Y             OR3x1_ASAP7_75t_L       46.8    53.9   +7.1     4.6     6.0
  cell _081157_/Y             INVx1_ASAP7_75t_SL      90.0   103.1  +13.1    23.9    27.9
  wire _081556_/A             BUFx2_ASAP7_75t_SL      16.1    19.2   +3.1    23.9    27.9
  cell _081556_/Y             BUFx2_ASAP7_75t_SL      80.2    85.8   +5.6    23.1    27.1
  wire _081962_/A             BUFx2_ASAP7_75t_SL      11.8    19.3   +7.4    23.1    27.1
  cell _081962_/Y             BUFx2_ASAP7_75t_SL      69.4    75.5   +6.1    24.5    28.7
  wire _081972_/A             OR5x1_ASAP7_75t_L       18.4    25.6   +7.2    24.5    28.7
  cell _081972_/Y             OR5x1_ASAP7_75t_L      112.2   123.0  +10.7     9.8    11.4

A least-squares fit of the extracted wire capacitance of the 764 nets of 10 um
or more against their global-route length on each layer gives the layer
values that the estimate lacks, in the estimate's own lengths:

.. list-table:: Wire capacitance per um of global-route length (fF/um)
   :header-rows: 1

   * - Layer
     - Platform (``setRC.tcl``)
     - Extracted fit / estimate fit
     - Proposed (``scripts/correlation_rc.tcl``)
   * - M2
     - 0.1845
     - 0.96
     - 0.175
   * - M3
     - 0.1540
     - 1.06
     - 0.162
   * - M4
     - 0.1894
     - 1.13 (1.03 on single-layer nets)
     - 0.205
   * - M5
     - 0.1716
     - 1.20
     - 0.204
   * - M6
     - 0.1761
     - 1.12
     - 0.196
   * - M7
     - 0.1470
     - 1.36
     - 0.196

The proposed values take the fitted ratio, a little rounded, and for M4 a
value between the fit and the nets routed on M4 alone. With them (resistance
and vias unchanged) the estimate of the same paths was timed again:

.. list-table:: Estimate with the proposed layer capacitance, same 300 paths, SS (ps)
   :header-rows: 1

   * - Figure
     - Platform layer RC
     - Proposed layer RC
   * - worst estimated slack
     - +1.4
     - -45.7
   * - estimated endpoints below zero
     - 0
     - 191
   * - slack change, mean / 10% / worst
     - -20.1 / -47.3 / -69.3
     - +10.1 / -12.3 / -31.1
   * - data path change, mean
     - +25.0
     - -4.2
   * - wire capacitance of the data nets, est / ext (fF)
     - 7,223 / 7,892
     - 7,909 / 7,892
   * - launch / capture clock change, mean
     - -47.2 / -38.7
     - -63.2 / -52.7

The cell delays then agree within a few ps. Two errors remain. The clock nets
extract at 20% less capacitance than estimated (617 against 495 fF on the 68
clock nets of these paths, the port net ``clk_core`` 16.3 against 7.7 fF over
90 um), and the higher layer values make the estimated clock slower still. The
20 trunk nets of the tree carry a double-spacing rule (``CTS_NDR_2``) that the
estimate ignores, but the nets below the trunk carry none and also extract up
to 35% lower, which this record does not explain. The error is common to
launch and capture, and the difference between the two stays 6 to 10 ps in
favour of the estimate, with 1 ps more of pessimism removal. On the nets over
50 um the wire delay stays 14% short of extraction with capacitance and sink
resistance within 3%, so the extracted resistance sits nearer the drivers than
the estimate puts it (``_028797_`` on the worst path has 53 vias estimated and
126 routed, and 956 against 678 ohm to the path's sink). No layer value covers
that.

The correction proposed is the capacitance of ``scripts/correlation_rc.tcl``
for every estimate after global route (the global-route and ECO stages),
sourced after the platform's ``setRC.tcl``, and a setup margin of 30 ps on
the repairs at global route for what remains (the worst residual was
31.1 ps). The margin bounds the worst paths only, since on average the
estimate with these values is already 10 ps pessimistic. Without the layer
change, the margin would have to be about 70 ps to cover the worst path, as
10% of these endpoints lost more than 47 ps. The ECO stage's 5 ps setup
margin, meant for the same difference on the nets that it changes, is short
of both figures. Neither proposal was tried in a flow run, and placement
estimates (``set_wire_rc``) were not measured.

What the hold buffers sit on
----------------------------

The clock-repair database was timed as clock repair timed it, at SS and FF
with placement parasitics and clock wires at M5's RC. Each run of hold buffers
was followed from its driver to the loads behind it, and the worst hold path
into each load was reported. All 6,211 buffers lie in 3,879 runs in front of
4,043 loads, and every worst path was at FF. A buffer feeding several loads is
shared equally among them. Skew is the capture clock arrival minus the launch
clock arrival as the hold check sees it, with the late and early derates and
less the pessimism removal, given as the median over the loads. A load counts
under "skew covers" when the repair's need (to its 5 ps margin) was less than
that skew.

.. list-table:: Hold buffers of r19 by load and clock branches (FF)
   :header-rows: 1

   * - Load
     - Launch and capture clock
     - Buffers
     - Loads
     - Skew (ps)
     - Skew covers
   * - scan input
     - different gates
     - 1,933
     - 1,742
     - 16.9
     - 1,742
   * - scan input
     - gated launch, free capture
     - 1,555
     - 585
     - 39.0
     - 585
   * - scan input
     - free to gated, copies of one gate, different leaves
     - 315
     - 285
     - 16.0 to 19.0
     - 285
   * - register from an input port
     - reference register to gated register
     - 1,066
     - 626
     - 25.3
     - 45
   * - register from an input port
     - reference register to free register
     - 103
     - 96
     - 15.7
     - 0
   * - SRAM input
     - gated launch, SRAM clock
     - 1,104
     - 568
     - 14.4 to 25.4
     - 298
   * - SRAM input
     - different leaves
     - 9
     - 9
     - 11.2 to 40.6
     - 8
   * - functional register to register
     - between gates, or between gated and free
     - 126
     - 132
     - 20.2 to 50.9
     - 132

Scan shift takes 3,803 buffers (61%), input ports 1,169 (19%), SRAM inputs
1,113 (18%) and functional paths 126 (2%).

The scan class comes from the chain order. The chains were stitched by
location after global placement, before the tree existed, and 13,462 of the
16,520 scan hops join flip-flops on different clock nets:

.. list-table:: Scan hops by clock branches (r19 chains, clock-repair database)
   :header-rows: 1

   * - Launch and capture clock
     - Hops
     - Hops buffered
     - Buffers
   * - same gate copy
     - 2,090
     - 0
     - 0
   * - same leaf buffer
     - 968
     - 0
     - 0
   * - different gates
     - 10,247
     - 1,742
     - 2,012
   * - copies of one gate
     - 831
     - 87
     - 104
   * - different leaves
     - 1,165
     - 69
     - 74
   * - free to gated
     - 611
     - 129
     - 141
   * - gated to free
     - 608
     - 585
     - 1,599

No hop within one clock net needed a buffer. Between gates the need is small
(5.5 ps median) and comes from the spread among the gate-tree leaves and
among the gate copies, which drive 1 to 16 flip-flops each. A hop from a
gated to a free flip-flop almost always needs two or three buffers, because
the builder puts the gates and the free flip-flops on separate trees that
part at the root buffers. At equal derate the free
flip-flops on these paths are clocked about 11 ps after the gated ones
(230.0 against 240.9 ps as capture, 193.6 against 205.4 ps as launch), and
the 5% early and late derates on the 150 to 170 ps of clock path that the
two trees do not share add about 15 ps more (``u_scheduler.slot_tail[47]``
from ``u_scheduler.g_slot[39].eop_n``). Balancing the two trees (the
register tree carries two delay buffers, CTS-0036, 35 ps at FF, and every
free flip-flop a leaf buffer of about 14 ps) would take only the first part:
a capture 13 ps earlier covers the need of 50 of the 585 gated-to-free hops.

Each clk_core chain of 1,971 flip-flops changes clock net 1,392 to 1,812
times but touches only 263 to 500 clock nets (2,946 over the eight chains,
against 13,046 changes). Stitching each chain so that it takes the
flip-flops of one gate copy or leaf buffer in a row would leave at most 2,938
changes on these chains (and 73 on the clk_ilk and clk_cfg chains), and at
r19's rate of 0.29 buffers per change that is about 900 scan buffers in place
of 3,803, fewer again where a change can run from a free to
a gated flip-flop rather than the other way. This is an estimate from the
counts above, not a run. The gate copies and leaf buffers exist only once the
tree is built, so the stitch would move from ``flow/scan_stitch.tcl`` after
global placement to the clock-repair stage ahead of hold repair, ordering
each strip by clock net first and by location within it.

The input-port class comes from the specification's port budget. Inputs have a
minimum delay of 0 ps at the mean clock arrival (the reference register
``u_prefetch.desc_addr[33]``), and the registers that take them sit behind
gate copies 25 ps (median) after it. The input path is a port buffer of about
13 ps, so even with no skew the 8 ps hold uncertainty, the 6.8 ps hold time
and the 5 ps margin leave about 7 ps to pad. Clocking these registers earlier
is bounded by sign-off's limit on port registers (30 ps from the mean) and
costs the input setup budget the same amount, so this class is left as it is.
The SRAM inputs need the 50 ps hold time of the macro's Liberty view, and the
SRAM clock arrives 14 to 25 ps after the launching gated registers, since it
hangs one buffer below a gate-tree leaf at the end of a longer leaf wire, and
that buffer is slower with the macro's clock pin than a gate with its
flip-flops (at ``u_out_fifo_w3``, 9.7 and 18.8 ps against 6.6 and 13.6 ps for
the launching gate). Only 19 of the 226 direct SRAM loads would need no buffer
without the skew. An earlier SRAM clock would take the same time from the
write paths, which are 52 of the 110 failing setup endpoints above, so the
SRAM class is left too. The functional class (126 buffers) follows the same
tree skew as the scan hops.

What was not run
----------------

No flow stage was run with the proposed layer capacitance, setup margin or
stitch order, so none of their effects on repair, area, routing or shift
timing is measured. The correlation covers the 300 worst clk_core
endpoints at SS and the nets on their paths, not the whole block. The hold
classification times the clock-repair database as that stage did, on
placement parasitics, and not the extracted one.
