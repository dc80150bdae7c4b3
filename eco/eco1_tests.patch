--- a/model/pipeline.m
+++ b/model/pipeline.m
@@ -12,7 +12,7 @@
   QUEUE : 4;
   FREES : 4;
   SHAPES : 3;
-  CONFIGS : 6;
+  CONFIGS : 7;
   MUTANT : 0;
 
 type
@@ -194,6 +194,7 @@
     case 0: return 1;
     case 3: return 1;
     case 5: if c = 0 then return 3; else return 0; endif;
+    case 6: return 1;
     else if c = 0 then return 1; else return 0; endif;
   endswitch;
 end;
@@ -206,33 +207,34 @@
     case 2: if c = 0 then return 3; else return 0; endif;
     case 3: return 1;
     case 4: if c = 0 then return 2; else return 0; endif;
+    case 6: if c = 0 then return 2; else return 1; endif;
     else if c = 0 then return 4; else return 0; endif;
   endswitch;
 end;
 
--- failed and split completions are left out of the largest configuration
+-- failed and split completions are left out of configurations 5 and 6
 function may_fail() : boolean;
 begin
-  return config != 5;
+  return config != 5 & config != 6;
 end;
 
 function may_split() : boolean;
 begin
-  return config != 5;
+  return config != 5 & config != 6;
 end;
 
 -- the write ring holds five beats, which never fill at this size, so
--- configuration 0 runs it with two
+-- configurations 0 and 6 run it with two
 function ring_depth() : 3..RING;
 begin
-  if config = 0 then return 3; endif;
+  if config = 0 | config = 6 then return 3; endif;
   return RING;
 end;
 
 -- the issuer takes a free slot at once where link timing is not exercised
 function eager() : boolean;
 begin
-  return config = 0 | config = 3;
+  return config = 0 | config = 3 | config = 6;
 end;
 
 -- the completer answers reads in issue order where their order is not exercised
@@ -255,6 +257,7 @@
     case 2: if c = 0 then return 6; else return 0; endif;
     case 3: if c = 0 then return 2; else return 5; endif;
     case 4: return 4;
+    case 6: if c = 0 then return 0; else return 6; endif;
     else
       switch p
         case 0: return 56;
@@ -272,6 +275,7 @@
     case 2: if c = 0 then return 4; else return 12; endif;
     case 3: if c = 0 then return 34; else return 35; endif;
     case 4: return 88;
+    case 6: return 12;
     else if p = 0 then return 12; else return 4; endif;
   endswitch;
 end;
@@ -550,7 +554,9 @@
   ==>
   var
     -- segmenter
-    rd_block : boolean;
+    rd_block : array[0..3] of boolean;
+    group : entry_r;
+    read_blocked : boolean;
     last_beat : boolean;
     frees_any : boolean;
     free_room : boolean;
@@ -684,19 +690,39 @@
     expect_dwords : 0..2*SLOT;
     expect_spans : boolean;
   begin
-    -- segmenter read, held while the write ring is full
-    rd_block := count = ring_depth() - 1 & MUTANT != 6;
+    -- Banks of the head group in a cycle that starts with a full ring. The RTL
+    -- registers them a cycle early from the slots as they stand, which is the
+    -- same at its depth, since the group of a full ring of six is never the
+    -- slot written in that cycle. The ring of three can select that slot, so
+    -- the model takes the banks from the ring as it stands now.
+    for k : 0..3 do rd_block[k] := false; endfor;
+    if count = ring_depth() - 1 & MUTANT != 6 then
+      if ring[0].fill then group := ring[0]; else group := ring[1]; endif;
+      if group.write then
+        rd_block[group.line % 4] := true;
+        if group.two then rd_block[(group.line + 1) % 4] := true; endif;
+      endif;
+    endif;
+
+    -- segmenter read, held only on a bank in rd_block
     rd_valid := false;
     advance := false;
     last_beat := false;
+    read_blocked := false;
     for k : 0..3 do read_banks[k] := false; endfor;
     if burst_active then
       last_beat := beat = active.beats - 1;
       frees_any := active.free_a | active.free_b;
       free_room := free_count <= 2;
