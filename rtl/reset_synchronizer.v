module reset_synchronizer (
  input clk,
  input rst_n,
  input test_mode,
  output rst_sync_n
);

wire clear_n = rst_n | test_mode;

reg first_stage;
reg second_stage;

always @(posedge clk or negedge clear_n) begin
  if (!clear_n) begin
    first_stage <= 1'b0;
    second_stage <= 1'b0;
  end else begin
    first_stage <= 1'b1;
    second_stage <= first_stage;
  end
end

assign rst_sync_n = second_stage | test_mode;

endmodule
