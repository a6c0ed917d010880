`timescale 1ns/1ps

module eq_lane_tb;

  localparam int GROUPS = 651;
  localparam int BLOCKS = 217;
  localparam int SYMBOLS = 14;
  localparam int LANES = 4;
  localparam int SLOT_WORDS = 4 * GROUPS;
  localparam int RESET_CYCLES = 16;
  localparam int CREDITS = 4;
  localparam int EXPECT_LIMIT = 8192;

  // slots of lane_sets.hex and lane_inverses.hex, in the order that
  // tests/cases/generate_lane.py writes them
  localparam int SOURCE_SLOT0 = 0;
  localparam int SOURCE_SLOT1 = 1;
  localparam int SOURCE_RANGE = 2;
  localparam int SOURCE_LOADED = 3;
  localparam int SOURCE_ALIGNED = 4;
  localparam int SOURCES = 5;

  string test = "workload";
  string cases = "tests/cases";
  real period_ns = 1.01725;
  int unsigned seed = 1;
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  longint cycle = 0;
  longint watchdog = 100000;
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
  int           lane = 0;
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
    .lane_id       (2'(lane)),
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

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic logic [191:0] random_beat();
    return {random_word(), random_word(), random_word(), random_word(), random_word(), random_word()};
  endfunction

  function automatic logic [255:0] random_inverse();
    return {random_beat(), random_word(), random_word()};
  endfunction

  task automatic fail(input string text);
    errors++;
    if (errors <= 30) begin
      $display("error: cycle %0d: %s", cycle, text);
    end
  endtask

  // vectors
  logic [143:0] slot_pilots [0:2*SLOT_WORDS-1];
  logic [143:0] range_pilots [0:SLOT_WORDS-1];
  logic [191:0] slot_data [0:2*SYMBOLS*GROUPS-1];
  logic [191:0] range_data [0:2*GROUPS-1];
  logic [191:0] sets [0:SOURCES*SYMBOLS-1];
  logic [255:0] inverses [0:SOURCES*BLOCKS-1];
  logic [127:0] expected [0:EXPECT_LIMIT-1];

  task automatic load_vectors(input int words);
    for (int index = 0; index < 2 * SLOT_WORDS; index++) begin
      slot_pilots[index] = '1;
    end
    for (int index = 0; index < SLOT_WORDS; index++) begin
      range_pilots[index] = '1;
    end
    for (int index = 0; index < 2 * SYMBOLS * GROUPS; index++) begin
      slot_data[index] = '1;
    end
    for (int index = 0; index < 2 * GROUPS; index++) begin
      range_data[index] = '1;
    end
    for (int index = 0; index < SOURCES * SYMBOLS; index++) begin
      sets[index] = '1;
    end
    for (int index = 0; index < SOURCES * BLOCKS; index++) begin
      inverses[index] = '1;
    end
    for (int index = 0; index < EXPECT_LIMIT; index++) begin
      expected[index] = '1;
    end
    $readmemh({cases, "/pilots.hex"}, slot_pilots);
    $readmemh({cases, "/range_pilots.hex"}, range_pilots);
    $readmemh({cases, "/data.hex"}, slot_data);
    $readmemh({cases, "/range_data.hex"}, range_data);
    $readmemh({cases, "/lane_sets.hex"}, sets);
    $readmemh({cases, "/lane_inverses.hex"}, inverses);
    $readmemh({cases, "/lane_expect_", test, ".hex"}, expected);
    if (slot_pilots[2*SLOT_WORDS-1][143:131] != {1'b1, 2'd2, 10'd650} || range_pilots[SLOT_WORDS-1][143:131] != {1'b1, 2'd2, 10'd650}
        || slot_data[2*SYMBOLS*GROUPS-1] === '1 || range_data[2*GROUPS-1] === '1) begin
      fail($sformatf("a pilot or data file in %s is missing or short", cases));
    end
    if (sets[SOURCES*SYMBOLS-1] === '1 || inverses[SOURCES*BLOCKS-1] === '1) begin
      fail($sformatf("lane_sets.hex or lane_inverses.hex in %s is missing or short", cases));
    end
    if (expected[words-1] === '1 || expected[words] !== '1) begin
      fail($sformatf("%s/lane_expect_%s.hex does not hold %0d words", cases, test, words));
    end
  endtask

  // dealing: lane-local group 3j + m is carrier group 3 (4j + lane) + m
  int lane_groups = 165;

  function automatic int carrier_group(input int index);
    return 3 * (LANES * (index / 3) + lane) + index % 3;
  endfunction

  function automatic bit lane_word(input logic [143:0] word);
    return word[143] == 1'b0 && (int'(word[140:131]) / 3) % LANES == lane;
  endfunction

  // pilot source and status pulses, four credits
  logic [143:0] pilot_queue [$];
  bit           sources_on = 1'b0;
  int           pilot_credits = CREDITS;
  int           pilot_gap_percent = 0;
  int           pilot_pause_permille = 0;
  int           pilot_pause_left = 0;
  longint       pilots_sent = 0;
  longint       pilot_credit_pulses = 0;
  longint       credits_at_slot_done = -1;
  int           coef_free_at_slot_done = -1;
  int           coef_free_pulses = 0;
  int           slot_done_pulses = 0;
  logic         coef_free_before = 1'b0;
  logic         slot_done_before = 1'b0;
  logic         pil_valid_next = 1'b0;
  logic [143:0] pil_data_next = '0;

  always @(posedge clk) begin
    if (sources_on) begin
      if (pil_credit) begin
        pilot_credits++;
        pilot_credit_pulses++;
        if (pilot_credits > CREDITS) begin
          fail("pil_credit without a pilot word in the lane");
        end
      end
      if (sts_coef_free) begin
        coef_free_pulses++;
        if (coef_free_before) begin
          fail("sts_coef_free high for two cycles");
        end
      end
      if (sts_slot_done) begin
        slot_done_pulses++;
        credits_at_slot_done = pilot_credit_pulses;
        coef_free_at_slot_done = coef_free_pulses;
        if (slot_done_before) begin
          fail("sts_slot_done high for two cycles");
        end
      end
    end
    coef_free_before = sts_coef_free;
    slot_done_before = sts_slot_done;

    if (pilot_pause_left > 0) begin
      pilot_pause_left--;
    end else if (pilot_pause_permille > 0 && random_below(1000) < pilot_pause_permille) begin
      pilot_pause_left = 10 + random_below(60);
    end
    pil_valid_next = 1'b0;
    pil_data_next = {random_word(), random_word(), random_word(), random_word(), 16'(random_word())};
    if (sources_on && pilot_queue.size() > 0 && pilot_credits > 0 && pilot_pause_left == 0
        && random_below(100) >= pilot_gap_percent) begin
      pil_valid_next = 1'b1;
      pil_data_next = pilot_queue.pop_front();
      pilot_credits--;
      pilots_sent++;
    end
  end

  task automatic push_pilots(input int source);
    for (int index = 0; index < SLOT_WORDS; index++) begin
      logic [143:0] word;
      word = source >= SOURCE_RANGE ? range_pilots[index] : slot_pilots[source * SLOT_WORDS + index];
      if (lane_word(word)) begin
        pilot_queue.push_back(word);
      end
    end
  endtask

  // data source, four groups of credit; the beats of a group may be apart
  logic [191:0] beat_queue [$];
  int           data_credits = CREDITS;
  int           data_gap_percent = 0;
  int           data_pause_permille = 0;
  int           data_pause_left = 0;
  bit           second_beat = 1'b0;
  bit           zero_idle_data = 1'b0;
  longint       groups_sent = 0;
  longint       data_credit_pulses = 0;
  logic         dat_valid_next = 1'b0;
  logic [191:0] dat_data_next = '0;

  always @(posedge clk) begin
    if (sources_on && dat_credit) begin
      data_credits++;
      data_credit_pulses++;
      if (data_credits > CREDITS) begin
        fail("dat_credit without a data group in the lane");
      end
    end
    if (data_pause_left > 0) begin
      data_pause_left--;
    end else if (data_pause_permille > 0 && random_below(1000) < data_pause_permille) begin
      data_pause_left = 300 + random_below(400);
    end
    dat_valid_next = 1'b0;
    dat_data_next = zero_idle_data ? '0 : random_beat();
    if (sources_on && data_pause_left == 0 && random_below(100) >= data_gap_percent) begin
      if (second_beat) begin
        dat_valid_next = 1'b1;
        dat_data_next = beat_queue.pop_front();
        second_beat = 1'b0;
      end else if (beat_queue.size() >= 2 && data_credits > 0) begin
        dat_valid_next = 1'b1;
        dat_data_next = beat_queue.pop_front();
        data_credits--;
        groups_sent++;
        second_beat = 1'b1;
      end
    end
  end

  task automatic push_data(input int source, input int symbol);
    for (int index = 0; index < lane_groups; index++) begin
      int group;
      group = carrier_group(index);
      for (int beat = 0; beat < 2; beat++) begin
        if (source >= SOURCE_RANGE) begin
          beat_queue.push_back(range_data[2 * group + beat]);
        end else begin
          beat_queue.push_back(slot_data[2 * (symbol * GROUPS + group) + beat]);
        end
      end
    end
  endtask

  // results: after a pop the next word shows two edges later
  bit     popping = 1'b0;
  int     pop_pause_percent = 0;
  int     pop_pause_cycles = 0;
  int     pop_hold = 0;
  int     result_index = 0;
  int     result_limit = 0;
  int     words_checked = 0;
  longint word_cycle [0:EXPECT_LIMIT-1];
  logic   pop_next = 1'b0;

  always @(posedge clk) begin
    pop_next = 1'b0;
    if (pop_hold > 0) begin
      pop_hold--;
    end else if (popping && res_valid) begin
      if (pop_pause_percent > 0 && random_below(100) < pop_pause_percent) begin
        pop_hold = random_below(pop_pause_cycles);
      end else begin
        if (result_index < result_limit) begin
          if (res_data !== expected[result_index]) begin
            fail($sformatf("result %0d: %032h, expected %032h", result_index, res_data, expected[result_index]));
          end
          word_cycle[result_index] = cycle;
          result_index++;
          words_checked++;
        end else begin
          fail($sformatf("result word %032h with none expected", res_data));
        end
        pop_next = 1'b1;
        pop_hold = 2;
      end
    end
  end

  // pins, driven between edges
  bit junk_on = 1'b0;

  always @(negedge clk) begin
    if (junk_on) begin
      pil_valid = random_word() % 2 == 0;
      pil_data = {random_word(), random_word(), random_word(), random_word(), 16'(random_word())};
      dat_valid = random_word() % 2 == 0;
      dat_data = random_beat();
      res_pop = random_word() % 2 == 0;
    end else begin
      pil_valid = pil_valid_next;
      pil_data = pil_data_next;
      dat_valid = dat_valid_next;
      dat_data = dat_data_next;
      res_pop = pop_next;
    end
  end

  task automatic idle_sets();
    bc_valid = 1'b0;
    bc_symbol = 4'(random_word());
    bc_coef = random_beat();
  endtask

  task automatic idle_inverses();
    cov_valid = 1'b0;
    cov_addr = 6'(random_word());
    cov_data = random_inverse();
  endtask

  task automatic junk_controls();
    bc_valid = random_word() % 2 == 0;
    bc_symbol = 4'(random_word());
    bc_coef = random_beat();
    cov_valid = random_word() % 2 == 0;
    cov_addr = 6'(random_word());
    cov_data = random_inverse();
  endtask

  // coefficient sets and covariance inverses, as the tracker sends them; each
  // call drives one cycle, so calls in a row give transfers in a row
  task automatic drive_set(input int source, input int symbol);
    @(negedge clk);
    bc_valid = 1'b1;
    bc_symbol = 4'(symbol);
    bc_coef = sets[source * SYMBOLS + symbol];
  endtask

  task automatic end_sets();
    @(negedge clk);
    idle_sets();
  endtask

  task automatic drive_inverse(input int source, input int block);
    @(negedge clk);
    cov_valid = 1'b1;
    cov_addr = 6'(block);
    cov_data = inverses[source * BLOCKS + LANES * block + lane];
  endtask

  task automatic end_inverses();
    @(negedge clk);
    idle_inverses();
  endtask

  task automatic write_inverses(input int source, input int gap_percent);
    for (int block = 0; block < lane_groups / 3; block++) begin
      while (random_below(100) < gap_percent) begin
        end_inverses();
      end
      drive_inverse(source, block);
    end
    end_inverses();
  endtask

  // sets 0 and 1 back to back once the slot's pilot words are sent, and set
  // t + 2 after the sts_coef_free that releases set t
  task automatic send_sets(input int source, input int count, input longint last_word);
    int base;
    base = coef_free_pulses;
    while (pilots_sent < last_word) begin
      @(negedge clk);
    end
    repeat (8 + random_below(8)) @(negedge clk);
    drive_set(source, 0);
    drive_set(source, 1);
    end_sets();
    for (int symbol = 2; symbol < count; symbol++) begin
      while (coef_free_pulses - base < symbol - 1) begin
        @(negedge clk);
      end
      repeat (4 + random_below(8)) @(negedge clk);
      drive_set(source, symbol);
      end_sets();
    end
  endtask

  // if rst_n is first low in cycle n and first high in cycle m, every output
  // but scan_out is low from cycle n + 3 to m + 1, and random transfers
  // offered at every input from cycle n + 2 to m + 1 must leave no trace;
  // scan_out follows the last flop of a chain once the chains are stitched
  bit reset_check = 1'b0;

  always @(posedge clk) begin
    if (reset_check) begin
      if (pil_credit || dat_credit || res_valid || res_data != '0 || sts_coef_free || sts_slot_done) begin
        fail($sformatf("output high in reset: pil_credit %0d dat_credit %0d res_valid %0d res_data %032h sts_coef_free %0d sts_slot_done %0d",
                       pil_credit, dat_credit, res_valid, res_data, sts_coef_free, sts_slot_done));
      end
    end
  end

  task automatic lane_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    sources_on = 1'b0;
    popping = 1'b0;
    idle_sets();
    idle_inverses();
    @(posedge clk);
    @(posedge clk);
    junk_on = 1'b1;
    for (int index = 2; index < length + 2; index++) begin
      @(negedge clk);
      junk_controls();
      if (index == 3) begin
        reset_check = 1'b1;
      end
      if (index == length) begin
        rst_n = 1'b1;
      end
    end
    @(posedge clk);
    junk_on = 1'b0;
    @(negedge clk);
    reset_check = 1'b0;
    idle_sets();
    idle_inverses();
    pilot_queue.delete();
    beat_queue.delete();
    pilot_credits = CREDITS;
    data_credits = CREDITS;
    second_beat = 1'b0;
    pilots_sent = 0;
    pilot_credit_pulses = 0;
    groups_sent = 0;
    data_credit_pulses = 0;
    coef_free_pulses = 0;
    slot_done_pulses = 0;
    credits_at_slot_done = -1;
    coef_free_at_slot_done = -1;
    pop_hold = 0;

    // the first transfer comes in cycle m + 4
    @(negedge clk);
    sources_on = 1'b1;
    popping = 1'b1;
  endtask

  task automatic wait_results();
    while (result_index < result_limit) begin
      @(posedge clk);
    end
  endtask

  // after the last checked word: nothing more comes out, and every credit is back
  task automatic settle(input int coef_free_expected, input int slot_done_expected);
    repeat (400) @(posedge clk);
    if (pilot_queue.size() != 0 || pilot_credits != CREDITS) begin
      fail($sformatf("%0d pilot words unsent and %0d of %0d pilot credits back", pilot_queue.size(), pilot_credits, CREDITS));
    end
    if (beat_queue.size() != 0 || data_credits != CREDITS) begin
      fail($sformatf("%0d data beats unsent and %0d of %0d data credits back", beat_queue.size(), data_credits, CREDITS));
    end
    if (coef_free_pulses != coef_free_expected) begin
      fail($sformatf("%0d sts_coef_free pulses, expected %0d", coef_free_pulses, coef_free_expected));
    end
    if (slot_done_pulses != slot_done_expected) begin
      fail($sformatf("%0d sts_slot_done pulses, expected %0d", slot_done_pulses, slot_done_expected));
    end
  endtask

  function automatic int symbol_words();
    return 2 * lane_groups;
  endfunction

  // one whole slot and the next slot's first two symbols at full rate; the
  // next slot's pilot words follow at once, and only its DMRS index 0 may
  // enter the stores before sts_slot_done
  task automatic run_workload();
    real group_cycles;
    real change_cycles;
    longint slot_words;
    lane = 0;
    lane_groups = 165;
    watchdog = 300000;
    load_vectors(16 * symbol_words());
    result_limit = 16 * symbol_words();
    lane_reset(RESET_CYCLES);

    push_pilots(SOURCE_SLOT0);
    slot_words = pilot_queue.size();
    push_pilots(SOURCE_SLOT1);
    for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
      push_data(SOURCE_SLOT0, symbol);
    end
    for (int symbol = 0; symbol < 2; symbol++) begin
      push_data(SOURCE_SLOT1, symbol);
    end
    write_inverses(SOURCE_SLOT0, 0);
    send_sets(SOURCE_SLOT0, SYMBOLS, slot_words);

    while (slot_done_pulses == 0) begin
      @(negedge clk);
    end
    if (credits_at_slot_done != slot_words + lane_groups) begin
      fail($sformatf("%0d pilot credits up to sts_slot_done, expected %0d (the next slot's DMRS index 0 only)",
                     credits_at_slot_done, slot_words + lane_groups));
    end
    if (coef_free_at_slot_done != SYMBOLS) begin
      fail($sformatf("sts_slot_done with %0d sts_coef_free pulses, expected it with the 14th", coef_free_at_slot_done));
    end
    write_inverses(SOURCE_SLOT1, 0);
    send_sets(SOURCE_SLOT1, 2, 2 * slot_words);
    wait_results();
    settle(SYMBOLS + 2, 1);

    group_cycles = real'(word_cycle[symbol_words() + 2 * (lane_groups - 1)] - word_cycle[symbol_words()]) / real'(lane_groups - 1);
    change_cycles = real'(word_cycle[symbol_words()] - word_cycle[2 * (lane_groups - 1)]) - group_cycles;
    $display("FIGURE group_symbol_cycles %0.2f", group_cycles);
    $display("FIGURE symbol_change_cycles %0.2f", change_cycles > 0.0 ? change_cycles : 0.0);
  endtask

  // symbol 0 of the range slot, pilot words with gaps; the range run takes
  // inverses of which one brings a group's alpha1 to -1, and the loaded run
  // those that REGULARIZATION = 32768 gives, so that weak channels meet small
  // inverses
  task automatic run_range(input int source, input int lane_id);
    lane = lane_id;
    lane_groups = lane_id == 0 ? 165 : 162;
    watchdog = 60000;
    load_vectors(symbol_words());
    result_limit = symbol_words();
    pilot_gap_percent = 30;
    lane_reset(RESET_CYCLES);

    push_pilots(source);
    push_data(source, 0);
    fork
      write_inverses(source, 50);
      send_sets(source, 2, pilot_queue.size());
    join
    wait_results();
    settle(1, 0);
  endtask

  // four groups of random beats wait in the data buffer while test_mode opens
  // every clock gate over zeros at dat_data, so those groups must give zero
  // words; set 1 comes only after symbol 0 is done, and while symbol 1 runs
  // the inverses are written again in bursts of 200 cycles, so that reads
  // wait longer than a group takes
  task automatic run_stalls();
    lane = 2;
    lane_groups = 162;
    watchdog = 200000;
    load_vectors(3 * symbol_words());
    result_limit = 3 * symbol_words();
    lane_reset(RESET_CYCLES);

    for (int index = 0; index < 8; index++) begin
      beat_queue.push_back(random_beat());
    end
    while (groups_sent < CREDITS || second_beat) begin
      @(negedge clk);
    end
    zero_idle_data = 1'b1;
    repeat (4) @(negedge clk);
    test_mode = 1'b1;
    repeat (2) @(negedge clk);
    test_mode = 1'b0;
    zero_idle_data = 1'b0;

    pilot_gap_percent = 30;
    pilot_pause_permille = 5;
    data_gap_percent = 40;
    data_pause_permille = 2;
    pop_pause_percent = 5;
    pop_pause_cycles = 150;
    push_pilots(SOURCE_SLOT0);
    for (int index = 0; index < 2 * (lane_groups - CREDITS); index++) begin
      beat_queue.push_back(slot_data[2 * carrier_group(CREDITS + index / 2) + index % 2]);
    end
    push_data(SOURCE_SLOT0, 1);
    push_data(SOURCE_SLOT0, 2);
    write_inverses(SOURCE_SLOT0, 30);
    while (pilot_queue.size() > 0) begin
      @(negedge clk);
    end
    repeat (8 + random_below(100)) @(negedge clk);
    drive_set(SOURCE_SLOT0, 0);
    end_sets();
    while (coef_free_pulses < 1) begin
      @(negedge clk);
    end
    repeat (50 + random_below(250)) @(negedge clk);
    drive_set(SOURCE_SLOT0, 1);
    end_sets();
    repeat (random_below(40)) @(negedge clk);
    drive_set(SOURCE_SLOT0, 2);
    end_sets();

    for (int index = 0; coef_free_pulses < 2; index++) begin
      if (index % 240 < 200) begin
        drive_inverse(SOURCE_SLOT0, index % (lane_groups / 3));
      end else begin
        end_inverses();
      end
    end
    end_inverses();
    wait_results();
    settle(3, 0);
  endtask

  // from a random start, the first symbol of a slot is cut by a lane reset
  // while results wait in the lane and the next slot's pilot words stream
  // in; the slot after the reset must come out whole and alone
  task automatic run_reset();
    int cut;
    lane = 3;
    lane_groups = 162;
    watchdog = 120000;
    load_vectors(3 * symbol_words());
    result_limit = symbol_words();
    pop_pause_percent = 10;
    pop_pause_cycles = 60;
    lane_reset(RESET_CYCLES);

    push_pilots(SOURCE_SLOT0);
    push_pilots(SOURCE_SLOT1);
    push_data(SOURCE_SLOT0, 0);
    push_data(SOURCE_SLOT0, 1);
    fork
      write_inverses(SOURCE_SLOT0, 20);
      send_sets(SOURCE_SLOT0, 2, 3 * lane_groups);
    join
    cut = 60 + random_below(200);
    while (result_index < cut) begin
      @(negedge clk);
    end
    repeat (random_below(90)) @(negedge clk);
    $display("cycle %0d: rst_n low for %0d cycles after %0d result words", cycle, RESET_CYCLES, result_index);
    lane_reset(RESET_CYCLES);

    result_index = symbol_words();
    result_limit = 3 * symbol_words();
    pop_pause_percent = 0;
    push_pilots(SOURCE_SLOT1);
    push_data(SOURCE_SLOT1, 0);
    push_data(SOURCE_SLOT1, 1);
    fork
      write_inverses(SOURCE_SLOT1, 0);
      send_sets(SOURCE_SLOT1, 2, 3 * lane_groups);
    join
    wait_results();
    settle(2, 0);
  endtask

  // watchdog
  always @(negedge clk) begin
    if (cycle > watchdog) begin
      fail($sformatf("watchdog: %0d of %0d result words, %0d pilot words and %0d data groups sent, %0d sts_coef_free pulses",
                     result_index, result_limit, pilots_sent, groups_sent, coef_free_pulses));
      finish_run();
    end
    if (errors > 100) begin
      finish_run();
    end
  end

  task automatic finish_run();
    $display("test %s: lane %0d, %0d cycles, %0d result words checked; since the last reset %0d pilot credits, %0d data credits, %0d sts_coef_free pulses",
             test, lane, cycle, words_checked, pilot_credit_pulses, data_credit_pulses, coef_free_pulses);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases));
    random_state = random_state ^ (seed * 32'h9e37_79b9);
    idle_sets();
    idle_inverses();
    case (test)
      "workload": run_workload();
      "range": run_range(SOURCE_ALIGNED, 1);
      "loaded": run_range(SOURCE_LOADED, 0);
      "stalls": run_stalls();
      "reset": run_reset();
      default: fail($sformatf("unknown test %s", test));
    endcase
    repeat (20) @(posedge clk);
    finish_run();
  end

endmodule
