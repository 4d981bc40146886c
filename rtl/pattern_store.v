module pattern_store (
  input core_clk,
  input core_rst_n,
  input core_reset_n,
  input HCLK,
  input HRESETn,
  input test_mode,
  input scan_en,
  input HSEL,
  input [15:0] HADDR,
  input [1:0] HTRANS,
  input HWRITE,
  input [2:0] HSIZE,
  input [2:0] HBURST,
  input [3:0] HPROT,
  input [31:0] HWDATA,
  input HREADY,
  output [31:0] HRDATA,
  output HREADYOUT,
  output HRESP,
  input bist_start,
  output bist_done,
  output bist_pass,
  input lookup_read,
  input [8:0] lookup_addr,
  output [255:0] lookup_words,
  output cfg_enable,
  output cfg_majority7,
  output [3:0] cfg_ghost_layers,
  output [95:0] cfg_offset,
  output [31:0] cfg_shift,
  input filter_idle,
  output bist_hold
);

// bridge
wire bridge_request;
wire [13:0] bridge_address;
wire bridge_write;
wire [31:0] bridge_wdata;
wire bridge_acknowledge;
wire [31:0] bridge_rdata;
wire bridge_error;

// host access to port 0
wire [7:0] host_select;
wire host_write;
wire [8:0] host_address;
wire [31:0] host_wdata;
wire [255:0] host_words;
wire [7:0] read_select;
wire [63:0] side_words;

// mbist
wire bist_request;
wire [7:0] macro_pass;
wire [7:0] macro_fail;
wire [7:0] port0_fail;
wire [7:0] port1_fail;
wire bist_mode;
wire bist_operation;
wire bist_write;
wire [8:0] bist_address;
wire [1:0] bist_data;
wire bist_read;
wire [8:0] bist_read_address;
wire bist_compare;
wire [1:0] bist_expected;
wire bist_clear;

// macro pins
wire [7:0] csb0;
wire [7:0] web0;
wire [31:0] wmask0;
wire [71:0] addr0;
wire [255:0] din0;
wire [255:0] dout0;
wire [7:0] csb1;
wire [71:0] addr1;
wire [255:0] dout1;

ahb_slave u_ahb_slave (
  .HCLK(HCLK),
  .HRESETn(HRESETn),
  .core_rst_n(core_rst_n),
  .test_mode(test_mode),
  .HSEL(HSEL),
  .HADDR(HADDR),
  .HTRANS(HTRANS),
  .HWRITE(HWRITE),
  .HSIZE(HSIZE),
  .HWDATA(HWDATA),
  .HREADY(HREADY),
  .HRDATA(HRDATA),
  .HREADYOUT(HREADYOUT),
  .HRESP(HRESP),
  .bridge_request(bridge_request),
  .bridge_address(bridge_address),
  .bridge_write(bridge_write),
  .bridge_wdata(bridge_wdata),
  .bridge_acknowledge(bridge_acknowledge),
  .bridge_rdata(bridge_rdata),
  .bridge_error(bridge_error)
);

register_file u_register_file (
  .core_clk(core_clk),
  .core_reset_n(core_reset_n),
  .HRESETn(HRESETn),
  .test_mode(test_mode),
  .bridge_request(bridge_request),
  .bridge_address(bridge_address),
  .bridge_write(bridge_write),
  .bridge_wdata(bridge_wdata),
  .bridge_acknowledge(bridge_acknowledge),
  .bridge_rdata(bridge_rdata),
  .bridge_error(bridge_error),
  .filter_idle(filter_idle),
  .bist_hold(bist_hold),
  .bist_done(bist_done),
  .bist_pass(bist_pass),
  .bist_macro_pass(macro_pass),
  .bist_request(bist_request),
  .host_select(host_select),
  .host_write(host_write),
  .host_address(host_address),
  .host_wdata(host_wdata),
  .read_select(read_select),
  .side_words(side_words),
  .cfg_enable(cfg_enable),
  .cfg_majority7(cfg_majority7),
  .cfg_ghost_layers(cfg_ghost_layers),
  .cfg_offset(cfg_offset),
  .cfg_shift(cfg_shift)
);

