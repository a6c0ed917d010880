module eq_top_fetch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_up,
  input  logic         core_up_clk,
  input  logic         bc_valid,
  input  logic [3:0]   bc_symbol,
  output logic         data_req_valid,
  input  logic         data_req_ready,
  output logic [13:0]  data_req_addr,
  input  logic         data_rsp_valid,
  input  logic [191:0] data_rsp_data,
  output logic [3:0]   lane_dat_valid,
  output logic [191:0] dat_data,
  input  logic [3:0]   lane_dat_credit
);

  localparam int LANE_CREDITS = 4;
  localparam logic [9:0] LAST_GROUP = 10'd650;
  localparam logic [3:0] LAST_SYMBOL = 4'd13;

  // pin registers
  logic         pin_offered;
  logic         pin_ready;
  logic         pin_rsp_valid;
  logic [191:0] pin_rsp_data;
  logic         offer_q;

  always_ff @(posedge clk) begin
    pin_offered <= offer_q & core_up_clk;
    pin_ready <= data_req_ready;
    pin_rsp_valid <= data_rsp_valid;
    pin_rsp_data <= data_rsp_data;
  end

  assign data_req_valid = offer_q & core_up;

  // quiet time after reset
  // beats of requests taken before a core reset can arrive up to 32 cycles
  // after it, so no request is offered until they have passed
  logic [4:0] quiet_count;
  logic       quiet_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_count <= 5'd0;
      quiet_done <= 1'b0;
    end else if (!quiet_done) begin
      quiet_count <= quiet_count + 5'd1;
      quiet_done <= quiet_count == 5'd31;
    end
  end

  // slot start from the coefficient set of symbol 0
  logic       bc_seen_valid;
  logic [3:0] bc_seen_symbol;
  logic       start_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_seen_valid <= 1'b0;
    end else begin
      bc_seen_valid <= bc_valid;
    end
  end

  always_ff @(posedge clk) begin
    bc_seen_symbol <= bc_symbol;
  end

  // request sequence
  logic       sequence_active;
  logic [3:0] sequence_symbol;
  logic [9:0] sequence_group;
  logic [1:0] sequence_position;
  logic [1:0] sequence_lane;
  logic [3:0] lane_has_credit;
  logic       request_held;
  logic [1:0] request_lane;
  logic       taken;
  logic       slot_free;
  logic       commit;
  logic       reoffer;
  logic       begin_slot;

  assign taken = pin_offered & pin_ready;
  assign slot_free = ~request_held | taken;
  assign commit = ~offer_q & slot_free & sequence_active & quiet_done & lane_has_credit[sequence_lane];
  assign reoffer = ~offer_q & request_held & ~taken;
  assign begin_slot = ~sequence_active & start_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
    end else if (bc_seen_valid & (bc_seen_symbol == 4'd0)) begin
      start_pending <= 1'b1;
    end else if (begin_slot) begin
      start_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_active <= 1'b0;
      sequence_symbol <= 4'd0;
      sequence_group <= 10'd0;
      sequence_position <= 2'd0;
      sequence_lane <= 2'd0;
    end else if (begin_slot) begin
      sequence_active <= 1'b1;
    end else if (commit) begin
      if (sequence_group == LAST_GROUP) begin
        sequence_group <= 10'd0;
        sequence_position <= 2'd0;
        sequence_lane <= 2'd0;
        if (sequence_symbol == LAST_SYMBOL) begin
          sequence_symbol <= 4'd0;
          sequence_active <= 1'b0;
        end else begin
          sequence_symbol <= sequence_symbol + 4'd1;
        end
      end else begin
        sequence_group <= sequence_group + 10'd1;
        if (sequence_position == 2'd2) begin
          sequence_position <= 2'd0;
          sequence_lane <= sequence_lane + 2'd1;
        end else begin
          sequence_position <= sequence_position + 2'd1;
        end
      end
    end
  end

  // offer
  // a request is shown for one cycle and its outcome is known in the next,
  // so requests are offered at most every other cycle and never twice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_q <= 1'b0;
      request_held <= 1'b0;
    end else begin
      offer_q <= commit | reoffer;
      if (commit) begin
        request_held <= 1'b1;
      end else if (taken) begin
        request_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      data_req_addr <= {sequence_symbol, sequence_group};
      request_lane <= sequence_lane;
    end
  end

  // outstanding request lanes
  logic [1:0] pending_lane [16];
  logic [3:0] pending_write;
  logic [3:0] pending_read;
  logic [4:0] pending_count;
  logic       beat_second;
  logic       beat_accepted;
  logic       beat_last;
  logic [1:0] beat_lane;

  assign beat_accepted = pin_rsp_valid & (pending_count != 5'd0);
  assign beat_last = beat_accepted & beat_second;
  assign beat_lane = pending_lane[pending_read];

  always_ff @(posedge clk) begin
    if (taken) begin
      pending_lane[pending_write] <= request_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_write <= 4'd0;
      pending_read <= 4'd0;
      pending_count <= 5'd0;
      beat_second <= 1'b0;
    end else begin
      if (taken) begin
        pending_write <= pending_write + 4'd1;
      end
      if (beat_last) begin
        pending_read <= pending_read + 4'd1;
      end
      if (beat_accepted) begin
        beat_second <= ~beat_second;
      end
      pending_count <= pending_count + 5'(taken) - 5'(beat_last);
    end
  end

  // data credits
  logic [3:0] credit_return;
  logic [2:0] lane_credit [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 4'd0;
    end else begin
      credit_return <= lane_dat_credit;
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_lane_credit
    logic       spend;
    logic [2:0] credit_next;

    assign spend = commit & (sequence_lane == 2'(l));
    assign credit_next = lane_credit[l] + 3'(credit_return[l]) - 3'(spend);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_credit[l] <= 3'(LANE_CREDITS);
        lane_has_credit[l] <= 1'b1;
      end else begin
        lane_credit[l] <= credit_next;
        lane_has_credit[l] <= credit_next != 3'd0;
      end
    end
  end

  // response dealing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_dat_valid <= 4'd0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        lane_dat_valid[l] <= beat_accepted & (beat_lane == 2'(l));
      end
    end
  end

  always_ff @(posedge clk) begin
    dat_data <= pin_rsp_data;
  end

  // checks
  // checks arm only after five reset cycles in a row, because the unreset
  // reset pipeline can pulse reset for up to four cycles at power-up
  bit       checks_armed = 1'b0;
  bit [2:0] reset_cycles = 3'd0;

  always @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= 3'd0;
    end else if (reset_cycles != 3'd5) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
    if (reset_cycles == 3'd5) begin
      checks_armed <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (checks_armed && rst_n) begin
      pending_overflow: assert (!(taken && pending_count == 5'd16));
      data_credit_overflow: assert (lane_credit[0] <= 3'(LANE_CREDITS) && lane_credit[1] <= 3'(LANE_CREDITS) && lane_credit[2] <= 3'(LANE_CREDITS) && lane_credit[3] <= 3'(LANE_CREDITS));
    end
  end

endmodule
