module rawson_dma #(
  parameter int CHANNELS = 48
) (
  input  logic                clk_core,
  input  logic                rst_core_n,
  input  logic                clk_ilk,
  input  logic                rst_ilk_n,
  input  logic                clk_cfg,
  input  logic                rst_cfg_n,

  output logic [255:0]        rq_data,
  output logic                rq_last,
  output logic                rq_valid,
  input  logic                rq_ready,

  input  logic [255:0]        rc_data,
  input  logic                rc_last,
  input  logic                rc_valid,
  output logic                rc_ready,

  output logic [255:0]        ilk_data,
  output logic [5:0]          ilk_channel,
  output logic                ilk_sop,
  output logic                ilk_eop,
  output logic                ilk_err,
  output logic [8:0]          ilk_bytes,
  output logic                ilk_valid,
  input  logic                ilk_ready,
  input  logic [CHANNELS-1:0] ilk_xon,

  input  logic [31:0]         db_data,
  input  logic                db_valid,
  output logic                db_ready,

  input  logic                reg_req,
  input  logic                reg_we,
  input  logic [11:0]         reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic                reg_ack,
  output logic [31:0]         reg_rdata,

  input  logic                scan_en,
  input  logic                scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]          scan_out
);

  // domain resets
  logic reset_core;
  logic reset_ilk;
  logic reset_cfg;

  rdma_reset_sync u_core_reset_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_mode(scan_mode),
    .reset(reset_core)
  );

  rdma_reset_sync u_ilk_reset_sync (
    .clk(clk_ilk),
    .rst_n(rst_ilk_n),
    .scan_mode(scan_mode),
    .reset(reset_ilk)
  );

  rdma_reset_sync u_cfg_reset_sync (
    .clk(clk_cfg),
    .rst_n(rst_cfg_n),
    .scan_mode(scan_mode),
    .reset(reset_cfg)
  );

  // chains are stitched in the layout
  assign scan_out = '0;

  // Each core unit takes its reset from a flip-flop of its own, so no net fans out from the
  // synchronizer to every flip-flop. The copies are kept apart in synthesis, which would
  // otherwise merge them back into one.
  logic reset_reorder;
  logic reset_issuer;
  logic reset_scheduler;
  logic reset_segmenter;
  logic reset_fifo;
  logic reset_ring;
  logic reset_prefetch;
  logic reset_regs;

  (* keep *) always_ff @(posedge clk_core) reset_reorder <= reset_core;
  (* keep *) always_ff @(posedge clk_core) reset_issuer <= reset_core;
  (* keep *) always_ff @(posedge clk_core) reset_scheduler <= reset_core;
  (* keep *) always_ff @(posedge clk_core) reset_segmenter <= reset_core;
  (* keep *) always_ff @(posedge clk_core) reset_fifo <= reset_core;
  (* keep *) always_ff @(posedge clk_core) reset_ring <= reset_core;
  (* keep *) always_ff @(posedge clk_core) reset_prefetch <= reset_core;
  (* keep *) always_ff @(posedge clk_core) reset_regs <= reset_core;

  // handshake outputs
  // Each is its unit's flip-flop, forced low by a reset synchronizer of the port's own, placed
  // by the pins. Its reset asserts with the pin, and the unit's valid or ready flip-flop is
  // cleared by the unit's reset before the port's synchronizer can release, so the gate
  // needs no term from the unit.
  logic reset_rq;
  logic reset_rc;
  logic reset_db;
  logic reset_ilk_port;
  logic reset_reg_port;

  rdma_reset_sync u_rq_reset_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_mode(scan_mode),
    .reset(reset_rq)
  );

  rdma_reset_sync u_rc_reset_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_mode(scan_mode),
    .reset(reset_rc)
  );

  rdma_reset_sync u_db_reset_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_mode(scan_mode),
    .reset(reset_db)
  );

  rdma_reset_sync u_ilk_port_reset_sync (
    .clk(clk_ilk),
    .rst_n(rst_ilk_n),
    .scan_mode(scan_mode),
    .reset(reset_ilk_port)
  );

  rdma_reset_sync u_reg_port_reset_sync (
    .clk(clk_cfg),
    .rst_n(rst_cfg_n),
    .scan_mode(scan_mode),
    .reset(reset_reg_port)
  );

  logic rq_valid_unit;
  logic rc_ready_unit;
  logic db_ready_unit;
  logic ilk_valid_unit;
  logic reg_ack_unit;

  assign rq_valid = rq_valid_unit && !reset_rq;
  assign rq_last = rq_valid;
  assign rc_ready = rc_ready_unit && !reset_rc;
  assign db_ready = db_ready_unit && !reset_db;
  assign ilk_valid = ilk_valid_unit && !reset_ilk_port;
  assign reg_ack = reg_ack_unit && !reset_reg_port;

  // issuer to completion side
  logic       alloc_valid;
  logic [5:0] alloc_slot;
  logic [9:0] alloc_start;
  logic [9:0] alloc_end;
  logic       dalloc_valid;
  logic [5:0] dalloc_channel;
  logic [6:0] dalloc_start;
  logic [6:0] dalloc_bytes;

  // completion side to scheduler and prefetch
  logic         fill_valid;
  logic [5:0]   fill_slot;
  logic [9:0]   fill_end;
  logic         fill_bad;
  logic         fill_done;
  logic         dcpl_valid;
  logic [5:0]   dcpl_channel;
  logic [127:0] dcpl_data;
  logic         dcpl_last;
  logic         dcpl_error;

  // segmenter and reorder buffer
  logic         rd_valid;
  logic [9:0]   rd_line0;
  logic         rd_two;
  logic [9:0]   rd_line1;
  logic [255:0] rd_data0;
  logic [255:0] rd_data1;
  logic [3:0]   rd_block;
  logic         free_valid;
  logic [5:0]   free_slot;

  // issuer and scheduler
  logic                slot_issue_valid;
  logic [5:0]          slot_issue_channel;
  logic [5:0]          slot_issue_slot;
  logic [8:0]          slot_issue_offset;
  logic [9:0]          slot_issue_end;
  logic                slot_issue_eop;
  logic                slot_issue_reserve;
  logic                slot_free_valid;
  logic [5:0]          slot_free_slot;
  logic [5:0]          slot_free_channel;
  logic [CHANNELS-1:0] need;
  logic                reserve_drop_valid;
  logic [5:0]          reserve_drop_channel;
  logic                slots_short;
  logic [CHANNELS-1:0] issuer_reading;

  // scheduler and segmenter
  logic       burst_valid;
  logic [5:0] burst_channel;
  logic [5:0] burst_slot_a;
  logic [5:0] burst_slot_b;
  logic [8:0] burst_offset;
  logic [8:0] burst_bytes;
  logic [3:0] burst_beats;
  logic       burst_sop;
  logic       burst_eop;
  logic       burst_bad;
  logic       burst_free_a;
  logic       burst_free_b;
  logic       burst_pop;
  logic       seg_free_valid;
  logic [5:0] seg_free_slot;
  logic [5:0] seg_free_channel;
  logic       seg_free_ready;
  logic       seg_active;
  logic [5:0] seg_active_channel;

  // segmenter and output FIFO
  logic         ofifo_valid;
  logic [255:0] ofifo_data;
  logic [5:0]   ofifo_channel;
  logic         ofifo_sop;
  logic         ofifo_eop;
  logic         ofifo_err;
  logic [8:0]   ofifo_bytes;
  logic [6:0]   ofifo_space;
  logic         ofifo_flush;
  logic         ofifo_clear;
  logic         pkt_done_valid;
  logic [5:0]   pkt_done_channel;
  logic         pkt_done_dropped;

  // output FIFO read side, clk_ilk
  logic         fifo_pop;
  logic         beat_valid;
  logic [255:0] beat_data;
  logic [5:0]   beat_channel;
  logic         beat_sop;
  logic         beat_eop;
  logic         beat_err;
  logic [8:0]   beat_bytes;
  logic         core_reset_seen;
  logic [CHANNELS-1:0] xon_core;

  // descriptors
  logic [CHANNELS-1:0] desc_avail;
  logic                desc_read_valid;
  logic [5:0]          desc_read_channel;
  logic                desc_read_ready;
  logic                desc_data_valid;
  logic [5:0]          desc_data_channel;
  logic [63:0]         desc_addr;
  logic [14:0]         desc_length;
  logic                desc_pop_valid;
  logic [5:0]          desc_pop_channel;
  logic                dreq_valid;
  logic [5:0]          dreq_channel;
  logic [63:0]         dreq_addr;
  logic [2:0]          dreq_count;
  logic                dreq_ready;

  // ring context
  logic        fetch_req_valid;
  logic        fetch_req_ready;
  logic [5:0]  fetch_req_channel;
  logic [2:0]  fetch_req_room;
  logic        fetch_req_error;
  logic        fetch_req_return;
  logic        fetch_rsp_valid;
  logic [5:0]  fetch_rsp_channel;
  logic [2:0]  fetch_rsp_count;
  logic        fetch_rsp_more;
  logic [63:0] fetch_rsp_addr;
  logic        doorbell_event_valid;
  logic [5:0]  doorbell_event_channel;
  logic        start_valid;
  logic [5:0]  start_channel;
  logic        wb_valid;
  logic [5:0]  wb_channel;
  logic [63:0] wb_addr;
  logic [15:0] wb_head;
  logic        wb_ready;
  logic        wb_sent;

  // registers
  logic                  cfg_req;
  logic                  cfg_we;
  logic [11:0]           cfg_addr;
  logic [31:0]           cfg_wdata;
  logic                  core_ack;
  logic [31:0]           core_rdata;
  logic                  chan_req_valid;
  logic                  chan_req_ready;
  logic                  chan_req_we;
  logic [5:0]            chan_req_channel;
  logic [2:0]            chan_req_word;
  logic [31:0]           chan_req_wdata;
  logic                  chan_done_valid;
  logic [31:0]           chan_done_rdata;
  logic                  enable;
  logic [CHANNELS-1:0]   chan_enable;
  logic [7*CHANNELS-1:0] credit;

  // events
  logic evt_cpl_status;
  logic evt_unexpected;
  logic evt_malformed;
  logic evt_poisoned;
  logic evt_descriptor;
  logic evt_doorbell;

  rdma_reorder #(
    .CHANNELS(CHANNELS)
  ) u_reorder (
    .clk(clk_core),
    .reset(reset_reorder),
    .scan_en(scan_en),
    .rc_data(rc_data),
    .rc_last(rc_last),
    .rc_valid(rc_valid),
    .rc_ready(rc_ready_unit),
    .alloc_valid(alloc_valid),
    .alloc_slot(alloc_slot),
    .alloc_start(alloc_start),
    .alloc_end(alloc_end),
    .dalloc_valid(dalloc_valid),
    .dalloc_channel(dalloc_channel),
    .dalloc_start(dalloc_start),
    .dalloc_bytes(dalloc_bytes),
    .fill_valid(fill_valid),
    .fill_slot(fill_slot),
    .fill_end(fill_end),
    .fill_bad(fill_bad),
    .fill_done(fill_done),
    .dcpl_valid(dcpl_valid),
    .dcpl_channel(dcpl_channel),
    .dcpl_data(dcpl_data),
    .dcpl_last(dcpl_last),
    .dcpl_error(dcpl_error),
    .rd_valid(rd_valid),
    .rd_line0(rd_line0),
    .rd_two(rd_two),
    .rd_line1(rd_line1),
    .rd_data0(rd_data0),
    .rd_data1(rd_data1),
    .rd_block(rd_block),
    .free_valid(free_valid),
    .free_slot(free_slot),
    .evt_cpl_status(evt_cpl_status),
    .evt_unexpected(evt_unexpected),
    .evt_malformed(evt_malformed),
    .evt_poisoned(evt_poisoned)
  );

  rdma_issuer #(
    .CHANNELS(CHANNELS)
  ) u_issuer (
    .clk(clk_core),
    .reset(reset_issuer),
    .scan_en(scan_en),
    .rq_data(rq_data),
    .rq_valid(rq_valid_unit),
    .rq_ready(rq_ready),
    .desc_avail(desc_avail),
    .desc_read_valid(desc_read_valid),
    .desc_read_channel(desc_read_channel),
    .desc_read_ready(desc_read_ready),
    .desc_data_valid(desc_data_valid),
    .desc_data_channel(desc_data_channel),
    .desc_addr(desc_addr),
    .desc_length(desc_length),
    .desc_pop_valid(desc_pop_valid),
    .desc_pop_channel(desc_pop_channel),
    .dreq_valid(dreq_valid),
    .dreq_channel(dreq_channel),
    .dreq_addr(dreq_addr),
    .dreq_count(dreq_count),
    .dreq_ready(dreq_ready),
    .wb_valid(wb_valid),
    .wb_channel(wb_channel),
    .wb_addr(wb_addr),
    .wb_head(wb_head),
    .wb_ready(wb_ready),
    .wb_sent(wb_sent),
    .alloc_valid(alloc_valid),
    .alloc_slot(alloc_slot),
    .alloc_start(alloc_start),
    .alloc_end(alloc_end),
    .dalloc_valid(dalloc_valid),
    .dalloc_channel(dalloc_channel),
    .dalloc_start(dalloc_start),
    .dalloc_bytes(dalloc_bytes),
    .slot_issue_valid(slot_issue_valid),
    .slot_issue_channel(slot_issue_channel),
    .slot_issue_slot(slot_issue_slot),
    .slot_issue_offset(slot_issue_offset),
    .slot_issue_end(slot_issue_end),
    .slot_issue_eop(slot_issue_eop),
    .slot_issue_reserve(slot_issue_reserve),
    .slot_free_valid(slot_free_valid),
    .slot_free_slot(slot_free_slot),
    .slot_free_channel(slot_free_channel),
    .need(need),
    .xon_core(xon_core),
    .slots_short(slots_short),
    .reading(issuer_reading),
    .reserve_drop_valid(reserve_drop_valid),
    .reserve_drop_channel(reserve_drop_channel),
    .start_valid(start_valid),
    .start_channel(start_channel),
    .credit(credit),
    .enable(enable),
    .chan_enable(chan_enable)
  );

  rdma_scheduler #(
    .CHANNELS(CHANNELS)
  ) u_scheduler (
    .clk(clk_core),
    .reset(reset_scheduler),
    .scan_en(scan_en),
    .slot_issue_valid(slot_issue_valid),
    .slot_issue_channel(slot_issue_channel),
    .slot_issue_slot(slot_issue_slot),
    .slot_issue_offset(slot_issue_offset),
    .slot_issue_end(slot_issue_end),
    .slot_issue_eop(slot_issue_eop),
    .slot_issue_reserve(slot_issue_reserve),
    .fill_valid(fill_valid),
    .fill_slot(fill_slot),
    .fill_end(fill_end),
    .fill_bad(fill_bad),
    .fill_done(fill_done),
    .xon_core(xon_core),
    .slots_short(slots_short),
    .issuer_reading(issuer_reading),
    .need(need),
    .reserve_drop_valid(reserve_drop_valid),
    .reserve_drop_channel(reserve_drop_channel),
    .slot_free_valid(slot_free_valid),
    .slot_free_slot(slot_free_slot),
    .slot_free_channel(slot_free_channel),
    .free_valid(free_valid),
    .free_slot(free_slot),
    .burst_valid(burst_valid),
    .burst_channel(burst_channel),
    .burst_slot_a(burst_slot_a),
    .burst_slot_b(burst_slot_b),
    .burst_offset(burst_offset),
    .burst_bytes(burst_bytes),
    .burst_beats(burst_beats),
    .burst_sop(burst_sop),
    .burst_eop(burst_eop),
    .burst_bad(burst_bad),
    .burst_free_a(burst_free_a),
    .burst_free_b(burst_free_b),
    .burst_pop(burst_pop),
    .seg_free_valid(seg_free_valid),
    .seg_free_slot(seg_free_slot),
    .seg_free_channel(seg_free_channel),
    .seg_free_ready(seg_free_ready),
    .seg_active(seg_active),
    .seg_active_channel(seg_active_channel)
  );

  rdma_segmenter #(
    .CHANNELS(CHANNELS)
  ) u_segmenter (
    .clk(clk_core),
    .reset(reset_segmenter),
    .scan_en(scan_en),
    .burst_valid(burst_valid),
    .burst_channel(burst_channel),
    .burst_slot_a(burst_slot_a),
    .burst_slot_b(burst_slot_b),
    .burst_offset(burst_offset),
    .burst_bytes(burst_bytes),
    .burst_beats(burst_beats),
    .burst_sop(burst_sop),
    .burst_eop(burst_eop),
    .burst_bad(burst_bad),
    .burst_free_a(burst_free_a),
    .burst_free_b(burst_free_b),
    .burst_pop(burst_pop),
    .rd_valid(rd_valid),
    .rd_line0(rd_line0),
    .rd_two(rd_two),
    .rd_line1(rd_line1),
    .rd_data0(rd_data0),
    .rd_data1(rd_data1),
    .rd_block(rd_block),
    .ofifo_valid(ofifo_valid),
    .ofifo_data(ofifo_data),
    .ofifo_channel(ofifo_channel),
    .ofifo_sop(ofifo_sop),
    .ofifo_eop(ofifo_eop),
    .ofifo_err(ofifo_err),
    .ofifo_bytes(ofifo_bytes),
    .ofifo_space(ofifo_space),
    .ofifo_flush(ofifo_flush),
    .ofifo_clear(ofifo_clear),
    .pkt_done_valid(pkt_done_valid),
    .pkt_done_channel(pkt_done_channel),
    .pkt_done_dropped(pkt_done_dropped),
    .seg_free_valid(seg_free_valid),
    .seg_free_slot(seg_free_slot),
    .seg_free_channel(seg_free_channel),
    .seg_free_ready(seg_free_ready),
    .seg_active(seg_active),
    .seg_active_channel(seg_active_channel)
  );

  rdma_out_fifo u_out_fifo (
    .clk_core(clk_core),
    .reset_core(reset_fifo),
    .clk_ilk(clk_ilk),
    .reset_ilk(reset_ilk),
    .scan_en(scan_en),
    .ofifo_valid(ofifo_valid),
    .ofifo_data(ofifo_data),
    .ofifo_channel(ofifo_channel),
    .ofifo_sop(ofifo_sop),
    .ofifo_eop(ofifo_eop),
    .ofifo_err(ofifo_err),
    .ofifo_bytes(ofifo_bytes),
    .ofifo_space(ofifo_space),
    .ofifo_flush(ofifo_flush),
    .ofifo_clear(ofifo_clear),
    .pop(fifo_pop),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_channel(beat_channel),
    .beat_sop(beat_sop),
    .beat_eop(beat_eop),
    .beat_err(beat_err),
    .beat_bytes(beat_bytes),
    .core_reset_seen(core_reset_seen)
  );

  rdma_ilk_out #(
    .CHANNELS(CHANNELS)
  ) u_ilk_out (
    .clk(clk_ilk),
    .reset(reset_ilk),
    .scan_en(scan_en),
    .clk_core(clk_core),
    .pop(fifo_pop),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_channel(beat_channel),
    .beat_sop(beat_sop),
    .beat_eop(beat_eop),
    .beat_err(beat_err),
    .beat_bytes(beat_bytes),
    .core_reset_seen(core_reset_seen),
    .ilk_data(ilk_data),
    .ilk_channel(ilk_channel),
    .ilk_sop(ilk_sop),
    .ilk_eop(ilk_eop),
    .ilk_err(ilk_err),
    .ilk_bytes(ilk_bytes),
    .ilk_valid(ilk_valid_unit),
    .ilk_ready(ilk_ready),
    .ilk_xon(ilk_xon),
    .xon_core(xon_core)
  );

  rdma_ring #(
    .CHANNELS(CHANNELS)
  ) u_ring (
    .clk(clk_core),
    .reset(reset_ring),
    .scan_en(scan_en),
    .db_data(db_data),
    .db_valid(db_valid),
    .db_ready(db_ready_unit),
    .chan_req_valid(chan_req_valid),
    .chan_req_ready(chan_req_ready),
    .chan_req_we(chan_req_we),
    .chan_req_channel(chan_req_channel),
    .chan_req_word(chan_req_word),
    .chan_req_wdata(chan_req_wdata),
    .chan_done_valid(chan_done_valid),
    .chan_done_rdata(chan_done_rdata),
    .chan_enable(chan_enable),
    .fetch_req_valid(fetch_req_valid),
    .fetch_req_ready(fetch_req_ready),
    .fetch_req_channel(fetch_req_channel),
    .fetch_req_room(fetch_req_room),
    .fetch_req_error(fetch_req_error),
    .fetch_req_return(fetch_req_return),
    .fetch_rsp_valid(fetch_rsp_valid),
    .fetch_rsp_channel(fetch_rsp_channel),
    .fetch_rsp_count(fetch_rsp_count),
    .fetch_rsp_more(fetch_rsp_more),
    .fetch_rsp_addr(fetch_rsp_addr),
    .doorbell_event_valid(doorbell_event_valid),
    .doorbell_event_channel(doorbell_event_channel),
    .start_valid(start_valid),
    .start_channel(start_channel),
    .pkt_done_valid(pkt_done_valid),
    .pkt_done_channel(pkt_done_channel),
    .wb_valid(wb_valid),
    .wb_channel(wb_channel),
    .wb_addr(wb_addr),
    .wb_head(wb_head),
    .wb_ready(wb_ready),
    .wb_sent(wb_sent),
    .evt_doorbell(evt_doorbell)
  );

  rdma_prefetch #(
    .CHANNELS(CHANNELS)
  ) u_prefetch (
    .clk(clk_core),
    .reset(reset_prefetch),
    .scan_en(scan_en),
    .enable(enable),
    .chan_enable(chan_enable),
    .fetch_req_valid(fetch_req_valid),
    .fetch_req_ready(fetch_req_ready),
    .fetch_req_channel(fetch_req_channel),
    .fetch_req_room(fetch_req_room),
    .fetch_req_error(fetch_req_error),
    .fetch_req_return(fetch_req_return),
    .fetch_rsp_valid(fetch_rsp_valid),
    .fetch_rsp_channel(fetch_rsp_channel),
    .fetch_rsp_count(fetch_rsp_count),
    .fetch_rsp_more(fetch_rsp_more),
    .fetch_rsp_addr(fetch_rsp_addr),
    .doorbell_event_valid(doorbell_event_valid),
    .doorbell_event_channel(doorbell_event_channel),
    .start_valid(start_valid),
    .start_channel(start_channel),
    .dreq_valid(dreq_valid),
    .dreq_channel(dreq_channel),
    .dreq_addr(dreq_addr),
    .dreq_count(dreq_count),
    .dreq_ready(dreq_ready),
    .dcpl_valid(dcpl_valid),
    .dcpl_channel(dcpl_channel),
    .dcpl_data(dcpl_data),
    .dcpl_last(dcpl_last),
    .dcpl_error(dcpl_error),
    .desc_avail(desc_avail),
    .desc_read_valid(desc_read_valid),
    .desc_read_channel(desc_read_channel),
    .desc_read_ready(desc_read_ready),
    .desc_data_valid(desc_data_valid),
    .desc_data_channel(desc_data_channel),
    .desc_addr(desc_addr),
    .desc_length(desc_length),
    .desc_pop_valid(desc_pop_valid),
    .desc_pop_channel(desc_pop_channel),
    .evt_descriptor(evt_descriptor)
  );

  rdma_regs #(
    .CHANNELS(CHANNELS)
  ) u_regs (
    .clk(clk_core),
    .reset(reset_regs),
    .scan_en(scan_en),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .core_ack(core_ack),
    .core_rdata(core_rdata),
    .chan_req_valid(chan_req_valid),
    .chan_req_ready(chan_req_ready),
    .chan_req_we(chan_req_we),
    .chan_req_channel(chan_req_channel),
    .chan_req_word(chan_req_word),
    .chan_req_wdata(chan_req_wdata),
    .chan_done_valid(chan_done_valid),
    .chan_done_rdata(chan_done_rdata),
    .enable(enable),
    .chan_enable(chan_enable),
    .credit(credit),
    .evt_cpl_status(evt_cpl_status),
    .evt_unexpected(evt_unexpected),
    .evt_malformed(evt_malformed),
    .evt_poisoned(evt_poisoned),
    .evt_descriptor(evt_descriptor),
    .evt_doorbell(evt_doorbell),
    .evt_dropped(pkt_done_valid && pkt_done_dropped),
    .evt_sent(pkt_done_valid && !pkt_done_dropped)
  );

  rdma_reg_port u_reg_port (
    .clk(clk_cfg),
    .reset(reset_cfg),
    .scan_en(scan_en),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack_unit),
    .reg_rdata(reg_rdata),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .core_ack(core_ack),
    .core_rdata(core_rdata)
  );

endmodule
