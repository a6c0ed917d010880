module birjand_eq (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         pilot_valid,
  output logic         pilot_ready,
  input  logic [143:0] pilot_data,
  output logic         data_req_valid,
  input  logic         data_req_ready,
  output logic [13:0]  data_req_addr,
  input  logic         data_rsp_valid,
  input  logic [191:0] data_rsp_data,
  output logic         dmp_valid,
  output logic [127:0] dmp_data,
  output logic [3:0]   dmp_symbol,
  output logic         dmp_last,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [3:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [21:0]  scan_in,
  output logic [21:0]  scan_out
);

  // resets
  logic core_rst_n;
  logic core_up;
  logic core_up_clk;
  logic reg_port_rst_n;

  eq_top_reset u_reset (
    .clk            (clk),
    .reg_clk        (reg_clk),
    .test_mode      (test_mode),
    .rst_n          (rst_n),
    .reg_rst_n      (reg_rst_n),
    .core_rst_n     (core_rst_n),
    .core_up        (core_up),
    .core_up_clk    (core_up_clk),
    .reg_port_rst_n (reg_port_rst_n)
  );

  // lane and tracker nets
  logic [3:0]          lane_pil_valid;
  logic [143:0]        pil_data;
  logic [3:0]          lane_pil_credit;
  logic [3:0]          lane_dat_valid;
  logic [191:0]        dat_data;
  logic [3:0]          lane_dat_credit;
  logic [3:0]          lane_bc_valid;
  logic [3:0][3:0]     lane_bc_symbol;
  logic [3:0][191:0]   lane_bc_coef;
  logic [3:0]          lane_cov_valid;
  logic [3:0][5:0]     lane_cov_addr;
  logic [3:0][255:0]   lane_cov_data;
  logic [3:0]          lane_res_valid;
  logic [3:0][127:0]   lane_res_data;
  logic [3:0]          lane_res_pop;
  logic [3:0]          lane_coef_free;
  logic [3:0]          lane_slot_done;
  logic [3:0][3:0]     lane_scan_out;

  logic                tracker_pil_valid;
  logic                tracker_pil_credit;
  logic                tracker_coef_free;
  logic                tracker_slot_done;
  logic                tracker_bc_valid;
  logic [3:0]          tracker_bc_symbol;
  logic [191:0]        tracker_bc_coef;
  logic                tracker_cov_valid;
  logic [7:0]          tracker_cov_rb;
  logic [255:0]        tracker_cov_data;
  logic [3:0]          tracker_scan_out;
  logic [15:0]         cfg_regularization;
  logic [15:0]         cfg_wiener_noise;
  logic                cfg_freeze;

  logic                seen_bc_valid;
  logic [3:0]          seen_bc_symbol;
  logic [15:0]         slot_count;
  logic [15:0]         drop_count;

  // pilot intake and dealing
  eq_top_intake u_intake (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .core_up            (core_up),
    .core_up_clk        (core_up_clk),
    .pilot_valid        (pilot_valid),
    .pilot_data         (pilot_data),
    .pilot_ready        (pilot_ready),
    .lane_pil_valid     (lane_pil_valid),
    .pil_data           (pil_data),
    .lane_pil_credit    (lane_pil_credit),
    .tracker_pil_valid  (tracker_pil_valid),
    .tracker_pil_credit (tracker_pil_credit),
    .drop_count         (drop_count)
  );

  // symbol data fetch
  eq_top_fetch u_fetch (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .core_up         (core_up),
    .core_up_clk     (core_up_clk),
    .bc_valid        (seen_bc_valid),
    .bc_symbol       (seen_bc_symbol),
    .data_req_valid  (data_req_valid),
    .data_req_ready  (data_req_ready),
    .data_req_addr   (data_req_addr),
    .data_rsp_valid  (data_rsp_valid),
    .data_rsp_data   (data_rsp_data),
    .lane_dat_valid  (lane_dat_valid),
    .dat_data        (dat_data),
    .lane_dat_credit (lane_dat_credit)
  );

  // coefficient broadcast and covariance routing
  eq_top_broadcast u_broadcast (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .tracker_bc_valid  (tracker_bc_valid),
    .tracker_bc_symbol (tracker_bc_symbol),
    .tracker_bc_coef   (tracker_bc_coef),
    .tracker_cov_valid (tracker_cov_valid),
    .tracker_cov_rb    (tracker_cov_rb),
    .tracker_cov_data  (tracker_cov_data),
    .seen_bc_valid     (seen_bc_valid),
    .seen_bc_symbol    (seen_bc_symbol),
    .lane_bc_valid     (lane_bc_valid),
    .lane_bc_symbol    (lane_bc_symbol),
    .lane_bc_coef      (lane_bc_coef),
    .lane_cov_valid    (lane_cov_valid),
    .lane_cov_addr     (lane_cov_addr),
    .lane_cov_data     (lane_cov_data)
  );

  // result merge
  eq_top_merge u_merge (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .core_up        (core_up),
    .lane_res_valid (lane_res_valid),
    .lane_res_data  (lane_res_data),
    .lane_res_pop   (lane_res_pop),
    .dmp_valid      (dmp_valid),
    .dmp_data       (dmp_data),
    .dmp_symbol     (dmp_symbol),
    .dmp_last       (dmp_last),
    .slot_count     (slot_count)
  );

  // lane status to the tracker
  eq_top_status u_status (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .lane_coef_free    (lane_coef_free),
    .lane_slot_done    (lane_slot_done),
    .tracker_coef_free (tracker_coef_free),
    .tracker_slot_done (tracker_slot_done)
  );

  // register port and crossing
  logic        reg_request;
  logic [2:0]  hold_addr;
  logic        hold_write;
  logic [15:0] hold_wdata;
  logic        core_acknowledge;
  logic        core_request_seen;
  logic [15:0] core_rdata;

  eq_top_reg_port u_reg_port (
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_port_rst_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .core_up      (core_up),
    .request      (reg_request),
    .hold_addr    (hold_addr),
    .hold_write   (hold_write),
    .hold_wdata   (hold_wdata),
    .acknowledge  (core_acknowledge),
    .request_seen (core_request_seen),
    .core_rdata   (core_rdata)
  );

  eq_top_config u_config (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .core_up_clk        (core_up_clk),
    .request            (reg_request),
    .hold_addr          (hold_addr),
    .hold_write         (hold_write),
    .hold_wdata         (hold_wdata),
    .acknowledge        (core_acknowledge),
    .request_seen       (core_request_seen),
    .core_rdata         (core_rdata),
    .slot_count         (slot_count),
    .drop_count         (drop_count),
    .cfg_regularization (cfg_regularization),
    .cfg_wiener_noise   (cfg_wiener_noise),
    .cfg_freeze         (cfg_freeze)
  );

  // lanes
  eq_lane u_lane0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .lane_id       (2'd0),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[5:2]),
    .scan_out      (lane_scan_out[0]),
    .pil_valid     (lane_pil_valid[0]),
    .pil_data      (pil_data),
    .pil_credit    (lane_pil_credit[0]),
    .dat_valid     (lane_dat_valid[0]),
    .dat_data      (dat_data),
    .dat_credit    (lane_dat_credit[0]),
    .bc_valid      (lane_bc_valid[0]),
    .bc_symbol     (lane_bc_symbol[0]),
    .bc_coef       (lane_bc_coef[0]),
    .cov_valid     (lane_cov_valid[0]),
    .cov_addr      (lane_cov_addr[0]),
    .cov_data      (lane_cov_data[0]),
    .res_valid     (lane_res_valid[0]),
    .res_data      (lane_res_data[0]),
    .res_pop       (lane_res_pop[0]),
    .sts_coef_free (lane_coef_free[0]),
    .sts_slot_done (lane_slot_done[0])
  );

  eq_lane u_lane1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .lane_id       (2'd1),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[9:6]),
    .scan_out      (lane_scan_out[1]),
    .pil_valid     (lane_pil_valid[1]),
    .pil_data      (pil_data),
    .pil_credit    (lane_pil_credit[1]),
    .dat_valid     (lane_dat_valid[1]),
    .dat_data      (dat_data),
    .dat_credit    (lane_dat_credit[1]),
    .bc_valid      (lane_bc_valid[1]),
    .bc_symbol     (lane_bc_symbol[1]),
    .bc_coef       (lane_bc_coef[1]),
    .cov_valid     (lane_cov_valid[1]),
    .cov_addr      (lane_cov_addr[1]),
    .cov_data      (lane_cov_data[1]),
    .res_valid     (lane_res_valid[1]),
    .res_data      (lane_res_data[1]),
    .res_pop       (lane_res_pop[1]),
    .sts_coef_free (lane_coef_free[1]),
    .sts_slot_done (lane_slot_done[1])
  );

  eq_lane u_lane2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .lane_id       (2'd2),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[13:10]),
    .scan_out      (lane_scan_out[2]),
    .pil_valid     (lane_pil_valid[2]),
    .pil_data      (pil_data),
    .pil_credit    (lane_pil_credit[2]),
    .dat_valid     (lane_dat_valid[2]),
    .dat_data      (dat_data),
    .dat_credit    (lane_dat_credit[2]),
    .bc_valid      (lane_bc_valid[2]),
    .bc_symbol     (lane_bc_symbol[2]),
    .bc_coef       (lane_bc_coef[2]),
    .cov_valid     (lane_cov_valid[2]),
    .cov_addr      (lane_cov_addr[2]),
    .cov_data      (lane_cov_data[2]),
    .res_valid     (lane_res_valid[2]),
    .res_data      (lane_res_data[2]),
    .res_pop       (lane_res_pop[2]),
    .sts_coef_free (lane_coef_free[2]),
    .sts_slot_done (lane_slot_done[2])
  );

  eq_lane u_lane3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .lane_id       (2'd3),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[17:14]),
    .scan_out      (lane_scan_out[3]),
    .pil_valid     (lane_pil_valid[3]),
    .pil_data      (pil_data),
    .pil_credit    (lane_pil_credit[3]),
    .dat_valid     (lane_dat_valid[3]),
    .dat_data      (dat_data),
    .dat_credit    (lane_dat_credit[3]),
    .bc_valid      (lane_bc_valid[3]),
    .bc_symbol     (lane_bc_symbol[3]),
    .bc_coef       (lane_bc_coef[3]),
    .cov_valid     (lane_cov_valid[3]),
    .cov_addr      (lane_cov_addr[3]),
    .cov_data      (lane_cov_data[3]),
    .res_valid     (lane_res_valid[3]),
    .res_data      (lane_res_data[3]),
    .res_pop       (lane_res_pop[3]),
    .sts_coef_free (lane_coef_free[3]),
    .sts_slot_done (lane_slot_done[3])
  );

  // tracker
  eq_tracker u_tracker (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[21:18]),
    .scan_out           (tracker_scan_out),
    .pil_valid          (tracker_pil_valid),
    .pil_data           (pil_data),
    .pil_credit         (tracker_pil_credit),
    .cfg_regularization (cfg_regularization),
    .cfg_wiener_noise   (cfg_wiener_noise),
    .cfg_freeze         (cfg_freeze),
    .sts_coef_free      (tracker_coef_free),
    .sts_slot_done      (tracker_slot_done),
    .bc_valid           (tracker_bc_valid),
    .bc_symbol          (tracker_bc_symbol),
    .bc_coef            (tracker_bc_coef),
    .cov_valid          (tracker_cov_valid),
    .cov_rb             (tracker_cov_rb),
    .cov_data           (tracker_cov_data)
  );

  // scan chains
  // the top level's own chains are stitched after placement
  assign scan_out[1:0] = 2'b00;
  assign scan_out[5:2] = lane_scan_out[0];
  assign scan_out[9:6] = lane_scan_out[1];
  assign scan_out[13:10] = lane_scan_out[2];
  assign scan_out[17:14] = lane_scan_out[3];
  assign scan_out[21:18] = tracker_scan_out;

endmodule
