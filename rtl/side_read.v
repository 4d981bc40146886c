module side_read (
  input core_clk,
  input [3:0] select,
  input [127:0] words,
  output reg [31:0] word
);

// The word of the selected bank is registered beside its stacks, so that one
// registered word a side crosses to the register file.
always @(posedge core_clk) begin
  word <= (words[31:0] & {32{select[0]}})
    | (words[63:32] & {32{select[1]}})
    | (words[95:64] & {32{select[2]}})
    | (words[127:96] & {32{select[3]}});
end

endmodule
