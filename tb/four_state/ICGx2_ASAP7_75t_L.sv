`timescale 1ns/1ps

module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_latch;

  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      open_latch = ENA | SE;
    end
  end

  // An unknown enable gives no clock edge, so the registers behind the gate
  // keep their unknown value. A 0-to-X edge would clock them and could hide
  // a missing reset.
  assign GCLK = CLK & (open_latch === 1'b1);

  int reported = 0;

  always @(posedge CLK) begin
    if (birjand_eq_four_state_tb.checking && $isunknown(open_latch)) begin
      birjand_eq_four_state_tb.model_faults = birjand_eq_four_state_tb.model_faults + 1;
      if (reported < 3) begin
        $display("unknown clock gate enable in %m at %.3f ns", $realtime);
        reported = reported + 1;
      end
    end
  end

endmodule
