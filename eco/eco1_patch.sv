// Logic that the ECO adds to the routed database. Inputs and outputs are nets of that
// database, named in eco/eco1_edit.tcl; flip-flop outputs come inverted (QN).
module rdma_eco1_patch (
  input  logic       full_next,
  input  logic       pop,
  input  logic [5:0] head_n,
  input  logic       head_kept_n,
  input  logic [5:0] fill_n,
  input  logic [3:0] slot0_banks_n,
  input  logic [3:0] slot1_banks_n,
  input  logic [3:0] slot2_banks_n,
  input  logic [3:0] slot3_banks_n,
  input  logic [3:0] slot4_banks_n,
  input  logic [3:0] slot5_banks_n,
  input  logic [3:0] block_n,
  input  logic [1:0] line0_n,
  input  logic [1:0] line1_n,
  input  logic       two_n,
  output logic [3:0] block_next,
  output logic       read_open
);

  logic [5:0] head;
  logic [5:0] head_popped;
  logic [5:0] select_popped;
  logic [5:0] select_stay;
  logic [3:0] slot_banks [6];
  logic [3:0] banks_popped;
  logic [3:0] banks_stay;

  assign head = ~head_n;
  assign head_popped = !head_kept_n ? {head[3:0], head[5:4]} : {head[4:0], head[5]};
  assign select_popped = (head_popped & fill_n) != 6'd0 ? {head_popped[4:0], head_popped[5]} : head_popped;
  assign select_stay = (head & fill_n) != 6'd0 ? {head[4:0], head[5]} : head;
  assign slot_banks[0] = ~slot0_banks_n;
  assign slot_banks[1] = ~slot1_banks_n;
  assign slot_banks[2] = ~slot2_banks_n;
  assign slot_banks[3] = ~slot3_banks_n;
  assign slot_banks[4] = ~slot4_banks_n;
  assign slot_banks[5] = ~slot5_banks_n;

  always_comb begin
    banks_popped = 4'b0000;
    banks_stay = 4'b0000;
    for (int s = 0; s < 6; s++) begin
      banks_popped |= select_popped[s] ? slot_banks[s] : 4'b0000;
      banks_stay |= select_stay[s] ? slot_banks[s] : 4'b0000;
    end
  end

  // pop and full_next come late, so they select last
  assign block_next = full_next ? (pop ? banks_popped : banks_stay) : 4'b0000;

  // the segmenter's read, free unless it uses a held bank
  logic [3:0] read_banks;

  assign read_banks = (4'b0001 << ~line0_n) | (two_n ? 4'b0000 : 4'b0001 << ~line1_n);
  assign read_open = (read_banks & ~block_n) == 4'b0000;

endmodule
