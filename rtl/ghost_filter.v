module ghost_filter (
  core_clk,
  core_reset_n,
  cfg_ghost_layers,
  cand_done,
  cand_valid,
  cand_road,
  cand_mask,
  cand_hits,
  drain_done,
  drain_count,
  survivor_done,
  survivor_drained,
  survivor_mask,
  survivor_words
);

`include "falzarego_am_params.vh"

localparam integer COUNT = GHOST_CANDIDATES;

input core_clk;
input core_reset_n;
input [3:0] cfg_ghost_layers;
input [3:0] cand_done;
input [COUNT-1:0] cand_valid;
input [6*COUNT-1:0] cand_road;
input [8*COUNT-1:0] cand_mask;
input [48*COUNT-1:0] cand_hits;
output drain_done;
output [4:0] drain_count;
output survivor_done;
output reg [4:0] survivor_drained;
output [COUNT-1:0] survivor_mask;
output [64*COUNT-1:0] survivor_words;

function [3:0] count_layers;
  input [7:0] layers;
  integer index;
  begin
    count_layers = 4'd0;
    for (index = 0; index < 8; index = index + 1)
      count_layers = count_layers + {3'd0, layers[index]};
  end
endfunction

function [4:0] count_candidates;
  input [COUNT-1:0] flags;
  integer index;
  begin
    count_candidates = 5'd0;
    for (index = 0; index < COUNT; index = index + 1)
      count_candidates = count_candidates + {4'd0, flags[index]};
  end
endfunction

// drained count for the reservation
wire [COUNT-1:0] drained_flags;

genvar i;
genvar j;
genvar l;

generate
  for (i = 0; i < COUNT; i = i + 1) begin : g_drained
    assign drained_flags[i] = cand_valid[i] & cand_done[i / PARTITION_CANDIDATES];
  end
endgenerate

assign drain_done = |cand_done;
assign drain_count = count_candidates(drained_flags);

// candidate registers (t9)
reg candidate_event;
reg [COUNT-1:0] candidate_valid;
reg [6*COUNT-1:0] candidate_road;
reg [8*COUNT-1:0] candidate_mask;
reg [48*COUNT-1:0] candidate_hits;
reg [4*COUNT-1:0] candidate_layers;

always @(posedge core_clk or negedge core_reset_n) begin
  if (!core_reset_n)
    candidate_event <= 1'b0;
  else
    candidate_event <= drain_done;
end

// the partitions hold cand_ until their next drain, four or more edges later, so
// these copy on every edge and still hold the event in the last queue write phase
integer k;

always @(posedge core_clk) begin
  candidate_valid <= cand_valid;
  candidate_road <= cand_road;
  candidate_mask <= cand_mask;
  candidate_hits <= cand_hits;
  for (k = 0; k < COUNT; k = k + 1)
    candidate_layers[4*k +: 4] <= count_layers(cand_mask[8*k +: 8]);
end

// pairwise shared layers
wire [COUNT*COUNT-1:0] dropped_by;
wire [64*COUNT-1:0] word_next;

generate
  for (i = 0; i < COUNT; i = i + 1) begin : g_row
    localparam integer PARTITION = i / PARTITION_CANDIDATES;
    assign word_next[64*i +: 64] = {candidate_hits[48*i +: 48], candidate_mask[8*i +: 8], PARTITION[1:0], candidate_road[6*i +: 6]};
    assign dropped_by[i*COUNT + i] = 1'b0;
    for (j = i + 1; j < COUNT; j = j + 1) begin : g_pair
      wire [7:0] shared;
      wire [3:0] shared_count;
      wire both_valid;
      wire enough;
      wire lower_first;
      for (l = 0; l < 8; l = l + 1) begin : g_layer
        assign shared[l] = candidate_mask[8*i + l] & candidate_mask[8*j + l] & (candidate_hits[48*i + 6*l +: 6] == candidate_hits[48*j + 6*l +: 6]);
      end
      assign shared_count = count_layers(shared);
      assign both_valid = candidate_valid[i] & candidate_valid[j];
      assign enough = both_valid & (shared_count >= cfg_ghost_layers);
      // ties in layer count go to the lower index, which holds the lower road ID
      assign lower_first = candidate_layers[4*j +: 4] <= candidate_layers[4*i +: 4];
      assign dropped_by[i*COUNT + j] = enough & ~lower_first;
      assign dropped_by[j*COUNT + i] = enough & lower_first;
    end
  end
endgenerate

// pair flags (t10)
// The pair flags are registered and the drop is taken in the next cycle, so the hit
// compare, the shared-layer count and the rank test fill one cycle of their own.
reg [COUNT*COUNT-1:0] dropped_by_pair;
reg survivor_event;

always @(posedge core_clk or negedge core_reset_n) begin
  if (!core_reset_n)
    survivor_event <= 1'b0;
  else
    survivor_event <= candidate_event;
end

always @(posedge core_clk) begin
  dropped_by_pair <= dropped_by;
  survivor_drained <= count_candidates(candidate_valid);
end

// drop flags and survivor mask
wire [COUNT-1:0] survivor_next;

generate
  for (i = 0; i < COUNT; i = i + 1) begin : g_drop
    assign survivor_next[i] = candidate_valid[i] & ~|dropped_by_pair[i*COUNT +: COUNT];
  end
endgenerate

assign survivor_done = survivor_event;
assign survivor_mask = survivor_next;
assign survivor_words = word_next;

endmodule
