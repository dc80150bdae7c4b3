`timescale 1ns / 1ps

module scan_shift_tb;

  logic clock = 1'b0;
  logic [9:0] scan_in = '0;
  wire  [9:0] scan_out;

  // functional inputs idle, resets released, shift mode held
  rawson_dma dut (
    .clk_core(clock),
    .clk_ilk(clock),
    .clk_cfg(clock),
    .rst_core_n(1'b1),
    .rst_ilk_n(1'b1),
    .rst_cfg_n(1'b1),
    .rq_data(),
    .rq_last(),
    .rq_valid(),
    .rq_ready(1'b0),
    .rc_data(256'b0),
    .rc_last(1'b0),
    .rc_valid(1'b0),
    .rc_ready(),
    .ilk_data(),
    .ilk_channel(),
    .ilk_sop(),
    .ilk_eop(),
    .ilk_err(),
    .ilk_bytes(),
    .ilk_valid(),
    .ilk_ready(1'b0),
    .ilk_xon(64'b0),
    .db_data(32'b0),
    .db_valid(1'b0),
    .db_ready(),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(12'b0),
    .reg_wdata(32'b0),
    .reg_ack(),
    .reg_rdata(),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [10];
  bit inverting [10];
  int longest;
  int pattern_length;

  // A single one after a run of zeros, then alternating bits, then pairs. The pattern of
  // chain k is delayed by 3k steps, so two chains swapped at their ports do not match.
  function automatic logic pattern(int step);
    if (step < 0 || step >= pattern_length)
      return 1'b0;
    if (step < 32)
      return step == 7;
    if (step < 32 + longest / 2)
      return step[0];
    return step[1];
  endfunction

  int checked [10];
  int mismatches [10];
  int first_step [10];
  logic first_seen [10];
  logic expected;

  initial begin
`include "chains.svh"
    longest = 0;
    for (int k = 0; k < 10; k++)
      if (length[k] > longest)
        longest = length[k];
    pattern_length = longest + 64;

    // Inputs change and outputs are sampled in the low phase. Bit s enters on rising edge s
    // and is seen at scan_out in step s + length.
    for (int step = 0; step < longest + pattern_length + 30; step++) begin
      #2.5;
      for (int k = 0; k < 10; k++) begin
        expected = pattern(step - length[k] - 3 * k) ^ inverting[k];
        if (length[k] > 0 && step >= length[k] && step < length[k] + pattern_length + 3 * k) begin
          checked[k]++;
          if (scan_out[k] !== expected) begin
            if (mismatches[k] == 0) begin
              first_step[k] = step;
              first_seen[k] = scan_out[k];
            end
            mismatches[k]++;
          end
        end
        scan_in[k] = pattern(step - 3 * k);
      end
      #2.5 clock = 1'b1;
      #5 clock = 1'b0;
    end

    for (int k = 0; k < 10; k++) begin
      if (length[k] == 0)
        $display("chain %0d: FAIL, not traced in the database", k);
      else if (checked[k] < pattern_length)
        $display("chain %0d: FAIL, only %0d of %0d bits checked", k, checked[k], pattern_length);
      else if (mismatches[k] == 0)
        $display("chain %0d: PASS, %0d flops, %0s, %0d bits shifted through", k, length[k],
                 inverting[k] ? "inverting" : "not inverting", pattern_length);
      else
        $display("chain %0d: FAIL, %0d flops, %0d of %0d bits wrong, first at step %0d (expected %b, seen %b)",
                 k, length[k], mismatches[k], checked[k], first_step[k],
                 pattern(first_step[k] - length[k] - 3 * k) ^ inverting[k], first_seen[k]);
    end
    $finish;
  end

endmodule
