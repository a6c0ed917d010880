module eq_trk_builder (
  input  logic          clk,
  input  logic          rst,
  input  logic [15:0]   cfg_regularization,

  input  logic          residual_valid,
  output logic          residual_ready,
  input  logic [127:0]  residual_data,

  input  logic          covariance_allowed,
  output logic          covariance_valid,
  output logic [7:0]    covariance_rb,
  output logic [255:0]  covariance_data,
  output logic          slot_complete,

  output logic [2:1]    wait_ready,
  input  logic [2:1]    event_pulse,
  input  logic [7:0]    fetch_address,
  output logic [68:0]   fetch_data,
  input  logic [6:0]    special_a_index,
  input  logic [6:0]    special_b_index,
  output logic [47:0]   special_a_value,
  output logic [47:0]   special_b_value,
  input  logic          out_write,
  input  logic [3:0]    out_index,
  input  logic [23:0]   out_re,
  input  logic [23:0]   out_im
);

  // residual held until the program has used it
  logic         held_valid;
  logic [127:0] held;

  assign residual_ready = !held_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else if (residual_valid && !held_valid) begin
      held_valid <= 1'b1;
    end else if (event_pulse[1]) begin
      held_valid <= 1'b0;
    end
    if (residual_valid && !held_valid) begin
      held <= residual_data;
    end
  end

  eq_trk_builder_program u_program (
    .address (fetch_address),
    .data    (fetch_data)
  );

  assign wait_ready = {covariance_allowed, held_valid};

  // special operands
  function automatic logic [47:0] special(input logic [6:0] index, input logic [15:0] regularization,
                                          input logic [127:0] residual);
    case (index)
      7'd64: return {24'd0, 24'h100000};
      7'd66: return {24'd0, 8'd0, regularization};
      7'd68: return {{8{residual[31]}}, residual[31:16], {8{residual[15]}}, residual[15:0]};
      7'd69: return {{8{residual[63]}}, residual[63:48], {8{residual[47]}}, residual[47:32]};
      7'd70: return {{8{residual[95]}}, residual[95:80], {8{residual[79]}}, residual[79:64]};
      7'd71: return {{8{residual[127]}}, residual[127:112], {8{residual[111]}}, residual[111:96]};
      default: return 48'd0;
    endcase
  endfunction

  assign special_a_value = special(special_a_index, cfg_regularization, held);
  assign special_b_value = special(special_b_index, cfg_regularization, held);

  // covariance staging: diagonal at 0 to 3, upper elements at 4 to 9
  logic [31:0] staging [10];

  always_ff @(posedge clk) begin
    if (out_write && out_index < 4'd10) begin
      staging[out_index] <= {out_im[15:0], out_re[15:0]};
    end
  end

  logic [255:0] packed_staging;

  always_comb begin
    packed_staging = '0;
    for (int index = 0; index < 4; index++) begin
      packed_staging[16*index +: 16] = staging[index][15:0];
    end
    for (int index = 0; index < 6; index++) begin
      packed_staging[64 + 32*index +: 32] = staging[4 + index];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      covariance_valid <= 1'b0;
      covariance_rb <= 8'd0;
      slot_complete <= 1'b0;
    end else begin
      covariance_valid <= event_pulse[2];
      slot_complete <= event_pulse[2] && covariance_rb == 8'd216;
      if (covariance_valid) begin
        covariance_rb <= covariance_rb == 8'd216 ? 8'd0 : covariance_rb + 8'd1;
      end
    end
    if (event_pulse[2]) begin
      covariance_data <= packed_staging;
    end
  end

endmodule
