--- a/tb/dpi_cluster_tb.sv
+++ b/tb/dpi_cluster_tb.sv
@@ -117,6 +117,8 @@
   logic [127:0] expected [HIT_DEPTH];
   string test_name;
   string case_base;
+  string eco_base;
+  string stim_base;
   int seed;
   longint watchdog;
 
@@ -131,6 +133,10 @@
   longint max_latency;
   bit latency_seen;
 
+  // expected hits of the beats before each beat, and the first beat of the epoch
+  int hits_before [BEAT_DEPTH+1];
+  int epoch_first_beat;
+
   // beats
   longint accept_cycle [BEAT_DEPTH];
   logic [3:0] beat_set [BEAT_DEPTH];
@@ -250,16 +256,31 @@
 
   task automatic load_case();
     int last_flow;
+    int file;
     for (int i = 0; i < STIM_DEPTH; i++) begin
       stim[i] = '0;
     end
     for (int i = 0; i < HIT_DEPTH; i++) begin
       expected[i] = '0;
     end
-    $readmemh({case_base, ".stim.hex"}, stim);
-    $readmemh({case_base, ".hits.hex"}, expected);
+
+    // the ECO revision's own stimulus where a run has one, else the base one
+    stim_base = case_base;
+    file = $fopen({eco_base, ".stim.hex"}, "r");
+    if (file != 0) begin
+      $fclose(file);
+      stim_base = eco_base;
+    end
+    file = $fopen({eco_base, ".hits.hex"}, "r");
+    if (file == 0) begin
+      fail({"no expected hits in ", eco_base, ".hits.hex"});
+      finish_run();
+    end
+    $fclose(file);
+    $readmemh({stim_base, ".stim.hex"}, stim);
+    $readmemh({eco_base, ".hits.hex"}, expected);
     if (stim[0][255:248] != OP_HEADER) begin
-      fail({"no stimulus in ", case_base, ".stim.hex"});
+      fail({"no stimulus in ", stim_base, ".stim.hex"});
       finish_run();
     end
     watchdog = longint'(stim[0][31:0]);
@@ -280,6 +301,19 @@
       end
       flow_end[flow] = i + 1;
     end
