Logic depth before placement
============================

The scan-swapped netlist of the first full RTL was timed at the slow corner
with the functional constraints, before any placement (no wire load). The
unbuffered ``scan_en`` net (28,000 loads) and the reset ports were left out of
this one report, since repair_design buffers them later.

.. code-block:: text

   setup_wns_clk_core -689.1
   setup_tns_clk_core -437770.8
   setup_wns_clk_ilk 134.1
   setup_wns_clk_cfg 682.2

.. list-table:: Worst clk_core paths
   :header-rows: 1

   * - Slack (ps)
     - Depth
     - Start
     - End
   * - -689.1
     - 68
     - ``u_issuer.head[48]``
     - ``u_prefetch.deliver_pick_channel[0]``
   * - -599.8
     - 63
     - ``u_ring.write_entry[4]``
     - ``u_ring.fetch_rsp_addr[63]``
   * - -583.6
     - 54
     - ``u_issuer.commit_block[1]``
     - ``u_issuer.head[151]``
   * - -510.3
     - 68
     - ``u_regs.enable``
     - ``u_prefetch.fetch_pick_channel[0]``
   * - -507.1
     - 68
     - ``u_ring.wb_valid``
     - ``u_ring.head_pick_channel[0]``
   * - -480.0
     - 34
     - ``u_scheduler.queue_read[0]``
     - ``u_scheduler.chan_eval[59]``

Paths of 50 to 68 gates cannot meet 1 ns at the slow corner on any placement;
the RTL conventions allow 12 to 15. The picks over 64 channels in the
prefetch and ring units, the issuer's head and skid update and the
scheduler's evaluation need their own pipeline stages. These paths went to
the RTL authors.

The same netlist had about 70% of its logic cells in RVT, which ABC chose
where the area was equal. Synthesis now maps logic and flip-flops to LVT only
(``synth_map_flavours``), and the clock gates stay the RVT cell that the
wrapper names. The RTL had moved on by the second run, so the two are not a
clean comparison, but the negative slack summed over all endpoints fell six
times while the worst paths stayed where they were.

.. list-table::
   :header-rows: 1

   * - Mapping
     - Cells
     - clk_core WNS (ps)
     - clk_core TNS (ps)
   * - LVT and RVT
     - 138,266
     - -689.1
     - -437,771
   * - LVT
     - 129,973
     - -620.6
     - -71,086
