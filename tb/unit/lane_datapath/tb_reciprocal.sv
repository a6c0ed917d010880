module tb_reciprocal;

  logic        clk;
  logic        rst;
  logic        in_valid;
  logic [31:0] in_value;
  logic        out_valid;
  logic [15:0] out_mantissa;
  logic [4:0]  out_shift;

  eq_reciprocal dut (
    .clk          (clk),
    .rst          (rst),
    .in_valid     (in_valid),
    .in_value     (in_value),
    .out_valid    (out_valid),
    .out_mantissa (out_mantissa),
    .out_shift    (out_shift)
  );

  localparam int COUNT = 4096;

  logic [31:0] stimulus [COUNT];
  logic [20:0] expected [COUNT];
  int          sent;
  int          received;
  int          errors;
  int          cycle;
  int          valid_history [8];

  initial begin
    $readmemh("reciprocal_in.hex", stimulus);
    $readmemh("reciprocal_out.hex", expected);
  end

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // every other input is idle for the first quarter, to check the valid delay with gaps
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      sent <= 0;
    end else if (sent < COUNT && (sent >= COUNT / 4 || cycle[0])) begin
      in_valid <= 1'b1;
      in_value <= stimulus[sent];
      sent <= sent + 1;
    end else begin
      in_valid <= 1'b0;
      in_value <= 32'hdeadbeef;
    end
  end

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    for (int index = 7; index > 0; index--) begin
      valid_history[index] <= valid_history[index - 1];
    end
    valid_history[0] <= int'(in_valid);
    if (!rst && cycle > 8 && out_valid !== valid_history[3][0]) begin
      $display("FAIL valid delay at cycle %0d", cycle);
      errors <= errors + 1;
    end
    if (!rst && out_valid) begin
      if ({out_shift, out_mantissa} !== expected[received]) begin
        if (errors < 10) begin
          $display("FAIL value %0d in %08x got %02x %04x expected %06x", received, stimulus[received], out_shift, out_mantissa, expected[received]);
        end
        errors <= errors + 1;
      end
      received <= received + 1;
    end
  end

  initial begin
    errors = 0;
    received = 0;
    cycle = 0;
    for (int index = 0; index < 8; index++) begin
      valid_history[index] = 0;
    end
    rst = 1'b1;
    repeat (4) @(posedge clk);
    rst = 1'b0;
    repeat (COUNT * 2 + 50) @(posedge clk);
    if (received != COUNT) begin
      $display("FAIL received %0d of %0d", received, COUNT);
      errors = errors + 1;
    end
    $display("RESULT reciprocal values %0d errors %0d", received, errors);
    $finish;
  end

endmodule
