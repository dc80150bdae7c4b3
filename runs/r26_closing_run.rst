Full pass of the frozen RTL on the flow of b21495a (r26)
=======================================================

Run r26 is one ``make signoff THREADS=14 STAGE_TIMEOUT=4h
SIGNOFF_ARGS=--record`` from a clean clone of 8b9644a (frozen RTL of
0d0a32d; flow of b21495a: flip-flop groups fed from their own tree, the
scan ports buffered, the stages' parasitics loaded before their constraints),
with build/ linked to an empty folder. Its rows are in ``runs/runs.csv``.

Stages
------

.. list-table:: r26 stage figures (SS unless named; slack in ps; the stage's own metrics)
   :header-rows: 1

   * - Stage
     - Cells
     - clk_core
     - Hold
     - Notes
   * - placed (ideal clocks)
     - 81,914
     - +0.2
     - +12.6
     - utilization 50.8%, clk_ilk +259.0, clk_cfg +653.2 (r25: 81,892 cells;
       the 22 more are the scan ports' buffers)
   * - clock tree, before repair
     - 84,111
     - -314.6
     - -48.6
     - as in the tree trial from r25's placement (-314.6)
   * - clock repair
     - 87,519
     - +1.2
     - +1.4
     - 3,124 hold buffers (r25: 2,945)
   * - global route, before its repair
     -
     - -149.7
     -
     - 1,181 endpoints within the 30 ps margin
   * - global route, after its repair
     - 88,749
     - -9.9
     - +5.0
     - TNS -24.6 ps; clk_ilk +215.1, clk_cfg +530.4; utilization 52.8%
       (r25: -51.6)
   * - hold at FF after global route
     -
     -
     - +3.95 to +5.01
     - one buffer; parasitics loaded before the SDC

Setup at global route
---------------------

The worst endpoints are ``u_scheduler.b[25]`` (-9.9 ps) and ``b[17]``, both
launched by ``u_scheduler.a[23]``. Launch and capture now hang on the same
flip-flop tree (``clkbuf_3_4__f_clk_core_regs``, then ``clkbuf_leaf_79`` and
``clkbuf_flops_62`` for the launch at 373.6 ps, ``clkbuf_leaf_82`` and
``clkbuf_flops_75`` for the capture at 315.7 ps, with 38.6 ps of
reconvergence credit), so r25's 79 ps of skew from a gate-tree leaf is gone.
What is left is the chained skip select itself: 927 ps from the launching
clock pin to D through 26 cells, all SLVT, with a BUFx3 driving ten loads
(62 ps on ``b[25]``'s path and 104 ps in the gate after it, at 147 ps of
slew; 99 ps on ``b[17]``'s) and two wire buffers in front of the capture
register. The capture
flip-flop is LVT (``SDFHx1_ASAP7_75t_L``), whose setup time is 33.0 ps.

Slew at global route
--------------------

On this stage's own estimate (SS, the stage's layer RC) the database ends
with 45 slew violations, worst 0.421 ns against 0.32, on seven nets:

.. list-table:: Slew violators at the end of r26's global-route stage
   :header-rows: 1

   * - Net
     - Driver
     - Loads
     - Extent (um)
     - Worst slew (ns)
   * - ``u_reorder.entry_data[215]``
     - AO21x1 (L)
     - 6
     - 84.3
     - 0.421
   * - ``u_reorder.u_banks.rd_data0[132]`` output
     - SDFHx1 (L)
     - 3
     - 85.2
     - 0.405
   * - ``u_scheduler.slot_free_slot[0]`` output
     - SDFHx1 (L)
     - 10
     - 68.2
     - 0.344
   * - ``u_reorder.u_decode.beat_data[13]`` output
     - SDFHx1 (L)
     - 4
     - 66.2
     - 0.341
   * - three nets of the scheduler
     - BUFx2 (L)
     - 10 each
     - 80 to 162
     - 0.321 to 0.332

The stage repairs slew and capacitance first and then repairs setup and
hold, whose resizing and buffers leave these behind; r25's 39 sign-off slew
pins, on ``u_reorder.u_banks`` data nets among others, are of the same kind.
A second ``repair_design`` with the stage's margins, run on this database
with the same estimate, took it to no violation (61 found within the 20%
margin, 15 cells resized, 107 buffers on 53 nets), with setup (-9.95 ps)
and hold unchanged. The global-route stage of 8389afc runs that repair after
its timing repairs and routes its nets incrementally; it has not been
through a full pass yet.

Capturing flip-flops at SLVT
----------------------------

``repair_timing`` swaps thresholds along the data path but leaves the
capturing flip-flop as it is, and ``b[25]``, ``b[17]`` and ``b[30]`` capture
on LVT ``SDFHx1``, whose setup time at SS is 4 to 5 ps longer than the SLVT
cell's (Liberty tables of the two). The ECO's swap of d96456f takes the
capturing flip-flop with the path and takes a swap back when the flip-flop's
own data inputs then miss hold. Run on this stage's database with the SS and
FF corners and the stage's estimate (``eco_setup_margin`` 5 ps, hold margin
3 ps), it swapped four cells, three of them those flip-flops, and took
clk_core from -9.95 to -2.58 ps and its TNS from -24.6 to -6.1 ps, with hold
unchanged (+4.09 ps over both corners). The global-route stage of d96456f
runs it after ``repair_timing``; the ECO stage on the routed database runs it
as before, now with the capturing flip-flops.

Detailed route and sign-off
---------------------------

Detailed routing ended with 0 violations after its optimization iterations
(1 h 20 min at 14 threads, peak 39.7 GB). The stage's own metrics, on
placement estimates, read clk_core -12.4 ps (TNS -184.6 ps).

The hold stage on the routed database (FF alone, parasitics loaded first)
found 37 endpoints within its 3 ps margin and moved 40 cells to a slower
threshold, to +2.38 ps; the router's check read 1,246 violations before and
after, 0 new. The ECO stage (swap of b21495a, capturing flip-flops not
taken) read clk_core -11.77 ps on the routed database, swapped two cells and
ended at -12.31 ps (TNS -29.3 ps) on its fresh extraction; SLVT 8,229 of
96,843 standard cells.

The ECO swap of d96456f, run on r26's ``12_hold.odb`` with its
``11_detail_route.spef`` at SS and FF (not as a stage), swapped six cells:
the capturing flip-flops ``u_scheduler.b[17]``, ``b[25]`` and ``b[9]``, the
launching ``a[9]`` and two NAND gates. clk_core went from -11.77 to
-7.96 ps and TNS from -28.7 to -18.5 ps, hold unchanged at +2.38 ps. The six
endpoints left within 5 ps are SLVT from end to end.

Sign-off (checks reported so far)
---------------------------------

Read from the sign-off command's log of this run while it went on:

- passed: lock, size, structure, design, bench, placement, crossings,
  equiv, coverage, lvs, rtl, gatesim, power, drc, mutants, parasitics,
  corners, grid;
- slack: hold passes in every mode and corner (r25: -9.9 ps at FF on
  ``scan_in[0]``), so the parasitics-first load order fixed the miss and its
  pending row is removed; setup at SS misses by 12.3 ps on four endpoints,
  ``u_scheduler.b[17]`` (-12.3), ``a[17]`` (-8.0), ``b[25]`` (-7.5) and
  ``a[25]`` (-1.5 ps), 29.3 ps in all (r25: -38.9 ps);
- electrical: the port buffers pass (r25: ten ``scan_out`` ports without
  one), and that pending row is removed; slew misses on 37 pins at SS in both
  modes, worst 0.4125 ns at ``u_reorder.u_banks.g_slot[2].data[215]/D``,
  the net that this run's global-route stage already showed over (0.421 ns).

Both checks also failed on the pending rows that nothing now fails under;
``signoff/pending`` of f92989b drops them.


Verdict: SIGNOFF FAIL, 26 checks passed; failed: slack (setup above) and
electrical (slew above). Also passed after the list above: exceptions,
clocks, constrained, sdc, macros, ir, routing, goals. Not applicable in the
clone: frozen, antenna, rebuilt, levels, faults, record. The recorded
figures are in ``runs/signoff.csv``.
