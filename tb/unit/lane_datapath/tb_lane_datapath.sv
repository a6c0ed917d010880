module tb_lane_datapath;

  parameter int CMAC_ENGINES = 2;

  localparam int MAX_GROUPS = 1024;
  localparam int TIMEOUT = 400000;

  logic         clk;
  logic         rst;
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
  logic         dat_valid;
  logic         dat_ready;
  logic [191:0] dat_beat;
  logic         res_valid;
  logic         res_ready;
  logic [127:0] res_word;

  eq_lane_datapath #(
    .CMAC_ENGINES (CMAC_ENGINES)
  ) dut (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (1'b0),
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
    .dat_valid     (dat_valid),
    .dat_ready     (dat_ready),
    .dat_beat      (dat_beat),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_word      (res_word)
  );

  // group word: cov, coef, exponents (3 x 4 bits), pilots 2..0
  logic [1023:0] groups [MAX_GROUPS];
  logic [191:0]  beats [2 * MAX_GROUPS];
  logic [127:0]  expected [2 * MAX_GROUPS];

  int count;
  int stall;
  int group_index;
  int beat_index;
  int word_index;
  int errors;
  int cycle;
  int accept_cycle [MAX_GROUPS];
  int first_valid_cycle [MAX_GROUPS];
  int first_word_cycle [MAX_GROUPS];
  int group_seen;
  int group_gap;
  int data_gap;
  int ready_chance;

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  initial begin
    if (!$value$plusargs("count=%d", count)) begin
      count = 16;
    end
    if (!$value$plusargs("stall=%d", stall)) begin
      stall = 0;
    end
    group_gap = (stall == 0) ? 0 : 30;
    data_gap = (stall == 0) ? 0 : (stall == 1) ? 40 : 70;
    ready_chance = (stall == 0) ? 100 : (stall == 1) ? 60 : 15;
    $readmemh("groups.hex", groups);
    $readmemh("beats.hex", beats);
    $readmemh("expected.hex", expected);
  end

  function automatic logic chance(input int percent);
    return ($urandom % 100) < percent;
  endfunction

  // group source: stable while valid and not ready, random gaps when stalling
  logic [1023:0] group_word;

  assign group_word = groups[group_index];

  always_comb begin
    grp_pilot0 = group_word[127:0];
    grp_pilot1 = group_word[255:128];
    grp_pilot2 = group_word[383:256];
    grp_exponent0 = group_word[386:384];
    grp_exponent1 = group_word[390:388];
    grp_exponent2 = group_word[394:392];
    grp_coef = group_word[587:396];
    grp_cov = group_word[843:588];
    dat_beat = beats[beat_index];
  end

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      grp_valid <= 1'b0;
      dat_valid <= 1'b0;
      res_ready <= 1'b0;
      group_index <= 0;
      beat_index <= 0;
      word_index <= 0;
      group_seen <= -1;
    end else begin
      if (grp_valid && grp_ready) begin
        accept_cycle[group_index] <= cycle;
        group_index <= group_index + 1;
        grp_valid <= (group_index + 1 < count) && !chance(group_gap);
      end else if (!grp_valid) begin
        grp_valid <= (group_index < count) && !chance(group_gap);
      end
      if (grp_valid && group_seen != group_index) begin
        first_valid_cycle[group_index] <= cycle;
        group_seen <= group_index;
      end

      if (dat_valid && dat_ready) begin
        beat_index <= beat_index + 1;
        dat_valid <= (beat_index + 1 < 2 * count) && !chance(data_gap);
      end else if (!dat_valid) begin
        dat_valid <= (beat_index < 2 * count) && !chance(data_gap);
      end

      res_ready <= chance(ready_chance);
      if (res_valid && res_ready) begin
        if (res_word !== expected[word_index]) begin
          if (errors < 10) begin
            $display("FAIL word %0d of group %0d: got %032x expected %032x", word_index, word_index / 2, res_word, expected[word_index]);
          end
          errors <= errors + 1;
        end
        if (word_index % 2 == 0) begin
          first_word_cycle[word_index / 2] <= cycle;
        end
        word_index <= word_index + 1;
      end
    end
  end

  // protocol checks on the datapath's outputs
  logic [127:0] held_word;
  logic         held;

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
    end else begin
      held <= res_valid && !res_ready;
      held_word <= res_word;
      if (held && (!res_valid || res_word !== held_word)) begin
        $display("FAIL result word changed while not taken at cycle %0d", cycle);
        errors <= errors + 1;
      end
      if ((^{grp_ready, dat_ready, res_valid}) === 1'bx) begin
        $display("FAIL unknown handshake output at cycle %0d", cycle);
        errors <= errors + 1;
      end
      if (grp_ready && !grp_valid) begin
        $display("FAIL grp_ready without grp_valid at cycle %0d", cycle);
        errors <= errors + 1;
      end
      if (dat_ready && !dat_valid) begin
        $display("FAIL dat_ready without dat_valid at cycle %0d", cycle);
        errors <= errors + 1;
      end
    end
  end

  initial begin
    errors = 0;
    cycle = 0;
    rst = 1'b1;
    repeat (5) @(posedge clk);
    rst = 1'b0;
    while (word_index < 2 * count && cycle < TIMEOUT) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    if (word_index != 2 * count) begin
      $display("FAIL timeout with %0d of %0d words", word_index, 2 * count);
      errors = errors + 1;
    end
    if (res_valid) begin
      $display("FAIL extra result word");
      errors = errors + 1;
    end
    begin
      int period_max;
      int period_sum;
      int latency_max;
      int latency;
      period_max = 0;
      period_sum = 0;
      latency_max = 0;
      for (int index = 8; index < count; index++) begin
        period_sum = period_sum + accept_cycle[index] - accept_cycle[index - 1];
        if (accept_cycle[index] - accept_cycle[index - 1] > period_max) begin
          period_max = accept_cycle[index] - accept_cycle[index - 1];
        end
      end
      for (int index = 0; index < count; index++) begin
        latency = first_word_cycle[index] - first_valid_cycle[index];
        if (latency > latency_max) begin
          latency_max = latency;
        end
      end
      $display("RESULT engines %0d stall %0d groups %0d words %0d errors %0d period_max %0d period_mean %0d latency_first %0d latency_max %0d",
               CMAC_ENGINES, stall, count, word_index, errors, period_max, (count > 8) ? period_sum / (count - 8) : 0,
               first_word_cycle[0] - first_valid_cycle[0], latency_max);
    end
    $finish;
  end

endmodule
