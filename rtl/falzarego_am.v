module falzarego_am (
  core_clk,
  core_rst_n,
  cl_valid,
  cl_ready,
  cl_data,
  road_valid,
  road_ready,
  road_data,
  HCLK,
  HRESETn,
  HSEL,
  HADDR,
  HTRANS,
  HWRITE,
  HSIZE,
  HBURST,
  HPROT,
  HWDATA,
  HREADY,
  HRDATA,
  HREADYOUT,
  HRESP,
  bist_start,
  bist_done,
  bist_pass,
  scan_en,
  test_mode,
  scan_in,
  scan_out
);

`include "falzarego_am_params.vh"

localparam integer COUNT = GHOST_CANDIDATES;
localparam integer K = PARTITION_CANDIDATES;
localparam integer TOP_SCAN_CHAINS = SCAN_CHAINS - 4 * ROAD_SCAN_CHAINS;

input core_clk;
input core_rst_n;
input cl_valid;
output cl_ready;
input [23:0] cl_data;
output road_valid;
input road_ready;
output [63:0] road_data;
input HCLK;
input HRESETn;
input HSEL;
input [15:0] HADDR;
input [1:0] HTRANS;
input HWRITE;
input [2:0] HSIZE;
input [2:0] HBURST;
input [3:0] HPROT;
input [31:0] HWDATA;
input HREADY;
output [31:0] HRDATA;
output HREADYOUT;
output HRESP;
input bist_start;
output bist_done;
output bist_pass;
input scan_en;
input test_mode;
input [SCAN_CHAINS-1:0] scan_in;
output [SCAN_CHAINS-1:0] scan_out;

// core reset
wire core_reset_n;

reset_synchronizer u_core_reset (
  .clk(core_clk),
  .rst_n(core_rst_n),
  .test_mode(test_mode),
  .rst_sync_n(core_reset_n)
);

// banks, registers and MBIST
wire lookup_read;
wire [8:0] lookup_addr;
wire [255:0] lookup_words;
wire cfg_enable;
wire cfg_majority7;
wire [3:0] cfg_ghost_layers;
wire [95:0] cfg_offset;
wire [31:0] cfg_shift;
wire filter_idle;
wire bist_hold;

pattern_store u_pattern_store (
  .core_clk(core_clk),
  .core_rst_n(core_rst_n),
  .core_reset_n(core_reset_n),
  .HCLK(HCLK),
  .HRESETn(HRESETn),
  .test_mode(test_mode),
  .scan_en(scan_en),
  .HSEL(HSEL),
  .HADDR(HADDR),
  .HTRANS(HTRANS),
  .HWRITE(HWRITE),
  .HSIZE(HSIZE),
  .HBURST(HBURST),
  .HPROT(HPROT),
  .HWDATA(HWDATA),
  .HREADY(HREADY),
  .HRDATA(HRDATA),
  .HREADYOUT(HREADYOUT),
  .HRESP(HRESP),
  .bist_start(bist_start),
  .bist_done(bist_done),
  .bist_pass(bist_pass),
  .lookup_read(lookup_read),
  .lookup_addr(lookup_addr),
  .lookup_words(lookup_words),
  .cfg_enable(cfg_enable),
  .cfg_majority7(cfg_majority7),
  .cfg_ghost_layers(cfg_ghost_layers),
  .cfg_offset(cfg_offset),
  .cfg_shift(cfg_shift),
  .filter_idle(filter_idle),
  .bist_hold(bist_hold)
);

// cluster input and lookups
wire lookup_valid;
wire lookup_eoe;
wire lookup_flush;
wire [2:0] lookup_layer;
wire [5:0] lookup_hit;
wire [5:0] queue_count;
wire drain_done;
wire [4:0] drain_count;
wire survivor_done;
wire [4:0] survivor_drained;

cluster_ingest u_cluster_ingest (
  .core_clk(core_clk),
  .core_reset_n(core_reset_n),
  .cl_valid(cl_valid),
  .cl_ready(cl_ready),
  .cl_data(cl_data),
  .cfg_enable(cfg_enable),
  .cfg_majority7(cfg_majority7),
  .cfg_offset(cfg_offset),
  .cfg_shift(cfg_shift),
  .bist_hold(bist_hold),
  .filter_idle(filter_idle),
  .lookup_read(lookup_read),
  .lookup_addr(lookup_addr),
  .lookup_valid(lookup_valid),
  .lookup_eoe(lookup_eoe),
  .lookup_flush(lookup_flush),
  .lookup_layer(lookup_layer),
  .lookup_hit(lookup_hit),
  .road_valid(road_valid),
  .road_ready(road_ready),
  .queue_count(queue_count),
  .drain_done(drain_done),
  .drain_count(drain_count),
  .survivor_done(survivor_done),
  .survivor_drained(survivor_drained)
);

// road-match partitions
wire [3:0] cand_done;
wire [COUNT-1:0] cand_valid;
wire [6*COUNT-1:0] cand_road;
wire [8*COUNT-1:0] cand_mask;
wire [48*COUNT-1:0] cand_hits;

road_match u_road_match_0 (
  .core_clk(core_clk),
  .rst_n(core_reset_n),
  .cfg_majority7(cfg_majority7),
  .lookup_valid(lookup_valid),
  .lookup_eoe(lookup_eoe),
  .lookup_flush(lookup_flush),
  .lookup_layer(lookup_layer),
  .lookup_hit(lookup_hit),
  .lookup_mask(lookup_words[63:0]),
  .cand_done(cand_done[0]),
  .cand_valid(cand_valid[K-1:0]),
  .cand_road(cand_road[6*K-1:0]),
  .cand_mask(cand_mask[8*K-1:0]),
  .cand_hits(cand_hits[48*K-1:0]),
  .scan_en(scan_en),
  .scan_in(scan_in[ROAD_SCAN_CHAINS-1:0]),
  .scan_out(scan_out[ROAD_SCAN_CHAINS-1:0])
);

road_match u_road_match_1 (
  .core_clk(core_clk),
  .rst_n(core_reset_n),
  .cfg_majority7(cfg_majority7),
  .lookup_valid(lookup_valid),
  .lookup_eoe(lookup_eoe),
  .lookup_flush(lookup_flush),
  .lookup_layer(lookup_layer),
  .lookup_hit(lookup_hit),
  .lookup_mask(lookup_words[127:64]),
  .cand_done(cand_done[1]),
  .cand_valid(cand_valid[2*K-1:K]),
  .cand_road(cand_road[12*K-1:6*K]),
  .cand_mask(cand_mask[16*K-1:8*K]),
  .cand_hits(cand_hits[96*K-1:48*K]),
  .scan_en(scan_en),
  .scan_in(scan_in[2*ROAD_SCAN_CHAINS-1:ROAD_SCAN_CHAINS]),
  .scan_out(scan_out[2*ROAD_SCAN_CHAINS-1:ROAD_SCAN_CHAINS])
);

road_match u_road_match_2 (
  .core_clk(core_clk),
  .rst_n(core_reset_n),
  .cfg_majority7(cfg_majority7),
  .lookup_valid(lookup_valid),
  .lookup_eoe(lookup_eoe),
  .lookup_flush(lookup_flush),
  .lookup_layer(lookup_layer),
  .lookup_hit(lookup_hit),
  .lookup_mask(lookup_words[191:128]),
  .cand_done(cand_done[2]),
  .cand_valid(cand_valid[3*K-1:2*K]),
  .cand_road(cand_road[18*K-1:12*K]),
  .cand_mask(cand_mask[24*K-1:16*K]),
  .cand_hits(cand_hits[144*K-1:96*K]),
  .scan_en(scan_en),
  .scan_in(scan_in[3*ROAD_SCAN_CHAINS-1:2*ROAD_SCAN_CHAINS]),
  .scan_out(scan_out[3*ROAD_SCAN_CHAINS-1:2*ROAD_SCAN_CHAINS])
);

road_match u_road_match_3 (
  .core_clk(core_clk),
  .rst_n(core_reset_n),
  .cfg_majority7(cfg_majority7),
  .lookup_valid(lookup_valid),
  .lookup_eoe(lookup_eoe),
  .lookup_flush(lookup_flush),
  .lookup_layer(lookup_layer),
  .lookup_hit(lookup_hit),
  .lookup_mask(lookup_words[255:192]),
  .cand_done(cand_done[3]),
  .cand_valid(cand_valid[4*K-1:3*K]),
  .cand_road(cand_road[24*K-1:18*K]),
  .cand_mask(cand_mask[32*K-1:24*K]),
  .cand_hits(cand_hits[192*K-1:144*K]),
  .scan_en(scan_en),
  .scan_in(scan_in[4*ROAD_SCAN_CHAINS-1:3*ROAD_SCAN_CHAINS]),
  .scan_out(scan_out[4*ROAD_SCAN_CHAINS-1:3*ROAD_SCAN_CHAINS])
);

// top chains are stitched by the layout flow
assign scan_out[SCAN_CHAINS-1:4*ROAD_SCAN_CHAINS] = {TOP_SCAN_CHAINS{1'b0}};

// ghost filter, survivor queue and output
wire [COUNT-1:0] survivor_mask;
wire [64*COUNT-1:0] survivor_words;
wire queue_read;
wire [63:0] head_word;

ghost_filter u_ghost_filter (
  .core_clk(core_clk),
  .core_reset_n(core_reset_n),
  .cfg_ghost_layers(cfg_ghost_layers),
  .cand_done(cand_done),
  .cand_valid(cand_valid),
  .cand_road(cand_road),
  .cand_mask(cand_mask),
  .cand_hits(cand_hits),
  .drain_done(drain_done),
  .drain_count(drain_count),
  .survivor_done(survivor_done),
  .survivor_drained(survivor_drained),
  .survivor_mask(survivor_mask),
  .survivor_words(survivor_words)
);

survivor_queue u_survivor_queue (
  .core_clk(core_clk),
  .core_reset_n(core_reset_n),
  .write_start(survivor_done),
  .write_mask(survivor_mask),
  .write_words(survivor_words),
  .write_reserved(survivor_drained),
  .read(queue_read),
  .head_word(head_word),
  .queue_count(queue_count)
);

road_output u_road_output (
  .core_clk(core_clk),
  .core_reset_n(core_reset_n),
  .queue_count(queue_count),
  .head_word(head_word),
  .queue_read(queue_read),
  .road_valid(road_valid),
  .road_ready(road_ready),
  .road_data(road_data)
);

endmodule
