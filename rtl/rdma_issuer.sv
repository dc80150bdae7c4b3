module rdma_issuer #(
  parameter int CHANNELS = 64
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  output logic [255:0]          rq_data,
  output logic                  rq_valid,
  input  logic                  rq_ready,

  input  logic [CHANNELS-1:0]   desc_avail,
  output logic                  desc_read_valid,
  output logic [5:0]            desc_read_channel,
  input  logic                  desc_read_ready,
  input  logic                  desc_data_valid,
  input  logic [5:0]            desc_data_channel,
  input  logic [63:0]           desc_addr,
  input  logic [14:0]           desc_length,
  output logic                  desc_pop_valid,
  output logic [5:0]            desc_pop_channel,

  input  logic                  dreq_valid,
  input  logic [5:0]            dreq_channel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]           dreq_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]            dreq_count,
  output logic                  dreq_ready,

  input  logic                  wb_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]            wb_channel,
  input  logic [63:0]           wb_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]           wb_head,
  output logic                  wb_ready,
  output logic                  wb_sent,

  output logic                  alloc_valid,
  output logic [5:0]            alloc_slot,
  output logic [9:0]            alloc_start,
  output logic [9:0]            alloc_end,
  output logic                  dalloc_valid,
  output logic [5:0]            dalloc_channel,
  output logic [6:0]            dalloc_start,
  output logic [6:0]            dalloc_bytes,

  output logic                  slot_issue_valid,
  output logic [5:0]            slot_issue_channel,
  output logic [5:0]            slot_issue_slot,
  output logic [8:0]            slot_issue_offset,
  output logic [9:0]            slot_issue_end,
  output logic                  slot_issue_eop,
  output logic                  slot_issue_reserve,

  input  logic                  slot_free_valid,
  input  logic [5:0]            slot_free_slot,
  input  logic [5:0]            slot_free_channel,

  input  logic [CHANNELS-1:0]   need,
  input  logic [CHANNELS-1:0]   xon_core,
  output logic                  slots_short,
  output logic [CHANNELS-1:0]   reading,

  input  logic                  reserve_drop_valid,
  input  logic [5:0]            reserve_drop_channel,

  input  logic                  start_valid,
  input  logic [5:0]            start_channel,

  input  logic [7*CHANNELS-1:0] credit,
  input  logic                  enable,
  input  logic [CHANNELS-1:0]   chan_enable
);

  localparam int SLOTS = 64;

  // a request as it stands at the pins, so the pin register drives rq_data without logic
  typedef struct packed {
    logic        write;
    logic        descriptor;
    logic        wide;
    logic [61:0] address;
    logic [7:0]  dwords;
    logic [5:0]  tag;
    logic [15:0] write_data;
  } request_t;

  function automatic logic [CHANNELS-1:0] channel_row(input logic [5:0] channel);
    return CHANNELS'(1) << channel;
  endfunction

  // ones in half the slot vector, added in a tree of pairs
  function automatic logic [5:0] count(input logic [31:0] bits);
    logic [5:0] sum [32];
    for (int i = 0; i < 32; i++) begin
      sum[i] = {5'd0, bits[i]};
    end
    for (int size = 2; size <= 32; size = size * 2) begin
      for (int i = 0; i < 32; i = i + size) begin
        sum[i] = sum[i] + sum[i + size / 2];
      end
    end
    return sum[0];
  endfunction

  // Per-channel state: the block of the next read within the head packet,
  // the reserve, and full, set when the channel holds as many slots as its
  // credit and cleared when one of its slots is freed. A reserve read leaves
  // the block as it is and sets extra, so that a drop only clears extra to
  // read the block again.
  logic [5:0]          chan_block [CHANNELS];
  logic [CHANNELS-1:0] chan_extra;
  logic [CHANNELS-1:0] chan_reserve;
  logic [CHANNELS-1:0] chan_full;

  // slot pool
  logic [SLOTS-1:0] slot_free;
  logic [5:0]       slot_owner [SLOTS];
  logic [5:0]       first_free;
  logic [6:0]       free_count;
  logic             free_two;
  logic             free_one;
  logic             free_four;

  // request queue: the head is the pin register, one entry behind it
  logic     head_valid;
  logic     head_valid_pin;
  request_t head;
  logic     skid_valid;
  request_t skid;
  logic     take;

  // data read pipeline: pick, descriptor read, cache access, descriptor, commit
  logic [$clog2(CHANNELS)-1:0] pick_last;
  logic       read_valid;
  logic       fetch_valid;
  logic [5:0] fetch_channel;
  logic [5:0] fetch_block;
  logic       data_valid;
  logic [5:0] data_channel;
  logic [5:0] data_block;

  logic        commit_valid;
  logic [5:0]  commit_channel;
  logic [5:0]  commit_block;
  logic [54:0] commit_address;
  logic [8:0]  commit_offset;
  logic [8:0]  commit_last_offset;
  logic        commit_first;
  logic        commit_last;
  logic        commit_past;
  logic        commit_completes;
  logic        commit_ahead;
  logic        commit_full;
  logic        commit_need;
  logic        commit_xon;

  typedef struct packed {
    logic        data;
    logic        descriptor;
    logic [6:0]  offset_dwords;
    logic [7:0]  dwords;
    logic [5:0]  tag;
  } acceptance_t;

  logic        accepted_valid;
  acceptance_t accepted;

  // channels with a data read between pick and the slot's issue to the
  // scheduler, whose need input does not yet count that read, or whose
  // descriptor is being given back
  logic [CHANNELS-1:0] in_flight;
  logic [CHANNELS-1:0] fetch_row;
  logic [CHANNELS-1:0] data_row;
  logic [CHANNELS-1:0] commit_channel_row;

  assign fetch_row = channel_row(fetch_channel);
  assign data_row = channel_row(data_channel);
  assign commit_channel_row = channel_row(commit_channel);

  always_comb begin
    in_flight = '0;
    if (read_valid) begin
      in_flight = in_flight | channel_row(6'(pick_last));
    end
    if (fetch_valid) begin
      in_flight = in_flight | fetch_row;
    end
    if (data_valid) begin
      in_flight = in_flight | data_row;
    end
    if (commit_valid || slot_issue_valid || desc_pop_valid) begin
      in_flight = in_flight | commit_channel_row;
    end
  end

  // eligibility
  logic [CHANNELS-1:0] need_known;
  logic [CHANNELS-1:0] eligible;
  logic [CHANNELS-1:0] eligible_q;

  assign need_known = need & ~in_flight;
  // below four free slots only the needed reads of XON channels are picked
  assign eligible = desc_avail & ~chan_reserve & ~in_flight &
                    (({CHANNELS{free_four}} & (~chan_full | need)) |
                     ({CHANNELS{free_two | free_one}} & need & xon_core));

  always_ff @(posedge clk) begin
    if (reset) begin
      eligible_q <= '0;
    end else begin
      eligible_q <= eligible & {CHANNELS{enable}};
    end
  end

  // for the scheduler's give-back: channels whose block pointer may be read
  // within two cycles, and fewer than two slots free
  assign reading = in_flight | eligible_q;
  assign slots_short = !free_two;

  // pick: a new channel once the descriptor read port is free, so reads are
  // at least two cycles apart; the last pick is the channel being read
  logic                        pick_any;
  logic [$clog2(CHANNELS)-1:0] pick_index;
  logic                        pick;

  rdma_rr_arbiter #(
    .WIDTH(CHANNELS)
  ) u_pick_arbiter (
    .request(eligible_q),
    .last(pick_last),
    .any(pick_any),
    .index(pick_index)
  );

  assign pick = !read_valid && pick_any;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      fetch_valid <= 1'b0;
      data_valid <= 1'b0;
      commit_valid <= 1'b0;
      pick_last <= '0;
    end else begin
      if (pick) begin
        read_valid <= 1'b1;
        pick_last <= pick_index;
      end else if (desc_read_ready) begin
        read_valid <= 1'b0;
      end
      fetch_valid <= read_valid && desc_read_ready;
      data_valid <= fetch_valid;
      commit_valid <= data_valid;
    end
  end

  // slots the channel holds, counted from the owners while its descriptor is
  // read: by halves in the cache access, added up with the descriptor
  logic [SLOTS-1:0] held_slots;
  logic [5:0]       held_half [2];
  logic [6:0]       data_held;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      held_slots[s] = !slot_free[s] && slot_owner[s] == fetch_channel;
    end
  end

  always_ff @(posedge clk) begin
    fetch_channel <= 6'(pick_last);
    data_channel <= fetch_channel;
    for (int q = 0; q < 2; q++) begin
      held_half[q] <= count(held_slots[32*q +: 32]);
    end
    data_block <= fetch_block + {5'd0, |(fetch_row & chan_extra)};
  end

  always_comb begin
    fetch_block = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      fetch_block = fetch_block | ({6{fetch_row[c]}} & chan_block[c]);
    end
  end

  assign desc_read_valid = read_valid;
  assign desc_read_channel = 6'(pick_last);

  // the read from the descriptor: from the packet's first byte in the block,
  // or the block start, to the packet end or the block end, in whole DWs
  logic [14:0] packet_last;
  logic [5:0]  last_block;
  logic        read_first;
  logic        read_last;
  logic [6:0]  block_low;
  logic [48:0] block_high;
  logic [48:0] high_ones_below;

  assign packet_last = {6'd0, desc_addr[8:0]} + desc_length - 15'd1;
  assign last_block = packet_last[14:9];
  assign read_first = data_block == 6'd0;
  assign read_last = data_block == last_block;

  // block address: the low six bits take the block count, the rest only the
  // carry, which passes groups of seven bits that are all ones
  logic [6:0] group_carry;

  assign block_low = {1'b0, desc_addr[14:9]} + {1'b0, data_block};
  assign block_high = desc_addr[63:15];

  always_comb begin
    for (int g = 0; g < 7; g++) begin
      group_carry[g] = 1'b1;
      for (int h = 0; h < g; h++) begin
        group_carry[g] = group_carry[g] && &block_high[7*h +: 7];
      end
    end
    for (int i = 0; i < 49; i++) begin
      high_ones_below[i] = group_carry[i / 7];
      for (int j = 7 * (i / 7); j < i; j++) begin
        high_ones_below[i] = high_ones_below[i] && block_high[j];
      end
    end
  end

  logic [6:0] data_credit;
  logic [6:0] data_limit;

  always_comb begin
    data_credit = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      data_credit = data_credit | ({7{data_row[c]}} & credit[7*c +: 7]);
    end
  end

  assign data_limit = data_credit == 7'd0 ? 7'd1 : data_credit;
  assign data_held = 7'(held_half[0] + held_half[1]);

  // the commit stage holds until the next descriptor, so a pop a cycle after
  // it still names its channel
  logic commit_clk;

  rdma_clock_gate u_commit_gate (
    .clk(clk),
    .enable(data_valid | reset),
    .test_enable(scan_en),
    .gated_clk(commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    commit_channel <= data_channel;
    commit_block <= data_block;
    commit_address <= {block_high ^ (high_ones_below & {49{block_low[6]}}), block_low[5:0]};
    commit_offset <= desc_addr[8:0];
    commit_last_offset <= packet_last[8:0];
    commit_first <= read_first;
    commit_last <= read_last;
    commit_past <= data_block > last_block;
    commit_completes <= !read_first && desc_addr[7:0] != 8'd0;
    commit_ahead <= data_held < data_limit;
    commit_full <= data_held + 7'd1 >= data_limit;
    commit_need <= |(data_row & need);
    commit_xon <= |(data_row & xon_core);
  end

  // commit: a read takes a slot while four are free. Below that only an XON
  // channel's needed read commits, as a reserve read, which keeps the block
  // pointer and the descriptor so that the slot can be given back; the last
  // slot goes only to a read that completes a burst already begun in a held
  // slot. A read past the packet's end only gives the descriptor back.
  logic     rule_free;
  logic     rule_reserve;
  logic     commit;
  logic     pop;
  logic [6:0] start_dword;
  logic [7:0] end_dword;
  logic [9:0] end_offset;
  request_t data_request;

  assign start_dword = commit_first ? commit_offset[8:2] : 7'd0;
  assign end_dword = commit_last ? {1'b0, commit_last_offset[8:2]} + 8'd1 : 8'd128;
  assign end_offset = commit_last ? {1'b0, commit_last_offset} + 10'd1 : 10'd512;

  assign rule_free = free_four && (commit_ahead || commit_need);
  assign rule_reserve = !free_four && commit_need && commit_xon && (free_two || (free_one && commit_completes));
  assign commit = commit_valid && enable && !commit_past && !skid_valid && (rule_free || rule_reserve);
  assign pop = commit_valid && enable && (commit_past || (commit && commit_last && rule_free));

  always_comb begin
    data_request.write = 1'b0;
    data_request.descriptor = 1'b0;
    data_request.address = {commit_address, start_dword};
    data_request.dwords = end_dword - {1'b0, start_dword};
    data_request.wide = (commit_last ? commit_last_offset[8:2] : 7'd127) != start_dword;
    data_request.tag = first_free;
    data_request.write_data = '0;
  end

  // the scheduler learns of the slot in the cycle after the commit, from the
  // commit stage, which holds until the next descriptor
  always_ff @(posedge clk) begin
    if (reset) begin
      desc_pop_valid <= 1'b0;
      slot_issue_valid <= 1'b0;
    end else begin
      desc_pop_valid <= pop;
      slot_issue_valid <= commit;
    end
  end

  always_ff @(posedge clk) begin
    slot_issue_slot <= first_free;
    slot_issue_reserve <= !rule_free;
  end

  assign slot_issue_channel = commit_channel;
  assign slot_issue_offset = commit_offset;
  assign slot_issue_end = end_offset;
  assign slot_issue_eop = commit_last;

  assign desc_pop_channel = commit_channel;

  // descriptor reads and head write-backs take the cycles the data reads leave
  logic     other_slot;
  logic     dreq_ok;
  logic     prefer_dreq;
  logic     take_dreq;
  logic     take_wb;
  request_t dreq_request;
  request_t wb_request;

  assign other_slot = !skid_valid && !commit_valid;
  assign dreq_ok = dreq_valid && enable && chan_enable[dreq_channel];
  assign take_dreq = other_slot && dreq_ok && (!wb_valid || prefer_dreq);
  assign take_wb = other_slot && wb_valid && (!dreq_ok || !prefer_dreq);
  assign dreq_ready = take_dreq;
  assign wb_ready = take_wb;

  always_ff @(posedge clk) begin
    if (reset) begin
      prefer_dreq <= 1'b0;
    end else if (take_dreq) begin
      prefer_dreq <= 1'b0;
    end else if (take_wb) begin
      prefer_dreq <= 1'b1;
    end
  end

  always_comb begin
    dreq_request.write = 1'b0;
    dreq_request.descriptor = 1'b1;
    dreq_request.wide = 1'b1;
    dreq_request.address = dreq_addr[63:2];
    dreq_request.dwords = {3'd0, dreq_count, 2'b00};
    dreq_request.tag = dreq_channel;
    dreq_request.write_data = '0;
    wb_request.write = 1'b1;
    wb_request.descriptor = 1'b0;
    wb_request.wide = 1'b0;
    wb_request.address = wb_addr[63:2];
    wb_request.dwords = 8'd1;
    wb_request.tag = '0;
    wb_request.write_data = wb_head;
  end

  // request queue
  logic     write;
  request_t write_request;
  logic     head_load;
  logic     skid_load;
  logic     head_clk;
  logic     skid_clk;

  assign write = commit || take_dreq || take_wb;
  assign write_request = commit ? data_request : (take_dreq ? dreq_request : wb_request);
  assign take = head_valid && rq_ready;
  assign head_load = (take && skid_valid) || (write && (!head_valid || take));
  assign skid_load = write && head_valid && !take;

  // rq_ready reaches only flip-flops: the head register is clocked whenever it
  // holds a request or one is written, and takes the next request whenever it
  // is empty or taken; what it takes while head_valid stays low is not used.
  // The skid register takes every request written, since a write needs the
  // skid empty, and the request counts only when skid_valid is set.
  logic head_open;
  logic head_gate_on;

  assign head_open = !head_valid || rq_ready;
  assign head_gate_on = head_valid || write;

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
    end else if (take && skid_valid) begin
      skid_valid <= 1'b0;
    end else if (skid_load) begin
      skid_valid <= 1'b1;
    end
  end

  // head_valid and a copy that drives only the pin, so that it can be placed there. Both
  // are kept in synthesis, which would otherwise merge them.
  (* keep *) always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= 1'b1;
    end else if (take) begin
      head_valid <= 1'b0;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (reset) begin
      head_valid_pin <= 1'b0;
    end else if (head_load) begin
      head_valid_pin <= 1'b1;
    end else if (take) begin
      head_valid_pin <= 1'b0;
    end
  end

  rdma_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_gate_on | reset),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  rdma_clock_gate u_skid_gate (
    .clk(clk),
    .enable(write | reset),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_open) begin
      head <= skid_valid ? skid : write_request;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid <= write_request;
  end

  // header: memory read or write, length, tag, byte enables, address, then the write data
  assign rq_valid = head_valid_pin;
  assign rq_data = {96'd0, 16'd0, head.write_data,
                    head.address[29:0], 2'b00, head.address[61:30],
                    16'd0, 1'b0, head.descriptor, head.tag, {4{head.wide}}, 4'hF,
                    1'b0, head.write, 1'b1, 21'd0, head.dwords};

  // acceptance reaches the completion side and the scheduler a cycle later,
  // so rq_ready only drives the head
  always_ff @(posedge clk) begin
    if (reset) begin
      accepted_valid <= 1'b0;
    end else begin
      accepted_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    accepted <= '{data: !head.write && !head.descriptor, descriptor: head.descriptor,
                  offset_dwords: head.address[6:0], dwords: head.dwords, tag: head.tag};
  end

  assign alloc_valid = accepted_valid && accepted.data;
  assign alloc_slot = accepted.tag;
  assign alloc_start = {1'b0, accepted.offset_dwords, 2'b00};
  assign alloc_end = {8'({1'b0, accepted.offset_dwords} + accepted.dwords), 2'b00};

  assign dalloc_valid = accepted_valid && accepted.descriptor;
  assign dalloc_channel = accepted.tag;
  assign dalloc_start = {accepted.offset_dwords[4:0], 2'b00};
  assign dalloc_bytes = {accepted.dwords[4:0], 2'b00};

  assign wb_sent = accepted_valid && !accepted.data && !accepted.descriptor;

  // slot pool; the first free slot and the counts come from last cycle's
  // vector, which is enough because a claim is at least two cycles back when
  // the next one is made, and a free seen late only delays a read
  logic [5:0] first_free_next;
  logic       free_any;

  rdma_priority_encoder #(
    .WIDTH(SLOTS)
  ) u_free_pick (
    .request(slot_free),
    .any(free_any),
    .index(first_free_next)
  );

  logic [SLOTS-1:0] claim_row;
  logic [SLOTS-1:0] release_row;

  assign claim_row = commit ? (SLOTS'(1) << first_free) : '0;
  assign release_row = slot_free_valid ? (SLOTS'(1) << slot_free_slot) : '0;

  // owners are stored inverted, since the flip-flop has only an inverted
  // output and the table is read through an AND-OR
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic       owner_clk;
    logic [5:0] owner_n;

    rdma_clock_gate u_owner_gate (
      .clk(clk),
      .enable(claim_row[s] | reset),
      .test_enable(scan_en),
      .gated_clk(owner_clk)
    );

    always_ff @(posedge owner_clk) begin
      owner_n <= ~commit_channel;
    end

    assign slot_owner[s] = ~owner_n;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_free <= '1;
      first_free <= '0;
      free_count <= 7'(SLOTS);
      free_two <= 1'b0;
      free_one <= 1'b0;
      free_four <= 1'b0;
    end else begin
      slot_free <= (slot_free & ~claim_row) | release_row;
      first_free <= first_free_next;
      free_count <= free_count - {6'd0, commit} + {6'd0, slot_free_valid};
      free_two <= free_count >= 7'd2;
      free_one <= free_count == 7'd1;
      free_four <= free_count >= 7'd4;
    end
  end

  // channel state
  logic [CHANNELS-1:0] commit_row;
  logic [CHANNELS-1:0] drop_row;
  logic [CHANNELS-1:0] rewind_row;
  logic [5:0]          rewind_block;
  logic [CHANNELS-1:0] release_channel_row;
  logic [5:0]          commit_block_next;
  logic                restart_valid;
  logic [5:0]          restart_channel;
  logic [CHANNELS-1:0] restart_row;

  // an enabled channel restarts at block 0 with reserve and extra clear, since
  // the prefetch unit has dropped the descriptor that the old position belonged to
  always_ff @(posedge clk) begin
    if (reset) begin
      restart_valid <= 1'b0;
    end else begin
      restart_valid <= start_valid;
    end
  end

  always_ff @(posedge clk) begin
    restart_channel <= start_channel;
  end

  assign restart_row = restart_valid ? channel_row(restart_channel) : '0;
  assign commit_row = (commit || pop) ? commit_channel_row : '0;
  assign drop_row = reserve_drop_valid ? channel_row(reserve_drop_channel) : '0;

  // A slot given back by the scheduler is the channel's newest. A reserve read
  // left the block pointer on its block, so only extra is cleared. Any other
  // read moved the pointer past its block, which is moved back by one.
  assign rewind_row = drop_row & ~chan_extra;

  always_comb begin
    rewind_block = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      rewind_block = rewind_block | ({6{drop_row[c]}} & chan_block[c]);
    end
    rewind_block = rewind_block - 6'd1;
  end
  assign release_channel_row = slot_free_valid ? channel_row(slot_free_channel) : '0;
  assign commit_block_next = (pop || !commit) ? 6'd0 : commit_block + {5'd0, rule_free};

  // the block table is stored inverted, since the flip-flop has only an
  // inverted output and the table is read through an AND-OR
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic       block_clk;
    logic [5:0] block_n;

    rdma_clock_gate u_block_gate (
      .clk(clk),
      .enable(commit_row[c] | restart_row[c] | rewind_row[c] | reset),
      .test_enable(scan_en),
      .gated_clk(block_clk)
    );

    always_ff @(posedge block_clk) begin
      if (reset || restart_row[c]) begin
        block_n <= '1;
      end else if (rewind_row[c]) begin
        block_n <= ~rewind_block;
      end else begin
        block_n <= ~commit_block_next;
      end
    end

    assign chan_block[c] = ~block_n;
  end

  // the reserve ends with a drop, or when the channel's next burst needs a read
  // again, which means the burst that needed the reserve was granted
  always_ff @(posedge clk) begin
    if (reset) begin
      chan_reserve <= '0;
      chan_extra <= '0;
      chan_full <= '0;
    end else begin
      chan_reserve <= ((chan_reserve & ~need_known) | ((commit && !rule_free) ? commit_row : '0)) & ~drop_row & ~restart_row;
      chan_extra <= ((chan_extra & ~commit_row) | ((commit && !rule_free) ? commit_row : '0)) & ~drop_row & ~restart_row;
      chan_full <= ((chan_full & ~((commit && !commit_full) ? commit_channel_row : '0)) |
                    ((commit_valid && (commit ? commit_full : !commit_ahead)) ? commit_channel_row : '0)) &
                   ~release_channel_row;
    end
  end

  assert property (@(posedge clk) disable iff (reset)
    commit |-> slot_free[first_free] && free_any);

  assert property (@(posedge clk) disable iff (reset)
    commit && !commit_xon |-> free_count >= 7'd4);

  assert property (@(posedge clk) disable iff (reset)
    commit && !commit_need |-> free_count >= 7'd4);

  // a give-back never meets a read of its channel that has read the block pointer
  assert property (@(posedge clk) disable iff (reset)
    reserve_drop_valid |-> !(fetch_valid && fetch_channel == reserve_drop_channel) &&
                           !(data_valid && data_channel == reserve_drop_channel) &&
                           !(commit_valid && commit_channel == reserve_drop_channel) &&
                           (chan_extra[reserve_drop_channel] || rewind_block != 6'h3F));

  assert property (@(posedge clk) disable iff (reset)
    data_valid |-> desc_data_valid && desc_data_channel == data_channel);

  assert property (@(posedge clk) disable iff (reset)
    desc_data_valid |-> data_valid);

  // the skid register is loaded on every write, so a write must find it empty
  assert property (@(posedge clk) disable iff (reset)
    write |-> !skid_valid);

endmodule
