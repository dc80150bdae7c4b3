module rdma_pcie_completer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] rq_data,
  input  logic         rq_last,
  input  logic         rq_valid,
  output logic         rq_ready,
  output logic [255:0] rc_data,
  output logic         rc_last,
  output logic         rc_valid,
  input  logic         rc_ready
);

  import rdma_tb_pkg::*;
  import rdma_ref_model::*;

  localparam int TAGS = 256;

  // outstanding requests by tag
  bit t_valid[TAGS];
  longint unsigned t_address[TAGS];
  int t_bytes[TAGS];
  int t_sent[TAGS];
  longint t_ready[TAGS];
  bit t_descriptor[TAGS];
  int t_channel[TAGS];
  rdma_packet t_packet[TAGS];
  int t_rcb[TAGS];
  int t_combine[TAGS];
  error_kind_t t_error[TAGS];
  int t_error_at[TAGS];
  int t_completions[TAGS];
  bit t_poisoned[TAGS];
  int t_descriptors[TAGS];
  longint t_order[TAGS];
  int outstanding[$];

  // test controls
  longint extra_delay[longint unsigned];
  error_kind_t descriptor_inject[CHANNELS];
  int descriptor_inject_skip[CHANNELS];
  logic [7:0] unexpected_tags[$];

  // completion in transmission
  logic [255:0] beats[$];
  int tlp_tag = 0;
  bit tlp_unexpected = 0;
  longint unsigned tlp_first = 0;
  int tlp_dws = 0;
  int tlp_beat = 0;
  error_kind_t tlp_error = ERR_NONE;
  bit tlp_detached = 0;
  int tlp_bytes = 0;

  // statistics
  longint cycle = 0;
  longint issue_count = 0;
  longint up_cycles = 0;
  bit ready_seen = 0;
  bit measure = 0;
  longint rc_valid_cycles = 0;
  longint rc_accepted = 0;
  int data_reads = 0;
  int descriptor_reads = 0;
  int writebacks = 0;
  int max_data_outstanding = 0;
  int read_channels[$];
  int last_data_tag[CHANNELS];
  int data_outstanding = 0;
  bit flush_pending = 0;
  bit batch_open = 0;
  longint last_descriptor_issue = 0;

  initial begin
    rq_ready = 0;
    rc_valid = 0;
    rc_last = 0;
    rc_data = '0;
    for (int i = 0; i < TAGS; i++)
      t_valid[i] = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      descriptor_inject[c] = ERR_NONE;
      descriptor_inject_skip[c] = 0;
    end
  end

  function automatic void inject_descriptor_error(int c, error_kind_t kind, int skip);
    descriptor_inject[c] = kind;
    descriptor_inject_skip[c] = skip;
  endfunction

  function automatic void send_unexpected(logic [7:0] tag);
    unexpected_tags.push_back(tag);
  endfunction

  function automatic void delay_block(longint unsigned address, int delay_ns);
    extra_delay[address >> 9] = delay_ns;
  endfunction

  function automatic void show_outstanding();
    foreach (outstanding[i])
      $display("  tag %0d: %0d bytes at %h, %0d sent, ready at cycle %0d (now %0d), channel %0d%s", outstanding[i],
               t_bytes[outstanding[i]], t_address[outstanding[i]], t_sent[outstanding[i]], t_ready[outstanding[i]], cycle,
               t_channel[outstanding[i]], t_descriptor[outstanding[i]] ? " descriptor" : "");
    $display("  completion beats waiting %0d, rq_valid %0b rq_ready %0b", beats.size(), rq_valid, rq_ready);
  endfunction

  function automatic void flush();
    foreach (outstanding[i])
      t_valid[outstanding[i]] = 0;
    outstanding.delete();
    beats.delete();
    unexpected_tags.delete();
    data_outstanding = 0;
    batch_open = 0;
  endfunction

  function automatic void drop_tag(int tag);
    t_valid[tag] = 0;
    foreach (outstanding[i])
      if (outstanding[i] == tag) begin
        outstanding.delete(i);
        break;
      end
    if (!t_descriptor[tag])
      data_outstanding--;
  endfunction

  // request decode
  function automatic void take_request(logic [255:0] data, logic last);
    logic [31:0] dw0 = data[31:0];
    logic [31:0] dw1 = data[63:32];
    logic [31:0] dw2 = data[95:64];
    logic [31:0] dw3 = data[127:96];
    logic [2:0] fmt = dw0[31:29];
    int length = int'(dw0[9:0]);
    int tag = int'(dw1[15:8]);
    longint unsigned address = {dw2, dw3[31:2], 2'b00};
    int bytes;
    string message;
    rdma_packet packet;
    int c;
    int block;
    int in_flight;
    string header = $sformatf("%h %h %h %h", dw0, dw1, dw2, dw3);

    if (!last)
      bench_fail({"request beat without rq_last: ", header});
    if (dw0[28:24] != 0 || dw0[23:10] != 0 || dw1[31:16] != 0 || dw3[1:0] != 0)
      bench_fail({"request header with nonzero reserved bits: ", header});
    if (dw1[3:0] != 4'hF)
      bench_fail({"request first byte enables not 4'hF: ", header});
    if (length == 0 || length > 128)
      bench_fail($sformatf("request length %0d DW: %s", length, header));
    if (dw1[7:4] != ((length == 1) ? 4'h0 : 4'hF))
      bench_fail({"request last byte enables wrong for its length: ", header});
    bytes = 4 * length;
    issue_count++;

    if (fmt == 3'b011) begin
      if (tag != 0 || length != 1)
        bench_fail($sformatf("write-back with tag %0d and %0d DW", tag, length));
      message = writeback(address, data[159:128]);
      if (message != "")
        bench_fail(message);
      writebacks++;
      return;
    end
    if (fmt != 3'b001)
      bench_fail($sformatf("request with Fmt %b", fmt));
    if (tag >= 128)
      bench_fail($sformatf("read with tag %0d", tag));
    if (t_valid[tag])
      bench_fail($sformatf("read at %h with tag %0d, still outstanding for %0d bytes at %h with %0d sent",
                           address, tag, t_bytes[tag], t_address[tag], t_sent[tag]));

    t_valid[tag] = 1;
    t_address[tag] = address;
    t_bytes[tag] = bytes;
    t_sent[tag] = 0;
    t_completions[tag] = 0;
    t_poisoned[tag] = 0;
    t_descriptors[tag] = 0;
    t_order[tag] = issue_count;
    t_error[tag] = ERR_NONE;
    t_error_at[tag] = 0;
    t_packet[tag] = null;
    t_rcb[tag] = (rcb_bytes != 0) ? rcb_bytes : (chance(50) ? 64 : 128);
    t_combine[tag] = combine_pct;
    outstanding.push_back(tag);

    if (tag >= 64) begin
      c = tag - 64;
      message = check_descriptor_read(c, address, bytes);
      if (message != "")
        bench_fail(message);
      descriptor_issued(c);
      t_descriptor[tag] = 1;
      t_channel[tag] = c;
      t_ready[tag] = cycle + longint'(range(latency_min_ns, descriptor_latency_max_ns));
      if (descriptor_inject[c] != ERR_NONE) begin
        if (descriptor_inject_skip[c] == 0) begin
          t_error[tag] = descriptor_inject[c];
          t_rcb[tag] = 64;
          t_combine[tag] = 0;
          descriptor_inject[c] = ERR_NONE;
        end else
          descriptor_inject_skip[c]--;
      end
      descriptor_reads++;
      last_descriptor_issue = cycle;
      return;
    end

    if (!global_enable && $realtime > global_disable_time + 2.0)
      bench_fail($sformatf("data read at %h while CONTROL.enable is 0", address));
    if ((address >> 9) != ((address + 64'(bytes) - 1) >> 9))
      bench_fail($sformatf("data read at %h of %0d bytes crosses a 512-byte boundary", address, bytes));
    c = match_data_read(address, bytes, packet);
    if (c < 0) begin
      show_reads(address);
      bench_fail($sformatf("data read at %h of %0d bytes, tag %0d, matches no channel's next read", address, bytes, tag));
      return;
    end
    t_descriptor[tag] = 0;
    t_channel[tag] = c;
    t_packet[tag] = packet;
    in_flight = 0;
    foreach (outstanding[i])
      if (!t_descriptor[outstanding[i]] && t_channel[outstanding[i]] == c)
        in_flight++;
    if (in_flight > reads_allowed(c))
      bench_fail($sformatf("%0d data reads in flight on channel %0d, credit %0d", in_flight, c, credit_limit[c]));
    t_ready[tag] = cycle + longint'(range(latency_min_ns, latency_max_ns));
    if (extra_delay.exists(address >> 9))
      t_ready[tag] += extra_delay[address >> 9];
    block = int'((address >> 9) - (packet.address >> 9));
    if (packet.inject != ERR_NONE && block == packet.inject_block) begin
      t_error[tag] = packet.inject;
      t_error_at[tag] = packet.inject_completion;
      t_rcb[tag] = 64;
      t_combine[tag] = 0;
      packet.inject = ERR_NONE;
    end
    if (c == trace_channel)
      $display("%0.3f trace: read tag %0d at %h of %0d bytes for packet %0d", $realtime, tag, address, bytes, packet.index);
    data_reads++;
    read_channels.push_back(c);
    last_data_tag[c] = tag;
    data_outstanding++;
    if (data_outstanding > max_data_outstanding)
      max_data_outstanding = data_outstanding;
  endfunction

  // completion build
  function automatic void build_completion(int tag);
    longint unsigned address = t_address[tag] + 64'(t_sent[tag]);
    int remaining = t_bytes[tag] - t_sent[tag];
    int rcb = t_rcb[tag];
    int size;
    int dws;
    int payload_dws;
    logic [31:0] dw0;
    logic [31:0] dw1;
    logic [31:0] dw2;
    logic [31:0] payload[$];
    logic [255:0] beat;
    logic [2:0] status = 3'b000;
    bit poisoned = 0;
    bit with_data = 1;
    int lower;
    error_kind_t error = ERR_NONE;

    size = int'(((address / 64'(rcb)) + 1) * 64'(rcb) - address);
    if (size > remaining)
      size = remaining;
    while (size < remaining && chance(t_combine[tag]))
      size += (remaining - size < rcb) ? remaining - size : rcb;
    if (t_error[tag] != ERR_NONE && (t_completions[tag] >= t_error_at[tag] || size == remaining))
      error = t_error[tag];

    dws = size / 4;
    lower = int'(address[6:0]);
    case (error)
      ERR_UR: begin
        status = 3'b001;
        with_data = 0;
      end
      ERR_CA: begin
        status = chance(50) ? 3'b100 : 3'b010;
        with_data = 0;
      end
      ERR_POISON:
        poisoned = 1;
      ERR_POISON_LOWER_ADDRESS: begin
        poisoned = 1;
        lower = int'(address[6:0]) ^ 7'h08;
      end
      ERR_LOWER_ADDRESS:
        lower = int'(address[6:0]) ^ 7'h08;
      ERR_OVERLONG:
        dws = remaining / 4 + 8;
      default: ;
    endcase

    payload_dws = with_data ? dws : 0;
    dw0 = {$urandom} & 32'h00FF_BC00;
    dw0[31:29] = with_data ? 3'b010 : 3'b000;
    dw0[28:24] = 5'b01010;
    dw0[14] = poisoned;
    dw0[9:0] = 10'(payload_dws);
    dw1 = {$urandom} & 32'hFFFF_1000;
    dw1[15:13] = status;
    dw1[11:0] = 12'((error == ERR_OVERLONG) ? remaining + 32 : remaining);
    dw2 = {$urandom} & 32'hFFFF_0080;
    dw2[15:8] = 8'(tag);
    dw2[6:0] = 7'(lower);

    for (int i = 0; i < payload_dws; i++)
      payload.push_back(host_dw(address + 64'(4 * i)));

    beat = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    beat[95:0] = {dw2, dw1, dw0};
    for (int i = 0; i < 5 && i < payload_dws; i++)
      beat[96 + 32 * i +: 32] = payload[i];
    beats.push_back(beat);
    for (int first = 5; first < payload_dws; first += 8) begin
      beat = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      for (int i = 0; i < 8 && first + i < payload_dws; i++)
        beat[32 * i +: 32] = payload[first + i];
      beats.push_back(beat);
    end

    tlp_tag = tag;
    tlp_unexpected = 0;
    tlp_detached = 0;
    tlp_first = address;
    tlp_dws = (error == ERR_LOWER_ADDRESS || error == ERR_POISON_LOWER_ADDRESS || error == ERR_OVERLONG) ? 0 : payload_dws;
    tlp_beat = 0;
    tlp_error = error;
    tlp_bytes = size;
  endfunction

  function automatic void build_unexpected(logic [7:0] tag);
    logic [255:0] beat = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    beat[31:0] = {3'b010, 5'b01010, 14'h0, 10'd4};
    beat[63:32] = {16'h0, 3'b000, 1'b0, 12'd16};
    beat[95:64] = {16'h0, tag, 8'h00};
    beats.push_back(beat);
    tlp_tag = tag;
    tlp_unexpected = 1;
    tlp_detached = 1;
    tlp_dws = 0;
    tlp_beat = 0;
    tlp_error = ERR_NONE;
  endfunction

  // bytes of a completion that reached the block
  function automatic void beat_arrived();
    int first = (tlp_beat == 0) ? 0 : 5 + 8 * (tlp_beat - 1);
    int count = (tlp_beat == 0) ? 5 : 8;
    int whole;
    if (first + count > tlp_dws)
      count = tlp_dws - first;
    if (t_descriptor[tlp_tag]) begin
      if (tlp_error == ERR_NONE && !t_poisoned[tlp_tag] && count > 0) begin
        whole = (t_sent[tlp_tag] + 4 * (first + count)) / 16;
        descriptor_arrived(t_channel[tlp_tag], whole - t_descriptors[tlp_tag]);
        t_descriptors[tlp_tag] = whole;
      end
      return;
    end
    if (count > 0 && t_packet[tlp_tag] != null) begin
      t_packet[tlp_tag].arrive(tlp_first + 64'(4 * first), tlp_first + 64'(4 * (first + count)));
      if (t_channel[tlp_tag] == trace_channel)
        $display("%0.3f trace: tag %0d beat %0d bytes %h to %h of packet %0d", $realtime, tlp_tag, tlp_beat,
                 tlp_first + 64'(4 * first), tlp_first + 64'(4 * (first + count)), t_packet[tlp_tag].index);
    end
  endfunction

  function automatic void end_request(int tag, bit ok);
    int c = t_channel[tag];
    if (t_descriptor[tag])
      descriptor_ended(c, ok);
    else if (!ok) begin
      t_packet[tag].bad = 1;
      t_packet[tag].arrive(t_address[tag] + 64'(t_sent[tag]), t_address[tag] + 64'(t_bytes[tag]));
    end
    drop_tag(tag);
  endfunction

  // a completion that ends its request in error frees the tag from its header on
  function automatic void header_taken();
    int tag = tlp_tag;
    if (tlp_unexpected)
      return;
    case (tlp_error)
      ERR_UR, ERR_CA: begin
        error_completion(ST_CPL_STATUS);
        end_request(tag, 0);
        tlp_detached = 1;
      end
      ERR_LOWER_ADDRESS, ERR_POISON_LOWER_ADDRESS, ERR_OVERLONG: begin
        error_completion(ST_MALFORMED);
        end_request(tag, 0);
        tlp_detached = 1;
      end
      ERR_POISON: begin
        error_completion(ST_POISONED);
        t_poisoned[tag] = 1;
        if (!t_descriptor[tag])
          t_packet[tag].bad = 1;
      end
      default: ;
    endcase
  endfunction

  function automatic void completion_done();
    int tag = tlp_tag;
    if (tlp_unexpected) begin
      error_completion(ST_UNEXPECTED);
      return;
    end
    if (tlp_detached)
      return;
    t_completions[tag]++;
    case (tlp_error)
      ERR_NONE, ERR_POISON: begin
        if (tlp_error == ERR_POISON)
          t_error[tag] = ERR_NONE;
        t_sent[tag] += tlp_bytes;
        if (t_sent[tag] >= t_bytes[tag])
          end_request(tag, !(t_descriptor[tag] && t_poisoned[tag]));
      end
      default: ;
    endcase
  endfunction

  function automatic int pick_tag();
    int choice = -1;
    int count = 0;
    longint newest = -1;
    bit descriptors_only = descriptor_batch && batch_open;
    foreach (outstanding[i]) begin
      int tag = outstanding[i];
      if (descriptors_only) begin
        if (!t_descriptor[tag])
          continue;
      end else begin
        if (t_descriptor[tag] && descriptor_batch)
          continue;
        if (t_ready[tag] > cycle)
          continue;
      end
      if (reverse_order) begin
        if (t_order[tag] > newest) begin
          newest = t_order[tag];
          choice = tag;
        end
      end else begin
        count++;
        if ($urandom_range(0, count - 1) == 0)
          choice = tag;
      end
    end
    return choice;
  endfunction

  always @(negedge rst_n)
    flush_pending = 1;

  always @(posedge clk) begin
    int tag;
    cycle++;

    if (!rst_n) begin
      up_cycles = 0;
      ready_seen = 0;
      if (rc_ready)
        bench_fail("rc_ready high in core reset");
      if (rq_valid)
        bench_fail("rq_valid high in core reset");
      if (flush_pending) begin
        flush();
        flush_pending = 0;
        rc_valid <= 0;
      end
    end else begin
      up_cycles++;
      // two edges of the reset synchronizer and one of the completion input register
      if (rc_ready && !ready_seen && up_cycles < 4)
        bench_fail($sformatf("rc_ready rose %0d clk_core edges after the core reset was released", up_cycles - 1));
      if (rc_ready)
        ready_seen = 1;
      else if (ready_seen || up_cycles > 8)
        bench_fail("rc_ready low out of reset");
    end

    // requests
    if (rst_n && rq_valid && rq_ready) begin
      note_progress();
      take_request(rq_data, rq_last);
    end
    rq_ready <= chance(rq_ready_pct);

    // completions
    if (rst_n && rc_valid && measure)
      rc_valid_cycles++;
    if (rst_n && rc_valid && rc_ready) begin
      note_progress();
      if (measure)
        rc_accepted++;
      if (tlp_beat == 0)
        header_taken();
      if (!tlp_unexpected && !tlp_detached)
        beat_arrived();
      void'(beats.pop_front());
      tlp_beat++;
      if (beats.size() == 0)
        completion_done();
    end

    // batch release of descriptor completions
    if (descriptor_batch) begin
      if (!batch_open && descriptor_outstanding > 0 && (descriptor_outstanding >= 8 || cycle - last_descriptor_issue > 300))
        batch_open = 1;
      if (batch_open && descriptor_outstanding == 0)
        batch_open = 0;
    end

    if (beats.size() == 0) begin
      if (unexpected_tags.size() > 0)
        build_unexpected(unexpected_tags.pop_front());
      else if (!(rc_gap_pct > 0 && chance(rc_gap_pct) && !batch_open)) begin
        tag = pick_tag();
        if (tag >= 0)
          build_completion(tag);
      end
    end
    if (beats.size() > 0) begin
      rc_valid <= 1;
      rc_data <= beats[0];
      rc_last <= (beats.size() == 1);
    end else begin
      rc_valid <= 0;
      rc_last <= 0;
    end
  end

endmodule
