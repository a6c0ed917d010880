module eq_trk_recip_share (
  input  logic        clk,
  input  logic        rst,

  input  logic        solver_request,
  input  logic [31:0] solver_value,
  output logic        solver_grant,
  output logic        solver_result_valid,

  input  logic        builder_request,
  input  logic [31:0] builder_value,
  output logic        builder_grant,
  output logic        builder_result_valid,

  output logic [15:0] result_mantissa
);

  // the solver's requests are never held back, the builder waits a cycle
  logic        in_valid;
  logic [31:0] in_value;
  logic        out_valid;
  logic [4:0]  out_shift;
  logic [3:0]  owner;

  assign solver_grant = solver_request;
  assign builder_grant = builder_request && !solver_request;
  assign in_valid = solver_request || builder_request;
  assign in_value = solver_request ? solver_value : builder_value;

  eq_reciprocal u_reciprocal (
    .clk          (clk),
    .rst          (rst),
    .in_valid     (in_valid),
    .in_value     (in_value),
    .out_valid    (out_valid),
    .out_mantissa (result_mantissa),
    .out_shift    (out_shift)
  );

  always_ff @(posedge clk) begin
    owner <= {owner[2:0], builder_grant};
  end

  assign solver_result_valid = out_valid && !owner[3];
  assign builder_result_valid = out_valid && owner[3];

endmodule
