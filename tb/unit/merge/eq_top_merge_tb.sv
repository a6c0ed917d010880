`timescale 1ns/1ps

module eq_top_merge_tb;

  localparam int GROUPS = 651;
  localparam int SYMBOLS = 14;
  localparam int WORDS = 2 * GROUPS * SYMBOLS;
  localparam int LATENCY_LIMIT = 4;

  string mode = "isolated";
  int unsigned seed = 1;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic core_up = 1'b0;
  longint cycle = 0;

  initial begin
    forever begin
      #0.508625;
      clk = ~clk;
    end
  end

  logic [3:0]        lane_res_valid = '0;
  logic [3:0][127:0] lane_res_data = '0;
  logic [3:0]        lane_res_pop;
  logic              dmp_valid;
  logic [127:0]      dmp_data;
  logic [3:0]        dmp_symbol;
  logic              dmp_last;
  logic [15:0]       slot_count;

  eq_top_merge dut (
    .clk            (clk),
    .rst_n          (rst_n),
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

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("error: cycle %0d: %s", cycle, text);
    end
  endtask

  // result words in group order, and the lane that owns each
  logic [127:0] word_data [WORDS];
  int word_lane [WORDS];
  longint ready_cycle [WORDS];
  longint present_cycle [WORDS];
  longint out_cycle [WORDS];
  int lane_words [4][$];

  function automatic int lane_of(int index);
    return ((index % (2 * GROUPS)) / 6) % 4;
  endfunction

  // lanes: the output register shows the head word once it is ready; after
  // res_pop in cycle n it keeps the old word in cycle n + 1 and shows the
  // next from n + 2
  bit [3:0] stale = '0;
  logic [3:0] valid_next = '0;
  logic [3:0][127:0] data_next = '0;
  int outputs = 0;
  int latency_worst = 0;
  int latency_at = 0;
  int slot_ends = 0;

  always @(posedge clk) begin
    if (rst_n) begin

      // result port
      if (dmp_valid) begin
        int symbol;
        int group;
        longint start;
        int latency;
        if (outputs >= WORDS) begin
          fail("result word with none expected");
        end else begin
          symbol = outputs / (2 * GROUPS);
          group = (outputs % (2 * GROUPS)) / 2;
          if (dmp_data !== word_data[outputs] || dmp_symbol !== 4'(symbol)
              || dmp_last !== (group == GROUPS - 1 && outputs % 2 == 1)) begin
            fail($sformatf("word %0d (symbol %0d group %0d): data %032h symbol %0d last %0d, expected %032h",
                           outputs, symbol, group, dmp_data, dmp_symbol, dmp_last, word_data[outputs]));
          end
          if (present_cycle[outputs] < 0) begin
            fail($sformatf("word %0d on dmp_data before its lane showed it", outputs));
          end
          out_cycle[outputs] = cycle;

          // a word is next in group order once the word before it is out
          start = present_cycle[outputs];
          if (outputs > 0 && out_cycle[outputs - 1] > start) begin
            start = out_cycle[outputs - 1];
          end
          latency = int'(cycle - start);
          if (latency > latency_worst) begin
            latency_worst = latency;
            latency_at = outputs;
          end
          if (latency > LATENCY_LIMIT) begin
            fail($sformatf("word %0d reached dmp_data %0d cycles after it was next and present, limit %0d",
                           outputs, latency, LATENCY_LIMIT));
          end
          if (dmp_last) begin
            slot_ends++;
          end

          // isolated: the next word is made only once this one is out
          if (mode == "isolated" && outputs + 1 < WORDS) begin
            ready_cycle[outputs + 1] = cycle + 1 + random_below(6);
          end
        end
        outputs++;
      end

      // lane outputs for the next cycle
      for (int l = 0; l < 4; l++) begin
        if (lane_res_pop[l]) begin
          if (!lane_res_valid[l] || stale[l] || lane_words[l].size() == 0) begin
            fail($sformatf("lane %0d popped with no word shown", l));
          end else begin
            void'(lane_words[l].pop_front());
          end
          stale[l] = 1'b1;
        end else begin
          stale[l] = 1'b0;
          valid_next[l] = 1'b0;
          data_next[l] = {4{random_word()}};
          if (lane_words[l].size() > 0 && ready_cycle[lane_words[l][0]] <= cycle + 1) begin
            valid_next[l] = 1'b1;
            data_next[l] = word_data[lane_words[l][0]];
            if (present_cycle[lane_words[l][0]] < 0) begin
              present_cycle[lane_words[l][0]] = cycle + 1;
            end
          end
        end
      end
    end
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    lane_res_valid = valid_next;
    lane_res_data = data_next;
  end

  initial begin
    longint lane_ready [4];
    longint idle_from;
    void'($value$plusargs("mode=%s", mode));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h6d2b_79f5 ^ (seed * 32'h9e37_79b9);
    for (int index = 0; index < WORDS; index++) begin
      word_data[index] = {random_word(), random_word(), random_word(), random_word()};
      word_lane[index] = lane_of(index);
      lane_words[word_lane[index]].push_back(index);
      present_cycle[index] = -1;
      ready_cycle[index] = 64'h7fff_ffff_ffff;
    end

    // isolated: one word at a time; stream: each lane makes its words at its
    // own random rate, from every cycle to every 12th, in bursts
    for (int l = 0; l < 4; l++) begin
      lane_ready[l] = 20;
    end
    if (mode == "isolated") begin
      ready_cycle[0] = 20;
    end else if (mode == "stream") begin
      for (int index = 0; index < WORDS; index++) begin
        int l;
        l = word_lane[index];
        lane_ready[l] += random_below(100) < 30 ? 0 : 1 + random_below(12);
        ready_cycle[index] = lane_ready[l];
      end
    end else begin
      fail($sformatf("unknown mode %s", mode));
    end

    repeat (5) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    core_up = 1'b1;

    idle_from = 0;
    while (outputs < WORDS && cycle - idle_from < 1000 && errors < 20) begin
      @(posedge clk);
      if (dmp_valid) begin
        idle_from = cycle;
      end
    end
    repeat (20) @(posedge clk);
    if (outputs != WORDS) begin
      fail($sformatf("%0d of %0d words out", outputs, WORDS));
    end
    if (slot_ends != SYMBOLS) begin
      fail($sformatf("dmp_last on %0d words, expected %0d", slot_ends, SYMBOLS));
    end
    if (slot_count !== 16'd1) begin
      fail($sformatf("slot_count %0d after one slot", slot_count));
    end

    // core_up low holds dmp_valid low
    core_up = 1'b0;
    lane_words[0].push_back(0);
    ready_cycle[0] = 0;
    repeat (20) @(posedge clk);
    if (outputs != WORDS) begin
      fail("dmp_valid high while core_up is low");
    end

    $display("mode %s: %0d words in %0d cycles, worst latency %0d cycles (word %0d)",
             mode, WORDS, cycle, latency_worst, latency_at);
    $display("FIGURE merge_latency_cycles %0d", latency_worst);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
