module eq_trk_solver (
  input  logic          clk,
  input  logic          rst,
  input  logic [15:0]   cfg_wiener_noise,
  input  logic          cfg_freeze,

  input  logic          slot_ready,
  output logic          slot_release,
  input  logic [47:0]   correlation_re [2][2],
  input  logic [47:0]   correlation_im [2][2],
  input  logic [47:0]   power [2][2],

  input  logic          set_room,
  output logic          set_push,
  output logic [3:0]    set_symbol,
  output logic [191:0]  set_coef,

  output logic          rcp_request,
  output logic [31:0]   rcp_value,
  input  logic          rcp_grant,
  input  logic          rcp_result_valid,
  input  logic [15:0]   rcp_result_mantissa
);

  logic [7:0]  fetch_address;
  logic [68:0] fetch_data;
  logic [2:1]  event_pulse;
  logic [6:0]  special_a_index;
  logic [6:0]  special_b_index;
  logic [47:0] special_a_value;
  logic [47:0] special_b_value;
  logic [2:0]  wide_index;
  logic [47:0] wide_re;
  logic [47:0] wide_im;
  logic        theta_valid;
  logic        theta_layer;
  logic [23:0] theta_ratio;
  logic [23:0] theta_real;
  logic        out_write;
  logic [3:0]  out_index;
  logic [23:0] out_re;
  logic [23:0] out_im;
  logic [3:0]  count;

  eq_trk_solver_program u_program (
    .address (fetch_address),
    .data    (fetch_data)
  );

  eq_trk_engine #(
    .REGISTERS       (64),
    .ADDRESS_BITS    (6),
    .PRIORITY        (1'b1),
    .ROTATION_SOURCE (67)
  ) u_engine (
    .clk                 (clk),
    .rst                 (rst),
    .freeze_input        (cfg_freeze),
    .fetch_address       (fetch_address),
    .fetch_data          (fetch_data),
    .wait_ready          ({set_room, slot_ready}),
    .event_pulse         (event_pulse),
    .special_a_index     (special_a_index),
    .special_b_index     (special_b_index),
    .special_a_value     (special_a_value),
    .special_b_value     (special_b_value),
    .wide_index          (wide_index),
    .wide_re             (wide_re),
    .wide_im             (wide_im),
    .theta_valid         (theta_valid),
    .theta_layer         (theta_layer),
    .theta_ratio         (theta_ratio),
    .theta_real          (theta_real),
    .out_write           (out_write),
    .out_index           (out_index),
    .out_re              (out_re),
    .out_im              (out_im),
    .rcp_request         (rcp_request),
    .rcp_value           (rcp_value),
    .rcp_grant           (rcp_grant),
    .rcp_result_valid    (rcp_result_valid),
    .rcp_result_mantissa (rcp_result_mantissa),
    .count               (count)
  );

  assign slot_release = event_pulse[1];

  // theta candidate search
  logic [62:0][23:0] boundary;
  logic [62:0] below;
  logic        search_valid;
  logic        search_layer;
  logic        search_positive;
  logic [62:0] search_below;
  logic [5:0]  theta_index [2];

  eq_trk_theta_table u_theta_table (
    .boundary (boundary)
  );

  always_comb begin
    for (int index = 0; index < 63; index++) begin
      below[index] = $signed(theta_ratio) < $signed(boundary[index]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      search_valid <= 1'b0;
    end else begin
      search_valid <= theta_valid;
    end
    search_layer <= theta_layer;
    search_positive <= !theta_real[23] && theta_real != 24'd0;
    search_below <= below;
  end

  // the boundaries fall monotonically, so the count of boundaries above the
  // ratio is the position of the first one at or below it
  logic [5:0] below_count;

  always_comb begin
    below_count = 6'd63;
    for (int index = 62; index >= 0; index--) begin
      if (!search_below[index]) begin
        below_count = 6'(index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      theta_index[0] <= 6'd0;
      theta_index[1] <= 6'd0;
    end else if (search_valid) begin
      theta_index[search_layer] <= search_positive ? below_count : 6'd63;
    end
  end

  // special operands
  logic [47:0] rotation [2];

  eq_trk_rotation_rom u_rotation0 (
    .address (theta_index[0]),
    .data    (rotation[0])
  );

  eq_trk_rotation_rom u_rotation1 (
    .address (theta_index[1]),
    .data    (rotation[1])
  );

  function automatic logic [47:0] special(input logic [6:0] index, input logic [15:0] noise,
                                          input logic [47:0] rotation0, input logic [47:0] rotation1);
    case (index)
      7'd64: return {24'd0, 24'h100000};
      7'd65: return {24'd0, 2'b00, noise, 6'b000000};
      7'd67: return rotation0;
      7'd68: return rotation1;
      default: return 48'd0;
    endcase
  endfunction

  assign special_a_value = special(special_a_index, cfg_wiener_noise, rotation[0], rotation[1]);
  assign special_b_value = special(special_b_index, cfg_wiener_noise, rotation[0], rotation[1]);

  // wide inputs: layer, then c5, c4, n5, n4
  always_comb begin
    case (wide_index[1:0])
      2'd0: begin
        wide_re = correlation_re[wide_index[2]][0];
        wide_im = correlation_im[wide_index[2]][0];
      end
      2'd1: begin
        wide_re = correlation_re[wide_index[2]][1];
        wide_im = correlation_im[wide_index[2]][1];
      end
      2'd2: begin
        wide_re = power[wide_index[2]][0];
        wide_im = 48'd0;
      end
      default: begin
        wide_re = power[wide_index[2]][1];
        wide_im = 48'd0;
      end
    endcase
  end

  // coefficient staging
  logic [31:0] staging [6];

  always_ff @(posedge clk) begin
    if (out_write && out_index < 4'd6) begin
      staging[out_index[2:0]] <= {out_im[15:0], out_re[15:0]};
    end
  end

  assign set_push = event_pulse[2];
  assign set_symbol = count;
  assign set_coef = {staging[5], staging[4], staging[3], staging[2], staging[1], staging[0]};

endmodule
