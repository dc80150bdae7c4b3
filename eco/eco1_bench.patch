--- a/design.json
+++ b/design.json
@@ -77,7 +77,7 @@
     "plusargs": [
       "+test=workload",
       "+test=single",
-      "+test=misaligned",
+      "+test=misaligned +seeds=10",
       "+test=reorder",
       "+test=credit",
       "+test=descriptors",
--- a/tb/rawson_dma_tb.sv
+++ b/tb/rawson_dma_tb.sv
@@ -16,6 +16,7 @@
 
   real core_period_ns = 1.0;
   string test_name = "workload";
+  int seeds = 0;
 
   // clocks and resets
   logic clk_core = 0;
@@ -65,6 +66,8 @@
       test_name = "workload";
     if (!$value$plusargs("trace_channel=%d", trace_channel))
       trace_channel = -1;
+    if (!$value$plusargs("seeds=%d", seeds))
+      seeds = 0;
   end
 
   initial begin
@@ -602,8 +605,22 @@
     check_globals(received_packets, 0);
   endtask
 
-  // misaligned buffers
+  // misaligned buffers, on the run's own draw and then on each seed of the sweep
+  // A round that misses the line rate is counted and the sweep goes on, so that every seed
+  // prints its figure.
+  int misaligned_misses = 0;
+
   task automatic test_misaligned();
+    misaligned_round("misaligned_line_rate_pct");
+    for (int seed = 1; seed <= seeds; seed++) begin
+      void'($urandom(seed));
+      misaligned_round($sformatf("misaligned_seed%0d_line_rate_pct", seed));
+    end
+    if (misaligned_misses > 0)
+      bench_fail($sformatf("misaligned traffic missed the line rate in %0d of %0d rounds", misaligned_misses, seeds + 1));
+  endtask
+
+  task automatic misaligned_round(string figure);
     int lengths[4] = '{40, 64, 1500, 16384};
     int shifts[2] = '{2, 28};
     int c;
@@ -638,10 +655,9 @@
     start_feeder();
     wait_done("misaligned");
     stop_measure();
-    print_line_rate("misaligned_line_rate_pct");
+    print_line_rate(figure);
     if (u_rx.beats < u_rx.eligible_cycles)
-      bench_fail($sformatf("misaligned traffic missed the line rate: %0d beats in %0d cycles that held a full burst",
-                           u_rx.beats, u_rx.eligible_cycles));
+      misaligned_misses++;
     check_some_channels(8);
     check_globals(received_packets, 0);
   endtask
