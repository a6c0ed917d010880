module eq_coef_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         load_valid,
  input  logic [3:0]   load_symbol,
  input  logic [191:0] load_coef,
  output logic [1:0]   loaded,
  output logic         slot_start,
  input  logic         release_set,
  input  logic         select,
  output logic [191:0] coef
);

  // symbol t always uses set t mod 2
  // The tracker sends set t + 2 only after set t is released, so the set
  // that arrives is never the one in use.
  logic [191:0] set_coef [2];
  logic [1:0]   set_clk;

  for (genvar k = 0; k < 2; k++) begin : g_set
    eq_clock_gate u_gate (
      .clk         (clk),
      .enable      ((load_valid && load_symbol[0] == 1'(k)) | rst),
      .test_enable (test_mode),
      .gated_clk   (set_clk[k])
    );

    logic [191:0] stored;

    always_ff @(posedge set_clk[k]) begin
      stored <= load_coef;
    end

    assign set_coef[k] = stored;

    always_ff @(posedge clk) begin
      if (rst) begin
        loaded[k] <= 1'b0;
      end else if (load_valid && load_symbol[0] == 1'(k)) begin
        loaded[k] <= 1'b1;
      end else if (release_set && select == 1'(k)) begin
        loaded[k] <= 1'b0;
      end
    end
  end

  assign slot_start = load_valid & (load_symbol == 4'd0);
  assign coef = set_coef[select];

endmodule
