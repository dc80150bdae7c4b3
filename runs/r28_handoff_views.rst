Hand-off views of the r28 database
==================================

Run r28 is one ``make signoff THREADS=14 STAGE_TIMEOUT=4h
SIGNOFF_ARGS=--record`` from a clean clone of 32055f9, and its view step
wrote every hand-off view into ``build/rawson_dma/views/`` of its build
folder, with the view scripts of a93dea5, which release ``scan_en`` for the
Liberty views. The copy of the database there has the SHA-256 of r28's
``final.odb`` (460cea3f...), ``rawson_dma.gds`` has that of the
``final.gds`` which r28's sign-off read (d2defeb6...), and
``rawson_dma.spef`` equals ``final.spef`` byte for byte.

The routed database misses setup at SS by 7.95 ps at ``u_scheduler.a[17]``
(``b[17]`` -7.47, ``a[25]`` -0.53, ``b[25]`` -0.33 ps) and meets hold.
r28's sign-off, which finished after the comparisons below, gives the same
miss and a FAIL verdict with 26 checks passing. ``slack`` stays open on the
setup miss, and ``electrical`` fails only on the pending slew row, under
which nothing fails any more. DRC and LVS pass on ``final.gds``. Power is
193.0 mW and the static drop 1.51% at ``VDD``, both estimates, since the
SRAMs' power comes from their typical-only views.

The views keep the form that r21 gave them. The LEF has 14 ``VDD`` and 15
``VSS`` straps on M9 and 18 of each on M8 as pins, with blockages on M1 to
M7 and the threshold voltage layers only. Each Liberty view has 1,215
timing groups (1,212 in r21) and its supplies as ``pg_pin`` groups, and the
pin table lists 1,012 pin shapes of 985 ports.

A Python script outside the repository traced each chain in
``rawson_dma.def``, from its ``scan_in`` pin through buffers to the first
``SI`` pin and from its ``scan_out`` pin back through the AND gate to the
last flip-flop. The ends are those of ``reports/scan_order.txt``, whose
chain lengths are those of r19. Since the chains are stitched again by
clock net after the tree, the ends lie 29 to 191 um north of the pins on
the south edge.

Liberty against flat timing
---------------------------

``scripts/compare_views.tcl``, unchanged since 2fa0373, ran from the main
checkout on r28's views and platform copy, one session at a time on two
threads. It ran at SS and FF with the constraints' derates, and again at
both corners with ``COMPARE_DERATE=0``. Each session took about 4 minutes
and 2.2 GB. The SS session with derates was::

  B=/var/cache/rawson-dma/build-r28
  DESIGN=rawson_dma BUILD=$B/rawson_dma PLATFORM=$B/platform/asap7 THREADS=2 \
    COMPARE_VIEWS=$B/rawson_dma/views COMPARE_CORNER=SS \
    openroad -no_init -exit scripts/compare_views.tcl

.. list-table:: r28 Liberty views against flat timing on r28's database, 5% derates, worst of rise and fall (ps)
   :header-rows: 1

   * - Port
     - Figure
     - SS view
     - SS flat
     - FF view
     - FF flat
   * - ``rc_data[0]``
     - setup / hold
     - -110.5 / 154.0
     - -91.7 / 173.5
     - -100.8 / 130.4
     - -88.9 / 142.9
   * - ``rc_ready``
     - clock to output, max / min
     - 590.7
     - 610.1 / 434.0
     - 367.7
     - 380.5 / 278.3
   * - ``rq_ready``
     - setup / hold
     - -26.9 / 183.6
     - -3.9 / 202.2
     - -33.2 / 131.2
     - -17.8 / 144.0
   * - ``rq_valid``
     - clock to output, max / min
     - 581.8
     - 599.3 / 479.2
     - 366.0
     - 378.3 / 303.3
   * - ``db_data[0]``
     - setup / hold
     - -114.7 / 160.1
     - -95.9 / 180.1
     - -102.3 / 132.5
     - -90.2 / 145.1
   * - ``db_ready``
     - clock to output, max / min
     - 494.9
     - 506.3 / 413.5
     - 296.3
     - 305.1 / 255.0
   * - ``ilk_xon[0]``
     - setup / hold
     - -12.9 / 45.1
     - -2.7 / 55.6
     - -32.1 / 54.3
     - -25.6 / 61.1
   * - ``ilk_ready``
     - setup / hold
     - 185.0 / 50.1
     - 204.6 / 60.3
     - 69.6 / 54.7
     - 81.1 / 61.5
   * - ``ilk_data[0]``
     - clock to output, max / min
     - 318.5
     - 321.6 / 269.6
     - 186.1
     - 189.6 / 161.5
   * - ``reg_addr[2]``
     - setup / hold
     - 44.6 / -0.1
     - 51.3 / 6.7
     - 10.9 / 11.3
     - 14.9 / 15.4
   * - ``reg_rdata[0]``
     - clock to output, max / min
     - 250.7
     - 250.6 / 211.0
     - 139.7
     - 141.0 / 121.0
   * - ``scan_in[0]``
     - setup / hold
     - -117.3 / 164.5
     - -97.4 / 184.8
     - -110.5 / 137.3
     - -97.5 / 150.6