// Read words are gathered and registered on each side of the die, banks 0, 1, 4 and
// 5 in the west and 2, 3, 6 and 7 in the east, so that one word a side crosses to the
// register file instead of four. Each side's register is a module of its own, which
// synthesis keeps apart from the other side's.
side_read u_side_read_west (
  .core_clk(core_clk),
  .select({read_select[5], read_select[4], read_select[1], read_select[0]}),
  .words({host_words[191:160], host_words[159:128], host_words[63:32], host_words[31:0]}),
  .word(side_words[31:0])
);

side_read u_side_read_east (
  .core_clk(core_clk),
  .select({read_select[7], read_select[6], read_select[3], read_select[2]}),
  .words({host_words[255:224], host_words[223:192], host_words[127:96], host_words[95:64]}),
  .word(side_words[63:32])
);

// A macro fails when either port's compare fails.
assign macro_fail = port0_fail | port1_fail;

mbist_controller u_mbist_controller (
  .core_clk(core_clk),
  .core_reset_n(core_reset_n),
  .bist_start(bist_start),
  .start_request(bist_request),
  .filter_idle(filter_idle),
  .bist_hold(bist_hold),
  .bist_done(bist_done),
  .bist_pass(bist_pass),
  .macro_pass(macro_pass),
  .bist_mode(bist_mode),
  .bist_operation(bist_operation),
  .bist_write(bist_write),
  .bist_address(bist_address),
  .bist_data(bist_data),
  .bist_read(bist_read),
  .bist_read_address(bist_read_address),
  .bist_compare(bist_compare),
  .bist_expected(bist_expected),
  .bist_clear(bist_clear),
  .macro_fail(macro_fail)
);

// bank 0
bank_collar u_collar_0 (
  .core_clk(core_clk),
  .core_reset_n(core_reset_n),
  .scan_en(scan_en),
  .host_select(host_select[0]),
  .host_write(host_write),
  .host_address(host_address),
  .host_wdata(host_wdata),
  .host_word(host_words[31:0]),
  .lookup_read(lookup_read),
  .lookup_address(lookup_addr),
  .lookup_word(lookup_words[31:0]),
  .bist_mode(bist_mode),
  .bist_operation(bist_operation),
  .bist_write(bist_write),
  .bist_address(bist_address),
  .bist_data(bist_data),
  .bist_read(bist_read),
  .bist_read_address(bist_read_address),
  .bist_compare(bist_compare),
  .bist_expected(bist_expected),
  .bist_clear(bist_clear),
  .port0_fail(port0_fail[0]),
  .port1_fail(port1_fail[0]),
  .macro_csb0(csb0[0]),
  .macro_web0(web0[0]),
  .macro_wmask0(wmask0[3:0]),
  .macro_addr0(addr0[8:0]),
  .macro_din0(din0[31:0]),
  .macro_dout0(dout0[31:0]),
  .macro_csb1(csb1[0]),
  .macro_addr1(addr1[8:0]),
  .macro_dout1(dout1[31:0])
);

sram_512x32 u_bank_0 (
  .clk(core_clk),
  .csb0(csb0[0]),
  .web0(web0[0]),
  .wmask0(wmask0[3:0]),
  .addr0(addr0[8:0]),
  .din0(din0[31:0]),
  .dout0(dout0[31:0]),
  .csb1(csb1[0]),
  .addr1(addr1[8:0]),
  .dout1(dout1[31:0])
);

