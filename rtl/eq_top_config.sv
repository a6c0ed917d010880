module eq_top_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_up_clk,
  input  logic        request,
  input  logic [2:0]  hold_addr,
  input  logic        hold_write,
  input  logic [15:0] hold_wdata,
  output logic        acknowledge,
  output logic        request_seen,
  output logic [15:0] core_rdata,
  input  logic [15:0] slot_count,
  input  logic [15:0] drop_count,
  output logic [15:0] cfg_regularization,
  output logic [15:0] cfg_wiener_noise,
  output logic        cfg_freeze
);

  localparam logic [15:0] REGULARIZATION_RESET = 16'd128;
  localparam logic [15:0] WIENER_NOISE_RESET = 16'd164;

  logic request_sync;

  eq_sync u_sync_request (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  assign request_seen = request_sync;

  // access
  // the holding registers are stable whenever request_sync is high, and
  // an access waits for the core-up flag's clk copy, so acknowledge and
  // core_rdata always load on the same edge
  logic perform;

  assign perform = request_sync & ~acknowledge & core_up_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      cfg_regularization <= REGULARIZATION_RESET;
      cfg_wiener_noise <= WIENER_NOISE_RESET;
      cfg_freeze <= 1'b0;
    end else begin
      if (perform) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
      if (perform & hold_write) begin
        case (hold_addr)
          3'h2: cfg_regularization <= hold_wdata;
          3'h3: cfg_wiener_noise <= hold_wdata;
          3'h4: cfg_freeze <= hold_wdata[0];
          default: ;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (perform & ~hold_write) begin
      case (hold_addr)
        3'h2: core_rdata <= cfg_regularization;
        3'h3: core_rdata <= cfg_wiener_noise;
        3'h4: core_rdata <= {15'd0, cfg_freeze};
        3'h5: core_rdata <= slot_count;
        3'h6: core_rdata <= drop_count;
        default: core_rdata <= 16'd0;
      endcase
    end
  end

endmodule
