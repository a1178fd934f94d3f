// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam CHAINS = `SCAN_CHAINS;
  localparam HISTORY = `SCAN_HISTORY;
  localparam MARGIN = 256;
  localparam WINDOW = 64;

  reg clock;
  reg [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  reg [31:0] length [0:CHAINS-1];
  reg [31:0] lfsr [0:CHAINS-1];
  reg in_history [0:CHAINS*HISTORY-1];
  reg out_history [0:CHAINS*HISTORY-1];

  integer chain;
  integer cycle;
  integer cycles;
  integer errors;
  integer failed;
  integer lag;
  integer polarity;
  integer found;
  integer found_polarity;
  integer misses;
  integer base;
  reg expected;

  // Shift clock, 10 ns, on both domains
  initial begin
    clock = 1'b0;
  end

  always begin
    #5;
    clock = ~clock;
  end

  // Hold shift mode, resets released
  `SCAN_TOP dut (
    .core_clk(clock),
    .core_rst_n(1'b1),
`ifdef SCAN_EGRESS
    .egress_clk(clock),
    .egress_rst_n(1'b1),
`endif
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    $readmemh(`SCAN_LENGTHS, length);
    scan_in = {CHAINS{1'b0}};

    // Size the run from the longest chain
    cycles = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] > cycles) begin
        cycles = length[chain];
      end
      lfsr[chain] = 32'h1234_5678 ^ (chain * 32'h9e37_79b9) ^ 32'h1;
    end
    cycles = cycles + MARGIN;
    if (cycles > HISTORY) begin
      $display("scan: history of %0d cycles is too short for %0d", HISTORY, cycles);
      $display("SCAN FAIL");
      $finish;
    end
    $display("scan: shifting %0d cycles through %0d chains", cycles, CHAINS);

    // Shift a pseudo-random pattern into every chain
    // Inputs change and outputs are sampled on the falling edge, so the
    // sample of cycle t holds the chain after t rising edges.
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clock);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        out_history[chain * HISTORY + cycle] = scan_out[chain];
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = lfsr[chain][0];
        in_history[chain * HISTORY + cycle] = lfsr[chain][0];
      end
      if (cycle % 1000 == 999) begin
        $display("scan: %0d cycles shifted", cycle + 1);
      end
    end

    // Compare each chain's output with its input, delayed by its length
    // Every stage inverts, so an odd length returns the pattern inverted.
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      base = chain * HISTORY;
      errors = 0;
      for (cycle = length[chain]; cycle < cycles; cycle = cycle + 1) begin
        expected = in_history[base + cycle - length[chain]] ^ length[chain][0];
        if (out_history[base + cycle] !== expected) begin
          errors = errors + 1;
        end
      end
      if (errors == 0) begin
        $display("scan: chain %0d length %0d, %0d bits out, pass", chain, length[chain], cycles - length[chain]);
      end else begin
        failed = failed + 1;

        // Look for the delay and polarity that the chain does show
        found = -1;
        found_polarity = 0;
        for (lag = 0; lag + WINDOW <= cycles && found < 0; lag = lag + 1) begin
          for (polarity = 0; polarity < 2 && found < 0; polarity = polarity + 1) begin
            misses = 0;
            for (cycle = lag; cycle < cycles && misses == 0; cycle = cycle + 1) begin
              if (out_history[base + cycle] !== (in_history[base + cycle - lag] ^ polarity[0])) begin
                misses = 1;
              end
            end
            if (misses == 0) begin
              found = lag;
              found_polarity = polarity;
            end
          end
        end
        if (found >= 0) begin
          $display("scan: chain %0d FAIL, %0d of %0d bits wrong, it shifts as %0d stages with %0s output",
            chain, errors, cycles - length[chain], found, found_polarity[0] == found[0] ? "the expected" : "inverted");
        end else begin
          $display("scan: chain %0d FAIL, %0d of %0d bits wrong, no length fits its output",
            chain, errors, cycles - length[chain]);
        end
      end
    end

    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL, %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
