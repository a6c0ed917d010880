module eq_tracker_tb;

  `include "sizes.vh"

  localparam int SETS = SLOTS * 14;
  localparam int COVARIANCES = SLOTS * 217;
  localparam int SYMBOL_CYCLES = 400;

  // the worst errors stated for the solver and the builder
  localparam real SET_ERROR_DB_MAX = -56.8;
  localparam real COVARIANCE_ERROR_LSB_MAX = 1.75;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [3:0]   scan_out;
  logic         pil_valid = 1'b0;
  logic [143:0] pil_data = '0;
  logic         pil_credit;
  logic [15:0]  cfg_regularization = 16'd128;
  logic [15:0]  cfg_wiener_noise = 16'd164;
  logic         cfg_freeze = 1'b0;
  logic         sts_coef_free = 1'b0;
  logic         sts_slot_done = 1'b0;
  logic         bc_valid;
  logic [3:0]   bc_symbol;
  logic [191:0] bc_coef;
  logic         cov_valid;
  logic [7:0]   cov_rb;
  logic [255:0] cov_data;

  eq_tracker dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            (4'd0),
    .scan_out           (scan_out),
    .pil_valid          (pil_valid),
    .pil_data           (pil_data),
    .pil_credit         (pil_credit),
    .cfg_regularization (cfg_regularization),
    .cfg_wiener_noise   (cfg_wiener_noise),
    .cfg_freeze         (cfg_freeze),
    .sts_coef_free      (sts_coef_free),
    .sts_slot_done      (sts_slot_done),
    .bc_valid           (bc_valid),
    .bc_symbol          (bc_symbol),
    .bc_coef            (bc_coef),
    .cov_valid          (cov_valid),
    .cov_rb             (cov_rb),
    .cov_data           (cov_data)
  );

  always #1 clk = !clk;

  logic [143:0] words [WORDS];
  logic [195:0] sets [SETS];
  logic [263:0] covariances [COVARIANCES];
  logic [35:0]  config_words [SLOTS];
  logic [387:0] set_reference [SETS];
  logic [519:0] covariance_reference [COVARIANCES];
  int           gap_percent;
  int           latency_max;
  int           errors = 0;
  int           cov_seen = 0;
  longint       cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    string folder;
    if (!$value$plusargs("cases=%s", folder)) begin
      $fatal(1, "no +cases= folder");
    end
    if (!$value$plusargs("gaps=%d", gap_percent)) begin
      gap_percent = 0;
    end
    // 0 for no bound
    if (!$value$plusargs("latency_max=%d", latency_max)) begin
      latency_max = 0;
    end
    $readmemh({folder, "/words.hex"}, words);
    $readmemh({folder, "/sets.hex"}, sets);
    $readmemh({folder, "/covariances.hex"}, covariances);
    $readmemh({folder, "/config.hex"}, config_words);
    $readmemh({folder, "/set_reference.hex"}, set_reference);
    $readmemh({folder, "/covariance_reference.hex"}, covariance_reference);
    // the last word is a residual, the last set is symbol 13 and the last block is 216
    if ($isunknown(words[WORDS-1]) || $isunknown(sets[SETS-1]) || $isunknown(covariances[COVARIANCES-1])
        || $isunknown(set_reference[SETS-1]) || $isunknown(covariance_reference[COVARIANCES-1])
        || words[WORDS-1][143] !== 1'b1 || sets[SETS-1][195:192] !== 4'd13
        || covariances[COVARIANCES-1][263:256] !== 8'd216
        || set_reference[SETS-1][387:384] !== 4'd13
        || covariance_reference[COVARIANCES-1][519:512] !== 8'd216) begin
      $fatal(1, "stimulus files incomplete in %s", folder);
    end
  end

  // pilot words, paced by 8 credits, with random gaps
  int      credits = 8;
  int      sent = 0;
  longint  last_residual_cycle [SLOTS];
  longint  last_estimate_cycle [SLOTS];

  initial begin
    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);
    while (sent < WORDS) begin
      @(posedge clk);
      if (pil_credit) credits++;
      // configuration changes only while the builder is idle between slots
      if (sent % 2604 == 0 && config_words[sent / 2604] != {cfg_regularization, cfg_wiener_noise, 4'(cfg_freeze)}) begin
        pil_valid <= 1'b0;
        while (cov_seen < sent / 2604 * 217) begin
          @(posedge clk);
          if (pil_credit) credits++;
        end
        cfg_regularization <= config_words[sent / 2604][35:20];
        cfg_wiener_noise <= config_words[sent / 2604][19:4];
        cfg_freeze <= config_words[sent / 2604][0];
      end
      if (credits > 0 && $urandom_range(99) >= gap_percent) begin
        pil_valid <= 1'b1;
        pil_data <= words[sent];
        if (words[sent][143]) begin
          last_residual_cycle[sent / 2604] = cycle;
        end else begin
          last_estimate_cycle[sent / 2604] = cycle;
        end
        credits--;
        sent++;
      end else begin
        pil_valid <= 1'b0;
      end
    end
    @(posedge clk);
    pil_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (sent == WORDS && pil_credit) credits++;
  end

  // lanes: two set buffers, a fixed time per symbol
  int      sets_seen = 0;
  int      started = 0;
  int      finished = 0;
  longint  busy_until = 0;
  int      held = 0;
  int      slots_done = 0;
  longint  first_set_cycle [SLOTS];

  always @(posedge clk) begin
    sts_coef_free <= 1'b0;
    sts_slot_done <= 1'b0;
    if (started > finished) begin
      if (cycle >= busy_until) begin
        sts_coef_free <= 1'b1;
        held--;
        finished++;
        if (finished % 14 == 0) begin
          sts_slot_done <= 1'b1;
          slots_done++;
        end
      end
    end else if (sets_seen > started) begin
      started++;
      busy_until = cycle + SYMBOL_CYCLES;
    end
  end

  // accuracy against the floating-point reference, which has 8 bits below the LSB
  real    set_error [SLOTS];
  real    set_energy [SLOTS];
  real    covariance_worst [SLOTS];
  int     covariance_over [SLOTS];

  initial begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      set_error[slot] = 0.0;
      set_energy[slot] = 0.0;
      covariance_worst[slot] = 0.0;
      covariance_over[slot] = 0;
    end
  end

  function automatic real reference_part(logic [31:0] part);
    return $itor($signed(part)) / 256.0;
  endfunction

  task automatic check_set_accuracy(int index, logic [191:0] coef);
    int  slot = index / 14;
    real reference;
    real difference;
    real error_db;
    for (int part = 0; part < 12; part++) begin
      reference = reference_part(set_reference[index][32*part +: 32]);
      difference = $itor($signed(coef[16*part +: 16])) - reference;
      set_error[slot] += difference * difference;
      set_energy[slot] += reference * reference;
    end
    if (index % 14 == 13) begin
      error_db = set_error[slot] > 0.0 ? 10.0 * $log10(set_error[slot] / set_energy[slot]) : -200.0;
      $display("FIGURE slot%0d_set_error_db %.1f", slot, error_db);
      if (error_db > SET_ERROR_DB_MAX) begin
        $display("ACCURACY slot %0d sets %.1f dB against the floating-point solve, above %.1f dB",
                 slot, error_db, SET_ERROR_DB_MAX);
        errors++;
      end
    end
  endtask

  task automatic check_covariance_accuracy(int index, logic [255:0] data);
    int  slot = index / 217;
    real reference;
    real difference;
    real worst = 0.0;
    int  worst_part = 0;
    for (int part = 0; part < 16; part++) begin
      reference = reference_part(covariance_reference[index][32*part +: 32]);
      difference = $itor($signed(data[16*part +: 16])) - reference;
      if (difference < 0.0) difference = -difference;
      if (difference > worst) begin
        worst = difference;
        worst_part = part;
      end
    end
    if (worst > covariance_worst[slot]) covariance_worst[slot] = worst;
    if (worst > COVARIANCE_ERROR_LSB_MAX) begin
      if (covariance_over[slot] == 0) begin
        $display("ACCURACY slot %0d block %0d part %0d is %0d against %.2f from the floating-point inverse",
                 slot, index % 217, worst_part, $signed(data[16*worst_part +: 16]),
                 reference_part(covariance_reference[index][32*worst_part +: 32]));
      end
      covariance_over[slot]++;
    end
    if (index % 217 == 216) begin
      $display("FIGURE slot%0d_covariance_worst_lsb %.2f", slot, covariance_worst[slot]);
      $display("FIGURE slot%0d_covariance_blocks_over_bound %0d", slot, covariance_over[slot]);
      if (covariance_over[slot] > 0) begin
        $display("ACCURACY slot %0d: %0d blocks off by more than %.2f LSB, worst %.2f LSB", slot,
                 covariance_over[slot], COVARIANCE_ERROR_LSB_MAX, covariance_worst[slot]);
        errors++;
      end
    end
  endtask

  // coefficient sets against the model
  always @(posedge clk) begin
    if (bc_valid) begin
      if (sets_seen >= SETS) begin
        $error("set %0d beyond the expected %0d", sets_seen, SETS);
        errors++;
      end else begin
        check_set_accuracy(sets_seen, bc_coef);
        if ({bc_symbol, bc_coef} !== sets[sets_seen]) begin
          $error("set %0d (slot %0d symbol %0d) differs: %h expected %h", sets_seen, sets_seen / 14,
                 bc_symbol, {bc_symbol, bc_coef}, sets[sets_seen]);
          errors++;
        end
        if (bc_symbol == 4'd0) begin
          first_set_cycle[sets_seen / 14] = cycle;
          if (cov_seen != (sets_seen / 14 + 1) * 217) begin
            $error("symbol 0 of slot %0d before its covariances (%0d sent)", sets_seen / 14, cov_seen);
            errors++;
          end
          if (slots_done != sets_seen / 14) begin
            $error("symbol 0 of slot %0d before the previous slot is done", sets_seen / 14);
            errors++;
          end
          if (cycle - last_residual_cycle[sets_seen / 14] < 8) begin
            $error("symbol 0 of slot %0d within 8 cycles of the last residual", sets_seen / 14);
            errors++;
          end
        end
      end
      if (held >= 2) begin
        $error("set %0d sent with both lane buffers in use", sets_seen);
        errors++;
      end
      held++;
      sets_seen++;
    end
  end

  // covariance inverses against the model
  longint last_cov_cycle = 0;
  longint cov_gap_total = 0;
  int     cov_gaps = 0;

  always @(posedge clk) begin
    if (cov_valid) begin
      if (cov_seen >= COVARIANCES) begin
        $error("covariance %0d beyond the expected %0d", cov_seen, COVARIANCES);
        errors++;
      end else begin
        check_covariance_accuracy(cov_seen, cov_data);
        if ({cov_rb, cov_data} !== covariances[cov_seen]) begin
          $error("covariance %0d (slot %0d block %0d) differs:\n  got      %h\n  expected %h", cov_seen,
                 cov_seen / 217, cov_rb, {cov_rb, cov_data}, covariances[cov_seen]);
          errors++;
        end
        if (slots_done < cov_seen / 217) begin
          $error("covariance of slot %0d before the previous slot is done", cov_seen / 217);
          errors++;
        end
      end
      if (cov_seen % 217 != 0) begin
        cov_gap_total += cycle - last_cov_cycle;
        cov_gaps++;
      end
      last_cov_cycle = cycle;
      cov_seen++;
    end
  end

  // solver and builder timing, from the partition's internal strobes
  longint set0_queued_cycle [SLOTS];
  longint set1_queued_cycle [SLOTS];
  longint last_residual_out_cycle [SLOTS];
  longint last_covariance_cycle [SLOTS];
  int     sets_queued = 0;
  int     residual_slots = 0;

  always @(posedge clk) begin
    if (dut.set_push) begin
      if (dut.set_symbol == 4'd0) set0_queued_cycle[sets_queued / 14] = cycle;
      if (dut.set_symbol == 4'd1) set1_queued_cycle[sets_queued / 14] = cycle;
      sets_queued++;
    end
    if (dut.last_residual) begin
      last_residual_out_cycle[residual_slots] = cycle;
      residual_slots++;
    end
    if (cov_valid && cov_rb == 8'd216 && cov_seen < COVARIANCES) begin
      last_covariance_cycle[cov_seen / 217] = cycle;
    end
  end

  initial begin
    int slot;
    wait (sets_seen == SETS && cov_seen == COVARIANCES);
    repeat (20) @(posedge clk);
    for (slot = 0; slot < SLOTS; slot++) begin
      $display("FIGURE slot%0d_first_set_after_last_pilot_cycles %0d", slot,
               first_set_cycle[slot] - last_residual_cycle[slot]);
      $display("FIGURE slot%0d_first_set_after_last_estimate_cycles %0d", slot,
               first_set_cycle[slot] - last_estimate_cycle[slot]);
      $display("FIGURE slot%0d_set0_queued_after_last_estimate_cycles %0d", slot,
               set0_queued_cycle[slot] - last_estimate_cycle[slot]);
      $display("FIGURE slot%0d_set1_queued_after_last_estimate_cycles %0d", slot,
               set1_queued_cycle[slot] - last_estimate_cycle[slot]);
      $display("FIGURE slot%0d_last_covariance_after_last_residual_out_cycles %0d", slot,
               last_covariance_cycle[slot] - last_residual_out_cycle[slot]);
      if (latency_max > 0 && first_set_cycle[slot] - last_residual_cycle[slot] > latency_max) begin
        $display("LATENCY slot %0d symbol 0 %0d cycles after the last pilot word, above %0d", slot,
                 first_set_cycle[slot] - last_residual_cycle[slot], latency_max);
        errors++;
      end
    end
    $display("FIGURE covariance_block_cycles %0d", cov_gap_total / cov_gaps);
    if (errors == 0) begin
      $display("BENCH PASS sets %0d covariances %0d", sets_seen, cov_seen);
    end else begin
      $display("BENCH FAIL errors %0d", errors);
    end
    $finish;
  end

  initial begin
    #(2 * 3_000_000 * SLOTS);
    $display("BENCH FAIL watchdog: sets %0d covariances %0d words %0d", sets_seen, cov_seen, sent);
    $finish;
  end

endmodule
