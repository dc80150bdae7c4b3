`timescale 1ns / 1ps

module tb_segment #(
  parameter int CHANNELS = 64
);


  localparam int SLOTS = 64;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #0.5 clk = ~clk;

  // issuer ports
  logic [255:0]          rq_data;
  logic                  rq_valid;
  logic                  rq_ready = 1'b1;
  logic [CHANNELS-1:0]   desc_avail = '0;
  logic                  desc_read_valid;
  logic [5:0]            desc_read_channel;
  logic                  desc_read_ready = 1'b1;
  logic                  desc_data_valid = 1'b0;
  logic [5:0]            desc_data_channel = '0;
  logic [63:0]           desc_addr = '0;
  logic [14:0]           desc_length = '0;
  logic                  desc_pop_valid;
  logic [5:0]            desc_pop_channel;
  logic                  dreq_valid = 1'b0;
  logic [5:0]            dreq_channel = '0;
  logic [63:0]           dreq_addr = '0;
  logic [2:0]            dreq_count = 3'd1;
  logic                  dreq_ready;
  logic                  wb_valid = 1'b0;
  logic [5:0]            wb_channel = '0;
  logic [63:0]           wb_addr = '0;
  logic [15:0]           wb_head = '0;
  logic                  wb_ready;
  logic                  alloc_valid;
  logic [5:0]            alloc_slot;
  logic [9:0]            alloc_start;
  logic [9:0]            alloc_end;
  logic                  dalloc_valid;
  logic [5:0]            dalloc_channel;
  logic [6:0]            dalloc_start;
  logic [6:0]            dalloc_bytes;
  logic                  slot_issue_valid;
  logic [5:0]            slot_issue_channel;
  logic [5:0]            slot_issue_slot;
  logic [8:0]            slot_issue_offset;
  logic [9:0]            slot_issue_end;
  logic                  slot_issue_eop;
  logic                  slot_issue_reserve;
  logic                  slot_free_valid;
  logic [5:0]            slot_free_slot;
  logic [5:0]            slot_free_channel;
  logic                  free_valid;
  logic [5:0]            free_slot;
  logic [CHANNELS-1:0]   need;
  logic [CHANNELS-1:0]   xon_core = '1;
  logic                  reserve_drop_valid;
  logic [5:0]            reserve_drop_channel;
  logic                  slots_short;
  logic [CHANNELS-1:0]   issuer_reading;
  logic [7*CHANNELS-1:0] credit = '0;
  logic                  enable = 1'b1;
  logic [CHANNELS-1:0]   chan_enable = '1;

  // completion side
  logic                  fill_valid = 1'b0;
  logic [5:0]            fill_slot = '0;
  logic [9:0]            fill_end = '0;
  logic                  fill_bad = 1'b0;
  logic                  fill_done = 1'b0;
  logic                  rd_valid;
  logic [9:0]            rd_line0;
  logic                  rd_two;
  logic [9:0]            rd_line1;
  logic [255:0]          rd_data0 = '0;
  logic [255:0]          rd_data1 = '0;
  logic [3:0]            rd_block = 4'b0000;

  // output FIFO side
  logic                  ofifo_valid;
  logic [255:0]          ofifo_data;
  logic [5:0]            ofifo_channel;
  logic                  ofifo_sop;
  logic                  ofifo_eop;
  logic                  ofifo_err;
  logic [8:0]            ofifo_bytes;
  logic [6:0]            ofifo_space = '0;
  logic                  ofifo_flush = 1'b0;
  logic                  ofifo_clear = 1'b0;
  logic                  pkt_done_valid;
  logic [5:0]            pkt_done_channel;
  logic                  pkt_done_dropped;

  // between scheduler and segmenter
  logic                  burst_valid;
  logic [5:0]            burst_channel;
  logic [5:0]            burst_slot_a;
  logic [5:0]            burst_slot_b;
  logic [8:0]            burst_offset;
  logic [8:0]            burst_bytes;
  logic [3:0]            burst_beats;
  logic                  burst_sop;
  logic                  burst_eop;
  logic                  burst_bad;
  logic                  burst_free_a;
  logic                  burst_free_b;
  logic                  burst_pop;
  logic                  seg_free_valid;
  logic [5:0]            seg_free_slot;
  logic [5:0]            seg_free_channel;
  logic                  seg_free_ready;
  logic                  seg_active;
  logic [5:0]            seg_active_channel;

  rdma_issuer #(.CHANNELS(CHANNELS)) u_issuer (
    .clk, .reset, .scan_en(1'b0),
    .rq_data, .rq_valid, .rq_ready,
    .desc_avail, .desc_read_valid, .desc_read_channel, .desc_read_ready,
    .desc_data_valid, .desc_data_channel, .desc_addr, .desc_length, .desc_pop_valid, .desc_pop_channel,
    .dreq_valid, .dreq_channel, .dreq_addr, .dreq_count, .dreq_ready,
    .wb_valid, .wb_channel, .wb_addr, .wb_head, .wb_ready,
    .alloc_valid, .alloc_slot, .alloc_start, .alloc_end,
    .dalloc_valid, .dalloc_channel, .dalloc_start, .dalloc_bytes,
    .slot_issue_valid, .slot_issue_channel, .slot_issue_slot, .slot_issue_offset, .slot_issue_end,
    .slot_issue_eop, .slot_issue_reserve,
    .slot_free_valid, .slot_free_slot, .slot_free_channel,
    .need, .xon_core, .slots_short, .reading(issuer_reading),
    .reserve_drop_valid, .reserve_drop_channel,
    .credit, .enable, .chan_enable
  );

  rdma_scheduler #(.CHANNELS(CHANNELS)) u_scheduler (
    .clk, .reset, .scan_en(1'b0),
    .slot_issue_valid, .slot_issue_channel, .slot_issue_slot, .slot_issue_offset, .slot_issue_end,
    .slot_issue_eop, .slot_issue_reserve,
    .fill_valid, .fill_slot, .fill_end, .fill_bad, .fill_done,
    .xon_core, .slots_short, .issuer_reading, .need,
    .reserve_drop_valid, .reserve_drop_channel,
    .slot_free_valid, .slot_free_slot, .slot_free_channel, .free_valid, .free_slot,
    .burst_valid, .burst_channel, .burst_slot_a, .burst_slot_b, .burst_offset, .burst_bytes, .burst_beats,
    .burst_sop, .burst_eop, .burst_bad, .burst_free_a, .burst_free_b,
    .burst_pop,
    .seg_free_valid, .seg_free_slot, .seg_free_channel, .seg_free_ready,
    .seg_active, .seg_active_channel
  );

  rdma_segmenter #(.CHANNELS(CHANNELS)) u_segmenter (
    .clk, .reset, .scan_en(1'b0),
    .burst_valid, .burst_channel, .burst_slot_a, .burst_slot_b, .burst_offset, .burst_bytes, .burst_beats,
    .burst_sop, .burst_eop, .burst_bad, .burst_free_a, .burst_free_b,
    .burst_pop,
    .rd_valid, .rd_line0, .rd_two, .rd_line1, .rd_data0, .rd_data1, .rd_block,
    .ofifo_valid, .ofifo_data, .ofifo_channel, .ofifo_sop, .ofifo_eop, .ofifo_err, .ofifo_bytes,
    .ofifo_space, .ofifo_flush, .ofifo_clear,
    .pkt_done_valid, .pkt_done_channel, .pkt_done_dropped,
    .seg_free_valid, .seg_free_slot, .seg_free_channel, .seg_free_ready,
    .seg_active, .seg_active_channel
  );

  // test settings
  string test_name;
  int    errors = 0;
  int    cycle = 0;
  int    fill_delay_min = 20;
  int    fill_delay_max = 120;
  int    fill_permille = 700;
  int    block_permille = 0;
  int    drain_permille = 806;
  int    bad_every = 0;
  int    data_reads = 0;
  int    max_cycles = 200000;
  bit    xon_on_reserve = 1'b0;
  int    xoff_hold = 300;
  int    rq_ready_permille = 1000;
  int    reserve_reads = 0;
  int    max_held = 0;

  function automatic logic [7:0] host_byte(input logic [63:0] address);
    logic [63:0] x;
    x = address ^ (address >> 8) ^ (address >> 19) ^ (address >> 33);
    return x[7:0] ^ 8'h5A;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // packets
  typedef struct {
    logic [63:0] address;
    int          length;
    bit          bad;
  } packet_t;

  packet_t packets [64][$];
  int      handed [CHANNELS];
  int      delivered [CHANNELS];
  int      total_packets = 0;
  int      done_packets = 0;
  int      dropped_packets = 0;
  int      flush_started = 0;
  bit      flush_armed = 1'b0;
  bit      flush_long = 1'b0;
  int      clear_cycle = -1;
  int      flush_end = -1;
  int      error_packets = 0;

  task automatic add_packet(input int channel, input logic [63:0] address, input int length);
    packet_t p;
    p.address = address;
    p.length = length;
    p.bad = 1'b0;
    packets[channel].push_back(p);
    total_packets++;
  endtask

  function automatic logic [63:0] channel_base(input int channel);
    return 64'h0000_0123_0000_0000 + (64'(channel) << 26);
  endfunction

  // prefetch model: each channel's head descriptor, read two cycles after the
  // read is taken, and given back by a pop; the next one can come late
  int   popped [CHANNELS];
  int   avail_at [CHANNELS];
  int   desc_ready_permille = 1000;
  int   refill_max = 0;
  logic desc_stage_valid = 1'b0;
  logic [5:0] desc_stage_channel = '0;

  always @(posedge clk) begin
    if (reset) begin
      desc_stage_valid <= 1'b0;
      desc_data_valid <= 1'b0;
      desc_avail <= '0;
    end else begin
      if (desc_read_valid && desc_read_ready && !desc_avail[desc_read_channel]) begin
        fail($sformatf("descriptor read of channel %0d, which has none", desc_read_channel));
      end
      desc_stage_valid <= desc_read_valid && desc_read_ready;
      desc_stage_channel <= desc_read_channel;
      desc_data_valid <= desc_stage_valid;
      desc_data_channel <= desc_stage_channel;
      if (desc_stage_valid) begin
        desc_addr <= packets[desc_stage_channel][popped[desc_stage_channel]].address;
        desc_length <= 15'(packets[desc_stage_channel][popped[desc_stage_channel]].length);
      end else begin
        desc_addr <= {$urandom, $urandom};
        desc_length <= 15'($urandom);
      end
      if (desc_pop_valid) begin
        int c;
        c = int'(desc_pop_channel);
        if (popped[c] >= packets[c].size()) begin
          fail($sformatf("pop of channel %0d, which has no descriptor", c));
        end else begin
          popped[c]++;
          avail_at[c] = cycle + 1 + (refill_max == 0 ? 0 : int'($urandom % refill_max));
        end
      end
      desc_read_ready <= int'($urandom % 1000) < desc_ready_permille;
      for (int c = 0; c < CHANNELS; c++) begin
        desc_avail[c] <= popped[c] < packets[c].size() && cycle >= avail_at[c];
      end
    end
  end

  // slot model of the completion side
  logic [7:0]  memory [SLOTS][512];
  bit          slot_allocated [SLOTS];
  bit          slot_done [SLOTS];
  bit          slot_bad [SLOTS];
  int          slot_channel [SLOTS];
  int          slot_packet [SLOTS];
  int          slot_start [SLOTS];
  int          slot_end [SLOTS];
  int          slot_progress [SLOTS];
  int          slot_ready [SLOTS];
  logic [63:0] slot_block [SLOTS];
  int          slot_last_line_reads [SLOTS];
  int          slots_in_use = 0;
  int          held [CHANNELS];
  int          issue_packet [CHANNELS];
  int          issue_block [CHANNELS];
  int          reserve_drops = 0;
  int          xoff_until [CHANNELS];
  int          reuse_slot = -1;
  int          xoff_since [CHANNELS];
  int          reserve_xoffs = 0;

  // slots issued to the scheduler, in the order of the reads
  bit          issued [SLOTS];
  int          issued_channel [SLOTS];
  logic [63:0] expect_address [SLOTS];
  int          expect_dwords [SLOTS];

  always @(posedge clk) begin
    if (!reset && slot_issue_valid) begin
      int c;
      int p;
      int k;
      int first;
      int stop;
      int tag;
      c = int'(slot_issue_channel);
      tag = int'(slot_issue_slot);
      p = issue_packet[c];
      k = issue_block[c];
      // a read past the last block of a packet starts the next one
      if (p >= 0 && p < packets[c].size() && k > 0 &&
          ({packets[c][p].address[63:9], 9'd0} + 64'(k) * 512 >= packets[c][p].address + 64'(packets[c][p].length))) begin
        p++;
        k = 0;
      end
      if (p < 0) begin
        p = 0;
        k = 0;
      end
      if (issued[tag] || slot_allocated[tag]) fail($sformatf("slot %0d issued while in use", tag));
      if (p >= packets[c].size() || p >= popped[c] + 1) begin
        fail($sformatf("read for channel %0d without a packet", c));
      end else begin
        packet_t pk;
        logic [63:0] block;
        pk = packets[c][p];
        block = {pk.address[63:9], 9'd0} + 64'(k) * 512;
        first = k == 0 ? int'(pk.address[8:0]) : 0;
        stop = (pk.address + 64'(pk.length) - block > 512) ? 512 : int'(pk.address + 64'(pk.length) - block);
        if (slot_issue_offset != pk.address[8:0] || int'(slot_issue_end) != stop) fail("slot_issue offsets");
        if (slot_issue_eop != (pk.address + 64'(pk.length) - block <= 512)) fail("slot_issue eop");
        issue_packet[c] = p;
        issue_block[c] = k + 1;
        if (handed[c] < p + 1) handed[c] = p + 1;
        issued[tag] = 1'b1;
        issued_channel[tag] = c;
        expect_address[tag] = block + 64'(first & ~3);
        expect_dwords[tag] = (((stop + 3) & ~3) - (first & ~3)) / 4;
        slot_channel[tag] = c;
        slot_packet[tag] = p;
        slot_start[tag] = first & ~3;
        slot_end[tag] = (stop + 3) & ~3;
        slot_block[tag] = block;
        slot_bad[tag] = 1'b0;
        data_reads++;
        if (slot_issue_reserve) reserve_reads++;
        if (bad_every != 0 && data_reads % bad_every == 5) begin
          slot_bad[tag] = 1'b1;
          packets[c][p].bad = 1'b1;
        end
        slots_in_use++;
        held[c]++;
        if (held[c] > max_held) max_held = held[c];
        if (reuse_slot < 0 && test_name == "slot_reuse") reuse_slot = tag;
        if (held[c] > ((int'(credit[7*c +: 7]) == 0) ? 1 : int'(credit[7*c +: 7])) + 4) begin
          fail($sformatf("channel %0d holds %0d slots", c, held[c]));
        end
        if (slots_in_use == SLOTS && !xon_core[c] && cycle - xoff_since[c] > 8) begin
          fail($sformatf("channel %0d took the last slot while XOFF", c));
        end
        if (xon_on_reserve && slots_in_use == SLOTS && reserve_xoffs < 6) begin
          reserve_xoffs++;
          xon_core[c] <= 1'b0;
          xoff_until[c] = cycle + xoff_hold;
        end
      end
    end
  end

  // request checks; the allocation follows the acceptance by a cycle
  bit           pending_valid = 1'b0;
  logic [255:0] pending_data;

  always @(posedge clk) begin
    if (!reset && pending_valid) begin
      logic [31:0] dw0, dw1, dw2, dw3, dw4;
      logic [63:0] address;
      int          dwords;
      int          tag;
      dw0 = pending_data[31:0];
      dw1 = pending_data[63:32];
      dw2 = pending_data[95:64];
      dw3 = pending_data[127:96];
      dw4 = pending_data[159:128];
      address = {dw2, dw3[31:2], 2'b00};
      dwords = int'(dw0[9:0]);
      tag = int'(dw1[15:8]);
      if (pending_data[255:160] != '0) fail("request beat has data past DW 4");
      if (dw0[31:29] == 3'b011) begin
        if (dw0[9:0] != 10'd1 || tag != 0 || dw1[7:0] != 8'h0F || dw4[31:16] != 16'd0) fail("write-back header");
        if (alloc_valid || dalloc_valid) fail("write-back allocates");
      end else if (dw0[31:29] != 3'b001 || dw0[28:24] != 5'd0) begin
        fail("request format");
      end else if (tag >= 64) begin
        if (!dalloc_valid || alloc_valid || int'(dalloc_channel) != tag - 64) fail("descriptor read allocation");
        if (int'(dalloc_bytes) != dwords * 4 || dalloc_start != address[6:0]) fail("descriptor read fields");
        if (dw1[7:0] != 8'hFF) fail("descriptor read byte enables");
      end else begin
        int c;
        c = issued_channel[tag];
        if (!alloc_valid || dalloc_valid) fail("data read without allocation");
        if (int'(alloc_slot) != tag) fail("slot and tag differ");
        if (!issued[tag]) fail($sformatf("read of slot %0d that was not issued to the scheduler", tag));
        if (slot_allocated[tag]) fail($sformatf("slot %0d allocated twice", tag));
        if (address != expect_address[tag]) fail($sformatf("channel %0d read address %h, expected %h", c, address, expect_address[tag]));
        if (dwords != expect_dwords[tag]) fail($sformatf("channel %0d read length %0d", c, dwords));
        if (dw1[3:0] != 4'hF || dw1[7:4] != (dwords == 1 ? 4'h0 : 4'hF)) fail("data read byte enables");
        if (int'(alloc_start) != slot_start[tag] || int'(alloc_end) != slot_end[tag]) fail("alloc offsets");
        issued[tag] = 1'b0;
        slot_allocated[tag] = 1'b1;
        slot_done[tag] = 1'b0;
        slot_progress[tag] = slot_start[tag];
        slot_ready[tag] = cycle + fill_delay_min + int'($urandom % (fill_delay_max - fill_delay_min + 1));
        slot_last_line_reads[tag] = 0;
        for (int b = 0; b < 512; b++) begin
          memory[tag][b] = 8'($urandom);
        end
      end
    end else if (!reset && (alloc_valid || dalloc_valid)) begin
      fail("allocation outside a request acceptance");
    end
    pending_valid = !reset && rq_valid && rq_ready;
    pending_data = rq_data;
    if (!reset) rq_ready <= int'($urandom % 1000) < rq_ready_permille;
  end

  // completions, one fill event a cycle, split at 64-byte boundaries
  int fill_pointer = 0;

  always @(posedge clk) begin
    fill_valid <= 1'b0;
    if (!reset && int'($urandom % 1000) < fill_permille) begin
      bit found;
      found = 1'b0;
      fill_pointer = int'($urandom % SLOTS);
      for (int i = 0; i < SLOTS && !found; i++) begin
        int s;
        s = (fill_pointer + i) % SLOTS;
        if (slot_allocated[s] && !slot_done[s] && slot_ready[s] <= cycle) begin
          int stop;
          found = 1'b1;
          if (slot_bad[s]) begin
            stop = slot_end[s];
          end else begin
            stop = ((slot_progress[s] / 64) + 1) * 64;
            if (stop > slot_end[s]) stop = slot_end[s];
            for (int b = slot_progress[s]; b < stop; b++) begin
              memory[s][b] = host_byte(slot_block[s] + 64'(b));
            end
          end
          slot_progress[s] = stop;
          slot_done[s] = stop == slot_end[s];
          fill_valid <= 1'b1;
          fill_slot <= 6'(s);
          fill_end <= 10'(stop);
          fill_done <= stop == slot_end[s];
          fill_bad <= slot_bad[s];
        end
      end
    end
  end

  // reads: data two cycles after the read is presented
  logic [255:0] read_stage0;
  logic [255:0] read_stage1;

  function automatic logic [255:0] line_data(input logic [9:0] line);
    logic [255:0] d;
    for (int b = 0; b < 32; b++) begin
      d[8*b +: 8] = memory[line[9:4]][32 * int'(line[3:0]) + b];
    end
    return d;
  endfunction

  task automatic check_read(input logic [9:0] line);
    int s;
    s = int'(line[9:4]);
    if (!slot_allocated[s]) begin
      fail($sformatf("read of line %0d of free slot %0d", line[3:0], s));
    end else if (!slot_done[s] && 32 * int'(line[3:0]) >= slot_progress[s]) begin
      fail($sformatf("read of unfilled line %0d of slot %0d", line[3:0], s));
    end
    if (slot_allocated[s] && int'(line[3:0]) == (slot_end[s] - 1) / 32) begin
      slot_last_line_reads[s]++;
    end
  endtask

  // A random set of banks is held in some cycles. The segmenter's own read
  // state is looked at to tell a read that waits on a free bank from one that
  // waits for room in the release queue.
  int          held_cycles = 0;
  int          reads_beside_block = 0;
  logic [3:0]  read_banks;

  assign read_banks = (4'b0001 << rd_line0[1:0]) | (rd_two ? 4'b0001 << rd_line1[1:0] : 4'b0000);

  always @(posedge clk) begin
    rd_block <= block_permille != 0 && int'($urandom % 1000) < block_permille ? 4'(1 + $urandom % 15) : 4'b0000;
    if (!reset && u_segmenter.burst_active && u_segmenter.read_need &&
        !(u_segmenter.last_beat && u_segmenter.frees_any && !u_segmenter.free_room)) begin
      if ((read_banks & rd_block) != 4'b0000) begin
        held_cycles++;
      end else begin
        if (rd_block != 4'b0000) reads_beside_block++;
        if (!rd_valid) fail($sformatf("read of banks %b held while rd_block holds %b", read_banks, rd_block));
      end
    end
    if (!reset && rd_valid) begin
      if ((read_banks & rd_block) != 4'b0000) fail($sformatf("read of banks %b presented while rd_block holds %b", read_banks, rd_block));
      check_read(rd_line0);
      if (rd_two) begin
        check_read(rd_line1);
        if (rd_line0[1:0] == rd_line1[1:0]) fail("two reads in one bank");
      end
    end
    read_stage0 <= rd_valid ? line_data(rd_line0) : 'x;
    read_stage1 <= (rd_valid && rd_two) ? line_data(rd_line1) : 'x;
    rd_data0 <= read_stage0;
    rd_data1 <= read_stage1;
  end

  // releases
  int last_line_reads_at_free [SLOTS];

  always @(posedge clk) begin
    if (!reset) begin
      if (free_valid != slot_free_valid || free_slot != slot_free_slot) fail("free and slot_free differ");
      if (free_valid) begin
        int s;
        s = int'(free_slot);
        if (!slot_allocated[s]) fail($sformatf("free of unallocated slot %0d", s));
        if (int'(slot_free_channel) != slot_channel[s]) fail($sformatf("free of slot %0d names channel %0d", s, slot_free_channel));
        if (!slot_done[s]) fail($sformatf("free of slot %0d before its request ended", s));
        last_line_reads_at_free[s] = slot_last_line_reads[s];
        slot_allocated[s] = 1'b0;
        slots_in_use--;
        held[slot_channel[s]]--;
      end
      if (reserve_drop_valid) begin
        int c;
        c = int'(reserve_drop_channel);
        reserve_drops++;
        issue_block[c]--;
        if (xon_core[c]) fail($sformatf("reserve of channel %0d dropped while XON", c));
      end
    end
  end

  // output FIFO and its checker
  int fifo_count = 0;
  int stream_channel = -1;
  int stream_left = 0;
  int stream_bytes = 0;
  bit cut [CHANNELS];
  int out_offset [CHANNELS];
  int beats_after_xoff [CHANNELS];
  int first_beat_cycle = -1;
  int last_beat_cycle = 0;
  int beats_written = 0;

  always @(posedge clk) begin
    int write;
    int read;
    write = 0;
    read = 0;
    if (!reset && ofifo_valid) begin
      int c;
      c = int'(ofifo_channel);
      write = 1;
      beats_written++;
      if (first_beat_cycle < 0) first_beat_cycle = cycle;
      last_beat_cycle = cycle;
      if (ofifo_flush && !ofifo_clear && ofifo_sop) flush_started++;
      if (!xon_core[c]) begin
        beats_after_xoff[c]++;
        if (beats_after_xoff[c] > 32) fail($sformatf("channel %0d: %0d beats after XOFF", c, beats_after_xoff[c]));
      end
      if (delivered[c] >= handed[c]) begin
        fail($sformatf("beat on channel %0d with no packet", c));
      end else begin
        packet_t pk;
        int      left;
        int      expect_bytes;
        pk = packets[c][delivered[c]];
        left = pk.length - out_offset[c];
        if (cut[c]) fail($sformatf("channel %0d continues a packet cut by a flush", c));
        if (stream_left == 0) begin
          expect_bytes = left > 256 ? 256 : left;
          stream_channel = c;
          stream_left = expect_bytes;
          stream_bytes = expect_bytes;
          if (int'(ofifo_bytes) != expect_bytes) fail($sformatf("channel %0d burst of %0d bytes, expected %0d", c, ofifo_bytes, expect_bytes));
        end else if (stream_channel != c) begin
          fail($sformatf("burst of channel %0d interleaved with channel %0d", stream_channel, c));
        end else if (int'(ofifo_bytes) != stream_bytes) begin
          fail("bytes changed within a burst");
        end
        if (ofifo_sop != (out_offset[c] == 0)) fail($sformatf("channel %0d sop %0d at offset %0d", c, ofifo_sop, out_offset[c]));
        for (int b = 0; b < 32 && b < left && b < stream_left; b++) begin
          logic [7:0] expect_byte;
          expect_byte = host_byte(pk.address + 64'(out_offset[c] + b));
          if (!pk.bad && ofifo_data[8*b +: 8] != expect_byte) begin
            fail($sformatf("channel %0d packet %0d byte %0d: %h, expected %h", c, delivered[c],
                           out_offset[c] + b, ofifo_data[8*b +: 8], expect_byte));
            break;
          end
        end
        begin
          int step;
          step = stream_left > 32 ? 32 : stream_left;
          out_offset[c] += step;
          stream_left -= step;
        end
        if (ofifo_eop != (out_offset[c] >= pk.length)) fail($sformatf("channel %0d eop at offset %0d of %0d", c, out_offset[c], pk.length));
        if (ofifo_err != (ofifo_eop && pk.bad)) fail($sformatf("channel %0d err %0d", c, ofifo_err));
        if (ofifo_err) error_packets++;
        if (ofifo_eop && !(pkt_done_valid && int'(pkt_done_channel) == c && !pkt_done_dropped)) fail("eop without pkt_done");
      end
    end
    if (!reset && pkt_done_valid) begin
      int c;
      c = int'(pkt_done_channel);
      if (pkt_done_dropped) begin
        dropped_packets++;
        if (test_name != "flush") fail("packet dropped without a flush");
        if (!cut[c]) fail($sformatf("channel %0d: packet dropped with no beat in the FIFO at the flush", c));
        cut[c] = 1'b0;
      end else if (cut[c]) begin
        fail($sformatf("channel %0d: packet cut by a flush not dropped", c));
      end else if (!ofifo_valid || ofifo_channel != pkt_done_channel || !ofifo_eop) begin
        fail("pkt_done without eop");
      end
      delivered[c]++;
      out_offset[c] = 0;
      done_packets++;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (xon_core[c]) begin
        beats_after_xoff[c] = 0;
        xoff_since[c] = cycle + 1;
      end
    end
    // the clear empties the FIFO of every beat written up to and including its own cycle
    if (ofifo_clear) begin
      fifo_count = 0;
      stream_left = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (out_offset[c] != 0) cut[c] = 1'b1;
      end
    end
    if (ofifo_flush) begin
      if (!ofifo_clear) fifo_count = fifo_count + write;
      if (fifo_count > 64) fail("FIFO overflow");
      ofifo_space <= '0;
    end else begin
      if (fifo_count > 0 && int'($urandom % 1000) < drain_permille) read = 1;
      fifo_count = fifo_count + write - read;
      if (fifo_count > 64) fail("FIFO overflow");
      ofifo_space <= 7'(64 - fifo_count);
    end
  end

  // XON restored after a hold
  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int c = 0; c < CHANNELS; c++) begin
      if (xoff_until[c] != 0 && cycle >= xoff_until[c]) begin
        xon_core[c] <= 1'b1;
        xoff_until[c] = 0;
      end
    end
  end

  // descriptor reads and write-backs on the side
  int side_requests = 0;

  always @(posedge clk) begin
    if (reset) begin
      dreq_valid <= 1'b0;
      wb_valid <= 1'b0;
    end else begin
      if (dreq_valid && dreq_ready) begin
        dreq_valid <= 1'b0;
        side_requests++;
      end else if (!dreq_valid && test_name == "bytes" && int'($urandom % 100) == 0) begin
        dreq_valid <= 1'b1;
        dreq_channel <= 6'($urandom);
        dreq_addr <= {32'h0000_0042, $urandom} & ~64'hF;
        dreq_count <= 3'(1 + $urandom % 4);
      end
      if (wb_valid && wb_ready) begin
        wb_valid <= 1'b0;
        side_requests++;
      end else if (!wb_valid && test_name == "bytes" && int'($urandom % 100) == 0) begin
        wb_valid <= 1'b1;
        wb_channel <= 6'($urandom);
        wb_addr <= {32'h0000_0077, $urandom} & ~64'h3;
        wb_head <= 16'($urandom);
      end
    end
  end

  // grants: one-beat bursts taken by the segmenter from the first XON
  int grants_counted = 0;
  int grant_beats = 0;
  int grant_first_cycle = -1;
  int grant_last_cycle = 0;

  always @(posedge clk) begin
    if (!reset && (test_name == "one_beat" || test_name == "one_channel" || test_name == "packed") && burst_pop && cycle >= 3000 && grants_counted < 56) begin
      if (burst_beats != 4'd1 && test_name != "packed") fail($sformatf("burst of %0d beats", burst_beats));
      if (grant_first_cycle < 0) grant_first_cycle = cycle;
      grant_last_cycle = cycle;
      grants_counted++;
      grant_beats += int'(burst_beats);
    end
  end

  // tests
  function automatic void set_credit(input int channel, input int value);
    credit[7*channel +: 7] = 7'(value);
  endfunction

  initial begin
    int limit;
    for (int c = 0; c < CHANNELS; c++) begin
      handed[c] = 0;
      popped[c] = 0;
      avail_at[c] = 0;
      delivered[c] = 0;
      held[c] = 0;
      issue_packet[c] = -1;
      issue_block[c] = 0;
      out_offset[c] = 0;
      cut[c] = 1'b0;
      beats_after_xoff[c] = 0;
      xoff_until[c] = 0;
      xoff_since[c] = 0;
    end
    for (int s = 0; s < SLOTS; s++) begin
      slot_allocated[s] = 1'b0;
      slot_done[s] = 1'b0;
      slot_bad[s] = 1'b0;
      slot_progress[s] = 0;
      slot_end[s] = 0;
      slot_ready[s] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "bytes";

    case (test_name)
      "bytes": begin
        int lengths [6] = '{1, 34, 40, 64, 1500, 16384};
        int rotations [5] = '{0, 2, 16, 28, 31};
        int n;
        n = 0;
        block_permille = 50;
        bad_every = 37;
        desc_ready_permille = 800;
        refill_max = 20;
        rq_ready_permille = 850;
        for (int c = 0; c < CHANNELS; c++) set_credit(c, 4);
        // carries through the upper address bits
        add_packet(30, 64'h0000_00FF_FFFF_E007, 16384);
        add_packet(31, 64'h7FFF_FFFF_FFFF_F3C0, 3000);
        for (int r = 0; r < 5; r++) begin
          for (int l = 0; l < 6; l++) begin
            for (int rep = 0; rep < 2; rep++) begin
              int c;
              c = n % 24;
              add_packet(c, channel_base(c) + 64'(n) * 64'h10000 + 64'(32 * ((n * 7) % 16) + rotations[r]) +
                         64'(rep * 256), lengths[l]);
              n++;
            end
          end
        end
      end
      "line_rate": begin
        fill_delay_min = 4;
        fill_delay_max = 8;
        fill_permille = 1000;
        drain_permille = 1000;
        set_credit(5, 64);
        for (int p = 0; p < 6; p++) begin
          add_packet(5, channel_base(5) + 64'(p) * 64'h8000 + (p < 3 ? 64'd0 : 64'd2), 16384);
        end
      end
      "one_beat", "one_channel": begin
        int channels;
        channels = test_name == "one_beat" ? 15 : 1;
        fill_delay_min = 4;
        fill_delay_max = 8;
        fill_permille = 1000;
        drain_permille = 1000;
        for (int c = 0; c < channels; c++) begin
          set_credit(c, 60 / channels);
          xon_core[c] = 1'b0;
          xoff_until[c] = 3000;
          for (int p = 0; p < 180 / channels; p++) begin
            add_packet(c, channel_base(c) + 64'(p) * 64'h200 + 64'(32 * ((p + c) % 16) + (p * 5 + c) % 8),
                       1 + (p * 11 + c * 7) % 24);
          end
        end
        max_cycles = 20000;
      end
      "packed": begin
        logic [63:0] address;
        fill_delay_min = 4;
        fill_delay_max = 8;
        fill_permille = 1000;
        drain_permille = 1000;
        set_credit(6, 60);
        xon_core[6] = 1'b0;
        xoff_until[6] = 3000;
        address = channel_base(6) + 64'd17;
        for (int p = 0; p < 150; p++) begin
          int length;
          length = (p % 7 == 6) ? 257 + (p * 13) % 200 : 1 + (p * 19) % 48;
          add_packet(6, address, length);
          address += 64'(length);
        end
      end
      "credit1": begin
        set_credit(9, 1);
        add_packet(9, channel_base(9) + 64'd128, 1024);
        add_packet(9, channel_base(9) + 64'h10000 + 64'd128, 1024);
        max_cycles = 20000;
      end
      "slot_reuse": begin
        set_credit(3, 4);
        add_packet(3, channel_base(3) + 64'd240, 1024);
        max_cycles = 20000;
      end
      "reserve": begin
        xon_on_reserve = 1'b1;
        for (int c = 0; c < CHANNELS; c++) begin
          set_credit(c, 1);
          add_packet(c, channel_base(c) + 64'h140, 600);
        end
        for (int c = 0; c < CHANNELS - 4; c++) begin
          xon_core[c] = 1'b0;
          xoff_until[c] = 1500;
        end
        max_cycles = 100000;
      end
      "pool": begin
        for (int c = 0; c < CHANNELS; c++) begin
          set_credit(c, 1);
          add_packet(c, channel_base(c) + 64'h040, 1500);
          add_packet(c, channel_base(c) + 64'h10000 + 64'h140, 1500);
        end
        fill_delay_min = 40;
        fill_delay_max = 400;
        block_permille = 30;
        drain_permille = 300;
        max_cycles = 200000;
      end
      "small": begin
        drain_permille = 300;
        fill_delay_min = 10;
        fill_delay_max = 40;
        for (int c = 0; c < 32; c++) begin
          set_credit(c, 8);
          for (int p = 0; p < 24; p++) begin
            add_packet(c, channel_base(c) + 64'(p) * 64'h200 + 64'((p * 13 + c) % 480), 1 + (p * 7 + c * 3) % 40);
          end
        end
      end
      "flush": begin
        for (int c = 0; c < 16; c++) begin
          set_credit(c, 3);
          for (int p = 0; p < 6; p++) begin
            add_packet(c, channel_base(c) + 64'(p) * 64'h4000 + 64'(p * 37 % 512), 64 + (p * 733 + c * 97) % 3000);
          end
        end
        // short packets, so that a clear often finds a first beat in the pipeline
        for (int c = 16; c < 24; c++) begin
          set_credit(c, 8);
          for (int p = 0; p < 40; p++) begin
            add_packet(c, channel_base(c) + 64'(p) * 64'h200 + 64'((p * 13 + c) % 480), 1 + (p * 7 + c * 3) % 40);
          end
        end
      end
      default: begin
        $display("unknown test %s", test_name);
        $finish;
      end
    endcase

    // released on a falling edge: released on the rising edge, it races the clock gates
    // in this simulator and the gated flip-flops load as if out of reset a cycle early
    repeat (8) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;

    limit = max_cycles;
    while (done_packets < total_packets && cycle < limit) begin
      @(posedge clk);
      if (test_name == "slot_reuse") begin
        // XOFF once the first burst is on its way, so the second waits
        if (beats_written == 1) xon_core[3] <= 1'b0;
        if (beats_written >= 1 && cycle % 400 == 0) xon_core[3] <= 1'b1;
      end
      ofifo_clear <= 1'b0;
      // every 350 cycles a clear 1 to 3 cycles after a packet's first burst is loaded, held
      // for 5 or 40 cycles
      if (test_name == "flush") begin
        if (cycle % 350 == 0) flush_armed = 1'b1;
        if (flush_armed && clear_cycle < 0 && burst_pop && burst_sop) clear_cycle = cycle + 1 + int'($urandom % 3);
        if (cycle == clear_cycle) begin
          ofifo_flush <= 1'b1;
          ofifo_clear <= 1'b1;
          flush_end = cycle + (flush_long ? 40 : 5);
          flush_long = !flush_long;
          flush_armed = 1'b0;
          clear_cycle = -1;
        end
        if (cycle == flush_end) ofifo_flush <= 1'b0;
      end
      if (test_name == "bytes" && cycle % 97 == 0) begin
        xon_core <= xon_core ^ (CHANNELS'(1) << ($urandom % CHANNELS));
      end
      if (test_name == "bytes" && cycle % 1000 == 0) begin
        xon_core <= '1;
      end
    end
    repeat (50) @(posedge clk);

    if (done_packets < total_packets) begin
      fail($sformatf("hang: %0d of %0d packets done after %0d cycles, %0d slots in use", done_packets,
                     total_packets, cycle, slots_in_use));
      for (int c = 0; c < CHANNELS; c++) begin
        if (delivered[c] < packets[c].size()) begin
          $display("  channel %0d: handed %0d delivered %0d of %0d, held %0d, need %0d, xon %0d", c, handed[c],
                   delivered[c], packets[c].size(), held[c], need[c], xon_core[c]);
        end
      end
    end
    if (slots_in_use != 0) fail($sformatf("%0d slots still in use", slots_in_use));
    if (test_name == "reserve" && reserve_drops == 0) fail("no reserve was dropped");
    if (test_name == "flush" && dropped_packets == 0) fail("no packet was dropped");
    if (test_name == "flush") begin
      $display("flush: %0d packets started in the pipeline at a clear and written after it", flush_started);
      if (flush_started == 0) fail("no packet started in the pipeline at a clear");
    end
    if (test_name == "bytes" && side_requests < 10) fail("too few descriptor reads and write-backs");
    if (test_name == "slot_reuse" && (reuse_slot < 0 || last_line_reads_at_free[reuse_slot] < 2)) begin
      fail("first slot released before the second burst read its last line");
    end
    if (test_name == "line_rate") begin
      real rate;
      rate = real'(beats_written) / real'(last_beat_cycle - first_beat_cycle + 1);
      $display("FIGURE segment_beat_rate %0.3f", rate);
      if (rate < 0.97) fail($sformatf("beat rate %0.3f below one a cycle", rate));
    end

    if (test_name == "one_beat" || test_name == "one_channel") begin
      real rate;
      rate = real'(grants_counted - 1) / real'(grant_last_cycle - grant_first_cycle);
      $display("FIGURE %s_grant_rate %0.3f", test_name, rate);
      if (grants_counted < 56) fail($sformatf("only %0d bursts held at XON", grants_counted));
      if (rate < 0.9) fail($sformatf("grant rate %0.3f below 0.9 a cycle", rate));
    end
    if (test_name == "packed") begin
      real rate;
      rate = real'(grant_beats) / real'(grant_last_cycle - grant_first_cycle + 1);
      $display("FIGURE packed_beat_rate %0.3f", rate);
      if (grants_counted < 56) fail($sformatf("only %0d bursts held at XON", grants_counted));
      if (rate < 0.806) fail($sformatf("beat rate %0.3f below 0.806 a cycle", rate));
    end

    $display("%s: %0d packets, %0d dropped, %0d with err, %0d beats, %0d reserve drops, %0d cycles, most slots held %0d, read held by rd_block %0d cycles, %0d reads beside it",
             test_name, done_packets, dropped_packets, error_packets, beats_written, reserve_drops, cycle, max_held,
             held_cycles, reads_beside_block);
    if (block_permille != 0 && (held_cycles == 0 || reads_beside_block == 0))
      fail("rd_block never held a read or never let one pass");
    if (test_name == "bytes" && error_packets == 0) fail("no packet ended with err");
    if (errors == 0) begin
      $display("PASS %s", test_name);
    end else begin
      $display("FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
