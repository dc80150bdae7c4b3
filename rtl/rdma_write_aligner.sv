module rdma_write_aligner (
  input  logic         clk,
  input  logic         reset,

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

  output logic         entry_valid,
  output logic         entry_fill,
  output logic         entry_write,
  output logic         entry_two,
  output logic [9:0]   entry_line,
  output logic         entry_lower_odd,
  output logic [2:0]   entry_rotate,
  output logic [7:0]   entry_end,
  output logic         entry_done,
  output logic         entry_bad,
  output logic [255:0] entry_data
);

  // DW j of every beat of a completion goes to position j + rotate. A beat
  // ends the line below its upper line, whose positions under rotate come
  // from the beat before, and starts its upper line.
  logic [7:0][31:0] beat_words;
  logic [7:0][31:0] by_one;
  logic [7:0][31:0] by_two;
  logic [7:0][31:0] rotated;
  logic [4:0]       line;
  logic [4:0]       upper_line;
  logic [3:0]       last_line;
  logic             write_lower;
  logic             write_upper;

  assign beat_words = beat_data;

  // rotation in three steps of 1, 2 and 4 DWs
  always_comb
    for (int p = 0; p < 8; p++)
      by_one[p] = tlp_rotate[0] ? beat_words[(p + 7) % 8] : beat_words[p];

  always_comb
    for (int p = 0; p < 8; p++)
      by_two[p] = tlp_rotate[1] ? by_one[(p + 6) % 8] : by_one[p];

  always_comb
    for (int p = 0; p < 8; p++)
      rotated[p] = tlp_rotate[2] ? by_two[(p + 4) % 8] : by_two[p];

  assign upper_line = beat_first ? tlp_line : line;
  assign last_line = 4'((tlp_end - 8'd1) >> 3);

  // the lower line of a header beat holds data only when the completion
  // starts at DW 3 or later of its line; the upper line is written only at
  // the end of the completion
  assign write_lower = !beat_first || tlp_rotate < 3'd5;
  assign write_upper = beat_last && {1'b0, last_line} == upper_line;

  always_ff @(posedge clk)
    if (reset)
      line <= '0;
    else if (beat_valid)
      line <= upper_line + 5'd1;

  // every beat of a completion is kept, since the next one takes its upper
  // positions; a header beat that ends no line is kept without a fill
  assign entry_valid = abort_valid || beat_valid;
  assign entry_fill = abort_valid || write_lower || write_upper;
  assign entry_write = !abort_valid && (write_lower || write_upper);
  assign entry_two = write_lower && write_upper;
  assign entry_line = {tlp_slot, write_lower ? 4'(upper_line - 5'd1) : upper_line[3:0]};
  assign entry_lower_odd = !upper_line[0];
  assign entry_rotate = tlp_rotate;
  assign entry_end = abort_valid || beat_last ? tlp_end : {upper_line, 3'd0};
  assign entry_done = abort_valid || (beat_last && tlp_done);
  assign entry_bad = tlp_bad;
  assign entry_data = rotated;

endmodule
