Scan chains in clock-net order (r24)
====================================

Clock repair of r19 added 6,211 hold buffers, and r20 put 3,803 of them on
scan paths between flip-flops on different clock nets. The chains were
stitched by location after global placement, before the clock gate copies
and leaf buffers existed, so 13,469 of the 16,533 flop-to-flop scan hops
changed clock net (r20 counted 13,462 of 16,520, leaving out hops through
repair buffers). No hop within one clock net needed a buffer.

The new stage ``8_scan_order`` (``flow/scan_order.tcl``) stitches the chains
again between the clock tree and clock repair. It groups each clock's
flip-flops by the net on their clock pins, cuts the groups into the same
strips as the first stitch, and takes the flip-flops of each group in a row,
each time the nearest one left. Each strip is walked twice, north and back
south: first its free groups behind leaf buffers, then its gated groups.
Synchronizer runs stay whole with the group of their first stage, and the
chain lengths are those of r19 (seven of 1,971, one of 1,970, 694 and 82).

The order took three versions. The first, not committed, ordered the
flip-flops inside each group in 10 um bands like the groups, and its report
gave 87,832 um of scan hops against 67,035 um for the nearest-next order of
the second (27e39fb). The second left 75 hops from a gated to a free
flip-flop, which took 184 buffers, so the third (27f8bdd) walks the free
groups first.

Runs
----

Every figure comes from r19's ``8_clock_tree.odb`` (flow of 4aa648f), copied
into the build folders below, with r19's platform copy. Since r19 the
functional constraints hold ``scan_en`` at 0 and the repairs lift that for
``repair_design`` (7bec811), so this branch's clock repair also ran on r19's
tree as stitched after placement, to compare like with like. All OpenROAD
sessions ran at three threads:

.. list-table:: Build folders
   :header-rows: 1

   * - Folder
     - Chains
     - Stages run
   * - ``build/baseline``
     - r19's, as stitched after placement
     - ``flow/clock_repair.tcl`` of 819fc7b, which loads ``8_clock_tree.odb``
   * - ``build/rawson_dma``
     - clock-net order (27e39fb)
     - ``flow/scan_order.tcl``, ``flow/clock_repair.tcl``
   * - ``build/variant``
     - free groups first (27f8bdd)
     - ``flow/scan_order.tcl``, ``flow/clock_repair.tcl``

The third stage was run from a copy of the change before it was committed.
The committed ``flow/scan_order.tcl``, run again on the same input, wrote an
``8_scan_order.odb`` identical to the copy's byte for byte, so clock repair
was not run again. On each repaired database::

  HOLD_ODB=build/variant/9_clock_repair.odb HOLD_OUT=build/variant/correlation/hold \
    openroad -no_init -exit scripts/hold_buffers.tcl
  scripts/hold_classes.py build/variant/correlation/hold build/variant/scan_chains.txt
  make -o build/variant/9_clock_repair.odb scan-shift BUILD=build/variant CHECK_ODB=build/variant/9_clock_repair.odb

``build/baseline`` holds r19's ``scan_chains.txt`` for the classes, and the
scan shift ran on the two re-stitched databases only. The stages were run
as the Makefile's stage rule runs them, but by hand, because the copied
stamps would have made ``make`` rebuild from synthesis.
``scripts/check_shape.tcl`` passed on ``8_scan_order.odb`` and
``9_clock_repair.odb`` of both re-stitched folders, and
``scripts/check_floorplan.tcl`` on their ``9_clock_repair.odb`` found 16,543
scan flip-flops on ten chains, each from its ``scan_in`` to its
``scan_out`` on one clock. The new stage takes about 1.5 min and 1.3 GB,
clock repair took 2.4 GB at most and ``hold_buffers.tcl`` 9 min and 1.9 GB.

``flow/scan_stitch.tcl`` now takes its ordering from ``flow/scan_chains.tcl``,
which both stitches share. Run on r19's ``5_global.odb`` with either
version of that file (d51bea2, 27f8bdd), it wrote a ``6_stitch.odb`` and
``scan_chains.txt`` identical to r19's, byte for byte. On r19's ``5_global.odb``, whose chains
are not yet stitched, the new stage stops with ``scan_order: scan_in[0]
reaches no scan input`` and writes no database.

