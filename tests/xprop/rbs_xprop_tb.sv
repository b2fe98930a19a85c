// Unknown control outputs after reset

`timescale 1ns / 1ps

module rbs_xprop_tb;

  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        tck = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic        trst_n = 1'b0;
  logic        s_upd_tready;
  logic        m_egr_tvalid;
  logic [63:0] m_egr_tdata;
  logic [7:0]  m_egr_tkeep;
  logic        m_egr_tlast;
  logic [3:0]  m_egr_tdest;
  logic        s_cfg_awready;
  logic        s_cfg_wready;
  logic        s_cfg_bvalid;
  logic [1:0]  s_cfg_bresp;
  logic        s_cfg_arready;
  logic        s_cfg_rvalid;
  logic [31:0] s_cfg_rdata;
  logic [1:0]  s_cfg_rresp;
  logic        irq;
  logic        tdo;
  logic [7:0]  scan_out;
  int          unknown = 0;

  rbs_top dut (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .tick(1'b0),
    .s_upd_tvalid(1'b0),
    .s_upd_tready(s_upd_tready),
    .s_upd_tdata(64'd0),
    .m_egr_tvalid(m_egr_tvalid),
    .m_egr_tready(1'b1),
    .m_egr_tdata(m_egr_tdata),
    .m_egr_tkeep(m_egr_tkeep),
    .m_egr_tlast(m_egr_tlast),
    .m_egr_tdest(m_egr_tdest),
    .s_cfg_awvalid(1'b0),
    .s_cfg_awready(s_cfg_awready),
    .s_cfg_awaddr(16'd0),
    .s_cfg_wvalid(1'b0),
    .s_cfg_wready(s_cfg_wready),
    .s_cfg_wdata(32'd0),
    .s_cfg_wstrb(4'd0),
    .s_cfg_bvalid(s_cfg_bvalid),
    .s_cfg_bready(1'b1),
    .s_cfg_bresp(s_cfg_bresp),
    .s_cfg_arvalid(1'b0),
    .s_cfg_arready(s_cfg_arready),
    .s_cfg_araddr(16'd0),
    .s_cfg_rvalid(s_cfg_rvalid),
    .s_cfg_rready(1'b1),
    .s_cfg_rdata(s_cfg_rdata),
    .s_cfg_rresp(s_cfg_rresp),
    .irq(irq),
    .tck(tck),
    .tms(1'b1),
    .tdi(1'b0),
    .tdo(tdo),
    .trst_n(trst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Drive both functional clocks from one process
  // The core period is +period_ns=, 8.333 ns unless given
  real period_ns;
  real high_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(high_ns) clk_core = 1'b0;
      #(period_ns - high_ns) clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
    end
  end

  always #20 tck = ~tck;

  // Check one output
  task automatic check(input string name, input logic value);
    if ($isunknown(value)) begin
      $display("unknown: %s at %0t", name, $realtime);
      unknown++;
    end
  endtask

  // Check every control output
  task automatic check_all();
    check("s_upd_tready", s_upd_tready);
    check("m_egr_tvalid", m_egr_tvalid);
    check("m_egr_tlast", m_egr_tlast);
    check("s_cfg_awready", s_cfg_awready);
    check("s_cfg_wready", s_cfg_wready);
    check("s_cfg_bvalid", s_cfg_bvalid);
    check("s_cfg_arready", s_cfg_arready);
    check("s_cfg_rvalid", s_cfg_rvalid);
    check("irq", irq);
    check("tdo", tdo);
    for (int chain = 0; chain < 8; chain++) begin
      check($sformatf("scan_out[%0d]", chain), scan_out[chain]);
    end
  endtask

  initial begin
    // Hold every reset for its minimum length and more
    $display("xprop: resets asserted");
    #200;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    trst_n = 1'b1;
    $display("xprop: resets released");

    // Sample the outputs through the wheel clear and after it
    repeat (700) begin
      @(negedge clk_core);
      check_all();
    end

    if (unknown == 0) begin
      $display("xprop: no control output unknown after reset");
      $display("1 passed, 0 failed");
    end else begin
      $display("xprop: %0d unknown samples", unknown);
      $display("0 passed, 1 failed");
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
