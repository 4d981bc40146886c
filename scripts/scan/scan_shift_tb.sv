`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef TOP_LEVEL
  localparam int CHAINS = 47;
`else
  localparam int CHAINS = 10;
`endif
  localparam int DEPTH = 4096;
  localparam int PERIOD = 40;
  localparam int REPORTED = 10;

  reg clock = 1'b0;
  reg scan_en = 1'b1;
  reg test_mode = 1'b1;
  reg [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Test mode alone must hold the top's resets inactive, so the reset pins stay
  // asserted for the whole shift.
`ifdef TOP_LEVEL
  falzarego_am dut (
    .core_clk(clock),
    .HCLK(clock),
    .core_rst_n(1'b0),
    .HRESETn(1'b0),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  road_match dut (
    .core_clk(clock),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  int length [CHAINS];
  bit inverting [CHAINS];
  bit stream [CHAINS][DEPTH];
  int errors [CHAINS];
  int compared [CHAINS];

  // chain list from the chain trace
  task automatic read_chains(input string path);
    int file, index, chain_length, chain_inverting, count;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN SHIFT FAIL: cannot read %s", path);
      $finish_and_return(1);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      count = $fscanf(file, "%d %d %d\n", index, chain_length, chain_inverting);
      if (count != 3 || index != chain || chain_length < 1) begin
        $display("SCAN SHIFT FAIL: %s has no entry for chain %0d", path, chain);
        $finish_and_return(1);
      end
      length[chain] = chain_length;
      inverting[chain] = chain_inverting[0];
    end
    if (!$feof(file) && $fscanf(file, "%d", index) == 1) begin
      $display("SCAN SHIFT FAIL: %s lists more than %0d chains", path, CHAINS);
      $finish_and_return(1);
    end
    $fclose(file);
  endtask

  // alternating bits, a marker placed by chain number, then a pseudo-random tail
  task automatic make_streams(input int cycles);
    bit [30:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 31'h5A5A_0000 ^ (chain + 1);
      for (int bit_index = 0; bit_index < cycles; bit_index++) begin
        if (bit_index < 16)
          stream[chain][bit_index] = bit_index[0];
        else if (bit_index < 16 + 64)
          stream[chain][bit_index] = (bit_index == 16 + chain);
        else begin
          lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
          stream[chain][bit_index] = lfsr[0];
        end
      end
    end
  endtask

  initial begin
    string path, note;
    int longest, cycles, failures, reported;
    bit expected;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN SHIFT FAIL: no +chains=FILE given");
      $finish_and_return(1);
    end
    read_chains(path);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (length[chain] > longest)
        longest = length[chain];
    cycles = 2 * longest + 80;
    if (cycles > DEPTH) begin
      $display("SCAN SHIFT FAIL: chains of %0d flops exceed the bench's depth", longest);
      $finish_and_return(1);
    end
    make_streams(cycles);

    // clock gate latches settle with the clock low
    #(PERIOD);

    // shift and compare
    reported = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stream[chain][cycle];
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = stream[chain][cycle - length[chain]] ^ inverting[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (reported < REPORTED) begin
              $display("mismatch chain %0d cycle %0d: scan_out %b, expected %b",
                       chain, cycle, scan_out[chain], expected);
              reported++;
            end
          end
        end
      end
      #(PERIOD / 4) clock = 1'b1;
      #(PERIOD / 2) clock = 1'b0;
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      note = inverting[chain] ? " inverting" : "";
      $display("chain %0d: %0d flops%s, %0d bits compared, %0d errors", chain, length[chain],
               note, compared[chain], errors[chain]);
      if (errors[chain] != 0 || compared[chain] < length[chain] + 64)
        failures++;
    end
    $display("shifted %0d cycles at %0d ns", cycles, PERIOD);
    if (failures != 0) begin
      $display("SCAN SHIFT FAIL: %0d chains", failures);
      $finish_and_return(1);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
