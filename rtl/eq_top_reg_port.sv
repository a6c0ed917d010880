module eq_top_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [3:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        core_up,
  output logic        request,
  output logic [2:0]  hold_addr,
  output logic        hold_write,
  output logic [15:0] hold_wdata,
  input  logic        acknowledge,
  input  logic        request_seen,
  input  logic [15:0] core_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4245_5130;

  typedef enum logic [1:0] {
    IDLE,
    LAUNCH,
    WAIT,
    ACKED
  } state_t;

  // pin registers
  logic        pin_req;
  logic        pin_write;
  logic [3:0]  pin_addr;
  logic [15:0] pin_wdata;

  always_ff @(posedge reg_clk) begin
    pin_req <= reg_req;
    pin_write <= reg_write;
    pin_addr <= reg_addr;
    pin_wdata <= reg_wdata[15:0];
  end

  // synchronizers from the core domain
  logic acknowledge_sync;
  logic request_seen_sync;
  logic core_up_sync;

  eq_sync u_sync_acknowledge (
    .clk      (reg_clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  eq_sync u_sync_request_seen (
    .clk      (reg_clk),
    .async_in (request_seen),
    .sync_out (request_seen_sync)
  );

  eq_sync u_sync_core_up (
    .clk      (reg_clk),
    .async_in (core_up),
    .sync_out (core_up_sync)
  );

  // local registers
  logic        core_register;
  logic [31:0] local_rdata;

  assign core_register = pin_addr >= 4'h2 && pin_addr <= 4'h6;

  always_comb begin
    case (pin_addr)
      4'h0: local_rdata = ID_VALUE;
      4'h1: local_rdata = {31'd0, ~core_up_sync};
      default: local_rdata = 32'd0;
    endcase
  end

  // handshake
  // the core side is closed once it has dropped its acknowledge and no
  // longer sees a request, so a new access never changes the holding
  // registers while the core may still sample them
  state_t state;
  logic   core_closed;

  assign core_closed = ~acknowledge_sync & ~request_seen_sync;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (pin_req & core_closed) begin
            if (core_register) begin
              state <= LAUNCH;
            end else begin
              reg_ack <= 1'b1;
              state <= ACKED;
            end
          end
        end
        LAUNCH: begin
          request <= 1'b1;
          state <= WAIT;
        end
        WAIT: begin
          if (acknowledge_sync) begin
            request <= 1'b0;
            reg_ack <= 1'b1;
            state <= ACKED;
          end
        end
        default: begin
          if (!pin_req) begin
            reg_ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // holding registers
  // no reset, so a port reset can never change a value the core is using
  always_ff @(posedge reg_clk) begin
    if (state == IDLE && pin_req && core_closed && core_register) begin
      hold_addr <= pin_addr[2:0];
      hold_write <= pin_write;
      hold_wdata <= pin_wdata;
    end
  end

  // read data
  always_ff @(posedge reg_clk) begin
    if (state == IDLE && pin_req && core_closed && !core_register) begin
      reg_rdata <= local_rdata;
    end else if (state == WAIT && acknowledge_sync) begin
      reg_rdata <= {16'd0, core_rdata};
    end
  end

endmodule
