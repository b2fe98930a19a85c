// MBIST collar

module rbs_mbist_collar #(
  parameter int WIDTH = 32,
  parameter int WORDS = 512,
  parameter bit TWO_PORT = 1'b0
) (
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       scan_en,
  input  logic                                       test_mode,
  input  logic                                       bist_enable,
  input  logic                                       op_valid,
  input  logic                                       op_write,
  input  logic                                       op_final,
  input  logic                                       op_data,
  input  logic [8:0]                                 op_addr,
  input  logic                                       op_clear,
  output logic [TWO_PORT:0]                          bist_en,
  output logic [TWO_PORT:0]                          bist_men,
  output logic [TWO_PORT:0]                          bist_wen,
  output logic [TWO_PORT:0]                          bist_ren,
  output logic [TWO_PORT:0][$clog2(WORDS)-1:0]       bist_addr,
  output logic [TWO_PORT:0][WIDTH-1:0]               bist_din,
  output logic [TWO_PORT:0][WIDTH-1:0]               bist_bm,
  input  logic [TWO_PORT:0][WIDTH-1:0]               rdata,
  input  logic [TWO_PORT:0]                          men,
  input  logic [TWO_PORT:0]                          wen,
  input  logic [TWO_PORT:0]                          ren,
  input  logic [TWO_PORT:0][$clog2(WORDS)-1:0]       addr,
  input  logic [TWO_PORT:0][WIDTH-1:0]               din,
  input  logic [TWO_PORT:0][WIDTH-1:0]               bm,
  output logic                                       fail,
  output logic [8:0]                                 fail_addr
);

  localparam int ADDR_W = $clog2(WORDS);

  logic                    in_range;
  logic                    take;
  logic                    a_access;
  logic                    b_access;
  logic                    bist_on;
  logic                    a_men;
  logic                    b_men;
  logic                    write_q;
  logic                    read_q;
  logic                    data_q;
  logic [ADDR_W-1:0]       addr_q;
  logic                    clear_q;
  logic                    check1;
  logic                    check2;
  logic                    expect1;
  logic                    expect2;
  logic                    port_b1;
  logic                    port_b2;
  logic [ADDR_W-1:0]       addr1;
  logic [ADDR_W-1:0]       addr2;
  logic [WIDTH-1:0]        read_word;
  logic                    mismatch;
  logic                    observe_clk;
  logic [TWO_PORT:0][3:0]  observe_next;

  // Kept for scan observation of the functional SRAM inputs. Nothing reads them until the
  // chains are stitched after placement.
  (* keep *) logic [TWO_PORT:0][3:0] observe;

  // Skip the addresses that the macro lacks
  if (ADDR_W < 9) begin : g_short
    assign in_range = ~|op_addr[8:ADDR_W];
  end else begin : g_full
    assign in_range = 1'b1;
  end

  // Route writes to port A and reads to port B, but for the final element on port A
  if (TWO_PORT) begin : g_two_port
    assign take = bist_enable & op_valid & in_range;
    assign a_access = take & (op_write | op_final);
    assign b_access = take & ~op_write & ~op_final;
  end else begin : g_one_port
    assign take = bist_enable & op_valid & in_range & ~op_final;
    assign a_access = take;
    assign b_access = 1'b0;
  end

  // Register the broadcast operation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_on <= 1'b0;
      a_men <= 1'b0;
      b_men <= 1'b0;
      write_q <= 1'b0;
      read_q <= 1'b0;
      data_q <= 1'b0;
      addr_q <= '0;
      clear_q <= 1'b0;
    end else begin
      bist_on <= bist_enable;
      a_men <= a_access;
      b_men <= b_access;
      write_q <= op_write;
      read_q <= ~op_write;
      data_q <= op_data;
      addr_q <= op_addr[ADDR_W-1:0];
      clear_q <= op_clear;
    end
  end

  // Drive the BIST pins
  assign bist_en[0] = bist_on;
  assign bist_men[0] = a_men;
  assign bist_wen[0] = write_q;
  assign bist_ren[0] = read_q;
  assign bist_addr[0] = addr_q;
  assign bist_din[0] = {WIDTH{data_q}};
  assign bist_bm[0] = '1;

  if (TWO_PORT) begin : g_port_b
    assign bist_en[TWO_PORT] = bist_on;
    assign bist_men[TWO_PORT] = b_men;
    assign bist_wen[TWO_PORT] = 1'b0;
    assign bist_ren[TWO_PORT] = 1'b1;
    assign bist_addr[TWO_PORT] = addr_q;
    assign bist_din[TWO_PORT] = '0;
    assign bist_bm[TWO_PORT] = '0;
  end

  // Select the port that was read
  assign read_word = port_b2 ? rdata[TWO_PORT] : rdata[0];

  // Compare the read register with the expected word two cycles after the read
  assign mismatch = check2 & (read_word != {WIDTH{expect2}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check1 <= 1'b0;
      check2 <= 1'b0;
      expect1 <= 1'b0;
      expect2 <= 1'b0;
      port_b1 <= 1'b0;
      port_b2 <= 1'b0;
      addr1 <= '0;
      addr2 <= '0;
    end else begin
      check1 <= a_men & read_q | b_men;
      check2 <= check1;
      expect1 <= data_q;
      expect2 <= expect1;
      port_b1 <= b_men;
      port_b2 <= port_b1;
      addr1 <= addr_q;
      addr2 <= addr1;
    end
  end

  // Keep the first failing address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
      fail_addr <= '0;
    end else if (clear_q) begin
      fail <= 1'b0;
      fail_addr <= '0;
    end else if (mismatch && !fail) begin
      fail <= 1'b1;
      fail_addr <= 9'(addr2);
    end
  end

  // Compress the functional inputs of each port
  for (genvar p = 0; p <= TWO_PORT; p++) begin : g_observe
    assign observe_next[p][0] = men[p] ^ wen[p] ^ ren[p];
    assign observe_next[p][1] = ^addr[p];
    assign observe_next[p][2] = ^din[p];
    assign observe_next[p][3] = ^bm[p];
  end

  // Clock the observation flops in test mode only
  rbs_clock_gate u_observe_gate (
    .clk(clk),
    .enable(test_mode),
    .test_enable(scan_en),
    .clk_gated(observe_clk)
  );

  always_ff @(posedge observe_clk or negedge rst_n) begin
    if (!rst_n) begin
      observe <= '0;
    end else begin
      observe <= observe_next;
    end
  end

endmodule
