module cluster_ingest (
  core_clk,
  core_reset_n,
  cl_valid,
  cl_ready,
  cl_data,
  cfg_enable,
  cfg_majority7,
  cfg_offset,
  cfg_shift,
  bist_hold,
  filter_idle,
  lookup_read,
  lookup_addr,
  lookup_valid,
  lookup_eoe,
  lookup_flush,
  lookup_layer,
  lookup_hit,
  road_valid,
  road_ready,
  queue_count,
  drain_done,
  drain_count,
  survivor_done,
  survivor_drained
);

`include "falzarego_am_params.vh"

// edges from an end-of-event leaving the input register to its survivors in the queue
localparam [5:0] FILTER_DELAY = 6'd10;
localparam [5:0] HOLD_MARGIN = 6'd12;
localparam [6:0] BACKLOG_LIMIT = 7'd63;

input core_clk;
input core_reset_n;
input cl_valid;
output reg cl_ready;
input [23:0] cl_data;
input cfg_enable;
input cfg_majority7;
input [95:0] cfg_offset;
input [31:0] cfg_shift;
input bist_hold;
output filter_idle;
output reg lookup_read;
output reg [8:0] lookup_addr;
output reg lookup_valid;
output reg lookup_eoe;
output reg lookup_flush;
output reg [2:0] lookup_layer;
output reg [5:0] lookup_hit;
input road_valid;
input road_ready;
input [5:0] queue_count;
input drain_done;
input [4:0] drain_count;
input survivor_done;
input [4:0] survivor_drained;

function [3:0] count_layers;
  input [7:0] layers;
  integer index;
  begin
    count_layers = 4'd0;
    for (index = 0; index < 8; index = index + 1)
      count_layers = count_layers + {3'd0, layers[index]};
  end
endfunction

// input register
reg in_valid;
reg in_eoe;
reg [5:0] in_hit;
reg [11:0] in_centroid;
reg [2:0] in_layer;

wire accept = cl_valid & cl_ready;

always @(posedge core_clk) begin
  if (cl_ready) begin
    in_eoe <= cl_data[23];
    in_hit <= cl_data[20:15];
    in_centroid <= cl_data[14:3];
    in_layer <= cl_data[2:0];
  end
end

// superstrip and range check
wire [11:0] layer_offset = cfg_offset[12*in_layer +: 12];
wire [3:0] layer_shift = cfg_shift[4*in_layer +: 4];
wire [12:0] difference = {1'b0, in_centroid} - {1'b0, layer_offset};
wire [11:0] scaled = difference[11:0] >> layer_shift;
wire in_range = ~difference[12] & (scaled[11:6] == 6'd0);
wire [5:0] superstrip = scaled[5:0];

// event state
reg [7:0] seen_layers;
reg event_open;
reg stopped;
reg [5:0] reserved;

wire [7:0] event_layers = seen_layers | (8'd1 << in_layer);
wire [3:0] majority = cfg_majority7 ? 4'd7 : 4'd6;
wire in_fire = count_layers(event_layers) >= majority;
wire [6:0] queue_load = {1'b0, queue_count} + {1'b0, reserved};
wire room = queue_load <= {1'b0, GHOST_CANDIDATES[5:0]};

wire stop_request = ~cfg_enable | bist_hold;
wire halt = stop_request | stopped;
wire go = in_valid & ~halt & (~in_eoe | ~in_fire | room);
wire eoe_go = go & in_eoe;
wire reserve = eoe_go & in_fire;
wire flush_go = halt & event_open;

always @(posedge core_clk or negedge core_reset_n) begin
  if (!core_reset_n) begin
    in_valid <= 1'b0;
  end else begin
    in_valid <= accept | (in_valid & ~halt & ~go);
  end
end

always @(posedge core_clk or negedge core_reset_n) begin
  if (!core_reset_n) begin
    seen_layers <= 8'd0;
    event_open <= 1'b0;
  end else if (halt) begin
    seen_layers <= 8'd0;
    event_open <= 1'b0;
  end else if (go) begin
    seen_layers <= in_eoe ? 8'd0 : event_layers;
    event_open <= ~in_eoe;
  end
end

// lookup registers on the macro port, reset synchronously
reg reset_copy;

always @(posedge core_clk) begin
  reset_copy <= core_reset_n;
end

always @(posedge core_clk) begin
  lookup_read <= reset_copy & go & in_range;
  lookup_addr <= {in_layer, superstrip};
end

// sideband to the partitions, aligned with the read words
reg first_valid;
reg first_eoe;
reg first_flush;
reg [2:0] first_layer;
reg [5:0] first_hit;
reg second_valid;
reg second_eoe;
reg second_flush;
reg [2:0] second_layer;
reg [5:0] second_hit;

always @(posedge core_clk or negedge core_reset_n) begin
  if (!core_reset_n) begin
    first_valid <= 1'b0;
    first_eoe <= 1'b0;
    first_flush <= 1'b0;
    second_valid <= 1'b0;
    second_eoe <= 1'b0;
    second_flush <= 1'b0;
    lookup_valid <= 1'b0;
    lookup_eoe <= 1'b0;
    lookup_flush <= 1'b0;
  end else begin
    first_valid <= go & in_range;
    first_eoe <= eoe_go;
    first_flush <= flush_go;
    second_valid <= first_valid;
    second_eoe <= first_eoe;
    second_flush <= first_flush;
    lookup_valid <= second_valid;
    lookup_eoe <= second_eoe;
    lookup_flush <= second_flush;
  end
end

always @(posedge core_clk) begin
  first_layer <= in_layer;
  first_hit <= in_hit;
  second_layer <= first_layer;
  second_hit <= first_hit;
  lookup_layer <= second_layer;
  lookup_hit <= second_hit;
end

// reservation of each event in the filter
// an end-of-event leaves at most every fourth edge, so four entries cover the ten
// edges to the queue
reg [3:0] fire_queue;
reg [1:0] fire_write;
reg [1:0] fire_read;

wire fire_head = fire_queue[fire_read];
wire [5:0] reserve_add = reserve ? GHOST_CANDIDATES[5:0] : 6'd0;
wire [5:0] drain_release = (drain_done & fire_head) ? GHOST_CANDIDATES[5:0] - {1'b0, drain_count} : 6'd0;
wire [5:0] survivor_release = (survivor_done & fire_head) ? {1'b0, survivor_drained} : 6'd0;

always @(posedge core_clk or negedge core_reset_n) begin
  if (!core_reset_n) begin
    fire_queue <= 4'd0;
    fire_write <= 2'd0;
    fire_read <= 2'd0;
    reserved <= 6'd0;
  end else begin
    if (eoe_go) begin
      fire_queue[fire_write] <= in_fire;
      fire_write <= fire_write + 2'd1;
    end
    if (survivor_done)
      fire_read <= fire_read + 2'd1;
    reserved <= reserved + reserve_add - drain_release - survivor_release;
  end
end

// output backlog count
// held at 63, which it can only reach while road_ready is low
reg [5:0] backlog;

wire backlog_step = road_ready | ~road_valid;
wire [5:0] backlog_less = (backlog != 6'd0 && backlog_step) ? backlog - 6'd1 : backlog;
wire [5:0] backlog_base = (backlog_less > FILTER_DELAY) ? backlog_less : FILTER_DELAY;
wire [6:0] backlog_sum = {1'b0, backlog_base} + {1'b0, GHOST_CANDIDATES[5:0]};
wire [5:0] backlog_fired = (backlog_sum > BACKLOG_LIMIT) ? BACKLOG_LIMIT[5:0] : backlog_sum[5:0];

always @(posedge core_clk or negedge core_reset_n) begin
  if (!core_reset_n) begin
    backlog <= 6'd0;
  end else begin
    backlog <= reserve ? backlog_fired : backlog_less;
  end
end

// hold after an end-of-event
reg gap;
reg [2:0] gap_edges;

wire [5:0] backlog_limit = {2'd0, majority} + HOLD_MARGIN;
wire backlog_low = (backlog <= backlog_limit) | ((backlog == backlog_limit + 6'd1) & backlog_step);
wire release_hold = gap & (gap_edges >= 3'd2) & (backlog_low | (gap_edges >= 3'd5));

always @(posedge core_clk or negedge core_reset_n) begin
  if (!core_reset_n) begin
    gap <= 1'b0;
    gap_edges <= 3'd0;
  end else if (eoe_go) begin
    gap <= 1'b1;
    gap_edges <= 3'd1;
  end else if (gap) begin
    gap <= ~release_hold;
    gap_edges <= gap_edges + 3'd1;
  end
end

// idle and ready
reg [3:0] drain_timer;

assign filter_idle = ~in_valid & ~event_open & (drain_timer == 4'd0);

wire stopped_next = stop_request | (stopped & ~filter_idle);
wire eoe_pending = (accept & cl_data[23]) | (in_valid & in_eoe);

always @(posedge core_clk or negedge core_reset_n) begin
  if (!core_reset_n) begin
    drain_timer <= 4'd0;
    stopped <= 1'b1;
    cl_ready <= 1'b0;
  end else begin
    if (eoe_go | flush_go)
      drain_timer <= FILTER_DELAY[3:0];
    else if (drain_timer != 4'd0)
      drain_timer <= drain_timer - 4'd1;
    stopped <= stopped_next;
    cl_ready <= ~stopped_next & ~eoe_pending & ~(gap & ~release_hold);
  end
end

endmodule
