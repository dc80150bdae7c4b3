module rdma_segmenter #(
  parameter int CHANNELS = 64
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         burst_valid,
  input  logic [5:0]   burst_channel,
  input  logic [5:0]   burst_slot_a,
  input  logic [5:0]   burst_slot_b,
  input  logic [8:0]   burst_offset,
  input  logic [8:0]   burst_bytes,
  input  logic [3:0]   burst_beats,
  input  logic [3:0]   burst_lines,
  input  logic         burst_sop,
  input  logic         burst_eop,
  input  logic         burst_err,
  input  logic         burst_free_a,
  input  logic         burst_free_b,
  output logic         burst_pop,

  output logic         rd_valid,
  output logic [9:0]   rd_line0,
  output logic         rd_two,
  output logic [9:0]   rd_line1,
  input  logic [255:0] rd_data0,
  input  logic [255:0] rd_data1,
  input  logic         rd_block,

  output logic         ofifo_valid,
  output logic [255:0] ofifo_data,
  output logic [5:0]   ofifo_channel,
  output logic         ofifo_sop,
  output logic         ofifo_eop,
  output logic         ofifo_err,
  output logic [8:0]   ofifo_bytes,
  input  logic [6:0]   ofifo_space,
  input  logic         ofifo_flush,

  output logic         pkt_done_valid,
  output logic [5:0]   pkt_done_channel,
  output logic         pkt_done_dropped,

  output logic         seg_free_valid,
  output logic [5:0]   seg_free_slot,
  input  logic         seg_free_ready
);

  localparam logic [1:0] MODE_TWO = 2'd0;
  localparam logic [1:0] MODE_FIRST = 2'd1;
  localparam logic [1:0] MODE_NEXT = 2'd2;
  localparam logic [1:0] MODE_NONE = 2'd3;

  typedef struct packed {
    logic [1:0] mode;
    logic [4:0] rotate;
    logic [5:0] channel;
    logic       sop;
    logic       eop;
    logic       err;
    logic [8:0] bytes;
    logic       drop;
    logic       counted;
  } beat_t;

  // burst being read
  logic       burst_active;
  logic [5:0] active_channel;
  logic [5:0] active_slot_a;
  logic [5:0] active_slot_b;
  logic [4:0] active_rotate;
  logic [8:0] active_bytes;
  logic [2:0] active_last_beat;
  logic [3:0] active_lines;
  logic       active_sop;
  logic       active_eop;
  logic       active_err;
  logic       active_free_a;
  logic       active_free_b;
  logic       active_drop;
  logic       active_counted;
  logic [2:0] beat;
  logic [4:0] next_line;
  logic       read_need;
  logic [9:0] read_line0;
  logic [9:0] read_line1;
  logic       read_two;

  logic [CHANNELS-1:0] open;
  logic [CHANNELS-1:0] dropping;

  logic [2:0] free_count;
  logic [1:0] free_read;
  logic [1:0] free_write;
  logic [5:0] free_entry [4];

  logic [6:0] pending_beats;
  logic [7:0] space_base;
  logic [3:0] started_beats;

  logic       beat1_valid;
  beat_t      beat1;
  logic       beat2_valid;
  beat_t      beat2;
  logic       beat3_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  beat_t      beat3;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [255:0] line_low;
  logic [255:0] line_high;
  logic       out_valid;
  logic [5:0] out_channel;
  logic       out_sop;
  logic       out_eop;
  logic       out_err;
  logic [8:0] out_bytes;
  logic       out_drop;
  logic       out_counted;
  logic [255:0] out_data;

  // read sequencing
  logic last_beat;
  logic frees_any;
  logic free_room;
  logic advance;
  logic slot_open;
  logic head_drop;
  logic head_fits;
  logic load;

  assign last_beat = beat == active_last_beat;
  assign frees_any = active_free_a || active_free_b;
  assign free_room = free_count <= 3'd2;
  assign advance = burst_active && (!read_need || !rd_block) && (!last_beat || !frees_any || free_room);
  assign slot_open = !burst_active || (advance && last_beat);

  // a burst starts only when the FIFO has room for all its beats; bursts of a dropped
  // packet write nothing and may start while the Interlaken side is in reset
  // the head's drop flag is looked up a cycle ahead, so while a packet is being dropped a
  // new head waits a cycle, and every burst waits a cycle after a flush
  logic any_dropping;
  logic head_seen;
  logic head_drop_ahead;
  logic flush_seen;

  assign any_dropping = |dropping;
  assign head_drop = any_dropping && head_drop_ahead;
  assign head_fits = {4'b0, burst_beats} + {4'b0, started_beats} <= space_base;
  assign load = slot_open && burst_valid && (any_dropping ? head_seen : 1'b1) &&
                (head_drop || (!ofifo_flush && !flush_seen && head_fits));
  assign burst_pop = load;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_seen <= 1'b0;
      flush_seen <= 1'b0;
    end else begin
      head_seen <= burst_valid && !burst_pop;
      flush_seen <= ofifo_flush;
    end
  end

  always_ff @(posedge clk) begin
    head_drop_ahead <= dropping[burst_channel];
  end

  assign rd_valid = burst_active && read_need && !rd_block && (!last_beat || !frees_any || free_room);
  assign rd_line0 = read_line0;
  assign rd_line1 = read_line1;
  assign rd_two = read_two;

  always_ff @(posedge clk) begin
    if (reset) begin
      burst_active <= 1'b0;
    end else if (load) begin
      burst_active <= 1'b1;
    end else if (slot_open) begin
      burst_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      active_channel <= burst_channel;
      active_slot_a <= burst_slot_a;
      active_slot_b <= burst_slot_b;
      active_rotate <= burst_offset[4:0];
      active_bytes <= burst_bytes;
      active_last_beat <= 3'(burst_beats - 4'd1);
      active_lines <= burst_lines;
      active_sop <= burst_sop;
      active_eop <= burst_eop;
      active_err <= burst_err;
      active_free_a <= burst_free_a;
      active_free_b <= burst_free_b;
      active_drop <= head_drop;
      active_counted <= !head_drop;
      beat <= '0;
      next_line <= {1'b0, burst_offset[8:5]} + 5'd2;
      read_need <= 1'b1;
      read_line0 <= {burst_slot_a, burst_offset[8:5]};
      read_line1 <= burst_offset[8:5] == 4'd15 ? {burst_slot_b, 4'd0} : {burst_slot_a, burst_offset[8:5] + 4'd1};
      read_two <= burst_lines >= 4'd2;
    end else if (advance) begin
      beat <= beat + 3'd1;
      next_line <= next_line + 5'd1;
      read_need <= {1'b0, beat} + 4'd3 <= active_lines;
      read_line0 <= {next_line[4] ? active_slot_b : active_slot_a, next_line[3:0]};
      read_two <= 1'b0;
      active_drop <= active_drop | ofifo_flush;
    end else begin
      active_drop <= active_drop | ofifo_flush;
    end
  end

  // open packets; an Interlaken-side reset drops every one of them
  always_ff @(posedge clk) begin
    if (reset) begin
      open <= '0;
      dropping <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (load && burst_channel == 6'(c)) begin
          if (burst_eop) begin
            open[c] <= 1'b0;
            dropping[c] <= 1'b0;
          end else if (burst_sop && !head_drop) begin
            open[c] <= 1'b1;
          end
        end else if (ofifo_flush && open[c]) begin
          dropping[c] <= 1'b1;
        end
      end
    end
  end

  // released slots, up to two at the end of a burst
  logic [1:0] free_push;
  logic       free_pop;

  assign free_push = (advance && last_beat) ? {1'b0, active_free_a} + {1'b0, active_free_b} : 2'd0;
  assign free_pop = free_count != 3'd0 && seg_free_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      free_count <= '0;
      free_read <= '0;
      free_write <= '0;
    end else begin
      free_count <= free_count + {1'b0, free_push} - {2'b0, free_pop};
      free_write <= free_write + free_push;
      if (free_pop) begin
        free_read <= free_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && last_beat) begin
      if (active_free_a) begin
        free_entry[free_write] <= active_slot_a;
        if (active_free_b) begin
          free_entry[free_write + 2'd1] <= active_slot_b;
        end
      end else if (active_free_b) begin
        free_entry[free_write] <= active_slot_b;
      end
    end
  end

  assign seg_free_valid = free_count != 3'd0;
  assign seg_free_slot = free_entry[free_read];

  // FIFO room: the space seen last cycle, less what was written then and what is still
  // on its way; beats started last cycle are added in the comparison
  logic [3:0] start_beats;
  logic       retire;
  logic [7:0] space_next;

  assign start_beats = (load && !head_drop) ? burst_beats : 4'd0;
  assign retire = out_valid && out_counted;
  assign space_next = {1'b0, ofifo_space} - {7'b0, ofifo_valid} - {1'b0, pending_beats} + {7'b0, retire};

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_beats <= '0;
      space_base <= '0;
      started_beats <= '0;
    end else begin
      pending_beats <= pending_beats + {3'b0, start_beats} - {6'b0, retire};
      space_base <= space_next[7] ? 8'd0 : space_next;
      started_beats <= start_beats;
    end
  end

  // beat pipeline: read presented, SRAM access, line capture, rotation
  beat_t beat0;

  always_comb begin
    beat0.mode = beat == 3'd0 ? (read_two ? MODE_TWO : MODE_FIRST) : (read_need ? MODE_NEXT : MODE_NONE);
    beat0.rotate = active_rotate;
    beat0.channel = active_channel;
    beat0.sop = beat == 3'd0 && active_sop;
    beat0.eop = last_beat && active_eop;
    beat0.err = last_beat && active_eop && active_err;
    beat0.bytes = active_bytes;
    beat0.drop = active_drop || ofifo_flush;
    beat0.counted = active_counted;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat1_valid <= 1'b0;
      beat2_valid <= 1'b0;
      beat3_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      beat1_valid <= advance;
      beat2_valid <= beat1_valid;
      beat3_valid <= beat2_valid;
      out_valid <= beat3_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat1 <= beat0;
    beat2 <= beat1;
    beat2.drop <= beat1.drop || ofifo_flush;
    beat3 <= beat2;
    beat3.drop <= beat2.drop || ofifo_flush;
  end

  logic capture_clk;

  rdma_clock_gate u_capture_gate (
    .clk(clk),
    .enable(beat2_valid | reset),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    case (beat2.mode)
      MODE_TWO: begin
        line_low <= rd_data0;
        line_high <= rd_data1;
      end
      MODE_FIRST: begin
        line_low <= rd_data0;
      end
      MODE_NEXT: begin
        line_low <= line_high;
        line_high <= rd_data0;
      end
      default: begin
        line_low <= line_high;
      end
    endcase
  end

  logic         out_clk;
  logic [255:0] rotated;

  assign rotated = 256'({line_high, line_low} >> {beat3.rotate, 3'b000});

  rdma_clock_gate u_out_gate (
    .clk(clk),
    .enable(beat3_valid | reset),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= rotated;
    out_channel <= beat3.channel;
    out_sop <= beat3.sop;
    out_eop <= beat3.eop;
    out_err <= beat3.err;
    out_bytes <= beat3.bytes;
    out_drop <= beat3.drop || ofifo_flush;
    out_counted <= beat3.counted;
  end

  assign ofifo_valid = out_valid && !out_drop && !ofifo_flush;
  assign ofifo_data = out_data;
  assign ofifo_channel = out_channel;
  assign ofifo_sop = out_sop;
  assign ofifo_eop = out_eop;
  assign ofifo_err = out_err;
  assign ofifo_bytes = out_bytes;

  assign pkt_done_valid = out_valid && out_eop;
  assign pkt_done_channel = out_channel;
  assign pkt_done_dropped = out_drop || ofifo_flush;

  assert property (@(posedge clk) disable iff (reset)
    rd_valid && rd_two |-> rd_line0[1:0] != rd_line1[1:0]);

  assert property (@(posedge clk) disable iff (reset)
    free_count + {1'b0, free_push} <= 3'd4 + {2'b0, free_pop});

endmodule
