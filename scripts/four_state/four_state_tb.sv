`timescale 1ns / 1ps

module four_state_tb;

  logic clk_core = 1'b0;
  logic clk_ilk = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_ilk_n = 1'b1;
  logic rst_cfg_n = 1'b1;

  always #0.5 clk_core = !clk_core;
  always #0.6206 clk_ilk = !clk_ilk;
  always #5 clk_cfg = !clk_cfg;

  wire rq_last;
  wire rq_valid;
  wire rc_ready;
  wire ilk_sop;
  wire ilk_eop;
  wire ilk_err;
  wire ilk_valid;
  wire db_ready;
  wire reg_ack;
  wire [9:0] scan_out;

  // every input idle and defined, functional mode
  rawson_dma dut (
    .clk_core(clk_core),
    .clk_ilk(clk_ilk),
    .clk_cfg(clk_cfg),
    .rst_core_n(rst_core_n),
    .rst_ilk_n(rst_ilk_n),
    .rst_cfg_n(rst_cfg_n),
    .rq_data(),
    .rq_last(rq_last),
    .rq_valid(rq_valid),
    .rq_ready(1'b0),
    .rc_data(256'b0),
    .rc_last(1'b0),
    .rc_valid(1'b0),
    .rc_ready(rc_ready),
    .ilk_data(),
    .ilk_channel(),
    .ilk_sop(ilk_sop),
    .ilk_eop(ilk_eop),
    .ilk_err(ilk_err),
    .ilk_bytes(),
    .ilk_valid(ilk_valid),
    .ilk_ready(1'b0),
    .ilk_xon(64'b0),
    .db_data(32'b0),
    .db_valid(1'b0),
    .db_ready(db_ready),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(12'b0),
    .reg_wdata(32'b0),
    .reg_ack(reg_ack),
    .reg_rdata(),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(10'b0),
    .scan_out(scan_out)
  );

  // control outputs, their domain (0 core, 1 ilk, 2 cfg) and whether the reset pin gates them
  localparam int COUNT = 19;
  wire [COUNT-1:0] watched = {scan_out[9], reg_ack, scan_out[8], ilk_err, ilk_eop, ilk_sop, ilk_valid,
                              scan_out[7:0], rq_last, db_ready, rc_ready, rq_valid};
  string names [COUNT];
  int domain_of [COUNT];
  bit handshake [COUNT];

  initial begin
    names = '{"rq_valid", "rc_ready", "db_ready", "rq_last", "scan_out[0]", "scan_out[1]", "scan_out[2]",
              "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]", "ilk_valid",
              "ilk_sop", "ilk_eop", "ilk_err", "scan_out[8]", "reg_ack", "scan_out[9]"};
    domain_of = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 2, 2};
    handshake = '{1, 1, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 0, 0, 0, 0, 1, 0};
  end

  logic handshake_armed [3] = '{1'b0, 1'b0, 1'b0};
  logic control_armed [3] = '{1'b0, 1'b0, 1'b0};
  int unknown [COUNT];
  realtime first [COUNT];

  task automatic sample(int domain);
    for (int i = 0; i < COUNT; i++)
      if (domain_of[i] == domain && (handshake[i] ? handshake_armed[domain] : control_armed[domain])
          && $isunknown(watched[i])) begin
        if (unknown[i] == 0)
          first[i] = $realtime;
        unknown[i]++;
      end
  endtask

  // twice a cycle, just after each edge and in the middle of the cycle
  always @(posedge clk_core) begin #0.001; sample(0); end
  always @(negedge clk_core) sample(0);
  always @(posedge clk_ilk) begin #0.001; sample(1); end
  always @(negedge clk_ilk) sample(1);
  always @(posedge clk_cfg) begin #0.001; sample(2); end
  always @(negedge clk_cfg) sample(2);

  logic rc_ready_rose = 1'b0;
  always @(posedge rc_ready)
    if (control_armed[0] && rc_ready === 1'b1)
      rc_ready_rose = 1'b1;

  // The handshake outputs are gated by the reset pin, so they are checked from 1 ps after
  // assertion. The others get the first rising edge of their clock for the synchronous reset,
  // and clk_core a second one, since its units take the reset through a register of their own.
  string skipped = "";

  task automatic apply_reset(int domain);
    case (domain)
      0: if (skipped != "core") rst_core_n = 1'b0;
      1: if (skipped != "ilk") rst_ilk_n = 1'b0;
      default: if (skipped != "cfg") rst_cfg_n = 1'b0;
    endcase
    #0.001 handshake_armed[domain] = 1'b1;
    sample(domain);
    case (domain)
      0: repeat (2) @(posedge clk_core);
      1: @(posedge clk_ilk);
      default: @(posedge clk_cfg);
    endcase
    control_armed[domain] = 1'b1;
  endtask

  int failures = 0;

  initial begin
    if ($value$plusargs("no_reset=%s", skipped))
      $display("four_state: rst_%0s_n is never asserted", skipped);

    // Some cycles with unknown state, then all three resets. Outputs already known here
    // would mean the simulation is not four-state.
    #20.3;
    if (!$isunknown(watched)) begin
      $display("four_state: no output is unknown before reset");
      failures++;
    end
    fork
      apply_reset(0);
      apply_reset(1);
      apply_reset(2);
    join
    #100;
    rst_core_n = 1'b1;
    #7.1 rst_ilk_n = 1'b1;
    #13.9 rst_cfg_n = 1'b1;
    #2000;

    for (int i = 0; i < COUNT; i++)
      if (unknown[i] == 0)
        $display("%-12s PASS", names[i]);
      else begin
        $display("%-12s FAIL, unknown in %0d samples from %.3f ns", names[i], unknown[i], first[i]);
        failures++;
      end
    if (!rc_ready_rose) begin
      $display("rc_ready     FAIL, never rose after the core reset");
      failures++;
    end
    $display("four_state: %0d failures", failures);
    $finish;
  end

endmodule
