Release 1.6 and 2.2: trst_n resets the TAP without tck, the egress stream reads eight words ahead, and a partial
signal write that meets a packer read of its word holds the packer once

diff -ruN a/rtl/rbs_egress.sv b/rtl/rbs_egress.sv
--- a/rtl/rbs_egress.sv
+++ b/rtl/rbs_egress.sv
@@ -20,9 +20,10 @@
   output logic        idle
 );
 
-  // Words read ahead of the output register. Four cover the read latency, so the stream
-  // runs at one beat a cycle.
-  localparam int unsigned DEPTH = 4;
+  // Words read ahead of the output register. A word takes five cycles from its read request
+  // to the output register (request, macro read, read register, entry, output register), so
+  // eight entries keep the stream at one beat a cycle.
+  localparam int unsigned DEPTH = 8;
 
   logic [8:0]  read_ptr;
   logic [8:0]  land_ptr;
@@ -82,7 +83,7 @@
 
     rbs_clock_gate u_entry_gate (
       .clk(clk),
-      .enable(in_flight[1] && land_ptr[1:0] == 2'(e)),
+      .enable(in_flight[1] && land_ptr[2:0] == 3'(e)),
       .test_enable(scan_en),
       .clk_gated(entry_clk)
     );
@@ -95,7 +96,7 @@
   end
 
   assign available = land_ptr != out_ptr;
-  assign next_word = fifo[out_ptr[1:0]];
+  assign next_word = fifo[out_ptr[2:0]];
 
   // The ready input only opens the output register's clock gate, so the register holds
   // its beat while ready is low and loads the next one in the cycle it is taken. The gate
diff -ruN a/rtl/rbs_packer.sv b/rtl/rbs_packer.sv
--- a/rtl/rbs_packer.sv
+++ b/rtl/rbs_packer.sv
@@ -27,6 +27,7 @@
   input  logic [3:0][31:0]       sig_b_rdata,
   output logic                   sig_b_valid,
   output logic [10:0]            sig_b_index,
+  input  logic                   sig_b_hold,
   input  logic                   sig_fwd_valid,
   input  logic [10:0]            sig_fwd_index,
   input  logic [31:0]            sig_fwd_data,
@@ -192,9 +193,10 @@
   alloc_slot_bounds: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
     alloc_slot < NUM_SLOTS);
 
-  // Issue one placement a cycle unless a configuration access takes the port
+  // Issue one placement a cycle unless a configuration access takes the port, or a partial
+  // signal write that meets a read of its word asks for a gap
   assign cfg_take = cfg_lay_req & ~cfg_busy;
-  assign issue = cur_valid & ~cfg_take & (cur_started | admit);
+  assign issue = cur_valid & ~cfg_take & ~sig_b_hold & (cur_started | admit);
   assign issue_first = issue & ~cur_started;
   assign issue_last = issue & (cur_left == 9'd1);
   assign issue_slot = cur_started ? cur_slot : alloc_slot;
diff -ruN a/rtl/rbs_reset_sync.sv b/rtl/rbs_reset_sync.sv
--- a/rtl/rbs_reset_sync.sv
+++ b/rtl/rbs_reset_sync.sv
@@ -1,6 +1,9 @@
 // Reset synchronizer
 
-module rbs_reset_sync (
+module rbs_reset_sync #(
+  // Assert the reset as soon as rst_in_n falls, with no clock edge, and release it through the flops
+  parameter bit ASYNC_ASSERT = 1'b0
+) (
   input  logic clk,
   input  logic rst_in_n,
   input  logic test_mode,
@@ -12,8 +15,19 @@
 
   // Assert and release through flops, so that no register clears between two clock edges
   // while an SRAM samples its inputs. Stage 1 blocks the memory enables one cycle ahead.
-  always_ff @(posedge clk) begin
-    stage <= {stage[1:0], rst_in_n};
+  // With ASYNC_ASSERT the flops clear as rst_in_n falls, whether or not the clock runs.
+  if (ASYNC_ASSERT) begin : g_async_assert
+    always_ff @(posedge clk or negedge rst_in_n) begin
+      if (!rst_in_n) begin
+        stage <= '0;
+      end else begin
+        stage <= {stage[1:0], 1'b1};
+      end
+    end
+  end else begin : g_sync_assert
+    always_ff @(posedge clk) begin
+      stage <= {stage[1:0], rst_in_n};
+    end
   end
 
   assign rst_n = test_mode ? rst_in_n : stage[2];
diff -ruN a/rtl/rbs_tap.sv b/rtl/rbs_tap.sv
--- a/rtl/rbs_tap.sv
+++ b/rtl/rbs_tap.sv
@@ -65,7 +65,11 @@
   logic                start_update;
 
   // Take trst_n into the tck domain
-  rbs_reset_sync u_reset_sync (
+  // IEEE 1149.1 resets the TAP as soon as trst_n falls, even with tck stopped, so the reset
+  // asserts at once and only its release waits for tck.
+  rbs_reset_sync #(
+    .ASYNC_ASSERT(1'b1)
+  ) u_reset_sync (
     .clk(tck),
     .rst_in_n(trst_n),
     .test_mode(test_mode),
diff -ruN a/rtl/rbs_top.sv b/rtl/rbs_top.sv
--- a/rtl/rbs_top.sv
+++ b/rtl/rbs_top.sv
@@ -150,6 +150,7 @@
   logic [3:0][31:0] sig_b_rdata;
   logic             sig_b_valid;
   logic [10:0]      sig_b_index;
+  logic             sig_b_hold;
   logic             sig_fwd_valid;
   logic [10:0]      sig_fwd_index;
   logic [31:0]      sig_fwd_data;
@@ -446,6 +447,7 @@
     .sig_fwd_data(sig_fwd_data),
     .sig_b_valid(sig_b_valid),
     .sig_b_index(sig_b_index),
+    .sig_b_hold(sig_b_hold),
     .cfg_sig_req(cfg_sig_req),
     .cfg_sig_write(cfg_sig_write),
     .cfg_sig_addr(cfg_sig_addr),
@@ -552,6 +554,7 @@
     .sig_b_rdata(sig_b_rdata),
     .sig_b_valid(sig_b_valid),
     .sig_b_index(sig_b_index),
+    .sig_b_hold(sig_b_hold),
     .sig_fwd_valid(sig_fwd_valid),
     .sig_fwd_index(sig_fwd_index),
     .sig_fwd_data(sig_fwd_data),
diff -ruN a/rtl/rbs_upd_ingress.sv b/rtl/rbs_upd_ingress.sv
--- a/rtl/rbs_upd_ingress.sv
+++ b/rtl/rbs_upd_ingress.sv
@@ -23,6 +23,7 @@
   output logic [31:0]      sig_fwd_data,
   input  logic             sig_b_valid,
   input  logic [10:0]      sig_b_index,
+  output logic             sig_b_hold,
   input  logic             cfg_sig_req,
   input  logic             cfg_sig_write,
   input  logic [10:0]      cfg_sig_addr,
@@ -64,6 +65,7 @@
 
   logic        accept;
   logic        collision;
+  logic        collision_seen;
   logic        update_take;
   logic        partial_next;
   logic [2:0]  triggers_open;
@@ -75,6 +77,18 @@
   // cannot be forwarded. The port stage then holds the write for another cycle.
   assign collision = port_partial & sig_b_valid & (sig_b_index == port_index);
 
+  // The first colliding edge holds the packer's issue for one cycle, as a layout access does.
+  // The gap reaches the signal port four edges later at the latest, and the write takes it.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      collision_seen <= 1'b0;
+    end else begin
+      collision_seen <= collision;
+    end
+  end
+
+  assign sig_b_hold = collision & ~collision_seen;
+
   assign update_take = update_valid & ~config_slot & ~collision;
 
   // Register the beat at the pin
