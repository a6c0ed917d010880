`timescale 1ns/1ps

module eq_lane_port_tb;

  localparam int GROUPS = 165;
  localparam int BLOCKS = 55;
  localparam int ZEROED_GROUPS = 4;
  localparam int WORDS = 2 * GROUPS;

  real period_ns = 1.01725;
  int unsigned seed = 1;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  bit lane_up = 1'b0;
  longint cycle = 0;
  int errors = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(negedge clk) begin
    cycle <= cycle + 1;
  end

  // design
  logic         test_mode = 1'b0;
  logic         pil_valid = 1'b0;
  logic [143:0] pil_data = '0;
  logic         pil_credit;
  logic         dat_valid = 1'b0;
  logic [191:0] dat_data = '0;
  logic         dat_credit;
  logic         bc_valid = 1'b0;
  logic [3:0]   bc_symbol = '0;
  logic [191:0] bc_coef = '0;
  logic         cov_valid = 1'b0;
  logic [5:0]   cov_addr = '0;
  logic [255:0] cov_data = '0;
  logic         res_valid;
  logic [127:0] res_data;
  logic         res_pop = 1'b0;
  logic         sts_coef_free;
  logic         sts_slot_done;
  logic [3:0]   scan_out;

  eq_lane dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .lane_id       (2'd0),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (4'd0),
    .scan_out      (scan_out),
    .pil_valid     (pil_valid),
    .pil_data      (pil_data),
    .pil_credit    (pil_credit),
    .dat_valid     (dat_valid),
    .dat_data      (dat_data),
    .dat_credit    (dat_credit),
    .bc_valid      (bc_valid),
    .bc_symbol     (bc_symbol),
    .bc_coef       (bc_coef),
    .cov_valid     (cov_valid),
    .cov_addr      (cov_addr),
    .cov_data      (cov_data),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_pop       (res_pop),
    .sts_coef_free (sts_coef_free),
    .sts_slot_done (sts_slot_done)
  );

  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("error: cycle %0d: %s", cycle, text);
    end
  endtask

  // stimulus
  logic [191:0] beat [GROUPS][2];
  logic [255:0] inverse [BLOCKS];
  logic [191:0] coefficients;

  task automatic draw_stimulus();
    for (int group = 0; group < GROUPS; group++) begin
      for (int half = 0; half < 2; half++) begin
        beat[group][half] = {random_word(), random_word(), random_word(), random_word(), random_word(), random_word()};
      end
    end

    // diagonal 0.5 and small off-diagonal terms keep the inverse well conditioned
    for (int block = 0; block < BLOCKS; block++) begin
      inverse[block] = '0;
      for (int index = 0; index < 4; index++) begin
        inverse[block][16*index +: 16] = 16'h4000 + 16'(random_word() % 2048);
      end
      for (int index = 0; index < 12; index++) begin
        inverse[block][64 + 16*index +: 16] = 16'(int'(random_word() % 2048) - 1024);
      end
    end

    // taps 0.5, 0.3 and 0.2 on both layers
    coefficients = '0;
    for (int layer = 0; layer < 2; layer++) begin
      coefficients[32*(3*layer) +: 16] = 16'd8192;
      coefficients[32*(3*layer+1) +: 16] = 16'd4915;
      coefficients[32*(3*layer+2) +: 16] = 16'd3277;
    end
  endtask

  // pilot words, four credits
  bit traffic = 1'b0;
  int pilot_credits = 4;
  bit pilots_sent = 1'b0;

  task automatic send_pilots();
    for (int dmrs = 0; dmrs < 3; dmrs++) begin
      for (int group = 0; group < GROUPS; group++) begin
        while (pilot_credits == 0) begin
          @(negedge clk);
        end
        pil_valid = 1'b1;
        pil_data = {1'b0, 2'(dmrs), 10'(group), 3'(random_word() % 4),
                    random_word(), random_word(), random_word(), random_word()};
        pilot_credits--;
        @(negedge clk);
        pil_valid = 1'b0;
      end
    end
    pilots_sent = 1'b1;
  endtask

  always @(posedge clk) begin
    if (lane_up && pil_credit) begin
      pilot_credits++;
    end
  end

  // data beats, four groups of credit; groups below ZEROED_GROUPS of symbol 0
  // carry random beats that test_mode replaces with zeros before they are used
  int data_credits = 4;
  int groups_sent = 0;

  task automatic send_group(input int symbol, input int group);
    while (data_credits == 0) begin
      @(negedge clk);
    end
    data_credits--;
    for (int half = 0; half < 2; half++) begin
      dat_valid = 1'b1;
      if (group < ZEROED_GROUPS) begin
        dat_data = symbol == 0 ? {random_word(), random_word(), random_word(), random_word(), random_word(), random_word()} : '0;
      end else begin
        dat_data = beat[group][half];
      end
      @(negedge clk);
    end
    dat_valid = 1'b0;
    groups_sent++;
  endtask

  always @(posedge clk) begin
    if (lane_up && dat_credit) begin
      data_credits++;
    end
  end

  task automatic send_data();
    for (int group = ZEROED_GROUPS; group < GROUPS; group++) begin
      send_group(0, group);
    end
    for (int group = 0; group < GROUPS; group++) begin
      send_group(1, group);
    end
  endtask

  initial begin
    while (!traffic) begin
      @(negedge clk);
    end
    send_pilots();
  end

  initial begin
    while (!traffic) begin
      @(negedge clk);
    end
    send_data();
  end

  task automatic send_set(input int symbol);
    bc_valid = 1'b1;
    bc_symbol = 4'(symbol);
    bc_coef = coefficients;
    @(negedge clk);
    bc_valid = 1'b0;
  endtask

  task automatic write_inverse(input int block);
    cov_valid = 1'b1;
    cov_addr = 6'(block);
    cov_data = inverse[block];
    @(negedge clk);
    cov_valid = 1'b0;
  endtask

  // results, popped one at a time: after a pop the next word shows two edges later
  logic [127:0] words [2*WORDS];
  int words_taken = 0;
  int hold = 0;
  bit pop_next = 1'b0;

  always @(posedge clk) begin
    pop_next = 1'b0;
    if (hold > 0) begin
      hold--;
    end else if (lane_up && res_valid && words_taken < 2 * WORDS) begin
      words[words_taken] = res_data;
      words_taken++;
      pop_next = 1'b1;
      hold = 2;
    end
  end

  always @(negedge clk) begin
    res_pop = pop_next;
  end

  int coef_free_pulses = 0;

  always @(posedge clk) begin
    if (lane_up && sts_coef_free) begin
      coef_free_pulses++;
    end
    if (lane_up && sts_slot_done) begin
      fail("sts_slot_done after two symbols");
    end
  end

  // watchdog
  always @(negedge clk) begin
    if (cycle > 120000) begin
      fail($sformatf("watchdog: %0d result words, %0d data groups sent, %0d sts_coef_free pulses",
                     words_taken, groups_sent, coef_free_pulses));
      finish_run();
    end
  end

  task automatic finish_run();
    $display("%0d cycles, %0d result words, %0d sts_coef_free pulses", cycle, words_taken, coef_free_pulses);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (seed * 32'h9e37_79b9);
    draw_stimulus();
    // outputs are judged only from the lane's reset on, since the start state is random
    repeat (12) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    lane_up = 1'b1;

    // test_mode opens every gate, so the held beats take the zero at dat_data
    for (int group = 0; group < ZEROED_GROUPS; group++) begin
      send_group(0, group);
    end
    dat_data = '0;
    repeat (3) @(negedge clk);
    test_mode = 1'b1;
    repeat (2) @(negedge clk);
    test_mode = 1'b0;

    // symbol 0 starts on its own set once every pilot word is stored; symbol
    // 1's set comes after symbol 0 is done
    for (int block = 0; block < BLOCKS; block++) begin
      write_inverse(block);
    end
    traffic = 1'b1;
    while (!pilots_sent || pilot_credits != 4) begin
      @(negedge clk);
    end
    repeat (10) @(negedge clk);
    send_set(0);
    while (coef_free_pulses == 0) begin
      @(negedge clk);
    end
    repeat (200) @(negedge clk);
    send_set(1);

    // rewrite each inverse in bursts of 200 cycles while symbol 1 runs, so
    // that a read waits longer than the datapath takes for a group
    for (int index = 0; coef_free_pulses < 2; index++) begin
      if (index % 240 < 200) begin
        write_inverse(index % BLOCKS);
      end else begin
        @(negedge clk);
      end
    end
    while (words_taken < 2 * WORDS) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);

    for (int index = 0; index < 2 * ZEROED_GROUPS; index++) begin
      if (words[index] !== '0) begin
        fail($sformatf("symbol 0 word %0d is %032h; its beat was replaced by zeros in test mode", index, words[index]));
      end
    end
    // symbol 1 repeats symbol 0 with the same set and data
    for (int index = 0; index < WORDS; index++) begin
      if (words[WORDS + index] !== words[index]) begin
        fail($sformatf("symbol 1 word %0d is %032h, symbol 0 gave %032h", index, words[WORDS + index], words[index]));
      end
    end
    if (coef_free_pulses != 2) begin
      fail($sformatf("%0d sts_coef_free pulses for two symbols", coef_free_pulses));
    end
    finish_run();
  end

endmodule
