module eq_top_merge (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              core_up,
  input  logic [3:0]        lane_res_valid,
  input  logic [3:0][127:0] lane_res_data,
  output logic [3:0]        lane_res_pop,
  output logic              dmp_valid,
  output logic [127:0]      dmp_data,
  output logic [3:0]        dmp_symbol,
  output logic              dmp_last,
  output logic [15:0]       slot_count
);

  localparam logic [9:0] LAST_GROUP = 10'd650;
  localparam logic [3:0] LAST_SYMBOL = 4'd13;

  // lane output capture
  logic [3:0]        result_valid;
  logic [3:0][127:0] result_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 4'd0;
    end else begin
      result_valid <= lane_res_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_data <= lane_res_data;
  end

  // group order
  logic [3:0] order_symbol;
  logic [9:0] order_group;
  logic [1:0] order_position;
  logic [1:0] order_lane;
  logic       order_word;
  logic       order_last_group;
  logic [1:0] lane_blocked [4];
  logic       take;

  assign order_last_group = order_group == LAST_GROUP;
  assign take = result_valid[order_lane] & (lane_blocked[order_lane] == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_symbol <= 4'd0;
      order_group <= 10'd0;
      order_position <= 2'd0;
      order_lane <= 2'd0;
      order_word <= 1'b0;
    end else if (take) begin
      order_word <= ~order_word;
      if (order_word) begin
        if (order_last_group) begin
          order_group <= 10'd0;
          order_position <= 2'd0;
          order_lane <= 2'd0;
          if (order_symbol == LAST_SYMBOL) begin
            order_symbol <= 4'd0;
          end else begin
            order_symbol <= order_symbol + 4'd1;
          end
        end else begin
          order_group <= order_group + 10'd1;
          if (order_position == 2'd2) begin
            order_position <= 2'd0;
            order_lane <= order_lane + 2'd1;
          end else begin
            order_position <= order_position + 2'd1;
          end
        end
      end
    end
  end

  // pops
  // the captured word of a popped lane stays stale for three cycles: the
  // pop reaches the lane pin one cycle later, the lane shows its next word
  // two cycles after that, and the capture register adds one more
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_res_pop <= 4'd0;
      for (int l = 0; l < 4; l++) begin
        lane_blocked[l] <= 2'd0;
      end
    end else begin
      for (int l = 0; l < 4; l++) begin
        lane_res_pop[l] <= take & (order_lane == 2'(l));
        if (take & (order_lane == 2'(l))) begin
          lane_blocked[l] <= 2'd3;
        end else if (lane_blocked[l] != 2'd0) begin
          lane_blocked[l] <= lane_blocked[l] - 2'd1;
        end
      end
    end
  end

  // output registers, in two stages: the selected word is registered once
  // on its way from the lanes' capture registers across the die, and again
  // at the demapper pins
  logic         select_valid;
  logic [127:0] select_data;
  logic [3:0]   select_symbol;
  logic         select_last;
  logic         select_slot_end;
  logic         dmp_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_last <= 1'b0;
      select_slot_end <= 1'b0;
      dmp_valid_q <= 1'b0;
      dmp_last <= 1'b0;
      slot_count <= 16'd0;
    end else begin
      select_valid <= take;
      select_last <= take & order_word & order_last_group;
      select_slot_end <= take & order_word & order_last_group & (order_symbol == LAST_SYMBOL);
      dmp_valid_q <= select_valid;
      dmp_last <= select_last;
      if (select_slot_end) begin
        slot_count <= slot_count + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    select_data <= result_data[order_lane];
    select_symbol <= order_symbol;
    dmp_data <= select_data;
    dmp_symbol <= select_symbol;
  end

  assign dmp_valid = dmp_valid_q & core_up;

  // merge latency check
  // the next word in group order, once shown at its lane's pins, must reach
  // dmp_data within 4 cycles; the check keeps its own order and counts
  // words per lane from the pins only
  logic [9:0]  check_group;
  logic [1:0]  check_position;
  logic [1:0]  check_lane;
  logic        check_word;
  logic [15:0] check_expected [4];
  logic [15:0] check_shown [4];
  logic [3:0]  check_pop_delay;
  logic        check_tracking;
  logic [2:0]  check_age;
  logic [1:0]  check_next_lane;
  logic        check_present;
  logic        check_next_present;

  assign check_present = lane_res_valid[check_lane] && check_shown[check_lane] == check_expected[check_lane];

  always_comb begin
    if (!check_word) begin
      check_next_lane = check_lane;
    end else if (check_group == LAST_GROUP) begin
      check_next_lane = 2'd0;
    end else if (check_position == 2'd2) begin
      check_next_lane = check_lane + 2'd1;
    end else begin
      check_next_lane = check_lane;
    end
  end

  assign check_next_present = lane_res_valid[check_next_lane] && check_shown[check_next_lane] == check_expected[check_next_lane] + 16'(check_next_lane == check_lane);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_group <= 10'd0;
      check_position <= 2'd0;
      check_lane <= 2'd0;
      check_word <= 1'b0;
      check_pop_delay <= 4'd0;
      check_tracking <= 1'b0;
      check_age <= 3'd0;
      for (int l = 0; l < 4; l++) begin
        check_expected[l] <= 16'd0;
        check_shown[l] <= 16'd0;
      end
    end else begin
      check_pop_delay <= lane_res_pop;
      for (int l = 0; l < 4; l++) begin
        check_shown[l] <= check_shown[l] + 16'(check_pop_delay[l]);
      end
      if (dmp_valid) begin
        check_expected[check_lane] <= check_expected[check_lane] + 16'd1;
        check_word <= ~check_word;
        check_lane <= check_next_lane;
        if (check_word) begin
          if (check_group == LAST_GROUP) begin
            check_group <= 10'd0;
            check_position <= 2'd0;
          end else begin
            check_group <= check_group + 10'd1;
            check_position <= check_position == 2'd2 ? 2'd0 : check_position + 2'd1;
          end
        end
        check_tracking <= check_next_present;
        check_age <= 3'd1;
      end else if (check_tracking) begin
        check_age <= check_age + 3'd1;
      end else if (check_present) begin
        check_tracking <= 1'b1;
        check_age <= 3'd1;
      end
    end
  end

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
    if (checks_armed && rst_n && core_up) begin
      merge_latency: assert (!check_tracking || check_age <= 3'd4);
      pop_spacing: assert ((lane_res_pop & check_pop_delay) == 4'd0);
    end
  end

endmodule
