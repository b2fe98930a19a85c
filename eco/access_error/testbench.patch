Add the access error test (refusals of every kind with irq at its stated latency, INSERT swept over the walk of its frame, configuration and core resets swept over refused accesses), keep EVENTS bit 2 known to the model around every reset, check irq against it, read MBIST_STATUS busy and done through a run at random tck offsets, and compare IDCODE with the bench's own value, drawing every random value from the bench's test stream

--- a/tb/rbs_tb.sv
+++ b/tb/rbs_tb.sv
@@ -60,6 +60,10 @@
   localparam logic [3:0] IR_MBIST_STATUS = 4'b0011;
   localparam logic [3:0] IR_BYPASS = 4'b1111;
 
+  // Release 1.5 sets the version field to 1. The bench keeps its own value, so that a design with another IDCODE
+  // fails whatever its package says.
+  localparam logic [31:0] TAP_IDCODE = 32'h1B51_0001;
+
   // Ports
   logic clk_core = 1'b0;
   logic clk_cfg = 1'b0;
@@ -375,6 +379,36 @@
   int cfg_read_response;
   logic [31:0] cfg_read_data;
 
+  // Edges that first sample rst_core_n low and high again, and the take of the last access, numbered as cycle numbers
+  // them
+  longint core_fall_cycle;
+  longint core_rise_cycle;
+  longint cfg_taken_cycle;
+  bit core_low_before;
+
+  always @(posedge clk_core) begin
+    if (!rst_core_n && !core_low_before) core_fall_cycle = cycle;
+    if (rst_core_n && core_low_before) core_rise_cycle = cycle;
+    core_low_before = !rst_core_n;
+  end
+
+  // An error answer stands unless the slave gave it by itself or a core reset cleared it. The slave answers by itself
+  // when it took the access at or after the fall of rst_core_n and before the engine's reset flag cleared, which is
+  // at least two edges after the rise (the slave takes no access between four edges after the fall and five after the
+  // rise in the shortest reset), and a reset that falls after the take clears what the engine set.
+  function automatic bit answer_kept(longint taken);
+    if (taken < 0 || core_fall_cycle > taken) return 0;
+    return core_rise_cycle > core_fall_cycle && taken > core_rise_cycle + 2;
+  endfunction
+
+  // Whether the engine could refuse an access at all. It answers OKAY, outside MBIST, to every access of a signal
+  // value, to reads of the registers and to whole writes of CTRL, EVENTS and IRQ_ENABLE.
+  function automatic bit may_refuse(bit write, logic [15:0] address, logic [3:0] strobe);
+    if (address >= 16'h2000 && address < 16'h4000) return 0;
+    if (!write) return address[15:2] > ADDR_SENT[15:2];
+    return strobe != 4'hF || !(address[15:2] inside {ADDR_CTRL[15:2], ADDR_EVENTS[15:2], ADDR_IRQ_ENABLE[15:2]});
+  endfunction
+
   task automatic cfg_transfer(input cfg_request_t request);
     bit aw_done;
     bit w_done;
@@ -391,6 +425,11 @@
     int r_waited;
     logic [1:0] b_held;
     logic [33:0] r_held;
+    longint write_taken;
+    longint read_taken;
+    bit kept;
+    write_taken = -1;
+    read_taken = -1;
     cfg_write_response = TIMED_OUT;
     cfg_read_response = TIMED_OUT;
     cfg_read_data = '0;
@@ -487,6 +526,8 @@
         if (!request.do_write) cfg_accept_ns = $realtime;
       end
       if (request.do_write && aw_done && w_done && cfg_accept_ns < 0) cfg_accept_ns = $realtime;
+      if (request.do_write && aw_done && w_done && write_taken < 0) write_taken = cycle;
+      if (request.do_read && ar_done && read_taken < 0) read_taken = cycle;
       if (b_done && r_done) break;
 
       #(SKEW_NS);
@@ -514,6 +555,19 @@
     end
     if (model.trace) $display("[%0.1f ns] trace: access %h/%h taken after %0d and answered after %0d clk_cfg cycles",
                               $realtime, request.write_address, request.read_address, cfg_handshake_cycles, cycles);
