Add the access error test, check EVENTS bit 2 and irq against the model, and compare IDCODE with the bench's own value

--- a/tb/rbs_tb.sv
+++ b/tb/rbs_tb.sv
@@ -26,6 +26,10 @@
   localparam logic [3:0] IR_MBIST_STATUS = 4'b0011;
   localparam logic [3:0] IR_BYPASS = 4'b1111;
 
+  // Release 1.5 sets the version field to 1. The bench keeps its own value, so that a design with another IDCODE
+  // fails whatever its package says.
+  localparam logic [31:0] TAP_IDCODE = 32'h1B51_0001;
+
   // Ports
   logic clk_core = 1'b0;
   logic clk_cfg = 1'b0;
@@ -281,6 +285,13 @@
   int cfg_read_response;
   logic [31:0] cfg_read_data;
 
+  // Edges of rst_core_n, to find the answers that a core reset met or just preceded
+  int core_reset_falls;
+  longint core_reset_rise_cycle;
+
+  always @(negedge rst_core_n) core_reset_falls++;
+  always @(posedge rst_core_n) core_reset_rise_cycle = cycle;
+
   task automatic cfg_transfer(input cfg_request_t request);
     bit aw_done;
     bit w_done;
@@ -297,6 +308,11 @@
     int r_waited;
     logic [1:0] b_held;
     logic [33:0] r_held;
+    int falls;
+    bit core_reset_met;
+    bit cut;
+    falls = core_reset_falls;
+    core_reset_met = !rst_core_n;
     cfg_write_response = TIMED_OUT;
     cfg_read_response = TIMED_OUT;
     cfg_read_data = '0;
@@ -416,6 +432,20 @@
     end
     if (model.trace) $display("[%0.1f ns] trace: access %h/%h taken after %0d and answered after %0d clk_cfg cycles",
                               $realtime, request.write_address, request.read_address, cfg_handshake_cycles, cycles);
+
+    // Pass the answers to the model
+    // The slave may still answer an access by itself shortly after a core reset ends, as wait_wheel_clear allows
+    // for, so a refusal within 40 cycles of the release leaves access_error open.
+    core_reset_met |= core_reset_falls != falls;
+    cut = cycle - core_reset_rise_cycle < 40;
+    if (request.do_write) begin
+      model.answer(cfg_write_response, core_reset_met, cut);
+      if (cfg_write_response == OKAY && request.write_address[15:2] == ADDR_EVENTS[15:2])
+        model.write_events(request.write_data);
+      if (cfg_write_response == OKAY && request.write_address[15:2] == ADDR_IRQ_ENABLE[15:2])
+        model.write_irq_enable(request.write_data);
+    end
+    if (request.do_read) model.answer(cfg_read_response, core_reset_met, cut);
     #(SKEW_NS);
     s_cfg_bready = 1'b1;
     s_cfg_rready = 1'b1;
@@ -618,6 +648,7 @@
     rst_core_n = 1'b1;
     core_release_cycle = cycle;
     model.clear_engine();
+    model.clear_registers();
     sent_known = 1;
     rx_data = {};
     rx_keep = {};
@@ -719,6 +750,8 @@
     logic [31:0] events;
     read_word(ADDR_EVENTS, events);
     if (events[1:0] !== expected) fail($sformatf("EVENTS %b, expected %b", events[1:0], expected));
