module ahb_slave (
  input HCLK,
  input HRESETn,
  input core_rst_n,
  input test_mode,
  input HSEL,
  input [15:0] HADDR,
  input [1:0] HTRANS,
  input HWRITE,
  input [2:0] HSIZE,
  input [31:0] HWDATA,
  input HREADY,
  output reg [31:0] HRDATA,
  output reg HREADYOUT,
  output reg HRESP,
  output reg bridge_request,
  output reg [13:0] bridge_address,
  output reg bridge_write,
  output reg [31:0] bridge_wdata,
  input bridge_acknowledge,
  input [31:0] bridge_rdata,
  input bridge_error
);

localparam [1:0] STATE_READY = 2'd0;
localparam [1:0] STATE_DATA = 2'd1;
localparam [1:0] STATE_WAIT = 2'd2;
localparam [1:0] STATE_ERROR = 2'd3;

// resets and core status in the HCLK domain
wire reset_n;
wire core_released;
wire core_ready;
wire acknowledge;

reset_synchronizer u_reset_sync (
  .clk(HCLK),
  .rst_n(HRESETn),
  .test_mode(test_mode),
  .rst_sync_n(reset_n)
);

reset_synchronizer u_core_reset_sync (
  .clk(HCLK),
  .rst_n(core_rst_n),
  .test_mode(test_mode),
  .rst_sync_n(core_released)
);

// the core reset asserts asynchronously, so it is resampled before the state machine uses it
bit_synchronizer u_core_ready_sync (
  .clk(HCLK),
  .rst_n(reset_n),
  .d(core_released),
  .q(core_ready)
);

// A core reset drops an acknowledge still in flight, so a transfer that it cuts ends
// with ERROR once core_ready falls, never with OKAY for a write that the reset undid.
wire acknowledge_reset_n = reset_n & core_released;

bit_synchronizer u_acknowledge_sync (
  .clk(HCLK),
  .rst_n(acknowledge_reset_n),
  .d(bridge_acknowledge),
  .q(acknowledge)
);

// no request until both synchronizers above hold real values after a reset
reg [1:0] settle;

always @(posedge HCLK or negedge reset_n) begin
  if (!reset_n) begin
    settle <= 2'b00;
  end else begin
    settle <= {settle[0], 1'b1};
  end
end

reg [1:0] state;
reg word_access;

wire transfer = HSEL & HREADY & HTRANS[1];
wire take = (state == STATE_READY) & transfer;
wire raise = (state == STATE_DATA) & settle[1] & core_ready & word_access & ~acknowledge;

// bridge hold registers
always @(posedge HCLK) begin
  if (take) begin
    bridge_address <= HADDR[15:2];
    bridge_write <= HWRITE;
    word_access <= (HSIZE == 3'b010) & (HADDR[1:0] == 2'b00);
  end
  if (raise) begin
    bridge_wdata <= HWDATA;
  end
end

// transfer control
always @(posedge HCLK or negedge reset_n) begin
  if (!reset_n) begin
    state <= STATE_READY;
    HREADYOUT <= 1'b1;
    HRESP <= 1'b0;
    HRDATA <= 32'd0;
    bridge_request <= 1'b0;
  end else begin
    case (state)
      STATE_READY: begin
        HRESP <= 1'b0;
        HREADYOUT <= ~transfer;
        if (transfer) begin
          state <= STATE_DATA;
        end
      end
      STATE_DATA: begin
        if (settle[1]) begin
          if (!core_ready || !word_access) begin
            state <= STATE_ERROR;
            HRESP <= 1'b1;
          end else if (!acknowledge) begin
            state <= STATE_WAIT;
            bridge_request <= 1'b1;
          end
        end
      end
      STATE_WAIT: begin
        if (!core_ready) begin
          state <= STATE_ERROR;
          HRESP <= 1'b1;
          bridge_request <= 1'b0;
        end else if (acknowledge) begin
          bridge_request <= 1'b0;
          HRDATA <= bridge_rdata;
          if (bridge_error) begin
            state <= STATE_ERROR;
            HRESP <= 1'b1;
          end else begin
            state <= STATE_READY;
            HREADYOUT <= 1'b1;
          end
        end
      end
      default: begin
        state <= STATE_READY;
        HREADYOUT <= 1'b1;
      end
    endcase
  end
end

endmodule
