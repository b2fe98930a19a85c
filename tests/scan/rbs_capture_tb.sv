// Scan capture of pseudo-random patterns

`timescale 1ns/1ps

module rbs_capture_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;
  localparam int MAX_PATTERNS = 256;
  localparam real HALF_PERIOD_NS = 20.0;

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic s_upd_tvalid = 1'b0;
  logic [63:0] s_upd_tdata = '0;
  logic m_egr_tready = 1'b0;
  logic s_cfg_awvalid = 1'b0;
  logic [15:0] s_cfg_awaddr = '0;
  logic s_cfg_wvalid = 1'b0;
  logic [31:0] s_cfg_wdata = '0;
  logic [3:0] s_cfg_wstrb = '0;
  logic s_cfg_bready = 1'b0;
  logic s_cfg_arvalid = 1'b0;
  logic [15:0] s_cfg_araddr = '0;
  logic s_cfg_rready = 1'b0;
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
    .s_upd_tvalid(s_upd_tvalid),
    .s_upd_tready(s_upd_tready),
    .s_upd_tdata(s_upd_tdata),
    .m_egr_tvalid(m_egr_tvalid),
    .m_egr_tready(m_egr_tready),
    .m_egr_tdata(m_egr_tdata),
    .m_egr_tkeep(m_egr_tkeep),
    .m_egr_tlast(m_egr_tlast),
    .m_egr_tdest(m_egr_tdest),
    .s_cfg_awvalid(s_cfg_awvalid),
    .s_cfg_awready(s_cfg_awready),
    .s_cfg_awaddr(s_cfg_awaddr),
    .s_cfg_wvalid(s_cfg_wvalid),
    .s_cfg_wready(s_cfg_wready),
    .s_cfg_wdata(s_cfg_wdata),
    .s_cfg_wstrb(s_cfg_wstrb),
    .s_cfg_bvalid(s_cfg_bvalid),
    .s_cfg_bready(s_cfg_bready),
    .s_cfg_bresp(s_cfg_bresp),
    .s_cfg_arvalid(s_cfg_arvalid),
    .s_cfg_arready(s_cfg_arready),
    .s_cfg_araddr(s_cfg_araddr),
    .s_cfg_rvalid(s_cfg_rvalid),
    .s_cfg_rready(s_cfg_rready),
    .s_cfg_rdata(s_cfg_rdata),
    .s_cfg_rresp(s_cfg_rresp),
    .irq(irq),
    .tck(1'b0),
    .tms(1'b1),
    .tdi(1'b0),
    .tdo(tdo),
    .trst_n(1'b0),
    .scan_en(scan_en),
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
  logic captured[CHAINS][MAX_LENGTH];
  bit [31:0] lfsr;
  bit forced[int];

  // Read the chain definition, a header line for each chain followed by its members in shift order
  task automatic read_chains(input string path);
    int file;
    int chain;
    int port_in;
    int port_out;
    string line;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "capture: cannot open the chain definition %s", path);
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if ($sscanf(line, "chain %d scan_in[%d] scan_out[%d]", chain, port_in, port_out) == 3) begin
        if (chain_count == CHAINS) $fatal(1, "capture: more than %0d chains in %s", CHAINS, path);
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
    if (chain_count != CHAINS) $fatal(1, "capture: %0d chains in %s, expected %0d", chain_count, path, CHAINS);
  endtask

  function automatic int forced_key(int pattern, int chain, int position);
    return (pattern * CHAINS + chain) * MAX_LENGTH + position;
  endfunction

  // Read the flop values that replace the generator's bits, a line for each
  // Any line that does not parse stops the run, so that a damaged file never passes as fewer forced values.
  task automatic read_forced(input string path, input int patterns);
    int file;
    int pattern;
    int chain;
    int position;
    int value;
    string line;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "capture: cannot open the forced values %s", path);
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() == 0 || line == "\n") continue;
      if ($sscanf(line, "pattern %d chain %d position %d value %d", pattern, chain, position, value) != 4)
        $fatal(1, "capture: cannot read the line %s of %s", line, path);
      if (pattern < 0 || pattern >= patterns || chain < 0 || chain >= CHAINS || position < 0 ||
          position >= chain_length[chain] || value < 0 || value > 1)
        $fatal(1, "capture: forced value out of range in %s: %s", path, line);
      forced[forced_key(pattern, chain, position)] = value[0];
    end
    $fclose(file);
    $display("capture: %0d forced flop values from %s", forced.num(), path);
  endtask

  // Step the pattern generator by one bit
  function automatic bit next_bit();
    bit out;
    out = lfsr[0];
    lfsr = {1'b0, lfsr[31:1]} ^ (lfsr[0] ? 32'h8020_0003 : 32'h0);
    return out;
  endfunction

  // Draw a new value for every data input
  task automatic draw_inputs();
    for (int i = 0; i < 64; i++) s_upd_tdata[i] = next_bit();
    for (int i = 0; i < 32; i++) s_cfg_wdata[i] = next_bit();
    for (int i = 0; i < 16; i++) begin
      s_cfg_awaddr[i] = next_bit();
      s_cfg_araddr[i] = next_bit();
    end
    for (int i = 0; i < 4; i++) s_cfg_wstrb[i] = next_bit();
    s_upd_tvalid = next_bit();
    m_egr_tready = next_bit();
    s_cfg_awvalid = next_bit();
    s_cfg_wvalid = next_bit();
    s_cfg_bready = next_bit();
    s_cfg_arvalid = next_bit();
    s_cfg_rready = next_bit();
  endtask

  initial begin
    string chains_path;
    string stream_path;
    string forced_path;
    int stream;
    int patterns;
    int seed;
    int longest;

    if (!$value$plusargs("chains=%s", chains_path)) $fatal(1, "capture: give the chain definition as +chains=FILE");
    if (!$value$plusargs("stream=%s", stream_path)) $fatal(1, "capture: give the output file as +stream=FILE");
    if (!$value$plusargs("patterns=%d", patterns)) patterns = 4;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (patterns < 1 || patterns > MAX_PATTERNS) $fatal(1, "capture: %0d patterns, 1 to %0d allowed", patterns, MAX_PATTERNS);
    read_chains(chains_path);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (chain_length[c] > longest) longest = chain_length[c];
    end
    if (longest > MAX_LENGTH) $fatal(1, "capture: chains of %0d flops are longer than this bench allows", longest);
    if ($value$plusargs("force=%s", forced_path)) read_forced(forced_path, patterns);
    stream = $fopen(stream_path, "w");
    if (stream == 0) $fatal(1, "capture: cannot write %s", stream_path);
    lfsr = 32'h1234_5679 * seed;

    $display("capture: %0d patterns, %0d shift cycles each, test_mode 1, clocks at %0.1f ns", patterns, longest,
             2 * HALF_PERIOD_NS);
    for (int pattern = 0; pattern <= patterns; pattern++) begin
      // Unload the previous capture while the next pattern goes in
      for (int cycle = 0; cycle < longest; cycle++) begin
        for (int c = 0; c < CHAINS; c++) begin
          if (cycle < chain_length[c]) captured[c][chain_length[c] - 1 - cycle] = scan_out[chain_out[c]];
          scan_in[chain_in[c]] = next_bit();
          // The bit shifted in now ends at position longest - 1 - cycle, counted from the scan input
          if (longest - 1 - cycle < chain_length[c] && forced.exists(forced_key(pattern, c, longest - 1 - cycle)))
            scan_in[chain_in[c]] = forced[forced_key(pattern, c, longest - 1 - cycle)];
        end
        @(negedge clk_core);
      end

      // Write each chain's captured bits in shift order
      if (pattern > 0) begin
        for (int c = 0; c < CHAINS; c++) begin
          string bits;
          bits = "";
          for (int position = 0; position < chain_length[c]; position++) begin
            bits = {bits, captured[c][position] === 1'b1 ? "1" : captured[c][position] === 1'b0 ? "0" : "x"};
          end
          $fdisplay(stream, "pattern %0d chain %0d %s", pattern - 1, c, bits);
        end
        $display("capture: pattern %0d unloaded", pattern - 1);
      end
      if (pattern == patterns) break;

      // Pulse one capture cycle with new data inputs
      draw_inputs();
      scan_en = 1'b0;
      @(negedge clk_core);
      scan_en = 1'b1;
    end

    $fclose(stream);
    $display("capture: stream written to %s", stream_path);
    $finish;
  end

endmodule
