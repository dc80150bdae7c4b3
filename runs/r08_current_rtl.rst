Placement of the current RTL
============================

The RTL with the shrunk issuer, scheduler and completion side was
synthesized and placed through all stages by ``make place``, with the
fixes of r05 to r07.

.. code-block:: text

   74522 1.03E+04 cells
   16612 4.84E+03   DFFHQNx1_ASAP7_75t_L
   core_um 283.608 x 189.540

   stage 7_placed
   cells 76810
   cell_area_um2 11809.4
   utilization_pct 50.6
   setup_wns_clk_core -499.0
   setup_wns_clk_ilk -498.8
   setup_wns_clk_cfg -62.8
   hold_wns -6.8

The size came down from 130,000 cells to 74,522 (80,155 with the hierarchy
kept: scheduler 13,814, reorder banks 10,758, prefetch 9,670, issuer 8,923,
ring 8,859), and the core from 324.9 x 217.1 um to 283.6 x 189.5 um. The
reorder field, FIFO column and north-west cluster kept their sizes.

.. list-table:: Worst path between each pair of units
   :header-rows: 1

   * - Slack (ps)
     - Depth
     - Endpoints
     - Start
     - End
   * - -499.0
     - 9
     - 1,184
     - ``scan_en``
     - ``SE`` of every scan flip-flop
   * - -484.0
     - 18
     - 492
     - ``u_core_reset_sync.released``
     - ``u_regs.g_mirror[36].credit_value[4]``
   * - -231.1
     - 14
     - 606
     - ``u_issuer.free_two``
     - ``u_issuer.g_channel[53].block_n[4]``
   * - -206.6
     - 3
     - 1
     - ``rst_core_n``
     - ``rq_valid``
   * - -123.0
     - 14
     - 60
     - ``u_reorder.u_banks.write_select[2]``
     - ``u_reorder_s3_b3`` ``wd_in[30]``
   * - -114.8
     - 22
     - 127
     - ``u_prefetch.dreq_read_pointer``
     - ``u_ring.wb_addr[24]``
   * - -110.7
     - 15
     - 63
     - ``u_scheduler.s1_channel[4]``
     - ``u_scheduler.b[8]``
   * - -84.0
     - 15
     - 14
     - ``u_segmenter.beat[0]``
     - ``u_reorder_s3_b2`` ``ce_in``
   * - -56.4
     - 16
     - 179
     - ``u_ring.done_channel[0]``
     - ``u_ring.g_head[0].count[9]``

The logic of the units now lies within 231 ps. The two worst figures are
trees, not logic: ``scan_en`` reaches the scan flip-flops through six levels
of BUFx2 at 150 to 300 ps of slew each (1,239 ps against its 800 ps bound),
and the core reset, after the gates that the RTL puts behind
``u_core_reset_sync.released``, reaches 16,000 flip-flops in one cycle the same
way. The reset-to-``rq_valid`` path has a NOR2x1 driving 30 fF at 375 ps of
slew. repair_design had only the library's slew limit and the fanout limit of
24 to work to.

Checks on this database: ``check_floorplan`` and ``check_shape`` passed,
``signoff run --early`` gave SIGNOFF PARTIAL with lock, placement (taps),
exceptions, constrained and sdc passed, and a trial of the crossings check
on it passed all 11 items.