Results
-------

.. list-table:: Clock repair on r19's clock tree (both corners, placement parasitics)
   :header-rows: 1

   * - Figure
     - r19 log
     - r19 chains
     - Clock-net order
     - Free groups first
   * - Clock-net changes along the chains
     - 13,469
     - 13,469
     - 3,246
     - 3,245
   * - Scan hop length, scan_in buffer to last flip-flop (um)
     - 64,477
     - 64,477
     - 67,035
     - 68,267
   * - Hold endpoints before repair
     - 3,515
     - 3,516
     - 1,378
     - 1,321
   * - Hold WNS / TNS before repair (ps)
     - -46.2 / -27,641
     - -46.2 / -27,645
     - -38.3 / -14,806
     - -38.3 / -13,915
   * - Hold buffers
     - 6,211
     - 6,209
     - 2,997
     - 2,857
   * - Hold WNS after (ps)
     - +0.7
     - +0.7
     - +2.4
     - +2.4
   * - clk_core setup WNS / TNS after (ps)
     - +0.6 / 0.0
     - +0.9 / 0.0
     - +0.9 / 0.0
     - +0.8 / 0.0
   * - clk_ilk, clk_cfg setup WNS after (ps)
     - -18.4, +92.9
     - +233.6, +541.9
     - +233.6, +541.9
     - +233.5, +541.9
   * - Setup endpoints before repair, cells swapped to SLVT by setup repair
     - 1,916, 494 + 24
     - 652, 556
     - 695, 739
     - 652, 487
   * - SLVT cells
     -
     - 5,717 (6.3%)
     - 5,900 (6.8%)
     - 5,631 (6.5%)
   * - Standard cells, cell area (um2)
     - 90,561, 13,316.8
     - 90,569, 13,318.0
     - 87,356, 13,083.9
     - 87,220, 13,075.6
   * - Utilization
     - 52.9%
     - 52.9%
     - 52.5%
     - 52.4%
   * - HPWL after legalization and mirroring (um)
     - 773,860.5
     - 773,870.7
     - 777,024.1
     - 778,190.6
   * - Clock repair time
     -
     - 22 min 8 s
     - 12 min 27 s
     - 9 min 48 s

The setup figures are each clock's worst over both loaded corners, and the
worst paths are at SS. r19's clk_ilk miss was ``scan_en`` into the
Interlaken output registers, which the constraints now hold. The hop lengths
are the stage's own report, measured pin to pin along each chain before and
after the re-stitch. With the free groups first the block's wire after
repair is 4,320 um (0.6%) longer than with r19's chains, and the scan hops
account for 3,790 um of it. Setup repair swapped between 487 and 739 cells
to SLVT in the three runs for the same clk_core result, so the count moves
with small changes to the netlist and says little about the order. The run
times are from a shared machine and compare only roughly.

From ``reports/scan_order.txt`` of the third version::

  chain 0 clock nets 330 to 284, changes 1812 to 942, hops 8367.3 to 8269.7 um
  chain 4 clock nets 497 to 344, changes 1570 to 344, hops 7572.3 to 9659.6 um
  chain 5 clock nets 500 to 428, changes 1608 to 427, hops 7576.9 to 9984.7 um
  chain 8 clock nets 66 to 66, changes 411 to 70, hops 2984.6 to 1767.1 um

Chain 0 keeps 942 changes for 284 clock nets because its strip holds many
runs of two or three flip-flops, each feeding only the next, whose stages
sit on different clock nets. The synchronizer rule keeps such a run whole
and in order. Chains 4 and 5 touch the most clock nets and have the longest
hops. Their strips overlap in x, because a group is cut into strips by its
mean location and a group's flip-flops spread over up to 60 um.

Hold buffers that remain
------------------------

