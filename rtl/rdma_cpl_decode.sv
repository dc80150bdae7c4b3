module rdma_cpl_decode (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic [255:0] rc_data,
  input  logic         rc_last,
  input  logic         rc_valid,
  output logic         rc_ready,

  output logic [7:0]   lookup_tag,
  input  logic         lookup_outstanding,
  input  logic         lookup_bad,
  input  logic [7:0]   lookup_next,
  input  logic [7:0]   lookup_remaining,

  output logic         update_valid,
  output logic [6:0]   update_tag,
  output logic         update_outstanding,
  output logic         update_bad,
  output logic [7:0]   update_next,
  output logic [7:0]   update_remaining,

  output logic         beat_valid,
  output logic         beat_first,
  output logic         beat_last,
  output logic [255:0] beat_data,
  output logic         abort_valid,
  output logic [5:0]   tlp_slot,
  output logic [2:0]   tlp_rotate,
  output logic [4:0]   tlp_line,
  output logic [7:0]   tlp_end,
  output logic         tlp_done,
  output logic         tlp_bad,

  output logic         dcpl_valid,
  output logic [5:0]   dcpl_channel,
  output logic [127:0] dcpl_data,
  output logic         dcpl_last,
  output logic         dcpl_error,

  output logic         evt_cpl_status,
  output logic         evt_unexpected,
  output logic         evt_malformed,
  output logic         evt_poisoned
);

  // input register at the pins
  logic         accept;
  logic         expect_first;
  logic         in_valid;
  logic         in_first;
  logic         in_last;
  logic [255:0] in_data;
  logic         in_clk;

  assign accept = rc_valid & rc_ready;

  always_ff @(posedge clk)
    if (reset) begin
      rc_ready <= 1'b0;
      expect_first <= 1'b1;
      in_valid <= 1'b0;
    end else begin
      rc_ready <= 1'b1;
      in_valid <= accept;
      if (accept)
        expect_first <= rc_last;
    end

  rdma_clock_gate u_in_gate (
    .clk,
    .enable(accept | reset),
    .test_enable(scan_en),
    .gated_clk(in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_first <= expect_first;
    in_last <= rc_last;
    in_data <= rc_data;
  end

  // tag lookup
  logic         dec_valid;
  logic         dec_first;
  logic         dec_last;
  logic [255:0] dec_data;
  logic         dec_outstanding;
  logic         dec_bad;
  logic [7:0]   dec_next;
  logic [7:0]   dec_remaining;
  logic         dec_follows;
  logic         dec_clk;

  assign lookup_tag = in_data[79:72];

  always_ff @(posedge clk)
    if (reset)
      dec_valid <= 1'b0;
    else
      dec_valid <= in_valid;

  rdma_clock_gate u_dec_gate (
    .clk,
    .enable(in_valid | reset),
    .test_enable(scan_en),
    .gated_clk(dec_clk)
  );

  // dec_follows marks a header right behind a one-beat completion of the
  // same tag, whose table update lands too late for this lookup
  always_ff @(posedge dec_clk) begin
    dec_first <= in_first;
    dec_last <= in_last;
    dec_data <= in_data;
    dec_outstanding <= lookup_outstanding;
    dec_bad <= lookup_bad;
    dec_next <= lookup_next;
    dec_remaining <= lookup_remaining;
    dec_follows <= dec_valid && dec_first && in_data[79:72] == dec_data[79:72];
  end

  // header fields
  logic       head;
  logic [9:0] length;
  logic       with_data;
  logic       poisoned;
  logic [2:0] status;
  logic [6:0] lower_address;
  logic       descriptor;

  assign head = dec_valid && dec_first;
  assign length = dec_data[9:0];
  assign poisoned = dec_data[14];
  assign with_data = dec_data[30];
  assign status = dec_data[47:45];
  assign lower_address = dec_data[70:64];
  assign descriptor = dec_data[78];

  // state of the tag, with the previous header's update bypassed
  logic       last_update_valid;
  logic       last_outstanding;
  logic       last_bad;
  logic [7:0] last_next;
  logic [7:0] last_remaining;
  logic       bypass;
  logic       outstanding;
  logic       bad;
  logic [7:0] next;
  logic [7:0] remaining;

  assign bypass = dec_follows && last_update_valid;
  assign outstanding = bypass ? last_outstanding : dec_outstanding;
  assign bad = bypass ? last_bad : dec_bad;
  assign next = bypass ? last_next : dec_next;
  assign remaining = bypass ? last_remaining : dec_remaining;

  // checks
  logic       status_fail;
  logic       length_fail;
  logic       address_fail;
  logic       malformed;
  logic       failed;
  logic [7:0] next_after;
  logic [7:0] remaining_after;
  logic       finished;
  logic       bad_after;
  logic       take;
  logic       abort;

  assign status_fail = status != 3'b000 || !with_data;
  assign length_fail = length == 10'd0 || length > {2'b00, remaining} || (descriptor && length[1:0] != 2'b00);
  assign address_fail = lower_address != {next[4:0], 2'b00};
  assign malformed = !status_fail && (length_fail || address_fail);
  assign failed = status_fail || malformed;
  assign next_after = next + length[7:0];
  assign remaining_after = remaining - length[7:0];
  assign finished = !failed && length[7:0] == remaining;
  assign bad_after = bad || failed || poisoned;

  // a descriptor read that went bad drops its data and reports the error at its end
  assign take = outstanding && !failed && !(descriptor && bad_after);
  assign abort = outstanding && (failed || (descriptor && bad_after && finished));

  assign update_valid = head && outstanding;
  assign update_tag = dec_data[78:72];
  assign update_outstanding = !(failed || finished);
  assign update_bad = bad_after;
  assign update_next = next_after;
  assign update_remaining = remaining_after;

  always_ff @(posedge clk)
    if (reset)
      last_update_valid <= 1'b0;
    else
      last_update_valid <= update_valid;

  always_ff @(posedge clk) begin
    last_outstanding <= update_outstanding;
    last_bad <= update_bad;
    last_next <= update_next;
    last_remaining <= update_remaining;
  end

  // events
  always_ff @(posedge clk)
    if (reset) begin
      evt_unexpected <= 1'b0;
      evt_cpl_status <= 1'b0;
      evt_malformed <= 1'b0;
      evt_poisoned <= 1'b0;
    end else begin
      evt_unexpected <= head && !outstanding;
      evt_cpl_status <= head && outstanding && status_fail;
      evt_malformed <= head && outstanding && malformed;
      evt_poisoned <= head && outstanding && !failed && poisoned;
    end

  // completion context, held from the header beat to the last beat
  logic tlp_take;
  logic tlp_descriptor;
  logic [2:0] tlp_count;
  logic [7:0] start_line;

  assign start_line = next + 8'd5;

  always_ff @(posedge clk)
    if (reset)
      tlp_take <= 1'b0;
    else if (head)
      tlp_take <= take;

  always_ff @(posedge clk)
    if (head) begin
      tlp_descriptor <= descriptor;
      tlp_slot <= dec_data[77:72];
      tlp_rotate <= start_line[2:0];
      tlp_line <= start_line[7:3];
      tlp_end <= failed ? next + remaining : next_after;
      tlp_done <= failed || finished;
      tlp_bad <= bad_after;
      tlp_count <= length[4:2];
    end

  // payload beats
  logic         chk_take;
  logic         chk_descriptor;
  logic         chk_clk;

  assign chk_take = dec_valid && (head ? take : tlp_take);
  assign chk_descriptor = head ? descriptor : tlp_descriptor;

  always_ff @(posedge clk)
    if (reset) begin
      beat_valid <= 1'b0;
      abort_valid <= 1'b0;
    end else begin
      beat_valid <= chk_take && !chk_descriptor;
      abort_valid <= head && abort && !descriptor;
    end

  rdma_clock_gate u_chk_gate (
    .clk,
    .enable(chk_take | reset),
    .test_enable(scan_en),
    .gated_clk(chk_clk)
  );

  always_ff @(posedge chk_clk) begin
    beat_first <= dec_first;
    beat_last <= dec_last;
    beat_data <= dec_data;
  end

  // descriptor assembly, one DW carried between beats
  logic         desc_beat;
  logic         desc_abort;
  logic [1:0]   desc_index;
  logic [31:0]  desc_residue;
  logic [2:0]   index_a;
  logic [2:0]   index_b;
  logic         push_a;
  logic         push_b;
  logic         last_a;
  logic         last_b;
  logic [79:0]  data_a;
  logic [79:0]  data_b;

  always_ff @(posedge clk)
    if (reset) begin
      desc_beat <= 1'b0;
      desc_abort <= 1'b0;
    end else begin
      desc_beat <= chk_take && chk_descriptor;
      desc_abort <= head && abort && descriptor;
    end

  always_ff @(posedge clk)
    if (desc_beat) begin
      desc_index <= beat_first ? 2'd1 : desc_index + {1'b0, desc_index != 2'd3};
      desc_residue <= beat_data[255:224];
    end

  assign index_a = beat_first ? 3'd0 : {desc_index, 1'b0} - 3'd1;
  assign index_b = {desc_index, 1'b0};
  assign push_a = desc_abort || (desc_beat && index_a < tlp_count);
  assign push_b = desc_beat && !beat_first && index_b < tlp_count;
  assign last_a = desc_abort || (tlp_done && index_a == tlp_count - 3'd1);
  assign last_b = tlp_done && index_b == tlp_count - 3'd1;
  assign data_a = beat_first ? beat_data[175:96] : {beat_data[47:0], desc_residue};
  assign data_b = beat_data[175:96];

  // descriptor queue; bytes 10 to 15 are reserved and not kept. A beat can
  // complete two descriptors while dcpl takes one a cycle: eight reads back to
  // back leave nine waiting, and sixteen entries also hold when each read
  // returns ten cycles or more after the dcpl_last of the one before.
  localparam int DESC_DEPTH = 16;

  logic [79:0] desc_data [DESC_DEPTH];
  logic        desc_last [DESC_DEPTH];
  logic        desc_error [DESC_DEPTH];
  logic [5:0]  desc_channel [DESC_DEPTH];
  logic [3:0]  desc_head;
  logic [3:0]  desc_tail;
  logic [4:0]  desc_count;
  logic        desc_pop;
  logic        dcpl_clk;

  for (genvar e = 0; e < DESC_DEPTH; e++) begin : g_desc
    logic        write_a;
    logic        write_b;
    logic        entry_clk;
    logic [79:0] data;
    logic        last;
    logic        error;
    logic [5:0]  channel;

    assign write_a = push_a && desc_tail == 4'(e);
    assign write_b = push_b && desc_tail + 4'd1 == 4'(e);

    rdma_clock_gate u_gate (
      .clk,
      .enable(write_a | write_b | reset),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= write_a ? data_a : data_b;
      last <= write_a ? last_a : last_b;
      error <= write_a && desc_abort;
      channel <= tlp_slot;
    end

    assign desc_data[e] = data;
    assign desc_last[e] = last;
    assign desc_error[e] = error;
    assign desc_channel[e] = channel;
  end

  assign desc_pop = desc_count != 5'd0;

  always_ff @(posedge clk)
    if (reset) begin
      desc_head <= '0;
      desc_tail <= '0;
      desc_count <= '0;
    end else begin
      desc_head <= desc_head + 4'(desc_pop);
      desc_tail <= desc_tail + 4'(push_a) + 4'(push_b);
      desc_count <= desc_count + 5'(push_a) + 5'(push_b) - 5'(desc_pop);
    end

  always_ff @(posedge clk)
    if (reset)
      dcpl_valid <= 1'b0;
    else
      dcpl_valid <= desc_pop;

  rdma_clock_gate u_dcpl_gate (
    .clk,
    .enable(desc_pop | reset),
    .test_enable(scan_en),
    .gated_clk(dcpl_clk)
  );

  always_ff @(posedge dcpl_clk) begin
    dcpl_channel <= desc_channel[desc_head];
    dcpl_data[79:0] <= desc_data[desc_head];
    dcpl_last <= desc_last[desc_head];
    dcpl_error <= desc_error[desc_head];
  end

  assign dcpl_data[127:80] = '0;

  assert property (@(posedge clk) disable iff (reset)
    desc_count + 5'(push_a) + 5'(push_b) - 5'(desc_pop) <= 5'(DESC_DEPTH));

endmodule
