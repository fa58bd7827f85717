--- a/rtl/ifc_settings_sync.sv
+++ b/rtl/ifc_settings_sync.sv
@@ -46,6 +46,8 @@
   logic first_taken;
   logic reacquire_seen;
   logic reacquire_toggle;
+  logic reacquire_command;
+  logic reacquire_next;
   wire [SETTINGS_BITS-1:0] core_settings_bits;
   settings_t received_settings;
   wire [STATUS_BITS-1:0] status_bank_bits;
@@ -210,19 +212,24 @@
     assign core_settings_bits[HIGH:LOW] = bits;
   end
 
-  // Hand the core its own reacquire toggle
-  assign received_settings = core_settings_bits;
-
-  always_comb begin
-    core_settings = received_settings;
-    core_settings.reacquire_toggle = reacquire_toggle;
-  end
-
   // Flag the first bank and follow reacquire commands
   // The core keeps a toggle of its own that flips once for each command.
   // The reference for the ring's toggle follows a ring reset to 0, and the
   // first bank after a core reset only sets it, so neither reset reads as a
   // command.
+  assign received_settings = core_settings_bits;
+  assign reacquire_command = ring_running_core && settings_taken && !first_taken
+    && (received_settings.reacquire_toggle != reacquire_seen);
+  assign reacquire_next = reacquire_toggle ^ reacquire_command;
+
+  // Hand the core the next state of its toggle
+  // A command then reaches the supervisor in the cycle in which the rest of
+  // its bank does, so that it meets a start from IDLE as one event.
+  always_comb begin
+    core_settings = received_settings;
+    core_settings.reacquire_toggle = reacquire_next;
+  end
+
   always_ff @(posedge clk_core or negedge rst_core_n) begin
     if (!rst_core_n) begin
       settings_valid <= 1'b0;
@@ -242,9 +249,7 @@
       end
       if (settings_taken) begin
         reacquire_seen <= received_settings.reacquire_toggle;
-        if (!first_taken && received_settings.reacquire_toggle != reacquire_seen) begin
-          reacquire_toggle <= ~reacquire_toggle;
-        end
+        reacquire_toggle <= reacquire_next;
       end
     end
   end
