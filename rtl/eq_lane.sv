module eq_lane #(
  parameter int CMAC_ENGINES = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   lane_id,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         pil_valid,
  input  logic [143:0] pil_data,
  output logic         pil_credit,
  input  logic         dat_valid,
  input  logic [191:0] dat_data,
  output logic         dat_credit,
  input  logic         bc_valid,
  input  logic [3:0]   bc_symbol,
  input  logic [191:0] bc_coef,
  input  logic         cov_valid,
  input  logic [5:0]   cov_addr,
  input  logic [255:0] cov_data,
  output logic         res_valid,
  output logic [127:0] res_data,
  input  logic         res_pop,
  output logic         sts_coef_free,
  output logic         sts_slot_done
);

  // reset at the pin, then one stage for fan-out
  logic rst_pin;
  logic rst;

  always_ff @(posedge clk) begin
    rst_pin <= ~rst_n;
    rst <= rst_pin;
  end

  // scan chains are stitched after placement
  assign scan_out = 4'b0;

  // input pin registers
  logic [1:0]   lane_id_q;
  logic         pil_valid_q;
  logic [1:0]   pil_dmrs_q;
  logic [2:0]   pil_exponent_q;
  logic [127:0] pil_payload_q;
  logic         dat_valid_q;
  logic [191:0] dat_data_q;
  logic         bc_valid_q;
  logic [3:0]   bc_symbol_q;
  logic [191:0] bc_coef_q;
  logic         cov_valid_q;
  logic [5:0]   cov_addr_q;
  logic [255:0] cov_data_q;
  logic         res_pop_q;

  always_ff @(posedge clk) begin
    lane_id_q <= lane_id;
    pil_valid_q <= pil_valid & ~rst;
    pil_dmrs_q <= pil_data[142:141];
    pil_exponent_q <= pil_data[130:128];
    pil_payload_q <= pil_data[127:0];
    dat_valid_q <= dat_valid & ~rst;
    dat_data_q <= dat_data;
    bc_valid_q <= bc_valid & ~rst;
    bc_symbol_q <= bc_symbol;
    bc_coef_q <= bc_coef;
    cov_valid_q <= cov_valid & ~rst;
    cov_addr_q <= cov_addr;
    cov_data_q <= cov_data;
    res_pop_q <= res_pop & ~rst;
  end

  // datapath handshakes
  logic         grp_valid;
  logic         grp_ready;
  logic [127:0] grp_pilot0;
  logic [127:0] grp_pilot1;
  logic [127:0] grp_pilot2;
  logic [2:0]   grp_exponent0;
  logic [2:0]   grp_exponent1;
  logic [2:0]   grp_exponent2;
  logic [191:0] grp_coef;
  logic [255:0] grp_cov;
  logic         beat_valid;
  logic         beat_ready;
  logic [191:0] beat_data;
  logic         result_valid;
  logic         result_ready;
  logic [127:0] result_word;

  // control to stores
  logic         fetch_start;
  logic [7:0]   fetch_group;
  logic [5:0]   fetch_block;
  logic [1:0]   fetch_position;
  logic         pilot_fetched;
  logic         cov_fetched;
  logic [1:0]   coef_loaded;
  logic         coef_select;
  logic         slot_start;
  logic         coef_release;
  logic         slot_release;
  logic         pilot_taken;
  logic         group_used;

  eq_pilot_store u_pilot_store (
    .clk            (clk),
    .rst            (rst),
    .test_mode      (test_mode),
    .word_valid     (pil_valid_q),
    .word_dmrs      (pil_dmrs_q),
    .word_exponent  (pil_exponent_q),
    .word_payload   (pil_payload_q),
    .word_taken     (pilot_taken),
    .fetch_start    (fetch_start),
    .fetch_group    (fetch_group),
    .fetch_block    (fetch_block),
    .fetch_position (fetch_position),
    .fetch_done     (pilot_fetched),
    .pilot0         (grp_pilot0),
    .pilot1         (grp_pilot1),
    .pilot2         (grp_pilot2),
    .exponent0      (grp_exponent0),
    .exponent1      (grp_exponent1),
    .exponent2      (grp_exponent2),
    .slot_release   (slot_release)
  );

  eq_cov_store u_cov_store (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .write_valid   (cov_valid_q),
    .write_address (cov_addr_q),
    .write_data    (cov_data_q),
    .fetch_start   (fetch_start),
    .fetch_block   (fetch_block),
    .fetch_done    (cov_fetched),
    .inverse       (grp_cov)
  );

  eq_coef_buffer u_coef_buffer (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .load_valid   (bc_valid_q),
    .load_symbol  (bc_symbol_q),
    .load_coef    (bc_coef_q),
    .loaded       (coef_loaded),
    .slot_start   (slot_start),
    .release_set  (coef_release),
    .select       (coef_select),
    .coef         (grp_coef)
  );

  eq_data_buffer u_data_buffer (
    .clk        (clk),
    .rst        (rst),
    .test_mode  (test_mode),
    .in_valid   (dat_valid_q),
    .in_beat    (dat_data_q),
    .out_valid  (beat_valid),
    .out_ready  (beat_ready),
    .out_beat   (beat_data),
    .group_used (group_used)
  );

  eq_result_buffer u_result_buffer (
    .clk        (clk),
    .rst        (rst),
    .test_mode  (test_mode),
    .in_valid   (result_valid),
    .in_ready   (result_ready),
    .in_word    (result_word),
    .pop        (res_pop_q),
    .out_valid  (res_valid),
    .out_word   (res_data)
  );

  eq_lane_control u_control (
    .clk            (clk),
    .rst            (rst),
    .lane_id        (lane_id_q),
    .slot_start     (slot_start),
    .coef_loaded    (coef_loaded),
    .pilot_fetched  (pilot_fetched),
    .cov_fetched    (cov_fetched),
    .fetch_start    (fetch_start),
    .fetch_group    (fetch_group),
    .fetch_block    (fetch_block),
    .fetch_position (fetch_position),
    .coef_select    (coef_select),
    .grp_valid      (grp_valid),
    .grp_ready      (grp_ready),
    .coef_release   (coef_release),
    .slot_release   (slot_release)
  );

  eq_lane_datapath #(
    .CMAC_ENGINES (CMAC_ENGINES)
  ) u_datapath (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .grp_valid     (grp_valid),
    .grp_ready     (grp_ready),
    .grp_pilot0    (grp_pilot0),
    .grp_pilot1    (grp_pilot1),
    .grp_pilot2    (grp_pilot2),
    .grp_exponent0 (grp_exponent0),
    .grp_exponent1 (grp_exponent1),
    .grp_exponent2 (grp_exponent2),
    .grp_coef      (grp_coef),
    .grp_cov       (grp_cov),
    .dat_valid     (beat_valid),
    .dat_ready     (beat_ready),
    .dat_beat      (beat_data),
    .res_valid     (result_valid),
    .res_ready     (result_ready),
    .res_word      (result_word)
  );

  // output pin registers
  always_ff @(posedge clk) begin
    pil_credit <= pilot_taken & ~rst;
    dat_credit <= group_used & ~rst;
    sts_coef_free <= coef_release & ~rst;
    sts_slot_done <= slot_release & ~rst;
  end

endmodule
