// Scan shift test

module scan_shift_tb;

  // Design ports
  logic        clk;
  logic        rst_n;
  logic [31:0] x_in_data;
  logic        x_in_valid;
  logic [31:0] y_out_data;
  logic        y_out_valid;
  logic [31:0] obs_in_data;
  logic        obs_in_valid;
  logic        ring_clk;
  logic        ring_rst_n;
  logic [31:0] ring_in_data;
  logic        ring_in_frame;
  logic [31:0] ring_out_data;
  logic        ring_out_frame;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  ballarat_dpd dut (.*);

  localparam int CHAINS = 8;
  localparam int EXTRA_BITS = 300;
  localparam int MAX_CYCLES = 4096;

  int seed;
  int clock_lag_ps;
  realtime clock_lag;
  int lengths [CHAINS];
  int shortest;
  int longest;
  int cycles;
  logic driven [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];
  int failures;

  // Clocks at the shift period
  // Both edges of clk follow those of ring_clk by the lag, which is read at time 0. With no lag the two clocks
  // change in the same step, as from one tester pin.
  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
    #5.0;
    forever begin
      ring_clk = 1'b1;
      if (clock_lag_ps > 0) #(clock_lag);
      clk = 1'b1;
      #(5.0 - clock_lag);
      ring_clk = 1'b0;
      if (clock_lag_ps > 0) #(clock_lag);
      clk = 1'b0;
      #(5.0 - clock_lag);
    end
  end

  // Expect the bit shifted in lag cycles earlier, inverted once by each scan cell of the chain
  function automatic logic expected_bit(int chain, int cycle, int lag);
    return lengths[chain] % 2 ? !driven[chain][cycle - lag] : driven[chain][cycle - lag];
  endfunction

  // Count mismatches at a lag
  function automatic int mismatches(int chain, int lag);
    int count = 0;
    for (int cycle = lag; cycle < cycles; cycle++) begin
      if (seen[chain][cycle] !== expected_bit(chain, cycle, lag)) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    failures = 0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if (!$value$plusargs("clock_lag_ps=%d", clock_lag_ps)) begin
      clock_lag_ps = 0;
    end
    if (clock_lag_ps < 0 || clock_lag_ps >= 5000) begin
      $fatal(1, "scan shift: clock lag of %0d ps is outside 0 to 4999 ps", clock_lag_ps);
    end
    clock_lag = clock_lag_ps / 1000.0;

    // Read the chain lengths
    shortest = MAX_CYCLES;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]) || lengths[chain] < 1) begin
        $fatal(1, "scan shift: no length given for chain %0d", chain);
      end
      shortest = lengths[chain] < shortest ? lengths[chain] : shortest;
      longest = lengths[chain] > longest ? lengths[chain] : longest;
    end
    cycles = longest + EXTRA_BITS;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan shift: chains of %0d registers exceed the test's %0d cycles", longest, MAX_CYCLES);
    end

    // Enter shift mode
    scan_en = 1'b1;
    scan_in = '0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("scan shift: seed %0d, %0d cycles of 10 ns, clk %0d ps behind ring_clk, chains of %0d to %0d registers",
             seed, cycles, clock_lag_ps, shortest, longest);

    // Shift random bits through
    // The functional inputs also change at random every cycle. Only the scan inputs may reach the chains, so a
    // register that takes its D pin in shift mode shows up as bits that fit no length.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        driven[chain][cycle] = $urandom_range(1);
        scan_in[chain] = driven[chain][cycle];
      end
      x_in_data = $urandom;
      x_in_valid = $urandom_range(1);
      obs_in_data = $urandom;
      obs_in_valid = $urandom_range(1);
      ring_in_data = $urandom;
      ring_in_frame = $urandom_range(1);
      #4.0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
      end
      @(posedge clk);
      #1.0;
    end

    // Compare each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      int missed;
      int found;
      missed = mismatches(chain, lengths[chain]);
      if (missed == 0) begin
        $display("chain %0d: %0d registers, %0d bits out as shifted in", chain, lengths[chain],
                 cycles - lengths[chain]);
        continue;
      end
      found = -1;
      for (int lag = 1; lag < cycles - 64 && found < 0; lag++) begin
        if (mismatches(chain, lag) == 0) begin
          found = lag;
        end
      end
      failures++;
      if (found < 0) begin
        $error("chain %0d: %0d of %0d bits differ at length %0d, and no other length fits, so bits other than those shifted in reached the output",
               chain, missed, cycles - lengths[chain], lengths[chain]);
      end else if (found < lengths[chain]) begin
        $error("chain %0d: %0d of %0d bits differ at length %0d; the output fits length %0d, as if bits crossed %0d more stage in the cycle they were launched (hold race)",
               chain, missed, cycles - lengths[chain], lengths[chain], found, lengths[chain] - found);
      end else begin
        $error("chain %0d: %0d of %0d bits differ at length %0d; the output fits length %0d, %0d more than the chain report gives",
               chain, missed, cycles - lengths[chain], lengths[chain], found, found - lengths[chain]);
      end
    end

    // Report the verdict
    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, clk %0d ps behind ring_clk", CHAINS, clock_lag_ps);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains, clk %0d ps behind ring_clk", failures, CHAINS, clock_lag_ps);
    end
    $finish;
  end

endmodule
