module register_file (
  input core_clk,
  input core_reset_n,
  input HRESETn,
  input test_mode,
  input bridge_request,
  input [13:0] bridge_address,
  input bridge_write,
  input [31:0] bridge_wdata,
  output reg bridge_acknowledge,
  output reg [31:0] bridge_rdata,
  output reg bridge_error,
  input filter_idle,
  input bist_hold,
  input bist_done,
  input bist_pass,
  input [7:0] bist_macro_pass,
  output bist_request,
  output [7:0] host_select,
  output host_write,
  output [8:0] host_address,
  output [31:0] host_wdata,
  output [7:0] read_select,
  input [63:0] side_words,
  output reg cfg_enable,
  output reg cfg_majority7,
  output reg [3:0] cfg_ghost_layers,
  output reg [95:0] cfg_offset,
  output reg [31:0] cfg_shift
);

`include "falzarego_am_params.vh"

localparam [1:0] STATE_IDLE = 2'd0;
localparam [1:0] STATE_DECODE = 2'd1;
localparam [1:0] STATE_READ = 2'd2;
localparam [1:0] STATE_DONE = 2'd3;

// The slave's reset drops a request still in flight, so the core never starts a
// transfer whose sender is in reset.
wire host_released;
wire request_reset_n = core_reset_n & host_released;
wire request;

reset_synchronizer u_host_reset_sync (
  .clk(core_clk),
  .rst_n(HRESETn),
  .test_mode(test_mode),
  .rst_sync_n(host_released)
);

bit_synchronizer u_request_sync (
  .clk(core_clk),
  .rst_n(request_reset_n),
  .d(bridge_request),
  .q(request)
);

reg [1:0] state;
reg [1:0] read_wait;

// command copy, taken while the bridge holds it stable
reg [13:0] command_address;
reg command_write;
reg [31:0] command_wdata;

always @(posedge core_clk) begin
  if (state == STATE_IDLE && request) begin
    command_address <= bridge_address;
    command_write <= bridge_write;
    command_wdata <= bridge_wdata;
  end
end

// decode
wire [3:0] index = command_address[3:0];
wire register_space = (command_address[13:4] == 10'd0) & (index < 4'd12);
wire bank_space = command_address[13:12] == 2'b01;
wire [2:0] bank = command_address[11:9];
wire [2:0] layer = index[2:0] - 3'd4;

wire is_control = register_space & (index == 4'd0);
wire is_status = register_space & (index == 4'd1);
wire is_match = register_space & (index == 4'd2);
wire is_info = register_space & (index == 4'd3);
wire is_layer = register_space & (index >= 4'd4);

// access rules
wire quiet = ~cfg_enable & filter_idle & ~bist_hold;
wire unmapped = ~register_space & ~bank_space;
wire read_only = command_write & (is_status | is_info);
wire busy_write = command_write & (is_match | is_layer | bank_space) & ~quiet;
wire busy_read = ~command_write & bank_space & ~quiet;
wire enable_refused = command_write & is_control & command_wdata[0] & bist_hold;
wire refused = unmapped | read_only | busy_write | busy_read | enable_refused;

wire decoding = state == STATE_DECODE;
wire granted = decoding & ~refused;
wire control_write = granted & command_write & is_control;
wire match_write = granted & command_write & is_match;
wire layer_write = granted & command_write & is_layer;
wire bank_access = granted & bank_space;

assign bist_request = control_write & command_wdata[1];

// bank access over port 0, registered in the collars
assign host_select = bank_access ? (8'd1 << bank) : 8'd0;
assign host_write = command_write;
assign host_address = command_address[8:0];
assign host_wdata = command_wdata;

// bank read select
assign read_select = 8'd1 << bank;

// register read
reg [31:0] register_value;

always @(*) begin
  register_value = 32'd0;
  case (index)
    4'd0: register_value[0] = cfg_enable;
    4'd1: register_value = {16'd0, bist_macro_pass, 4'd0, bist_pass, bist_done, bist_hold, filter_idle};
    4'd2: register_value = {20'd0, cfg_ghost_layers, 7'd0, cfg_majority7};
    4'd3: register_value = GHOST_CANDIDATES;
    default: register_value = {12'd0, cfg_shift[4*layer +: 4], 4'd0, cfg_offset[12*layer +: 12]};
  endcase
end

// bridge handshake
always @(posedge core_clk or negedge core_reset_n) begin
  if (!core_reset_n) begin
    state <= STATE_IDLE;
    read_wait <= 2'd0;
    bridge_acknowledge <= 1'b0;
  end else begin
    case (state)
      STATE_IDLE: begin
        if (request) begin
          state <= STATE_DECODE;
        end
      end
      STATE_DECODE: begin
        read_wait <= 2'd0;
        if (bank_access & ~command_write) begin
          state <= STATE_READ;
        end else begin
          state <= STATE_DONE;
          bridge_acknowledge <= 1'b1;
        end
      end
      STATE_READ: begin
        read_wait <= read_wait + 2'd1;
        // macro, capture flop and side register take a cycle each
        if (read_wait == 2'd3) begin
          state <= STATE_DONE;
          bridge_acknowledge <= 1'b1;
        end
      end
      default: begin
        if (!request) begin
          state <= STATE_IDLE;
          bridge_acknowledge <= 1'b0;
        end
      end
    endcase
  end
end

// response, held while the acknowledge is high
always @(posedge core_clk) begin
  if (decoding) begin
    bridge_error <= refused;
    bridge_rdata <= register_value;
  end
  if (state == STATE_READ && read_wait == 2'd3) begin
    bridge_rdata <= bank[1] ? side_words[63:32] : side_words[31:0];
  end
end

// configuration
always @(posedge core_clk or negedge core_reset_n) begin
  if (!core_reset_n) begin
    cfg_enable <= 1'b0;
  end else if (bist_hold) begin
    cfg_enable <= 1'b0;
  end else if (control_write) begin
    cfg_enable <= command_wdata[0] & ~command_wdata[1];
  end
end

always @(posedge core_clk or negedge core_reset_n) begin
  if (!core_reset_n) begin
    cfg_majority7 <= 1'b0;
    cfg_ghost_layers <= 4'd4;
  end else if (match_write) begin
    cfg_majority7 <= command_wdata[0];
    cfg_ghost_layers <= command_wdata[11:8];
  end
end

genvar l;

generate
  for (l = 0; l < 8; l = l + 1) begin : layer_register
    always @(posedge core_clk or negedge core_reset_n) begin
      if (!core_reset_n) begin
        cfg_offset[12*l +: 12] <= 12'd0;
        cfg_shift[4*l +: 4] <= 4'd0;
      end else if (layer_write && layer == l) begin
        cfg_offset[12*l +: 12] <= command_wdata[11:0];
        cfg_shift[4*l +: 4] <= command_wdata[19:16];
      end
    end
  end
endgenerate

endmodule
