`timescale 1ns / 1ps

module eq_lane_tb;

  real period_ns = 1.01725;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // test settings
  string test_name = "flow";
  int lane = 0;
  int slots = 2;
  int pop_percent = 60;
  int gap_percent = 30;
  int seed = 1;
  bit rewrite = 1'b0;
  int groups;
  int blocks;
  int errors = 0;

  // ports
  logic [1:0]   lane_id;
  logic [3:0]   scan_out;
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

  assign lane_id = 2'(lane);

  eq_lane dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .lane_id       (lane_id),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (4'b0),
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

  // stimulus values
  // Every word the bench sends is a hash of where it belongs, so a word that
  // reaches the datapath in the wrong place is seen at once.
  int generation = 0;

  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [255:0] wide(input int kind, input int slot, input int a, input int b, input int c);
    logic [255:0] value;
    logic [31:0] key;
    key = 32'(kind << 28) ^ 32'(generation << 24) ^ 32'(slot << 20) ^ 32'(a << 12) ^ 32'(b << 2) ^ 32'(c);
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = mix(key + 32'(i) * 32'h9e3779b9);
    end
    return value;
  endfunction

  function automatic logic [127:0] pilot_payload(input int slot, input int dmrs, input int group);
    return wide(1, slot, dmrs, group, 0)[127:0];
  endfunction

  function automatic logic [2:0] pilot_exponent(input int slot, input int dmrs, input int group);
    return wide(1, slot, dmrs, group, 0)[130:128];
  endfunction

  function automatic logic [191:0] coef_set(input int slot, input int symbol);
    return wide(2, slot, symbol, 0, 0)[191:0];
  endfunction

  function automatic logic [255:0] cov_inverse(input int slot, input int block);
    return wide(3, slot, block, 0, 0);
  endfunction

  function automatic logic [191:0] data_beat(input int slot, input int symbol, input int group, input int beat);
    return wide(4, slot, symbol, group, beat)[191:0];
  endfunction

  function automatic int global_group(input int group);
    return 12 * (group / 3) + 3 * lane + group % 3;
  endfunction

  task automatic fail(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
    if (errors > 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  function automatic bit chance(input int percent);
    return ($urandom % 100) < percent;
  endfunction

  // shared progress
  logic   abort = 1'b0;
  int     running = 0;
  longint pilot_last_cycle [16];
  bit     pilots_sent [16];
  bit     set0_sent [16];
  longint words_popped = 0;
  int     stall_cycles = 0;
  int     pilot_credits = 4;
  int     data_credits = 4;
  int     coef_free_count = 0;
  int     slot_done_count = 0;

  // top-level intake: pilot words as fast as credits allow
  task automatic send_pilots();
    int credits = 4;
    int taken = 0;
    int dones = 0;
    bit first = 1'b1;
    running++;
    for (int slot = 0; slot < slots && !abort; slot++) begin
      for (int dmrs = 0; dmrs < 3 && !abort; dmrs++) begin
        for (int group = 0; group < groups && !abort; ) begin
          @(negedge clk);
          credits += int'(pil_credit);
          taken += int'(pil_credit);
          dones += int'(sts_slot_done);
          if (taken > 3 * groups * (dones + 1) + groups) begin
            fail($sformatf("pilot word taken into a busy store (%0d taken, %0d slots done)", taken, dones));
          end
          if (credits > 4) begin
            fail("pilot credit without a word");
          end
          if (credits == 0) begin
            stall_cycles++;
          end
          if (credits > 0 && (first || !chance(gap_percent))) begin
            first = 1'b0;
            pil_valid = 1'b1;
            pil_data = {1'b0, 2'(dmrs), 10'(global_group(group)), pilot_exponent(slot, dmrs, group),
                        pilot_payload(slot, dmrs, group)};
            credits--;
            group++;
            if (dmrs == 2 && group == groups) begin
              pilot_last_cycle[slot] = cycle;
              pilots_sent[slot] = 1'b1;
            end
          end else begin
            pil_valid = 1'b0;
          end
        end
      end
    end
    while (!abort && credits < 4) begin
      @(negedge clk);
      pil_valid = 1'b0;
      credits += int'(pil_credit);
    end
    pilot_credits = credits;
    pil_valid = 1'b0;
    running--;
  endtask

  // Outside the tracker's rules, a run may rewrite the slot's own inverses
  // while the lane reads them, so that reads meet writes on the port.
  task automatic rewrite_cov(input int slot);
    int block;
    if (rewrite && chance(30)) begin
      block = $urandom % blocks;
      cov_valid = 1'b1;
      cov_addr = 6'(block);
      cov_data = cov_inverse(slot, block);
    end else begin
      cov_valid = 1'b0;
    end
  endtask

  // tracker: covariance inverses, then coefficient sets paced by sts_coef_free
  task automatic send_tracker();
    int frees = 0;
    int dones = 0;
    running++;
    for (int slot = 0; slot < slots && !abort; slot++) begin
      while (!abort && dones < slot) begin
        @(negedge clk);
        frees += int'(sts_coef_free);
        dones += int'(sts_slot_done);
      end
      for (int block = 0; block < blocks && !abort; ) begin
        @(negedge clk);
        frees += int'(sts_coef_free);
        dones += int'(sts_slot_done);
        if (!chance(gap_percent)) begin
          cov_valid = 1'b1;
          cov_addr = 6'(block);
          cov_data = cov_inverse(slot, block);
          block++;
        end else begin
          cov_valid = 1'b0;
        end
      end
      while (!abort && !(pilots_sent[slot] && cycle >= pilot_last_cycle[slot] + 8 + longint'($urandom % 8))) begin
        @(negedge clk);
        cov_valid = 1'b0;
        frees += int'(sts_coef_free);
        dones += int'(sts_slot_done);
      end
      for (int symbol = 0; symbol < 14 && !abort; symbol++) begin
        if (symbol >= 2) begin
          while (!abort && frees < 14 * slot + symbol - 1) begin
            @(negedge clk);
            bc_valid = 1'b0;
            frees += int'(sts_coef_free);
            dones += int'(sts_slot_done);
            rewrite_cov(slot);
          end
          repeat (3 + $urandom % 6) begin
            @(negedge clk);
            bc_valid = 1'b0;
            frees += int'(sts_coef_free);
            dones += int'(sts_slot_done);
          end
        end
        @(negedge clk);
        cov_valid = 1'b0;
        frees += int'(sts_coef_free);
        dones += int'(sts_slot_done);
        bc_valid = 1'b1;
        bc_symbol = 4'(symbol);
        bc_coef = coef_set(slot, symbol);
        if (symbol == 0) begin
          set0_sent[slot] = 1'b1;
        end
      end
      @(negedge clk);
      bc_valid = 1'b0;
      frees += int'(sts_coef_free);
      dones += int'(sts_slot_done);
    end
    while (!abort && dones < slots) begin
      @(negedge clk);
      frees += int'(sts_coef_free);
      dones += int'(sts_slot_done);
    end
    coef_free_count = frees;
    slot_done_count = dones;
    bc_valid = 1'b0;
    cov_valid = 1'b0;
    running--;
  endtask

  // data fetch: two beats per group in processing order, four group credits
  task automatic send_data();
    int credits = 4;
    running++;
    for (int slot = 0; slot < slots && !abort; slot++) begin
      while (!abort && !set0_sent[slot]) begin
        @(negedge clk);
        dat_valid = 1'b0;
        credits += int'(dat_credit);
      end
      for (int symbol = 0; symbol < 14 && !abort; symbol++) begin
        for (int group = 0; group < groups && !abort; group++) begin
          for (int beat = 0; beat < 2 && !abort; ) begin
            @(negedge clk);
            credits += int'(dat_credit);
            if (credits > 4) begin
              fail("data credit without a group");
            end
            if ((beat == 1 || credits > 0) && !chance(gap_percent)) begin
              dat_valid = 1'b1;
              dat_data = data_beat(slot, symbol, group, beat);
              credits -= int'(beat == 0);
              beat++;
            end else begin
              dat_valid = 1'b0;
            end
          end
        end
      end
    end
    while (!abort && credits < 4) begin
      @(negedge clk);
      dat_valid = 1'b0;
      credits += int'(dat_credit);
    end
    data_credits = credits;
    dat_valid = 1'b0;
    running--;
  endtask

  // datapath side: what the lane hands over, in order
  typedef struct {
    logic [127:0] word;
    longint       cycle;
  } result_t;

  result_t expected [$];

  task automatic watch_datapath();
    int slot = 0;
    int symbol = 0;
    int group = 0;
    int data_slot = 0;
    int data_symbol = 0;
    int data_group = 0;
    int data_beat_index = 0;
    bit held = 1'b0;
    bit last_taken = 1'b0;
    bit slot_taken = 1'b0;
    bit pair_taken = 1'b0;
    logic [1023:0] held_fields;
    logic [1023:0] fields;
    running++;
    while (!abort) begin
      @(negedge clk);
      fields = {dut.grp_pilot0, dut.grp_pilot1, dut.grp_pilot2, dut.grp_exponent0, dut.grp_exponent1,
                dut.grp_exponent2, dut.grp_coef, dut.grp_cov, 119'd0};
      if (sts_coef_free !== last_taken) begin
        fail($sformatf("sts_coef_free is %b one cycle after the last group of a symbol was %0staken",
                       sts_coef_free, last_taken ? "" : "not "));
      end
      if (sts_slot_done !== slot_taken) begin
        fail($sformatf("sts_slot_done is %b, last group-symbol %0staken", sts_slot_done, slot_taken ? "" : "not "));
      end
      if (dat_credit !== pair_taken) begin
        fail($sformatf("dat_credit is %b one cycle after a group's second beat was %0staken",
                       dat_credit, pair_taken ? "" : "not "));
      end
      if (held && (dut.grp_valid !== 1'b1 || fields !== held_fields)) begin
        fail("group request changed before the datapath took it");
      end
      last_taken = 1'b0;
      slot_taken = 1'b0;
      pair_taken = 1'b0;
      if (dut.grp_valid === 1'b1 && dut.grp_ready === 1'b1) begin
        if (slot >= slots) begin
          fail("group request after the last slot");
        end
        if (dut.grp_pilot0 !== pilot_payload(slot, 0, group) || dut.grp_pilot1 !== pilot_payload(slot, 1, group)
            || dut.grp_pilot2 !== pilot_payload(slot, 2, group)) begin
          fail($sformatf("pilots of slot %0d symbol %0d group %0d", slot, symbol, group));
        end
        if (dut.grp_exponent0 !== pilot_exponent(slot, 0, group) || dut.grp_exponent1 !== pilot_exponent(slot, 1, group)
            || dut.grp_exponent2 !== pilot_exponent(slot, 2, group)) begin
          fail($sformatf("exponents of slot %0d symbol %0d group %0d", slot, symbol, group));
        end
        if (dut.grp_coef !== coef_set(slot, symbol)) begin
          fail($sformatf("coefficient set of slot %0d symbol %0d group %0d", slot, symbol, group));
        end
        if (dut.grp_cov !== cov_inverse(slot, group / 3)) begin
          fail($sformatf("covariance inverse of slot %0d symbol %0d group %0d", slot, symbol, group));
        end
        if (group == groups - 1) begin
          last_taken = 1'b1;
          slot_taken = symbol == 13;
        end
        group++;
        if (group == groups) begin
          group = 0;
          symbol++;
          if (symbol == 14) begin
            symbol = 0;
            slot++;
          end
        end
      end
      held = dut.grp_valid === 1'b1 && dut.grp_ready !== 1'b1;
      held_fields = fields;
      if (dut.beat_valid === 1'b1 && dut.beat_ready === 1'b1) begin
        if (dut.beat_data !== data_beat(data_slot, data_symbol, data_group, data_beat_index)) begin
          fail($sformatf("data beat %0d of slot %0d symbol %0d group %0d", data_beat_index, data_slot,
                         data_symbol, data_group));
        end
        pair_taken = data_beat_index == 1;
        data_beat_index++;
        if (data_beat_index == 2) begin
          data_beat_index = 0;
          data_group++;
          if (data_group == groups) begin
            data_group = 0;
            data_symbol++;
            if (data_symbol == 14) begin
              data_symbol = 0;
              data_slot++;
            end
          end
        end
      end
      if (dut.result_valid === 1'b1 && dut.result_ready === 1'b1) begin
        expected.push_back('{word: dut.result_word, cycle: cycle});
      end
    end
    running--;
  endtask

  // top-level merge: pops at most once in two cycles
  // After a pop in cycle n the old word stays in cycle n + 1, and from n + 2
  // the output shows the next word if the lane held it by cycle n.
  task automatic pop_results();
    longint last_pop = -10;
    logic [127:0] popped;
    running++;
    while (!abort) begin
      @(negedge clk);
      res_pop = 1'b0;
      if (cycle == last_pop + 1) begin
        if (res_valid !== 1'b1 || res_data !== popped) begin
          fail("result output changed in the cycle after a pop");
        end
        continue;
      end
      if (res_valid === 1'b1) begin
        if (expected.size() == 0) begin
          fail("result word that the datapath never gave");
          continue;
        end
        if (res_data !== expected[0].word) begin
          fail($sformatf("result word %0d out of order", words_popped));
        end
        if (chance(pop_percent)) begin
          res_pop = 1'b1;
          popped = res_data;
          last_pop = cycle;
          void'(expected.pop_front());
          words_popped++;
        end
      end else if (res_valid !== 1'b0) begin
        fail("res_valid unknown");
      end else if (expected.size() > 0 && expected[0].cycle <= cycle - 2) begin
        fail("result word held back from the output register");
      end
    end
    res_pop = 1'b0;
    running--;
  endtask

  // events inside the lane, counted to show that a run reached them
  int pilot_waits = 0;
  int exponent_waits = 0;
  int cov_waits = 0;
  int result_full = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      pilot_waits += int'(dut.u_pilot_store.head_valid && !dut.u_pilot_store.pop);
      exponent_waits += int'(dut.u_pilot_store.read_index != 2'd3 && dut.u_pilot_store.exponent_write);
      cov_waits += int'(dut.u_cov_store.read_pending && dut.u_cov_store.write_valid);
      result_full += int'(!dut.u_result_buffer.in_ready);
    end
  end

  // reset
  task automatic apply_reset(input int length);
    rst_n = 1'b0;
    for (int i = 0; i < length; i++) begin
      @(negedge clk);
      pil_valid = 1'b0;
      dat_valid = 1'b0;
      bc_valid = 1'b0;
      cov_valid = 1'b0;
      res_pop = 1'b0;
      if (i >= 2 && {pil_credit, dat_credit, res_valid, res_data, sts_coef_free, sts_slot_done, scan_out} !== '0) begin
        fail("output not low in reset");
      end
    end
    rst_n = 1'b1;
  endtask

  task automatic start_traffic();
    expected.delete();
    words_popped = 0;
    stall_cycles = 0;
    for (int i = 0; i < 16; i++) begin
      pilots_sent[i] = 1'b0;
      set0_sent[i] = 1'b0;
    end
    abort = 1'b0;
    fork
      send_pilots();
      send_tracker();
      send_data();
      watch_datapath();
      pop_results();
    join_none
  endtask

  task automatic stop_traffic();
    abort = 1'b1;
    while (running > 0) begin
      @(negedge clk);
    end
  endtask

  task automatic finish_slots();
    longint total;
    total = 2 * 14 * longint'(groups) * slots;
    while (words_popped < total) begin
      @(negedge clk);
    end
    repeat (400) @(negedge clk);
    if (expected.size() != 0) begin
      fail($sformatf("%0d result words beyond the slot", expected.size()));
    end
    stop_traffic();
    if (pilot_credits != 4 || data_credits != 4) begin
      fail($sformatf("credits not returned: pilot %0d, data %0d", pilot_credits, data_credits));
    end
    if (coef_free_count != 14 * slots || slot_done_count != slots) begin
      fail($sformatf("status pulses: %0d sts_coef_free, %0d sts_slot_done", coef_free_count, slot_done_count));
    end
    $display("lane %0d: %0d slots, %0d result words, %0d cycles with the pilot sender out of credit",
             lane, slots, words_popped, stall_cycles);
    $display("waits: pilot store %0d, exponent read %0d, covariance read %0d, result buffer full %0d",
             pilot_waits, exponent_waits, cov_waits, result_full);
  endtask

  longint watchdog_cycles = 3000000;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("lane=%d", lane));
    void'($value$plusargs("slots=%d", slots));
    void'($value$plusargs("pop=%d", pop_percent));
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("seed=%d", seed));
    rewrite = $test$plusargs("rewrite");
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    void'($urandom(seed));
    groups = (lane == 0) ? 165 : 162;
    blocks = groups / 3;
    $display("test %s, lane %0d, %0d groups", test_name, lane, groups);

    repeat (2) @(negedge clk);
    apply_reset(16);
    repeat (3) @(negedge clk);

    case (test_name)
      "flow", "backpressure": begin
        start_traffic();
        finish_slots();
      end
      "reset": begin
        slots = 2;
        start_traffic();
        repeat (2000 + $urandom % 20000) @(negedge clk);
        $display("reset at cycle %0d after %0d result words", cycle, words_popped);
        stop_traffic();
        apply_reset(16);
        generation++;
        slots = 1;
        repeat (3) @(negedge clk);
        start_traffic();
        finish_slots();
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #1;
    wait (cycle >= watchdog_cycles);
    $display("ERROR watchdog at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
