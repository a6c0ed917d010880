module eq_top_intake (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         core_up,
  input  logic         core_up_clk,
  input  logic         pilot_valid,
  input  logic [143:0] pilot_data,
  output logic         pilot_ready,
  output logic [3:0]   lane_pil_valid,
  output logic [143:0] pil_data,
  input  logic [3:0]   lane_pil_credit,
  output logic         tracker_pil_valid,
  input  logic         tracker_pil_credit,
  output logic [15:0]  drop_count
);

  localparam int DEPTH = 8;
  localparam int LANE_CREDITS = 4;
  localparam int TRACKER_CREDITS = 8;

  function automatic logic [1:0] lane_of_group(input logic [9:0] group);
    logic [3:0] digit_sum;
    logic [2:0] folded;
    logic [1:0] mod3;
    logic [1:0] lane;
    // 4 = 1 mod 3, so the base-4 digit sum keeps the residue
    digit_sum = 4'(group[9:8]) + 4'(group[7:6]) + 4'(group[5:4]) + 4'(group[3:2]) + 4'(group[1:0]);
    folded = 3'(digit_sum[3:2]) + 3'(digit_sum[1:0]);
    case (folded)
      3'd1, 3'd4: mod3 = 2'd1;
      3'd2, 3'd5: mod3 = 2'd2;
      default: mod3 = 2'd0;
    endcase
    // (group div 3) mod 4 from the residues mod 3 and mod 4
    case ({mod3, group[1:0]})
      4'b00_00, 4'b01_01, 4'b10_10: lane = 2'd0;
      4'b00_11, 4'b01_00, 4'b10_01: lane = 2'd1;
      4'b00_10, 4'b01_11, 4'b10_00: lane = 2'd2;
      default: lane = 2'd3;
    endcase
    return lane;
  endfunction

  // pin registers
  logic         pin_valid;
  logic [143:0] pin_data;
  logic         pin_ready;
  logic         ready_q;

  always_ff @(posedge clk) begin
    pin_valid <= pilot_valid;
    pin_data <= pilot_data;
    pin_ready <= ready_q & core_up_clk;
  end

  assign pilot_ready = ready_q & core_up;

  logic pin_accepted;

  assign pin_accepted = pin_valid & pin_ready;

  // field decode
  logic         decode_valid;
  logic [143:0] decode_data;
  logic         decode_start;
  logic [1:0]   decode_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= pin_accepted;
    end
  end

  always_ff @(posedge clk) begin
    decode_data <= pin_data;
    decode_start <= pin_data[143:131] == 13'd0;
    decode_lane <= lane_of_group(pin_data[140:131]);
  end

  // slot-start filter
  logic open_q;
  logic keep_word;
  logic drop_word;

  assign keep_word = decode_valid & (open_q | decode_start);
  assign drop_word = decode_valid & ~open_q & ~decode_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      drop_count <= 16'd0;
    end else begin
      if (decode_valid & decode_start) begin
        open_q <= 1'b1;
      end
      if (drop_word & ~&drop_count) begin
        drop_count <= drop_count + 16'd1;
      end
    end
  end

  // intake FIFO
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [3:0]   fifo_count;
  logic [145:0] fifo_entry [DEPTH];
  logic [DEPTH-1:0] entry_clk;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_write;

    assign entry_write = keep_word & (write_pointer == 3'(i));

    eq_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write | ~rst_n),
      .test_enable (test_mode),
      .gated_clk   (entry_clk[i])
    );

    logic [145:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= {decode_lane, decode_data};
    end

    assign fifo_entry[i] = stored;
  end

  // dealing
  logic [145:0] head;
  logic         head_residual;
  logic [1:0]   head_lane;
  logic         fifo_nonempty;
  logic [3:0]   lane_has_credit;
  logic         tracker_has_credit;
  logic         forward;
  logic [3:0]   lane_spend;

  assign head = fifo_entry[read_pointer];
  assign head_residual = head[143];
  assign head_lane = head[145:144];
  assign fifo_nonempty = fifo_count != 4'd0;
  assign forward = fifo_nonempty & tracker_has_credit & (head_residual | lane_has_credit[head_lane]);

  for (genvar l = 0; l < 4; l++) begin : g_spend
    assign lane_spend[l] = forward & ~head_residual & (head_lane == 2'(l));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      fifo_count <= 4'd0;
    end else begin
      if (keep_word) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (forward) begin
        read_pointer <= read_pointer + 3'd1;
      end
      fifo_count <= fifo_count + 4'(keep_word) - 4'(forward);
    end
  end

  // registered ready
  // counts every word that can still arrive: the decode stage, the pin
  // stage and a handshake in the current cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= (fifo_count + 4'(decode_valid) + 4'(pin_accepted) + 4'(ready_q)) < 4'(DEPTH);
    end
  end

  // credits
  logic [3:0] lane_credit_return;
  logic       tracker_credit_return;
  logic [2:0] lane_credit [4];
  logic [3:0] tracker_credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_credit_return <= 4'd0;
      tracker_credit_return <= 1'b0;
    end else begin
      lane_credit_return <= lane_pil_credit;
      tracker_credit_return <= tracker_pil_credit;
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_lane_credit
    logic [2:0] credit_next;

    assign credit_next = lane_credit[l] + 3'(lane_credit_return[l]) - 3'(lane_spend[l]);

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

  logic [3:0] tracker_credit_next;

  assign tracker_credit_next = tracker_credit + 4'(tracker_credit_return) - 4'(forward);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tracker_credit <= 4'(TRACKER_CREDITS);
      tracker_has_credit <= 1'b1;
    end else begin
      tracker_credit <= tracker_credit_next;
      tracker_has_credit <= tracker_credit_next != 4'd0;
    end
  end

  // destination registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_pil_valid <= 4'd0;
      tracker_pil_valid <= 1'b0;
    end else begin
      lane_pil_valid <= lane_spend;
      tracker_pil_valid <= forward;
    end
  end

  always_ff @(posedge clk) begin
    pil_data <= head[143:0];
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
      intake_overflow: assert (!(keep_word && fifo_count == 4'(DEPTH)));
      lane_credit_overflow: assert (lane_credit[0] <= 3'(LANE_CREDITS) && lane_credit[1] <= 3'(LANE_CREDITS) && lane_credit[2] <= 3'(LANE_CREDITS) && lane_credit[3] <= 3'(LANE_CREDITS));
      tracker_credit_overflow: assert (tracker_credit <= 4'(TRACKER_CREDITS));
    end
  end

endmodule
