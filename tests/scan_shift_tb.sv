`timescale 1ns / 1ps

module scan_shift_tb;

  parameter int CHAINS = 23;
  parameter int CYCLES = 1;

  logic scan_clk;
  logic reset_n;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [CYCLES];
  string stimulus_file;
  string samples_file;
  string resets;
  int samples;

  scan_shift_harness u_harness (
    .scan_clk(scan_clk),
    .reset_n(reset_n),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // scan_in changes 1 ns after the falling edge of scan_clk and scan_out is sampled 1 ns before the
  // rising edge, so that sample k shows what the chain held before its k-th shift
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("samples=%s", samples_file) ||
        !$value$plusargs("resets=%s", resets) || (resets != "released" && resets != "asserted")) begin
      $display("scan_shift_tb: FAIL, +stimulus, +samples and +resets=released|asserted are needed");
      $finish;
    end
    $readmemh(stimulus_file, stimulus);
    if ($isunknown(stimulus[CYCLES - 1])) begin
      $display("scan_shift_tb: FAIL, %s holds fewer than %0d cycles", stimulus_file, CYCLES);
      $finish;
    end
    samples = $fopen(samples_file, "w");

    // test_mode holds the synchronized resets off, so the reset pins may stand either way
    scan_clk = 1'b0;
    reset_n = resets == "released";
    scan_in = '0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #1;
      scan_in = stimulus[cycle];
      #3;
      $fdisplay(samples, "%b", scan_out);
      #1;
      scan_clk = 1'b1;
      #5;
      scan_clk = 1'b0;
    end

    $fclose(samples);
    $display("scan_shift_tb: %0d cycles of scan_clk at 10 ns on %0d chains, resets %s", CYCLES, CHAINS, resets);
    $finish;
  end

endmodule
