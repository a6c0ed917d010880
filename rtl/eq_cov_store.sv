module eq_cov_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         write_valid,
  input  logic [5:0]   write_address,
  input  logic [255:0] write_data,
  input  logic         fetch_start,
  input  logic [5:0]   fetch_block,
  output logic         fetch_done,
  output logic [255:0] inverse
);

  // writes take the port, a read waits for a free cycle
  // The write comes straight from the pin registers, so the only logic in
  // front of the SRAM is the address select and the enable.
  logic         read_pending;
  logic         read_issue;
  logic         read_returned;
  logic [255:0] read_data;
  logic         inverse_clk;

  assign read_issue = read_pending & ~write_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      read_returned <= 1'b0;
    end else begin
      read_pending <= fetch_start | (read_pending & write_valid);
      read_returned <= read_issue;
    end
  end

  eq_sram_64x256 u_sram (
    .clk        (clk),
    .enable     (write_valid | read_pending),
    .write      (write_valid),
    .address    (write_valid ? write_address : fetch_block),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // capture
  eq_clock_gate u_inverse_gate (
    .clk         (clk),
    .enable      (read_returned | rst),
    .test_enable (test_mode),
    .gated_clk   (inverse_clk)
  );

  always_ff @(posedge inverse_clk) begin
    inverse <= read_data;
  end

  always_ff @(posedge clk) begin
    if (rst || fetch_start) begin
      fetch_done <= 1'b0;
    end else if (read_returned) begin
      fetch_done <= 1'b1;
    end
  end

endmodule
