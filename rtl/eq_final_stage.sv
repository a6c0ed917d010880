module eq_final_stage (
  input  logic               clk,
  input  logic               rst,
  output logic               filter_free,
  input  logic               filter_load,
  input  logic [255:0]       filter,
  input  logic [11:0]        filter_shift,
  input  logic               dat_valid,
  output logic               dat_ready,
  input  logic [191:0]       dat_beat,
  output logic               term_request,
  input  logic               term_grant,
  output logic signed [15:0] term_a_re,
  output logic signed [15:0] term_a_im,
  output logic signed [11:0] term_b_re,
  output logic signed [11:0] term_b_im,
  output logic               term_first,
  output logic               term_last,
  output logic [7:0]         term_tag,
  input  logic               result_valid,
  input  logic [7:0]         result_tag,
  input  logic signed [33:0] result_re,
  input  logic signed [33:0] result_im,
  output logic               res_valid,
  input  logic               res_ready,
  output logic [127:0]       res_word
);

  // filter bank
  logic [255:0] weights;
  logic [11:0]  shifts;
  logic         loaded;

  assign filter_free = !loaded;

  always_ff @(posedge clk) begin
    if (filter_load) begin
      weights <= filter;
      shifts <= filter_shift;
    end
  end

  // sequencing: count is {subcarrier, layer, antenna}, 16 products a beat
  logic       issuing;
  logic       second_beat;
  logic       word_busy;
  logic [3:0] count;
  logic       start;

  assign start = loaded && !issuing && !word_busy && dat_valid;
  assign term_request = issuing;
  assign dat_ready = issuing && term_grant && count == 4'd15;

  always_ff @(posedge clk) begin
    if (rst) begin
      loaded <= 1'b0;
      issuing <= 1'b0;
      second_beat <= 1'b0;
      word_busy <= 1'b0;
      count <= 4'd0;
    end else begin
      if (filter_load) begin
        loaded <= 1'b1;
      end else if (dat_ready && second_beat) begin
        loaded <= 1'b0;
      end
      if (start) begin
        issuing <= 1'b1;
        count <= 4'd0;
      end else if (dat_ready) begin
        issuing <= 1'b0;
        second_beat <= !second_beat;
      end else if (issuing && term_grant) begin
        count <= count + 4'd1;
      end
      if (start) begin
        word_busy <= 1'b1;
      end else if (res_valid && res_ready) begin
        word_busy <= 1'b0;
      end
    end
  end

  // operands: conj(g_l[a]) times y_s[a]
  logic [2:0] weight_index;
  logic [2:0] data_index;
  logic [5:0] shift;

  always_comb begin
    weight_index = count[2:0];
    term_a_re = weights[32*weight_index +: 16];
    term_a_im = weights[32*weight_index+16 +: 16];
    data_index = {count[3], count[1:0]};
    term_b_re = dat_beat[24*data_index +: 12];
    term_b_im = dat_beat[24*data_index+12 +: 12];
    shift = count[2] ? shifts[11:6] : shifts[5:0];
    term_first = (count[1:0] == 2'd0);
    term_last = (count[1:0] == 2'd3);
    term_tag = {count[3:2], shift};
  end

  // output scaling, 12 fraction bits, saturated
  function automatic logic [15:0] scale(input logic signed [33:0] value, input logic [5:0] amount);
    logic signed [41:0] shifted;
    shifted = (42'(value) <<< 8) >>> amount;
    if (shifted > 42'sd32767) begin
      return 16'h7fff;
    end else if (shifted < -42'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  logic [1:0] element;

  assign element = result_tag[7:6];

  // each element is written under a constant index: a variable part-select
  // here came out of read_slang and write_verilog with a negative base
  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      if (result_valid && element == 2'(index)) begin
        res_word[32*index +: 16] <= scale(result_re, result_tag[5:0]);
        res_word[32*index+16 +: 16] <= scale(result_im, result_tag[5:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else if (result_valid && element == 2'd3) begin
      res_valid <= 1'b1;
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end

endmodule
