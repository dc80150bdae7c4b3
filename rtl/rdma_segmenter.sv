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
  input  logic         burst_sop,
  input  logic         burst_eop,
  input  logic         burst_bad,
  input  logic         burst_free_a,
  input  logic         burst_free_b,
  output logic         burst_pop,

  output logic         rd_valid,
  output logic [9:0]   rd_line0,
  output logic         rd_two,
  output logic [9:0]   rd_line1,
  input  logic [255:0] rd_data0,
  input  logic [255:0] rd_data1,
  input  logic [3:0]   rd_block,

  output logic         ofifo_valid,
  output logic [255:0] ofifo_data,
  output logic [5:0]   ofifo_channel,
  output logic         ofifo_sop,
  output logic         ofifo_eop,
  output logic         ofifo_err,
  output logic [8:0]   ofifo_bytes,
  input  logic [6:0]   ofifo_space,
  input  logic         ofifo_flush,
  input  logic         ofifo_clear,

  output logic         pkt_done_valid,
  output logic [5:0]   pkt_done_channel,
  output logic         pkt_done_dropped,

  output logic         seg_free_valid,
  output logic [5:0]   seg_free_slot,
  output logic [5:0]   seg_free_channel,
  input  logic         seg_free_ready,

  output logic         seg_active,
  output logic [5:0]   seg_active_channel
);

  typedef struct packed {
    logic       first;
    logic       two;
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
  logic [CHANNELS-1:0] bad;
  logic [CHANNELS-1:0] written;
  logic [CHANNELS-1:0] written_next;
  logic [CHANNELS-1:0] cut;
  logic [CHANNELS-1:0] cut_next;
  logic [CHANNELS-1:0] ending;

  logic [2:0] free_count;
  logic [1:0] free_read;
  logic [1:0] free_write;
  logic [5:0] free_entry [4];
  logic [5:0] free_entry_channel [4];

  logic [6:0] pending_beats;
  logic [7:0] space_base;
  logic [3:0] started_beats;
  logic [7:0] space_room;

  // lines of the burst at the head of the queue
  logic [3:0] head_lines;

  assign head_lines = 4'(({4'd0, burst_offset[4:0]} + burst_bytes + 9'd31) >> 5);

  // read sequencing
  logic last_beat;
  logic frees_any;
  logic free_room;
  logic advance;
  logic slot_open;
  logic head_drop;
  logic head_fits;
  logic load;

  // A read waits only while it uses a bank that rd_block holds for the head
  // write group. Both come from registers, so the test adds no path from the
  // next read address back into rd_block.
  logic [3:0] read_banks;
  logic       read_blocked;

  assign read_banks = (4'b0001 << read_line0[1:0]) | (read_two ? 4'b0001 << read_line1[1:0] : 4'b0000);
  assign read_blocked = (read_banks & rd_block) != 4'b0000;

  assign last_beat = beat == active_last_beat;
  assign frees_any = active_free_a || active_free_b;
  assign free_room = free_count <= 3'd2;
  assign advance = burst_active && (!read_need || !read_blocked) && (!last_beat || !frees_any || free_room);
  assign slot_open = !burst_active || (advance && last_beat);

  // A burst starts only when the FIFO has room for all its beats. Bursts of a
  // dropped packet write nothing and may start while the Interlaken side is
  // in reset. The head's drop flag is looked up a cycle ahead, so while a
  // packet is being dropped a new head waits a cycle, and every burst waits a
  // cycle after a flush.
  logic any_dropping;
  logic head_seen;
  logic head_drop_ahead;
  logic flush_seen;

  assign any_dropping = |dropping;
  assign head_drop = any_dropping && head_drop_ahead;
  assign head_fits = {4'b0, burst_beats} <= space_room;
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

  // the burst whose slots are being read, for the scheduler's give-back
  assign seg_active = burst_active;
  assign seg_active_channel = active_channel;

  assign rd_valid = burst_active && read_need && !read_blocked && (!last_beat || !frees_any || free_room);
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
      active_lines <= head_lines;
      active_sop <= burst_sop;
      active_eop <= burst_eop;
      active_err <= burst_bad || bad[burst_channel];
      active_free_a <= burst_free_a;
      active_free_b <= burst_free_b;
      active_drop <= head_drop;
      active_counted <= !head_drop;
      beat <= '0;
      next_line <= {1'b0, burst_offset[8:5]} + 5'd2;
      read_need <= 1'b1;
      read_line0 <= {burst_slot_a, burst_offset[8:5]};
      read_line1 <= burst_offset[8:5] == 4'd15 ? {burst_slot_b, 4'd0} : {burst_slot_a, burst_offset[8:5] + 4'd1};
      read_two <= head_lines >= 4'd2;
    end else if (advance) begin
      beat <= beat + 3'd1;
      next_line <= next_line + 5'd1;
      read_need <= {1'b0, beat} + 4'd3 <= active_lines;
      read_line0 <= {next_line[4] ? active_slot_b : active_slot_a, next_line[3:0]};
      read_two <= 1'b0;
    end
  end

  // open packets, of which those cut by a FIFO clear drop their later bursts,
  // and packets with a bad slot, which end with ilk_err
  always_ff @(posedge clk) begin
    if (reset) begin
      open <= '0;
      dropping <= '0;
      bad <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (load && burst_channel == 6'(c)) begin
          bad[c] <= !burst_eop && (bad[c] || burst_bad);
          if (burst_eop) begin
            open[c] <= 1'b0;
            dropping[c] <= 1'b0;
          end else if (burst_sop && !head_drop) begin
            open[c] <= 1'b1;
          end
        end else if (ofifo_clear && open[c] && written_next[c] && !ending[c]) begin
          dropping[c] <= 1'b1;
        end
      end
    end
  end

  // released slots, up to two at the end of a burst
  logic [1:0] free_push;
  logic       free_pop;
  logic       burst_end;

  assign burst_end = advance && last_beat;
  assign free_push = burst_end ? {1'b0, active_free_a} + {1'b0, active_free_b} : 2'd0;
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
    if (burst_end && frees_any) begin
      free_entry[free_write] <= active_free_a ? active_slot_a : active_slot_b;
      free_entry_channel[free_write] <= active_channel;
    end
    if (burst_end && active_free_a && active_free_b) begin
      free_entry[free_write + 2'd1] <= active_slot_b;
      free_entry_channel[free_write + 2'd1] <= active_channel;
    end
  end

  assign seg_free_valid = free_count != 3'd0;
  assign seg_free_slot = free_entry[free_read];
  assign seg_free_channel = free_entry_channel[free_read];

  // FIFO room: the space seen last cycle, less what was written then and what
  // is still on its way; beats started last cycle are added in the comparison
  logic [3:0] start_beats;
  logic       retire;
  logic [7:0] space_next;
  logic       out_valid;
  logic       out_drop;
  logic       out_counted;

  assign start_beats = (load && !head_drop) ? burst_beats : 4'd0;
  assign retire = out_valid && out_counted;
  assign space_next = {1'b0, ofifo_space} - {7'b0, ofifo_valid} - {1'b0, pending_beats} + {7'b0, retire};
  assign space_room = space_base >= {4'b0, started_beats} ? space_base - {4'b0, started_beats} : 8'd0;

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

  // beat pipeline: read presented, SRAM access, rotation into the output register
  beat_t beat0;
  logic  beat1_valid;
  beat_t beat1;
  logic  beat2_valid;
  beat_t beat2;

  always_comb begin
    beat0.first = beat == 3'd0;
    beat0.two = read_two;
    beat0.rotate = active_rotate;
    beat0.channel = active_channel;
    beat0.sop = beat == 3'd0 && active_sop;
    beat0.eop = last_beat && active_eop;
    beat0.err = last_beat && active_eop && active_err;
    beat0.bytes = active_bytes;
    beat0.drop = active_drop;
    beat0.counted = active_counted;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat1_valid <= 1'b0;
      beat2_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      beat1_valid <= advance;
      beat2_valid <= beat1_valid;
      out_valid <= beat2_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat1 <= beat0;
    beat2 <= beat1;
  end

  // The lines are used in the cycle they arrive: a burst's first beat takes
  // both lines read, a later beat the line kept from the beat before and the
  // new one. The kept line is loaded even when no line was read, since the
  // last beat does not use it.
  logic         keep_clk;
  logic [255:0] line_kept;
  logic [255:0] line_low;
  logic [255:0] line_high;

  assign line_low = beat2.first ? rd_data0 : line_kept;
  assign line_high = beat2.two ? rd_data1 : rd_data0;

  rdma_clock_gate u_keep_gate (
    .clk(clk),
    .enable(beat2_valid | reset),
    .test_enable(scan_en),
    .gated_clk(keep_clk)
  );

  always_ff @(posedge keep_clk) begin
    line_kept <= line_high;
  end

  // rotation by whole bytes: words of eight bytes, then pairs, then single
  // bytes, each stage carrying only the bytes that can still reach the beat
  logic [511:0]    window;
  logic [3:0]      word_select;
  logic [3:0]      pair_select;
  logic [8*39-1:0] by_word;
  logic [8*33-1:0] by_pair;
  logic [255:0]    rotated;

  assign window = {line_high, line_low};
  assign word_select = 4'(1) << beat2.rotate[4:3];
  assign pair_select = 4'(1) << beat2.rotate[2:1];

  always_comb begin
    for (int j = 0; j < 39; j++) begin
      by_word[8*j +: 8] = ({8{word_select[0]}} & window[8*j +: 8]) |
                          ({8{word_select[1]}} & window[8*(j+8) +: 8]) |
                          ({8{word_select[2]}} & window[8*(j+16) +: 8]) |
                          ({8{word_select[3]}} & window[8*(j+24) +: 8]);
    end
    for (int j = 0; j < 33; j++) begin
      by_pair[8*j +: 8] = ({8{pair_select[0]}} & by_word[8*j +: 8]) |
                          ({8{pair_select[1]}} & by_word[8*(j+2) +: 8]) |
                          ({8{pair_select[2]}} & by_word[8*(j+4) +: 8]) |
                          ({8{pair_select[3]}} & by_word[8*(j+6) +: 8]);
    end
    for (int j = 0; j < 32; j++) begin
      rotated[8*j +: 8] = beat2.rotate[0] ? by_pair[8*(j+1) +: 8] : by_pair[8*j +: 8];
    end
  end

  // the output data is stored inverted: the flip-flop has only an inverted
  // output, which then drives the port directly
  logic         out_clk;
  logic [255:0] out_data_n;
  logic [5:0]   out_channel;
  logic         out_sop;
  logic         out_eop;
  logic         out_err;
  logic [8:0]   out_bytes;

  rdma_clock_gate u_out_gate (
    .clk(clk),
    .enable(beat2_valid | reset),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data_n <= ~rotated;
    out_channel <= beat2.channel;
    out_sop <= beat2.sop;
    out_eop <= beat2.eop;
    out_err <= beat2.err;
    out_bytes <= beat2.bytes;
    out_drop <= beat2.drop || cut_next[beat2.channel];
    out_counted <= beat2.counted;
  end

  // Packets with a beat in the FIFO and the last beat not yet written. The
  // beat written in the cycle of a FIFO clear is still discarded with the
  // FIFO, so it counts towards the packets that the clear cuts.
  always_comb begin
    written_next = written;
    if (ofifo_valid) begin
      written_next[out_channel] = !out_eop;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || ofifo_clear) begin
      written <= '0;
    end else begin
      written <= written_next;
    end
  end

  // A cut packet loses every beat still in the pipeline up to its last one.
  // Beats of other packets go on into the emptied FIFO. Later bursts are
  // dropped only if the last one is not yet loaded, because the channel's
  // open packet may already be the next one.
  always_comb begin
    ending = '0;
    if (burst_active && active_eop) begin
      ending[active_channel] = 1'b1;
    end
    if (beat1_valid && beat1.eop) begin
      ending[beat1.channel] = 1'b1;
    end
    if (beat2_valid && beat2.eop) begin
      ending[beat2.channel] = 1'b1;
    end
  end

  always_comb begin
    cut_next = cut;
    if (out_valid && out_eop) begin
      cut_next[out_channel] = 1'b0;
    end
    if (ofifo_clear) begin
      cut_next = cut_next | written_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cut <= '0;
    end else begin
      cut <= cut_next;
    end
  end

  assign ofifo_valid = out_valid && !out_drop;
  assign ofifo_data = ~out_data_n;
  assign ofifo_channel = out_channel;
  assign ofifo_sop = out_sop;
  assign ofifo_eop = out_eop;
  assign ofifo_err = out_err;
  assign ofifo_bytes = out_bytes;

  assign pkt_done_valid = out_valid && out_eop;
  assign pkt_done_channel = out_channel;
  assign pkt_done_dropped = out_drop;

  assert property (@(posedge clk) disable iff (reset)
    rd_valid && rd_two |-> rd_line0[1:0] != rd_line1[1:0]);

  assert property (@(posedge clk) disable iff (reset)
    free_count + {1'b0, free_push} <= 3'd4 + {2'b0, free_pop});

endmodule