-      advance := (!read_need | !rd_block) & (!last_beat | !frees_any | free_room);
-      rd_valid := read_need & !rd_block & (!last_beat | !frees_any | free_room);
-      cover "read held by a full write ring" read_need & rd_block;
+      if read_need then
+        read_blocked := rd_block[read_line0 % LINES % 4];
+        if read_two then read_blocked := read_blocked | rd_block[read_line1 % LINES % 4]; endif;
+      endif;
+      advance := (!read_need | !read_blocked) & (!last_beat | !frees_any | free_room);
+      rd_valid := read_need & !read_blocked & (!last_beat | !frees_any | free_room);
+      cover "read held by a full write ring" read_need & read_blocked;
+      cover "read beside the head group of a full write ring"
+        rd_valid & exists k : 0..3 do rd_block[k] endexists;
     endif;
     if rd_valid then
       for i := 0 to 1 do
--- a/tests/unit/reorder/tb_reorder.sv
+++ b/tests/unit/reorder/tb_reorder.sv
@@ -32,7 +32,7 @@
   logic [9:0]   rd_line1 = '0;
   logic [255:0] rd_data0;
   logic [255:0] rd_data1;
-  logic         rd_block;
+  logic [3:0]   rd_block;
   logic         free_valid = 1'b0;
   logic [5:0]   free_slot = '0;
   logic         evt_cpl_status;
@@ -118,6 +118,8 @@
   int          noise_percent;
   int          gap_percent;
   int          rd_block_cycles;
+  int          full_cycles;
+  int          reads_beside_block;
   int          lines_checked;
   int          bytes_checked;
   int          fills_seen;
@@ -464,31 +466,39 @@
     end
   end
 
-  // segmenter stand-in: checking reads first, then random reads for bank conflicts
+  // segmenter stand-in: checking reads first, then random reads for bank
+  // conflicts, none of them on a bank that rd_block holds
   initial forever begin
     @(negedge clk);
     rd_valid = 1'b0;
     rd_two = 1'b0;
-    if (!reset && !rd_block) begin
+    if (!reset) begin
       if (checks.size() != 0) begin
-        automatic check_c first = checks.pop_front();
-        rd_valid = 1'b1;
-        rd_line0 = 10'(first.slot * 16 + first.line);
-        read_pipe0.push_back(first);
-        if (checks.size() != 0 && checks[0].line % 4 != first.line % 4) begin
-          automatic check_c second = checks.pop_front();
-          rd_two = 1'b1;
-          rd_line1 = 10'(second.slot * 16 + second.line);
-          read_pipe1.push_back(second);
-        end else
-          read_pipe1.push_back(null);
+        if (!rd_block[checks[0].line % 4]) begin
+          automatic check_c first = checks.pop_front();
+          rd_valid = 1'b1;
+          rd_line0 = 10'(first.slot * 16 + first.line);
+          read_pipe0.push_back(first);
+          if (checks.size() != 0 && checks[0].line % 4 != first.line % 4 && !rd_block[checks[0].line % 4]) begin
+            automatic check_c second = checks.pop_front();
+            rd_two = 1'b1;
+            rd_line1 = 10'(second.slot * 16 + second.line);
+            read_pipe1.push_back(second);
+          end else
+            read_pipe1.push_back(null);
+        end
       end else if ($urandom % 100 < noise_percent) begin