Without derates the inputs' setup and hold agree with flat timing within
0.05 ps at both corners. The one exception is ``rst_core_n``, whose worst
path ends at a reset synchronizer's ``RESETN``. There the view is 3.8 ps
(SS) and 3.6 ps (FF) pessimistic. Under the derates the view is
optimistic at SS by 17 to 25 ps at ``clk_core`` inputs, 10 to 20 ps at
``clk_ilk`` and 7 to 12 ps at ``clk_cfg``, and at FF by 11 to 16, 6 to 12
and 4 to 8 ps. The outputs'
clock-to-output delays lie 9.7 to 13.6 ps above the flat latest arrival at
SS without derates and 5.2 to 6.3 ps at FF, as in r21, and the cause was
still not traced. With the derates they are up to 19.4 ps optimistic
(``rc_ready`` at SS). The earliest arrival at ``rc_ready`` is 156.7 ps
sooner than its single arc at SS, and 89.4 ps sooner at FF.

None of the worst paths from or to any port passes an SRAM at either corner,
latest or earliest (``0 worst port paths pass an SRAM`` in all four
sessions), so no figure above rests on the SRAMs' typical-only views and
none is an estimate.

The committed script reads ``constraints/func.sdc``, which holds
``scan_en`` at 0, while the view step releases it, so ``scan_out[0]`` has
an arc in the view (435.5 ps at SS, 276.4 ps at FF) and no flat path. One
more SS session (2.2 min) ran a copy of the script kept outside the
repository. It releases ``scan_en`` after the constraints as the view step
does (``unset_case_analysis`` and a 0 ps input delay on ``clk_core``),
compares ``rc_data[0]``, ``rc_ready``, ``ilk_xon[0]``, ``reg_addr[2]``, the
scan ports and ``scan_en`` alone, skips the SRAM search and finally puts a
BUFx4 on each clock pin. The figures of the inputs it shares with the
committed script did not change. Its latest path to each ``scan_out``
starts at ``scan_en`` and passes the chain's AND gate, so its ``scan_out``
and ``scan_en`` figures do not compare with the view's arcs. A last SS
session, also outside the repository and with the same release, timed each
``scan_out`` from the chain's last flip-flop:

.. list-table:: ``scan_out`` at SS from the last flip-flop of its chain, 5% derates (ps)
   :header-rows: 1

   * - Port
     - View
     - Flat, max / min
   * - ``scan_out[0]``
     - 435.5
     - 445.4 / 375.3
   * - ``scan_out[8]``
     - 496.1
     - 507.9 / 422.0
   * - ``scan_out[9]``
     - 382.7
     - 389.8 / 325.0

The view is 7 to 12 ps optimistic there, as at the other outputs. The
``scan_out`` ports were not timed this way at FF.

.. list-table:: Clock insertion (rise, no derates) and mean register arrival (5% derates) on r28's views (ps)
   :header-rows: 1

   * - Clock
     - SS view, min / max
     - SS mean arrival
     - FF view, min / max
     - FF mean arrival
   * - ``clk_core``
     - 229.5 / 300.6
     - 264.7
     - 158.6 / 211.5
     - 182.7
   * - ``clk_ilk``
     - 102.3 / 143.7
     - 123.3
     - 72.9 / 103.6
     - 88.7
   * - ``clk_cfg``
     - 59.8 / 74.3
     - 67.1
     - 41.0 / 50.7
     - 46.0

With a BUFx4 on each clock pin the extra session read mean arrivals of
289.6, 158.4 and 93.7 ps at SS, the figures of r28's sign-off.

