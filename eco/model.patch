--- a/tb/mcs_model.sv
+++ b/tb/mcs_model.sv
@@ -45,6 +45,9 @@
     logic [3:0][15:0] to_die;
   } group_record_t;
 
+  // Revision field of the ID register, bits 15 to 8
+  localparam logic [7:0] ID_REVISION = 8'd1;
+
   // Field access
   function automatic longint field(logic [511:0] bits, int low, int width);
     logic [575:0] wide;
@@ -332,6 +335,7 @@
   // Input stage, culling and per-die order
   class splitter_model;
     logic have_draw;
+    longint draw_cycle;
     logic [511:0] draw0;
     logic [511:0] draw1;
     logic pending_first;
@@ -363,6 +367,7 @@
     // Reset of the core
     function void clear();
       have_draw = 1'b0;
+      draw_cycle = 0;
       pending_first = 1'b0;
       pending_flagged = 1'b0;
       open = 1'b0;
@@ -452,8 +457,10 @@
     // One beat taken at the port, with CTRL of that moment
     function void accept(logic [1:0] kind, logic [511:0] beat, logic [7:0] control, longint cycle);
       logic [5:0] raised;
+      logic had_draw;
       int count;
       raised = '0;
+      had_draw = have_draw;
       case (kind)
         KIND_DRAW0: begin
           cut_short();
@@ -519,6 +526,11 @@
           count_beat(raised);
         end
       endcase
+
+      // Note the beat that completed or dropped the draw header, from which STATUS[1] follows
+      if (have_draw != had_draw) begin
+        draw_cycle = cycle;
+      end
     endfunction
 
     function int pending();
