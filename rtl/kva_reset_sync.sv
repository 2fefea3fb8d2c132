// Reset synchronizer
module kva_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage1_qn;
  logic stage2_qn;

  // First stage clears to 0 (QN high) on reset and then loads 1.
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n_in),
    .SETN   (1'b1),
    .QN     (stage1_qn)
  );

  // Second stage is set on reset, so its QN is the active-low reset.
  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (stage1_qn),
    .RESETN (1'b1),
    .SETN   (rst_n_in),
    .QN     (stage2_qn)
  );

  // Scan bypasses the synchronizer so that test controls reset directly.
  assign rst_n_out = scan_mode ? rst_n_in : stage2_qn;

endmodule
