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
  localparam realtime SHIFT_PERIOD = 10.0;
  localparam int SHIFT_PERIOD_PS = 10000;
  localparam int LOW_PERIODS = 4;

  int seed;
  int clock_lag_ps;
  realtime clock_lag;
  int lengths [CHAINS];
  int shortest;
  int longest;
  int cycles;
  int pause_cycle;
  logic driven [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];
  logic [CHAINS-1:0] outputs;
  logic clocks_stopped = 1'b1;
  realtime scan_en_changed;
  logic scan_en_noted;
  int compares = 0;
  int closest_ps = -1;
  int failures = 0;

  // Clocks at the shift period
  // Both edges of clk follow those of ring_clk by the lag, which is read at time 0. With no lag the two clocks
  // change in the same step, as from one tester pin. While stopped, both stay low for whole periods.
  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
    #5.0;
    forever begin
      if (clocks_stopped) begin
        #(SHIFT_PERIOD);
      end else begin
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
  end

  // Note each change of scan enable
  always @(posedge scan_en or negedge scan_en) begin
    scan_en_changed = $realtime;
    scan_en_noted = scan_en;
  end

  // Read scan_out at a compare point
  // Read every compare of scan_out here, and fail one that comes within a shift period of the last change of
  // scan_en, because the test mode's constraints give the path from scan_en to scan_out two periods.
  function automatic logic [CHAINS-1:0] compare_scan_out();
    int elapsed_ps;

    // Count a change earlier in this time step, which the block above may not have seen yet, as no time at all
    if (scan_en !== scan_en_noted) begin
      elapsed_ps = 0;
    end else begin
      elapsed_ps = $rtoi(($realtime - scan_en_changed) * 1000.0 + 0.5);
    end
    compares++;
    if (closest_ps < 0 || elapsed_ps < closest_ps) begin
      closest_ps = elapsed_ps;
    end
    assert (elapsed_ps >= SHIFT_PERIOD_PS)
    else begin
      failures++;
      $error("scan shift: scan_out compared at %0.3f ns, %0d ps after scan_en changed, within one shift period",
             $realtime, elapsed_ps);
    end
    return scan_out;
  endfunction

  // Drive the functional inputs at random
  function automatic void drive_functional_inputs();
    x_in_data = $urandom;
    x_in_valid = 1'($urandom_range(1));
    obs_in_data = $urandom;
    obs_in_valid = 1'($urandom_range(1));
    ring_in_data = $urandom;
    ring_in_frame = 1'($urandom_range(1));
  endfunction

  // Shift one bit into each chain, reading the outputs before the clock edge
  // The functional inputs also change at random every cycle. Only the scan inputs may reach the chains, so a
  // register that takes its D pin in shift mode shows up as bits that fit no length.
  task automatic shift_cycle(int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = driven[chain][cycle];
    end
    drive_functional_inputs();
    #4.0;
    outputs = compare_scan_out();
    for (int chain = 0; chain < CHAINS; chain++) begin
      seen[chain][cycle] = outputs[chain];
    end
    @(posedge clk);
    #1.0;
  endtask

  // Expect the bit shifted in lag cycles earlier, inverted once by each scan cell of the chain
  function automatic logic expected_bit(int chain, int cycle, int lag);
    return lengths[chain] % 2 ? !driven[chain][cycle - lag] : driven[chain][cycle - lag];
  endfunction

  // Count mismatches at a lag from a cycle on
  function automatic int mismatches(int chain, int lag, int first);
    int count = 0;
    for (int cycle = first > lag ? first : lag; cycle < cycles; cycle++) begin
      if (seen[chain][cycle] !== expected_bit(chain, cycle, lag)) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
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
    pause_cycle = longest + EXTRA_BITS / 2;

    // Draw the scan bits
    // Set the bit that each chain's last cell holds through the pause so that it would drive the output high, and
    // only the output gate can hold the output low.
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        driven[chain][cycle] = 1'($urandom_range(1));
      end
      driven[chain][pause_cycle - lengths[chain]] = lengths[chain] % 2 == 0;
    end

    // Enter shift mode one period before the clocks start
    scan_en_changed = 0.0;
    scan_en_noted = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    drive_functional_inputs();
    $display("scan shift: seed %0d, %0d cycles of 10 ns, clk %0d ps behind ring_clk, chains of %0d to %0d registers",
             seed, cycles, clock_lag_ps, shortest, longest);
    #(SHIFT_PERIOD);
    clocks_stopped = 1'b0;

    // Shift up to the pause
    for (int cycle = 0; cycle < pause_cycle; cycle++) begin
      shift_cycle(cycle);
    end

    // Stop both clocks, and lower scan_en once the next edge time has passed
    $display("scan shift: clocks stopped after %0d cycles, scan_en low for %0d periods", pause_cycle, LOW_PERIODS);
    clocks_stopped = 1'b1;
    #(SHIFT_PERIOD);
    scan_en = 1'b0;

    // Check every output low from one period after scan_en fell, with the inputs still changing
    for (int period = 1; period <= LOW_PERIODS; period++) begin
      scan_in = 8'($urandom);
      drive_functional_inputs();
      #(SHIFT_PERIOD);
      outputs = compare_scan_out();
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (outputs[chain] !== 1'b0) begin
          failures++;
          $error("chain %0d: scan_out is %b, %0d ns after scan_en fell", chain, outputs[chain], period * 10);
        end
      end
    end

    // Raise scan_en and check each chain's last bit one period later, with the clocks still stopped
    scan_en = 1'b1;
    drive_functional_inputs();
    #(SHIFT_PERIOD);
    outputs = compare_scan_out();
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (outputs[chain] !== expected_bit(chain, pause_cycle, lengths[chain])) begin
        failures++;
        $error("chain %0d: scan_out is %b one period after scan_en rose, not the %b that its last cell held",
               chain, outputs[chain], expected_bit(chain, pause_cycle, lengths[chain]));
      end
    end
    $display("scan shift: scan_en low phase checked on %0d chains, each ending in a one, %0d errors so far",
             CHAINS, failures);

    // Restart the clocks and shift the rest
    clocks_stopped = 1'b0;
    for (int cycle = pause_cycle; cycle < cycles; cycle++) begin
      shift_cycle(cycle);
    end
    $display("scan shift: scan_out compared %0d times, the closest %0d ps after a change of scan_en", compares, closest_ps);

    // Compare each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      int missed;
      int found;
      missed = mismatches(chain, lengths[chain], 0);
      if (missed == 0) begin
        $display("chain %0d: %0d registers, %0d bits out as shifted in, %0d of them after the pause", chain,
                 lengths[chain], cycles - lengths[chain], cycles - pause_cycle);
        continue;
      end
      failures++;

      // Tell a chain that lost or gained bits while stopped from one of another length
      if (mismatches(chain, lengths[chain], pause_cycle) == missed) begin
        found = -1;
        for (int lag = 1; lag < pause_cycle && found < 0; lag++) begin
          if (mismatches(chain, lag, pause_cycle) == 0) begin
            found = lag;
          end
        end
        if (found < 0) begin
          $error("chain %0d: the bits fit length %0d up to the pause, and %0d of %0d after it differ and fit no length",
                 chain, lengths[chain], missed, cycles - pause_cycle);
        end else begin
          $error("chain %0d: the bits fit length %0d up to the pause and length %0d after it, so bits were lost or gained while the clocks were stopped",
                 chain, lengths[chain], found);
        end
        continue;
      end

      found = -1;
      for (int lag = 1; lag < cycles - 64 && found < 0; lag++) begin
        if (mismatches(chain, lag, 0) == 0) begin
          found = lag;
        end
      end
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
      $display("SCAN SHIFT FAIL: %0d errors, clk %0d ps behind ring_clk", failures, clock_lag_ps);
    end
    $finish;
  end

endmodule
