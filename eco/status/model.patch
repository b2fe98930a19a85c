Check the STATUS work bits in the reference model: last tick or trigger taken, and active, pending and sending against the frames owed

--- a/model/rbs_model.sv
+++ b/model/rbs_model.sv
@@ -248,6 +248,9 @@
     // Print every expected and received frame
     bit trace;
 
+    // Last tick or trigger taken while running, which STATUS may not show yet
+    real last_work_ns;
+
     function new(real period);
       period_ns = period;
       errors = 0;
@@ -265,6 +268,7 @@
       run = 0;
       walk_limit = 0;
       sent = 0;
+      last_work_ns = 0.0;
     endfunction
 
     function void fail(string message);
@@ -490,6 +494,7 @@
     function void tick(real now);
       if (trace) $display("[%0.1f ns] trace: tick, run %0d, slot %0d", now, run, current_slot);
       if (!run) return;
+      last_work_ns = now;
       current_slot = (current_slot + 1) % WHEEL_SLOTS;
       walk(current_slot, now);
     endfunction
@@ -524,11 +529,31 @@
     function void trigger(int frame, real now);
       descriptor_t d;
       if (!run) return;
+      last_work_ns = now;
       d = as_descriptor(descriptor[frame]);
       if (trace) $display("[%0.1f ns] trace: trigger of frame %0d, enable %0d", now, frame, d.enable);
       if (d.enable) event_queue.push_back('{frame: frame, due_ns: now, on_change: 1'b1});
     endfunction
 
+    // Work bits of STATUS
+    // A tick passes a synchronizer and a trigger the update ingress before STATUS shows them, so both checks wait
+    // 20 cycles after the last of them.
+    function bit work_settled(real now);
+      return now - last_work_ns > 20.0 * period_ns;
+    endfunction
+
+    // Check active, pending and sending in a STATUS read that started at start_ns, with ticks and updates stopped.
+    // A frame owed from the start to the end of the read must show in one of the three, and with no frame owed
+    // since the start neither pending nor sending may be set.
+    function void check_work_bits(logic [31:0] status, bit owed_at_start, bit owed_at_end, real start_ns, string where);
+      if (!work_settled(start_ns)) return;
+      if (owed_at_start && owed_at_end && !status[2] && status[5:4] == 2'b00)
+        fail($sformatf("%s: STATUS %h shows no work, but %0d frames are owed", where, status, frames_pending()));
+      if (!owed_at_start && status[5:4] != 2'b00)
+        fail($sformatf("%s: STATUS %h shows pending %0d and sending %0d with no frame owed", where, status, status[4],
+                       status[5]));
+    endfunction
+
     // Frames matched so far that could have come from either queue. Each entry of taken_options is a number of
     // wheel frames among them, and the rest are on-change frames.
     int taken_options[$] = '{0};
