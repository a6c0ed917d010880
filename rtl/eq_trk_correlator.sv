module eq_trk_correlator (
  input  logic          clk,
  input  logic          rst,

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

  // pipeline valid flags and the doppler state write of stage 4
  logic valid_1;
  logic valid_2;
  logic valid_3;
  logic valid_4;
  logic valid_5;
  logic valid_6;
  logic member2_4;
  logic last_ahead;
  logic referenced_1;
  logic referenced_2;
  logic referenced_3;
  logic referenced_4;
  logic reference_valid;
  logic read_needed;
  logic accept;

  assign read_needed = offered_member == 2'd0;

  // a new slot waits until the solver has read the previous one
  assign word_ready = !(read_needed && valid_4 && member2_4)
                      && !(offered_start && (slot_ready || valid_1 || valid_2 || valid_3 || valid_4 || valid_5
                                             || valid_6));
  assign accept = word_valid && word_ready;

  // doppler state
  logic         sram_enable;
  logic         sram_write;
  logic [7:0]   sram_address;
  logic [127:0] sram_write_data;
  logic [127:0] sram_read_data;
  logic [7:0]   block_4;
  logic [127:0] reference_word_4;

  always_comb begin
    sram_enable = 1'b0;
    sram_write = 1'b0;
    sram_address = offered_block;
    if (valid_4 && member2_4) begin
      sram_enable = 1'b1;
      sram_write = 1'b1;
      sram_address = block_4;
    end else if (accept && read_needed) begin
      sram_enable = 1'b1;
    end
  end

  assign sram_write_data = reference_word_4;

  eq_sram_256x128 u_state (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  // stage 1: state read data arrives
  logic [127:0] payload_1;
  logic [2:0]   exponent_1;
  logic [1:0]   dmrs_1;
  logic [7:0]   block_1;
  logic [1:0]   member_1;
  logic         start_1;
  logic [127:0] reference;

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
    referenced_1 <= reference_valid || last_ahead;
    if (valid_1 && member_1 == 2'd0) begin
      reference <= sram_read_data;
    end
  end

  // stage 2: products with the held reference, block sums
  function automatic logic signed [17:0] multiply(input logic signed [7:0] x, input logic signed [6:0] y);
    logic signed [14:0] product;
    product = x * y;
    return 18'(product);
  endfunction

  function automatic logic [14:0] magnitude(input logic signed [6:0] x, input logic signed [6:0] y);
    logic signed [13:0] square_x;
    logic signed [13:0] square_y;
    square_x = x * x;
    square_y = y * y;
    return 15'(square_x) + 15'(square_y);
  endfunction

  logic signed [7:0]  element_re [2][4];
  logic signed [7:0]  element_im [2][4];
  logic signed [6:0]  reference_re [2][4];
  logic signed [6:0]  reference_im [2][4];
  logic [3:0]         reference_shift [2];
  logic signed [17:0] product_re [2][2];
  logic signed [17:0] product_im [2][2];
  logic [16:0]        reference_power [2][2];

  logic [127:0] payload_2;
  logic [2:0]   exponent_2;
  logic [1:0]   dmrs_2;
  logic [7:0]   block_2;
  logic [1:0]   member_2;
  logic         start_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
    payload_2 <= payload_1;
    exponent_2 <= exponent_1;
    dmrs_2 <= dmrs_1;
    block_2 <= block_1;
    member_2 <= member_1;
    start_2 <= start_1;
    referenced_2 <= referenced_1;
  end

  // sums over antennas 0 and 1 and over antennas 2 and 3
  always_comb begin
    for (int layer = 0; layer < 2; layer++) begin
      reference_shift[layer] = reference[64*layer + 56 +: 4];
      for (int half = 0; half < 2; half++) begin
        product_re[layer][half] = 18'sd0;
        product_im[layer][half] = 18'sd0;
        reference_power[layer][half] = 17'd0;
      end
      for (int antenna = 0; antenna < 4; antenna++) begin
        element_re[layer][antenna] = payload_2[16*(4*layer + antenna) +: 8];
        element_im[layer][antenna] = payload_2[16*(4*layer + antenna) + 8 +: 8];
        reference_re[layer][antenna] = reference[64*layer + 14*antenna +: 7];
        reference_im[layer][antenna] = reference[64*layer + 14*antenna + 7 +: 7];
        product_re[layer][antenna / 2] = product_re[layer][antenna / 2]
                                         + multiply(element_re[layer][antenna], reference_re[layer][antenna])
                                         + multiply(element_im[layer][antenna], reference_im[layer][antenna]);
        product_im[layer][antenna / 2] = product_im[layer][antenna / 2]
                                         + multiply(element_im[layer][antenna], reference_re[layer][antenna])
                                         - multiply(element_re[layer][antenna], reference_im[layer][antenna]);
        reference_power[layer][antenna / 2] = reference_power[layer][antenna / 2]
                                              + 17'(magnitude(reference_re[layer][antenna],
                                                              reference_im[layer][antenna]));
      end
    end
  end

  // block sums of mantissa << exponent, 17 bits each
  logic signed [16:0] sum_re [2][4];
  logic signed [16:0] sum_im [2][4];

  logic signed [17:0] product_re_3 [2][2];
  logic signed [17:0] product_im_3 [2][2];
  logic [4:0]         product_shift_3 [2];
  logic [16:0]        reference_power_3 [2][2];
  logic [3:0]         reference_shift_3 [2];
  logic [1:0]         dmrs_3;
  logic [7:0]         block_3;
  logic [1:0]         member_3;
  logic               start_3;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
    for (int layer = 0; layer < 2; layer++) begin
      product_re_3[layer] <= product_re[layer];
      product_im_3[layer] <= product_im[layer];
      product_shift_3[layer] <= 5'(exponent_2) + 5'(reference_shift[layer]);
      reference_power_3[layer] <= reference_power[layer];
      reference_shift_3[layer] <= reference_shift[layer];
      if (valid_2) begin
        for (int antenna = 0; antenna < 4; antenna++) begin
          sum_re[layer][antenna] <= (member_2 == 2'd0 ? 17'sd0 : sum_re[layer][antenna])
                                    + (17'(element_re[layer][antenna]) <<< exponent_2);
          sum_im[layer][antenna] <= (member_2 == 2'd0 ? 17'sd0 : sum_im[layer][antenna])
                                    + (17'(element_im[layer][antenna]) <<< exponent_2);
        end
      end
    end
    dmrs_3 <= dmrs_2;
    block_3 <= block_2;
    member_3 <= member_2;
    start_3 <= start_2;
    referenced_3 <= referenced_2;
  end

  // stage 3: add the halves, align the products, quantize the new reference
  logic signed [17:0] sum_product_re [2];
  logic signed [17:0] sum_product_im [2];
  logic signed [47:0] term_re_4 [2];
  logic signed [47:0] term_im_4 [2];

  always_comb begin
    for (int layer = 0; layer < 2; layer++) begin
      sum_product_re[layer] = product_re_3[layer][0] + product_re_3[layer][1];
      sum_product_im[layer] = product_im_3[layer][0] + product_im_3[layer][1];
    end
  end

  always_ff @(posedge clk) begin
    for (int layer = 0; layer < 2; layer++) begin
      term_re_4[layer] <= 48'(sum_product_re[layer]) <<< product_shift_3[layer];
      term_im_4[layer] <= 48'(sum_product_im[layer]) <<< product_shift_3[layer];
    end
  end

  logic [16:0] merged [2];
  logic [3:0]  new_shift [2];

  always_comb begin
    for (int layer = 0; layer < 2; layer++) begin
      merged[layer] = 17'd0;
      for (int antenna = 0; antenna < 4; antenna++) begin
        merged[layer] = merged[layer]
                        | (sum_re[layer][antenna][16] ? ~sum_re[layer][antenna] : sum_re[layer][antenna])
                        | (sum_im[layer][antenna][16] ? ~sum_im[layer][antenna] : sum_im[layer][antenna]);
      end
      new_shift[layer] = 4'd0;
      for (int index = 6; index < 17; index++) begin
        if (merged[layer][index]) begin
          new_shift[layer] = 4'(index - 5);
        end
      end
    end
  end

  logic signed [6:0] new_re [2][4];
  logic signed [6:0] new_im [2][4];
  logic [3:0]        new_shift_4 [2];
  logic [16:0]       reference_power_4 [2];
  logic [3:0]        reference_shift_4 [2];
  logic [1:0]        dmrs_4;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_4 <= 1'b0;
    end else begin
      valid_4 <= valid_3;
    end
    for (int layer = 0; layer < 2; layer++) begin
      for (int antenna = 0; antenna < 4; antenna++) begin
        new_re[layer][antenna] <= 7'(sum_re[layer][antenna] >>> new_shift[layer]);
        new_im[layer][antenna] <= 7'(sum_im[layer][antenna] >>> new_shift[layer]);
      end
      new_shift_4[layer] <= new_shift[layer];
      reference_power_4[layer] <= reference_power_3[layer][0] + reference_power_3[layer][1];
      reference_shift_4[layer] <= reference_shift_3[layer];
    end
    member2_4 <= member_3 == 2'd2;
    block_4 <= block_3;
    dmrs_4 <= dmrs_3;
    referenced_4 <= referenced_3;
  end

  // a word has a reference once the last block of the first symbol is ahead of it
  assign last_ahead = (valid_1 && member_1 == 2'd2 && block_1 == 8'd216)
                      || (valid_2 && member_2 == 2'd2 && block_2 == 8'd216)
                      || (valid_3 && member_3 == 2'd2 && block_3 == 8'd216)
                      || (valid_4 && member2_4 && block_4 == 8'd216);

  // stage 4: write the new reference, accumulate correlations
  logic [16:0] new_power [2][2];

  always_comb begin
    reference_word_4 = '0;
    for (int layer = 0; layer < 2; layer++) begin
      new_power[layer][0] = 17'd0;
      new_power[layer][1] = 17'd0;
      for (int antenna = 0; antenna < 4; antenna++) begin
        reference_word_4[64*layer + 14*antenna +: 7] = new_re[layer][antenna];
        reference_word_4[64*layer + 14*antenna + 7 +: 7] = new_im[layer][antenna];
        new_power[layer][antenna / 2] = new_power[layer][antenna / 2]
                                        + 17'(magnitude(new_re[layer][antenna], new_im[layer][antenna]));
      end
      reference_word_4[64*layer + 56 +: 4] = new_shift_4[layer];
    end
  end

  logic        lag4_4;

  assign lag4_4 = dmrs_4 == 2'd2;

  logic signed [47:0] correlation_re_acc [2][2];
  logic signed [47:0] correlation_im_acc [2][2];

  always_ff @(posedge clk) begin
    for (int layer = 0; layer < 2; layer++) begin
      for (int lag = 0; lag < 2; lag++) begin
        if (valid_3 && start_3) begin
          correlation_re_acc[layer][lag] <= 48'sd0;
          correlation_im_acc[layer][lag] <= 48'sd0;
        end else if (valid_4 && referenced_4 && 1'(lag) == lag4_4) begin
          correlation_re_acc[layer][lag] <= correlation_re_acc[layer][lag] + term_re_4[layer];
          correlation_im_acc[layer][lag] <= correlation_im_acc[layer][lag] + term_im_4[layer];
        end
      end
    end
  end

  // stages 5 and 6: block powers, scaled by 2**(2E), into the power accumulators
  logic [16:0] new_power_5 [2][2];
  logic [16:0] reference_power_5 [2];
  logic [3:0]  new_shift_5 [2];
  logic [3:0]  reference_shift_5 [2];
  logic        accumulate_5;
  logic        lag4_5;
  logic        last_5;
  logic [47:0] new_power_6 [2];
  logic [47:0] reference_power_6 [2];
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
    for (int layer = 0; layer < 2; layer++) begin
      new_power_5[layer] <= new_power[layer];
      reference_power_5[layer] <= reference_power_4[layer];
      new_shift_5[layer] <= new_shift_4[layer];
      reference_shift_5[layer] <= reference_shift_4[layer];
      new_power_6[layer] <= 48'(new_power_5[layer][0] + new_power_5[layer][1]) << (2 * new_shift_5[layer]);
      reference_power_6[layer] <= 48'(reference_power_5[layer]) << (2 * reference_shift_5[layer]);
    end
    accumulate_5 <= valid_4 && member2_4 && referenced_4;
    lag4_5 <= lag4_4;
    last_5 <= valid_4 && member2_4 && block_4 == 8'd216 && dmrs_4 == 2'd2;
    accumulate_6 <= valid_5 && accumulate_5;
    lag4_6 <= lag4_5;
    last_6 <= valid_5 && last_5;
  end

  logic [47:0] power_acc [2][2];

  always_ff @(posedge clk) begin
    for (int layer = 0; layer < 2; layer++) begin
      for (int lag = 0; lag < 2; lag++) begin
        if (valid_3 && start_3) begin
          power_acc[layer][lag] <= 48'd0;
        end else if (valid_6 && accumulate_6 && 1'(lag) == lag4_6) begin
          power_acc[layer][lag] <= power_acc[layer][lag] + new_power_6[layer] + reference_power_6[layer];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reference_valid <= 1'b0;
      slot_ready <= 1'b0;
    end else begin
      if (valid_4 && member2_4 && block_4 == 8'd216) begin
        reference_valid <= 1'b1;
      end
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
        correlation_re[layer][lag] = correlation_re_acc[layer][lag];
        correlation_im[layer][lag] = correlation_im_acc[layer][lag];
        power[layer][lag] = power_acc[layer][lag];
      end
    end
  end

endmodule