+    if (events[31:3] !== 29'h0) fail($sformatf("EVENTS %h sets a bit above 2", events));
+    model.check_access_error(events, "EVENTS");
   endtask
 
   // Reset everything and wait for the wheel clear
@@ -732,6 +765,7 @@
     trst_n = 1'b1;
     core_release_cycle = cycle;
     model.clear_engine();
+    model.clear_registers();
     tap_reset_tms();
     wait_wheel_clear(0);
     expect_word(ADDR_ID, ID_VALUE, '1, "ID");
@@ -855,7 +889,7 @@
   task automatic check_idcode(input string when);
     logic [147:0] data;
     tap_dr(32, '0, data);
-    if (data[31:0] !== IDCODE) fail($sformatf("IDCODE %s: %h, expected %h", when, data[31:0], IDCODE));
+    if (data[31:0] !== TAP_IDCODE) fail($sformatf("IDCODE %s: %h, expected %h", when, data[31:0], TAP_IDCODE));
   endtask
 
   // tdo leaves its flop on the rising edge of tck only
@@ -1088,8 +1122,8 @@
 
   task automatic check_registers_after_core_reset();
     expect_word(ADDR_CTRL, 32'h0, 32'h1, "CTRL after a core reset");
-    expect_word(ADDR_IRQ_ENABLE, 32'h0, 32'h3, "IRQ_ENABLE after a core reset");
-    expect_word(ADDR_EVENTS, 32'h0, 32'h3, "EVENTS after a core reset");
+    expect_word(ADDR_IRQ_ENABLE, 32'h0, 32'h7, "IRQ_ENABLE after a core reset");
+    expect_word(ADDR_EVENTS, 32'h0, 32'h7, "EVENTS after a core reset");
     expect_word(ADDR_SENT, 32'h0, '1, "SENT after a core reset");
     expect_word(ADDR_STATUS, 32'h0, 32'h01FF_0030, "STATUS slot, pending and sending after a core reset");
     if (irq !== 1'b0) fail("irq high after a core reset");
@@ -2050,7 +2084,8 @@
     for (int pause = 1; pause <= 2; pause++) begin
       tap_ir_paused(IR_IDCODE, pause);
       tap_dr_paused(32, '0, 5, pause, data);
-      if (data[31:0] !== IDCODE) fail($sformatf("IDCODE with a pause of %0d cycles: %h, expected %h", pause, data[31:0], IDCODE));
+      if (data[31:0] !== TAP_IDCODE)
+        fail($sformatf("IDCODE with a pause of %0d cycles: %h, expected %h", pause, data[31:0], TAP_IDCODE));
     end
 
     // Update the instruction straight after Capture-IR, which loads 0101 and so BYPASS
@@ -2912,6 +2947,397 @@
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
+  // Check that a refusal set access_error alone, and clear it
+  task automatic expect_refusal(input string what);
+    expect_events({1'b1, engine_events}, what);
+    write_word(ADDR_EVENTS, 32'h0000_0004, OKAY);
+    expect_events({1'b0, engine_events}, {what, ", cleared"});
+    refusals_checked++;
+  endtask
+
+  task automatic refused_write(input logic [15:0] address, input logic [31:0] data, input int expected, input string what,
+                               input logic [3:0] strobe = 4'hF);
+    write_word(address, data, expected, strobe);
+    expect_refusal(what);
+  endtask
+
+  task automatic refused_read(input logic [15:0] address, input int expected, input string what);
+    logic [31:0] data;
+    read_word(address, data, expected);
+    expect_refusal(what);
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
+    int list[$];
+    bit taken;
+    int core_answers[2];
+
+    engine_events = 2'b00;
+    refusals_checked = 0;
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
+    write_signal(100, $urandom());
+    write_signal(101, $urandom(), 4'b0101);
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
+    expect_refusal("a commit of length 0");
+    write_layout(30, placement_word(1, 500, 32, 0));
+    expect_refusal("a placement past bit 511");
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
+    expect_refusal("an INSERT of a listed frame");
+
+    note("access_error: wheel accesses and INSERT while run is 1");
+    set_run(1);
+    expect_wheel_state(3'b001, "run set");
+    refused_read(16'h6000 + 16'(4 * 400), SLVERR, "a head read while run is 1");
+    refused_write(16'h6800 + 16'(4 * 400), 32'h0, SLVERR, "a link write while run is 1");
+    insert_frame(INSERT_FRAME, (slot + 2) % WHEEL_SLOTS);
+    expect_refusal("an INSERT of a listed frame while run is 1");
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
+      write_word(ADDR_IRQ_ENABLE, 32'(value), OKAY);
+      expect_events(3'b100, $sformatf("IRQ_ENABLE %b with access_error set", value[2:0]));
+      if (irq !== value[2]) fail($sformatf("access_error: irq %b with IRQ_ENABLE %b and EVENTS 100", irq, value[2:0]));
+    end
+    write_word(ADDR_IRQ_ENABLE, 32'h4, OKAY);
+    write_word(ADDR_EVENTS, 32'h4, OKAY);
+    expect_events(3'b000, "the clear with bit 2 enabled");
+    if (irq !== 1'b0) fail("access_error: irq high after access_error was cleared");
+    insert_frame(INSERT_FRAME, (slot + 3) % WHEEL_SLOTS);
+    expect_events(3'b100, "a refused INSERT with bit 2 enabled");
+    if (irq !== 1'b1) fail("access_error: irq low after a refused INSERT with bit 2 enabled");
+    write_word(ADDR_IRQ_ENABLE, 32'h3, OKAY);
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
+    // Sweep a core reset over a read of ID, which the slave answers by itself while the core is in reset
+    note("access_error: core reset over an access");
+    core_answers = '{0, 0};
+    for (int offset = 0; offset < 12; offset++) begin
+      fork
+        begin
+          core_cycles(6);
+          cfg_read(ADDR_ID, data, response);
+        end
+        begin
+          core_cycles(offset);
+          pulse_core_reset(4);
+        end
+      join
+      if (response == OKAY) core_answers[0]++;
+      else if (response == SLVERR) core_answers[1]++;
+      else fail($sformatf("access_error: read of ID cut by a core reset %0d cycles in: response %0d", offset, response));
+      wait_wheel_clear(0);
+      expect_events(3'b000, $sformatf("a read of ID cut by a core reset %0d cycles in", offset));
+    end
+    note($sformatf("access_error: reads of ID under core resets: %0d OKAY, %0d SLVERR", core_answers[0], core_answers[1]));
+    if (core_answers[1] == 0) fail("access_error: no read of ID was answered SLVERR during a core reset");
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
@@ -2996,6 +3422,14 @@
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
@@ -3031,13 +3465,15 @@
       "mbist_faults": limit_us = 1500;
       "random": limit_us = 900;
       "status": limit_us = 900;
+      "access_error": limit_us = 600;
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