+
+    // count the expected hits of each beat, because a drain's count in the stimulus is the base
+    // revision's
+    for (int b = 0; b <= BEAT_DEPTH; b++) begin
+      hits_before[b] = 0;
+    end
+    for (int i = 0; i < HIT_DEPTH && expected[i][127]; i++) begin
+      hits_before[int'(expected[i][95:80]) + 1]++;
+    end
+    for (int b = 1; b <= BEAT_DEPTH; b++) begin
+      hits_before[b] += hits_before[b - 1];
+    end
+    epoch_first_beat = 0;
   endtask
 
   task automatic skip_epoch();
@@ -842,6 +876,7 @@
     drive_idle();
     repeat (RESET_OPEN_EDGES - 1) @(posedge clk);
     epoch++;
+    epoch_first_beat = beats_sent;
     skip_epoch();
     @(negedge clk);
   endtask
@@ -849,6 +884,7 @@
   initial begin : sequencer
     logic [255:0] op;
     int index;
+    int count;
     errors = 0;
     edge_faults = 0;
     finished = 1'b0;
@@ -881,13 +917,15 @@
     end
     if ($value$plusargs("seed=%d", seed)) begin
       case_base = $sformatf("tests/cases/%s_s%0d", test_name, seed);
+      eco_base = $sformatf("tests/cases/eco/%s_s%0d", test_name, seed);
     end else begin
       seed = 1;
       case_base = $sformatf("tests/cases/%s", test_name);
+      eco_base = $sformatf("tests/cases/eco/%s", test_name);
     end
     lfsr = 32'h2545_f491 ^ seed;
     load_case();
-    $display("run %s from %s", test_name, case_base);
+    $display("run %s from %s, hits from %s", test_name, stim_base, eco_base);
 
     // power-up reset of both domains
     repeat (8) @(negedge clk);
@@ -913,7 +951,12 @@
           wait_until_ring_idle();
         end
         OP_DRAIN: begin
-          drain(int'(op[31:0]), longint'(op[63:32]));
+          count = hits_before[beats_sent] - hits_before[epoch_first_beat];
+          if (count > int'(op[31:0])) begin
+            fail($sformatf("%0d hits expected by beat %0d, more than the base revision's %0d", count,
+                           beats_sent, op[31:0]));
+          end
+          drain(count, longint'(op[63:32]));
         end
         OP_HIT_READY: begin
           ready_mode = op[1:0];
--- a/tb/dpi_engine_tb.sv
+++ b/tb/dpi_engine_tb.sv
@@ -289,7 +289,10 @@
         state++;
       end
       if (match_b && state >= 1 && state <= tracker_limit[t] && state != DISARMED) begin
-        expected_hits.push_back({flow, 4'(t), slot_count[slot]});
+        if (!slot_spare[slot][t]) begin
+          expected_hits.push_back({flow, 4'(t), slot_count[slot]});
+        end
+        slot_spare[slot][t] = 1'b1;
         state = DISARMED;
       end
       if (match_a) begin
@@ -928,16 +931,24 @@
     drain();
   endtask
 
-  // the hit of `slot` waits in the engine while the hit credits are withheld
+  // The hit of `slot` waits in the engine while the hit credits are withheld. A rule reports
+  // once per connection, so each of the four hits ahead comes from a packet that closes, and a
+  // slot whose rule has fired already is closed first.
   task automatic pin_by_hit(input int slot, input int other, input int lane_group, input int groups_before);
     logic [127:0] data;
     int runner_up;
+    if (slot_spare[slot][0]) begin
+      send_beat(slot, fill_bytes(8'h00), 16, 1'b0, 1'b1, 1'b1);
+    end
+    if (slot_spare[other][0]) begin
+      send_beat(other, fill_bytes(8'h00), 16, 1'b0, 1'b1, 1'b1);
+    end
     hold_hits = 1'b1;
-    data = fill_bytes(8'h00);
     for (int g = 0; g < 4; g++) begin
+      data = fill_bytes(8'h00);
       data[8 * (4 * g + 1) +: 8] = 8'h80;
+      send_beat(other, data, 16, 1'b0, 1'b1, 1'b1);
     end
-    send_beat(other, data, 16, 1'b0, 1'b0, 1'b0);
     for (int b = 0; b < groups_before; b++) begin
       send_beat(other, fill_bytes(8'h00), 16, 1'b0, 1'b0, 1'b0);
     end
@@ -1180,23 +1191,29 @@
 
   // pattern runs
 
-  // every byte value in every lane, so that each class table copy is read at every address
-  task automatic class_scan(input int slot, input int first_matcher, input int always_matcher);
+  // Every byte value in every lane, so that each class table copy is read at every address. A
+  // rule reports once per connection, so each value goes in a packet of its own that closes,
+  // behind pad bytes outside class 7 and one marker byte in it, which alone arms the trackers.
+  task automatic class_scan(input int slot, input int first_matcher, input int marker_matcher);
     logic [7:0] bytes [$];
     for (int m = 0; m < matchers; m++) begin
       set_single(m, 5'(m % 32));
     end
-    set_single(always_matcher, 5'd31);
+    set_single(marker_matcher, 5'd7);
     for (int t = 0; t < tracker_total; t++) begin
-      set_tracker(t, 1, always_matcher, first_matcher + t);
+      set_tracker(t, 1, marker_matcher, first_matcher + t);
     end
-    bytes.delete();
     for (int round = 0; round < 4; round++) begin
       for (int i = 0; i < byte_values; i++) begin
+        bytes.delete();
+        repeat ((i + 3) % 4) begin
+          bytes.push_back(byte_in_class(5'd7, 1'b0));
+        end
+        bytes.push_back(byte_in_class(5'd7, 1'b1));
         bytes.push_back(8'(i + round));
+        send_stream(slot, bytes, 1'b1);
       end
     end
-    send_stream(slot, bytes, 1'b0);
     drain();
   endtask
 
@@ -1212,7 +1229,7 @@
   endfunction
 
   // a pattern for every matcher, then every matcher's pattern in each lane position, whole and
-  // with each position broken in turn
+  // with each position broken in turn, each in a packet of its own that closes
   task automatic pattern_scan(input int slot, input int first_matcher, input int always_matcher,
                               input bit full_length, input bit rewrite_low);
     logic [7:0] bytes [$];
@@ -1232,7 +1249,6 @@
     for (int t = 0; t < tracker_total; t++) begin
       set_tracker(t, 1, always_matcher, first_matcher + t);
     end
-    bytes.delete();
     for (int t = 0; t < tracker_total; t++) begin
       int m;
       m = first_matcher + t;
@@ -1240,18 +1256,19 @@
         length = pattern_length[m];
         for (int broken = -1; broken < length; broken++) begin
           for (int align = 0; align < 4; align++) begin
-            while (bytes.size() % 4 != align) begin
+            bytes.delete();
+            while (bytes.size() == 0 || bytes.size() % 4 != align) begin
               bytes.push_back(random_byte());
             end
             for (int p = 0; p < length; p++) begin
               bytes.push_back(byte_in_class(pattern_class[m][p], p != broken));
             end
             bytes.push_back(random_byte());
+            send_stream(slot, bytes, 1'b1);
           end
         end
       end
     end
-    send_stream(slot, bytes, 1'b0);
     drain();
   endtask
 
@@ -1322,11 +1339,12 @@
 
   // tracker runs
 
+  // each trial in a packet of its own that closes, because a rule reports once per connection
   task automatic distance_trials(input int slot, input int distances [$]);
     logic [7:0] bytes [$];
-    bytes.delete();
     foreach (distances[i]) begin
       for (int align = 0; align < 4; align++) begin
+        bytes.delete();
         while (bytes.size() % 4 != align) begin
           bytes.push_back(8'h00);
         end
@@ -1338,9 +1356,9 @@
         repeat (6) begin
           bytes.push_back(8'h00);
         end
+        send_stream(slot, bytes, 1'b1);
       end
     end
-    send_stream(slot, bytes, 1'b1);
     drain();
   endtask
 
@@ -1389,17 +1407,20 @@
       distance_trials(11 + round, distances);
     end
 
-    // A and B on one byte, B judged first, and A re-armed before B
+    // A and B on one byte, B judged first, and A re-armed before B, in one-beat packets that
+    // close, with A and B bytes dense enough to pair inside a packet
     for (int t = 0; t < tracker_total; t++) begin
       set_tracker(t, t + 2, t % 2, 1 - t % 2);
     end
-    bytes.delete();
-    for (int i = 0; i < 600; i++) begin
-      logic [7:0] value;
-      value = random_byte();
-      bytes.push_back(value[7:4] == 4'h0 ? {6'd0, value[1:0]} : 8'h00);
+    for (int packet = 0; packet < 38; packet++) begin
+      bytes.delete();
+      for (int i = 0; i < 16; i++) begin
+        logic [7:0] value;
+        value = random_byte();
+        bytes.push_back(value[7:6] == 2'b00 ? {6'd0, value[1:0]} : 8'h00);
+      end
+      send_stream(14, bytes, 1'b1);
     end
-    send_stream(14, bytes, 1'b0);
     drain();
 
     // the longest limits, and the saturation of a tracker that never sees B
@@ -1414,6 +1435,8 @@
       bytes.push_back(8'h00);
     end
     bytes.push_back(8'h02);
+    send_stream(15, bytes, 1'b1);
+    bytes.delete();
     bytes.push_back(8'h01);
     repeat (32767) begin
       bytes.push_back(8'h00);
@@ -1421,6 +1444,111 @@
     bytes.push_back(8'h02);
     send_stream(15, bytes, 1'b1);
     drain();
+
+    fired_bits();
+  endtask
+
+  // fired bits
+
+  task automatic expect_hits(input longint taken, input int count, input string where);
+    if (hits_taken - taken != count) begin
+      fail($sformatf("%s: %0d hits, expected %0d", where, hits_taken - taken, count));
+    end
+  endtask
+
+  // command 2 on a slot that is not the open run, its spare bits checked, and the slot filled
+  // again with what the model holds for it
+  task automatic save_slot(input int slot, input logic [15:0] spare, input string where);
+    logic [255:0] half0;
+    logic [255:0] half1;
+    half0 = half0_of(slot);
+    half1 = half1_of(slot);
+    evict_start(slot);
+    if (evicted.size() == 2 && evicted[1][255:240] != spare) begin
+      fail($sformatf("%s: slot %0d evicted spare bits %h, expected %h", where, slot,
+                     evicted[1][255:240], spare));
+    end
+    fill(slot, half0, half1);
+  endtask
+
+  task automatic fired_bits();
+    logic [255:0] half0;
+    logic [255:0] half1;
+    longint taken;
+
+    // B on 0x02 for the even trackers and on 0x04 for the odd ones, A on 0x01
+    set_single(2, 5'd2);
+    for (int t = 0; t < tracker_total; t++) begin
+      set_tracker(t, 3, 0, 1 + t % 2);
+    end
+
+    // every rule fires on 15 bytes in a row and reports once, at the first
+    taken = hits_taken;
+    send_beat(40, {{15{8'h07}}, 8'h01}, 16, 1'b1, 1'b0, 1'b0);
+    send_beat(41, fill_bytes(8'h00), 4, 1'b1, 1'b1, 1'b0);
+    drain();
+    expect_hits(taken, 16, "16 rules firing on 15 bytes");
+    save_slot(40, 16'hffff, "after every rule fired");
+
+    // a fill with some spare bits clear arms those rules again
+    half0 = half0_of(40);
+    half1 = half1_of(40);
+    half1[255:240] = 16'h5a5a;
+    evict_start(40);
+    fill(40, half0, half1);
+    taken = hits_taken;
+    send_beat(40, {{3{8'h07}}, 8'h01}, 4, 1'b0, 1'b0, 1'b0);
+    send_beat(40, {{3{8'h07}}, 8'h01}, 4, 1'b0, 1'b0, 1'b0);
+    send_beat(41, fill_bytes(8'h00), 4, 1'b1, 1'b1, 1'b0);
+    drain();
+    expect_hits(taken, 8, "fill with spare bits 5a5a");
+    save_slot(40, 16'hffff, "after a fill with spare bits 5a5a");
+
+    // a close clears the fired bits
+    taken = hits_taken;
+    send_beat(40, {{3{8'h07}}, 8'h01}, 4, 1'b0, 1'b1, 1'b1);
+    send_beat(41, fill_bytes(8'h00), 4, 1'b1, 1'b1, 1'b0);
+    drain();
+    expect_hits(taken, 0, "closing packet of a flow whose rules all fired");
+    save_slot(40, 16'h0000, "after a close");
+    taken = hits_taken;
+    send_beat(40, {{3{8'h07}}, 8'h01}, 4, 1'b1, 1'b1, 1'b0);
+    send_beat(41, fill_bytes(8'h00), 4, 1'b1, 1'b1, 1'b0);
+    drain();
+    expect_hits(taken, 16, "first packet after a close");
+
+    // an empty context filled with spare bits set holds those rules back
+    half0 = '0;
+    half1 = '0;
+    for (int t = 0; t < tracker_total; t++) begin
+      half1[15*t +: 15] = 15'(DISARMED);
+    end
+    half1[255:240] = 16'hc3a5;
+    evict_start(42);
+    fill(42, half0, half1);
+    taken = hits_taken;
+    send_beat(42, {{15{8'h07}}, 8'h01}, 16, 1'b1, 1'b1, 1'b0);
+    send_beat(41, fill_bytes(8'h00), 4, 1'b1, 1'b1, 1'b0);
+    drain();
+    expect_hits(taken, 8, "empty context filled with spare bits c3a5");
+    save_slot(42, 16'hffff, "after a fill with spare bits c3a5");
+
+    // one-group runs of two flows in turn, each keeping its own fired bits through the saves
+    // and the restores from the staging flops
+    taken = hits_taken;
+    for (int round = 0; round < 4; round++) begin
+      send_beat(43, {8'h03, 8'h03, 8'h03, 8'h01}, 4, 1'b0, 1'b0, 1'b0);
+      send_beat(44, {8'h05, 8'h05, 8'h05, 8'h01}, 4, 1'b0, 1'b0, 1'b0);
+    end
+    for (int round = 0; round < 4; round++) begin
+      send_beat(43, {8'h05, 8'h05, 8'h05, 8'h01}, 4, 1'b0, 1'b0, 1'b0);
+      send_beat(44, {8'h03, 8'h03, 8'h03, 8'h01}, 4, 1'b0, 1'b0, 1'b0);
+    end
+    send_beat(41, fill_bytes(8'h00), 4, 1'b1, 1'b1, 1'b0);
+    drain();
+    expect_hits(taken, 32, "two flows in turn");
+    save_slot(43, 16'hffff, "first of two flows in turn");
+    save_slot(44, 16'hffff, "second of two flows in turn");
   endtask
 
   // ring runs
