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
  // a word passes stage 1 in one cycle and every later stage as two beats,
  // layer 0 and then layer 1
  logic valid_1;
  logic valid_2;
  logic valid_3;
  logic valid_4;
  logic valid_5;
  logic valid_6;
  logic valid_7;
  logic layer_2;
  logic layer_3;
  logic layer_4;
  logic layer_5;
  logic layer_6;
  logic layer_7;
  logic member2_4;
  logic write_4;
  logic last_ahead;
  logic referenced_1;
  logic referenced_2;
  logic referenced_3;
  logic referenced_4;
  logic reference_valid;
  logic read_needed;
  logic accept;

  assign read_needed = offered_member == 2'd0;
  assign write_4 = valid_4 && member2_4 && layer_4;

  // one word every two cycles; a new slot waits until the solver has read
  // the previous one
  assign word_ready = !valid_1
                      && !(read_needed && write_4)
                      && !(offered_start && (slot_ready || valid_2 || valid_3 || valid_4 || valid_5 || valid_6
                                             || valid_7));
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
    if (write_4) begin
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
  logic [127:0] reference_1;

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

  assign reference_1 = member_1 == 2'd0 ? sram_read_data : reference;

  // stage 2: one layer's elements and reference, taken in turn
  logic [63:0]  payload_2;
  logic [63:0]  reference_2;
  logic [63:0]  payload_next;
  logic signed [16:0] sum_re [2][4];
  logic signed [16:0] sum_im [2][4];
  logic signed [16:0] base_re [4];
  logic signed [16:0] base_im [4];
  logic [2:0]   exponent_2;
  logic [1:0]   dmrs_2;
  logic [7:0]   block_2;
  logic [1:0]   member_2;
  logic         start_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1 || (valid_2 && !layer_2);
    end
    if (valid_1) begin
      layer_2 <= 1'b0;
      payload_2 <= payload_1[63:0];
      for (int antenna = 0; antenna < 4; antenna++) begin
        base_re[antenna] <= member_1 == 2'd0 ? 17'sd0 : sum_re[0][antenna];
        base_im[antenna] <= member_1 == 2'd0 ? 17'sd0 : sum_im[0][antenna];
      end
      payload_next <= payload_1[127:64];
      reference_2 <= reference_1[63:0];
      exponent_2 <= exponent_1;
      dmrs_2 <= dmrs_1;
      block_2 <= block_1;
      member_2 <= member_1;
      start_2 <= start_1;
      referenced_2 <= referenced_1;
    end else begin
      layer_2 <= 1'b1;
      payload_2 <= payload_next;
      for (int antenna = 0; antenna < 4; antenna++) begin
        base_re[antenna] <= member_2 == 2'd0 ? 17'sd0 : sum_re[1][antenna];
        base_im[antenna] <= member_2 == 2'd0 ? 17'sd0 : sum_im[1][antenna];
      end
      reference_2 <= reference[127:64];
    end
  end

  // products with the held reference, block sums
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

  logic signed [7:0]  element_re [4];
  logic signed [7:0]  element_im [4];
  logic signed [6:0]  reference_re [4];
  logic signed [6:0]  reference_im [4];
  logic [3:0]         reference_shift;
  logic signed [17:0] product_re [4];
  logic signed [17:0] product_im [4];
  logic [14:0]        reference_power [4];

  // one complex product per antenna
  always_comb begin
    reference_shift = reference_2[56 +: 4];
    for (int antenna = 0; antenna < 4; antenna++) begin
      element_re[antenna] = payload_2[16*antenna +: 8];
      element_im[antenna] = payload_2[16*antenna + 8 +: 8];
      reference_re[antenna] = reference_2[14*antenna +: 7];
      reference_im[antenna] = reference_2[14*antenna + 7 +: 7];
      product_re[antenna] = multiply(element_re[antenna], reference_re[antenna])
                            + multiply(element_im[antenna], reference_im[antenna]);
      product_im[antenna] = multiply(element_im[antenna], reference_re[antenna])
                            - multiply(element_re[antenna], reference_im[antenna]);
      reference_power[antenna] = magnitude(reference_re[antenna], reference_im[antenna]);
    end
  end

  // block sums of mantissa << exponent, 17 bits each, added to a base read
  // one cycle ahead (the beat before always belongs to the other layer)

  logic signed [17:0] product_re_3 [4];
  logic signed [17:0] product_im_3 [4];
  logic [4:0]         product_shift_3;
  logic [14:0]        reference_power_3 [4];
  logic [3:0]         reference_shift_3;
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
    product_re_3 <= product_re;
    product_im_3 <= product_im;
    product_shift_3 <= 5'(exponent_2) + 5'(reference_shift);
    reference_power_3 <= reference_power;
    reference_shift_3 <= reference_shift;
    if (valid_2) begin
      for (int antenna = 0; antenna < 4; antenna++) begin
        sum_re[layer_2][antenna] <= base_re[antenna] + (17'(element_re[antenna]) <<< exponent_2);
        sum_im[layer_2][antenna] <= base_im[antenna] + (17'(element_im[antenna]) <<< exponent_2);
      end
    end
    layer_3 <= layer_2;
    dmrs_3 <= dmrs_2;
    block_3 <= block_2;
    member_3 <= member_2;
    start_3 <= start_2;
    referenced_3 <= referenced_2;
  end

  // stage 3: add the antennas, align the products, quantize the new reference
  logic signed [17:0] sum_product_re;
  logic signed [17:0] sum_product_im;
  logic signed [47:0] term_re_4;
  logic signed [47:0] term_im_4;

  assign sum_product_re = product_re_3[0] + product_re_3[1] + product_re_3[2] + product_re_3[3];
  assign sum_product_im = product_im_3[0] + product_im_3[1] + product_im_3[2] + product_im_3[3];

  always_ff @(posedge clk) begin
    term_re_4 <= 48'(sum_product_re) <<< product_shift_3;
    term_im_4 <= 48'(sum_product_im) <<< product_shift_3;
  end

  logic [16:0] merged;
  logic [3:0]  new_shift;

  always_comb begin
    merged = 17'd0;
    for (int antenna = 0; antenna < 4; antenna++) begin
      merged = merged
               | (sum_re[layer_3][antenna][16] ? ~sum_re[layer_3][antenna] : sum_re[layer_3][antenna])
               | (sum_im[layer_3][antenna][16] ? ~sum_im[layer_3][antenna] : sum_im[layer_3][antenna]);
    end
    new_shift = 4'd0;
    for (int index = 6; index < 17; index++) begin
      if (merged[index]) begin
        new_shift = 4'(index - 5);
      end
    end
  end

  logic signed [6:0] new_re [2][4];
  logic signed [6:0] new_im [2][4];
  logic signed [6:0] beat_re [4];
  logic signed [6:0] beat_im [4];
  logic signed [47:0] correlation_re_4;
  logic signed [47:0] correlation_im_4;
  logic [3:0]        new_shift_4 [2];
  logic [16:0]       reference_power_4;
  logic [3:0]        reference_shift_4;
  logic [1:0]        dmrs_4;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_4 <= 1'b0;
    end else begin
      valid_4 <= valid_3;
    end
    for (int antenna = 0; antenna < 4; antenna++) begin
      new_re[layer_3][antenna] <= 7'(sum_re[layer_3][antenna] >>> new_shift);
      new_im[layer_3][antenna] <= 7'(sum_im[layer_3][antenna] >>> new_shift);
      beat_re[antenna] <= 7'(sum_re[layer_3][antenna] >>> new_shift);
      beat_im[antenna] <= 7'(sum_im[layer_3][antenna] >>> new_shift);
    end
    new_shift_4[layer_3] <= new_shift;
    reference_power_4 <= 17'(reference_power_3[0]) + 17'(reference_power_3[1]) + 17'(reference_power_3[2])
                         + 17'(reference_power_3[3]);
    reference_shift_4 <= reference_shift_3;
    layer_4 <= layer_3;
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

  // stage 4: write the new reference after the second beat, accumulate correlations
  logic [16:0] new_power [2];

  always_comb begin
    reference_word_4 = '0;
    for (int layer = 0; layer < 2; layer++) begin
      for (int antenna = 0; antenna < 4; antenna++) begin
        reference_word_4[64*layer + 14*antenna +: 7] = new_re[layer][antenna];
        reference_word_4[64*layer + 14*antenna + 7 +: 7] = new_im[layer][antenna];
      end
      reference_word_4[64*layer + 56 +: 4] = new_shift_4[layer];
    end
    new_power[0] = 17'd0;
    new_power[1] = 17'd0;
    for (int antenna = 0; antenna < 4; antenna++) begin
      new_power[antenna / 2] = new_power[antenna / 2]
                               + 17'(magnitude(beat_re[antenna], beat_im[antenna]));
    end
  end

  logic lag4_4;

  assign lag4_4 = dmrs_4 == 2'd2;

  logic signed [47:0] correlation_re_acc [2][2];
  logic signed [47:0] correlation_im_acc [2][2];

  // the accumulator of a beat is read in stage 3, after the update by the
  // beat two cycles ahead (the same layer) and never before the next update
  // of that accumulator; the first beat of a slot reads zero
  always_ff @(posedge clk) begin
    if (start_3 && !layer_3) begin
      correlation_re_4 <= 48'sd0;
      correlation_im_4 <= 48'sd0;
    end else begin
      correlation_re_4 <= correlation_re_acc[layer_3][dmrs_3 == 2'd2];
      correlation_im_4 <= correlation_im_acc[layer_3][dmrs_3 == 2'd2];
    end
  end

  // the accumulators are cleared by the first beat of the slot's first word,
  // which reaches stage 3 with the pipeline otherwise empty
  always_ff @(posedge clk) begin
    if (valid_3 && start_3 && !layer_3) begin
      for (int layer = 0; layer < 2; layer++) begin
        for (int lag = 0; lag < 2; lag++) begin
          correlation_re_acc[layer][lag] <= 48'sd0;
          correlation_im_acc[layer][lag] <= 48'sd0;
        end
      end
    end else if (valid_4 && referenced_4) begin
      correlation_re_acc[layer_4][lag4_4] <= correlation_re_4 + term_re_4;
      correlation_im_acc[layer_4][lag4_4] <= correlation_im_4 + term_im_4;
    end
  end

  // stages 5 to 7: block powers, scaled by 2**(2E), summed, into the power accumulators
  logic [16:0] new_power_5 [2];
  logic [16:0] reference_power_5;
  logic [3:0]  new_shift_5;
  logic [3:0]  reference_shift_5;
  logic        accumulate_5;
  logic        lag4_5;
  logic        last_5;
  logic [47:0] new_power_6;
  logic [47:0] reference_power_6;
  logic        accumulate_6;
  logic        lag4_6;
  logic        last_6;
  logic [47:0] block_power_7;
  logic [47:0] power_7;
  logic [47:0] power_acc [2][2];
  logic        accumulate_7;
  logic        lag4_7;
  logic        last_7;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_5 <= 1'b0;
      valid_6 <= 1'b0;
      valid_7 <= 1'b0;
    end else begin
      valid_5 <= valid_4;
      valid_6 <= valid_5;
      valid_7 <= valid_6;
    end
    new_power_5 <= new_power;
    reference_power_5 <= reference_power_4;
    new_shift_5 <= new_shift_4[layer_4];
    reference_shift_5 <= reference_shift_4;
    new_power_6 <= 48'(new_power_5[0] + new_power_5[1]) << (2 * new_shift_5);
    reference_power_6 <= 48'(reference_power_5) << (2 * reference_shift_5);
    layer_5 <= layer_4;
    layer_6 <= layer_5;
    accumulate_5 <= valid_4 && member2_4 && referenced_4;
    lag4_5 <= lag4_4;
    last_5 <= write_4 && block_4 == 8'd216 && dmrs_4 == 2'd2;
    accumulate_6 <= valid_5 && accumulate_5;
    lag4_6 <= lag4_5;
    last_6 <= valid_5 && last_5;
    block_power_7 <= new_power_6 + reference_power_6;
    power_7 <= power_acc[layer_6][lag4_6];
    layer_7 <= layer_6;
    accumulate_7 <= valid_6 && accumulate_6;
    lag4_7 <= lag4_6;
    last_7 <= valid_6 && last_6;
  end

  always_ff @(posedge clk) begin
    if (valid_3 && start_3 && !layer_3) begin
      for (int layer = 0; layer < 2; layer++) begin
        for (int lag = 0; lag < 2; lag++) begin
          power_acc[layer][lag] <= 48'd0;
        end
      end
    end else if (valid_7 && accumulate_7) begin
      power_acc[layer_7][lag4_7] <= power_7 + block_power_7;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reference_valid <= 1'b0;
      slot_ready <= 1'b0;
    end else begin
      if (write_4 && block_4 == 8'd216) begin
        reference_valid <= 1'b1;
      end
      if (valid_7 && last_7) begin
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
