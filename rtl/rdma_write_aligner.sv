module rdma_write_aligner (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic [255:0] beat_data,
  input  logic         abort_valid,
  input  logic [5:0]   tlp_slot,
  input  logic [2:0]   tlp_rotate,
  input  logic [4:0]   tlp_line,
  input  logic [7:0]   tlp_end,
  input  logic         tlp_done,
  input  logic         tlp_bad,

  output logic         group_valid,
  output logic         group_write,
  output logic         group_two,
  output logic [9:0]   group_line,
  output logic [255:0] group_data0,
  output logic [255:0] group_data1,
  output logic [9:0]   group_end,
  output logic         group_done,
  output logic         group_bad
);

  // a beat covers the tail of one line (lower) and the head of the next
  // (upper); DW j of every beat of a completion goes to position j + rotate
  logic [7:0][31:0] beat_words;
  logic [7:0][31:0] rotated;
  logic [7:0][31:0] residue;
  logic [7:0][31:0] lower;
  logic [4:0]       line;
  logic [4:0]       upper_line;
  logic [3:0]       last_line;
  logic             write_lower;
  logic             write_upper;
  logic             residue_clk;

  assign beat_words = beat_data;

  always_comb
    for (int p = 0; p < 8; p++) begin
      rotated[p] = beat_words[3'(p) - tlp_rotate];
      lower[p] = 3'(p) < tlp_rotate ? residue[p] : rotated[p];
    end

  assign upper_line = beat_first ? tlp_line : line;
  assign last_line = 4'((tlp_end - 8'd1) >> 3);

  // the lower line of a header beat holds data only when the completion
  // starts at DW 3 or later of its line; the upper line is written only at
  // the end of the completion
  assign write_lower = !beat_first || tlp_rotate < 3'd5;
  assign write_upper = beat_last && {1'b0, last_line} == upper_line;

  always_ff @(posedge clk)
    if (beat_valid)
      line <= upper_line + 5'd1;

  rdma_clock_gate u_residue_gate (
    .clk,
    .enable(beat_valid | reset),
    .test_enable(scan_en),
    .gated_clk(residue_clk)
  );

  always_ff @(posedge residue_clk)
    residue <= rotated;

  // group of one or two lines, or a request ended without data
  logic [3:0] first_line;

  assign first_line = write_lower ? 4'(upper_line - 5'd1) : upper_line[3:0];

  assign group_valid = abort_valid || (beat_valid && (write_lower || write_upper));
  assign group_write = !abort_valid;
  assign group_two = write_lower && write_upper;
  assign group_line = {tlp_slot, first_line};
  assign group_data0 = write_lower ? lower : rotated;
  assign group_data1 = rotated;
  assign group_end = abort_valid || beat_last ? {tlp_end, 2'b00} : {upper_line, 5'd0};
  assign group_done = abort_valid || (beat_last && tlp_done);
  assign group_bad = tlp_bad;

endmodule
