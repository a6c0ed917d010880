`timescale 1ns/1ps

module birjand_eq_four_state_tb;

  localparam real CORE_PERIOD_NS = 1.01725;
  localparam real REG_PERIOD_NS = 4.069;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 8;
  localparam int CORE_UP_CYCLES = 24;
  localparam int MARGIN_CYCLES = 8;
  localparam int REG_SETTLE_CYCLES = 8;
  localparam int PRE_RESET_CYCLES = 4;
  localparam int MAX_WATCHED = 1024;

  // clocks
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #0.7;
    forever begin
      #(REG_PERIOD_NS / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  // idle inputs
  // Data inputs are driven unknown while their strobes are low, so any path
  // from data into control shows up as an unknown control signal.
  logic         rst_n = 1'b1;
  logic         reg_rst_n = 1'b1;
  logic         pilot_valid = 1'b0;
  logic [143:0] pilot_data = 'x;
  logic         data_req_ready = 1'b1;
  logic         data_rsp_valid = 1'b0;
  logic [191:0] data_rsp_data = 'x;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'bx;
  logic [3:0]   reg_addr = 'x;
  logic [31:0]  reg_wdata = 'x;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [21:0]  scan_in = 'x;

  logic         pilot_ready;
  logic         data_req_valid;
  logic [13:0]  data_req_addr;
  logic         dmp_valid;
  logic [127:0] dmp_data;
  logic [3:0]   dmp_symbol;
  logic         dmp_last;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [21:0]  scan_out;

  birjand_eq dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .pilot_valid    (pilot_valid),
    .pilot_ready    (pilot_ready),
    .pilot_data     (pilot_data),
    .data_req_valid (data_req_valid),
    .data_req_ready (data_req_ready),
    .data_req_addr  (data_req_addr),
    .data_rsp_valid (data_rsp_valid),
    .data_rsp_data  (data_rsp_data),
    .dmp_valid      (dmp_valid),
    .dmp_data       (dmp_data),
    .dmp_symbol     (dmp_symbol),
    .dmp_last       (dmp_last),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // watched signals
  // checking is also read by the clock gate and memory models, which add
  // every unknown enable or memory control to model_faults
  bit     checking = 1'b0;
  bit     in_reset = 1'b0;
  int     model_faults = 0;
  int     watched = 0;
  string  names [MAX_WATCHED];
  string  kinds [MAX_WATCHED];
  int     samples [MAX_WATCHED];
  int     faults [MAX_WATCHED];
  real    first_fault [MAX_WATCHED];
  string  first_value [MAX_WATCHED];

  task automatic sample(input int index, input bit bad, input string value);
    samples[index] = samples[index] + 1;
    if (bad) begin
      if (faults[index] == 0) begin
        first_fault[index] = $realtime;
        first_value[index] = value;
      end
      faults[index] = faults[index] + 1;
    end
  endtask

  `include "four_state_watch.svh"

  // reset and window
  int     window_cycles = 1000;
  real    reset_start;
  real    core_release;
  real    reg_release;
  real    window_start;

  initial begin
    void'($value$plusargs("cycles=%d", window_cycles));

    // both resets together at their minimum lengths, released asynchronously
    repeat (PRE_RESET_CYCLES) @(posedge clk);
    #(CORE_PERIOD_NS / 4.0);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    in_reset = 1'b1;
    reset_start = $realtime;

    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #(CORE_PERIOD_NS / 3.0);
        rst_n = 1'b1;
        in_reset = 1'b0;
        core_release = $realtime;
        repeat (CORE_UP_CYCLES + MARGIN_CYCLES) @(posedge clk);
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        #(REG_PERIOD_NS / 3.0);
        reg_rst_n = 1'b1;
        reg_release = $realtime;
        repeat (REG_SETTLE_CYCLES) @(posedge reg_clk);
      end
    join

    @(posedge clk);
    checking = 1'b1;
    window_start = $realtime;
    repeat (window_cycles) @(negedge clk);
    #(CORE_PERIOD_NS / 4.0);
    checking = 1'b0;
    report();
    $finish;
  end

  // results
  task automatic report();
    int failed;
    string verdict;
    failed = 0;
    $display("resets fall at %.3f ns, rst_n rises at %.3f ns, reg_rst_n rises at %.3f ns", reset_start, core_release, reg_release);
    $display("window from %.3f ns for %0d clk cycles", window_start, window_cycles);
    for (int index = 0; index < watched; index++) begin
      if (kinds[index] == "info") begin
        verdict = "not judged";
      end else if (samples[index] == 0) begin
        verdict = "FAIL (never sampled)";
        failed = failed + 1;
      end else if (faults[index] != 0) begin
        verdict = $sformatf("FAIL (first at %.3f ns: %s)", first_fault[index], first_value[index]);
        failed = failed + 1;
      end else begin
        verdict = "pass";
      end
      $display("%-9s %-58s samples %5d  bad %5d  %s", kinds[index], names[index], samples[index], faults[index], verdict);
    end
    verdict = model_faults == 0 ? "pass" : "FAIL";
    $display("%-9s %-58s samples %5s  bad %5d  %s", "model", "clock gate enables and memory controls", "-", model_faults, verdict);
    if (model_faults != 0) begin
      failed = failed + 1;
    end
    if (failed == 0 && watched > 0) begin
      $display("FOUR_STATE PASS (%0d signals)", watched);
    end else begin
      $display("FOUR_STATE FAIL (%0d of %0d checks)", failed, watched + 1);
      $fatal(1, "unknown control signals after reset");
    end
  endtask

endmodule
