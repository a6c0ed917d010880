module eq_data_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         in_valid,
  input  logic [191:0] in_beat,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [191:0] out_beat,
  output logic         group_used
);

  // four groups of two beats
  logic [191:0] entry [8];
  logic [7:0]   entry_clk;
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [3:0]   count;
  logic         take;

  for (genvar k = 0; k < 8; k++) begin : g_entry
    eq_clock_gate u_gate (
      .clk         (clk),
      .enable      ((in_valid && write_pointer == 3'(k)) | rst),
      .test_enable (test_mode),
      .gated_clk   (entry_clk[k])
    );

    logic [191:0] stored;

    always_ff @(posedge entry_clk[k]) begin
      stored <= in_beat;
    end

    assign entry[k] = stored;
  end

  assign out_valid = count != 4'd0;
  assign out_beat = entry[read_pointer];
  assign take = out_valid & out_ready;

  // a group is used when its second beat is taken
  assign group_used = take & read_pointer[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
    end else begin
      write_pointer <= write_pointer + {2'd0, in_valid};
      read_pointer <= read_pointer + {2'd0, take};
      count <= count + {3'd0, in_valid} - {3'd0, take};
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
      assert (!(in_valid && count == 4'd8))
        else $error("data beat without credit");
    end
  end

endmodule
