--- a/design.json
+++ b/design.json
@@ -78,6 +78,16 @@
       "+test=workload",
       "+test=single",
       "+test=misaligned",
+      "+test=misaligned +seed=1",
+      "+test=misaligned +seed=2",
+      "+test=misaligned +seed=3",
+      "+test=misaligned +seed=4",
+      "+test=misaligned +seed=5",
+      "+test=misaligned +seed=6",
+      "+test=misaligned +seed=7",
+      "+test=misaligned +seed=8",
+      "+test=misaligned +seed=9",
+      "+test=misaligned +seed=10",
       "+test=reorder",
       "+test=credit",
       "+test=descriptors",
--- a/tb/rawson_dma_tb.sv
+++ b/tb/rawson_dma_tb.sv
@@ -16,6 +16,7 @@
 
   real core_period_ns = 1.0;
   string test_name = "workload";
+  int seed = 0;
 
   // clocks and resets
   logic clk_core = 0;
@@ -65,6 +66,10 @@
       test_name = "workload";
     if (!$value$plusargs("trace_channel=%d", trace_channel))
       trace_channel = -1;
+
+    // another draw of the same run, named in its figures
+    if ($value$plusargs("seed=%d", seed))
+      void'($urandom(seed));
   end
 
   initial begin
@@ -638,7 +643,7 @@
     start_feeder();
     wait_done("misaligned");
     stop_measure();
-    print_line_rate("misaligned_line_rate_pct");
+    print_line_rate(seed == 0 ? "misaligned_line_rate_pct" : $sformatf("misaligned_seed%0d_line_rate_pct", seed));
     if (u_rx.beats < u_rx.eligible_cycles)
       bench_fail($sformatf("misaligned traffic missed the line rate: %0d beats in %0d cycles that held a full burst",
                            u_rx.beats, u_rx.eligible_cycles));
