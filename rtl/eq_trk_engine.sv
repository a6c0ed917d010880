module eq_trk_engine #(
  parameter int REGISTERS = 64,
  parameter int ADDRESS_BITS = 6,
  parameter bit PRIORITY = 1'b0,
  parameter int ROTATION_SOURCE = 67
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        freeze_input,

  output logic [7:0]  fetch_address,
  input  logic [68:0] fetch_data,

  input  logic [2:1]  wait_ready,
  output logic [2:1]  event_pulse,

  output logic [6:0]  special_a_index,
  output logic [6:0]  special_b_index,
  input  logic [47:0] special_a_value,
  input  logic [47:0] special_b_value,

  output logic [2:0]  wide_index,
  input  logic [47:0] wide_re,
  input  logic [47:0] wide_im,

  output logic        theta_valid,
  output logic        theta_layer,
  output logic [23:0] theta_ratio,
  output logic [23:0] theta_real,

  output logic        out_write,
  output logic [3:0]  out_index,
  output logic [23:0] out_re,
  output logic [23:0] out_im,

  output logic        rcp_request,
  output logic [31:0] rcp_value,
  input  logic        rcp_grant,
  input  logic        rcp_result_valid,
  input  logic [15:0] rcp_result_mantissa,

  output logic [3:0]  count
);

  localparam logic [2:0] OP_CTL = 3'd0;
  localparam logic [2:0] OP_MAC = 3'd1;
  localparam logic [2:0] OP_LDW = 3'd2;
  localparam logic [2:0] OP_THETA = 3'd3;
  localparam logic [1:0] SHAPE_COMPLEX = 2'd0;
  localparam logic [1:0] SHAPE_ELEMENT = 2'd1;
  localparam logic [1:0] SHAPE_CROSS = 2'd2;
  localparam logic [1:0] SHAPE_ADD = 2'd3;
  localparam logic [1:0] WRITE_STORE = 2'd1;
  localparam logic [1:0] WRITE_RCP = 2'd2;

  // fetch
  logic        ir_valid;
  logic [68:0] ir;
  logic [7:0]  pc;
  logic        issue;
  logic        take_jump;

  assign fetch_address = ir_valid ? pc + 8'd1 : pc;

  always_ff @(posedge clk) begin
    if (rst) begin
      pc <= 8'd0;
      ir_valid <= 1'b0;
    end else if (!ir_valid) begin
      ir <= fetch_data;
      ir_valid <= 1'b1;
    end else if (issue) begin
      if (take_jump) begin
        pc <= ir[67:60];
        ir_valid <= 1'b0;
      end else begin
        pc <= pc + 8'd1;
        ir <= fetch_data;
      end
    end
  end

  // decode
  logic [2:0] op;
  logic [1:0] shape;
  logic [1:0] sign [4];
  logic [1:0] acc_mode;
  logic [6:0] source_a;
  logic [6:0] source_b;
  logic [1:0] write_mode;
  logic [6:0] dst;
  logic [6:0] shift;
  logic       variable;
  logic [1:0] shift_register;
  logic [1:0] saturate_width;
  logic       real_only;
  logic       estimate;
  logic [1:0] wait_code;
  logic [1:0] event_code;
  logic       drain;
  logic       count_clear;
  logic       loop;
  logic       jump;

  assign op = ir[2:0];
  assign shape = ir[4:3];
  assign sign[0] = ir[6:5];
  assign sign[1] = ir[8:7];
  assign sign[2] = ir[10:9];
  assign sign[3] = ir[12:11];
  assign acc_mode = ir[14:13];
  assign source_a = ir[21:15];
  assign source_b = ir[28:22];
  assign write_mode = ir[30:29];
  assign dst = ir[37:31];
  assign shift = ir[44:38];
  assign variable = ir[45];
  assign shift_register = ir[47:46];
  assign saturate_width = ir[49:48];
  assign real_only = ir[50];
  assign estimate = ir[51];
  assign wait_code = ir[53:52];
  assign event_code = ir[55:54];
  assign drain = ir[56];
  assign count_clear = ir[57];
  assign loop = ir[58];
  assign jump = ir[59];

  // register file and scoreboard
  logic [23:0] file_re [REGISTERS];
  logic [23:0] file_im [REGISTERS];
  logic [REGISTERS-1:0] pending;
  logic [3:0]  shift_pending;
  logic [1:0]  theta_pending;
  logic [5:0]  shift_value [4];

  // lag table, one cycle behind the symbol count
  logic [3:0] lag_magnitude [8];
  logic       lag_conjugate [8];
  logic       count_changed;

  always_ff @(posedge clk) begin
    for (int index = 0; index < 8; index++) begin
      case (index % 4)
        0: begin
          lag_magnitude[index] <= count < 4'd2 ? 4'd2 - count : count - 4'd2;
          lag_conjugate[index] <= count < 4'd2;
        end
        1: begin
          lag_magnitude[index] <= count < 4'd7 ? 4'd7 - count : count - 4'd7;
          lag_conjugate[index] <= count < 4'd7;
        end
        default: begin
          lag_magnitude[index] <= count < 4'd11 ? 4'd11 - count : count - 4'd11;
          lag_conjugate[index] <= count < 4'd11;
        end
      endcase
    end
  end

  logic       a_is_register;
  logic       b_is_register;
  logic       a_is_lag;
  logic       b_is_lag;
  logic [ADDRESS_BITS-1:0] a_address;
  logic [ADDRESS_BITS-1:0] b_address;
  logic       b_conjugate;
  logic [47:0] a_value;
  logic [47:0] b_value;

  assign a_is_lag = source_a[6:5] == 2'b11;
  assign b_is_lag = source_b[6:5] == 2'b11;
  assign a_is_register = !source_a[6] || a_is_lag;
  assign b_is_register = !source_b[6] || b_is_lag;
  assign a_address = a_is_lag ? ADDRESS_BITS'({source_a[2], 1'b0, lag_magnitude[source_a[2:0]]})
                              : source_a[ADDRESS_BITS-1:0];
  assign b_address = b_is_lag ? ADDRESS_BITS'({source_b[2], 1'b0, lag_magnitude[source_b[2:0]]})
                              : source_b[ADDRESS_BITS-1:0];
  assign b_conjugate = b_is_lag && lag_conjugate[source_b[2:0]];
  assign special_a_index = source_a;
  assign special_b_index = source_b;

  always_comb begin
    if (a_is_register) begin
      a_value = {file_im[a_address], file_re[a_address]};
    end else begin
      a_value = special_a_value;
    end
    if (b_is_register) begin
      b_value = {file_im[b_address], file_re[b_address]};
    end else begin
      b_value = special_b_value;
    end
  end

  // lag operands wait on the whole r table of their layer, which keeps the
  // scoreboard independent of the symbol count
  logic [1:0] table_busy;

  always_comb begin
    table_busy = 2'b00;
    for (int index = 0; index < 12; index++) begin
      table_busy[0] = table_busy[0] | pending[index];
      if (REGISTERS > 32 + index) begin
        table_busy[1] = table_busy[1] | pending[(32 + index) % REGISTERS];
      end
    end
  end

  // issue checks
  logic uses_sources;
  logic a_busy;
  logic b_busy;
  logic dst_busy;
  logic shift_busy;
  logic rcp_busy;
  logic drained;
  logic wait_ok;
  logic s1_valid;
  logic s2_valid;
  logic s3_valid;
  logic s4_valid;
  logic s5_valid;
  logic s1_rcp;
  logic s2_rcp;
  logic s3_rcp;
  logic s4_rcp;
  logic [2:0] outstanding;

  assign uses_sources = op == OP_MAC || op == OP_THETA;

  always_comb begin
    a_busy = 1'b0;
    b_busy = 1'b0;
    if (uses_sources) begin
      if (a_is_lag) begin
        a_busy = table_busy[source_a[2]];
      end else if (a_is_register) begin
        a_busy = pending[source_a[ADDRESS_BITS-1:0]];
      end else if (source_a == 7'(ROTATION_SOURCE)) begin
        a_busy = theta_pending[0];
      end else if (source_a == 7'(ROTATION_SOURCE + 1)) begin
        a_busy = theta_pending[1];
      end
      if (b_is_lag) begin
        b_busy = table_busy[source_b[2]];
      end else if (b_is_register) begin
        b_busy = pending[source_b[ADDRESS_BITS-1:0]];
      end else if (source_b == 7'(ROTATION_SOURCE)) begin
        b_busy = theta_pending[0];
      end else if (source_b == 7'(ROTATION_SOURCE + 1)) begin
        b_busy = theta_pending[1];
      end
    end
  end

  assign dst_busy = (op == OP_MAC || op == OP_LDW) && write_mode != 2'd0 && !dst[6]
                    && pending[dst[ADDRESS_BITS-1:0]];
  assign shift_busy = (op == OP_MAC || op == OP_LDW)
                      && ((variable && write_mode == WRITE_STORE) || write_mode == WRITE_RCP)
                      && shift_pending[shift_register];

  logic [2:0] rcp_in_flight;

  assign rcp_in_flight = 3'(s1_rcp) + 3'(s2_rcp) + 3'(s3_rcp) + 3'(s4_rcp);

  always_comb begin
    rcp_busy = 1'b0;
    if ((op == OP_MAC || op == OP_LDW) && write_mode == WRITE_RCP) begin
      if (rcp_in_flight + outstanding >= 3'd3) begin
        rcp_busy = 1'b1;
      end
      if (!PRIORITY && (rcp_in_flight != 3'd0 || rcp_request)) begin
        rcp_busy = 1'b1;
      end
    end
  end

  assign drained = !s1_valid && !s2_valid && !s3_valid && !s4_valid && !s5_valid && outstanding == 3'd0
                   && !rcp_request;
  assign wait_ok = wait_code == 2'd0 || wait_ready[wait_code];

  always_comb begin
    if (!ir_valid || count_changed) begin
      issue = 1'b0;
    end else if (op == OP_CTL) begin
      issue = wait_ok && (!drain || drained);
    end else begin
      issue = !a_busy && !b_busy && !dst_busy && !shift_busy && !rcp_busy;
    end
  end

  logic [3:0] next_count;

  always_comb begin
    next_count = count_clear ? 4'd0 : count;
    if (loop) begin
      next_count = count + 4'd1;
    end
  end

  assign take_jump = op == OP_CTL && (jump || (loop && next_count < 4'd14));
  assign event_pulse[1] = issue && op == OP_CTL && event_code == 2'd1;
  assign event_pulse[2] = issue && op == OP_CTL && event_code == 2'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 4'd0;
      count_changed <= 1'b0;
    end else begin
      if (issue && op == OP_CTL) begin
        count <= next_count;
      end
      count_changed <= issue && op == OP_CTL && (count_clear || loop);
    end
  end

  // freeze is sampled as a wait on condition 1 is passed
  logic freeze;

  always_ff @(posedge clk) begin
    if (rst) begin
      freeze <= 1'b0;
    end else if (issue && op == OP_CTL && wait_code == 2'd1) begin
      freeze <= freeze_input;
    end
  end

  // store shift, clamped to what can change a result, as a right shift of acc * 2**24
  logic signed [8:0] amount;
  logic [6:0]  distance;

  always_comb begin
    amount = $signed({2'b00, shift}) - (variable ? $signed({3'b000, shift_value[shift_register]}) : 9'sd0);
    if (amount > 9'sd56) begin
      distance = 7'd80;
    end else if (amount < -9'sd24) begin
      distance = 7'd0;
    end else begin
      distance = 7'(amount + 9'sd24);
    end
  end

  // conjugate of a lag operand flips the signs of the terms with im(b)
  function automatic logic [1:0] flip(input logic [1:0] code, input logic enable);
    if (enable && code != 2'd0) begin
      return {~code[1], 1'b1};
    end
    return code;
  endfunction

  // stage 1: four real multiplications chosen by the shape
  // the add shape multiplies both operands by one
  logic [23:0] multiplicand [4];
  logic [23:0] multiplier [4];
  logic [1:0]  term_sign [4];
  logic [1:0]  add_sign;

  assign add_sign = sign[1] == 2'd3 ? 2'd3 : 2'd1;

  always_comb begin
    case (shape)
      SHAPE_COMPLEX: begin
        multiplicand[0] = a_value[23:0];
        multiplier[0] = b_value[23:0];
        multiplicand[1] = a_value[47:24];
        multiplier[1] = b_value[47:24];
        multiplicand[2] = a_value[23:0];
        multiplier[2] = b_value[47:24];
        multiplicand[3] = a_value[47:24];
        multiplier[3] = b_value[23:0];
        term_sign[0] = sign[0];
        term_sign[1] = flip(sign[1], b_conjugate);
        term_sign[2] = flip(sign[2], b_conjugate);
        term_sign[3] = sign[3];
      end
      SHAPE_ELEMENT: begin
        multiplicand[0] = a_value[23:0];
        multiplier[0] = b_value[23:0];
        multiplicand[1] = a_value[47:24];
        multiplier[1] = b_value[47:24];
        multiplicand[2] = a_value[47:24];
        multiplier[2] = b_value[47:24];
        multiplicand[3] = a_value[47:24];
        multiplier[3] = b_value[23:0];
        term_sign[0] = sign[0];
        term_sign[1] = 2'd0;
        term_sign[2] = sign[1];
        term_sign[3] = 2'd0;
      end
      SHAPE_CROSS: begin
        multiplicand[0] = a_value[23:0];
        multiplier[0] = b_value[47:24];
        multiplicand[1] = a_value[47:24];
        multiplier[1] = b_value[47:24];
        multiplicand[2] = a_value[47:24];
        multiplier[2] = b_value[23:0];
        multiplicand[3] = a_value[47:24];
        multiplier[3] = b_value[23:0];
        term_sign[0] = sign[0];
        term_sign[1] = 2'd0;
        term_sign[2] = sign[1];
        term_sign[3] = 2'd0;
      end
      SHAPE_ADD: begin
        multiplicand[0] = a_value[23:0];
        multiplier[0] = 24'd1;
        multiplicand[1] = b_value[23:0];
        multiplier[1] = 24'd1;
        multiplicand[2] = a_value[47:24];
        multiplier[2] = 24'd1;
        multiplicand[3] = b_value[47:24];
        multiplier[3] = 24'd1;
        term_sign[0] = 2'd1;
        term_sign[1] = add_sign;
        term_sign[2] = 2'd1;
        term_sign[3] = add_sign;
      end
    endcase
  end

  logic [2:0]  s1_op;
  logic [1:0]  s1_sign [4];
  logic [1:0]  s1_acc_mode;
  logic [1:0]  s1_write;
  logic [6:0]  s1_dst;
  logic [6:0]  s1_distance;
  logic [1:0]  s1_width;
  logic        s1_real;
  logic        s1_suppress;
  logic [1:0]  s1_shift_register;
  logic [23:0] s1_multiplicand [4];
  logic [23:0] s1_multiplier [4];
  logic [23:0] s1_a_re;
  logic [23:0] s1_b_re;
  logic [2:0]  s1_wide;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s1_rcp <= 1'b0;
    end else begin
      s1_valid <= issue && op != OP_CTL;
      s1_rcp <= issue && op != OP_CTL && write_mode == WRITE_RCP;
    end
    s1_op <= op;
    s1_sign <= term_sign;
    s1_acc_mode <= acc_mode;
    s1_write <= write_mode;
    s1_dst <= dst;
    s1_distance <= distance;
    s1_width <= saturate_width;
    s1_real <= real_only;
    s1_suppress <= estimate && freeze;
    s1_shift_register <= shift_register;
    s1_multiplicand <= multiplicand;
    s1_multiplier <= multiplier;
    s1_a_re <= a_value[23:0];
    s1_b_re <= b_value[23:0];
    s1_wide <= source_a[2:0];
  end

  assign theta_valid = s1_valid && s1_op == OP_THETA && !s1_suppress;
  assign theta_layer = s1_dst[0];
  assign theta_ratio = s1_a_re;
  assign theta_real = s1_b_re;

  // stage 2: each product reduced to a sum and a carry word, modulo 2**50
  // the rows are the modified Baugh-Wooley form of a 24 x 24 signed product,
  // whose constant is 2**24 - 2**47
  function automatic logic [99:0] carry_save_product(input logic [23:0] x, input logic [23:0] y);
    logic [49:0] level [25];
    logic [49:0] reduced [25];
    int rows;
    int next;
    for (int row = 0; row < 23; row++) begin
      level[row] = 50'({~(x[23] & y[row]), x[22:0] & {23{y[row]}}}) << row;
    end
    level[23] = 50'({x[23] & y[23], ~(x[22:0] & {23{y[23]}})}) << 23;
    level[24] = 50'h3_8000_0100_0000;
    rows = 25;
    for (int step = 0; step < 8; step++) begin
      if (rows > 2) begin
        next = 0;
        for (int row = 0; row < 25; row++) begin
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
        for (int row = 0; row < 25; row++) begin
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

  logic [99:0] s2_product [4];
  logic [2:0]  s2_op;
  logic [1:0]  s2_sign [4];
  logic [1:0]  s2_acc_mode;
  logic [1:0]  s2_write;
  logic [6:0]  s2_dst;
  logic [6:0]  s2_distance;
  logic [1:0]  s2_width;
  logic        s2_real;
  logic        s2_suppress;
  logic [1:0]  s2_shift_register;
  logic [2:0]  s2_wide;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s2_rcp <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_rcp <= s1_rcp;
    end
    for (int index = 0; index < 4; index++) begin
      s2_product[index] <= carry_save_product(s1_multiplicand[index], s1_multiplier[index]);
    end
    s2_op <= s1_op;
    s2_sign <= s1_sign;
    s2_acc_mode <= s1_acc_mode;
    s2_write <= s1_write;
    s2_dst <= s1_dst;
    s2_distance <= s1_distance;
    s2_width <= s1_width;
    s2_real <= s1_real;
    s2_suppress <= s1_suppress;
    s2_shift_register <= s1_shift_register;
    s2_wide <= s1_wide;
  end

  assign wide_index = s2_wide;

  // stage 3: signed sum of two products
  // a negated product adds its inverted sum and carry words and 2
  function automatic logic [49:0] term_word(input logic [49:0] word, input logic [1:0] code);
    case (code)
      2'd1: return word;
      2'd3: return ~word;
      default: return 50'd0;
    endcase
  endfunction

  function automatic logic signed [49:0] combine(input logic [99:0] first, input logic [1:0] first_code,
                                                 input logic [99:0] second, input logic [1:0] second_code);
    logic [49:0] correction;
    correction = 50'({first_code == 2'd3, 1'b0}) + 50'({second_code == 2'd3, 1'b0});
    return term_word(first[49:0], first_code) + term_word(first[99:50], first_code)
           + term_word(second[49:0], second_code) + term_word(second[99:50], second_code) + correction;
  endfunction

  logic signed [55:0] s3_product_re;
  logic signed [55:0] s3_product_im;
  logic        s3_keep;
  logic        s3_subtract;
  logic [2:0]  s3_op;
  logic [1:0]  s3_write;
  logic [6:0]  s3_dst;
  logic [6:0]  s3_distance;
  logic [1:0]  s3_width;
  logic        s3_real;
  logic        s3_suppress;
  logic [1:0]  s3_shift_register;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
      s3_rcp <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_rcp <= s2_rcp;
    end
    if (s2_op == OP_LDW) begin
      s3_product_re <= 56'($signed(wide_re)) ^ {56{s2_acc_mode == 2'd2}};
      s3_product_im <= 56'($signed(wide_im)) ^ {56{s2_acc_mode == 2'd2}};
    end else begin
      s3_product_re <= 56'(combine(s2_product[0], s2_sign[0], s2_product[1], s2_sign[1])) ^ {56{s2_acc_mode == 2'd2}};
      s3_product_im <= 56'(combine(s2_product[2], s2_sign[2], s2_product[3], s2_sign[3])) ^ {56{s2_acc_mode == 2'd2}};
    end
    s3_keep <= s2_acc_mode != 2'd0;
    s3_subtract <= s2_acc_mode == 2'd2;
    s3_op <= s2_op;
    s3_write <= s2_write;
    s3_dst <= s2_dst;
    s3_distance <= s2_distance;
    s3_width <= s2_width;
    s3_real <= s2_real;
    s3_suppress <= s2_suppress;
    s3_shift_register <= s2_shift_register;
  end

  // stage 4: accumulate
  // a subtracted product arrives inverted from stage 3 and takes a carry in here
  logic signed [55:0] acc_re;
  logic signed [55:0] acc_im;
  logic signed [55:0] base_re;
  logic signed [55:0] base_im;

  assign base_re = acc_re & {56{s3_keep}};
  assign base_im = acc_im & {56{s3_keep}};

  logic [1:0]  s4_write;
  logic [6:0]  s4_dst;
  logic [6:0]  s4_distance;
  logic [1:0]  s4_width;
  logic        s4_real;
  logic        s4_suppress;
  logic [1:0]  s4_shift_register;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
      s4_rcp <= 1'b0;
    end else begin
      s4_valid <= s3_valid && s3_op != OP_THETA;
      s4_rcp <= s3_rcp;
    end
    if (s3_valid && s3_op != OP_THETA) begin
      acc_re <= base_re + s3_product_re + 56'(s3_subtract);
      acc_im <= base_im + s3_product_im + 56'(s3_subtract);
    end
    s4_write <= s3_write;
    s4_dst <= s3_dst;
    s4_distance <= s3_distance;
    s4_width <= s3_width;
    s4_real <= s3_real;
    s4_suppress <= s3_suppress;
    s4_shift_register <= s3_shift_register;
  end

  // stage 5: shift acc * 2**24 right
  // the bit shifted out last is the rounding bit, because
  // floor((x + 2**(k-1)) / 2**k) = floor(x / 2**k) + x[k-1]
  function automatic logic [26:0] shift_store(input logic signed [55:0] acc, input logic [6:0] right,
                                              input logic [1:0] width);
    logic signed [80:0] shifted;
    logic [79:0] value;
    logic fits;
    shifted = $signed({acc, 25'd0}) >>> right;
    value = shifted[80:1];
    case (width)
      2'd1: fits = &value[79:20] || !(|value[79:20]);
      2'd2: fits = &value[79:15] || !(|value[79:15]);
      default: fits = &value[79:23] || !(|value[79:23]);
    endcase
    return {fits, shifted[80], shifted[24:0]};
  endfunction

  logic [26:0] s5_store_re;
  logic [26:0] s5_store_im;
  logic [1:0]  s5_write;
  logic [6:0]  s5_dst;
  logic [1:0]  s5_width;
  logic        s5_real;
  logic        s5_suppress;

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
    s5_store_re <= shift_store(acc_re, s4_distance, s4_width);
    s5_store_im <= shift_store(acc_im, s4_distance, s4_width);
    s5_write <= s4_write;
    s5_dst <= s4_dst;
    s5_width <= s4_width;
    s5_real <= s4_real;
    s5_suppress <= s4_suppress;
  end

  // stage 6: round, saturate, write
  function automatic logic [23:0] saturate(input logic [26:0] stored, input logic [1:0] width);
    logic [23:0] high;
    logic [23:0] value;
    logic        round;
    case (width)
      2'd1: high = 24'h0fffff;
      2'd2: high = 24'h007fff;
      default: high = 24'h7fffff;
    endcase
    value = stored[24:1];
    round = stored[0];
    if (!stored[26]) begin
      return stored[25] ? ~high : high;
    end else if (round && value == high) begin
      return high;
    end
    return value + 24'(round);
  endfunction

  logic [23:0] store_re;
  logic [23:0] store_im;
  logic        store_write;
  logic        file_write;

  assign store_re = saturate(s5_store_re, s5_width);
  assign store_im = s5_real ? 24'd0 : saturate(s5_store_im, s5_width);
  assign store_write = s5_valid && s5_write == WRITE_STORE && !s5_suppress;
  assign file_write = store_write && !s5_dst[6];
  assign out_write = store_write && s5_dst[6];
  assign out_index = s5_dst[3:0];
  assign out_re = store_re;
  assign out_im = store_im;

  // reciprocal request: normalize the accumulator to [2**31, 2**32)
  logic [5:0]  zeros;
  logic        positive;
  logic [55:0] normal;
  logic [6:0]  byte_nonzero;
  logic [2:0]  top_byte;
  logic [7:0]  top_value;
  logic [2:0]  byte_zeros;

  always_comb begin
    for (int index = 0; index < 7; index++) begin
      byte_nonzero[index] = |acc_re[8*index +: 8];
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
    top_value = acc_re[8*top_byte +: 8];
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
    zeros = 6'(8 * (6 - 32'(top_byte)) + 32'(byte_zeros));
    positive = !acc_re[55] && acc_re != 56'sd0;
    normal = 56'(acc_re) << zeros;
  end

  // outstanding requests, oldest first
  logic [6:0] queue_dst [4];
  logic [1:0] queue_shift_register [4];
  logic [5:0] queue_zeros [4];
  logic       queue_positive [4];
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic       rcp_push;

  assign rcp_push = s4_valid && s4_write == WRITE_RCP;

  always_ff @(posedge clk) begin
    if (rst) begin
      rcp_request <= 1'b0;
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      outstanding <= 3'd0;
    end else begin
      if (rcp_push) begin
        rcp_request <= 1'b1;
      end else if (rcp_grant) begin
        rcp_request <= 1'b0;
      end
      if (rcp_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (rcp_result_valid) begin
        queue_head <= queue_head + 2'd1;
      end
      outstanding <= outstanding + 3'(rcp_push) - 3'(rcp_result_valid);
    end
    if (rcp_push) begin
      rcp_value <= normal[55:24];
      queue_dst[queue_tail] <= s4_dst;
      queue_shift_register[queue_tail] <= s4_shift_register;
      queue_zeros[queue_tail] <= zeros;
      queue_positive[queue_tail] <= positive;
    end
  end

  // register file writes and scoreboard
  logic [6:0] result_dst;
  logic [1:0] result_shift_register;

  assign result_dst = queue_dst[queue_head];
  assign result_shift_register = queue_shift_register[queue_head];

  always_ff @(posedge clk) begin
    if (file_write) begin
      file_re[s5_dst[ADDRESS_BITS-1:0]] <= store_re;
      file_im[s5_dst[ADDRESS_BITS-1:0]] <= store_im;
    end
    if (rcp_result_valid) begin
      file_re[result_dst[ADDRESS_BITS-1:0]] <= queue_positive[queue_head] ? {8'd0, rcp_result_mantissa} : 24'd0;
      file_im[result_dst[ADDRESS_BITS-1:0]] <= 24'd0;
      shift_value[result_shift_register] <= queue_positive[queue_head] ? queue_zeros[queue_head] : 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      shift_pending <= 4'd0;
      theta_pending <= 2'd0;
    end else begin
      if (s5_valid && s5_write == WRITE_STORE && !s5_dst[6]) begin
        pending[s5_dst[ADDRESS_BITS-1:0]] <= 1'b0;
      end
      if (rcp_result_valid) begin
        pending[result_dst[ADDRESS_BITS-1:0]] <= 1'b0;
        shift_pending[result_shift_register] <= 1'b0;
      end
      if (s2_valid && s2_op == OP_THETA) begin
        theta_pending[s2_dst[0]] <= 1'b0;
      end
      if (issue && (op == OP_MAC || op == OP_LDW) && write_mode != 2'd0 && !dst[6]) begin
        pending[dst[ADDRESS_BITS-1:0]] <= 1'b1;
      end
      if (issue && (op == OP_MAC || op == OP_LDW) && write_mode == WRITE_RCP) begin
        shift_pending[shift_register] <= 1'b1;
      end
      if (issue && op == OP_THETA) begin
        theta_pending[dst[0]] <= 1'b1;
      end
    end
  end

endmodule
