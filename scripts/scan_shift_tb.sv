// ==============================================================
// scan_shift_tb.sv  Scan shift testbench of a final netlist
// ==============================================================

`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_LEVEL_TOP
  localparam int CHAINS = 35;
`else
  localparam int CHAINS = 4;
`endif

  localparam int MAX_CYCLES = 16384;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic              rst_n = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  logic [CHAINS-1:0] received [2 * MAX_CYCLES];

  logic [CHAINS-1:0] settled;

  int cycles;
  int expected_flops;
  int total_flops;
  int failures;

  always #5 clk = ~clk;

  function automatic string polarity(logic inverted);
    return inverted ? "inverted" : "true";
  endfunction

  // --------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------

`ifdef SCAN_LEVEL_TOP
  wmc_top dut (
    .clk       (clk),
    .reg_clk   (clk),
    .rst_n     (rst_n),
    .reg_rst_n (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  wmc_tile dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // --------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 64 || cycles > MAX_CYCLES)
      $fatal(1, "SCAN FAIL: +cycles=N between 64 and %0d is required", MAX_CYCLES);
    if (!$value$plusargs("flops=%d", expected_flops))
      $fatal(1, "SCAN FAIL: +flops=N is required");

    // Fill every chain with zeros so that its output settles
    repeat (cycles) @(negedge clk);
    settled = scan_out;

    // Random pattern, then zeros until the pattern has left the longest chain
    for (int t = 0; t < cycles; t++)
      pattern[t] = CHAINS'($urandom()) ^ (CHAINS'($urandom()) << 17);
    for (int t = 0; t < 2 * cycles; t++) begin
      scan_in = t < cycles ? pattern[t] : '0;
      @(posedge clk);
      #1;
      received[t] = scan_out;
      @(negedge clk);
    end

    total_flops = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int errors;

      // The length is the first delay at which the pattern reappears
      length = 0;
      for (int delay = 1; delay < cycles && length == 0; delay++) begin
        errors = 0;
        for (int t = delay; t < delay + cycles && errors == 0; t++)
          if (received[t - 1][chain] !== (pattern[t - delay][chain] ^ settled[chain]))
            errors++;
        if (errors == 0)
          length = delay;
      end

      if (length == 0) begin
        $display("chain %2d  pattern never reached scan_out[%0d]", chain, chain);
        failures++;
        continue;
      end

      // Each SDFH inverts through QN, so the polarity is the parity of the length
      if (settled[chain] !== 1'(length % 2)) begin
        $display("chain %2d  %5d flops, output %s, expected %s", chain, length,
                 polarity(settled[chain]), polarity(1'(length % 2)));
        failures++;
      end else begin
        $display("chain %2d  %5d flops, output %s", chain, length, polarity(settled[chain]));
      end
      for (int t = 0; t < length - 1; t++)
        if (received[t][chain] !== settled[chain]) begin
          $display("chain %2d  output moved before the pattern arrived (cycle %0d)", chain, t);
          failures++;
          break;
        end
      total_flops += length;
    end

    if (total_flops != expected_flops) begin
      $display("chains hold %0d flops, the netlist has %0d scan flops", total_flops, expected_flops);
      failures++;
    end

    if (failures != 0)
      $fatal(1, "SCAN FAIL: %0d faults in %0d chains", failures, CHAINS);
    $display("SCAN PASS: %0d chains, %0d flops", CHAINS, total_flops);
    $finish;
  end

endmodule
