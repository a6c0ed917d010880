module eq_trk_recip_share (
  input  logic        clk,
  input  logic        rst,

  input  logic        engine_request,
  input  logic [31:0] engine_value,
  output logic        engine_result_valid,

  input  logic        builder_request,
  input  logic [31:0] builder_value,
  output logic        builder_result_valid,

  output logic [15:0] result_mantissa
);

  // a builder request that meets an engine request waits one cycle; the
  // engine requests at most every second cycle and the builder far less often
  logic        waiting;
  logic [31:0] waiting_value;
  logic        builder_send;
  logic        request;
  logic [31:0] value;

  assign builder_send = !engine_request && (waiting || builder_request);
  assign request = engine_request || builder_send;
  assign value = engine_request ? engine_value : (waiting ? waiting_value : builder_value);

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= 1'b0;
    end else begin
      waiting <= engine_request && (waiting || builder_request);
    end
    if (engine_request && builder_request && !waiting) begin
      waiting_value <= builder_value;
    end
  end

  // owner of each request, alongside the reciprocal's four stages
  logic [3:0] owner;
  logic [4:0] result_shift;
  logic       result_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      owner <= 4'd0;
    end else begin
      owner <= {owner[2:0], builder_send};
    end
  end

  eq_reciprocal u_reciprocal (
    .clk          (clk),
    .rst          (rst),
    .in_valid     (request),
    .in_value     (value),
    .out_valid    (result_valid),
    .out_mantissa (result_mantissa),
    .out_shift    (result_shift)
  );

  assign engine_result_valid = result_valid && !owner[3];
  assign builder_result_valid = result_valid && owner[3];

endmodule
