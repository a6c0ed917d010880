`timescale 1ns/1ps

module eq_tb_register_host (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [3:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  int errors = 0;
  longint reg_cycle = 0;
  longint accesses = 0;
  int reset_edges = 0;

  // cleared by a run that starts with the register domain unreset
  bit judge_ack = 1'b1;
  logic ack_before = 1'b0;
  int unsigned random_state = 32'h2545_f491;

  // last access
  longint request_edge = 0;
  longint ack_edge = 0;
  bit acknowledged = 1'b0;
  bit cut = 1'b0;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("error: reg_clk cycle %0d: register host: %s", reg_cycle, text);
    end
  endtask

  initial begin
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  always @(negedge reg_clk) begin
    reg_cycle <= reg_cycle + 1;
  end

  // the acknowledge rises only to a request, and is low in a register-port reset
  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reset_edges++;
    end else begin
      reset_edges = 0;
    end
    if (reset_edges > 2 && reg_ack) begin
      fail("reg_ack high in the third reg_clk cycle of a register-port reset");
    end
    if (reg_rst_n && reg_ack && !ack_before && !reg_req && judge_ack) begin
      fail("reg_ack rose with no request");
    end
    ack_before = reg_ack;
  end

  // with at_once set the request is raised at the call, between edges, so
  // that the first edge after a reset already sees it
  task automatic access(input bit write, input logic [3:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, input int limit, input bit at_once);
    int waited;
    read_data = '0;
    cut = 1'b0;
    acknowledged = 1'b0;
    if (!at_once) begin
      @(negedge reg_clk);
    end
    if (reg_ack) begin
      fail("reg_ack still high when a request is raised");
    end
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    request_edge = reg_cycle;
    accesses++;

    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n) begin
        cut = 1'b1;
        @(negedge reg_clk);
        reg_req = 1'b0;
        return;
      end
      if (reg_ack) begin
        read_data = reg_rdata;
        ack_edge = reg_cycle;
        acknowledged = 1'b1;
        break;
      end
      waited++;
      if (waited > limit) begin
        fail($sformatf("no reg_ack within %0d reg_clk cycles, address %0d", limit, address));
        @(negedge reg_clk);
        reg_req = 1'b0;
        return;
      end
    end

    // the fields are free once the acknowledge has risen
    @(negedge reg_clk);
    reg_req = 1'b0;
    reg_write = random_word() % 2 == 1;
    reg_addr = 4'(random_word());
    reg_wdata = random_word();

    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n) begin
        cut = 1'b1;
        return;
      end
      if (!reg_ack) begin
        break;
      end
      waited++;
      if (waited > limit) begin
        fail("reg_ack did not fall");
        return;
      end
    end
  endtask

  task automatic write_register(input logic [3:0] address, input logic [31:0] data, input int limit = 400);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored, limit, 1'b0);
  endtask

  task automatic read_register(input logic [3:0] address, output logic [31:0] data, input int limit = 400);
    access(1'b0, address, '0, data, limit, 1'b0);
  endtask

  task automatic expect_register(input logic [3:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    access(1'b0, address, '0, data, 400, 1'b0);
    if (!cut && data !== value) begin
      fail($sformatf("%s: address %0d reads %08h, expected %08h", what, address, data, value));
    end
  endtask

endmodule
