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
  input  logic [6:0]   lookup_next,
  input  logic [7:0]   lookup_remaining,
  input  logic [2:0]   lookup_read,

  output logic         update_valid,
  output logic         update_descriptor,
  output logic [5:0]   update_slot,
  output logic [2:0]   update_read,
  output logic         update_outstanding,
  output logic         update_bad,
  output logic [6:0]   update_next,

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
  logic [6:0]   dec_next;
  logic [7:0]   dec_remaining;
  logic [2:0]   dec_read;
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
    dec_read <= lookup_read;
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
  logic [6:0] last_next;
  logic [7:0] last_remaining;
  logic       bypass;
  logic       outstanding;
  logic       bad;
  logic [6:0] next;
  logic [7:0] remaining;

  assign bypass = dec_follows && last_update_valid;
  assign outstanding = bypass ? last_outstanding : dec_outstanding;
  assign bad = bypass ? last_bad : dec_bad;
  assign next = bypass ? last_next : dec_next;
  assign remaining = bypass ? last_remaining : dec_remaining;

  // checks; a length of 128 DWs ends a whole block, so sums keep 8 bits
  logic       status_fail;
  logic       length_fail;
  logic       address_fail;
  logic       malformed;
  logic       failed;
  logic [7:0] next_after;
  logic [7:0] remaining_after;
  logic [7:0] start_line;
  logic       finished;
  logic       bad_after;
  logic       take;
  logic       abort;

  assign status_fail = status != 3'b000 || !with_data;
  assign length_fail = length == 10'd0 || length > {2'b00, remaining} || (descriptor && length[1:0] != 2'b00);
  assign address_fail = lower_address != {next[4:0], 2'b00};
  assign malformed = !status_fail && (length_fail || address_fail);
  assign failed = status_fail || malformed;
  assign next_after = {1'b0, next} + length[7:0];
  assign remaining_after = remaining - length[7:0];
  assign start_line = {1'b0, next} + 8'd5;
  assign finished = !failed && length[7:0] == remaining;
  assign bad_after = bad || failed || poisoned;

  // a descriptor read that went bad drops its data and reports the error at its end
  assign take = outstanding && !failed && !(descriptor && bad_after);
  assign abort = outstanding && (failed || (descriptor && bad_after && finished));

  assign update_valid = head && outstanding;
  assign update_descriptor = descriptor;
  assign update_slot = dec_data[77:72];
  assign update_read = dec_read;
  assign update_outstanding = !(failed || finished);
  assign update_bad = bad_after;
  assign update_next = next_after[6:0];

  always_ff @(posedge clk)
    if (reset)
      last_update_valid <= 1'b0;
    else
      last_update_valid <= update_valid;

  always_ff @(posedge clk) begin
    last_outstanding <= update_outstanding;
    last_bad <= update_bad;
    last_next <= update_next;
    last_remaining <= remaining_after;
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
  logic       tlp_take;
  logic       tlp_descriptor;
  logic [2:0] tlp_count;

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
      tlp_end <= failed ? {1'b0, next} + remaining : next_after;
      tlp_done <= failed || finished;
      tlp_bad <= bad_after;
      tlp_count <= length[4:2];
    end

  // payload beats
  logic chk_take;
  logic chk_descriptor;
  logic chk_clk;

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
  // complete two descriptors (b only with a), which go to consecutive
  // entries, swapped by the tail's parity so that every entry loads from one
  // source. A read counts as outstanding in the prefetch unit until its
  // dcpl_last, so eight reads returned back to back leave at most nine
  // entries. A read issued on a dcpl_last adds to that only if its first
  // beat arrives within 17 cycles of that dcpl_last, and sixteen entries
  // hold for 10 cycles or more. The depth is a power of two, so the
  // pointers wrap by themselves.
  localparam int DESC_DEPTH = 16;
  localparam int DESC_POINTER = $clog2(DESC_DEPTH);

  typedef struct packed {
    logic [79:0] data;
    logic        last;
    logic        error;
    logic [5:0]  channel;
  } descriptor_t;

  descriptor_t desc_entry [DESC_DEPTH];
  descriptor_t desc_a;
  descriptor_t desc_b;
  descriptor_t desc_even;
  descriptor_t desc_odd;
  logic [DESC_POINTER-1:0] desc_head;
  logic [DESC_POINTER-1:0] desc_tail;
  logic [DESC_POINTER:0]   desc_count;
  logic        desc_pop;
  logic        dcpl_clk;

  assign desc_a = '{data: data_a, last: last_a, error: desc_abort, channel: tlp_slot};
  assign desc_b = '{data: data_b, last: last_b, error: 1'b0, channel: tlp_slot};
  assign desc_even = desc_tail[0] ? desc_b : desc_a;
  assign desc_odd = desc_tail[0] ? desc_a : desc_b;

  for (genvar e = 0; e < DESC_DEPTH; e++) begin : g_desc
    logic        write;
    logic        entry_clk;
    descriptor_t entry;

    assign write = (push_a && desc_tail == DESC_POINTER'(e)) || (push_b && desc_tail + 1'b1 == DESC_POINTER'(e));

    rdma_clock_gate u_gate (
      .clk,
      .enable(write | reset),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry <= e % 2 == 0 ? desc_even : desc_odd;

    assign desc_entry[e] = entry;
  end

  assign desc_pop = desc_count != '0;

  always_ff @(posedge clk)
    if (reset) begin
      desc_head <= '0;
      desc_tail <= '0;
      desc_count <= '0;
    end else begin
      desc_head <= desc_head + DESC_POINTER'(desc_pop);
      desc_tail <= desc_tail + DESC_POINTER'(push_a) + DESC_POINTER'(push_b);
      desc_count <= desc_count + (DESC_POINTER+1)'(push_a) + (DESC_POINTER+1)'(push_b) - (DESC_POINTER+1)'(desc_pop);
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
    dcpl_channel <= desc_entry[desc_head].channel;
    dcpl_data[79:0] <= desc_entry[desc_head].data;
    dcpl_last <= desc_entry[desc_head].last;
    dcpl_error <= desc_entry[desc_head].error;
  end

  assign dcpl_data[127:80] = '0;

  assert property (@(posedge clk) disable iff (reset)
    push_b |-> push_a);

  assert property (@(posedge clk) disable iff (reset)
    desc_count + (DESC_POINTER+1)'(push_a) + (DESC_POINTER+1)'(push_b) - (DESC_POINTER+1)'(desc_pop) <= (DESC_POINTER+1)'(DESC_DEPTH));

endmodule
