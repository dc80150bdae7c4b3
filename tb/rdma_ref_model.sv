package rdma_ref_model;

  import rdma_tb_pkg::*;

  localparam int NO_STOP = 32'h7FFF_FFFF;

  class rdma_packet;
    int channel;
    int index;
    int epoch;
    longint unsigned address;
    int length;
    bit bad;
    bit invalid;
    int arrived[];
    real full_time[];
    int departs[];
    bit started[];

    // error plan: which block read of the packet, and which completion of it
    error_kind_t inject;
    int inject_block;
    int inject_completion;

    function new(int channel, int index, int epoch, longint unsigned address, int length);
      this.channel = channel;
      this.index = index;
      this.epoch = epoch;
      this.address = address;
      this.length = length;
      this.bad = 0;
      this.invalid = (length == 0) || (length > 16384);
      this.inject = ERR_NONE;
      this.inject_block = 0;
      this.inject_completion = 0;
      if (!this.invalid) begin
        this.arrived = new[(length + 255) / 256];
        this.full_time = new[(length + 255) / 256];
        this.departs = new[(length + 255) / 256];
        this.started = new[(length + 255) / 256];
      end
    endfunction

    function int burst_bytes(int burst);
      int rest = length - 256 * burst;
      return (rest < 256) ? rest : 256;
    endfunction

    function bit burst_full(int burst);
      if (invalid || burst >= arrived.size())
        return 0;
      return arrived[burst] >= burst_bytes(burst);
    endfunction

    // time since the burst's last byte arrived, negative while it is not full
    function real burst_age(int burst);
      if (!burst_full(burst))
        return -1.0;
      return $realtime - full_time[burst];
    endfunction

    // host bytes [first, last) have reached the block
    function void arrive(longint unsigned first, longint unsigned last);
      longint unsigned low;
      longint unsigned high;
      int burst;
      int burst_first;
      int burst_last;
      if (invalid)
        return;
      low = (first > address) ? first - address : 0;
      high = (last < address + 64'(length)) ? last - address : 64'(length);
      if (last <= address || low >= high)
        return;
      for (burst = int'(low / 256); burst <= int'((high - 1) / 256); burst++) begin
        burst_first = (int'(low) > 256 * burst) ? int'(low) : 256 * burst;
        burst_last = (int'(high) < 256 * burst + 256) ? int'(high) : 256 * burst + 256;
        if (arrived[burst] < burst_bytes(burst) && arrived[burst] + burst_last - burst_first >= burst_bytes(burst))
          full_time[burst] = $realtime;
        arrived[burst] += burst_last - burst_first;
      end
    endfunction

    // a block read again was given back by the block, so its bytes count from the new completion
    function void depart(longint unsigned first, longint unsigned last);
      longint unsigned low;
      longint unsigned high;
      int burst_first;
      int burst_last;
      if (invalid)
        return;
      low = (first > address) ? first - address : 0;
      high = (last < address + 64'(length)) ? last - address : 64'(length);
      if (last <= address || low >= high)
        return;
      for (int burst = int'(low / 256); burst <= int'((high - 1) / 256); burst++) begin
        burst_first = (int'(low) > 256 * burst) ? int'(low) : 256 * burst;
        burst_last = (int'(high) < 256 * burst + 256) ? int'(high) : 256 * burst + 256;
        arrived[burst] -= burst_last - burst_first;
        if (arrived[burst] < 0)
          arrived[burst] = 0;
        if (!started[burst])
          departs[burst]++;
      end
    endfunction
  endclass

  // a cycle with no beat while bursts were held, kept until it is known whether a block of each was read again
  class missed_cycle;
    rdma_packet packets[$];
    int bursts[$];
    int departs[$];
    string report;
  endclass

  // channel configuration
  bit enabled[CHANNELS];
  bit config_disabled[CHANNELS];
  longint unsigned ring_base[CHANNELS];
  int ring_log2[CHANNELS];
  longint unsigned wb_address[CHANNELS];
  int epoch[CHANNELS];
  real disable_time[CHANNELS];
  int credit_limit[CHANNELS];

  // ring progress
  // associative, as the plan queues of the bench
  rdma_packet packets[int][$];
  rdma_packet stale[int][$];
  int posted[CHANNELS];
  int fetched[CHANNELS];
  int stop_index[CHANNELS];
  bit descriptor_failed[CHANNELS];
  bit descriptor_busy[CHANNELS];
  int descriptor_outstanding = 0;
  int read_index[CHANNELS];
  int read_offset[CHANNELS];
  bit last_read_valid[CHANNELS];
  int last_read_index[CHANNELS];
  int last_read_start[CHANNELS];
  int last_read_end[CHANNELS];
  rdma_packet last_read_packet[CHANNELS];
  int received_index[CHANNELS];
  int received_packets = 0;
  int rereads = 0;

  // head write-back
  int wb_owner[longint unsigned];
  bit wb_seen[CHANNELS];
  int wb_last[CHANNELS];

  // global expectations
  logic [31:0] status_expected = 0;
  int cpl_errors_expected = 0;
  bit global_enable = 0;
  real global_disable_time = 0.0;

  function automatic void initialize();
    for (int c = 0; c < CHANNELS; c++) begin
      enabled[c] = 0;
      epoch[c] = 0;
      ring_base[c] = 0;
      ring_log2[c] = 1;
      wb_address[c] = 0;
      disable_time[c] = 0.0;
      credit_limit[c] = 1;
      descriptor_busy[c] = 0;
      packets[c] = {};
      stale[c] = {};
      clear_channel(c);
    end
    descriptor_outstanding = 0;
    received_packets = 0;
    rereads = 0;
    status_expected = 0;
    cpl_errors_expected = 0;
    global_enable = 0;
    global_disable_time = 0.0;
  endfunction

  function automatic void clear_channel(int c);
    epoch[c]++;
    packets[c].delete();
    posted[c] = 0;
    fetched[c] = 0;
    stop_index[c] = NO_STOP;
    descriptor_failed[c] = 0;
    read_index[c] = 0;
    read_offset[c] = 0;
    last_read_valid[c] = 0;
    received_index[c] = 0;
    wb_seen[c] = 0;
    wb_last[c] = 0;
    config_disabled[c] = 0;
  endfunction

  function automatic void configure(int c, longint unsigned base, int log2, longint unsigned wb);
    ring_base[c] = base;
    ring_log2[c] = (log2 == 0) ? 1 : log2;
    wb_address[c] = wb;
    wb_owner[wb] = c;
    written_memory[wb] = 0;
    clear_channel(c);
    enabled[c] = 1;
  endfunction

  // CONFIG credit as the block takes it
  function automatic void set_credit(int c, int value);
    credit_limit[c] = (value == 0) ? 1 : (value > 64) ? 64 : value;
  endfunction

  // A read beyond the credit is made only for the burst at the head of the channel, which
  // needs at most two slots, so no more reads of a channel than this can be in flight.
  function automatic int reads_allowed(int c);
    return (credit_limit[c] > 2) ? credit_limit[c] : 2;
  endfunction

  function automatic void change_wb(int c, longint unsigned wb);
    wb_address[c] = wb;
    wb_owner[wb] = c;
    written_memory[wb] = written_memory.exists(wb) ? written_memory[wb] : 0;
  endfunction

  function automatic void disable_channel(int c);
    config_disabled[c] = 1;
    disable_time[c] = $realtime;
  endfunction

  // CONFIG.enable from 0 to 1 sets the three indices to 0, so packets sent before it no
  // longer count toward the head. Software clears its write-back word with it.
  function automatic void enable_again(int c);
    clear_channel(c);
    written_memory[wb_address[c]] = 0;
  endfunction

  function automatic int ring_size(int c);
    return 1 << ring_log2[c];
  endfunction

  function automatic int limit(int c);
    int result = posted[c];
    if (stop_index[c] < result)
      result = stop_index[c];
    if (config_disabled[c] && fetched[c] < result)
      result = fetched[c];
    return result;
  endfunction

  // descriptor posting, reserved bytes filled with noise because they are ignored
  function automatic rdma_packet post(int c, longint unsigned address, int length);
    rdma_packet packet = new(c, posted[c], epoch[c], address, length);
    longint unsigned slot_address = ring_base[c] + 64'((posted[c] % ring_size(c)) * 16);
    logic [127:0] descriptor;
    descriptor[63:0] = address;
    descriptor[79:64] = length[15:0];
    descriptor[111:80] = $urandom;
    descriptor[127:112] = 16'($urandom);
    descriptor_memory[slot_address >> 4] = descriptor;
    packets[c].push_back(packet);
    if (packet.invalid && stop_index[c] > packet.index)
      stop_index[c] = packet.index;
    posted[c]++;
    return packet;
  endfunction

  function automatic int head_written(int c);
    if (!written_memory.exists(wb_address[c]))
      return 0;
    return int'(written_memory[wb_address[c]][15:0]);
  endfunction

  // space that software sees from the written-back head
  function automatic int ring_space(int c);
    int in_ring = (posted[c] - head_written(c)) & 16'hFFFF;
    return ring_size(c) - in_ring;
  endfunction

  // data reads
  function automatic void expected_read(int c, output longint unsigned address, output int bytes, output int end_offset);
    read_at(packets[c][read_index[c]], read_offset[c], address, bytes, end_offset);
  endfunction

  // the read of a packet that starts at packet offset first
  function automatic void read_at(rdma_packet packet, int first, output longint unsigned address, output int bytes,
                                  output int end_offset);
    longint unsigned start = packet.address + 64'(first);
    longint unsigned block_end = (start | 64'h1FF) + 1;
    longint unsigned packet_end = packet.address + 64'(packet.length);
    longint unsigned stop = (packet_end < block_end) ? packet_end : block_end;
    address = start & ~64'h3;
    bytes = int'(((stop + 3) & ~64'h3) - address);
    end_offset = int'(stop - packet.address);
  endfunction

  // A read of a block that the channel read before, of the packet of its newest read, repeats
  // it and every later block: the design gave those slots back. Reading goes on after it.
  function automatic int match_data_read(longint unsigned address, int bytes, output rdma_packet packet);
    longint unsigned want_address;
    int want_bytes;
    int end_offset;
    int first;
    packet = null;
    for (int c = 0; c < CHANNELS; c++) begin
      if (!enabled[c])
        continue;
      if (read_index[c] < limit(c) && read_index[c] < fetched[c]) begin
        expected_read(c, want_address, want_bytes, end_offset);
        if (want_address == address && want_bytes == bytes) begin
          packet = packets[c][read_index[c]];
          last_read_valid[c] = 1;
          last_read_index[c] = read_index[c];
          last_read_start[c] = read_offset[c];
          last_read_end[c] = end_offset;
          last_read_packet[c] = packet;
          if (end_offset >= packet.length) begin
            read_index[c]++;
            read_offset[c] = 0;
          end else
            read_offset[c] = end_offset;
          return c;
        end
      end
      if (last_read_valid[c]) begin
        first = 0;
        while (first <= last_read_start[c]) begin
          read_at(last_read_packet[c], first, want_address, want_bytes, end_offset);
          if (want_address == address && want_bytes == bytes) begin
            packet = last_read_packet[c];
            packet.depart(address, packet.address + 64'(last_read_end[c]));
            rereads++;
            read_index[c] = last_read_index[c] + ((end_offset >= packet.length) ? 1 : 0);
            read_offset[c] = (end_offset >= packet.length) ? 0 : end_offset;
            last_read_start[c] = first;
            last_read_end[c] = end_offset;
            return c;
          end
          first = end_offset;
        end
      end
    end
    return -1;
  endfunction

  function automatic void show_reads(longint unsigned near);
    longint unsigned want_address;
    int want_bytes;
    int end_offset;
    for (int c = 0; c < CHANNELS; c++) begin
      if (!enabled[c])
        continue;
      for (int i = 0; i < posted[c]; i++)
        if (packets[c][i].address <= near + 4 && near < packets[c][i].address + 64'(packets[c][i].length))
          $display("  channel %0d packet %0d at %h of %0d bytes holds the address", c, i, packets[c][i].address, packets[c][i].length);
      if (read_index[c] < limit(c) && read_index[c] < fetched[c]) begin
        expected_read(c, want_address, want_bytes, end_offset);
        $display("  channel %0d: next read %h of %0d bytes (packet %0d at %h, %0d bytes, offset %0d), last read from offset %0d to %0d, fetched %0d",
                 c, want_address, want_bytes, read_index[c], packets[c][read_index[c]].address, packets[c][read_index[c]].length,
                 read_offset[c], last_read_start[c], last_read_end[c], fetched[c]);
      end else if (read_index[c] < limit(c))
        $display("  channel %0d: next read in packet %0d, fetched %0d", c, read_index[c], fetched[c]);
    end
  endfunction

  function automatic void show_channels();
    for (int c = 0; c < CHANNELS; c++)
      if (enabled[c] && (received_index[c] < limit(c) || descriptor_busy[c]))
        $display("  channel %0d: posted %0d fetched %0d limit %0d read %0d+%0d received %0d head %0d descriptor read %0d",
                 c, posted[c], fetched[c], limit(c), read_index[c], read_offset[c], received_index[c], wb_last[c], descriptor_busy[c]);
  endfunction

  // descriptor reads
  function automatic string check_descriptor_read(int c, longint unsigned address, int bytes);
    longint unsigned offset;
    int slot;
    int count;
    if (c >= CHANNELS)
      return $sformatf("descriptor read tag for channel %0d", c);
    if (!enabled[c])
      return $sformatf("descriptor read for unconfigured channel %0d", c);
    if (!global_enable && $realtime > global_disable_time + 2.0)
      return $sformatf("descriptor read for channel %0d while CONTROL.enable is 0", c);
    if (config_disabled[c] && $realtime > disable_time[c] + 2.0)
      return $sformatf("descriptor read for channel %0d after CONFIG.enable was cleared", c);
    if (descriptor_failed[c])
      return $sformatf("descriptor read for channel %0d after a failed descriptor read", c);
    if (descriptor_busy[c])
      return $sformatf("second descriptor read outstanding on channel %0d", c);
    if (descriptor_outstanding >= 8)
      return "ninth descriptor read outstanding";
    if (bytes < 16 || bytes > 64 || bytes % 16 != 0)
      return $sformatf("descriptor read of %0d bytes on channel %0d", bytes, c);
    if (address < ring_base[c] || address[3:0] != 0)
      return $sformatf("descriptor read at %h outside ring of channel %0d", address, c);
    offset = address - ring_base[c];
    slot = int'(offset / 16);
    count = bytes / 16;
    if (offset >= 64'(ring_size(c) * 16))
      return $sformatf("descriptor read at %h outside ring of channel %0d", address, c);
    if (slot != fetched[c] % ring_size(c))
      return $sformatf("descriptor read of slot %0d on channel %0d, fetch index %0d", slot, c, fetched[c]);
    if (slot + count > ring_size(c))
      return $sformatf("descriptor read of %0d past the ring end on channel %0d", count, c);
    if ((address >> 12) != ((address + 64'(bytes) - 1) >> 12))
      return $sformatf("descriptor read at %h of %0d bytes crosses a 4 KB boundary on channel %0d", address, bytes, c);
    if (fetched[c] + count > posted[c])
      return $sformatf("descriptor read on channel %0d of %0d descriptors with %0d posted and %0d fetched", c, count, posted[c], fetched[c]);
    return "";
  endfunction

  function automatic void descriptor_issued(int c);
    descriptor_busy[c] = 1;
    descriptor_outstanding++;
  endfunction

  // a descriptor is usable as soon as its 16 bytes have arrived
  function automatic void descriptor_arrived(int c, int count);
    fetched[c] += count;
  endfunction

  function automatic void descriptor_ended(int c, bit ok);
    descriptor_busy[c] = 0;
    descriptor_outstanding--;
    if (!ok) begin
      descriptor_failed[c] = 1;
      if (stop_index[c] > fetched[c])
        stop_index[c] = fetched[c];
      status_expected[ST_DESCRIPTOR] = 1;
    end
  endfunction

  // head write-back
  function automatic string writeback(longint unsigned address, logic [31:0] data);
    int c;
    int head;
    int step;
    if (!wb_owner.exists(address))
      return $sformatf("write-back to unknown address %h", address);
    c = wb_owner[address];
    if (data[31:16] != 0)
      return $sformatf("write-back data %h on channel %0d", data, c);
    head = int'(data[15:0]);
    if (wb_seen[c]) begin
      step = (head - wb_last[c]) & 16'hFFFF;
      if (step == 0 || step >= 32768)
        return $sformatf("write-back head of channel %0d went from %0d to %0d", c, wb_last[c], head);
    end
    if (head > limit(c))
      return $sformatf("write-back head %0d of channel %0d beyond its %0d packets", head, c, limit(c));
    wb_seen[c] = 1;
    wb_last[c] = head;
    written_memory[address] = data;
    return "";
  endfunction

  // receiver side
  function automatic rdma_packet peek_packet(int c);
    if (received_index[c] < limit(c))
      return packets[c][received_index[c]];
    return null;
  endfunction

  function automatic void packet_received(rdma_packet packet);
    if (packet.epoch != epoch[packet.channel])
      return;
    received_index[packet.channel]++;
    received_packets++;
  endfunction

  function automatic bit channel_done(int c);
    return received_index[c] >= limit(c);
  endfunction

  function automatic bit all_done();
    for (int c = 0; c < CHANNELS; c++)
      if (enabled[c] && !channel_done(c))
        return 0;
    return 1;
  endfunction

  function automatic bit writebacks_done();
    for (int c = 0; c < CHANNELS; c++)
      if (enabled[c] && limit(c) > 0 && wb_last[c] != (limit(c) & 16'hFFFF))
        return 0;
    return 1;
  endfunction

  // core reset: everything not yet received goes stale and every channel is disabled
  function automatic void core_reset();
    for (int c = 0; c < CHANNELS; c++) begin
      stale[c].delete();
      if (enabled[c])
        for (int i = received_index[c]; i < limit(c); i++)
          stale[c].push_back(packets[c][i]);
      clear_channel(c);
      enabled[c] = 0;
      descriptor_busy[c] = 0;
    end
    descriptor_outstanding = 0;
    global_enable = 0;
    status_expected = 0;
    cpl_errors_expected = 0;
  endfunction

  function automatic void error_completion(int status_bit);
    status_expected[status_bit] = 1;
    cpl_errors_expected++;
  endfunction

endpackage
