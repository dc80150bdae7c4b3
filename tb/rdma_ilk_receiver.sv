module rdma_ilk_receiver
  import rdma_tb_pkg::*;
  import rdma_ref_model::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                core_rst_n,
  input  logic [255:0]        ilk_data,
  input  logic [5:0]          ilk_channel,
  input  logic                ilk_sop,
  input  logic                ilk_eop,
  input  logic                ilk_err,
  input  logic [8:0]          ilk_bytes,
  input  logic                ilk_valid,
  output logic                ilk_ready,
  input  logic [CHANNELS-1:0] ilk_xon
);

  // beats that may still leave the ilk side normally after a core reset is asserted
  localparam int GRACE_CYCLES = 8;
  localparam int XOFF_BEATS = 98;
  localparam int RESYNC_WINDOW = 80;

  // packet and burst state
  rdma_packet open_packet[CHANNELS];
  int open_offset[CHANNELS];
  bit resync[CHANNELS];
  int xoff_beats[CHANNELS];
  real xon_since[CHANNELS];
  bit burst_open = 0;
  int burst_channel = 0;
  int burst_bytes = 0;
  int burst_beat = 0;
  int burst_start = 0;

  // beat offered and not taken
  bit held = 0;
  bit valid_before = 0;
  logic [255:0] held_data;
  logic [5:0] held_channel;
  logic [3:0] held_flags;
  logic [8:0] held_bytes;

  // reset tracking
  longint cycle = 0;
  bit core_reset_seen = 0;
  bit ilk_reset_seen = 0;
  bit grace = 0;
  longint grace_end = 0;
  bit closing = 0;
  int closing_beats = 0;

  // statistics
  bit measure = 0;
  longint beats = 0;
  longint eligible_cycles = 0;
  longint ready_cycles = 0;
  longint packet_count = 0;
  longint bad_packets = 0;
  longint bursts = 0;
  int lost = 0;
  int max_xoff_beats = 0;
  longint channel_beats[CHANNELS];
  real last_beat_time[CHANNELS];
  int misses = 0;
  int reread_cycles = 0;
  missed_cycle pending[$];
  real fill_latency_min = 1.0e9;

  initial begin
    ilk_ready = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      open_packet[c] = null;
      open_offset[c] = 0;
      resync[c] = 0;
      xoff_beats[c] = 0;
      xon_since[c] = -1.0;
      channel_beats[c] = 0;
      last_beat_time[c] = 0.0;
    end
  end

  function automatic bit busy();
    if (burst_open || closing || grace)
      return 1;
    for (int c = 0; c < CHANNELS; c++)
      if (open_packet[c] != null)
        return 1;
    return 0;
  endfunction

  function automatic void show_state();
    for (int c = 0; c < CHANNELS; c++)
      if (open_packet[c] != null)
        $display("  channel %0d: packet %0d open at byte %0d of %0d, xon %0b", c, open_packet[c].index, open_offset[c], open_packet[c].length, ilk_xon[c]);
    $display("  burst open %0b on channel %0d, beat %0d of %0d bytes; ilk_valid %0b ilk_ready %0b", burst_open, burst_channel, burst_beat, burst_bytes, ilk_valid, ilk_ready);
  endfunction

  function automatic void clear_statistics();
    beats = 0;
    eligible_cycles = 0;
    ready_cycles = 0;
    misses = 0;
    reread_cycles = 0;
    pending.delete();
    fill_latency_min = 1.0e9;
  endfunction

  // A block read again counts from its new completion, so a missed cycle whose held bursts all
  // had a block read again before they were sent held no full burst.
  function automatic void settle();
    bit counted;
    foreach (pending[i]) begin
      counted = 0;
      foreach (pending[i].packets[j])
        if (pending[i].packets[j].departs[pending[i].bursts[j]] == pending[i].departs[j])
          counted = 1;
      if (counted) begin
        misses++;
        if (misses <= 4)
          $write("%s", pending[i].report);
      end else begin
        eligible_cycles--;
        reread_cycles++;
      end
    end
    pending.delete();
  endfunction

  function automatic bit beat_matches(rdma_packet packet, int offset, int count, logic [255:0] data);
    for (int j = 0; j < count; j++)
      if (data[8 * j +: 8] !== host_byte(packet.address + 64'(offset + j)))
        return 0;
    return 1;
  endfunction

  function automatic int first_mismatch(rdma_packet packet, int offset, int count, logic [255:0] data);
    for (int j = 0; j < count; j++)
      if (data[8 * j +: 8] !== host_byte(packet.address + 64'(offset + j)))
        return j;
    return -1;
  endfunction

  // next burst not yet sent, with no packet when there is none
  function automatic void next_burst(int c, output rdma_packet packet, output int burst);
    int offset = open_offset[c];
    packet = open_packet[c];
    if (burst_open && burst_channel == c)
      offset = burst_start;
    if (packet == null) begin
      packet = peek_packet(c);
      offset = 0;
      if (packet != null && packet.invalid)
        packet = null;
    end
    burst = offset / 256;
  endfunction

  // age of the next burst not yet sent, negative while it is not full
  function automatic real held_burst_age(int c);
    rdma_packet packet;
    int burst;
    next_burst(c, packet, burst);
    if (packet == null)
      return -1.0;
    return packet.burst_age(burst);
  endfunction

  // first packet after an ilk reset: the channel may have lost packets at the head of its list
  function automatic rdma_packet resync_packet(int c, int bytes, logic [255:0] data);
    int first = received_index[c];
    int count;
    rdma_packet candidate;
    for (int i = first; i < limit(c) && i < first + RESYNC_WINDOW; i++) begin
      candidate = packets[c][i];
      count = (candidate.length < 32) ? candidate.length : 32;
      if (candidate.burst_bytes(0) == bytes && beat_matches(candidate, 0, count, data)) begin
        lost += i - first;
        received_index[c] = i;
        return candidate;
      end
    end
    return null;
  endfunction

  function automatic void take_beat();
    int c = int'(ilk_channel);
    rdma_packet packet;
    int count;
    int offset;
    int bad_byte;
    bit last_of_burst;
    bit last_of_packet;
    real age;

    note_progress();
    if (c >= CHANNELS)
      bench_fail($sformatf("beat on channel %0d", c));
    channel_beats[c]++;
    last_beat_time[c] = $realtime;
    if (!ilk_xon[c]) begin
      xoff_beats[c]++;
      if (xoff_beats[c] > max_xoff_beats)
        max_xoff_beats = xoff_beats[c];
      if (xoff_beats[c] > XOFF_BEATS)
        bench_fail($sformatf("beat %0d of channel %0d after its ilk_xon fell", xoff_beats[c], c));
    end

    // closing beat of a packet left open by a core reset
    if ((grace || closing) && ilk_eop && ilk_err && !ilk_sop && ilk_bytes == 1 && open_packet[c] != null
        && !(burst_open && burst_channel == c && burst_bytes == 1)) begin
      open_packet[c] = null;
      burst_open = 0;
      closing_beats++;
      return;
    end
    if (closing)
      bench_fail($sformatf("beat of channel %0d (sop %0b eop %0b err %0b bytes %0d) before every open packet was closed after a core reset",
                           c, ilk_sop, ilk_eop, ilk_err, ilk_bytes));

    if (burst_open) begin
      if (c != burst_channel)
        bench_fail($sformatf("beat of channel %0d inside a burst of channel %0d", c, burst_channel));
      if (int'(ilk_bytes) != burst_bytes)
        bench_fail($sformatf("ilk_bytes %0d changed within a burst of %0d on channel %0d", ilk_bytes, burst_bytes, c));
      if (ilk_sop)
        bench_fail($sformatf("ilk_sop inside a burst on channel %0d", c));
      packet = open_packet[c];
      if (packet == null)
        return;
    end else begin
      if (ilk_bytes == 0 || ilk_bytes > 256)
        bench_fail($sformatf("ilk_bytes %0d on channel %0d", ilk_bytes, c));
      if (ilk_sop) begin
        if (open_packet[c] != null)
          bench_fail($sformatf("ilk_sop on channel %0d with a packet open at byte %0d of %0d", c, open_offset[c], open_packet[c].length));
        if (grace)
          packet = (stale[c].size() > 0) ? stale[c].pop_front() : null;
        else if (resync[c]) begin
          packet = resync_packet(c, int'(ilk_bytes), ilk_data);
          resync[c] = 0;
          if (packet == null)
            bench_fail($sformatf("first packet of channel %0d after the ilk reset is not one of its next packets", c));
        end else
          packet = peek_packet(c);
        if (packet == null)
          bench_fail($sformatf("unexpected packet on channel %0d (ilk_bytes %0d)", c, ilk_bytes));
        open_packet[c] = packet;
        open_offset[c] = 0;
      end else begin
        packet = open_packet[c];
        if (packet == null)
          bench_fail($sformatf("burst without ilk_sop on channel %0d with no packet open", c));
      end

      // a failure above has been reported, and the beat goes no further
      if (packet == null)
        return;
      if (int'(ilk_bytes) != packet.burst_bytes(open_offset[c] / 256))
        bench_fail($sformatf("burst of %0d bytes at byte %0d of a %0d-byte packet on channel %0d", ilk_bytes, open_offset[c], packet.length, c));
      if (measure && !valid_before) begin
        age = packet.burst_age(open_offset[c] / 256);
        if (ilk_xon[c] && $realtime - xon_since[c] < age)
          age = $realtime - xon_since[c];
        if (age < fill_latency_min)
          fill_latency_min = age;
      end
      burst_open = 1;
      burst_channel = c;
      burst_bytes = int'(ilk_bytes);
      burst_beat = 0;
      burst_start = open_offset[c];
      bursts++;
      if (!packet.invalid && burst_start / 256 < packet.started.size())
        packet.started[burst_start / 256] = 1;
    end

    if (c == trace_channel)
      $display("%0.3f trace: beat of packet %0d at byte %0d, burst of %0d, sop %0b eop %0b", $realtime, packet.index,
               burst_start + 32 * burst_beat, burst_bytes, ilk_sop, ilk_eop);

    // beat content
    offset = burst_start + 32 * burst_beat;
    count = (burst_bytes - 32 * burst_beat < 32) ? burst_bytes - 32 * burst_beat : 32;
    last_of_burst = 32 * (burst_beat + 1) >= burst_bytes;
    last_of_packet = last_of_burst && (burst_start + burst_bytes == packet.length);
    if (ilk_eop != last_of_packet)
      bench_fail($sformatf("ilk_eop %0b at byte %0d of a %0d-byte packet on channel %0d", ilk_eop, offset, packet.length, c));
    if (ilk_err && !ilk_eop)
      bench_fail($sformatf("ilk_err without ilk_eop on channel %0d", c));
    if (!packet.bad) begin
      bad_byte = first_mismatch(packet, offset, count, ilk_data);
      if (bad_byte >= 0)
        bench_fail($sformatf("channel %0d packet %0d (address %h, %0d bytes): byte %0d is %h, expected %h",
                             c, packet.index, packet.address, packet.length, offset + bad_byte,
                             ilk_data[8 * bad_byte +: 8], host_byte(packet.address + 64'(offset + bad_byte))));
    end
    burst_beat++;
    open_offset[c] = offset + count;
    if (last_of_burst)
      burst_open = 0;
    if (last_of_packet) begin
      if (ilk_err != packet.bad)
        bench_fail($sformatf("ilk_err %0b on the last beat of packet %0d of channel %0d, expected %0b", ilk_err, packet.index, c, packet.bad));
      packet_count++;
      if (packet.bad)
        bad_packets++;
      packet_received(packet);
      open_packet[c] = null;
      open_offset[c] = 0;
    end
  endfunction

  // the power-on assertion at time zero leaves no packet to close or resynchronize
  always @(negedge core_rst_n) begin
    if ($realtime > 0)
      core_reset_seen = 1;
  end

  always @(negedge rst_n) begin
    if ($realtime > 0)
      ilk_reset_seen = 1;
  end

  always @(posedge clk) begin
    bit taken;
    bit any;
    int reason;
    real age;
    missed_cycle missed;
    rdma_packet packet;
    int burst;
    cycle++;
    taken = 0;

    if (core_reset_seen) begin
      core_reset_seen = 0;
      grace = 1;
      grace_end = cycle + GRACE_CYCLES;
    end
    if (grace && cycle >= grace_end) begin
      grace = 0;
      closing = 0;
      for (int c = 0; c < CHANNELS; c++)
        if (open_packet[c] != null)
          closing = 1;
      if (!closing) begin
        burst_open = 0;
        for (int c = 0; c < CHANNELS; c++)
          stale[c].delete();
      end
    end else if (closing) begin
      closing = 0;
      for (int c = 0; c < CHANNELS; c++)
        if (open_packet[c] != null)
          closing = 1;
      if (!closing) begin
        burst_open = 0;
        for (int c = 0; c < CHANNELS; c++)
          stale[c].delete();
      end
    end

    if (!rst_n) begin
      if (ilk_valid)
        bench_fail("ilk_valid high in Interlaken reset");
      if (ilk_reset_seen) begin
        ilk_reset_seen = 0;
        for (int c = 0; c < CHANNELS; c++) begin
          open_packet[c] = null;
          open_offset[c] = 0;
          resync[c] = 1;
        end
        burst_open = 0;
      end
      held = 0;
    end else begin
      if (held) begin
        if (!ilk_valid || ilk_data !== held_data || ilk_channel !== held_channel || ilk_bytes !== held_bytes
            || {ilk_sop, ilk_eop, ilk_err} !== held_flags[2:0])
          bench_fail($sformatf("beat on channel %0d changed or was withdrawn before it was taken", held_channel));
      end
      taken = ilk_valid && ilk_ready;
      if (taken) begin
        take_beat();
        if (measure)
          beats++;
      end
      valid_before = ilk_valid;
      held = ilk_valid && !ilk_ready;
      held_data = ilk_data;
      held_channel = ilk_channel;
      held_bytes = ilk_bytes;
      held_flags = {1'b0, ilk_sop, ilk_eop, ilk_err};
    end

    // line rate accounting
    any = taken;
    reason = -1;
    for (int c = 0; c < CHANNELS; c++) begin
      if (ilk_xon[c]) begin
        xoff_beats[c] = 0;
        if (xon_since[c] < 0)
          xon_since[c] = $realtime;
      end else
        xon_since[c] = -1.0;
      if (measure && ilk_xon[c]) begin
        age = held_burst_age(c);
        if ($realtime - xon_since[c] < age)
          age = $realtime - xon_since[c];
        if (age >= FILL_NS) begin
          any = 1;
          reason = c;
        end
      end
    end
    if (measure && rst_n && ilk_ready) begin
      ready_cycles++;
      if (any)
        eligible_cycles++;
      if (any && !taken) begin
        missed = new();
        missed.report = $sformatf("line rate: no beat at %0.3f ns with a full burst held (ilk_valid %0b, channel %0d)\n",
                                  $realtime, ilk_valid, reason);
        for (int c = 0; c < CHANNELS; c++) begin
          if (held_burst_age(c) >= 0.0)
            missed.report = {missed.report, $sformatf("  channel %0d held a full burst for %0.1f ns, packet %0d byte %0d, its last beat %0.1f ns before\n", c,
                             held_burst_age(c), (open_packet[c] != null) ? open_packet[c].index : received_index[c], open_offset[c],
                             $realtime - last_beat_time[c])};
          if (ilk_xon[c] && held_burst_age(c) >= FILL_NS && $realtime - xon_since[c] >= FILL_NS) begin
            next_burst(c, packet, burst);
            missed.packets.push_back(packet);
            missed.bursts.push_back(burst);
            missed.departs.push_back(packet.departs[burst]);
          end
        end
        pending.push_back(missed);
      end
    end

    ilk_ready <= chance(ilk_ready_pct);
  end

endmodule
