`timescale 1ns / 1ps

module road_match_reset_tb;

`include "falzarego_am_params.vh"
`include "reset_check.svh"

localparam integer K = PARTITION_CANDIDATES;

// 100 ns is the shortest reset the block interface allows
localparam real RESET_START = 50.5;
localparam real RESET_LENGTH = 100.0;

// a reset flop needs one unit delay to clear its output
localparam real SETTLE = 1.0;

// inputs come from registers in the top, so they change one unit delay after the edge
localparam real HOLD = 1.0;

reg core_clk = 1'b0;

initial forever #6.0 core_clk = ~core_clk;

reg rst_n = 1'b1;
reg cfg_majority7 = 1'bx;
reg lookup_valid = 1'bx;
reg lookup_eoe = 1'bx;
reg lookup_flush = 1'bx;
reg [2:0] lookup_layer = 3'bx;
reg [5:0] lookup_hit = 6'bx;
reg [63:0] lookup_mask = 64'bx;
wire scan_en = 1'b0;
wire [ROAD_SCAN_CHAINS-1:0] scan_in = {ROAD_SCAN_CHAINS{1'b0}};

wire cand_done;
wire [K-1:0] cand_valid;
wire [6*K-1:0] cand_road;
wire [8*K-1:0] cand_mask;
wire [48*K-1:0] cand_hits;
wire [ROAD_SCAN_CHAINS-1:0] scan_out;

road_match dut (
  .core_clk(core_clk),
  .rst_n(rst_n),
  .cfg_majority7(cfg_majority7),
  .lookup_valid(lookup_valid),
  .lookup_eoe(lookup_eoe),
  .lookup_flush(lookup_flush),
  .lookup_layer(lookup_layer),
  .lookup_hit(lookup_hit),
  .lookup_mask(lookup_mask),
  .cand_done(cand_done),
  .cand_valid(cand_valid),
  .cand_road(cand_road),
  .cand_mask(cand_mask),
  .cand_hits(cand_hits),
  .scan_en(scan_en),
  .scan_in(scan_in),
  .scan_out(scan_out)
);

// Only cand_done and cand_valid are checked. The other cand_ outputs are data without
// reset, read only while their slot is valid.
reg checking = 1'b0;
reg drained = 1'b0;
reg [K-1:0] expected_valid = {K{1'b0}};
integer drains = 0;
integer slot;

always @(core_clk) begin
  if (checking) begin
    check("cand_done", cand_done, drained ? KNOWN : LOW);
    for (slot = 0; slot < K; slot = slot + 1)
      check($sformatf("cand_valid[%0d]", slot), cand_valid[slot], drained ? KNOWN : LOW);
    if (core_clk && cand_done === 1'b1) begin
      drains = drains + 1;
      if (cand_valid !== expected_valid)
        stop($sformatf("drain %0d gave cand_valid %b, expected %b", drains, cand_valid,
                       expected_valid));
    end
  end
end

// one lookup cycle
task present(input valid, input eoe, input [2:0] layer, input [5:0] hit, input [63:0] mask);
  begin
    lookup_valid = valid;
    lookup_eoe = eoe;
    lookup_layer = layer;
    lookup_hit = hit;
    lookup_mask = mask;
    @(posedge core_clk);
    #(HOLD);
    lookup_valid = 1'b0;
    lookup_eoe = 1'b0;
    lookup_layer = 3'bx;
    lookup_hit = 6'bx;
    lookup_mask = 64'bx;
  end
endtask

integer layer;

string vcd_file;

initial begin
  // waveform of the whole netlist for tracing an unknown back to its flop
  if ($value$plusargs("vcd=%s", vcd_file)) begin
    $dumpfile(vcd_file);
    $dumpvars(0, road_match_reset_tb);
  end

  // power-up: clock running, state and inputs unknown
  #(RESET_START);

  // asynchronous assertion, which in the top also clears the lookup controls and the
  // configuration
  if (!$test$plusargs("no_reset"))
    rst_n = 1'b0;
  cfg_majority7 = 1'b0;
  lookup_valid = 1'b0;
  lookup_eoe = 1'b0;
  lookup_flush = 1'b0;
  #(SETTLE);
  checking = 1'b1;

  // the top releases the reset from its synchroniser, just after an edge
  #(RESET_LENGTH - SETTLE);
  @(posedge core_clk);
  #(HOLD);
  rst_n = 1'b1;
  repeat (4) @(posedge core_clk);
  #(HOLD);

  // first drain after the reset, no road recorded
  drained = 1'b1;
  present(1'b0, 1'b1, 3'bx, 6'bx, 64'bx);
  repeat (12) @(posedge core_clk);
  #(HOLD);
  if (drains != 1)
    stop($sformatf("%0d drains seen after the first end of event, expected 1", drains));

  // road 5 hit on layers 0 to 5 fires at six of eight
  expected_valid = {{(K-1){1'b0}}, 1'b1};
  for (layer = 0; layer < 6; layer = layer + 1)
    present(1'b1, layer == 5, layer[2:0], 6'd10 + layer[5:0], 64'd1 << 5);
  repeat (12) @(posedge core_clk);
  #(HOLD);
  if (drains != 2)
    stop($sformatf("%0d drains seen after the second end of event, expected 2", drains));

  repeat (100) @(posedge core_clk);
  checking = 1'b0;
  conclude;
end

endmodule
