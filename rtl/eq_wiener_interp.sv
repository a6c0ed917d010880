module eq_wiener_interp (
  input  logic               clk,
  input  logic               rst,
  input  logic               grp_valid,
  input  logic               grp_accept,
  input  logic [127:0]       grp_pilot0,
  input  logic [127:0]       grp_pilot1,
  input  logic [127:0]       grp_pilot2,
  input  logic [2:0]         grp_exponent0,
  input  logic [2:0]         grp_exponent1,
  input  logic [2:0]         grp_exponent2,
  input  logic [191:0]       grp_coef,
  output logic               term_request,
  input  logic               term_grant,
  output logic signed [15:0] term_a_re,
  output logic signed [15:0] term_a_im,
  output logic signed [11:0] term_b_re,
  output logic signed [11:0] term_b_im,
  output logic [2:0]         term_shift,
  output logic               term_first,
  output logic               term_last,
  output logic [2:0]         term_element,
  input  logic               result_valid,
  input  logic [2:0]         result_element,
  input  logic signed [33:0] result_re,
  input  logic signed [33:0] result_im,
  output logic               channel_valid,
  input  logic               channel_take,
  output logic [255:0]       channel
);

  // sequencing: element 4l + a, taps k = 0, 1, 2
  logic       busy;
  logic       taken;
  logic       issued_all;
  logic [2:0] element;
  logic [1:0] tap;
  logic       start;
  logic       write_last;

  assign start = grp_valid && !taken && !busy && !channel_valid;
  assign term_request = busy && !issued_all;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      taken <= 1'b0;
      issued_all <= 1'b0;
      element <= 3'd0;
      tap <= 2'd0;
    end else begin
      if (grp_accept) begin
        taken <= 1'b0;
      end else if (start) begin
        taken <= 1'b1;
      end
      if (start) begin
        busy <= 1'b1;
        issued_all <= 1'b0;
        element <= 3'd0;
        tap <= 2'd0;
      end else if (term_request && term_grant) begin
        if (tap == 2'd2) begin
          tap <= 2'd0;
          element <= element + 3'd1;
          issued_all <= (element == 3'd7);
        end else begin
          tap <= tap + 2'd1;
        end
      end
      if (write_last) begin
        busy <= 1'b0;
      end
    end
  end

  // operands
  logic [127:0] pilot;
  logic [2:0]   coef_index;

  always_comb begin
    case (tap)
      2'd1: begin
        pilot = grp_pilot1;
        term_shift = grp_exponent1;
      end
      2'd2: begin
        pilot = grp_pilot2;
        term_shift = grp_exponent2;
      end
      default: begin
        pilot = grp_pilot0;
        term_shift = grp_exponent0;
      end
    endcase
    term_b_re = 12'($signed(pilot[16*element +: 8]));
    term_b_im = 12'($signed(pilot[16*element+8 +: 8]));
    coef_index = element[2] ? 3'(3 + tap) : 3'(tap);
    term_a_re = grp_coef[32*coef_index +: 16];
    term_a_im = grp_coef[32*coef_index+16 +: 16];
    term_first = (tap == 2'd0);
    term_last = (tap == 2'd2);
    term_element = element;
  end

  // channel bank, Q14.1 saturated
  function automatic logic [15:0] saturate(input logic signed [33:0] value);
    logic signed [33:0] shifted;
    shifted = value >>> 13;
    if (shifted > 34'sd32767) begin
      return 16'h7fff;
    end else if (shifted < -34'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  assign write_last = result_valid && result_element == 3'd7;

  // each element is written under a constant index: a variable part-select
  // here came out of read_slang and write_verilog with a negative base
  always_ff @(posedge clk) begin
    for (int element = 0; element < 8; element++) begin
      if (result_valid && result_element == 3'(element)) begin
        channel[32*element +: 16] <= saturate(result_re);
        channel[32*element+16 +: 16] <= saturate(result_im);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      channel_valid <= 1'b0;
    end else if (write_last) begin
      channel_valid <= 1'b1;
    end else if (channel_take) begin
      channel_valid <= 1'b0;
    end
  end

endmodule
