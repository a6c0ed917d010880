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

  // lag operands address r(|t - s|) of a layer and flag a conjugate
  function automatic logic [6:0] lag_address(input logic [6:0] source, input logic [3:0] symbol);
    logic signed [5:0] lag;
    logic [3:0] magnitude;
    case (source[1:0])
      2'd0: lag = $signed({2'b00, symbol}) - 6'sd2;
      2'd1: lag = $signed({2'b00, symbol}) - 6'sd7;
      default: lag = $signed({2'b00, symbol}) - 6'sd11;
    endcase
    magnitude = lag[5] ? 4'(-lag) : 4'(lag);
    return {1'b0, source[2], 1'b0, magnitude};
  endfunction

  function automatic logic lag_negative(input logic [6:0] source, input logic [3:0] symbol);
    case (source[1:0])
      2'd0: return symbol < 4'd2;
      2'd1: return symbol < 4'd7;
      default: return symbol < 4'd11;
    endcase
  endfunction

  logic       a_is_register;
  logic       b_is_register;
  logic       a_is_lag;
  logic       b_is_lag;
  logic [6:0] a_address;
  logic [6:0] b_address;
  logic       b_conjugate;
  logic [47:0] a_value;
  logic [47:0] b_value;

  assign a_is_lag = source_a[6:5] == 2'b11;
  assign b_is_lag = source_b[6:5] == 2'b11;
  assign a_is_register = !source_a[6] || a_is_lag;
  assign b_is_register = !source_b[6] || b_is_lag;
  assign a_address = a_is_lag ? lag_address(source_a, count) : source_a;
  assign b_address = b_is_lag ? lag_address(source_b, count) : source_b;
  assign b_conjugate = b_is_lag && lag_negative(source_b, count);
  assign special_a_index = source_a;
  assign special_b_index = source_b;

  always_comb begin
    if (a_is_register) begin
      a_value = {file_im[a_address[ADDRESS_BITS-1:0]], file_re[a_address[ADDRESS_BITS-1:0]]};
    end else begin
      a_value = special_a_value;
    end
    if (b_is_register) begin
      b_value = {file_im[b_address[ADDRESS_BITS-1:0]], file_re[b_address[ADDRESS_BITS-1:0]]};
    end else begin
      b_value = special_b_value;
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
      if (a_is_register) begin
        a_busy = pending[a_address[ADDRESS_BITS-1:0]];
      end else if (source_a == 7'(ROTATION_SOURCE)) begin
        a_busy = theta_pending[0];
      end else if (source_a == 7'(ROTATION_SOURCE + 1)) begin
        a_busy = theta_pending[1];
      end
      if (b_is_register) begin
        b_busy = pending[b_address[ADDRESS_BITS-1:0]];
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

  assign drained = !s1_valid && !s2_valid && !s3_valid && !s4_valid && outstanding == 3'd0
                   && !rcp_request;
  assign wait_ok = wait_code == 2'd0 || wait_ready[wait_code];

  always_comb begin
    if (!ir_valid) begin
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
    end else if (issue && op == OP_CTL) begin
      count <= next_count;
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

  // shift amount, clamped to what can change a result
  logic signed [8:0] amount;
  logic signed [7:0] clamped;

  always_comb begin
    amount = $signed({2'b00, shift}) - (variable ? $signed({3'b000, shift_value[shift_register]}) : 9'sd0);
    if (amount > 9'sd56) begin
      clamped = 8'sd56;
    end else if (amount < -9'sd24) begin
      clamped = -8'sd24;
    end else begin
      clamped = 8'(amount);
    end
  end

  // conjugate of a lag operand flips the signs of the terms with im(b)
  function automatic logic [1:0] flip(input logic [1:0] code, input logic enable);
    if (enable && code != 2'd0) begin
      return {~code[1], 1'b1};
    end
    return code;
  endfunction

  // stage 1: operands, partial products
  logic [2:0]  s1_op;
  logic [1:0]  s1_shape;
  logic [1:0]  s1_sign [4];
  logic [1:0]  s1_acc_mode;
  logic [1:0]  s1_write;
  logic [6:0]  s1_dst;
  logic signed [7:0] s1_shift;
  logic [1:0]  s1_width;
  logic        s1_real;
  logic        s1_suppress;
  logic [1:0]  s1_shift_register;
  logic signed [23:0] s1_a_re;
  logic signed [23:0] s1_a_im;
  logic signed [23:0] s1_b_re;
  logic signed [23:0] s1_b_im;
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
    s1_shape <= shape;
    s1_sign[0] <= sign[0];
    s1_sign[1] <= flip(sign[1], b_conjugate && shape == SHAPE_COMPLEX);
    s1_sign[2] <= flip(sign[2], b_conjugate && shape == SHAPE_COMPLEX);
    s1_sign[3] <= sign[3];
    s1_acc_mode <= acc_mode;
    s1_write <= write_mode;
    s1_dst <= dst;
    s1_shift <= clamped;
    s1_width <= saturate_width;
    s1_real <= real_only;
    s1_suppress <= estimate && freeze;
    s1_shift_register <= shift_register;
    s1_a_re <= a_value[23:0];
    s1_a_im <= a_value[47:24];
    s1_b_re <= b_value[23:0];
    s1_b_im <= b_value[47:24];
    s1_wide <= source_a[2:0];
  end

  assign theta_valid = s1_valid && s1_op == OP_THETA && !s1_suppress;
  assign theta_layer = s1_dst[0];
  assign theta_ratio = s1_a_re;
  assign theta_real = s1_b_re;

  // each product x * y is split at bit 12 of y
  function automatic logic signed [36:0] part_low(input logic signed [23:0] x, input logic [23:0] y);
    logic signed [36:0] wide_x;
    logic signed [36:0] wide_y;
    wide_x = 37'(x);
    wide_y = $signed({25'd0, y[11:0]});
    return wide_x * wide_y;
  endfunction

  function automatic logic signed [35:0] part_high(input logic signed [23:0] x, input logic [23:0] y);
    logic signed [35:0] wide_x;
    logic signed [35:0] wide_y;
    wide_x = 36'(x);
    wide_y = 36'($signed(y[23:12]));
    return wide_x * wide_y;
  endfunction

  logic signed [36:0] s2_low [4];
  logic signed [35:0] s2_high [4];
  logic signed [24:0] s2_sum_re;
  logic signed [24:0] s2_sum_im;
  logic [2:0]  s2_op;
  logic [1:0]  s2_shape;
  logic [1:0]  s2_sign [4];
  logic [1:0]  s2_acc_mode;
  logic [1:0]  s2_write;
  logic [6:0]  s2_dst;
  logic signed [7:0] s2_shift;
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
    s2_low[0] <= part_low(s1_a_re, s1_b_re);
    s2_high[0] <= part_high(s1_a_re, s1_b_re);
    s2_low[1] <= part_low(s1_a_im, s1_b_im);
    s2_high[1] <= part_high(s1_a_im, s1_b_im);
    s2_low[2] <= part_low(s1_a_re, s1_b_im);
    s2_high[2] <= part_high(s1_a_re, s1_b_im);
    s2_low[3] <= part_low(s1_a_im, s1_b_re);
    s2_high[3] <= part_high(s1_a_im, s1_b_re);
    s2_sum_re <= s1_sign[1] == 2'd3 ? 25'(s1_a_re) - 25'(s1_b_re) : 25'(s1_a_re) + 25'(s1_b_re);
    s2_sum_im <= s1_sign[1] == 2'd3 ? 25'(s1_a_im) - 25'(s1_b_im) : 25'(s1_a_im) + 25'(s1_b_im);
    s2_op <= s1_op;
    s2_shape <= s1_shape;
    s2_sign <= s1_sign;
    s2_acc_mode <= s1_acc_mode;
    s2_write <= s1_write;
    s2_dst <= s1_dst;
    s2_shift <= s1_shift;
    s2_width <= s1_width;
    s2_real <= s1_real;
    s2_suppress <= s1_suppress;
    s2_shift_register <= s1_shift_register;
    s2_wide <= s1_wide;
  end

  assign wide_index = s2_wide;

  // stage 2: products and their signed combination
  function automatic logic signed [49:0] term(input logic signed [36:0] low, input logic signed [35:0] high,
                                              input logic [1:0] code);
    logic signed [49:0] value;
    value = (50'(high) <<< 12) + 50'(low);
    case (code)
      2'd1: return value;
      2'd3: return -value;
      default: return 50'sd0;
    endcase
  endfunction

  logic signed [49:0] product_re;
  logic signed [49:0] product_im;

  always_comb begin
    case (s2_shape)
      SHAPE_COMPLEX: begin
        product_re = term(s2_low[0], s2_high[0], s2_sign[0]) + term(s2_low[1], s2_high[1], s2_sign[1]);
        product_im = term(s2_low[2], s2_high[2], s2_sign[2]) + term(s2_low[3], s2_high[3], s2_sign[3]);
      end
      SHAPE_ELEMENT: begin
        product_re = term(s2_low[0], s2_high[0], s2_sign[0]);
        product_im = term(s2_low[1], s2_high[1], s2_sign[1]);
      end
      SHAPE_CROSS: begin
        product_re = term(s2_low[2], s2_high[2], s2_sign[0]);
        product_im = term(s2_low[3], s2_high[3], s2_sign[1]);
      end
      SHAPE_ADD: begin
        product_re = 50'(s2_sum_re);
        product_im = 50'(s2_sum_im);
      end
      default: begin
        product_re = 50'sd0;
        product_im = 50'sd0;
      end
    endcase
  end

  logic signed [55:0] s3_product_re;
  logic signed [55:0] s3_product_im;
  logic [2:0]  s3_op;
  logic [1:0]  s3_acc_mode;
  logic [1:0]  s3_write;
  logic [6:0]  s3_dst;
  logic signed [7:0] s3_shift;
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
      s3_product_re <= 56'($signed(wide_re));
      s3_product_im <= 56'($signed(wide_im));
    end else begin
      s3_product_re <= 56'(product_re);
      s3_product_im <= 56'(product_im);
    end
    s3_op <= s2_op;
    s3_acc_mode <= s2_acc_mode;
    s3_write <= s2_write;
    s3_dst <= s2_dst;
    s3_shift <= s2_shift;
    s3_width <= s2_width;
    s3_real <= s2_real;
    s3_suppress <= s2_suppress;
    s3_shift_register <= s2_shift_register;
  end

  // stage 3: accumulate, with a rounded copy for the store
  logic signed [55:0] acc_re;
  logic signed [55:0] acc_im;
  logic signed [55:0] next_re;
  logic signed [55:0] next_im;
  logic signed [56:0] half;

  always_comb begin
    case (s3_acc_mode)
      2'd1: begin
        next_re = acc_re + s3_product_re;
        next_im = acc_im + s3_product_im;
      end
      2'd2: begin
        next_re = acc_re - s3_product_re;
        next_im = acc_im - s3_product_im;
      end
      default: begin
        next_re = s3_product_re;
        next_im = s3_product_im;
      end
    endcase
    half = s3_shift > 8'sd0 ? 57'sd1 <<< (s3_shift - 8'sd1) : 57'sd0;
  end

  logic signed [56:0] round_re;
  logic signed [56:0] round_im;
  logic [1:0]  s4_write;
  logic [6:0]  s4_dst;
  logic signed [7:0] s4_shift;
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
      acc_re <= next_re;
      acc_im <= next_im;
    end
    round_re <= 57'(next_re) + half;
    round_im <= 57'(next_im) + half;
    s4_write <= s3_write;
    s4_dst <= s3_dst;
    s4_shift <= s3_shift;
    s4_width <= s3_width;
    s4_real <= s3_real;
    s4_suppress <= s3_suppress;
    s4_shift_register <= s3_shift_register;
  end

  // stage 4: shift, saturate, write
  function automatic logic [23:0] store(input logic signed [55:0] acc, input logic signed [56:0] rounded,
                                        input logic signed [7:0] distance, input logic [1:0] width);
    logic signed [80:0] value;
    logic signed [80:0] high;
    logic signed [80:0] low;
    if (distance >= 8'sd0) begin
      value = 81'(rounded >>> distance);
    end else begin
      value = 81'(acc) <<< (-distance);
    end
    case (width)
      2'd1: high = 81'sd1048575;
      2'd2: high = 81'sd32767;
      default: high = 81'sd8388607;
    endcase
    low = -high - 81'sd1;
    if (value > high) begin
      return high[23:0];
    end else if (value < low) begin
      return low[23:0];
    end
    return value[23:0];
  endfunction

  logic [23:0] store_re;
  logic [23:0] store_im;
  logic        store_write;
  logic        file_write;

  assign store_re = store(acc_re, round_re, s4_shift, s4_width);
  assign store_im = s4_real ? 24'd0 : store(acc_im, round_im, s4_shift, s4_width);
  assign store_write = s4_valid && s4_write == WRITE_STORE && !s4_suppress;
  assign file_write = store_write && !s4_dst[6];
  assign out_write = store_write && s4_dst[6];
  assign out_index = s4_dst[3:0];
  assign out_re = store_re;
  assign out_im = store_im;

  // reciprocal request: normalize the accumulator to [2**31, 2**32)
  logic [5:0]  zeros;
  logic        positive;
  logic [55:0] normal;

  always_comb begin
    zeros = 6'd0;
    for (int index = 0; index < 56; index++) begin
      if (acc_re[index]) begin
        zeros = 6'(55 - index);
      end
    end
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
      file_re[s4_dst[ADDRESS_BITS-1:0]] <= store_re;
      file_im[s4_dst[ADDRESS_BITS-1:0]] <= store_im;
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
      if (s4_valid && s4_write == WRITE_STORE && !s4_dst[6]) begin
        pending[s4_dst[ADDRESS_BITS-1:0]] <= 1'b0;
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
