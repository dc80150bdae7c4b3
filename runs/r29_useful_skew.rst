Useful skew at global route (r29)
=================================

Run r29 is a full pass from a clean clone of a39a0ed, whose global-route
stage puts the capturing flip-flops of what its repairs leave within 10 ps
behind a buffer of their own leaf (``flow/useful_skew.tcl``). build/ was
linked to an empty folder. It ran as ``make build/rawson_dma/10_hold.odb
THREADS=12`` and then, in the same clone and folder, ``make signoff
THREADS=14 STAGE_TIMEOUT=4h SIGNOFF_ARGS=--record``, so that its detailed
route would not run beside r28's release run. The detailed-route process was
held stopped for 5 min at its start for the same reason. Stages up to clock
repair equal r28's.

Global route
------------

After its threshold swaps the stage read four endpoints below zero and
chose six flip-flops:

.. code-block:: text

   skew: u_scheduler.a\[25\]$_DFFE_PP_ at -2.6 ps, its launch at 31.9 ps
   skew: u_scheduler.b\[25\]$_DFFE_PP_ at -2.0 ps, its launch at 335.2 ps
   skew: u_scheduler.b\[17\]$_DFFE_PP_ at -1.5 ps, its launch at 102.2 ps
   skew: u_scheduler.b\[30\]$_DFFE_PP_ at 1.1 ps, its launch at 384.1 ps
   skew: u_scheduler.a\[17\]$_DFFE_PP_ at 2.6 ps, its launch at 39.0 ps
   skew: u_scheduler.a\[30\]$_DFFE_PP_ at 3.6 ps left, its launch at 17.6 ps
   skew: u_scheduler.b\[16\]$_DFFE_PP_ at 5.6 ps, its launch at 41.8 ps
   global route: 4 useful-skew buffers

