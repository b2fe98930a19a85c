// MBIST run through the TAP

`timescale 1ns/1ps

module rbs_mbist_tb;

  localparam int MACROS = 13;
  localparam int CYCLE_LIMIT = 8000;
  localparam int POLL_LIMIT = 60;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b0010;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0011;
  logic [31:0] idcode;
  localparam string MACRO_NAMES[MACROS] = '{
    "u_value0", "u_value1", "u_value2", "u_value3",
    "u_layout0", "u_layout1", "u_layout2", "u_layout3",
    "u_desc", "u_heads", "u_links", "u_egress0", "u_egress1"
  };
  localparam string MACRO_USES[MACROS] = '{
    "signal values V0", "signal values V1", "signal values V2", "signal values V3",
    "layouts L0", "layouts L1", "layouts L2", "layouts L3",
    "descriptors", "wheel heads", "wheel links", "egress buffer low", "egress buffer high"
  };

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic tck = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic s_upd_tready;
  logic m_egr_tvalid;
  logic [63:0] m_egr_tdata;
  logic [7:0] m_egr_tkeep;
  logic m_egr_tlast;
  logic [3:0] m_egr_tdest;
  logic s_cfg_awready;
  logic s_cfg_wready;
  logic s_cfg_bvalid;
  logic [1:0] s_cfg_bresp;
  logic s_cfg_arready;
  logic s_cfg_rvalid;
  logic [31:0] s_cfg_rdata;
  logic [1:0] s_cfg_rresp;
  logic irq;
  logic [7:0] scan_out;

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
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Drive clk_cfg from clk_core, so that every second rising edge is shared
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

  // Pad a table cell to its column width
  function automatic string column(input string text, input int width);
    string padded;
    padded = text;
    while (padded.len() < width) padded = {padded, " "};
    return padded;
  endfunction

  // Hold one bit of one word of one macro's model after every clock, for the planted-fault run
  // The bit is written at the falling edge, after the write of the rising edge and ahead of the next read.
  bit planted = 1'b0;
  int plant_macro;
  int plant_address;
  int plant_bit;
  int plant_value = 1;

  task automatic plant();
    case (plant_macro)
      0: dut.\u_value0.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[plant_address][plant_bit] = plant_value[0];
      1: dut.\u_value1.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[plant_address][plant_bit] = plant_value[0];
      2: dut.\u_value2.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[plant_address][plant_bit] = plant_value[0];
      3: dut.\u_value3.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[plant_address][plant_bit] = plant_value[0];
      4: dut.\u_layout0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[plant_address][plant_bit] = plant_value[0];
      5: dut.\u_layout1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[plant_address][plant_bit] = plant_value[0];
      6: dut.\u_layout2.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[plant_address][plant_bit] = plant_value[0];
      7: dut.\u_layout3.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[plant_address][plant_bit] = plant_value[0];
      8: dut.\u_desc.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[plant_address][plant_bit] = plant_value[0];
      9: dut.\u_heads.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[plant_address][plant_bit] = plant_value[0];
      10: dut.\u_links.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[plant_address][plant_bit] = plant_value[0];
      11: dut.\u_egress0.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[plant_address][plant_bit] = plant_value[0];
      12: dut.\u_egress1.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[plant_address][plant_bit] = plant_value[0];
      default: $fatal(1, "mbist: no macro %0d to plant a fault in", plant_macro);
    endcase
  endtask

  always @(negedge clk_core) begin
    if (planted) plant();
  end

  // Present TMS and TDI for one rising edge of TCK, and take TDO as it stands before that edge
  task automatic tap_clock(input bit tms_value, input bit tdi_value, output logic tdo_value);
    @(negedge tck);
    tdo_value = tdo;
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
  endtask

  // Load the instruction register from Run-Test/Idle and return to it
  task automatic tap_instruction(input logic [3:0] code, output logic [3:0] captured);
    logic unused;
    tap_clock(1, 0, unused);
    tap_clock(1, 0, unused);
    tap_clock(0, 0, unused);
    tap_clock(0, 0, unused);
    for (int i = 0; i < 4; i++) tap_clock(i == 3, code[i], captured[i]);
    tap_clock(1, 0, unused);
    tap_clock(0, 0, unused);
  endtask

  // Shift a data register from Run-Test/Idle and return to it
  task automatic tap_data(input int width, input logic [147:0] data_in, output logic [147:0] data_out);
    logic unused;
    data_out = '0;
    tap_clock(1, 0, unused);
    tap_clock(0, 0, unused);
    tap_clock(0, 0, unused);
    for (int i = 0; i < width; i++) tap_clock(i == width - 1, data_in[i], data_out[i]);
    tap_clock(1, 0, unused);
    tap_clock(0, 0, unused);
  endtask

  initial begin
    string results_path;
    string netlist;
    string delays;
    string plant_text;
    int results;
    int expect_macro;
    int expect_address;
    int depth;
    int width;
    logic [3:0] captured;
    logic [147:0] status;
    logic [147:0] unused;
    logic [12:0] failures;
    logic [8:0] addresses[MACROS];
    int cycles;
    int polls;
    int passed;
    int failed;

    if (!$value$plusargs("results=%s", results_path)) $fatal(1, "mbist: give the results file as +results=FILE");
    if (!$value$plusargs("netlist=%s", netlist)) netlist = "unnamed";
    if (!$value$plusargs("idcode=%h", idcode)) $fatal(1, "mbist: give the release's IDCODE as +idcode=HEX");
    if (!$value$plusargs("delays=%s", delays)) delays = "zero delay";

    // Take the planted fault and the failure that it must give
    plant_text = "none";
    if ($value$plusargs("plant_macro=%d", plant_macro)) begin
      if (!$value$plusargs("plant_address=%d", plant_address)) $fatal(1, "mbist: give +plant_address with +plant_macro");
      if (!$value$plusargs("plant_bit=%d", plant_bit)) $fatal(1, "mbist: give +plant_bit with +plant_macro");
      void'($value$plusargs("plant_value=%d", plant_value));
      if (plant_macro < 0 || plant_macro >= MACROS) $fatal(1, "mbist: no macro %0d to plant a fault in", plant_macro);
      depth = plant_macro >= 11 ? 256 : 512;
      width = plant_macro == 8 ? 64 : plant_macro inside {9, 10} ? 16 : 32;
      if (plant_address < 0 || plant_address >= depth || plant_bit < 0 || plant_bit >= width || !(plant_value inside {0, 1}))
        $fatal(1, "mbist: macro %0d has no bit %0d of word %0d to hold at %0d", plant_macro, plant_bit, plant_address,
               plant_value);
      if (!$value$plusargs("expect_macro=%d", expect_macro)) expect_macro = plant_macro;
      if (!$value$plusargs("expect_address=%d", expect_address)) expect_address = plant_address;
      plant_text = $sformatf("macro %0d (%s), bit %0d of address %0d held at %0d after every clock", plant_macro,
                             MACRO_NAMES[plant_macro], plant_bit, plant_address, plant_value);
      planted = 1'b1;
      $display("mbist: planted fault: %s, expected to fail macro %0d alone at address %0d", plant_text, expect_macro,
               expect_address);
    end

    // Reset every domain, then leave Test-Logic-Reset for Run-Test/Idle
    // The resets are released at a falling edge of clk_core, clear of every rising edge of the three clocks, so that
    // a run with annotated delays meets the recovery checks of the first synchronizer stages.
    $display("mbist: resets asserted");
    repeat (25) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    trst_n = 1'b1;
    $display("mbist: resets released at %0.0f ns", $realtime);
    repeat (5) tap_clock(1, 0, unused[0]);
    tap_clock(0, 0, unused[0]);

    // Check the TAP with IDCODE, which reset selects
    tap_data(32, '0, status);
    if (status[31:0] !== idcode) $fatal(1, "mbist: IDCODE reads %h, expected %h", status[31:0], idcode);
    $display("mbist: IDCODE %h", status[31:0]);

    // Let the wheel clear after the core reset finish
    repeat (700) @(posedge clk_core);

    // Start March C- on all macros, with start going from 0 to 1 at Update-DR
    tap_instruction(IR_MBIST_CTRL, captured);
    if (captured !== 4'b0101) $fatal(1, "mbist: Capture-IR shifted out %b, expected 0101", captured);
    tap_data(14, {134'h0, {MACROS{1'b1}}, 1'b0}, unused);
    tap_data(14, {134'h0, {MACROS{1'b1}}, 1'b1}, unused);
    $display("mbist: started on all %0d macros at %0.0f ns", MACROS, $realtime);

    // Poll MBIST_STATUS until done
    tap_instruction(IR_MBIST_STATUS, captured);
    polls = 0;
    do begin
      tap_data(148, '0, status);
      polls++;
      $display("mbist: poll %0d at %0.0f ns, busy %b done %b", polls, $realtime, status[0], status[1]);
    end while (status[1] !== 1'b1 && polls < POLL_LIMIT);
    if (status[1] !== 1'b1) $fatal(1, "mbist: done not set after %0d polls", polls);
    if (status[0] !== 1'b0) $fatal(1, "mbist: busy still set with done");
    if ($isunknown(status)) $fatal(1, "mbist: MBIST_STATUS holds unknown bits: %h", status);
    failures = status[14:2];
    cycles = status[147:132];
    for (int m = 0; m < MACROS; m++) addresses[m] = status[15 + 9 * m +: 9];

    // Write the run's results
    results = $fopen(results_path, "w");
    if (results == 0) $fatal(1, "mbist: cannot write %s", results_path);
    $fdisplay(results, "Run: %s", planted ? "planted fault" : "fault-free");
    $fdisplay(results, "Netlist: %s", netlist);
    $fdisplay(results, "Delays: %s", delays);
    $fdisplay(results, "Clocks: clk_core %0.3f ns, clk_cfg %0.3f ns, tck 40 ns", period_ns, 2.0 * period_ns);
    $fdisplay(results, "Planted fault: %s", plant_text);
    $fdisplay(results, "Algorithm: March C-, all %0d macros, started through the TAP (MBIST_CTRL)", MACROS);
    $fdisplay(results, "");
    $fdisplay(results, "%s%s%s%s%s", column("Macro", 6), column("Instance", 11), column("Contents", 21), column("Result", 7),
              "First failing address");
    for (int m = 0; m < MACROS; m++) begin
      $fdisplay(results, "%s%s%s%s%0d", column($sformatf("%0d", m), 6), column(MACRO_NAMES[m], 11),
                column(MACRO_USES[m], 21), column(failures[m] ? "fail" : "pass", 7), addresses[m]);
    end
    $fdisplay(results, "");
    $fdisplay(results, "Cycles: %0d clk_core cycles from the start of the March to done (limit %0d)", cycles, CYCLE_LIMIT);

    // Judge each macro and the cycle count
    // In the planted-fault run the planted macro must fail at the expected address, and every other macro pass.
    passed = 0;
    failed = 0;
    for (int m = 0; m < MACROS; m++) begin
      bit should_fail;
      should_fail = planted && m == expect_macro;
      if (failures[m] == should_fail && (!should_fail || addresses[m] == expect_address)) begin
        if (failures[m]) $display("mbist: macro %0d (%s) failed at address %0d as planted", m, MACRO_NAMES[m], addresses[m]);
        else $display("mbist: macro %0d (%s) passed", m, MACRO_NAMES[m]);
        passed++;
      end else begin
        if (failures[m] && !should_fail)
          $display("mbist: macro %0d (%s) FAILED, first failing address %0d", m, MACRO_NAMES[m], addresses[m]);
        else if (!failures[m])
          $display("mbist: macro %0d (%s) FAILED to fail, expected first failing address %0d", m, MACRO_NAMES[m],
                   expect_address);
        else
          $display("mbist: macro %0d (%s) FAILED at address %0d, expected %0d", m, MACRO_NAMES[m], addresses[m],
                   expect_address);
        failed++;
      end
    end
    if (cycles > 0 && cycles < CYCLE_LIMIT) begin
      $display("mbist: cycle count %0d passed", cycles);
      passed++;
    end else begin
      $display("mbist: cycle count %0d FAILED, limit %0d", cycles, CYCLE_LIMIT);
      failed++;
    end
    if (planted) $fdisplay(results, "Result: %s", failed == 0 ?
                           $sformatf("as planted, macro %0d alone failed, first at address %0d", expect_macro, expect_address) :
                           "not as planted");
    else $fdisplay(results, "Result: %s", failed == 0 ? "pass" : "fail");
    $fclose(results);
    $display("mbist: results written to %s", results_path);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 && planted)
      $fatal(1, "mbist: the planted fault in macro %0d at address %0d was not found as expected", plant_macro, plant_address);
    if (failed != 0) $error("mbist: %0d checks failed", failed);
    $finish;
  end

endmodule
