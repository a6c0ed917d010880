module eq_top_status (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] lane_coef_free,
  input  logic [3:0] lane_slot_done,
  output logic       tracker_coef_free,
  output logic       tracker_slot_done
);

  logic [3:0] coef_free_in;
  logic [3:0] slot_done_in;
  logic [1:0] coef_free_count [4];
  logic [1:0] slot_done_count [4];
  logic [3:0] coef_free_held;
  logic [3:0] slot_done_held;
  logic       coef_free_all;
  logic       slot_done_all;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_free_in <= 4'd0;
      slot_done_in <= 4'd0;
    end else begin
      coef_free_in <= lane_coef_free;
      slot_done_in <= lane_slot_done;
    end
  end

  // pulse counts per lane
  for (genvar l = 0; l < 4; l++) begin : g_count
    assign coef_free_held[l] = coef_free_count[l] != 2'd0;
    assign slot_done_held[l] = slot_done_count[l] != 2'd0;
  end

  assign coef_free_all = &coef_free_held;
  assign slot_done_all = &slot_done_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int l = 0; l < 4; l++) begin
        coef_free_count[l] <= 2'd0;
        slot_done_count[l] <= 2'd0;
      end
      tracker_coef_free <= 1'b0;
      tracker_slot_done <= 1'b0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        coef_free_count[l] <= coef_free_count[l] + 2'(coef_free_in[l]) - 2'(coef_free_all);
        slot_done_count[l] <= slot_done_count[l] + 2'(slot_done_in[l]) - 2'(slot_done_all);
      end
      tracker_coef_free <= coef_free_all;
      tracker_slot_done <= slot_done_all;
    end
  end

  // a lane frees at most two sets ahead of the slowest lane
  logic [3:0] count_overflow;

  for (genvar l = 0; l < 4; l++) begin : g_overflow
    assign count_overflow[l] = (coef_free_in[l] && coef_free_count[l] == 2'd3 && !coef_free_all) || (slot_done_in[l] && slot_done_count[l] == 2'd3 && !slot_done_all);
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
      status_count_overflow: assert (count_overflow == 4'd0);
    end
  end

endmodule
