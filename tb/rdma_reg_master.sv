module rdma_reg_master
  import rdma_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        reg_req,
  output logic        reg_we,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  // reg_ack within 16 cycles of the start, plus the port's reset synchronizer after a cfg reset
  localparam int ACK_CYCLES = 17;
  localparam int RESET_SLACK = 4;

  bit waiting = 0;
  int extra_slack = 0;
  bit after_reset = 0;
  bit previous_ack = 0;
  int accesses = 0;
  int longest_wait = 0;
  longint last_ack_time = 0;

  initial begin
    reg_req = 0;
    reg_we = 0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  // returns 0 when a cfg reset cut the access short
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit ok);
    int waited = 0;
    int allowed = ACK_CYCLES + extra_slack + (after_reset ? RESET_SLACK : 0);
    ok = 0;
    rdata = '0;
    @(posedge clk);
    while (!rst_n)
      @(posedge clk);
    reg_req <= 1;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= write ? wdata : 32'($urandom);
    waiting = 1;
    forever begin
      @(posedge clk);
      waited++;
      if (!rst_n) begin
        reg_req <= 0;
        waiting = 0;
        return;
      end
      if (reg_ack) begin
        rdata = reg_rdata;
        ok = 1;
        break;
      end
      if (waited > allowed)
        bench_fail($sformatf("no reg_ack %0d cycles after an access to %h", waited, address));
    end
    after_reset = 0;
    accesses++;
    if (waited > longest_wait)
      longest_wait = waited;
    last_ack_time = $time;
    reg_req <= 0;
    @(posedge clk);
    waiting = 0;
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      if (reg_ack)
        bench_fail("reg_ack high in cfg reset");
      after_reset = 1;
    end else begin
      if (reg_ack && !waiting)
        bench_fail("reg_ack with no access waiting");
      if (reg_ack && previous_ack)
        bench_fail("reg_ack high for two cycles");
      if (reg_ack)
        note_progress();
    end
    previous_ack = rst_n && reg_ack;
  end

endmodule
