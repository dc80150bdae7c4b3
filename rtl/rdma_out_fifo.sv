module rdma_out_fifo (
  input  logic         clk_core,
  input  logic         reset_core,
  input  logic         clk_ilk,
  input  logic         reset_ilk,
  input  logic         scan_en,

  input  logic         ofifo_valid,
  input  logic [255:0] ofifo_data,
  input  logic [5:0]   ofifo_channel,
  input  logic         ofifo_sop,
  input  logic         ofifo_eop,
  input  logic         ofifo_err,
  input  logic [8:0]   ofifo_bytes,
  output logic [6:0]   ofifo_space,
  output logic         ofifo_flush,
  output logic         ofifo_clear,

  input  logic         pop,
  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic [5:0]   beat_channel,
  output logic         beat_sop,
  output logic         beat_eop,
  output logic         beat_err,
  output logic [8:0]   beat_bytes,
  output logic         core_reset_seen
);

  localparam logic [2:0] SETTLE_CYCLES = 3'd4;

  typedef struct packed {
    logic [5:0] channel;
    logic       sop;
    logic       eop;
    logic       err;
    logic [8:0] bytes;
  } sideband_t;

  function automatic logic [6:0] gray_to_binary(input logic [6:0] gray);
    logic [6:0] binary;
    binary[6] = gray[6];
    for (int i = 5; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // write side (clk_core)
  logic       ilk_reset_core;
  logic       read_flushed_core;
  logic       write_flushed;
  logic       write_wait;
  logic [2:0] write_settle;
  logic       write_hold;
  logic       write_enable;
  logic [6:0] write_pointer;
  logic [6:0] write_pointer_next;
  logic [6:0] write_gray;
  logic [6:0] read_gray_core;
  logic [6:0] read_pointer_core;
  logic [6:0] used;

  // read side (clk_ilk)
  logic       write_flushed_ilk;
  logic       read_flushed;
  logic       read_wait;
  logic [2:0] read_settle;
  logic       read_hold;
  logic [6:0] read_pointer;
  logic [6:0] read_pointer_next;
  logic [6:0] read_pointer_reset;
  logic [6:0] read_gray;
  logic       read_enable;
  logic [5:0] read_address;
  logic [6:0] write_gray_ilk;
  logic [6:0] write_pointer_ilk;

  sideband_t  sideband [64];
  sideband_t  sideband_read;
  logic       head_present;
  logic       next_present;

  // each side learns of the other's reset and of the other's flush
  rdma_sync u_ilk_reset_sync (
    .clk(clk_core),
    .d(reset_ilk),
    .q(ilk_reset_core)
  );

  rdma_sync u_read_flushed_sync (
    .clk(clk_core),
    .d(read_flushed),
    .q(read_flushed_core)
  );

  rdma_sync u_core_reset_sync (
    .clk(clk_ilk),
    .d(reset_core),
    .q(core_reset_seen)
  );

  rdma_sync u_write_flushed_sync (
    .clk(clk_ilk),
    .d(write_flushed),
    .q(write_flushed_ilk)
  );

  // after its own reset the write side waits until the read side has cleared its pointer,
  // then a few cycles more for the pointer synchronizers to settle
  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      write_flushed <= 1'b1;
      write_wait <= 1'b1;
      write_settle <= SETTLE_CYCLES;
    end else begin
      write_flushed <= ilk_reset_core;
      if (read_flushed_core) begin
        write_wait <= 1'b0;
      end
      if (ilk_reset_core || write_wait) begin
        write_settle <= SETTLE_CYCLES;
      end else if (write_settle != 3'd0) begin
        write_settle <= write_settle - 3'd1;
      end
    end
  end

  // An Interlaken reset empties the FIFO once, in the first cycle that it is
  // seen. Beats written from then on are kept and read after the reset, since
  // the read side starts from entry 0 as well.
  assign write_hold = ilk_reset_core || write_wait || write_settle != 3'd0;
  assign ofifo_flush = write_hold;
  assign ofifo_clear = ilk_reset_core && !write_flushed;
  assign write_enable = ofifo_valid && !reset_core;
  assign write_pointer_next = write_pointer + {6'd0, write_enable};

  always_ff @(posedge clk_core) begin
    if (reset_core || ofifo_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  rdma_sync #(
    .WIDTH(7)
  ) u_read_gray_sync (
    .clk(clk_core),
    .d(read_gray),
    .q(read_gray_core)
  );

  // one register more than the reset synchronizers, so a pointer cleared by a reset
  // is never seen before the reset itself
  always_ff @(posedge clk_core) begin
    read_pointer_core <= gray_to_binary(read_gray_core);
  end

  assign used = write_pointer_next - read_pointer_core;

  always_ff @(posedge clk_core) begin
    if (reset_core || write_hold) begin
      ofifo_space <= '0;
    end else begin
      ofifo_space <= 7'd64 - used;
    end
  end

  // data
  rdma_sram_2clk u_out_fifo_w0 (
    .wclk(clk_core),
    .we(write_enable),
    .waddr(write_pointer[5:0]),
    .wdata(ofifo_data[63:0]),
    .rclk(clk_ilk),
    .re(read_enable),
    .raddr(read_address),
    .rdata(beat_data[63:0])
  );

  rdma_sram_2clk u_out_fifo_w1 (
    .wclk(clk_core),
    .we(write_enable),
    .waddr(write_pointer[5:0]),
    .wdata(ofifo_data[127:64]),
    .rclk(clk_ilk),
    .re(read_enable),
    .raddr(read_address),
    .rdata(beat_data[127:64])
  );

  rdma_sram_2clk u_out_fifo_w2 (
    .wclk(clk_core),
    .we(write_enable),
    .waddr(write_pointer[5:0]),
    .wdata(ofifo_data[191:128]),
    .rclk(clk_ilk),
    .re(read_enable),
    .raddr(read_address),
    .rdata(beat_data[191:128])
  );

  rdma_sram_2clk u_out_fifo_w3 (
    .wclk(clk_core),
    .we(write_enable),
    .waddr(write_pointer[5:0]),
    .wdata(ofifo_data[255:192]),
    .rclk(clk_ilk),
    .re(read_enable),
    .raddr(read_address),
    .rdata(beat_data[255:192])
  );

  // sideband
  for (genvar e = 0; e < 64; e++) begin : g_sideband
    logic      entry_clk;
    sideband_t entry;

    // no reset in the enable, since these flip-flops have none and the read side may still
    // take old entries in the first cycles of a core reset
    rdma_clock_gate u_gate (
      .clk(clk_core),
      .enable(write_enable && write_pointer[5:0] == 6'(e)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry.channel <= ofifo_channel;
      entry.sop <= ofifo_sop;
      entry.eop <= ofifo_eop;
      entry.err <= ofifo_err;
      entry.bytes <= ofifo_bytes;
    end

    assign sideband[e] = entry;
  end

  // after its own reset the read side waits until the write side has cleared its pointer
  always_ff @(posedge clk_ilk) begin
    if (reset_ilk) begin
      read_flushed <= 1'b1;
      read_wait <= 1'b1;
      read_settle <= SETTLE_CYCLES;
    end else begin
      read_flushed <= core_reset_seen;
      if (write_flushed_ilk) begin
        read_wait <= 1'b0;
      end
      if (core_reset_seen || read_wait) begin
        read_settle <= SETTLE_CYCLES;
      end else if (read_settle != 3'd0) begin
        read_settle <= read_settle - 3'd1;
      end
    end
  end

  assign read_hold = core_reset_seen || read_wait || read_settle != 3'd0;
  assign read_pointer_next = read_pointer + {6'd0, pop};

  always_ff @(posedge clk_ilk) begin
    if (reset_ilk || core_reset_seen) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  assign read_pointer_reset = (reset_ilk || core_reset_seen) ? 7'd0 : read_pointer_next;

  rdma_sync #(
    .WIDTH(7)
  ) u_write_gray_sync (
    .clk(clk_ilk),
    .d(write_gray),
    .q(write_gray_ilk)
  );

  assign write_pointer_ilk = gray_to_binary(write_gray_ilk);

  // the head entry is read in every cycle, and read again until a pop takes it, so a beat
  // refused by the Interlaken side needs no skid register. a pop moves the read to the
  // next entry in the same cycle, which makes ilk_ready a path to the macro address, so
  // both choices of the read enable are registered ahead. these registers are also the
  // extra stage after the pointer synchronizer
  always_ff @(posedge clk_ilk) begin
    head_present <= write_pointer_ilk != read_pointer_reset;
    next_present <= write_pointer_ilk != read_pointer_reset + 7'd1;
  end

  assign read_address = pop ? read_pointer[5:0] + 6'd1 : read_pointer[5:0];
  assign read_enable = !read_hold && (pop ? next_present : head_present);

  always_ff @(posedge clk_ilk) begin
    if (reset_ilk) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= read_enable;
    end
  end

  // the beat presented is always the entry at the read pointer
  assign sideband_read = sideband[read_pointer[5:0]];
  assign beat_channel = sideband_read.channel;
  assign beat_sop = sideband_read.sop;
  assign beat_eop = sideband_read.eop;
  assign beat_err = sideband_read.err;
  assign beat_bytes = sideband_read.bytes;

endmodule
