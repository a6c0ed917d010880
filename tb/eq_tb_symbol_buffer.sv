`timescale 1ns/1ps

module eq_tb_symbol_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  cycle,
  input  logic         data_req_valid,
  output logic         data_req_ready,
  input  logic [13:0]  data_req_addr,
  output logic         data_rsp_valid,
  output logic [191:0] data_rsp_data
);

  localparam int GROUPS = 651;
  localparam int SYMBOLS = 14;
  localparam int BEATS = 2 * GROUPS * SYMBOLS;
  localparam int BOUND = 32;

  typedef struct {
    longint       due;
    logic [191:0] data;
  } beat_t;

  logic [191:0] memory [0:BEATS-1];

  // settings, changed by the test between phases
  int ready_percent = 100;
  int stall_percent = 0;
  int stall_longest = 0;
  int latency_least = 4;
  int latency_most = 4;
  int gap_percent = 0;

  int errors = 0;
  longint requests = 0;
  longint beats_sent = 0;
  int next_symbol = 0;
  int next_group = 0;
  int stall_left = 0;
  longint last_due = 0;
  beat_t queue [$];
  int unsigned random_state = 32'h9e37_79b9;

  logic         ready_next = 1'b0;
  logic         valid_next = 1'b0;
  logic [191:0] data_next = '0;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic logic [191:0] junk();
    return {random_word(), random_word(), random_word(), random_word(), random_word(), random_word()};
  endfunction

  task automatic seed(input int unsigned value);
    random_state = value | 1;
  endtask

  // the address order restarts after a core reset
  task automatic restart_order();
    next_symbol = 0;
    next_group = 0;
  endtask

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("error: cycle %0d: symbol buffer: %s", cycle, text);
    end
  endtask

  task automatic load(input string file);
    for (int index = 0; index < BEATS; index++) begin
      memory[index] = '1;
    end
    $readmemh(file, memory);
    if (memory[BEATS-1] === '1 || memory[0] === '1) begin
      fail($sformatf("%s is missing or short", file));
    end
  endtask

  initial begin
    data_req_ready = 1'b0;
    data_rsp_valid = 1'b0;
    data_rsp_data = '0;
  end

  always @(posedge clk) begin
    if (!rst_n && data_req_valid) begin
      fail("data_req_valid high while rst_n is low");
    end

    // take a request and place its two beats
    if (data_req_valid && data_req_ready) begin
      int symbol;
      int group;
      int latency;
      longint first;
      longint second;
      symbol = int'(data_req_addr[13:10]);
      group = int'(data_req_addr[9:0]);
      if (!rst_n) begin
        fail("request taken while rst_n is low");
      end
      if (symbol != next_symbol || group != next_group) begin
        fail($sformatf("request for symbol %0d group %0d, expected symbol %0d group %0d",
                       symbol, group, next_symbol, next_group));
      end
      next_group = group + 1;
      next_symbol = symbol;
      if (next_group == GROUPS) begin
        next_group = 0;
        next_symbol = (symbol + 1) % SYMBOLS;
      end
      if (symbol >= SYMBOLS || group >= GROUPS) begin
        symbol = 0;
        group = 0;
      end
      latency = latency_least + random_below(latency_most - latency_least + 1);
      first = cycle + longint'(latency);
      if (first <= last_due) begin
        first = last_due + 1;
      end
      second = first + 1;
      while (second < cycle + BOUND && random_below(100) < gap_percent) begin
        second++;
      end
      if (second > cycle + BOUND) begin
        fail("bench fault: a beat would break the 32-cycle bound");
      end
      queue.push_back('{first, memory[2 * (symbol * GROUPS + group)]});
      queue.push_back('{second, memory[2 * (symbol * GROUPS + group) + 1]});
      last_due = second;
      requests++;
    end

    // beat for the next cycle
    valid_next = 1'b0;
    data_next = junk();
    if (queue.size() > 0 && queue[0].due == cycle + 1) begin
      valid_next = 1'b1;
      data_next = queue[0].data;
      void'(queue.pop_front());
      beats_sent++;
    end

    // ready for the next cycle, never so late that a beat would miss the bound
    if (stall_left > 0) begin
      stall_left--;
    end else if (stall_percent > 0 && random_below(1000) < 10 * stall_percent) begin
      stall_left = 1 + random_below(stall_longest);
    end
    ready_next = stall_left == 0 && random_below(100) < ready_percent
                 && last_due + 2 <= cycle + 1 + BOUND && latency_most <= BOUND - 2;
  end

  always @(negedge clk) begin
    data_req_ready = ready_next;
    data_rsp_valid = valid_next;
    data_rsp_data = data_next;
  end

endmodule
