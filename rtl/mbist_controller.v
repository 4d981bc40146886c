module mbist_controller (
  input core_clk,
  input core_reset_n,
  input bist_start,
  input start_request,
  input filter_idle,
  output reg bist_hold,
  output reg bist_done,
  output reg bist_pass,
  output reg [7:0] macro_pass,
  output reg bist_mode,
  output bist_operation,
  output bist_write,
  output [8:0] bist_address,
  output [1:0] bist_data,
  output reg bist_read,
  output reg [8:0] bist_read_address,
  output bist_compare,
  output [1:0] bist_expected,
  output bist_clear,
  input [7:0] macro_fail
);

// start on a rising edge of the pin or a register write
reg start_pin_last;

always @(posedge core_clk or negedge core_reset_n) begin
  if (!core_reset_n) begin
    start_pin_last <= 1'b1;
  end else begin
    start_pin_last <= bist_start;
  end
end

wire start = ((bist_start & ~start_pin_last) | start_request) & ~bist_hold;

// idle must be seen on two edges under hold, so a flag registered before the hold rose is not trusted
reg idle_seen;

always @(posedge core_clk or negedge core_reset_n) begin
  if (!core_reset_n) begin
    idle_seen <= 1'b0;
  end else begin
    idle_seen <= bist_hold & filter_idle;
  end
end

// sequencer state
reg reset_copy_n;
reg running;
reg background;
reg [2:0] element;
reg second;
reg [8:0] count;
reg read_sampled;
reg read_captured;
reg [1:0] expected_issued;
reg [1:0] expected_sampled;
reg [1:0] expected_captured;

wire take = bist_hold & ~bist_mode & filter_idle & idle_seen;
wire finish = bist_mode & ~running & ~bist_read & ~read_sampled & ~read_captured;

// march c- operation
wire descending = (element == 3'd3) | (element == 3'd4);
wire paired = (element != 3'd0) & (element != 3'd5);
wire inverted = (element == 3'd2) | (element == 3'd4);
wire operation_write = (element == 3'd0) | second;
wire value = paired & (inverted ^ second);
wire [8:0] address = descending ? ~count : count;
wire [1:0] pattern = background ? {address[0], ~address[0]} : 2'b00;
wire address_done = ~paired | second;

assign bist_operation = running;
assign bist_write = running & operation_write;
assign bist_address = address;
assign bist_data = pattern ^ {value, value};
assign bist_clear = take;

// macro controls are reset through a clocked copy, as in the collars
always @(posedge core_clk) begin
  reset_copy_n <= core_reset_n;
end

always @(posedge core_clk) begin
  if (!reset_copy_n) begin
    bist_mode <= 1'b0;
    running <= 1'b0;
    background <= 1'b0;
    element <= 3'd0;
    second <= 1'b0;
    count <= 9'd0;
  end else if (take) begin
    bist_mode <= 1'b1;
    running <= 1'b1;
    background <= 1'b0;
    element <= 3'd0;
    second <= 1'b0;
    count <= 9'd0;
  end else if (finish) begin
    bist_mode <= 1'b0;
  end else if (running) begin
    second <= paired & ~second;
    if (address_done) begin
      count <= count + 9'd1;
      if (count == 9'd511) begin
        if (element == 3'd5) begin
          element <= 3'd0;
          background <= 1'b1;
          running <= ~background;
        end else begin
          element <= element + 3'd1;
        end
      end
    end
  end
end

// port 1 read, issued with the port 0 registers of the collars
always @(posedge core_clk) begin
  if (!reset_copy_n) begin
    bist_read <= 1'b0;
  end else begin
    bist_read <= running & ~operation_write;
  end
end

always @(posedge core_clk) begin
  bist_read_address <= address;
end

// compare pipeline: issued, sampled by the macro, captured
always @(posedge core_clk or negedge core_reset_n) begin
  if (!core_reset_n) begin
    read_sampled <= 1'b0;
    read_captured <= 1'b0;
  end else begin
    read_sampled <= bist_read;
    read_captured <= read_sampled;
  end
end

always @(posedge core_clk) begin
  expected_issued <= bist_data;
  expected_sampled <= expected_issued;
  expected_captured <= expected_sampled;
end

assign bist_compare = read_captured;
assign bist_expected = expected_captured;

// status
always @(posedge core_clk or negedge core_reset_n) begin
  if (!core_reset_n) begin
    bist_hold <= 1'b0;
    bist_done <= 1'b0;
    bist_pass <= 1'b0;
    macro_pass <= 8'd0;
  end else if (start) begin
    bist_hold <= 1'b1;
    bist_done <= 1'b0;
    bist_pass <= 1'b0;
    macro_pass <= 8'd0;
  end else if (finish) begin
    bist_hold <= 1'b0;
    bist_done <= 1'b1;
    bist_pass <= ~|macro_fail;
    macro_pass <= ~macro_fail;
  end
end

endmodule
