module road_match (
  core_clk,
  rst_n,
  cfg_majority7,
  lookup_valid,
  lookup_eoe,
  lookup_flush,
  lookup_layer,
  lookup_hit,
  lookup_mask,
  cand_done,
  cand_valid,
  cand_road,
  cand_mask,
  cand_hits,
  scan_en,
  scan_in,
  scan_out
);

`include "falzarego_am_params.vh"

localparam integer ROADS = 64;
localparam integer LAYERS = 8;
localparam integer K = PARTITION_CANDIDATES;

input core_clk;
input rst_n;
input cfg_majority7;
input lookup_valid;
input lookup_eoe;
input lookup_flush;
input [2:0] lookup_layer;
input [5:0] lookup_hit;
input [ROADS-1:0] lookup_mask;
output reg cand_done;
output reg [K-1:0] cand_valid;
output reg [6*K-1:0] cand_road;
output reg [8*K-1:0] cand_mask;
output reg [48*K-1:0] cand_hits;
input scan_en;
input [ROAD_SCAN_CHAINS-1:0] scan_in;
output [ROAD_SCAN_CHAINS-1:0] scan_out;

assign scan_out = {ROAD_SCAN_CHAINS{1'b0}};

// input registers
reg lookup_valid_q;
reg lookup_eoe_q;
reg lookup_flush_q;
reg [2:0] lookup_layer_q;
reg [5:0] lookup_hit_q;
reg [ROADS-1:0] lookup_mask_q;

always @(posedge core_clk or negedge rst_n) begin
  if (!rst_n) begin
    lookup_valid_q <= 1'b0;
    lookup_eoe_q <= 1'b0;
    lookup_flush_q <= 1'b0;
  end else begin
    lookup_valid_q <= lookup_valid;
    lookup_eoe_q <= lookup_eoe;
    lookup_flush_q <= lookup_flush;
  end
end

always @(posedge core_clk) begin
  lookup_layer_q <= lookup_layer;
  lookup_hit_q <= lookup_hit;
  lookup_mask_q <= lookup_mask;
end

// drain sequence
reg [2:0] drain_stage;
reg reset_clear;

always @(posedge core_clk or negedge rst_n) begin
  if (!rst_n) begin
    drain_stage <= 3'b000;
    reset_clear <= 1'b1;
    cand_done <= 1'b0;
  end else begin
    drain_stage <= {drain_stage[1:0], lookup_eoe_q & ~lookup_flush_q};
    reset_clear <= 1'b0;
    cand_done <= drain_stage[2];
  end
end

// The road state has no reset. reset_clear opens every slot's clock gate during
// reset and at the first edge after it, so the slots are cleared through their data.
wire state_clear = drain_stage[2] | lookup_flush_q | reset_clear;
wire [6:0] slot_data = state_clear ? 7'd0 : {1'b1, lookup_hit_q};

// road state
wire [LAYERS-1:0] layer_update;
wire [ROADS*LAYERS-1:0] road_flags;
wire [ROADS*LAYERS*6-1:0] road_hits;

genvar l;
genvar r;

generate
  for (l = 0; l < LAYERS; l = l + 1) begin : g_layer
    assign layer_update[l] = lookup_valid_q & (lookup_layer_q == l);
  end

  for (r = 0; r < ROADS; r = r + 1) begin : g_road
    for (l = 0; l < LAYERS; l = l + 1) begin : g_slot
      road_match_slot u_slot (
        .clk(core_clk),
        .scan_en(scan_en),
        .select(layer_update[l] & lookup_mask_q[r]),
        .clear(state_clear),
        .data(slot_data),
        .flag(road_flags[r*LAYERS+l]),
        .hit(road_hits[(r*LAYERS+l)*6 +: 6])
      );
    end
  end
endgenerate

// classes and selection
wire [K*ROADS-1:0] pick;
wire [K-1:0] filled;

road_match_select u_select (
  .clk(core_clk),
  .cfg_majority7(cfg_majority7),
  .road_flags(road_flags),
  .pick(pick),
  .filled(filled)
);

// drain, first level in each group of eight roads
localparam integer GROUPS = ROADS / 8;

wire [K*GROUPS-1:0] group_picked;
wire [3*K*GROUPS-1:0] group_road;
wire [8*K*GROUPS-1:0] group_flags;
wire [48*K*GROUPS-1:0] group_hits;

genvar g;
genvar k;

generate
  for (g = 0; g < GROUPS; g = g + 1) begin : g_group
    wire [8*K-1:0] group_pick;

    for (k = 0; k < K; k = k + 1) begin : g_candidate
      assign group_pick[8*k +: 8] = pick[k*ROADS+8*g +: 8];
    end

    road_match_group u_group (
      .pick(group_pick),
      .road_flags(road_flags[g*8*LAYERS +: 8*LAYERS]),
      .road_hits(road_hits[g*8*LAYERS*6 +: 8*LAYERS*6]),
      .picked(group_picked[g*K +: K]),
      .picked_road(group_road[g*3*K +: 3*K]),
      .picked_flags(group_flags[g*8*K +: 8*K]),
      .picked_hits(group_hits[g*48*K +: 48*K])
    );
  end
endgenerate

// drain, second level across the groups
reg [6*K-1:0] drain_road;
reg [8*K-1:0] drain_mask;
reg [48*K-1:0] drain_hits;
integer slot;
integer group;

always @* begin
  drain_road = {6*K{1'b0}};
  drain_mask = {8*K{1'b0}};
  drain_hits = {48*K{1'b0}};
  for (slot = 0; slot < K; slot = slot + 1) begin
    for (group = 0; group < GROUPS; group = group + 1) begin
      drain_road[6*slot +: 6] = drain_road[6*slot +: 6] | {{3{group_picked[group*K+slot]}} & group[2:0], group_road[(group*K+slot)*3 +: 3]};
      drain_mask[8*slot +: 8] = drain_mask[8*slot +: 8] | group_flags[(group*K+slot)*8 +: 8];
      drain_hits[48*slot +: 48] = drain_hits[48*slot +: 48] | group_hits[(group*K+slot)*48 +: 48];
    end
  end
end

wire cand_clk;

clock_gate u_cand_gate (
  .clk(core_clk),
  .enable(drain_stage[2]),
  .test_enable(scan_en),
  .gated_clk(cand_clk)
);

always @(posedge cand_clk or negedge rst_n) begin
  if (!rst_n)
    cand_valid <= {K{1'b0}};
  else
    cand_valid <= filled;
end

always @(posedge cand_clk) begin
  cand_road <= drain_road;
  cand_mask <= drain_mask;
  cand_hits <= drain_hits;
end

endmodule
