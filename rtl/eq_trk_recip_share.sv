module eq_trk_recip_share (
  input  logic        clk,
  input  logic        rst,

  input  logic        request,
  input  logic [31:0] value,
  output logic        result_valid,
  output logic [15:0] result_mantissa
);

  // both engine threads queue their requests in the engine, which sends at
  // most one a cycle
  logic [4:0] result_shift;

  eq_reciprocal u_reciprocal (
    .clk          (clk),
    .rst          (rst),
    .in_valid     (request),
    .in_value     (value),
    .out_valid    (result_valid),
    .out_mantissa (result_mantissa),
    .out_shift    (result_shift)
  );

endmodule
