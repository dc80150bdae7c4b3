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
  output logic                seg_free_ready
);

  localparam int SLOTS = 64;

  function automatic logic [SLOTS-1:0] slot_row(input logic [5:0] slot);
    return SLOTS'(1) << slot;
  endfunction

  function automatic logic [CHANNELS-1:0] channel_row(input logic [5:0] channel);
    return CHANNELS'(1) << channel;
  endfunction

  // Fill is kept in 128-byte units, rounded down, and a burst's end rounded
  // up to them. A burst can then wait for one more completion than needed,
  // which costs little, since its reads were issued long before.
  function automatic logic [2:0] quarters(input logic [9:0] end_offset);
    return 3'((end_offset + 10'd127) >> 7);
  endfunction

  // Each channel's slots form a list in issue order, linked by next. The
  // slot under the channel's burst pointer carries head, its newest slot
  // tail; a channel's slots are found by owner, so no index per channel is
  // kept. An issued slot is linked after the tail in the next cycle. Pointers
  // move only in the operation pipeline, which takes one operation every two
  // cycles and reads the table through one port: the head slot in the first
  // cycle, the slot after it in the second.

  // slot table
  logic [5:0]       slot_owner [SLOTS];
  logic [8:0]       slot_offset [SLOTS];
  logic [8:0]       slot_last [SLOTS];
  logic [SLOTS-1:0] slot_eop;
  logic [5:0]       slot_next [SLOTS];
  logic [SLOTS-1:0] slot_head;
  logic [SLOTS-1:0] slot_tail;
  logic [1:0]       slot_fill [SLOTS];
  logic [SLOTS-1:0] slot_done;
  logic [SLOTS-1:0] slot_bad;

  // channel state: burst pointer in the upper half of its slot, at the start
  // of a packet, and the pick bits
  logic [CHANNELS-1:0] chan_upper;
  logic [CHANNELS-1:0] chan_start;
  logic [CHANNELS-1:0] chan_ready;
  logic [CHANNELS-1:0] chan_need;
  logic [CHANNELS-1:0] chan_dirty;
  logic [CHANNELS-1:0] chan_reserve;

  // operation pipeline: head slot, next slot, result
  logic       s1_valid;
  logic       s1_grant;
  logic [5:0] s1_channel;
  logic       s2_valid;
  logic       s3_valid;
  logic       op_grant;
  logic [5:0] op_channel;
  logic       op_upper;
  logic       op_start;
  logic       op_reserve;
  logic       op_xon;

  typedef struct packed {
    logic       exists;
    logic [5:0] slot;
    logic [8:0] offset;
    logic [8:0] last;
    logic       eop;
    logic [1:0] fill;
    logic       done;
    logic       bad;
    logic       tail;
    logic [5:0] next;
  } slot_info_t;

  slot_info_t a;
  slot_info_t b;

  // channels in the pipeline
  logic [CHANNELS-1:0] s1_row;
  logic [CHANNELS-1:0] op_row;
  logic [CHANNELS-1:0] busy;

  assign s1_row = channel_row(s1_channel);
  assign op_row = channel_row(op_channel);
  assign busy = (s1_valid ? s1_row : '0) | ((s2_valid || s3_valid) ? op_row : '0);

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
    logic [1:0] fill_n;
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

    always_ff @(posedge fill_clk) begin
      if (reset || issue_row[s]) begin
        fill_n <= '1;
        done_n <= 1'b1;
        bad_n <= 1'b1;
      end else begin
        fill_n <= ~fill_end[8:7];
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
  // reserve check of XOFF channels
  logic [CHANNELS-1:0]         request_grant;
  logic [CHANNELS-1:0]         request_eval;
  logic                        grant_any;
  logic                        eval_any;
  logic [$clog2(CHANNELS)-1:0] grant_index;
  logic [$clog2(CHANNELS)-1:0] eval_index;
  logic [$clog2(CHANNELS)-1:0] grant_last;
  logic [1:0]                  grant_credits;
  logic                        credit_ok;
  logic                        take_grant;
  logic                        take_eval;

  assign request_grant = chan_ready & xon_core & ~busy;
  assign request_eval = (chan_dirty | (chan_reserve & ~xon_core)) & ~busy;

  rdma_rr_arbiter #(
    .WIDTH(CHANNELS)
  ) u_grant_arbiter (
    .request(request_grant),
    .last(grant_last),
    .any(grant_any),
    .index(grant_index)
  );

  rdma_priority_encoder #(
    .WIDTH(CHANNELS)
  ) u_eval_pick (
    .request(request_eval),
    .any(eval_any),
    .index(eval_index)
  );

  // A grant needs a place among the two granted bursts. A place freed by a
  // pop counts from the next cycle, which keeps burst_pop off the pick path.
  assign credit_ok = grant_credits != 2'd2;
  assign take_grant = !s1_valid && grant_any && credit_ok;
  assign take_eval = !s1_valid && !take_grant && eval_any;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      grant_last <= '0;
      grant_credits <= '0;
    end else begin
      s1_valid <= take_grant || take_eval;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      if (take_grant) begin
        grant_last <= grant_index;
      end
      grant_credits <= grant_credits + {1'b0, take_grant} - {1'b0, burst_pop};
    end
  end

  always_ff @(posedge clk) begin
    s1_grant <= take_grant;
    s1_channel <= take_grant ? 6'(grant_index) : 6'(eval_index);
  end

  // the operation's head slot, found by owner
  logic [SLOTS-1:0] head_onehot;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      head_onehot[s] = slot_head[s] && slot_owner[s] == s1_channel;
    end
  end

  // the one read port of the slot table
  logic [SLOTS-1:0] read_onehot;
  slot_info_t       read_info;

  assign read_onehot = s1_valid ? head_onehot : ((a.exists && !a.tail) ? slot_row(a.next) : '0);

  always_comb begin
    slot_info_t entry;
    read_info = '0;
    for (int s = 0; s < SLOTS; s++) begin
      entry = '{exists: 1'b1, slot: 6'(s), offset: slot_offset[s], last: slot_last[s], eop: slot_eop[s],
                fill: slot_fill[s], done: slot_done[s], bad: slot_bad[s], tail: slot_tail[s], next: slot_next[s]};
      read_info = read_info | ({$bits(slot_info_t){read_onehot[s]}} & entry);
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      a <= read_info;
      op_grant <= s1_grant;
      op_channel <= s1_channel;
      op_upper <= |(s1_row & chan_upper);
      op_start <= |(s1_row & chan_start);
      op_reserve <= |(s1_row & chan_reserve);
      op_xon <= |(s1_row & xon_core);
    end
    if (s2_valid) begin
      b <= read_info;
    end
  end

  // Linking an issued slot, in the cycle after its fields were written: after
  // the tail, and as head when the list is empty.
  logic             link;
  logic [5:0]       link_channel;
  logic [5:0]       link_slot;
  logic             link_reserve;
  logic [SLOTS-1:0] link_owned;
  logic [SLOTS-1:0] link_row;
  logic [SLOTS-1:0] append_row;
  logic             link_head;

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

  // The burst under the pointer is 256 bytes unless it ends its packet, so it
  // runs into the next slot exactly when it starts past offset 256 of a slot
  // that does not end the packet.
  logic [8:0] offset;
  logic       spans;
  logic       short_a;
  logic       ends_in_b;
  logic       burst_last;
  logic       frees_a;
  logic       frees_b;
  logic [8:0] bytes;

  assign offset = op_start ? a.offset : {op_upper, a.offset[7:0]};
  assign spans = !a.eop && offset[8] && offset[7:0] != 8'd0;
  assign short_a = {1'b0, a.last} < {1'b0, offset} + 10'd256;
  assign ends_in_b = b.eop && b.last < {1'b0, offset[7:0]};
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
  logic [8:0] offset_next;
  logic       spans_next;
  logic [9:0] end_next;
  logic       ready_next;

  assign upper_here = op_grant ? 1'b1 : offset[8];
  assign offset_here = {upper_here, offset[7:0]};
  assign spans_here = !a.eop && upper_here && offset[7:0] != 8'd0;
  assign end_here = (a.eop && {1'b0, a.last} < {1'b0, offset_here} + 10'd256) ? {1'b0, a.last} + 10'd1
                                                                              : {1'b0, offset_here} + 10'd256;
  assign end_after = ends_in_b ? {1'b0, b.last} + 10'd1 : {2'b00, offset[7:0]};
  assign ready_here = a.exists &&
                      (spans_here ? (b.exists && a.done && (b.done || {1'b0, b.fill} >= quarters(end_after)))
                                  : (a.done || {1'b0, a.fill} >= quarters(end_here)));

  assign to_packet = burst_last && !spans;
  assign offset_next = to_packet ? b.offset : {1'b0, offset[7:0]};
  assign spans_next = !b.eop && offset_next[8] && offset_next[7:0] != 8'd0;
  assign end_next = (b.eop && {1'b0, b.last} < {1'b0, offset_next} + 10'd256) ? {1'b0, b.last} + 10'd1
                                                                            : {1'b0, offset_next} + 10'd256;
  assign ready_next = b.done || {1'b0, b.fill} >= quarters(end_next);

  // a reserve is given back once its read has ended while the channel is
  // XOFF; it is the slot after the head, into which the waiting burst runs
  logic grant_now;
  logic eval_now;
  logic drop_now;
  logic next_upper;
  logic next_start;
  logic next_ready;
  logic next_need;
  logic next_dirty;
  logic [SLOTS-1:0] new_head;

  // A slot linked while its channel's operation is in flight was not read. A
  // grant that found no slot after the one it leaves takes it as the new head.
  logic       late_link;
  logic [5:0] late_slot;
  logic       link_to_op;
  logic       late;
  logic [SLOTS-1:0] late_row;

  assign link_to_op = link && link_channel == op_channel;
  assign late = late_link || link_to_op;
  assign late_row = late ? slot_row(late_link ? late_slot : link_slot) : '0;

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      late_link <= link && link_channel == s1_channel;
      late_slot <= link_slot;
    end else if (s2_valid && link_to_op) begin
      late_link <= 1'b1;
      late_slot <= link_slot;
    end
  end

  assign grant_now = s3_valid && op_grant;
  assign eval_now = s3_valid && !op_grant;
  assign drop_now = eval_now && op_reserve && !op_xon && b.exists && b.done;

  always_comb begin
    next_upper = offset[8];
    next_start = op_start;
    next_ready = ready_here;
    next_need = !a.exists || (spans_here && !b.exists);
    next_dirty = 1'b0;
    new_head = '0;
    if (drop_now) begin
      next_ready = 1'b0;
      next_need = 1'b1;
    end else if (grant_now) begin
      if (!frees_a) begin
        next_upper = 1'b1;
        next_start = 1'b0;
      end else if (!burst_last || to_packet) begin
        next_upper = 1'b0;
        next_start = burst_last;
        next_ready = b.exists && ready_next && !(to_packet && spans_next);
        next_need = !b.exists && !late;
        next_dirty = (to_packet && b.exists && spans_next) || (!b.exists && late);
        new_head = b.exists ? slot_row(b.slot) : late_row;
      end else begin
        next_upper = 1'b0;
        next_start = 1'b1;
        next_ready = 1'b0;
        next_need = !(b.exists && !b.tail) && !late;
        next_dirty = (b.exists && !b.tail) || late;
        new_head = (b.exists && !b.tail) ? slot_row(b.next) : late_row;
      end
    end
  end

  // head and tail flags
  logic [SLOTS-1:0] a_row;
  logic [SLOTS-1:0] head_clear;
  logic [SLOTS-1:0] head_set;
  logic [SLOTS-1:0] tail_set;
  logic [SLOTS-1:0] tail_clear;
  logic [SLOTS-1:0] free_row;

  assign a_row = slot_row(a.slot);
  assign head_clear = (grant_now && frees_a) ? a_row : '0;
  assign head_set = (append_row & {SLOTS{link_head}}) | new_head;
  assign tail_set = append_row | (drop_now ? a_row : '0);
  assign tail_clear = link_row | (drop_now ? slot_row(b.slot) : '0) | free_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_head <= '0;
      slot_tail <= '0;
    end else begin
      slot_head <= (slot_head & ~head_clear & ~issue_row) | head_set;
      slot_tail <= (slot_tail & ~tail_clear & ~issue_row) | tail_set;
    end
  end

  // channel state
  logic [CHANNELS-1:0] write_row;
  logic [CHANNELS-1:0] issue_channel_row;
  logic [CHANNELS-1:0] wake_row;
  logic [CHANNELS-1:0] fill_ready_row;
  logic [CHANNELS-1:0] fill_owner_row;
  logic [5:0]          fill_owner;
  logic                fill_ends_head;

  assign write_row = s3_valid ? op_row : '0;
  assign issue_channel_row = link ? channel_row(link_channel) : '0;

  // need is withheld while the channel's list or pointer is changing
  assign need = chan_need & ~chan_dirty & ~busy & ~issue_channel_row;

  // A fill wakes the owner of the slot unless it is ready and not being
  // evaluated; the pipeline clears ready and dirty in its first cycle. A fill
  // that ends the request of a head slot in which the packet ends makes its
  // owner ready at once, since no burst from that slot runs on.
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
      chan_reserve <= '0;
    end else begin
      chan_ready <= (chan_ready & ~(s1_valid ? s1_row : '0) & ~write_row) | (write_row & {CHANNELS{next_ready}}) |
                    fill_ready_row;
      chan_dirty <= (chan_dirty & ~(s1_valid ? s1_row : '0)) | wake_row | issue_channel_row |
                    (write_row & {CHANNELS{next_dirty}});
      chan_reserve <= (chan_reserve & ~(write_row & {CHANNELS{grant_now || drop_now}})) |
                      (link_reserve ? issue_channel_row : '0);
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

  logic   grant_queue_valid [2];
  grant_t grant_queue_entry [2];
  logic   grant_queue_read;
  logic   grant_queue_write;
  grant_t grant_head;

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_queue_valid[0] <= 1'b0;
      grant_queue_valid[1] <= 1'b0;
      grant_queue_read <= 1'b0;
      grant_queue_write <= 1'b0;
    end else begin
      if (grant_now) begin
        grant_queue_valid[grant_queue_write] <= 1'b1;
        grant_queue_write <= !grant_queue_write;
      end
      if (burst_pop) begin
        grant_queue_valid[grant_queue_read] <= 1'b0;
        grant_queue_read <= !grant_queue_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_now) begin
      grant_queue_entry[grant_queue_write] <= '{channel: op_channel, slot_a: a.slot, slot_b: b.slot, offset: offset,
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

  // released slots: a reserve drop takes the port, the segmenter's release waits a cycle
  assign seg_free_ready = !drop_now;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_free_valid <= 1'b0;
      reserve_drop_valid <= 1'b0;
    end else begin
      slot_free_valid <= drop_now || seg_free_valid;
      reserve_drop_valid <= drop_now;
    end
  end

  always_ff @(posedge clk) begin
    slot_free_slot <= drop_now ? b.slot : seg_free_slot;
    slot_free_channel <= drop_now ? op_channel : seg_free_channel;
    reserve_drop_channel <= op_channel;
  end

  assign free_valid = slot_free_valid;
  assign free_slot = slot_free_slot;
  assign free_row = slot_free_valid ? slot_row(slot_free_slot) : '0;

  assert property (@(posedge clk) disable iff (reset)
    $countones(head_onehot) <= 1 && $countones(link_row) <= 1);

  assert property (@(posedge clk) disable iff (reset)
    drop_now |-> spans && b.tail);

  assert property (@(posedge clk) disable iff (reset)
    grant_now |-> a.exists && (!spans || b.exists) && !grant_queue_valid[grant_queue_write]);

endmodule
