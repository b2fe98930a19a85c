// Two-port SRAM, 256 x 32

module rbs_sram_2p_256x32 (
  input  logic        clk,
  input  logic        mem_block,
  input  logic        test_mode,
  input  logic        a_men,
  input  logic        a_wen,
  input  logic        a_ren,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_din,
  input  logic [31:0] a_bm,
  output logic [31:0] a_rdata,
  output logic        a_macro_men,
  input  logic        a_bist_en,
  input  logic        a_bist_men,
  input  logic        a_bist_wen,
  input  logic        a_bist_ren,
  input  logic [7:0]  a_bist_addr,
  input  logic [31:0] a_bist_din,
  input  logic [31:0] a_bist_bm,
  input  logic        b_men,
  input  logic        b_wen,
  input  logic        b_ren,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_din,
  input  logic [31:0] b_bm,
  output logic [31:0] b_rdata,
  output logic        b_macro_men,
  input  logic        b_bist_en,
  input  logic        b_bist_men,
  input  logic        b_bist_wen,
  input  logic        b_bist_ren,
  input  logic [7:0]  b_bist_addr,
  input  logic [31:0] b_bist_din,
  input  logic [31:0] b_bist_bm
);

  logic        enable;
  logic        a_macro_bist_men;
  logic        a_read_issued;
  logic        a_read_pending;
  logic        a_read_clk;
  logic [31:0] a_dout;
  logic        b_macro_bist_men;
  logic        b_read_issued;
  logic        b_read_pending;
  logic        b_read_clk;
  logic [31:0] b_dout;

  // Block both ports during reset and in test mode
  assign enable = ~mem_block & ~test_mode;
  assign a_macro_men = a_men & enable;
  assign a_macro_bist_men = a_bist_men & enable;
  assign b_macro_men = b_men & enable;
  assign b_macro_bist_men = b_bist_men & enable;

  // Instantiate the macro
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(a_macro_men),
    .A_WEN(a_wen),
    .A_REN(a_ren),
    .A_ADDR(a_addr),
    .A_DIN(a_din),
    .A_DLY(1'b1),
    .A_DOUT(a_dout),
    .A_BM(a_bm),
    .A_BIST_CLK(clk),
    .A_BIST_EN(a_bist_en),
    .A_BIST_MEN(a_macro_bist_men),
    .A_BIST_WEN(a_bist_wen),
    .A_BIST_REN(a_bist_ren),
    .A_BIST_ADDR(a_bist_addr),
    .A_BIST_DIN(a_bist_din),
    .A_BIST_BM(a_bist_bm),
    .B_CLK(clk),
    .B_MEN(b_macro_men),
    .B_WEN(b_wen),
    .B_REN(b_ren),
    .B_ADDR(b_addr),
    .B_DIN(b_din),
    .B_DLY(1'b1),
    .B_DOUT(b_dout),
    .B_BM(b_bm),
    .B_BIST_CLK(clk),
    .B_BIST_EN(b_bist_en),
    .B_BIST_MEN(b_macro_bist_men),
    .B_BIST_WEN(b_bist_wen),
    .B_BIST_REN(b_bist_ren),
    .B_BIST_ADDR(b_bist_addr),
    .B_BIST_DIN(b_bist_din),
    .B_BIST_BM(b_bist_bm)
  );

  // Mark the cycle after a read on port A
  assign a_read_issued = a_bist_en ? a_macro_bist_men & a_bist_ren : a_macro_men & a_ren;

  // Need no reset, because the flags clear one cycle after mem_block rises
  always_ff @(posedge clk) begin
    a_read_pending <= a_read_issued;
  end

  // Clock the port A read register only in the cycle after a read
  rbs_clock_gate u_a_read_gate (
    .clk(clk),
    .enable(a_read_pending),
    .test_enable(test_mode),
    .clk_gated(a_read_clk)
  );

  // The registers hold with no logic ahead of them, since the macro's clock to output
  // leaves little of the period.
  always_ff @(posedge a_read_clk) begin
    a_rdata <= a_dout;
  end

  // Mark the cycle after a read on port B
  assign b_read_issued = b_bist_en ? b_macro_bist_men & b_bist_ren : b_macro_men & b_ren;

  always_ff @(posedge clk) begin
    b_read_pending <= b_read_issued;
  end

  // Clock the port B read register only in the cycle after a read
  rbs_clock_gate u_b_read_gate (
    .clk(clk),
    .enable(b_read_pending),
    .test_enable(test_mode),
    .clk_gated(b_read_clk)
  );

  always_ff @(posedge b_read_clk) begin
    b_rdata <= b_dout;
  end

endmodule
