// Reset synchronizer: asserts asynchronously, releases two clocks after the input rises.
module lbm_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1_qn;
  logic stage2_qn;

  // STAGE 1
  // Cleared by the reset, so QN is high during reset and falls one clock after release.
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK(clk),
    .D(1'b1),
    .RESETN(rst_in_n),
    .SETN(1'b1),
    .QN(stage1_qn)
  );

  // STAGE 2
  // Set by the reset, so QN is low during reset and rises one clock after stage 1 falls.
  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK(clk),
    .D(stage1_qn),
    .RESETN(1'b1),
    .SETN(rst_in_n),
    .QN(stage2_qn)
  );

  // TEST BYPASS
  assign rst_out_n = test_mode ? rst_in_n : stage2_qn;

endmodule
