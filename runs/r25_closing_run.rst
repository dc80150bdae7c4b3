Full pass and sign-off of the frozen RTL on the flow of da69ce9 (r25)
=====================================================================

Run r25 is one ``make signoff THREADS=14 STAGE_TIMEOUT=4h
SIGNOFF_ARGS=--record`` from a clean clone of da69ce9 (frozen RTL of
0d0a32d, CHANNELS = 48), with build/ linked to an empty folder. It is the
first pass that takes the constraint, route and ECO changes of r23, the
clock tree of 6f254fb and the chain order of e2fe905 through sign-off
together. Its rows are in ``runs/runs.csv`` and its recorded figures in
``runs/signoff.csv``. Its build folder was on a machine that has since been
replaced; the figures below were read from its logs and sign-off reports
before that.

Stages
------

.. list-table:: r25 stage figures (SS unless named; slack in ps)
   :header-rows: 1

   * - Stage
     - Cells
     - clk_core
     - Hold
     - Notes
   * - placed (ideal clocks)
     - 81,892
     - +0.2
     - +12.6
     - utilization 50.8%, clk_ilk +259.0, clk_cfg +653.2
   * - clock tree, before repair
     - 84,089
     - -273.1
     -
     -
   * - clock repair
     - 87,329
     - +0.1
     - +1.4
     - 2,945 hold buffers
   * - global route, before its repair
     -
     - -148.7
     -
     -
   * - global route, after its repair
     - 88,622
     - -51.6
     - +4.1
     - TNS -115.4 ps on ``u_scheduler.a[23]`` to ``b[16]`` and ``b[17]``;
       utilization 52.8%, no overflow
   * - hold at FF after global route
     -
     -
     - +5.0
     - one buffer
   * - detailed route
     -
     -
     -
     - 0 violations, 1 h 24 min at 14 threads, peak 39.4 GB
   * - hold swaps at FF on the routed database
     -
     -
     - -3.33 to +1.30
     - 74 swaps; the router's check 1,442 violations before and after, 0 new
   * - ECO (threshold swaps for setup)
     -
     - -38.95
     -
     - 9 cells to SLVT, setup unchanged
   * - final
     - 809,610 instances with fillers
     -
     -
     -

Sign-off
--------

Verdict: SIGNOFF FAIL. Twenty-five checks passed (lock, size, structure,
design, placement, bench, equiv, crossings, coverage, lvs, rtl, grid,
gatesim, power, drc, mutants, parasitics, corners, macros, exceptions,
constrained, sdc, ir, routing, goals). What failed or stayed open:

.. list-table:: r25 sign-off misses
   :header-rows: 1

   * - Check
     - Figure
     - Cause found
   * - slack: setup, func, SS
     - -38.9 ps on 2 of 37,274 endpoints (r19: -61.1 ps, 150)
     - see below, clock tree
   * - slack: hold, FF and TT, both modes
     - -9.9 ps at FF, -2.7 ps at TT, on ``scan_in[0]`` into its chain's first
       flip-flop (r19: -11.2 ps, 111 endpoints)
     - see below, load order
   * - electrical: slew
     - 39 pins over at SS in both modes, worst 0.4017 ns at ``_080464_/A2``
       against 0.32 ns (r19: 507 pins, 0.807 ns)
     - not traced
   * - electrical: port buffers
     - the ten ``scan_out`` ports meet their AND gates with no buffer
     - see below
   * - clocks
     - clock slew passes; the check failed only because signoff/pending still
       held a clock-slew row that nothing fails under
     - the row is removed

Setup: a flip-flop group on the wrong tree
------------------------------------------

The two endpoints ``u_scheduler.b[16]`` and ``b[17]`` belonged to a group of
free flip-flops that the tree script had hung on the gate tree's leaf buffer
``clkbuf_leaf_100`` (253 ps insertion), while their launching register
``u_scheduler.a[23]`` sat on the flip-flop tree (332 ps). The 79 ps of
negative skew is the whole miss. The tree script of b21495a feeds each group
only from leaves of its own tree. From r25's placed database, with that
script (THREADS=8, separate build), the stages read:

.. list-table:: Tree trial from r25's placement, flow of b21495a's tree script
   :header-rows: 1

   * - Stage
     - clk_core
     - Hold
     - Notes
   * - clock tree, before repair
     - -314.6
     -
     -
   * - clock repair
     - +0.7
     - +1.4
     - 87,207 cells, 2,833 hold buffers
   * - global route, before its repair
     - -13.6
     -
     - (r25: -148.7)
   * - global route, after its repair
     - +3.1, TNS 0
     - +5.0
     - clk_ilk +215.1, clk_cfg +531.9, 88,451 cells, 52.8%
   * - hold at FF after global route
     -
     - -0.87 to +4.45
     - 53 buffers, parasitics loaded before the SDC

Hold: port budgets chosen before the parasitics
-----------------------------------------------

The flow's stages read the SDC before the parasitics. The port budgets'
reference register (``at_mean_arrival``) was therefore picked on ideal wires,
and the ECO's hold stage read ``scan_in[0]`` to
``u_issuer.accepted[19]/SI`` at +1.30 ps at FF on r25's routed database.
Loading the same database with the extraction first, as sign-off does, the
same path reads -9.94 ps, sign-off's -9.943 ps. From b21495a every stage that
loads a routed or global-routed database runs its parasitics before it reads
the constraints, so its hold repair sees what sign-off sees.

Port buffers
------------

``buffer_ports`` passes over ports that case analysis holds constant, and
``scan_en`` is held at 0 in the functional mode, so the AND gates that drive
the ten ``scan_out`` ports were left to drive the pins directly. b21495a lifts
the test controls' case analysis for ``buffer_ports``. A small OpenROAD
script that lists the ports not met by a lone buffer read 12 on r25's placed
database (the ten ``scan_out`` ports and the ``scan_en`` and ``scan_mode``
inputs) and 0 on the stitched database of the changed flow.

Not done in r25
---------------

- The 39 slew pins were not traced to their drivers and wires. They are data
  nets, many in ``u_reorder.u_banks`` (``rd_data0``/``rd_data1`` and slot
  data); the scan-control trees of r19 are gone from the list.
- The clock tree's insertion and skew were not measured on r25's
  extraction (``make clock-metrics`` was not run before the machine was
  replaced); the figures in the README stay r19's.
