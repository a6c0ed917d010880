module eq_trk_pilot_buffer (
  input  logic          clk,
  input  logic          rst,
  input  logic          test_mode,
  input  logic          in_valid,
  input  logic [143:0]  in_data_inverted,
  output logic          credit,

  output logic          estimate_valid,
  input  logic          estimate_ready,
  output logic          residual_valid,
  input  logic          residual_ready,
  output logic [143:0]  head,
  output logic [7:0]    head_block,
  output logic [1:0]    head_member,
  output logic          last_residual
);

  // The entries hold the complement of the word, as the partition's pin
  // register gives it, because the kit's flip-flops have only an inverted
  // output, and neither the pin register nor the read multiplexer then needs
  // an inverter.
  logic [143:0] in_data;
  logic [143:0] entries [8];
  logic [7:0]   blocks [8];
  logic [1:0]   members [8];
  logic [7:0]   in_block;
  logic [1:0]   in_member;
  logic [7:0]   read_select;
  logic [143:0] head_word;
  logic [7:0]   head_block_word;
  logic [1:0]   head_member_word;
  logic [2:0]   write_pointer;
  logic [3:0]   fill;
  logic         pop;
  logic         head_valid;

  assign head_valid = fill != 4'd0;
  assign in_data = ~in_data_inverted;

  // head read through a one-hot select, one AND-OR level over the entries
  always_comb begin
    head_word = '0;
    head_block_word = '0;
    head_member_word = '0;
    for (int entry = 0; entry < 8; entry++) begin
      head_word = head_word | (~entries[entry] & {144{read_select[entry]}});
      head_block_word = head_block_word | (blocks[entry] & {8{read_select[entry]}});
      head_member_word = head_member_word | (members[entry] & {2{read_select[entry]}});
    end
  end

  assign head = head_word;
  assign head_block = head_block_word;
  assign head_member = head_member_word;

  // resource block and member of the group, taken as the word is written
  assign in_block = 8'((in_data[140:131] * 20'd683) >> 11);
  assign in_member = 2'(in_data[140:131] - 10'(in_block) * 10'd3);
  assign estimate_valid = head_valid && !head[143];
  assign residual_valid = head_valid && head[143];
  assign pop = (estimate_valid && estimate_ready) || (residual_valid && residual_ready);

  // the sender holds 8 credits, so a word never arrives to a full buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      read_select <= 8'd1;
      write_pointer <= 3'd0;
      fill <= 4'd0;
      credit <= 1'b0;
      last_residual <= 1'b0;
    end else begin
      if (in_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_select <= {read_select[6:0], read_select[7]};
      end
      fill <= fill + 4'(in_valid) - 4'(pop);
      credit <= pop;
      last_residual <= pop && head[143] && head[140:131] == 10'd650;
    end
  end

  // entries written through one clock gate each
  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic         entry_clk;
    logic [143:0] entry_data;
    logic [7:0]   entry_block;
    logic [1:0]   entry_member;

    eq_clock_gate u_gate (
      .clk         (clk),
      .enable      ((in_valid && write_pointer == 3'(entry)) | rst),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= in_data_inverted;
      entry_block <= in_block;
      entry_member <= in_member;
    end

    assign entries[entry] = entry_data;
    assign blocks[entry] = entry_block;
    assign members[entry] = entry_member;
  end

endmodule
