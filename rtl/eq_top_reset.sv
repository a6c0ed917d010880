module eq_top_reset (
  input  logic clk,
  input  logic reg_clk,
  input  logic test_mode,
  input  logic rst_n,
  input  logic reg_rst_n,
  output logic core_rst_n,
  output logic core_up,
  output logic core_up_clk,
  output logic reg_port_rst_n
);

  logic core_sync_n;
  logic reg_sync_n;

  // core reset synchronizer
  eq_reset_sync u_core_sync (
    .clk           (clk),
    .test_mode     (test_mode),
    .async_reset_n (rst_n),
    .data_in       (1'b1),
    .sync_reset_n  (core_sync_n)
  );

  // reset pipeline
  // every partition and every top unit takes its reset from stage 3, so all
  // of them leave reset on the same edge
  logic [2:0] pipe_n;

  always_ff @(posedge clk) begin
    pipe_n[0] <= core_sync_n;
    pipe_n[1] <= pipe_n[0];
    pipe_n[2] <= pipe_n[1];
  end

  assign core_rst_n = pipe_n[2];

  // settle delay
  // a partition is ready 4 cycles after its reset ends, so the core-up flag
  // is armed 4 cycles after stage 3
  logic [3:0] settle_n;

  always_ff @(posedge clk) begin
    settle_n[0] <= pipe_n[2];
    settle_n[1] <= settle_n[0];
    settle_n[2] <= settle_n[1];
    settle_n[3] <= settle_n[2];
  end

  // core-up flag, cleared at once by rst_n
  eq_reset_sync u_core_up (
    .clk           (clk),
    .test_mode     (test_mode),
    .async_reset_n (rst_n),
    .data_in       (settle_n[3]),
    .sync_reset_n  (core_up)
  );

  // core-up copy for clk logic
  // registers other than synchronizers must not sample the flag's
  // asynchronous fall, so they take this copy: it rises on the same edge as
  // the flag and falls on the second clk edge after rst_n falls
  logic [1:0] up_copy;

  always_ff @(posedge clk) begin
    up_copy[0] <= settle_n[3];
    up_copy[1] <= up_copy[0];
  end

  assign core_up_clk = up_copy[1] & pipe_n[1];

  // register-port reset
  logic reg_stage_n;

  eq_reset_sync u_reg_sync (
    .clk           (reg_clk),
    .test_mode     (test_mode),
    .async_reset_n (reg_rst_n),
    .data_in       (1'b1),
    .sync_reset_n  (reg_sync_n)
  );

  always_ff @(posedge reg_clk) begin
    reg_stage_n <= reg_sync_n;
  end

  assign reg_port_rst_n = reg_stage_n;

endmodule
