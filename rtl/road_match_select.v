module road_match_select (
  clk,
  cfg_majority7,
  road_flags,
  pick,
  filled
);

`include "falzarego_am_params.vh"

localparam integer ROADS = 64;
localparam integer LAYERS = 8;
localparam integer POSITIONS = 3 * ROADS;
localparam integer GROUP = 8;
localparam integer GROUPS = POSITIONS / GROUP;
localparam integer LEVELS = 5;
localparam integer K = PARTITION_CANDIDATES;

input clk;
input cfg_majority7;
input [ROADS*LAYERS-1:0] road_flags;
output [K*ROADS-1:0] pick;
output reg [K-1:0] filled;

// saturating sum of two thermometer counts
function [K-1:0] merge;
  input [K-1:0] left;
  input [K-1:0] right;
  integer j;
  integer i;
  begin
    for (j = 0; j < K; j = j + 1) begin
      merge[j] = left[j] | right[j];
      for (i = 0; i < j; i = i + 1)
        merge[j] = merge[j] | (left[i] & right[j-1-i]);
    end
  end
endfunction

function [K-1:0] unit;
  input value;
  begin
    unit = {{(K-1){1'b0}}, value};
  end
endfunction

// fired roads in a group, tree
function [K-1:0] count_group;
  input [GROUP-1:0] bits;
  reg [K*GROUP-1:0] sum;
  integer i;
  integer width;
  begin
    for (i = 0; i < GROUP; i = i + 1)
      sum[K*i +: K] = unit(bits[i]);
    for (width = 1; width < GROUP; width = 2 * width)
      for (i = 0; i < GROUP; i = i + 2 * width)
        sum[K*i +: K] = merge(sum[K*i +: K], sum[K*(i+width) +: K]);
    count_group = sum[K-1:0];
  end
endfunction

// fired roads ahead of each member of a group, sklansky
function [K*GROUP-1:0] count_ahead;
  input [GROUP-1:0] bits;
  integer i;
  integer width;
  begin
    count_ahead[K-1:0] = {K{1'b0}};
    for (i = 1; i < GROUP; i = i + 1)
      count_ahead[K*i +: K] = unit(bits[i-1]);
    for (width = 1; width < GROUP - 1; width = 2 * width)
      for (i = 1; i < GROUP; i = i + 1)
        if (((i - 1) / width) % 2 == 1)
          count_ahead[K*i +: K] = merge(count_ahead[K*i +: K], count_ahead[K*(((i-1)/width)*width) +: K]);
  end
endfunction

// missing layers as a thermometer code, saturated at three
function [2:0] missing_sum;
  input [2:0] left;
  input [2:0] right;
  begin
    missing_sum[0] = left[0] | right[0];
    missing_sum[1] = left[1] | right[1] | (left[0] & right[0]);
    missing_sum[2] = left[2] | right[2] | (left[0] & right[1]) | (left[1] & right[0]);
  end
endfunction

function [2:0] missing_layers;
  input [LAYERS-1:0] flags;
  reg [11:0] pair;
  integer i;
  begin
    for (i = 0; i < 4; i = i + 1)
      pair[3*i +: 3] = {1'b0, ~flags[2*i] & ~flags[2*i+1], ~flags[2*i] | ~flags[2*i+1]};
    missing_layers = missing_sum(missing_sum(pair[2:0], pair[5:3]), missing_sum(pair[8:6], pair[11:9]));
  end
endfunction

wire [3*ROADS-1:0] missing;
wire [POSITIONS-1:0] ranked;
wire [K*GROUPS-1:0] group_sum;
reg [POSITIONS-1:0] ranked_q;
reg [K*GROUPS-1:0] group_sum_q;
wire [K*GROUPS*(LEVELS+1)-1:0] prefix;
reg [K*(GROUPS-1)-1:0] group_ahead_q;
wire [K*GROUPS-1:0] group_ahead;
wire [K*POSITIONS-1:0] local_ahead;
wire [K*POSITIONS-1:0] ahead;
wire [K*POSITIONS-1:0] slot;

genvar p;
genvar g;
genvar level;
genvar k;
genvar r;

generate
  // classes 8, 7 and 6 layers, class-major order
  for (r = 0; r < ROADS; r = r + 1) begin : g_class
    assign missing[3*r +: 3] = missing_layers(road_flags[r*LAYERS +: LAYERS]);
    assign ranked[r] = ~missing[3*r];
    assign ranked[ROADS+r] = missing[3*r] & ~missing[3*r+1];
    assign ranked[2*ROADS+r] = missing[3*r+1] & ~missing[3*r+2] & ~cfg_majority7;
  end

  // fired roads in each group
  for (g = 0; g < GROUPS; g = g + 1) begin : g_group
    assign group_sum[g*K +: K] = count_group(ranked[GROUP*g +: GROUP]);
  end
endgenerate

always @(posedge clk) begin
  ranked_q <= ranked;
  group_sum_q <= group_sum;
end

generate
  // group prefix, sklansky
  assign prefix[K*GROUPS-1:0] = group_sum_q;

  for (level = 0; level < LEVELS; level = level + 1) begin : g_level
    for (g = 0; g < GROUPS; g = g + 1) begin : g_node
      if ((g >> level) % 2 == 1) begin : g_merge
        assign prefix[((level+1)*GROUPS+g)*K +: K] = merge(prefix[(level*GROUPS+g)*K +: K], prefix[(level*GROUPS+((g>>level)<<level)-1)*K +: K]);
      end else begin : g_pass
        assign prefix[((level+1)*GROUPS+g)*K +: K] = prefix[(level*GROUPS+g)*K +: K];
      end
    end
  end
endgenerate

// The classes hold from t6 until the next state update at t9, so the slots are
// decoded from the registered group counts during t8.
always @(posedge clk) begin
  group_ahead_q <= prefix[LEVELS*GROUPS*K +: K*(GROUPS-1)];
  filled <= prefix[((LEVELS+1)*GROUPS-1)*K +: K];
end

assign group_ahead = {group_ahead_q, {K{1'b0}}};

generate
  // roads ranked ahead of each position
  for (g = 0; g < GROUPS; g = g + 1) begin : g_local
    assign local_ahead[g*K*GROUP +: K*GROUP] = count_ahead(ranked_q[GROUP*g +: GROUP]);
  end

  for (p = 0; p < POSITIONS; p = p + 1) begin : g_ahead
    assign ahead[p*K +: K] = merge(group_ahead[(p/GROUP)*K +: K], local_ahead[p*K +: K]);
  end

  for (p = 0; p < POSITIONS; p = p + 1) begin : g_slot
    assign slot[p*K] = ranked_q[p] & ~ahead[p*K];
    for (k = 1; k < K; k = k + 1) begin : g_rank
      assign slot[p*K+k] = ranked_q[p] & ahead[p*K+k-1] & ~ahead[p*K+k];
    end
  end

  // fold the three classes onto the road
  for (k = 0; k < K; k = k + 1) begin : g_pick
    for (r = 0; r < ROADS; r = r + 1) begin : g_road
      assign pick[k*ROADS+r] = slot[r*K+k] | slot[(ROADS+r)*K+k] | slot[(2*ROADS+r)*K+k];
    end
  end
endgenerate

endmodule
