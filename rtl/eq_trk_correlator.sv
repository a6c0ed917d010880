module eq_trk_correlator (
  input  logic          clk,
  input  logic          rst,
  input  logic          test_mode,

  input  logic          word_valid,
  output logic          word_ready,
  input  logic [143:0]  word,
  input  logic [7:0]    word_block,
  input  logic [1:0]    word_member,

  output logic          slot_ready,
  input  logic          slot_release,
  output logic [47:0]   correlation_re [2][2],
  output logic [47:0]   correlation_im [2][2],
  output logic [47:0]   power [2][2]
);

  // header of the offered word
  logic [1:0] offered_dmrs;
  logic [9:0] offered_group;
  logic [7:0] offered_block;
  logic [1:0] offered_member;
  logic       offered_start;

  assign offered_dmrs = word[142:141];
  assign offered_group = word[140:131];
  assign offered_block = word_block;
  assign offered_member = word_member;
  assign offered_start = offered_dmrs == 2'd0 && offered_group == 10'd0;

  // pipeline valid flags
  // words pass stage 1 one a cycle and build the block sums; a block's
  // third word sends the block through stages 2 to 6 as two beats, layer 0
  // and then layer 1
  logic valid_1;
  logic valid_2;
  logic valid_3;
  logic valid_4;
  logic valid_5;
  logic valid_6;
  logic layer_2;
  logic layer_3;
  logic layer_4;
  logic layer_5;
  logic layer_6;
  logic write_3;
  logic reference_valid;
  logic accept;
  logic enter;

  assign write_3 = valid_3 && layer_3;

  // the state is read with a block's third word, and waits for a write in
  // the same cycle; a new slot waits until the solver has read the previous one
  assign word_ready = !(offered_member == 2'd2 && write_3)
                      && !(offered_start && (slot_ready || valid_1 || valid_2 || valid_3 || valid_4 || valid_5
                                             || valid_6));
  assign accept = word_valid && word_ready;

  // doppler state
  logic         sram_enable;
  logic         sram_write;
  logic [7:0]   sram_address;
  logic [127:0] sram_read_data;
  logic [7:0]   block_3;
  logic [127:0] reference_word_3;

  always_comb begin
    sram_enable = 1'b0;
    sram_write = 1'b0;
    sram_address = offered_block;
    if (write_3) begin
      sram_enable = 1'b1;
      sram_write = 1'b1;
      sram_address = block_3;
    end else if (accept && offered_member == 2'd2) begin
      sram_enable = 1'b1;
    end
  end

  eq_sram_256x128 u_state (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (reference_word_3),
    .read_data  (sram_read_data)
  );

  // stage 1: block sums of mantissa << exponent, 17 bits each
  logic [127:0] payload_1;
  logic [2:0]   exponent_1;
  logic [1:0]   dmrs_1;
  logic [7:0]   block_1;
  logic [1:0]   member_1;
  logic         start_1;
  logic signed [16:0] sum_re [2][4];
  logic signed [16:0] sum_im [2][4];
  logic signed [16:0] next_re [2][4];
  logic signed [16:0] next_im [2][4];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= accept;
    end
    payload_1 <= word[127:0];
    exponent_1 <= word[130:128];
    dmrs_1 <= offered_dmrs;
    block_1 <= offered_block;
    member_1 <= offered_member;
    start_1 <= offered_start;
  end

  always_comb begin
    for (int layer = 0; layer < 2; layer++) begin
      for (int antenna = 0; antenna < 4; antenna++) begin
        next_re[layer][antenna] = (member_1 == 2'd0 ? 17'sd0 : sum_re[layer][antenna])
                                  + (17'($signed(payload_1[64*layer + 16*antenna +: 8])) <<< exponent_1);
        next_im[layer][antenna] = (member_1 == 2'd0 ? 17'sd0 : sum_im[layer][antenna])
                                  + (17'($signed(payload_1[64*layer + 16*antenna + 8 +: 8])) <<< exponent_1);
      end
    end
  end

  logic sum_clk;

  eq_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (valid_1 | rst),
    .test_enable (test_mode),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_re <= next_re;
    sum_im <= next_im;
  end

  assign enter = valid_1 && member_1 == 2'd2;

  // stage 2: one beat per layer with the block's sums and its old reference
  // the second beat takes layer 1's sums from the block sums, which hold
  // them for the cycle after the block's third word, and its reference from
  // the kept half of the state word
  logic signed [16:0] beat_sum_re [4];
  logic signed [16:0] beat_sum_im [4];
  logic [63:0]  reference_2;
  logic [63:0]  kept_reference;
  // the old reference's power reads a copy of the reference, which keeps
  // the products' fan-out off the path of the squares
  logic [55:0]  power_reference_2;
  logic [1:0]   dmrs_2;
  logic [7:0]   block_2;
  logic         referenced_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_2 <= 1'b0;
      reference_valid <= 1'b0;
    end else begin
      valid_2 <= enter || (valid_2 && !layer_2);
      if (enter && block_1 == 8'd216) begin
        reference_valid <= 1'b1;
      end
    end
    layer_2 <= !enter;
    if (enter) begin
      dmrs_2 <= dmrs_1;
      block_2 <= block_1;
      referenced_2 <= reference_valid;
    end
  end

  logic beat_clk;

  eq_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (enter | (valid_2 & !layer_2) | rst),
    .test_enable (test_mode),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (enter) begin
      beat_sum_re <= next_re[0];
      beat_sum_im <= next_im[0];
      reference_2 <= sram_read_data[63:0];
      power_reference_2 <= sram_read_data[55:0];
    end else begin
      beat_sum_re <= sum_re[1];
      beat_sum_im <= sum_im[1];
      reference_2 <= kept_reference;
      power_reference_2 <= kept_reference[55:0];
    end
  end

  logic kept_clk;

  eq_clock_gate u_kept_gate (
    .clk         (clk),
    .enable      (enter | rst),
    .test_enable (test_mode),
    .gated_clk   (kept_clk)
  );

  always_ff @(posedge kept_clk) begin
    kept_reference <= sram_read_data[127:64];
  end

  // products of the sums with the held reference
  // over a block, sum of (x << e) conj(ref) equals (sum of x << e) conj(ref)
  // each part of a complex product is the sum of two 17 x 7 signed products,
  // kept modulo 2**24 as a sum and a carry word from the rows of their
  // radix-4 Booth recoding
  // A row is 18 bits with its sign bit inverted, and the row of constants
  // holds -(2**18 + 2**20 + 2**22), which this needs for the two products, so
  // that no row is sign-extended. A negated row is inverted and its 1 is
  // placed below the next row of its product, the last row's in the row of
  // constants.
  localparam logic [23:0] PAIR_CONSTANT = 24'hac_0000;

  function automatic logic [4:0][23:0] booth_rows(input logic [16:0] x, input logic [6:0] y, input logic negate);
    logic [4:0][23:0] rows;
    logic [7:0]  extended;
    logic [17:0] single;
    logic [17:0] twice;
    logic [17:0] value;
    logic [2:0]  digit;
    logic [3:0]  minus;
    extended = {y[6], y};
    single = 18'($signed(x));
    twice = {x, 1'b0};
    for (int row = 0; row < 4; row++) begin
      digit = {extended[2*row + 1], extended[2*row], row == 0 ? 1'b0 : extended[2*row - 1]};
      case (digit)
        3'b001, 3'b010, 3'b101, 3'b110: value = single;
        3'b011, 3'b100: value = twice;
        default: value = 18'd0;
      endcase
      minus[row] = (digit[2] ^ negate) && digit != 3'b000 && digit != 3'b111;
      if (minus[row]) begin
        value = ~value;
      end
      value[17] = !value[17];
      rows[row] = 24'(value) << (2 * row);
      if (row > 0) begin
        rows[row][2*row - 2] = minus[row - 1];
      end
    end
    rows[4] = 24'(minus[3]) << 6;
    return rows;
  endfunction

  function automatic logic [15:0][23:0] pair_rows(input logic [16:0] first_x, input logic [6:0] first_y,
                                                  input logic [16:0] second_x, input logic [6:0] second_y,
                                                  input logic negate_second);
    logic [15:0][23:0] rows;
    logic [4:0][23:0]  first;
    logic [4:0][23:0]  second;
    first = booth_rows(first_x, first_y, 1'b0);
    second = booth_rows(second_x, second_y, negate_second);
    rows = '0;
    rows[3:0] = first[3:0];
    rows[7:4] = second[3:0];
    rows[8] = PAIR_CONSTANT | 24'({first[4][6] & second[4][6], first[4][6] ^ second[4][6], 6'd0});
    return rows;
  endfunction

  function automatic logic [47:0] carry_save(input logic [15:0][23:0] rows, input int count);
    logic [15:0][23:0] level;
    logic [15:0][23:0] reduced;
    int remaining;
    int next;
    level = rows;
    remaining = count;
    for (int step = 0; step < 6; step++) begin
      if (remaining > 2) begin
        next = 0;
        reduced = '0;
        for (int group = 0; group < 5; group++) begin
          if (3 * group + 2 < remaining) begin
            reduced[next] = level[3*group] ^ level[3*group + 1] ^ level[3*group + 2];
            reduced[next + 1] = ((level[3*group] & level[3*group + 1]) | (level[3*group] & level[3*group + 2])
                                 | (level[3*group + 1] & level[3*group + 2])) << 1;
            next = next + 2;
          end
        end
        for (int row = 0; row < 16; row++) begin
          if (row >= remaining - remaining % 3 && row < remaining) begin
            reduced[next] = level[row];
            next = next + 1;
          end
        end
        level = reduced;
        remaining = next;
      end
    end
    return {level[1], level[0]};
  endfunction

  function automatic logic [14:0] magnitude(input logic signed [6:0] x, input logic signed [6:0] y);
    logic signed [13:0] square_x;
    logic signed [13:0] square_y;
    square_x = x * x;
    square_y = y * y;
    return 15'(square_x) + 15'(square_y);
  endfunction

  logic [6:0]         reference_re [4];
  logic [6:0]         reference_im [4];
  logic [3:0]         reference_shift;
  logic [15:0][23:0]  rows_re [4];
  logic [15:0][23:0]  rows_im [4];
  logic [47:0]        product_re [4];
  logic [47:0]        product_im [4];
  logic [14:0]        reference_power [4];

  always_comb begin
    reference_shift = reference_2[56 +: 4];
    for (int antenna = 0; antenna < 4; antenna++) begin
      reference_re[antenna] = reference_2[14*antenna +: 7];
      reference_im[antenna] = reference_2[14*antenna + 7 +: 7];
      rows_re[antenna] = pair_rows(beat_sum_re[antenna], reference_re[antenna], beat_sum_im[antenna],
                                   reference_im[antenna], 1'b0);
      rows_im[antenna] = pair_rows(beat_sum_im[antenna], reference_re[antenna], beat_sum_re[antenna],
                                   reference_im[antenna], 1'b1);
      product_re[antenna] = carry_save(rows_re[antenna], 9);
      product_im[antenna] = carry_save(rows_im[antenna], 9);
      reference_power[antenna] = magnitude(power_reference_2[14*antenna +: 7],
                                           power_reference_2[14*antenna + 7 +: 7]);
    end
  end

  // quantization of the layer's new reference
  logic [16:0] merged;
  logic [3:0]  new_shift;

  always_comb begin
    merged = 17'd0;
    for (int antenna = 0; antenna < 4; antenna++) begin
      merged = merged
               | (beat_sum_re[antenna][16] ? ~beat_sum_re[antenna] : beat_sum_re[antenna])
               | (beat_sum_im[antenna][16] ? ~beat_sum_im[antenna] : beat_sum_im[antenna]);
    end
    new_shift = 4'd0;
    for (int index = 6; index < 17; index++) begin
      if (merged[index]) begin
        new_shift = 4'(index - 5);
      end
    end
  end

  logic [47:0]        product_re_3 [4];
  logic [47:0]        product_im_3 [4];
  logic [3:0]         reference_shift_3;
  logic [14:0]        reference_power_3 [4];
  logic signed [6:0]  beat_re [4];
  logic signed [6:0]  beat_im [4];
  logic [3:0]         beat_shift;
  logic signed [6:0]  earlier_re [4];
  logic signed [6:0]  earlier_im [4];
  logic [3:0]         earlier_shift;
  logic [1:0]         dmrs_3;
  logic               referenced_3;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
    product_re_3 <= product_re;
    product_im_3 <= product_im;
    reference_shift_3 <= reference_shift;
    reference_power_3 <= reference_power;
    for (int antenna = 0; antenna < 4; antenna++) begin
      beat_re[antenna] <= 7'(beat_sum_re[antenna] >>> new_shift);
      beat_im[antenna] <= 7'(beat_sum_im[antenna] >>> new_shift);
    end
    beat_shift <= new_shift;
    earlier_re <= beat_re;
    earlier_im <= beat_im;
    earlier_shift <= beat_shift;
    layer_3 <= layer_2;
    dmrs_3 <= dmrs_2;
    block_3 <= block_2;
    referenced_3 <= referenced_2;
  end

  // stage 3: write the new reference with the second beat, layer 0's from
  // the beat before, and add the sum and carry words of each product
  logic signed [23:0] product_re_4 [4];
  logic signed [23:0] product_im_4 [4];
  logic [16:0]        new_power [2];

  always_comb begin
    reference_word_3 = '0;
    for (int antenna = 0; antenna < 4; antenna++) begin
      reference_word_3[14*antenna +: 7] = earlier_re[antenna];
      reference_word_3[14*antenna + 7 +: 7] = earlier_im[antenna];
      reference_word_3[64 + 14*antenna +: 7] = beat_re[antenna];
      reference_word_3[64 + 14*antenna + 7 +: 7] = beat_im[antenna];
    end
    reference_word_3[56 +: 4] = earlier_shift;
    reference_word_3[120 +: 4] = beat_shift;
    new_power[0] = 17'd0;
    new_power[1] = 17'd0;
    for (int antenna = 0; antenna < 4; antenna++) begin
      new_power[antenna / 2] = new_power[antenna / 2] + 17'(magnitude(beat_re[antenna], beat_im[antenna]));
    end
  end

  // The correlation and power accumulators hold their complement, because
  // the kit's flip-flops have only an inverted output, and the ports then
  // need no inverter.
  logic signed [47:0] correlation_re_acc [2][2];
  logic signed [47:0] correlation_im_acc [2][2];
  logic [16:0]        new_power_4 [2];
  logic [16:0]        reference_power_4;
  logic [3:0]         new_shift_4;
  logic [3:0]         reference_shift_4;
  logic               lag4_4;
  logic               last_4;
  logic               referenced_4;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_4 <= 1'b0;
    end else begin
      valid_4 <= valid_3;
    end
    for (int antenna = 0; antenna < 4; antenna++) begin
      product_re_4[antenna] <= product_re_3[antenna][23:0] + product_re_3[antenna][47:24];
      product_im_4[antenna] <= product_im_3[antenna][23:0] + product_im_3[antenna][47:24];
    end
    new_power_4 <= new_power;
    reference_power_4 <= 17'(reference_power_3[0]) + 17'(reference_power_3[1]) + 17'(reference_power_3[2])
                         + 17'(reference_power_3[3]);
    new_shift_4 <= beat_shift;
    reference_shift_4 <= reference_shift_3;
    layer_4 <= layer_3;
    lag4_4 <= dmrs_3 == 2'd2;
    last_4 <= layer_3 && block_3 == 8'd216 && dmrs_3 == 2'd2;
    referenced_4 <= referenced_3;
  end

  // stage 4: add the antennas and align by the old reference's shift
  logic signed [25:0] sum_product_re;
  logic signed [25:0] sum_product_im;
  logic signed [47:0] term_re_5;
  logic signed [47:0] term_im_5;
  logic signed [47:0] correlation_re_5;
  logic signed [47:0] correlation_im_5;
  logic               accumulate_5;
  logic               lag4_5;

  assign sum_product_re = 26'(product_re_4[0]) + 26'(product_re_4[1]) + 26'(product_re_4[2]) + 26'(product_re_4[3]);
  assign sum_product_im = 26'(product_im_4[0]) + 26'(product_im_4[1]) + 26'(product_im_4[2]) + 26'(product_im_4[3]);

  // the accumulator of a beat is read in stage 4, after the update by the
  // same layer's beat of the block before, which is at least three cycles ahead
  always_ff @(posedge clk) begin
    term_re_5 <= 48'(sum_product_re) <<< reference_shift_4;
    term_im_5 <= 48'(sum_product_im) <<< reference_shift_4;
    correlation_re_5 <= ~correlation_re_acc[layer_4][lag4_4];
    correlation_im_5 <= ~correlation_im_acc[layer_4][lag4_4];
  end

  // stage 5: accumulate correlations
  // the accumulators are cleared by the slot's first word, which enters
  // stage 1 with the pipeline otherwise empty
  logic clear;

  assign clear = valid_1 && start_1;

  for (genvar layer = 0; layer < 2; layer++) begin : g_correlation_layer
    for (genvar lag = 0; lag < 2; lag++) begin : g_correlation_lag
      logic               acc_clk;
      logic signed [47:0] acc_re;
      logic signed [47:0] acc_im;

      eq_clock_gate u_gate (
        .clk         (clk),
        .enable      (clear || (valid_5 && accumulate_5 && layer_5 == 1'(layer) && lag4_5 == 1'(lag)) || rst),
        .test_enable (test_mode),
        .gated_clk   (acc_clk)
      );

      always_ff @(posedge acc_clk) begin
        if (clear) begin
          acc_re <= '1;
          acc_im <= '1;
        end else begin
          acc_re <= ~(correlation_re_5 + term_re_5);
          acc_im <= ~(correlation_im_5 + term_im_5);
        end
      end

      assign correlation_re_acc[layer][lag] = acc_re;
      assign correlation_im_acc[layer][lag] = acc_im;
    end
  end

  // stages 5 and 6: block powers, scaled by 2**(2E), summed, into the power accumulators
  logic [47:0] new_power_5;
  logic [47:0] reference_power_5;
  logic        last_5;
  logic [47:0] block_power_6;
  logic [47:0] power_6;
  logic [47:0] power_acc [2][2];
  logic        accumulate_6;
  logic        lag4_6;
  logic        last_6;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_5 <= 1'b0;
      valid_6 <= 1'b0;
    end else begin
      valid_5 <= valid_4;
      valid_6 <= valid_5;
    end
    new_power_5 <= 48'(new_power_4[0] + new_power_4[1]) << (2 * new_shift_4);
    reference_power_5 <= 48'(reference_power_4) << (2 * reference_shift_4);
    layer_5 <= layer_4;
    accumulate_5 <= valid_4 && referenced_4;
    lag4_5 <= lag4_4;
    last_5 <= valid_4 && last_4;
    block_power_6 <= new_power_5 + reference_power_5;
    power_6 <= ~power_acc[layer_5][lag4_5];
    layer_6 <= layer_5;
    accumulate_6 <= valid_5 && accumulate_5;
    lag4_6 <= lag4_5;
    last_6 <= valid_5 && last_5;
  end

  for (genvar layer = 0; layer < 2; layer++) begin : g_power_layer
    for (genvar lag = 0; lag < 2; lag++) begin : g_power_lag
      logic        acc_clk;
      logic [47:0] acc;

      eq_clock_gate u_gate (
        .clk         (clk),
        .enable      (clear || (valid_6 && accumulate_6 && layer_6 == 1'(layer) && lag4_6 == 1'(lag)) || rst),
        .test_enable (test_mode),
        .gated_clk   (acc_clk)
      );

      always_ff @(posedge acc_clk) begin
        if (clear) begin
          acc <= '1;
        end else begin
          acc <= ~(power_6 + block_power_6);
        end
      end

      assign power_acc[layer][lag] = acc;
    end
  end

  // the solver is signalled once the last block of DMRS index 2 is in the accumulators
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_ready <= 1'b0;
    end else begin
      if (valid_6 && last_6) begin
        slot_ready <= 1'b1;
      end else if (slot_release) begin
        slot_ready <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int layer = 0; layer < 2; layer++) begin
      for (int lag = 0; lag < 2; lag++) begin
        correlation_re[layer][lag] = ~correlation_re_acc[layer][lag];
        correlation_im[layer][lag] = ~correlation_im_acc[layer][lag];
        power[layer][lag] = ~power_acc[layer][lag];
      end
    end
  end

endmodule