// bank 1
bank_collar u_collar_1 (
  .core_clk(core_clk),
  .core_reset_n(core_reset_n),
  .scan_en(scan_en),
  .host_select(host_select[1]),
  .host_write(host_write),
  .host_address(host_address),
  .host_wdata(host_wdata),
  .host_word(host_words[63:32]),
  .lookup_read(lookup_read),
  .lookup_address(lookup_addr),
  .lookup_word(lookup_words[63:32]),
  .bist_mode(bist_mode),
  .bist_operation(bist_operation),
  .bist_write(bist_write),
  .bist_address(bist_address),
  .bist_data(bist_data),
  .bist_read(bist_read),
  .bist_read_address(bist_read_address),
  .bist_compare(bist_compare),
  .bist_expected(bist_expected),
  .bist_clear(bist_clear),
  .port0_fail(port0_fail[1]),
  .port1_fail(port1_fail[1]),
  .macro_csb0(csb0[1]),
  .macro_web0(web0[1]),
  .macro_wmask0(wmask0[7:4]),
  .macro_addr0(addr0[17:9]),
  .macro_din0(din0[63:32]),
  .macro_dout0(dout0[63:32]),
  .macro_csb1(csb1[1]),
  .macro_addr1(addr1[17:9]),
  .macro_dout1(dout1[63:32])
);

sram_512x32 u_bank_1 (
  .clk(core_clk),
  .csb0(csb0[1]),
  .web0(web0[1]),
  .wmask0(wmask0[7:4]),
  .addr0(addr0[17:9]),
  .din0(din0[63:32]),
  .dout0(dout0[63:32]),
  .csb1(csb1[1]),
  .addr1(addr1[17:9]),
  .dout1(dout1[63:32])
);

// bank 2
bank_collar u_collar_2 (
  .core_clk(core_clk),
  .core_reset_n(core_reset_n),
  .scan_en(scan_en),
  .host_select(host_select[2]),
  .host_write(host_write),
  .host_address(host_address),
  .host_wdata(host_wdata),
  .host_word(host_words[95:64]),
  .lookup_read(lookup_read),
  .lookup_address(lookup_addr),
  .lookup_word(lookup_words[95:64]),
  .bist_mode(bist_mode),
  .bist_operation(bist_operation),
  .bist_write(bist_write),
  .bist_address(bist_address),
  .bist_data(bist_data),
  .bist_read(bist_read),
  .bist_read_address(bist_read_address),
  .bist_compare(bist_compare),
  .bist_expected(bist_expected),
  .bist_clear(bist_clear),
  .port0_fail(port0_fail[2]),
  .port1_fail(port1_fail[2]),
  .macro_csb0(csb0[2]),
  .macro_web0(web0[2]),
  .macro_wmask0(wmask0[11:8]),
  .macro_addr0(addr0[26:18]),
  .macro_din0(din0[95:64]),
  .macro_dout0(dout0[95:64]),
  .macro_csb1(csb1[2]),
  .macro_addr1(addr1[26:18]),
  .macro_dout1(dout1[95:64])
);

sram_512x32 u_bank_2 (
  .clk(core_clk),
  .csb0(csb0[2]),
  .web0(web0[2]),
  .wmask0(wmask0[11:8]),
  .addr0(addr0[26:18]),
  .din0(din0[95:64]),
  .dout0(dout0[95:64]),
  .csb1(csb1[2]),
  .addr1(addr1[26:18]),
  .dout1(dout1[95:64])
);

// bank 3
bank_collar u_collar_3 (
  .core_clk(core_clk),
  .core_reset_n(core_reset_n),
  .scan_en(scan_en),
  .host_select(host_select[3]),
  .host_write(host_write),
  .host_address(host_address),
  .host_wdata(host_wdata),
  .host_word(host_words[127:96]),
  .lookup_read(lookup_read),
  .lookup_address(lookup_addr),
  .lookup_word(lookup_words[127:96]),
  .bist_mode(bist_mode),
  .bist_operation(bist_operation),
  .bist_write(bist_write),
  .bist_address(bist_address),
  .bist_data(bist_data),
  .bist_read(bist_read),
  .bist_read_address(bist_read_address),
  .bist_compare(bist_compare),
  .bist_expected(bist_expected),
  .bist_clear(bist_clear),
  .port0_fail(port0_fail[3]),
  .port1_fail(port1_fail[3]),
  .macro_csb0(csb0[3]),
  .macro_web0(web0[3]),
  .macro_wmask0(wmask0[15:12]),
  .macro_addr0(addr0[35:27]),
  .macro_din0(din0[127:96]),
  .macro_dout0(dout0[127:96]),
  .macro_csb1(csb1[3]),
  .macro_addr1(addr1[35:27]),
  .macro_dout1(dout1[127:96])
);

