module eq_trk_solver (
  input  logic          clk,
  input  logic          rst,
  input  logic          test_mode,
  input  logic [15:0]   cfg_wiener_noise,

  input  logic          slot_ready,
  output logic          slot_release,
  input  logic [47:0]   correlation_re [2][2],
  input  logic [47:0]   correlation_im [2][2],
  input  logic [47:0]   power [2][2],

  input  logic          set_room,
  output logic          set_push,
  output logic [3:0]    set_symbol,
  output logic [191:0]  set_coef,

  output logic [2:1]    wait_ready,
  input  logic [2:1]    event_pulse,
  input  logic [7:0]    fetch_address,
  output logic [68:0]   fetch_data,
  input  logic [6:0]    special_a_index,
  input  logic [6:0]    special_b_index,
  output logic [47:0]   special_a_value,
  output logic [47:0]   special_b_value,
  input  logic [2:0]    wide_index,
  output logic [47:0]   wide_re,
  output logic [47:0]   wide_im,
  input  logic          theta_valid,
  input  logic          theta_layer,
  input  logic [23:0]   theta_ratio,
  input  logic [23:0]   theta_real,
  output logic          searching,
  input  logic          out_write,
  input  logic [3:0]    out_index,
  input  logic [23:0]   out_re,
  input  logic [23:0]   out_im,
  input  logic [3:0]    count
);

  eq_trk_solver_program u_program (
    .address (fetch_address),
    .data    (fetch_data)
  );

  assign wait_ready = {set_room, slot_ready};
  assign slot_release = event_pulse[1];

  // theta candidate search, one boundary a cycle
  // the boundaries fall monotonically, so the count of boundaries above the
  // ratio is found by a binary search from the most significant bit
  logic [23:0] boundary;
  logic        search_layer;
  logic [23:0] search_ratio;
  logic [5:0]  step;
  logic [5:0]  found;
  logic [5:0]  probe;
  logic [5:0]  theta_index [2];

  assign probe = found | step;

  eq_trk_theta_table u_theta_table (
    .address (probe - 6'd1),
    .data    (boundary)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      searching <= 1'b0;
      theta_index[0] <= 6'd0;
      theta_index[1] <= 6'd0;
    end else if (theta_valid) begin
      if (!theta_real[23] && theta_real != 24'd0) begin
        searching <= 1'b1;
      end else begin
        theta_index[theta_layer] <= 6'd63;
      end
    end else if (searching) begin
      if (step == 6'd1) begin
        searching <= 1'b0;
        theta_index[search_layer] <= $signed(search_ratio) < $signed(boundary) ? probe : found;
      end
    end
    if (theta_valid) begin
      search_layer <= theta_layer;
      search_ratio <= theta_ratio;
      step <= 6'd32;
      found <= 6'd0;
    end else if (searching) begin
      step <= step >> 1;
      if ($signed(search_ratio) < $signed(boundary)) begin
        found <= probe;
      end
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

  // q = 1 + cfg_wiener_noise / 2**14 in Q3.20
  logic [23:0] q;

  assign q = {1'b0, 3'(cfg_wiener_noise[15:14]) + 3'd1, cfg_wiener_noise[13:0], 6'b000000};

  function automatic logic [47:0] special(input logic [6:0] index, input logic [23:0] q_value,
                                          input logic [47:0] rotation0, input logic [47:0] rotation1);
    case (index)
      7'd64: return {24'd0, 24'h100000};
      7'd65: return {24'd0, q_value};
      7'd67: return rotation0;
      7'd68: return rotation1;
      default: return 48'd0;
    endcase
  endfunction

  assign special_a_value = special(special_a_index, q, rotation[0], rotation[1]);
  assign special_b_value = special(special_b_index, q, rotation[0], rotation[1]);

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

  // coefficient staging, each entry through its own clock gate and holding
  // the complement of its word, because the kit's flip-flops have only an
  // inverted output and the port then needs no inverter
  logic [31:0] staging [6];

  for (genvar entry = 0; entry < 6; entry++) begin : g_staging
    logic        staging_clk;
    logic [31:0] staging_entry;

    eq_clock_gate u_gate (
      .clk         (clk),
      .enable      ((out_write && out_index == 4'(entry)) | rst),
      .test_enable (test_mode),
      .gated_clk   (staging_clk)
    );

    always_ff @(posedge staging_clk) begin
      staging_entry <= ~{out_im[15:0], out_re[15:0]};
    end

    assign staging[entry] = staging_entry;
  end

  assign set_push = event_pulse[2];
  assign set_symbol = count;
  assign set_coef = ~{staging[5], staging[4], staging[3], staging[2], staging[1], staging[0]};

endmodule