.. list-table:: r28 and r29 (SS unless named; slack in ps; the stages' own figures)
   :header-rows: 1

   * - Stage
     - r28 clk_core
     - r29 clk_core
     - r28 hold
     - r29 hold
   * - global route
     - -3.6
     - +4.7
     - +5.0
     - -1.4
   * - hold at FF after global route
     -
     -
     - +5.01 (1 buffer)
     - +5.01 (4 buffers)
   * - detailed route
     - 0 violations
     - 1 violation
     -
     -
   * - hold ECO at FF (routed)
     -
     -
     - -5.62 to +2.35
     - -8.61 to -0.61
   * - setup ECO (routed, fresh extraction)
     - -7.95
     - +1.51 to +2.92
     - +2.35
     - -0.61

Setup is met on the routed database. The worst endpoint is now
``u_scheduler.b[15]`` at +2.9 ps, and the four endpoints that missed in r28
are all above +11 ps.

What is left
------------

Hold at FF misses by 0.61 ps on one scan input,
``u_scheduler.g_slot[47].last_n[2]/SI``, launched by ``g_slot[58].last_n[2]``
behind another slot's clock gate. The hold ECO had already taken the
launching flip-flop to RVT and could do nothing more on that path. The
miss does not come from the useful skew: the routed wires took this path from
the +5 ps margin of the global-route hold repair to -8.61 ps. A slower
capturing flip-flop needs less hold time, and as RVT it read +0.15 ps on
r29's final database with setup unchanged. 1a758fe lets the hold ECO
make that swap.

Detailed routing stopped after its ten iterations with one violation left,
a metal spacing on M3 between net ``_012376_`` and ``VSS`` at (7.905,
66.976) um, near the west edge. r28 routed the same stage to none.

Sign-off
--------

The verdict is SIGNOFF FAIL with 25 checks passing. Setup passes at every
corner and in both modes (+2.92 ps at SS, r28 -7.95 ps). What failed:

.. code-block:: text

   FAIL  slack        37 of 40 items passed, 790 s
           fail hold/func/FF: -0.00061 ns (at least 0), u_scheduler.g_slot[58].last_n[2]$_DFF_P_/QN to
           u_scheduler.g_slot[47].last_n[2]$_DFF_P_/SI; 1 of 37163 endpoints miss, by 0.00061 ns in all
           fail hold/shift/FF: -0.00061 ns (at least 0), the same path
           fail pending/setup/func/SS: nothing fails under the pending row rawson_dma:slack:setup/func/SS: remove the row
   FAIL  electrical   13 of 14 items passed, 786 s
           fail pending/slew/*: nothing fails under the pending row rawson_dma:electrical:slew/*: remove the row
   FAIL  routing      5 of 6 items passed, 1959 s
           fail rules/Metal_Spacing/M3: 1 in .../routing/violations.txt: VSS and _012376_ at 7.912 66.977 um

The two pending rows were those of 32055f9, which the clone carried; both
are gone from ``signoff/pending`` since. Hold at TT and SS passes (+9.96
and +20.3 ps), clock skew 66.3 ps, port skew 24.5 ps, clock slew 42.9 ps,
power 193.1 mW and IR drop 1.51% as in r28.

Of the project's checks, scan shift, four-state, reorder read,
completion latency, utilization and the withdrawn shape pass. The clock
metrics fail by 0.9 ps:

.. code-block:: text

   clock_metrics: clk_core insertion 350.9 ps (limit 350) at u_scheduler.b[30]$_DFFE_PP_/CLK over 15798 pins, FAIL
   clock_metrics: clk_core skew 71.6 ps (limit 80), earliest 279.3 ps at u_scheduler.g_slot[51].done_n$_SDFF_PP1_/CLK, PASS

``b[30]`` is one of the six skewed flip-flops. It was taken at +1.1 ps
on its leaf of 327.6 ps, and its buffer put it at the top of the tree
(r28: 341.9 ps). The selection does not yet bound a flip-flop's insertion
after the delay. r29's ``runs/signoff.csv`` was not copied into the
repository, which keeps r28's, the figures that release 1.0 rests on.

Next
----

* Hold: the capturing flip-flop swap of 1a758fe (+0.15 ps on r29's final
  database).
* Clock insertion: the useful-skew selection must leave out a flip-flop
  whose arrival plus the delay would pass 350 ps. With its buffer
  ``b[30]`` is not among the final database's worst setup endpoints (all
  of those are above +11 ps but ``b[15]`` +2.9, ``a[9]`` +7.1, ``b[9]``
  +7.2 and ``a[16]`` +7.6); without it, it stood at +1.1 ps at global
  route and was not measured after routing.
* Routing: the router's last violation is a spacing to the VSS rail near
  the west edge, which r28 did not have. It needs either more iterations
  or a repair of that net's wire on the routed database.

Continued with the capture swap for hold (r30)
----------------------------------------------

Run r30 is r29's build folder, copied, continued by ``make signoff
THREADS=14 STAGE_TIMEOUT=1h SIGNOFF_ARGS=--record`` in a clone of 343ad5d
whose ``flow/useful_skew.tcl`` was that of 1a758fe, so that the flow equals
1a758fe's and only the hold ECO and the stages after it ran again. A first
attempt with 207c791's ``useful_skew.tcl`` started global route again and
was stopped within a minute; r29's stamp for that stage was copied back
with its date.

The hold ECO did what r29's final database showed:

.. code-block:: text

   eco: 52 cells moved to a slower threshold for hold
   eco: 1 capturing flip-flops moved to a slower threshold for hold
   worst slack min 0.15

The setup ECO then read +2.92 ps with hold +0.15 ps and no new routing
violation (1,411 before and after on the router's own check). In sign-off
the slack check passes, 39 of 39 items, setup and hold at every corner in
both modes, and electrical, clocks, drc, lvs and the rest pass as well.
The verdict is SIGNOFF OPEN with 27 checks passing: all that fails is on
the pending list, the router's one violation that r29 left.

.. code-block:: text

   OPEN  routing      5 of 6 items passed, 2329 s
           fail rules/Metal_Spacing/M3: 1 in .../routing/violations.txt: VSS and _012376_ at 7.912 66.977 um
   SIGNOFF OPEN rawson_dma (not signed off): 27 passed; open: routing

The project's clock_metrics figure (350.9 ps in r29) is unchanged, since
r30 did not rerun global route, and its ``make -k checks`` had not ended
when this record was written.
