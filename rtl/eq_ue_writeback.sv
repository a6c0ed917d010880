module eq_ue_writeback #(
  parameter bit SCALAR = 1'b1
) (
  input  logic signed [39:0] acc_re,
  input  logic signed [39:0] acc_im,
  input  logic [2:0]         mode,
  input  logic [4:0]         cross_shift,
  input  logic [4:0]         recip1_shift,
  input  logic [4:0]         recip2_shift,
  output logic signed [15:0] value_re,
  output logic signed [15:0] value_im,
  output logic [4:0]         normal_shift,
  output logic [31:0]        recip_value
);

  localparam logic [2:0] MODE_SHIFT9 = 3'd1;
  localparam logic [2:0] MODE_SHIFT15 = 3'd2;
  localparam logic [2:0] MODE_NORMALIZE = 3'd4;
  localparam logic [2:0] MODE_SCALE1 = 3'd5;
  localparam logic [2:0] MODE_SCALE2 = 3'd6;

  function automatic logic signed [15:0] saturate(input logic signed [39:0] value);
    if (value > 40'sd32767) begin
      return 16'sd32767;
    end else if (value < -40'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  // significant bits below the sign, over both parts
  logic [38:0] magnitude;
  logic [5:0]  length;

  always_comb begin
    magnitude = acc_re[38:0] ^ {39{acc_re[39]}};
    magnitude = magnitude | (acc_im[38:0] ^ {39{acc_im[39]}});
    length = 6'd0;
    for (int bit_index = 0; bit_index < 39; bit_index++) begin
      if (magnitude[bit_index]) begin
        length = 6'(bit_index + 1);
      end
    end
  end

  // a negative scale shift means the scalar is out of range, so it saturates by sign
  logic signed [7:0] scale_amount;
  logic [5:0]        amount;
  logic              overflow;

  always_comb begin
    scale_amount = 8'sd41 - 8'($signed({3'b000, cross_shift}));
    if (mode == MODE_SCALE1) begin
      scale_amount = scale_amount - 8'($signed({3'b000, recip1_shift}));
    end else begin
      scale_amount = scale_amount - 8'($signed({3'b000, recip2_shift}));
    end
    overflow = 1'b0;
    normal_shift = 5'd0;
    amount = 6'd18;
    if (mode == MODE_SHIFT9) begin
      amount = 6'd9;
    end else if (mode == MODE_SHIFT15) begin
      amount = 6'd15;
    end else if (SCALAR && mode == MODE_NORMALIZE) begin
      if (length > 6'd15) begin
        normal_shift = 5'(length - 6'd15);
      end
      amount = 6'(normal_shift);
    end else if (SCALAR && (mode == MODE_SCALE1 || mode == MODE_SCALE2)) begin
      overflow = scale_amount[7];
      amount = scale_amount[5:0];
    end
  end

  function automatic logic signed [15:0] overflow_value(input logic signed [39:0] value);
    if (value > 40'sd0) begin
      return 16'sd32767;
    end else if (value < 40'sd0) begin
      return -16'sd32768;
    end
    return 16'sd0;
  endfunction

  always_comb begin
    if (overflow) begin
      value_re = overflow_value(acc_re);
      value_im = overflow_value(acc_im);
    end else begin
      value_re = saturate(acc_re >>> amount);
      value_im = saturate(acc_im >>> amount);
    end
  end

  // reciprocal input, alpha >> 4 saturated to 32 bits unsigned
  always_comb begin
    if (acc_re < 40'sd0) begin
      recip_value = 32'd0;
    end else if (acc_re[39:36] != 4'd0) begin
      recip_value = 32'hffffffff;
    end else begin
      recip_value = acc_re[35:4];
    end
  end

endmodule
