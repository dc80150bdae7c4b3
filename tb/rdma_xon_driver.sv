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

  // hold mode: each channel in toggle_mask stays at a level for a random number of cycles
  bit hold_mode = 0;
  int high_max_cycles = 4800;
  int low_max_cycles = 2400;
  int hold_left[CHANNELS];

  initial ilk_xon = '1;

  always @(posedge clk) begin
    logic [CHANNELS-1:0] next;
    for (int c = 0; c < CHANNELS; c++)
      if (toggle_mask[c]) begin
        if (!hold_mode) begin
          if ($urandom_range(0, 999) < toggle_per_mille)
            toggled[c] = ~toggled[c];
        end else if (hold_left[c] > 0)
          hold_left[c]--;
        else begin
          toggled[c] = ~toggled[c];
          hold_left[c] = $urandom_range(1, toggled[c] ? high_max_cycles : low_max_cycles);
        end
      end
    next = (level & ~toggle_mask) | (toggled & toggle_mask);
    falls += $countones(ilk_xon & ~next);
    ilk_xon <= next;
  end

endmodule
