module survivor_queue (
  core_clk,
  core_reset_n,
  write_start,
  write_mask,
  write_words,
  write_reserved,
  read,
  head_word,
  queue_count
);

`include "falzarego_am_params.vh"

localparam integer COUNT = GHOST_CANDIDATES;
localparam integer ENTRIES = SURVIVOR_ENTRIES;
// lanes divide the entries and take an event in at most three phases
localparam integer LANES = (COUNT % 3 == 0) ? COUNT / 3 : COUNT / 2;
localparam integer ROWS = ENTRIES / LANES;
localparam integer PHASES = (COUNT + LANES - 1) / LANES;
localparam integer LAST_PHASE = PHASES - 1;
localparam integer LAST_ROW = ROWS - 1;
localparam integer LAST_ENTRY = ENTRIES - 1;

input core_clk;
input core_reset_n;
input write_start;
input [COUNT-1:0] write_mask;
input [64*COUNT-1:0] write_words;
input [4:0] write_reserved;
input read;
output [63:0] head_word;
output reg [5:0] queue_count;

function [4:0] count_survivors;
  input [COUNT-1:0] flags;
  integer index;
  begin
    count_survivors = 5'd0;
    for (index = 0; index < COUNT; index = index + 1)
      count_survivors = count_survivors + {4'd0, flags[index]};
  end
endfunction

// an event is counted in at write_start and stored LANES entries a phase, one phase
// an edge. write_mask, write_words and write_reserved must hold until the last phase,
// and the reader cannot reach a survivor before its phase. lanes past the survivors
// write zeros into entries still held for the event, so the enables come from registers
reg [1:0] phase;
reg [3:0] lane_base;
reg [2:0] row_base;
reg [4:0] read_pointer;

wire writing = write_start | (phase != 2'd0);
wire [4:0] total = count_survivors(write_mask);
wire [4:0] phase_first = LANES[4:0] * {3'd0, phase};
wire [4:0] phase_left = (total > phase_first) ? total - phase_first : 5'd0;
wire [4:0] phase_written = (phase_left > LANES[4:0]) ? LANES[4:0] : phase_left;
wire [4:0] lane_sum = {1'b0, lane_base} + phase_written;
wire lane_wrap = lane_sum >= LANES[4:0];
wire [2:0] row_next = (row_base == LAST_ROW[2:0]) ? 3'd0 : row_base + 3'd1;

// lane selection
wire [64*LANES-1:0] lane_word;
wire [LANES-1:0] lane_write;
wire [3*LANES-1:0] lane_row;

genvar i;
genvar lane;
genvar row;

generate
  for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
    localparam [4:0] LANE = lane;
    wire [4:0] offset = (LANE >= {1'b0, lane_base}) ? LANE - {1'b0, lane_base} : LANE + LANES[4:0] - {1'b0, lane_base};
    wire [4:0] rank = phase_first + offset;
    wire [COUNT-1:0] select;
    wire [63:0] merged [0:COUNT];
    assign merged[0] = 64'd0;
    for (i = 0; i < COUNT; i = i + 1) begin : g_candidate
      localparam [COUNT-1:0] BEFORE = (1 << i) - 1;
      assign select[i] = write_mask[i] & (count_survivors(write_mask & BEFORE) == rank);
      assign merged[i + 1] = merged[i] | (write_words[64*i +: 64] & {64{select[i]}});
    end
    assign lane_word[64*lane +: 64] = merged[COUNT];
    assign lane_write[lane] = writing & (rank < write_reserved);
    assign lane_row[3*lane +: 3] = (LANE < {1'b0, lane_base}) ? row_next : row_base;
  end
endgenerate

// storage
reg [64*ENTRIES-1:0] storage;

generate
  for (row = 0; row < ROWS; row = row + 1) begin : g_row
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_entry
      always @(posedge core_clk) begin
        if (lane_write[lane] && lane_row[3*lane +: 3] == row)
          storage[64*(LANES*row + lane) +: 64] <= lane_word[64*lane +: 64];
      end
    end
  end
endgenerate

assign head_word = storage[64*read_pointer +: 64];

// pointers and count
always @(posedge core_clk or negedge core_reset_n) begin
  if (!core_reset_n) begin
    phase <= 2'd0;
    lane_base <= 4'd0;
    row_base <= 3'd0;
  end else if (writing) begin
    phase <= (phase == LAST_PHASE[1:0]) ? 2'd0 : phase + 2'd1;
    lane_base <= lane_wrap ? lane_sum[3:0] - LANES[3:0] : lane_sum[3:0];
    row_base <= lane_wrap ? row_next : row_base;
  end
end

// read comes late from road_ready, so it only selects between two finished sums
wire [5:0] count_written = queue_count + (write_start ? {1'b0, total} : 6'd0);

always @(posedge core_clk or negedge core_reset_n) begin
  if (!core_reset_n) begin
    read_pointer <= 5'd0;
    queue_count <= 6'd0;
  end else begin
    if (read)
      read_pointer <= (read_pointer == LAST_ENTRY[4:0]) ? 5'd0 : read_pointer + 5'd1;
    queue_count <= read ? count_written - 6'd1 : count_written;
  end
end

endmodule
