// Reset synchronizer

module rbs_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_n,
  output logic mem_block
);

  logic [2:0] stage;

  // Assert and release through flops, so that no register clears between two clock edges
  // while an SRAM samples its inputs. Stage 1 blocks the memory enables one cycle ahead.
  always_ff @(posedge clk) begin
    stage <= {stage[1:0], rst_in_n};
  end

  assign rst_n = test_mode ? rst_in_n : stage[2];
  assign mem_block = ~test_mode & ~(stage[1] & stage[2]);

endmodule
