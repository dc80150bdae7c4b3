`timescale 1ns/1ps

module tb_reset_state;

  localparam int CHANNELS = 64;

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic reset_core;
  logic reset_cfg;

  always #0.5 clk_core = !clk_core;
  always #5.0 clk_cfg = !clk_cfg;

  rdma_reset_sync u_core_reset (.clk(clk_core), .rst_n(rst_core_n), .scan_mode(1'b0), .reset(reset_core));
  rdma_reset_sync u_cfg_reset (.clk(clk_cfg), .rst_n(rst_cfg_n), .scan_mode(1'b0), .reset(reset_cfg));

  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        cfg_req;
  logic        cfg_we;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;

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

  logic        db_ready;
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
  logic        dreq_valid;
  logic [5:0]  dreq_channel;
  logic [63:0] dreq_addr;
  logic [2:0]  dreq_count;
  logic [CHANNELS-1:0] desc_avail;
  logic        desc_read_ready;
  logic        desc_data_valid;
  logic [5:0]  desc_data_channel;
  logic [63:0] desc_addr;
  logic [14:0] desc_length;
  logic        evt_descriptor;
  logic        evt_doorbell;

  rdma_reg_port u_reg_port (
    .clk(clk_cfg), .reset(reset_cfg), .scan_en(1'b0),
    .reg_req(1'b0), .reg_we(1'b0), .reg_addr(12'd0), .reg_wdata(32'd0),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .cfg_req(cfg_req), .cfg_we(cfg_we), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata),
    .core_ack(core_ack), .core_rdata(core_rdata)
  );

  rdma_regs #(.CHANNELS(CHANNELS)) u_regs (
    .clk(clk_core), .reset(reset_core), .scan_en(1'b0),
    .cfg_req(cfg_req), .cfg_we(cfg_we), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata),
    .core_ack(core_ack), .core_rdata(core_rdata),
    .chan_req_valid(chan_req_valid), .chan_req_ready(chan_req_ready), .chan_req_we(chan_req_we),
    .chan_req_channel(chan_req_channel), .chan_req_word(chan_req_word), .chan_req_wdata(chan_req_wdata),
    .chan_done_valid(chan_done_valid), .chan_done_rdata(chan_done_rdata),
    .enable(enable), .chan_enable(chan_enable), .credit(credit),
    .evt_cpl_status(1'b0), .evt_unexpected(1'b0), .evt_malformed(1'b0), .evt_poisoned(1'b0),
    .evt_descriptor(evt_descriptor), .evt_doorbell(evt_doorbell), .evt_dropped(1'b0), .evt_sent(1'b0)
  );

  rdma_ring #(.CHANNELS(CHANNELS)) u_ring (
    .clk(clk_core), .reset(reset_core), .scan_en(1'b0),
    .db_data(32'd0), .db_valid(1'b0), .db_ready(db_ready),
    .chan_req_valid(chan_req_valid), .chan_req_ready(chan_req_ready), .chan_req_we(chan_req_we),
    .chan_req_channel(chan_req_channel), .chan_req_word(chan_req_word), .chan_req_wdata(chan_req_wdata),
    .chan_done_valid(chan_done_valid), .chan_done_rdata(chan_done_rdata),
    .chan_enable(chan_enable),
    .fetch_req_valid(fetch_req_valid), .fetch_req_ready(fetch_req_ready), .fetch_req_channel(fetch_req_channel),
    .fetch_req_room(fetch_req_room), .fetch_req_error(fetch_req_error), .fetch_req_return(fetch_req_return),
    .fetch_rsp_valid(fetch_rsp_valid), .fetch_rsp_channel(fetch_rsp_channel), .fetch_rsp_count(fetch_rsp_count),
    .fetch_rsp_more(fetch_rsp_more), .fetch_rsp_addr(fetch_rsp_addr),
    .doorbell_event_valid(doorbell_event_valid), .doorbell_event_channel(doorbell_event_channel),
    .start_valid(start_valid), .start_channel(start_channel),
    .pkt_done_valid(1'b0), .pkt_done_channel(6'd0),
    .wb_valid(wb_valid), .wb_channel(wb_channel), .wb_addr(wb_addr), .wb_head(wb_head), .wb_ready(1'b1),
    .wb_sent(1'b0),
    .evt_doorbell(evt_doorbell)
  );

  rdma_prefetch #(.CHANNELS(CHANNELS)) u_prefetch (
    .clk(clk_core), .reset(reset_core), .scan_en(1'b0),
    .enable(enable), .chan_enable(chan_enable),
    .fetch_req_valid(fetch_req_valid), .fetch_req_ready(fetch_req_ready), .fetch_req_channel(fetch_req_channel),
    .fetch_req_room(fetch_req_room), .fetch_req_error(fetch_req_error), .fetch_req_return(fetch_req_return),
    .fetch_rsp_valid(fetch_rsp_valid), .fetch_rsp_channel(fetch_rsp_channel), .fetch_rsp_count(fetch_rsp_count),
    .fetch_rsp_more(fetch_rsp_more), .fetch_rsp_addr(fetch_rsp_addr),
    .doorbell_event_valid(doorbell_event_valid), .doorbell_event_channel(doorbell_event_channel),
    .start_valid(start_valid), .start_channel(start_channel),
    .dreq_valid(dreq_valid), .dreq_channel(dreq_channel), .dreq_addr(dreq_addr), .dreq_count(dreq_count), .dreq_ready(1'b1),
    .dcpl_valid(1'b0), .dcpl_channel(6'd0), .dcpl_data(128'd0), .dcpl_last(1'b0), .dcpl_error(1'b0),
    .desc_avail(desc_avail), .desc_read_valid(1'b0), .desc_read_channel(6'd0), .desc_read_ready(desc_read_ready),
    .desc_data_valid(desc_data_valid), .desc_data_channel(desc_data_channel), .desc_addr(desc_addr), .desc_length(desc_length),
    .desc_pop_valid(1'b0), .desc_pop_channel(6'd0),
    .evt_descriptor(evt_descriptor)
  );

  int errors = 0;

  task automatic expect_known(input string name, input logic [511:0] value);
    if ((^value) === 1'bx) begin
      errors++;
      $display("ERROR %0t: %s unknown after reset", $time, name);
    end
  endtask

  // no unknown control output once out of reset, seen in a four-state simulator
  initial begin
    #40;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (100) @(negedge clk_core);
    expect_known("reg_ack, reg_rdata", {reg_ack, reg_rdata});
    expect_known("cfg_req", cfg_req);
    expect_known("core_ack, core_rdata", {core_ack, core_rdata});
    expect_known("configuration", {enable, chan_enable, credit});
    expect_known("db_ready", db_ready);
    expect_known("chan_req_valid", chan_req_valid);
    expect_known("chan_done_valid", chan_done_valid);
    expect_known("fetch_req_valid", fetch_req_valid);
    expect_known("fetch_rsp_valid", fetch_rsp_valid);
    expect_known("events", {doorbell_event_valid, start_valid, evt_descriptor, evt_doorbell});
    expect_known("wb_valid", wb_valid);
    expect_known("dreq_valid", dreq_valid);
    expect_known("desc_avail, desc_read_ready, desc_data_valid", {desc_avail, desc_read_ready, desc_data_valid});
    if (errors == 0) begin
      $display("PASS tb_reset_state");
    end else begin
      $display("FAIL tb_reset_state (%0d errors)", errors);
    end
    $finish;
  end

endmodule
