// Scan shift through every chain

`timescale 1ns/1ps

module rbs_scan_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 64;
  localparam int MAX_CYCLES = 4096;
  localparam real HALF_PERIOD_NS = 20.0;

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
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
  logic tdo;

  // Hold the resets released and the TAP in reset, as in shift
  rbs_top dut (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .rst_core_n(1'b1),
    .rst_cfg_n(1'b1),
    .tick(1'b0),
    .s_upd_tvalid(1'b0),
    .s_upd_tready(s_upd_tready),
    .s_upd_tdata(64'd0),
    .m_egr_tvalid(m_egr_tvalid),
    .m_egr_tready(1'b0),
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
    .s_cfg_bready(1'b0),
    .s_cfg_bresp(s_cfg_bresp),
    .s_cfg_arvalid(1'b0),
    .s_cfg_arready(s_cfg_arready),
    .s_cfg_araddr(16'd0),
    .s_cfg_rvalid(s_cfg_rvalid),
    .s_cfg_rready(1'b0),
    .s_cfg_rdata(s_cfg_rdata),
    .s_cfg_rresp(s_cfg_rresp),
    .irq(irq),
    .tck(1'b0),
    .tms(1'b1),
    .tdi(1'b0),
    .tdo(tdo),
    .trst_n(1'b0),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run both functional clocks at the shift period, in phase
  always #(HALF_PERIOD_NS) begin
    clk_core = ~clk_core;
    clk_cfg = ~clk_cfg;
  end

  int chain_in[CHAINS];
  int chain_out[CHAINS];
  int chain_length[CHAINS];
  int chain_count = 0;
  logic pattern[CHAINS][MAX_CYCLES];
  logic observed[CHAINS][MAX_CYCLES];

  // Read the chain definition, a header line for each chain followed by its members in shift order
  task automatic read_chains(input string path);
    int file;
    int chain;
    int port_in;
    int port_out;
    string line;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "scan: cannot open the chain definition %s", path);
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if ($sscanf(line, "chain %d scan_in[%d] scan_out[%d]", chain, port_in, port_out) == 3) begin
        if (chain_count == CHAINS) $fatal(1, "scan: more than %0d chains in %s", CHAINS, path);
        chain_in[chain_count] = port_in;
        chain_out[chain_count] = port_out;
        chain_length[chain_count] = 0;
        chain_count++;
      end else if (chain_count > 0 && line.len() > 2 && line.substr(0, 1) == "  ") begin
        // Lockup latches pass the bit on in the same cycle
        if (line.len() < 15 || line.substr(2, 13) != "scan_lockup_") chain_length[chain_count - 1]++;
      end
    end
    $fclose(file);
    if (chain_count != CHAINS) $fatal(1, "scan: %0d chains in %s, expected %0d", chain_count, path, CHAINS);
  endtask

  // Return the number of cycles after which a chain's output repeats its input, or -1
  function automatic int measure_delay(int chain, int cycles);
    int port_in = chain_in[chain];
    int port_out = chain_out[chain];
    for (int delay = 0; delay <= cycles - MARGIN / 2; delay++) begin
      bit match;
      match = 1;
      for (int cycle = delay; cycle < cycles && match; cycle++) begin
        if (observed[port_out][cycle] !== pattern[port_in][cycle - delay]) match = 0;
      end
      if (match) return delay;
    end
    return -1;
  endfunction

  initial begin
    string path;
    int longest;
    int cycles;
    int passed;
    int failed;
    bit [31:0] lfsr[CHAINS];

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "scan: give the chain definition as +chains=FILE");
    read_chains(path);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      bit seen_in;
      bit seen_out;
      seen_in = 0;
      seen_out = 0;
      for (int d = 0; d < CHAINS; d++) begin
        if (chain_in[d] == c) seen_in = 1;
        if (chain_out[d] == c) seen_out = 1;
      end
      if (!seen_in || !seen_out) $fatal(1, "scan: port %0d is not on exactly one chain", c);
      if (chain_length[c] > longest) longest = chain_length[c];
      $display("scan: chain %0d from scan_in[%0d] to scan_out[%0d], %0d flops", c, chain_in[c], chain_out[c],
               chain_length[c]);
    end
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) $fatal(1, "scan: chains of %0d flops are longer than this bench allows", longest);

    // Make a distinct pseudo-random pattern for each scan input
    for (int port = 0; port < CHAINS; port++) lfsr[port] = 32'h1234_5679 * (port + 1);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int port = 0; port < CHAINS; port++) begin
        pattern[port][cycle] = lfsr[port][0];
        lfsr[port] = {1'b0, lfsr[port][31:1]} ^ (lfsr[port][0] ? 32'h8020_0003 : 32'h0);
      end
    end

    // Sample every output and present the next input bit between rising edges
    $display("scan: test_mode 1, scan_en 1, shifting %0d cycles of %0.1f ns", cycles, 2 * HALF_PERIOD_NS);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int port = 0; port < CHAINS; port++) begin
        observed[port][cycle] = scan_out[port];
        scan_in[port] = pattern[port][cycle];
      end
      if (cycle % 256 == 0) $display("scan: cycle %0d", cycle);
      @(negedge clk_core);
    end

    // Compare each output with its input, delayed by the chain's length
    passed = 0;
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int delay;
      delay = measure_delay(c, cycles);
      if (delay == chain_length[c]) begin
        $display("scan: chain %0d passed, scan_out[%0d] follows scan_in[%0d] after %0d cycles", c, chain_out[c],
                 chain_in[c], delay);
        passed++;
      end else begin
        if (delay < 0) $display("scan: chain %0d FAILED, scan_out[%0d] never follows scan_in[%0d]", c, chain_out[c],
                                chain_in[c]);
        else $display("scan: chain %0d FAILED, scan_out[%0d] follows scan_in[%0d] after %0d cycles, expected %0d", c,
                      chain_out[c], chain_in[c], delay, chain_length[c]);
        failed++;
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("scan: %0d chains failed", failed);
    $finish;
  end

endmodule
