--- a/rtl/fcg_crossbar.sv
+++ b/rtl/fcg_crossbar.sv
@@ -48,12 +48,12 @@
     end
   end
 
-  // Loaded only with out_valid, so the data holds while the engine is idle.
-  // Every reader qualifies it by band_valid, which follows a cycle with
-  // out_valid high.
+  // Loaded only on an accepted transfer, so the data holds while the engine
+  // is idle or stalled. Every reader qualifies it by band_valid, which
+  // follows a cycle with take high.
   always_ff @(posedge clk) begin
     for (int e = 0; e < ENGINES; e++) begin
-      if (out_valid[e]) begin
+      if (take[e]) begin
         band_gain[e] <= out_gain[e];
         band_proc[e] <= out_proc[e];
       end
--- a/rtl/fcg_engine.sv
+++ b/rtl/fcg_engine.sv
@@ -85,6 +85,10 @@
   end
 
   // ROOT CLOCK GATE
+  // The update stages and the output register load only while ready_flag is
+  // high, so their valid flags open the gate only then: a frozen engine whose
+  // output is stalled idles with its gate shut, and the gate opens in the
+  // cycle in which ready_flag returns, the first in which they can move.
   logic clk;
   logic gate_enable;
   logic priming;
@@ -104,7 +108,7 @@
                      | pipeline_busy
                      | config_busy
                      | ctl_issue
-                     | out_valid;
+                     | (out_valid & ready_flag);
 
   fcg_clock_gate u_clock_gate (
     .CLK  (core_clk),
--- a/rtl/fcg_update.sv
+++ b/rtl/fcg_update.sv
@@ -728,7 +728,14 @@
     end
   end
 
-  assign pipeline_busy = stage1_valid || stage1_refresh || stage2_valid || stage3_valid || stage4_valid || out_valid
+  // The stages from U to the output register load only with ready, so while
+  // ready is low they keep the gate open only through their valid flags,
+  // which cannot change then: their term waits for ready. The read side, the
+  // fills and the requests move without ready and keep their own terms.
+  logic stages_busy;
+
+  assign stages_busy = stage1_valid || stage1_refresh || stage2_valid || stage3_valid || stage4_valid || out_valid;
+  assign pipeline_busy = (ready && stages_busy)
                          || read_valid || macro_valid || return_valid || fill_valid || store_valid
                          || fetching || priming || |request;
 
