`timescale 1ns / 1ps

module falzarego_am_reset_tb;

`include "falzarego_am_params.vh"
`include "reset_check.svh"

localparam integer K = PARTITION_CANDIDATES;

// both resets start together and last the 100 ns minimum of the block interface
localparam real RESET_START = 50.5;
localparam real RESET_LENGTH = 100.0;

// a reset reaches the outputs through the synchroniser flop and the output flop,
// one unit delay each
localparam real SETTLE = 2.0;

// bench inputs change this long after the edge that samples them
localparam real HOLD = 2.0;

reg core_clk = 1'b0;
reg HCLK = 1'b0;

initial forever #6.0 core_clk = ~core_clk;

initial begin
  #3.3;
  forever #10.0 HCLK = ~HCLK;
end

// inputs unknown at power-up
reg core_rst_n = 1'b1;
reg HRESETn = 1'b1;
reg cl_valid = 1'bx;
reg [23:0] cl_data = 24'bx;
// no road is sent in this sequence, so road_ready stays unknown throughout
reg road_ready = 1'bx;
reg HSEL = 1'bx;
reg [15:0] HADDR = 16'bx;
reg [1:0] HTRANS = 2'bx;
reg HWRITE = 1'bx;
reg [2:0] HSIZE = 3'bx;
reg [2:0] HBURST = 3'bx;
reg [3:0] HPROT = 4'bx;
reg [31:0] HWDATA = 32'bx;
reg bist_start = 1'bx;
wire scan_en = 1'b0;
wire test_mode = 1'b0;
wire [SCAN_CHAINS-1:0] scan_in = {SCAN_CHAINS{1'b0}};

wire cl_ready;
wire road_valid;
wire [63:0] road_data;
wire [31:0] HRDATA;
wire HREADYOUT;
wire HRESP;
wire bist_done;
wire bist_pass;
wire [SCAN_CHAINS-1:0] scan_out;

// the only slave on the bus, so HREADY is its own HREADYOUT
wire HREADY = HREADYOUT;

falzarego_am dut (
  .core_clk(core_clk),
  .core_rst_n(core_rst_n),
  .cl_valid(cl_valid),
  .cl_ready(cl_ready),
  .cl_data(cl_data),
  .road_valid(road_valid),
  .road_ready(road_ready),
  .road_data(road_data),
  .HCLK(HCLK),
  .HRESETn(HRESETn),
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
  .scan_en(scan_en),
  .test_mode(test_mode),
  .scan_in(scan_in),
  .scan_out(scan_out)
);

// partition outputs inside the top
wire [3:0] cand_done = {dut.u_road_match_3.cand_done, dut.u_road_match_2.cand_done,
                        dut.u_road_match_1.cand_done, dut.u_road_match_0.cand_done};
wire [4*K-1:0] cand_valid = {dut.u_road_match_3.cand_valid, dut.u_road_match_2.cand_valid,
                             dut.u_road_match_1.cand_valid, dut.u_road_match_0.cand_valid};

// Control outputs are checked at both edges of their clock. road_data and HRDATA are
// data, qualified by road_valid and by an OKAY read, and scan_out is a test output,
// so none of them is checked here. One out-of-range cluster fires no road, and MBIST
// never starts, so road_valid, bist_done and bist_pass stay low throughout.
reg checking = 1'b0;
reg drained = 1'b0;
integer core_edges = -1;
integer ahb_edges = -1;
integer drains[0:3];
integer index;

initial
  for (index = 0; index < 4; index = index + 1)
    drains[index] = 0;

always @(core_clk) begin
  if (checking) begin
    check("cl_ready", cl_ready, core_edges < 2 ? LOW : KNOWN);
    check("road_valid", road_valid, LOW);
    check("bist_done", bist_done, LOW);
    check("bist_pass", bist_pass, LOW);
    for (index = 0; index < 4; index = index + 1)
      check($sformatf("u_road_match_%0d.cand_done", index), cand_done[index],
            drained ? KNOWN : LOW);
    for (index = 0; index < 4 * K; index = index + 1)
      check($sformatf("u_road_match_%0d.cand_valid[%0d]", index / K, index % K),
            cand_valid[index], drained ? KNOWN : LOW);
    for (index = 0; index < 4; index = index + 1)
      if (core_clk && cand_done[index] === 1'b1)
        drains[index] = drains[index] + 1;
    if (core_clk && core_edges >= 0)
      core_edges = core_edges + 1;
  end
end

always @(HCLK) begin
  if (checking) begin
    check("HREADYOUT", HREADYOUT, ahb_edges < 2 ? HIGH : KNOWN);
    check("HRESP", HRESP, ahb_edges < 2 ? LOW : KNOWN);
    if (HCLK && ahb_edges >= 0)
      ahb_edges = ahb_edges + 1;
  end
end

// single AHB-Lite transfer, address phase set up before the next rising edge
task transfer(input write, input [15:0] address, input [31:0] data, output error,
              output [31:0] read_data);
  integer waits;
  begin
    HSEL = 1'b1;
    HTRANS = 2'b10;
    HADDR = address;
    HWRITE = write;
    HSIZE = 3'b010;
    HBURST = 3'b000;
    HPROT = 4'b0011;
    @(posedge HCLK);
    waits = 0;
    while (HREADY !== 1'b1) begin
      if (waits == 50)
        stop("address phase not taken");
      waits = waits + 1;
      @(posedge HCLK);
    end
    #(HOLD);
    HSEL = 1'b0;
    HTRANS = 2'b00;
    HADDR = 16'bx;
    HWRITE = 1'bx;
    HSIZE = 3'bx;
    HWDATA = write ? data : 32'bx;
    @(posedge HCLK);
    waits = 0;
    while (HREADY !== 1'b1) begin
      if (waits == 200)
        stop($sformatf("no response to the transfer at 0x%04h", address));
      waits = waits + 1;
      @(posedge HCLK);
    end
    error = HRESP;
    read_data = HRDATA;
    #(HOLD);
    HWDATA = 32'bx;
  end
endtask

reg error;
reg [31:0] read_data;
integer waits;
integer partition;

// register side after the release
task host;
  begin
    repeat (2) @(posedge HCLK);
    #(HOLD);

    // first transfer allowed, ERROR while the core release is not yet seen
    transfer(1'b0, 16'h0004, 32'bx, error, read_data);
    $display("reset_sim: %0.1f ns: first STATUS read, %0s", $realtime, error ? "ERROR" : "OKAY");
    repeat (6) @(posedge HCLK);
    #(HOLD);

    transfer(1'b1, 16'h0000, 32'h0000_0001, error, read_data);
    if (error !== 1'b0)
      stop("ENABLE write not answered OKAY");
    transfer(1'b0, 16'h0004, 32'bx, error, read_data);
    if (error !== 1'b0)
      stop("STATUS read not answered OKAY");
    $display("reset_sim: %0.1f ns: STATUS 0x%08h", $realtime, read_data);
  end
endtask

// cluster side after the release
task core;
  begin
    waits = 0;
    @(posedge core_clk);
    while (cl_ready !== 1'b1) begin
      if (waits == 100)
        stop("cl_ready did not rise after ENABLE was set");
      waits = waits + 1;
      @(posedge core_clk);
    end
    #(HOLD);

    // end of event out of every layer range, so the partitions drain empty
    drained = 1'b1;
    cl_valid = 1'b1;
    cl_data = {1'b1, 2'b00, 6'd0, 12'hFFF, 3'd0};
    waits = 0;
    @(posedge core_clk);
    while (cl_ready !== 1'b1) begin
      if (waits == 100)
        stop("cluster not accepted");
      waits = waits + 1;
      @(posedge core_clk);
    end
    #(HOLD);
    cl_valid = 1'b0;
    cl_data = 24'bx;
    repeat (200) @(posedge core_clk);
    for (partition = 0; partition < 4; partition = partition + 1)
      if (drains[partition] != 1)
        stop($sformatf("u_road_match_%0d drained %0d times, expected once", partition,
                       drains[partition]));
  end
endtask

string vcd_file;

initial begin
  // waveform of the whole netlist for tracing an unknown back to its flop
  if ($value$plusargs("vcd=%s", vcd_file)) begin
    $dumpfile(vcd_file);
    $dumpvars(0, falzarego_am_reset_tb);
  end

  // power-up: clocks running, state and inputs unknown
  #(RESET_START);

  // asynchronous assertion, control inputs unknown for the first half
  if (!$test$plusargs("no_reset")) begin
    core_rst_n = 1'b0;
    HRESETn = 1'b0;
  end
  #(SETTLE);
  checking = 1'b1;
  #(RESET_LENGTH / 2 - SETTLE);

  // idle: AHB-Lite IDLE, no cluster, no MBIST request
  HSEL = 1'b0;
  HTRANS = 2'b00;
  cl_valid = 1'b0;
  bist_start = 1'b0;
  #(RESET_LENGTH / 2);

  core_rst_n = 1'b1;
  HRESETn = 1'b1;
  core_edges = 0;
  ahb_edges = 0;

  fork
    host;
    core;
  join

  checking = 1'b0;
  conclude;
end

endmodule
