`timescale 1ns / 1ps

module tb_reorder;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic [255:0] rc_data = '0;
  logic         rc_last = 1'b0;
  logic         rc_valid = 1'b0;
  logic         rc_ready;
  logic         alloc_valid = 1'b0;
  logic [5:0]   alloc_slot = '0;
  logic [9:0]   alloc_start = '0;
  logic [9:0]   alloc_end = '0;
  logic         dalloc_valid = 1'b0;
  logic [5:0]   dalloc_channel = '0;
  logic [6:0]   dalloc_start = '0;
  logic [6:0]   dalloc_bytes = '0;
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
  logic         rd_valid = 1'b0;
  logic [9:0]   rd_line0 = '0;
  logic         rd_two = 1'b0;
  logic [9:0]   rd_line1 = '0;
  logic [255:0] rd_data0;
  logic [255:0] rd_data1;
  logic [3:0]   rd_block;
  logic         free_valid = 1'b0;
  logic [5:0]   free_slot = '0;
  logic         evt_cpl_status;
  logic         evt_unexpected;
  logic         evt_malformed;
  logic         evt_poisoned;

  always #0.5 clk = ~clk;

  rdma_reorder #(.CHANNELS(64)) dut (
    .clk,
    .reset,
    .scan_en(1'b0),
    .rc_data,
    .rc_last,
    .rc_valid,
    .rc_ready,
    .alloc_valid,
    .alloc_slot,
    .alloc_start,
    .alloc_end,
    .dalloc_valid,
    .dalloc_channel,
    .dalloc_start,
    .dalloc_bytes,
    .fill_valid,
    .fill_slot,
    .fill_end,
    .fill_bad,
    .fill_done,
    .dcpl_valid,
    .dcpl_channel,
    .dcpl_data,
    .dcpl_last,
    .dcpl_error,
    .rd_valid,
    .rd_line0,
    .rd_two,
    .rd_line1,
    .rd_data0,
    .rd_data1,
    .rd_block,
    .free_valid,
    .free_slot,
    .evt_cpl_status,
    .evt_unexpected,
    .evt_malformed,
    .evt_poisoned
  );

  // completion kinds
  localparam int GOOD = 0;
  localparam int POISONED = 1;
  localparam int UR = 2;
  localparam int CA = 3;
  localparam int BAD_ADDRESS = 4;
  localparam int TOO_LONG = 5;
  localparam int ODD_STATUS = 6;

  class tlp_c;
    logic [255:0] beats[$];
    int           slot;
    int           high[$];
    bit           measure;
  endclass

  class request_c;
    tlp_c tlps[$];
    int   slot;
  endclass

  class check_c;
    int       slot;
    int       line;
    bit       mask[32];
    byte      expect_byte[32];
  endclass

  int unsigned cycle;
  int          errors;
  int          latency_limit;
  int          latency_worst;
  int          noise_percent;
  int          gap_percent;
  int          rd_block_cycles;
  int          full_cycles;
  int          reads_beside_block;
  int          lines_checked;
  int          bytes_checked;
  int          fills_seen;
  int          descriptors_seen;

  // host side
  byte         host[64][512];
  bit          good[64][512];
  bit          slot_busy[64];
  bit          slot_done[64];
  bit          slot_bad[64];
  bit          slot_reserved[64];
  int          slot_start[64];
  int          slot_end[64];
  int          slot_fill[64];
  int          slot_checks[64];
  int          slot_tlps[64];
  int          free_slots[$];

  request_c    inflight[$];
  check_c      checks[$];
  check_c      read_pipe0[$];
  check_c      read_pipe1[$];
  int unsigned read_due[$];
  logic [95:0] descriptor_expect[64][$];
  int          descriptor_start[64];
  int          descriptor_bytes[64];

  int          expect_unexpected;
  int          expect_status;
  int          expect_malformed;
  int          expect_poisoned;
  int          seen_unexpected;
  int          seen_status;
  int          seen_malformed;
  int          seen_poisoned;

  int          alloc_queue[$];
  int          dalloc_queue[$];
  int          release_queue[$];

  int          latency_slot[$];
  int          latency_high[$];
  int unsigned latency_accept[$];

  function automatic void fail(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
    if (errors > 20)
      $fatal(1, "too many errors");
  endfunction

  // completion TLP, header in DW 0 to 2 and payload from DW 3
  function automatic tlp_c make_tlp(int tag, int status, bit with_data, bit poisoned,
                                    int lower_address, int byte_count, int length,
                                    logic [31:0] payload[$]);
    tlp_c         tlp = new;
    logic [31:0]  words[$];
    logic [255:0] beat;
    words.push_back({with_data ? 3'b010 : 3'b000, 5'b01010, 9'd0, poisoned, 4'd0, 10'(length)});
    words.push_back({16'd0, 3'(status), 1'b0, 12'(byte_count)});
    words.push_back({16'd0, 8'(tag), 1'b0, 7'(lower_address)});
    foreach (payload[i])
      words.push_back(payload[i]);
    while (words.size() % 8 != 0)
      words.push_back($urandom);
    for (int b = 0; b < words.size() / 8; b++) begin
      for (int w = 0; w < 8; w++)
        beat[32 * w +: 32] = words[8 * b + w];
      tlp.beats.push_back(beat);
      tlp.high.push_back(-1);
    end
    tlp.slot = -1;
    return tlp;
  endfunction

  function automatic logic [31:0] host_word(int slot, int offset);
    return {host[slot][offset + 3], host[slot][offset + 2], host[slot][offset + 1], host[slot][offset]};
  endfunction

  // data completion for bytes [from, to) of the slot's block
  function automatic tlp_c data_tlp(int slot, int from, int to, int kind, bit measure);
    logic [31:0] payload[$];
    tlp_c        tlp;
    int          length = (to - from) / 4;
    int          remaining = slot_end[slot] - from;
    int          address = from;
    int          status = 0;
    bit          with_data = 1;
    case (kind)
      UR: begin
        status = 1;
        with_data = 0;
        length = 0;
      end
      CA: begin
        status = 4;
        with_data = 0;
        length = 0;
      end
      ODD_STATUS: status = 6;
      BAD_ADDRESS: address = from + 4;
      TOO_LONG: length = remaining / 4 + 1;
      default: ;
    endcase
    for (int i = 0; i < (with_data ? length : 0); i++)
      payload.push_back(from + 4 * i < 512 ? host_word(slot, from + 4 * i) : $urandom);
    tlp = make_tlp(slot, status, with_data, kind == POISONED, address % 128, remaining, length, payload);
    tlp.slot = slot;
    tlp.measure = measure;
    if (kind == GOOD || kind == POISONED) begin
      for (int b = 0; b < tlp.beats.size(); b++) begin
        int last_word = b == 0 ? 5 : 5 + 8 * b;
        if (last_word > length)
          last_word = length;
        tlp.high[b] = from + 4 * last_word;
      end
      for (int i = from; i < to; i++)
        good[slot][i] = 1;
    end
    return tlp;
  endfunction

  // a data request split at completion boundaries of rcb bytes
  function automatic request_c data_request(int slot, int start, int stop, int rcb,
                                            int error_kind, int error_at, bit measure);
    request_c request = new;
    int       cuts[$];
    int       from = start;
    for (int boundary = (start / rcb + 1) * rcb; boundary < stop; boundary += rcb)
      if ($urandom % 3 != 0)
        cuts.push_back(boundary);
    cuts.push_back(stop);
    if (error_at >= cuts.size())
      error_at = cuts.size() - 1;
    request.slot = slot;
    foreach (cuts[i]) begin
      int kind = i == error_at ? error_kind : GOOD;
      request.tlps.push_back(data_tlp(slot, from, cuts[i], kind, measure));
      if (kind != GOOD && kind != POISONED)
        break;
      from = cuts[i];
    end
    if (error_kind != GOOD)
      slot_bad[slot] = 1;
    if (error_kind == POISONED)
      expect_poisoned++;
    else if (error_kind == UR || error_kind == CA || error_kind == ODD_STATUS)
      expect_status++;
    else if (error_kind == BAD_ADDRESS || error_kind == TOO_LONG)
      expect_malformed++;
    slot_tlps[slot] = request.tlps.size();
    return request;
  endfunction

  // descriptor read of count descriptors at address bits 6:0 = start
  function automatic request_c descriptor_request(int channel, int start, int count, int error_kind);
    request_c     request = new;
    logic [127:0] descriptors[$];
    int           from = start;
    int           stop = start + 16 * count;
    int           index = 0;
    bit           bad = 0;
    for (int d = 0; d < count; d++)
      descriptors.push_back({$urandom, $urandom, $urandom, $urandom});
    request.slot = -1;
    while (from < stop) begin
      int          to = (from / 64 + 1) * 64;
      int          kind = index == 0 ? error_kind : GOOD;
      logic [31:0] payload[$];
      if (to > stop || $urandom % 2 == 0)
        to = stop;
      for (int a = from; a < to; a += 4)
        payload.push_back(descriptors[(a - start) / 16][32 * ((a - start) % 16 / 4) +: 32]);
      if (kind == UR) begin
        payload.delete();
        request.tlps.push_back(make_tlp(64 + channel, 1, 0, 0, from % 128, stop - from, 0, payload));
      end else
        request.tlps.push_back(make_tlp(64 + channel, 0, 1, kind == POISONED, from % 128, stop - from, (to - from) / 4, payload));
      if (kind != GOOD)
        bad = 1;
      if (!bad)
        for (int a = from; a < to; a += 16)
          descriptor_expect[channel].push_back({14'd0, a + 16 == stop, 1'b0, descriptors[(a - start) / 16][79:0]});
      index++;
      if (kind == UR)
        break;
      from = to;
    end
    if (bad)
      descriptor_expect[channel].push_back({14'd0, 1'b1, 1'b1, 80'd0});
    if (error_kind == UR)
      expect_status++;
    if (error_kind == POISONED)
      expect_poisoned++;
    return request;
  endfunction

  function automatic request_c stray_request(int tag);
    request_c    request = new;
    logic [31:0] payload[$];
    for (int i = 0; i < 8; i++)
      payload.push_back($urandom);
    request.tlps.push_back(make_tlp(tag, 0, 1, 0, 0, 32, 8, payload));
    request.slot = -1;
    expect_unexpected++;
    return request;
  endfunction

  // start a data request: allocate, then queue its completions
  task automatic start_data(int slot, int start, int stop, int rcb, int error_kind, int error_at, bit measure);
    request_c request;
    slot_busy[slot] = 1;
    slot_done[slot] = 0;
    slot_bad[slot] = 0;
    slot_start[slot] = start;
    slot_end[slot] = stop;
    slot_fill[slot] = 0;
    slot_checks[slot] = 0;
    for (int i = 0; i < 512; i++) begin
      host[slot][i] = byte'($urandom);
      good[slot][i] = 0;
    end
    request = data_request(slot, start, stop, rcb, error_kind, error_at, measure);
    alloc_queue.push_back(slot);
    wait (alloc_queue.size() == 0);
    @(posedge clk);
    inflight.push_back(request);
  endtask

  task automatic start_descriptor(int channel, int start, int count, int error_kind);
    request_c request = descriptor_request(channel, start, count, error_kind);
    descriptor_start[channel] = start;
    descriptor_bytes[channel] = 16 * count;
    dalloc_queue.push_back(channel);
    wait (dalloc_queue.size() == 0);
    @(posedge clk);
    inflight.push_back(request);
  endtask

  // descriptor reads allocated first and returned back to back
  task automatic burst_descriptors(int first, int count, bit aligned);
    request_c requests[$];
    for (int c = first; c < first + count; c++) begin
      int start = aligned ? 0 : 16 * ($urandom % 8);
      int number = aligned ? 4 : 3;
      requests.push_back(descriptor_request(c, start, number, GOOD));
      descriptor_start[c] = start;
      descriptor_bytes[c] = 16 * number;
      dalloc_queue.push_back(c);
    end
    wait (dalloc_queue.size() == 0);
    @(posedge clk);
    foreach (requests[i])
      inflight.push_back(requests[i]);
  endtask

  function automatic int take_slot();
    int pick = $urandom % free_slots.size();
    int slot = free_slots[pick];
    free_slots.delete(pick);
    return slot;
  endfunction

  task automatic wait_idle();
    int quiet = 0;
    while (quiet < 20) begin
      @(posedge clk);
      quiet++;
      if (inflight.size() != 0 || checks.size() != 0 || rc_valid)
        quiet = 0;
      for (int s = 0; s < 64; s++)
        if (slot_busy[s] && !(slot_reserved[s] && slot_done[s] && slot_checks[s] == 0))
          quiet = 0;
      for (int c = 0; c < 64; c++)
        if (descriptor_expect[c].size() != 0)
          quiet = 0;
      if (cycle > 400000) begin
        for (int s = 0; s < 64; s++)
          if (slot_busy[s])
            $display("slot %0d busy, done %0d, fill %0d of %0d, %0d reads", s, slot_done[s], slot_fill[s], slot_end[s], slot_checks[s]);
        for (int c = 0; c < 64; c++)
          if (descriptor_expect[c].size() != 0)
            $display("channel %0d: %0d descriptors expected", c, descriptor_expect[c].size());
        $fatal(1, "time-out: %0d requests, %0d reads waiting, %0d reads due from %0d", inflight.size(), checks.size(), read_due.size(), read_due[0]);
      end
    end
  endtask

  // completion driver, beats of one TLP back to back
  tlp_c current;
  int   current_beat;

  initial begin
    current = null;
    forever begin
      @(negedge clk);
      if (current != null && current_beat == current.beats.size())
        current = null;
      if (current == null && inflight.size() != 0 && ($urandom % 100 >= gap_percent)) begin
        automatic int pick = $urandom % inflight.size();
        current = inflight[pick].tlps.pop_front();
        current_beat = 0;
        if (inflight[pick].tlps.size() == 0)
          inflight.delete(pick);
      end
      if (reset)
        current = null;
      if (current != null) begin
        rc_valid = 1'b1;
        rc_data = current.beats[current_beat];
        rc_last = current_beat == current.beats.size() - 1;
      end else begin
        rc_valid = 1'b0;
        rc_data = {8{$urandom}};
        rc_last = 1'b0;
      end
    end
  end

  // allocation, descriptor allocation and release
  initial forever begin
    @(negedge clk);
    alloc_valid = 1'b0;
    dalloc_valid = 1'b0;
    free_valid = 1'b0;
    if (alloc_queue.size() != 0) begin
      automatic int slot = alloc_queue.pop_front();
      alloc_valid = 1'b1;
      alloc_slot = 6'(slot);
      alloc_start = 10'(slot_start[slot] / 4 * 4);
      alloc_end = 10'(slot_end[slot]);
    end
    if (dalloc_queue.size() != 0) begin
      automatic int channel = dalloc_queue.pop_front();
      dalloc_valid = 1'b1;
      dalloc_channel = 6'(channel);
      dalloc_start = 7'(descriptor_start[channel]);
      dalloc_bytes = 7'(descriptor_bytes[channel]);
    end
    if (release_queue.size() != 0) begin
      free_valid = 1'b1;
      free_slot = 6'(release_queue.pop_front());
    end
  end

  // segmenter stand-in: checking reads first, then random reads for bank
  // conflicts, none of them on a bank that rd_block holds
  initial forever begin
    @(negedge clk);
    rd_valid = 1'b0;
    rd_two = 1'b0;
    if (!reset) begin
      if (checks.size() != 0) begin
        if (!rd_block[checks[0].line % 4]) begin
          automatic check_c first = checks.pop_front();
          rd_valid = 1'b1;
          rd_line0 = 10'(first.slot * 16 + first.line);
          read_pipe0.push_back(first);
          if (checks.size() != 0 && checks[0].line % 4 != first.line % 4 && !rd_block[checks[0].line % 4]) begin
            automatic check_c second = checks.pop_front();
            rd_two = 1'b1;
            rd_line1 = 10'(second.slot * 16 + second.line);
            read_pipe1.push_back(second);
          end else
            read_pipe1.push_back(null);
        end
      end else if ($urandom % 100 < noise_percent) begin
        automatic logic [9:0] line0 = 10'($urandom);
        automatic logic       two = 1'($urandom);
        automatic logic [9:0] line1 = {line0[9:2] + 8'($urandom), line0[1:0] + 2'd1 + 2'($urandom % 3)};
        if ((banks_of(1'b1, line0, two, line1) & rd_block) == 4'b0000) begin
          rd_valid = 1'b1;
          rd_line0 = line0;
          rd_two = two;
          rd_line1 = line1;
          read_pipe0.push_back(null);
          read_pipe1.push_back(null);
        end
      end
    end
  end

  function automatic void compare_line(check_c check, logic [255:0] data);
    lines_checked++;
    for (int b = 0; b < 32; b++)
      if (check.mask[b]) begin
        bytes_checked++;
        if (data[8 * b +: 8] !== check.expect_byte[b])
          fail($sformatf("slot %0d line %0d byte %0d read %02x, host %02x", check.slot, check.line, b,
                         data[8 * b +: 8], check.expect_byte[b]));
      end
  endfunction

  function automatic void queue_checks(int slot, int from, int to);
    for (int line = from / 32; line <= (to - 1) / 32; line++) begin
      check_c check = new;
      check.slot = slot;
      check.line = line;
      for (int b = 0; b < 32; b++) begin
        int offset = 32 * line + b;
        check.mask[b] = offset >= slot_start[slot] && offset < to && good[slot][offset];
        check.expect_byte[b] = host[slot][offset];
      end
      checks.push_back(check);
      slot_checks[slot]++;
    end
  endfunction

  // monitors
  int unsigned reset_end;
  bit          reset_seen;
  bit          ring_was_full;

  function automatic logic [3:0] banks_of(logic valid, logic [9:0] line0, logic two, logic [9:0] line1);
    return valid ? (4'b0001 << line0[1:0]) | (two ? 4'b0001 << line1[1:0] : 4'b0000) : 4'b0000;
  endfunction

  // the outputs are registers with a synchronous reset, so they are checked
  // from the second edge of a reset on
  always @(posedge clk) begin
    if (reset) begin
      if (reset_seen && (rc_ready || fill_valid || dcpl_valid || rd_block || evt_unexpected || evt_cpl_status ||
          evt_malformed || evt_poisoned))
        fail("output active in reset");
      reset_seen = 1;
      ring_was_full = 0;
      read_due.delete();
      read_pipe0.delete();
      read_pipe1.delete();
      reset_end = cycle + 1;
    end else begin
      reset_seen = 0;

      // held banks
      if (rd_block != 4'b0000) begin
        rd_block_cycles++;
        if (rd_valid)
          reads_beside_block++;
      end
      if ((banks_of(rd_valid, rd_line0, rd_two, rd_line1) & rd_block) != 4'b0000)
        fail($sformatf("read of banks %b presented while rd_block holds %b",
                       banks_of(rd_valid, rd_line0, rd_two, rd_line1), rd_block));

      // The ring count is taken from inside the DUT, since no port shows it. A
      // cycle that starts with a full ring must write the head group, and only
      // such a cycle may hold a bank.
      if (rd_block != 4'b0000 && dut.u_banks.count != 3'd5)
        fail($sformatf("rd_block %b with %0d beats in the ring", rd_block, dut.u_banks.count));
      if (ring_was_full && !fill_valid)
        fail("full ring left its head group unwritten");
      ring_was_full = dut.u_banks.count == 3'd5;
      if (ring_was_full)
        full_cycles++;

      // rc_ready rises in the first cycle after reset and stays high
      if (rc_valid) begin
        if (!rc_ready) begin
          if (cycle > reset_end)
            fail("rc_ready low");
        end else begin
          if (current.measure && current.high[current_beat] >= 0) begin
            latency_slot.push_back(current.slot);
            latency_high.push_back(current.high[current_beat]);
            latency_accept.push_back(cycle);
          end
          current_beat++;
        end
      end

      if (fill_valid) begin
        automatic int slot = fill_slot;
        fills_seen++;
        if (!slot_busy[slot] || slot_done[slot])
          fail($sformatf("fill event for idle slot %0d", slot));
        else if (fill_end < slot_fill[slot] || fill_end > slot_end[slot])
          fail($sformatf("slot %0d fill end %0d after %0d, request end %0d", slot, fill_end, slot_fill[slot], slot_end[slot]));
        else begin
          if (fill_bad && !slot_bad[slot])
            fail($sformatf("slot %0d marked bad", slot));
          if (fill_done && (fill_end != slot_end[slot] || fill_bad != slot_bad[slot]))
            fail($sformatf("slot %0d done at %0d bad %0d, expected %0d bad %0d", slot, fill_end, fill_bad, slot_end[slot], slot_bad[slot]));
          for (int i = latency_slot.size() - 1; i >= 0; i--)
            if (latency_slot[i] == slot && latency_high[i] <= int'(fill_end)) begin
              automatic int latency = int'(cycle - latency_accept[i]);
              if (latency > latency_worst)
                latency_worst = latency;
              latency_slot.delete(i);
              latency_high.delete(i);
              latency_accept.delete(i);
            end
          if (int'(fill_end) > slot_fill[slot])
            queue_checks(slot, slot_fill[slot] > slot_start[slot] ? slot_fill[slot] : slot_start[slot], fill_end);
          slot_fill[slot] = fill_end;
          slot_done[slot] = fill_done;
        end
      end

      if (read_due.size() != 0 && read_due[0] == cycle) begin
        automatic check_c check0 = read_pipe0.pop_front();
        automatic check_c check1 = read_pipe1.pop_front();
        void'(read_due.pop_front());
        if (check0 != null) begin
          compare_line(check0, rd_data0);
          slot_checks[check0.slot]--;
        end
        if (check1 != null) begin
          compare_line(check1, rd_data1);
          slot_checks[check1.slot]--;
        end
      end
      if (rd_valid)
        read_due.push_back(cycle + 2);

      if (dcpl_valid) begin
        descriptors_seen++;
        if (descriptor_expect[dcpl_channel].size() == 0)
          fail($sformatf("descriptor for channel %0d not expected", dcpl_channel));
        else begin
          automatic logic [95:0] expected = descriptor_expect[dcpl_channel].pop_front();
          if (dcpl_error !== expected[80] || dcpl_last !== expected[81] ||
              (!dcpl_error && dcpl_data !== {48'd0, expected[79:0]}))
            fail($sformatf("channel %0d descriptor %h last %0d error %0d, expected %h last %0d error %0d",
                           dcpl_channel, dcpl_data, dcpl_last, dcpl_error, expected[79:0], expected[81], expected[80]));
        end
      end

      seen_unexpected += int'(evt_unexpected);
      seen_status += int'(evt_cpl_status);
      seen_malformed += int'(evt_malformed);
      seen_poisoned += int'(evt_poisoned);

      // release finished slots once their lines have been read
      for (int s = 0; s < 64; s++)
        if (slot_busy[s] && slot_done[s] && slot_checks[s] == 0 && !slot_reserved[s]) begin
          automatic bit pending = 0;
          foreach (inflight[r])
            if (inflight[r].slot == s)
              pending = 1;
          if (current != null && current.slot == s)
            pending = 1;
          if (!pending) begin
            slot_busy[s] = 0;
            release_queue.push_back(s);
            free_slots.push_back(s);
          end
        end
    end
    cycle++;
  end

  // test sequence
  int lengths[14];
  int stray;
  int late;

  initial begin
    if (!$value$plusargs("latency_limit=%d", latency_limit))
      latency_limit = 6;
    lengths = '{4, 8, 16, 20, 28, 32, 36, 48, 60, 64, 100, 128, 200, 448};
    for (int s = 0; s < 64; s++)
      free_slots.push_back(s);
    noise_percent = 0;
    gap_percent = 0;

    repeat (5) @(posedge clk);
    #0.2 reset = 1'b0;
    repeat (3) @(posedge clk);

    // one request at a time, every start DW in a line, several lengths
    for (int start = 0; start < 64; start += 4)
      foreach (lengths[n]) begin
        automatic int base = start + 32 * ($urandom % 15);
        if (base + lengths[n] <= 512) begin
          start_data(take_slot(), base, base + lengths[n], 64 << ($urandom % 2), GOOD, -1, 1);
          wait_idle();
        end
      end
    $display("isolated requests done at cycle %0d, worst latency %0d", cycle, latency_worst);

    // the latency case: a 48-byte read at a 512-byte boundary
    start_data(take_slot(), 0, 48, 64, GOOD, -1, 1);
    wait_idle();

    // whole blocks split at 64 and 128 bytes, many tags interleaved between TLPs
    noise_percent = 30;
    gap_percent = 10;
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 24; i++)
        start_data(take_slot(), 0, 512, 64 << (i % 2), GOOD, -1, 0);
      wait_idle();
    end

    // misaligned requests of every size, interleaved
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < 32; i++) begin
        automatic int start = 4 * ($urandom % 128);
        automatic int stop = start + 4 * (1 + $urandom % ((512 - start) / 4));
        start_data(take_slot(), start, stop, 64 << ($urandom % 2), GOOD, -1, 0);
      end
      wait_idle();
    end
    $display("data requests done at cycle %0d", cycle);

    // error cases
    start_data(take_slot(), 0, 512, 64, UR, 0, 0);
    start_data(take_slot(), 0, 512, 64, CA, 2, 0);
    start_data(take_slot(), 64, 384, 128, POISONED, 1, 0);
    start_data(take_slot(), 8, 300, 64, BAD_ADDRESS, 1, 0);
    start_data(take_slot(), 100, 200, 64, BAD_ADDRESS, 0, 0);
    start_data(take_slot(), 0, 512, 64, TOO_LONG, 3, 0);
    start_data(take_slot(), 256, 260, 64, TOO_LONG, 0, 0);
    start_data(take_slot(), 4, 24, 64, POISONED, 0, 0);
    start_data(take_slot(), 128, 512, 128, ODD_STATUS, 1, 0);
    wait_idle();

    // unexpected tags: a free slot, a tag above 127, an idle descriptor tag,
    // and a completion after its request ended
    stray = take_slot();
    inflight.push_back(stray_request(stray));
    inflight.push_back(stray_request(200));
    inflight.push_back(stray_request(127));
    wait_idle();
    free_slots.push_back(stray);
    late = take_slot();
    slot_reserved[late] = 1;
    start_data(late, 0, 64, 64, GOOD, -1, 0);
    wait_idle();
    inflight.push_back(stray_request(late));
    wait_idle();
    slot_reserved[late] = 0;
    repeat (2) @(posedge clk);
    $display("error cases done at cycle %0d", cycle);

    // descriptor reads, alone and back to back on eight channels
    for (int c = 0; c < 8; c++)
      start_descriptor(c, 16 * ($urandom % 8), 1 + $urandom % 4, GOOD);
    wait_idle();
    gap_percent = 0;
    for (int round = 0; round < 4; round++) begin
      burst_descriptors(8 * round, 8, round % 2 == 0);
      wait_idle();
    end
    start_descriptor(40, 0, 4, UR);
    start_descriptor(41, 48, 4, POISONED);
    wait_idle();
    $display("descriptor reads done at cycle %0d", cycle);

    // 16-byte completions at offset 24, two lines a beat, back to back
    noise_percent = 60;
    gap_percent = 0;
    for (int round = 0; round < 4; round++) begin
      automatic int slots[$];
      for (int i = 0; i < 60; i++)
        slots.push_back(take_slot());
      foreach (slots[i]) begin
        automatic int slot = slots[i];
        slot_busy[slot] = 1;
        slot_done[slot] = 0;
        slot_bad[slot] = 0;
        slot_start[slot] = 24;
        slot_end[slot] = 40;
        slot_fill[slot] = 0;
        slot_checks[slot] = 0;
        for (int b = 0; b < 512; b++) begin
          host[slot][b] = byte'($urandom);
          good[slot][b] = 0;
        end
        alloc_queue.push_back(slot);
      end
      wait (alloc_queue.size() == 0);
      @(posedge clk);
      foreach (slots[i])
        inflight.push_back(data_request(slots[i], 24, 40, 64, GOOD, -1, 0));
      wait_idle();
    end
    $display("small completions done at cycle %0d, ring full %0d cycles, rd_block set %0d cycles, %0d reads beside it",
             cycle, full_cycles, rd_block_cycles, reads_beside_block);

    // mixed traffic with errors and descriptors
    noise_percent = 50;
    gap_percent = 5;
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 40; i++) begin
        automatic int start = 4 * ($urandom % 128);
        automatic int stop = start + 4 * (1 + $urandom % ((512 - start) / 4));
        automatic int kind = $urandom % 10 < 8 ? GOOD : 1 + $urandom % 6;
        start_data(take_slot(), start, stop, 64 << ($urandom % 2), kind, $urandom % 3, 0);
      end
      for (int c = 48; c < 56; c++)
        start_descriptor(c, 16 * ($urandom % 8), 1 + $urandom % 4, $urandom % 8 == 0 ? UR : GOOD);
      wait_idle();
    end

    // core reset in mid-traffic, then traffic from the first cycle after it
    noise_percent = 20;
    for (int i = 0; i < 12; i++)
      start_data(take_slot(), 0, 512, 64, GOOD, -1, 0);
    start_descriptor(60, 0, 4, GOOD);
    repeat (25) @(posedge clk);
    @(negedge clk);
    reset = 1'b1;
    inflight.delete();
    checks.delete();
    repeat (4) @(negedge clk);
    latency_slot.delete();
    latency_high.delete();
    latency_accept.delete();
    descriptor_expect[60].delete();
    free_slots.delete();
    release_queue.delete();
    for (int s = 0; s < 64; s++) begin
      if (slot_busy[s])
        stray = s;
      slot_busy[s] = 0;
      free_slots.push_back(s);
    end
    free_slots.delete(stray);
    reset = 1'b0;
    inflight.push_back(stray_request(stray));
    for (int i = 0; i < 12; i++)
      start_data(take_slot(), 4 * ($urandom % 64), 512, 64, GOOD, -1, 0);
    wait_idle();
    free_slots.push_back(stray);
    $display("reset case done at cycle %0d", cycle);

    if (seen_unexpected != expect_unexpected || seen_status != expect_status ||
        seen_malformed != expect_malformed || seen_poisoned != expect_poisoned)
      fail($sformatf("events unexpected %0d/%0d status %0d/%0d malformed %0d/%0d poisoned %0d/%0d",
                     seen_unexpected, expect_unexpected, seen_status, expect_status,
                     seen_malformed, expect_malformed, seen_poisoned, expect_poisoned));

    $display("FIGURE cpl_to_readable_cycles %0d", latency_worst);
    $display("%0d cycles, %0d fill events, %0d lines and %0d bytes checked, %0d descriptors",
             cycle, fills_seen, lines_checked, bytes_checked, descriptors_seen);
    $display("ring full %0d cycles, rd_block set %0d cycles, %0d reads beside it",
             full_cycles, rd_block_cycles, reads_beside_block);
    $display("events: %0d unexpected, %0d status, %0d malformed, %0d poisoned",
             seen_unexpected, seen_status, seen_malformed, seen_poisoned);
    if (reads_beside_block == 0)
      fail("no read presented beside a held bank");
    if (latency_worst > latency_limit)
      fail($sformatf("completion to readable %0d cycles, limit %0d", latency_worst, latency_limit));
    if (errors != 0)
      $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS");
    $finish;
  end

endmodule