sram_512x32 u_bank_3 (
  .clk(core_clk),
  .csb0(csb0[3]),
  .web0(web0[3]),
  .wmask0(wmask0[15:12]),
  .addr0(addr0[35:27]),
  .din0(din0[127:96]),
  .dout0(dout0[127:96]),
  .csb1(csb1[3]),
  .addr1(addr1[35:27]),
  .dout1(dout1[127:96])
);

// bank 4
bank_collar u_collar_4 (
  .core_clk(core_clk),
  .core_reset_n(core_reset_n),
  .scan_en(scan_en),
  .host_select(host_select[4]),
  .host_write(host_write),
  .host_address(host_address),
  .host_wdata(host_wdata),
  .host_word(host_words[159:128]),
  .lookup_read(lookup_read),
  .lookup_address(lookup_addr),
  .lookup_word(lookup_words[159:128]),
  .bist_mode(bist_mode),
  .bist_operation(bist_operation),
  .bist_write(bist_write),
  .bist_address(bist_address),
  .bist_data(bist_data),
  .bist_read(bist_read),
  .bist_read_address(bist_read_address),
  .bist_compare(bist_compare),
  .bist_expected(bist_expected),
  .bist_clear(bist_clear),
  .port0_fail(port0_fail[4]),
  .port1_fail(port1_fail[4]),
  .macro_csb0(csb0[4]),
  .macro_web0(web0[4]),
  .macro_wmask0(wmask0[19:16]),
  .macro_addr0(addr0[44:36]),
  .macro_din0(din0[159:128]),
  .macro_dout0(dout0[159:128]),
  .macro_csb1(csb1[4]),
  .macro_addr1(addr1[44:36]),
  .macro_dout1(dout1[159:128])
);

sram_512x32 u_bank_4 (
  .clk(core_clk),
  .csb0(csb0[4]),
  .web0(web0[4]),
  .wmask0(wmask0[19:16]),
  .addr0(addr0[44:36]),
  .din0(din0[159:128]),
  .dout0(dout0[159:128]),
  .csb1(csb1[4]),
  .addr1(addr1[44:36]),
  .dout1(dout1[159:128])
);

// bank 5
bank_collar u_collar_5 (
  .core_clk(core_clk),
  .core_reset_n(core_reset_n),
  .scan_en(scan_en),
  .host_select(host_select[5]),
  .host_write(host_write),
  .host_address(host_address),
  .host_wdata(host_wdata),
  .host_word(host_words[191:160]),
  .lookup_read(lookup_read),
  .lookup_address(lookup_addr),
  .lookup_word(lookup_words[191:160]),
  .bist_mode(bist_mode),
  .bist_operation(bist_operation),
  .bist_write(bist_write),
  .bist_address(bist_address),
  .bist_data(bist_data),
  .bist_read(bist_read),
  .bist_read_address(bist_read_address),
  .bist_compare(bist_compare),
  .bist_expected(bist_expected),
  .bist_clear(bist_clear),
  .port0_fail(port0_fail[5]),
  .port1_fail(port1_fail[5]),
  .macro_csb0(csb0[5]),
  .macro_web0(web0[5]),
  .macro_wmask0(wmask0[23:20]),
  .macro_addr0(addr0[53:45]),
  .macro_din0(din0[191:160]),
  .macro_dout0(dout0[191:160]),
  .macro_csb1(csb1[5]),
  .macro_addr1(addr1[53:45]),
  .macro_dout1(dout1[191:160])
);

