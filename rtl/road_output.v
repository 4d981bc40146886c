module road_output (
  core_clk,
  core_reset_n,
  queue_count,
  head_word,
  queue_read,
  road_valid,
  road_ready,
  road_data
);

input core_clk;
input core_reset_n;
input [5:0] queue_count;
input [63:0] head_word;
output queue_read;
output reg road_valid;
input road_ready;
output reg [63:0] road_data;

assign queue_read = (~road_valid | road_ready) & (queue_count != 6'd0);

always @(posedge core_clk or negedge core_reset_n) begin
  if (!core_reset_n)
    road_valid <= 1'b0;
  else
    road_valid <= queue_read | (road_valid & ~road_ready);
end

always @(posedge core_clk) begin
  if (queue_read)
    road_data <= head_word;
end

endmodule
