LVT repairs and a short timing repair
=====================================

Two experiments on the database of r08 decided this run. A maximum slew of
120 ps for repair_design, meant to give ``scan_en`` and the core reset
stronger trees, ran 30 minutes without a line of progress and was stopped. A
timing repair of the worst path alone (``repair_timing -setup -repair_tns 0
-max_passes 3``) took 85 s and brought clk_core from -499 to -264 ps; 123 of
its 135 changes were swaps from RVT to LVT.

.. code-block:: text

   [INFO RSZ-0051] Resized 135 instances: 12 up, 0 up match, 0 down, 123 VT

The buffers that repair_design had put on ``scan_en`` and the resets were
RVT, which synthesis no longer uses. The flow now keeps every RVT cell out of
the repairs (the clock gates that the RTL names stay as they are), and the
detailed-placement stage runs that short timing repair after repair_design.
Since the repair setting lives in ``flow/settings/common.tcl``, the whole flow
ran again from the floorplan.

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r09
   * - clk_core WNS (ps)
     - -499.0
     - -140.2
   * - clk_core TNS (ps)
     - -856,527
     - -44,760
   * - clk_ilk WNS (ps)
     - -498.8
     - -101.3
   * - clk_cfg WNS (ps)
     - -62.8
     - 16.3
   * - ``scan_en`` worst (ps)
     - -499.0
     - -101.6
   * - cells
     - 76,810
     - 76,746

The worst paths left are the core reset into the clock gates' enables and
into ``u_regs.g_mirror``, 15 to 18 gates deep (-140 to -102 ps),
``rst_core_n`` to ``rq_valid`` (-106.6 ps), ``scan_en`` (-101.6 ps), the
write data of ``u_reorder_s3_b3`` (-70.9 ps) and the prefetch to issuer path
(-67.0 ps, 20 gates).
