Keep EVENTS bit 2 and IRQ_ENABLE in the reference model, with each answer taken as the engine's or the slave's own, and check EVENTS bit 2 and irq against them

--- a/model/rbs_model.sv
+++ b/model/rbs_model.sv
@@ -251,6 +251,14 @@
     // Last tick or trigger taken while running, which STATUS may not show yet
     real last_work_ns;
 
+    // EVENTS bit 2 and IRQ_ENABLE
+    // An access that a configuration reset cut, and that the engine may have taken, leaves a bit open until software
+    // writes it again or the core is reset.
+    bit access_error;
+    bit access_error_open;
+    logic [2:0] irq_enable;
+    bit irq_enable_open;
+
     function new(real period);
       period_ns = period;
       errors = 0;
@@ -269,6 +277,7 @@
       walk_limit = 0;
       sent = 0;
       last_work_ns = 0.0;
+      clear_registers();
     endfunction
 
     function void fail(string message);
@@ -302,6 +311,54 @@
       drop_expected();
     endfunction
 
+    // Clear EVENTS bit 2 and IRQ_ENABLE as a core reset does
+    function void clear_registers();
+      access_error = 0;
+      access_error_open = 0;
+      irq_enable = '0;
+      irq_enable_open = 0;
+    endfunction
+
+    // Take the answer of an access: its response code (0 OKAY, 2 SLVERR, 3 DECERR, below 0 for none), whether an
+    // error from the engine still stands (neither answered by the slave itself nor cleared by a later core reset),
+    // and whether the engine could refuse the access at all
+    function void answer(int response, bit kept, bit may_refuse);
+      if (response == 0 || !kept) return;
+      if (response > 0) access_error = 1;
+      else if (may_refuse) access_error_open = 1;
+    endfunction
+
+    // Take a write of EVENTS or IRQ_ENABLE, which a configuration reset may have cut after the engine took it
+    function void write_events(logic [31:0] data, bit cut = 0);
+      if (!data[2]) return;
+      if (cut) begin
+        access_error_open = 1;
+        return;
+      end
+      access_error = 0;
+      access_error_open = 0;
+    endfunction
+
+    function void write_irq_enable(logic [31:0] data, bit cut = 0);
+      irq_enable_open = cut;
+      if (!cut) irq_enable = data[2:0];
+    endfunction
+
+    // Compare EVENTS bit 2 and irq, given the engine's events in bits 1:0
+    function void check_access_error(logic [31:0] events, string where);
+      if (!access_error_open && events[2] !== access_error)
+        fail($sformatf("%s: EVENTS access_error %b, expected %b", where, events[2], access_error));
+    endfunction
+
+    function void check_irq(logic irq, logic [1:0] engine_events, string where);
+      logic expected;
+      if (access_error_open || irq_enable_open) return;
+      expected = |({access_error, engine_events} & irq_enable);
+      if (irq !== expected)
+        fail($sformatf("%s: irq %b, expected %b from EVENTS %b and IRQ_ENABLE %b", where, irq, expected,
+                       {access_error, engine_events}, irq_enable));
+    endfunction
+
     // Set every memory to 0, as MBIST leaves it
     function void clear_memories(real now);
       version_t zero;
