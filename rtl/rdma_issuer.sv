module rdma_issuer #(
  parameter int CHANNELS = 64
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  output logic [255:0]          rq_data,
  output logic                  rq_last,
  output logic                  rq_valid,
  input  logic                  rq_ready,

  input  logic                  desc_valid,
  input  logic [5:0]            desc_channel,
  input  logic [63:0]           desc_addr,
  input  logic [14:0]           desc_length,
  output logic                  desc_ready,
  output logic [CHANNELS-1:0]   desc_want,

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
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]           wb_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]           wb_head,
  output logic                  wb_ready,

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
  output logic [9:0]            slot_issue_start,
  output logic [9:0]            slot_issue_end,
  output logic                  slot_issue_sop,
  output logic                  slot_issue_eop,
  output logic [14:0]           slot_issue_length,

  input  logic                  slot_free_valid,
  input  logic [5:0]            slot_free_slot,

  input  logic [CHANNELS-1:0]   need,
  input  logic [CHANNELS-1:0]   xon_core,

  input  logic                  reserve_drop_valid,
  input  logic [5:0]            reserve_drop_channel,

  input  logic [7*CHANNELS-1:0] credit,
  input  logic                  enable,
  input  logic [CHANNELS-1:0]   chan_enable
);

  localparam int SLOTS = 64;
  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_DESCRIPTOR = 2'd1;
  localparam logic [1:0] KIND_WRITE_BACK = 2'd2;

  typedef struct packed {
    logic [31:0] dw4;
    logic [31:0] dw3;
    logic [31:0] dw2;
    logic [31:0] dw1;
    logic [31:0] dw0;
    logic [1:0]  kind;
    logic [5:0]  channel;
    logic [9:0]  issue_start;
    logic [9:0]  issue_end;
    logic [9:0]  alloc_end;
    logic        sop;
    logic        eop;
    logic [14:0] length;
    logic        reserve;
  } request_t;

  // per-channel packet in progress: buffer address, its last byte counted from the start
  // of its first block (block and offset), and the block of the next read
  logic [63:0] chan_base [CHANNELS];
  logic [5:0]  chan_last_block [CHANNELS];
  logic [8:0]  chan_last_offset [CHANNELS];
  logic [5:0]  chan_block [CHANNELS];
  logic [CHANNELS-1:0] chan_more;
  logic [CHANNELS-1:0] chan_reserve;
  logic [6:0]  chan_held [CHANNELS];
  logic [5:0]  slot_owner [SLOTS];

  // slot pool
  logic [SLOTS-1:0] slot_free;
  logic [SLOTS-1:0] slot_accepted;
  logic [5:0]       first_free;
  logic             free_two;
  logic             free_one;

  // request queue: the head is the pin register, one entry behind it
  logic     head_valid;
  request_t head;
  logic     skid_valid;
  request_t skid;
  logic     take;

  logic       accepted_valid;
  logic [5:0] accepted_channel;
  logic       accepted_reserve;
  logic       freed_valid;
  logic [5:0] freed_slot;
  logic       released_valid;
  logic [5:0] released_channel;

  // data read pipeline, one pick every other cycle: eligibility, pick, channel state, commit
  logic                        phase;
  logic [CHANNELS-1:0]         eligible;
  logic [CHANNELS-1:0]         pick_request;
  logic                        pick_any;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CHANNELS-1:0]         pick_onehot;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [$clog2(CHANNELS)-1:0] pick_index;
  logic [$clog2(CHANNELS)-1:0] pick_last;
  logic                        state_valid;
  logic [5:0]                  state_channel;
  logic                        commit_valid;
  logic [5:0]                  commit_channel;
  logic [63:0]                 commit_base;
  logic [5:0]                  commit_last_block;
  logic [8:0]                  commit_last_offset;
  logic [5:0]                  commit_block;
  logic                        commit_ahead;
  logic                        commit_need;
  logic                        commit_xon;
  logic                        commit_completes;
  logic                        commit;

  // channels with a data read between commit and the cycle after acceptance; their need
  // input does not yet count that read
  logic [CHANNELS-1:0] in_flight;

  always_comb begin
    in_flight = '0;
    if (head_valid && head.kind == KIND_DATA) begin
      in_flight[head.channel] = 1'b1;
    end
    if (skid_valid && skid.kind == KIND_DATA) begin
      in_flight[skid.channel] = 1'b1;
    end
    if (accepted_valid) begin
      in_flight[accepted_channel] = 1'b1;
    end
  end

  // eligibility
  logic [CHANNELS-1:0] ahead;
  logic [CHANNELS-1:0] completes;
  logic [CHANNELS-1:0] need_known;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_eligible
    logic [6:0] limit;

    assign limit = credit[7*c +: 7] == 7'd0 ? 7'd1 : credit[7*c +: 7];
    assign ahead[c] = chan_held[c] < limit;

    // the burst this read completes already has bytes in the channel's newest slot: a
    // later read of a packet whose bursts do not fall on block boundaries
    assign completes[c] = chan_block[c] != 6'd0 && chan_base[c][7:0] != 8'd0;
    assign need_known[c] = need[c] && !in_flight[c];
    assign eligible[c] = chan_more[c] && !chan_reserve[c] && !in_flight[c] &&
                         ((free_two && (ahead[c] || need_known[c])) ||
                          (free_one && need_known[c] && xon_core[c] && completes[c]));
  end

  logic [CHANNELS-1:0] eligible_q;
  logic [CHANNELS-1:0] commit_onehot;

  always_ff @(posedge clk) begin
    if (reset) begin
      eligible_q <= '0;
      phase <= 1'b0;
    end else begin
      eligible_q <= eligible & {CHANNELS{enable}};
      phase <= !phase;
    end
  end

  always_comb begin
    commit_onehot = '0;
    if (commit_valid) begin
      commit_onehot[commit_channel] = 1'b1;
    end
  end

  assign pick_request = eligible_q & ~commit_onehot;

  rdma_rr_arbiter #(
    .WIDTH(CHANNELS)
  ) u_pick_arbiter (
    .request(pick_request),
    .last(pick_last),
    .rotate(1'b1),
    .any(pick_any),
    .grant(pick_onehot),
    .index(pick_index)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      state_valid <= 1'b0;
      pick_last <= '0;
    end else begin
      state_valid <= !phase && pick_any;
      if (!phase && pick_any) begin
        pick_last <= pick_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    state_channel <= 6'(pick_index);
  end

  // channel state of the pick
  always_ff @(posedge clk) begin
    if (reset) begin
      commit_valid <= 1'b0;
    end else begin
      commit_valid <= state_valid;
    end
  end

  always_ff @(posedge clk) begin
    commit_channel <= state_channel;
    commit_base <= chan_base[state_channel];
    commit_last_block <= chan_last_block[state_channel];
    commit_last_offset <= chan_last_offset[state_channel];
    commit_block <= chan_block[state_channel];
    commit_ahead <= ahead[state_channel];
    commit_need <= need_known[state_channel];
    commit_xon <= xon_core[state_channel];
    commit_completes <= completes[state_channel];
  end

  // the read: from the packet's first byte in the block, or the block start, to the
  // packet end or the block end, rounded out to whole DWs; the cases are formed side by
  // side to keep the commit cycle short
  logic        read_first;
  logic        read_last;
  logic [9:0]  read_start;
  logic [9:0]  read_stop;
  logic [6:0]  read_alloc_start;
  logic [7:0]  last_dword_end;
  logic [9:0]  read_alloc_end;
  logic [9:0]  read_dwords;
  logic [54:0] read_block_address;
  logic [14:0] packet_length;
  logic        rule_free;
  logic        rule_reserve;
  request_t    data_request;

  assign read_first = commit_block == 6'd0;
  assign read_last = commit_block == commit_last_block;
  assign read_start = read_first ? {1'b0, commit_base[8:0]} : 10'd0;
  assign read_stop = read_last ? {1'b0, commit_last_offset} + 10'd1 : 10'd512;
  assign read_alloc_start = read_first ? commit_base[8:2] : 7'd0;
  assign last_dword_end = {1'b0, commit_last_offset[8:2]} + 8'd1;
  assign read_alloc_end = read_last ? {last_dword_end, 2'b00} : 10'd512;

  always_comb begin
    case ({read_first, read_last})
      2'b00: read_dwords = 10'd128;
      2'b01: read_dwords = {2'b00, last_dword_end};
      2'b10: read_dwords = 10'd128 - {3'b000, commit_base[8:2]};
      default: read_dwords = {2'b00, last_dword_end} - {3'b000, commit_base[8:2]};
    endcase
  end

  // block address: the low six bits take the block count, the rest only the carry, whose
  // increment is formed as a prefix so that no carry ripples through 49 bits
  logic [6:0]  block_low;
  logic [48:0] block_high;
  logic [48:0] high_ones_below;

  assign block_low = {1'b0, commit_base[14:9]} + {1'b0, commit_block};
  assign block_high = commit_base[63:15];

  always_comb begin
    logic [48:0] ones;
    ones = {block_high[47:0], 1'b1};
    for (int step = 1; step < 49; step = step * 2) begin
      ones = ones & ((ones << step) | ((49'(1) << step) - 49'(1)));
    end
    high_ones_below = ones;
  end

  assign read_block_address = {block_high ^ (high_ones_below & {49{block_low[6]}}), block_low[5:0]};
  assign packet_length = {commit_last_block, commit_last_offset} + 15'd1 - {6'd0, commit_base[8:0]};

  assign rule_free = free_two && (commit_ahead || commit_need);
  assign rule_reserve = free_one && commit_need && commit_xon && commit_completes;
  assign commit = commit_valid && !skid_valid && enable && (rule_free || rule_reserve);

  always_comb begin
    data_request = '0;
    data_request.dw0 = {3'b001, 19'd0, read_dwords};
    data_request.dw1 = {16'd0, 2'b00, first_free, read_dwords == 10'd1 ? 4'h0 : 4'hF, 4'hF};
    data_request.dw2 = read_block_address[54:23];
    data_request.dw3 = {read_block_address[22:0], read_alloc_start[6:0], 2'b00};
    data_request.kind = KIND_DATA;
    data_request.channel = commit_channel;
    data_request.issue_start = read_start;
    data_request.issue_end = read_stop;
    data_request.alloc_end = read_alloc_end;
    data_request.sop = read_first;
    data_request.eop = read_last;
    data_request.length = packet_length;
    data_request.reserve = !rule_free;
  end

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
    dreq_request = '0;
    dreq_request.dw0 = {3'b001, 19'd0, 5'd0, dreq_count, 2'b00};
    dreq_request.dw1 = {16'd0, 2'b01, dreq_channel, 4'hF, 4'hF};
    dreq_request.dw2 = dreq_addr[63:32];
    dreq_request.dw3 = {dreq_addr[31:2], 2'b00};
    dreq_request.kind = KIND_DESCRIPTOR;
    dreq_request.channel = dreq_channel;
  end

  always_comb begin
    wb_request = '0;
    wb_request.dw0 = {3'b011, 19'd0, 10'd1};
    wb_request.dw1 = {16'd0, 8'd0, 4'h0, 4'hF};
    wb_request.dw2 = wb_addr[63:32];
    wb_request.dw3 = {wb_addr[31:2], 2'b00};
    wb_request.dw4 = {16'd0, wb_head};
    wb_request.kind = KIND_WRITE_BACK;
  end

  // request queue
  logic     write;
  request_t write_request;

  assign write = commit || take_dreq || take_wb;
  assign write_request = commit ? data_request : (take_dreq ? dreq_request : wb_request);
  assign take = head_valid && rq_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (take && skid_valid) begin
        skid_valid <= 1'b0;
      end else if (write && head_valid && !take) begin
        skid_valid <= 1'b1;
      end
      if (take && skid_valid) begin
        head_valid <= 1'b1;
      end else if (write && (!head_valid || take)) begin
        head_valid <= 1'b1;
      end else if (take) begin
        head_valid <= 1'b0;
      end
    end
  end

  logic head_clk;
  logic skid_clk;
  logic head_load;
  logic skid_load;

  assign head_load = (take && skid_valid) || (write && (!head_valid || take));
  assign skid_load = write && head_valid && !take;

  rdma_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load | reset),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  rdma_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load | reset),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= skid_valid ? skid : write_request;
  end

  always_ff @(posedge skid_clk) begin
    skid <= write_request;
  end

  assign rq_valid = head_valid;
  assign rq_last = head_valid;
  assign rq_data = {96'd0, head.dw4, head.dw3, head.dw2, head.dw1, head.dw0};

  // events of acceptance
  assign alloc_valid = take && head.kind == KIND_DATA;
  assign alloc_slot = head.dw1[13:8];
  assign alloc_start = {head.issue_start[9:2], 2'b00};
  assign alloc_end = head.alloc_end;

  assign dalloc_valid = take && head.kind == KIND_DESCRIPTOR;
  assign dalloc_channel = head.channel;
  assign dalloc_start = {head.dw3[6:2], 2'b00};
  assign dalloc_bytes = {head.dw0[4:0], 2'b00};

  assign slot_issue_valid = alloc_valid;
  assign slot_issue_channel = head.channel;
  assign slot_issue_slot = head.dw1[13:8];
  assign slot_issue_start = head.issue_start;
  assign slot_issue_end = head.issue_end;
  assign slot_issue_sop = head.sop;
  assign slot_issue_eop = head.eop;
  assign slot_issue_length = head.length;

  // slot pool: free for the pick, and accepted for the reserve classification the
  // scheduler makes from the same events
  logic [SLOTS-1:0] free_onehot;
  logic [SLOTS-1:0] claim_onehot;
  logic [SLOTS-1:0] accept_onehot;
  logic [SLOTS-1:0] first_free_onehot;
  logic [5:0]       first_free_next;
  logic             free_any;

  assign free_onehot = slot_free_valid ? (SLOTS'(1) << slot_free_slot) : '0;
  assign claim_onehot = commit ? (SLOTS'(1) << first_free) : '0;
  assign accept_onehot = alloc_valid ? (SLOTS'(1) << alloc_slot) : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_free <= '1;
      slot_accepted <= '0;
    end else begin
      slot_free <= (slot_free & ~claim_onehot) | free_onehot;
      slot_accepted <= (slot_accepted | accept_onehot) & ~free_onehot;
    end
  end

  rdma_rr_arbiter #(
    .WIDTH(SLOTS)
  ) u_free_pick (
    .request(slot_free),
    .last('0),
    .rotate(1'b0),
    .any(free_any),
    .grant(first_free_onehot),
    .index(first_free_next)
  );

  // counts from last cycle's vector: a free seen late only delays a read, and a claim
  // is at least two cycles back when the next one is made
  always_ff @(posedge clk) begin
    if (reset) begin
      first_free <= '0;
      free_two <= 1'b0;
      free_one <= 1'b0;
    end else begin
      first_free <= first_free_next;
      free_two <= |(slot_free & ~first_free_onehot);
      free_one <= free_any && !(|(slot_free & ~first_free_onehot));
    end
  end

  // held slots per channel; a release is counted two cycles late, which only delays a read
  always_ff @(posedge clk) begin
    if (reset) begin
      freed_valid <= 1'b0;
    end else begin
      freed_valid <= slot_free_valid;
    end
  end

  always_ff @(posedge clk) begin
    freed_slot <= slot_free_slot;
    if (commit) begin
      slot_owner[first_free] <= commit_channel;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      released_valid <= 1'b0;
    end else begin
      released_valid <= freed_valid;
    end
  end

  always_ff @(posedge clk) begin
    released_channel <= slot_owner[freed_slot];
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (reset) begin
        chan_held[c] <= '0;
      end else begin
        chan_held[c] <= chan_held[c] + {6'd0, commit && commit_channel == 6'(c)} -
                        {6'd0, released_valid && released_channel == 6'(c)};
      end
    end
  end

  // reserve: set when a read is committed under the last-slot rule; kept if the pool was
  // empty in the cycle after acceptance, as the scheduler classifies it; ended when the
  // channel's next burst needs a read again (the reserve burst was granted) or by a drop
  logic all_used;

  assign all_used = &slot_accepted;

  always_ff @(posedge clk) begin
    if (reset) begin
      accepted_valid <= 1'b0;
    end else begin
      accepted_valid <= alloc_valid;
    end
  end

  always_ff @(posedge clk) begin
    accepted_channel <= head.channel;
    accepted_reserve <= head.reserve;
  end

  // descriptors
  logic [CHANNELS-1:0] load_row;
  logic [14:0]         load_last;

  assign load_last = {6'd0, desc_addr[8:0]} + desc_length - 15'd1;

  assign desc_want = ~chan_more & ~chan_reserve & ~in_flight;
  assign desc_ready = desc_valid && desc_want[desc_channel];

  always_comb begin
    load_row = '0;
    if (desc_ready) begin
      load_row[desc_channel] = 1'b1;
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic        packet_clk;
    logic        block_clk;
    logic        commit_here;
    logic        drop_here;
    logic [63:0] base_q;
    logic [14:0] last_q;
    logic [5:0]  block_q;

    assign commit_here = commit && commit_channel == 6'(c);
    assign drop_here = reserve_drop_valid && reserve_drop_channel == 6'(c);

    rdma_clock_gate u_packet_gate (
      .clk(clk),
      .enable(load_row[c] | reset),
      .test_enable(scan_en),
      .gated_clk(packet_clk)
    );

    always_ff @(posedge packet_clk) begin
      base_q <= desc_addr;
      last_q <= load_last;
    end

    rdma_clock_gate u_block_gate (
      .clk(clk),
      .enable(load_row[c] | commit_here | drop_here | reset),
      .test_enable(scan_en),
      .gated_clk(block_clk)
    );

    always_ff @(posedge block_clk) begin
      if (reset || load_row[c]) begin
        block_q <= '0;
      end else if (commit_here) begin
        block_q <= commit_block + 6'd1;
      end else begin
        block_q <= block_q - 6'd1;
      end
    end

    assign chan_base[c] = base_q;
    assign chan_last_block[c] = last_q[14:9];
    assign chan_last_offset[c] = last_q[8:0];
    assign chan_block[c] = block_q;

    always_ff @(posedge clk) begin
      if (reset) begin
        chan_more[c] <= 1'b0;
        chan_reserve[c] <= 1'b0;
      end else begin
        if (load_row[c] || drop_here) begin
          chan_more[c] <= 1'b1;
        end else if (commit_here && read_last) begin
          chan_more[c] <= 1'b0;
        end

        if (drop_here) begin
          chan_reserve[c] <= 1'b0;
        end else if (commit_here && !rule_free) begin
          chan_reserve[c] <= 1'b1;
        end else if (accepted_valid && accepted_channel == 6'(c) && accepted_reserve && !all_used) begin
          chan_reserve[c] <= 1'b0;
        end else if (need_known[c]) begin
          chan_reserve[c] <= 1'b0;
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (reset)
    commit |-> slot_free[first_free]);

  assert property (@(posedge clk) disable iff (reset)
    commit |-> !phase);

endmodule
