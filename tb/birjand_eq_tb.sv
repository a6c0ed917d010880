`timescale 1ns/1ps

module birjand_eq_tb;

  localparam int GROUPS = 651;
  localparam int SYMBOLS = 14;
  localparam int SLOT_WORDS = 4 * GROUPS;
  localparam int FILE_SLOTS = 2;
  localparam int SYMBOL_RESULTS = 2 * GROUPS;
  localparam int SLOT_RESULTS = SYMBOLS * SYMBOL_RESULTS;
  localparam int LANE0_GROUPS = 165;
  localparam int NEXT_SLOT_WORDS = 200;

  // slot budget, from the cycle in which the last pilot word is due at full rate
  localparam int FIRST_RESULT_LIMIT_CYCLES = 26000;
  localparam int SLOT_LIMIT_CYCLES = 245760;

  // The covariance builder paces DMRS index 2 at 110 cycles a block. The
  // first blocks fill the input buffer, and in slot 0 the first body also
  // runs the regularization program, so the pace is judged from block 6.
  localparam int BLOCK_LIMIT_CYCLES = 110;
  localparam int PACED_FIRST_BLOCK = 6;

  localparam real REG_PERIOD_NS = 4.069;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 8;
  localparam int CORE_UP_CYCLES = 24;

  // a result word that leaves within this many cycles of rst_n falling is
  // still compared with the slot in progress, and any later one is a fault
  localparam int LEAK_CYCLES = 8;

  localparam logic [3:0] ADDRESS_ID = 4'h0;
  localparam logic [3:0] ADDRESS_STATUS = 4'h1;
  localparam logic [3:0] ADDRESS_REGULARIZATION = 4'h2;
  localparam logic [3:0] ADDRESS_WIENER_NOISE = 4'h3;
  localparam logic [3:0] ADDRESS_TRACK_CONTROL = 4'h4;
  localparam logic [3:0] ADDRESS_SLOT_COUNT = 4'h5;
  localparam logic [3:0] ADDRESS_DROP_COUNT = 4'h6;
  localparam logic [31:0] ID_VALUE = 32'h4245_5130;
  localparam logic [31:0] REGULARIZATION_DEFAULT = 32'd128;
  localparam logic [31:0] WIENER_NOISE_DEFAULT = 32'd164;

  // must equal REGULARIZATION_VARIANT in model/generate.py
  localparam logic [31:0] REGULARIZATION_VARIANT = 32'd2048;

  // must equal len(SWEEP) and SWEEP_RESULTS in model/generate.py
  localparam int SWEEP_SLOTS = 13;
  localparam int SWEEP_RESULTS = 120;

  // must equal REGULARIZATION in tests/cases/generate_aligned.py
  localparam logic [31:0] ALIGNED_REGULARIZATION = 32'd64;

  localparam int SOURCE_SLOT0 = 0;
  localparam int SOURCE_SLOT1 = 1;
  localparam int SOURCE_REGULARIZATION = 2;
  localparam int SOURCE_SWEEP = 3;
  localparam int SOURCE_RANGE = 4;
  localparam int SOURCE_ALIGNED = 5;

  typedef struct packed {
    logic [143:0] word;
    logic         slot_end;
    logic         droppable;
  } pilot_entry_t;

  // with partial set, the words that follow the segment are not compared
  typedef struct {
    int source;
    int first;
    int count;
    bit partial;
  } segment_t;

  // clocks and resets
  string test = "workload";
  string cases = "tests/cases";
  real period_ns = 1.01725;
  int unsigned seed = 1;
  int check_words = 0;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic [63:0] cycle = '0;
  longint watchdog = 100000;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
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

  always @(negedge clk) begin
    cycle <= cycle + 1;
  end

  // design
  logic         pilot_valid = 1'b0;
  logic         pilot_ready;
  logic [143:0] pilot_data = '0;
  logic         data_req_valid;
  logic         data_req_ready;
  logic [13:0]  data_req_addr;
  logic         data_rsp_valid;
  logic [191:0] data_rsp_data;
  logic         dmp_valid;
  logic [127:0] dmp_data;
  logic [3:0]   dmp_symbol;
  logic         dmp_last;
  logic         reg_req;
  logic         reg_write;
  logic [3:0]   reg_addr;
  logic [31:0]  reg_wdata;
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
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (22'd0),
    .scan_out       (scan_out)
  );

  eq_tb_symbol_buffer u_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .cycle          (cycle),
    .data_req_valid (data_req_valid),
    .data_req_ready (data_req_ready),
    .data_req_addr  (data_req_addr),
    .data_rsp_valid (data_rsp_valid),
    .data_rsp_data  (data_rsp_data)
  );

  eq_tb_register_host u_host (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  // vectors
  logic [143:0] pilot_memory [0:FILE_SLOTS*SLOT_WORDS-1];
  logic [127:0] expect_slot0 [0:SLOT_RESULTS-1];
  logic [127:0] expect_slot1 [0:SLOT_RESULTS-1];
  logic [127:0] expect_regularization [0:SYMBOL_RESULTS-1];

  int errors = 0;
  int unsigned random_state = 32'h6d2b_79f5;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic real random_fraction();
    return 0.1 + 0.8 * real'(random_below(1000)) / 1000.0;
  endfunction

  function automatic int total_errors();
    return errors + u_buffer.errors + u_host.errors;
  endfunction

  task automatic fail(input string text);
    errors++;
    if (errors <= 30) begin
      $display("error: cycle %0d: %s", cycle, text);
    end
  endtask

  task automatic load_vectors();
    for (int index = 0; index < FILE_SLOTS * SLOT_WORDS; index++) begin
      pilot_memory[index] = '1;
    end
    for (int index = 0; index < SLOT_RESULTS; index++) begin
      expect_slot0[index] = '1;
      expect_slot1[index] = '1;
    end
    for (int index = 0; index < SYMBOL_RESULTS; index++) begin
      expect_regularization[index] = '1;
    end
    $readmemh({cases, "/pilots.hex"}, pilot_memory);
    $readmemh({cases, "/expect_slot0.hex"}, expect_slot0);
    $readmemh({cases, "/expect_slot1.hex"}, expect_slot1);
    $readmemh({cases, "/expect_regularization.hex"}, expect_regularization);
    u_buffer.load({cases, "/data.hex"});
    if (pilot_memory[FILE_SLOTS*SLOT_WORDS-1][143:131] != {1'b1, 2'd2, 10'd650}) begin
      fail($sformatf("%s/pilots.hex is missing or short", cases));
    end
    if (expect_slot0[SLOT_RESULTS-1] === '1 || expect_slot1[SLOT_RESULTS-1] === '1
        || expect_regularization[SYMBOL_RESULTS-1] === '1) begin
      fail($sformatf("an expected-result file in %s is missing or short", cases));
    end
  endtask

  // doppler sweep vectors, read only by the doppler run
  logic [143:0] sweep_pilots [0:SWEEP_SLOTS*SLOT_WORDS-1];
  logic [191:0] sweep_data [0:SWEEP_SLOTS*SWEEP_RESULTS-1];
  logic [127:0] sweep_expect [0:SWEEP_SLOTS*SWEEP_RESULTS-1];
  logic [47:0]  sweep_settings [0:SWEEP_SLOTS-1];
  int sweep_slot = 0;

  task automatic load_sweep();
    for (int index = 0; index < SWEEP_SLOTS * SLOT_WORDS; index++) begin
      sweep_pilots[index] = '1;
    end
    for (int index = 0; index < SWEEP_SLOTS * SWEEP_RESULTS; index++) begin
      sweep_data[index] = '1;
      sweep_expect[index] = '1;
    end
    for (int index = 0; index < SWEEP_SLOTS; index++) begin
      sweep_settings[index] = '1;
    end
    $readmemh({cases, "/doppler_pilots.hex"}, sweep_pilots);
    $readmemh({cases, "/doppler_data.hex"}, sweep_data);
    $readmemh({cases, "/doppler_expect.hex"}, sweep_expect);
    $readmemh({cases, "/doppler_settings.hex"}, sweep_settings);
    if (sweep_pilots[SWEEP_SLOTS*SLOT_WORDS-1][143:131] != {1'b1, 2'd2, 10'd650} || sweep_data[SWEEP_SLOTS*SWEEP_RESULTS-1] === '1
        || sweep_expect[SWEEP_SLOTS*SWEEP_RESULTS-1] === '1 || sweep_settings[SWEEP_SLOTS-1] === '1) begin
      fail($sformatf("a doppler file in %s is missing or short", cases));
    end
  endtask

  // range vectors, read only by the range run
  logic [143:0] range_pilots [0:SLOT_WORDS-1];
  logic [191:0] range_data [0:SYMBOL_RESULTS-1];
  logic [127:0] range_expect [0:SYMBOL_RESULTS-1];

  task automatic load_range();
    for (int index = 0; index < SLOT_WORDS; index++) begin
      range_pilots[index] = '1;
    end
    for (int index = 0; index < SYMBOL_RESULTS; index++) begin
      range_data[index] = '1;
      range_expect[index] = '1;
    end
    $readmemh({cases, "/range_pilots.hex"}, range_pilots);
    $readmemh({cases, "/range_data.hex"}, range_data);
    $readmemh({cases, "/range_expect.hex"}, range_expect);
    if (range_pilots[SLOT_WORDS-1][143:131] != {1'b1, 2'd2, 10'd650} || range_data[SYMBOL_RESULTS-1] === '1
        || range_expect[SYMBOL_RESULTS-1] === '1) begin
      fail($sformatf("a range file in %s is missing or short", cases));
    end
  endtask

  // aligned-residual vectors, read only by the doppler run with +aligned
  logic [143:0] aligned_pilots [0:SLOT_WORDS-1];
  logic [127:0] aligned_expect [0:SYMBOL_RESULTS-1];

  task automatic load_aligned();
    for (int index = 0; index < SLOT_WORDS; index++) begin
      aligned_pilots[index] = '1;
    end
    for (int index = 0; index < SYMBOL_RESULTS; index++) begin
      aligned_expect[index] = '1;
    end
    $readmemh({cases, "/aligned_pilots.hex"}, aligned_pilots);
    $readmemh({cases, "/aligned_expect.hex"}, aligned_expect);
    if (aligned_pilots[SLOT_WORDS-1][143:131] != {1'b1, 2'd2, 10'd650} || aligned_expect[SYMBOL_RESULTS-1] === '1) begin
      fail($sformatf("an aligned file in %s is missing or short", cases));
    end
  endtask

  // pilot source
  pilot_entry_t pilot_queue [$];
  int pilot_gap_percent = 0;
  int pilot_pause_permille = 0;
  int pilot_pause_left = 0;
  longint pilots_taken = 0;
  longint last_pilot_cycle = 0;
  longint slot_end_cycle [$];
  longint slot_end_offer_cycle [$];
  longint slot_end_due_cycle [$];
  longint slot_offer_cycle = 0;
  bit slot_end_offered = 1'b0;
  bit slot_offered = 1'b0;
  longint pilot_cycle [0:FILE_SLOTS*SLOT_WORDS-1];
  int drops_since_reset = 0;
  logic pilot_valid_next = 1'b0;
  logic [143:0] pilot_data_next = '0;

  always @(posedge clk) begin
    bit taken;
    taken = pilot_valid && pilot_ready;
    if (!rst_n && pilot_ready) begin
      fail("pilot_ready high while rst_n is low");
    end

    // The slot's last word is due 2,603 cycles after the first offer of its
    // first word, as with pilot_valid high from then on. A word held behind
    // its predecessors is offered late, so the slot time counts from when the
    // last word is due. An offer in a core reset counts from the first cycle
    // after it, since no word can be taken during the reset.
    if (pilot_valid && rst_n && pilot_queue.size() > 0) begin
      if (pilot_queue[0].word[143:131] == {1'b0, 2'd0, 10'd0} && !slot_offered) begin
        slot_offer_cycle = cycle;
        slot_offered = 1'b1;
      end
      if (pilot_queue[0].slot_end && !slot_end_offered) begin
        slot_end_offer_cycle.push_back(cycle);
        slot_end_offered = 1'b1;
      end
    end

    if (taken) begin
      pilot_entry_t entry;
      entry = pilot_queue.pop_front();
      if (pilots_taken < FILE_SLOTS * SLOT_WORDS) begin
        pilot_cycle[pilots_taken] = cycle;
      end
      pilots_taken++;
      last_pilot_cycle = cycle;
      if (entry.word[143:131] == {1'b0, 2'd0, 10'd0}) begin
        slot_offered = 1'b0;
      end
      if (entry.slot_end) begin
        slot_end_cycle.push_back(cycle);
        slot_end_due_cycle.push_back(slot_offer_cycle + SLOT_WORDS - 1);
        slot_end_offered = 1'b0;
      end
      if (entry.droppable) begin
        drops_since_reset++;
      end
    end
    if (taken || !pilot_valid) begin
      bit offer;
      if (pilot_pause_left > 0) begin
        pilot_pause_left--;
      end else if (pilot_pause_permille > 0 && random_below(1000) < pilot_pause_permille) begin
        pilot_pause_left = 10 + random_below(50);
      end
      offer = pilot_queue.size() > 0 && pilot_pause_left == 0 && random_below(100) >= pilot_gap_percent;
      pilot_valid_next = offer;
      pilot_data_next = offer ? pilot_queue[0].word : {random_word(), random_word(), random_word(), random_word(), 16'(random_word())};
    end
  end

  always @(negedge clk) begin
    pilot_valid = pilot_valid_next;
    pilot_data = pilot_data_next;
  end

  task automatic push_word(input logic [143:0] word, input bit droppable);
    pilot_queue.push_back('{word, 1'b0, droppable});
  endtask

  task automatic push_slot(input int slot, input bit droppable);
    for (int index = 0; index < SLOT_WORDS; index++) begin
      pilot_queue.push_back('{pilot_memory[slot * SLOT_WORDS + index], index == SLOT_WORDS - 1, droppable});
    end
  endtask

  // result checker
  segment_t segments [$];
  int segment_index = 0;
  longint segment_first_cycle [$];
  longint segment_end_cycle [$];
  longint words_checked = 0;
  longint word_cycle [0:SLOT_RESULTS-1];
  bit ignore_results = 1'b0;
  bit flush_pending = 1'b0;
  longint leak_until = 0;

  function automatic logic [127:0] expected_word(input int source, input int index);
    case (source)
      SOURCE_SLOT0: return expect_slot0[index];
      SOURCE_SLOT1: return expect_slot1[index];
      SOURCE_SWEEP: return sweep_expect[sweep_slot * SWEEP_RESULTS + index];
      SOURCE_RANGE: return range_expect[index];
      SOURCE_ALIGNED: return aligned_expect[index];
      default: return expect_regularization[index];
    endcase
  endfunction

  always @(posedge clk) begin
    if (flush_pending && cycle >= leak_until) begin
      segments.delete();
      segment_index = 0;
      ignore_results = 1'b0;
      flush_pending = 1'b0;
    end
    if (dmp_valid) begin
      if (segments.size() > 0) begin
        int index;
        int symbol;
        int group;
        logic last;
        logic [127:0] expected;
        index = segments[0].first + segment_index;
        symbol = index / SYMBOL_RESULTS;
        group = (index % SYMBOL_RESULTS) / 2;
        last = group == GROUPS - 1 && index % 2 == 1;
        expected = expected_word(segments[0].source, index);
        if (dmp_data !== expected || dmp_symbol !== 4'(symbol) || dmp_last !== last) begin
          fail($sformatf("result %0d (symbol %0d group %0d word %0d): data %032h symbol %0d last %0d, expected %032h symbol %0d last %0d",
                         index, symbol, group, index % 2, dmp_data, dmp_symbol, dmp_last, expected, symbol, last));
        end
        word_cycle[index] = cycle;
        if (segment_index == 0) begin
          segment_first_cycle.push_back(cycle);
        end
        words_checked++;
        segment_index++;
        if (segment_index == segments[0].count) begin
          if (segments[0].partial) begin
            ignore_results = 1'b1;
          end
          void'(segments.pop_front());
          segment_index = 0;
          segment_end_cycle.push_back(cycle);
        end
      end else if (!ignore_results) begin
        fail($sformatf("result word %032h (symbol %0d) with none expected", dmp_data, dmp_symbol));
      end
    end
  end

  task automatic expect_results(input int source, input int first, input int count);
    segments.push_back('{source, first, count, first + count < SLOT_RESULTS});
  endtask

  task automatic check_slot_budget(input int slot);
    longint first_result_cycles;
    longint slot_cycles;
    first_result_cycles = segment_first_cycle[slot] - slot_end_due_cycle[slot];
    slot_cycles = segment_end_cycle[slot] - slot_end_due_cycle[slot];
    $display("slot %0d: last pilot word due at cycle %0d, first offered at cycle %0d, taken at cycle %0d, first result word at cycle %0d, last at cycle %0d",
             slot, slot_end_due_cycle[slot], slot_end_offer_cycle[slot], slot_end_cycle[slot], segment_first_cycle[slot],
             segment_end_cycle[slot]);
    $display("slot %0d: first result %0d cycles after the last pilot word is due, limit %0d; last result %0d cycles after it, limit %0d",
             slot, first_result_cycles, FIRST_RESULT_LIMIT_CYCLES, slot_cycles, SLOT_LIMIT_CYCLES);
    if (first_result_cycles > FIRST_RESULT_LIMIT_CYCLES) begin
      fail($sformatf("slot %0d: first_result_cycles %0d over its limit of %0d", slot, first_result_cycles, FIRST_RESULT_LIMIT_CYCLES));
    end
    if (slot_cycles > SLOT_LIMIT_CYCLES) begin
      fail($sformatf("slot %0d: slot_cycles %0d over its limit of %0d", slot, slot_cycles, SLOT_LIMIT_CYCLES));
    end
  endtask

  // A block of DMRS index 2 taken late at full rate shows a builder body that
  // waited, although the body's slots issue without waiting.
  task automatic check_block_pacing(input int slot);
    longint first;
    longint gap;
    longint worst;
    int worst_block;
    worst = 0;
    worst_block = 0;
    first = longint'(slot) * SLOT_WORDS + 2 * GROUPS;
    for (int block = PACED_FIRST_BLOCK; block < GROUPS / 3; block++) begin
      gap = pilot_cycle[first + 6 * block] - pilot_cycle[first + 6 * block - 6];
      if (gap > worst) begin
        worst = gap;
        worst_block = block;
      end
    end
    $display("slot %0d: DMRS index 2 blocks %0d to %0d taken at most %0d cycles apart (block %0d), limit %0d",
             slot, PACED_FIRST_BLOCK, GROUPS / 3 - 1, worst, worst_block, BLOCK_LIMIT_CYCLES);
    if (worst > BLOCK_LIMIT_CYCLES) begin
      fail($sformatf("slot %0d: block %0d of DMRS index 2 taken %0d cycles after the block before, over %0d",
                     slot, worst_block, worst, BLOCK_LIMIT_CYCLES));
    end
  endtask

  task automatic wait_results();
    while (segments.size() > 0) begin
      @(posedge clk);
    end
  endtask

  // core-up check after every release of rst_n
  bit up_watch = 1'b0;
  int up_edges = 0;
  int core_up_latency = 0;
  longint core_release_cycle = 0;
  longint reset_fall_cycle = 0;

  always @(posedge clk) begin
    if (up_watch && rst_n) begin
      up_edges++;
      if (pilot_ready) begin
        up_watch = 1'b0;
        core_up_latency = up_edges - 1;
        $display("cycle %0d: pilot_ready %0d cycles after rst_n rose", cycle, core_up_latency);
      end else if (up_edges > CORE_UP_CYCLES) begin
        up_watch = 1'b0;
        fail($sformatf("pilot_ready still low %0d cycles after rst_n rose", CORE_UP_CYCLES));
      end
    end
  end

  // reg_ack rises, in core cycles
  logic reg_ack_before = 1'b0;
  longint reg_ack_cycle = 0;

  always @(posedge reg_clk) begin
    if (reg_ack && !reg_ack_before) begin
      reg_ack_cycle = cycle;
    end
    reg_ack_before = reg_ack;
  end

  // resets
  task automatic release_core();
    rst_n = 1'b1;
    core_release_cycle = cycle;
    up_edges = 0;
    up_watch = 1'b1;
  endtask

  // both resets fall just after time 0, so that the design sees an edge
  // whatever its start state
  task automatic power_up(input bit minimum);
    #0.1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    fork
      begin
        repeat (minimum ? CORE_RESET_CYCLES : CORE_RESET_CYCLES + 8) @(posedge clk);
        #(period_ns * random_fraction());
        release_core();
      end
      begin
        repeat (minimum ? REG_RESET_CYCLES : REG_RESET_CYCLES + 2) @(posedge reg_clk);
        #(REG_PERIOD_NS * random_fraction());
        reg_rst_n = 1'b1;
        if (minimum) begin
          first_access_after_register_reset(ADDRESS_ID, ID_VALUE);
        end
      end
    join
  endtask

  // a run that steps a reset through a transfer sets a fixed point in the period
  real reset_fraction = 0.0;

  task automatic core_reset(input int cycles);
    real offset;
    @(posedge clk);
    offset = period_ns * (reset_fraction > 0.0 ? reset_fraction : random_fraction());
    #(offset);
    rst_n = 1'b0;
    reset_fall_cycle = cycle;
    leak_until = cycle + LEAK_CYCLES;
    flush_pending = 1'b1;
    drops_since_reset = 0;
    u_buffer.restart_order();
    $display("cycle %0d: rst_n low for %0d cycles", cycle, cycles);
    repeat (cycles) @(posedge clk);
    #(offset);
    release_core();
  endtask

  task automatic register_reset(input int cycles);
    real offset;
    @(posedge reg_clk);
    offset = REG_PERIOD_NS * random_fraction();
    #(offset);
    reg_rst_n = 1'b0;
    $display("cycle %0d: reg_rst_n low for %0d reg_clk cycles", cycle, cycles);
    repeat (cycles) @(posedge reg_clk);
    #(offset);
    reg_rst_n = 1'b1;
  endtask

  // a read whose request is up in the first reg_clk cycle after reg_rst_n rises
  task automatic first_access_after_register_reset(input logic [3:0] address, input logic [31:0] value);
    logic [31:0] data;
    u_host.access(1'b0, address, '0, data, 400, 1'b1);
    if (data !== value) begin
      fail($sformatf("first read after reg_rst_n rose: address %0d reads %08h, expected %08h", address, data, value));
    end
  endtask

  task automatic expect_register(input logic [3:0] address, input logic [31:0] value, input string what);
    u_host.expect_register(address, value, what);
  endtask

  task automatic wait_core_up();
    while (rst_n !== 1'b1 || up_watch) begin
      @(posedge clk);
    end
  endtask

  // runs
  task automatic run_workload();
    longint first;
    longint last;
    longint change;
    real group_cycles;
    real change_cycles;
    watchdog = 320000;
    push_slot(0, 1'b0);
    expect_results(SOURCE_SLOT0, 0, SLOT_RESULTS);
    expect_results(SOURCE_SLOT1, 0, NEXT_SLOT_WORDS);
    power_up(1'b0);

    // Slot 1 is offered once slot 0's symbol 1 is out, so that it cannot move
    // the figures. Its DMRS index 1 then waits for slot 0's sts_slot_done.
    while (words_checked < 2 * SYMBOL_RESULTS) begin
      @(posedge clk);
    end
    push_slot(1, 1'b0);
    while (segment_end_cycle.size() == 0) begin
      @(posedge clk);
    end

    // A slot over its budget fails this run. The coverage, mutant and
    // gate-level checks then fail too, and sign-off gets none of its figures.
    check_slot_budget(0);
    check_block_pacing(0);
    repeat (300) @(posedge clk);
    expect_register(ADDRESS_SLOT_COUNT, 32'd1, "SLOT_COUNT after the slot");

    // lane 0 holds blocks 0, 4, ... 216, so groups 0 and 650 are both its own
    first = word_cycle[SYMBOL_RESULTS + 1];
    last = word_cycle[SYMBOL_RESULTS + 2 * (GROUPS - 1) + 1];
    group_cycles = real'(last - first) / real'(LANE0_GROUPS - 1);
    change = word_cycle[SYMBOL_RESULTS + 1] - word_cycle[SYMBOL_RESULTS - 1];
    change_cycles = real'(change) - group_cycles;
    if (change_cycles < 0.0) begin
      change_cycles = 0.0;
    end
    $display("symbol 0: lane 0 groups %0d cycles apart on average",
             (word_cycle[SYMBOL_RESULTS - 1] - word_cycle[1]) / (LANE0_GROUPS - 1));
    $display("symbol change: %0d cycles from group 650 of symbol 0 to group 0 of symbol 1", change);
    $display("slot estimate %0.0f cycles, limit %0d",
             real'(word_cycle[0] - slot_end_due_cycle[0]) + 2309.0 * group_cycles + 13.0 * change_cycles, SLOT_LIMIT_CYCLES);
    $display("pilot words: DMRS index 0 in %0d cycles, index 1 in %0d, index 2 in %0d",
             pilot_cycle[GROUPS - 1] - pilot_cycle[0], pilot_cycle[2 * GROUPS - 1] - pilot_cycle[GROUPS],
             pilot_cycle[SLOT_WORDS - 1] - pilot_cycle[2 * GROUPS]);
    $display("FIGURE pilot_cycles %0d", pilot_cycle[SLOT_WORDS - 1] - pilot_cycle[0]);
    $display("FIGURE group_symbol_cycles %0.2f", group_cycles);
    $display("FIGURE first_result_cycles %0d", segment_first_cycle[0] - slot_end_due_cycle[0]);
    $display("FIGURE symbol_change_cycles %0.2f", change_cycles);

    // slot 1 on stores 3, 0 and 1, whose words reuse word_cycle long after the figures
    wait_results();
    $display("slot 1: first result word %0d cycles after slot 0's last", word_cycle[0] - segment_end_cycle[0]);
    check_block_pacing(1);
  endtask

  task automatic run_gaps();
    watchdog = 200000;
    pilot_gap_percent = 40;
    pilot_pause_permille = 3;
    push_slot(0, 1'b0);
    expect_results(SOURCE_SLOT0, 0, check_words > 0 ? check_words : 600);
    power_up(1'b0);
    wait_results();
  endtask

  task automatic run_stalls();
    longint held;
    watchdog = 200000;
    u_buffer.ready_percent = 60;
    u_buffer.stall_percent = 1;
    u_buffer.stall_longest = 80;
    u_buffer.latency_least = 1;
    u_buffer.latency_most = 30;
    u_buffer.gap_percent = 25;
    push_slot(0, 1'b0);
    push_slot(1, 1'b0);
    expect_results(SOURCE_SLOT0, 0, check_words > 0 ? check_words : SYMBOL_RESULTS + 120);
    power_up(1'b0);
    wait_results();

    // slot 1 stops at DMRS index 1, whose stores slot 0 still holds
    held = pilots_taken;
    repeat (1500) @(posedge clk);
    $display("pilot words taken: %0d, %0d in the last 1500 cycles", pilots_taken, pilots_taken - held);
    if (pilots_taken < SLOT_WORDS + GROUPS) begin
      fail($sformatf("only %0d pilot words taken; DMRS index 0 of slot 1 has a free store", pilots_taken));
    end
    if (pilots_taken > SLOT_WORDS + GROUPS + 80) begin
      fail($sformatf("%0d pilot words taken while the stores of DMRS index 1 are still in use", pilots_taken));
    end
    if (pilots_taken != held) begin
      fail("the intake still takes words of slot 1 while slot 0 holds its stores");
    end
  endtask

  task automatic run_resets();
    logic [31:0] data;
    longint released;
    watchdog = 300000;
    u_buffer.latency_least = 2;
    u_buffer.latency_most = 20;
    u_buffer.ready_percent = 80;
    push_slot(0, 1'b0);
    push_slot(1, 1'b1);
    expect_results(SOURCE_SLOT0, 0, check_words > 0 ? check_words : 300);

    // both resets at their minimum lengths
    power_up(1'b1);
    wait_core_up();
    expect_register(ADDRESS_STATUS, 32'd0, "STATUS once the core is up");

    // register-port reset alone, during intake and a core register read
    while (pilots_taken < 900) begin
      @(posedge clk);
    end
    fork
      begin
        u_host.read_register(ADDRESS_REGULARIZATION, data);
      end
      begin
        repeat (1 + random_below(5)) @(posedge reg_clk);
        register_reset(REG_RESET_CYCLES);
        first_access_after_register_reset(ADDRESS_WIENER_NOISE, WIENER_NOISE_DEFAULT);
      end
    join
    expect_register(ADDRESS_REGULARIZATION, REGULARIZATION_DEFAULT, "REGULARIZATION after a register-port reset");
    wait_results();

    // core reset alone while the data path is stalled, with a register write waiting
    u_buffer.stall_left = 200;
    repeat (20 + random_below(100)) @(posedge clk);
    fork
      core_reset(CORE_RESET_CYCLES);
      begin
        wait (rst_n == 1'b0);
        u_host.write_register(ADDRESS_REGULARIZATION, REGULARIZATION_VARIANT, 1000);
      end
    join
    released = core_release_cycle;
    if (reg_ack_cycle < released) begin
      fail("a core register write was acknowledged before rst_n rose");
    end
    $display("cycle %0d: write during the core reset acknowledged %0d cycles after rst_n rose", cycle, reg_ack_cycle - released);
    push_slot(0, 1'b0);
    expect_results(SOURCE_REGULARIZATION, 0, check_words > 0 ? check_words : 400);
    wait_results();

    expect_register(ADDRESS_REGULARIZATION, REGULARIZATION_VARIANT, "REGULARIZATION written during a core reset");
    expect_register(ADDRESS_DROP_COUNT, 32'(drops_since_reset), "DROP_COUNT after a mid-slot core reset");
    expect_register(ADDRESS_SLOT_COUNT, 32'd0, "SLOT_COUNT");
    $display("%0d pilot words dropped after the core reset", drops_since_reset);
  endtask

  task automatic run_power_up();
    watchdog = 200000;
    push_slot(0, 1'b0);
    expect_results(SOURCE_SLOT0, 0, check_words > 0 ? check_words : 200);
    power_up(1'b1);
    wait_core_up();
    expect_register(ADDRESS_STATUS, 32'd0, "STATUS once the core is up");
    expect_register(ADDRESS_REGULARIZATION, REGULARIZATION_DEFAULT, "REGULARIZATION after power-up");
    expect_register(ADDRESS_DROP_COUNT, 32'd0, "DROP_COUNT after power-up");
    wait_results();
  endtask

  task automatic run_register_reset();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] sent;
    logic [31:0] read_back;
    longint start;
    int length;
    bit acknowledged;
    watchdog = 40000;
    power_up(1'b0);
    wait_core_up();

    // length of a plain write in reg_clk cycles
    start = u_host.reg_cycle;
    u_host.write_register(ADDRESS_REGULARIZATION, 32'h0000_0f0f);
    length = int'(u_host.reg_cycle - start);
    $display("a core register write takes %0d reg_clk cycles, request to acknowledge %0d",
             length, u_host.ack_edge - u_host.request_edge);
    old_value = 32'h0000_0f0f;

    // reset the register port in each cycle of a write
    for (int delay = 0; delay <= length + 1; delay++) begin
      sent = {16'hffff, ~old_value[15:0]};
      fork
        u_host.write_register(ADDRESS_REGULARIZATION, sent);
        begin
          wait (reg_req == 1'b1);
          repeat (delay) @(posedge reg_clk);
          register_reset(REG_RESET_CYCLES);
          acknowledged = u_host.acknowledged;
          u_host.access(1'b0, ADDRESS_REGULARIZATION, '0, read_back, 400, 1'b1);
        end
      join
      if (acknowledged && read_back[15:0] != sent[15:0]) begin
        fail($sformatf("reset %0d cycles into a write: the write was acknowledged but REGULARIZATION reads %08h", delay, read_back));
      end
      if (read_back[31:16] != 16'd0 || (read_back[15:0] != old_value[15:0] && read_back[15:0] != sent[15:0])) begin
        fail($sformatf("reset %0d cycles into a write: REGULARIZATION reads %08h, neither %04h nor %04h",
                       delay, read_back, old_value[15:0], sent[15:0]));
      end
      $display("reset %0d reg_clk cycles into a write: %0s", delay, read_back[15:0] == sent[15:0] ? "performed" : "not performed");
      u_host.read_register(ADDRESS_REGULARIZATION, data);
      if (data !== read_back) begin
        fail($sformatf("REGULARIZATION changed from %08h to %08h after the register-port reset", read_back, data));
      end
      old_value = read_back;
    end

    // clk registers wait during a core reset, reg_clk registers answer
    fork
      core_reset(200);
      begin
        wait (rst_n == 1'b0);

        // STATUS follows rst_n through a synchronizer, so the first read waits three reg_clk cycles
        repeat (3) @(posedge reg_clk);
        repeat (3) begin
          u_host.read_register(ADDRESS_STATUS, data, 12);
          $display("cycle %0d: STATUS reads %08h, %0d cycles into a core reset", cycle, data, cycle - reset_fall_cycle);
          if (data !== 32'd1) begin
            fail($sformatf("STATUS reads %08h during a core reset", data));
          end
          if (rst_n !== 1'b0) begin
            fail("STATUS was not answered during a 200-cycle core reset");
          end
        end
        expect_register(ADDRESS_ID, ID_VALUE, "ID during a core reset");
        u_host.write_register(ADDRESS_WIENER_NOISE, 32'h0000_1234, 1000);
        if (reg_ack_cycle < core_release_cycle || rst_n !== 1'b1) begin
          fail("a core register write was acknowledged during a core reset");
        end
      end
    join
    expect_register(ADDRESS_WIENER_NOISE, 32'h0000_1234, "WIENER_NOISE written during a core reset");
    expect_register(ADDRESS_REGULARIZATION, REGULARIZATION_DEFAULT, "REGULARIZATION after a core reset");
    expect_register(ADDRESS_STATUS, 32'd0, "STATUS after a core reset");
  endtask

  task automatic run_intake();
    logic [143:0] word;
    int junk;
    watchdog = 200000;
    junk = 0;
    for (int group = 100; group < 104; group++) begin
      push_word(pilot_memory[GROUPS + group], 1'b1);
      junk++;
    end
    word = pilot_memory[2 * GROUPS + 3];
    push_word(word, 1'b1);
    junk++;

    // residual with DMRS index 0 and group 0, then group 1 of DMRS index 0
    word[143:131] = {1'b1, 2'd0, 10'd0};
    push_word(word, 1'b1);
    push_word(pilot_memory[1], 1'b1);
    push_word(word, 1'b1);
    junk += 3;
    push_slot(0, 1'b0);
    expect_results(SOURCE_SLOT0, 0, check_words > 0 ? check_words : 300);
    power_up(1'b0);
    wait_results();
    expect_register(ADDRESS_DROP_COUNT, 32'(junk), "DROP_COUNT");
  endtask

  task automatic register_traffic();
    logic [31:0] data;
    while (segments.size() > 0) begin
      expect_register(ADDRESS_ID, ID_VALUE, "ID");
      expect_register(ADDRESS_STATUS, 32'd0, "STATUS");
      expect_register(ADDRESS_REGULARIZATION, REGULARIZATION_DEFAULT, "REGULARIZATION");
      expect_register(ADDRESS_WIENER_NOISE, WIENER_NOISE_DEFAULT, "WIENER_NOISE");
      expect_register(ADDRESS_TRACK_CONTROL, 32'd0, "TRACK_CONTROL");
      expect_register(ADDRESS_SLOT_COUNT, 32'd0, "SLOT_COUNT");
      expect_register(ADDRESS_DROP_COUNT, 32'd0, "DROP_COUNT");
      for (int address = 7; address < 16; address++) begin
        expect_register(4'(address), 32'd0, "unused address");
      end

      // unused bits and read-only registers ignore writes
      u_host.write_register(ADDRESS_REGULARIZATION, 32'hffff_0000 | REGULARIZATION_DEFAULT);
      u_host.write_register(ADDRESS_WIENER_NOISE, 32'habcd_0000 | WIENER_NOISE_DEFAULT);
      u_host.write_register(ADDRESS_TRACK_CONTROL, 32'hffff_fffe);
      u_host.write_register(ADDRESS_ID, 32'd0);
      u_host.write_register(ADDRESS_STATUS, 32'hffff_ffff);
      u_host.write_register(ADDRESS_SLOT_COUNT, 32'h0000_5555);
      u_host.write_register(ADDRESS_DROP_COUNT, 32'h0000_aaaa);
      u_host.write_register(4'(7 + random_below(9)), random_word());
    end
  endtask

  task automatic run_backpressure();
    watchdog = 200000;
    u_buffer.ready_percent = 35;
    u_buffer.stall_percent = 3;
    u_buffer.stall_longest = 250;
    u_buffer.latency_least = 20;
    u_buffer.latency_most = 30;
    u_buffer.gap_percent = 60;
    push_slot(0, 1'b0);
    expect_results(SOURCE_SLOT0, 0, check_words > 0 ? check_words : 400);
    power_up(1'b0);
    wait_core_up();
    register_traffic();
    wait_results();
  endtask

  // Each sweep slot follows a core reset, so that its symbol 0 is checked
  // without waiting for the previous slot's 14 symbols. Each of the last
  // block's residuals waits a random time, which moves the builder's last
  // three steps against the solver's start in the shared engine.
  task automatic run_doppler();
    int first;
    int slots;
    int pause;
    int words;
    int aligned;
    logic [47:0] settings;
    first = 0;
    slots = SWEEP_SLOTS;
    aligned = 0;
    void'($value$plusargs("first=%d", first));
    void'($value$plusargs("slots=%d", slots));
    void'($value$plusargs("aligned=%d", aligned));
    if (first < 0 || slots < 1 || first + slots > SWEEP_SLOTS) begin
      fail($sformatf("+first=%0d +slots=%0d is outside the %0d sweep slots", first, slots, SWEEP_SLOTS));
      return;
    end
    watchdog = 80000 * slots + (aligned != 0 ? 60000 : 0);
    load_sweep();
    if (aligned != 0) begin
      load_aligned();
    end
    if (total_errors() > 0) begin
      return;
    end
    power_up(1'b0);
    for (int slot = first; slot < first + slots; slot++) begin

      // the slot's first words stream in while a core reset begins, those not
      // yet taken are offered after it and dropped, and the slot follows whole
      if (slot != first) begin
        words = 200 + random_below(400);
        for (int index = 0; index < words; index++) begin
          push_word(sweep_pilots[slot * SLOT_WORDS + index], 1'b1);
        end
        repeat (20 + random_below(150)) @(posedge clk);
        core_reset(CORE_RESET_CYCLES);
      end
      wait_core_up();

      // registers of the slot, which the core reset returned to their defaults
      settings = sweep_settings[slot];
      u_host.write_register(ADDRESS_REGULARIZATION, {16'd0, settings[47:32]});
      u_host.write_register(ADDRESS_WIENER_NOISE, {16'd0, settings[31:16]});
      u_host.write_register(ADDRESS_TRACK_CONTROL, {16'd0, settings[15:0]});
      expect_register(ADDRESS_WIENER_NOISE, {16'd0, settings[31:16]}, "WIENER_NOISE of the sweep slot");

      for (int index = 0; index < SWEEP_RESULTS; index++) begin
        u_buffer.memory[index] = sweep_data[slot * SWEEP_RESULTS + index];
      end
      sweep_slot = slot;
      pause = random_below(1000);
      $display("cycle %0d: sweep slot %0d", cycle, slot);
      for (int index = 0; index < SLOT_WORDS - 3; index++) begin
        push_word(sweep_pilots[slot * SLOT_WORDS + index], 1'b0);
      end
      expect_results(SOURCE_SWEEP, 0, SWEEP_RESULTS);
      for (int index = SLOT_WORDS - 3; index < SLOT_WORDS; index++) begin
        while (pilot_queue.size() > 0) begin
          @(posedge clk);
        end
        repeat (pause) @(posedge clk);
        pilot_queue.push_back('{sweep_pilots[slot * SLOT_WORDS + index], index == SLOT_WORDS - 1, 1'b0});
        pause = random_below(400);
      end
      wait_results();
      expect_register(ADDRESS_DROP_COUNT, 32'(drops_since_reset), "DROP_COUNT after the words cut by the reset");
      $display("cycle %0d: sweep slot %0d checked, %0d pilot words dropped after the core reset", cycle, slot, drops_since_reset);
    end
    if (aligned != 0) begin
      aligned_slot();
    end
  endtask

  // Slot 0's estimates with residuals that share one interferer, at
  // REGULARIZATION 64, where the builder's projections cancel and the lower
  // parts of its coefficients move the inverses. Symbol 0 is compared whole.
  task automatic aligned_slot();
    core_reset(CORE_RESET_CYCLES);
    wait_core_up();
    u_host.write_register(ADDRESS_REGULARIZATION, ALIGNED_REGULARIZATION);
    u_buffer.load({cases, "/data.hex"});
    $display("cycle %0d: aligned slot", cycle);
    for (int index = 0; index < SLOT_WORDS; index++) begin
      pilot_queue.push_back('{aligned_pilots[index], index == SLOT_WORDS - 1, 1'b0});
    end
    expect_results(SOURCE_ALIGNED, 0, check_words > 0 ? check_words : SYMBOL_RESULTS);
    wait_results();
    $display("cycle %0d: aligned slot checked", cycle);
  endtask

  // one slot whose layers span every gain from one LSB to beyond full scale,
  // so the interpolated channel takes every headroom and saturates both ways
  task automatic run_range();
    watchdog = 150000;
    load_range();
    if (total_errors() > 0) begin
      return;
    end
    for (int index = 0; index < SYMBOL_RESULTS; index++) begin
      u_buffer.memory[index] = range_data[index];
    end
    for (int index = 0; index < SLOT_WORDS; index++) begin
      pilot_queue.push_back('{range_pilots[index], index == SLOT_WORDS - 1, 1'b0});
    end
    expect_results(SOURCE_RANGE, 0, check_words > 0 ? check_words : SYMBOL_RESULTS);
    power_up(1'b0);
    wait_results();
  endtask

  // From a random start the register port is reset alone at its minimum
  // length, the core domain still unreset, then the core is reset alone with
  // the slot offered across it. The core side is judged from its reset on.
  task automatic run_random_register_first();
    logic [31:0] data;
    watchdog = 150000;
    ignore_results = 1'b1;
    u_buffer.ready_percent = 0;
    #0.1;
    reg_rst_n = 1'b0;
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    #(REG_PERIOD_NS * random_fraction());
    reg_rst_n = 1'b1;
    first_access_after_register_reset(ADDRESS_ID, ID_VALUE);
    u_host.write_register(ADDRESS_REGULARIZATION, 32'h0000_0f0f, 1000);

    repeat (random_below(40)) @(posedge clk);
    fork
      core_reset(CORE_RESET_CYCLES);
      begin
        wait (rst_n == 1'b0);
        u_buffer.ready_percent = 100;
        push_slot(0, 1'b0);
      end
    join

    // a core register read raised before the first reg_clk edge after rst_n rises
    u_host.access(1'b0, ADDRESS_REGULARIZATION, '0, data, 400, 1'b1);
    if (data !== REGULARIZATION_DEFAULT) begin
      fail($sformatf("first read after rst_n rose: REGULARIZATION reads %08h, expected its reset value", data));
    end
    $display("cycle %0d: read raised as rst_n rose acknowledged %0d cycles later", cycle, reg_ack_cycle - core_release_cycle);
    wait_core_up();
    expect_register(ADDRESS_STATUS, 32'd0, "STATUS once the core is up");
    expect_results(SOURCE_SLOT0, 0, check_words > 0 ? check_words : 200);
    wait_results();
    expect_register(ADDRESS_DROP_COUNT, 32'd0, "DROP_COUNT after a core reset with the slot offered");
  endtask

  // From a random start the core is reset alone at its minimum length, the
  // register domain still unreset, then the register port is reset alone
  // during intake. An unreset register domain may perform one stray write,
  // so the slot's registers are written once the port is reset.
  task automatic run_random_core_first();
    watchdog = 150000;
    ignore_results = 1'b1;
    u_host.judge_ack = 1'b0;
    fork
      core_reset(CORE_RESET_CYCLES);
      begin
        wait (rst_n == 1'b0);
        push_slot(0, 1'b0);
      end
    join
    wait_core_up();
    expect_results(SOURCE_SLOT0, 0, check_words > 0 ? check_words : 200);

    while (pilots_taken < 400) begin
      @(posedge clk);
    end
    register_reset(REG_RESET_CYCLES);
    u_host.judge_ack = 1'b1;
    first_access_after_register_reset(ADDRESS_ID, ID_VALUE);
    u_host.write_register(ADDRESS_REGULARIZATION, REGULARIZATION_DEFAULT);
    u_host.write_register(ADDRESS_WIENER_NOISE, WIENER_NOISE_DEFAULT);
    u_host.write_register(ADDRESS_TRACK_CONTROL, 32'd0);
    expect_register(ADDRESS_STATUS, 32'd0, "STATUS after the register-port reset");
    if (pilots_taken >= 2 * GROUPS) begin
      fail($sformatf("registers written only after %0d pilot words, in DMRS index 2", pilots_taken));
    end
    wait_results();
    expect_register(ADDRESS_DROP_COUNT, 32'd0, "DROP_COUNT after a core reset with the slot offered");
  endtask

  task automatic both_resets();
    fork
      core_reset(CORE_RESET_CYCLES);
      begin
        wait (rst_n == 1'b0);
        reg_rst_n = 1'b0;
        $display("cycle %0d: reg_rst_n low for %0d reg_clk cycles", cycle, REG_RESET_CYCLES);
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        #(REG_PERIOD_NS * random_fraction());
        reg_rst_n = 1'b1;
      end
    join
  endtask

  // A core register write cut by rst_n alone, and by both resets together,
  // at their minimum lengths in each clk cycle of its crossing.
  task automatic run_crossing_resets();
    logic [31:0] sent;
    logic [31:0] read_back;
    logic [31:0] data;
    longint start;
    longint request_cycle;
    longint fall;
    int length;
    bit both;
    bit acknowledged_before;
    bit cut [0:127];
    watchdog = 200000;
    power_up(1'b1);
    wait_core_up();
    reset_fraction = 0.3;

    // length of a plain write, reg_req rising to reg_ack falling
    start = cycle;
    u_host.write_register(ADDRESS_REGULARIZATION, 32'h0000_0f0f);
    length = int'(cycle - start);
    $display("a core register write takes %0d clk cycles", length);

    for (int pass = 0; pass < 2; pass++) begin
      both = pass == 1;
      for (int index = 0; index < 128; index++) begin
        cut[index] = 1'b0;
      end
      for (int delay = 0; delay <= length + 2; delay++) begin
        sent = {16'd0, 16'h4000 | 16'(random_word() & 32'h3fff)};
        reg_ack_cycle = 0;
        fork
          u_host.write_register(ADDRESS_REGULARIZATION, sent, 1000);
          begin
            wait (reg_req == 1'b1);
            @(posedge clk);
            request_cycle = cycle;
            repeat (delay) @(posedge clk);
            if (both) begin
              both_resets();
            end else begin
              core_reset(CORE_RESET_CYCLES);
            end
          end
        join
        wait_core_up();
        while (!reg_rst_n) begin
          @(posedge clk);
        end
        fall = reset_fall_cycle - request_cycle;
        if (fall >= 0 && fall < 128) begin
          cut[fall] = 1'b1;
        end
        acknowledged_before = reg_ack_cycle > 0 && reg_ack_cycle < reset_fall_cycle;
        u_host.read_register(ADDRESS_REGULARIZATION, read_back);
        u_host.read_register(ADDRESS_REGULARIZATION, data);
        $display("%0s in cycle %0d of the write: REGULARIZATION reads %08h (sent %08h)",
                 both ? "both resets" : "rst_n", fall, read_back, sent);
        if (data !== read_back) begin
          fail($sformatf("REGULARIZATION changed from %08h to %08h", read_back, data));
        end
        if (read_back !== REGULARIZATION_DEFAULT && read_back !== sent) begin
          fail($sformatf("reset %0d cycles into a write: REGULARIZATION reads %08h, neither the reset value nor %08h",
                         fall, read_back, sent));
        end

        // before the request crosses, the write waits for the core; once
        // acknowledged, the reset clears it; a register-port reset drops it
        if (!both && fall <= 6 && read_back !== sent) begin
          fail($sformatf("rst_n in cycle %0d of the write: the write was lost", fall));
        end
        if ((both || acknowledged_before) && read_back !== REGULARIZATION_DEFAULT) begin
          fail($sformatf("reset %0d cycles into a write: REGULARIZATION reads %08h after the core reset", fall, read_back));
        end
      end
      for (int index = 1; index <= length; index++) begin
        if (!cut[index]) begin
          fail($sformatf("bench fault: no reset fell %0d cycles into a write", index));
        end
      end
    end
    expect_register(ADDRESS_STATUS, 32'd0, "STATUS after the resets");
  endtask

  // Two whole slots, outside the signoff runs. Slot 1 is offered once slot
  // 0's last result word is out, so that its stores are free and it can be
  // taken at full rate from its first offer.
  task automatic run_slot();
    watchdog = 900000;
    push_slot(0, 1'b0);
    expect_results(SOURCE_SLOT0, 0, SLOT_RESULTS);
    expect_results(SOURCE_SLOT1, 0, check_words > 0 ? check_words : SLOT_RESULTS);
    power_up(1'b0);
    while (segment_end_cycle.size() == 0) begin
      @(posedge clk);
    end
    push_slot(1, 1'b0);
    repeat (300) @(posedge clk);
    expect_register(ADDRESS_SLOT_COUNT, 32'd1, "SLOT_COUNT after slot 0");
    wait_results();
    repeat (300) @(posedge clk);
    expect_register(ADDRESS_SLOT_COUNT, 32'd2, "SLOT_COUNT after slot 1");
    for (int slot = 0; slot < 2; slot++) begin
      check_slot_budget(slot);
    end
    $display("FIGURE slot_cycles %0d", segment_end_cycle[0] - slot_end_due_cycle[0]);
  endtask

  // watchdog
  always @(negedge clk) begin
    if (cycle > watchdog) begin
      fail($sformatf("watchdog: %0d result words checked, %0d segments left, %0d pilot words taken",
                     words_checked, segments.size(), pilots_taken));
      finish_run();
    end
    if (total_errors() > 200) begin
      finish_run();
    end
  end

  task automatic finish_run();
    $display("test %s: %0d cycles, %0d pilot words taken, %0d result words checked, %0d requests, %0d register accesses",
             test, cycle, pilots_taken, words_checked, u_buffer.requests, u_host.accesses);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", total_errors());
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("words=%d", check_words));
    void'($value$plusargs("cases=%s", cases));
    random_state = 32'h6d2b_79f5 ^ (seed * 32'h9e37_79b9);
    u_buffer.seed(seed * 32'h85eb_ca6b + 1);
    load_vectors();
    case (test)
      "workload": run_workload();
      "gaps": run_gaps();
      "stalls": run_stalls();
      "power_up": run_power_up();
      "resets": run_resets();
      "register_reset": run_register_reset();
      "intake": run_intake();
      "backpressure": run_backpressure();
      "doppler": run_doppler();
      "range": run_range();
      "random_register_first": run_random_register_first();
      "random_core_first": run_random_core_first();
      "crossing_resets": run_crossing_resets();
      "slot": run_slot();
      default: fail($sformatf("unknown test %s", test));
    endcase
    repeat (20) @(posedge clk);
    finish_run();
  end

endmodule
