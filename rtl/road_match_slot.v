module road_match_slot (
  input clk,
  input scan_en,
  input select,
  input clear,
  input [6:0] data,
  output reg flag,
  output reg [5:0] hit
);

wire gated_clk;

// first hit wins
clock_gate u_clock_gate (
  .clk(clk),
  .enable(clear | (select & ~flag)),
  .test_enable(scan_en),
  .gated_clk(gated_clk)
);

always @(posedge gated_clk) begin
  flag <= data[6];
  hit <= data[5:0];
end

endmodule
