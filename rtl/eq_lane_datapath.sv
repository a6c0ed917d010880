module eq_lane_datapath #(
  parameter int CMAC_ENGINES = 1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         grp_valid,
  output logic         grp_ready,
  input  logic [127:0] grp_pilot0,
  input  logic [127:0] grp_pilot1,
  input  logic [127:0] grp_pilot2,
  input  logic [2:0]   grp_exponent0,
  input  logic [2:0]   grp_exponent1,
  input  logic [2:0]   grp_exponent2,
  input  logic [191:0] grp_coef,
  input  logic [255:0] grp_cov,
  input  logic         dat_valid,
  output logic         dat_ready,
  input  logic [191:0] dat_beat,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_word
);

  // no clock gates in the datapath, so test_mode has no load here
  logic unused_test_mode;

  assign unused_test_mode = test_mode;

  logic         channel_valid;
  logic         channel_take;
  logic [255:0] channel;
  logic         filter_free;
  logic         filter_load;
  logic [255:0] filter;
  logic [11:0]  filter_shift;

  // product terms of the interpolator and the final stage
  logic               interp_request;
  logic               interp_grant;
  logic signed [15:0] interp_a_re;
  logic signed [15:0] interp_a_im;
  logic signed [11:0] interp_b_re;
  logic signed [11:0] interp_b_im;
  logic [2:0]         interp_shift;
  logic               interp_first;
  logic               interp_last;
  logic [2:0]         interp_element;
  logic               final_request;
  logic               final_grant;
  logic signed [15:0] final_a_re;
  logic signed [15:0] final_a_im;
  logic signed [11:0] final_b_re;
  logic signed [11:0] final_b_im;
  logic               final_first;
  logic               final_last;
  logic [7:0]         final_tag;
  logic               result_valid;
  logic signed [33:0] result_re;
  logic signed [33:0] result_im;
  logic [9:0]         result_tag;

  eq_wiener_interp u_interp (
    .clk            (clk),
    .rst            (rst),
    .grp_valid      (grp_valid),
    .grp_accept     (grp_valid && grp_ready),
    .grp_pilot0     (grp_pilot0),
    .grp_pilot1     (grp_pilot1),
    .grp_pilot2     (grp_pilot2),
    .grp_exponent0  (grp_exponent0),
    .grp_exponent1  (grp_exponent1),
    .grp_exponent2  (grp_exponent2),
    .grp_coef       (grp_coef),
    .term_request   (interp_request),
    .term_grant     (interp_grant),
    .term_a_re      (interp_a_re),
    .term_a_im      (interp_a_im),
    .term_b_re      (interp_b_re),
    .term_b_im      (interp_b_im),
    .term_shift     (interp_shift),
    .term_first     (interp_first),
    .term_last      (interp_last),
    .term_element   (interp_element),
    .result_valid   (result_valid && result_tag[8] && !result_tag[9]),
    .result_element (result_tag[2:0]),
    .result_re      (result_re),
    .result_im      (result_im),
    .channel_valid  (channel_valid),
    .channel_take   (channel_take),
    .channel        (channel)
  );

  eq_update_engine #(
    .CMAC_ENGINES (CMAC_ENGINES)
  ) u_update (
    .clk           (clk),
    .rst           (rst),
    .channel_valid (channel_valid),
    .channel_take  (channel_take),
    .channel       (channel),
    .cov           (grp_cov),
    .cov_release   (grp_ready),
    .filter_free   (filter_free),
    .filter_load   (filter_load),
    .filter        (filter),
    .filter_shift  (filter_shift)
  );

  eq_final_stage u_final (
    .clk          (clk),
    .rst          (rst),
    .filter_free  (filter_free),
    .filter_load  (filter_load),
    .filter       (filter),
    .filter_shift (filter_shift),
    .dat_valid    (dat_valid),
    .dat_ready    (dat_ready),
    .dat_beat     (dat_beat),
    .term_request (final_request),
    .term_grant   (final_grant),
    .term_a_re    (final_a_re),
    .term_a_im    (final_a_im),
    .term_b_re    (final_b_re),
    .term_b_im    (final_b_im),
    .term_first   (final_first),
    .term_last    (final_last),
    .term_tag     (final_tag),
    .result_valid (result_valid && result_tag[8] && result_tag[9]),
    .result_tag   (result_tag[7:0]),
    .result_re    (result_re),
    .result_im    (result_im),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_word     (res_word)
  );

  // one multiplier for both units, granted a whole accumulation at a time and
  // alternating between them when both ask
  logic locked;
  logic owner_final;
  logic pick_final;

  always_comb begin
    if (locked) begin
      pick_final = owner_final;
    end else if (interp_request && final_request) begin
      pick_final = !owner_final;
    end else begin
      pick_final = final_request;
    end
  end

  assign final_grant = pick_final && final_request;
  assign interp_grant = !pick_final && interp_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      locked <= 1'b0;
      owner_final <= 1'b0;
    end else if (final_grant) begin
      locked <= !final_last;
      owner_final <= 1'b1;
    end else if (interp_grant) begin
      locked <= !interp_last;
      owner_final <= 1'b0;
    end
  end

  eq_cmac #(
    .A_BITS     (16),
    .B_BITS     (12),
    .SHIFT_BITS (3),
    .ACC_BITS   (34),
    .TAG_BITS   (10),
    .PRELOAD    (1'b0)
  ) u_cmac (
    .clk           (clk),
    .rst           (rst),
    .in_valid      (final_grant || interp_grant),
    .in_a_re       (pick_final ? final_a_re : interp_a_re),
    .in_a_im       (pick_final ? final_a_im : interp_a_im),
    .in_b_re       (pick_final ? final_b_re : interp_b_re),
    .in_b_im       (pick_final ? final_b_im : interp_b_im),
    .in_conj_a     (pick_final),
    .in_conj_b     (1'b0),
    .in_first      (pick_final ? final_first : interp_first),
    .in_subtract   (1'b0),
    .in_shift      (pick_final ? 3'd0 : interp_shift),
    .in_tag        (pick_final ? {1'b1, final_last, final_tag} : {1'b0, interp_last, 5'd0, interp_element}),
    .preload_tag   (),
    .preload_re    (34'sd0),
    .preload_im    (34'sd0),
    .out_valid     (result_valid),
    .out_re        (result_re),
    .out_im        (result_im),
    .out_tag       (result_tag)
  );

endmodule
