`timescale 1ns/1ps

module four_state_ram #(
  parameter int WORDS = 256,
  parameter int BITS = 128,
  parameter int ADDRESS_BITS = 8
) (
  input  logic                    clk,
  input  logic                    ce_in,
  input  logic                    we_in,
  input  logic [ADDRESS_BITS-1:0] addr_in,
  input  logic [BITS-1:0]         wd_in,
  output logic [BITS-1:0]         rd_out
);

  // contents start unknown
  logic [BITS-1:0] mem [0:WORDS-1];

  int reported = 0;

  // A read returns the old word on a write. An unknown enable, write or
  // address makes the read data unknown and loses every word it could have
  // written.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
      rd_out <= mem[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
      if (we_in !== 1'b0) begin
        for (int word = 0; word < WORDS; word++) begin
          mem[word] <= 'x;
        end
      end
    end
  end

  // unknown controls once the design is up
  always @(posedge clk) begin
    if (birjand_eq_four_state_tb.checking && ($isunknown(ce_in) || (ce_in === 1'b1 && ($isunknown(we_in) || $isunknown(addr_in))))) begin
      birjand_eq_four_state_tb.model_faults = birjand_eq_four_state_tb.model_faults + 1;
      if (reported < 3) begin
        $display("unknown memory control in %m at %.3f ns: ce %b we %b address %h", $realtime, ce_in, we_in, addr_in);
        reported = reported + 1;
      end
    end
  end

endmodule
