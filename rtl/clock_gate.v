module clock_gate (
  input clk,
  input enable,
  input test_enable,
  output gated_clk
);

sky130_fd_sc_hd__sdlclkp_1 u_gate (
  .CLK(clk),
  .GATE(enable),
  .SCE(test_enable),
  .GCLK(gated_clk)
);

endmodule
