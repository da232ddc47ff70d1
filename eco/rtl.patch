--- a/rtl/desc_input.sv
+++ b/rtl/desc_input.sv
@@ -27,6 +27,7 @@
   output logic                     beat_last,
   output logic [ERRORS-1:0]        error_event,
   output logic                     error_beat,
+  output logic                     has_draw,
   output logic                     busy
 );
 
@@ -49,7 +50,6 @@
   logic [279:0] tail_data;
 
   // Stream state
-  logic         has_draw;
   logic         group_open;
   logic [5:0]   remaining;
   logic         head_closed;
--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -27,7 +27,8 @@
   input  logic [3:0]            sent,
   input  logic [3:0][10:0]      level,
   input  logic [3:0]            sets_in_use,
-  input  logic                  idle
+  input  logic                  idle,
+  input  logic                  has_draw
 );
 
   import mcs_pkg::*;
@@ -46,7 +47,8 @@
   localparam logic [13:0] WORD_SENT = 14'h014;
   localparam logic [13:0] WORD_ID = 14'h018;
 
-  localparam logic [31:0] BLOCK_ID = {24'h4D4300, 8'(LANES)};
+  localparam logic [7:0]  REVISION = 8'd1;
+  localparam logic [31:0] BLOCK_ID = {16'h4D43, REVISION, 8'(LANES)};
   localparam logic [10:0] CREDIT_MIN = 11'd32;
   localparam logic [10:0] CREDIT_MAX = 11'd1024;
   localparam logic [10:0] WATERMARK_RESET = 11'd768;
@@ -65,6 +67,7 @@
   logic [3:0][10:0]  level_held;
   logic [3:0]        sets_in_use_held;
   logic              idle_held;
+  logic              has_draw_held;
 
   logic [ERRORS-1:0] error;
   logic [15:0]       error_count;
@@ -123,6 +126,7 @@
     level_held <= level;
     sets_in_use_held <= sets_in_use;
     idle_held <= idle;
+    has_draw_held <= has_draw;
   end
 
   // Control
@@ -232,7 +236,7 @@
   always_comb begin
     case (word)
       WORD_CTRL:           register_value = {24'd0, die_enable, gate_open, cone_enable, frustum_enable, enable};
-      WORD_STATUS:         register_value = {20'd0, above_mark, sets_in_use_held, 3'd0, idle_held};
+      WORD_STATUS:         register_value = {20'd0, above_mark, sets_in_use_held, 2'd0, has_draw_held, idle_held};
       WORD_ERROR:          register_value = 32'(error);
       WORD_ERROR_COUNT:    register_value = 32'(error_count);
       WORD_CREDIT:         register_value = 32'(credit[0]);
--- a/rtl/mcs_top.sv
+++ b/rtl/mcs_top.sv
@@ -78,6 +78,7 @@
   logic                    beat_last;
   logic [ERRORS-1:0]       error_event;
   logic                    error_beat;
+  logic                    has_draw;
 
   // Buffer head
   logic         head_valid;
@@ -188,7 +189,8 @@
     .sent            (sent),
     .level           (level),
     .sets_in_use     (sets_in_use),
-    .idle            (idle)
+    .idle            (idle),
+    .has_draw        (has_draw)
   );
 
   // Input stage
@@ -217,6 +219,7 @@
     .beat_last    (beat_last),
     .error_event  (error_event),
     .error_beat   (error_beat),
+    .has_draw     (has_draw),
     .busy         (input_busy)
   );
 
