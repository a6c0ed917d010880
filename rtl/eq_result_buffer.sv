module eq_result_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_word,
  input  logic         pop,
  output logic         out_valid,
  output logic [127:0] out_word
);

  // six words behind the output register
  logic [127:0] entry [6];
  logic [5:0]   entry_clk;
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [2:0]   count;
  logic         push;
  logic         advance;
  logic         load;
  logic         out_clk;

  assign in_ready = count != 3'd6;
  assign push = in_valid & in_ready;
  assign advance = ~out_valid | pop;
  assign load = advance & (count != 3'd0);

  for (genvar k = 0; k < 6; k++) begin : g_entry
    eq_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push && write_pointer == 3'(k)) | rst),
      .test_enable (test_mode),
      .gated_clk   (entry_clk[k])
    );

    logic [127:0] stored;

    always_ff @(posedge entry_clk[k]) begin
      stored <= in_word;
    end

    assign entry[k] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == 3'd5) ? 3'd0 : write_pointer + 3'd1;
      end
      if (load) begin
        read_pointer <= (read_pointer == 3'd5) ? 3'd0 : read_pointer + 3'd1;
      end
      count <= count + {2'd0, push} - {2'd0, load};
    end
  end

  // output register
  eq_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load | rst),
    .test_enable (test_mode),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (rst) begin
      out_word <= 128'd0;
    end else begin
      out_word <= entry[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= count != 3'd0;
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
      assert (!(pop && !out_valid))
        else $error("result pop while empty");
    end
  end

endmodule
