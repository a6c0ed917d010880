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

  localparam logic [2:0] PRESET_REGULARIZATION = 3'd1;
  localparam logic [2:0] PRESET_PIVOT = 3'd2;
  localparam logic [2:0] PRESET_TWO = 3'd3;
  localparam logic [2:0] PRESET_RESIDUAL = 3'd4;
  localparam logic [2:0] PRESET_DIAGONAL = 3'd5;
  localparam logic [2:0] PRESET_ROUND = 3'd6;

  localparam logic [1:0] STORE_REGISTER = 2'd0;
  localparam logic [1:0] STORE_RECIPROCAL = 2'd1;
  localparam logic [1:0] STORE_DIAGONAL = 2'd2;
  localparam logic [1:0] STORE_OUTPUT = 2'd3;

  // registers, as numbered by the model; G, R0, V, W and the scales H are
  // real, and G, V, W, the coefficients and N keep a lower part
  localparam int REGISTERS = 27;
  localparam logic [REGISTERS-1:0] COMPLEX = 27'h7ff_fc70;
  localparam logic [REGISTERS-1:0] WIDE = 27'h000_007d;
  localparam int R_R0 = 1;

  // registers, lower parts and residuals that each operand reads, as the
  // model's A_SOURCES and B_SOURCES
  localparam logic [REGISTERS-1:0] A_REGISTERS = 27'h7ef_c3fd;
  localparam logic [REGISTERS-1:0] A_LOW = 27'h000_007d;
  localparam logic [2:0] A_RESIDUALS = 3'b110;
  localparam logic [REGISTERS-1:0] B_REGISTERS = 27'h013_fc76;
  localparam logic [REGISTERS-1:0] B_LOW = 27'h000_0004;
  localparam logic [2:0] B_RESIDUALS = 3'b001;

  localparam logic [5:0] SOURCE_RESIDUAL = 6'd32;
  localparam logic [5:0] SOURCE_D = 6'd44;
  localparam logic [5:0] SOURCE_ONE = 6'd45;

  // fetch: the word at pc and the word after it are held, so that the
  // program lookup starts from a register
  logic        running;
  logic [7:0]  pc;
  logic [48:0] instr;
  logic [48:0] following;
  logic [48:0] rom_next;
  logic [7:0]  block_start;
  logic [48:0] regularization_first;
  logic [48:0] regularization_second;
  logic [48:0] block_first;
  logic [48:0] block_second;

  eq_trk_builder_program u_program (
    .address               (pc + 8'd2),
    .data                  (rom_next),
    .block_start           (block_start),
    .regularization_first  (regularization_first),
    .regularization_second (regularization_second),
    .block_first           (block_first),
    .block_second          (block_second)
  );

  // slot fields
  logic [5:0] slot_a;
  logic [5:0] slot_b;
  logic [1:0] slot_form;
  logic       slot_negate;
  logic       slot_first;
  logic       slot_relative;
  logic [6:0] slot_anchor;
  logic [2:0] slot_preset;
  logic [3:0] slot_preset_index;
  logic       slot_last;
  logic [1:0] slot_store;
  logic [4:0] slot_dst;
  logic [4:0] slot_bias;
  logic       slot_claim;
  logic       slot_final;

  assign slot_a = instr[5:0];
  assign slot_b = instr[12:7];
  assign slot_form = instr[16:15];
  assign slot_negate = instr[17];
  assign slot_first = instr[18];
  assign slot_relative = instr[19];
  assign slot_anchor = instr[26:20];
  assign slot_preset = instr[29:27];
  assign slot_preset_index = instr[33:30];
  assign slot_last = instr[34];
  assign slot_store = instr[36:35];
  assign slot_dst = instr[41:37];
  assign slot_bias = instr[46:42];
  assign slot_claim = instr[47];
  assign slot_final = instr[48];

  // the block's residuals, loaded in order and kept until the block's last
  // slot has issued
  logic [2:0]   loaded;
  logic [127:0] residual [3];
  logic         residual_take;
  logic         final_issue;

  assign residual_ready = !loaded[2];
  assign residual_take = residual_valid && !loaded[2];

  always_ff @(posedge clk) begin
    if (rst) begin
      loaded <= 3'd0;
    end else if (final_issue) begin
      loaded <= 3'd0;
    end else if (residual_take) begin
      loaded <= {loaded[1:0], 1'b1};
    end
  end

  for (genvar index = 0; index < 3; index++) begin : g_residual
    logic         residual_clk;
    logic [127:0] residual_entry;
    logic         residual_enable;

    if (index == 0) begin : g_first
      assign residual_enable = residual_take && !loaded[0];
    end else begin : g_later
      assign residual_enable = residual_take && loaded[index-1] && !loaded[index];
    end

    eq_clock_gate u_gate (
      .clk         (clk),
      .enable      (residual_enable | rst),
      .test_enable (test_mode),
      .gated_clk   (residual_clk)
    );

    always_ff @(posedge residual_clk) begin
      residual_entry <= residual_data;
    end

    assign residual[index] = residual_entry;
  end

  // the regularization is sampled as a block's first residual is held, and
  // the regularization program runs first when it differs from the value
  // that W was formed from
  logic        formed;
  logic [15:0] regularization;
  logic        start;
  logic        restart;
  logic [17:0] pivot_base;

  assign start = !running && (loaded[0] || residual_take);
  assign restart = !formed || cfg_regularization != regularization;
  assign pivot_base = {regularization, 2'b00};

  // register file
  logic [23:0] high_re [REGISTERS];
  logic [23:0] high_im [REGISTERS];
  logic [7:0]  low_re [REGISTERS];
  logic [7:0]  low_im [REGISTERS];
  logic [7:0]  exponent [REGISTERS];
  logic [REGISTERS-1:0] pending;

  // operands: exponent, imaginary and real part, each an OR of the values
  // that one-hot picks select. The picks are decoded as a word enters instr,
  // so that each read multiplexer is a single AND-OR level; a source outside
  // the operand's set picks nothing and reads 0.
  localparam int P_LOW = REGISTERS;
  localparam int P_RESIDUAL = 2 * REGISTERS;
  localparam int P_D = 2 * REGISTERS + 12;
  localparam int P_ONE = 2 * REGISTERS + 13;
  localparam int PICKS = 2 * REGISTERS + 14;
  localparam logic [PICKS-1:0] A_PICKS = {2'b11, {4{A_RESIDUALS[2]}}, {4{A_RESIDUALS[1]}}, {4{A_RESIDUALS[0]}},
                                          A_LOW & A_REGISTERS, A_REGISTERS};
  localparam logic [PICKS-1:0] B_PICKS = {2'b10, {4{B_RESIDUALS[2]}}, {4{B_RESIDUALS[1]}}, {4{B_RESIDUALS[0]}},
                                          B_LOW & B_REGISTERS, B_REGISTERS};

  function automatic logic [PICKS-1:0] pick_of(input logic [5:0] source, input logic low,
                                               input logic [REGISTERS-1:0] registers,
                                               input logic [REGISTERS-1:0] low_registers,
                                               input logic [2:0] residuals, input logic d_allowed);
    logic [PICKS-1:0] pick;
    logic [1:0]       word;
    pick = '0;
    word = 2'((source - SOURCE_RESIDUAL) >> 2);
    if (source < 6'(REGISTERS)) begin
      if (registers[source[4:0]]) begin
        if (low && low_registers[source[4:0]]) begin
          pick[P_LOW + 32'(source[4:0])] = 1'b1;
        end else begin
          pick[32'(source[4:0])] = 1'b1;
        end
      end
    end else if (source == SOURCE_D) begin
      pick[P_D] = d_allowed;
    end else if (source == SOURCE_ONE) begin
      pick[P_ONE] = 1'b1;
    end else if (word <= 2'd2 && residuals[word]) begin
      pick[P_RESIDUAL + 4 * 32'(word) + 32'(source[1:0])] = 1'b1;
    end
    return pick;
  endfunction

  // a squaring slot reads operand b for both
  function automatic logic [PICKS:0] a_pick_of(input logic [48:0] word);
    if (word[14]) begin
      return {1'b1, PICKS'(0)};
    end
    return {1'b0, pick_of(word[5:0], word[6], A_REGISTERS, A_LOW, A_RESIDUALS, 1'b1)};
  endfunction

  function automatic logic [PICKS-1:0] b_pick_of(input logic [48:0] word);
    return pick_of(word[12:7], word[13], B_REGISTERS, B_LOW, B_RESIDUALS, 1'b0);
  endfunction

  logic [PICKS:0]   a_pick;
  logic [PICKS-1:0] b_pick;

  function automatic logic [57:0] read(input logic [PICKS-1:0] pick, input logic [23:0] reg_high_re [REGISTERS],
                                       input logic [23:0] reg_high_im [REGISTERS],
                                       input logic [7:0] reg_low_re [REGISTERS],
                                       input logic [7:0] reg_low_im [REGISTERS],
                                       input logic [7:0] reg_exponent [REGISTERS],
                                       input logic [127:0] words [3], input logic [17:0] d_value);
    logic [47:0] mantissa;
    logic [9:0]  register_exponent;
    logic        low;
    logic        residual_pick;
    logic [31:0] element;
    mantissa = '0;
    register_exponent = '0;
    low = |pick[P_LOW +: REGISTERS];
    residual_pick = |pick[P_RESIDUAL +: 12];
    for (int entry = 0; entry < REGISTERS; entry++) begin
      mantissa |= {48{pick[entry]}} & {reg_high_im[entry], reg_high_re[entry]};
      mantissa |= {48{pick[P_LOW + entry]}} & {{16{reg_low_im[entry][7]}}, reg_low_im[entry],
                                                {16{reg_low_re[entry][7]}}, reg_low_re[entry]};
      register_exponent |= {10{pick[entry] | pick[P_LOW + entry]}} & 10'($signed(reg_exponent[entry]));
    end
    for (int index = 0; index < 12; index++) begin
      element = words[index / 4][32 * (index % 4) +: 32];
      mantissa |= {48{pick[P_RESIDUAL + index]}} & {element[31:16], 8'd0, element[15:0], 8'd0};
    end
    mantissa |= {48{pick[P_D]}} & {24'd0, 6'd0, d_value};
    mantissa |= {48{pick[P_ONE]}} & {24'd0, 24'h40_0000};
    return {(register_exponent - (low ? 10'd8 : 10'd0)) | (residual_pick ? 10'h3f8 : 10'd0)
            | (pick[P_ONE] ? 10'h3ea : 10'd0), mantissa};
  endfunction

  logic [57:0] a_read;
  logic [57:0] a_operand;
  logic [57:0] b_operand;

  assign a_read = read(a_pick[PICKS-1:0] & A_PICKS, high_re, high_im, low_re, low_im, exponent, residual, pivot_base);
  assign b_operand = read(b_pick & B_PICKS, high_re, high_im, low_re, low_im, exponent, residual, pivot_base);
  assign a_operand = a_read | ({58{a_pick[PICKS]}} & b_operand);

  logic [23:0] a_re;
  logic [23:0] a_im;
  logic [23:0] b_re;
  logic [23:0] b_im;
  logic [9:0]  exponent_sum;

  assign a_re = a_operand[23:0];
  assign a_im = a_operand[47:24];
  assign b_re = b_operand[23:0];
  assign b_im = b_operand[47:24];
  assign exponent_sum = a_operand[57:48] + b_operand[57:48];

  // issue when the engine leaves its multipliers free and every source is
  // written: a register by the scoreboard, a residual once loaded, and the
  // covariance staging once the previous block has been sent
  function automatic logic source_ready(input logic [5:0] source, input logic [REGISTERS-1:0] busy,
                                        input logic [2:0] held);
    if (source < 6'(REGISTERS)) begin
      return !busy[source[4:0]];
    end
    if (source >= SOURCE_RESIDUAL && source < SOURCE_D) begin
      return held[2'((source - SOURCE_RESIDUAL) >> 2)];
    end
    return 1'b1;
  endfunction

  logic staging_busy;
  logic issue;
  logic preset_ready;

  assign preset_ready = !(slot_first && slot_preset == PRESET_RESIDUAL) || loaded[slot_preset_index[3:2]];

  assign issue = running && product_free && source_ready(slot_a, pending, loaded)
                 && source_ready(slot_b, pending, loaded) && preset_ready && !(slot_claim && staging_busy);
  assign final_issue = issue && slot_final;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      formed <= 1'b0;
      pc <= 8'd0;
    end else if (start) begin
      running <= 1'b1;
      formed <= 1'b1;
      pc <= restart ? 8'd0 : block_start;
    end else if (final_issue) begin
      running <= 1'b0;
    end else if (issue) begin
      pc <= pc + 8'd1;
    end
    if (start && restart) begin
      regularization <= cfg_regularization;
    end
    if (start) begin
      instr <= restart ? regularization_first : block_first;
      following <= restart ? regularization_second : block_second;
    end else if (issue) begin
      instr <= following;
      following <= rom_next;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      a_pick <= restart ? a_pick_of(regularization_first) : a_pick_of(block_first);
      b_pick <= restart ? b_pick_of(regularization_first) : b_pick_of(block_first);
    end else if (issue) begin
      a_pick <= a_pick_of(following);
      b_pick <= b_pick_of(following);
    end
  end

  // issue: the two products of the real parts go to the solver's multipliers,
  // and the sums for P3 to this unit's own multiplier
  logic [24:0] sum_a;
  logic [24:0] sum_b;

  assign sum_a = slot_form == FORM_AB ? 25'($signed(a_re)) + 25'($signed(a_im))
                                      : 25'($signed(a_re)) - 25'($signed(a_im));
  assign sum_b = 25'($signed(b_re)) + 25'($signed(b_im));

  assign product_multiplicand[0] = a_re;
  assign product_multiplier[0] = b_re;
  assign product_multiplicand[1] = a_im;
  assign product_multiplier[1] = b_im;

  // stage 1: anchor of the group and the product's shift
  logic        s1_valid;
  logic [24:0] s1_sum_a;
  logic [24:0] s1_sum_b;
  logic [9:0]  s1_exponent_sum;
  logic [1:0]  s1_form;
  logic        s1_negate;
  logic        s1_first;
  logic        s1_relative;
  logic [6:0]  s1_anchor;
  logic [2:0]  s1_preset;
  logic [3:0]  s1_preset_index;
  logic        s1_last;
  logic [1:0]  s1_store;
  logic [4:0]  s1_dst;
  logic [4:0]  s1_bias;
  logic        s1_final;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
    end
    s1_sum_a <= sum_a;
    s1_sum_b <= sum_b;
    s1_exponent_sum <= exponent_sum;
    s1_form <= slot_form;
    s1_negate <= slot_negate;
    s1_first <= slot_first;
    s1_relative <= slot_relative;
    s1_anchor <= slot_anchor;
    s1_preset <= slot_preset;
    s1_preset_index <= slot_preset_index;
    s1_last <= slot_last;
    s1_store <= slot_store;
    s1_dst <= slot_dst;
    s1_bias <= slot_bias;
    s1_final <= slot_final;
  end

  logic [9:0]  group_anchor;
  logic [9:0]  anchor_now;
  logic [10:0] shift;
  logic [10:0] distance_wide;
  logic [6:0]  distance;

  always_comb begin
    if (!s1_first) begin
      anchor_now = group_anchor;
    end else if (s1_relative) begin
      anchor_now = s1_exponent_sum + 10'($signed(s1_anchor));
    end else begin
      anchor_now = 10'($signed(s1_anchor));
    end
    shift = 11'($signed(s1_exponent_sum)) - 11'($signed(anchor_now));
    distance_wide = 11'd15 - shift;
    if ($signed(distance_wide) < 0) begin
      distance = 7'd0;
    end else if (distance_wide > 11'd66) begin
      distance = 7'd66;
    end else begin
      distance = distance_wide[6:0];
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      group_anchor <= anchor_now;
    end
  end

  // P3 as a sum and a carry word, modulo 2**50, from the 13 rows of the
  // radix-4 Booth recoding of a 25 x 25 signed product; a negated row is
  // inverted and its 1 added in a row of its own. Each row is 26 bits with
  // its sign bit inverted, and the row of ones starts from the constant
  // -(2**25 + 2**27 + ... + 2**49) that this needs, so that no row is
  // sign-extended.
  function automatic logic [99:0] carry_save_product(input logic [24:0] x, input logic [24:0] y);
    logic [49:0] level [14];
    logic [49:0] reduced [14];
    logic [25:0] single;
    logic [25:0] twice;
    logic [25:0] row_value;
    logic [49:0] ones;
    logic [2:0]  digit;
    logic [25:0] extended;
    int rows;
    int next;
    single = 26'($signed(x));
    twice = {x, 1'b0};
    ones = 50'h1_5555_5600_0000;
    extended = {y[24], y};
    for (int row = 0; row < 13; row++) begin
      digit = {extended[2*row + 1], extended[2*row], row == 0 ? 1'b0 : extended[2*row - 1]};
      case (digit)
        3'b001, 3'b010: row_value = single;
        3'b011: row_value = twice;
        3'b100: row_value = ~twice;
        3'b101, 3'b110: row_value = ~single;
        default: row_value = 26'd0;
      endcase
      row_value[25] = !row_value[25];
      level[row] = 50'(row_value) << (2 * row);
      if (digit[2] && digit != 3'b111) begin
        ones[2 * row] = 1'b1;
      end
    end
    level[13] = ones;
    rows = 14;
    for (int stage = 0; stage < 6; stage++) begin
      if (rows > 2) begin
        next = 0;
        for (int row = 0; row < 14; row++) begin
          reduced[row] = 50'd0;
        end
        for (int group = 0; group < 5; group++) begin
          if (3 * group + 2 < rows) begin
            reduced[next] = level[3*group] ^ level[3*group + 1] ^ level[3*group + 2];
            reduced[next + 1] = ((level[3*group] & level[3*group + 1]) | (level[3*group] & level[3*group + 2])
                                 | (level[3*group + 1] & level[3*group + 2])) << 1;
            next = next + 2;
          end
        end
        for (int row = 0; row < 14; row++) begin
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
  logic [6:0]  s2_distance;
  logic [9:0]  s2_anchor;
  logic        s2_negate;
  logic        s2_first;
  logic [2:0]  s2_preset;
  logic [3:0]  s2_preset_index;
  logic        s2_last;
  logic [1:0]  s2_store;
  logic [4:0]  s2_dst;
  logic [4:0]  s2_bias;
  logic        s2_final;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
    s2_sum_product <= carry_save_product(s1_sum_a, s1_sum_b);
    s2_form <= s1_form;
    s2_distance <= distance;
    s2_anchor <= anchor_now;
    s2_negate <= s1_negate;
    s2_first <= s1_first;
    s2_preset <= s1_preset;
    s2_preset_index <= s1_preset_index;
    s2_last <= s1_last;
    s2_store <= s1_store;
    s2_dst <= s1_dst;
    s2_bias <= s1_bias;
    s2_final <= s1_final;
  end

  // stage 2: the three products combined by form and resolved
  // a negated product adds its inverted sum and carry words and 2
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
  logic [99:0] re_1;
  logic [99:0] re_2;
  logic [99:0] im_1;
  logic [99:0] im_2;
  logic [99:0] im_3;
  logic [99:0] im_4;
  logic [49:0] product_re;
  logic [49:0] product_im;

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
    correction_re = {1'b0, sign_re[1] == 2'd3, 1'b0};
    correction_im = 3'({sign_im[0] == 2'd3, 1'b0}) + 3'({sign_im[1] == 2'd3, 1'b0})
                    + 3'({sign_im[2] == 2'd3, 1'b0});
    re_1 = compress(term(product[0][49:0], sign_re[0]), term(product[0][99:50], sign_re[0]),
                    term(product[1][49:0], sign_re[1]));
    re_2 = compress(re_1[49:0], re_1[99:50], term(product[1][99:50], sign_re[1]));
    im_1 = compress(term(s2_sum_product[49:0], sign_im[0]), term(s2_sum_product[99:50], sign_im[0]),
                    term(product[0][49:0], sign_im[1]));
    im_2 = compress(term(product[0][99:50], sign_im[1]), term(product[1][49:0], sign_im[2]),
                    term(product[1][99:50], sign_im[2]));
    im_3 = compress(im_1[49:0], im_1[99:50], im_2[49:0]);
    im_4 = compress(im_3[49:0], im_3[99:50], im_2[99:50]);
    product_re = re_2[49:0] + re_2[99:50] + 50'(correction_re);
    product_im = im_4[49:0] + im_4[99:50] + 50'(correction_im);
  end

  logic        s3_valid;
  logic [49:0] s3_re;
  logic [49:0] s3_im;
  logic [2:0]  s3_preset;
  logic [3:0]  s3_preset_index;
  logic [6:0]  s3_distance;
  logic [9:0]  s3_anchor;
  logic        s3_negate;
  logic        s3_first;
  logic        s3_last;
  logic [1:0]  s3_store;
  logic [4:0]  s3_dst;
  logic [4:0]  s3_bias;
  logic        s3_final;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
    s3_re <= product_re;
    s3_im <= product_im;
    s3_preset <= s2_preset;
    s3_preset_index <= s2_preset_index;
    s3_distance <= s2_distance;
    s3_anchor <= s2_anchor;
    s3_negate <= s2_negate;
    s3_first <= s2_first;
    s3_last <= s2_last;
    s3_store <= s2_store;
    s3_dst <= s2_dst;
    s3_bias <= s2_bias;
    s3_final <= s2_final;
  end

  // start values of a group at its anchor
  logic [59:0] preset_re;
  logic [59:0] preset_im;
  logic [31:0] preset_element;
  logic [26:0] diagonal_start;

  assign preset_element = residual[s3_preset_index[3:2]][32*s3_preset_index[1:0] +: 32];

  always_comb begin
    preset_re = 60'd0;
    preset_im = 60'd0;
    case (s3_preset)
      PRESET_REGULARIZATION: begin
        preset_re = 60'(pivot_base);
      end
      PRESET_PIVOT: begin
        preset_re = 60'(pivot_base) << 25;
      end
      PRESET_TWO: begin
        preset_re = 60'd1 << 47;
      end
      PRESET_RESIDUAL: begin
        preset_re = 60'($signed(preset_element[15:0])) << 30;
        preset_im = 60'($signed(preset_element[31:16])) << 30;
      end
      PRESET_DIAGONAL: begin
        preset_re = 60'($signed(diagonal_start)) + 60'd512;
      end
      PRESET_ROUND: begin
        preset_re = 60'd512;
        preset_im = 60'd512;
      end
      default: begin
      end
    endcase
  end

  // stage 3: the product shifted to the anchor, truncated, and accumulated
  // the product is placed 15 bits up and shifted right, so that one shifter
  // takes the left shifts of up to 15 and every right shift
  function automatic logic [59:0] align(input logic [49:0] value, input logic [6:0] right);
    logic signed [65:0] placed;
    placed = $signed({{16{value[49]}}, value}) <<< 15;
    return 60'(placed >>> right);
  endfunction

  logic [59:0] acc_re;
  logic [59:0] acc_im;
  logic [59:0] term_re;
  logic [59:0] term_im;
  logic [59:0] base_re;
  logic [59:0] base_im;
  logic [59:0] sum_re;
  logic [59:0] sum_im;
  logic        acc_clk;

  always_comb begin
    term_re = align(s3_re, s3_distance) ^ {60{s3_negate}};
    term_im = align(s3_im, s3_distance) ^ {60{s3_negate}};
    base_re = s3_first ? preset_re : acc_re;
    base_im = s3_first ? preset_im : acc_im;
    sum_re = base_re + term_re + 60'(s3_negate);
    sum_im = base_im + term_im + 60'(s3_negate);
  end

  eq_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (s3_valid | rst),
    .test_enable (test_mode),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc_re <= sum_re;
    acc_im <= sum_im;
  end

  logic        s4_valid;
  logic [9:0]  s4_anchor;
  logic [1:0]  s4_store;
  logic [4:0]  s4_dst;
  logic [4:0]  s4_bias;
  logic        s4_final;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid && s3_last;
    end
    s4_anchor <= s3_anchor;
    s4_store <= s3_store;
    s4_dst <= s3_dst;
    s4_bias <= s3_bias;
    s4_final <= s3_final;
  end

  // stage 4: leading bit of the larger part, both parts aligned so that it
  // lands on bit 58; the rounding to 32 bits follows in stage 5
  logic [59:0] magnitude;
  logic [5:0]  length;
  logic [5:0]  left;
  logic [59:0] aligned_re;
  logic [59:0] aligned_im;

  always_comb begin
    magnitude = (acc_re ^ {60{acc_re[59]}}) | (acc_im ^ {60{acc_im[59]}});
    length = 6'd0;
    for (int bit_index = 0; bit_index < 59; bit_index++) begin
      if (magnitude[bit_index]) begin
        length = 6'(bit_index + 1);
      end
    end
    left = 6'd59 - length;
    aligned_re = acc_re << left;
    aligned_im = acc_im << left;
  end

  // outputs are rounded by the preset's 2**9 and saturated to 16 bits
  function automatic logic [15:0] output_part(input logic [59:0] value);
    logic [49:0] shifted;
    shifted = value[59:10];
    if (shifted[49:15] != {35{shifted[49]}}) begin
      return shifted[49] ? 16'h8000 : 16'h7fff;
    end
    return shifted[15:0];
  endfunction

  logic [15:0] output_re;
  logic [15:0] output_im;

  assign output_re = output_part(acc_re);
  assign output_im = s4_dst < 5'd4 ? 16'd0 : output_part(acc_im);

  logic        s5_valid;
  logic [32:0] s5_aligned_re;
  logic [32:0] s5_aligned_im;
  logic [9:0]  s5_exponent;
  logic [1:0]  s5_store;
  logic [4:0]  s5_dst;

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid && (s4_store == STORE_REGISTER || s4_store == STORE_RECIPROCAL);
    end
    s5_aligned_re <= aligned_re[59:27];
    s5_aligned_im <= aligned_im[59:27];
    s5_exponent <= s4_anchor + 10'(s4_bias) + 10'(length) - 10'd23;
    s5_store <= s4_store;
    s5_dst <= s4_dst;
  end

  // reciprocal request: the top 32 bits of the aligned pivot, whose 1/X is
  // close to m 2**(-15 - length - anchor) at the mantissa's exponent
  logic [9:0] rcp_exponent;

  always_ff @(posedge clk) begin
    if (rst) begin
      rcp_request <= 1'b0;
    end else begin
      rcp_request <= s4_valid && s4_store == STORE_RECIPROCAL;
    end
    if (s4_valid && s4_store == STORE_RECIPROCAL) begin
      rcp_value <= aligned_re[58:27];
      rcp_exponent <= 10'd0 - 10'd15 - 10'(length) - s4_anchor;
    end
  end

  // W 2**10 for the diagonal's start value
  always_ff @(posedge clk) begin
    if (s4_valid && s4_store == STORE_DIAGONAL) begin
      diagonal_start <= acc_re[26:0];
    end
  end

  // stage 5: rounding to the 32-bit mantissa, split into the rounded upper
  // 24 bits and the signed lower 8
  function automatic logic [31:0] round_mantissa(input logic [32:0] aligned);
    logic [32:0] rounded;
    rounded = 33'($signed(aligned[32:1])) + 33'(aligned[0]);
    if ($signed(rounded) > $signed(33'h0_7fff_ff7f)) begin
      return 32'h7fff_ff7f;
    end
    return rounded[31:0];
  endfunction

  logic [31:0] mantissa_re;
  logic [31:0] mantissa_im;
  logic [23:0] store_high_re;
  logic [23:0] store_high_im;
  logic [7:0]  store_low_re;
  logic [7:0]  store_low_im;
  logic [7:0]  store_exponent;
  logic        flush;

  always_comb begin
    mantissa_re = round_mantissa(s5_aligned_re);
    mantissa_im = round_mantissa(s5_aligned_im);
    flush = $signed(s5_exponent) < $signed(-10'sd128);
    store_high_re = flush ? 24'd0 : mantissa_re[31:8] + 24'(mantissa_re[7]);
    store_high_im = flush ? 24'd0 : mantissa_im[31:8] + 24'(mantissa_im[7]);
    store_low_re = flush ? 8'd0 : mantissa_re[7:0];
    store_low_im = flush ? 8'd0 : mantissa_im[7:0];
    store_exponent = flush ? 8'h80 : s5_exponent[7:0];
  end

  // register writes, each register through its own clock gate; the
  // reciprocal's mantissa goes to R0 when it returns
  logic store_write;

  assign store_write = s5_valid;

  for (genvar entry = 0; entry < REGISTERS; entry++) begin : g_register
    logic        entry_clk;
    logic        entry_write;
    logic [23:0] entry_high_re;
    logic [7:0]  entry_exponent;

    if (entry == R_R0) begin : g_reciprocal
      assign entry_write = rcp_result_valid;
    end else begin : g_store
      assign entry_write = store_write && s5_dst == 5'(entry);
    end

    eq_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write | rst),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    if (entry == R_R0) begin : g_reciprocal_value
      always_ff @(posedge entry_clk) begin
        entry_high_re <= {8'd0, rcp_result_mantissa};
        entry_exponent <= rcp_exponent[7:0];
      end
    end else begin : g_store_value
      always_ff @(posedge entry_clk) begin
        entry_high_re <= store_high_re;
        entry_exponent <= store_exponent;
      end
    end

    assign high_re[entry] = entry_high_re;
    assign exponent[entry] = entry_exponent;

    if (COMPLEX[entry]) begin : g_complex
      logic [23:0] entry_high_im;

      always_ff @(posedge entry_clk) begin
        entry_high_im <= store_high_im;
      end

      assign high_im[entry] = entry_high_im;
    end else begin : g_real
      assign high_im[entry] = 24'd0;
    end

    if (WIDE[entry]) begin : g_wide
      logic [7:0] entry_low_re;

      always_ff @(posedge entry_clk) begin
        entry_low_re <= store_low_re;
      end

      assign low_re[entry] = entry_low_re;
    end else begin : g_narrow
      assign low_re[entry] = 8'd0;
    end

    if (WIDE[entry] && COMPLEX[entry]) begin : g_wide_complex
      logic [7:0] entry_low_im;

      always_ff @(posedge entry_clk) begin
        entry_low_im <= store_low_im;
      end

      assign low_im[entry] = entry_low_im;
    end else begin : g_wide_real
      assign low_im[entry] = 8'd0;
    end
  end

  // scoreboard: a register is pending from the issue of the slot that ends
  // its group to its write
  logic [REGISTERS-1:0] pending_set;
  logic [REGISTERS-1:0] pending_clear;

  always_comb begin
    pending_set = '0;
    pending_clear = '0;
    if (issue && slot_last && (slot_store == STORE_REGISTER || slot_store == STORE_RECIPROCAL)) begin
      pending_set[slot_dst] = 1'b1;
    end
    if (issue && slot_last && slot_store == STORE_RECIPROCAL) begin
      pending_set[R_R0] = 1'b1;
    end
    if (store_write) begin
      pending_clear[s5_dst] = 1'b1;
    end
    if (rcp_result_valid) begin
      pending_clear[R_R0] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else begin
      pending <= (pending & ~pending_clear) | pending_set;
    end
  end

  // covariance staging: diagonal at 0 to 3, upper elements at 4 to 9. Each
  // entry holds the complement of its word, because the kit's flip-flops
  // have only an inverted output, and the port then needs no inverter.
  logic [31:0] staging [10];
  logic        staging_write;
  logic        staging_full;
  logic        covariance_event;

  assign staging_write = s4_valid && s4_store == STORE_OUTPUT;

  for (genvar entry = 0; entry < 10; entry++) begin : g_staging
    logic        staging_clk;
    logic [31:0] staging_entry;

    eq_clock_gate u_gate (
      .clk         (clk),
      .enable      ((staging_write && s4_dst == 5'(entry)) | rst),
      .test_enable (test_mode),
      .gated_clk   (staging_clk)
    );

    always_ff @(posedge staging_clk) begin
      staging_entry <= ~{output_im, output_re};
    end

    assign staging[entry] = ~staging_entry;
  end

  // the staging stays unchanged from the block's send until the next block's
  // first output, well after the partition's output register has taken it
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
      if (issue && slot_claim) begin
        staging_busy <= 1'b1;
      end else if (covariance_event) begin
        staging_busy <= 1'b0;
      end
      if (staging_write && s4_final) begin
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
      assert (!(|(pending_set & pending & ~pending_clear)))
        else $error("register written again before its previous write");
      assert (!(s5_valid && $signed(s5_exponent) > $signed(10'sd127)))
        else $error("stored exponent above its range");
    end
  end

endmodule
