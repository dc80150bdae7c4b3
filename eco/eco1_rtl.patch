--- a/rtl/rawson_dma.sv
+++ b/rtl/rawson_dma.sv
@@ -185,7 +185,7 @@
   logic [9:0]   rd_line1;
   logic [255:0] rd_data0;
   logic [255:0] rd_data1;
-  logic         rd_block;
+  logic [3:0]   rd_block;
   logic         free_valid;
   logic [5:0]   free_slot;
 
--- a/rtl/rdma_reorder.sv
+++ b/rtl/rdma_reorder.sv
@@ -37,7 +37,7 @@
   input  logic [9:0]   rd_line1,
   output logic [255:0] rd_data0,
   output logic [255:0] rd_data1,
-  output logic         rd_block,
+  output logic [3:0]   rd_block,
 
   input  logic         free_valid,
   input  logic [5:0]   free_slot,
--- a/rtl/rdma_reorder_banks.sv
+++ b/rtl/rdma_reorder_banks.sv
@@ -21,7 +21,7 @@
   input  logic [9:0]   rd_line1,
   output logic [255:0] rd_data0,
   output logic [255:0] rd_data1,
-  output logic         rd_block,
+  output logic [3:0]   rd_block,
 
   output logic         fill_valid,
   output logic [5:0]   fill_slot,
@@ -188,10 +188,16 @@
   rdma_sram_sp #(.WORDS(256), .BITS(64)) u_reorder_s2_b3 (.clk, .ce(bank_ce[3]), .we(bank_we[3]), .addr(bank_addr[3]), .wdata(bank_wdata[3][191:128]), .rdata(bank_rdata[3][191:128]));
   rdma_sram_sp #(.WORDS(256), .BITS(64)) u_reorder_s3_b3 (.clk, .ce(bank_ce[3]), .we(bank_we[3]), .addr(bank_addr[3]), .wdata(bank_wdata[3][255:192]), .rdata(bank_rdata[3][255:192]));
 
-  // ring pointers; rd_block is raised for the cycles in which the ring is
-  // full. The next selection is worked out with and without a write, since
-  // the write is known late in the cycle.
+  // ring pointers; rd_block holds the head group's banks for the cycles in
+  // which the ring is full, so that the group is written whatever the
+  // segmenter reads. The next selection is worked out with and without a
+  // write, since the write is known late in the cycle.
   logic [DEPTH-1:0] ring_fill_next;
+  logic [DEPTH-1:0] select_popped;
+  logic [DEPTH-1:0] select_stay;
+  logic [3:0]       banks_popped;
+  logic [3:0]       banks_stay;
+  logic             full_next;
   logic [DEPTH-1:0] head_popped;
   logic             kept_popped;
   logic             kept_stay;
@@ -206,6 +212,24 @@
   assign kept_stay = (head & ~ring_fill_next) != '0;
   assign count_next = pop ? count_popped : count_stay;
 
+  // The group after this cycle, with and without a pop, from registers
+  // alone, and pop selects between them last, since it comes late. While the
+  // ring will be full neither group is the slot written in this cycle, so
+  // the slots' fill bits and entries as they stand are those of the next
+  // cycle.
+  assign select_popped = (head_popped & ~ring_fill) != '0 ? {head_popped[DEPTH-2:0], head_popped[DEPTH-1]} : head_popped;
+  assign select_stay = (head & ~ring_fill) != '0 ? {head[DEPTH-2:0], head[DEPTH-1]} : head;
+  assign full_next = count_next == 3'(DEPTH - 1);
+
+  always_comb begin
+    banks_popped = 4'b0000;
+    banks_stay = 4'b0000;
+    for (int s = 0; s < DEPTH; s++) begin
+      banks_popped |= select_popped[s] ? ring_entry[s].banks : 4'b0000;
+      banks_stay |= select_stay[s] ? ring_entry[s].banks : 4'b0000;
+    end
+  end
+
   always_ff @(posedge clk)
     if (reset) begin
       head <= DEPTH'(1);