.. list-table:: Before and after (SS unless named)
   :header-rows: 1

   * - Figure
     - r21 on r19's database
     - r28
   * - ``clk_core`` insertion, min / max
     - 239.6 / 328.9 ps
     - 229.5 / 300.6 ps
   * - Mean register arrival, ``clk_core`` / ``clk_ilk`` / ``clk_cfg``
     - 275.8 / 133.1 / 67.0 ps
     - 264.7 / 123.3 / 67.1 ps
   * - ``rc_data[0]`` setup / hold in the view
     - -144.9 / 188.4 ps
     - -110.5 / 154.0 ps
   * - View optimism under the derates, ``clk_core`` / ``clk_ilk`` / ``clk_cfg`` inputs
     - up to 26 / 20 / 12 ps
     - up to 25 / 20 / 12 ps
   * - Clock-to-output optimism under the derates
     - up to 22 ps
     - up to 19.4 ps
   * - Earliest ``rc_ready`` before its arc, SS / FF
     - 196.4 / 110.5 ps
     - 156.7 / 89.4 ps
   * - Timing groups per Liberty view
     - 1,212
     - 1,215

The sessions of the committed script above left ``scan_en`` without a
Liberty-against-flat figure and ``scan_out`` without one at FF; the
committed script of the next section gives both.

Scan ports in the committed script
----------------------------------

``scripts/compare_views.tcl`` now releases ``scan_en`` after the functional
constraints as the view step does, with a 0 ps input delay on each of the
three clocks, since the view has a ``scan_en`` constraint arc for each clock
whose registers it reaches and the clocks are asynchronous to one another.
An input with arcs for several clocks gets one row a clock, whose flat
figure is the worst path into a register or clock gate of that clock (paths
to output ports belong to the combinational arcs). ``scan_out[0]``,
``scan_out[8]`` and ``scan_out[9]`` are timed from the registers' clock
pins, so that the path from ``scan_en`` through the chain's AND gate is
left to the ``scan_en`` arcs. It ran from the main checkout on r28's views,
at SS and FF, with and without the derates, one thread a session, in about
four minutes each. The rows that the earlier script gave came out as in the
tables above (``rc_data[0]``, ``rc_ready``, ``rq_ready`` read at both
corners), and ``0 worst port paths pass an SRAM`` again in all four.

.. list-table:: ``scan_en`` and ``scan_out`` in r28's views against flat timing, view / flat (ps)
   :header-rows: 1

   * - Figure
     - SS, derates
     - SS, no derates
     - FF, derates
     - FF, no derates
   * - ``scan_en`` setup, ``clk_core``
     - 778.5 / 834.5
     - 778.5 / 775.9
     - 407.4 / 435.4
     - 407.4 / 400.8
   * - ``scan_en`` setup, ``clk_ilk``
     - 833.0 / 882.2
     - 833.0 / 832.5
     - 480.5 / 510.1
     - 480.5 / 480.2
   * - ``scan_en`` setup, ``clk_cfg``
     - 649.5 / 685.4
     - 649.5 / 649.5
     - 399.3 / 421.7
     - 399.3 / 399.3
   * - ``scan_en`` hold, ``clk_core``
     - 134.6 / 156.7
     - 134.6 / 134.6
     - 108.2 / 122.6
     - 108.2 / 108.2
   * - ``scan_en`` hold, ``clk_ilk``
     - -247.7 / -222.9
     - -247.7 / -247.7
     - -145.7 / -129.1
     - -145.7 / -145.7
   * - ``scan_en`` hold, ``clk_cfg``
     - -239.4 / -219.7
     - -239.4 / -239.4
     - -151.8 / -139.4
     - -151.8 / -151.8
   * - ``scan_out[0]`` clock to output, max / min
     - 435.5 / 445.4, 375.3
     - 435.5 / 424.2, 395.0
     - 276.4 / 284.0, 240.8
     - 276.4 / 270.4, 253.5
   * - ``scan_out[8]`` clock to output, max / min
     - 496.1 / 507.9, 422.0
     - 496.1 / 483.7, 444.2
     - 323.4 / 332.6, 276.0
     - 323.4 / 316.8, 290.6
   * - ``scan_out[9]`` clock to output, max / min
     - 382.7 / 389.8, 325.0
     - 382.7 / 371.2, 342.1
     - 235.7 / 241.1, 203.4
     - 235.7 / 229.6, 214.1

Without the derates the ``scan_en`` arcs equal the flat figures to within
6.7 ps (``clk_core`` setup at FF, where the view is the more cautious), and
the worst flat endpoints are the clock gates' and flip-flops' ``SE`` pins.
With the derates the view is up to 56.0 ps optimistic on ``scan_en`` setup
at SS, 5% of the 834.5 ps path through its buffer tree, and up to 24.9 ps
on its hold; the chip's own derates are to be applied to these arcs as to
the others. The ``scan_out`` figures at SS with the derates are those of
the copy outside the repository above.

Not checked
-----------

The views were not written again, and the DEF was not compared with any
other export of the database, since r28 keeps no ``final.def``. No
chip-level run has read the views, so the LEF has not met a chip router and
the Liberty views have not been timed in a chip.
