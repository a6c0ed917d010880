module eq_trk_builder (
  input  logic          clk,
  input  logic          rst,
  input  logic          test_mode,
  input  logic [15:0]   cfg_regularization,

  input  logic          residual_valid,
  output logic          residual_ready,
  input  logic [127:0]  residual_data,

  input  logic          covariance_allowed,
  output logic          covariance_valid,
  output logic [7:0]    covariance_rb,
  output logic [255:0]  covariance_data,
  output logic          slot_complete,

  input  logic          product_free,
  output logic [23:0]   product_multiplicand [2],
  output logic [23:0]   product_multiplier [2],
  input  logic [99:0]   product [2],

  output logic          rcp_request,
  output logic [31:0]   rcp_value,
  input  logic          rcp_result_valid,
  input  logic [15:0]   rcp_result_mantissa
);

  // complex product forms, each from the three real products
  // P1 = re a re b, P2 = im a im b and P3 = (re a +- im a)(re b + im b)
  localparam logic [1:0] FORM_AB = 2'd0;
  localparam logic [1:0] FORM_CONJ_AB = 2'd1;
  localparam logic [1:0] FORM_A_CONJ_B = 2'd2;
  localparam logic [1:0] FORM_DOT = 2'd3;

  localparam logic [1:0] BASE_ZERO = 2'd0;
  localparam logic [1:0] BASE_ACC = 2'd1;
  localparam logic [1:0] BASE_ONE = 2'd2;

  localparam logic [2:0] END_NONE = 3'd0;
  localparam logic [2:0] END_U = 3'd1;
  localparam logic [2:0] END_V = 3'd2;
  localparam logic [2:0] END_T = 3'd3;
  localparam logic [2:0] END_RCP = 3'd4;
  localparam logic [2:0] END_INIT = 3'd5;

  // slots of a step: U(i, j) at 4i + j, the dot products of alpha at 16 to 19,
  // V(i) at 20 + i, T(k) at 24 + k in row order, then the block start at 34
  // (reciprocal of the regularization) and 35 (B0)
  localparam logic [5:0] SLOT_DOT = 6'd16;
  localparam logic [5:0] SLOT_V = 6'd20;
  localparam logic [5:0] SLOT_T = 6'd24;
  localparam logic [5:0] SLOT_LAST_T = 6'd33;
  localparam logic [5:0] SLOT_RINIT = 6'd34;
  localparam logic [5:0] SLOT_INIT = 6'd35;

  // B[i][j] of element k of the row order, as entries 0 to 3 (diagonal) and
  // 4 to 9 (upper, in the order of the covariance format)
  function automatic logic [3:0] element_entry(input logic [3:0] k);
    case (k)
      4'd0: return 4'd0;
      4'd1: return 4'd4;
      4'd2: return 4'd5;
      4'd3: return 4'd6;
      4'd4: return 4'd1;
      4'd5: return 4'd7;
      4'd6: return 4'd8;
      4'd7: return 4'd2;
      4'd8: return 4'd9;
      default: return 4'd3;
    endcase
  endfunction

  function automatic logic [1:0] element_row(input logic [3:0] k);
    case (k)
      4'd0, 4'd1, 4'd2, 4'd3: return 2'd0;
      4'd4, 4'd5, 4'd6: return 2'd1;
      4'd7, 4'd8: return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

  function automatic logic [1:0] element_column(input logic [3:0] k);
    case (k)
      4'd0: return 2'd0;
      4'd1, 4'd4: return 2'd1;
      4'd2, 4'd5, 4'd7: return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

  function automatic logic [3:0] pair_entry(input logic [1:0] i, input logic [1:0] j);
    logic [1:0] low;
    logic [1:0] high;
    low = i < j ? i : j;
    high = i < j ? j : i;
    if (low == high) begin
      return {2'b00, low};
    end
    case ({low, high})
      4'b0001: return 4'd4;
      4'b0010: return 4'd5;
      4'b0011: return 4'd6;
      4'b0110: return 4'd7;
      4'b0111: return 4'd8;
      default: return 4'd9;
    endcase
  endfunction

  // residual held until the step's last dot product has read it
  logic         held_valid;
  logic [127:0] held;
  logic         release_residual;
  logic         held_clk;

  assign residual_ready = !held_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else if (residual_valid && !held_valid) begin
      held_valid <= 1'b1;
    end else if (release_residual) begin
      held_valid <= 1'b0;
    end
  end

  eq_clock_gate u_held_gate (
    .clk         (clk),
    .enable      ((residual_valid && !held_valid) | rst),
    .test_enable (test_mode),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= residual_data;
  end

  // state of the block: B, u with the exponent of each element, v, B0 and
  // the reciprocal of the last alpha
  logic [23:0] b_re [10];
  logic [23:0] b_im [10];
  logic [23:0] u_re [4];
  logic [23:0] u_im [4];
  logic [2:0]  u_exponent [4];
  logic [23:0] v_re [4];
  logic [23:0] v_im [4];
  logic [23:0] init;
  logic [15:0] mantissa;
  logic [5:0]  zeros;
  logic        rcp_positive_held;
  logic [5:0]  rcp_zeros_held;

  logic [9:0]  b_pending;
  logic [3:0]  u_pending;
  logic [3:0]  v_pending;
  logic        init_pending;
  logic        rcp_pending;

  // slot decode
  logic [5:0]  slot;
  logic [1:0]  step;
  logic        first_step;
  logic        final_step;
  logic [1:0]  slot_i;
  logic [1:0]  slot_j;
  logic [3:0]  slot_k;
  logic        is_u;
  logic        is_dot;
  logic        is_v;
  logic        is_t;
  logic        is_rinit;
  logic        is_init;

  assign first_step = step == 2'd0;
  assign final_step = step == 2'd2;
  assign is_u = slot < SLOT_DOT;
  assign is_dot = slot >= SLOT_DOT && slot < SLOT_V;
  assign is_v = slot >= SLOT_V && slot < SLOT_T;
  assign is_t = slot >= SLOT_T && slot <= SLOT_LAST_T;
  assign is_rinit = slot == SLOT_RINIT;
  assign is_init = slot == SLOT_INIT;
  assign slot_k = 4'(slot - SLOT_T);

  always_comb begin
    slot_i = slot[3:2];
    slot_j = slot[1:0];
    if (is_v) begin
      slot_i = slot[1:0];
    end
    if (is_t) begin
      slot_i = element_row(slot_k);
      slot_j = element_column(slot_k);
    end
  end

  // B0 is formed again at a block's start only when the regularization has
  // changed since it was last formed, which gives the same B0 as forming it
  // in every block
  logic        init_valid;
  logic [15:0] init_regularization;
  logic        init_fresh;

  assign init_fresh = init_valid && init_regularization == cfg_regularization;

  // a slot that uses a reciprocal issues in the cycle in which the result
  // arrives, which wins back the cycle that the accumulator's stage of its
  // own adds in front of the request
  logic [15:0] mantissa_now;
  logic [5:0]  zeros_now;
  logic        rcp_busy;

  assign mantissa_now = rcp_result_valid ? (rcp_positive_held ? rcp_result_mantissa : 16'd0) : mantissa;
  assign zeros_now = rcp_result_valid ? (rcp_positive_held ? rcp_zeros_held : 6'd0) : zeros;
  assign rcp_busy = rcp_pending && !rcp_result_valid;

  // operand a: entries of B, u, v, B0, the regularization or the mantissa
  // operand b: residual, u, the mantissa or one
  logic [23:0] a_re;
  logic [23:0] a_im;
  logic [23:0] b_value_re;
  logic [23:0] b_value_im;
  logic [2:0]  b_scale;
  logic [1:0]  form;
  logic [1:0]  base;
  logic [2:0]  group_end;
  logic        source_busy;
  logic        needs_residual;
  logic [3:0]  b_entry;

  assign b_entry = pair_entry(slot_i, slot_j);

  function automatic logic [47:0] residual_element(input logic [127:0] residual, input logic [1:0] antenna);
    logic [31:0] element;
    element = residual[32*antenna +: 32];
    return {{8{element[31]}}, element[31:16], {8{element[15]}}, element[15:0]};
  endfunction

  always_comb begin
    a_re = 24'd0;
    a_im = 24'd0;
    b_value_re = 24'd1;
    b_value_im = 24'd0;
    b_scale = 3'd0;
    form = FORM_DOT;
    base = BASE_ZERO;
    group_end = END_NONE;
    source_busy = 1'b0;
    needs_residual = 1'b0;
    if (is_u) begin
      needs_residual = 1'b1;
      {b_value_im, b_value_re} = residual_element(held, slot_j);
      form = slot_i > slot_j ? FORM_CONJ_AB : FORM_AB;
      base = (first_step || slot_j == 2'd0) ? BASE_ZERO : BASE_ACC;
      group_end = (first_step || slot_j == 2'd3) ? END_U : END_NONE;
      if (first_step) begin
        a_re = init;
        source_busy = init_pending;
      end else begin
        a_re = b_re[b_entry];
        a_im = b_entry < 4'd4 ? 24'd0 : b_im[b_entry];
        source_busy = b_pending[b_entry];
      end
    end else if (is_dot) begin
      needs_residual = 1'b1;
      a_re = u_re[slot_j];
      a_im = u_im[slot_j];
      {b_value_im, b_value_re} = residual_element(held, slot_j);
      b_scale = u_exponent[slot_j];
      base = slot_j == 2'd0 ? BASE_ONE : BASE_ACC;
      group_end = slot_j == 2'd3 ? END_RCP : END_NONE;
      source_busy = u_pending[slot_j];
    end else if (is_v) begin
      a_re = u_re[slot_i];
      a_im = u_im[slot_i];
      b_value_re = {8'd0, mantissa_now};
      form = FORM_AB;
      group_end = END_V;
      source_busy = u_pending[slot_i] || rcp_busy;
    end else if (is_t) begin
      a_re = v_re[slot_i];
      a_im = v_im[slot_i];
      b_value_re = u_re[slot_j];
      b_value_im = u_im[slot_j];
      form = slot_i == slot_j ? FORM_DOT : FORM_A_CONJ_B;
      group_end = END_T;
      source_busy = v_pending[slot_i] || u_pending[slot_j];
    end else if (is_rinit) begin
      needs_residual = 1'b1;
      a_re = {8'd0, cfg_regularization};
      group_end = END_RCP;
    end else begin
      a_re = {8'd0, mantissa_now};
      group_end = END_INIT;
      source_busy = rcp_busy;
    end
  end

  // store shift of the group, as a right shift of acc * 2**13, carried by
  // every slot of the group because the rounding constant enters with the
  // group's first product
  logic [5:0] distance;

  always_comb begin
    if (is_u) begin
      distance = 6'd24;
    end else if (is_v) begin
      distance = 6'd29;
    end else if (is_t) begin
      distance = 6'd57 - zeros_now;
    end else begin
      distance = 6'd55 - zeros_now;
    end
  end

  // the exponents of a correction's v and u come off its store shift in
  // stage 2, which keeps them off the issue path; v[i] has the exponent of
  // u[i], which the next step rewrites only after this step's last
  // correction has issued
  logic [3:0] exponent_sum;

  assign exponent_sum = is_t ? 4'(u_exponent[slot_i]) + 4'(u_exponent[slot_j]) : 4'd0;

  // the covariance staging is taken by a block's final corrections and
  // released when the block is sent
  logic staging_busy;
  logic covariance_event;
  logic skip_init;
  logic issue;

  assign skip_init = is_rinit && init_fresh;

  always_comb begin
    issue = product_free && !source_busy && (!needs_residual || held_valid) && !skip_init;
    if (is_t && final_step && slot_k == 4'd0 && staging_busy) begin
      issue = 1'b0;
    end
  end

  assign release_residual = issue && is_dot && slot_j == 2'd3;

  // next slot
  logic [5:0] next_slot;

  always_comb begin
    if (is_u && first_step) begin
      next_slot = slot == 6'd15 ? SLOT_DOT : slot + 6'd5;
    end else if (slot == SLOT_LAST_T) begin
      next_slot = final_step ? SLOT_RINIT : 6'd0;
    end else if (is_init) begin
      next_slot = 6'd0;
    end else begin
      next_slot = slot + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= SLOT_RINIT;
      step <= 2'd0;
      init_valid <= 1'b0;
    end else if (skip_init && held_valid) begin
      slot <= 6'd0;
    end else if (issue) begin
      slot <= next_slot;
      if (slot == SLOT_LAST_T) begin
        step <= final_step ? 2'd0 : step + 2'd1;
      end
      if (is_rinit) begin
        init_valid <= 1'b1;
      end
    end
    if (issue && is_rinit) begin
      init_regularization <= cfg_regularization;
    end
  end

  // issue: the two products of the real parts go to the solver's multipliers,
  // which are free whenever the solver leaves them, and the sums for P3 to
  // this unit's own multiplier
  logic        sum_subtract;
  logic [24:0] sum_a;
  logic [24:0] sum_b;

  assign sum_subtract = form != FORM_AB;
  assign sum_a = sum_subtract ? 25'($signed(a_re)) - 25'($signed(a_im))
                              : 25'($signed(a_re)) + 25'($signed(a_im));
  assign sum_b = 25'($signed(b_value_re)) + 25'($signed(b_value_im));

  // a dot product of alpha takes the residual scaled up by the exponent of its
  // u; the dot form has no P3, so the sum for P3 is formed before the scaling,
  // which keeps the shift off the path through that adder
  assign product_multiplicand[0] = a_re;
  assign product_multiplier[0] = b_value_re << b_scale;
  assign product_multiplicand[1] = a_im;
  assign product_multiplier[1] = b_value_im << b_scale;

  // stage 1: operands of P3 and the control of the slot
  logic        s1_valid;
  logic [24:0] s1_sum_a;
  logic [24:0] s1_sum_b;
  logic [1:0]  s1_form;
  logic [1:0]  s1_base;
  logic [2:0]  s1_end;
  logic [5:0]  s1_distance;
  logic [3:0]  s1_exponent_sum;
  logic [1:0]  s1_index;
  logic [3:0]  s1_k;
  logic        s1_final;
  logic        s1_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
    end
    s1_sum_a <= sum_a;
    s1_sum_b <= sum_b;
    s1_form <= form;
    s1_base <= base;
    s1_end <= group_end;
    s1_distance <= distance;
    s1_exponent_sum <= exponent_sum;
    s1_index <= slot_i;
    s1_k <= slot_k;
    s1_final <= final_step;
    s1_first <= first_step;
  end

  // stage 2: P3 as a sum and a carry word, modulo 2**50, from the rows of the
  // modified Baugh-Wooley form of a 25 x 25 signed product (constant
  // 2**25 - 2**49)
  function automatic logic [99:0] carry_save_product(input logic [24:0] x, input logic [24:0] y);
    logic [49:0] level [26];
    logic [49:0] reduced [26];
    int rows;
    int next;
    for (int row = 0; row < 24; row++) begin
      level[row] = 50'({~(x[24] & y[row]), x[23:0] & {24{y[row]}}}) << row;
    end
    level[24] = 50'({x[24] & y[24], ~(x[23:0] & {24{y[24]}})}) << 24;
    level[25] = 50'h2_0000_0200_0000;
    rows = 26;
    for (int stage = 0; stage < 8; stage++) begin
      if (rows > 2) begin
        next = 0;
        for (int row = 0; row < 26; row++) begin
          reduced[row] = 50'd0;
        end
        for (int group = 0; group < 8; group++) begin
          if (3 * group + 2 < rows) begin
            reduced[next] = level[3*group] ^ level[3*group + 1] ^ level[3*group + 2];
            reduced[next + 1] = ((level[3*group] & level[3*group + 1]) | (level[3*group] & level[3*group + 2])
                                 | (level[3*group + 1] & level[3*group + 2])) << 1;
            next = next + 2;
          end
        end
        for (int row = 0; row < 26; row++) begin
          if (row >= rows - rows % 3 && row < rows) begin
            reduced[next] = level[row];
            next = next + 1;
          end
        end
        level = reduced;
        rows = next;
      end
    end
    return {level[1], level[0]};
  endfunction

  logic        s2_valid;
  logic [99:0] s2_sum_product;
  logic [1:0]  s2_form;
  logic [1:0]  s2_base;
  logic [2:0]  s2_end;
  logic [5:0]  s2_distance;
  logic [1:0]  s2_index;
  logic [3:0]  s2_k;
  logic        s2_final;
  logic        s2_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
    s2_sum_product <= carry_save_product(s1_sum_a, s1_sum_b);
    s2_form <= s1_form;
    s2_base <= s1_base;
    s2_end <= s1_end;
    s2_distance <= s1_distance - 6'(s1_exponent_sum);
    s2_index <= s1_index;
    s2_k <= s1_k;
    s2_final <= s1_final;
    s2_first <= s1_first;
  end

  // stage 3: combine the three products by form into a sum and a carry word
  // per part, with the group's starting value
  // a negated product adds its inverted sum and carry words and 2, and a
  // stored group starts from 2**(k-1), so that the store shift by k rounds
  // without an increment, because floor((x + 2**(k-1)) / 2**k) equals
  // floor(x / 2**k) + x[k-1]
  function automatic logic [99:0] compress(input logic [49:0] x, input logic [49:0] y, input logic [49:0] z);
    return {(x & y | x & z | y & z) << 1, x ^ y ^ z};
  endfunction

  function automatic logic [49:0] term(input logic [49:0] word, input logic [1:0] code);
    case (code)
      2'd1: return word;
      2'd3: return ~word;
      default: return 50'd0;
    endcase
  endfunction

  logic [1:0]  sign_re [2];
  logic [1:0]  sign_im [3];
  logic [2:0]  correction_re;
  logic [2:0]  correction_im;
  logic [49:0] rounding;
  logic [49:0] start_re;
  logic [49:0] start_im;
  logic [99:0] re_1;
  logic [99:0] re_2;
  logic [99:0] re_3;
  logic [99:0] im_1;
  logic [99:0] im_2;
  logic [99:0] im_3;
  logic [99:0] im_4;
  logic [99:0] im_5;

  // signs of P1 and P2 in the real part, and of P3, P1 and P2 in the imaginary part
  always_comb begin
    case (s2_form)
      FORM_AB: begin
        sign_re[0] = 2'd1;
        sign_re[1] = 2'd3;
        sign_im[0] = 2'd1;
        sign_im[1] = 2'd3;
        sign_im[2] = 2'd3;
      end
      FORM_CONJ_AB: begin
        sign_re[0] = 2'd1;
        sign_re[1] = 2'd1;
        sign_im[0] = 2'd1;
        sign_im[1] = 2'd3;
        sign_im[2] = 2'd1;
      end
      FORM_A_CONJ_B: begin
        sign_re[0] = 2'd1;
        sign_re[1] = 2'd1;
        sign_im[0] = 2'd3;
        sign_im[1] = 2'd1;
        sign_im[2] = 2'd3;
      end
      default: begin
        sign_re[0] = 2'd1;
        sign_re[1] = 2'd1;
        sign_im[0] = 2'd0;
        sign_im[1] = 2'd0;
        sign_im[2] = 2'd0;
      end
    endcase
  end

  always_comb begin
    rounding = 50'd0;
    if (s2_end != END_RCP && s2_distance >= 6'd14) begin
      rounding = 50'd1 << (s2_distance - 6'd14);
    end
    case (s2_base)
      BASE_ONE: begin
        start_re = 50'h10_0000;
        start_im = 50'd0;
      end
      BASE_ZERO: begin
        start_re = rounding;
        start_im = rounding;
      end
      default: begin
        start_re = 50'd0;
        start_im = 50'd0;
      end
    endcase
    correction_re = {1'b0, sign_re[1] == 2'd3, 1'b0};
    correction_im = 3'({sign_im[0] == 2'd3, 1'b0}) + 3'({sign_im[1] == 2'd3, 1'b0})
                    + 3'({sign_im[2] == 2'd3, 1'b0});
    re_1 = compress(term(product[0][49:0], sign_re[0]), term(product[0][99:50], sign_re[0]),
                    term(product[1][49:0], sign_re[1]));
    re_2 = compress(re_1[49:0], re_1[99:50], term(product[1][99:50], sign_re[1]));
    re_3 = compress(re_2[49:0], re_2[99:50], start_re);
    im_1 = compress(term(s2_sum_product[49:0], sign_im[0]), term(s2_sum_product[99:50], sign_im[0]),
                    term(product[0][49:0], sign_im[1]));
    im_2 = compress(term(product[0][99:50], sign_im[1]), term(product[1][49:0], sign_im[2]),
                    term(product[1][99:50], sign_im[2]));
    im_3 = compress(im_1[49:0], im_1[99:50], im_2[49:0]);
    im_4 = compress(im_3[49:0], im_3[99:50], im_2[99:50]);
    im_5 = compress(im_4[49:0], im_4[99:50], start_im);
  end

  logic        s3_valid;
  logic [99:0] s3_re;
  logic [99:0] s3_im;
  logic [2:0]  s3_correction_re;
  logic [2:0]  s3_correction_im;
  logic [2:0]  s3_end;
  logic [5:0]  s3_distance;
  logic [1:0]  s3_index;
  logic [3:0]  s3_k;
  logic        s3_final;
  logic        s3_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
    s3_re <= re_3;
    s3_im <= im_5;
    s3_correction_re <= correction_re;
    s3_correction_im <= correction_im;
    s3_end <= s2_end;
    s3_distance <= s2_distance;
    s3_index <= s2_index;
    s3_k <= s2_k;
    s3_final <= s2_final;
    s3_first <= s2_first;
  end

  // stage 4: accumulate
  // the slot after one that ends no group always continues that group, so
  // the sum is kept a second time as the next slot's base, cleared at a
  // group's end and in reset, which keeps the base select out of the loop
  logic [49:0] acc_re;
  logic [49:0] acc_im;
  logic [49:0] base_re;
  logic [49:0] base_im;
  logic [99:0] im_6;
  logic [49:0] sum_re;
  logic [49:0] sum_im;
  logic        acc_clk;

  always_comb begin
    sum_re = s3_re[49:0] + s3_re[99:50] + base_re + 50'(s3_correction_re);
    im_6 = compress(s3_im[49:0], s3_im[99:50], base_im);
    sum_im = im_6[49:0] + im_6[99:50] + 50'(s3_correction_im);
  end

  // the accumulator holds while a group waits at issue
  eq_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (s3_valid | rst),
    .test_enable (test_mode),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc_re <= sum_re;
    acc_im <= sum_im;
    base_re <= s3_end == END_NONE && !rst ? sum_re : 50'd0;
    base_im <= s3_end == END_NONE && !rst ? sum_im : 50'd0;
  end

  logic        s4_valid;
  logic        s4_rcp;
  logic [2:0]  s4_end;
  logic [5:0]  s4_distance;
  logic [1:0]  s4_index;
  logic [3:0]  s4_k;
  logic        s4_final;
  logic        s4_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
      s4_rcp <= 1'b0;
    end else begin
      s4_valid <= s3_valid && s3_end != END_NONE && s3_end != END_RCP;
      s4_rcp <= s3_valid && s3_end == END_RCP;
    end
    s4_end <= s3_end;
    s4_distance <= s3_distance;
    s4_index <= s3_index;
    s4_k <= s3_k;
    s4_final <= s3_final;
    s4_first <= s3_first;
  end

  // stage 5: store shift, already rounded, and saturation to 24 bits; write
  // v or B0, hold T; normalization of u and of a reciprocal request
  function automatic logic [23:0] store(input logic [49:0] acc, input logic [5:0] right);
    logic signed [63:0] shifted;
    logic [62:0] value;
    shifted = $signed({acc, 14'd0}) >>> right;
    value = shifted[63:1];
    if (&value[62:23] || !(|value[62:23])) begin
      return value[23:0];
    end
    return value[62] ? 24'h80_0000 : 24'h7f_ffff;
  endfunction

  logic [55:0] rcp_acc;
  logic [5:0]  rcp_zeros;
  logic        rcp_positive;
  logic [55:0] rcp_normal;
  logic [6:0]  byte_nonzero;
  logic [2:0]  top_byte;
  logic [7:0]  top_value;
  logic [2:0]  byte_zeros;

  assign rcp_acc = 56'($signed(acc_re));

  always_comb begin
    for (int index = 0; index < 7; index++) begin
      byte_nonzero[index] = |rcp_acc[8*index +: 8];
    end
    casez (byte_nonzero)
      7'b1??????: top_byte = 3'd6;
      7'b01?????: top_byte = 3'd5;
      7'b001????: top_byte = 3'd4;
      7'b0001???: top_byte = 3'd3;
      7'b00001??: top_byte = 3'd2;
      7'b000001?: top_byte = 3'd1;
      default: top_byte = 3'd0;
    endcase
    top_value = rcp_acc[8*top_byte +: 8];
    casez (top_value)
      8'b1???????: byte_zeros = 3'd0;
      8'b01??????: byte_zeros = 3'd1;
      8'b001?????: byte_zeros = 3'd2;
      8'b0001????: byte_zeros = 3'd3;
      8'b00001???: byte_zeros = 3'd4;
      8'b000001??: byte_zeros = 3'd5;
      8'b0000001?: byte_zeros = 3'd6;
      default: byte_zeros = 3'd7;
    endcase
    rcp_zeros = 6'(8 * (6 - 32'(top_byte)) + 32'(byte_zeros));
    rcp_positive = !rcp_acc[55] && rcp_acc != 56'd0;
    rcp_normal = rcp_acc << rcp_zeros;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rcp_request <= 1'b0;
    end else begin
      rcp_request <= s4_rcp;
    end
    if (s4_rcp) begin
      rcp_value <= rcp_normal[55:24];
      rcp_positive_held <= rcp_positive;
      rcp_zeros_held <= rcp_zeros;
    end
  end

  logic [23:0] rounded_re;
  logic [23:0] rounded_im;
  logic [3:0]  entry_4;
  logic        diagonal_4;

  assign rounded_re = store(acc_re, s4_distance);
  assign rounded_im = store(acc_im, s4_distance);
  assign entry_4 = element_entry(s4_k);
  assign diagonal_4 = entry_4 < 4'd4;

  // u is stored at 2**(19 - s) with the smallest s from 0 to 6 at which both
  // parts fit 24 bits; the accumulator holds only the rounding constant of
  // the shift by 11, so the further s bits are truncated, as in the model
  function automatic logic [6:0] fits(input logic [49:0] acc);
    logic [49:0] top;
    for (int exponent = 0; exponent < 7; exponent++) begin
      top = $signed(acc) >>> (34 + exponent);
      fits[exponent] = &top || !(|top);
    end
  endfunction

  function automatic logic [23:0] normalize(input logic [49:0] acc, input logic [6:0] fit,
                                            input logic [2:0] exponent);
    if (!fit[6]) begin
      return acc[49] ? 24'h80_0000 : 24'h7f_ffff;
    end
    case (exponent)
      3'd0: return acc[34:11];
      3'd1: return acc[35:12];
      3'd2: return acc[36:13];
      3'd3: return acc[37:14];
      3'd4: return acc[38:15];
      3'd5: return acc[39:16];
      default: return acc[40:17];
    endcase
  endfunction

  logic [6:0]  fit_re;
  logic [6:0]  fit_im;
  logic [6:0]  fit_both;
  logic [2:0]  normal_exponent;
  logic [23:0] normal_re;
  logic [23:0] normal_im;

  always_comb begin
    fit_re = fits(acc_re);
    fit_im = fits(acc_im);
    fit_both = fit_re & fit_im;
    normal_exponent = 3'd6;
    for (int exponent = 5; exponent >= 0; exponent--) begin
      if (fit_both[exponent]) begin
        normal_exponent = 3'(exponent);
      end
    end
    normal_re = normalize(acc_re, fit_re, normal_exponent);
    normal_im = normalize(acc_im, fit_im, normal_exponent);
  end

  // the old entry of B is read one stage ahead of its correction; the
  // scoreboard keeps the step's row reads between two writes of an entry,
  // so no write of the same entry can fall between the read and its use
  logic        s5_valid;
  logic [23:0] t_re;
  logic [23:0] t_im;
  logic [24:0] old_re;
  logic [24:0] old_im;
  logic [3:0]  s5_entry;
  logic        s5_final;

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid && s4_end == END_T;
    end
    t_re <= rounded_re;
    t_im <= diagonal_4 ? 24'd0 : rounded_im;
    if (s4_first) begin
      old_re <= diagonal_4 ? 25'($signed(init)) : 25'd0;
      old_im <= 25'd0;
    end else if (s4_final) begin
      old_re <= 25'($signed(b_re[entry_4])) + 25'd128;
      old_im <= 25'($signed(b_im[entry_4])) + 25'd128;
    end else begin
      old_re <= 25'($signed(b_re[entry_4]));
      old_im <= 25'($signed(b_im[entry_4]));
    end
    s5_entry <= entry_4;
    s5_final <= s4_final;
  end

  // stage 6: B - T, saturated to 24 bits, or for the block's final step
  // rounded by 2**8 and saturated to 16 bits for the covariance format
  // in the final step the old entry already holds the rounding constant 128,
  // added modulo 2**25 as the sum of B - T and 128 was
  logic [24:0] difference_re;
  logic [24:0] difference_im;
  logic [23:0] updated_re;
  logic [23:0] updated_im;
  logic [15:0] output_re;
  logic [15:0] output_im;

  function automatic logic [23:0] saturate_difference(input logic [24:0] value);
    if (value[24] != value[23]) begin
      return value[24] ? 24'h800000 : 24'h7fffff;
    end
    return value[23:0];
  endfunction

  function automatic logic [15:0] round_output(input logic [24:0] value);
    logic [17:0] shifted;
    shifted = 18'($signed(value) >>> 8);
    if (shifted[17:15] != 3'b000 && shifted[17:15] != 3'b111) begin
      return shifted[17] ? 16'h8000 : 16'h7fff;
    end
    return shifted[15:0];
  endfunction

  always_comb begin
    difference_re = old_re - 25'($signed(t_re));
    difference_im = old_im - 25'($signed(t_im));
    updated_re = saturate_difference(difference_re);
    updated_im = s5_entry < 4'd4 ? 24'd0 : saturate_difference(difference_im);
    output_re = round_output(difference_re);
    output_im = s5_entry < 4'd4 ? 16'd0 : round_output(difference_im);
  end

  logic b_write;
  logic u_write;
  logic v_write;
  logic init_write;

  assign b_write = s5_valid && !s5_final;
  assign u_write = s4_valid && s4_end == END_U;
  assign v_write = s4_valid && s4_end == END_V;
  assign init_write = s4_valid && s4_end == END_INIT;

  // one clock gate per entry in place of a write enable on every flop
  for (genvar entry = 0; entry < 10; entry++) begin : g_b
    logic        entry_clk;
    logic [23:0] entry_re;
    logic [23:0] entry_im;

    eq_clock_gate u_gate (
      .clk         (clk),
      .enable      ((b_write && s5_entry == 4'(entry)) | rst),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_re <= updated_re;
      entry_im <= updated_im;
    end

    assign b_re[entry] = entry_re;
    assign b_im[entry] = entry_im;
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_uv
    logic        u_clk;
    logic        v_clk;
    logic [23:0] entry_u_re;
    logic [23:0] entry_u_im;
    logic [2:0]  entry_u_exponent;
    logic [23:0] entry_v_re;
    logic [23:0] entry_v_im;

    eq_clock_gate u_u_gate (
      .clk         (clk),
      .enable      ((u_write && s4_index == 2'(entry)) | rst),
      .test_enable (test_mode),
      .gated_clk   (u_clk)
    );

    eq_clock_gate u_v_gate (
      .clk         (clk),
      .enable      ((v_write && s4_index == 2'(entry)) | rst),
      .test_enable (test_mode),
      .gated_clk   (v_clk)
    );

    always_ff @(posedge u_clk) begin
      entry_u_re <= normal_re;
      entry_u_im <= normal_im;
      entry_u_exponent <= normal_exponent;
    end

    always_ff @(posedge v_clk) begin
      entry_v_re <= rounded_re;
      entry_v_im <= rounded_im;
    end

    assign u_re[entry] = entry_u_re;
    assign u_im[entry] = entry_u_im;
    assign u_exponent[entry] = entry_u_exponent;
    assign v_re[entry] = entry_v_re;
    assign v_im[entry] = entry_v_im;
  end

  always_ff @(posedge clk) begin
    if (init_write) begin
      init <= rounded_re;
    end
    if (rcp_result_valid) begin
      mantissa <= rcp_positive_held ? rcp_result_mantissa : 16'd0;
      zeros <= rcp_positive_held ? rcp_zeros_held : 6'd0;
    end
  end

  // scoreboard: a register is pending from the issue of the slot that writes
  // it to its write
  logic [9:0] b_issue;
  logic [3:0] u_issue;
  logic [3:0] v_issue;

  always_comb begin
    b_issue = 10'd0;
    u_issue = 4'd0;
    v_issue = 4'd0;
    if (issue && is_t && !final_step) begin
      b_issue[element_entry(slot_k)] = 1'b1;
    end
    if (issue && group_end == END_U) begin
      u_issue[slot_i] = 1'b1;
    end
    if (issue && is_v) begin
      v_issue[slot_i] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      b_pending <= 10'd0;
      u_pending <= 4'd0;
      v_pending <= 4'd0;
      init_pending <= 1'b0;
      rcp_pending <= 1'b0;
    end else begin
      for (int entry = 0; entry < 10; entry++) begin
        if (b_issue[entry]) begin
          b_pending[entry] <= 1'b1;
        end else if (b_write && s5_entry == 4'(entry)) begin
          b_pending[entry] <= 1'b0;
        end
      end
      for (int entry = 0; entry < 4; entry++) begin
        if (u_issue[entry]) begin
          u_pending[entry] <= 1'b1;
        end else if (u_write && s4_index == 2'(entry)) begin
          u_pending[entry] <= 1'b0;
        end
        if (v_issue[entry]) begin
          v_pending[entry] <= 1'b1;
        end else if (v_write && s4_index == 2'(entry)) begin
          v_pending[entry] <= 1'b0;
        end
      end
      if (issue && is_init) begin
        init_pending <= 1'b1;
      end else if (init_write) begin
        init_pending <= 1'b0;
      end
      if (issue && group_end == END_RCP) begin
        rcp_pending <= 1'b1;
      end else if (rcp_result_valid) begin
        rcp_pending <= 1'b0;
      end
    end
  end

  // checks arm only after five reset cycles in a row, because the unreset
  // reset pipeline can pulse reset for up to four cycles at power-up
  bit       checks_armed = 1'b0;
  bit [2:0] reset_cycles = 3'd0;

  always @(posedge clk) begin
    if (!rst) begin
      reset_cycles <= 3'd0;
    end else if (reset_cycles != 3'd5) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
    if (reset_cycles == 3'd5) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      assert (!(s4_valid && s4_end == END_T && !s4_first && b_write && s5_entry == entry_4))
        else $error("entry of B read for a correction while it is written");
    end
  end

  // covariance staging: diagonal at 0 to 3, upper elements at 4 to 9
  logic [31:0] staging [10];
  logic        staging_write;
  logic        staging_full;

  assign staging_write = s5_valid && s5_final;

  for (genvar entry = 0; entry < 10; entry++) begin : g_staging
    logic        staging_clk;
    logic [31:0] staging_entry;

    eq_clock_gate u_gate (
      .clk         (clk),
      .enable      ((staging_write && s5_entry == 4'(entry)) | rst),
      .test_enable (test_mode),
      .gated_clk   (staging_clk)
    );

    always_ff @(posedge staging_clk) begin
      staging_entry <= {output_im, output_re};
    end

    assign staging[entry] = staging_entry;
  end

  // the staging stays unchanged from the block's send until the next block's
  // final corrections, well after the partition's output register has taken it
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      covariance_data[16*index +: 16] = staging[index][15:0];
    end
    for (int index = 0; index < 6; index++) begin
      covariance_data[64 + 32*index +: 32] = staging[4 + index];
    end
  end

  assign covariance_event = staging_full && covariance_allowed;

  always_ff @(posedge clk) begin
    if (rst) begin
      staging_busy <= 1'b0;
      staging_full <= 1'b0;
      covariance_valid <= 1'b0;
      covariance_rb <= 8'd0;
      slot_complete <= 1'b0;
    end else begin
      if (issue && is_t && final_step && slot_k == 4'd0) begin
        staging_busy <= 1'b1;
      end else if (covariance_event) begin
        staging_busy <= 1'b0;
      end
      if (staging_write && s5_entry == 4'd3) begin
        staging_full <= 1'b1;
      end else if (covariance_event) begin
        staging_full <= 1'b0;
      end
      covariance_valid <= covariance_event;
      slot_complete <= covariance_event && covariance_rb == 8'd216;
      if (covariance_valid) begin
        covariance_rb <= covariance_rb == 8'd216 ? 8'd0 : covariance_rb + 8'd1;
      end
    end
  end

endmodule
