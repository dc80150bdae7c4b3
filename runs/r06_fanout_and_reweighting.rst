Fanout limit and one timing pass
================================

The netlist of r03 was placed again with the fixes of r05: routability mode
off, so that the placer's one timing pass runs, a maximum fanout of 24 before
repair_design, and chains that return to the south edge.

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/1, virtual: true.
   [INFO GPL-0101]    Iter: 327, overflow: 0.390, keep resizer changes at: 0

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r06
   * - clk_core WNS (ps)
     - -2240.2
     - -828.0
   * - clk_ilk WNS (ps)
     - -1969.9
     - -492.4
   * - clk_cfg WNS (ps)
     - -1766.3
     - -285.1
   * - ``scan_en`` tree depth
     - 53
     - 8 to 10
   * - ``scan_out[7]`` slack (ps)
     - -65.0
     - met
   * - cells
     - 133,252
     - 133,429

The worst clk_core path is now the RTL's own (``u_ring.write_entry`` to
``u_ring.fetch_rsp_addr``, 61 gates). ``scan_en`` still misses its 800 ps
bound by up to 492 ps and the core reset misses a cycle by up to 527 ps:
a fanout limit builds trees, but of small buffers, 8 to 10 deep across the
die. The next run builds gain-based trees first (``repair_design
-buffer_gain``). A reset that reaches 16,000 flip-flops in one cycle is also
an RTL matter: a registered copy of the reset in each unit removes it.

The timing pass took 28 minutes on its own, still single-threaded.
