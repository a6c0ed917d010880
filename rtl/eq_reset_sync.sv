module eq_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic async_reset_n,
  input  logic data_in,
  output logic sync_reset_n
);

  logic stage1_n;
  logic stage2;

  // both flops output QN, so the first stage holds the inverse of data_in and
  // is preset high by RESETN, while the second restores the polarity and is
  // cleared low by SETN
  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK    (clk),
    .D      (data_in),
    .RESETN (async_reset_n),
    .SETN   (1'b1),
    .QN     (stage1_n)
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage2 (
    .CLK    (clk),
    .D      (stage1_n),
    .RESETN (1'b1),
    .SETN   (async_reset_n),
    .QN     (stage2)
  );

  // test mode bypass
  assign sync_reset_n = test_mode ? async_reset_n : stage2;

endmodule
