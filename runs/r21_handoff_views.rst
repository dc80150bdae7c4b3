Hand-off views of the r19 database (r21)
========================================

``make views THREADS=3`` wrote every hand-off view from a copy of run r19's
final database (``final.odb`` and ``final.spef``, the database that r19's
sign-off read, SHA-256 68a9b7ea...). Make was told to take ``final.odb`` as
built (``-o build/rawson_dma/final.odb``), so no stage before it ran. The
target ran three times on a shared machine, in 12 min 33 s, 14 min 44 s
and 13 min 9 s, as the scripts changed. The first two gave the same views
byte for byte but for the GDS's header dates, the third renamed the Liberty
views and left out those of shift mode (below), and a further ``make
views`` found nothing to do. The copy of the database in the views folder
compared equal to ``final.odb`` at the end of each run. The DEF that the view step wrote
from the database is identical to r19's ``final.def``, and the GDS streamed
from it differs from r19's ``final.gds``, which passed DRC and LVS, only in
the dates of its library and cell headers (984 bytes).

Until this run the final stage wrote the netlists, DEF, LEF and SDC from the
database in memory, and the views target wrote two Liberty files. Three of
those views were not fit to hand over:

* The LEF abstract (``write_abstract_lef -bloat_occupied_layers``) blocked
  every occupied layer over the whole die, M8 and M9 included, so a chip
  grid over the block met a blockage. Its supply pins were the M9 straps
  alone, and the M8 straps were not pins.
* The Liberty views were written from the sign-off SDC, whose BUFx4 driving
  cell on the clock pins is counted into every arc. ``VDD`` and ``VSS``
  came out as signal inputs. Shift mode had no SDC view.
* Nothing gave the pin order or a script for an installed kit.

The view step now adds each M8 strap to its supply pin in memory before the
abstract is written, and drops the M8 and M9 blockages from it. The Liberty
and SDC views are written one corner a session, from the committed SDC with
the clock pins' driving cell left out, and the supply pins become
``pg_pin`` groups. The Liberty views come from the functional mode, which
holds the scan ports' arcs too, since ``scan_en`` is free in it. The first
run also wrote shift-mode Liberty views, and they were dropped: with
``scan_en`` held at 1, OpenSTA passes no clock edge through a clock gate,
so the shift view had 120 timing groups against 1,212 in the functional one
and none on ``scan_in`` or ``scan_out``, and ``report_checks -from
scan_in[0]`` in shift mode found no path. ``scripts/pin_table.tcl`` writes
the pin table, and the platform script takes a source folder, so that it
can remove the withdrawn shape from an installed kit in place.

.. list-table:: Views before and after
   :header-rows: 1

   * - View
     - r19 flow
     - r21
   * - LEF supply pins
     - 14 ``VDD`` and 15 ``VSS`` straps on M9; M8 and M9 blocked over the die
     - the same M9 straps and 18 ``VDD`` and 18 ``VSS`` straps on M8; blockages on M1 to M7 and the threshold voltage layers only
   * - ``rc_data[0]`` setup / hold at SS, rise and fall worst
     - -165.0 / 208.7 ps, clock pin driven by BUFx4
     - -144.9 / 188.4 ps, clock pin undriven
   * - Supply pins in the Liberty
     - signal inputs
     - ``pg_pin``, primary power and ground
   * - SDC
     - functional mode
     - functional and shift mode
   * - Pin table
     - none
     - 1,012 pin shapes of 985 ports

Liberty against flat timing
---------------------------

``scripts/compare_views.tcl`` reads the Liberty view of one corner and,
in the same session, times the view's database flat with its parasitics
under the same constraints. For an input it compares the view's setup and
hold with the flat figure of the worst path from the pin: the data delay
less the capture clock's arrival plus the register's setup time, or the
clock's arrival plus the hold time less the data delay. For an output it
compares the view's clock-to-output delay, read at the 5 fF of the
constraints, with the latest and earliest arrival at the pin. The script
ran at SS and FF, with the constraints' derates and with every derate set
to 1.0 (``COMPARE_DERATE=0``).