sram_512x32 u_bank_5 (
  .clk(core_clk),
  .csb0(csb0[5]),
  .web0(web0[5]),
  .wmask0(wmask0[23:20]),
  .addr0(addr0[53:45]),
  .din0(din0[191:160]),
  .dout0(dout0[191:160]),
  .csb1(csb1[5]),
  .addr1(addr1[53:45]),
  .dout1(dout1[191:160])
);

// bank 6
bank_collar u_collar_6 (
  .core_clk(core_clk),
  .core_reset_n(core_reset_n),
  .scan_en(scan_en),
  .host_select(host_select[6]),
  .host_write(host_write),
  .host_address(host_address),
  .host_wdata(host_wdata),
  .host_word(host_words[223:192]),
  .lookup_read(lookup_read),
  .lookup_address(lookup_addr),
  .lookup_word(lookup_words[223:192]),
  .bist_mode(bist_mode),
  .bist_operation(bist_operation),
  .bist_write(bist_write),
  .bist_address(bist_address),
  .bist_data(bist_data),
  .bist_read(bist_read),
  .bist_read_address(bist_read_address),
  .bist_compare(bist_compare),
  .bist_expected(bist_expected),
  .bist_clear(bist_clear),
  .port0_fail(port0_fail[6]),
  .port1_fail(port1_fail[6]),
  .macro_csb0(csb0[6]),
  .macro_web0(web0[6]),
  .macro_wmask0(wmask0[27:24]),
  .macro_addr0(addr0[62:54]),
  .macro_din0(din0[223:192]),
  .macro_dout0(dout0[223:192]),
  .macro_csb1(csb1[6]),
  .macro_addr1(addr1[62:54]),
  .macro_dout1(dout1[223:192])
);

sram_512x32 u_bank_6 (
  .clk(core_clk),
  .csb0(csb0[6]),
  .web0(web0[6]),
  .wmask0(wmask0[27:24]),
  .addr0(addr0[62:54]),
  .din0(din0[223:192]),
  .dout0(dout0[223:192]),
  .csb1(csb1[6]),
  .addr1(addr1[62:54]),
  .dout1(dout1[223:192])
);

// bank 7
bank_collar u_collar_7 (
  .core_clk(core_clk),
  .core_reset_n(core_reset_n),
  .scan_en(scan_en),
  .host_select(host_select[7]),
  .host_write(host_write),
  .host_address(host_address),
  .host_wdata(host_wdata),
  .host_word(host_words[255:224]),
  .lookup_read(lookup_read),
  .lookup_address(lookup_addr),
  .lookup_word(lookup_words[255:224]),
  .bist_mode(bist_mode),
  .bist_operation(bist_operation),
  .bist_write(bist_write),
  .bist_address(bist_address),
  .bist_data(bist_data),
  .bist_read(bist_read),
  .bist_read_address(bist_read_address),
  .bist_compare(bist_compare),
  .bist_expected(bist_expected),
  .bist_clear(bist_clear),
  .port0_fail(port0_fail[7]),
  .port1_fail(port1_fail[7]),
  .macro_csb0(csb0[7]),
  .macro_web0(web0[7]),
  .macro_wmask0(wmask0[31:28]),
  .macro_addr0(addr0[71:63]),
  .macro_din0(din0[255:224]),
  .macro_dout0(dout0[255:224]),
  .macro_csb1(csb1[7]),
  .macro_addr1(addr1[71:63]),
  .macro_dout1(dout1[255:224])
);

sram_512x32 u_bank_7 (
  .clk(core_clk),
  .csb0(csb0[7]),
  .web0(web0[7]),
  .wmask0(wmask0[31:28]),
  .addr0(addr0[71:63]),
  .din0(din0[255:224]),
  .dout0(dout0[255:224]),
  .csb1(csb1[7]),
  .addr1(addr1[71:63]),
  .dout1(dout1[255:224])
);

endmodule
