module eq_lane_control (
  input  logic       clk,
  input  logic       rst,
  input  logic [1:0] lane_id,
  input  logic       slot_start,
  input  logic [1:0] coef_loaded,
  input  logic       pilot_fetched,
  input  logic       cov_fetched,
  output logic       fetch_start,
  output logic [7:0] fetch_group,
  output logic [5:0] fetch_block,
  output logic [1:0] fetch_position,
  output logic       coef_select,
  output logic       grp_valid,
  input  logic       grp_ready,
  output logic       coef_release,
  output logic       slot_release
);

  // current group-symbol
  // The counters hold the group-symbol being fetched or offered and advance
  // when the datapath takes it, so the stores read them directly.
  logic       slot_active;
  logic       request;
  logic [3:0] symbol;
  logic [7:0] group;
  logic [5:0] block;
  logic [1:0] position;
  logic [7:0] last_group;
  logic       group_last;
  logic       symbol_last;
  logic       taken;

  assign last_group = (lane_id == 2'd0) ? 8'd164 : 8'd161;
  assign group_last = group == last_group;
  assign symbol_last = symbol == 4'd13;

  assign fetch_start = slot_active & ~request & coef_loaded[symbol[0]];
  assign fetch_group = group;
  assign fetch_block = block;
  assign fetch_position = position;
  assign coef_select = symbol[0];

  assign grp_valid = request & pilot_fetched & cov_fetched;
  assign taken = grp_valid & grp_ready;
  assign coef_release = taken & group_last;
  assign slot_release = coef_release & symbol_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_active <= 1'b0;
      request <= 1'b0;
      symbol <= 4'd0;
      group <= 8'd0;
      block <= 6'd0;
      position <= 2'd0;
    end else begin
      if (slot_start) begin
        slot_active <= 1'b1;
      end else if (slot_release) begin
        slot_active <= 1'b0;
      end

      if (fetch_start) begin
        request <= 1'b1;
      end else if (taken) begin
        request <= 1'b0;
      end

      if (taken) begin
        group <= group_last ? 8'd0 : group + 8'd1;
        block <= group_last ? 6'd0 : block + {5'd0, position == 2'd2};
        position <= (group_last || position == 2'd2) ? 2'd0 : position + 2'd1;
        symbol <= !group_last ? symbol : (symbol_last ? 4'd0 : symbol + 4'd1);
      end
    end
  end

  // checks arm only after five reset cycles in a row, because the unreset
  // reset pipeline can pulse reset for up to four cycles at power-up
  bit       checks_armed = 1'b0;
  bit [2:0] reset_cycles = 3'd0;

  always @(posedge clk) begin
    if (!rst) begin
      reset_cycles <= 3'd0;
    end else if (reset_cycles != 3'd5) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
    if (reset_cycles == 3'd5) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      assert (!(slot_start && slot_active))
        else $error("coefficient set for symbol 0 while a slot is active");
    end
  end

endmodule
