module rdma_ilk_out #(
  parameter int CHANNELS = 64
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                clk_core,

  output logic                pop,
  input  logic                beat_valid,
  input  logic [255:0]        beat_data,
  input  logic [5:0]          beat_channel,
  input  logic                beat_sop,
  input  logic                beat_eop,
  input  logic                beat_err,
  input  logic [8:0]          beat_bytes,
  input  logic                core_reset_seen,

  output logic [255:0]        ilk_data,
  output logic [5:0]          ilk_channel,
  output logic                ilk_sop,
  output logic                ilk_eop,
  output logic                ilk_err,
  output logic [8:0]          ilk_bytes,
  output logic                ilk_valid,
  input  logic                ilk_ready,

  input  logic [CHANNELS-1:0] ilk_xon,
  output logic [CHANNELS-1:0] xon_core
);

  logic                accept;
  logic                out_free;
  logic                incoming;
  logic                skid_live;
  logic                load_data;
  logic                load_sideband;
  logic                out_data_clk;
  logic                out_sideband_clk;
  logic                skid_clk;

  logic                skid_valid;
  logic [255:0]        skid_data;
  logic [5:0]          skid_channel;
  logic                skid_sop;
  logic                skid_eop;
  logic                skid_err;
  logic [8:0]          skid_bytes;

  logic [CHANNELS-1:0] open_packet;
  logic                core_reset_last;
  logic                closing;
  logic [5:0]          close_channel;
  logic                close_step;
  logic                close_emit;
  logic [CHANNELS-1:0] xon_pins;

  // The FIFO is popped into the output register, or into the skid register while the
  // output waits, so a pop never depends on ilk_ready, which reaches only the output
  // register, the skid flag and the open-packet bits. Beats are ignored while the core is
  // in reset, and a beat waiting in the skid register is dropped then, but the beat
  // already offered stays.
  assign accept = ilk_valid && ilk_ready;
  assign out_free = !ilk_valid || ilk_ready;
  assign incoming = beat_valid && !core_reset_seen && !closing;
  assign pop = incoming && !skid_valid;
  assign skid_live = skid_valid && !core_reset_seen;

  // closing beats after a core reset, one per open packet, before any other beat
  assign close_step = closing && !ilk_valid && !skid_valid;
  assign close_emit = close_step && open_packet[close_channel];

  always_ff @(posedge clk) begin
    if (reset) begin
      core_reset_last <= 1'b0;
      closing <= 1'b0;
      close_channel <= '0;
    end else begin
      core_reset_last <= core_reset_seen;
      if (core_reset_seen && !core_reset_last) begin
        closing <= 1'b1;
        close_channel <= '0;
      end else if (close_step) begin
        close_channel <= close_channel + 6'd1;
        if (32'(close_channel) == CHANNELS - 1) begin
          closing <= 1'b0;
        end
      end
    end
  end

  // skid register, loaded on every pop and valid only if the output did not move
  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= !out_free && !core_reset_seen && (skid_valid || pop);
    end
  end

  rdma_clock_gate u_skid_gate (
    .clk(clk),
    .enable(pop | reset),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= beat_data;
    skid_channel <= beat_channel;
    skid_sop <= beat_sop;
    skid_eop <= beat_eop;
    skid_err <= beat_err;
    skid_bytes <= beat_bytes;
  end

  // output register
  assign load_data = out_free && (skid_live || pop);
  assign load_sideband = out_free && (skid_live || pop || close_emit);

  always_ff @(posedge clk) begin
    if (reset) begin
      ilk_valid <= 1'b0;
    end else if (out_free) begin
      ilk_valid <= skid_live || pop || close_emit;
    end
  end

  rdma_clock_gate u_out_data_gate (
    .clk(clk),
    .enable(load_data | reset),
    .test_enable(scan_en),
    .gated_clk(out_data_clk)
  );

  always_ff @(posedge out_data_clk) begin
    ilk_data <= skid_valid ? skid_data : beat_data;
  end

  rdma_clock_gate u_out_sideband_gate (
    .clk(clk),
    .enable(load_sideband | reset),
    .test_enable(scan_en),
    .gated_clk(out_sideband_clk)
  );

  always_ff @(posedge out_sideband_clk) begin
    if (reset) begin
      ilk_channel <= '0;
      ilk_sop <= 1'b0;
      ilk_eop <= 1'b0;
      ilk_err <= 1'b0;
      ilk_bytes <= '0;
    end else if (skid_valid) begin
      ilk_channel <= skid_channel;
      ilk_sop <= skid_sop;
      ilk_eop <= skid_eop;
      ilk_err <= skid_err;
      ilk_bytes <= skid_bytes;
    end else if (pop) begin
      ilk_channel <= beat_channel;
      ilk_sop <= beat_sop;
      ilk_eop <= beat_eop;
      ilk_err <= beat_err;
      ilk_bytes <= beat_bytes;
    end else begin
      ilk_channel <= close_channel;
      ilk_sop <= 1'b0;
      ilk_eop <= 1'b1;
      ilk_err <= 1'b1;
      ilk_bytes <= 9'd1;
    end
  end

  // open packets, as seen at the pins
  always_ff @(posedge clk) begin
    if (reset) begin
      open_packet <= '0;
    end else if (accept) begin
      open_packet[ilk_channel] <= !ilk_eop;
    end
  end

  // flow control
  always_ff @(posedge clk) begin
    xon_pins <= ilk_xon;
  end

  rdma_sync #(
    .WIDTH(CHANNELS)
  ) u_xon_sync (
    .clk(clk_core),
    .d(xon_pins),
    .q(xon_core)
  );

endmodule
