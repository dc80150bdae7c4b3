Hand-off views of the r32 database
==================================

Run r32 (``runs/r32_closing_run.rst``) is the closing run of release 1.1.
Its view step wrote every hand-off view into ``build/rawson_dma/views/`` of
its build folder. The copy of the database there has the SHA-256 of r32's
``final.odb`` (e1fd3133...), ``rawson_dma.gds`` has that of the
``final.gds`` which r32's sign-off read (59a07293...), and
``rawson_dma.spef`` equals ``final.spef`` byte for byte. ``rawson_dma.lef``,
``rawson_dma_pins.csv`` and the scan chain list (``scan_chains.txt`` and
``reports/scan_order.txt``) equal r28's byte for byte. Each Liberty view
has 1,215 timing groups, as r28's.

Clock insertion in the views
----------------------------

The clock pins' ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs
(rise, no derates), read from both runs' Liberty views by the same Python
lines, outside the repository:

.. list-table:: Clock insertion in the views, min / max (ps)
   :header-rows: 1

   * - Clock
     - r28 SS
     - r32 SS
     - r28 FF
     - r32 FF
   * - ``clk_core``
     - 229.5 / 300.6
     - 228.6 / 299.6
     - 158.6 / 211.5
     - 157.7 / 210.1
   * - ``clk_ilk``
     - 102.3 / 143.7
     - 103.4 / 144.7
     - 72.9 / 103.6
     - 73.8 / 104.6
   * - ``clk_cfg``
     - 59.8 / 74.3
     - 60.0 / 74.3
     - 41.0 / 50.7
     - 41.3 / 50.7

Liberty against flat timing
---------------------------

``scripts/compare_views.tcl`` of dcfe44d ran from the main checkout on
r32's views and platform copy, at SS and FF, with and without the
constraints' derates, four sessions side by side at one thread each, while
r32's release run was going. Each ended with ``0 worst port paths pass an
SRAM``. Mean register arrival with the derates: ``clk_core`` 264.1 ps at SS
and 182.0 ps at FF, ``clk_ilk`` 124.1 and 89.5 ps, ``clk_cfg`` 67.1 and
46.0 ps.

.. list-table:: Largest view optimism with the 5% derates, r28 and r32 (ps; port and figure)
   :header-rows: 1

   * - Ports
     - r28 SS
     - r32 SS
     - r28 FF
     - r32 FF
   * - ``clk_core`` inputs
     - 25.4 (``db_valid`` setup)
     - 25.4 (``db_valid`` setup)
     - 15.5 (``rc_valid`` setup)
     - 15.6 (``rq_ready`` setup)
   * - ``clk_ilk`` inputs
     - 19.6 (``ilk_ready`` setup)
     - 19.7
     - 11.5
     - 11.5
   * - ``clk_cfg`` inputs
     - 10.8 (``reg_req`` setup)
     - 10.9
     - 6.1
     - 6.1
   * - outputs, clock to output
     - 19.4 (``rc_ready``)
     - 19.4
     - 12.8
     - 12.8
   * - ``scan_en``
     - 56.0 (setup, ``clk_core``)
     - 56.3
     - 29.6 (setup, ``clk_ilk``)
     - 29.6
   * - ``scan_out``
     - 11.8 (``scan_out[8]``)
     - 11.9
     - 9.3
     - 9.3

The maxima were taken over every row that the script prints (the ports of
its list), by a few Python lines outside the repository. Without the
derates the data inputs' figures equal the flat ones to within 0.05 ps,
``rst_core_n``'s recovery arc is 2.7 ps the more cautious at SS (2.2 ps at
FF; r28: 3.8 ps at SS), and the ``scan_en`` arcs come within 6.0 ps (``clk_core`` setup at FF, where the
view is the more cautious). The earliest arrival at ``rc_ready`` comes
156.9 ps before its single arc at SS and 89.3 ps at FF (r28: 156.7 and
89.4 ps).

Not checked
-----------

The views were not written again, no chip-level run has read them, and the
DEF was not compared with another export of the database.
