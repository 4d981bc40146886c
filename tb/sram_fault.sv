package sram_fault;

  // bank b's model learns its number from a write of SIGNATURE | b to its last word
  localparam bit [31:0] SIGNATURE = 32'hFA17_0000;
  localparam bit [8:0] SIGNATURE_WORD = 9'h1FF;

  // per bank, invert one read bit on that port while set
  bit [7:0] port0_fault = 8'h00;
  bit [7:0] port1_fault = 8'h00;

endpackage
