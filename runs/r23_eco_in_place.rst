ECO by threshold swap, and repairs moved before routing (r23)
==============================================================

Run r19 ended at -61.1 ps of setup at SS and -11.2 ps of hold at FF, and its
ECO repairs were off because rerouting the nets of the cells they resized did
not converge. This record covers the trials on r19's routed database
(11_detail_route.odb with its SPEF, frozen RTL of 0d0a32d) that shaped the
ECO stages of 70ac437, and the constraint change of 7bec811.

Constraints
-----------

The functional mode had bounded ``scan_en`` at 0.8 ns into every domain, and
the bound failed at the scheduler's clock-gate copies by 17.1 ps. Timing it
in shift mode at the 10 ns test period instead was tried first, on r19's
placed database with ``signoff run --early``. A bound across the three
domains then needs a ``set_max_delay`` of 9.7 ns, which the specification's
0.8 ns cap on every ``set_max_delay`` refuses::

    FAIL  sdc          23 of 24 items passed, 411 s
            fail limits/shift: set_max_delay: 9.7 (at most 0.8)

and false paths from one clock's launch of it into the other domains match
no path and leave the crossings unbounded::

    fail paths: 3 of 25 exceptions match no path in any mode: set_false_path at constraints/shift.sdc:85, ...
    fail crossings/shift: clk_core to clk_ilk, clk_cfg to clk_ilk: no bound on the paths to ...

Both modes now hold ``scan_en`` by case analysis (0 and 1), since it changes
only while the test clocks are stopped. With the bound gone the functional
TNS of r19's routed database falls from 1,736 to 1,481 ps, and the worst
path is unchanged at -61.1 ps. The flow repairs the nets of ``scan_en`` and
``scan_mode`` with their case analysis lifted for each ``repair_design``. A
first version released both controls for all of the flow's timing, which
timed the reset bypass through ``scan_mode`` (-286 ps on the reset ports into
the reset synchronizers) and was dropped.

Setup by threshold swap
-----------------------

Every cell of each clk_core path within 5 ps of a miss was swapped to SLVT
with ``replace_cell``, a round at a time, with the slow and fast corners
loaded. The cells' outline and pin shapes are compared before each swap.

.. list-table:: Setup at SS on r19's routed database, flow's timer with r19's extraction
   :header-rows: 1

   * - Round
     - Endpoints within 5 ps
     - Cells swapped
   * - 1
     - 139
     - 634
   * - 2
     - 30
     - 82
   * - 3
     - 19
     - 31
   * - 4
     - 17
     - 16
   * - 5
     - 14
     - 11
   * - 6
     - 14
     - 3

In all 777 cells moved to SLVT (SLVT from 5,865 to 6,642 cells), setup went
from -61.1 to -54.4 ps and TNS from 1,481 to 183 ps, and at most one swap
was taken back for hold. The fourteen endpoints left are slot pointers of the
scheduler (``u_scheduler.a[14]`` at -54.4 ps), whose paths are SLVT from end
to end and lose their time on weak drivers of long wires::

    33.7  139.3   87.2  901.3 v _081580_/Y (BUFx2_ASAP7_75t_SL)
    32.2  140.2   82.3  997.6 v _081581_/Y (BUFx2_ASAP7_75t_SL)
    21.2  180.0  101.2 1243.5 v _084510_/Y (OR4x1_ASAP7_75t_SL)

After a few hundred swaps the timer's incremental update left stale
endpoint slacks: ``report_worst_slack`` read -455.5 ps and TNS 28,658 ps
where path enumeration and a fresh reload of the same database gave
-54.4 ps. ``sta::find_timing -full_update`` after each round restores them.

Hold at the fast corner alone
-----------------------------

Sign-off times hold with one corner loaded. With both loaded the port
budgets' reference register is chosen for both corners, and the flow read
the hold of ``scan_in[1]`` into its chain's first flip-flop at least 7 ps
better than at FF alone. On r19's routed database at FF alone, moving cells
of each missing path to the next slower threshold (only where the cell's
own setup slack at FF was at least 450 ps) swapped 283 cells from a start
of -8.65 ps, and left 19 endpoints, which 20 delay buffers took to +3.01 ps
(before their nets were routed). On r19's
global-route database at FF alone, hold read -3.46 ps (TNS 26.6 ps), and
hold repair placed 220 buffers and ended at +5.01 ps in 5 minutes.

Routing the changed nets
------------------------

The ECO then sized 30 cells for setup, buffered 97 nets for slew (129
buffers, most on the ``scan_mode`` and ``scan_en`` trees) and left 366 nets
without wires. The router's database for the incremental route reached
42.6 GB while it read the guides, against 47 GB on the machine, and the run
was stopped before its first iteration. An earlier try of ``check_drc`` on
the swapped database was stopped by the kernel at 38.2 GB. Repairs that
change wires therefore come before detailed routing: hold at FF alone in a
stage after global route (``flow/route_hold.tcl``), slew with a 20% margin
and setup with a 30 ps margin in the global-route stage, and the ECO keeps
to threshold swaps. Its check is the router's own ``check_drc`` over the
whole block, which must find no more violations than detailed routing left.
The comparison was seen to fail on a report with one violation against an
empty one.