+
+    // Pass the answers to the model. A write that a configuration reset cut after the slave took it may have been done.
+    cfg_taken_cycle = request.do_write ? write_taken : read_taken;
+    if (request.do_write) begin
+      kept = answer_kept(write_taken);
+      model.answer(cfg_write_response, kept, may_refuse(1, request.write_address, request.strobe));
+      if (cfg_write_response == OKAY || (cfg_write_response < 0 && kept)) begin
+        if (request.write_address[15:2] == ADDR_EVENTS[15:2]) model.write_events(request.write_data, cfg_write_response != OKAY);
+        if (request.write_address[15:2] == ADDR_IRQ_ENABLE[15:2])
+          model.write_irq_enable(request.write_data, cfg_write_response != OKAY);
+      end
+    end
+    if (request.do_read) model.answer(cfg_read_response, answer_kept(read_taken), may_refuse(0, request.read_address, 4'hF));
     #(SKEW_NS);
     s_cfg_bready = 1'b1;
     s_cfg_rready = 1'b1;
@@ -728,6 +782,7 @@
     rst_core_n = 1'b1;
     core_release_cycle = cycle;
     model.clear_engine();
+    model.clear_registers();
     sent_known = 1;
     rx_data = {};
     rx_keep = {};
@@ -829,6 +884,8 @@
     logic [31:0] events;
     read_word(ADDR_EVENTS, events);
     if (events[1:0] !== expected) fail($sformatf("EVENTS %b, expected %b", events[1:0], expected));
+    if (events[31:3] !== 29'h0) fail($sformatf("EVENTS %h sets a bit above 2", events));
+    model.check_access_error(events, "EVENTS");
   endtask
 
   // Reset everything and wait for the wheel clear
@@ -846,6 +903,7 @@
     trst_n = 1'b1;
     core_release_cycle = cycle;
     model.clear_engine();
+    model.clear_registers();
     tap_reset_tms();
     wait_wheel_clear(0);
     expect_word(ADDR_ID, ID_VALUE, '1, "ID");
@@ -969,7 +1027,7 @@
   task automatic check_idcode(input string when);
     logic [147:0] data;
     tap_dr(32, '0, data);
-    if (data[31:0] !== IDCODE) fail($sformatf("IDCODE %s: %h, expected %h", when, data[31:0], IDCODE));
+    if (data[31:0] !== TAP_IDCODE) fail($sformatf("IDCODE %s: %h, expected %h", when, data[31:0], TAP_IDCODE));
   endtask
 
   // tdo leaves its flop on the rising edge of tck only
@@ -1202,8 +1260,8 @@
 
   task automatic check_registers_after_core_reset();
     expect_word(ADDR_CTRL, 32'h0, 32'h1, "CTRL after a core reset");
-    expect_word(ADDR_IRQ_ENABLE, 32'h0, 32'h3, "IRQ_ENABLE after a core reset");
-    expect_word(ADDR_EVENTS, 32'h0, 32'h3, "EVENTS after a core reset");
+    expect_word(ADDR_IRQ_ENABLE, 32'h0, 32'h7, "IRQ_ENABLE after a core reset");
+    expect_word(ADDR_EVENTS, 32'h0, 32'h7, "EVENTS after a core reset");
     expect_word(ADDR_SENT, 32'h0, '1, "SENT after a core reset");
     expect_word(ADDR_STATUS, 32'h0, 32'h01FF_0030, "STATUS slot, pending and sending after a core reset");
     if (irq !== 1'b0) fail("irq high after a core reset");
@@ -2389,7 +2447,8 @@
     for (int pause = 1; pause <= 2; pause++) begin
       tap_ir_paused(IR_IDCODE, pause);
       tap_dr_paused(32, '0, 5, pause, data);
-      if (data[31:0] !== IDCODE) fail($sformatf("IDCODE with a pause of %0d cycles: %h, expected %h", pause, data[31:0], IDCODE));
+      if (data[31:0] !== TAP_IDCODE)
+        fail($sformatf("IDCODE with a pause of %0d cycles: %h, expected %h", pause, data[31:0], TAP_IDCODE));
     end
 
     // Update the instruction straight after Capture-IR, which loads 0101 and so BYPASS
@@ -3613,6 +3672,662 @@
     sent_known = 0;
   endtask
 
+  // Access errors
+
+  // Tick overrun and walk limit as the access error test expects them in EVENTS bits 1:0
+  logic [1:0] engine_events;
+  int refusals_checked;
+
+  // Read EVENTS, compare bits 2:0 and the model's bit 2, and then irq
+  task automatic expect_events(input logic [2:0] expected, input string what);
+    logic [31:0] events;
+    read_word(ADDR_EVENTS, events);
+    if (events !== {29'h0, expected})
+      fail($sformatf("access_error: EVENTS reads %h after %s, expected %h", events, what, expected));
+    model.check_access_error(events, {"access_error: ", what});
+    cfg_cycles(4);
+    model.check_irq(irq, engine_events, {"access_error: ", what});
+  endtask
+
+  // Latency of irq, in clk_cfg cycles from the take of an access to the clk_cfg edge that loads irq: for an error of
+  // the access check and a write of EVENTS or IRQ_ENABLE, and for an INSERT that the scheduler refuses, which depends
+  // on the scheduler's phase. The bench first sees the change one clk_cfg edge later.
+  localparam int IRQ_CHECK_CYCLES = 4;
+  localparam int IRQ_INSERT_CYCLES_A = 6;
+  localparam int IRQ_INSERT_CYCLES_B = 7;
+
+  // First clk_cfg edge at which the bench saw irq change
+  longint irq_change_cycle;
+  logic irq_before;
+
+  always @(posedge clk_cfg) begin
+    if (irq !== irq_before) irq_change_cycle = cycle;
+    irq_before = irq;
+  end
+
+  function automatic int insert_irq_cycles();
+    return scheduler_phase() == "A" ? IRQ_INSERT_CYCLES_A : IRQ_INSERT_CYCLES_B;
+  endfunction
+
+  // Whether irq follows access_error alone, with bit 2 enabled and the engine's events masked
+  function automatic bit irq_follows_access_error();
+    return model.irq_enable[2] && !model.irq_enable_open && (engine_events & model.irq_enable[1:0]) == 2'b00;
+  endfunction
+
+  // Check that irq changed to the given value exactly at its latency after the take of an access. Wait two clk_cfg
+  // edges first, so that a late change is seen.
+  task automatic expect_irq_edge(input longint taken, input int latency, input logic value, input string what);
+    cfg_cycles(2);
+    if (irq !== value)
+      fail($sformatf("access_error: irq %b after %s, expected %b", irq, what, value));
+    else if (irq_change_cycle != taken + 2 * latency + 2)
+      fail($sformatf("access_error: irq %s %0.1f clk_cfg cycles after the take of %s, expected %0d", value ? "rose" : "fell",
+                     real'(irq_change_cycle - 2 - taken) / 2.0, what, latency));
+  endtask
+
+  // Check that a refusal set access_error alone, and clear it. Where irq follows access_error, it must rise and fall
+  // at the stated latency after the refused access and the clear.
+  task automatic expect_refusal(input string what, input longint taken = -1, input int latency = IRQ_CHECK_CYCLES);
+    bit watch;
+    watch = taken >= 0 && irq_follows_access_error();
+    if (watch) expect_irq_edge(taken, latency, 1'b1, what);
+    expect_events({1'b1, engine_events}, what);
+    write_word(ADDR_EVENTS, 32'h0000_0004, OKAY);
+    if (watch) expect_irq_edge(cfg_taken_cycle, IRQ_CHECK_CYCLES, 1'b0, {what, ", cleared"});
+    expect_events({1'b0, engine_events}, {what, ", cleared"});
+    refusals_checked++;
+  endtask
+
+  task automatic refused_write(input logic [15:0] address, input logic [31:0] data, input int expected, input string what,
+                               input logic [3:0] strobe = 4'hF);
+    write_word(address, data, expected, strobe);
+    expect_refusal(what, cfg_taken_cycle);
+  endtask
+
+  task automatic refused_read(input logic [15:0] address, input int expected, input string what);
+    logic [31:0] data;
+    read_word(address, data, expected);
+    expect_refusal(what, cfg_taken_cycle);
+  endtask
+
+  // Read STATUS and compare run, busy and active before a wheel access
+  task automatic expect_wheel_state(input logic [2:0] expected, input string what);
+    logic [31:0] status;
+    read_word(ADDR_STATUS, status);
+    if (status[2:0] !== expected)
+      fail($sformatf("access_error: %s: STATUS run, busy, active read %b%b%b, expected %b%b%b", what, status[0],
+                     status[1], status[2], expected[0], expected[1], expected[2]));
+  endtask
+
+  // Answers of refused accesses cut by a configuration reset, by kind (DECERR, INSERT) and outcome (answered,
+  // dropped after the take, dropped before it)
+  int cut_counts[2][3];
+
+  // Start a write on a clk_cfg edge and pulse the configuration reset the given clk_core cycles later
+  task automatic cut_by_cfg_reset(input logic [15:0] address, input logic [31:0] data, input int offset,
+                                  output int response);
+    @(posedge clk_cfg);
+    fork
+      begin
+        core_cycles(6);
+        cfg_write(address, data, 4'hF, response);
+      end
+      begin
+        core_cycles(offset);
+        pulse_cfg_reset(4);
+      end
+    join
+    core_cycles(16);
+  endtask
+
+  // Check a refused write cut like a write that the bridge did or did not take, and clear access_error
+  task automatic check_cut_refusal(input int kind, input int expected, input int response, input bit taken, input int offset);
+    logic [31:0] events;
+    string what;
+    string write_outcome;
+    what = "DECERR write";
+    if (kind) what = "refused INSERT";
+    what = $sformatf("%s cut by a configuration reset %0d cycles in", what, offset);
+    write_outcome = "not done";
+    if (taken) write_outcome = "done";
+    read_word(ADDR_EVENTS, events);
+    if (events[2] !== taken)
+      fail($sformatf("access_error: %s: access_error %b, but a write of IRQ_ENABLE at the same point was %s", what,
+                     events[2], write_outcome));
+    if (response == expected) begin
+      cut_counts[kind][0]++;
+      if (!taken) fail($sformatf("access_error: %s: answered, but a write at the same point was not done", what));
+    end
+    else if (response == ABANDONED) begin
+      cut_counts[kind][taken ? 1 : 2]++;
+    end
+    else begin
+      fail($sformatf("access_error: %s: response %0d", what, response));
+    end
+    write_word(ADDR_EVENTS, 32'h4, OKAY);
+    expect_events(3'b000, {what, ", cleared"});
+  endtask
+
+  // Sweep a core reset over a DECERR access, from before the fall of rst_core_n to after its rise, one clk_core cycle
+  // a step, with access_error set beforehand. The reset clears access_error. The slave answers an access that it took
+  // while the engine's reset was coming or held with SLVERR by itself, which sets nothing, so access_error reads 1
+  // afterwards only if the engine answered DECERR to an access taken after the fall.
+  task automatic core_reset_sweep(input int length, input bit write);
+    logic [31:0] data;
+    logic [31:0] events;
+    int response;
+    int events_response;
+    longint taken;
+    bit expected;
+    string what;
+    int outcomes[4];
+    outcomes = '{0, 0, 0, 0};
+    for (int offset = -12; offset <= length + 10; offset++) begin
+      read_word(16'h8000, data, DECERR);
+      @(posedge clk_cfg);
+      fork
+        begin
+          core_cycles(12);
+          if (write) cfg_write(16'h7000, 32'h0, 4'hF, response);
+          else cfg_read(16'h7000, data, response);
+          taken = cfg_taken_cycle;
+        end
+        begin
+          core_cycles(12 + offset);
+          pulse_core_reset(length);
+        end
+      join
+
+      // Read EVENTS once the slave takes accesses again
+      for (int tries = 0; tries < 4; tries++) begin
+        cfg_read(ADDR_EVENTS, events, events_response);
+        if (events_response == OKAY) break;
+      end
+      what = $sformatf("a DECERR %s taken %0d cycles after rst_core_n fell for %0d cycles", write ? "write" : "read",
+                       taken - core_fall_cycle, length);
+      expected = response == DECERR && taken > core_fall_cycle;
+      if (events_response != OKAY) fail($sformatf("access_error: EVENTS read after %s: response %0d", what, events_response));
+      else if (response != DECERR && response != SLVERR) fail($sformatf("access_error: %s answered %0d", what, response));
+      else if (events[2] !== expected)
+        fail($sformatf("access_error: %s answered %s and leaves access_error %b, expected %b", what,
+                       response == DECERR ? "DECERR" : "SLVERR", events[2], expected));
+      model.check_access_error(events, {"access_error: ", what});
+      if (irq !== 1'b0) fail($sformatf("access_error: irq high after %s", what));
+      outcomes[{response == DECERR, taken > core_fall_cycle}]++;
+    end
+    note($sformatf("access_error: core resets of %0d cycles: SLVERR to %0d accesses taken before the fall and %0d after it, DECERR to %0d before and %0d after",
+                   length, outcomes[0], outcomes[1], outcomes[2], outcomes[3]));
+    foreach (outcomes[i])
+      if (outcomes[i] == 0) fail($sformatf("access_error: the core reset sweep of %0d cycles missed a case", length));
+  endtask
+
+  // Frames of the walk over which INSERT is swept
+  localparam int WALK_FIRST = 220;
+  localparam int WALK_FRAMES = 6;
+  localparam int WALK_TARGET = WALK_FIRST + 2;
+
+  // Last edge after the tick at which the INSERT is refused on a quiet engine, by scheduler phase. The k-th frame of
+  // the list is refused up to 2k + 2 edges after the tick in phase A and 2k + 1 in phase B, and taken one edge later.
+  localparam int WALK_REFUSED_LAST_A = 2 * (WALK_TARGET - WALK_FIRST + 1) + 2;
+  localparam int WALK_REFUSED_LAST_B = 2 * (WALK_TARGET - WALK_FIRST + 1) + 1;
+
+  // Sweep an INSERT of a listed frame over the walk that drops it from the wheel, one clk_core cycle a step. The
+  // INSERT is refused while the frame is listed or being walked and taken once the walk has left it, and either way
+  // the walk visits the rest of the list, which clears their listed bits.
+  task automatic insert_walk_sweep(output int refused_step);
+    logic [31:0] status;
+    logic [31:0] word;
+    logic [63:0] descriptor;
+    int response;
+    int slot;
+    int from_tick;
+    longint insert_taken;
+    int answers[int];
+    int answers_refused_last;
+    int last_refused;
+    int first_taken;
+    int stated_last;
+    refused_step = -1;
+    for (int f = WALK_FIRST; f < WALK_FIRST + WALK_FRAMES; f++) write_descriptor(f, descriptor_word(1, 0, 0, 8, 0, 0));
+    for (int k = 0; k <= 16; k++) begin
+      slot = (model.current_slot + 1) % WHEEL_SLOTS;
+      for (int f = WALK_FIRST + WALK_FRAMES - 1; f >= WALK_FIRST; f--) insert_frame(f, slot);
+      word = '0;
+      word[8:0] = 9'(WALK_TARGET);
+      word[24:16] = 9'((slot + 1) % WHEEL_SLOTS);
+      @(posedge clk_cfg);
+      fork
+        begin
+          core_cycles(24 - k);
+          tick_pulse();
+        end
+        begin
+          core_cycles(24);
+          cfg_write(ADDR_INSERT, word, 4'hF, response);
+        end
+      join
+      insert_taken = cfg_taken_cycle;
+      from_tick = int'(insert_taken - tick_cycle);
+      answers[from_tick] = response;
+      if (response == SLVERR && (refused_step < 0 || from_tick > answers_refused_last)) begin
+        refused_step = k;
+        answers_refused_last = from_tick;
+      end
+      if (response == OKAY) void'(model.insert(WALK_TARGET, (slot + 1) % WHEEL_SLOTS));
+      else if (response != SLVERR) fail($sformatf("access_error: INSERT taken %0d cycles after the tick: response %0d", from_tick, response));
+
+      // Check the listed bits after the walk
+      core_cycles(60);
+      for (int f = WALK_TARGET; f < WALK_FIRST + WALK_FRAMES; f++) begin
+        read_descriptor(f, descriptor);
+        if (descriptor[55] !== model.listed[f])
+          fail($sformatf("access_error: frame %0d listed %b after the walk, with its INSERT taken %0d cycles after the tick and answered %0d",
+                         f, descriptor[55], from_tick, response));
+      end
+      if (response == SLVERR)
+        expect_refusal($sformatf("an INSERT taken %0d cycles after the tick of its frame's walk", from_tick), insert_taken,
+                       insert_irq_cycles());
+
+      // Walk the next slot, which drops the frame if the INSERT was taken
+      tick_pulse();
+      core_cycles(40);
+    end
+
+    // Refused up to a point in the walk and taken after it
+    last_refused = -1000;
+    first_taken = 1000;
+    foreach (answers[c]) begin
+      if (answers[c] == SLVERR && c > last_refused) last_refused = c;
+      if (answers[c] == OKAY && c < first_taken) first_taken = c;
+    end
+    if (last_refused > first_taken || last_refused < 0 || first_taken == 1000)
+      fail($sformatf("access_error: INSERT during the walk refused up to %0d cycles after the tick and taken from %0d",
+                     last_refused, first_taken));
+    else note($sformatf("access_error: INSERT of the third frame of a walk refused up to %0d cycles after the tick, taken from %0d, in scheduler phase %s",
+                        last_refused, first_taken, scheduler_phase()));
+
+    // Compare the boundary with the stated edges
+    stated_last = scheduler_phase() == "A" ? WALK_REFUSED_LAST_A : WALK_REFUSED_LAST_B;
+    if (last_refused != stated_last || first_taken != stated_last + 1)
+      fail($sformatf("access_error: INSERT of the third frame of a walk refused up to %0d cycles after the tick and taken from %0d in scheduler phase %s, stated up to %0d and from %0d",
+                     last_refused, first_taken, scheduler_phase(), stated_last, stated_last + 1));
+  endtask
+
+  // A frame of a list written through heads and links is not listed, so INSERT takes it with OKAY during its walk as
+  // well, and moves it out of that list. Drive it at the step at which INSERT was refused last in a list that INSERT
+  // built.
+  task automatic insert_software_list(input int step);
+    logic [31:0] word;
+    int response;
+    int slot;
+    set_run(0);
+    wait_quiet();
+    slot = (model.current_slot + 1) % WHEEL_SLOTS;
+    write_word(16'h6000 + 16'(4 * slot), 32'h8000 | 32'(WALK_FIRST), OKAY);
+    for (int f = WALK_FIRST; f < WALK_FIRST + WALK_FRAMES - 1; f++)
+      write_word(16'h6800 + 16'(4 * f), 32'h8000 | 32'(f + 1), OKAY);
+    write_word(16'h6800 + 16'(4 * (WALK_FIRST + WALK_FRAMES - 1)), 32'h0, OKAY);
+    model.slot_list[slot] = {};
+    for (int f = WALK_FIRST; f < WALK_FIRST + WALK_FRAMES; f++) model.slot_list[slot].push_back(f);
+    set_run(1);
+    word = '0;
+    word[8:0] = 9'(WALK_TARGET);
+    word[24:16] = 9'((slot + 1) % WHEEL_SLOTS);
+    @(posedge clk_cfg);
+    fork
+      begin
+        core_cycles(24 - step);
+        tick_pulse();
+      end
+      begin
+        core_cycles(24);
+        cfg_write(ADDR_INSERT, word, 4'hF, response);
+      end
+    join
+    if (response != OKAY)
+      fail($sformatf("access_error: INSERT of a frame in a list written by software, taken %0d cycles after the tick of its walk: response %0d",
+                     cfg_taken_cycle - tick_cycle, response));
+    else begin
+      void'(model.insert(WALK_TARGET, (slot + 1) % WHEEL_SLOTS));
+      note($sformatf("access_error: INSERT of a frame in a list written by software taken with OKAY %0d cycles after the tick of its walk",
+                     cfg_taken_cycle - tick_cycle));
+    end
+    core_cycles(60);
+    tick_pulse();
+    core_cycles(40);
+  endtask
+
+  // Frames of the access error test besides the fill frames of the status test
+  localparam int CYCLE_FIRST = 60;
+  localparam int INSERT_FRAME = 210;
+
+  task automatic test_access_error();
+    logic [31:0] data;
+    logic [31:0] status;
+    logic [63:0] word;
+    logic [147:0] mbist_bits;
+    logic [15:0] unmapped[8];
+    int response;
+    int waiting;
+    int slot;
+    int polls;
+    int busy_reads;
+    int list[$];
+    bit taken;
+    logic level;
+    string walk_phase;
+    int step;
+
+    engine_events = 2'b00;
+    refusals_checked = 0;
+
+    // Release a core reset at a known point, which sets the scheduler's phase that INSERT's latency depends on
+    @(posedge clk_cfg);
+    pulse_core_reset(4);
+    wait_wheel_clear(0);
+
+    note("access_error: EVENTS and IRQ_ENABLE after the reset");
+    expect_events(3'b000, "the reset");
+    expect_word(ADDR_IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE after the reset");
+
+    // Read back every value of IRQ_ENABLE, with other bits written 1
+    note("access_error: IRQ_ENABLE read-back");
+    for (int value = 0; value < 8; value++) begin
+      write_word(ADDR_IRQ_ENABLE, 32'hFFFF_FFF8 | 32'(value), OKAY);
+      expect_word(ADDR_IRQ_ENABLE, 32'(value), '1, "IRQ_ENABLE read-back");
+      expect_events(3'b000, $sformatf("IRQ_ENABLE %b with no event", value[2:0]));
+    end
+
+    // Set up the fill frames of the status test and two disabled frames
+    fill_signals(0, 127);
+    write_layout(0, placement_word(3, 0, 32, 0));
+    write_layout(1, placement_word(7, 480, 32, 1));
+    for (int f = 0; f < FILL_FRAMES; f++) write_descriptor(f, descriptor_word(0, 1, f % 16, 64, 0, 2));
+    write_descriptor(INSERT_FRAME, descriptor_word(0, 0, 0, 8, 0, 0));
+    for (int f = CYCLE_FIRST; f < CYCLE_FIRST + 2; f++) write_descriptor(f, descriptor_word(4, 0, 0, 8, 0, 0));
+
+    // Answer OKAY to accesses of every kind, with bit 2 enabled
+    note("access_error: OKAY answers of every kind");
+    write_word(ADDR_IRQ_ENABLE, 32'h4, OKAY);
+    read_word(ADDR_ID, data);
+    read_word(ADDR_CTRL, data);
+    read_word(ADDR_STATUS, data);
+    read_word(ADDR_EVENTS, data);
+    read_word(ADDR_IRQ_ENABLE, data);
+    read_word(ADDR_INSERT, data);
+    read_word(ADDR_SENT, data);
+    write_word(ADDR_CTRL, 32'h0, OKAY);
+    write_word(ADDR_EVENTS, 32'h0, OKAY);
+    expect_events(3'b000, "OKAY register accesses");
+    write_signal(100, test_stream.word());
+    write_signal(101, test_stream.word(), 4'b0101);
+    read_word(16'h2000 + 16'(4 * 101), data);
+    write_layout(20, placement_word(9, 16, 12, 1));
+    read_word(16'h4000 + 16'(4 * 20), data);
+    read_descriptor(INSERT_FRAME, word);
+    write_descriptor(INSERT_FRAME, descriptor_word(0, 0, 1, 8, 0, 0));
+    expect_events(3'b000, "OKAY memory accesses");
+    read_status(status);
+    model.current_slot = int'(status[24:16]);
+    slot = (model.current_slot + 300) % WHEEL_SLOTS;
+    write_word(16'h6000 + 16'(4 * 400), 32'h0, OKAY);
+    read_word(16'h6000 + 16'(4 * 400), data);
+    write_word(16'h6800 + 16'(4 * 400), 32'h0, OKAY);
+    read_word(16'h6800 + 16'(4 * 400), data);
+    insert_frame(INSERT_FRAME, slot);
+    expect_events(3'b000, "OKAY wheel accesses and INSERT");
+
+    // Refusals of the register check
+    note("access_error: partial strobes outside the signal values");
+    refused_write(ADDR_CTRL, 32'h0, SLVERR, "a partial strobe on CTRL", 4'b0001);
+    refused_write(ADDR_EVENTS, 32'h4, SLVERR, "a partial strobe on EVENTS", 4'b0001);
+    refused_write(ADDR_IRQ_ENABLE, 32'h4, SLVERR, "a partial strobe on IRQ_ENABLE", 4'b1110);
+    refused_write(ADDR_INSERT, 32'h0, SLVERR, "a partial strobe on INSERT", 4'b0111);
+    refused_write(16'h1000 + 16'(8 * 50), 32'h0, SLVERR, "a partial strobe on a descriptor", 4'b0011);
+    refused_write(16'h4000 + 16'(4 * 300), 32'h0, SLVERR, "a partial strobe on a placement", 4'b1110);
+    refused_write(16'h6000 + 16'(4 * 400), 32'h0, SLVERR, "a partial strobe on a wheel head", 4'b0000);
+    expect_word(ADDR_IRQ_ENABLE, 32'h4, '1, "IRQ_ENABLE after a refused write");
+
+    note("access_error: writes to ID, STATUS and SENT");
+    refused_write(ADDR_ID, 32'h0, SLVERR, "a write to ID");
+    refused_write(ADDR_STATUS, 32'hFFFF_FFFF, SLVERR, "a write to STATUS");
+    refused_write(ADDR_SENT, 32'h0, SLVERR, "a write to SENT");
+
+    note("access_error: a refused commit and a refused placement write");
+    write_descriptor(50, descriptor_word(0, 1, 0, 0, 0, 0));
+    expect_refusal("a commit of length 0", cfg_taken_cycle);
+    write_layout(30, placement_word(1, 500, 32, 0));
+    expect_refusal("a placement past bit 511", cfg_taken_cycle);
+
+    note("access_error: DECERR on unmapped addresses");
+    unmapped = '{16'h001C, 16'h0020, 16'h0FFC, 16'h7000, 16'h7FFC, 16'h8000, 16'hC004, 16'hFFFC};
+    foreach (unmapped[i]) begin
+      refused_write(unmapped[i], 32'h0000_0004, DECERR, $sformatf("a write to %h", unmapped[i]));
+      refused_read(unmapped[i], DECERR, $sformatf("a read of %h", unmapped[i]));
+    end
+
+    // Refusals of the INSERT unit, which answers when it is done
+    note("access_error: INSERT of a listed frame");
+    insert_frame(INSERT_FRAME, (slot + 1) % WHEEL_SLOTS);
+    expect_refusal("an INSERT of a listed frame", cfg_taken_cycle, insert_irq_cycles());
+
+    note("access_error: wheel accesses and INSERT while run is 1");
+    set_run(1);
+    expect_wheel_state(3'b001, "run set");
+    refused_read(16'h6000 + 16'(4 * 400), SLVERR, "a head read while run is 1");
+    refused_write(16'h6800 + 16'(4 * 400), 32'h0, SLVERR, "a link write while run is 1");
+    insert_frame(INSERT_FRAME, (slot + 2) % WHEEL_SLOTS);
+    expect_refusal("an INSERT of a listed frame while run is 1", cfg_taken_cycle, insert_irq_cycles());
+
+    note("access_error: INSERT during the walk of its frame");
+    walk_phase = scheduler_phase();
+    insert_walk_sweep(step);
+    insert_software_list(step);
+
+    // Hold frame jobs behind a stopped egress stream, then clear run, which keeps active set
+    note("access_error: wheel accesses while active is 1");
+    block_scheduler(waiting);
+    set_run(0);
+    for (int i = model.event_queue.size() - 1; i >= 0; i--) begin
+      if (model.event_queue[i].frame == waiting) begin
+        model.event_queue.delete(i);
+        break;
+      end
+    end
+    expect_wheel_state(3'b100, "frame jobs held with run cleared");
+    refused_read(16'h6800 + 16'(4 * 400), SLVERR, "a link read while active is 1");
+    refused_write(16'h6000 + 16'(4 * 400), 32'h0, SLVERR, "a head write while active is 1");
+    egress_stop = 0;
+    wait_quiet();
+
+    // Set both engine events with a cyclic list of disabled frames and ticks during its walk
+    note("access_error: walk limit and tick overrun");
+    read_status(status);
+    model.current_slot = int'(status[24:16]);
+    slot = (model.current_slot + 1) % WHEEL_SLOTS;
+    write_word(16'h6000 + 16'(4 * slot), 32'h8000 | 32'(CYCLE_FIRST), OKAY);
+    write_word(16'h6800 + 16'(4 * CYCLE_FIRST), 32'h8000 | 32'(CYCLE_FIRST + 1), OKAY);
+    write_word(16'h6800 + 16'(4 * (CYCLE_FIRST + 1)), 32'h8000 | 32'(CYCLE_FIRST), OKAY);
+    list = {};
+    for (int i = 0; i < 600; i++) list.push_back(CYCLE_FIRST + i % 2);
+    model.slot_list[slot] = list;
+    set_run(1);
+    tick_pulse(2, 2);
+    core_cycles(8);
+    repeat (7) tick_pulse(2, 2);
+    tick_raw(2, 2);
+    wait_quiet(20000);
+    core_cycles(64);
+    set_run(0);
+    check_slot();
+    model.walk_limit = 0;
+    engine_events = 2'b11;
+    expect_events(3'b011, "the walk limit and the tick overrun");
+
+    // Clear bits one group at a time with bit 2 alone enabled
+    note("access_error: RW1C and irq with both engine events set");
+    refused_read(16'h8000, DECERR, "a DECERR with both engine events set");
+    read_word(16'h8000, data, DECERR);
+    expect_events(3'b111, "a DECERR with both engine events set");
+    if (irq !== 1'b1) fail("access_error: irq low with access_error set and enabled");
+    write_word(ADDR_EVENTS, 32'h0, OKAY);
+    expect_events(3'b111, "writing 0 to EVENTS");
+    write_word(ADDR_EVENTS, 32'hFFFF_FFF8, OKAY);
+    expect_events(3'b111, "writing 1 to the bits above 2");
+    write_word(ADDR_EVENTS, 32'h4, OKAY);
+    expect_events(3'b011, "writing 1 to bit 2");
+    if (irq !== 1'b0) fail("access_error: irq high after the clear of bit 2 with only bit 2 enabled");
+    read_word(16'h8000, data, DECERR);
+    expect_events(3'b111, "a second DECERR");
+    write_word(ADDR_EVENTS, 32'h3, OKAY);
+    engine_events = 2'b00;
+    expect_events(3'b100, "writing 1 to bits 1:0");
+
+    // Rise and fall of irq with the enables
+    note("access_error: irq against IRQ_ENABLE");
+    for (int value = 0; value < 8; value++) begin
+      level = irq;
+      write_word(ADDR_IRQ_ENABLE, 32'(value), OKAY);
+      if (level !== value[2])
+        expect_irq_edge(cfg_taken_cycle, IRQ_CHECK_CYCLES, value[2], $sformatf("a write of IRQ_ENABLE %b", value[2:0]));
+      expect_events(3'b100, $sformatf("IRQ_ENABLE %b with access_error set", value[2:0]));
+      if (irq !== value[2]) fail($sformatf("access_error: irq %b with IRQ_ENABLE %b and EVENTS 100", irq, value[2:0]));
+    end
+    write_word(ADDR_IRQ_ENABLE, 32'h4, OKAY);
+    write_word(ADDR_EVENTS, 32'h4, OKAY);
+    expect_irq_edge(cfg_taken_cycle, IRQ_CHECK_CYCLES, 1'b0, "the clear with bit 2 enabled");
+    expect_events(3'b000, "the clear with bit 2 enabled");
+    if (irq !== 1'b0) fail("access_error: irq high after access_error was cleared");
+    insert_frame(INSERT_FRAME, (slot + 3) % WHEEL_SLOTS);
+    expect_irq_edge(cfg_taken_cycle, insert_irq_cycles(), 1'b1, "a refused INSERT with bit 2 enabled");
+    expect_events(3'b100, "a refused INSERT with bit 2 enabled");
+    if (irq !== 1'b1) fail("access_error: irq low after a refused INSERT with bit 2 enabled");
+    write_word(ADDR_IRQ_ENABLE, 32'h3, OKAY);
+    expect_irq_edge(cfg_taken_cycle, IRQ_CHECK_CYCLES, 1'b0, "disabling bit 2");
+    expect_events(3'b100, "disabling bit 2");
+    if (irq !== 1'b0) fail("access_error: irq high after bit 2 was disabled");
+    write_word(ADDR_EVENTS, 32'h4, OKAY);
+    expect_events(3'b000, "the clear with bit 2 disabled");
+
+    // Sweep a configuration reset over three accesses started at the same point: a write of IRQ_ENABLE, whose
+    // value shows whether the bridge took the access before the reset reached it, then a DECERR write and a refused
+    // INSERT, each of which must set access_error exactly when the write was taken.
+    note("access_error: configuration reset over an access");
+    cut_counts = '{'{0, 0, 0}, '{0, 0, 0}};
+    write_word(ADDR_IRQ_ENABLE, 32'h0, OKAY);
+    for (int offset = 0; offset < 28; offset++) begin
+      cut_by_cfg_reset(ADDR_IRQ_ENABLE, 32'h5, offset, response);
+      read_word(ADDR_IRQ_ENABLE, data);
+      taken = data[2:0] == 3'b101;
+      if (!taken && data[2:0] != 3'b000)
+        fail($sformatf("access_error: IRQ_ENABLE reads %h after a write of 5 cut %0d cycles in", data, offset));
+      if (response == OKAY && !taken) fail($sformatf("access_error: write of IRQ_ENABLE answered OKAY %0d cycles in, but not done", offset));
+      write_word(ADDR_IRQ_ENABLE, 32'h0, OKAY);
+      expect_events(3'b000, $sformatf("a write of IRQ_ENABLE cut by a configuration reset %0d cycles in", offset));
+      cut_by_cfg_reset(16'h7000, 32'h0, offset, response);
+      check_cut_refusal(0, DECERR, response, taken, offset);
+      cut_by_cfg_reset(ADDR_INSERT, 32'(INSERT_FRAME), offset, response);
+      check_cut_refusal(1, SLVERR, response, taken, offset);
+    end
+    note($sformatf("access_error: DECERR writes cut by a configuration reset: %0d answered, %0d dropped after the take, %0d dropped before it",
+                   cut_counts[0][0], cut_counts[0][1], cut_counts[0][2]));
+    note($sformatf("access_error: refused INSERTs cut by a configuration reset: %0d answered, %0d dropped after the take, %0d dropped before it",
+                   cut_counts[1][0], cut_counts[1][1], cut_counts[1][2]));
+    for (int kind = 0; kind < 2; kind++)
+      if (cut_counts[kind][1] == 0 || cut_counts[kind][2] == 0)
+        fail($sformatf("access_error: the configuration reset sweep of kind %0d (DECERR, INSERT) missed a case", kind));
+
+    note("access_error: core reset over a DECERR access");
+    core_reset_sweep(4, 1);
+    core_reset_sweep(5, 0);
+    core_reset_sweep(8, 1);
+    wait_wheel_clear(0);
+
+    // Repeat the INSERT sweep in the other phase of the scheduler
+    note("access_error: INSERT during the walk of its frame, other scheduler phase");
+    @(posedge clk_cfg);
+    pulse_core_reset(5);
+    wait_wheel_clear(0);
+    if (scheduler_phase() == walk_phase) fail($sformatf("access_error: scheduler still in phase %s", walk_phase));
+    set_run(1);
+    write_word(ADDR_IRQ_ENABLE, 32'h4, OKAY);
+    insert_walk_sweep(step);
+    set_run(0);
+    wait_quiet();
+
+    // A core reset clears both bit 2s and irq; the wheel clear then refuses wheel accesses
+    note("access_error: core reset with access_error set and enabled");
+    write_word(ADDR_IRQ_ENABLE, 32'h4, OKAY);
+    read_word(16'hFFFC, data, DECERR);
+    expect_events(3'b100, "a DECERR before a core reset");
+    if (irq !== 1'b1) fail("access_error: irq low before the core reset");
+    pulse_core_reset(4);
+    core_cycles(48);
+    check_registers_after_core_reset();
+    note("access_error: wheel accesses while busy is 1");
+    expect_wheel_state(3'b010, "wheel clear");
+    refused_read(16'h6000 + 16'(4 * 400), SLVERR, "a head read while busy is 1");
+    refused_write(16'h6800 + 16'(4 * 400), 32'h0, SLVERR, "a link write while busy is 1");
+    wait_wheel_clear(0);
+
+    // MBIST refuses every memory access and INSERT, and its end keeps access_error
+    note("access_error: memory accesses and INSERT while MBIST owns the engine");
+    mbist_start(13'h1FFF);
+    polls = 0;
+    do begin
+      read_word(ADDR_STATUS, status);
+      polls++;
+    end while (!status[3] && polls < 100);
+    if (!status[3]) fail("access_error: STATUS.mbist never set after the start");
+    refused_read(16'h2000 + 16'(4 * 5), SLVERR, "a signal read under MBIST");
+    refused_write(16'h2000 + 16'(4 * 5), 32'h0, SLVERR, "a signal write under MBIST");
+    refused_read(16'h4000 + 16'(4 * 20), SLVERR, "a placement read under MBIST");
+    refused_write(16'h4000 + 16'(4 * 20), placement_word(1, 0, 8, 0), SLVERR, "a placement write under MBIST");
+    refused_read(16'h1000 + 16'(8 * 3), SLVERR, "a descriptor read under MBIST");
+    refused_write(16'h1004 + 16'(8 * 3), 32'h0, SLVERR, "a descriptor commit under MBIST");
+    refused_read(16'h6000 + 16'(4 * 7), SLVERR, "a head read under MBIST");
+    refused_write(16'h6800 + 16'(4 * 7), 32'h0, SLVERR, "a link write under MBIST");
+    write_word(ADDR_INSERT, 32'(INSERT_FRAME), SLVERR);
+    expect_events(3'b100, "an INSERT under MBIST");
+    read_word(ADDR_STATUS, status);
+    if (!status[3]) fail("access_error: MBIST ended before the last refused access");
+
+    // Capture busy and done after a random rest in Run-Test/Idle, so that the captures fall on every phase of
+    // clk_core. A run in progress must read busy on every capture until done rises. The two bits cross into tck
+    // through flops of their own, so one capture at the end may show both at 0 or both at 1.
+    note("access_error: MBIST_STATUS busy and done through the run");
+    tap_ir(IR_MBIST_STATUS);
+    busy_reads = 0;
+    do begin
+      tap_idle(test_stream.range(4));
+      tap_dr(2, '0, mbist_bits);
+      if (mbist_bits[1:0] === 2'b01) busy_reads++;
+    end while (mbist_bits[1:0] === 2'b01 && busy_reads < 1000);
+    if (mbist_bits[1:0] === 2'b00 || mbist_bits[1:0] === 2'b11) begin
+      tap_idle(test_stream.range(4));
+      tap_dr(2, '0, mbist_bits);
+    end
+    if (mbist_bits[1:0] !== 2'b10)
+      fail($sformatf("access_error: MBIST_STATUS shows busy %b and done %b after %0d reads with busy alone",
+                     mbist_bits[0], mbist_bits[1], busy_reads));
+    else if (busy_reads < 20) fail($sformatf("access_error: only %0d reads of MBIST_STATUS showed busy", busy_reads));
+    note($sformatf("access_error: %0d reads of MBIST_STATUS showed busy before done", busy_reads));
+    mbist_wait_done(mbist_bits, "with refused accesses");
+    wait_wheel_clear(0);
+    model.clear_memories($realtime);
+    sent_known = 0;
+    expect_events(3'b100, "the end of MBIST");
+    write_word(ADDR_EVENTS, 32'h4, OKAY);
+    expect_events(3'b000, "the clear after MBIST");
+
+    note("access_error: IDCODE through the TAP");
+    tap_reset_tms();
+    check_idcode("after Test-Logic-Reset by tms");
+    tap_ir(IR_IDCODE);
+    check_idcode("with the IDCODE instruction");
+    note($sformatf("access_error: %0d refusals checked, each set access_error and was cleared", refusals_checked));
+  endtask
+
   // Give each run a process of its own, which keeps every compiled process small
   event test_started;
   event test_finished;
@@ -3697,6 +4412,14 @@
     end
   end
 
+  initial begin
+    @(test_started);
+    if (test_name == "access_error") begin
+      test_access_error();
+      ->test_finished;
+    end
+  end
+
   // Run selection and the verdict
 
   initial begin
@@ -3733,13 +4456,15 @@
       "mbist_faults": limit_us = 1500;
       "random": limit_us = 900;
       "status": limit_us = 900;
+      "access_error": limit_us = 1500;
       default: limit_us = 900;
     endcase
     watchdog_ns = 64'(limit_us) * 1000;
     note($sformatf("test %s, seed %0d, clk_core %0.3f ns", test_name, seed, period_ns));
     start_engine();
     case (test_name)
-      "workload", "mbist", "mbist_faults", "resets", "collisions", "descriptors", "e2e", "streams", "random", "status": begin
+      "workload", "mbist", "mbist_faults", "resets", "collisions", "descriptors", "e2e", "streams", "random", "status",
+      "access_error": begin
         fork
           @(test_finished);
           ->test_started;
@@ -3752,6 +4477,7 @@
     check_slot();
     check_sent();
     check_events(2'b00);
+    if (model.access_error_open) fail("EVENTS access_error unknown to the model at the end of the test");
     begin
       logic [31:0] status;
       read_status(status);
