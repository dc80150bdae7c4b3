Full pass of the frozen RTL on the flow of 32055f9 (r27, r28)
==============================================================

Run r28 is one ``make signoff THREADS=14 STAGE_TIMEOUT=4h
SIGNOFF_ARGS=--record`` from a clean clone of 32055f9 (frozen RTL of
0d0a32d), with build/ linked to an empty folder. Its flow differs from
r26's in the global-route stage, which now repairs slew again after its
timing repairs (8389afc), takes the capturing flip-flops into its
threshold swap (d96456f) and connects the supplies of the buffers that the
second repair adds (32055f9). Its rows are in ``runs/runs.csv``.

Run r27, the same command from a clean clone of 62ffa8e, stopped in the
global-route stage. The second ``repair_design`` had inserted 107 buffers
after the stage's last ``global_connect``, and the stage's supply check
found 214 supply pins open (``supplies: load_slew14477/VDD is not
connected``). Its figures up to that check equal r28's, since the stages
are repeatable at a fixed thread count. 32055f9 adds the missing
``global_connect``.

Stages
------

The run took 2 h 0 min to the final database and views and 40 min more for
the sign-off command, against 4 h 30 min and 70 min for r26 on an earlier
machine. Detailed routing took 38 min at 14 threads (peak 39.6 GB).

