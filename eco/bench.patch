--- a/tb/mcs_bench.sv
+++ b/tb/mcs_bench.sv
@@ -19,8 +19,8 @@
   localparam logic [15:0] ADDR_SENT = 16'h050;
   localparam logic [15:0] ADDR_ID = 16'h060;
   localparam logic [31:0] CTRL_RESET = 32'h0000_00F7;
-  localparam logic [23:0] ID_BLOCK = 24'h4D4300;
-  localparam logic [31:0] ID_VALUE = {ID_BLOCK, 8'(LANES)};
+  localparam logic [15:0] ID_BLOCK = 16'h4D43;
+  localparam logic [31:0] ID_VALUE = {ID_BLOCK, ID_REVISION, 8'(LANES)};
 
   typedef struct packed {
     logic [1:0] kind;
@@ -38,11 +38,18 @@
   localparam int STATUS_LAG_EDGES = 4;
   localparam int HISTORY = 8192;
 
+  // Core edge, counted from the register side's start of a request, at which the core side performs it, and
+  // the edges from the beat that completes or drops a draw header to STATUS[1] in its holding register
+  localparam int PERFORM_EDGE = 3;
+  localparam int DRAW_READY_EDGES = 2;
+
   // Descriptor beats in each group of the power-virus run
   localparam int VIRUS_BEATS = 2;
 
   string bench_test = "";
   longint bench_cycle = 0;
+  bit bench_keep_going = 1'b0;
+  int bench_misses = 0;
 
   // Failures end the run
   function automatic void fail(string reason);
@@ -51,6 +58,16 @@
     $finish;
   endfunction
 
+  // A register value that differs ends the run as well, unless +keep_going lets the run go on, so that one run
+  // on a block of another release shows every register check that it fails
+  function automatic void miss(string reason);
+    if (!bench_keep_going) begin
+      fail(reason);
+    end
+    bench_misses++;
+    $display("BENCH FAIL %s (test %s, time %0.3f ns, core cycle %0d)", reason, bench_test, $realtime, bench_cycle);
+  endfunction
+
   // Everything the monitors and the sequences share
   class bench_state;
     splitter_model model;
@@ -83,9 +100,12 @@
     longint seen_cycle [int];
     longint inside_until;
     bit inside_at [HISTORY];
+    byte draw_at [HISTORY];
     bit poll_status;
     int status_reads;
     int status_judged;
+    int draw_judged;
+    longint read_start;
     int group_sent [int];
     bit virus_watch;
     bit virus_have_beat;
@@ -119,6 +139,8 @@
       poll_status = 1'b0;
       status_reads = 0;
       status_judged = 0;
+      draw_judged = 0;
+      read_start = 0;
       virus_watch = 1'b0;
       virus_have_beat = 1'b0;
       virus_beats = 0;
@@ -126,6 +148,7 @@
       virus_draws = 0;
       for (int i = 0; i < HISTORY; i++) begin
         inside_at[i] = 1'b0;
+        draw_at[i] = -1;
       end
       for (int d = 0; d < DIES; d++) begin
         ready_percent[d] = 100;
@@ -163,6 +186,7 @@
         core_high_edges++;
       end
       inside_at[cycle % HISTORY] = 1'b0;
+      draw_at[cycle % HISTORY] = -1;
       if (!started) begin
         return;
       end
@@ -193,6 +217,11 @@
       // Work the block must still hold: entries to come out, a draw beat 0 waiting, or beats too recent to be done
       inside_at[cycle % HISTORY] = rst_core_n && core_high_edges > 3
                                    && (model.pending() > 0 || model.pending_first || cycle <= inside_until);
+
+      // Draw header state after the beats of this edge, while the core runs
+      if (rst_core_n && core_high_edges > 3) begin
+        draw_at[cycle % HISTORY] = byte'(model.have_draw);
+      end
     endfunction
 
     // A beat leaves no earlier than the stages it must pass: a group header reaches its last lane result
@@ -240,9 +269,34 @@
       return 1'b1;
     endfunction
 
+    // Whether the model's draw header state stood still, with the core running, from one cycle to another
+    function bit steady_draw(longint from, longint to, output logic value);
+      value = 1'b0;
+      if (from < 1 || to > cycle || cycle - from >= HISTORY) begin
+        return 1'b0;
+      end
+      for (longint c = from; c <= to; c++) begin
+        if (draw_at[c % HISTORY] < 0 || draw_at[c % HISTORY] != draw_at[from % HISTORY]) begin
+          return 1'b0;
+        end
+      end
+      value = draw_at[from % HISTORY] != 0;
+      return 1'b1;
+    endfunction
+
     // STATUS read with its request first seen by the register side after core edge start
     function void check_status(logic [31:0] data, longint start);
+      logic held;
       status_reads++;
+
+      // An idle block holds no beat, so STATUS[1] shows the draw header state of the beats taken
+      if (data[0] === 1'b1 && steady_draw(start - STATUS_LAG_EDGES, start + ACCESS_EDGES, held)) begin
+        draw_judged++;
+        if (data[1] !== held) begin
+          miss($sformatf("draw_ready: STATUS %h reads idle with bit 1 at %b, but the beats taken leave %s draw header",
+                         data, data[1], held ? "a complete" : "no complete"));
+        end
+      end
       if (!inside_through(start - STATUS_LAG_EDGES, start + ACCESS_EDGES)) begin
         return;
       end
@@ -600,6 +654,7 @@
         if (port.reg_ack === 1'b1) begin
           read_data = port.reg_rdata;
           done = 1'b1;
+          state.read_start = start;
           if (!write && address[15:2] == ADDR_STATUS[15:2]) begin
             state.check_status(read_data, start);
           end
@@ -641,7 +696,7 @@
       logic [31:0] data;
       reg_read_word(address, data);
       if (data !== value) begin
-        fail($sformatf("register %s at %h reads %h, expected %h", what, address, data, value));
+        miss($sformatf("register %s at %h reads %h, expected %h", what, address, data, value));
       end
     endtask
 
@@ -697,6 +752,11 @@
       state.ctrl_shadow = value;
     endtask
 
+    // STATUS of an idle block with no queue at its watermark
+    function logic [31:0] idle_status();
+      return {30'b0, model.have_draw, 1'b1};
+    endfunction
+
     task wait_idle();
       logic [31:0] status;
       drain(stretch(20000));
@@ -1691,6 +1751,131 @@
       check_counters("credits");
     endtask
 
+    // STATUS[1] read while a draw header completes or is dropped, with the deciding beat offered in steps of
+    // 0.5 ns from the read's request. The steps are shorter than a core cycle, so that the read meets the holding
+    // register before, at and after the edge at which it changes.
+    task draw_ready_sweep(string change);
+      logic [511:0] draw0;
+      logic [511:0] draw1;
+      logic [31:0] data;
+      logic old_value;
+      logic expected;
+      longint changed_before;
+      longint lag;
+      bit [1:0] boundary;
+      old_value = change != "complete";
+      boundary = '0;
+      steering_draw(draw0, draw1);
+
+      // Repeat the steps until both sides of the edge are met, since the clock phase moves between reads
+      for (int pass = 0; pass < 4 && boundary != 2'b11; pass++) begin
+        for (int offset = 0; offset < 36; offset++) begin
+
+          // Start from a complete draw header, or from none after a lone second beat
+          if (old_value) begin
+            push_draw(draw0, draw1);
+          end else begin
+            push(KIND_DRAW1, junk_beat());
+          end
+          wait_idle();
+          changed_before = model.draw_cycle;
+
+          // Read STATUS while the deciding beat arrives
+          fork
+            reg_read_word(ADDR_STATUS, data);
+            begin
+              wait (port.reg_req === 1'b1);
+              #(0.5 * real'(offset));
+              if (change == "complete") begin
+                push_draw(draw0, draw1);
+              end else if (change == "short") begin
+                push(KIND_DRAW0, draw0);
+                push(KIND_DESC, junk_beat());
+              end else begin
+                push(KIND_DRAW1, junk_beat());
+              end
+            end
+          join
+          wait_stream(stretch(200));
+          if (model.draw_cycle == changed_before || model.have_draw == old_value) begin
+            fail($sformatf("draw_ready: the %s draw header at offset %0d left the model's draw state as it was",
+                           change, offset));
+          end
+
+          // The read takes the holding register as it stood before the perform edge
+          lag = state.read_start + PERFORM_EDGE - model.draw_cycle;
+          expected = lag > DRAW_READY_EDGES ? !old_value : old_value;
+          if (lag == DRAW_READY_EDGES || lag == DRAW_READY_EDGES + 1) begin
+            boundary[lag - DRAW_READY_EDGES] = 1'b1;
+          end
+          if (data[1] !== expected) begin
+            miss($sformatf("draw_ready: STATUS %h read %0d core edges after a %s draw header, bit 1 must be %b",
+                           data, lag, change, expected));
+          end
+        end
+      end
+      wait_idle();
+      if (boundary != 2'b11) begin
+        fail($sformatf("draw_ready: the %s sweep missed the edge of the change (seen %b)", change, boundary));
+      end
+      $display("registers: STATUS[1] after a %s draw header changes %0d core edges after the deciding beat", change,
+               DRAW_READY_EDGES);
+    endtask
+
+    // Two reads with the request held high between them, the second read of ID or STATUS. Bits 1 and 8 of
+    // the first value differ from those of the second, so the read-data register must load both.
+    task read_after_other(logic [15:0] first_address, logic [31:0] first_value, logic [15:0] second_address,
+                          logic [31:0] second_value, string what);
+      logic [31:0] first_data;
+      logic [31:0] data;
+      reg_pair(first_address, second_address, first_data, data);
+      if (first_data !== first_value || data !== second_value) begin
+        miss($sformatf("read-data hold: %s gave %h and %h, expected %h and %h", what, first_data, data, first_value,
+                       second_value));
+      end
+    endtask
+
+    // STATUS[1] and the revision field of ID
+    task test_draw_ready();
+      logic [511:0] draw0;
+      logic [511:0] draw1;
+      logic [31:0] data;
+
+      // Watermarks with bits 8 and 1 set and clear, above every empty queue
+      reg_write_word(ADDR_WATERMARK + 16'd4, 32'h102);
+      reg_write_word(ADDR_WATERMARK + 16'd8, 32'h0FD);
+
+      // ID and STATUS right after another register, with no draw header
+      wait_idle();
+      read_after_other(ADDR_WATERMARK + 16'd8, 32'h0FD, ADDR_ID, ID_VALUE, "WATERMARK2 then ID");
+      read_after_other(ADDR_ID, ID_VALUE, ADDR_WATERMARK + 16'd8, 32'h0FD, "ID then WATERMARK2");
+      read_after_other(ADDR_WATERMARK + 16'd4, 32'h102, ADDR_STATUS, idle_status(), "WATERMARK1 then STATUS");
+      read_after_other(ADDR_ID, ID_VALUE, ADDR_STATUS, idle_status(), "ID then STATUS");
+
+      // Each change of STATUS[1] at each offset from a read
+      draw_ready_sweep("complete");
+      draw_ready_sweep("lone");
+      draw_ready_sweep("short");
+
+      // ID and STATUS right after another register, with a draw header held
+      steering_draw(draw0, draw1);
+      push_draw(draw0, draw1);
+      wait_idle();
+      read_after_other(ADDR_WATERMARK + 16'd8, 32'h0FD, ADDR_STATUS, idle_status(), "WATERMARK2 then STATUS");
+      read_after_other(ADDR_WATERMARK + 16'd4, 32'h102, ADDR_STATUS, idle_status(), "WATERMARK1 then STATUS");
+      read_after_other(ADDR_STATUS, idle_status(), ADDR_ID, ID_VALUE, "STATUS then ID");
+      read_after_other(ADDR_WATERMARK + 16'd4, 32'h102, ADDR_ID, ID_VALUE, "WATERMARK1 then ID");
+
+      // The same with a pause between the two requests
+      reg_read_word(ADDR_WATERMARK + 16'd4, data);
+      reg_expect(ADDR_ID, ID_VALUE, "ID after WATERMARK1");
+      reg_read_word(ADDR_WATERMARK + 16'd4, data);
+      reg_expect(ADDR_STATUS, idle_status(), "STATUS after WATERMARK1");
+      reg_write_word(ADDR_WATERMARK + 16'd4, 32'd105);
+      reg_write_word(ADDR_WATERMARK + 16'd8, 32'd205);
+      clear_errors();
+    endtask
+
     // Every register
     task test_registers();
       logic [31:0] data;
@@ -1710,6 +1895,10 @@
 
       // Reset values
       reg_expect(ADDR_CTRL, CTRL_RESET, "CTRL");
+      reg_read_word(ADDR_STATUS, data);
+      if (data[1] !== 1'b0) begin
+        miss($sformatf("draw_ready: STATUS %h after reset, bit 1 must be 0", data));
+      end
       reg_expect(ADDR_STATUS, 32'h1, "STATUS");
       reg_expect(ADDR_ERROR, 0, "ERROR");
       reg_expect(ADDR_ERROR_COUNT, 0, "ERROR_COUNT");
@@ -1744,7 +1933,7 @@
         reg_write_word(ADDR_LEVEL + 16'(4 * d), 32'hFFFF_FFFF);
       end
       reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
-      reg_expect(ADDR_STATUS, 32'h1, "STATUS after a write");
+      reg_expect(ADDR_STATUS, idle_status(), "STATUS after a write");
       for (int d = 0; d < DIES; d++) begin
         reg_expect(ADDR_LEVEL + 16'(4 * d), 0, "LEVEL after a write");
       end
@@ -1770,8 +1959,9 @@
       // Two requests with reg_req held high between them
       reg_pair(ADDR_WATERMARK + 16'd8, ADDR_ID, first_data, data);
       if (first_data !== 32'd205 || data !== ID_VALUE) begin
-        fail($sformatf("back-to-back reads gave %h and %h", first_data, data));
+        miss($sformatf("back-to-back reads gave %h and %h", first_data, data));
       end
+      test_draw_ready();
 
       // Counters count and clear
       steering_draw(draw0, draw1);
@@ -1807,11 +1997,11 @@
       state.ready_percent[1] = 100;
       state.ready_percent[3] = 100;
       wait_idle();
-      reg_expect(ADDR_STATUS, 32'h1, "STATUS drained");
+      reg_expect(ADDR_STATUS, idle_status(), "STATUS drained");
 
       // Watermark zero marks an empty queue
       reg_write_word(ADDR_WATERMARK, 32'd0);
-      reg_expect(ADDR_STATUS, 32'h101, "STATUS with watermark 0 on die 0");
+      reg_expect(ADDR_STATUS, idle_status() | 32'h100, "STATUS with watermark 0 on die 0");
       reg_write_word(ADDR_WATERMARK, 32'd768);
 
       // Descriptor stream off while enable is clear
@@ -1966,7 +2156,7 @@
         end
       join
       if (done && !write && data !== ID_VALUE) begin
-        fail($sformatf("ID read around a register reset gave %h", data));
+        miss($sformatf("ID read around a register reset gave %h", data));
       end
 
       // First access in the first cycle after the reset ends
@@ -1983,11 +2173,104 @@
       reg_write_word(ADDR_WATERMARK + 16'd4, old_value);
     endtask
 
+    // STATUS[1] and ID in the first cycle after each reset. The holding register of STATUS[1] has no reset and
+    // follows the input stage's draw header flag, which a core reset clears and a register reset keeps.
+    task draw_ready_resets();
+      logic [511:0] draw0;
+      logic [511:0] draw1;
+      logic [31:0] data;
+      bit done;
+
+      // A core reset in mid-traffic with a STATUS read raised inside it, which the core side performs in the
+      // first core cycle after the reset ends, then ID as the next access
+      for (int round = 0; round < 2; round++) begin
+        steering_draw(draw0, draw1);
+        push_draw(draw0, draw1);
+        push_random_traffic(8);
+        wait_core(stretch(int'(source.range(50, 300))));
+        fork
+          core_reset(50.0);
+          begin
+            #(real'(source.range(500, 2000)) * 0.01);
+            if (round == 1) begin
+              state.stream.delete();
+            end
+            reg_transfer(1'b0, ADDR_STATUS, '0, data, done);
+          end
+        join
+        if (!done) begin
+          fail("STATUS read raised inside a core reset was not acknowledged");
+        end
+        if (data[1] !== 1'b0) begin
+          miss($sformatf("draw_ready: STATUS %h performed in the first core cycle after a core reset, bit 1 must be 0",
+                         data));
+        end
+        reg_read_word(ADDR_ID, data);
+        if (data !== ID_VALUE) begin
+          miss($sformatf("revision: ID %h in the first access after a core reset, expected %h", data, ID_VALUE));
+        end
+
+        // With the stream stopped, STATUS in the first register cycle after the reset ends
+        if (round == 1) begin
+          core_reset(50.0);
+          reg_read_word(ADDR_STATUS, data);
+          if (data[1] !== 1'b0) begin
+            miss($sformatf("draw_ready: STATUS %h in the first register cycle after a core reset, bit 1 must be 0",
+                           data));
+          end
+        end
+        wait_idle();
+        check_counters("core reset with STATUS read");
+      end
+
+      // A register reset alone, with a draw header held and then without one
+      for (int round = 0; round < 2; round++) begin
+        if (round == 0) begin
+          steering_draw(draw0, draw1);
+          push_draw(draw0, draw1);
+        end else begin
+          push(KIND_DRAW1, junk_beat());
+        end
+        wait_idle();
+        reg_reset(40.0);
+        reg_read_word(ADDR_STATUS, data);
+        if (data[1] !== model.have_draw) begin
+          miss($sformatf("draw_ready: STATUS %h in the first cycle after a register reset, bit 1 must be %b", data,
+                         model.have_draw));
+        end
+        reg_reset(40.0);
+        reg_read_word(ADDR_ID, data);
+        if (data !== ID_VALUE) begin
+          miss($sformatf("revision: ID %h in the first cycle after a register reset, expected %h", data, ID_VALUE));
+        end
+      end
+
+      // Both resets together with a draw header held
+      steering_draw(draw0, draw1);
+      push_draw(draw0, draw1);
+      wait_idle();
+      fork
+        core_reset(50.0);
+        reg_reset(40.0);
+      join
+      reg_read_word(ADDR_STATUS, data);
+      if (data[1] !== 1'b0) begin
+        miss($sformatf("draw_ready: STATUS %h in the first register cycle after both resets, bit 1 must be 0", data));
+      end
+      clear_errors();
+    endtask
+
     task test_resets();
       logic [31:0] data;
       logic [31:0] value;
       bit done;
 
+      // Nothing held after the resets at their minimum lengths
+      reg_read_word(ADDR_STATUS, data);
+      if (data[1] !== 1'b0) begin
+        miss($sformatf("draw_ready: STATUS %h after reset, bit 1 must be 0", data));
+      end
+
       // Every port's ready stayed low through the reset: nothing may appear
       wait_core(150);
       for (int d = 0; d < DIES; d++) begin
@@ -2092,6 +2375,8 @@
         check_counters("both resets");
       end
 
+      draw_ready_resets();
+
       // Traffic after all of it
       push_random_traffic(8);
       wait_idle();
@@ -2308,8 +2593,12 @@
 
     // Lane count from the ID register, checked against the package that the bench was built with
     function void take_lane_count(logic [31:0] id, string where);
-      if (id[31:8] !== ID_BLOCK) begin
-        fail($sformatf("register ID %s reads %h, block ID %h expected in bits 31 to 8", where, id, ID_BLOCK));
+      if (id[31:16] !== ID_BLOCK) begin
+        fail($sformatf("register ID %s reads %h, block ID %h expected in bits 31 to 16", where, id, ID_BLOCK));
+      end
+      if (id[15:8] !== ID_REVISION) begin
+        miss($sformatf("revision: register ID %s reads %h, revision %0d expected in bits 15 to 8", where, id,
+                       ID_REVISION));
       end
       if (int'(id[7:0]) != LANES) begin
         fail($sformatf("register ID %s reads %h: %0d lanes, but mcs_pkg::LANES is %0d", where, id, id[7:0],
@@ -2356,6 +2645,7 @@
 
     task run(string test);
       logic [31:0] data;
+      bench_keep_going = $test$plusargs("keep_going");
       power_up(test == "resets");
       state.poll_status = test != "resets" && test != "malformed" && test != "registers";
       case (test)
@@ -2383,6 +2673,10 @@
       $display("mcs_tb: %0d beats taken, %0d groups, sent %0d %0d %0d %0d, ended at %0.3f ns (core cycle %0d)",
                state.beats_taken, model.records.size(), state.sent_count[0], state.sent_count[1],
                state.sent_count[2], state.sent_count[3], $realtime, state.cycle);
+      $display("mcs_tb: STATUS[1] judged against the model on %0d idle reads", state.draw_judged);
+      if (bench_misses > 0) begin
+        fail($sformatf("%0d register checks missed", bench_misses));
+      end
     endtask
   endclass
 
