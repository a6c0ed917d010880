module eq_update_engine #(
  parameter int CMAC_ENGINES = 1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         channel_valid,
  output logic         channel_take,
  input  logic [255:0] channel,
  input  logic [255:0] cov,
  output logic         cov_release,
  input  logic         filter_free,
  output logic         filter_load,
  output logic [255:0] filter,
  output logic [11:0]  filter_shift
);

  localparam int ENGINES = CMAC_ENGINES;

  // program sequencing
  logic                 running;
  logic [6:0]           step;
  logic [2:0][27:0]     program_control;
  logic                 program_release;
  logic                 program_done;
  logic                 launch;
  logic                 setup;
  logic                 done;
  logic [ENGINES-1:0][27:0] control;

  eq_ue_program #(
    .CMAC_ENGINES (CMAC_ENGINES)
  ) u_program (
    .step          (step),
    .control       (program_control),
    .release_group (program_release),
    .done          (program_done)
  );

  assign filter_load = running && done && filter_free;
  assign launch = channel_valid && (!running || filter_load);
  assign channel_take = launch;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      step <= 7'd0;
      setup <= 1'b0;
      done <= 1'b0;
      cov_release <= 1'b0;
      control <= '0;
    end else begin
      setup <= launch;
      if (launch) begin
        running <= 1'b1;
        step <= 7'd0;
      end else if (filter_load) begin
        running <= 1'b0;
      end else if (running && !program_done) begin
        step <= step + 7'd1;
      end
      done <= running && !launch && program_done;
      cov_release <= running && !launch && program_release;
      for (int engine = 0; engine < ENGINES; engine++) begin
        control[engine] <= (running && !launch) ? program_control[engine] : 28'd0;
      end
    end
  end

  // channel copy and block exponents
  logic signed [15:0] channel_re [8];
  logic signed [15:0] channel_im [8];

  always_ff @(posedge clk) begin
    if (launch) begin
      for (int index = 0; index < 8; index++) begin
        channel_re[index] <= channel[32*index +: 16];
        channel_im[index] <= channel[32*index+16 +: 16];
      end
    end
  end

  function automatic logic [3:0] headroom(input logic [14:0] bits);
    logic [3:0] count;
    count = 4'd15;
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      if (bits[bit_index]) begin
        count = 4'(14 - bit_index);
      end
    end
    return count;
  endfunction

  function automatic logic [14:0] magnitude(input logic [15:0] value);
    return value[14:0] ^ {15{value[15]}};
  endfunction

  logic [14:0] layer_bits [2];
  logic [14:0] cov_bits;
  logic [3:0]  layer_room [2];
  logic [3:0]  layer_exponent_next [2];
  logic [3:0]  cov_room;
  logic [4:0]  cov_limit;
  logic [3:0]  cov_exponent_next;

  always_comb begin
    for (int layer = 0; layer < 2; layer++) begin
      layer_bits[layer] = 15'd0;
      for (int antenna = 0; antenna < 4; antenna++) begin
        layer_bits[layer] = layer_bits[layer] | magnitude(channel_re[4*layer+antenna]);
        layer_bits[layer] = layer_bits[layer] | magnitude(channel_im[4*layer+antenna]);
      end
      layer_room[layer] = headroom(layer_bits[layer]);
      layer_exponent_next[layer] = (layer_room[layer] > 4'd12) ? 4'd12 : layer_room[layer];
    end
    cov_bits = 15'd0;
    for (int part = 0; part < 16; part++) begin
      cov_bits = cov_bits | magnitude(cov[16*part +: 16]);
    end
    cov_room = headroom(cov_bits);
    if (layer_exponent_next[0] > layer_exponent_next[1]) begin
      cov_limit = 5'd30 - {layer_exponent_next[0], 1'b0};
    end else begin
      cov_limit = 5'd30 - {layer_exponent_next[1], 1'b0};
    end
    cov_exponent_next = (5'(cov_room) > cov_limit) ? cov_limit[3:0] : cov_room;
  end

  logic [3:0] layer_exponent [2];
  logic [3:0] cov_exponent;

  always_ff @(posedge clk) begin
    if (setup) begin
      layer_exponent[0] <= layer_exponent_next[0];
      layer_exponent[1] <= layer_exponent_next[1];
      cov_exponent <= cov_exponent_next;
    end
  end

  // register file
  logic signed [15:0] u1_re [4];
  logic signed [15:0] u1_im [4];
  logic signed [15:0] u2_re [4];
  logic signed [15:0] u2_im [4];
  logic signed [15:0] v2_re [4];
  logic signed [15:0] v2_im [4];
  logic signed [15:0] cross_re;
  logic signed [15:0] cross_im;
  logic [4:0]         cross_shift;
  logic signed [15:0] s_re;
  logic signed [15:0] s_im;
  logic signed [15:0] t_re;
  logic signed [15:0] t_im;
  logic [14:0]        recip1_mantissa;
  logic [4:0]         recip1_shift;
  logic [14:0]        recip2_mantissa;
  logic [4:0]         recip2_shift;

  // operand selection
  logic signed [15:0] operand_a_re [ENGINES];
  logic signed [15:0] operand_a_im [ENGINES];
  logic signed [15:0] operand_b_re [ENGINES];
  logic signed [15:0] operand_b_im [ENGINES];
  logic signed [15:0] channel_pick_re [ENGINES];
  logic signed [15:0] channel_pick_im [ENGINES];
  logic [3:0]         channel_pick_shift [ENGINES];
  logic signed [15:0] cov_pick_re [ENGINES];
  logic signed [15:0] cov_pick_im [ENGINES];
  logic signed [15:0] channel_shifted_re [ENGINES];
  logic signed [15:0] channel_shifted_im [ENGINES];
  logic signed [15:0] cov_shifted_re [ENGINES];
  logic signed [15:0] cov_shifted_im [ENGINES];

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_operand
    always_comb begin
      channel_pick_re[engine] = channel_re[control[engine][24:22]];
      channel_pick_im[engine] = channel_im[control[engine][24:22]];
      channel_pick_shift[engine] = layer_exponent[control[engine][24]];
      channel_shifted_re[engine] = channel_pick_re[engine] <<< channel_pick_shift[engine];
      channel_shifted_im[engine] = channel_pick_im[engine] <<< channel_pick_shift[engine];
      case (control[engine][26:22])
        5'd8, 5'd9, 5'd10, 5'd11: begin
          operand_a_re[engine] = u1_re[control[engine][23:22]];
          operand_a_im[engine] = u1_im[control[engine][23:22]];
        end
        5'd12, 5'd13, 5'd14, 5'd15: begin
          operand_a_re[engine] = v2_re[control[engine][23:22]];
          operand_a_im[engine] = v2_im[control[engine][23:22]];
        end
        5'd16: begin
          operand_a_re[engine] = cross_re;
          operand_a_im[engine] = cross_im;
        end
        default: begin
          operand_a_re[engine] = channel_shifted_re[engine];
          operand_a_im[engine] = channel_shifted_im[engine];
        end
      endcase

      cov_pick_re[engine] = '0;
      cov_pick_im[engine] = '0;
      case (control[engine][20:16])
        5'd0, 5'd1, 5'd2, 5'd3: begin
          cov_pick_re[engine] = cov[16*control[engine][17:16] +: 16];
        end
        5'd4: begin
          cov_pick_re[engine] = cov[64 +: 16];
          cov_pick_im[engine] = cov[80 +: 16];
        end
        5'd5: begin
          cov_pick_re[engine] = cov[96 +: 16];
          cov_pick_im[engine] = cov[112 +: 16];
        end
        5'd6: begin
          cov_pick_re[engine] = cov[128 +: 16];
          cov_pick_im[engine] = cov[144 +: 16];
        end
        5'd7: begin
          cov_pick_re[engine] = cov[160 +: 16];
          cov_pick_im[engine] = cov[176 +: 16];
        end
        5'd8: begin
          cov_pick_re[engine] = cov[192 +: 16];
          cov_pick_im[engine] = cov[208 +: 16];
        end
        5'd9: begin
          cov_pick_re[engine] = cov[224 +: 16];
          cov_pick_im[engine] = cov[240 +: 16];
        end
        default: begin
        end
      endcase
      cov_shifted_re[engine] = cov_pick_re[engine] <<< cov_exponent;
      cov_shifted_im[engine] = cov_pick_im[engine] <<< cov_exponent;

      case (control[engine][20:16])
        5'd10, 5'd11, 5'd12, 5'd13: begin
          operand_b_re[engine] = u1_re[2'(control[engine][20:16] - 5'd10)];
          operand_b_im[engine] = u1_im[2'(control[engine][20:16] - 5'd10)];
        end
        5'd14, 5'd15, 5'd16, 5'd17: begin
          operand_b_re[engine] = v2_re[2'(control[engine][20:16] - 5'd14)];
          operand_b_im[engine] = v2_im[2'(control[engine][20:16] - 5'd14)];
        end
        5'd18: begin
          operand_b_re[engine] = s_re;
          operand_b_im[engine] = s_im;
        end
        5'd19: begin
          operand_b_re[engine] = t_re;
          operand_b_im[engine] = t_im;
        end
        5'd20: begin
          operand_b_re[engine] = $signed({1'b0, recip1_mantissa});
          operand_b_im[engine] = 16'sd0;
        end
        5'd21: begin
          operand_b_re[engine] = $signed({1'b0, recip2_mantissa});
          operand_b_im[engine] = 16'sd0;
        end
        default: begin
          operand_b_re[engine] = cov_shifted_re[engine];
          operand_b_im[engine] = cov_shifted_im[engine];
        end
      endcase
    end
  end

  // preload values, the "1" of 1 + h^H B h scaled to the layer's exponents
  logic signed [39:0] one [2];

  always_comb begin
    for (int layer = 0; layer < 2; layer++) begin
      one[layer] = 40'sd1 <<< (6'({layer_exponent[layer], 1'b0}) + 6'(cov_exponent) + 6'd5);
    end
  end

  // engines
  logic [12:0]          preload_tag [ENGINES];
  logic signed [39:0]   preload_re [ENGINES];
  logic signed [39:0]   preload_im [ENGINES];
  logic                 result_valid [ENGINES];
  logic signed [39:0]   result_re [ENGINES];
  logic signed [39:0]   result_im [ENGINES];
  logic [12:0]          result_tag [ENGINES];
  logic signed [15:0]   write_re [ENGINES];
  logic signed [15:0]   write_im [ENGINES];
  logic [4:0]           write_normal_shift [ENGINES];
  logic [31:0]          write_recip [ENGINES];
  logic                 write_enable [ENGINES];

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    eq_cmac #(
      .A_BITS     (16),
      .B_BITS     (16),
      .SHIFT_BITS (1),
      .ACC_BITS   (40),
      .TAG_BITS   (13)
    ) u_cmac (
      .clk             (clk),
      .rst             (rst),
      .in_valid        (control[engine][27]),
      .in_a_re         (operand_a_re[engine]),
      .in_a_im         (operand_a_im[engine]),
      .in_b_re         (operand_b_re[engine]),
      .in_b_im         (operand_b_im[engine]),
      .in_conj_a       (control[engine][21]),
      .in_conj_b       (control[engine][15]),
      .in_first        (control[engine][14]),
      .in_subtract     (control[engine][12]),
      .in_shift        (1'b0),
      .in_tag          ({control[engine][13], control[engine][11:0]}),
      .preload_tag     (preload_tag[engine]),
      .preload_re      (preload_re[engine]),
      .preload_im      (preload_im[engine]),
      .out_valid       (result_valid[engine]),
      .out_re          (result_re[engine]),
      .out_im          (result_im[engine]),
      .out_tag         (result_tag[engine])
    );

    always_comb begin
      case (preload_tag[engine][11:9])
        3'd1: begin
          preload_re[engine] = one[0];
          preload_im[engine] = 40'sd0;
        end
        3'd2: begin
          preload_re[engine] = one[1];
          preload_im[engine] = 40'sd0;
        end
        3'd3: begin
          preload_re[engine] = 40'(u2_re[preload_tag[engine][8:7]]) <<< 9;
          preload_im[engine] = 40'(u2_im[preload_tag[engine][8:7]]) <<< 9;
        end
        3'd4: begin
          preload_re[engine] = 40'(u1_re[preload_tag[engine][8:7]]) <<< 9;
          preload_im[engine] = 40'(u1_im[preload_tag[engine][8:7]]) <<< 9;
        end
        default: begin
          preload_re[engine] = 40'sd0;
          preload_im[engine] = 40'sd0;
        end
      endcase
    end

    eq_ue_writeback #(
      .SCALAR (engine == 0)
    ) u_writeback (
      .acc_re       (result_re[engine]),
      .acc_im       (result_im[engine]),
      .mode         (result_tag[engine][6:4]),
      .cross_shift  (cross_shift),
      .recip1_shift (recip1_shift),
      .recip2_shift (recip2_shift),
      .value_re     (write_re[engine]),
      .value_im     (write_im[engine]),
      .normal_shift (write_normal_shift[engine]),
      .recip_value  (write_recip[engine])
    );

    assign write_enable[engine] = result_valid[engine] && result_tag[engine][12];
  end

  // writes; destinations never collide because the schedule gives each result one engine
  always_ff @(posedge clk) begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (write_enable[engine]) begin
        case (result_tag[engine][3:0])
          4'd0, 4'd1, 4'd2, 4'd3: begin
            u1_re[result_tag[engine][1:0]] <= write_re[engine];
            u1_im[result_tag[engine][1:0]] <= write_im[engine];
          end
          4'd4, 4'd5, 4'd6, 4'd7: begin
            u2_re[result_tag[engine][1:0]] <= write_re[engine];
            u2_im[result_tag[engine][1:0]] <= write_im[engine];
          end
          4'd8, 4'd9, 4'd10, 4'd11: begin
            v2_re[result_tag[engine][1:0]] <= write_re[engine];
            v2_im[result_tag[engine][1:0]] <= write_im[engine];
          end
          4'd12: begin
            cross_re <= write_re[engine];
            cross_im <= write_im[engine];
            cross_shift <= write_normal_shift[engine];
          end
          4'd13: begin
            s_re <= write_re[engine];
            s_im <= write_im[engine];
          end
          4'd14: begin
            t_re <= write_re[engine];
            t_im <= write_im[engine];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // reciprocal, shared by both steps; the mantissa's low bit is dropped to fit a 16-bit signed operand
  logic        recip_in_valid;
  logic [31:0] recip_in_value;
  logic        recip_out_valid;
  logic [15:0] recip_out_mantissa;
  logic [4:0]  recip_out_shift;
  logic        second_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      recip_in_valid <= 1'b0;
    end else begin
      recip_in_valid <= write_enable[0] && result_tag[0][6:4] == 3'd3;
    end
    recip_in_value <= write_recip[0];
  end

  eq_reciprocal u_reciprocal (
    .clk          (clk),
    .rst          (rst),
    .in_valid     (recip_in_valid),
    .in_value     (recip_in_value),
    .out_valid    (recip_out_valid),
    .out_mantissa (recip_out_mantissa),
    .out_shift    (recip_out_shift)
  );

  always_ff @(posedge clk) begin
    if (rst || launch) begin
      second_step <= 1'b0;
    end else if (recip_out_valid) begin
      second_step <= 1'b1;
    end
    if (recip_out_valid && !second_step) begin
      recip1_mantissa <= recip_out_mantissa[15:1];
      recip1_shift <= recip_out_shift;
    end
    if (recip_out_valid && second_step) begin
      recip2_mantissa <= recip_out_mantissa[15:1];
      recip2_shift <= recip_out_shift;
    end
  end

  // filter hand-over: g1 sits in u1 and g2 in u2 at the end of the program
  always_comb begin
    for (int antenna = 0; antenna < 4; antenna++) begin
      filter[32*antenna +: 16] = u1_re[antenna];
      filter[32*antenna+16 +: 16] = u1_im[antenna];
      filter[128+32*antenna +: 16] = u2_re[antenna];
      filter[128+32*antenna+16 +: 16] = u2_im[antenna];
    end
  end

  logic [6:0] shift_first;
  logic [6:0] shift_second;

  always_comb begin
    shift_first = 7'd30 - 7'(recip1_shift) - 7'(layer_exponent[0]);
    shift_second = 7'd30 - 7'(recip2_shift) - 7'(layer_exponent[1]);
    filter_shift[5:0] = shift_first[6] ? 6'd0 : shift_first[5:0];
    filter_shift[11:6] = shift_second[6] ? 6'd0 : shift_second[5:0];
  end

endmodule
