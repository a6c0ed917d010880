`timescale 1ns/1ps

module eq_top_config_tb;

  // 983.04 MHz at the simulator's 1 ps step
  localparam real PERIOD_NS = 1.018;
  localparam real REG_PERIOD_NS = 4.069;
  localparam real WINDOW_NS = 0.020;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 8;
  localparam int CORE_UP_CYCLES = 24;
  localparam int RANDOM_TRIALS = 40;
  localparam logic [3:0] ADDRESS_WIENER_NOISE = 4'h3;
  localparam logic [3:0] ADDRESS_SLOT_COUNT = 4'h5;

  int unsigned seed = 1;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic test_mode = 1'b0;
  longint cycle = 0;

  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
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
  logic        core_rst_n;
  logic        core_up;
  logic        core_up_clk;
  logic        reg_port_rst_n;
  logic        request;
  logic [2:0]  hold_addr;
  logic        hold_write;
  logic [15:0] hold_wdata;
  logic        acknowledge;
  logic        request_seen;
  logic [15:0] core_rdata;
  logic [15:0] slot_count;
  logic [15:0] drop_count = 16'h0000;
  logic [15:0] cfg_regularization;
  logic [15:0] cfg_wiener_noise;
  logic        cfg_freeze;
  logic        reg_req;
  logic        reg_write;
  logic [3:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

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

  eq_top_config u_config (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .core_up_clk        (core_up_clk),
    .request            (request),
    .hold_addr          (hold_addr),
    .hold_write         (hold_write),
    .hold_wdata         (hold_wdata),
    .acknowledge        (acknowledge),
    .request_seen       (request_seen),
    .core_rdata         (core_rdata),
    .slot_count         (slot_count),
    .drop_count         (drop_count),
    .cfg_regularization (cfg_regularization),
    .cfg_wiener_noise   (cfg_wiener_noise),
    .cfg_freeze         (cfg_freeze)
  );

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
    .request      (request),
    .hold_addr    (hold_addr),
    .hold_write   (hold_write),
    .hold_wdata   (hold_wdata),
    .acknowledge  (acknowledge),
    .request_seen (request_seen),
    .core_rdata   (core_rdata)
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
    return real'(random_below(1000) + 1) / 1002.0;
  endfunction

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("error: cycle %0d: %s", cycle, text);
    end
  endtask

  // slot count
  // stepped by a large odd number in every cycle, so that a word taken from
  // two cycles or from two sources differs from every count
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      slot_count <= 16'd0;
    end else begin
      slot_count <= slot_count + 16'h9e37;
    end
  end

  // clock edges and the last rst_n fall
  realtime edge_time = 0.0;
  realtime fall_time = 0.0;
  realtime perform_moved = -1.0;
  bit armed = 1'b0;
  int unclocked = 0;

  always @(posedge clk) begin
    edge_time = $realtime;
  end

  always @(negedge rst_n) begin
    fall_time = $realtime;
  end

  // every signal that feeds acknowledge's and core_rdata's flops must change
  // only on a clk edge (the holding registers aside, which the synchronized
  // request qualifies)
  task automatic unclocked_change(input string name);
    if (armed && $realtime != edge_time) begin
      unclocked++;
      fail($sformatf("%s changed %0.3f ns after a clk edge, %0.3f ns after rst_n fell",
                     name, $realtime - edge_time, $realtime - fall_time));
    end
  endtask

  always @(u_config.perform) begin
    if ($realtime != edge_time) begin
      perform_moved = $realtime;
    end
    unclocked_change("perform");
  end

  always @(core_rst_n) begin
    unclocked_change("the core reset of u_config");
  end

  always @(u_config.request_sync) begin
    unclocked_change("the synchronized request");
  end

  always @(slot_count or drop_count or cfg_regularization or cfg_wiener_noise or cfg_freeze) begin
    unclocked_change("a read source");
  end

  // two-state simulation gives every flop the same side of a data input
  // that moves inside the setup and hold window, so at such an edge the bench
  // forces acknowledge and each bit of core_rdata, by its own random choice,
  // to the value that the other side would have given
  int ambiguous_edges = 0;
  logic acknowledge_chosen;
  logic [15:0] rdata_chosen;

  function automatic logic [15:0] read_source(input logic [2:0] address);
    case (address)
      3'h2: return cfg_regularization;
      3'h3: return cfg_wiener_noise;
      3'h4: return {15'd0, cfg_freeze};
      3'h5: return slot_count;
      3'h6: return drop_count;
      default: return 16'd0;
    endcase
  endfunction

  always @(posedge clk) begin
    realtime edge_at;
    logic perform_before;
    logic acknowledge_before;
    logic request_before;
    logic reset_before;
    logic [15:0] rdata_before;
    logic [15:0] loaded;
    logic other;
    logic acknowledge_other;
    logic [15:0] rdata_other;
    logic [15:0] mask;
    edge_at = $realtime;
    perform_before = u_config.perform;
    acknowledge_before = acknowledge;
    request_before = u_config.request_sync;
    reset_before = core_rst_n;
    rdata_before = core_rdata;
    loaded = read_source(hold_addr);

    #(WINDOW_NS);
    if (armed && perform_moved > edge_at - WINDOW_NS && perform_moved != edge_at) begin
      ambiguous_edges++;
      other = ~perform_before;
      if (!reset_before) begin
        acknowledge_other = 1'b0;
      end else if (other) begin
        acknowledge_other = 1'b1;
      end else begin
        acknowledge_other = request_before & acknowledge_before;
      end
      rdata_other = other & ~hold_write ? loaded : rdata_before;
      mask = 16'(random_word());
      acknowledge_chosen = random_word() % 2 == 1 ? acknowledge_other : acknowledge;
      rdata_chosen = (rdata_other & mask) | (core_rdata & ~mask);
      $display("cycle %0d: perform moved %0.3f ns from the edge: acknowledge %0d, core_rdata %04h (%04h or %04h)",
               cycle, perform_moved - edge_at, acknowledge_chosen, rdata_chosen, core_rdata, rdata_other);
      force u_config.acknowledge = acknowledge_chosen;
      force u_config.core_rdata = rdata_chosen;
      #0.001;
      release u_config.acknowledge;
      release u_config.core_rdata;
    end
  end

  // counts held while a read is open
  bit watching = 1'b0;
  bit held [logic [15:0]];

  always @(posedge clk) begin
    if (watching) begin
      held[slot_count] = 1'b1;
    end
  end

  // the read is performed on the edge after the one at which the
  // synchronized request rises
  logic request_stage = 1'b0;

  always @(posedge clk) begin
    request_stage <= request;
  end

  task automatic wait_core_up();
    int waited;
    waited = 0;
    while (!core_up) begin
      @(posedge clk);
      waited++;
      if (waited > CORE_UP_CYCLES + 4) begin
        fail("core not up after rst_n rose");
        return;
      end
    end
  endtask

  task automatic check_read(input logic [31:0] data, input logic [15:0] previous, input string what);
    if (u_host.cut) begin
      fail($sformatf("%s: read cut off", what));
    end else if (data[31:16] !== 16'd0 || !held.exists(data[15:0])) begin
      fail($sformatf("%s: SLOT_COUNT reads %08h, which is no count held during the access (the word before it was %04h)",
                     what, data, previous));
    end
  endtask

  int trials = 0;

  // with rst_n falling offset_ns from the edge that performs the read
  task automatic trial(input real offset_ns);
    logic [31:0] noise;
    logic [31:0] data;
    logic [15:0] previous;
    int length;
    string what;
    noise = {16'd0, 16'h8000 | 16'(random_word())};
    u_host.write_register(ADDRESS_WIENER_NOISE, noise);
    u_host.expect_register(ADDRESS_WIENER_NOISE, noise, "WIENER_NOISE");
    previous = core_rdata;
    length = CORE_RESET_CYCLES + random_below(4);
    held.delete();
    watching = 1'b1;
    fork
      u_host.read_register(ADDRESS_SLOT_COUNT, data, 400);
      begin
        @(posedge clk iff request_stage);
        #(PERIOD_NS + offset_ns);
        rst_n = 1'b0;
        repeat (length) @(posedge clk);
        #(PERIOD_NS * random_fraction());
        rst_n = 1'b1;
      end
    join
    watching = 1'b0;
    trials++;
    what = $sformatf("rst_n %0.3f ns from the performing edge", offset_ns);
    check_read(data, previous, what);
    wait_core_up();
    repeat (2 + random_below(4)) @(posedge clk);
  endtask

  initial begin
    real offsets [$];
    logic [31:0] data;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h6d2b_79f5 ^ (seed * 32'h9e37_79b9);

    // power-up
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #(PERIOD_NS * random_fraction());
        rst_n = 1'b1;
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        #(REG_PERIOD_NS * random_fraction());
        reg_rst_n = 1'b1;
      end
    join
    wait_core_up();
    armed = 1'b1;

    // read with no reset
    held.delete();
    watching = 1'b1;
    u_host.read_register(ADDRESS_SLOT_COUNT, data);
    watching = 1'b0;
    check_read(data, core_rdata, "no reset");

    // falls inside the window, across the cycle, and at random
    offsets = '{-0.019, -0.012, -0.005, -0.002, -0.001, 0.001, 0.002, 0.005, 0.012, 0.019,
                -0.500, -0.300, -0.100, -0.050, 0.050, 0.100, 0.300, 0.500};
    for (int index = 0; index < RANDOM_TRIALS; index++) begin
      offsets.push_back(PERIOD_NS * (random_fraction() - 0.5));
    end
    foreach (offsets[index]) begin
      trial(offsets[index]);
    end

    $display("seed %0d: %0d reads with rst_n falling within half a cycle of the edge that performs them, %0d edges with perform moving inside the %0.0f ps window, %0d feeder changes between edges",
             seed, trials, ambiguous_edges, WINDOW_NS * 1000.0, unclocked);
    if (errors + u_host.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors + u_host.errors);
    end
    $finish;
  end

  initial begin
    #200000.0;
    $display("BENCH FAIL: watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
