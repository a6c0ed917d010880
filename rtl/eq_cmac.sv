module eq_cmac #(
  parameter int A_BITS     = 16,
  parameter int B_BITS     = 16,
  parameter int SHIFT_BITS = 1,
  parameter int ACC_BITS   = 40,
  parameter int TAG_BITS   = 1,
  parameter bit PRELOAD    = 1'b1
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        in_valid,
  input  logic signed [A_BITS-1:0]    in_a_re,
  input  logic signed [A_BITS-1:0]    in_a_im,
  input  logic signed [B_BITS-1:0]    in_b_re,
  input  logic signed [B_BITS-1:0]    in_b_im,
  input  logic                        in_conj_a,
  input  logic                        in_conj_b,
  input  logic                        in_first,
  input  logic                        in_subtract,
  input  logic [SHIFT_BITS-1:0]       in_shift,
  input  logic [TAG_BITS-1:0]         in_tag,
  output logic [TAG_BITS-1:0]         preload_tag,
  input  logic signed [ACC_BITS-1:0]  preload_re,
  input  logic signed [ACC_BITS-1:0]  preload_im,
  output logic                        out_valid,
  output logic signed [ACC_BITS-1:0]  out_re,
  output logic signed [ACC_BITS-1:0]  out_im,
  output logic [TAG_BITS-1:0]         out_tag
);

  localparam int LOW_BITS = B_BITS / 2;
  localparam int HIGH_BITS = B_BITS - LOW_BITS;
  localparam int HALF_BITS = A_BITS + HIGH_BITS + 1;
  localparam int PRODUCT_BITS = A_BITS + B_BITS;
  localparam int PRODUCTS = 4;

  typedef struct packed {
    logic                  conj_a;
    logic                  conj_b;
    logic                  first;
    logic                  subtract;
    logic [SHIFT_BITS-1:0] shift;
    logic [TAG_BITS-1:0]   tag;
  } control_t;

  // operand registers; products are re x re, im x im, re x im and im x re
  logic                     valid_0;
  control_t                 control_0;
  logic signed [A_BITS-1:0] a_0 [2];
  logic signed [B_BITS-1:0] b_0 [2];
  logic signed [A_BITS-1:0] left_0 [PRODUCTS];
  logic signed [B_BITS-1:0] right_0 [PRODUCTS];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_0 <= 1'b0;
    end else begin
      valid_0 <= in_valid;
    end
    control_0.conj_a <= in_conj_a;
    control_0.conj_b <= in_conj_b;
    control_0.first <= in_first;
    control_0.subtract <= in_subtract;
    control_0.shift <= in_shift;
    control_0.tag <= in_tag;
    a_0[0] <= in_a_re;
    a_0[1] <= in_a_im;
    b_0[0] <= in_b_re;
    b_0[1] <= in_b_im;
  end

  always_comb begin
    left_0[0] = a_0[0];
    left_0[1] = a_0[1];
    left_0[2] = a_0[0];
    left_0[3] = a_0[1];
    right_0[0] = b_0[0];
    right_0[1] = b_0[1];
    right_0[2] = b_0[1];
    right_0[3] = b_0[0];
  end

  // half products: the right operand is split into an unsigned low part and a signed high part
  function automatic logic signed [HALF_BITS-1:0] low_product(
    input logic signed [A_BITS-1:0] a,
    input logic [LOW_BITS-1:0]      b
  );
    logic signed [HIGH_BITS:0] low;
    low = $signed({{(HIGH_BITS + 1 - LOW_BITS){1'b0}}, b});
    return HALF_BITS'(a) * HALF_BITS'(low);
  endfunction

  function automatic logic signed [HALF_BITS-1:0] high_product(
    input logic signed [A_BITS-1:0] a,
    input logic [HIGH_BITS-1:0]     b
  );
    logic signed [HIGH_BITS-1:0] high;
    high = $signed(b);
    return HALF_BITS'(a) * HALF_BITS'(high);
  endfunction

  logic                        valid_1;
  control_t                    control_1;
  logic signed [HALF_BITS-1:0] low_1 [PRODUCTS];
  logic signed [HALF_BITS-1:0] high_1 [PRODUCTS];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= valid_0;
    end
    control_1 <= control_0;
    for (int index = 0; index < PRODUCTS; index++) begin
      low_1[index] <= low_product(left_0[index], right_0[index][LOW_BITS-1:0]);
      high_1[index] <= high_product(left_0[index], right_0[index][B_BITS-1:LOW_BITS]);
    end
  end

  // full products
  logic                           valid_2;
  control_t                       control_2;
  logic signed [PRODUCT_BITS-1:0] product_2 [PRODUCTS];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
    control_2 <= control_1;
    for (int index = 0; index < PRODUCTS; index++) begin
      product_2[index] <= (PRODUCT_BITS'(high_1[index]) <<< LOW_BITS) + PRODUCT_BITS'(low_1[index]);
    end
  end

  // real and imaginary terms, with conjugation and the optional left shift
  logic signed [ACC_BITS-1:0] rr;
  logic signed [ACC_BITS-1:0] ii;
  logic signed [ACC_BITS-1:0] ri;
  logic signed [ACC_BITS-1:0] ir;
  logic signed [ACC_BITS-1:0] term_re;
  logic signed [ACC_BITS-1:0] term_im;

  always_comb begin
    rr = ACC_BITS'(product_2[0]);
    ii = ACC_BITS'(product_2[1]);
    ri = ACC_BITS'(product_2[2]);
    ir = ACC_BITS'(product_2[3]);
    if (control_2.conj_a || control_2.conj_b) begin
      term_re = rr + ii;
    end else begin
      term_re = rr - ii;
    end
    if (control_2.conj_a) begin
      term_im = ri - ir;
    end else if (control_2.conj_b) begin
      term_im = ir - ri;
    end else begin
      term_im = ri + ir;
    end
    term_re = term_re <<< control_2.shift;
    term_im = term_im <<< control_2.shift;
  end

  // the preload is selected by this stage's tag and registered with the
  // terms, so that its selection stays off the accumulator's path; its
  // sources must therefore be ready a cycle before the accumulator stage
  // (PRELOAD_STAGE in the model's scheduler)
  assign preload_tag = control_2.tag;

  logic                       valid_3;
  control_t                   control_3;
  logic signed [ACC_BITS-1:0] term_re_3;
  logic signed [ACC_BITS-1:0] term_im_3;
  logic signed [ACC_BITS-1:0] preload_re_3;
  logic signed [ACC_BITS-1:0] preload_im_3;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
    control_3 <= control_2;
    term_re_3 <= term_re;
    term_im_3 <= term_im;
  end

  // preload register, absent where every chain starts from zero
  if (PRELOAD) begin : g_preload
    always_ff @(posedge clk) begin
      preload_re_3 <= preload_re;
      preload_im_3 <= preload_im;
    end
  end else begin : g_no_preload
    assign preload_re_3 = '0;
    assign preload_im_3 = '0;
  end

  // accumulate
  logic signed [ACC_BITS-1:0] base_re;
  logic signed [ACC_BITS-1:0] base_im;

  assign base_re = control_3.first ? preload_re_3 : out_re;
  assign base_im = control_3.first ? preload_im_3 : out_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_3;
    end
    out_tag <= control_3.tag;
    if (valid_3) begin
      if (control_3.subtract) begin
        out_re <= base_re - term_re_3;
        out_im <= base_im - term_im_3;
      end else begin
        out_re <= base_re + term_re_3;
        out_im <= base_im + term_im_3;
      end
    end
  end

endmodule
