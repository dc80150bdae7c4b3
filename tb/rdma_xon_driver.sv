module rdma_xon_driver
  import rdma_tb_pkg::*;
(
  input  logic                clk,
  output logic [CHANNELS-1:0] ilk_xon
);

  logic [CHANNELS-1:0] level = '1;
  logic [CHANNELS-1:0] toggle_mask = '0;
  logic [CHANNELS-1:0] toggled = '1;
  int toggle_per_mille = 20;
  longint falls = 0;

  initial ilk_xon = '1;

  always @(posedge clk) begin
    logic [CHANNELS-1:0] next;
    for (int c = 0; c < CHANNELS; c++)
      if (toggle_mask[c] && $urandom_range(0, 999) < toggle_per_mille)
        toggled[c] = ~toggled[c];
    next = (level & ~toggle_mask) | (toggled & toggle_mask);
    falls += $countones(ilk_xon & ~next);
    ilk_xon <= next;
  end

endmodule
