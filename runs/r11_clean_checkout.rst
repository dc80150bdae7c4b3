Clean checkout through make ci
==============================

The landing checks ran from a fresh clone of d25642a with an empty build
folder, so synthesis took the current RTL (the shrunk completion side and the
aligner fix of f8c7c80) for the first time in a placed run. The whole of
``make ci`` took 31 minutes beside other work on the machine: the sign-off
bench 10, synthesis 8, floorplan to detailed placement 11, the checks and the
early run 2.

.. code-block:: text

   74939 1.03E+04 cells
   16705 4.87E+03   DFFHQNx1_ASAP7_75t_L
   stage 7_placed
   cells 78102
   utilization_pct 50.8
   setup_wns_clk_core -84.9
   setup_wns_clk_ilk -14.5
   setup_wns_clk_cfg 81.7
   hold_wns 13.1
   check_floorplan: utilization 50.8%, 16705 scan flip-flops on ten chains
   check_floorplan: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r11
   * - clk_core WNS (ps)
     - -132.5
     - -84.9
   * - clk_ilk WNS (ps)
     - -37.4
     - -14.5
   * - clk_cfg WNS (ps)
     - -12.6
     - 81.7
   * - worst path inside the units (ps)
     - -52.4
     - -47.0
   * - cells placed
     - 77,586
     - 78,102

clk_core misses its goal of -50 ps only on the two outputs that
``rst_core_n`` forces low (``rq_valid`` -84.9 ps, ``rc_ready`` -53.0 ps), the
cause given in r10. The units' worst paths are the reorder write data to
``u_reorder_s3_b3`` (-47 ps) and ``scan_en`` to the scheduler's clock-gate test
pins (-46 ps). The bench's misaligned run failed as listed in ``tb/pending``;
the early checks gave SIGNOFF PARTIAL with lock, placement, constrained,
exceptions and sdc passed.
