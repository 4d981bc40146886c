module bank_collar (
  input core_clk,
  input core_reset_n,
  input scan_en,
  input host_select,
  input host_write,
  input [8:0] host_address,
  input [31:0] host_wdata,
  output reg [31:0] host_word,
  input lookup_read,
  input [8:0] lookup_address,
  output reg [31:0] lookup_word,
  input bist_mode,
  input bist_operation,
  input bist_write,
  input [8:0] bist_address,
  input [1:0] bist_data,
  input bist_read,
  input [8:0] bist_read_address,
  input bist_compare,
  input [1:0] bist_expected,
  input bist_clear,
  output reg port0_fail,
  output reg port1_fail,
  output reg macro_csb0,
  output reg macro_web0,
  output [3:0] macro_wmask0,
  output reg [8:0] macro_addr0,
  output reg [31:0] macro_din0,
  input [31:0] macro_dout0,
  output macro_csb1,
  output [8:0] macro_addr1,
  input [31:0] macro_dout1
);

// the asynchronous reset reaches the macro controls only through this copy
reg reset_copy_n;

always @(posedge core_clk) begin
  reset_copy_n <= core_reset_n;
end

// port 0 input registers
always @(posedge core_clk) begin
  if (!reset_copy_n) begin
    macro_csb0 <= 1'b1;
    macro_web0 <= 1'b1;
  end else if (bist_mode) begin
    macro_csb0 <= ~bist_operation;
    macro_web0 <= ~bist_write;
  end else begin
    macro_csb0 <= ~host_select;
    macro_web0 <= ~host_write;
  end
end

always @(posedge core_clk) begin
  if (bist_mode) begin
    macro_addr0 <= bist_address;
    macro_din0 <= {16{bist_data}};
  end else begin
    macro_addr0 <= host_address;
    macro_din0 <= host_wdata;
  end
end

assign macro_wmask0 = 4'b1111;

// port 1 select
assign macro_csb1 = bist_mode ? ~bist_read : ~lookup_read;
assign macro_addr1 = bist_mode ? bist_read_address : lookup_address;

// capture enables, one cycle after the macro samples a read
reg port0_pending;
reg port1_pending;

always @(posedge core_clk or negedge core_reset_n) begin
  if (!core_reset_n) begin
    port0_pending <= 1'b0;
    port1_pending <= 1'b0;
  end else begin
    port0_pending <= ~macro_csb0 & macro_web0;
    port1_pending <= ~macro_csb1;
  end
end

// read capture
wire port0_clock;
wire port1_clock;

clock_gate u_port0_gate (
  .clk(core_clk),
  .enable(port0_pending),
  .test_enable(scan_en),
  .gated_clk(port0_clock)
);

clock_gate u_port1_gate (
  .clk(core_clk),
  .enable(port1_pending),
  .test_enable(scan_en),
  .gated_clk(port1_clock)
);

always @(posedge port0_clock) begin
  host_word <= macro_dout0;
end

always @(posedge port1_clock) begin
  lookup_word <= macro_dout1;
end

// bist compare
// Each port's word is compared beside its own capture flops, with one flag a port, so
// that only the flags leave the stack.
wire [31:0] expected_word = {16{bist_expected}};

always @(posedge core_clk or negedge core_reset_n) begin
  if (!core_reset_n) begin
    port0_fail <= 1'b0;
  end else if (bist_clear) begin
    port0_fail <= 1'b0;
  end else if (bist_compare && host_word != expected_word) begin
    port0_fail <= 1'b1;
  end
end

always @(posedge core_clk or negedge core_reset_n) begin
  if (!core_reset_n) begin
    port1_fail <= 1'b0;
  end else if (bist_clear) begin
    port1_fail <= 1'b0;
  end else if (bist_compare && lookup_word != expected_word) begin
    port1_fail <= 1'b1;
  end
end

endmodule