.. list-table:: Liberty view against flat timing with the 5% derates, worst of rise and fall (ps)
   :header-rows: 1

   * - Port
     - Figure
     - SS view
     - SS flat
     - FF view
     - FF flat
   * - ``rc_data[0]``
     - setup / hold
     - -144.9 / 188.4
     - -126.7 / 207.4
     - -123.7 / 153.9
     - -111.8 / 166.4
   * - ``rc_ready``
     - clock to output, max / min
     - 677.5
     - 699.3 / 481.0
     - 417.5
     - 432.1 / 307.0
   * - ``rq_ready``
     - setup / hold
     - -19.6 / 206.7
     - 4.9 / 226.9
     - -29.9 / 149.5
     - -13.3 / 163.9
   * - ``rq_valid``
     - clock to output, max / min
     - 615.5
     - 634.2 / 507.3
     - 386.9
     - 400.0 / 320.8
   * - ``db_data[0]``
     - setup / hold
     - -146.3 / 193.6
     - -127.9 / 213.2
     - -126.2 / 157.3
     - -114.0 / 170.1
   * - ``db_ready``
     - clock to output, max / min
     - 518.0
     - 529.4 / 427.1
     - 316.8
     - 326.0 / 267.3
   * - ``ilk_xon[0]``
     - setup / hold
     - -6.3 / 39.8
     - 5.4 / 51.9
     - -35.0 / 58.4
     - -27.4 / 66.2
   * - ``ilk_ready``
     - setup / hold
     - 174.3 / 62.5
     - 194.5 / 73.4
     - 76.8 / 67.0
     - 85.9 / 74.4
   * - ``ilk_data[0]``
     - clock to output, max / min
     - 337.3
     - 341.5 / 286.1
     - 199.8
     - 204.1 / 174.1
   * - ``reg_addr[2]``
     - setup / hold
     - 44.5 / 0.0
     - 51.1 / 6.8
     - 10.9 / 11.3
     - 14.9 / 15.4
   * - ``reg_rdata[0]``
     - clock to output, max / min
     - 250.7
     - 250.6 / 211.2
     - 139.8
     - 141.2 / 121.1
   * - ``scan_in[0]``
     - setup / hold
     - -166.1 / 215.4
     - -148.2 / 234.3
     - -134.7 / 166.5
     - -122.7 / 179.1

With every derate at 1.0 the inputs' setup and hold agree with flat timing
within 0.1 ps at both corners, so ``write_timing_model`` leaves the derates
out. The difference under the derates grows with the clock's insertion: at
SS the view is optimistic by 18 to 26 ps at ``clk_core`` inputs, 10 to 20 ps
at ``clk_ilk`` and 6 to 12 ps at ``clk_cfg``, and at FF by 12 to 17, 7 to 9
and 4 to 8 ps. The outputs' clock-to-output delays are 11 to 14 ps above the
flat latest arrival at SS without derates, and 5 to 7 ps at FF; the cause
was not traced. Each output has one arc, the latest path, so the earliest
arrival is missing from the view: ``rc_ready`` can arrive 196.4 ps earlier
at SS, and 110.5 ps at FF, than its arc says.

None of the worst paths from or to any port passes an SRAM at either corner
(the script checks every port, latest and earliest), because every port is
registered next to its pins. No figure above rests on the SRAMs'
typical-only views.

.. list-table:: Clock insertion and mean register arrival with the view's constraints (ps)
   :header-rows: 1

   * - Clock
     - SS view, min / max (rise)
     - SS mean arrival
     - FF view, min / max (rise)
     - FF mean arrival
   * - ``clk_core``
     - 239.6 / 328.9
     - 275.8
     - 170.1 / 241.0
     - 194.9
   * - ``clk_ilk``
     - 112.3 / 150.7
     - 133.1
     - 82.1 / 109.7
     - 97.6
   * - ``clk_cfg``
     - 59.1 / 74.3
     - 67.0
     - 40.6 / 50.7
     - 45.9

r19's sign-off measured mean arrivals of 296.0, 164.5 and 92.9 ps at SS.
The difference comes from the BUFx4 that the sign-off SDC puts on each
clock pin.

Synthesis by unit
-----------------

``make units`` on 7c86931 (RTL of 0d0a32d) took about 3 minutes and gave
84,145 cells with hierarchy kept, against 78,432 flat in r19. Its table in
``reports/synth_units.txt`` leaves out ``u_reorder``, whose module has no
cells of its own, because the parser reads the local count; the unit's
total (24,784 with its submodules) was taken from
``reports/synth_hierarchy.txt``. The specification's Size section now holds
the table.

Not checked
-----------

The comparison times the view's own database with the same timer, so it
checks what the abstract keeps and drops, not the timer. No chip-level run
has read the views, so the LEF's pins and blockages have not met a chip
router and the Liberty views have not been timed in a chip. The GDS of the views was not run through DRC and LVS
again. No view but the removal script names fakeram_256x128 (searched in
every file, the GDS included).

Each new error path was seen to fail once on a bad input: the abstract
with its M9 blockage taken out of the text before the test, the supply pin
conversion on a view already converted and the clock driver test on r19's
``final.sdc`` (both as slices of the script in tclsh), the database
comparison on a copy with one byte changed, the pin table and comparison
scripts without their inputs, and the removal script on a copy of the kit
whose GDS names the shape, which it left unchanged.
