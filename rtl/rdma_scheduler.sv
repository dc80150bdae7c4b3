module rdma_scheduler #(
  parameter int CHANNELS = 64
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  input  logic                slot_issue_valid,
  input  logic [5:0]          slot_issue_channel,
  input  logic [5:0]          slot_issue_slot,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]          slot_issue_start,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [9:0]          slot_issue_end,
  input  logic                slot_issue_eop,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                slot_issue_sop,
  input  logic [14:0]         slot_issue_length,
  /* verilator lint_on UNUSEDSIGNAL */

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
  output logic                free_valid,
  output logic [5:0]          free_slot,

  output logic                burst_valid,
  output logic [5:0]          burst_channel,
  output logic [5:0]          burst_slot_a,
  output logic [5:0]          burst_slot_b,
  output logic [8:0]          burst_offset,
  output logic [8:0]          burst_bytes,
  output logic [3:0]          burst_beats,
  output logic [3:0]          burst_lines,
  output logic                burst_sop,
  output logic                burst_eop,
  output logic                burst_err,
  output logic                burst_free_a,
  output logic                burst_free_b,
  input  logic                burst_pop,

  input  logic                seg_free_valid,
  input  logic [5:0]          seg_free_slot,
  output logic                seg_free_ready
);

  localparam int SLOTS = 64;
  localparam logic [1:0] OP_GRANT = 2'd0;
  localparam logic [1:0] OP_EVAL = 2'd1;
  localparam logic [1:0] OP_DROP = 2'd2;
  localparam logic [4:0] THRESHOLD_DONE = 5'h1F;

  // each channel numbers its slots in issue order and a slot is found by owner and number,
  // so an accepted request joins its list without touching the burst pointer, which only
  // the operation pipeline writes

  // slot table; offsets are bytes within the slot, the fill is counted in whole lines
  logic [8:0] slot_start [SLOTS];
  logic [8:0] slot_last [SLOTS];
  logic       slot_eop [SLOTS];
  logic [5:0] slot_owner [SLOTS];
  logic [6:0] slot_number [SLOTS];
  logic [4:0] slot_fill [SLOTS];
  logic       slot_done [SLOTS];
  logic       slot_bad [SLOTS];
  logic       slot_watch [SLOTS];
  logic [4:0] slot_threshold [SLOTS];
  logic       slot_reserve [SLOTS];
  logic [SLOTS-1:0] slot_used;

  // per-channel state: the burst pointer (number of its first slot, offset or packet
  // start), the number of the next slot to be issued, and flags
  logic [6:0] chan_number [CHANNELS];
  logic [8:0] chan_offset [CHANNELS];
  logic       chan_at_start [CHANNELS];
  logic [6:0] chan_issued [CHANNELS];
  logic [CHANNELS-1:0] chan_ready;
  logic [CHANNELS-1:0] chan_need;
  logic [CHANNELS-1:0] chan_bad;
  logic [CHANNELS-1:0] chan_reserve;
  logic [CHANNELS-1:0] chan_reserve_done;
  logic [CHANNELS-1:0] chan_eval;

  // fill path
  logic       fill0_valid;
  logic [5:0] fill0_slot;
  logic [4:0] fill0_lines;
  logic       fill0_done;
  logic       fill0_bad;
  logic       fill1_valid;
  logic [5:0] fill1_slot;
  logic       fill2_valid;
  logic [5:0] fill2_slot;
  logic       fill3_valid;
  logic [5:0] fill3_slot;
  logic       wake_valid;
  logic       wake_reserve;
  logic [5:0] wake_channel;

  // issue path
  logic       issue0_valid;
  logic [5:0] issue0_channel;
  logic [5:0] issue0_slot;
  logic       issue1_valid;
  logic [5:0] issue1_channel;
  logic       issue2_valid;
  logic [5:0] issue2_channel;

  // operation pipeline
  logic [CHANNELS-1:0] lane_block;
  logic [CHANNELS-1:0] request_grant;
  logic [CHANNELS-1:0] request_eval;
  logic [CHANNELS-1:0] request_drop;
  logic                grant_any;
  logic                eval_any;
  logic                drop_any;
  logic [CHANNELS-1:0] grant_onehot;
  logic [CHANNELS-1:0] eval_onehot;
  logic [CHANNELS-1:0] drop_onehot;
  logic [$clog2(CHANNELS)-1:0] grant_index;
  logic [$clog2(CHANNELS)-1:0] eval_index;
  logic [$clog2(CHANNELS)-1:0] drop_index;
  logic [$clog2(CHANNELS)-1:0] grant_last;
  logic                grant_turn;
  logic [1:0]          grant_credits;
  logic                credit_ok;
  logic                take_grant;
  logic                take_eval;
  logic                take_drop;
  logic [CHANNELS-1:0] take_onehot;

  typedef struct packed {
    logic [8:0] start;
    logic [8:0] last;
    logic       eop;
    logic [4:0] fill;
    logic       done;
    logic       bad;
  } slot_info_t;

  typedef struct packed {
    logic [6:0] number;
    logic [8:0] offset;
    logic       at_start;
  } pointer_t;

  logic       op1_valid;
  logic [1:0] op1_kind;
  logic [5:0] op1_channel;

  logic       op2_valid;
  logic [1:0] op2_kind;
  logic [5:0] op2_channel;
  pointer_t   op2_pointer;
  logic       op2_bad;

  logic       op3_valid;
  logic [1:0] op3_kind;
  logic [5:0] op3_channel;
  pointer_t   op3_pointer;
  logic [6:0] op3_issued;
  logic       op3_bad;
  logic       op3_found_a;
  logic       op3_found_b;
  logic [5:0] op3_slot_a;
  logic [5:0] op3_slot_b;
  slot_info_t op3_a;
  slot_info_t op3_b;

  logic       op4_valid;
  logic [1:0] op4_kind;
  logic [5:0] op4_channel;
  pointer_t   op4_pointer;
  logic [6:0] op4_issued;
  logic       op4_bad;
  logic       op4_exists_a;
  logic       op4_known_a;
  logic       op4_exists_b;
  logic       op4_known_b;
  logic [5:0] op4_slot_a;
  logic [5:0] op4_slot_b;
  logic [8:0] op4_start;
  logic [8:0] op4_last;
  logic       op4_eop;
  logic [4:0] op4_fill_a;
  logic       op4_done_a;
  logic [4:0] op4_fill_b;
  logic       op4_done_b;

  logic       op5_valid;
  logic [1:0] op5_kind;
  logic [5:0] op5_channel;
  pointer_t   op5_pointer;
  logic [6:0] op5_issued;
  logic       op5_bad;
  logic       op5_exists_a;
  logic       op5_known_a;
  logic       op5_exists_b;
  logic       op5_known_b;
  logic [5:0] op5_slot_a;
  logic [5:0] op5_slot_b;
  logic       op5_spans;
  logic       op5_need;
  logic [4:0] op5_threshold_a;
  logic [4:0] op5_threshold_b;
  logic [4:0] op5_fill_a;
  logic       op5_done_a;
  logic [4:0] op5_fill_b;
  logic       op5_done_b;

  // slot table: fields written when the request is accepted
  logic [SLOTS-1:0] issue_row;
  logic [SLOTS-1:0] fill_row;
  logic [8:0]       issue_last;
  logic [6:0]       issue_number;

  assign issue_row = slot_issue_valid ? (SLOTS'(1) << slot_issue_slot) : '0;
  assign fill_row = fill0_valid ? (SLOTS'(1) << fill0_slot) : '0;
  assign issue_last = 9'(slot_issue_end - 10'd1);
  assign issue_number = chan_issued[slot_issue_channel];

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic       static_clk;
    logic       fill_clk;
    logic [8:0] start_q;
    logic [8:0] last_q;
    logic       eop_q;
    logic [5:0] owner_q;
    logic [6:0] number_q;
    logic [4:0] fill_q;
    logic       done_q;
    logic       bad_q;

    rdma_clock_gate u_static_gate (
      .clk(clk),
      .enable(issue_row[s] | reset),
      .test_enable(scan_en),
      .gated_clk(static_clk)
    );

    always_ff @(posedge static_clk) begin
      start_q <= slot_issue_start[8:0];
      last_q <= issue_last;
      eop_q <= slot_issue_eop;
      owner_q <= slot_issue_channel;
      number_q <= issue_number;
    end

    rdma_clock_gate u_fill_gate (
      .clk(clk),
      .enable(issue_row[s] | fill_row[s] | reset),
      .test_enable(scan_en),
      .gated_clk(fill_clk)
    );

    always_ff @(posedge fill_clk) begin
      if (reset || issue_row[s]) begin
        fill_q <= '0;
        done_q <= 1'b0;
        bad_q <= 1'b0;
      end else begin
        fill_q <= fill0_lines;
        done_q <= done_q | fill0_done;
        bad_q <= bad_q | fill0_bad;
      end
    end

    assign slot_start[s] = start_q;
    assign slot_last[s] = last_q;
    assign slot_eop[s] = eop_q;
    assign slot_owner[s] = owner_q;
    assign slot_number[s] = number_q;
    assign slot_fill[s] = fill_q;
    assign slot_done[s] = done_q;
    assign slot_bad[s] = bad_q;
  end

  // fill events, then the watch check, then the wake of the owning channel
  always_ff @(posedge clk) begin
    if (reset) begin
      fill0_valid <= 1'b0;
      fill1_valid <= 1'b0;
      fill2_valid <= 1'b0;
      fill3_valid <= 1'b0;
      wake_valid <= 1'b0;
      wake_reserve <= 1'b0;
    end else begin
      fill0_valid <= fill_valid;
      fill1_valid <= fill0_valid;
      fill2_valid <= fill1_valid;
      fill3_valid <= fill2_valid;
      wake_valid <= fill0_valid && slot_watch[fill0_slot] &&
                    (fill0_done || fill0_lines >= slot_threshold[fill0_slot]);
      wake_reserve <= fill0_valid && fill0_done && slot_reserve[fill0_slot];
    end
  end

  always_ff @(posedge clk) begin
    fill0_slot <= fill_slot;
    fill0_lines <= fill_end[9:5];
    fill0_done <= fill_done;
    fill0_bad <= fill_bad;
    fill1_slot <= fill0_slot;
    fill2_slot <= fill1_slot;
    fill3_slot <= fill2_slot;
    wake_channel <= slot_owner[fill0_slot];
  end

  // issue events, seen a cycle after acceptance; the reserve is classified then, from the
  // same occupancy the issuer counts
  always_ff @(posedge clk) begin
    if (reset) begin
      issue0_valid <= 1'b0;
      issue1_valid <= 1'b0;
      issue2_valid <= 1'b0;
    end else begin
      issue0_valid <= slot_issue_valid;
      issue1_valid <= issue0_valid;
      issue2_valid <= issue1_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue0_channel <= slot_issue_channel;
    issue0_slot <= slot_issue_slot;
    issue1_channel <= issue0_channel;
    issue2_channel <= issue1_channel;
  end

  logic issue_reserve;
  logic issue_done;

  assign issue_reserve = issue0_valid && &slot_used;
  assign issue_done = slot_done[issue0_slot] || (fill0_valid && fill0_done && fill0_slot == issue0_slot);

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_used <= '0;
    end else begin
      slot_used <= (slot_used | issue_row) & ~(slot_free_valid ? (SLOTS'(1) << slot_free_slot) : '0);
    end
  end

  // slot table: watch thresholds and the reserve mark
  logic       drop_now;
  logic [5:0] drop_slot;
  logic       write_watch_a;
  logic       write_watch_b;
  logic       watch_a;
  logic       watch_b;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (reset || issue_row[s]) begin
        slot_watch[s] <= 1'b0;
        slot_reserve[s] <= 1'b0;
      end else begin
        if (write_watch_a && op5_slot_a == 6'(s)) begin
          slot_watch[s] <= watch_a;
        end
        if (write_watch_b && op5_slot_b == 6'(s)) begin
          slot_watch[s] <= watch_b;
        end
        if (drop_now && drop_slot == 6'(s)) begin
          slot_watch[s] <= 1'b0;
        end
        if (issue_reserve && issue0_slot == 6'(s)) begin
          slot_reserve[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (write_watch_a && op5_slot_a == 6'(s)) begin
        slot_threshold[s] <= op5_threshold_a;
      end
      if (write_watch_b && op5_slot_b == 6'(s)) begin
        slot_threshold[s] <= op5_threshold_b;
      end
    end
  end

  // operation pick: reserve drops first, then grants and evaluations in turn
  always_comb begin
    request_grant = chan_ready & xon_core & ~lane_block;
    request_eval = chan_eval & ~lane_block;
    request_drop = chan_reserve & chan_reserve_done & ~xon_core & ~lane_block;
  end

  rdma_rr_arbiter #(
    .WIDTH(CHANNELS)
  ) u_grant_arbiter (
    .request(request_grant),
    .last(grant_last),
    .rotate(1'b1),
    .any(grant_any),
    .grant(grant_onehot),
    .index(grant_index)
  );

  rdma_rr_arbiter #(
    .WIDTH(CHANNELS)
  ) u_eval_arbiter (
    .request(request_eval),
    .last('0),
    .rotate(1'b0),
    .any(eval_any),
    .grant(eval_onehot),
    .index(eval_index)
  );

  rdma_rr_arbiter #(
    .WIDTH(CHANNELS)
  ) u_drop_arbiter (
    .request(request_drop),
    .last('0),
    .rotate(1'b0),
    .any(drop_any),
    .grant(drop_onehot),
    .index(drop_index)
  );

  // a grant needs a place among the two granted bursts; one popped this cycle counts
  assign credit_ok = grant_credits != 2'd2 || burst_pop;
  assign take_drop = drop_any;
  assign take_grant = !drop_any && grant_any && credit_ok && (!eval_any || !grant_turn);
  assign take_eval = !drop_any && !take_grant && eval_any;

  always_comb begin
    take_onehot = '0;
    if (take_drop) begin
      take_onehot = drop_onehot;
    end else if (take_grant) begin
      take_onehot = grant_onehot;
    end else if (take_eval) begin
      take_onehot = eval_onehot;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      op1_valid <= 1'b0;
      op1_kind <= OP_GRANT;
      op1_channel <= '0;
      grant_last <= '0;
      grant_turn <= 1'b0;
      grant_credits <= '0;
      lane_block <= '0;
    end else begin
      op1_valid <= take_drop || take_grant || take_eval;
      if (take_drop) begin
        op1_kind <= OP_DROP;
        op1_channel <= 6'(drop_index);
      end else if (take_grant) begin
        op1_kind <= OP_GRANT;
        op1_channel <= 6'(grant_index);
      end else begin
        op1_kind <= OP_EVAL;
        op1_channel <= 6'(eval_index);
      end
      if (take_grant) begin
        grant_last <= grant_index;
        grant_turn <= 1'b1;
      end else if (take_eval) begin
        grant_turn <= 1'b0;
      end
      grant_credits <= grant_credits + {1'b0, take_grant} - {1'b0, burst_pop};
      lane_block <= take_onehot |
                    (op1_valid ? (CHANNELS'(1) << op1_channel) : '0) |
                    (op2_valid ? (CHANNELS'(1) << op2_channel) : '0) |
                    (op3_valid ? (CHANNELS'(1) << op3_channel) : '0) |
                    (op4_valid ? (CHANNELS'(1) << op4_channel) : '0);
    end
  end

  // stage 1: channel state
  always_ff @(posedge clk) begin
    if (reset) begin
      op2_valid <= 1'b0;
    end else begin
      op2_valid <= op1_valid;
    end
  end

  always_ff @(posedge clk) begin
    op2_kind <= op1_kind;
    op2_channel <= op1_channel;
    op2_pointer <= '{number: chan_number[op1_channel], offset: chan_offset[op1_channel],
                     at_start: chan_at_start[op1_channel]};
    op2_bad <= chan_bad[op1_channel];
  end

  // stage 2: the burst's first slot and the one after it, found by owner and number; the
  // issue count is read in the same cycle, so both see the same accepted slots
  logic [SLOTS-1:0] match_a;
  logic [SLOTS-1:0] match_b;
  logic [6:0]       number_b;
  slot_info_t       info_a;
  slot_info_t       info_b;
  logic [5:0]       index_a;
  logic [5:0]       index_b;

  assign number_b = op2_pointer.number + 7'd1;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      match_a[s] = slot_used[s] && slot_owner[s] == op2_channel && slot_number[s] == op2_pointer.number;
      match_b[s] = slot_used[s] && slot_owner[s] == op2_channel && slot_number[s] == number_b;
    end
  end

  always_comb begin
    info_a = '0;
    info_b = '0;
    index_a = '0;
    index_b = '0;
    for (int s = 0; s < SLOTS; s++) begin
      info_a = info_a | ({$bits(slot_info_t){match_a[s]}} &
                         {slot_start[s], slot_last[s], slot_eop[s], slot_fill[s], slot_done[s], slot_bad[s]});
      info_b = info_b | ({$bits(slot_info_t){match_b[s]}} &
                         {slot_start[s], slot_last[s], slot_eop[s], slot_fill[s], slot_done[s], slot_bad[s]});
      index_a = index_a | ({6{match_a[s]}} & 6'(s));
      index_b = index_b | ({6{match_b[s]}} & 6'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      op3_valid <= 1'b0;
    end else begin
      op3_valid <= op2_valid;
    end
  end

  always_ff @(posedge clk) begin
    op3_kind <= op2_kind;
    op3_channel <= op2_channel;
    op3_pointer <= op2_pointer;
    op3_issued <= chan_issued[op2_channel];
    op3_bad <= op2_bad;
    op3_found_a <= |match_a;
    op3_found_b <= |match_b;
    op3_slot_a <= index_a;
    op3_slot_b <= index_b;
    op3_a <= info_a;
    op3_b <= info_b;
  end

  // stage 3: granted burst and moved pointer
  // a burst is 256 bytes unless it ends its packet, so it spans into the next slot exactly
  // when it starts past offset 256 of a slot that does not end the packet
  pointer_t   now;
  logic [8:0] burst_start;
  logic [8:0] room_a;
  logic       short_a;
  logic       spans;
  logic       ends_in_b;
  logic       burst_last;
  logic       frees_a;
  logic       frees_b;
  logic       packet_bad;
  logic [8:0] bytes;
  logic [8:0] bytes_to_b;
  logic [3:0] lines;
  logic [3:0] beats;
  logic       grant_now;

  assign now = op3_pointer;
  assign burst_start = now.at_start ? op3_a.start : now.offset;
  assign room_a = op3_a.last - burst_start;
  assign short_a = !room_a[8];
  assign spans = !op3_a.eop && burst_start[8] && burst_start[7:0] != 8'd0;
  assign ends_in_b = op3_b.eop && op3_b.last < {1'b0, burst_start[7:0]};
  assign burst_last = spans ? ends_in_b : (op3_a.eop && short_a);
  assign frees_a = spans || short_a;
  assign frees_b = spans && ends_in_b;
  assign packet_bad = op3_bad || (frees_a && op3_a.bad) || (frees_b && op3_b.bad);
  assign bytes_to_b = {1'b0, ~burst_start[7:0]} + op3_b.last + 9'd2;
  assign grant_now = op3_valid && op3_kind == OP_GRANT;

  always_comb begin
    if (spans && ends_in_b) begin
      bytes = bytes_to_b;
      lines = 4'(5'd17 + {1'b0, op3_b.last[8:5]} - {1'b0, burst_start[8:5]});
    end else if (!spans && short_a) begin
      bytes = room_a + 9'd1;
      lines = op3_a.last[8:5] - burst_start[8:5] + 4'd1;
    end else begin
      bytes = 9'd256;
      lines = 4'd8 + {3'd0, burst_start[4:0] != 5'd0};
    end
  end

  assign beats = bytes[8:5] + {3'd0, bytes[4:0] != 5'd0};

  // the pointer after a grant stays in the first slot, moves to the second, or (when the
  // packet ended in the second) to the third, whose fields were not read: evaluated again
  pointer_t   move;
  logic       move_exists_a;
  logic       move_known_a;
  logic       move_exists_b;
  logic       move_known_b;
  logic       move_from_b;
  logic [8:0] move_start;
  logic       beyond_b;
  logic       beyond_c;

  assign beyond_b = op3_issued != now.number + 7'd2;
  assign beyond_c = op3_issued != now.number + 7'd3;

  always_comb begin
    move = now;
    move_exists_a = op3_found_a;
    move_known_a = op3_found_a;
    move_exists_b = op3_found_b;
    move_known_b = op3_found_b;
    move_from_b = 1'b0;
    move_start = burst_start;
    if (op3_kind == OP_GRANT) begin
      if (!frees_a) begin
        move.offset = {1'b1, burst_start[7:0]};
        move.at_start = 1'b0;
        move_start = {1'b1, burst_start[7:0]};
      end else if (!spans || !burst_last) begin
        move.number = now.number + 7'd1;
        move.offset = spans ? {1'b0, burst_start[7:0]} : 9'd0;
        move.at_start = !spans && burst_last;
        move_exists_a = op3_found_b;
        move_known_a = op3_found_b;
        move_exists_b = op3_found_b && beyond_b;
        move_known_b = 1'b0;
        move_from_b = 1'b1;
        move_start = spans ? {1'b0, burst_start[7:0]} : (burst_last ? op3_b.start : 9'd0);
      end else begin
        move.number = now.number + 7'd2;
        move.offset = 9'd0;
        move.at_start = 1'b1;
        move_exists_a = beyond_b;
        move_known_a = 1'b0;
        move_exists_b = beyond_b && beyond_c;
        move_known_b = 1'b0;
      end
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
    logic [3:0] lines;
    logic       sop;
    logic       eop;
    logic       err;
    logic       free_a;
    logic       free_b;
  } grant_t;

  logic   grant_queue_valid [2];
  grant_t grant_queue_entry [2];
  logic   grant_queue_read;
  logic   grant_queue_write;
  grant_t grant_entry;
  grant_t grant_head;

  assign grant_entry = '{channel: op3_channel, slot_a: op3_slot_a, slot_b: op3_slot_b, offset: burst_start,
                         bytes: bytes, beats: beats, lines: lines, sop: now.at_start, eop: burst_last,
                         err: burst_last && packet_bad, free_a: frees_a, free_b: frees_b};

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
      grant_queue_entry[grant_queue_write] <= grant_entry;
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
  assign burst_lines = grant_head.lines;
  assign burst_sop = grant_head.sop;
  assign burst_eop = grant_head.eop;
  assign burst_err = grant_head.err;
  assign burst_free_a = grant_head.free_a;
  assign burst_free_b = grant_head.free_b;

  always_ff @(posedge clk) begin
    if (reset) begin
      op4_valid <= 1'b0;
    end else begin
      op4_valid <= op3_valid;
    end
  end

  always_ff @(posedge clk) begin
    op4_kind <= op3_kind;
    op4_channel <= op3_channel;
    op4_pointer <= move;
    op4_issued <= op3_issued;
    op4_bad <= grant_now ? (!burst_last && packet_bad) : op3_bad;
    op4_exists_a <= move_exists_a;
    op4_known_a <= move_known_a;
    op4_exists_b <= move_exists_b;
    op4_known_b <= move_known_b;
    op4_slot_a <= move_from_b ? op3_slot_b : op3_slot_a;
    op4_slot_b <= op3_slot_b;
    op4_start <= move_start;
    op4_last <= move_from_b ? op3_b.last : op3_a.last;
    op4_eop <= move_from_b ? op3_b.eop : op3_a.eop;
    op4_fill_a <= move_from_b ? op3_b.fill : op3_a.fill;
    op4_done_a <= move_from_b ? op3_b.done : op3_a.done;
    op4_fill_b <= op3_b.fill;
    op4_done_b <= op3_b.done;
  end

  // stage 4: what the burst now under the pointer waits for, in lines of each slot
  logic [8:0] eval_room;
  logic       eval_spans;
  logic       eval_to_end;

  assign eval_room = op4_last - op4_start;
  assign eval_spans = !op4_eop && op4_start[8] && op4_start[7:0] != 8'd0;
  assign eval_to_end = eval_spans || eval_room < 9'd256;

  always_ff @(posedge clk) begin
    if (reset) begin
      op5_valid <= 1'b0;
    end else begin
      op5_valid <= op4_valid;
    end
  end

  always_ff @(posedge clk) begin
    op5_kind <= op4_kind;
    op5_channel <= op4_channel;
    op5_pointer <= op4_pointer;
    op5_issued <= op4_issued;
    op5_bad <= op4_bad;
    op5_exists_a <= op4_exists_a;
    op5_known_a <= op4_known_a;
    op5_exists_b <= op4_exists_b;
    op5_known_b <= op4_known_b;
    op5_slot_a <= op4_slot_a;
    op5_slot_b <= op4_slot_b;
    op5_spans <= eval_spans;
    op5_need <= !op4_exists_a || (eval_spans && !op4_exists_b);
    op5_threshold_a <= eval_to_end ? THRESHOLD_DONE :
                       {1'b0, op4_start[8:5]} + 5'd8 + {4'd0, op4_start[4:0] != 5'd0};
    op5_threshold_b <= {2'b00, op4_start[7:5]} + {4'd0, op4_start[4:0] != 5'd0};
    op5_fill_a <= op4_fill_a;
    op5_done_a <= op4_done_a;
    op5_fill_b <= op4_fill_b;
    op5_done_b <= op4_done_b;
  end

  // stage 5: readiness, written back with the pointer
  logic ready_a;
  logic ready_b;
  logic fill_hit_a;
  logic fill_hit_b;
  logic issue_hit;
  logic retry;
  logic eval_ready;
  logic eval_now;

  assign eval_now = op5_valid && op5_kind != OP_DROP;
  assign ready_a = op5_done_a || op5_fill_a >= op5_threshold_a;
  assign ready_b = op5_done_b || op5_fill_b >= op5_threshold_b;

  // fills and slots accepted after stage 2 read the table are not in this result
  assign fill_hit_a = (fill0_valid && fill0_slot == op5_slot_a) || (fill1_valid && fill1_slot == op5_slot_a) ||
                      (fill2_valid && fill2_slot == op5_slot_a) || (fill3_valid && fill3_slot == op5_slot_a);
  assign fill_hit_b = (fill0_valid && fill0_slot == op5_slot_b) || (fill1_valid && fill1_slot == op5_slot_b) ||
                      (fill2_valid && fill2_slot == op5_slot_b) || (fill3_valid && fill3_slot == op5_slot_b);
  assign issue_hit = (issue0_valid && issue0_channel == op5_channel) ||
                     (issue1_valid && issue1_channel == op5_channel) ||
                     (issue2_valid && issue2_channel == op5_channel);

  assign retry = (op5_exists_a && !op5_known_a) ||
                 (op5_exists_a && op5_spans && op5_exists_b && !op5_known_b) ||
                 (op5_exists_a && fill_hit_a && !ready_a) ||
                 (op5_exists_a && op5_spans && op5_exists_b && fill_hit_b && !ready_b) ||
                 (issue_hit && op5_need);
  assign eval_ready = op5_exists_a && op5_known_a && !retry && ready_a &&
                      (!op5_spans || (op5_exists_b && ready_b));

  assign write_watch_a = eval_now && op5_exists_a && op5_known_a && !retry;
  assign write_watch_b = write_watch_a && op5_spans && op5_exists_b;
  assign watch_a = !ready_a;
  assign watch_b = !ready_b;

  // reserve drop: the reserve completes a burst that already has bytes in the slot before
  // it, so it is the burst's second slot and the channel's newest
  assign drop_now = op5_valid && op5_kind == OP_DROP;
  assign drop_slot = op5_slot_b;

  // per-channel state
  logic [CHANNELS-1:0] eval_write;
  logic [CHANNELS-1:0] drop_write;
  logic [CHANNELS-1:0] issue_write;
  logic [CHANNELS-1:0] issue_event;
  logic [CHANNELS-1:0] take_clear;
  logic [CHANNELS-1:0] wake_set;
  logic [CHANNELS-1:0] wake_reserve_set;

  always_comb begin
    eval_write = '0;
    drop_write = '0;
    issue_write = '0;
    issue_event = '0;
    wake_set = '0;
    wake_reserve_set = '0;
    if (eval_now) begin
      eval_write[op5_channel] = 1'b1;
    end
    if (drop_now) begin
      drop_write[op5_channel] = 1'b1;
    end
    if (slot_issue_valid) begin
      issue_write[slot_issue_channel] = 1'b1;
    end
    if (issue0_valid) begin
      issue_event[issue0_channel] = 1'b1;
    end
    if (wake_valid) begin
      wake_set[wake_channel] = 1'b1;
    end
    if (wake_reserve) begin
      wake_reserve_set[wake_channel] = 1'b1;
    end
  end

  assign take_clear = (take_grant || take_eval) ? take_onehot : '0;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic       row_clk;
    logic [6:0] number_q;
    logic [8:0] offset_q;
    logic       at_start_q;
    logic [6:0] issued_q;

    rdma_clock_gate u_row_gate (
      .clk(clk),
      .enable(eval_write[c] | reset),
      .test_enable(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (reset) begin
        number_q <= '0;
        at_start_q <= 1'b1;
      end else begin
        number_q <= op5_pointer.number;
        offset_q <= op5_pointer.offset;
        at_start_q <= op5_pointer.at_start;
      end
    end

    // slots are numbered at acceptance; a dropped reserve gives its number back
    always_ff @(posedge clk) begin
      if (reset) begin
        issued_q <= '0;
      end else if (drop_write[c]) begin
        issued_q <= op5_issued - 7'd1;
      end else if (issue_write[c]) begin
        issued_q <= issue_number + 7'd1;
      end
    end

    assign chan_number[c] = number_q;
    assign chan_offset[c] = offset_q;
    assign chan_at_start[c] = at_start_q;
    assign chan_issued[c] = issued_q;

    always_ff @(posedge clk) begin
      if (reset) begin
        chan_ready[c] <= 1'b0;
        chan_need[c] <= 1'b1;
        chan_bad[c] <= 1'b0;
        chan_reserve[c] <= 1'b0;
        chan_reserve_done[c] <= 1'b0;
        chan_eval[c] <= 1'b0;
      end else begin
        if (eval_write[c]) begin
          chan_ready[c] <= eval_ready;
          chan_need[c] <= op5_need;
          chan_bad[c] <= op5_bad;
        end else if (drop_write[c]) begin
          chan_ready[c] <= 1'b0;
          chan_need[c] <= 1'b1;
        end

        if (issue_event[c] && issue_reserve) begin
          chan_reserve[c] <= 1'b1;
        end else if ((eval_write[c] && op5_kind == OP_GRANT) || drop_write[c]) begin
          chan_reserve[c] <= 1'b0;
        end

        if (drop_write[c]) begin
          chan_reserve_done[c] <= 1'b0;
        end else if (issue_event[c] && issue_reserve) begin
          chan_reserve_done[c] <= issue_done;
        end else if (wake_reserve_set[c]) begin
          chan_reserve_done[c] <= 1'b1;
        end

        if ((issue_event[c] && chan_need[c]) || wake_set[c] || (eval_write[c] && retry)) begin
          chan_eval[c] <= 1'b1;
        end else if (take_clear[c]) begin
          chan_eval[c] <= 1'b0;
        end
      end
    end
  end

  // a channel's need is withheld while its state is being recomputed
  assign need = chan_need & ~chan_eval & ~lane_block;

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
    slot_free_slot <= drop_now ? drop_slot : seg_free_slot;
    reserve_drop_channel <= op5_channel;
  end

  assign free_valid = slot_free_valid;
  assign free_slot = slot_free_slot;

  assert property (@(posedge clk) disable iff (reset)
    drop_now |-> op5_exists_a && op5_exists_b && op5_issued == op5_pointer.number + 7'd2);

  // two granted bursts at most, counting those in the pipeline
  assert property (@(posedge clk) disable iff (reset)
    grant_now |-> !grant_queue_valid[grant_queue_write]);

  assert property (@(posedge clk) disable iff (reset)
    op3_valid |-> $countones(match_a) <= 1 && $countones(match_b) <= 1);

endmodule
