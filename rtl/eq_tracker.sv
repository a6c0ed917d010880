module eq_tracker (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [3:0]    scan_in,
  output logic [3:0]    scan_out,

  input  logic          pil_valid,
  input  logic [143:0]  pil_data,
  output logic          pil_credit,

  input  logic [15:0]   cfg_regularization,
  input  logic [15:0]   cfg_wiener_noise,
  input  logic          cfg_freeze,

  input  logic          sts_coef_free,
  input  logic          sts_slot_done,

  output logic          bc_valid,
  output logic [3:0]    bc_symbol,
  output logic [191:0]  bc_coef,

  output logic          cov_valid,
  output logic [7:0]    cov_rb,
  output logic [255:0]  cov_data
);

  // chains are stitched after placement
  assign scan_out = 4'd0;

  // reset taken at the pin, then one stage for fan-out
  logic rst_n_pin;
  logic rst;

  always_ff @(posedge clk) begin
    rst_n_pin <= rst_n;
    rst <= !rst_n_pin;
  end

  // input pins
  logic         pil_valid_pin;
  logic [143:0] pil_data_pin;
  logic [15:0]  regularization_pin;
  logic [15:0]  wiener_noise_pin;
  logic         freeze_pin;
  logic         coef_free_pin;
  logic         slot_done_pin;

  always_ff @(posedge clk) begin
    if (rst) begin
      pil_valid_pin <= 1'b0;
      coef_free_pin <= 1'b0;
      slot_done_pin <= 1'b0;
    end else begin
      pil_valid_pin <= pil_valid;
      coef_free_pin <= sts_coef_free;
      slot_done_pin <= sts_slot_done;
    end
    pil_data_pin <= pil_data;
    regularization_pin <= cfg_regularization;
    wiener_noise_pin <= cfg_wiener_noise;
    freeze_pin <= cfg_freeze;
  end

  // pilot interface
  logic         credit;
  logic         estimate_valid;
  logic         estimate_ready;
  logic         residual_valid;
  logic         residual_ready;
  logic [143:0] head;
  logic [7:0]   head_block;
  logic [1:0]   head_member;
  logic         last_residual;

  eq_trk_pilot_buffer u_pilot_buffer (
    .clk              (clk),
    .rst              (rst),
    .test_mode        (test_mode),
    .in_valid         (pil_valid_pin),
    .in_data_inverted (~pil_data_pin),
    .credit           (credit),
    .estimate_valid   (estimate_valid),
    .estimate_ready   (estimate_ready),
    .residual_valid   (residual_valid),
    .residual_ready   (residual_ready),
    .head             (head),
    .head_block       (head_block),
    .head_member      (head_member),
    .last_residual    (last_residual)
  );

  // doppler correlator
  logic        slot_ready;
  logic        slot_release;
  logic [47:0] correlation_re [2][2];
  logic [47:0] correlation_im [2][2];
  logic [47:0] power [2][2];

  eq_trk_correlator u_correlator (
    .clk            (clk),
    .rst            (rst),
    .test_mode      (test_mode),
    .word_valid     (estimate_valid),
    .word_ready     (estimate_ready),
    .word           (head),
    .word_block     (head_block),
    .word_member    (head_member),
    .slot_ready     (slot_ready),
    .slot_release   (slot_release),
    .correlation_re (correlation_re),
    .correlation_im (correlation_im),
    .power          (power)
  );

  // coefficient solver
  logic         set_room;
  logic         set_push;
  logic [3:0]   set_symbol;
  logic [191:0] set_coef;

  // engine ports
  logic [7:0]   fetch_address;
  logic [68:0]  fetch_data;
  logic [2:1]   wait_ready;
  logic [2:1]   event_pulse;
  logic [6:0]   special_a_index;
  logic [6:0]   special_b_index;
  logic [47:0]  special_a_value;
  logic [47:0]  special_b_value;
  logic [2:0]   wide_index;
  logic [47:0]  wide_re;
  logic [47:0]  wide_im;
  logic         theta_valid;
  logic         theta_layer;
  logic [23:0]  theta_ratio;
  logic [23:0]  theta_real;
  logic         theta_busy;
  logic         out_write;
  logic [3:0]   out_index;
  logic [23:0]  out_re;
  logic [23:0]  out_im;
  logic [3:0]   count;
  logic         rcp_request;
  logic [31:0]  rcp_value;
  logic         rcp_result_valid;
  logic [15:0]  rcp_result_mantissa;
  logic         product_free;
  logic [23:0]  product_multiplicand [2];
  logic [23:0]  product_multiplier [2];
  logic [99:0]  product [2];

  eq_trk_solver u_solver (
    .clk              (clk),
    .rst              (rst),
    .test_mode        (test_mode),
    .cfg_wiener_noise (wiener_noise_pin),
    .slot_ready       (slot_ready),
    .slot_release     (slot_release),
    .correlation_re   (correlation_re),
    .correlation_im   (correlation_im),
    .power            (power),
    .set_room         (set_room),
    .set_push         (set_push),
    .set_symbol       (set_symbol),
    .set_coef         (set_coef),
    .wait_ready       (wait_ready),
    .event_pulse      (event_pulse),
    .fetch_address    (fetch_address),
    .fetch_data       (fetch_data),
    .special_a_index  (special_a_index),
    .special_b_index  (special_b_index),
    .special_a_value  (special_a_value),
    .special_b_value  (special_b_value),
    .wide_index       (wide_index),
    .wide_re          (wide_re),
    .wide_im          (wide_im),
    .theta_valid      (theta_valid),
    .theta_layer      (theta_layer),
    .theta_ratio      (theta_ratio),
    .theta_real       (theta_real),
    .searching        (theta_busy),
    .out_write        (out_write),
    .out_index        (out_index),
    .out_re           (out_re),
    .out_im           (out_im),
    .count            (count)
  );

  // covariance builder
  logic         covariance_allowed;
  logic         covariance_valid;
  logic [7:0]   covariance_rb;
  logic [255:0] covariance_data;
  logic         covariance_complete;

  logic         builder_rcp_request;
  logic [31:0]  builder_rcp_value;
  logic         builder_rcp_result_valid;

  eq_trk_builder u_builder (
    .clk                  (clk),
    .rst                  (rst),
    .test_mode            (test_mode),
    .cfg_regularization   (regularization_pin),
    .residual_valid       (residual_valid),
    .residual_ready       (residual_ready),
    .residual_data        (head[127:0]),
    .covariance_allowed   (covariance_allowed),
    .covariance_valid     (covariance_valid),
    .covariance_rb        (covariance_rb),
    .covariance_data      (covariance_data),
    .slot_complete        (covariance_complete),
    .product_free         (product_free),
    .product_multiplicand (product_multiplicand),
    .product_multiplier   (product_multiplier),
    .product              (product),
    .rcp_request          (builder_rcp_request),
    .rcp_value            (builder_rcp_value),
    .rcp_result_valid     (builder_rcp_result_valid),
    .rcp_result_mantissa  (rcp_result_mantissa)
  );

  // engine of the solver program
  eq_trk_engine u_engine (
    .clk                  (clk),
    .rst                  (rst),
    .test_mode            (test_mode),
    .freeze_input         (freeze_pin),
    .theta_busy           (theta_busy),
    .fetch_address        (fetch_address),
    .fetch_data           (fetch_data),
    .wait_ready           (wait_ready),
    .event_pulse          (event_pulse),
    .special_a_index      (special_a_index),
    .special_b_index      (special_b_index),
    .special_a_value      (special_a_value),
    .special_b_value      (special_b_value),
    .wide_index           (wide_index),
    .wide_re              (wide_re),
    .wide_im              (wide_im),
    .theta_valid          (theta_valid),
    .theta_layer          (theta_layer),
    .theta_ratio          (theta_ratio),
    .theta_real           (theta_real),
    .out_write            (out_write),
    .out_index            (out_index),
    .out_re               (out_re),
    .out_im               (out_im),
    .rcp_request          (rcp_request),
    .rcp_value            (rcp_value),
    .rcp_result_valid     (rcp_result_valid),
    .rcp_result_mantissa  (rcp_result_mantissa),
    .count                (count),
    .product_free         (product_free),
    .product_multiplicand (product_multiplicand),
    .product_multiplier   (product_multiplier),
    .product              (product)
  );

  eq_trk_recip_share u_recip_share (
    .clk                  (clk),
    .rst                  (rst),
    .engine_request       (rcp_request),
    .engine_value         (rcp_value),
    .engine_result_valid  (rcp_result_valid),
    .builder_request      (builder_rcp_request),
    .builder_value        (builder_rcp_value),
    .builder_result_valid (builder_rcp_result_valid),
    .result_mantissa      (rcp_result_mantissa)
  );

  // slot sequencer
  logic         set_valid;
  logic [3:0]   set_symbol_out;
  logic [191:0] set_coef_out;

  eq_trk_sequencer u_sequencer (
    .clk                 (clk),
    .rst                 (rst),
    .test_mode           (test_mode),
    .set_push            (set_push),
    .set_symbol          (set_symbol),
    .set_coef            (set_coef),
    .set_room            (set_room),
    .coef_free           (coef_free_pin),
    .slot_done           (slot_done_pin),
    .covariance_complete (covariance_complete),
    .last_residual       (last_residual),
    .covariance_allowed  (covariance_allowed),
    .bc_valid            (set_valid),
    .bc_symbol           (set_symbol_out),
    .bc_coef             (set_coef_out)
  );

  // output pins; the registers of the two wide words hold their complement,
  // because the kit's flip-flops have only an inverted output, and the pins
  // then need no inverter
  logic [191:0] bc_coef_inverted;
  logic [255:0] cov_data_inverted;

  always_ff @(posedge clk) begin
    if (rst) begin
      pil_credit <= 1'b0;
      bc_valid <= 1'b0;
      bc_symbol <= 4'd0;
      bc_coef_inverted <= '1;
      cov_valid <= 1'b0;
      cov_rb <= 8'd0;
      cov_data_inverted <= '1;
    end else begin
      pil_credit <= credit;
      bc_valid <= set_valid;
      bc_symbol <= set_symbol_out;
      bc_coef_inverted <= ~set_coef_out;
      cov_valid <= covariance_valid;
      cov_rb <= covariance_rb;
      cov_data_inverted <= ~covariance_data;
    end
  end

  assign bc_coef = ~bc_coef_inverted;
  assign cov_data = ~cov_data_inverted;

endmodule
