module rdma_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic reset
);

  logic meta;
  logic released;

  // The only asynchronously reset flip-flops of the block. Synchronizers of one reset pin
  // are kept apart in synthesis, because each port has its own beside its pins.
  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      released <= 1'b0;
    end else begin
      meta <= 1'b1;
      released <= meta;
    end
  end

  // the reset pin drives the domain directly in test mode
  assign reset = scan_mode ? !rst_n : !released;

endmodule
