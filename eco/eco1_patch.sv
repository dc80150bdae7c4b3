// Logic that the ECO adds to the routed database. Inputs and outputs are nets of that
// database, named in eco/eco1_netlist.tcl; flip-flop outputs come inverted (QN).
module rdma_eco1_patch (
  input  logic full_next,
  input  logic select_next_0,
  input  logic select_next_1,
  input  logic select_next_2,
  input  logic select_next_3,
  input  logic select_next_4,
  input  logic select_next_5,
  input  logic [3:0] slot0_banks_n,
  input  logic [3:0] slot1_banks_n,
  input  logic [3:0] slot2_banks_n,
  input  logic [3:0] slot3_banks_n,
  input  logic [3:0] slot4_banks_n,
  input  logic [3:0] slot5_banks_n,
  input  logic [3:0] block_n,
  input  logic [1:0] line0_n,
  input  logic [1:0] line1_n,
  input  logic two_n,
  output logic [3:0] block_next,
  output logic read_open
);

  // banks of the group selected for the next cycle, while the ring will be full
  logic [3:0] group_banks;

  assign group_banks = ({4{select_next_0}} & ~slot0_banks_n) | ({4{select_next_1}} & ~slot1_banks_n) |
                       ({4{select_next_2}} & ~slot2_banks_n) | ({4{select_next_3}} & ~slot3_banks_n) |
                       ({4{select_next_4}} & ~slot4_banks_n) | ({4{select_next_5}} & ~slot5_banks_n);
  assign block_next = full_next ? group_banks : 4'b0000;

  // the segmenter's read, free unless it uses a held bank
  logic [3:0] read_banks;

  assign read_banks = (4'b0001 << ~line0_n) | (two_n ? 4'b0000 : 4'b0001 << ~line1_n);
  assign read_open = (read_banks & ~block_n) == 4'b0000;

endmodule
