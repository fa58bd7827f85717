--- a/tb/cuyahoga_ifc_tb.sv
+++ b/tb/cuyahoga_ifc_tb.sv
@@ -1681,6 +1681,42 @@
     end
     check_all_defaults("after restoring the defaults");
 
+    // Leave IDLE with one write of acq_enable and reacquire
+    // The start from IDLE and the reacquire command arrive in one settings
+    // bank, so together they must count as a single start.
+    for (int round = 0; round < 2; round++) begin
+      int idle_control;
+      int count_before;
+      int count_after;
+      bit reached;
+      bit seen_acquire;
+      bit seen_confirm;
+      realtime when;
+      idle_control = (round == 0) ? 0 : (CTRL_ACQ | CTRL_MANUAL_DELAY);
+
+      // Enter IDLE
+      reg_write(ADDR_CONTROL, idle_control);
+      wait_state(0, 20.0, reached, seen_acquire, seen_confirm, when);
+      if (!reached) begin
+        fail($sformatf("reacquire from IDLE: no IDLE with CONTROL %04h", idle_control));
+      end
+      reg_read(ADDR_ACQUISITIONS, count_before);
+
+      // Write the command and count the starts
+      reg_write(ADDR_CONTROL, CTRL_ACQ | CTRL_REACQUIRE);
+      wait_ns(5000.0);
+      reg_read(ADDR_ACQUISITIONS, count_after);
+      note($sformatf("reacquire from IDLE with CONTROL %04h: ACQUISITIONS %0d, then %0d", idle_control,
+                     count_before, count_after));
+      if (count_after != count_before + 1) begin
+        fail($sformatf("reacquire from IDLE: CONTROL %04h then %04h, ACQUISITIONS rose by %0d, expected 1",
+                       idle_control, CTRL_ACQ | CTRL_REACQUIRE, count_after - count_before));
+      end
+    end
+
+    // Restore CONTROL
+    reg_write(ADDR_CONTROL, CTRL_DEFAULT);
+
     // Writes to status addresses are ignored
     note("status writes ignored");
     wait_ns(5000.0);
@@ -3181,3 +3217,3 @@
   localparam real REACQUIRE_NS = 120.0;
-  localparam int REACQUIRE_CYCLES = 6;
+  localparam int REACQUIRE_CYCLES = 5;
   localparam real FADE_LEAD_CYCLES = 2.6;