The scan hops by the clock branches of their two flip-flops, from
``scripts/hold_classes.py``:

.. list-table:: Scan hops, hops buffered and hold buffers
   :header-rows: 1

   * - Launch and capture clock
     - r19 chains
     - Clock-net order
     - Free groups first
   * - same gate copy
     - 2,090, 0, 0
     - 10,738, 0, 0
     - 10,738, 0, 0
   * - same leaf buffer
     - 968, 0, 0
     - 2,549, 0, 0
     - 2,550, 0, 0
   * - different gates
     - 10,247, 1,742, 2,012
     - 2,819, 334, 377
     - 2,871, 341, 385
   * - copies of one gate
     - 831, 87, 104
     - 154, 17, 22
     - 156, 16, 21
   * - different leaves
     - 1,165, 69, 74
     - 123, 5, 5
     - 166, 6, 6
   * - free to gated
     - 611, 129, 141
     - 75, 14, 14
     - 29, 9, 9
   * - gated to free
     - 608, 585, 1,597
     - 75, 73, 184
     - 21, 20, 49
   * - all
     - 16,520, 2,612, 3,928
     - 16,533, 443, 602
     - 16,531, 392, 470

The script counts a hop only when nothing but hold buffers lies between the
two flip-flops. In r19, 13 hops ran through buffers that repair had put on
flip-flop outputs, 12 of which drive other loads too. The re-stitch connects
every scan input to the output net itself, and removed the one buffer that
served a scan path alone. The 21 hops from gated to free flip-flops that
remain lie at runs whose stages sit on both kinds of clock net.

.. list-table:: Hold buffers by load class
   :header-rows: 1

   * - Class
     - r19 chains
     - Clock-net order
     - Free groups first
   * - Scan inputs
     - 3,801
     - 577
     - 445
   * - Registers from input ports
     - 1,167
     - 1,168
     - 1,169
   * - SRAM inputs
     - 1,113
     - 1,141
     - 1,140
   * - Functional register to register
     - 128
     - 111
     - 103
   * - Total
     - 6,209
     - 2,997
     - 2,857

A buffer shared by several loads is counted in equal parts, so the scan
class (445) is below the 470 buffers on scan hops. The input-port class is
unchanged and the SRAM class 27 buffers larger, both left as r20 proposed.

Scan shift
----------

``make scan-shift`` traced every chain in each re-stitched database, found
it equal to that folder's ``scan_chains.txt`` flop for flop, and shifted a
pattern through all ten chains in simulation (about 13 min each). On the
third version::

  chain 0: PASS, 1971 flops, inverting, 2035 bits shifted through
  chain 7: PASS, 1970 flops, not inverting, 2035 bits shifted through
  chain 8: PASS, 694 flops, not inverting, 2035 bits shifted through
  chain 9: PASS, 82 flops, not inverting, 2035 bits shifted through
  scan_shift: PASS, 10 chains, 16543 scan flops

Integration
-----------

The Makefile gets one stage line, and clock repair reads its database::

  $(eval $(call stage,8_scan_order,8_clock_tree.odb,scan_order,flow/scan_chains.tcl flow/settings/detail_place.tcl))
  $(eval $(call stage,9_clock_repair,8_scan_order.odb,clock_repair,flow/settings/detail_place.tcl flow/settings/cts.tcl flow/report.tcl))

``flow/clock_repair.tcl`` loads ``8_scan_order.odb``, and the ``6_stitch``
rule lists ``flow/scan_chains.tcl`` as an input. ``scan_chains.txt`` is
written by both stitches, so after ``make clock`` it lists the chains of the
re-stitched database, which is what ``make scan-shift`` compares with the
final database.

Not run
-------

Global route, hold repair at FF, detailed routing, extraction and sign-off
were not run on the re-stitched databases, so routed hold and setup, the
router's wire and shift-mode timing are not measured. The hold classes come
from placement parasitics at both corners, as clock repair sees them. The
new stage was not run through ``make``, whose dry run (``make -n``) lists
the stamp, the stage script and the shape check for it as for the others.
