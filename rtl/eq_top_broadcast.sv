module eq_top_broadcast (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                tracker_bc_valid,
  input  logic [3:0]          tracker_bc_symbol,
  input  logic [191:0]        tracker_bc_coef,
  input  logic                tracker_cov_valid,
  input  logic [7:0]          tracker_cov_rb,
  input  logic [255:0]        tracker_cov_data,
  output logic                seen_bc_valid,
  output logic [3:0]          seen_bc_symbol,
  output logic [3:0]          lane_bc_valid,
  output logic [3:0][3:0]     lane_bc_symbol,
  output logic [3:0][191:0]   lane_bc_coef,
  output logic [3:0]          lane_cov_valid,
  output logic [3:0][5:0]     lane_cov_addr,
  output logic [3:0][255:0]   lane_cov_data
);

  // coefficient stages
  // two stages with no logic between them, shared by the four lanes so that
  // every lane takes a set on the same cycle
  logic         first_valid;
  logic [3:0]   first_symbol;
  logic [191:0] first_coef;
  logic         second_valid;
  logic [3:0]   second_symbol;
  logic [191:0] second_coef;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= tracker_bc_valid;
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_symbol <= tracker_bc_symbol;
    first_coef <= tracker_bc_coef;
    second_symbol <= first_symbol;
    second_coef <= first_coef;
  end

  assign seen_bc_valid = first_valid;
  assign seen_bc_symbol = first_symbol;

  for (genvar l = 0; l < 4; l++) begin : g_lane_bc
    assign lane_bc_valid[l] = second_valid;
    assign lane_bc_symbol[l] = second_symbol;
    assign lane_bc_coef[l] = second_coef;
  end

  // covariance routing
  // resource block rb goes to lane rb mod 4 at address rb div 4
  logic         cov_first_valid;
  logic [7:0]   cov_first_rb;
  logic [255:0] cov_first_data;
  logic [3:0]   cov_second_valid;
  logic [5:0]   cov_second_addr;
  logic [255:0] cov_second_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cov_first_valid <= 1'b0;
      cov_second_valid <= 4'd0;
    end else begin
      cov_first_valid <= tracker_cov_valid;
      for (int l = 0; l < 4; l++) begin
        cov_second_valid[l] <= cov_first_valid & (cov_first_rb[1:0] == 2'(l));
      end
    end
  end

  always_ff @(posedge clk) begin
    cov_first_rb <= tracker_cov_rb;
    cov_first_data <= tracker_cov_data;
    cov_second_addr <= cov_first_rb[7:2];
    cov_second_data <= cov_first_data;
  end

  for (genvar l = 0; l < 4; l++) begin : g_lane_cov
    assign lane_cov_valid[l] = cov_second_valid[l];
    assign lane_cov_addr[l] = cov_second_addr;
    assign lane_cov_data[l] = cov_second_data;
  end

  // broadcast latency check
  // a set leaving the tracker in cycle t must be at every lane's pins by
  // t + 3, so that it is in every lane's input register by t + 4, and the
  // four lanes must take it on the same cycle
  logic [7:0]   check_time;
  logic [1:0]   check_head;
  logic [1:0]   check_tail;
  logic [2:0]   check_count;
  logic [7:0]   check_birth [4];
  logic [195:0] check_set [4];
  logic         lanes_agree;
  logic         lanes_take;

  assign lanes_take = lane_bc_valid[0];
  assign lanes_agree = (lane_bc_valid == 4'd0 || lane_bc_valid == 4'hf) && (!lanes_take || ({lane_bc_symbol[1], lane_bc_coef[1]} == {lane_bc_symbol[0], lane_bc_coef[0]} && {lane_bc_symbol[2], lane_bc_coef[2]} == {lane_bc_symbol[0], lane_bc_coef[0]} && {lane_bc_symbol[3], lane_bc_coef[3]} == {lane_bc_symbol[0], lane_bc_coef[0]}));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_time <= 8'd0;
      check_head <= 2'd0;
      check_tail <= 2'd0;
      check_count <= 3'd0;
    end else begin
      check_time <= check_time + 8'd1;
      if (tracker_bc_valid) begin
        check_birth[check_tail] <= check_time;
        check_set[check_tail] <= {tracker_bc_symbol, tracker_bc_coef};
        check_tail <= check_tail + 2'd1;
      end
      if (lanes_take) begin
        check_head <= check_head + 2'd1;
      end
      check_count <= check_count + 3'(tracker_bc_valid) - 3'(lanes_take);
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
    if (checks_armed && rst_n) begin
      broadcast_same_cycle: assert (lanes_agree);
      broadcast_order: assert (!lanes_take || (check_count != 3'd0 && {lane_bc_symbol[0], lane_bc_coef[0]} == check_set[check_head]));
      broadcast_latency: assert (check_count == 3'd0 || 8'(check_time - check_birth[check_head]) <= 8'd3);
    end
  end

endmodule
