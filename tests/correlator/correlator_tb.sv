// Correlator saturation test

module correlator_tb;

  // Widths and limits of the specification
  localparam int ERROR_BITS = 10;
  localparam int TERM_BITS = 12;
  localparam int ACC_BITS = 40;
  localparam longint ACC_MAXIMUM = (64'sd1 <<< (ACC_BITS - 1)) - 1;
  localparam longint ACC_MINIMUM = -(64'sd1 <<< (ACC_BITS - 1));
  localparam int ERROR_LOW = -(1 << (ERROR_BITS - 1));
  localparam int ERROR_HIGH = (1 << (ERROR_BITS - 1)) - 1;
  localparam int TERM_LOW = -(1 << (TERM_BITS - 1));
  localparam int TERM_HIGH = (1 << (TERM_BITS - 1)) - 1;

  // The correlator's own input register holds f(n) and b(n) three edges before their product is added
  localparam int ADD_DELAY = 3;

  // Stretches of each window
  localparam int HOLD_SAMPLES = 64;
  localparam int RANDOM_SAMPLES = 3000;
  localparam int RESTART_SAMPLES = 16;

  localparam int PART_I = 0;
  localparam int PART_Q = 1;
  localparam string PART_NAMES [2] = '{"I", "Q"};

  logic                      clk;
  logic                      rst_n;
  logic                      test_enable;
  logic [2*ERROR_BITS-1:0]   filtered_error;
  logic [2*TERM_BITS-1:0]    term;
  logic                      accumulate;
  logic                      clear;
  logic [2*ACC_BITS-1:0]     total;

  dpd_correlator dut (.*);

  typedef struct {
    int error_i;
    int error_q;
    int term_i;
    int term_q;
  } sample_t;

  // Checker state
  int failures;
  longint checks;
  longint adds;
  longint model_accumulator [2];
  longint model_product [ADD_DELAY][2];
  int known_products;

  // Events reached, per part, index 0 at the upper limit and 1 at the lower
  int clamps [2][2];
  int exact_landings [2][2];
  int holds [2][2];
  int inward_pushes [2][2];
  int restarts [2][2];
  bit at_limit_before_clear [2][2];

  // Stimulus state
  longint planned [2];
  int add_delay_line [$];
  int clear_delay_line [$];
  longint samples;
  longint random_state;

  function automatic void fail(string message);
    failures++;
    if (failures <= 20) begin
      $display("CORRELATOR FAIL %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // Reference arithmetic
  function automatic longint saturate(longint value);
    if (value > ACC_MAXIMUM) begin
      return ACC_MAXIMUM;
    end
    if (value < ACC_MINIMUM) begin
      return ACC_MINIMUM;
    end
    return value;
  endfunction

  function automatic longint product(sample_t sample, int part);
    longint error_i;
    longint error_q;
    longint term_i;
    longint term_q;
    error_i = sample.error_i;
    error_q = sample.error_q;
    term_i = sample.term_i;
    term_q = sample.term_q;
    if (part == PART_I) begin
      return error_i * term_i + error_q * term_q;
    end
    return error_q * term_i - error_i * term_q;
  endfunction

  function automatic string hex(longint value);
    return $sformatf("%010h", value[ACC_BITS-1:0]);
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  real period_ns;
  int clock_high_ps;
  int clock_low_ps;

  // Generate the clock at the grade's period
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $fatal(1, "give the clk period of the grade with +period_ns");
    end
    clock_high_ps = int'(period_ns * 1000.0) / 2;
    clock_low_ps = int'(period_ns * 1000.0) - clock_high_ps;
    $display("clk period %0d ps", clock_low_ps + clock_high_ps);
    clk = 1'b0;
    forever begin
      #(real'(clock_low_ps) / 1000.0) clk = 1'b1;
      #(real'(clock_high_ps) / 1000.0) clk = 1'b0;
    end
  end

  // Sample the ports at each edge and step the reference accumulators
  always @(posedge clk) begin
    sample_t taken;
    longint sum;
    for (int part = 0; part < 2; part++) begin
      if (rst_n !== 1'b1 || clear === 1'b1) begin
        if (clear === 1'b1 && rst_n === 1'b1) begin
          at_limit_before_clear[part][0] = model_accumulator[part] == ACC_MAXIMUM;
          at_limit_before_clear[part][1] = model_accumulator[part] == ACC_MINIMUM;
        end
        model_accumulator[part] = 0;
      end else if (accumulate === 1'b1) begin
        sum = model_accumulator[part] + model_product[ADD_DELAY-1][part];
        note_add(part, sum);
        model_accumulator[part] = saturate(sum);
      end
    end
    if (rst_n === 1'b1 && clear !== 1'b1 && accumulate === 1'b1) begin
      adds++;
    end

    // Product pipeline
    for (int stage = ADD_DELAY - 1; stage > 0; stage--) begin
      model_product[stage] = model_product[stage-1];
    end
    taken.error_i = int'($signed(filtered_error[2*ERROR_BITS-1:ERROR_BITS]));
    taken.error_q = int'($signed(filtered_error[ERROR_BITS-1:0]));
    taken.term_i = int'($signed(term[2*TERM_BITS-1:TERM_BITS]));
    taken.term_q = int'($signed(term[TERM_BITS-1:0]));
    model_product[0][PART_I] = product(taken, PART_I);
    model_product[0][PART_Q] = product(taken, PART_Q);
    if ($isunknown({filtered_error, term})) begin
      known_products = 0;
    end else if (known_products < ADD_DELAY) begin
      known_products++;
    end
  end

  // Record which limit behaviour an add exercises
  function automatic void note_add(int part, longint sum);
    longint accumulator;
    longint addend;
    accumulator = model_accumulator[part];
    addend = model_product[ADD_DELAY-1][part];
    if (sum > ACC_MAXIMUM) begin
      clamps[part][0]++;
      if (accumulator == ACC_MAXIMUM) begin
        holds[part][0]++;
      end
      if (clamps[part][0] == 1) begin
        $display("%0.3f ns: %s passes the upper limit, %s + %0d", $realtime, PART_NAMES[part], hex(accumulator),
                 addend);
      end
    end else if (sum < ACC_MINIMUM) begin
      clamps[part][1]++;
      if (accumulator == ACC_MINIMUM) begin
        holds[part][1]++;
      end
      if (clamps[part][1] == 1) begin
        $display("%0.3f ns: %s passes the lower limit, %s + %0d", $realtime, PART_NAMES[part], hex(accumulator),
                 addend);
      end
    end
    if (sum == ACC_MAXIMUM && accumulator != ACC_MAXIMUM) begin
      exact_landings[part][0]++;
    end
    if (sum == ACC_MINIMUM && accumulator != ACC_MINIMUM) begin
      exact_landings[part][1]++;
    end
    if (accumulator == ACC_MAXIMUM && addend < 0) begin
      inward_pushes[part][0]++;
    end
    if (accumulator == ACC_MINIMUM && addend > 0) begin
      inward_pushes[part][1]++;
    end

    // First add after a clear of a saturated accumulator
    if (accumulator == 0) begin
      for (int side = 0; side < 2; side++) begin
        if (at_limit_before_clear[part][side]) begin
          restarts[part][side]++;
        end
      end
    end
    at_limit_before_clear[part] = '{1'b0, 1'b0};
  endfunction

  // Compare the total with the reference sum of the accumulator and the product about to be added
  always @(negedge clk) begin
    longint expected;
    logic [ACC_BITS-1:0] seen;
    if (rst_n === 1'b1 && known_products == ADD_DELAY) begin
      for (int part = 0; part < 2; part++) begin
        expected = saturate(model_accumulator[part] + model_product[ADD_DELAY-1][part]);
        seen = part == PART_I ? total[2*ACC_BITS-1:ACC_BITS] : total[ACC_BITS-1:0];
        checks++;
        if (seen !== expected[ACC_BITS-1:0]) begin
          fail($sformatf("total %s is %h, expected %s (accumulator %s, product %0d)", PART_NAMES[part], seen,
                         hex(expected), hex(model_accumulator[part]), model_product[ADD_DELAY-1][part]));
        end
      end
    end
  end

  // Drive one sample. Its add and clear reach the ports ADD_DELAY edges later, beside its product.
  task automatic issue(sample_t sample, bit add, bit clear_window);
    @(negedge clk);
    filtered_error = {ERROR_BITS'(sample.error_i), ERROR_BITS'(sample.error_q)};
    term = {TERM_BITS'(sample.term_i), TERM_BITS'(sample.term_q)};
    add_delay_line.push_back(add);
    clear_delay_line.push_back(clear_window);
    accumulate = add_delay_line.pop_front();
    clear = clear_delay_line.pop_front();
    samples++;
    for (int part = 0; part < 2; part++) begin
      if (clear_window) begin
        planned[part] = 0;
      end else if (add) begin
        planned[part] = saturate(planned[part] + product(sample, part));
      end
    end
  endtask

  // Sample with the largest product of one part towards one limit
  function automatic sample_t largest(int part, int side);
    sample_t sample;
    sample.error_i = ERROR_LOW;
    sample.error_q = ERROR_LOW;
    if (part == PART_I) begin
      sample.term_i = side == 0 ? TERM_LOW : TERM_HIGH;
      sample.term_q = sample.term_i;
    end else begin
      sample.term_i = side == 0 ? TERM_LOW : TERM_HIGH;
      sample.term_q = side == 0 ? TERM_HIGH : TERM_LOW;
    end
    return sample;
  endfunction

  function automatic sample_t random_sample();
    sample_t sample;
    sample.error_i = random_range(ERROR_LOW, ERROR_HIGH);
    sample.error_q = random_range(ERROR_LOW, ERROR_HIGH);
    sample.term_i = random_range(TERM_LOW, TERM_HIGH);
    sample.term_q = random_range(TERM_LOW, TERM_HIGH);
    return sample;
  endfunction

  // Add exactly the given amount to one part in steps of at most 511 times 2048, leaving the other part unchanged
  task automatic add_exactly(int part, longint amount);
    sample_t sample;
    longint multiple;
    int error;
    while (amount != 0) begin
      sample = '{default: 0};
      multiple = amount / 2048;
      if (multiple > 511) begin
        multiple = 511;
      end else if (multiple < -511) begin
        multiple = -511;
      end
      if (multiple != 0) begin
        sample.term_i = TERM_LOW;
        error = int'(-multiple);
      end else begin
        sample.term_i = int'(amount);
        error = 1;
      end
      if (part == PART_I) begin
        sample.error_i = error;
      end else begin
        sample.error_q = error;
      end
      if (product(sample, 1 - part) != 0 || (multiple != 0 && product(sample, part) != multiple * 2048)) begin
        fail($sformatf("stimulus: no exact sample for %0d", amount));
        return;
      end
      issue(sample, 1'b1, 1'b0);
      amount -= product(sample, part);
    end
  endtask

  function automatic longint limit(int side);
    return side == 0 ? ACC_MAXIMUM : ACC_MINIMUM;
  endfunction

  // Drive one part from zero to one limit and around it, then clear and restart
  task automatic limit_window(int part, int side);
    sample_t outward;
    sample_t inward;
    sample_t sample;
    bit add;
    longint step;
    longint start_samples;
    longint approach;
    string name;
    name = $sformatf("%s %s", PART_NAMES[part], side == 0 ? "upper" : "lower");
    outward = largest(part, side);
    inward = largest(part, 1 - side);
    step = product(outward, part);
    issue('{default: 0}, 1'b0, 1'b1);
    $display("%0.3f ns: %s limit, largest product %0d from %s", $realtime, name, step, hex(planned[part]));

    // Largest products while they stay inside the limit
    start_samples = samples;
    while (side == 0 ? planned[part] + step <= ACC_MAXIMUM : planned[part] + step >= ACC_MINIMUM) begin
      issue(outward, 1'b1, 1'b0);
      if ((samples - start_samples) % 65536 == 0) begin
        $display("%0.3f ns: %s limit, %0d samples, accumulator %s", $realtime, name, samples - start_samples,
                 hex(planned[part]));
      end
    end
    approach = samples - start_samples;

    // Land on the limit exactly, then pass it by one
    add_exactly(part, limit(side) - planned[part]);
    $display("%0.3f ns: %s limit, landed on %s after %0d samples", $realtime, name, hex(planned[part]),
             samples - start_samples);
    add_exactly(part, side == 0 ? 1 : -1);

    // Hold while the largest products push outward, with idle cycles between
    for (int index = 0; index < HOLD_SAMPLES; index++) begin
      issue(outward, index % 8 != 7, 1'b0);
    end

    // Push inward from the limit, then pass it again from inside
    issue(inward, 1'b1, 1'b0);
    issue(inward, 1'b1, 1'b0);
    add_exactly(part, side == 0 ? -1 : 1);
    for (int index = 0; index < 4; index++) begin
      issue(outward, 1'b1, 1'b0);
    end

    // Random products near the limit, most of them the largest outward
    for (int index = 0; index < RANDOM_SAMPLES; index++) begin
      sample = random_word() % 8 < 5 ? outward : random_sample();
      add = random_word() % 8 != 0;
      issue(sample, add, 1'b0);
    end
    for (int index = 0; index < 8; index++) begin
      issue(outward, 1'b1, 1'b0);
    end
    $display("%0.3f ns: %s limit, accumulator %s before the clear, %0d samples", $realtime, name,
             hex(planned[part]), samples - start_samples);

    // Clear at the limit while the largest product is due, then restart from zero
    issue(outward, 1'b1, 1'b1);
    for (int index = 0; index < RESTART_SAMPLES; index++) begin
      issue(index < 2 ? outward : random_sample(), 1'b1, 1'b0);
    end
    for (int index = 0; index < ADD_DELAY; index++) begin
      issue('{default: 0}, 1'b0, 1'b0);
    end
    $display("%0.3f ns: %s limit done, %0d samples of the largest product to reach it", $realtime, name, approach);
  endtask

  // Watchdog
  initial begin
    #5_000_000;
    fail("watchdog: the test did not finish in 5 ms");
    $fatal(1, "CORRELATOR FAIL watchdog");
  end

  // Stimulus
  initial begin
    string missing;
    sample_t sample;
    bit add;
    bit clear_window;
    failures = 0;
    checks = 0;
    adds = 0;
    samples = 0;
    known_products = 0;
    random_state = 64'h2545_F491_4F6C_DD1D;
    model_accumulator = '{0, 0};
    planned = '{0, 0};
    for (int part = 0; part < 2; part++) begin
      for (int side = 0; side < 2; side++) begin
        clamps[part][side] = 0;
        exact_landings[part][side] = 0;
        holds[part][side] = 0;
        inward_pushes[part][side] = 0;
        restarts[part][side] = 0;
        at_limit_before_clear[part][side] = 1'b0;
      end
    end
    for (int stage = 0; stage < ADD_DELAY; stage++) begin
      model_product[stage] = '{0, 0};
      add_delay_line.push_back(0);
      clear_delay_line.push_back(0);
    end
    rst_n = 1'b0;
    test_enable = 1'b0;
    filtered_error = '0;
    term = '0;
    accumulate = 1'b0;
    clear = 1'b0;
    $display("correlator test: limits %s and %s, products checked every cycle", hex(ACC_MAXIMUM),
             hex(ACC_MINIMUM));

    // Reset
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Short random run with idle cycles and clears
    for (int index = 0; index < 2000; index++) begin
      sample = random_sample();
      add = random_word() % 4 != 0;
      clear_window = random_word() % 256 == 0;
      issue(sample, add, clear_window);
    end
    issue('{default: 0}, 1'b1, 1'b1);
    $display("%0.3f ns: random run done, %0d adds checked", $realtime, adds);

    // Each limit of each part
    limit_window(PART_I, 0);
    limit_window(PART_I, 1);
    limit_window(PART_Q, 0);
    limit_window(PART_Q, 1);
    repeat (4) @(negedge clk);

    // Every limit behaviour must have been reached
    $display("correlator: %0d samples, %0d adds, %0d totals compared", samples, adds, checks);
    for (int part = 0; part < 2; part++) begin
      for (int side = 0; side < 2; side++) begin
        $display("correlator: %s %s limit: %0d clamps, %0d holds, %0d exact landings, %0d inward pushes, %0d restarts",
                 PART_NAMES[part], side == 0 ? "upper" : "lower", clamps[part][side], holds[part][side],
                 exact_landings[part][side], inward_pushes[part][side], restarts[part][side]);
        missing = "";
        if (clamps[part][side] == 0) missing = {missing, " clamp"};
        if (holds[part][side] == 0) missing = {missing, " hold"};
        if (exact_landings[part][side] == 0) missing = {missing, " exact landing"};
        if (inward_pushes[part][side] == 0) missing = {missing, " inward push"};
        if (restarts[part][side] == 0) missing = {missing, " restart"};
        if (missing != "") begin
          fail($sformatf("%s %s limit never reached:%s", PART_NAMES[part], side == 0 ? "upper" : "lower", missing));
        end
      end
    end
    if (checks == 0) begin
      fail("no total was compared");
    end
    if (failures > 0) begin
      $fatal(1, "CORRELATOR FAIL %0d failed checks", failures);
    end
    $display("CORRELATOR PASS");
    $finish;
  end

endmodule