Full pass from a clean clone
----------------------------

A clean clone of 7bec811 in a folder beside the checkout, with ``build/``
linked to a new folder under ``/var/cache``, ran ``make signoff THREADS=8
SIGNOFF_ARGS=--record``. It was moved forward to dfba187 before global
route and to 70ac437 before the hold stage. To keep global route's stamp,
the clone's ``flow/settings/route.tcl`` stayed at dfba187, whose text
differs from 70ac437's only in comments and in ECO variables that the ECO
of 70ac437 does not read. make was stopped after global route and started
again, so that it read 70ac437's stage list with the hold stage.

.. list-table:: Stage figures at SS (placement parasitics up to clock repair, global-route parasitics with fitted capacitance after)
   :header-rows: 1

   * - Stage
     - Cells
     - Util. %
     - clk_core WNS (ps)
     - clk_ilk WNS (ps)
     - clk_cfg WNS (ps)
     - Hold WNS (ps)
   * - placement (ideal clocks)
     - 81,892
     - 50.8
     - +0.2
     - +259.0
     - +653.2
     - +12.6
   * - clock repair
     - 90,505
     - 52.9
     - +0.9
     - +233.6
     - +541.9
     - +0.7
   * - global route
     - 92,576
     - 53.3
     - +0.5
     - +213.8
     - +529.9
     - +0.6
   * - hold at FF alone
     - 92,584
     - 
     - 
     - 
     - 
     - +5.0

Synthesis gave the 78,432 cells of r19. With ``scan_en`` held, the clk_ilk
and clk_cfg margins at placement grew from +26.6 and +86.6 ps to +259.0 and
+653.2 ps, and clock repair met clk_core at +0.9 ps where r19 read
-18.4 ps, with 6,169 hold buffers (r19: 6,211). On the fitted capacitance
global route first read -110.0 ps over 1,402 endpoints, and its repairs
ended at +0.5 ps, with 959 buffers on 453 nets for 668 slew misses (20%
margin), 2,363 resized cells (1,956 of them threshold swaps) and no
overflow (wire 1,082,400 um). The hold stage at FF alone then read
+0.65 ps and placed 8 buffers for its 5 ps margin. Detailed routing on
eight threads left 33,007 violations after its first iteration and 6,394
after its second (r19: 32,458 and 6,190), with the router at 37.7 GB, and
ran into the stage's 2 h time-out in its third. It was started again on
fourteen threads with a 4 h time-out, which the Makefile now sets for every
stage, and repeated the same counts, ending with 0 violations after eight
iterations in 1 h 6 min (40.3 GB at its peak).

On the route's extraction the ECO's hold stage at FF alone read -5.46 ps
(TNS 55.1 ps), moved 173 cells to a slower threshold and ended at
+1.95 ps. The ECO stage, with both corners loaded, then read setup at
+6.56 ps with no endpoint short (r19: -61.1 ps), so it swapped nothing, and
hold at -7.34 ps over both corners, a figure that the FF stage does not
see and that sign-off will place.

The ECO stage then stopped: ``check_drc`` found 1,373 violations (913
``Lef58EolKeepOut``, 203 metal spacing, 106 corner spacing, 105 end-of-line
spacing, 46 minimum width), where detailed routing had counted 0. The same
check on the routed database as written, before any swap, found the same
1,373, so the swaps added none. The router's count is taken in memory
before the database is written and read again; whether these 1,373 are in
the layout or only in the database's reading is not settled, and r19's GDS
passed sign-off's DRC with no violation. The ECO now compares its check
with the same check made on the loaded database before the hold stage's
swaps, violation by violation (c7d7663), and r23's ECO stages were run
again with those three scripts copied into the clone. The hold stage's
check of the loaded database found the 1,373, and after its 173 swaps the
ECO stage's check found the same 1,373 and no new one::

    eco: 1373 routing violations after the swaps, 1373 before, 0 new

Integration trial
-----------------

The clock tree of 6f254fb and the chain order of e2fe905 were run by hand
from r23's placement with the scripts of e2fe905: the tree, the chain
order, clock repair, then global route, which was stopped to keep memory
for r23's detailed route.

.. list-table:: Clock repair from r23's placement, placement parasitics (``scripts/clock_metrics.tcl`` on estimates)
   :header-rows: 1

   * - Flow
     - Cells
     - Hold buffers
     - clk_core WNS (ps)
     - Hold WNS (ps)
     - Insertion / skew (ps)
   * - r23 (tree and chains of r19)
     - 90,505
     - 6,169
     - +0.9
     - +0.7
     - 384.8 / 70.9
   * - e2fe905
     - 87,329
     - 2,945
     - +0.1
     - +1.4
     - 374.9 / 59.0

Not checked
-----------

The swap-only ECO had not run on r23's routed database at this record's
writing, and its ``check_drc`` has not yet run to the end, since it needs
the machine to itself. r23 has no sign-off yet, and the integration trial
stopped before global route's repairs. The 450 ps guard of the hold swaps rests on the delay ratio between
the corners, not on a slow-corner timing of each swapped cell.
