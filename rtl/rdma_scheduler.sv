module rdma_scheduler #(
  parameter int CHANNELS = 64
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  input  logic                slot_issue_valid,
  input  logic [5:0]          slot_issue_channel,
  input  logic [5:0]          slot_issue_slot,
  input  logic [8:0]          slot_issue_offset,
  input  logic [9:0]          slot_issue_end,
  input  logic                slot_issue_eop,
  input  logic                slot_issue_reserve,

  input  logic                fill_valid,
  input  logic [5:0]          fill_slot,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]          fill_end,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                fill_bad,
  input  logic                fill_done,

  input  logic [CHANNELS-1:0] xon_core,
  input  logic                slots_short,
  input  logic [CHANNELS-1:0] issuer_reading,
  output logic [CHANNELS-1:0] need,
  output logic                reserve_drop_valid,
  output logic [5:0]          reserve_drop_channel,

  output logic                slot_free_valid,
  output logic [5:0]          slot_free_slot,
  output logic [5:0]          slot_free_channel,
  output logic                free_valid,
  output logic [5:0]          free_slot,

  output logic                burst_valid,
  output logic [5:0]          burst_channel,
  output logic [5:0]          burst_slot_a,
  output logic [5:0]          burst_slot_b,
  output logic [8:0]          burst_offset,
  output logic [8:0]          burst_bytes,
  output logic [3:0]          burst_beats,
  output logic                burst_sop,
  output logic                burst_eop,
  output logic                burst_bad,
  output logic                burst_free_a,
  output logic                burst_free_b,
  input  logic                burst_pop,

  input  logic                seg_free_valid,
  input  logic [5:0]          seg_free_slot,
  input  logic [5:0]          seg_free_channel,
  output logic                seg_free_ready,

  input  logic                seg_active,
  input  logic [5:0]          seg_active_channel
);

  localparam int SLOTS = 64;
  localparam int QUEUE = 4;

  function automatic logic [SLOTS-1:0] slot_row(input logic [5:0] slot);
    return SLOTS'(1) << slot;
  endfunction

  function automatic logic [CHANNELS-1:0] channel_row(input logic [5:0] channel);
    return CHANNELS'(1) << channel;
  endfunction

  // lines a burst needs in its slot, from the offset after its last byte
  function automatic logic [4:0] lines(input logic [9:0] end_offset);
    return 5'((end_offset + 10'd31) >> 5);
  endfunction

  // Each channel's slots form a list in issue order, linked by next. The slot
  // under the burst pointer carries head and the slot after it second, so an
  // operation reads both in one cycle through two ports. A channel's slots are
  // found by owner, so no index per channel is kept.

  // slot table
  logic [5:0]       slot_owner [SLOTS];
  logic [8:0]       slot_offset [SLOTS];
  logic [8:0]       slot_last [SLOTS];
  logic [SLOTS-1:0] slot_eop;
  logic [5:0]       slot_next [SLOTS];
  logic [SLOTS-1:0] slot_head;
  logic [SLOTS-1:0] slot_second;
  logic [SLOTS-1:0] slot_tail;
  logic [3:0]       slot_fill [SLOTS];
  logic [SLOTS-1:0] slot_done;
  logic [SLOTS-1:0] slot_bad;

  // channel state: burst pointer in the upper half of its slot, at the start
  // of a packet, and the pick bits
  logic [CHANNELS-1:0] chan_upper;
  logic [CHANNELS-1:0] chan_start;
  logic [CHANNELS-1:0] chan_ready;
  logic [CHANNELS-1:0] chan_need;
  logic [CHANNELS-1:0] chan_dirty;
  logic [CHANNELS-1:0] chan_kept;
  logic [CHANNELS-1:0] chan_spare;
  logic [CHANNELS-1:0] chan_offer;

  // operation pipeline: pick, read, write
  logic       s1_valid;
  logic       s1_grant;
  logic       s1_chained;
  logic [5:0] s1_channel;
  logic       s2_valid;
  logic       op_grant;
  logic [5:0] op_channel;
  logic       op_upper;
  logic       op_start;
  logic       op_xon;
  logic       op_ready;
  logic       op_chained;
  logic       op_skipped;
  logic       op_moved;
  logic       op_give;
  logic       op_retry;
  logic       op_linking;
  logic [5:0] op_tail;
  logic [5:0] op_prev;
  logic       op_tail_head;
  logic       op_tail_second;

  typedef struct packed {
    logic       exists;
    logic [5:0] slot;
    logic [8:0] offset;
    logic [8:0] last;
    logic       eop;
    logic [3:0] fill;
    logic       done;
    logic       bad;
    logic       tail;
    logic [5:0] next;
  } slot_info_t;

  slot_info_t a;
  slot_info_t b;

  // results of the write stage that a chained operation takes in its read cycle
  logic grant_now;
  logic burst_last;
  logic next_ready;
  logic chain_ok;
  logic chain_skip;
  logic chain_hop;
  logic skip_ok;
  logic hop_ok;
  logic rehead;
  logic rehead_ok;

  // channels in the pipeline
  logic [CHANNELS-1:0] s1_row;
  logic [CHANNELS-1:0] op_row;
  logic [CHANNELS-1:0] busy;

  // Both rows are registered as one-hot vectors, so that the busy mask ahead
  // of the pick encoders needs no channel decoder.
  assign busy = s1_row | op_row;

  // Slot table: fields of the read, written when it is issued. Table bits
  // are stored inverted: the flip-flop has only an inverted output, so the
  // inversion is paid once on the write bus instead of after every bit.
  logic [SLOTS-1:0] issue_row;
  logic [SLOTS-1:0] fill_row;
  logic [8:0]       issue_last;

  assign issue_row = slot_issue_valid ? slot_row(slot_issue_slot) : '0;
  assign fill_row = fill_valid ? slot_row(fill_slot) : '0;
  assign issue_last = 9'(slot_issue_end - 10'd1);

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic       static_clk;
    logic       fill_clk;
    logic [5:0] owner_n;
    logic [8:0] offset_n;
    logic [8:0] last_n;
    logic       eop_n;
    logic [3:0] fill_n;
    logic       done_n;
    logic       bad_n;

    rdma_clock_gate u_static_gate (
      .clk(clk),
      .enable(issue_row[s] | reset),
      .test_enable(scan_en),
      .gated_clk(static_clk)
    );

    always_ff @(posedge static_clk) begin
      owner_n <= ~slot_issue_channel;
      offset_n <= ~slot_issue_offset;
      last_n <= ~issue_last;
      eop_n <= ~slot_issue_eop;
    end

    rdma_clock_gate u_fill_gate (
      .clk(clk),
      .enable(issue_row[s] | fill_row[s] | reset),
      .test_enable(scan_en),
      .gated_clk(fill_clk)
    );

    // fill in whole lines; a fill that ends between lines ends the request
    always_ff @(posedge fill_clk) begin
      if (reset || issue_row[s]) begin
        fill_n <= '1;
        done_n <= 1'b1;
        bad_n <= 1'b1;
      end else begin
        fill_n <= ~fill_end[8:5];
        done_n <= done_n & ~fill_done;
        bad_n <= bad_n & ~fill_bad;
      end
    end

    assign slot_owner[s] = ~owner_n;
    assign slot_offset[s] = ~offset_n;
    assign slot_last[s] = ~last_n;
    assign slot_eop[s] = ~eop_n;
    assign slot_fill[s] = ~fill_n;
    assign slot_done[s] = ~done_n;
    assign slot_bad[s] = ~bad_n;
  end

  // operation pick: grants first, then evaluations, which include the
  // give-back check of XOFF channels
  logic [CHANNELS-1:0]         request_grant;
  logic [CHANNELS-1:0]         request_eval;
  logic                        grant_any;
  logic                        eval_any;
  logic [$clog2(CHANNELS)-1:0] grant_index;
  logic [$clog2(CHANNELS)-1:0] eval_index;
  logic [$clog2(CHANNELS)-1:0] grant_last;
  logic [2:0]                  grant_credits;
  logic                        credit_ok;
  logic                        take_grant;
  logic                        take_eval;
  logic                        take_chain;
  logic                        read_chain;

  // A channel whose grant is being written can be picked again at once while
  // no grant is being read. Its ready bit, written by that grant, is checked
  // in the read cycle, and a grant found not ready gives its place back and
  // evaluates the channel.
  logic [CHANNELS-1:0] chain_row;
  logic                grant_lost;

  // Evaluations come in two groups, each in its own round robin: dirty XON
  // channels (urgent), whose evaluation can lead to a grant, and the rest,
  // which includes every give-back check. The group is chosen a cycle ahead,
  // so the pick sees only registered terms ahead of the busy mask.
  localparam int URGENT_RUN = 7;

  logic [CHANNELS-1:0] chan_urgent;
  logic                urgent_turn;
  logic                rest_turn;
  logic [2:0]          urgent_run;
  logic [CHANNELS-1:0] urgent_mask;
  logic [CHANNELS-1:0] eval_candidate;
  logic [CHANNELS-1:0] eval_candidate_above;

  assign chain_row = (grant_now && !(s1_valid && s1_grant)) ? op_row : '0;
  assign request_grant = (chan_ready & xon_core & ~busy) | (chain_row & xon_core);
  assign eval_candidate = urgent_turn ? chan_urgent : (chan_dirty | chan_offer) & ~chan_urgent;
  assign request_eval = eval_candidate & ~busy;

  rdma_rr_arbiter #(
    .WIDTH(CHANNELS)
  ) u_grant_arbiter (
    .request(request_grant),
    .last(grant_last),
    .any(grant_any),
    .index(grant_index)
  );

  // Within a group, the channels above the group's last pick go first. XOFF
  // reserve holders ask in every cycle, and a pick by lowest number would
  // starve every channel above them.
  logic [CHANNELS-1:0]         eval_mask;
  logic [CHANNELS-1:0]         eval_mask_next;
  logic                        eval_above_any;
  logic                        eval_lowest_any;
  logic [$clog2(CHANNELS)-1:0] eval_above_index;
  logic [$clog2(CHANNELS)-1:0] eval_lowest_index;

  assign eval_candidate_above = eval_candidate & (urgent_turn ? urgent_mask : eval_mask);

  rdma_priority_encoder #(
    .WIDTH(CHANNELS)
  ) u_eval_pick_above (
    .request(eval_candidate_above & ~busy),
    .any(eval_above_any),
    .index(eval_above_index)
  );

  rdma_priority_encoder #(
    .WIDTH(CHANNELS)
  ) u_eval_pick (
    .request(request_eval),
    .any(eval_lowest_any),
    .index(eval_lowest_index)
  );

  assign eval_any = eval_lowest_any;
  assign eval_index = eval_above_any ? eval_above_index : eval_lowest_index;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      eval_mask_next[c] = c > int'(eval_index);
    end
  end

  // A grant needs one of the four places of the grant queue, counted from its
  // pick. A place freed by a pop counts from the next cycle, which keeps
  // burst_pop off the pick path.
  assign credit_ok = grant_credits != 3'(QUEUE);
  // A grant in its read cycle that starts a packet is chained when no other
  // grant is picked: the same channel again, on the guess that the grant moves
  // the pointer into the second slot. The chained operation reads the slots
  // after it by number and is dropped in its write cycle if the guess was
  // wrong. A chained grant is chained again only while the grant before it
  // holds.
  assign read_chain = s1_valid && s1_grant && (s1_chained ? (op_ready || rehead) : |(s1_row & chan_start));
  assign take_grant = grant_any && credit_ok;
  assign take_chain = !take_grant && read_chain && credit_ok;
  assign take_eval = !take_grant && !take_chain && eval_any;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s1_row <= '0;
      op_row <= '0;
      grant_last <= '0;
      eval_mask <= '1;
      urgent_mask <= '1;
      grant_credits <= '0;
    end else begin
      s1_valid <= take_grant || take_eval || take_chain;
      s2_valid <= s1_valid;
      s1_row <= take_grant ? channel_row(6'(grant_index)) : take_eval ? channel_row(6'(eval_index)) :
                take_chain ? s1_row : '0;
      op_row <= s1_row;
      if (take_grant) begin
        grant_last <= grant_index;
      end
      if (take_eval && urgent_turn) begin
        urgent_mask <= eval_mask_next;
      end
      if (take_eval && !urgent_turn) begin
        eval_mask <= eval_mask_next;
      end
      grant_credits <= grant_credits + {2'b0, take_grant || take_chain} - {2'b0, burst_pop} - {2'b0, grant_lost};
    end
  end

  // The slots that the picked channel owns are matched in the pick cycle, for
  // both candidates, so that the read cycle starts from a registered row. A
  // slot issued in the pick cycle is matched against its old owner; it is
  // neither head nor second in the read cycle, since it is linked only then.
  logic [SLOTS-1:0] grant_owned;
  logic [SLOTS-1:0] eval_owned;
  logic [SLOTS-1:0] s1_owned;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      grant_owned[s] = slot_owner[s] == 6'(grant_index);
      eval_owned[s] = slot_owner[s] == 6'(eval_index);
    end
  end

  always_ff @(posedge clk) begin
    s1_grant <= take_grant || take_chain;
    s1_chained <= take_chain;
    if (take_grant || take_eval) begin
      s1_channel <= take_grant ? 6'(grant_index) : 6'(eval_index);
      s1_owned <= take_grant ? grant_owned : eval_owned;
    end
  end

  // read: the head slot and the slot after it, both found by owner
  logic [SLOTS-1:0] head_onehot;
  logic [SLOTS-1:0] second_onehot;
  // Kept apart so that synthesis does not fold the chained skip select into
  // the slot muxes: the select is late, the muxes' row selects are early.
  (* keep *) slot_info_t head_info;
  (* keep *) slot_info_t second_info;

  // A chained operation after one that read a single slot reads the slot
  // after that one, and no second slot. One after a single-slot operation
  // that missed because its packet runs on past that slot reads the slot
  // again with the slot after it (rehead), since the grant before the miss
  // already moved the pointer there. A second slot that was the tail is
  // followed by the slot linked in the grant's read cycle, if any, which the
  // grant read too early to see in next.
  logic             late_link;
  logic [5:0]       late_slot;
  logic [SLOTS-1:0] late_second;

  // Rows of a chained read are decoded from the read-stage registers and
  // only then selected by the late rehead, so that no decoder lies behind it.
  logic [SLOTS-1:0] a_slot_row;
  logic [SLOTS-1:0] a_next_row;
  logic [SLOTS-1:0] b_slot_row;
  logic [SLOTS-1:0] b_next_row;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      a_slot_row[s] = a.slot == 6'(s);
      a_next_row[s] = a.next == 6'(s);
      b_slot_row[s] = b.slot == 6'(s);
      b_next_row[s] = b.next == 6'(s);
    end
  end

  assign late_second = (late_link && !op_skipped) ? slot_row(late_slot) : '0;
  assign head_onehot = s1_chained ? (rehead ? a_slot_row : (op_skipped ? a_next_row : b_slot_row)) : slot_head & s1_owned;
  assign second_onehot = s1_chained ? (rehead ? a_next_row : ((op_skipped || b.tail) ? late_second : b_next_row))
                                    : slot_second & s1_owned;

  always_comb begin
    slot_info_t entry;
    head_info = '0;
    second_info = '0;
    for (int s = 0; s < SLOTS; s++) begin
      entry = '{exists: 1'b1, slot: 6'(s), offset: slot_offset[s], last: slot_last[s], eop: slot_eop[s],
                fill: slot_fill[s], done: slot_done[s], bad: slot_bad[s], tail: slot_tail[s], next: slot_next[s]};
      head_info = head_info | ({$bits(slot_info_t){head_onehot[s]}} & entry);
      second_info = second_info | ({$bits(slot_info_t){second_onehot[s]}} & entry);
    end
  end

  // A chained operation whose grant ends a packet in the second slot takes the
  // slot after it as its head, and no second slot. So does one whose grant
  // read a single slot and ended its packet there. It holds only if that slot
  // has all its data and ends its packet, so that its first burst lies in it.
  assign skip_ok = chain_skip && second_info.done && second_info.eop;
  assign hop_ok = chain_hop && head_info.done && head_info.eop;

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      op_grant <= s1_grant;
      op_chained <= s1_chained;
      op_channel <= s1_channel;
      op_xon <= |(s1_row & xon_core);
      // A chained operation after one that read a single slot reads no second
      // slot, so second_info is empty then. One that skips takes the second
      // slot as its head and keeps only the second slot's exists bit cleared:
      // the rest of b is not used while op_skipped is set.
      a <= (s1_chained && chain_skip) ? second_info : head_info;
      b <= second_info;
      b.exists <= second_info.exists && !(s1_chained && chain_skip);
      op_skipped <= s1_chained && !rehead && (chain_skip || op_skipped);
      op_moved <= s1_chained && (chain_skip || chain_hop);
      if (s1_chained) begin
        op_upper <= 1'b0;
        op_start <= rehead || burst_last;
        op_ready <= (chain_ok || skip_ok || hop_ok || rehead_ok) && |(s1_row & xon_core);
      end else begin
        op_upper <= |(s1_row & chan_upper);
        op_start <= |(s1_row & chan_start);
        op_ready <= |(s1_row & chan_ready);
      end
    end
  end

  // The newest slot of an evaluated XOFF channel, and the slot before it, for
  // a give-back. Only a slot that no granted burst reads and whose block the
  // issuer can read again is given back: one after the head, the head at the
  // start of its packet, or a head in the middle of its packet while no burst
  // of the channel waits in the grant queue or is read by the segmenter, that
  // does not end its packet unless it was read as a reserve, which keeps the
  // descriptor. Its read must have ended, and the issuer must have no read of
  // the channel past the pick or about to be picked, since the give-back moves
  // the block pointer back. A reserve slot is given back at once, any other
  // only while fewer than two slots are free. An evaluation that meets a read
  // of the issuer or a granted burst of the channel asks for another.
  logic [SLOTS-1:0] tail_onehot;
  logic [5:0]       tail_slot;
  logic [5:0]       tail_prev;
  logic [5:0]       slot_prev [SLOTS];
  logic             tail_done;
  logic             tail_eop;
  logic             s1_xoff;
  logic             s1_kept;
  logic             s1_queued;

  assign tail_onehot = slot_tail & s1_owned;
  assign s1_xoff = !(|(s1_row & xon_core));
  assign s1_kept = |(s1_row & chan_kept);

  always_comb begin
    tail_slot = '0;
    tail_prev = '0;
    for (int s = 0; s < SLOTS; s++) begin
      tail_slot = tail_slot | ({6{tail_onehot[s]}} & 6'(s));
      tail_prev = tail_prev | ({6{tail_onehot[s]}} & slot_prev[s]);
    end
  end

  assign tail_done = |(tail_onehot & slot_done);
  assign tail_eop = |(tail_onehot & slot_eop);

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      op_give <= !s1_grant && s1_xoff && !(|(s1_row & issuer_reading)) && |(slot_head & s1_owned) &&
                 |tail_onehot && tail_done && (!tail_eop || s1_kept) && (slots_short || s1_kept) &&
                 (!(|(tail_onehot & slot_head)) || |(s1_row & chan_start & ~chan_upper) || !s1_queued);
      op_retry <= !s1_grant && s1_xoff && (|(s1_row & issuer_reading) || (s1_queued && |(tail_onehot & slot_head)));
      op_linking <= slot_issue_valid && slot_issue_channel == s1_channel;
      op_tail <= tail_slot;
      op_prev <= tail_prev;
      op_tail_head <= |(tail_onehot & slot_head);
      op_tail_second <= |(tail_onehot & slot_second);
    end
  end

  // Linking an issued slot, in the cycle after its fields were written: after
  // the tail, as head when the list is empty, and as second when the tail is
  // the head.
  logic             link;
  logic [5:0]       link_channel;
  logic [5:0]       link_slot;
  logic             link_reserve;
  logic [SLOTS-1:0] link_owned;
  logic [SLOTS-1:0] link_row;
  logic [SLOTS-1:0] append_row;
  logic             link_head;
  logic             link_second;

  always_ff @(posedge clk) begin
    if (reset) begin
      link <= 1'b0;
    end else begin
      link <= slot_issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    link_channel <= slot_issue_channel;
    link_slot <= slot_issue_slot;
    link_reserve <= slot_issue_reserve;
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      link_owned[s] = slot_owner[s] == link_channel;
    end
  end

  assign link_row = link ? link_owned & slot_tail : '0;
  assign append_row = link ? slot_row(link_slot) : '0;
  assign link_head = !(|(link_owned & slot_head));
  assign link_second = |(link_row & slot_head);

  for (genvar s = 0; s < SLOTS; s++) begin : g_link
    logic       next_clk;
    logic [5:0] next_n;

    rdma_clock_gate u_next_gate (
      .clk(clk),
      .enable(link_row[s] | reset),
      .test_enable(scan_en),
      .gated_clk(next_clk)
    );

    always_ff @(posedge next_clk) begin
      next_n <= ~link_slot;
    end

    assign slot_next[s] = ~next_n;
  end

  // the slot before each one in its list, written when the slot is linked
  logic [5:0] link_tail;

  always_comb begin
    link_tail = '0;
    for (int s = 0; s < SLOTS; s++) begin
      link_tail = link_tail | ({6{link_row[s]}} & 6'(s));
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_prev
    logic       prev_clk;
    logic [5:0] prev_n;

    rdma_clock_gate u_prev_gate (
      .clk(clk),
      .enable(append_row[s] | reset),
      .test_enable(scan_en),
      .gated_clk(prev_clk)
    );

    always_ff @(posedge prev_clk) begin
      prev_n <= ~link_tail;
    end

    assign slot_prev[s] = ~prev_n;
  end

  // The burst under the pointer is 256 bytes unless it ends its packet, so it
  // runs into the next slot exactly when it starts past offset 256 of a slot
  // that does not end the packet.
  logic [8:0] offset;
  logic       spans;
  logic       short_a;
  logic       ends_in_b;
  logic       frees_a;
  logic       frees_b;
  logic [8:0] bytes;

  assign offset = {op_start ? a.offset[8] : op_upper, a.offset[7:0]};
  assign spans = !a.eop && offset[8] && offset[7:0] != 8'd0;
  // Offsets and ends within a slot are below 512, so an end compared with an
  // offset plus 256 needs only the low bytes compared. The compares of the
  // low bytes start from the registers, beside the pointer logic.
  logic a_before;
  logic b_before;
  logic b_before_a;

  assign a_before = a.last[7:0] < a.offset[7:0];
  assign b_before = b.last[7:0] < b.offset[7:0];
  assign b_before_a = b.last[7:0] < offset[7:0];
  assign short_a = offset[8] || !a.last[8] || a_before;
  assign ends_in_b = b.exists && b.eop && !b.last[8] && b_before_a;
  assign burst_last = spans ? ends_in_b : (a.eop && short_a);
  assign frees_a = spans || short_a;
  assign frees_b = spans && ends_in_b;

  always_comb begin
    if (spans && ends_in_b) begin
      bytes = {1'b0, ~offset[7:0]} + b.last + 9'd2;
    end else if (!spans && short_a) begin
      bytes = 9'(a.last - offset) + 9'd1;
    end else begin
      bytes = 9'd256;
    end
  end

  // Readiness where the pointer stays in the head slot (an evaluation, or a
  // grant to the upper half), and where a grant moves it into the next slot,
  // at the same offset or at the start of the next packet. A packet's first
  // burst that runs on past the next slot is left to an evaluation.
  logic       upper_here;
  logic [8:0] offset_here;
  logic       spans_here;
  logic [9:0] end_here;
  logic [9:0] end_after;
  logic       ready_here;
  logic       to_packet;
  logic       spans_packet;
  logic [9:0] end_packet;
  logic       ready_packet;
  logic [9:0] end_same;
  logic       ready_same;
  logic       spans_next;
  logic       ready_next;

  assign upper_here = grant_now ? 1'b1 : offset[8];
  assign offset_here = {upper_here, offset[7:0]};
  assign spans_here = !a.eop && upper_here && offset[7:0] != 8'd0;
  assign end_here = (a.eop && (upper_here || !a.last[8] || a_before)) ? {1'b0, a.last} + 10'd1
                                                                     : {1'b0, offset_here} + 10'd256;
  assign end_after = ends_in_b ? {1'b0, b.last} + 10'd1 : {2'b00, offset[7:0]};
  assign ready_here = a.exists &&
                      (spans_here ? (b.exists && a.done && (b.done || {1'b0, b.fill} >= lines(end_after)))
                                  : (a.done || {1'b0, a.fill} >= lines(end_here)));

  // Both places in the second slot are evaluated side by side, and the late
  // to_packet only selects between them: at the start of the next packet, or
  // at the same offset.
  assign to_packet = burst_last && !spans;
  assign spans_packet = !b.eop && b.offset[8] && b.offset[7:0] != 8'd0;
  assign end_packet = (b.eop && (b.offset[8] || !b.last[8] || b_before)) ? {1'b0, b.last} + 10'd1
                                                                        : {1'b0, b.offset} + 10'd256;
  assign ready_packet = b.done || {1'b0, b.fill} >= lines(end_packet);
  assign end_same = (b.eop && (!b.last[8] || b_before_a)) ? {1'b0, b.last} + 10'd1 : {2'b00, offset[7:0]} + 10'd256;
  assign ready_same = b.done || {1'b0, b.fill} >= lines(end_same);
  assign spans_next = to_packet && spans_packet;
  assign ready_next = to_packet ? ready_packet : ready_same;

  // A packet that starts in the second slot and runs on into the slot after
  // it is ready when the second slot's request has ended and the later slot
  // holds the burst's lines, which end at the packet's offset less 256. The
  // later slot's fill and done bit are read by number.
  logic [5:0] after_slot;
  logic       done_after;
  logic       eop_after;
  logic [3:0] fill_after;
  logic       ready_span;

  assign after_slot = op_skipped ? a.next : b.next;
  assign done_after = slot_done[after_slot];
  assign eop_after = slot_eop[after_slot];
  assign fill_after = slot_fill[after_slot];
  assign ready_span = b.done && !b.tail && (done_after || {1'b0, fill_after} >= lines({2'b00, b.offset[7:0]}));

  // A single-slot operation whose grant before it moved the pointer to the
  // start of a packet that does not end in that slot misses. The chained
  // operation after it reads the slot again with the slot after it, and holds
  // when the packet's first burst has its lines there (fill and done of the
  // slot read one cycle before, by number for the slot after it).
  logic rehead_spans;

  assign rehead = s2_valid && op_chained && op_moved && !op_ready && a.exists && !a.eop && !a.tail;
  assign rehead_spans = a.offset[8] && a.offset[7:0] != 8'd0;
  assign rehead_ok = rehead &&
                     (rehead_spans ? (a.done && (done_after || {1'b0, fill_after} >= lines({2'b00, a.offset[7:0]})))
                                   : (a.done || {1'b0, a.fill} >= lines({1'b0, a.offset} + 10'd256)));

  // A slot linked while its channel's operation is in flight was not read,
  // and follows the last slot that was read. Links of one channel are at
  // least two cycles apart.
  logic             link_to_read;
  logic             link_to_op;
  logic             late;
  logic [SLOTS-1:0] late_row;

  assign link_to_read = link && link_channel == s1_channel;

  always_ff @(posedge clk) begin
    if (reset) begin
      late_link <= 1'b0;
    end else begin
      late_link <= s1_valid && link_to_read;
    end
  end

  always_ff @(posedge clk) begin
    late_slot <= link_slot;
  end

  assign link_to_op = link && link_channel == op_channel;
  assign late = late_link || link_to_op;
  assign late_row = late ? slot_row(late_link ? late_slot : link_slot) : '0;

  // A grant that ends a packet in the second slot, or in the only slot it
  // read, moves the pointer to a head whose successor was not read. That
  // successor is looked up by number here, so the second flag is always set
  // with the head.
  logic             chain_miss;
  logic             next_upper;
  logic             next_start;
  logic             next_need;
  logic             next_dirty;
  logic [SLOTS-1:0] new_head;
  logic [SLOTS-1:0] new_second;
  logic [5:0]       hop_slot;
  logic [SLOTS-1:0] hop_second;

  assign grant_now = s2_valid && op_grant && op_ready;
  assign grant_lost = s2_valid && op_grant && !op_ready;
  assign chain_miss = s2_valid && op_chained && !op_ready;

  assign hop_slot = after_slot;
  assign hop_second = slot_tail[hop_slot] ? late_row : slot_row(slot_next[hop_slot]);

  // a slot linked while the channel is in the pipeline cancels a give-back
  logic             give_now;
  logic [SLOTS-1:0] give_row;
  logic [SLOTS-1:0] give_prev_row;

  assign give_now = s2_valid && op_give && !late_link && !op_linking;
  assign give_row = give_now ? slot_row(op_tail) : '0;
  assign give_prev_row = (give_now && !op_tail_head) ? slot_row(op_prev) : '0;

  always_comb begin
    next_upper = offset[8];
    next_start = op_start;
    next_ready = ready_here;
    next_need = !a.exists || (spans_here && !b.exists);
    next_dirty = 1'b0;
    new_head = '0;
    new_second = '0;
    if (give_now && op_tail_second && spans_here) begin
      next_ready = 1'b0;
      next_need = 1'b1;
    end else if (give_now && op_tail_head) begin
      next_ready = 1'b0;
      next_need = 1'b1;
    end else if (grant_now) begin
      if (!frees_a) begin
        next_upper = 1'b1;
        next_start = 1'b0;
      end else if (op_skipped) begin
        next_upper = 1'b0;
        next_start = 1'b1;
        next_ready = 1'b0;
        next_need = a.tail && !late;
        next_dirty = !a.tail || late;
        new_head = !a.tail ? slot_row(a.next) : late_row;
        new_second = !a.tail ? hop_second : '0;
      end else if (!burst_last || to_packet) begin
        next_upper = 1'b0;
        next_start = burst_last;
        next_ready = b.exists && ((to_packet && spans_next) ? ready_span : ready_next);
        next_need = !b.exists && !late;
        next_dirty = (to_packet && b.exists && spans_next && !ready_span) || (!b.exists && late);
        new_head = b.exists ? slot_row(b.slot) : late_row;
        new_second = !b.exists ? '0 : (!b.tail ? slot_row(b.next) : late_row);
      end else begin
        next_upper = 1'b0;
        next_start = 1'b1;
        next_ready = 1'b0;
        next_need = b.tail && !late;
        next_dirty = !b.tail || late;
        new_head = !b.tail ? slot_row(b.next) : late_row;
        new_second = !b.tail ? hop_second : '0;
      end
    end
  end

  // A grant that moves the pointer two slots on, or past a single slot that
  // ends its packet, leaves the channel ready when the new head holds a whole
  // packet with all its data, so that a grant picked at once does not give
  // its place back. The head is read by number.
  logic jump_ready;

  assign jump_ready = grant_now && frees_a && (op_skipped ? !a.tail : (burst_last && spans && !b.tail)) &&
                      done_after && eop_after;

  // the grant moves the pointer into the second slot, and the burst there is ready
  assign chain_ok = grant_now && frees_a && (!burst_last || to_packet) && next_ready;
  assign chain_skip = grant_now && spans && ends_in_b;
  assign chain_hop = grant_now && op_skipped && frees_a && !a.tail;

  // head, second and tail flags; a head is never second
  logic [SLOTS-1:0] a_row;
  logic [SLOTS-1:0] b_row;
  logic [SLOTS-1:0] head_clear;
  logic [SLOTS-1:0] head_set;
  logic [SLOTS-1:0] head_next;
  logic [SLOTS-1:0] second_clear;
  logic [SLOTS-1:0] second_set;
  logic [SLOTS-1:0] tail_set;
  logic [SLOTS-1:0] tail_clear;
  logic [SLOTS-1:0] free_row;

  assign a_row = slot_row(a.slot);
  assign b_row = b.exists ? slot_row(b.slot) : '0;
  assign head_clear = ((grant_now && frees_a) ? a_row : '0) | (op_tail_head ? give_row : '0);
  assign head_set = (append_row & {SLOTS{link_head}}) | new_head;
  assign head_next = (slot_head & ~head_clear & ~issue_row) | head_set;
  assign second_clear = ((grant_now && frees_a) ? b_row : '0) | (op_tail_second ? give_row : '0);
  assign second_set = (append_row & {SLOTS{link_second}}) | new_second;
  assign tail_set = append_row | give_prev_row;
  assign tail_clear = link_row | give_row | free_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_head <= '0;
      slot_second <= '0;
      slot_tail <= '0;
    end else begin
      slot_head <= head_next;
      slot_second <= ((slot_second & ~second_clear & ~issue_row) | second_set) & ~head_next;
      slot_tail <= (slot_tail & ~tail_clear & ~issue_row) | tail_set;
    end
  end

  // channel state
  logic [CHANNELS-1:0] write_row;
  logic [CHANNELS-1:0] issue_channel_row;
  logic [CHANNELS-1:0] wake_row;
  logic [CHANNELS-1:0] dirty_next;
  logic [CHANNELS-1:0] fill_ready_row;
  logic [CHANNELS-1:0] fill_owner_row;
  logic [5:0]          fill_owner;
  logic                fill_ends_head;

  assign write_row = chain_miss ? '0 : op_row;
  assign issue_channel_row = link ? channel_row(link_channel) : '0;

  // need is withheld while the channel's list or pointer is changing
  assign need = chan_need & ~chan_dirty & ~busy & ~issue_channel_row;
  assign dirty_next = (chan_dirty & ~s1_row) | wake_row | issue_channel_row | (write_row & {CHANNELS{next_dirty}}) |
                      (chain_miss ? op_row : '0);

  // A fill wakes the owner of the slot unless it is ready and not being
  // evaluated; the pipeline clears ready and dirty in its read cycle. A fill
  // that ends the request of a head slot in which the packet ends makes its
  // owner ready at once, since no burst from that slot runs on, unless the
  // channel is in the pipeline.
  assign fill_owner = slot_owner[fill_slot];
  assign fill_owner_row = fill_valid ? channel_row(fill_owner) : '0;
  assign fill_ends_head = fill_done && slot_head[fill_slot] && slot_eop[fill_slot];
  assign fill_ready_row = fill_ends_head ? fill_owner_row & ~busy : '0;
  assign wake_row = fill_owner_row & (~chan_ready | busy) & ~fill_ready_row;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic pointer_clk;
    logic upper_q;
    logic start_q;
    logic need_q;

    rdma_clock_gate u_pointer_gate (
      .clk(clk),
      .enable(write_row[c] | reset),
      .test_enable(scan_en),
      .gated_clk(pointer_clk)
    );

    always_ff @(posedge pointer_clk) begin
      if (reset) begin
        upper_q <= 1'b0;
        start_q <= 1'b1;
        need_q <= 1'b1;
      end else begin
        upper_q <= next_upper;
        start_q <= next_start;
        need_q <= next_need;
      end
    end

    assign chan_upper[c] = upper_q;
    assign chan_start[c] = start_q;
    assign chan_need[c] = need_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      chan_ready <= '0;
      chan_dirty <= '0;
    end else begin
      chan_ready <= (chan_ready & ~s1_row & ~write_row) | (write_row & {CHANNELS{next_ready || jump_ready}}) | fill_ready_row;
      chan_dirty <= dirty_next;
    end
  end

  // Evaluation group of the next cycle. A channel in the read stage now is
  // in the write stage then, and the channel picked now is in the read
  // stage; after an urgent pick, two urgent channels must be left so that
  // one of them can be picked. A channel granted now can still be counted,
  // which costs at most the next cycle's evaluation. The rest have their turn
  // after URGENT_RUN urgent evaluations in a row while one of them waited.
  // The write stage's dirty bit comes late and marks only the channel of the
  // write stage, so it joins the counts of the early rows at their end.
  logic [CHANNELS-1:0] urgent_next;
  logic [CHANNELS-1:0] urgent_early;
  logic [CHANNELS-1:0] urgent_seen;
  logic [CHANNELS-1:0] urgent_op;
  logic                urgent_late;
  logic                urgent_two;
  logic                early_two;
  logic                early_any;
  logic                early_other;
  logic                rest_waiting;
  logic                took_urgent;
  logic [2:0]          urgent_run_next;
  logic                rest_turn_next;

  assign urgent_next = dirty_next & xon_core;
  assign urgent_early = ((chan_dirty & ~s1_row) | wake_row | issue_channel_row) & xon_core;
  assign urgent_seen = (urgent_early | (chan_urgent & ~busy)) & ~s1_row;
  assign urgent_op = op_row & ~s1_row & xon_core;
  assign urgent_late = chain_miss || next_dirty;
  assign early_any = |(urgent_early & ~s1_row);
  assign early_other = |(urgent_seen & ~op_row);
  assign urgent_two = early_two || (urgent_late && |urgent_op && early_other);
  assign rest_waiting = |((chan_dirty | chan_offer) & ~chan_urgent & ~busy);
  assign took_urgent = take_eval && urgent_turn;

  always_comb begin
    logic [63:0] any_node;
    logic [63:0] two_node;
    any_node = 64'(urgent_seen);
    two_node = '0;
    for (int size = 2; size <= 64; size = size * 2) begin
      for (int i = 0; i < 64; i = i + size) begin
        two_node[i] = two_node[i] | two_node[i + size / 2] | (any_node[i] & any_node[i + size / 2]);
        any_node[i] = any_node[i] | any_node[i + size / 2];
      end
    end
    early_two = two_node[0];
  end

  assign urgent_run_next = (take_eval && !urgent_turn) ? '0 :
                           (took_urgent && urgent_run != 3'(URGENT_RUN)) ? urgent_run + 3'd1 : urgent_run;
  assign rest_turn_next = urgent_run_next == 3'(URGENT_RUN) && rest_waiting;

  always_ff @(posedge clk) begin
    if (reset) begin
      chan_urgent <= '0;
      urgent_turn <= 1'b0;
      rest_turn <= 1'b0;
      urgent_run <= '0;
    end else begin
      chan_urgent <= urgent_next;
      urgent_turn <= (took_urgent ? urgent_two : early_any || (urgent_late && |urgent_op)) && !rest_turn_next;
      rest_turn <= rest_turn_next;
      urgent_run <= urgent_run_next;
    end
  end

  // kept: the newest slot was read as a reserve, so the issuer still holds its
  // block. spare: an XOFF channel to be evaluated for a give-back, set by its
  // XON, by the end of a read, by a link, by a give-back, by an evaluation
  // that met a read of the issuer and when slots become short, and cleared
  // when the channel is picked. offer is the pick request,
  // registered to keep it off the pick path. It lags spare by a cycle, which
  // costs at most an evaluation that finds nothing to give back.
  logic short_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      chan_kept <= '0;
      chan_spare <= '0;
      chan_offer <= '0;
      short_q <= 1'b0;
    end else begin
      chan_offer <= chan_spare & ~s1_row & ~xon_core & (chan_kept | {CHANNELS{slots_short}});
      chan_kept <= (chan_kept & ~issue_channel_row & ~(write_row & {CHANNELS{give_now}})) |
                   (link_reserve ? issue_channel_row : '0);
      chan_spare <= (chan_spare & ~s1_row) | xon_core | issue_channel_row |
                    ((fill_valid && fill_done) ? fill_owner_row : '0) |
                    (write_row & {CHANNELS{give_now || (s2_valid && op_retry)}}) |
                    {CHANNELS{slots_short && !short_q}};
      short_q <= slots_short;
    end
  end

  // granted bursts
  typedef struct packed {
    logic [5:0] channel;
    logic [5:0] slot_a;
    logic [5:0] slot_b;
    logic [8:0] offset;
    logic [8:0] bytes;
    logic [3:0] beats;
    logic       sop;
    logic       eop;
    logic       bad;
    logic       free_a;
    logic       free_b;
  } grant_t;

  logic [QUEUE-1:0]         grant_queue_valid;
  grant_t                   grant_queue_entry [QUEUE];
  logic [$clog2(QUEUE)-1:0] grant_queue_read;
  logic [$clog2(QUEUE)-1:0] grant_queue_write;
  grant_t                   grant_head;

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_queue_valid <= '0;
      grant_queue_read <= '0;
      grant_queue_write <= '0;
    end else begin
      grant_queue_valid <= (grant_queue_valid & ~(burst_pop ? QUEUE'(1) << grant_queue_read : '0)) |
                           (grant_now ? QUEUE'(1) << grant_queue_write : '0);
      if (grant_now) begin
        grant_queue_write <= grant_queue_write + 1'b1;
      end
      if (burst_pop) begin
        grant_queue_read <= grant_queue_read + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_now) begin
      grant_queue_entry[grant_queue_write] <= '{channel: op_channel, slot_a: a.slot, slot_b: b.exists ? b.slot : '0, offset: offset,
                                                bytes: bytes, beats: bytes[8:5] + {3'd0, bytes[4:0] != 5'd0},
                                                sop: op_start, eop: burst_last,
                                                bad: a.bad || (spans && b.bad), free_a: frees_a, free_b: frees_b};
    end
  end

  assign grant_head = grant_queue_entry[grant_queue_read];
  assign burst_valid = grant_queue_valid[grant_queue_read];
  assign burst_channel = grant_head.channel;
  assign burst_slot_a = grant_head.slot_a;
  assign burst_slot_b = grant_head.slot_b;
  assign burst_offset = grant_head.offset;
  assign burst_bytes = grant_head.bytes;
  assign burst_beats = grant_head.beats;
  assign burst_sop = grant_head.sop;
  assign burst_eop = grant_head.eop;
  assign burst_bad = grant_head.bad;
  assign burst_free_a = grant_head.free_a;
  assign burst_free_b = grant_head.free_b;

  // granted bursts of the channel in the read stage that are not yet read, for its give-back
  always_comb begin
    s1_queued = seg_active && seg_active_channel == s1_channel;
    for (int q = 0; q < QUEUE; q++) begin
      s1_queued = s1_queued || (grant_queue_valid[q] && grant_queue_entry[q].channel == s1_channel);
    end
  end

  // released slots: a give-back takes the port, the segmenter's release waits a cycle
  assign seg_free_ready = !give_now;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_free_valid <= 1'b0;
      reserve_drop_valid <= 1'b0;
    end else begin
      slot_free_valid <= give_now || seg_free_valid;
      reserve_drop_valid <= give_now;
    end
  end

  always_ff @(posedge clk) begin
    slot_free_slot <= give_now ? op_tail : seg_free_slot;
    slot_free_channel <= give_now ? op_channel : seg_free_channel;
    reserve_drop_channel <= op_channel;
  end

  assign free_valid = slot_free_valid;
  assign free_slot = slot_free_slot;
  assign free_row = slot_free_valid ? slot_row(slot_free_slot) : '0;

  assert property (@(posedge clk) disable iff (reset)
    s1_valid |-> $countones(head_onehot) <= 1 && $countones(second_onehot) <= 1);

  // registered rows match the stages' channels
  assert property (@(posedge clk) disable iff (reset)
    s1_row == (s1_valid ? channel_row(s1_channel) : '0) && op_row == (s2_valid ? channel_row(op_channel) : '0));

  // the rest wait at most URGENT_RUN urgent evaluations
  assert property (@(posedge clk) disable iff (reset)
    urgent_run == 3'(URGENT_RUN) && $past(rest_waiting) |-> !urgent_turn);

  // the rest are evaluated only in their turn or with no urgent channel to pick
  assert property (@(posedge clk) disable iff (reset)
    take_eval && !urgent_turn |-> rest_turn || !(|(chan_urgent & ~busy)));

  assert property (@(posedge clk) disable iff (reset)
    s2_valid && op_skipped |-> !b.exists);

  assert property (@(posedge clk) disable iff (reset)
    $countones(link_row) <= 1 && !(s2_valid && late_link && link_to_op));

  assert property (@(posedge clk) disable iff (reset)
    give_now |-> !grant_now && a.exists && !op_xon);

  assert property (@(posedge clk) disable iff (reset)
    grant_now |-> a.exists && (!spans || b.exists) && !grant_queue_valid[grant_queue_write]);

  assert property (@(posedge clk) disable iff (reset)
    s2_valid && !op_chained && a.exists && !a.tail |-> b.exists && b.slot == a.next);

  assert property (@(posedge clk) disable iff (reset)
    s2_valid && op_chained && !op_skipped && !chain_miss && a.exists && !a.tail && !late |-> b.exists && b.slot == a.next);

  assert property (@(posedge clk) disable iff (reset)
    s2_valid && op_skipped && !chain_miss |-> a.eop && !spans);

endmodule
