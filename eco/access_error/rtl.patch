EVENTS bit 2 (access_error), IRQ_ENABLE bit 2 and IDCODE version 1

diff -ruN a/rtl/rbs_cfg_bridge.sv b/rtl/rbs_cfg_bridge.sv
--- a/rtl/rbs_cfg_bridge.sv
+++ b/rtl/rbs_cfg_bridge.sv
@@ -95,8 +95,8 @@
   logic [3:0]  strb_q;
   logic [31:0] desc_low_q;
 
-  logic [1:0]  events;
-  logic [1:0]  irq_enable;
+  logic [2:0]  events;
+  logic [2:0]  irq_enable;
   logic [31:0] sent;
 
   logic [3:0]  region;
@@ -146,6 +146,7 @@
   logic        ctrl_write;
   logic        events_write;
   logic        irq_enable_write;
+  logic        access_error;
   logic [31:0] register_data;
   logic        status_read;
   logic [31:0] status_work;
@@ -273,6 +274,10 @@
                    | (cfg_insert_req & cfg_insert_ack);
   assign answer = ((state == CHECK) & ~(act & decode_unit)) | unit_done;
 
+  // Flag an answer with SLVERR or DECERR, both of which have bit 1 set
+  // The terms are those that load the answer's response below.
+  assign access_error = (state == CHECK) ? decode_resp[1] : (unit_done & cfg_insert_req & cfg_insert_err);
+
   always_comb begin
     case (state)
       IDLE: begin
@@ -364,7 +369,7 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       run <= 1'b0;
-      irq_enable <= 2'b00;
+      irq_enable <= 3'b000;
     end else begin
       if (clear_start) begin
         run <= 1'b0;
@@ -372,7 +377,7 @@
         run <= wdata_q[0];
       end
       if (irq_enable_write) begin
-        irq_enable <= wdata_q[1:0];
+        irq_enable <= wdata_q[2:0];
       end
     end
   end
@@ -381,14 +386,14 @@
   // An event arriving in the cycle of its clear stays set.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      events <= 2'b00;
+      events <= 3'b000;
       sent <= '0;
       irq_pending <= 1'b0;
     end else begin
       if (events_write) begin
-        events <= (events & ~wdata_q[1:0]) | {ev_walk_limit, ev_overrun};
+        events <= (events & ~wdata_q[2:0]) | {access_error, ev_walk_limit, ev_overrun};
       end else begin
-        events <= events | {ev_walk_limit, ev_overrun};
+        events <= events | {access_error, ev_walk_limit, ev_overrun};
       end
       if (frame_sent) begin
         sent <= sent + 32'd1;
@@ -403,8 +408,8 @@
       WORD_ID: register_data = ID_VALUE;
       WORD_CTRL: register_data = {31'd0, run};
       WORD_STATUS: register_data = {7'd0, current_slot, 12'd0, mbist_hold, active, busy, run};
-      WORD_EVENTS: register_data = {30'd0, events};
-      WORD_IRQ_ENABLE: register_data = {30'd0, irq_enable};
+      WORD_EVENTS: register_data = {29'd0, events};
+      WORD_IRQ_ENABLE: register_data = {29'd0, irq_enable};
       WORD_SENT: register_data = sent;
       default: register_data = '0;
     endcase
diff -ruN a/rtl/rbs_pkg.sv b/rtl/rbs_pkg.sv
--- a/rtl/rbs_pkg.sv
+++ b/rtl/rbs_pkg.sv
@@ -72,7 +72,7 @@
   localparam int unsigned MACRO_EGRESS0 = 11;
 
   // TAP
-  localparam logic [31:0] IDCODE = 32'h0B51_0001;
+  localparam logic [31:0] IDCODE = 32'h1B51_0001;
   localparam logic [31:0] ID_VALUE = 32'h5242_5301;
 
 endpackage
