module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  inout         vccd1,
  inout         vssd1,
`endif
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [8:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [8:0]  addr1,
  output [31:0] dout1
);

  localparam real READ_DELAY = 3.0;
  localparam real HOLD_TIME = 1.0;

  reg [31:0] memory [0:511];

  reg        csb0_q = 1'b1;
  reg        web0_q = 1'b1;
  reg [3:0]  wmask0_q = 4'h0;
  reg [8:0]  addr0_q = 9'h0;
  reg [31:0] din0_q = 32'h0;
  reg        csb1_q = 1'b1;
  reg [8:0]  addr1_q = 9'h0;
  reg [31:0] dout0_r = 32'h0;
  reg [31:0] dout1_r = 32'h0;
  integer    bank_number = -1;

  assign dout0 = dout0_r;
  assign dout1 = dout1_r;

  // inputs are registered at the rising edge, and outputs are undefined shortly after it
  always @(posedge clk0) begin
    csb0_q <= csb0;
    web0_q <= web0;
    wmask0_q <= wmask0;
    addr0_q <= addr0;
    din0_q <= din0;
    dout0_r <= #(HOLD_TIME) $urandom;
  end

  always @(posedge clk1) begin
    csb1_q <= csb1;
    addr1_q <= addr1;
    dout1_r <= #(HOLD_TIME) $urandom;
  end

  // write and read at the falling edge
  always @(negedge clk0) begin
    if (!csb0_q && !web0_q) begin
      if (wmask0_q[0]) memory[addr0_q][7:0] <= din0_q[7:0];
      if (wmask0_q[1]) memory[addr0_q][15:8] <= din0_q[15:8];
      if (wmask0_q[2]) memory[addr0_q][23:16] <= din0_q[23:16];
      if (wmask0_q[3]) memory[addr0_q][31:24] <= din0_q[31:24];
      if (addr0_q == sram_fault::SIGNATURE_WORD && wmask0_q == 4'hF && din0_q[31:4] == sram_fault::SIGNATURE[31:4])
        bank_number <= din0_q[2:0];
    end
    if (!csb0_q && web0_q)
      dout0_r <= #(READ_DELAY) memory[addr0_q] ^ fault_bits(sram_fault::port0_fault);
  end

  // a read of the word being written on port 0 returns an undefined word
  always @(negedge clk1) begin
    if (!csb1_q) begin
      if (!csb0_q && !web0_q && addr0_q == addr1_q)
        dout1_r <= #(READ_DELAY) $urandom;
      else
        dout1_r <= #(READ_DELAY) memory[addr1_q] ^ fault_bits(sram_fault::port1_fault);
    end
  end

  function automatic [31:0] fault_bits(input [7:0] faulty);
    fault_bits = 32'h0;
    if (bank_number >= 0 && faulty[bank_number]) fault_bits[bank_number] = 1'b1;
  endfunction

endmodule
