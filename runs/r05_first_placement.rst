First placed database
=====================

The netlist of run r03 was placed through all stages: global placement
(timing-driven and routability-driven, one net reweighting asked for at an
overflow of 0.40), chain stitching, repair_design and detailed placement.

.. code-block:: text

   stage 7_placed
   cells 133252
   cell_area_um2 19842.1
   utilization_pct 51.2
   setup_wns_clk_core -2240.2
   setup_wns_clk_ilk -1969.9
   setup_wns_clk_cfg -1766.3
   hold_wns -6.8

   -2240.2   clk_core      53  scan_en    u_ring.head_count[54][6]$_SDFFCE_PN0P_/SE

Two faults of the flow, not of the RTL, set these figures.

The placer never reweighted a net. Its routability mode saved a snapshot at
an overflow of 0.63, went back to it, and passed 0.40 without the timing
pass (no ``GPL-0100`` line in the log). At 52% the routability mode ended at
once (weighted congestion 0.85 against a target of 1.01), so it is now off,
and the timing pass runs.

repair_design fixed the 28,000 loads of ``scan_en`` and the domain resets by
slew and capacitance alone, which strung buffers 53 deep from the south pin.
The same reset tree made the core reset's view in clk_ilk miss its 800 ps
bound (-354.5 ps). The flow now sets a maximum fanout of 24 before
repair_design, which builds trees instead.

With ``scan_en`` taken out of the report the RTL's own paths remain:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Depth
     - Start
     - End
   * - -878.5
     - 50
     - ``u_issuer.commit_block[1]``
     - ``u_issuer.head[151]``
   * - -843.8
     - 61
     - ``u_ring.write_entry[4]``
     - ``u_ring.fetch_rsp_addr[63]``
   * - -687.5
     - 52
     - ``u_issuer.head_valid``
     - ``u_prefetch.deliver_pick_channel[1]``
   * - -568.5
     - 51
     - ``u_regs.enable``
     - ``u_prefetch.fetch_pick_channel[1]``
   * - -515.4
     - 16
     - ``u_core_reset_sync.released``
     - ``u_scheduler.g_channel[58].number_q[4]``
   * - -434.4
     - 18
     - ``u_scheduler.op2_pointer[14]``
     - ``u_scheduler.op3_b[0]``
   * - -378.8
     - 24
     - ``u_ilk_out.u_xon_sync.q[0]``
     - ``u_scheduler.lane_block[46]``
   * - -290.0
     - 16
     - ``u_reorder.u_banks.head[1]``
     - ``u_reorder_s0_b2`` ``addr_in[0]``
   * - -123.2
     - 9
     - ``rq_ready``
     - ``u_reorder.u_tags.g_channel[28].next[5]``
   * - -102.7
     - 2
     - ``rst_core_n``
     - ``rq_valid``

``rq_ready`` reaches 849 registers in the tag table within its 400 ps
budget, so it is not registered at its pin. The reset pins reach the ready
and valid outputs through one gate, but ``rst_core_n`` enters at the
south-west corner and ``rq_valid`` leaves from the upper west edge, so the
path has about 270 ps for over 100 um. Chain 7 ended in the far north-east
and missed its ``scan_out`` budget by 65 ps. The chains now run north along
the west half of their strip and back south along the east half.
