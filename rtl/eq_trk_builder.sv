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

  // registers, as numbered by the model, then the second bank of H1 to H3,
  // q2 and q3 at 27 to 37; G, R0, V, W and the scales H are real, and G, V,
  // W, the coefficients and N keep a lower part
  localparam int REGISTERS = 38;
  localparam logic [REGISTERS-1:0] COMPLEX = 38'h3f_c7ff_fc70;
  localparam logic [REGISTERS-1:0] WIDE = 38'h00_0000_007d;
  localparam int R_R0 = 1;
  localparam int R_BANKED = 7;
  localparam int R_SECOND = 27;

  // registers, lower parts and residuals that each operand reads, as the
  // model's A_SOURCES and B_SOURCES with both banks
  localparam logic [REGISTERS-1:0] A_REGISTERS = 38'h3c_3fef_c3fd;
  localparam logic [REGISTERS-1:0] A_WIDE = 38'h00_0000_007d;
  localparam logic [2:0] A_RESIDUALS = 3'b110;
  localparam logic [REGISTERS-1:0] B_REGISTERS = 38'h3f_c013_fc76;
  localparam logic [REGISTERS-1:0] B_LOW = 38'h00_0000_0004;
  localparam logic [2:0] B_RESIDUALS = 3'b001;

  localparam logic [5:0] SOURCE_RESIDUAL = 6'd32;
  localparam logic [5:0] SOURCE_D = 6'd44;
  localparam logic [5:0] SOURCE_ONE = 6'd45;
  localparam logic [5:0] SOURCE_FIRST = 6'd46;

  // fetch: the word at pc and the word after it are held, so that the
  // program lookup starts from a register
  logic        running;
  logic [7:0]  pc;
  logic [50:0] instr;
  logic [50:0] following;
  logic [50:0] rom_next;
  logic [7:0]  body_start;
  logic [50:0] regularization_first;
  logic [50:0] regularization_second;
  logic [50:0] body_first;
  logic [50:0] body_second;

  eq_trk_builder_program u_program (
    .address               (pc + 8'd2),
    .data                  (rom_next),
    .body_start            (body_start),
    .regularization_first  (regularization_first),
    .regularization_second (regularization_second),
    .body_first            (body_first),
    .body_second           (body_second)
  );

  // slot fields
  logic [5:0] slot_a;
  logic [5:0] slot_b;
  logic       slot_a_wide;
  logic [1:0] slot_form;
  logic       slot_negate;
  logic       slot_first;
  logic       slot_relative;
  logic [6:0] slot_anchor;
  logic [2:0] slot_preset;
  logic [3:0] slot_preset_index;
  logic       slot_last;
  logic [1:0] slot_store;
  logic       slot_claim;
  logic       slot_final;
  logic       slot_last_output;
  logic       slot_phase;

  assign slot_a = instr[5:0];
  assign slot_a_wide = instr[6];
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
  assign slot_claim = instr[47];
  assign slot_final = instr[48];
  assign slot_last_output = instr[49];
  assign slot_phase = instr[50];

  // the block's residuals, loaded in order and kept until the body that
  // runs its phase A ends; the first residual is then copied for phase B
  logic [2:0]   loaded;
  logic [127:0] residual [3];
  logic [127:0] first_copy;
  logic         residual_take;
  logic         body_end;
  logic         mode_a;
  logic         mode_b;

  assign residual_ready = !loaded[2];
  assign residual_take = residual_valid && !loaded[2];

  always_ff @(posedge clk) begin
    if (rst) begin
      loaded <= 3'd0;
    end else if (body_end && mode_a) begin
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

  logic first_clk;

  eq_clock_gate u_first_gate (
    .clk         (clk),
    .enable      ((body_end && mode_a) | rst),
    .test_enable (test_mode),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_copy <= residual[0];
  end

  // the regularization is sampled as a block's first residual is held, and
  // the regularization program runs first when it differs from the value
  // that W was formed from
  logic        formed;
  logic [15:0] regularization;
  logic        restart;
  logic [17:0] pivot_base;

  assign restart = !formed || cfg_regularization != regularization;
  assign pivot_base = {regularization, 2'b00};

  // a body runs phase A of the block in the residual registers and phase B
  // of the block before it (previous). The first block after none runs
  // phase A alone. A block with no next block at hand, or before a change
  // of the regularization, is drained by a body of phase B alone. The slots
  // of a phase that does not run are skipped, a cycle each.
  logic previous;
  logic bank;
  logic next_block;
  logic drain;
  logic start;

  assign next_block = loaded[0] || residual_take;
  assign drain = previous && (restart || !next_block);
  assign start = !running && (drain || next_block);

  // register file
  logic [23:0] high_re [REGISTERS];
  logic [23:0] high_im [REGISTERS];
  logic [7:0]  low_re [REGISTERS];
  logic [7:0]  low_im [REGISTERS];
  logic [7:0]  exponent [REGISTERS];
  logic [REGISTERS-1:0] pending;

  // physical register of a register read or written in a bank
  function automatic logic [5:0] physical(input logic [4:0] register, input logic in_bank);
    if (in_bank && register >= 5'(R_BANKED) && register < 5'(R_BANKED + REGISTERS - R_SECOND)) begin
      return 6'(register) + 6'(R_SECOND - R_BANKED);
    end
    return 6'(register);
  endfunction

  // operands: exponent, imaginary and real part, each an OR of the values
  // that one-hot picks select. The picks are decoded as a word enters instr,
  // so that each read multiplexer is a single AND-OR level; a source outside
  // the operand's set picks nothing and reads 0.
  localparam int P_LOW = REGISTERS;
  localparam int P_RESIDUAL = 2 * REGISTERS;
  localparam int P_FIRST = 2 * REGISTERS + 12;
  localparam int P_D = 2 * REGISTERS + 16;
  localparam int P_ONE = 2 * REGISTERS + 17;
  localparam int PICKS = 2 * REGISTERS + 18;
  localparam logic [PICKS-1:0] A_PICKS = {2'b11, 4'b0000, {4{A_RESIDUALS[2]}}, {4{A_RESIDUALS[1]}},
                                          {4{A_RESIDUALS[0]}}, A_WIDE & A_REGISTERS, A_REGISTERS};
  localparam logic [PICKS-1:0] B_PICKS = {2'b10, 4'b1111, {4{B_RESIDUALS[2]}}, {4{B_RESIDUALS[1]}},
                                          {4{B_RESIDUALS[0]}}, B_LOW & B_REGISTERS, B_REGISTERS};

  // a wide read picks both parts of a register, a low read only the lower
  function automatic logic [PICKS-1:0] pick_of(input logic [5:0] source, input logic wide, input logic low,
                                               input logic in_bank, input logic [PICKS-1:0] allowed);
    logic [PICKS-1:0] pick;
    logic [1:0]       word;
    logic [5:0]       entry;
    pick = '0;
    word = 2'((source - SOURCE_RESIDUAL) >> 2);
    entry = physical(source[4:0], in_bank);
    if (source < 6'd27) begin
      pick[P_LOW + 32'(entry)] = wide || low;
      pick[32'(entry)] = !low;
    end else if (source == SOURCE_D) begin
      pick[P_D] = 1'b1;
    end else if (source == SOURCE_ONE) begin
      pick[P_ONE] = 1'b1;
    end else if (source >= SOURCE_FIRST && source < SOURCE_FIRST + 6'd4) begin
      pick[P_FIRST + 32'(2'(source - SOURCE_FIRST))] = 1'b1;
    end else if (source >= SOURCE_RESIDUAL && word <= 2'd2) begin
      pick[P_RESIDUAL + 4 * 32'(word) + 32'(source[1:0])] = 1'b1;
    end
    return pick & allowed;
  endfunction

  // a squaring slot reads operand b for both
  function automatic logic [PICKS:0] a_pick_of(input logic [50:0] word, input logic bank_now);
    if (word[14]) begin
      return {1'b1, PICKS'(0)};
    end
    return {1'b0, pick_of(word[5:0], word[6], 1'b0, bank_now ^ word[50], A_PICKS)};
  endfunction

  function automatic logic [PICKS-1:0] b_pick_of(input logic [50:0] word, input logic bank_now);
    return pick_of(word[12:7], 1'b0, word[13], bank_now ^ word[50], B_PICKS);
  endfunction

  // physical registers that a slot reads (63 for none) and writes
  function automatic logic [5:0] source_of(input logic [5:0] source, input logic in_bank);
    return source < 6'd27 ? physical(source[4:0], in_bank) : 6'd63;
  endfunction

  logic [PICKS:0]   a_pick;
  logic [PICKS-1:0] b_pick;
  logic [5:0]       a_register;
  logic [5:0]       b_register;
  logic [5:0]       dst_register;

  // {exponent of the upper part, upper parts im and re, lower parts im and re}
  function automatic logic [73:0] read(input logic [PICKS-1:0] pick, input logic [23:0] reg_high_re [REGISTERS],
                                       input logic [23:0] reg_high_im [REGISTERS],
                                       input logic [7:0] reg_low_re [REGISTERS],
                                       input logic [7:0] reg_low_im [REGISTERS],
                                       input logic [7:0] reg_exponent [REGISTERS],
                                       input logic [127:0] words [3], input logic [127:0] first,
                                       input logic [17:0] d_value);
    logic [47:0] high;
    logic [15:0] low;
    logic [9:0]  register_exponent;
    logic        element_pick;
    logic [31:0] element;
    high = '0;
    low = '0;
    register_exponent = '0;
    element_pick = |pick[P_RESIDUAL +: 16];
    for (int entry = 0; entry < REGISTERS; entry++) begin
      high |= {48{pick[entry]}} & {reg_high_im[entry], reg_high_re[entry]};
      low |= {16{pick[P_LOW + entry]}} & {reg_low_im[entry], reg_low_re[entry]};
      register_exponent |= {10{pick[entry] | pick[P_LOW + entry]}} & 10'($signed(reg_exponent[entry]));
    end
    for (int index = 0; index < 12; index++) begin
      element = words[index / 4][32 * (index % 4) +: 32];
      high |= {48{pick[P_RESIDUAL + index]}} & {element[31:16], 8'd0, element[15:0], 8'd0};
    end
    for (int index = 0; index < 4; index++) begin
      element = first[32 * index +: 32];
      high |= {48{pick[P_FIRST + index]}} & {element[31:16], 8'd0, element[15:0], 8'd0};
    end
    high |= {48{pick[P_D]}} & {24'd0, 6'd0, d_value};
    high |= {48{pick[P_ONE]}} & {24'd0, 24'h40_0000};
    return {register_exponent | (element_pick ? 10'h3f8 : 10'd0) | (pick[P_ONE] ? 10'h3ea : 10'd0),
            high, low};
  endfunction

  logic [73:0] a_read;
  logic [73:0] b_read;
  logic        b_low;
  logic [31:0] a_re;
  logic [31:0] a_im;
  logic [23:0] b_re;
  logic [23:0] b_im;
  logic [9:0]  a_exponent;
  logic [9:0]  b_exponent;
  logic [9:0]  exponent_sum;

  // operand a at 32 bits, its upper part 8 bits above the exponent; a low
  // read of b gives the signed lower part at 8 bits below
  assign a_read = read(a_pick[PICKS-1:0], high_re, high_im, low_re, low_im, exponent, residual, first_copy,
                       pivot_base);
  assign b_read = read(b_pick, high_re, high_im, low_re, low_im, exponent, residual, first_copy, pivot_base);
  assign b_low = |b_pick[P_LOW +: REGISTERS];

  always_comb begin
    if (a_pick[PICKS]) begin
      a_re = {b_read[39:16], 8'd0};
      a_im = {b_read[63:40], 8'd0};
      a_exponent = b_read[73:64] - 10'd8;
    end else begin
      a_re = {a_read[39:16], a_read[7:0]};
      a_im = {a_read[63:40], a_read[15:8]};
      a_exponent = a_read[73:64] - 10'd8;
    end
    b_re = b_read[39:16] | {{16{b_read[7]}}, b_read[7:0]};
    b_im = b_read[63:40] | {{16{b_read[15]}}, b_read[15:8]};
    b_exponent = b_read[73:64] - (b_low ? 10'd8 : 10'd0);
  end

  assign exponent_sum = a_exponent + b_exponent;

  // issue when the engine leaves its multipliers free and every source is
  // written: a register by the scoreboard, a residual once loaded, and the
  // covariance staging once the previous block has been sent
  function automatic logic source_ready(input logic [5:0] source, input logic [5:0] entry,
                                        input logic [REGISTERS-1:0] busy, input logic [2:0] held);
    if (source < 6'd27) begin
      return !busy[entry];
    end
    if (source >= SOURCE_RESIDUAL && source < SOURCE_D) begin
      return held[2'((source - SOURCE_RESIDUAL) >> 2)];
    end
    return 1'b1;
  endfunction

  logic staging_busy;
  logic enabled;
  logic issue;
  logic skip;
  logic preset_ready;

  assign preset_ready = !(slot_first && slot_preset == PRESET_RESIDUAL) || loaded[slot_preset_index[3:2]];
  assign enabled = slot_phase ? mode_b : mode_a;

  assign issue = running && enabled && product_free && source_ready(slot_a, a_register, pending, loaded)
                 && source_ready(slot_b, b_register, pending, loaded) && preset_ready
                 && !(slot_claim && staging_busy);
  assign skip = running && !enabled;
  assign body_end = (issue || skip) && slot_final;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      formed <= 1'b0;
      previous <= 1'b0;
      bank <= 1'b0;
      mode_a <= 1'b0;
      mode_b <= 1'b0;
      pc <= 8'd0;
    end else if (start) begin
      running <= 1'b1;
      formed <= formed || !drain;
      mode_a <= !drain;
      mode_b <= previous;
      pc <= restart && !drain ? 8'd0 : body_start;
    end else if (body_end) begin
      running <= 1'b0;
      previous <= mode_a;
      bank <= bank ^ mode_a;
    end else if (issue || skip) begin
      pc <= pc + 8'd1;
    end
    if (start && restart && !drain) begin
      regularization <= cfg_regularization;
    end
    if (start) begin
      instr <= restart && !drain ? regularization_first : body_first;
      following <= restart && !drain ? regularization_second : body_second;
    end else if (issue || skip) begin
      instr <= following;
      following <= rom_next;
    end
  end

  // picks and physical registers of the word entering instr; the bank
  // changes only between bodies
  logic [50:0] entering;

  assign entering = start ? (restart && !drain ? regularization_first : body_first) : following;

  always_ff @(posedge clk) begin
    if (start || issue || skip) begin
      a_pick <= a_pick_of(entering, bank);
      b_pick <= b_pick_of(entering, bank);
      a_register <= entering[14] ? source_of(entering[12:7], bank ^ entering[50])
                                 : source_of(entering[5:0], bank ^ entering[50]);
      b_register <= source_of(entering[12:7], bank ^ entering[50]);
      dst_register <= entering[36] ? 6'(entering[41:37]) : physical(entering[41:37], bank ^ entering[50]);
    end
  end

  // issue: the products of the upper parts of a and b's real and imaginary
  // parts go to the solver's multipliers, and the sums for P3 and the lower
  // parts to this unit's own multipliers
  logic [32:0] sum_a;
  logic [24:0] sum_b;
  logic [8:0]  sum_low;

  // operand a's value is h 2**8 + l with l signed, while a_re and a_im carry
  // l as its 8 bits; the lower parts are therefore summed apart
  assign sum_low = slot_form == FORM_AB ? 9'($signed(a_re[7:0])) + 9'($signed(a_im[7:0]))
                                        : 9'($signed(a_re[7:0])) - 9'($signed(a_im[7:0]));
  assign sum_a = (slot_form == FORM_AB ? 33'($signed({a_re[31:8], 8'd0})) + 33'($signed({a_im[31:8], 8'd0}))
                                       : 33'($signed({a_re[31:8], 8'd0})) - 33'($signed({a_im[31:8], 8'd0})))
                 + 33'($signed(sum_low));
  assign sum_b = 25'($signed(b_re)) + 25'($signed(b_im));

  assign product_multiplicand[0] = a_re[31:8];
  assign product_multiplier[0] = b_re;
  assign product_multiplicand[1] = a_im[31:8];
  assign product_multiplier[1] = b_im;

  // stage 1: anchor of the group and the product's shift
  logic        s1_valid;
  logic [32:0] s1_sum_a;
  logic [24:0] s1_sum_b;
  logic [7:0]  s1_low_re;
  logic [7:0]  s1_low_im;
  logic [23:0] s1_b_re;
  logic [23:0] s1_b_im;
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
  logic [5:0]  s1_dst;
  logic [4:0]  s1_bias;
  logic        s1_last_output;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
    end
    s1_sum_a <= sum_a;
    s1_sum_b <= sum_b;
    s1_low_re <= a_re[7:0];
    s1_low_im <= a_im[7:0];
    s1_b_re <= b_re;
    s1_b_im <= b_im;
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
    s1_dst <= dst_register;
    s1_bias <= instr[46:42];
    s1_last_output <= slot_last_output;
  end

  // the product (h 2**8 + l) b sits at exponent_sum; the group's anchor is
  // fixed or relative to its first product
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
    distance_wide = 11'd7 - shift;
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

  // rows of the radix-4 Booth recoding of l b, l a signed lower part of 8
  // bits and b a 24-bit part, or of -l b when negated: four 25-bit rows with
  // their sign bits inverted, whose constant -(2**24 + 2**26 + 2**28 + 2**30)
  // the caller adds, and a word with the 1s of the inverted rows
  function automatic logic [289:0] low_rows(input logic [7:0] l, input logic [23:0] b, input logic negated);
    logic [57:0] rows [5];
    logic [24:0] single;
    logic [24:0] twice;
    logic [24:0] row_value;
    logic [2:0]  digit;
    logic [1:0]  magnitude;
    logic        minus;
    single = 25'($signed(b));
    twice = {b, 1'b0};
    rows[4] = '0;
    for (int row = 0; row < 4; row++) begin
      digit = {l[2*row + 1], l[2*row], row == 0 ? 1'b0 : l[2*row - 1]};
      case (digit)
        3'b001, 3'b010: begin
          magnitude = 2'd1;
          minus = 1'b0;
        end
        3'b011: begin
          magnitude = 2'd2;
          minus = 1'b0;
        end
        3'b100: begin
          magnitude = 2'd2;
          minus = 1'b1;
        end
        3'b101, 3'b110: begin
          magnitude = 2'd1;
          minus = 1'b1;
        end
        default: begin
          magnitude = 2'd0;
          minus = 1'b0;
        end
      endcase
      minus = minus ^ (negated && magnitude != 2'd0);
      case (magnitude)
        2'd1: row_value = single;
        2'd2: row_value = twice;
        default: row_value = 25'd0;
      endcase
      if (minus) begin
        row_value = ~row_value;
        rows[4][2 * row] = 1'b1;
      end
      row_value[24] = !row_value[24];
      rows[row] = 58'(row_value) << (2 * row);
    end
    return {rows[4], rows[3], rows[2], rows[1], rows[0]};
  endfunction

  // P3 with the lower parts' share of the imaginary part, signed as P3 is
  // there, as a sum and a carry word modulo 2**58. P3 has the 13 rows of the
  // radix-4 Booth recoding of a 33 x 25 signed product; a negated row is
  // inverted and its 1 added in the row of ones. Each row is 34 bits with
  // its sign bit inverted, and the row of ones starts from the constant
  // -(2**33 + 2**35 + ... + 2**57) that this needs, less those of the lower
  // rows, so that no row is sign-extended.
  function automatic logic [115:0] carry_save_product(input logic [32:0] x, input logic [24:0] y,
                                                      input logic [289:0] lower_first,
                                                      input logic [289:0] lower_second);
    logic [57:0] level [24];
    logic [57:0] reduced [24];
    logic [33:0] single;
    logic [33:0] twice;
    logic [33:0] row_value;
    logic [57:0] ones;
    logic [2:0]  digit;
    logic [25:0] extended;
    int rows;
    int next;
    single = 34'($signed(x));
    twice = {x, 1'b0};
    ones = 58'h155_5555_5600_0000;
    extended = {y[24], y};
    for (int row = 0; row < 13; row++) begin
      digit = {extended[2*row + 1], extended[2*row], row == 0 ? 1'b0 : extended[2*row - 1]};
      case (digit)
        3'b001, 3'b010: row_value = single;
        3'b011: row_value = twice;
        3'b100: row_value = ~twice;
        3'b101, 3'b110: row_value = ~single;
        default: row_value = 34'd0;
      endcase
      row_value[33] = !row_value[33];
      level[row] = 58'(row_value) << (2 * row);
      if (digit[2] && digit != 3'b111) begin
        ones[2 * row] = 1'b1;
      end
    end
    level[13] = ones;
    for (int row = 0; row < 5; row++) begin
      level[14 + row] = lower_first[58*row +: 58];
      level[19 + row] = lower_second[58*row +: 58];
    end
    rows = 24;
    for (int stage = 0; stage < 7; stage++) begin
      if (rows > 2) begin
        next = 0;
        for (int row = 0; row < 24; row++) begin
          reduced[row] = 58'd0;
        end
        for (int group = 0; group < 8; group++) begin
          if (3 * group + 2 < rows) begin
            reduced[next] = level[3*group] ^ level[3*group + 1] ^ level[3*group + 2];
            reduced[next + 1] = ((level[3*group] & level[3*group + 1]) | (level[3*group] & level[3*group + 2])
                                 | (level[3*group + 1] & level[3*group + 2])) << 1;
            next = next + 2;
          end
        end
        for (int row = 0; row < 24; row++) begin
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

  // the lower parts' share of the real part, re(l) re(b) -+ im(l) im(b),
  // from the same rows, resolved here
  function automatic logic [32:0] low_real(input logic [289:0] lower_first, input logic [289:0] lower_second);
    logic [32:0] level [11];
    logic [32:0] reduced [11];
    int rows;
    int next;
    for (int row = 0; row < 5; row++) begin
      level[row] = lower_first[58*row +: 33];
      level[5 + row] = lower_second[58*row +: 33];
    end
    level[10] = 33'h1_5600_0000;
    rows = 11;
    for (int stage = 0; stage < 5; stage++) begin
      if (rows > 2) begin
        next = 0;
        for (int row = 0; row < 11; row++) begin
          reduced[row] = 33'd0;
        end
        for (int group = 0; group < 3; group++) begin
          if (3 * group + 2 < rows) begin
            reduced[next] = level[3*group] ^ level[3*group + 1] ^ level[3*group + 2];
            reduced[next + 1] = ((level[3*group] & level[3*group + 1]) | (level[3*group] & level[3*group + 2])
                                 | (level[3*group + 1] & level[3*group + 2])) << 1;
            next = next + 2;
          end
        end
        for (int row = 0; row < 11; row++) begin
          if (row >= rows - rows % 3 && row < rows) begin
            reduced[next] = level[row];
            next = next + 1;
          end
        end
        level = reduced;
        rows = next;
      end
    end
    return level[0] + level[1];
  endfunction

  // the lower parts' rows: re(l) re(b), negated for the imaginary part, and
  // im(l) im(b), negated for both parts of a b
  logic [289:0] lower_re;
  logic [289:0] lower_re_negated;
  logic [289:0] lower_im;
  logic [32:0]  low_share_re;

  assign lower_re = low_rows(s1_low_re, s1_b_re, 1'b0);
  assign lower_re_negated = low_rows(s1_low_re, s1_b_re, 1'b1);
  assign lower_im = low_rows(s1_low_im, s1_b_im, s1_form == FORM_AB);
  assign low_share_re = low_real(lower_re, lower_im);

  logic        s2_valid;
  logic [115:0] s2_sum_product;
  logic [32:0] s2_low_re;
  logic [1:0]  s2_form;
  logic [6:0]  s2_distance;
  logic [9:0]  s2_anchor;
  logic        s2_negate;
  logic        s2_first;
  logic [2:0]  s2_preset;
  logic [3:0]  s2_preset_index;
  logic        s2_last;
  logic [1:0]  s2_store;
  logic [5:0]  s2_dst;
  logic [4:0]  s2_bias;
  logic        s2_last_output;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
    s2_sum_product <= carry_save_product(s1_sum_a, s1_sum_b, lower_re_negated, lower_im);
    s2_low_re <= low_share_re;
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
    s2_last_output <= s1_last_output;
  end

  // stage 2: the three products combined by form and resolved, P1 and P2
  // as the engine's sum and carry words 8 bits up, and the lower parts'
  // share of the real part; a negated word is inverted and its 1 added to
  // the sum
  function automatic logic [115:0] compress(input logic [57:0] x, input logic [57:0] y, input logic [57:0] z);
    return {(x & y | x & z | y & z) << 1, x ^ y ^ z};
  endfunction

  function automatic logic [57:0] term(input logic [57:0] word, input logic [1:0] code);
    case (code)
      2'd1: return word;
      2'd3: return ~word;
      default: return 58'd0;
    endcase
  endfunction

  logic [1:0]   sign_re [2];
  logic [1:0]   sign_im [3];
  logic [3:0]   correction_re;
  logic [3:0]   correction_im;
  logic [57:0]  p1 [2];
  logic [57:0]  p2 [2];
  logic [115:0] re_1;
  logic [115:0] re_2;
  logic [115:0] re_3;
  logic [115:0] im_1;
  logic [115:0] im_2;
  logic [115:0] im_3;
  logic [115:0] im_4;
  logic [57:0]  product_re;
  logic [57:0]  product_im;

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
    for (int index = 0; index < 2; index++) begin
      p1[index] = {product[0][50*index +: 50], 8'd0};
      p2[index] = {product[1][50*index +: 50], 8'd0};
    end
    correction_re = sign_re[1] == 2'd3 ? 4'd2 : 4'd0;
    correction_im = (sign_im[0] == 2'd3 ? 4'd2 : 4'd0) + (sign_im[1] == 2'd3 ? 4'd2 : 4'd0)
                    + (sign_im[2] == 2'd3 ? 4'd2 : 4'd0);
    re_1 = compress(term(p1[0], sign_re[0]), term(p1[1], sign_re[0]), term(p2[0], sign_re[1]));
    re_2 = compress(re_1[57:0], re_1[115:58], term(p2[1], sign_re[1]));
    re_3 = compress(re_2[57:0], re_2[115:58], 58'($signed(s2_low_re)));
    im_1 = compress(term(s2_sum_product[57:0], sign_im[0]), term(s2_sum_product[115:58], sign_im[0]),
                    term(p1[0], sign_im[1]));
    im_2 = compress(term(p1[1], sign_im[1]), term(p2[0], sign_im[2]), term(p2[1], sign_im[2]));
    im_3 = compress(im_1[57:0], im_1[115:58], im_2[57:0]);
    im_4 = compress(im_3[57:0], im_3[115:58], im_2[115:58]);
    product_re = re_3[57:0] + re_3[115:58] + 58'(correction_re);
    product_im = im_4[57:0] + im_4[115:58] + 58'(correction_im);
  end

  // the shift to the anchor as one-hot selects of its fine (0 to 7) and
  // coarse (multiples of 8) steps, decoded here so that stage 3 starts from
  // registers; the selects of a stage that holds no slot are 0, so that the
  // accumulator adds nothing and needs no enable
  logic        s3_valid;
  logic [57:0] s3_re;
  logic [57:0] s3_im;
  logic [2:0]  s3_preset;
  logic [3:0]  s3_preset_index;
  logic [7:0]  s3_fine_re;
  logic [7:0]  s3_fine_im;
  logic [8:0]  s3_coarse_re;
  logic [8:0]  s3_coarse_im;
  logic [9:0]  s3_anchor;
  logic        s3_negate;
  logic        s3_first;
  logic        s3_last;
  logic [1:0]  s3_store;
  logic [5:0]  s3_dst;
  logic [4:0]  s3_bias;
  logic        s3_last_output;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
      s3_fine_re <= 8'd0;
      s3_fine_im <= 8'd0;
      s3_coarse_re <= 9'd0;
      s3_coarse_im <= 9'd0;
      s3_negate <= 1'b0;
      s3_first <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_fine_re <= s2_valid ? 8'd1 << s2_distance[2:0] : 8'd0;
      s3_fine_im <= s2_valid ? 8'd1 << s2_distance[2:0] : 8'd0;
      s3_coarse_re <= s2_valid ? 9'd1 << s2_distance[6:3] : 9'd0;
      s3_coarse_im <= s2_valid ? 9'd1 << s2_distance[6:3] : 9'd0;
      s3_negate <= s2_valid && s2_negate;
      s3_first <= s2_valid && s2_first;
    end
    s3_re <= product_re;
    s3_im <= product_im;
    s3_preset <= s2_preset;
    s3_preset_index <= s2_preset_index;
    s3_anchor <= s2_anchor;
    s3_last <= s2_last;
    s3_store <= s2_store;
    s3_dst <= s2_dst;
    s3_bias <= s2_bias;
    s3_last_output <= s2_last_output;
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
  // the product is placed 7 bits up and shifted right, so that one shifter
  // takes the left shifts of up to 7 and every right shift
  function automatic logic [59:0] align(input logic [57:0] value, input logic [7:0] fine, input logic [8:0] coarse);
    logic signed [65:0] placed;
    logic signed [65:0] shifted;
    logic signed [65:0] stepped;
    logic [65:0]        result;
    placed = $signed({{8{value[57]}}, value}) <<< 7;
    stepped = '0;
    for (int step = 0; step < 8; step++) begin
      shifted = placed >>> step;
      stepped |= {66{fine[step]}} & shifted;
    end
    result = '0;
    for (int step = 0; step < 9; step++) begin
      shifted = stepped >>> (8 * step);
      result |= {66{coarse[step]}} & shifted;
    end
    return result[59:0];
  endfunction

  logic [59:0] acc_re;
  logic [59:0] acc_im;
  logic [59:0] term_re;
  logic [59:0] term_im;
  logic [59:0] base_re;
  logic [59:0] base_im;
  logic [59:0] sum_re;
  logic [59:0] sum_im;

  always_comb begin
    term_re = align(s3_re, s3_fine_re, s3_coarse_re) ^ {60{s3_negate}};
    term_im = align(s3_im, s3_fine_im, s3_coarse_im) ^ {60{s3_negate}};
    base_re = s3_first ? preset_re : acc_re;
    base_im = s3_first ? preset_im : acc_im;
    sum_re = base_re + term_re + 60'(s3_negate);
    sum_im = base_im + term_im + 60'(s3_negate);
  end

  always_ff @(posedge clk) begin
    acc_re <= sum_re;
    acc_im <= sum_im;
  end

  logic        s4_valid;
  logic [9:0]  s4_anchor;
  logic [1:0]  s4_store;
  logic [5:0]  s4_dst;
  logic [4:0]  s4_bias;
  logic        s4_last_output;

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
    s4_last_output <= s3_last_output;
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
  assign output_im = s4_dst < 6'd4 ? 16'd0 : output_part(acc_im);

  logic        s5_valid;
  logic [32:0] s5_aligned_re;
  logic [32:0] s5_aligned_im;
  logic [9:0]  s5_exponent;
  logic [1:0]  s5_store;
  logic [5:0]  s5_dst;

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
      assign entry_write = store_write && s5_dst == 6'(entry);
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
      pending_set[dst_register] = 1'b1;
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
      .enable      ((staging_write && s4_dst == 6'(entry)) | rst),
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
      if (staging_write && s4_last_output) begin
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

  // banks of H1 to H3, q2 and q3 that phase A writes and phase B reads in
  // one body, which must differ
  bit [1:0] banks_written;
  bit [1:0] banks_read;
  bit [1:0] written_now;
  bit [1:0] read_now;

  function automatic bit [1:0] bank_bit(input logic [5:0] entry);
    if (entry >= 6'(R_BANKED) && entry < 6'(R_BANKED + REGISTERS - R_SECOND)) begin
      return 2'b01;
    end
    if (entry >= 6'(R_SECOND) && entry < 6'(REGISTERS)) begin
      return 2'b10;
    end
    return 2'b00;
  endfunction

  always_comb begin
    written_now = banks_written;
    read_now = banks_read;
    if (issue && !slot_phase && slot_last && slot_store == STORE_REGISTER) begin
      written_now |= bank_bit(dst_register);
    end
    if (issue && slot_phase) begin
      read_now |= bank_bit(a_register) | bank_bit(b_register);
    end
  end

  always @(posedge clk) begin
    if (start || rst) begin
      banks_written <= 2'b00;
      banks_read <= 2'b00;
    end else begin
      banks_written <= written_now;
      banks_read <= read_now;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      assert (!(body_end && |(written_now & read_now)))
        else $error("phase B read a bank that phase A of the same body writes");
      assert (!(|(pending_set & pending & ~pending_clear)))
        else $error("register written again before its previous write");
      assert (!(s5_valid && $signed(s5_exponent) > $signed(10'sd127)))
        else $error("stored exponent above its range");
    end
  end

endmodule