@@ -215,7 +239,7 @@
       write_select <= DEPTH'(1);
       residue_select <= DEPTH'(1) << (DEPTH - 1);
       write_ready <= 1'b0;
-      rd_block <= 1'b0;
+      rd_block <= 4'b0000;
     end else begin
       if (entry_valid)
         tail <= {tail[DEPTH-2:0], tail[DEPTH-1]};
@@ -226,14 +250,13 @@
         write_select <= kept_popped ? {head_popped[DEPTH-2:0], head_popped[DEPTH-1]} : head_popped;
         residue_select <= kept_popped ? head_popped : {head_popped[0], head_popped[DEPTH-1:1]};
         write_ready <= count_popped > 3'd1 || (count_popped == 3'd1 && !kept_popped);
-        rd_block <= count_popped == 3'(DEPTH - 1);
       end else begin
         head_kept <= kept_stay;
         write_select <= kept_stay ? {head[DEPTH-2:0], head[DEPTH-1]} : head;
         residue_select <= kept_stay ? head : {head[0], head[DEPTH-1:1]};
         write_ready <= count_stay > 3'd1 || (count_stay == 3'd1 && !kept_stay);
-        rd_block <= count_stay == 3'(DEPTH - 1);
       end
+      rd_block <= full_next ? (pop ? banks_popped : banks_stay) : 4'b0000;
     end
 
   // fill event in the cycle after the write
@@ -306,7 +329,16 @@
     rd_data1 <= read1_data;
 
   assert property (@(posedge clk) disable iff (reset)
-    rd_block |-> !rd_valid);
+    (rd_block & read_banks) == 4'b0000);
+
+  assert property (@(posedge clk) disable iff (reset)
+    count == 3'(DEPTH - 1) |-> rd_block == write_entry.banks && write_ready);
+
+  assert property (@(posedge clk) disable iff (reset)
+    count != 3'(DEPTH - 1) |-> rd_block == 4'b0000);
+
+  assert property (@(posedge clk) disable iff (reset)
+    count == 3'(DEPTH - 1) && write_ready |-> pop);
 
   assert property (@(posedge clk) disable iff (reset)
     rd_valid && rd_two |-> rd_line0[1:0] != rd_line1[1:0]);
--- a/rtl/rdma_segmenter.sv
+++ b/rtl/rdma_segmenter.sv
@@ -25,7 +25,7 @@
   output logic [9:0]   rd_line1,
   input  logic [255:0] rd_data0,
   input  logic [255:0] rd_data1,
-  input  logic         rd_block,
+  input  logic [3:0]   rd_block,
 
   output logic         ofifo_valid,
   output logic [255:0] ofifo_data,
@@ -113,10 +113,19 @@
   logic head_fits;
   logic load;
 
+  // A read waits only while it uses a bank that rd_block holds for the head
+  // write group. Both come from registers, so the test adds no path from the
+  // next read address back into rd_block.
+  logic [3:0] read_banks;
+  logic       read_blocked;
+
+  assign read_banks = (4'b0001 << read_line0[1:0]) | (read_two ? 4'b0001 << read_line1[1:0] : 4'b0000);
+  assign read_blocked = (read_banks & rd_block) != 4'b0000;
+
   assign last_beat = beat == active_last_beat;
   assign frees_any = active_free_a || active_free_b;
   assign free_room = free_count <= 3'd2;
-  assign advance = burst_active && (!read_need || !rd_block) && (!last_beat || !frees_any || free_room);
+  assign advance = burst_active && (!read_need || !read_blocked) && (!last_beat || !frees_any || free_room);
   assign slot_open = !burst_active || (advance && last_beat);
 
   // A burst starts only when the FIFO has room for all its beats. Bursts of a
@@ -150,7 +159,7 @@
     head_drop_ahead <= dropping[burst_channel];
   end
 
-  assign rd_valid = burst_active && read_need && !rd_block && (!last_beat || !frees_any || free_room);
+  assign rd_valid = burst_active && read_need && !read_blocked && (!last_beat || !frees_any || free_room);
   assign rd_line0 = read_line0;
   assign rd_line1 = read_line1;
   assign rd_two = read_two;
