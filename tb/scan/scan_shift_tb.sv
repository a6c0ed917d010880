module scan_shift_tb #(
  parameter int    CHAINS       = 4,
  parameter int    CYCLES       = 64,
  parameter string PATTERN_FILE = "pattern.hex",
  parameter string OUTPUT_FILE  = "scan_out.hex"
);

  logic              clk;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  int                file;

  scan_shift_dut u_dut (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // shift at 200 MHz, scan_out sampled just before each rising edge
  initial begin
    $readmemh(PATTERN_FILE, pattern);
    file = $fopen(OUTPUT_FILE, "w");
    if (file == 0) begin
      $fatal(1, "cannot write %s", OUTPUT_FILE);
    end
    clk = 1'b0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    #10;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = pattern[cycle];
      #2.5;
      $fwrite(file, "%h\n", scan_out);
      clk = 1'b1;
      #2.5;
      clk = 1'b0;
    end

    $fclose(file);
    $finish;
  end

endmodule
