diff -ru a/rtl/die_queue.sv b/rtl/die_queue.sv
--- a/rtl/die_queue.sv
+++ b/rtl/die_queue.sv
@@ -121,7 +121,7 @@
   assign head_slot = head_pointer[1:0];
   assign head_ready = slot_full[head_slot] & (head_pointer != release_pointer);
   assign port_load = head_ready & (!port_valid | port_ready);
-  assign transfer = port_valid & port_ready;
+  assign transfer = port_valid & port_ready & rst_n;
 
   // Prefetch slots
   logic [SLOTS-1:0] capture;
diff -ru a/rtl/mcs_top.sv b/rtl/mcs_top.sv
--- a/rtl/mcs_top.sv
+++ b/rtl/mcs_top.sv
@@ -351,13 +351,15 @@
     );
   end
 
-  assign die0_valid = port_valid[0];
+  // Drop every die's valid in the cycle in which the core reset takes effect
+  // The port registers clear one edge later, so without the reset term a waiting entry would transfer at that edge.
+  assign die0_valid = port_valid[0] & rst_n;
   assign die0_data = port_data[0];
-  assign die1_valid = port_valid[1];
+  assign die1_valid = port_valid[1] & rst_n;
   assign die1_data = port_data[1];
-  assign die2_valid = port_valid[2];
+  assign die2_valid = port_valid[2] & rst_n;
   assign die2_data = port_data[2];
-  assign die3_valid = port_valid[3];
+  assign die3_valid = port_valid[3] & rst_n;
   assign die3_data = port_data[3];
 
   // Retire unit