.. list-table:: r28 stage figures (SS unless named; slack in ps; the stage's own metrics)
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
     - as in r26
   * - clock repair
     - 87,519
     - +1.2
     - +1.4
     - 3,124 hold buffers, as in r26
   * - global route
     - 88,856
     - -3.6
     - +5.0
     - TNS -13.0 ps (r26: -9.9, -24.6); four cells to SLVT; 0 slew
       violations on the stage's estimate at the end (r26: 45); 52.9%
   * - hold at FF after global route
     -
     -
     - +4.09 to +5.01
     - one buffer
   * - detailed route
     - 88,857
     - -12.4
     -
     - 0 violations; the stage's metric is on placement estimates
   * - hold ECO at FF (routed)
     -
     -
     - -5.62 to +2.35
     - 49 endpoints within 3 ps, 55 cells to a slower threshold, 0 new
       routing violations
   * - setup ECO (routed)
     -
     - -7.95
     - +2.35
     - TNS -16.3 ps; no swap kept (each pass's one candidate was taken back
       for hold); SLVT 8,240 of 96,950 standard cells
   * - final
     -
     - -8.0
     - +2.4
     - the same database with fillers

Setup after routing
-------------------

Four endpoints miss on the extracted database, all inside the scheduler's
slot loop:

.. code-block:: text

   slack  clock     depth  startpoint                       endpoint
   -8.0   clk_core  27     u_scheduler.a[23]$_DFFE_PP_/CLK  u_scheduler.a[17]$_DFFE_PP_/D
   -7.5   clk_core  27     u_scheduler.a[23]$_DFFE_PP_/CLK  u_scheduler.b[17]$_DFFE_PP_/D
   -0.5   clk_core  26     u_scheduler.a[28]$_DFFE_PP_/CLK  u_scheduler.a[25]$_DFFE_PP_/D
   -0.3   clk_core  26     u_scheduler.a[28]$_DFFE_PP_/CLK  u_scheduler.b[25]$_DFFE_PP_/D

The worst path has 939.5 ps of data from ``a[23]``'s clock pin to
``a[17]``'s D through 27 SLVT cells, the capturing flip-flop SLVT as well.
What sets the miss is the clock. ``a[23]`` hangs on ``clkbuf_flops_62``
(325.4 ps at SS), ``a[17]`` on ``clkbuf_flops_57`` (312.9 ps), so the
capture edge comes 12.5 ps earlier, and the 5% derates take that to 54.6 ps
before 34.0 ps of reconvergence credit. The flip-flops that these paths
capture have 30 to 354 ps of setup slack on what they launch themselves,
and the data inputs' hold slack at FF is 26 to 59 ps; only their scan
inputs sit at 10 to 20 ps, with over 850 ps of setup slack.

Useful skew, judged on the routed database
-------------------------------------------

The capturing flip-flops can take a later clock. ``flow/useful_skew.tcl``
puts each flip-flop that captures an endpoint within a margin behind one
BUFx2 of its own leaf net, where its own launch keeps a margin after the
delay and no data input with less than 100 ps of setup slack would fall
under the hold margin. Run on r28's ``12_hold.odb`` with
``11_detail_route.spef`` at SS and FF (endpoints within 10 ps, 20 ps delay
estimate, launch kept 5 ps above zero; the four new nets timed without wire):

.. list-table:: Useful skew on r28's routed database
   :header-rows: 1

   * - Trial
     - Flip-flops, buffers
     - Buffer delay (ps)
     - clk_core (ps)
     - Hold (ps)
   * - as routed
     -
     -
     - -7.95 (TNS -16.3)
     - +2.35
   * - every data input's hold checked, 9 ps estimate
     - 4, 2
     - 18.0 to 21.5
     - -7.47 on ``b[17]``, left out for its scan input
     - +1.16
   * - scan inputs left to hold repair, 20 ps estimate
     - 10, 4
     - 18.0 to 24.1
     - +10.23
     - +2.35

The global-route stage of a39a0ed runs this selection after its threshold
swaps, with endpoints within 10 ps and the launch kept 10 ps above zero,
since the routed wires took 4.4 ps more than the global-route estimate from
the worst of these paths (-3.6 to -7.95 ps). The buffers are placed and
routed with the stage's last repair, and the FF hold stage that follows
repairs the scan inputs. It has not been through a full pass in r28.

Sign-off
--------

The verdict is SIGNOFF FAIL with 26 checks passing. Setup at SS is open
under its pending row, and the electrical check failed on nothing but the
pending row for slew, under which no pin fails any more:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 1288 s
           fail pending/slew/*: nothing fails under the pending row rawson_dma:electrical:slew/*: remove the row
   OPEN  slack        38 of 39 items passed, 1291 s
           fail setup/func/SS: -0.007952 ns (at least 0), u_scheduler.a[23]$_DFFE_PP_/QN to
           u_scheduler.a[17]$_DFFE_PP_/D; 4 of 37274 endpoints miss, by 0.01628 ns in all

The row is removed, so the same database now gives only the setup miss.

.. list-table:: Sign-off figures, r26 and r28
   :header-rows: 1

   * - Figure
     - r26
     - r28
   * - setup, clk_core, SS
     - -12.3 ps, 4 endpoints, 29.3 ps in all
     - -7.95 ps, 4 endpoints, 16.3 ps in all
   * - hold (worst corner, FF)
     - +2.38 ps
     - +2.35 ps
   * - slew pins over the limit
     - 37 (worst 0.4125 ns)
     - none
   * - clock skew / port skew / clock slew
     - pass
     - 55.5 ps / 25.4 ps / 43.5 ps, pass
   * - static IR drop
     - pass
     - 1.51% (10.6 mV)
   * - power on the workload
     - 193.0 mW
     - 193.0 mW (macros 159.9, clock 13.5, leakage 3.2)
   * - DRC, LVS, router violations
     - pass
     - pass, pass, 0

Lock, size, structure, design, bench, placement, equiv, crossings,
coverage, lvs, rtl, gatesim, grid, power, drc, mutants, parasitics,
corners, exceptions, constrained, clocks, sdc, macros, ir, routing and
goals pass. ``runs/signoff.csv`` holds the run's recorded figures.

Release run
-----------

``signoff run signoff/rawson_dma.toml --release -j 8 --out
build/signoff/release`` ran on r28's build from the r28 clone, with
``signoff/pending`` of 63014af (the slew and clock_metrics rows removed) in
place of the clone's own. It took 35 min. The verdict is SIGNOFF FAIL with
28 checks passing, since the release bars fail every open item, and only
the setup miss is open:

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 1267 s
           fail setup/func/SS: -0.007952 ns (at least 0), u_scheduler.a[23]$_DFFE_PP_/QN to
           u_scheduler.a[17]$_DFFE_PP_/D; 4 of 37274 endpoints miss, by 0.01628 ns in all
   PASS  electrical   13 of 13 items passed, 1262 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL rawson_dma (not signed off): 28 passed; failed: slack

Every other check, electrical included, passes, and the recorded figures
compare equal to ``runs/signoff.csv``.
