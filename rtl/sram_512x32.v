module sram_512x32 (
  input clk,
  input csb0,
  input web0,
  input [3:0] wmask0,
  input [8:0] addr0,
  input [31:0] din0,
  output [31:0] dout0,
  input csb1,
  input [8:0] addr1,
  output [31:0] dout1
);

sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
  .clk0(clk),
  .csb0(csb0),
  .web0(web0),
  .wmask0(wmask0),
  .addr0(addr0),
  .din0(din0),
  .dout0(dout0),
  .clk1(clk),
  .csb1(csb1),
  .addr1(addr1),
  .dout1(dout1)
);

endmodule
