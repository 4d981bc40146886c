module road_match_group (
  pick,
  road_flags,
  road_hits,
  picked,
  picked_road,
  picked_flags,
  picked_hits
);

`include "falzarego_am_params.vh"

localparam integer ROADS = 8;
localparam integer LAYERS = 8;
localparam integer K = PARTITION_CANDIDATES;

input [K*ROADS-1:0] pick;
input [ROADS*LAYERS-1:0] road_flags;
input [ROADS*LAYERS*6-1:0] road_hits;
output reg [K-1:0] picked;
output reg [3*K-1:0] picked_road;
output reg [LAYERS*K-1:0] picked_flags;
output reg [48*K-1:0] picked_hits;

integer slot;
integer road;

always @* begin
  picked = {K{1'b0}};
  picked_road = {3*K{1'b0}};
  picked_flags = {LAYERS*K{1'b0}};
  picked_hits = {48*K{1'b0}};
  for (slot = 0; slot < K; slot = slot + 1) begin
    for (road = 0; road < ROADS; road = road + 1) begin
      picked[slot] = picked[slot] | pick[slot*ROADS+road];
      picked_road[3*slot +: 3] = picked_road[3*slot +: 3] | ({3{pick[slot*ROADS+road]}} & road[2:0]);
      picked_flags[LAYERS*slot +: LAYERS] = picked_flags[LAYERS*slot +: LAYERS] | ({LAYERS{pick[slot*ROADS+road]}} & road_flags[road*LAYERS +: LAYERS]);
      picked_hits[48*slot +: 48] = picked_hits[48*slot +: 48] | ({48{pick[slot*ROADS+road]}} & road_hits[road*48 +: 48]);
    end
  end
end

endmodule