-        rd_valid = 1'b1;
-        rd_line0 = 10'($urandom);
-        rd_two = 1'($urandom);
-        rd_line1 = {rd_line0[9:2] + 8'($urandom), rd_line0[1:0] + 2'd1 + 2'($urandom % 3)};
-        read_pipe0.push_back(null);
-        read_pipe1.push_back(null);
+        automatic logic [9:0] line0 = 10'($urandom);
+        automatic logic       two = 1'($urandom);
+        automatic logic [9:0] line1 = {line0[9:2] + 8'($urandom), line0[1:0] + 2'd1 + 2'($urandom % 3)};
+        if ((banks_of(1'b1, line0, two, line1) & rd_block) == 4'b0000) begin
+          rd_valid = 1'b1;
+          rd_line0 = line0;
+          rd_two = two;
+          rd_line1 = line1;
+          read_pipe0.push_back(null);
+          read_pipe1.push_back(null);
+        end
       end
     end
   end
@@ -522,6 +532,11 @@
   // monitors
   int unsigned reset_end;
   bit          reset_seen;
+  bit          ring_was_full;
+
+  function automatic logic [3:0] banks_of(logic valid, logic [9:0] line0, logic two, logic [9:0] line1);
+    return valid ? (4'b0001 << line0[1:0]) | (two ? 4'b0001 << line1[1:0] : 4'b0000) : 4'b0000;
+  endfunction
 
   // the outputs are registers with a synchronous reset, so they are checked
   // from the second edge of a reset on
@@ -531,14 +546,34 @@
           evt_malformed || evt_poisoned))
         fail("output active in reset");
       reset_seen = 1;
+      ring_was_full = 0;
       read_due.delete();
       read_pipe0.delete();
       read_pipe1.delete();
       reset_end = cycle + 1;
     end else begin
       reset_seen = 0;
-      if (rd_block)
+
+      // held banks
+      if (rd_block != 4'b0000) begin
         rd_block_cycles++;
+        if (rd_valid)
+          reads_beside_block++;
+      end
+      if ((banks_of(rd_valid, rd_line0, rd_two, rd_line1) & rd_block) != 4'b0000)
+        fail($sformatf("read of banks %b presented while rd_block holds %b",
+                       banks_of(rd_valid, rd_line0, rd_two, rd_line1), rd_block));
+
+      // The ring count is taken from inside the DUT, since no port shows it. A
+      // cycle that starts with a full ring must write the head group, and only
+      // such a cycle may hold a bank.
+      if (rd_block != 4'b0000 && dut.u_banks.count != 3'd5)
+        fail($sformatf("rd_block %b with %0d beats in the ring", rd_block, dut.u_banks.count));
+      if (ring_was_full && !fill_valid)
+        fail("full ring left its head group unwritten");
+      ring_was_full = dut.u_banks.count == 3'd5;
+      if (ring_was_full)
+        full_cycles++;
 
       // rc_ready rises in the first cycle after reset and stays high
       if (rc_valid) begin
@@ -761,7 +796,8 @@
         inflight.push_back(data_request(slots[i], 24, 40, 64, GOOD, -1, 0));
       wait_idle();
     end
-    $display("small completions done at cycle %0d, rd_block high %0d cycles", cycle, rd_block_cycles);
+    $display("small completions done at cycle %0d, ring full %0d cycles, rd_block set %0d cycles, %0d reads beside it",
+             cycle, full_cycles, rd_block_cycles, reads_beside_block);
 
     // mixed traffic with errors and descriptors
     noise_percent = 50;
@@ -817,10 +853,14 @@
                      seen_malformed, expect_malformed, seen_poisoned, expect_poisoned));
 
     $display("FIGURE cpl_to_readable_cycles %0d", latency_worst);
-    $display("%0d cycles, %0d fill events, %0d lines and %0d bytes checked, %0d descriptors, rd_block high %0d cycles",
-             cycle, fills_seen, lines_checked, bytes_checked, descriptors_seen, rd_block_cycles);
+    $display("%0d cycles, %0d fill events, %0d lines and %0d bytes checked, %0d descriptors",
+             cycle, fills_seen, lines_checked, bytes_checked, descriptors_seen);
+    $display("ring full %0d cycles, rd_block set %0d cycles, %0d reads beside it",
+             full_cycles, rd_block_cycles, reads_beside_block);
     $display("events: %0d unexpected, %0d status, %0d malformed, %0d poisoned",
              seen_unexpected, seen_status, seen_malformed, seen_poisoned);
+    if (reads_beside_block == 0)
+      fail("no read presented beside a held bank");
     if (latency_worst > latency_limit)
       fail($sformatf("completion to readable %0d cycles, limit %0d", latency_worst, latency_limit));
     if (errors != 0)
--- a/tests/unit/segment/tb_segment.sv
+++ b/tests/unit/segment/tb_segment.sv
@@ -14,7 +14,6 @@
 
   // issuer ports
   logic [255:0]          rq_data;
-  logic                  rq_last;
   logic                  rq_valid;
   logic                  rq_ready = 1'b1;
   logic [CHANNELS-1:0]   desc_avail = '0;
@@ -77,7 +76,7 @@
   logic [9:0]            rd_line1;
   logic [255:0]          rd_data0 = '0;
   logic [255:0]          rd_data1 = '0;
-  logic                  rd_block = 1'b0;
+  logic [3:0]            rd_block = 4'b0000;
 
   // output FIFO side
   logic                  ofifo_valid;
@@ -114,7 +113,7 @@
 
   rdma_issuer #(.CHANNELS(CHANNELS)) u_issuer (
     .clk, .reset, .scan_en(1'b0),
-    .rq_data, .rq_last, .rq_valid, .rq_ready,
+    .rq_data, .rq_valid, .rq_ready,
     .desc_avail, .desc_read_valid, .desc_read_channel, .desc_read_ready,
     .desc_data_valid, .desc_data_channel, .desc_addr, .desc_length, .desc_pop_valid, .desc_pop_channel,
     .dreq_valid, .dreq_channel, .dreq_addr, .dreq_count, .dreq_ready,
@@ -366,7 +365,6 @@
   logic [255:0] pending_data;
 
   always @(posedge clk) begin
-    if (!reset && rq_valid && !rq_last) fail("rq_last low");
     if (!reset && pending_valid) begin
       logic [31:0] dw0, dw1, dw2, dw3, dw4;
       logic [63:0] address;
@@ -480,10 +478,28 @@
     end
   endtask
 
+  // A random set of banks is held in some cycles. The segmenter's own read
+  // state is looked at to tell a read that waits on a free bank from one that
+  // waits for room in the release queue.
+  int          held_cycles = 0;
+  int          reads_beside_block = 0;
+  logic [3:0]  read_banks;
+
+  assign read_banks = (4'b0001 << rd_line0[1:0]) | (rd_two ? 4'b0001 << rd_line1[1:0] : 4'b0000);
+
   always @(posedge clk) begin
-    rd_block <= block_permille != 0 && int'($urandom % 1000) < block_permille;
+    rd_block <= block_permille != 0 && int'($urandom % 1000) < block_permille ? 4'(1 + $urandom % 15) : 4'b0000;
+    if (!reset && u_segmenter.burst_active && u_segmenter.read_need &&
+        !(u_segmenter.last_beat && u_segmenter.frees_any && !u_segmenter.free_room)) begin
+      if ((read_banks & rd_block) != 4'b0000) begin
+        held_cycles++;
+      end else begin
+        if (rd_block != 4'b0000) reads_beside_block++;
+        if (!rd_valid) fail($sformatf("read of banks %b held while rd_block holds %b", read_banks, rd_block));
+      end
+    end
     if (!reset && rd_valid) begin
-      if (rd_block) fail("read presented while rd_block is high");
+      if ((read_banks & rd_block) != 4'b0000) fail($sformatf("read of banks %b presented while rd_block holds %b", read_banks, rd_block));
       check_read(rd_line0);
       if (rd_two) begin
         check_read(rd_line1);
@@ -918,8 +934,11 @@
       if (rate < 0.806) fail($sformatf("beat rate %0.3f below 0.806 a cycle", rate));
     end
 
-    $display("%s: %0d packets, %0d dropped, %0d with err, %0d beats, %0d reserve drops, %0d cycles, most slots held %0d",
-             test_name, done_packets, dropped_packets, error_packets, beats_written, reserve_drops, cycle, max_held);
+    $display("%s: %0d packets, %0d dropped, %0d with err, %0d beats, %0d reserve drops, %0d cycles, most slots held %0d, read held by rd_block %0d cycles, %0d reads beside it",
+             test_name, done_packets, dropped_packets, error_packets, beats_written, reserve_drops, cycle, max_held,
+             held_cycles, reads_beside_block);
+    if (block_permille != 0 && (held_cycles == 0 || reads_beside_block == 0))
+      fail("rd_block never held a read or never let one pass");
     if (test_name == "bytes" && error_packets == 0) fail("no packet ended with err");
     if (errors == 0) begin
       $display("PASS %s", test_name);
