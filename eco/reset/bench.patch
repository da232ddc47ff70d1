diff -ru a/tb/mcs_bench.sv b/tb/mcs_bench.sv
--- a/tb/mcs_bench.sv
+++ b/tb/mcs_bench.sv
@@ -116,6 +116,10 @@
     logic [511:0] virus_draw [2];
     bit virus_draw_fresh;
     longint virus_draws;
+    bit fall_watch;
+    int fall_edges;
+    int fall_taken [4];
+    bit fall_waiting [4];
 
     function new(longint seed);
       source = new(seed);
@@ -146,11 +150,15 @@
       virus_beats = 0;
       virus_draw_fresh = 1'b0;
       virus_draws = 0;
+      fall_watch = 1'b0;
+      fall_edges = 0;
       for (int i = 0; i < HISTORY; i++) begin
         inside_at[i] = 1'b0;
         draw_at[i] = -1;
       end
       for (int d = 0; d < DIES; d++) begin
+        fall_taken[d] = 0;
+        fall_waiting[d] = 1'b0;
         ready_percent[d] = 100;
         credit_now[d] = QUEUE_DEPTH;
         sent_count[d] = 0;
@@ -191,6 +199,27 @@
         return;
       end
 
+      // Ports from the third core edge after a watched fall of rst_core_n until the reset ends. The sequence
+      // lowers the pin well inside a core cycle, so the edge count is exact and the synchronized reset is
+      // low from the cycle after the second edge.
+      if (fall_watch && (!rst_core_n || (fall_edges > 0 && core_high_edges <= 2))) begin
+        fall_edges++;
+        for (int d = 0; d < DIES; d++) begin
+          if (fall_edges <= 2 && die_valid[d] === 1'b1 && die_ready[d] === 1'b1) begin
+            fall_taken[d]++;
+          end
+          if (fall_edges == 3) begin
+            fall_waiting[d] = model.expected[d].size() > 0 && model.expected[d][0].group <= released_upto;
+          end
+          if (fall_edges >= 3 && die_valid[d] !== 1'b0) begin
+            miss($sformatf("die%0d_valid high at core edge %0d after rst_core_n fell", d, fall_edges));
+          end
+        end
+        if (fall_edges >= 3 && desc_ready !== 1'b0) begin
+          miss($sformatf("desc_ready high at core edge %0d after rst_core_n fell", fall_edges));
+        end
+      end
+
       // Ports while the core is in reset
       if (core_low_edges >= 4 || (core_low_edges == 0 && core_high_edges <= 2 && last_low_edges >= 4)) begin
         if (desc_ready !== 1'b0) begin
@@ -2260,6 +2289,113 @@
       clear_errors();
     endtask
 
+    // A core reset while every die port streams one entry per cycle. Entries may transfer at the first and second
+    // core edges after the fall, and from the third edge until the reset ends every die<d>_valid and desc_ready
+    // must be low. The seed chooses the entry at which the pin falls and its point in the core cycle.
+    task core_reset_with_entries();
+      logic [511:0] draw0;
+      logic [511:0] draw1;
+      logic [127:0] meshlets [$];
+      int ready_before [4];
+      int first;
+      int entries;
+      int percent;
+      longint sent_before;
+      longint begin_cycle;
+      longint fall_cycle;
+      real edge_time;
+      real period;
+
+      // Every die ready, CTRL at its reset value
+      for (int d = 0; d < DIES; d++) begin
+        ready_before[d] = state.ready_percent[d];
+        state.ready_percent[d] = 100;
+      end
+      wait_idle();
+      reg_expect(ADDR_CTRL, CTRL_RESET, "CTRL before a core reset with entries waiting");
+
+      // Frustum planes that keep every sphere, split planes that send every meshlet to all four dies
+      draw0 = '0;
+      for (int p = 0; p < FRUSTUM_PLANES; p++) begin
+        draw0[80 * p +: 80] = plane_bits(0, 0, 0, 32'h7FFF_FFFF);
+      end
+      draw1 = second_bits(plane_bits(0, 0, 0, 0), plane_bits(0, 0, 0, 0), 0, 0, 0, take_draw());
+      push_draw(draw0, draw1);
+      first = model.records.size();
+      for (int g = 0; g < 4; g++) begin
+        meshlets.delete();
+        for (int j = 0; j < 32; j++) begin
+          meshlets.push_back(descriptor_bits(take_index(), source.range(-2048, 2047), source.range(-2048, 2047),
+                                             source.range(-2048, 2047), source.range(0, 4095), 0, 0, 0, 127));
+        end
+        push_whole_group(origin_header(32), meshlets);
+      end
+      sent_before = state.sent_count[0];
+      wait_stream(stretch(2000));
+      for (int g = first; g < first + 4; g++) begin
+        for (int d = 0; d < DIES; d++) begin
+          if (model.records[g].to_die[d] != 32) begin
+            fail($sformatf("core reset with entries waiting: group %0d sends %0d meshlets to die %0d, 32 planned",
+                           g - first, model.records[g].to_die[d], d));
+          end
+        end
+      end
+
+      // Measure the core period
+      @(posedge port.clk_core);
+      edge_time = $realtime;
+      @(posedge port.clk_core);
+      period = $realtime - edge_time;
+      percent = int'(source.range(5, 90));
+
+      // Wait until die 0 has taken the chosen number of entries. Stay clear of a group's end, so that its next
+      // entry belongs to a group that the bench has already seen released.
+      entries = 32 * int'(source.range(0, 2)) + int'(source.range(8, 24));
+      begin_cycle = state.cycle;
+      while (state.sent_count[0] < sent_before + entries) begin
+        @(posedge port.clk_core);
+        if (state.cycle - begin_cycle > stretch(2000)) begin
+          fail($sformatf("core reset with entries waiting: die 0 took %0d of %0d entries",
+                         state.sent_count[0] - sent_before, entries));
+        end
+      end
+
+      // Lower the pin inside the cycle and watch the ports until the reset ends
+      #(period * real'(percent) / 100.0);
+      fall_cycle = state.cycle;
+      state.fall_edges = 0;
+      for (int d = 0; d < DIES; d++) begin
+        state.fall_taken[d] = 0;
+        state.fall_waiting[d] = 1'b0;
+      end
+      state.fall_watch = 1'b1;
+      $display("resets: rst_core_n falls %0d%% into the core cycle after edge %0d, after die 0 took %0d entries",
+               percent, fall_cycle, state.sent_count[0] - sent_before);
+      core_reset(50.0);
+      wait_core_started();
+      state.fall_watch = 1'b0;
+      $display("resets: entries taken at the two edges after the fall %0d %0d %0d %0d, ports checked at edges 3 to %0d",
+               state.fall_taken[0], state.fall_taken[1], state.fall_taken[2], state.fall_taken[3],
+               state.fall_edges);
+
+      // The case counts only if every die took an entry at both edges and still held a released one
+      for (int d = 0; d < DIES; d++) begin
+        if (state.fall_taken[d] != 2) begin
+          fail($sformatf("core reset with entries waiting: die %0d took %0d entries at the two edges after the fall, 2 expected",
+                         d, state.fall_taken[d]));
+        end
+        if (!state.fall_waiting[d]) begin
+          fail($sformatf("core reset with entries waiting: die %0d held no released entry at the third edge after the fall",
+                         d));
+        end
+      end
+      for (int d = 0; d < DIES; d++) begin
+        state.ready_percent[d] = ready_before[d];
+      end
+      wait_idle();
+      check_counters("core reset with entries waiting");
+    endtask
+
     task test_resets();
       logic [31:0] data;
       logic [31:0] value;
@@ -2376,6 +2512,7 @@
       end
 
       draw_ready_resets();
+      core_reset_with_entries();
 
       // Traffic after all of it
       push_random_traffic(8);
