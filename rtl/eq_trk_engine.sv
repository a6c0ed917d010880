module eq_trk_engine (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        freeze_input,
  input  logic        theta_busy,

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
  input  logic        rcp_result_valid,
  input  logic [15:0] rcp_result_mantissa,

  output logic [3:0]  count,

  output logic        product_free,
  input  logic [23:0] product_multiplicand [2],
  input  logic [23:0] product_multiplier [2],
  output logic [99:0] product [2]
);

  localparam int REGISTERS = 48;
  localparam int LAYER_BANK = 24;
  localparam int ROTATION_SOURCE = 67;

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
  logic        s0_valid;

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
  logic [3:0]  symbol_count;
  logic        count_changed;

  // lag table, one cycle behind the symbol count, holding the entry of r(|t - s_k|)
  logic [6:0] lag_address [8];
  logic       lag_conjugate [8];

  function automatic logic [3:0] lag_of(input logic [3:0] symbol, input logic [3:0] pilot);
    return symbol < pilot ? pilot - symbol : symbol - pilot;
  endfunction

  always_ff @(posedge clk) begin
    for (int index = 0; index < 8; index++) begin
      case (index % 4)
        0: begin
          lag_address[index] <= 7'(LAYER_BANK * (index / 4)) + {3'b000, lag_of(count, 4'd2)};
          lag_conjugate[index] <= count < 4'd2;
        end
        1: begin
          lag_address[index] <= 7'(LAYER_BANK * (index / 4)) + {3'b000, lag_of(count, 4'd7)};
          lag_conjugate[index] <= count < 4'd7;
        end
        default: begin
          lag_address[index] <= 7'(LAYER_BANK * (index / 4)) + {3'b000, lag_of(count, 4'd11)};
          lag_conjugate[index] <= count < 4'd11;
        end
      endcase
    end
  end

  // operand a is read at issue and operand b one cycle later in stage 0,
  // both through the one read port
  logic [6:0]  s0_source_b;
  logic [47:0] s0_a_value;

  logic       a_is_register;
  logic       b_is_register;
  logic       a_is_lag;
  logic       b_is_lag;
  logic       s0_b_is_lag;
  logic       s0_b_is_register;
  logic [6:0]  a_address;
  logic [6:0]  b_address;
  logic [6:0]  s0_b_address;
  logic        read_b;
  logic [6:0]  read_address;
  logic        b_conjugate;
  logic [47:0] read_value;
  logic [47:0] a_value;
  logic [47:0] b_value;

  assign a_is_lag = source_a[6:5] == 2'b11;
  assign b_is_lag = source_b[6:5] == 2'b11;
  assign a_is_register = !source_a[6] || a_is_lag;
  assign b_is_register = !source_b[6] || b_is_lag;
  assign a_address = a_is_lag ? lag_address[source_a[2:0]]
                              : {1'b0, source_a[5:0]};
  assign b_address = b_is_lag ? lag_address[source_b[2:0]]
                              : {1'b0, source_b[5:0]};

  assign s0_b_is_lag = s0_source_b[6:5] == 2'b11;
  assign s0_b_is_register = !s0_source_b[6] || s0_b_is_lag;
  assign b_conjugate = s0_b_is_lag && lag_conjugate[s0_source_b[2:0]];
  assign special_a_index = source_a;
  assign special_b_index = s0_source_b;

  // the b address and the port select are registered at issue to keep the
  // wide fan-out of s0_valid off the read port, and the lag table cannot
  // move in between because a count change holds issue for a cycle
  assign read_address = read_b ? s0_b_address : a_address;

  // read port as one AND-OR level over the entries, picked by a decoded address
  logic [REGISTERS-1:0] read_select;

  always_comb begin
    read_select = '0;
    read_select[read_address[5:0]] = 1'b1;
    read_value = '0;
    for (int entry = 0; entry < REGISTERS; entry++) begin
      read_value = read_value | ({file_im[entry], file_re[entry]} & {48{read_select[entry]}});
    end
  end
  assign a_value = a_is_register ? read_value : special_a_value;
  assign b_value = s0_b_is_register ? read_value : special_b_value;

  // lag operands wait on the whole r table of their layer, which keeps the
  // scoreboard independent of the symbol count
  logic [1:0] table_busy;

  always_comb begin
    table_busy = 2'b00;
    for (int index = 0; index < 12; index++) begin
      table_busy[0] = table_busy[0] | pending[index];
      table_busy[1] = table_busy[1] | pending[LAYER_BANK + index];
    end
  end

  // issue checks
  logic uses_sources;
  logic a_busy;
  logic b_busy;
  logic dst_busy;
  logic shift_busy;
  logic rcp_busy;
  logic search_busy;
  logic drained;
  logic wait_ok;
  logic half_valid;
  logic s1_valid;
  logic s2_valid;
  logic s3_valid;
  logic s4_valid;
  logic s5_valid;
  logic s0_rcp;
  logic s1_rcp;
  logic s2_rcp;
  logic s3_rcp;
  logic s4_rcp;
  logic hold_valid;
  logic [2:0] outstanding;

  assign uses_sources = op == OP_MAC || op == OP_THETA;

  always_comb begin
    a_busy = 1'b0;
    b_busy = 1'b0;
    if (uses_sources) begin
      if (a_is_lag) begin
        a_busy = table_busy[source_a[2]];
      end else if (a_is_register) begin
        a_busy = pending[a_address[5:0]];
      end else if (source_a == 7'(ROTATION_SOURCE)) begin
        a_busy = theta_pending[0] || theta_busy;
      end else if (source_a == 7'(ROTATION_SOURCE + 1)) begin
        a_busy = theta_pending[1] || theta_busy;
      end
      if (b_is_lag) begin
        b_busy = table_busy[source_b[2]];
      end else if (b_is_register) begin
        b_busy = pending[source_b[5:0]];
      end else if (source_b == 7'(ROTATION_SOURCE)) begin
        b_busy = theta_pending[0] || theta_busy;
      end else if (source_b == 7'(ROTATION_SOURCE + 1)) begin
        b_busy = theta_pending[1] || theta_busy;
      end
    end
  end

  // one theta search at a time
  assign search_busy = op == OP_THETA && (theta_pending != 2'b00 || theta_busy);

  assign dst_busy = (op == OP_MAC || op == OP_LDW) && write_mode != 2'd0 && !dst[6]
                    && pending[dst[5:0]];
  assign shift_busy = (op == OP_MAC || op == OP_LDW)
                      && ((variable && write_mode == WRITE_STORE) || write_mode == WRITE_RCP)
                      && shift_pending[shift_register];

  // up to three reciprocals in flight, so the result queue of four never
  // overflows
  logic [2:0] rcp_in_flight;

  assign rcp_in_flight = 3'(s0_rcp) + 3'(s1_rcp) + 3'(s2_rcp) + 3'(s3_rcp) + 3'(s4_rcp);
  assign drained = !s0_valid && !half_valid && !s1_valid && !s2_valid && !s3_valid && !s4_valid
                   && !s5_valid && outstanding == 3'd0 && !rcp_request && !hold_valid;
  assign rcp_busy = (op == OP_MAC || op == OP_LDW) && write_mode == WRITE_RCP
                    && rcp_in_flight + outstanding >= 3'd3;
  assign wait_ok = wait_code == 2'd0 || wait_ready[wait_code];

  // stage 0 holds the read port, so nothing issues behind it
  always_comb begin
    if (!ir_valid || count_changed || s0_valid) begin
      issue = 1'b0;
    end else if (op == OP_CTL) begin
      issue = wait_ok && (!drain || drained);
    end else begin
      issue = !a_busy && !b_busy && !dst_busy && !shift_busy && !rcp_busy && !search_busy;
    end
  end

  logic [3:0] next_count;

  always_comb begin
    next_count = count_clear ? 4'd0 : symbol_count;
    if (loop) begin
      next_count = symbol_count + 4'd1;
    end
  end

  assign take_jump = op == OP_CTL && (jump || (loop && next_count < 4'd14));

  // events leave one cycle after their instruction, to keep the issue
  // decision off the wide enables of the set queue
  always_ff @(posedge clk) begin
    if (rst) begin
      event_pulse <= 2'b00;
      symbol_count <= 4'd0;
      count_changed <= 1'b0;
    end else begin
      event_pulse[1] <= issue && op == OP_CTL && event_code == 2'd1;
      event_pulse[2] <= issue && op == OP_CTL && event_code == 2'd2;
      if (issue && op == OP_CTL) begin
        symbol_count <= next_count;
      end
      count_changed <= issue && op == OP_CTL && (count_clear || loop);
    end
  end

  assign count = symbol_count;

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

  // stage 0
  logic [2:0]  s0_op;
  logic [1:0]  s0_shape;
  logic [1:0]  s0_sign [4];
  logic [1:0]  s0_acc_mode;
  logic [1:0]  s0_write;
  logic [6:0]  s0_dst;
  logic [6:0]  s0_distance;
  logic [1:0]  s0_width;
  logic        s0_real;
  logic        s0_suppress;
  logic [1:0]  s0_shift_register;
  logic [2:0]  s0_wide;

  always_ff @(posedge clk) begin
    if (rst) begin
      s0_valid <= 1'b0;
      s0_rcp <= 1'b0;
      read_b <= 1'b0;
    end else begin
      s0_valid <= issue && op != OP_CTL;
      read_b <= issue && op != OP_CTL && b_is_register;
      s0_rcp <= issue && op != OP_CTL && write_mode == WRITE_RCP;
    end
    if (issue) begin
      s0_source_b <= source_b;
      s0_b_address <= b_address;
      s0_a_value <= a_value;
      s0_op <= op;
      s0_shape <= shape;
      s0_sign <= sign;
      s0_acc_mode <= acc_mode;
      s0_write <= write_mode;
      s0_dst <= dst;
      s0_distance <= distance;
      s0_width <= saturate_width;
      s0_real <= real_only;
      s0_suppress <= estimate && freeze;
      s0_shift_register <= shift_register;
      s0_wide <= source_a[2:0];
    end
  end

  // conjugate of a lag operand flips the signs of the terms with im(b)
  function automatic logic [1:0] flip(input logic [1:0] code, input logic enable);
    if (enable && code != 2'd0) begin
      return {~code[1], 1'b1};
    end
    return code;
  endfunction

  // four real multiplications chosen by the shape, the first two for the
  // real part and the last two for the imaginary part one cycle later
  // the add shape multiplies both operands by one
  // a theta instruction takes the complex shape, so that the first
  // multiplier's operands are re a and re b, which the theta search reads
  logic [23:0] multiplicand [4];
  logic [23:0] multiplier [4];
  logic [1:0]  term_sign [4];
  logic [1:0]  add_sign;

  assign add_sign = s0_sign[1] == 2'd3 ? 2'd3 : 2'd1;

  always_comb begin
    case (s0_op == OP_THETA ? SHAPE_COMPLEX : s0_shape)
      SHAPE_COMPLEX: begin
        multiplicand[0] = s0_a_value[23:0];
        multiplier[0] = b_value[23:0];
        multiplicand[1] = s0_a_value[47:24];
        multiplier[1] = b_value[47:24];
        multiplicand[2] = s0_a_value[23:0];
        multiplier[2] = b_value[47:24];
        multiplicand[3] = s0_a_value[47:24];
        multiplier[3] = b_value[23:0];
        term_sign[0] = s0_sign[0];
        term_sign[1] = flip(s0_sign[1], b_conjugate);
        term_sign[2] = flip(s0_sign[2], b_conjugate);
        term_sign[3] = s0_sign[3];
      end
      SHAPE_ELEMENT: begin
        multiplicand[0] = s0_a_value[23:0];
        multiplier[0] = b_value[23:0];
        multiplicand[1] = s0_a_value[47:24];
        multiplier[1] = b_value[47:24];
        multiplicand[2] = s0_a_value[47:24];
        multiplier[2] = b_value[47:24];
        multiplicand[3] = s0_a_value[47:24];
        multiplier[3] = b_value[23:0];
        term_sign[0] = s0_sign[0];
        term_sign[1] = 2'd0;
        term_sign[2] = s0_sign[1];
        term_sign[3] = 2'd0;
      end
      SHAPE_CROSS: begin
        multiplicand[0] = s0_a_value[23:0];
        multiplier[0] = b_value[47:24];
        multiplicand[1] = s0_a_value[47:24];
        multiplier[1] = b_value[47:24];
        multiplicand[2] = s0_a_value[47:24];
        multiplier[2] = b_value[23:0];
        multiplicand[3] = s0_a_value[47:24];
        multiplier[3] = b_value[23:0];
        term_sign[0] = s0_sign[0];
        term_sign[1] = 2'd0;
        term_sign[2] = s0_sign[1];
        term_sign[3] = 2'd0;
      end
      SHAPE_ADD: begin
        multiplicand[0] = s0_a_value[23:0];
        multiplier[0] = 24'd1;
        multiplicand[1] = b_value[23:0];
        multiplier[1] = 24'd1;
        multiplicand[2] = s0_a_value[47:24];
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

  // imaginary half, waiting one cycle behind the real half
  logic [23:0] half_multiplicand [2];
  logic [23:0] half_multiplier [2];
  logic [1:0]  half_sign [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= s0_valid && s0_op != OP_THETA;
    end
    half_multiplicand[0] <= multiplicand[2];
    half_multiplicand[1] <= multiplicand[3];
    half_multiplier[0] <= multiplier[2];
    half_multiplier[1] <= multiplier[3];
    half_sign[0] <= term_sign[2];
    half_sign[1] <= term_sign[3];
  end

  // stage 1: one half of an instruction, its control fields loaded with the
  // real half and kept for the imaginary half
  logic        s1_half;
  logic [2:0]  s1_op;
  logic [1:0]  s1_sign [2];
  logic [1:0]  s1_acc_mode;
  logic [1:0]  s1_write;
  logic [6:0]  s1_dst;
  logic [6:0]  s1_distance;
  logic [1:0]  s1_width;
  logic        s1_real;
  logic        s1_suppress;
  logic [1:0]  s1_shift_register;
  logic [23:0] s1_multiplicand [2];
  logic [23:0] s1_multiplier [2];
  logic [2:0]  s1_wide;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s1_rcp <= 1'b0;
    end else begin
      s1_valid <= s0_valid || half_valid;
      s1_rcp <= s0_rcp;
    end
    s1_half <= !s0_valid;
    if (s0_valid) begin
      s1_op <= s0_op;
      s1_sign[0] <= term_sign[0];
      s1_sign[1] <= term_sign[1];
      s1_acc_mode <= s0_acc_mode;
      s1_write <= s0_write;
      s1_dst <= s0_dst;
      s1_distance <= s0_distance;
      s1_width <= s0_width;
      s1_real <= s0_real;
      s1_suppress <= s0_suppress;
      s1_shift_register <= s0_shift_register;
      s1_multiplicand[0] <= multiplicand[0];
      s1_multiplicand[1] <= multiplicand[1];
      s1_multiplier[0] <= multiplier[0];
      s1_multiplier[1] <= multiplier[1];
      s1_wide <= s0_wide;
    end else if (half_valid) begin
      s1_sign <= half_sign;
      s1_multiplicand <= half_multiplicand;
      s1_multiplier <= half_multiplier;
    end else begin
      s1_multiplicand <= product_multiplicand;
      s1_multiplier <= product_multiplier;
    end
  end

  // the covariance builder takes the two multipliers in every cycle that
  // neither half of an instruction needs them, and reads their products
  // one cycle later
  assign product_free = !s0_valid && !half_valid;

  assign theta_valid = s1_valid && !s1_half && s1_op == OP_THETA && !s1_suppress;
  assign theta_layer = s1_dst[0];
  assign theta_ratio = s1_multiplicand[0];
  assign theta_real = s1_multiplier[0];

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

  logic [99:0] s2_product [2];
  logic        s2_half;
  logic [2:0]  s2_op;
  logic [1:0]  s2_sign [2];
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
    for (int index = 0; index < 2; index++) begin
      s2_product[index] <= carry_save_product(s1_multiplicand[index], s1_multiplier[index]);
    end
    s2_half <= s1_half;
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
  assign product = s2_product;

  // stage 3: signed sum of the two products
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

  logic signed [55:0] s3_product;
  logic        s3_half;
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
      s3_product <= 56'($signed(s2_half ? wide_im : wide_re)) ^ {56{s2_acc_mode == 2'd2}};
    end else begin
      s3_product <= 56'(combine(s2_product[0], s2_sign[0], s2_product[1], s2_sign[1])) ^ {56{s2_acc_mode == 2'd2}};
    end
    s3_half <= s2_half;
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

  // stage 4: accumulate into the part of the half
  // a subtracted product arrives inverted from stage 3 and takes a carry in here
  logic signed [55:0] acc_re;
  logic signed [55:0] acc_im;
  logic signed [55:0] base;
  logic signed [55:0] sum;

  assign base = (s3_half ? acc_im : acc_re) & {56{s3_keep}};
  assign sum = base + s3_product + 56'(s3_subtract);

  logic        s4_half;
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
    if (s3_valid && s3_op != OP_THETA && !s3_half) begin
      acc_re <= sum;
    end
    if (s3_valid && s3_op != OP_THETA && s3_half) begin
      acc_im <= sum;
    end
    s4_half <= s3_half;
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
  // The saturation test needs no shifted copy of the upper bits: the value
  // fits when every bit of acc * 2**25 from bit right + width + 1 up equals
  // the sign.
  function automatic logic [26:0] shift_store(input logic signed [55:0] acc, input logic [6:0] right,
                                              input logic [1:0] width);
    logic [80:0] shifted;
    logic [80:0] spread;
    logic [80:0] outside;
    logic [7:0]  first;
    shifted = {acc, 25'd0};
    for (int step = 6; step >= 0; step--) begin
      if (right[step]) begin
        shifted = 81'($signed(shifted) >>> (1 << step));
      end
    end
    case (width)
      2'd1: first = 8'(right) + 8'd21;
      2'd2: first = 8'(right) + 8'd16;
      default: first = 8'(right) + 8'd24;
    endcase
    spread = {acc, 25'd0} ^ {81{acc[55]}};
    outside = ~81'd0 << first;
    return {!(|(spread & outside)), acc[55], shifted[24:0]};
  endfunction

  logic [26:0] s5_store;
  logic        s5_half;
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
    s5_store <= shift_store(s4_half ? acc_im : acc_re, s4_distance, s4_width);
    s5_half <= s4_half;
    s5_write <= s4_write;
    s5_dst <= s4_dst;
    s5_width <= s4_width;
    s5_real <= s4_real;
    s5_suppress <= s4_suppress;
  end

  // stage 6: round and saturate each half, write with the imaginary half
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

  logic [23:0] rounded;
  logic [23:0] store_re;
  logic [23:0] store_im;
  logic        store_write;
  logic        file_write;
  logic        store_write_slot;

  assign rounded = saturate(s5_store, s5_width);

  // the real half always passes stage 5 in the cycle before its imaginary
  // half, so the real part needs no enable
  always_ff @(posedge clk) begin
    store_re <= rounded;
  end

  assign store_im = s5_real ? 24'd0 : rounded;
  assign store_write = s5_valid && s5_half && s5_write == WRITE_STORE && !s5_suppress;
  assign file_write = store_write && !s5_dst[6];
  assign store_write_slot = s5_valid && s5_half && s5_write == WRITE_STORE && !s5_dst[6];
  assign out_write = store_write && s5_dst[6];
  assign out_index = s5_dst[3:0];
  assign out_re = store_re;
  assign out_im = store_im;

  // reciprocal request: normalize the accumulator to [2**31, 2**32)
  logic [55:0] rcp_acc;
  logic [5:0]  zeros;
  logic        positive;
  logic [55:0] normal;
  logic [6:0]  byte_nonzero;
  logic [2:0]  top_byte;
  logic [7:0]  top_value;
  logic [2:0]  byte_zeros;

  assign rcp_acc = acc_re;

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
    zeros = 6'(8 * (6 - 32'(top_byte)) + 32'(byte_zeros));
    positive = !rcp_acc[55] && rcp_acc != 56'd0;
    normal = rcp_acc << zeros;
  end

  // outstanding requests, oldest first
  logic [6:0] queue_dst [4];
  logic [1:0] queue_shift_register [4];
  logic [5:0] queue_zeros [4];
  logic       queue_positive [4];
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic       rcp_push;

  // only the real half of a reciprocal instruction reaches stage 4 with s4_rcp
  assign rcp_push = s4_rcp;

  // the reciprocal takes a request in every cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      rcp_request <= 1'b0;
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      outstanding <= 3'd0;
    end else begin
      rcp_request <= rcp_push;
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

  // reciprocal results share the write port with stores
  // a result that meets a store waits one cycle in the hold register; stores
  // and results each come at least two cycles apart, so the hold register is
  // always free again before the next result
  logic [6:0]  result_dst;
  logic [1:0]  result_shift_register;
  logic [23:0] result_value;
  logic [5:0]  result_zeros;
  logic [6:0]  hold_dst;
  logic [1:0]  hold_shift_register;
  logic [23:0] hold_value;
  logic [5:0]  hold_zeros;
  logic        rcp_write;
  logic [6:0]  rcp_write_dst;
  logic [1:0]  rcp_write_shift_register;
  logic [23:0] rcp_write_value;
  logic [5:0]  rcp_write_zeros;

  assign result_dst = queue_dst[queue_head];
  assign result_shift_register = queue_shift_register[queue_head];
  assign result_value = queue_positive[queue_head] ? {8'd0, rcp_result_mantissa} : 24'd0;
  assign result_zeros = queue_positive[queue_head] ? queue_zeros[queue_head] : 6'd0;

  assign rcp_write = !file_write && (hold_valid || rcp_result_valid);
  assign rcp_write_dst = hold_valid ? hold_dst : result_dst;
  assign rcp_write_shift_register = hold_valid ? hold_shift_register : result_shift_register;
  assign rcp_write_value = hold_valid ? hold_value : result_value;
  assign rcp_write_zeros = hold_valid ? hold_zeros : result_zeros;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= (hold_valid && file_write) || (rcp_result_valid && (file_write || hold_valid));
    end
    if (rcp_result_valid && (file_write || hold_valid)) begin
      hold_dst <= result_dst;
      hold_shift_register <= result_shift_register;
      hold_value <= result_value;
      hold_zeros <= result_zeros;
    end
  end

  // register file write port
  logic [6:0]              write_address;
  logic [23:0]             write_re;
  logic [23:0]             write_im;

  assign write_address = file_write ? s5_dst : rcp_write_dst;
  assign write_re = file_write ? store_re : rcp_write_value;
  assign write_im = file_write ? store_im : 24'd0;

  // Entries keep only what the solver program reads back. Nothing reads 23
  // (written for its shift register alone) or 47. Entries 0 and 24 hold
  // r(0) = 1.0, which the program writes once after reset and never
  // changes. Entries 14, 19, 38 and 43 take only real stores and reciprocal
  // mantissas, and 19 and 43 only mantissas. A program that uses these
  // entries otherwise needs this list changed with it.
  localparam logic [REGISTERS-1:0] UNREAD_ENTRIES = 48'h8000_0080_0000;
  localparam logic [REGISTERS-1:0] UNIT_ENTRIES = 48'h0000_0100_0001;
  localparam logic [REGISTERS-1:0] REAL_ENTRIES = 48'h0840_0008_4000;
  localparam logic [REGISTERS-1:0] MANTISSA_ENTRIES = 48'h0800_0008_0000;

  // one clock gate per entry in place of a write enable on every flop
  for (genvar entry = 0; entry < REGISTERS; entry++) begin : g_entry
    if (UNREAD_ENTRIES[entry]) begin : g_unread
      assign file_re[entry] = 24'd0;
      assign file_im[entry] = 24'd0;
    end else if (UNIT_ENTRIES[entry]) begin : g_unit
      assign file_re[entry] = 24'h100000;
      assign file_im[entry] = 24'd0;
    end else begin : g_kept
      logic entry_clk;

      eq_clock_gate u_gate (
        .clk         (clk),
        .enable      (((file_write || rcp_write) && write_address == 7'(entry)) | rst),
        .test_enable (test_mode),
        .gated_clk   (entry_clk)
      );

      if (MANTISSA_ENTRIES[entry]) begin : g_mantissa
        logic [15:0] entry_re;

        always_ff @(posedge entry_clk) begin
          entry_re <= write_re[15:0];
        end

        assign file_re[entry] = {8'd0, entry_re};
        assign file_im[entry] = 24'd0;
      end else if (REAL_ENTRIES[entry]) begin : g_real
        logic [23:0] entry_re;

        always_ff @(posedge entry_clk) begin
          entry_re <= write_re;
        end

        assign file_re[entry] = entry_re;
        assign file_im[entry] = 24'd0;
      end else begin : g_complex
        logic [23:0] entry_re;
        logic [23:0] entry_im;

        always_ff @(posedge entry_clk) begin
          entry_re <= write_re;
          entry_im <= write_im;
        end

        assign file_re[entry] = entry_re;
        assign file_im[entry] = entry_im;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rcp_write) begin
      shift_value[rcp_write_shift_register] <= rcp_write_zeros;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      shift_pending <= 4'd0;
      theta_pending <= 2'd0;
    end else begin
      if (store_write_slot) begin
        pending[s5_dst[5:0]] <= 1'b0;
      end
      if (rcp_write) begin
        pending[rcp_write_dst[5:0]] <= 1'b0;
        shift_pending[rcp_write_shift_register] <= 1'b0;
      end
      if (s2_valid && s2_op == OP_THETA) begin
        theta_pending[s2_dst[0]] <= 1'b0;
      end
      if (issue && (op == OP_MAC || op == OP_LDW) && write_mode != 2'd0 && !dst[6]) begin
        pending[dst[5:0]] <= 1'b1;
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
