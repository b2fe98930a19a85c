// Single-port SRAM, 512 x 32

module rbs_sram_1p_512x32 (
  input  logic        clk,
  input  logic        mem_block,
  input  logic        test_mode,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [31:0] din,
  input  logic [31:0] bm,
  output logic [31:0] rdata,
  output logic        macro_men,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_din,
  input  logic [31:0] bist_bm
);

  logic        enable;
  logic        macro_bist_men;
  logic        read_issued;
  logic        read_pending;
  logic        read_clk;
  logic [31:0] dout;

  // Block the memory during reset and in test mode
  assign enable = ~mem_block & ~test_mode;
  assign macro_men = men & enable;
  assign macro_bist_men = bist_men & enable;

  // Instantiate the macro
  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(macro_men),
    .A_WEN(wen),
    .A_REN(ren),
    .A_ADDR(addr),
    .A_DIN(din),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM(bm),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(macro_bist_men),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_din),
    .A_BIST_BM(bist_bm)
  );

  // Mark the cycle after a read
  assign read_issued = bist_en ? macro_bist_men & bist_ren : macro_men & ren;

  // Needs no reset, because the flag clears one cycle after mem_block rises
  always_ff @(posedge clk) begin
    read_pending <= read_issued;
  end

  // Clock the read register only in the cycle after a read
  rbs_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_pending),
    .test_enable(test_mode),
    .clk_gated(read_clk)
  );

  // The register holds with no logic ahead of it, since the macro's clock to output
  // leaves little of the period.
  always_ff @(posedge read_clk) begin
    rdata <= dout;
  end

endmodule
