Add the status bench test (pending and sending by source, sweeps of a trigger, a tick and the signal slot of a write in both scheduler phases, the slot's stall and held update timed from the write, triggers held by a full event queue, lossless stop, reads at addresses 2 mod 8, MBIST), check both bits after resets and at quiet points, and end the random run with a lossless stop that checks each bit on its own, drawing every random value from the bench's test stream

--- a/tb/rbs_tb.sv
+++ b/tb/rbs_tb.sv
@@ -768,6 +768,8 @@
       end
       if (response != OKAY) fail($sformatf("read of STATUS during the wheel clear: response %0d", response));
       if (status[3] && s_upd_tready) fail("s_upd_tready high while MBIST owns the engine");
+      if (!status[3] && status[5:4] !== 2'b00)
+        fail($sformatf("STATUS pending %0d and sending %0d during the wheel clear", status[4], status[5]));
       polls++;
       if (polls == 1 && check_length && !status[1]) fail("STATUS.busy not set right after a core reset");
     end while ((status[1] || status[3] || response != OKAY) && cycle - start < 20000);
@@ -781,14 +783,19 @@
   task automatic wait_quiet(input int limit = 40000);
     logic [31:0] status;
     longint start;
+    bit owed;
+    real read_ns;
     start = cycle;
     while ((update_queue.size() > 0 || (s_upd_tvalid && update_mode == 0)) && cycle - start < limit) core_cycles(1);
     core_cycles(12);
     while ((model.frames_pending() > 0 || rx_data.size() > 0) && cycle - start < limit) core_cycles(16);
     do begin
       core_cycles(8);
+      owed = model.frames_pending() > 0;
+      read_ns = $realtime;
       read_status(status);
     end while (status[2] && cycle - start < limit);
+    model.check_work_bits(status, owed, model.frames_pending() > 0, read_ns, "quiet engine");
     if (model.frames_pending() > 0 || status[2]) begin
       fail($sformatf("engine not quiet after %0d cycles: %0d wheel and %0d on-change frames never left (next %0d, %0d), active %0d",
                      limit, model.wheel_queue.size(), model.event_queue.size(),
@@ -1195,7 +1202,7 @@
     expect_word(ADDR_IRQ_ENABLE, 32'h0, 32'h3, "IRQ_ENABLE after a core reset");
     expect_word(ADDR_EVENTS, 32'h0, 32'h3, "EVENTS after a core reset");
     expect_word(ADDR_SENT, 32'h0, '1, "SENT after a core reset");
-    expect_word(ADDR_STATUS, 32'h0, 32'h01FF_0000, "STATUS slot after a core reset");
+    expect_word(ADDR_STATUS, 32'h0, 32'h01FF_0030, "STATUS slot, pending and sending after a core reset");
     if (irq !== 1'b0) fail("irq high after a core reset");
   endtask
 
@@ -2604,6 +2611,10 @@
   // than the E2E unit's 9 and the egress stream's 9 beats. That is 6,720 cycles, and the pipeline adds a few dozen.
   localparam int RANDOM_END_CYCLES = 8000;
 
+  // Disabled frames of the long walk at the end
+  localparam int END_WALK_FIRST = 200;
+  localparam int END_WALK_FRAMES = 48;
+
   task automatic test_random();
     int frames[$];
     int frame;
@@ -2621,6 +2632,8 @@
     logic [31:0] status;
     longint end_start;
     bit finished;
+    bit lost;
+    int owed;
     string message;
 
     fill_signals(0, 1023);
@@ -2703,25 +2716,823 @@
     egress_ready_percent = 100;
     wait_updates_sent();
 
-    // Wait until the engine has sent everything that the model expects before clearing run, which would discard a
-    // pending tick or a queued trigger. STATUS shows neither, so the model's slot and queues are compared as well.
-    note("random: waiting for the engine to finish");
+    // Leave work in the engine for the stop: a long walk of disabled frames, triggers served beside it and a second
+    // tick counted behind it
+    for (int f = END_WALK_FIRST; f < END_WALK_FIRST + END_WALK_FRAMES; f++) begin
+      write_descriptor(f, descriptor_word(1, 0, 0, 8, 0, 0));
+      insert_frame(f, (model.current_slot + 1) % WHEEL_SLOTS);
+    end
+    tick_pulse();
+    repeat (8) begin
+      frame = test_stream.range(47, 0);
+      trigger(frame, test_stream.range(1023, 0));
+    end
+    tick_pulse();
+
+    // Stop as the interface says: with ticks and updates stopped, wait until pending reads 0, clear run, and expect
+    // every frame owed to leave. Clearing run too early would discard a tick or a trigger, and the model then misses
+    // its frames.
+    note("random: stopping the engine");
     end_start = cycle;
+    while (!model.work_settled($realtime)) core_cycles(4);
     do begin
       core_cycles(4);
-      read_status(status);
+      random_end_read(status, "random end, running");
+    end while (status[4] && cycle - end_start < RANDOM_END_CYCLES);
+    if (status[4]) fail($sformatf("random: pending still set %0d cycles after the last step", cycle - end_start));
+    owed = model.frames_pending();
+    set_run(0);
+    note($sformatf("random: pending read 0 after %0d cycles, run cleared with %0d frames owed", cycle - end_start, owed));
+    do begin
+      core_cycles(4);
+      random_end_read(status, "random end, run cleared");
+      if (status[4]) fail($sformatf("random: STATUS %h shows pending after run was cleared", status));
       finished = int'(status[24:16]) == model.current_slot && !status[2] && model.frames_pending() == 0 &&
                  rx_data.size() == 0;
-    end while (!finished && cycle - end_start < RANDOM_END_CYCLES);
+      lost = !status[2] && status[5:4] == 2'b00 && model.frames_pending() > 0 && rx_data.size() == 0;
+    end while (!finished && !lost && cycle - end_start < RANDOM_END_CYCLES);
+
+    // Check that the finished engine shows neither pending nor sending
+    if (finished) begin
+      while (!model.work_settled($realtime)) core_cycles(4);
+      core_cycles(20);
+      read_status(status);
+      if (status[4]) fail($sformatf("random: finished engine shows pending in STATUS %h", status));
+      if (status[5]) fail($sformatf("random: finished engine shows sending in STATUS %h", status));
+    end
     if (!finished) begin
-      message = $sformatf("random: engine not finished %0d cycles after the last step: STATUS slot %0d (model %0d)",
-                          cycle - end_start, status[24:16], model.current_slot);
-      fail($sformatf("%s, active %0d, %0d wheel and %0d on-change frames expected, %0d beats of a frame received",
-                     message, status[2], model.wheel_queue.size(), model.event_queue.size(), rx_data.size()));
+      message = $sformatf("random: %0d of the %0d frames owed when pending read 0 never left after run was cleared",
+                          model.frames_pending(), owed);
+      if (lost) message = {message, ", and STATUS shows no work"};
+      else message = $sformatf("%s, %0d cycles after the last step", message, cycle - end_start);
+      fail($sformatf("%s: STATUS slot %0d (model %0d), active %0d, %0d wheel and %0d on-change frames expected, %0d beats of a frame received",
+                     message, status[24:16], model.current_slot, status[2], model.wheel_queue.size(),
+                     model.event_queue.size(), rx_data.size()));
       model.drop_expected();
     end
     else note($sformatf("random: engine finished %0d cycles after the last step", cycle - end_start));
+  endtask
+
+  // Work bits of STATUS
+
+  // Frames of the status test: fill frames of 64 bytes that back up the egress buffer, an on-change frame of one
+  // payload beat, a disabled on-change frame whose triggers only pass through the queue, and wheel frames
+  localparam int FILL_FRAMES = 48;
+  localparam int SHORT_FRAME = 101;
+  localparam int SHORT_PLACEMENTS = 3;
+  localparam int SHORT_BEATS = 1;
+  localparam int PROBE_FRAME = 100;
+  localparam int TICK_FRAME = 102;
+  localparam int STALL_FIRST = 110;
+  localparam int STOP_FIRST = 120;
+  localparam int STOP_FRAMES = 40;
+
+  // Unmapped addresses whose word index is 2 mod 8
+  localparam logic [15:0] REFUSED_AT_WORD_2[3] = '{16'h0028, 16'h7008, 16'hFFE8};
+
+  // Edges of the last read address handshake, accepted update and last egress beat, numbered as cycle numbers them
+  longint read_address_cycle;
+  longint accept_cycle;
+  longint last_beat_cycle;
+
+  always @(posedge clk_cfg) begin
+    if (rst_cfg_n && s_cfg_arvalid && s_cfg_arready) read_address_cycle = cycle;
+  end
+
+  always @(posedge clk_core) begin
+    if (s_upd_tvalid && s_upd_tready) accept_cycle = cycle;
+    if (m_egr_tvalid && m_egr_tready && m_egr_tlast && rst_core_n) last_beat_cycle = cycle;
+  end
+
+  // Edges of the last tick sampled high, stall of the update stream, accepted trigger, write response and read response
+  longint tick_cycle;
+  longint trigger_cycle;
+  longint stall_cycle;
+  longint write_response_cycle;
+  longint read_response_cycle;
+  bit tick_before;
+
+  always @(posedge clk_core) begin
+    if (tick && !tick_before) tick_cycle = cycle;
+    tick_before = tick;
+    if (s_upd_tvalid && !s_upd_tready && rst_core_n) stall_cycle = cycle;
+    if (s_upd_tvalid && s_upd_tready && s_upd_tdata[63]) trigger_cycle = cycle;
+  end
+
+  always @(posedge clk_cfg) begin
+    if (rst_cfg_n && s_cfg_bvalid && s_cfg_bready) write_response_cycle = cycle;
+    if (rst_cfg_n && s_cfg_rvalid && s_cfg_rready) read_response_cycle = cycle;
+  end
+
+  // Edges of the last write address and data handshakes, of s_upd_tready sampled low and of triggers taken while
+  // logged, and of the last rise of m_egr_tvalid
+  longint write_address_cycle;
+  longint write_data_cycle;
+  longint header_rise_cycle;
+  longint ready_low_cycles[$];
+  longint trigger_cycles[$];
+  bit ingress_logged;
+  bit egress_valid_before;
+
+  always @(posedge clk_cfg) begin
+    if (rst_cfg_n && s_cfg_awvalid && s_cfg_awready) write_address_cycle = cycle;
+    if (rst_cfg_n && s_cfg_wvalid && s_cfg_wready) write_data_cycle = cycle;
+  end
+
+  // The bench sees an output one edge after the edge that loads it
+  always @(posedge clk_core) begin
+    if (ingress_logged && rst_core_n && !s_upd_tready) ready_low_cycles.push_back(cycle);
+    if (ingress_logged && s_upd_tvalid && s_upd_tready && s_upd_tdata[63]) trigger_cycles.push_back(cycle);
+    if (rst_core_n && m_egr_tvalid && !egress_valid_before) header_rise_cycle = cycle - 1;
+    egress_valid_before = rst_core_n && m_egr_tvalid;
+  end
+
+  // Last edge at which the egress stream held no part of a frame: no beat offered, and no frame begun and unfinished
+  longint egress_idle_cycle;
+  bit egress_in_frame;
+
+  always @(posedge clk_core) begin
+    if (!rst_core_n || (!m_egr_tvalid && !egress_in_frame)) egress_idle_cycle = cycle;
+    if (!rst_core_n) egress_in_frame = 0;
+    else if (m_egr_tvalid && m_egr_tready) egress_in_frame = !m_egr_tlast;
+  end
+
+  // Scheduler phase, set by the first edge that samples rst_core_n high after a core reset: A when that edge is also a
+  // clk_cfg edge, else B. A STATUS read samples on a clk_cfg edge, so it sees one parity of the scheduler's cycle in
+  // each phase.
+  longint cfg_edge_cycle;
+  longint core_start_cycle;
+  bit core_high_before;
+
+  always @(posedge clk_cfg) cfg_edge_cycle = cycle;
+
+  always @(posedge clk_core) begin
+    if (rst_core_n && !core_high_before) core_start_cycle = cycle;
+    core_high_before = rst_core_n;
+  end
+
+  function automatic string scheduler_phase();
+    return (core_start_cycle - cfg_edge_cycle) % 2 == 0 ? "A" : "B";
+  endfunction
+
+  // Read STATUS at the end of the random run. Sending must read 1 while the egress stream holds part of a frame
+  // through the whole read, and the model checks the three work bits against the frames owed.
+  task automatic random_end_read(output logic [31:0] status, input string where);
+    bit owed;
+    real read_ns;
+    longint start;
+    owed = model.frames_pending() > 0;
+    read_ns = $realtime;
+    start = cycle;
+    read_status(status);
+    model.check_work_bits(status, owed, model.frames_pending() > 0, read_ns, where);
+    if (egress_idle_cycle < start && !status[5])
+      fail($sformatf("%s: STATUS %h shows no sending while the egress stream held a frame through the read", where, status));
+  endtask
+
+  // Edges from the read address handshake to the edge that loads the answer, measured by status_calibrate. A STATUS
+  // read shows the state that the edge numbered read_address_cycle + status_lag - 1 left.
+  int status_lag;
+
+  function automatic string work_text(int active, int pending, int sending);
+    return $sformatf("%s%s%s", active < 0 ? "x" : $sformatf("%0d", active), pending < 0 ? "x" : $sformatf("%0d", pending),
+                     sending < 0 ? "x" : $sformatf("%0d", sending));
+  endfunction
+
+  // Compare active, pending and sending, where -1 leaves a bit open
+  task automatic expect_work(input logic [31:0] status, input int active, input int pending, input int sending,
+                             input string what);
+    if ((active >= 0 && status[2] !== active[0]) || (pending >= 0 && status[4] !== pending[0]) ||
+        (sending >= 0 && status[5] !== sending[0]))
+      fail($sformatf("status: %s: active, pending, sending read %b%b%b, expected %s", what, status[2], status[4], status[5],
+                     work_text(active, pending, sending)));
+  endtask
+
+  // Open the egress stream for the given cycles from the next edge on
+  task automatic egress_open(input int cycles);
+    #(SKEW_NS);
+    egress_stop = 0;
+    core_cycles(cycles);
+    #(SKEW_NS);
+    egress_stop = 1;
+  endtask
+
+  // Trigger fill frames with the egress stream stopped until one is not served. Its alive counter shows that, and its
+  // trigger then waits in the queue behind a full job queue. A frame takes about ten cycles of the E2E unit, so each
+  // trigger gets 100 cycles.
+  task automatic block_scheduler(output int waiting);
+    logic [63:0] word;
+    egress_stop = 1;
+    waiting = -1;
+    for (int f = 0; f < 16; f++) trigger(f);
+    wait_updates_sent();
+    core_cycles(200);
+    for (int f = 16; f < FILL_FRAMES && waiting < 0; f++) begin
+      trigger(f);
+      wait_updates_sent();
+      core_cycles(100);
+      read_descriptor(f, word);
+      if (word[63:56] === model.counter[f]) waiting = f;
+    end
+    if (waiting < 0) fail($sformatf("status: all %0d fill frames served with the egress stream stopped", FILL_FRAMES));
+    else note($sformatf("status: scheduler blocked, frame %0d waits in the queue", waiting));
+  endtask
+
+  // Clear run and set it again, which drops the triggers in the queue, and drop the waiting frame from the model
+  task automatic drop_queued(input int frame);
+    set_run(0);
+    core_cycles(4);
+    set_run(1);
+    if (frame < 0) return;
+    for (int i = model.event_queue.size() - 1; i >= 0; i--) begin
+      if (model.event_queue[i].frame == frame) begin
+        model.event_queue.delete(i);
+        break;
+      end
+    end
+  endtask
+
+  // Start a STATUS read and, the given cycles apart, a trigger, a tick or the release of the last egress beat. Start on a
+  // clk_cfg edge and keep the read's delay even, because a read starts only on a clk_cfg edge.
+  task automatic status_race(input int read_delay, input int other_delay, input int kind, output logic [31:0] status);
+    @(posedge clk_cfg);
+    fork
+      begin
+        core_cycles(other_delay);
+        case (kind)
+          0: egress_open(1);
+          1: begin
+            #(SKEW_NS);
+            trigger(SHORT_FRAME, 65);
+          end
+          3: tick_pulse();
+          default: begin
+            #(SKEW_NS);
+            trigger(PROBE_FRAME, 64);
+          end
+        endcase
+      end
+      begin
+        core_cycles(read_delay);
+        read_status(status);
+      end
+    join
+  endtask
+
+  // Find the read's lag from reads around the edge that takes the last beat of a frame, after which sending falls
+  task automatic status_calibrate();
+    logic [31:0] status;
+    int offset;
+    int lowest_one;
+    int highest_zero;
+    longint previous;
+    lowest_one = 1000;
+    highest_zero = -1000;
+    for (int k = -4; k <= 24; k++) begin
+      egress_stop = 1;
+      trigger(SHORT_FRAME, 65);
+      core_cycles(60);
+      egress_open(1);
+      core_cycles(4);
+      previous = last_beat_cycle;
+      status_race(4, 4 + k, 0, status);
+      core_cycles(4);
+      if (last_beat_cycle == previous) begin
+        fail("status: last beat of the calibration frame did not leave");
+        continue;
+      end
+      offset = int'(last_beat_cycle - read_address_cycle);
+      if (status[5] && offset < lowest_one) lowest_one = offset;
+      if (!status[5] && offset > highest_zero) highest_zero = offset;
+    end
+    egress_stop = 0;
+    if (lowest_one == 1000 || highest_zero == -1000 || highest_zero != lowest_one - 1) begin
+      fail($sformatf("status: no single edge at which sending falls: 1 from %0d, 0 up to %0d edges after the read address",
+                     lowest_one, highest_zero));
+      status_lag = -1;
+    end
+    else begin
+      status_lag = lowest_one;
+      note($sformatf("status: a STATUS read shows the state %0d edges after its read address handshake", status_lag - 1));
+    end
+  endtask
+
+  // Scheduler phases in which the sweeps ran
+  bit phases_swept[string];
+
+  // Check that a sweep read every cycle of its range in the current phase, but the one given as a gap
+  task automatic check_sweep(input bit covered[int], input int first, input int last, input string what,
+                             input int gap = -1000);
+    int missing;
+    missing = 0;
+    for (int c = first; c <= last; c++) begin
+      if (!covered.exists(c) && c != gap) begin
+        missing++;
+        fail($sformatf("status: no read %0d cycles after %s in scheduler phase %s", c, what, scheduler_phase()));
+      end
+    end
+    if (missing == 0)
+      note($sformatf("status: read every cycle from %0d to %0d after %s in scheduler phase %s", first, last, what,
+                     scheduler_phase()));
+  endtask
+
+  // Read STATUS at every cycle of one frame's way from its trigger to its last beat, one read for each frame. The
+  // scheduler's two-cycle phase is fixed against clk_cfg, so each offset from the trigger meets one parity of the
+  // scheduler's cycle, and the other parity needs the other phase.
+  task automatic status_commit_sweep();
+    logic [31:0] status;
+    longint sample;
+    int from_accept;
+    int span;
+    int last;
+    int delay;
+    bit covered[int];
+    trigger(SHORT_FRAME, 65);
+    wait_quiet();
+    span = int'(last_beat_cycle - accept_cycle);
+    last = span + 2;
+    delay = 2 * ((last + 8) / 2);
+    for (int k = status_lag + 4; k >= status_lag - last - 3; k--) begin
+      status_race(delay, delay + k, 1, status);
+      core_cycles(60);
+      sample = read_address_cycle + status_lag - 1;
+      from_accept = int'(sample - accept_cycle);
+      covered[from_accept] = 1;
+      if (sample < accept_cycle || sample >= last_beat_cycle) begin
+        expect_work(status, 0, 0, 0, $sformatf("read %0d cycles from the trigger, outside the frame", from_accept));
+      end
+      else if (!status[2] && status[5:4] == 2'b00) begin
+        fail($sformatf("status: read %0d cycles after the trigger and %0d before the last beat left shows no work in scheduler phase %s",
+                       from_accept, last_beat_cycle - sample, scheduler_phase()));
+      end
+    end
+    check_sweep(covered, -3, last, "the trigger");
+  endtask
+
+  // Read STATUS at every cycle of a wheel frame's way from its tick to its last beat. The tick passes the two edges
+  // of its synchronizer before the scheduler counts it, so only reads before that may show no work.
+  localparam int TICK_COUNTED = 2;
+
+  task automatic status_tick_sweep();
+    logic [31:0] status;
+    longint sample;
+    int from_tick;
+    int span;
+    int last;
+    int delay;
+    bit covered[int];
+
+    // Send a frame of period 1 at every tick
+    read_status(status);
+    model.current_slot = int'(status[24:16]);
+    write_descriptor(TICK_FRAME, descriptor_word(1, 1, 6, 8, 16, 3, 1, 6, 7));
+    insert_frame(TICK_FRAME, (model.current_slot + 1) % WHEEL_SLOTS);
+    tick_pulse();
+    wait_quiet();
+    span = int'(last_beat_cycle - tick_cycle);
+    last = span + 2;
+    delay = 2 * ((last + 8) / 2);
+    for (int k = status_lag + 4; k >= status_lag - last - 3; k--) begin
+      status_race(delay, delay + k, 3, status);
+      core_cycles(60);
+      sample = read_address_cycle + status_lag - 1;
+      from_tick = int'(sample - tick_cycle);
+      covered[from_tick] = 1;
+      if (sample < tick_cycle || sample >= last_beat_cycle) begin
+        expect_work(status, 0, 0, 0, $sformatf("read %0d cycles from the tick, outside the frame", from_tick));
+      end
+      else if (from_tick >= TICK_COUNTED && !status[2] && status[5:4] == 2'b00) begin
+        fail($sformatf("status: read %0d cycles after the tick and %0d before the last beat left shows no work in scheduler phase %s",
+                       from_tick, last_beat_cycle - sample, scheduler_phase()));
+      end
+    end
+    check_sweep(covered, -3, last, "the tick");
+
+    // Disable the frame, which the next walk drops from the wheel
+    write_descriptor(TICK_FRAME, descriptor_word(1, 0, 6, 8, 16, 3, 1, 6, 7));
+    tick_pulse();
+    wait_quiet();
+  endtask
+
+  // Trigger a frame at every cycle around the signal memory slot of a configuration write, with an update every cycle,
+  // and read STATUS in a read presented beside the write. The trigger's update writes the same signal. The read is
+  // answered after the write, so a trigger taken before the write's response is in the engine at the read's sample:
+  // with the scheduler blocked it waits in the queue and pending must read 1, and otherwise its frame must show as
+  // work while it is surely in flight through the whole read.
+  task automatic status_slot_sweep(input bit blocked);
+    logic [31:0] status;
+    logic [31:0] value;
+    logic [31:0] update_value;
+    logic [31:0] data;
+    int write_response;
+    int read_response;
+    int frame;
+    int offset;
+    bit covered[int];
+    longint previous;
+    longint write_answered;
+    longint read_answered;
+    longint write_taken;
+    longint queue_edge;
+    longint header_expected;
+    bit held;
+    string stalls;
+    frame = blocked ? PROBE_FRAME : SHORT_FRAME;
+    update_mode = 1;
+    update_low = 0;
+    update_high = 15;
+    core_cycles(20);
+    for (int k = 0; k <= 14; k++) begin
+      value = test_stream.word();
+      update_value = ~value;
+      previous = last_beat_cycle;
+      @(posedge clk_cfg);
+      ready_low_cycles = {};
+      ingress_logged = 1;
+      fork
+        begin
+          core_cycles(k);
+          #(SKEW_NS);
+          update_queue.push_back(update_beat(80, update_value, 1, frame));
+        end
+        cfg_write_read(16'h2000 + 16'(4 * 80), value, ADDR_STATUS, write_response, status, read_response);
+      join
+      if (write_response != OKAY || read_response != OKAY)
+        fail($sformatf("status: write of signal 80 and read of STATUS answered %0d and %0d", write_response, read_response));
+      write_answered = write_response_cycle;
+      read_answered = read_response_cycle;
+      model.write_signal(80, value, 4'hF, cfg_accept_ns, cfg_done_ns);
+      core_cycles(60);
+      ingress_logged = 0;
+      offset = int'(trigger_cycle - stall_cycle);
+      covered[offset] = 1;
+
+      // Check the slot's timing from the edge H that took the write: the stream stalls at H + 7 alone, and the
+      // update taken at H + 6 is held, written at A + 3 and pushes its trigger with that write
+      write_taken = write_address_cycle > write_data_cycle ? write_address_cycle : write_data_cycle;
+      stalls = "";
+      foreach (ready_low_cycles[i])
+        if (ready_low_cycles[i] > write_taken && ready_low_cycles[i] <= write_taken + 20)
+          stalls = {stalls, stalls == "" ? "" : ", ", $sformatf("H + %0d", ready_low_cycles[i] - write_taken)};
+      if (stalls != "H + 7")
+        fail($sformatf("status: s_upd_tready low at %s for a write of signal 80, expected H + 7 alone",
+                       stalls == "" ? "no edge" : stalls));
+
+      // The slot holds the update that would have been written in it, so that update and every later one are
+      // written after the configuration write
+      read_word(16'h2000 + 16'(4 * 80), data);
+      if (data !== (offset >= -1 ? update_value : value))
+        fail($sformatf("status: signal 80 holds %h after an update taken %0d cycles from the write's slot, expected the %s %h",
+                       data, offset, offset >= -1 ? "update's" : "write's", offset >= -1 ? update_value : value));
+      model.settle_signal(80, data, $realtime);
+
+      if (blocked) begin
+        if (trigger_cycle < write_answered)
+          expect_work(status, 1, 1, 1, $sformatf("trigger taken %0d cycles from the write's slot", offset));
+        drop_queued(-1);
+      end
+      else begin
+        // The quiet engine reads the frame's descriptor two edges after a queue edge of odd distance from S, else
+        // three, and its first placement seven edges later
+        held = trigger_cycle == write_taken + 6;
+        queue_edge = trigger_cycle + (held ? 3 : 2);
+        header_expected = queue_edge + ((queue_edge - core_start_cycle) % 2 == 1 ? 2 : 3) + 7 + SHORT_PLACEMENTS +
+                          SHORT_BEATS + 15;
+        if (last_beat_cycle != previous && header_rise_cycle != header_expected)
+          fail($sformatf("status: frame of a trigger taken at H + %0d%s rose at A + %0d, expected A + %0d (queue at A + %0d) in scheduler phase %s",
+                         trigger_cycle - write_taken, held ? ", held by the write's slot," : "",
+                         header_rise_cycle - trigger_cycle, header_expected - trigger_cycle, queue_edge - trigger_cycle,
+                         scheduler_phase()));
+      end
+      if (!blocked && trigger_cycle < write_answered && last_beat_cycle > read_answered && last_beat_cycle != previous &&
+               !status[2] && status[5:4] == 2'b00) begin
+        fail($sformatf("status: read beside a write shows no work, with a trigger taken %0d cycles from the write's slot in scheduler phase %s",
+                       offset, scheduler_phase()));
+      end
+    end
+    update_mode = 0;
+    wait_updates_sent();
+    // The stream takes no beat at the stall itself
+    check_sweep(covered, -3, 2, blocked ? "the slot of a write with the scheduler blocked" : "the slot of a write", 0);
+  endtask
+
+  // Read STATUS at every cycle from before a trigger is accepted until long after it has reached the queue
+  task automatic status_ingress_sweep();
+    logic [31:0] status;
+    longint sample;
+    int from_accept;
+    bit covered[int];
+    for (int k = status_lag + 3; k >= status_lag - 11; k--) begin
+      status_race(16, 16 + k, 2, status);
+      core_cycles(8);
+      sample = read_address_cycle + status_lag - 1;
+      from_accept = int'(sample - accept_cycle);
+      covered[from_accept] = 1;
+      expect_work(status, 1, from_accept >= 0, 1, $sformatf("read %0d cycles after the trigger was accepted", from_accept));
+      drop_queued(-1);
+    end
+    for (int c = -2; c <= 8; c++)
+      if (!covered.exists(c)) fail($sformatf("status: no read %0d cycles after the trigger of the ingress sweep", c));
+    note($sformatf("status: %0d reads of a trigger from %0d to %0d cycles after its acceptance", covered.num(), -2, 8));
+  endtask
+
+  // Offer triggers every cycle with the scheduler blocked and the event queue empty. The ingress takes as many as the
+  // queue has entries, one a cycle, and then holds the stream until clearing run drains the queue.
+  localparam int EVENT_QUEUE_ENTRIES = 16;
+
+  task automatic status_full_queue();
+    logic [31:0] status;
+    int taken;
+    trigger_cycles = {};
+    ingress_logged = 1;
+    repeat (EVENT_QUEUE_ENTRIES + 4) update_queue.push_back(update_beat(63, test_stream.word(), 1, PROBE_FRAME));
+    core_cycles(EVENT_QUEUE_ENTRIES + 20);
+    core_cycles(100);
+    ingress_logged = 0;
+    taken = trigger_cycles.size();
+    if (taken != EVENT_QUEUE_ENTRIES || trigger_cycles[taken - 1] - trigger_cycles[0] != EVENT_QUEUE_ENTRIES - 1)
+      fail($sformatf("status: %0d triggers taken in %0d cycles with the event queue empty and the scheduler blocked, expected %0d in %0d",
+                     taken, taken > 0 ? trigger_cycles[taken - 1] - trigger_cycles[0] + 1 : 0, EVENT_QUEUE_ENTRIES,
+                     EVENT_QUEUE_ENTRIES));
+    else
+      note($sformatf("status: %0d triggers taken in %0d cycles, then the stream held", taken, EVENT_QUEUE_ENTRIES));
+    if (!s_upd_tvalid || s_upd_tready || update_queue.size() != 3)
+      fail($sformatf("status: the update stream not held by a full event queue: valid %0d, ready %0d, %0d beats waiting",
+                     s_upd_tvalid, s_upd_tready, update_queue.size()));
+    read_status(status);
+    expect_work(status, 1, 1, 1, "event queue full, triggers held at the pin");
+
+    // Clear run, which drops one queued trigger a cycle and lets the held ones pass
+    drop_queued(-1);
+    wait_updates_sent(200);
+    core_cycles(10);
+    read_status(status);
+    expect_work(status, 1, 0, 1, "held triggers passed after the queue drained");
+  endtask
+
+  // Wait until pending reads 0 with the inputs stopped, letting a frame leave between reads, and clear run
+  task automatic stop_when_nothing_pending(input string what);
+    logic [31:0] status;
+    bit inputs_stopped;
+    int polls;
+    polls = 0;
+    forever begin
+      core_cycles(4);
+      inputs_stopped = update_queue.size() == 0 && !s_upd_tvalid;
+      read_status(status);
+      polls++;
+      if (inputs_stopped && !status[4]) break;
+      if (polls >= 300) begin
+        fail($sformatf("status: %s: pending still set after %0d reads", what, polls));
+        break;
+      end
+      egress_open(10);
+    end
+    set_run(0);
+    note($sformatf("status: %s: run cleared after %0d reads, sending %0d", what, polls, status[5]));
+  endtask
+
+  task automatic test_status();
+    logic [31:0] status;
+    logic [31:0] data;
+    logic [147:0] mbist_bits;
+    int frames[$];
+    int waiting;
+    int slot;
+    int polls;
+    int reads_drained;
+    bit drained;
+    bit ticked;
+    longint received;
+
+    // Keep bits 5:4 clear in the memory words at addresses 2 mod 8, so that a STATUS bit in their read data shows
+    fill_signals(0, 127);
+    for (int s = 2; s < 128; s += 8) write_signal(s, test_stream.word() & 32'hFFFF_FFCF);
+    write_layout(0, placement_word(3, 0, 32, 0));
+    write_layout(1, placement_word(7, 480, 32, 1));
+    for (int p = 2; p < 64; p += 8) write_layout(p, placement_word(p / 8, p, 8, p % 16 == 2));
+    write_layout(16, placement_word(20, 0, 16, 0));
+    write_layout(17, placement_word(9, 16, 12, 1));
+    write_layout(18, placement_word(11, 28, 20, 0));
+    for (int f = 0; f < FILL_FRAMES; f++) write_descriptor(f, descriptor_word(0, 1, f % 16, 64, 0, 2));
+    write_descriptor(PROBE_FRAME, descriptor_word(0, 0, 0, 8, 0, 0));
+    write_descriptor(SHORT_FRAME, descriptor_word(0, 1, 5, 8, 16, 3, 1, 6, 7));
+    for (int f = STALL_FIRST; f < STALL_FIRST + 4; f++) write_descriptor(f, descriptor_word(100, 1, f % 16, 8, 16, 3));
+    for (int f = STOP_FIRST; f < STOP_FIRST + 2 * STOP_FRAMES; f++) write_descriptor(f, descriptor_word(200, 1, f % 16, 64, 0, 2));
+
+    note("status: quiet after the reset");
+    read_status(status);
+    expect_work(status, 0, 0, 0, "after the reset");
+    set_run(1);
+
+    // Sweep a trigger, a tick and the slot of a write in both phases of the scheduler. A core reset released on a
+    // clk_cfg edge or one clk_core cycle later sets each phase. Measure when a STATUS read samples, from the
+    // m_egr_tvalid term of sending, in the first.
+    for (int length = 4; length <= 5; length++) begin
+      @(posedge clk_cfg);
+      pulse_core_reset(length);
+      wait_wheel_clear();
+      check_registers_after_core_reset();
+      set_run(1);
+      if (length == 4) begin
+        note("status: lag of a STATUS read");
+        status_calibrate();
+        if (status_lag < 0) return;
+      end
+      phases_swept[scheduler_phase()] = 1;
+      note($sformatf("status: sweeps in scheduler phase %s", scheduler_phase()));
+      status_commit_sweep();
+      status_tick_sweep();
+      status_slot_sweep(0);
+    end
+    if (phases_swept.num() != 2) fail("status: the sweeps ran in one scheduler phase only");
+
+    // Back up the egress stream until a trigger waits in the queue
+    note("status: a trigger queued behind a full job queue");
+    block_scheduler(waiting);
+    core_cycles(20);
+    read_status(status);
+    expect_work(status, 1, 1, 1, "trigger queued");
+    drop_queued(waiting);
+    read_status(status);
+    expect_work(status, 1, 0, 1, "scheduler blocked, queue empty");
+
+    note("status: triggers held by a full event queue");
+    status_full_queue();
+
+    note("status: a trigger in the update ingress");
+    status_ingress_sweep();
+    note("status: triggers held by the slot of a write, with the scheduler blocked");
+    status_slot_sweep(1);
+
+    note("status: memory reads at addresses 2 mod 8 with pending and sending set");
+    trigger(PROBE_FRAME, 64);
+    wait_updates_sent();
+    core_cycles(10);
+    read_status(status);
+    expect_work(status, 1, 1, 1, "before the memory reads");
+    for (int s = 2; s < 128; s += 8) begin
+      read_word(16'h2000 + 16'(4 * s), data);
+      if (!model.signal_may_hold(s, data, $realtime)) fail($sformatf("status: signal %0d reads %h, expected %h", s, data, model.value[s]));
+    end
+    for (int p = 2; p < 64; p += 8) begin
+      read_word(16'h4000 + 16'(4 * p), data);
+      if (data !== model.layout[p]) fail($sformatf("status: placement %0d reads %h, expected %h", p, data, model.layout[p]));
+    end
+    frames = {SHORT_FRAME};
+    for (int f = 1; f < FILL_FRAMES; f += 4) frames.push_back(f);
+    foreach (frames[i]) begin
+      read_word(16'h1000 + 16'(8 * frames[i]), data);
+      if (data !== model.descriptor[frames[i]][31:0])
+        fail($sformatf("status: descriptor %0d low word reads %h, expected %h", frames[i], data, model.descriptor[frames[i]][31:0]));
+    end
+    read_status(status);
+    expect_work(status, 1, 1, 1, "after the memory reads");
+
+    // Refused reads at addresses 2 mod 8 return 0: wheel memories while running and unmapped addresses
+    note("status: refused reads at addresses 2 mod 8 with pending and sending set");
+    read_word(16'h6000 + 16'(4 * 2), data, SLVERR);
+    read_word(16'h6800 + 16'(4 * 2), data, SLVERR);
+    foreach (REFUSED_AT_WORD_2[i]) read_word(REFUSED_AT_WORD_2[i], data, DECERR);
+    read_status(status);
+    expect_work(status, 1, 1, 1, "after the refused reads");
+    drop_queued(-1);
+
+    // Stall a walk on the full job queue and send a second tick
+    note("status: a tick waiting behind a walk stalled by the egress stream");
+    read_status(status);
+    model.current_slot = int'(status[24:16]);
+    for (int f = STALL_FIRST; f < STALL_FIRST + 4; f++) insert_frame(f, (model.current_slot + 1) % WHEEL_SLOTS);
+    tick_pulse();
+    core_cycles(20);
+    read_status(status);
+    expect_work(status, 1, 0, 1, "walk stalled, no tick waiting");
+    tick_pulse();
+    repeat (3) begin
+      read_status(status);
+      expect_work(status, 1, 1, 1, "tick waiting behind the stalled walk");
+      core_cycles(30);
+    end
+    egress_stop = 0;
+    wait_quiet();
+    check_slot();
+
+    // The wheel memories take accesses only while stopped, with sending set by a frame held at the output
+    note("status: wheel reads at addresses 2 mod 8 with sending set");
+    egress_stop = 1;
+    trigger(SHORT_FRAME, 65);
+    core_cycles(60);
     set_run(0);
+    read_status(status);
+    expect_work(status, 0, 0, 1, "stopped, frame held at the output");
+    slot = (model.current_slot + 2) % WHEEL_SLOTS;
+    while (slot % 8 != 2 || model.slot_list[slot].size() > 0) slot = (slot + 1) % WHEEL_SLOTS;
+    write_word(16'h6000 + 16'(4 * slot), 32'h0000_0146, OKAY);
+    write_word(16'h6800 + 16'(4 * 202), 32'h0000_80C9, OKAY);
+    expect_word(16'h6000 + 16'(4 * slot), 32'h0000_0146, 32'h81FF, "head at 2 mod 8 with sending set");
+    expect_word(16'h6800 + 16'(4 * 202), 32'h0000_80C9, 32'h81FF, "link at 2 mod 8 with sending set");
+    read_status(status);
+    expect_work(status, 0, 0, 1, "after the wheel reads");
+    egress_stop = 0;
+    wait_quiet();
+    set_run(1);
+
+    // Clear run once pending reads 0, with the egress stream held, and expect every frame
+    note("status: run cleared with triggers queued behind a held egress stream");
+    received = frames_received;
+    egress_stop = 1;
+    for (int f = 0; f < FILL_FRAMES; f++) trigger(f);
+    stop_when_nothing_pending("triggers");
+    core_cycles(100);
+    read_status(status);
+    expect_work(status, -1, 0, 1, "run cleared with the egress stream held");
+    egress_stop = 0;
+    wait_quiet();
+    if (frames_received - received != FILL_FRAMES)
+      fail($sformatf("status: %0d frames left after a stop with triggers queued, expected %0d", frames_received - received, FILL_FRAMES));
+
+    note("status: run cleared with a tick waiting behind a held egress stream");
+    set_run(1);
+    read_status(status);
+    model.current_slot = int'(status[24:16]);
+    for (int f = STOP_FIRST; f < STOP_FIRST + STOP_FRAMES; f++) insert_frame(f, (model.current_slot + 1) % WHEEL_SLOTS);
+    for (int f = STOP_FIRST + STOP_FRAMES; f < STOP_FIRST + 2 * STOP_FRAMES; f++)
+      insert_frame(f, (model.current_slot + 2) % WHEEL_SLOTS);
+    received = frames_received;
+    egress_stop = 1;
+    tick_pulse();
+    tick_pulse();
+    stop_when_nothing_pending("ticks");
+    core_cycles(100);
+    read_status(status);
+    expect_work(status, -1, 0, 1, "run cleared with walks held");
+    egress_stop = 0;
+    wait_quiet();
+    check_slot();
+    if (frames_received - received != 2 * STOP_FRAMES)
+      fail($sformatf("status: %0d frames left after a stop with a tick waiting, expected %0d", frames_received - received,
+                     2 * STOP_FRAMES));
+
+    note("status: core reset with pending and sending set");
+    set_run(1);
+    block_scheduler(waiting);
+    read_status(status);
+    expect_work(status, 1, 1, 1, "before the core reset");
+    pulse_core_reset(4);
+    egress_stop = 0;
+    wait_wheel_clear();
+    check_registers_after_core_reset();
+    read_status(status);
+    expect_work(status, 0, 0, 0, "after the core reset");
+
+    // MBIST keeps the queued trigger and counts a tick, and its end discards both
+    note("status: MBIST with a trigger queued and run set");
+    set_run(1);
+    block_scheduler(waiting);
+    read_status(status);
+    expect_work(status, 1, 1, 1, "before MBIST");
+    mbist_start(13'h1FFF);
+    polls = 0;
+    do begin
+      read_status(status);
+      polls++;
+    end while (!status[3] && polls < 100);
+    if (!status[3]) fail("status: STATUS.mbist never set after the start");
+
+    // MBIST refuses every memory access, here at addresses 2 mod 8 with pending set
+    read_word(16'h2000 + 16'(4 * 2), data, SLVERR);
+    read_word(16'h4000 + 16'(4 * 2), data, SLVERR);
+    read_word(16'h1000 + 16'(8 * 1), data, SLVERR);
+    read_word(16'h6000 + 16'(4 * 2), data, SLVERR);
+    read_word(16'h6800 + 16'(4 * 2), data, SLVERR);
+    read_word(ADDR_STATUS, status);
+    if (!status[3] || !status[4]) fail($sformatf("status: STATUS %h after the refused reads under MBIST, expected mbist and pending", status));
+    egress_stop = 0;
+    drained = 0;
+    ticked = 0;
+    reads_drained = 0;
+    while (status[3] && polls < 1000) begin
+      expect_work(status, -1, 1, drained ? 0 : -1, drained ? "during MBIST, drained" : "during MBIST");
+      if (!status[5]) drained = 1;
+      if (drained) reads_drained++;
+      if (drained && !ticked) begin
+        tick_pulse();
+        ticked = 1;
+      end
+      // Read without read_status, whose check of s_upd_tready would meet the end of MBIST inside the read
+      core_cycles(40);
+      read_word(ADDR_STATUS, status);
+      polls++;
+    end
+    note($sformatf("status: %0d STATUS reads under MBIST, %0d of them after the drain", polls, reads_drained));
+    if (!ticked || reads_drained < 10) fail($sformatf("status: only %0d reads after the drain under MBIST", reads_drained));
+    mbist_wait_done(mbist_bits, "with a trigger queued");
+    wait_wheel_clear(0);
+    read_status(status);
+    expect_work(status, 0, 0, 0, "after MBIST");
+    if (status[0]) fail("status: run still set after MBIST");
+    model.clear_memories($realtime);
+    sent_known = 0;
   endtask
 
   // Give each run a process of its own, which keeps every compiled process small
@@ -2800,6 +3611,14 @@
     end
   end
 
+  initial begin
+    @(test_started);
+    if (test_name == "status") begin
+      test_status();
+      ->test_finished;
+    end
+  end
+
   // Run selection and the verdict
 
   initial begin
@@ -2835,13 +3654,14 @@
       "mbist": limit_us = 600;
       "mbist_faults": limit_us = 1500;
       "random": limit_us = 900;
+      "status": limit_us = 900;
       default: limit_us = 900;
     endcase
     watchdog_ns = 64'(limit_us) * 1000;
     note($sformatf("test %s, seed %0d, clk_core %0.3f ns", test_name, seed, period_ns));
     start_engine();
     case (test_name)
-      "workload", "mbist", "mbist_faults", "resets", "collisions", "descriptors", "e2e", "streams", "random": begin
+      "workload", "mbist", "mbist_faults", "resets", "collisions", "descriptors", "e2e", "streams", "random", "status": begin
         fork
           @(test_finished);
           ->test_started;
@@ -2854,6 +3674,12 @@
     check_slot();
     check_sent();
     check_events(2'b00);
+    begin
+      logic [31:0] status;
+      read_status(status);
+      if (status[2] || status[5:4] !== 2'b00)
+        fail($sformatf("engine not quiet at the end: active %0d, pending %0d, sending %0d", status[2], status[4], status[5]));
+    end
     note($sformatf("%0d frames and %0d placements checked, %0d updates, %0d cycles", model.frames_checked,
                    model.placements_checked, updates_accepted, cycle));
     if (bench_errors + model.errors == 0) $display("BENCH PASS");
