module rdma_reg_port (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        cfg_req,
  output logic        cfg_we,
  output logic [11:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RELEASE
  } state_t;

  state_t state;
  logic   ack_sync;
  logic   start;
  logic   done;
  logic   request_clk;
  logic   rdata_clk;

  rdma_sync u_ack_sync (
    .clk(clk),
    .d(core_ack),
    .q(ack_sync)
  );

  // a new access waits until the core has dropped the acknowledge of the last one,
  // which may still be high after a reset of this domain alone
  assign start = state == IDLE && reg_req && !ack_sync;
  assign done = state == REQUEST && ack_sync;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      cfg_req <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= done;
      case (state)
        IDLE: begin
          if (start) begin
            state <= REQUEST;
            cfg_req <= 1'b1;
          end
        end
        REQUEST: begin
          if (done) begin
            state <= RELEASE;
            cfg_req <= 1'b0;
          end
        end
        default: begin
          if (!reg_req && !reg_ack) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // request fields, held for the core while cfg_req is high
  rdma_clock_gate u_request_gate (
    .clk(clk),
    .enable(start | reset),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    cfg_we <= reg_we;
    cfg_addr <= reg_addr;
    cfg_wdata <= reg_wdata;
  end

  // read data, stable in the core while its acknowledge is high
  rdma_clock_gate u_rdata_gate (
    .clk(clk),
    .enable(done | reset),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (reset) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= core_rdata;
    end
  end

endmodule
