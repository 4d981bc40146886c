`timescale 1ns / 1ps

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input clk0,
  input csb0,
  input web0,
  input [3:0] wmask0,
  input [8:0] addr0,
  input [31:0] din0,
  output reg [31:0] dout0,
  input clk1,
  input csb1,
  input [8:0] addr1,
  output reg [31:0] dout1
);

// The array, the input registers and both outputs start unknown. Nothing here is
// randomised, so an unknown macro output stays visible to the logic around it.
reg [31:0] memory [0:511];

reg csb0_q;
reg web0_q;
reg [3:0] wmask0_q;
reg [8:0] addr0_q;
reg [31:0] din0_q;
reg csb1_q;
reg [8:0] addr1_q;

integer word;
integer lane;

// inputs registered at the rising edge, outputs unknown after the hold time
always @(posedge clk0) begin
  csb0_q <= csb0;
  web0_q <= web0;
  wmask0_q <= wmask0;
  addr0_q <= addr0;
  din0_q <= din0;
  dout0 <= #1 32'bx;
end

always @(posedge clk1) begin
  csb1_q <= csb1;
  addr1_q <= addr1;
  dout1 <= #1 32'bx;
end

// port 0 write and read at the falling edge
always @(negedge clk0) begin
  if (csb0_q === 1'b0 && web0_q === 1'b0 && ^addr0_q !== 1'bx) begin
    for (lane = 0; lane < 4; lane = lane + 1)
      if (wmask0_q[lane] !== 1'b0)
        memory[addr0_q][8*lane +: 8] <= wmask0_q[lane] === 1'b1 ? din0_q[8*lane +: 8] : 8'bx;
  end else if (csb0_q !== 1'b1 && web0_q !== 1'b1) begin
    // a possible write to an unknown word corrupts the array
    for (word = 0; word < 512; word = word + 1)
      memory[word] <= 32'bx;
  end

  if (csb0_q === 1'b0 && web0_q === 1'b1)
    dout0 <= #3 memory[addr0_q];
  else if (csb0_q !== 1'b1)
    dout0 <= #3 32'bx;
end

// port 1 read at the falling edge, unknown against a write to the same word
always @(negedge clk1) begin
  if (csb1_q === 1'b0 && !(csb0_q !== 1'b1 && web0_q !== 1'b1 && addr0_q === addr1_q))
    dout1 <= #3 memory[addr1_q];
  else if (csb1_q !== 1'b1)
    dout1 <= #3 32'bx;
end

endmodule
