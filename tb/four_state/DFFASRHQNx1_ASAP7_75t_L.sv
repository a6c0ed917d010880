`timescale 1ns/1ps

module DFFASRHQNx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  output logic QN
);

  logic q;

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (RESETN === 1'b0) begin
      q <= 1'b0;
    end else if (SETN === 1'b0) begin
      q <= 1'b1;
    end else if (RESETN === 1'b1 && SETN === 1'b1) begin
      q <= D;
    end else begin
      q <= 1'bx;
    end
  end

  assign QN = ~q;

endmodule
