--- a/rtl/engine/context_store.sv
+++ b/rtl/engine/context_store.sv
@@ -24,6 +24,8 @@
   input  logic [TRACKERS-1:0][TRACKER_BITS-1:0] tracker_state,
   output logic              restore_select,
   output logic [TRACKERS-1:0][TRACKER_BITS-1:0] restore_state,
+  input  logic [TRACKERS-1:0]                   tracker_fired,
+  output logic [TRACKERS-1:0]                   restore_fired,
 
   input  logic              swap_request,
   input  logic [5:0]        swap_slot,
@@ -236,26 +238,16 @@
     end
   end
 
-  // The spare bits follow the trackers: restored into staging at E2, held for the flow in
-  // active_spare from E3 while it runs, and staged again with its trackers when it is saved, so
-  // that each slot keeps its own spare bits (Interface, context format).
-  logic [15:0] active_spare;
-
+  // the spare bits carry each rule's fired bit, staged with its tracker
   always_ff @(posedge staging_clock) begin
     if (e3_save) begin
-      staging_spare <= active_spare;
+      staging_spare <= tracker_fired;
     end else begin
       staging_spare <= e2_empty ? EMPTY_HALF1[255:240] : half1_read_data[255:240];
     end
   end
 
   always_ff @(posedge clk) begin
-    if (e3_change) begin
-      active_spare <= staging_spare;
-    end
-  end
-
-  always_ff @(posedge clk) begin
     if (!rst_n) begin
       pending <= 1'b0;
     end else if (e3_save) begin
@@ -273,6 +265,7 @@
 
   assign restore_select = e3_change;
   assign restore_state  = staging;
+  assign restore_fired  = staging_spare;
 
   // evicted context, half 0 then half 1
   logic send_clock;
--- a/rtl/engine/dpi_engine.sv
+++ b/rtl/engine/dpi_engine.sv
@@ -266,6 +266,8 @@
   logic [TRACKERS-1:0][TRACKER_BITS-1:0] tracker_state;
   logic              restore_select;
   logic [TRACKERS-1:0][TRACKER_BITS-1:0] restore_state;
+  logic [TRACKERS-1:0] tracker_fired;
+  logic [TRACKERS-1:0] restore_fired;
   logic              swap_request;
   logic [5:0]        swap_slot;
   logic [4:0]        save_held;
@@ -291,6 +293,8 @@
     .tracker_state    (tracker_state),
     .restore_select   (restore_select),
     .restore_state    (restore_state),
+    .tracker_fired    (tracker_fired),
+    .restore_fired    (restore_fired),
     .swap_request     (swap_request),
     .swap_slot        (swap_slot),
     .change_block     (change_block),
@@ -358,8 +362,10 @@
     .e3_match_b     (e3_match_b),
     .restore_select (restore_select),
     .restore_state  (restore_state),
+    .restore_fired  (restore_fired),
     .limits         (limits),
     .state          (tracker_state),
+    .flow_fired     (tracker_fired),
     .e4_valid       (e4_valid),
     .e4_fire        (e4_fire),
     .e4_flow        (e4_flow),
--- a/rtl/engine/rule_tracker.sv
+++ b/rtl/engine/rule_tracker.sv
@@ -15,9 +15,11 @@
 
   input  logic              restore_select,
   input  logic [TRACKERS-1:0][TRACKER_BITS-1:0] restore_state,
+  input  logic [TRACKERS-1:0]                   restore_fired,
   input  logic [TRACKERS-1:0][TRACKER_BITS-1:0] limits,
 
   output logic [TRACKERS-1:0][TRACKER_BITS-1:0] state,
+  output logic [TRACKERS-1:0]                   flow_fired,
   output logic              e4_valid,
   output logic [63:0]       e4_fire,
   output logic [8:0]        e4_flow,
@@ -28,7 +30,10 @@
   logic [1:0]        last_lane;
   logic [2:0]        lane_count;
   logic [3:0][15:0]  fire;
+  logic [3:0][15:0]  report;
   logic [TRACKERS-1:0][TRACKER_BITS-1:0] next_state;
+  logic [TRACKERS-1:0] fired;
+  logic [TRACKERS-1:0] fired_start;
 
   always_comb begin
     case (e3_lanes)
@@ -113,6 +118,22 @@
     for (genvar lane = 0; lane < 4; lane++) begin : g_lane
       assign fire[lane][tracker] = lane_fire[lane];
     end
+
+    // report once per flow: a rule that has fired holds back every later firing of its flow
+    logic [3:0] earlier;
+
+    assign flow_fired[tracker] = fired[tracker] || e4_fire[tracker] || e4_fire[16 + tracker] || e4_fire[32 + tracker]
+                                 || e4_fire[48 + tracker];
+    assign fired_start[tracker] = restore_select ? restore_fired[tracker] : flow_fired[tracker];
+
+    assign earlier[0] = fired_start[tracker];
+    for (genvar lane = 1; lane < 4; lane++) begin : g_earlier
+      assign earlier[lane] = earlier[lane - 1] || lane_fire[lane - 1];
+    end
+
+    for (genvar lane = 0; lane < 4; lane++) begin : g_report
+      assign report[lane][tracker] = lane_fire[lane] && !earlier[lane];
+    end
   end
 
   // state is clock gated, so the loop has no hold mux
@@ -129,8 +150,14 @@
     state <= next_state;
   end
 
+  // The fired bits of a lane group are taken from its registered reports a cycle later, which keeps
+  // them out of the tracker loop. flow_fired is the running flow's whole set, and is saved with it.
+  always_ff @(posedge clk) begin
+    fired <= e3_valid ? fired_start : flow_fired;
+  end
+
   always_ff @(posedge clk) begin
-    e4_fire <= e3_valid ? fire : 64'd0;
+    e4_fire <= e3_valid ? report : 64'd0;
     e4_flow <= e3_flow;
     e4_base <= e3_base;
     e4_slot <= e3_slot;
