module rdma_reorder_banks (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         entry_valid,
  input  logic         entry_fill,
  input  logic         entry_write,
  input  logic         entry_two,
  input  logic [9:0]   entry_line,
  input  logic         entry_lower_odd,
  input  logic [2:0]   entry_rotate,
  input  logic [7:0]   entry_end,
  input  logic         entry_done,
  input  logic         entry_bad,
  input  logic [255:0] entry_data,

  input  logic         rd_valid,
  input  logic [9:0]   rd_line0,
  input  logic         rd_two,
  input  logic [9:0]   rd_line1,
  output logic [255:0] rd_data0,
  output logic [255:0] rd_data1,
  output logic [3:0]   rd_block,

  output logic         fill_valid,
  output logic [5:0]   fill_slot,
  output logic [9:0]   fill_end,
  output logic         fill_bad,
  output logic         fill_done
);

  // write queue: a ring of aligned beats. A group's lower line takes the
  // positions under its rotate from the beat in the slot before it, so that
  // slot is kept until the group is written, and six slots hold five beats.
  // A header beat that ends no line (kept) leaves with the beat after it.
  localparam int DEPTH = 6;

  typedef struct packed {
    logic [3:0] banks;
    logic [5:0] slot;
    logic [1:0] quarter;
    logic [1:0] quarter0;
    logic       lower_odd;
    logic [2:0] rotate;
    logic [7:0] filled;
    logic       done;
    logic       bad;
  } entry_t;

  entry_t           entry;
  entry_t           ring_entry [DEPTH];
  logic [255:0]     ring_data [DEPTH];
  logic [DEPTH-1:0] ring_fill;
  logic [DEPTH-1:0] head;
  logic [DEPTH-1:0] tail;
  logic [2:0]       count;
  logic [2:0]       count_next;
  logic [1:0]       first_bank;
  logic [3:0]       second_bank;

  // banks and words of the group; when it runs from bank 3 into bank 0,
  // bank 0 takes the next word
  assign first_bank = entry_line[1:0];
  assign second_bank = entry_two ? 4'b0001 << 2'(first_bank + 2'd1) : 4'b0000;

  assign entry.banks = entry_write ? (4'b0001 << first_bank) | second_bank : 4'b0000;
  assign entry.slot = entry_line[9:4];
  assign entry.quarter = entry_line[3:2];
  assign entry.quarter0 = entry_line[3:2] + {1'b0, entry_two && first_bank == 2'd3};
  assign entry.lower_odd = entry_lower_odd;
  assign entry.rotate = entry_rotate;
  assign entry.filled = entry_end;
  assign entry.done = entry_done;
  assign entry.bad = entry_bad;

  for (genvar s = 0; s < DEPTH; s++) begin : g_slot
    logic         slot_clk;
    entry_t       meta;
    logic [255:0] data;
    logic         fill;

    rdma_clock_gate u_gate (
      .clk,
      .enable((entry_valid && tail[s]) | reset),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      meta <= entry;
      data <= entry_data;
    end

    // an empty slot counts as filled, so that no header is kept before the
    // first beat
    always_ff @(posedge slot_clk)
      if (reset)
        fill <= 1'b1;
      else
        fill <= entry_fill;

    assign ring_entry[s] = meta;
    assign ring_data[s] = data;
    assign ring_fill[s] = fill;
  end

  // group to write and the beat before it, selected by registers that
  // follow the head
  logic             head_kept;
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] residue_select;
  logic             write_ready;
  entry_t           write_entry;
  logic [255:0]     write_data;
  logic [255:0]     residue_data;

  always_comb begin
    write_entry = '0;
    write_data = '0;
    residue_data = '0;
    for (int s = 0; s < DEPTH; s++) begin
      write_entry |= write_select[s] ? ring_entry[s] : entry_t'(0);
      write_data |= write_select[s] ? ring_data[s] : 256'd0;
      residue_data |= residue_select[s] ? ring_data[s] : 256'd0;
    end
  end

  // lines by bank parity, the lower line's positions under rotate from the
  // beat before
  logic [7:0][31:0] write_words;
  logic [7:0][31:0] residue_words;
  logic [7:0][31:0] even_words;
  logic [7:0][31:0] odd_words;

  assign write_words = write_data;
  assign residue_words = residue_data;

  always_comb
    for (int p = 0; p < 8; p++) begin
      even_words[p] = !write_entry.lower_odd && 3'(p) < write_entry.rotate ? residue_words[p] : write_words[p];
      odd_words[p] = write_entry.lower_odd && 3'(p) < write_entry.rotate ? residue_words[p] : write_words[p];
    end

  // bank access, a read wins over the group unless rd_block held it off
  logic [3:0]        read_banks;
  logic [3:0]        write_banks;
  logic [3:0]        bank_ce;
  logic [3:0]        bank_we;
  logic [7:0]        bank_addr [4];
  logic [3:0][255:0] bank_wdata;
  logic [3:0][255:0] bank_rdata;
  logic              pop;

  always_comb
    for (int k = 0; k < 4; k++)
      read_banks[k] = rd_valid && (rd_line0[1:0] == 2'(k) || (rd_two && rd_line1[1:0] == 2'(k)));

  assign pop = write_ready && (write_entry.banks & read_banks) == 4'b0000;
  assign write_banks = pop ? write_entry.banks : 4'b0000;

  always_comb
    for (int k = 0; k < 4; k++) begin
      bank_ce[k] = read_banks[k] | write_banks[k];
      bank_we[k] = write_banks[k];
      if (read_banks[k])
        bank_addr[k] = rd_line0[1:0] == 2'(k) ? rd_line0[9:2] : rd_line1[9:2];
      else
        bank_addr[k] = {write_entry.slot, k == 0 ? write_entry.quarter0 : write_entry.quarter};
      bank_wdata[k] = k % 2 == 0 ? even_words : odd_words;
    end

  // sixteen macros, quarter q of line L in u_reorder_s{q}_b{L[1:0]}
  rdma_sram_sp #(.WORDS(256), .BITS(64)) u_reorder_s0_b0 (.clk, .ce(bank_ce[0]), .we(bank_we[0]), .addr(bank_addr[0]), .wdata(bank_wdata[0][63:0]), .rdata(bank_rdata[0][63:0]));
  rdma_sram_sp #(.WORDS(256), .BITS(64)) u_reorder_s1_b0 (.clk, .ce(bank_ce[0]), .we(bank_we[0]), .addr(bank_addr[0]), .wdata(bank_wdata[0][127:64]), .rdata(bank_rdata[0][127:64]));
  rdma_sram_sp #(.WORDS(256), .BITS(64)) u_reorder_s2_b0 (.clk, .ce(bank_ce[0]), .we(bank_we[0]), .addr(bank_addr[0]), .wdata(bank_wdata[0][191:128]), .rdata(bank_rdata[0][191:128]));
  rdma_sram_sp #(.WORDS(256), .BITS(64)) u_reorder_s3_b0 (.clk, .ce(bank_ce[0]), .we(bank_we[0]), .addr(bank_addr[0]), .wdata(bank_wdata[0][255:192]), .rdata(bank_rdata[0][255:192]));
  rdma_sram_sp #(.WORDS(256), .BITS(64)) u_reorder_s0_b1 (.clk, .ce(bank_ce[1]), .we(bank_we[1]), .addr(bank_addr[1]), .wdata(bank_wdata[1][63:0]), .rdata(bank_rdata[1][63:0]));
  rdma_sram_sp #(.WORDS(256), .BITS(64)) u_reorder_s1_b1 (.clk, .ce(bank_ce[1]), .we(bank_we[1]), .addr(bank_addr[1]), .wdata(bank_wdata[1][127:64]), .rdata(bank_rdata[1][127:64]));
  rdma_sram_sp #(.WORDS(256), .BITS(64)) u_reorder_s2_b1 (.clk, .ce(bank_ce[1]), .we(bank_we[1]), .addr(bank_addr[1]), .wdata(bank_wdata[1][191:128]), .rdata(bank_rdata[1][191:128]));
  rdma_sram_sp #(.WORDS(256), .BITS(64)) u_reorder_s3_b1 (.clk, .ce(bank_ce[1]), .we(bank_we[1]), .addr(bank_addr[1]), .wdata(bank_wdata[1][255:192]), .rdata(bank_rdata[1][255:192]));
  rdma_sram_sp #(.WORDS(256), .BITS(64)) u_reorder_s0_b2 (.clk, .ce(bank_ce[2]), .we(bank_we[2]), .addr(bank_addr[2]), .wdata(bank_wdata[2][63:0]), .rdata(bank_rdata[2][63:0]));
  rdma_sram_sp #(.WORDS(256), .BITS(64)) u_reorder_s1_b2 (.clk, .ce(bank_ce[2]), .we(bank_we[2]), .addr(bank_addr[2]), .wdata(bank_wdata[2][127:64]), .rdata(bank_rdata[2][127:64]));
  rdma_sram_sp #(.WORDS(256), .BITS(64)) u_reorder_s2_b2 (.clk, .ce(bank_ce[2]), .we(bank_we[2]), .addr(bank_addr[2]), .wdata(bank_wdata[2][191:128]), .rdata(bank_rdata[2][191:128]));
  rdma_sram_sp #(.WORDS(256), .BITS(64)) u_reorder_s3_b2 (.clk, .ce(bank_ce[2]), .we(bank_we[2]), .addr(bank_addr[2]), .wdata(bank_wdata[2][255:192]), .rdata(bank_rdata[2][255:192]));
  rdma_sram_sp #(.WORDS(256), .BITS(64)) u_reorder_s0_b3 (.clk, .ce(bank_ce[3]), .we(bank_we[3]), .addr(bank_addr[3]), .wdata(bank_wdata[3][63:0]), .rdata(bank_rdata[3][63:0]));
  rdma_sram_sp #(.WORDS(256), .BITS(64)) u_reorder_s1_b3 (.clk, .ce(bank_ce[3]), .we(bank_we[3]), .addr(bank_addr[3]), .wdata(bank_wdata[3][127:64]), .rdata(bank_rdata[3][127:64]));
  rdma_sram_sp #(.WORDS(256), .BITS(64)) u_reorder_s2_b3 (.clk, .ce(bank_ce[3]), .we(bank_we[3]), .addr(bank_addr[3]), .wdata(bank_wdata[3][191:128]), .rdata(bank_rdata[3][191:128]));
  rdma_sram_sp #(.WORDS(256), .BITS(64)) u_reorder_s3_b3 (.clk, .ce(bank_ce[3]), .we(bank_we[3]), .addr(bank_addr[3]), .wdata(bank_wdata[3][255:192]), .rdata(bank_rdata[3][255:192]));

  // ring pointers; rd_block holds the head group's banks for the cycles in
  // which the ring is full, so that the group is written whatever the
  // segmenter reads. The next selection is worked out with and without a
  // write, since the write is known late in the cycle.
  logic [DEPTH-1:0] ring_fill_next;
  logic [DEPTH-1:0] select_popped;
  logic [DEPTH-1:0] select_stay;
  logic [3:0]       banks_popped;
  logic [3:0]       banks_stay;
  logic             full_next;
  logic [DEPTH-1:0] head_popped;
  logic             kept_popped;
  logic             kept_stay;
  logic [2:0]       count_popped;
  logic [2:0]       count_stay;

  assign head_popped = head_kept ? {head[DEPTH-3:0], head[DEPTH-1:DEPTH-2]} : {head[DEPTH-2:0], head[DEPTH-1]};
  assign ring_fill_next = entry_valid ? (ring_fill & ~tail) | (entry_fill ? tail : '0) : ring_fill;
  assign count_stay = count + 3'(entry_valid);
  assign count_popped = count_stay - (head_kept ? 3'd2 : 3'd1);
  assign kept_popped = (head_popped & ~ring_fill_next) != '0;
  assign kept_stay = (head & ~ring_fill_next) != '0;
  assign count_next = pop ? count_popped : count_stay;

  // The group after this cycle, with and without a pop, from registers
  // alone, and pop selects between them last, since it comes late. While the
  // ring will be full neither group is the slot written in this cycle, so
  // the slots' fill bits and entries as they stand are those of the next
  // cycle.
  assign select_popped = (head_popped & ~ring_fill) != '0 ? {head_popped[DEPTH-2:0], head_popped[DEPTH-1]} : head_popped;
  assign select_stay = (head & ~ring_fill) != '0 ? {head[DEPTH-2:0], head[DEPTH-1]} : head;
  assign full_next = count_next == 3'(DEPTH - 1);

  always_comb begin
    banks_popped = 4'b0000;
    banks_stay = 4'b0000;
    for (int s = 0; s < DEPTH; s++) begin
      banks_popped |= select_popped[s] ? ring_entry[s].banks : 4'b0000;
      banks_stay |= select_stay[s] ? ring_entry[s].banks : 4'b0000;
    end
  end

  always_ff @(posedge clk)
    if (reset) begin
      head <= DEPTH'(1);
      tail <= DEPTH'(1);
      count <= '0;
      head_kept <= 1'b0;
      write_select <= DEPTH'(1);
      residue_select <= DEPTH'(1) << (DEPTH - 1);
      write_ready <= 1'b0;
      rd_block <= 4'b0000;
    end else begin
      if (entry_valid)
        tail <= {tail[DEPTH-2:0], tail[DEPTH-1]};
      count <= count_next;
      if (pop) begin
        head <= head_popped;
        head_kept <= kept_popped;
        write_select <= kept_popped ? {head_popped[DEPTH-2:0], head_popped[DEPTH-1]} : head_popped;
        residue_select <= kept_popped ? head_popped : {head_popped[0], head_popped[DEPTH-1:1]};
        write_ready <= count_popped > 3'd1 || (count_popped == 3'd1 && !kept_popped);
      end else begin
        head_kept <= kept_stay;
        write_select <= kept_stay ? {head[DEPTH-2:0], head[DEPTH-1]} : head;
        residue_select <= kept_stay ? head : {head[0], head[DEPTH-1:1]};
        write_ready <= count_stay > 3'd1 || (count_stay == 3'd1 && !kept_stay);
      end
      rd_block <= full_next ? (pop ? banks_popped : banks_stay) : 4'b0000;
    end

  // fill event in the cycle after the write
  always_ff @(posedge clk)
    if (reset)
      fill_valid <= 1'b0;
    else
      fill_valid <= pop;

  always_ff @(posedge clk)
    if (pop) begin
      fill_slot <= write_entry.slot;
      fill_end <= {write_entry.filled, 2'b00};
      fill_bad <= write_entry.bad;
      fill_done <= write_entry.done;
    end

  // read data, bank select registered with the address
  logic       read0_valid;
  logic       read1_valid;
  logic [3:0] read0_bank;
  logic [3:0] read1_bank;
  logic       data0_clk;
  logic       data1_clk;

  always_ff @(posedge clk)
    if (reset) begin
      read0_valid <= 1'b0;
      read1_valid <= 1'b0;
    end else begin
      read0_valid <= rd_valid;
      read1_valid <= rd_valid && rd_two;
    end

  always_ff @(posedge clk) begin
    read0_bank <= 4'b0001 << rd_line0[1:0];
    read1_bank <= 4'b0001 << rd_line1[1:0];
  end

  rdma_clock_gate u_data0_gate (
    .clk,
    .enable(read0_valid | reset),
    .test_enable(scan_en),
    .gated_clk(data0_clk)
  );

  rdma_clock_gate u_data1_gate (
    .clk,
    .enable(read1_valid | reset),
    .test_enable(scan_en),
    .gated_clk(data1_clk)
  );

  logic [255:0] read0_data;
  logic [255:0] read1_data;

  always_comb begin
    read0_data = '0;
    read1_data = '0;
    for (int k = 0; k < 4; k++) begin
      read0_data |= read0_bank[k] ? bank_rdata[k] : 256'd0;
      read1_data |= read1_bank[k] ? bank_rdata[k] : 256'd0;
    end
  end

  always_ff @(posedge data0_clk)
    rd_data0 <= read0_data;

  always_ff @(posedge data1_clk)
    rd_data1 <= read1_data;

  assert property (@(posedge clk) disable iff (reset)
    (rd_block & read_banks) == 4'b0000);

  assert property (@(posedge clk) disable iff (reset)
    count == 3'(DEPTH - 1) |-> rd_block == write_entry.banks && write_ready);

  assert property (@(posedge clk) disable iff (reset)
    count != 3'(DEPTH - 1) |-> rd_block == 4'b0000);

  assert property (@(posedge clk) disable iff (reset)
    count == 3'(DEPTH - 1) && write_ready |-> pop);

  assert property (@(posedge clk) disable iff (reset)
    rd_valid && rd_two |-> rd_line0[1:0] != rd_line1[1:0]);

  assert property (@(posedge clk) disable iff (reset)
    count_next <= 3'(DEPTH - 1));

  assert property (@(posedge clk) disable iff (reset)
    head_kept && count > 3'd1 |-> (write_select & ring_fill) != '0 && write_entry.banks != 4'b0000);

endmodule
