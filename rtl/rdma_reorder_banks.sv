module rdma_reorder_banks (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         group_valid,
  input  logic         group_write,
  input  logic         group_two,
  input  logic [9:0]   group_line,
  input  logic [255:0] group_data0,
  input  logic [255:0] group_data1,
  input  logic [9:0]   group_end,
  input  logic         group_done,
  input  logic         group_bad,

  input  logic         rd_valid,
  input  logic [9:0]   rd_line0,
  input  logic         rd_two,
  input  logic [9:0]   rd_line1,
  output logic [255:0] rd_data0,
  output logic [255:0] rd_data1,
  output logic         rd_block,

  output logic         fill_valid,
  output logic [5:0]   fill_slot,
  output logic [9:0]   fill_end,
  output logic         fill_bad,
  output logic         fill_done
);

  // write queue of line groups, banks and words worked out on entry. At the
  // full completion rate an entry is gained only on a bank conflict and given
  // back in the next cycle that brings no group, so a queue deeper than four
  // groups would only postpone rd_block.
  localparam int DEPTH = 4;
  localparam int POINTER = $clog2(DEPTH);

  logic [255:0]       queue_data0 [DEPTH];
  logic [255:0]       queue_data1 [DEPTH];
  logic [3:0]         queue_banks [DEPTH];
  logic [3:0]         queue_upper [DEPTH];
  logic [7:0]         queue_word0 [DEPTH];
  logic [7:0]         queue_word1 [DEPTH];
  logic [5:0]         queue_slot [DEPTH];
  logic [9:0]         queue_end [DEPTH];
  logic               queue_done [DEPTH];
  logic               queue_bad [DEPTH];
  logic [POINTER-1:0] head;
  logic [POINTER-1:0] tail;
  logic [POINTER:0]   count;
  logic [POINTER:0]   count_next;
  logic [3:0]         entry_lower;
  logic [3:0]         entry_upper;
  logic [7:0]         entry_word1;
  logic               pop;

  assign entry_lower = group_write ? 4'b0001 << group_line[1:0] : 4'b0000;
  assign entry_upper = group_write && group_two ? 4'b0001 << 2'(group_line[1:0] + 2'd1) : 4'b0000;
  assign entry_word1 = 8'((group_line + 10'd1) >> 2);

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic         entry_clk;
    logic [255:0] data0;
    logic [255:0] data1;
    logic [3:0]   banks;
    logic [3:0]   upper;
    logic [7:0]   word0;
    logic [7:0]   word1;
    logic [5:0]   slot;
    logic [9:0]   fill;
    logic         done;
    logic         bad;

    rdma_clock_gate u_gate (
      .clk,
      .enable((group_valid && tail == POINTER'(e)) | reset),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data0 <= group_data0;
      data1 <= group_data1;
      banks <= entry_lower | entry_upper;
      upper <= entry_upper;
      word0 <= group_line[9:2];
      word1 <= entry_word1;
      slot <= group_line[9:4];
      fill <= group_end;
      done <= group_done;
      bad <= group_bad;
    end

    assign queue_data0[e] = data0;
    assign queue_data1[e] = data1;
    assign queue_banks[e] = banks;
    assign queue_upper[e] = upper;
    assign queue_word0[e] = word0;
    assign queue_word1[e] = word1;
    assign queue_slot[e] = slot;
    assign queue_end[e] = fill;
    assign queue_done[e] = done;
    assign queue_bad[e] = bad;
  end

  // bank access, a read wins over the head group unless rd_block held it off
  logic [3:0]         read_banks;
  logic [3:0]         write_banks;
  logic [3:0]         bank_ce;
  logic [3:0]         bank_we;
  logic [7:0]         bank_addr [4];
  logic [3:0][255:0]  bank_wdata;
  logic [3:0][255:0]  bank_rdata;
  logic [3:0]         head_banks;
  logic [3:0]         head_upper;

  assign head_banks = count != '0 ? queue_banks[head] : 4'b0000;
  assign head_upper = queue_upper[head];

  always_comb
    for (int k = 0; k < 4; k++)
      read_banks[k] = rd_valid && (rd_line0[1:0] == 2'(k) || (rd_two && rd_line1[1:0] == 2'(k)));

  assign pop = count != '0 && (head_banks & read_banks) == 4'b0000;
  assign write_banks = pop ? head_banks : 4'b0000;

  always_comb
    for (int k = 0; k < 4; k++) begin
      bank_ce[k] = read_banks[k] | write_banks[k];
      bank_we[k] = write_banks[k];
      if (read_banks[k])
        bank_addr[k] = rd_line0[1:0] == 2'(k) ? rd_line0[9:2] : rd_line1[9:2];
      else
        bank_addr[k] = head_upper[k] ? queue_word1[head] : queue_word0[head];
      bank_wdata[k] = head_upper[k] ? queue_data1[head] : queue_data0[head];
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

  // queue pointers; rd_block is raised for the cycles in which the queue is full
  assign count_next = count + (POINTER+1)'(group_valid) - (POINTER+1)'(pop);

  always_ff @(posedge clk)
    if (reset) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      rd_block <= 1'b0;
    end else begin
      head <= head + POINTER'(pop);
      tail <= tail + POINTER'(group_valid);
      count <= count_next;
      rd_block <= count_next == (POINTER+1)'(DEPTH);
    end

  // fill event in the cycle after the write
  always_ff @(posedge clk)
    if (reset)
      fill_valid <= 1'b0;
    else
      fill_valid <= pop;

  always_ff @(posedge clk)
    if (pop) begin
      fill_slot <= queue_slot[head];
      fill_end <= queue_end[head];
      fill_bad <= queue_bad[head];
      fill_done <= queue_done[head];
    end

  // read data, bank select registered with the address
  logic       read0_valid;
  logic       read1_valid;
  logic [1:0] read0_bank;
  logic [1:0] read1_bank;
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
    read0_bank <= rd_line0[1:0];
    read1_bank <= rd_line1[1:0];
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

  always_ff @(posedge data0_clk)
    rd_data0 <= bank_rdata[read0_bank];

  always_ff @(posedge data1_clk)
    rd_data1 <= bank_rdata[read1_bank];

  assert property (@(posedge clk) disable iff (reset)
    rd_block |-> !rd_valid);

  assert property (@(posedge clk) disable iff (reset)
    rd_valid && rd_two |-> rd_line0[1:0] != rd_line1[1:0]);

  assert property (@(posedge clk) disable iff (reset)
    count_next <= (POINTER+1)'(DEPTH));

endmodule
