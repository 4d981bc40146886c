`timescale 1ns/1ps

module falzarego_am_tb;

  import falzarego_am_model::*;
  import falzarego_am_stimulus::*;

  localparam real SAMPLE_LEAD = 0.05;
  localparam real DRIVE_DELAY = 1.0;
  localparam real EDGE_MARGIN = 0.3;
  localparam real RESET_MIN = 100.0;
  localparam int FIRST_ROAD_LIMIT = 14;
  localparam int EVENT_GAP_LIMIT = 6;
  localparam int BIST_LIMIT = 12000;
  localparam int HOLD_EDGES = 3;
  localparam int READY_STREAK = 64;

  // ports
  logic                   core_clk = 1'b0;
  logic                   core_rst_n = 1'b1;
  logic                   cl_valid = 1'b0;
  wire                    cl_ready;
  logic [23:0]            cl_data = 24'h0;
  wire                    road_valid;
  logic                   road_ready = 1'b0;
  wire [63:0]             road_data;
  logic                   HCLK = 1'b0;
  logic                   HRESETn = 1'b1;
  logic                   HSEL = 1'b0;
  logic [15:0]            HADDR = 16'h0;
  logic [1:0]             HTRANS = 2'b00;
  logic                   HWRITE = 1'b0;
  logic [2:0]             HSIZE = 3'd2;
  logic [2:0]             HBURST = 3'd0;
  logic [3:0]             HPROT = 4'b0011;
  logic [31:0]            HWDATA = 32'h0;
  wire                    HREADY;
  wire [31:0]             HRDATA;
  wire                    HREADYOUT;
  wire                    HRESP;
  logic                   bist_start = 1'b0;
  wire                    bist_done;
  wire                    bist_pass;
  logic                   scan_en = 1'b0;
  logic                   test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire  [SCAN_CHAINS-1:0] scan_out;

  assign HREADY = HREADYOUT;

  falzarego_am dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cl_valid   (cl_valid),
    .cl_ready   (cl_ready),
    .cl_data    (cl_data),
    .road_valid (road_valid),
    .road_ready (road_ready),
    .road_data  (road_data),
    .HCLK       (HCLK),
    .HRESETn    (HRESETn),
    .HSEL       (HSEL),
    .HADDR      (HADDR),
    .HTRANS     (HTRANS),
    .HWRITE     (HWRITE),
    .HSIZE      (HSIZE),
    .HBURST     (HBURST),
    .HPROT      (HPROT),
    .HWDATA     (HWDATA),
    .HREADY     (HREADY),
    .HRDATA     (HRDATA),
    .HREADYOUT  (HREADYOUT),
    .HRESP      (HRESP),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_pass  (bist_pass),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run settings
  string      test_name = "workload";
  int         seed = 1;
  real        core_period = 12.0;
  real        hclk_period = 20.0;
  real        hclk_phase = 7.3;
  real        watchdog_us = 400.0;
  bit         clocks_running = 1'b0;
  bit         trace = 1'b0;

  reference      model;
  random_source  rng;
  pattern_image  image;
  event_builder  builder;

  // failure
  function automatic void fail(string message);
    $display("BENCH FAIL %s: %0.1f ns: %s", test_name, $realtime, message);
    $error("%s", message);
    $finish;
  endfunction

  function automatic void note(string message);
    $display("[%s %0.1f ns] %s", test_name, $realtime, message);
  endfunction

  // clocks
  event       core_sample;
  event       hclk_sample;
  realtime    core_rise_time = -100.0;
  realtime    hclk_rise_time = -100.0;
  longint     core_edge = 0;

  initial begin : core_clock
    wait (clocks_running);
    forever begin
      #(core_period / 2.0 - SAMPLE_LEAD);
      -> core_sample;
      #(SAMPLE_LEAD);
      core_rise_time = $realtime;
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin : ahb_clock
    wait (clocks_running);
    #(hclk_phase);
    forever begin
      #(hclk_period / 2.0 - SAMPLE_LEAD);
      -> hclk_sample;
      #(SAMPLE_LEAD);
      hclk_rise_time = $realtime;
      HCLK = 1'b1;
      #(hclk_period / 2.0);
      HCLK = 1'b0;
    end
  end

  // waits until the present time is clear of both clocks' rising edges
  task automatic clear_of_edges();
    for (int tries = 0; tries < 40; tries++) begin
      realtime now;
      real core_next;
      real hclk_next;
      now = $realtime;
      core_next = core_rise_time + core_period - now;
      hclk_next = hclk_rise_time + hclk_period - now;
      if (now - core_rise_time > EDGE_MARGIN && core_next > EDGE_MARGIN + SAMPLE_LEAD &&
          now - hclk_rise_time > EDGE_MARGIN && hclk_next > EDGE_MARGIN + SAMPLE_LEAD)
        return;
      #(0.37);
    end
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic hclk_cycles(int count);
    repeat (count) @(posedge HCLK);
  endtask

  `include "falzarego_am_tb_core.svh"
  `include "falzarego_am_tb_ahb.svh"
  `include "falzarego_am_tb_flows.svh"
  `include "falzarego_am_tb_tests.svh"

  // watchdog
  initial begin : watchdog
    wait (clocks_running);
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: the run did not finish within %0.0f us", watchdog_us));
  end

  initial begin : main
    int hash;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    trace = $test$plusargs("trace");
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    hash = seed;
    foreach (test_name[i]) hash = hash * 31 + int'(test_name[i]);
    if (hash < 0) hash = -hash;
    rng = new(64'(hash));
    // the AHB clock keeps its 20 ns within 1% and slides against the core clock by a run-dependent phase
    hclk_phase = 1.0 + real'(rng.range(0, 17000)) / 1000.0 + 0.0137;
    if (test_name != "workload") hclk_period = 20.0 + real'(rng.range(-90, 90)) / 1000.0;
    model = new();
    image = new();
    builder = new(rng, model, image);
    note($sformatf("core clock %0.3f ns, AHB clock %0.3f ns at phase %0.3f ns, seed %0d",
                   core_period, hclk_period, hclk_phase, seed));
    clocks_running = 1'b1;
    run_test();
    finish_checks();
    $display("BENCH PASS");
    $finish;
  end

endmodule
