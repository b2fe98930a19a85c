STATUS bits 4 (pending) and 5 (sending), entered only into a register read of STATUS

diff -ruN a/rtl/rbs_cfg_bridge.sv b/rtl/rbs_cfg_bridge.sv
--- a/rtl/rbs_cfg_bridge.sv
+++ b/rtl/rbs_cfg_bridge.sv
@@ -28,6 +28,8 @@
   input  logic        frame_sent,
   input  logic        mbist_hold,
   input  logic        clear_start,
+  input  logic        work_pending,
+  input  logic        sending,
 
   output logic        cfg_sig_req,
   output logic        cfg_sig_write,
@@ -145,6 +147,8 @@
   logic        events_write;
   logic        irq_enable_write;
   logic [31:0] register_data;
+  logic        status_read;
+  logic [31:0] status_work;
   logic        unit_done;
   logic [31:0] unit_data;
 
@@ -406,6 +410,12 @@
     endcase
   end
 
+  // Add the work bits of a STATUS read
+  // The word index is also the low address of every memory access, so the bits enter only a register read of
+  // STATUS that is answered from the check state, and never a memory read or a finished answer.
+  assign status_read = act_local & ~write_q & (word == WORD_STATUS);
+  assign status_work = status_read ? {26'd0, sending, work_pending, 4'd0} : 32'd0;
+
   // Select the unit's read data
   always_comb begin
     if (cfg_sig_req) begin
@@ -423,7 +433,7 @@
   always_ff @(posedge clk) begin
     if (state == CHECK) begin
       ans_resp <= decode_resp;
-      ans_rdata <= register_data;
+      ans_rdata <= register_data | status_work;
     end else if (unit_done) begin
       ans_resp <= (cfg_insert_req & cfg_insert_err) ? RESP_SLVERR : RESP_OKAY;
       ans_rdata <= unit_data;
diff -ruN a/rtl/rbs_scheduler.sv b/rtl/rbs_scheduler.sv
--- a/rtl/rbs_scheduler.sv
+++ b/rtl/rbs_scheduler.sv
@@ -60,6 +60,7 @@
   output logic [8:0]  current_slot,
   output logic        ev_overrun,
   output logic        ev_walk_limit,
+  output logic        ticks_pending,
   output logic        idle
 );
 
@@ -218,6 +219,9 @@
     end
   end
 
+  // Flag a counted tick that has not been walked
+  assign ticks_pending = (pending != 3'd0);
+
   // Follow the walk cursor
   assign cursor_wait_now = cursor_wait & ~(odd & c_start);
   assign cursor_known = ~(odd & a_wheel);
diff -ruN a/rtl/rbs_top.sv b/rtl/rbs_top.sv
--- a/rtl/rbs_top.sv
+++ b/rtl/rbs_top.sv
@@ -118,6 +118,10 @@
   logic       scheduler_idle;
   logic       datapath_idle;
   logic       engine_idle;
+  logic       ticks_pending;
+  logic       trigger_open;
+  logic       work_pending;
+  logic       sending;
 
   // Event queue
   logic       evq_push;
@@ -382,6 +386,8 @@
     .frame_sent(frame_sent),
     .mbist_hold(mbist_hold),
     .clear_start(clear_start),
+    .work_pending(work_pending),
+    .sending(sending),
     .cfg_sig_req(cfg_sig_req),
     .cfg_sig_write(cfg_sig_write),
     .cfg_sig_addr(cfg_sig_addr),
@@ -447,6 +453,7 @@
     .cfg_sig_strb(cfg_sig_strb),
     .cfg_sig_ack(cfg_sig_ack),
     .cfg_sig_rdata(cfg_sig_rdata),
+    .trigger_open(trigger_open),
     .idle(ingress_idle)
   );
 
@@ -520,6 +527,7 @@
     .current_slot(current_slot),
     .ev_overrun(ev_overrun),
     .ev_walk_limit(ev_walk_limit),
+    .ticks_pending(ticks_pending),
     .idle(scheduler_idle)
   );
 
@@ -647,6 +655,11 @@
   // before hold rose and has not yet left its unit.
   assign engine_idle = bridge_idle & ingress_idle & scheduler_idle & datapath_idle;
 
+  // Work bits of STATUS
+  // Bit 4 covers all that clearing run discards, and bit 5 everything that still has to leave on the egress stream.
+  assign work_pending = ticks_pending | evq_valid | trigger_open;
+  assign sending = ~datapath_idle;
+
   rbs_mbist_ctrl u_mbist (
     .clk(clk_core),
     .rst_n(core_rst_n),
diff -ruN a/rtl/rbs_upd_ingress.sv b/rtl/rbs_upd_ingress.sv
--- a/rtl/rbs_upd_ingress.sv
+++ b/rtl/rbs_upd_ingress.sv
@@ -30,6 +30,7 @@
   input  logic [3:0]       cfg_sig_strb,
   output logic             cfg_sig_ack,
   output logic [31:0]      cfg_sig_rdata,
+  output logic             trigger_open,
   output logic             idle
 );
 
@@ -212,4 +213,7 @@
 
   assign idle = ~update_valid & ~port_valid & ~config_busy;
 
+  // Flag a trigger that has been accepted and not yet pushed into the event queue
+  assign trigger_open = (update_valid & update_trigger) | (port_valid & port_push);
+
 endmodule
