module rdma_regs #(
  parameter int CHANNELS = 64
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  input  logic                    cfg_req,
  input  logic                    cfg_we,
  input  logic [11:0]             cfg_addr,
  input  logic [31:0]             cfg_wdata,
  output logic                    core_ack,
  output logic [31:0]             core_rdata,

  output logic                    chan_req_valid,
  input  logic                    chan_req_ready,
  output logic                    chan_req_we,
  output logic [5:0]              chan_req_channel,
  output logic [2:0]              chan_req_word,
  output logic [31:0]             chan_req_wdata,
  input  logic                    chan_done_valid,
  input  logic [31:0]             chan_done_rdata,

  output logic                    enable,
  output logic [CHANNELS-1:0]     chan_enable,
  output logic [7*CHANNELS-1:0]   credit,

  input  logic                    evt_cpl_status,
  input  logic                    evt_unexpected,
  input  logic                    evt_malformed,
  input  logic                    evt_poisoned,
  input  logic                    evt_descriptor,
  input  logic                    evt_doorbell,
  input  logic                    evt_dropped,
  input  logic                    evt_sent
);

  localparam logic [31:0] ID_VALUE = 32'h5244_4D41;
  localparam logic [31:0] PARAMS_VALUE = {16'd0, 8'd64, 1'b0, 7'(CHANNELS)};

  logic        req_sync;
  logic        start;
  logic        access_valid;
  logic        access_issued;
  logic        access_we;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] access_addr;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] access_wdata;
  logic        access_clk;

  logic        is_channel;
  logic [5:0]  access_channel;
  logic [2:0]  access_word;
  logic        finish_global;
  logic        finish_channel;
  logic        finish;
  logic [31:0] global_rdata;
  logic [31:0] finish_rdata;
  logic        rdata_clk;
  logic        mirror_write;
  logic [6:0]  mirror_credit;
  logic        mirror_enable;

  logic [6:0]  status;
  logic [6:0]  status_set;
  logic [6:0]  status_clear;
  logic [31:0] cpl_errors;
  logic [31:0] dropped_packets;
  logic [31:0] sent_packets;
  logic        cpl_error_event;
  logic        write_control;
  logic        write_status;

  // handshake with the register port
  rdma_sync u_req_sync (
    .clk(clk),
    .d(cfg_req),
    .q(req_sync)
  );

  assign start = req_sync && !access_valid && !core_ack;

  rdma_clock_gate u_access_gate (
    .clk(clk),
    .enable(start | reset),
    .test_enable(scan_en),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_we <= cfg_we;
    access_addr <= cfg_addr;
    access_wdata <= cfg_wdata;
  end

  // decode
  assign is_channel = access_addr[11];
  assign access_channel = access_addr[10:5];
  assign access_word = access_addr[4:2];

  // every channel number reaches the ring context, which has an entry for each
  assign finish_global = access_valid && !is_channel;
  assign finish_channel = access_valid && chan_done_valid;
  assign finish = finish_global || finish_channel;

  assign chan_req_valid = access_valid && is_channel && !access_issued;
  assign chan_req_we = access_we;
  assign chan_req_channel = access_channel;
  assign chan_req_word = access_word;
  assign chan_req_wdata = access_wdata;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_valid <= 1'b0;
      access_issued <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      if (start) begin
        access_valid <= 1'b1;
      end else if (finish) begin
        access_valid <= 1'b0;
      end

      if (chan_req_valid && chan_req_ready) begin
        access_issued <= 1'b1;
      end else if (finish) begin
        access_issued <= 1'b0;
      end

      if (finish) begin
        core_ack <= 1'b1;
      end else if (!req_sync) begin
        core_ack <= 1'b0;
      end
    end
  end

  // global read data
  always_comb begin
    global_rdata = '0;
    if (!is_channel) begin
      case (access_addr[10:2])
        9'd0: global_rdata = ID_VALUE;
        9'd1: global_rdata = PARAMS_VALUE;
        9'd2: global_rdata = {31'd0, enable};
        9'd3: global_rdata = {25'd0, status};
        9'd4: global_rdata = cpl_errors;
        9'd5: global_rdata = dropped_packets;
        9'd6: global_rdata = sent_packets;
        default: global_rdata = '0;
      endcase
    end
  end

  assign finish_rdata = finish_channel ? chan_done_rdata : global_rdata;

  rdma_clock_gate u_rdata_gate (
    .clk(clk),
    .enable(finish | reset),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (reset) begin
      core_rdata <= '0;
    end else begin
      core_rdata <= finish_rdata;
    end
  end

  // global registers
  assign write_control = finish_global && access_we && !is_channel && access_addr[10:2] == 9'd2;
  assign write_status = finish_global && access_we && !is_channel && access_addr[10:2] == 9'd3;

  assign status_set = {evt_dropped, evt_doorbell, evt_descriptor, evt_poisoned, evt_malformed, evt_unexpected, evt_cpl_status};
  assign status_clear = write_status ? access_wdata[6:0] : 7'd0;
  assign cpl_error_event = evt_cpl_status || evt_unexpected || evt_malformed || evt_poisoned;

  // the packet events come from the output FIFO at the far edge, so the counters take them a
  // cycle later
  logic sent_event;
  logic dropped_event;

  always_ff @(posedge clk) begin
    if (reset) begin
      sent_event <= 1'b0;
      dropped_event <= 1'b0;
    end else begin
      sent_event <= evt_sent;
      dropped_event <= evt_dropped;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= 1'b0;
      status <= '0;
      cpl_errors <= '0;
      dropped_packets <= '0;
      sent_packets <= '0;
    end else begin
      if (write_control) begin
        enable <= access_wdata[0];
      end

      // an event in the cycle of a clearing write wins
      status <= (status & ~status_clear) | status_set;

      if (cpl_error_event && !(&cpl_errors)) begin
        cpl_errors <= cpl_errors + 32'd1;
      end

      if (dropped_event && !(&dropped_packets)) begin
        dropped_packets <= dropped_packets + 32'd1;
      end

      if (sent_event) begin
        sent_packets <= sent_packets + 32'd1;
      end
    end
  end

  // channel configuration mirror, updated once the ring has taken the write.
  // credit 0 is taken as 1 and above 64 as 64. the value is shared by every channel and
  // cleared by the reset, so the channel registers need no reset of their own
  assign mirror_write = finish_channel && access_we && access_word == 3'd4;

  always_comb begin
    if (access_wdata[22:16] == 7'd0) begin
      mirror_credit = 7'd1;
    end else if (access_wdata[22:16] > 7'd64) begin
      mirror_credit = 7'd64;
    end else begin
      mirror_credit = access_wdata[22:16];
    end
    mirror_enable = access_wdata[31];
    if (reset) begin
      mirror_credit = '0;
      mirror_enable = 1'b0;
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_mirror
    logic       mirror_clk;
    logic       enable_bit;
    logic [6:0] credit_value;

    rdma_clock_gate u_gate (
      .clk(clk),
      .enable((mirror_write && access_channel == 6'(c)) | reset),
      .test_enable(scan_en),
      .gated_clk(mirror_clk)
    );

    always_ff @(posedge mirror_clk) begin
      enable_bit <= mirror_enable;
      credit_value <= mirror_credit;
    end

    assign chan_enable[c] = enable_bit;
    assign credit[7*c +: 7] = credit_value;
  end

endmodule
