// Ballarat-DPD top-level testbench

module ballarat_dpd_tb;
  import dpd_pkg::*;
  import dpd_model_pkg::*;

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

  // Run options
  string test_name;
  int seed;
  real period_ns;
  real ring_period_ns;
  real ring_offset_ns;
  int ring_period_ps;
  int ring_high_ps;
  int ring_low_ps;
  string ring_period_source;
  longint unsigned ring_clock_state;
  int clock_low_ps;
  int clock_high_ps;
  int errors;
  int shown_errors;
  int shown_outputs;
  longint unsigned stimulus_state;
  longint unsigned ring_state;

  // Report a mismatch
  function automatic void fail(string message);
    errors++;
    if (shown_errors < 40) begin
      shown_errors++;
      $display("MISMATCH at %0t ps: %s", $time, message);
    end
  endfunction

  // Report an output mismatch
  function automatic void fail_output(string message);
    errors++;
    if (shown_outputs < 20) begin
      shown_outputs++;
      $display("MISMATCH at %0t ps: %s", $time, message);
    end
  endfunction

  // Draw pseudo-random numbers
  function automatic int unsigned next_random(ref longint unsigned state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[63:32];
  endfunction

  function automatic int unsigned stimulus_random();
    return next_random(stimulus_state);
  endfunction

  function automatic int unsigned ring_random();
    return next_random(ring_state);
  endfunction

  // Read options and seeds
  initial begin
    errors = 0;
    shown_errors = 0;
    shown_outputs = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.889;
    end
    stimulus_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) << 20);
    for (int i = 0; i < test_name.len(); i++) begin
      stimulus_state = stimulus_state * 31 + longint'(test_name[i]);
    end
    ring_state = stimulus_state ^ 64'h5851_F42D_4C95_7F2D;
    void'(stimulus_random());
    void'(ring_random());

    // Pick the ring clock period
    // The ring clock is asynchronous to clk: its period is 4.000 ns with a frequency offset that each test and seed
    // draws from 0.25% to 1.00% either way, a whole number of ps (10 to 40 ps), so that its edges drift across
    // clk within a run at any clk period. A draw whose period in ps shares a factor with clk's is drawn again,
    // so that the ring edges meet every ps of the clk period rather than a few phases of it. The period has a
    // generator of its own, so the stimulus and ring draws are those of a run at 4.000 ns. +ring_period_ps
    // forces a period.
    ring_clock_state = stimulus_state ^ 64'hD1B5_4A32_D192_ED03;
    void'(next_random(ring_clock_state));
    if ($value$plusargs("ring_period_ps=%d", ring_period_ps)) begin
      ring_period_source = "forced";
    end else begin
      int clk_ps;
      int a;
      int b;
      int remainder;
      clk_ps = int'(period_ns * 1000.0);
      do begin
        ring_period_ps = 10 + int'(next_random(ring_clock_state) % 31);
        if (next_random(ring_clock_state) % 2 == 1) begin
          ring_period_ps = -ring_period_ps;
        end
        ring_period_ps += 4000;
        a = ring_period_ps;
        b = clk_ps;
        while (b != 0) begin
          remainder = a % b;
          a = b;
          b = remainder;
        end
      end while (a != 1);
      ring_period_source = "drawn";
    end
    if (ring_period_ps < 2) begin
      $fatal(1, "ring_period_ps must be at least 2 ps, not %0d", ring_period_ps);
    end
    ring_period_ns = real'(ring_period_ps) / 1000.0;
    ring_high_ps = ring_period_ps / 2;
    ring_low_ps = ring_period_ps - ring_high_ps;

    // Pick the ring clock phase
    ring_offset_ns = real'(ring_random() % 4000) / 1000.0;
    // A cast from real already rounds, so add no half before it.
    clock_high_ps = int'(period_ns * 1000.0) / 2;
    clock_low_ps = int'(period_ns * 1000.0) - clock_high_ps;
    $display("test %s seed %0d clk %0.3f ns ring_clk %0.3f ns offset %0.3f ns (ring_clk period %0d ps, %s, %s%0d ps from 4.000 ns)",
             test_name, seed, period_ns, ring_period_ns, ring_offset_ns, ring_period_ps, ring_period_source,
             ring_period_ps < 4000 ? "-" : "+", ring_period_ps < 4000 ? 4000 - ring_period_ps : ring_period_ps - 4000);
  end

  // DSP clock
  initial begin
    clk = 0;
    #0.001;
    #(real'(clock_low_ps - 1) / 1000.0);
    forever begin
      clk = 1;
      #(real'(clock_high_ps) / 1000.0);
      clk = 0;
      #(real'(clock_low_ps) / 1000.0);
    end
  end

  // Ring clock
  initial begin
    ring_clk = 0;
    #0.001;
    #(ring_offset_ns + real'(ring_low_ps) / 1000.0);
    forever begin
      ring_clk = 1;
      #(real'(ring_high_ps) / 1000.0);
      ring_clk = 0;
      #(real'(ring_low_ps) / 1000.0);
    end
  end

  // Hold scan off
  assign scan_en = 1'b0;
  assign scan_in = '0;

  // DSP stimulus, records and model

  localparam int RECORD_DEPTH = 8192;
  localparam int RECORD_MASK = RECORD_DEPTH - 1;

  // A domain's registers take its reset from the second edge that samples the reset pin low.
  localparam int RESET_DELAY_EDGES = 2;

  // Sample sources
  localparam int SOURCE_RANDOM = 0;
  localparam int SOURCE_CONSTANT = 1;
  localparam int SOURCE_TONE = 2;
  localparam int SOURCE_FEEDBACK = 3;
  localparam int SOURCE_LARGE = 4;
  localparam int SOURCE_PLANT = 5;

  int dsp_edge;
  bit record_reset [RECORD_DEPTH];
  logic [31:0] record_x_data [RECORD_DEPTH];
  bit record_x_valid [RECORD_DEPTH];
  logic [31:0] record_obs_data [RECORD_DEPTH];
  bit record_obs_valid [RECORD_DEPTH];
  logic [31:0] record_y_data [RECORD_DEPTH];
  bit record_y_valid [RECORD_DEPTH];

  int x_source;
  int x_shift;
  int x_valid_percent;
  logic [31:0] x_constant;
  logic [31:0] x_queue [$];
  int obs_source;
  int obs_valid_percent;
  int obs_delay;
  int obs_skip;
  logic [31:0] obs_constant;
  int x_skip;

  // Observation gaps
  int gap_percent;
  int gap_length_max;
  bit gap_zero;
  int gap_left;
  int gap_bursts;
  int gap_cycles;

  // Transfers at a reset's end
  bit last_reset_x_valid;
  bit last_reset_obs_valid;
  bit first_x_valid;
  bit first_obs_valid;

  // Reset ends with transfers
  int first_transfers_offered;

  // Apply bound figures
  int bound_checked;
  longint bound_min_ps;
  longint bound_max_ps;

  // Counter value k in a reset epoch is global edge base + k.
  int epoch_base [$];
  int epoch_end [$];

  // Port latency and throughput
  int quiet_edges;
  int latency_start;
  int latency_min;
  int latency_max;
  int latency_count;
  bit measuring;
  int measured_cycles;
  int measured_valid;

  // Model and its commands
  dpd_model #(K) model;
  int model_edge;
  int model_command;
  int compared_edges;
  int compared_valid;
  int readbacks_checked;
  int capture_words_checked;
  int waiting_read;
  int waited_reads;

  localparam int STATE_PENDING = 0;
  localparam int STATE_APPLIED = 1;
  localparam int STATE_REFUSED = 2;
  localparam int STATE_DROPPED = 3;

  typedef struct {
    int code;
    int state;
    int issue_edge;
    int apply_edge;
    int result_at;
    int data_edge;
    int done_edge;
    realtime data_time;
    int writes_before;
    command_t carried;
    int readback [8];
    int capture_low;
    int capture_high;
    int window_count;
    int window_offset;
  } command_record_t;

  command_record_t commands [$];

  // Window offsets and clock phases
  bit hit_commit [8];
  bit hit_load [8];
  bit hit_readback [8];
  int phase_bins [8];

  initial begin
    model = new();
    dsp_edge = -1;
    model_edge = 0;
    model_command = 0;
    compared_edges = 0;
    compared_valid = 0;
    readbacks_checked = 0;
    capture_words_checked = 0;
    waiting_read = -1;
    waited_reads = 0;
    first_transfers_offered = 0;
    bound_checked = 0;
    bound_min_ps = 64'h7FFF_FFFF_FFFF;
    bound_max_ps = 0;
    x_source = SOURCE_RANDOM;
    x_shift = -1;
    x_valid_percent = 0;
    x_constant = '0;
    obs_source = SOURCE_RANDOM;
    obs_valid_percent = 0;
    obs_delay = 16;
    obs_skip = 0;
    obs_constant = '0;
    x_skip = 0;
    gap_percent = 0;
    gap_length_max = 1;
    gap_zero = 0;
    gap_left = 0;
    gap_bursts = 0;
    gap_cycles = 0;
    quiet_edges = 0;
    latency_start = -1;
    latency_min = 1000;
    latency_max = -1;
    latency_count = 0;
    measuring = 0;
    measured_cycles = 0;
    measured_valid = 0;
    foreach (hit_commit[i]) begin
      hit_commit[i] = 0;
      hit_load[i] = 0;
      hit_readback[i] = 0;
      phase_bins[i] = 0;
    end
    rst_n = 0;
    x_in_data = '0;
    x_in_valid = 0;
    obs_in_data = '0;
    obs_in_valid = 0;
  end

  // Record the sampled inputs
  always @(posedge clk) begin
    int slot;
    dsp_edge++;
    slot = dsp_edge & RECORD_MASK;
    record_reset[slot] = rst_n;
    record_x_data[slot] = x_in_data;
    record_x_valid[slot] = x_in_valid;
    record_obs_data[slot] = obs_in_data;
    record_obs_valid[slot] = obs_in_valid;
    if (dsp_edge > 0) begin
      if (dsp_edge > RESET_DELAY_EDGES && !dsp_reset_at(dsp_edge) && dsp_reset_at(dsp_edge - 1)) begin
        last_reset_x_valid = record_x_valid[(dsp_edge - 1) & RECORD_MASK];
        last_reset_obs_valid = record_obs_valid[(dsp_edge - 1) & RECORD_MASK];
        first_x_valid = x_in_valid;
        first_obs_valid = obs_in_valid;
      end
      if (rst_n && !record_reset[(dsp_edge - 1) & RECORD_MASK]) begin
        epoch_base.push_back(dsp_edge + 1);
        epoch_end.push_back(32'h7FFF_FFFF);
      end
      if (!rst_n && record_reset[(dsp_edge - 1) & RECORD_MASK] && epoch_end.size() > 0) begin
        epoch_end[epoch_end.size() - 1] = dsp_edge + 1;
      end
    end
  end

  // Find DSP reset edges
  function automatic bit dsp_reset_at(int g);
    if (g < RESET_DELAY_EDGES) begin
      return 1;
    end
    return !record_reset[(g - RESET_DELAY_EDGES) & RECORD_MASK];
  endfunction

  // Sign-extend a sample half
  function automatic int half(logic [31:0] sample, int high);
    logic signed [15:0] part;
    part = high ? sample[31:16] : sample[15:0];
    return int'(part);
  endfunction

  // Clamp to a 16-bit part
  function automatic logic [15:0] clamp16(longint value);
    if (value > 32767) begin
      return 16'sd32767;
    end
    if (value < -32768) begin
      return 16'h8000;
    end
    return 16'(value);
  endfunction

  // Draw a live sample
  function automatic logic [31:0] draw_sample(int n);
    int unsigned r;
    int choice;
    logic [15:0] parts [2];
    real angle;
    case (x_source)
      SOURCE_CONSTANT: begin
        return x_constant;
      end
      SOURCE_LARGE: begin
        for (int p = 0; p < 2; p++) begin
          r = stimulus_random();
          parts[p] = 16'(8000 + int'(r % 24768));
          if (r[31]) begin
            parts[p] = -parts[p];
          end
        end
        return {parts[0], parts[1]};
      end
      SOURCE_TONE: begin
        angle = 6.283185307 * 0.01310 * real'(n);
        parts[0] = clamp16(longint'(11000.0 * $cos(angle) + 7000.0 * $cos(5.77 * angle + 1.0))
                           + longint'(int'(stimulus_random() % 65) - 32));
        parts[1] = clamp16(longint'(11000.0 * $sin(angle) + 7000.0 * $sin(5.77 * angle + 1.0))
                           + longint'(int'(stimulus_random() % 65) - 32));
        return {parts[0], parts[1]};
      end
      default: begin
        for (int p = 0; p < 2; p++) begin
          r = stimulus_random();
          if (x_shift >= 0) begin
            parts[p] = 16'($signed(r[31:16]) >>> x_shift);
          end else begin
            choice = int'(r % 16);
            case (choice)
              0: parts[p] = 16'h8000;
              1: parts[p] = 16'h7FFF;
              2: parts[p] = 16'h8001;
              3, 4, 5: parts[p] = r[31:16];
              default: parts[p] = 16'($signed(r[31:16]) >>> (choice - 5));
            endcase
          end
        end
        return {parts[0], parts[1]};
      end
    endcase
  endfunction

  // Compress like an amplifier
  function automatic logic [31:0] distort(logic [31:0] sample);
    longint in_phase;
    longint quadrature;
    longint power;
    in_phase = half(sample, 1);
    quadrature = half(sample, 0);
    power = in_phase * in_phase + quadrature * quadrature;
    in_phase = in_phase - ((in_phase * power) >>> 32) + longint'(int'(stimulus_random() % 9) - 4);
    quadrature = quadrature - ((quadrature * power) >>> 32) + longint'(int'(stimulus_random() % 9) - 4);
    return {clamp16(in_phase), clamp16(quadrature)};
  endfunction

  // Drive the next transfers
  task automatic drive_inputs();
    int next_edge;
    int source;
    logic [31:0] sample;
    bit valid;
    next_edge = dsp_edge + 1;

    // Live input
    if (x_queue.size() > 0) begin
      sample = x_queue.pop_front();
      valid = 1;
    end else begin
      sample = draw_sample(next_edge);
      valid = (int'(stimulus_random() % 100) < x_valid_percent);
    end
    if (x_skip > 0) begin
      x_skip--;
      valid = 0;
    end
    x_in_valid <= valid;
    x_in_data <= valid ? sample : 32'(stimulus_random());

    // Observation input
    valid = (int'(stimulus_random() % 100) < obs_valid_percent);
    case (obs_source)
      SOURCE_CONSTANT: begin
        sample = obs_constant;
      end
      SOURCE_FEEDBACK: begin
        source = next_edge - obs_delay + 7;
        if (source <= dsp_edge && source >= 0) begin
          sample = distort(record_y_data[source & RECORD_MASK]);
          valid = valid && record_y_valid[source & RECORD_MASK];
        end else begin
          sample = '0;
          valid = 0;
        end
      end
      SOURCE_PLANT: begin
        source = next_edge - obs_delay;
        sample = '0;
        if (source >= 0 && record_x_valid[source & RECORD_MASK]) begin
          sample = record_x_data[source & RECORD_MASK];
        end
      end
      default: begin
        sample = draw_sample(next_edge + 12345);
      end
    endcase
    if (obs_skip > 0) begin
      obs_skip--;
      valid = 0;
    end

    // Add observation gaps
    if (gap_percent > 0 && gap_left == 0 && int'(stimulus_random() % 100) < gap_percent) begin
      gap_left = (int'(stimulus_random() % 2) == 0) ? 1 : 1 + int'(stimulus_random() % gap_length_max);
      gap_bursts++;
    end
    if (gap_left > 0) begin
      gap_left--;
      gap_cycles++;
      valid = 0;
    end
    obs_in_valid <= valid;
    if (valid) begin
      obs_in_data <= sample;
    end else if (gap_zero) begin
      obs_in_data <= '0;
    end else begin
      obs_in_data <= 32'(stimulus_random());
    end
  endtask

  // Measure latency and throughput
  task automatic observe_latency(int g);
    int latency;
    if (latency_start >= 0 && record_y_valid[g & RECORD_MASK] && g >= latency_start) begin
      latency = g + 1 - latency_start;
      if (latency < latency_min) begin
        latency_min = latency;
      end
      if (latency > latency_max) begin
        latency_max = latency;
      end
      latency_count++;
      latency_start = -1;
    end
    if (dsp_reset_at(g)) begin
      quiet_edges = 100;
      latency_start = -1;
    end else if (record_x_valid[g & RECORD_MASK]) begin
      if (quiet_edges >= 12 && latency_start < 0) begin
        latency_start = g;
      end
      quiet_edges = 0;
    end else begin
      quiet_edges++;
    end
    if (measuring) begin
      measured_cycles++;
      if (record_y_valid[g & RECORD_MASK]) begin
        measured_valid++;
      end
    end
  endtask

  // Note window offsets
  function automatic void note_offset(int code, int offset);
    if (offset < 0 || offset > 7) begin
      return;
    end
    if (code == CMD_COMMIT) begin
      hit_commit[offset] = 1;
    end else if (code == CMD_LOAD) begin
      hit_load[offset] = 1;
    end else if (code == CMD_READBACK) begin
      hit_readback[offset] = 1;
    end
  endfunction

  // Advance the model
  task automatic advance_model();
    command_t now;
    int applied;
    int slot;
    int offset;
    while (model_edge <= dsp_edge) begin
      now = '{default: 0};
      applied = -1;
      while (model_command < commands.size() &&
             (commands[model_command].state == STATE_REFUSED ||
              commands[model_command].state == STATE_DROPPED)) begin
        model_command++;
      end
      if (model_command < commands.size()) begin
        if (commands[model_command].state == STATE_PENDING) begin
          if (model_edge > commands[model_command].issue_edge) begin
            break;
          end
        end else if (commands[model_command].apply_edge == model_edge) begin
          applied = model_command;
          now = commands[model_command].carried;
          case (commands[model_command].code)
            CMD_COMMIT: now.commit = 1;
            CMD_LOAD: now.load = 1;
            CMD_CAPTURE: now.capture = 1;
            CMD_READBACK: now.readback = 1;
            CMD_CAPTURE_READ: now.capture_read = 1;
            default: ;
          endcase
          model_command++;
        end else if (commands[model_command].apply_edge < model_edge) begin
          fail($sformatf("command %0d placed at edge %0d, behind the model", model_command,
                         commands[model_command].apply_edge));
          model_command++;
        end
      end

      slot = model_edge & RECORD_MASK;
      model.step_edge(model_edge, dsp_reset_at(model_edge), record_x_data[slot], record_x_valid[slot],
                      record_obs_data[slot], record_obs_valid[slot], now);

      // Compare y_out from edge 2
      if (model_edge >= 2) begin
        compared_edges++;
      end
      if (model.y_valid) begin
        compared_valid++;
      end
      if (model_edge >= 2 && (model.y_valid != record_y_valid[slot] || model.y_data != record_y_data[slot])) begin
        fail_output($sformatf("y_out after edge %0d (counter %0d): got valid %0b data %08h, expected valid %0b data %08h",
                              model_edge, model.counter, record_y_valid[slot], record_y_data[slot],
                              model.y_valid, model.y_data));
      end

      // Check this edge's command
      if (applied >= 0) begin
        offset = model.cancel_offset;
        if (offset == -1000) begin
          offset = model_edge - model.window_end;
        end
        note_offset(commands[applied].code, offset);
        commands[applied].window_offset = offset;
        commands[applied].window_count = model.count_at_restart;
        if (commands[applied].code == CMD_READBACK) begin
          readbacks_checked++;
          for (int k = 0; k < K; k++) begin
            if (commands[applied].readback[k] != model.readback[k]) begin
              fail($sformatf("READBACK_%0d at edge %0d: got %08h, expected %08h", k, model_edge,
                             commands[applied].readback[k], model.readback[k]));
            end
          end
        end
        if (commands[applied].code == CMD_CAPTURE && model.capture_refusable) begin
          fail($sformatf("capture taken at edge %0d while a capture was running", model_edge));
        end
        if (commands[applied].code == CMD_CAPTURE_READ) begin
          waiting_read = applied;
          if (model.capture_read_early) begin
            waited_reads++;
            check_waiting_read(applied);
          end
        end
      end

      // Check a finished capture read
      if (model.capture_read_completed) begin
        if (waiting_read < 0) begin
          fail($sformatf("the model finished a capture read at edge %0d that no command placed", model_edge));
        end else begin
          capture_words_checked++;
          check_capture_word(waiting_read);
          waiting_read = -1;
        end
      end
      model_edge++;
    end
    if (dsp_edge - model_edge > RECORD_DEPTH - 64) begin
      fail("the model fell too far behind the design");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // Check a waiting capture read
  function automatic void check_waiting_read(int applied);
    int last_edge;
    last_edge = model.capture_start + 511;
    if (commands[applied].done_edge <= last_edge) begin
      fail($sformatf("capture read answered by DSP edge %0d, before the capture stored its last word after edge %0d",
                     commands[applied].done_edge, last_edge));
    end
  endfunction

  // Compare a capture word
  function automatic void check_capture_word(int applied);
    logic [31:0] expected;
    expected = model.capture_low;
    if (commands[applied].capture_low != expected) begin
      fail($sformatf("CAPTURE_LOW of address %03h: got %08h, expected %08h",
                     commands[applied].carried.capture_address, commands[applied].capture_low,
                     expected));
    end
    expected = model.capture_high;
    if (commands[applied].capture_high != expected) begin
      fail($sformatf("CAPTURE_HIGH of address %03h: got %08h, expected %08h",
                     commands[applied].carried.capture_address, commands[applied].capture_high,
                     expected));
    end
  endfunction

  // Record outputs, drive inputs
  always @(negedge clk) begin
    if (dsp_edge >= 0) begin
      record_y_data[dsp_edge & RECORD_MASK] = y_out_data;
      record_y_valid[dsp_edge & RECORD_MASK] = y_out_valid;
      observe_latency(dsp_edge);
      advance_model();
    end
    drive_inputs();
  end

  // Ring driver and checks

  localparam int RING_DEPTH = 1024;
  localparam int RING_MASK = RING_DEPTH - 1;

  typedef struct {
    bit frame;
    logic [31:0] data;
    int tag;
    bit drop;
  } ring_word_t;

  typedef struct {
    bit frame;
    logic [31:0] data;
    bit is_read;
    bit is_static;
    int tag;
  } ring_expect_t;

  typedef struct {
    int tag;
    int data;
    int dsp_edge;
  } ring_result_t;

  ring_word_t transmit_queue [$];
  ring_word_t driven_word;
  int ring_edge;
  bit ring_reset_sample [RING_DEPTH];
  ring_word_t ring_taken [RING_DEPTH];
  int ring_dsp_edge [RING_DEPTH];
  realtime ring_time [RING_DEPTH];
  ring_expect_t forward [RING_DEPTH];
  bit out_frame [RING_DEPTH];
  ring_result_t ring_results [$];
  dpd_registers #(K) shadow;
  bit expecting_data;
  ring_word_t held_header;
  bit write_pending;
  int write_edge;
  int write_address;
  int write_data;
  int last_tag;
  bit ring_in_reset;
  ring_word_t first_word;
  int frames_served;
  int words_forwarded;
  int headers_cut;
  int reset_words_forwarded;
  int result_edge;
  int commands_since_ring_reset;

  // COMMAND writes the node took
  command_t carried_log [$];
  int carried_edge_log [$];
  realtime carried_time_log [$];

  initial begin
    shadow = new();
    ring_edge = -1;
    expecting_data = 0;
    write_pending = 0;
    last_tag = 0;
    frames_served = 0;
    words_forwarded = 0;
    headers_cut = 0;
    reset_words_forwarded = 0;
    commands_since_ring_reset = 0;
    foreach (out_frame[i]) begin
      out_frame[i] = 0;
    end
    ring_rst_n = 0;
    ring_in_frame = 0;
    ring_in_data = '0;
    driven_word = '{default: 0};
  end

  // Record the sampled ring word
  always @(posedge ring_clk) begin
    int slot;
    ring_edge++;
    slot = ring_edge & RING_MASK;
    ring_reset_sample[slot] = ring_rst_n;
    ring_taken[slot] = driven_word;
    ring_dsp_edge[slot] = dsp_edge;
    ring_time[slot] = $realtime;
  end

  // Find ring reset edges
  function automatic bit ring_reset_at(int r);
    if (r < RESET_DELAY_EDGES) begin
      return 1;
    end
    return !ring_reset_sample[(r - RESET_DELAY_EDGES) & RING_MASK];
  endfunction

  // Check ring_out, take a word
  task automatic check_ring(int r);
    ring_expect_t expected;
    ring_word_t word;
    int address;
    int hop;
    logic [31:0] value;
    bit observed_frame;
    logic [31:0] observed_data;
    bit forwarding;
    bit file_written;
    observed_frame = ring_out_frame;
    observed_data = ring_out_data;

    // The forwarding registers take a ring reset only at an edge before which ring_out_frame is low.
    forwarding = !ring_reset_at(r) || out_frame[(r - 1) & RING_MASK];

    // Compare ring_out from edge 2
    out_frame[r & RING_MASK] = 0;
    if (r >= 2) begin
      if (!forwarding) begin
        if (observed_frame !== 1'b0 || observed_data !== 32'h0) begin
          fail($sformatf("ring_out during ring reset at ring edge %0d: frame %0b data %08h", r,
                         observed_frame, observed_data));
        end
      end else begin
        expected = forward[(r - 1) & RING_MASK];
        out_frame[r & RING_MASK] = expected.frame;
        if (ring_reset_at(r)) begin
          reset_words_forwarded++;
        end
        if (expected.is_read && !expected.is_static) begin
          if (observed_frame !== 1'b0) begin
            fail($sformatf("read data word with the frame bit set at ring edge %0d", r));
          end
          ring_results.push_back('{tag: expected.tag, data: observed_data,
                                   dsp_edge: ring_dsp_edge[(r - 1) & RING_MASK]});
        end else begin
          if (ring_reset_at(r) && (observed_frame !== expected.frame || observed_data !== expected.data)) begin
            fail($sformatf("header on ring_out before ring reset edge %0d followed by frame %0b data %08h, not its word: frame %0b data %08h",
                           r, observed_frame, observed_data, expected.frame, expected.data));
          end else if (observed_frame !== expected.frame || observed_data !== expected.data) begin
            fail($sformatf("ring_out at ring edge %0d: got frame %0b data %08h, expected frame %0b data %08h",
                           r, observed_frame, observed_data, expected.frame, expected.data));
          end
          if (expected.is_read) begin
            ring_results.push_back('{tag: expected.tag, data: observed_data,
                                     dsp_edge: ring_dsp_edge[(r - 1) & RING_MASK]});
          end
        end
        words_forwarded++;
      end
    end

    // Take this edge's word
    forward[r & RING_MASK] = '{default: 0};
    if (ring_reset_at(r)) begin
      shadow.reset();
      write_pending = 0;
      ring_in_reset = 1;
      commands_since_ring_reset = 0;
      if (!forwarding) begin
        expecting_data = 0;
        return;
      end
    end else if (ring_in_reset) begin
      first_word = ring_taken[r & RING_MASK];
      ring_in_reset = 0;
    end
    if (write_pending && write_edge == r) begin
      shadow.write(write_address, write_data);
      write_pending = 0;
    end
    word = ring_taken[r & RING_MASK];

    // A write lands at the next edge, and is lost when the register file is in reset there.
    file_written = !ring_reset_at(r + 1);

    // A word with the frame bit high is a header even where a data word was due.
    if (expecting_data && !word.frame) begin
      expecting_data = 0;
      address = held_header.data[7:0];
      hop = held_header.data[27:24];
      forward[r & RING_MASK].frame = 0;
      forward[r & RING_MASK].data = word.data;
      if (hop == 0) begin
        frames_served++;
        if (held_header.data[31]) begin
          if (file_written && address == ADDR_COMMAND && !word.drop) begin
            command_t carried;
            carried = '{default: 0};
            shadow.carry(carried);
            carried_log.push_back(carried);
            carried_edge_log.push_back(ring_dsp_edge[r & RING_MASK]);
            carried_time_log.push_back(ring_time[r & RING_MASK]);
          end else if (file_written && !word.drop && shadow.is_static(address) && address != ADDR_COMMAND) begin
            write_pending = 1;
            write_edge = r + 1;
            write_address = address;
            write_data = word.data;
          end
        end else begin
          forward[r & RING_MASK].is_read = 1;
          forward[r & RING_MASK].tag = word.tag;
          forward[r & RING_MASK].is_static = shadow.is_static(address);
          value = shadow.value[address];
          if (address == ADDR_COMMAND) begin
            value = '0;
          end
          forward[r & RING_MASK].data = value;
        end
      end
    end else if (word.frame) begin
      if (expecting_data) begin
        headers_cut++;
      end
      expecting_data = 1;
      held_header = word;
      forward[r & RING_MASK].frame = 1;
      forward[r & RING_MASK].data = word.data;
      forward[r & RING_MASK].data[27:24] = word.data[27:24] - 4'd1;
    end else begin
      forward[r & RING_MASK].frame = 0;
      forward[r & RING_MASK].data = word.data;
    end
  endtask

  // Check output, drive next word
  always @(negedge ring_clk) begin
    if (ring_edge >= 0) begin
      check_ring(ring_edge);
    end
    if (transmit_queue.size() > 0) begin
      driven_word = transmit_queue.pop_front();
    end else begin
      driven_word = '{frame: 0, data: 32'(ring_random()), tag: 0, drop: 0};
    end
    ring_in_frame = driven_word.frame;
    ring_in_data = driven_word.data;
  end

  // Steps and tests are class methods, so that each is compiled once.
  class test_steps;

    // Build a header
    static function logic [31:0] header(bit write, int hop, int address);
      logic [31:0] word;
      word = 32'(ring_random());
      word[31] = write;
      word[27:24] = 4'(hop);
      word[7:0] = 8'(address);
      return word;
    endfunction

    // Queue a write frame
    static task ring_write(int address, int data, int hop = 0, bit drop = 0);
      transmit_queue.push_back('{frame: 1, data: header(1, hop, address), tag: 0, drop: 0});
      transmit_queue.push_back('{frame: 0, data: 32'(data), tag: 0, drop: drop});
    endtask

    // Queue a read frame
    static task ring_send_read(int address, output int tag, input int hop = 0);
      last_tag++;
      tag = last_tag;
      transmit_queue.push_back('{frame: 1, data: header(0, hop, address), tag: 0, drop: 0});
      transmit_queue.push_back('{frame: 0, data: 32'(ring_random()), tag: tag, drop: 0});
    endtask

    // Wait for read data
    static task ring_result(int tag, output int data);
      int waited;
      waited = 0;
      forever begin
        for (int i = 0; i < ring_results.size(); i++) begin
          if (ring_results[i].tag == tag) begin
            data = ring_results[i].data;
            result_edge = ring_results[i].dsp_edge;
            ring_results.delete(i);
            return;
          end
        end
        if (waited > 200) begin
          fail($sformatf("no data came back for ring read %0d", tag));
          data = 0;
          return;
        end
        waited++;
        @(negedge ring_clk);
      end
    endtask

    // Read one register
    static task ring_read(int address, output int data);
      int tag;
      ring_send_read(address, tag);
      ring_result(tag, data);
    endtask

    // Drain the transmit queue
    static task ring_drain();
      while (transmit_queue.size() > 0) begin
        @(negedge ring_clk);
      end
      repeat (3) @(negedge ring_clk);
    endtask

    // Wait for DSP cycles
    static task wait_cycles(int cycles);
      repeat (cycles) @(posedge clk);
    endtask

    // Command helpers

    // Map RESULT_AT to an edge
    static function int place_command(int result_at, int issue_edge);
      int found;
      int candidate;
      found = -1;
      for (int e = 0; e < epoch_base.size(); e++) begin
        candidate = epoch_base[e] + result_at;
        if (candidate > issue_edge && candidate <= epoch_end[e] && candidate <= dsp_edge) begin
          if (found >= 0) begin
            fail($sformatf("RESULT_AT %0d fits two reset epochs", result_at));
          end
          found = candidate;
        end
      end
      return found;
    endfunction

    // Time of a clk edge
    static function longint edge_time_ps(int g);
      return longint'(clock_low_ps) + longint'(g) * longint'(clock_low_ps + clock_high_ps);
    endfunction

    // The apply edge lies more than 2 ring periods and 3 clk periods after the ring edge that took the
    // COMMAND data word, and at most one clk period later, so exactly one clk edge fits.
    static function int bound_apply_edge(realtime data_time);
      longint earliest_ps;
      longint period_ps;
      period_ps = longint'(clock_low_ps + clock_high_ps);
      earliest_ps = longint'(data_time * 1000.0) + 2 * longint'(ring_period_ns * 1000.0) + 3 * period_ps;
      return int'((earliest_ps - longint'(clock_low_ps)) / period_ps) + 1;
    endfunction

    // Check the apply bound
    static function void check_apply_bound(int index);
      longint data_ps;
      longint delay_ps;
      longint period_ps;
      longint ring_ps;
      period_ps = longint'(clock_low_ps + clock_high_ps);
      ring_ps = longint'(ring_period_ns * 1000.0);
      data_ps = longint'(commands[index].data_time * 1000.0);
      delay_ps = edge_time_ps(commands[index].apply_edge) - data_ps;
      bound_checked++;
      if (delay_ps < bound_min_ps) begin
        bound_min_ps = delay_ps;
      end
      if (delay_ps > bound_max_ps) begin
        bound_max_ps = delay_ps;
      end
      if (commands[index].apply_edge != bound_apply_edge(commands[index].data_time)) begin
        fail($sformatf("command code %0d applied at DSP edge %0d (RESULT_AT %0d), %0.3f ns after the ring edge that took its COMMAND data word; the bound is more than %0.3f ns and at most %0.3f ns",
                       commands[index].code, commands[index].apply_edge, commands[index].result_at,
                       real'(delay_ps) / 1000.0, real'(2 * ring_ps + 3 * period_ps) / 1000.0,
                       real'(2 * ring_ps + 4 * period_ps) / 1000.0));
      end
    endfunction

    // Note a command's clock phase
    static function void note_phase(realtime data_time);
      real phase;
      int bin;
      phase = data_time * 1000.0 - real'(clock_low_ps);
      phase = phase - $floor(phase / real'(clock_low_ps + clock_high_ps)) * real'(clock_low_ps + clock_high_ps);
      bin = int'($floor(phase * 8.0 / real'(clock_low_ps + clock_high_ps)));
      if (bin >= 0 && bin < 8) begin
        phase_bins[bin]++;
      end
    endfunction

    // Write COMMAND. The model waits at the write's edge until the command is placed.
    static task issue_command(int code, output int index);
      command_record_t record;
      record = '{default: 0};
      record.code = code;
      record.state = STATE_PENDING;
      record.issue_edge = dsp_edge;
      record.writes_before = carried_log.size();
      commands.push_back(record);
      commands_since_ring_reset++;
      index = commands.size() - 1;
      ring_write(ADDR_COMMAND, code);
    endtask

    // Poll STATUS until not busy
    static task wait_not_busy(output int status, output int done_edge);
      int first;
      int second;
      int polls;
      ring_send_read(ADDR_STATUS, first);
      ring_send_read(ADDR_STATUS, second);
      polls = 0;
      forever begin
        ring_result(first, status);
        done_edge = result_edge;
        if (!status[0]) begin
          ring_result(second, first);
          return;
        end
        polls++;
        if (polls > 400) begin
          fail("busy never cleared");
          ring_result(second, first);
          return;
        end
        first = second;
        ring_send_read(ADDR_STATUS, second);
      end
    endtask

    // Finish a command and read what it filled. With refused_write, a carried write dropped behind the
    // command must have set refused.
    static task finish_command(int index, bit refused_write = 0);
      int status;
      int tags [8];
      int value;
      int count;
      int done_edge;
      wait_not_busy(status, done_edge);
      commands[index].done_edge = done_edge;
      if (carried_log.size() <= commands[index].writes_before) begin
        fail("the COMMAND write was not taken");
        commands[index].state = STATE_DROPPED;
        return;
      end
      commands[index].carried = carried_log[commands[index].writes_before];
      commands[index].data_edge = carried_edge_log[commands[index].writes_before];
      commands[index].data_time = carried_time_log[commands[index].writes_before];
      if (refused_write) begin
        if (!status[1]) begin
          fail($sformatf("a carried register written while command %0d was busy did not set refused",
                         commands[index].code));
        end
        ring_write(ADDR_STATUS, 2);
      end else if (status[1]) begin
        commands[index].state = STATE_REFUSED;
        ring_write(ADDR_STATUS, 2);
        return;
      end

      // Read RESULT_AT and results
      ring_send_read(ADDR_RESULT_AT, tags[0]);
      count = 1;
      if (commands[index].code == CMD_READBACK) begin
        for (int k = 0; k < K; k++) begin
          ring_send_read(ADDR_READBACK + k, tags[count]);
          count++;
        end
      end
      if (commands[index].code == CMD_CAPTURE_READ) begin
        ring_send_read(ADDR_CAPTURE_LOW, tags[count]);
        ring_send_read(ADDR_CAPTURE_HIGH, tags[count + 1]);
        count += 2;
      end
      ring_result(tags[0], value);
      commands[index].result_at = value;
      for (int i = 1; i < count; i++) begin
        ring_result(tags[i], value);
        if (commands[index].code == CMD_READBACK) begin
          commands[index].readback[i - 1] = value;
        end else if (i == 1) begin
          commands[index].capture_low = value;
        end else begin
          commands[index].capture_high = value;
        end
      end
      commands[index].apply_edge = place_command(commands[index].result_at, commands[index].issue_edge);
      if (commands[index].apply_edge < 0) begin
        fail($sformatf("RESULT_AT %0d of command %0d lies outside the time it was in flight",
                       commands[index].result_at, commands[index].code));
        commands[index].state = STATE_DROPPED;
        return;
      end
      commands[index].state = STATE_APPLIED;
      note_phase(commands[index].data_time);
      check_apply_bound(index);
    endtask

    // Issue and finish a command
    static task run_command(int code, output int index);
      issue_command(code, index);
      finish_command(index);
    endtask

    // Expect a command applied
    static task expect_applied(int code);
      int index;
      run_command(code, index);
      if (commands[index].state != STATE_APPLIED) begin
        fail($sformatf("command %0d was refused", code));
      end
    endtask

    // Common command shorthands
    static task commit();
      expect_applied(CMD_COMMIT);
    endtask

    static task load();
      expect_applied(CMD_LOAD);
    endtask

    static task readback();
      expect_applied(CMD_READBACK);
    endtask

    static task capture();
      expect_applied(CMD_CAPTURE);
    endtask

    static task capture_read(int memory, int word);
      ring_write(ADDR_CAPTURE_ADDR, (memory << 8) | word);
      expect_applied(CMD_CAPTURE_READ);
    endtask

    // Check a capture read sent during a capture. Its RESULT_AT lies inside the capture and its answer after it.
    static function void check_read_in_capture(int index, int capture_index);
      int last_edge;
      if (commands[index].state != STATE_APPLIED || commands[capture_index].state != STATE_APPLIED) begin
        fail("a capture or the capture read sent while it ran was refused");
        return;
      end
      last_edge = commands[capture_index].apply_edge + 511;
      if (commands[index].data_edge > last_edge - 32) begin
        fail($sformatf("the capture read was sent at DSP edge %0d, too late in the capture ending at %0d",
                       commands[index].data_edge, last_edge));
      end
      if (commands[index].apply_edge > last_edge) begin
        fail($sformatf("capture read with RESULT_AT %0d after the end of the capture (last word after %0d)",
                       commands[index].result_at, commands[capture_index].result_at + 511));
      end
      if (commands[index].done_edge <= last_edge) begin
        fail($sformatf("the capture read was answered by DSP edge %0d, before the capture's last word after %0d",
                       commands[index].done_edge, last_edge));
      end
    endfunction

    // Average apply delay, for aiming
    static function int command_latency();
      int total;
      int count;
      total = 0;
      count = 0;
      for (int i = commands.size() - 1; i >= 0 && count < 16; i--) begin
        if (commands[i].state == STATE_APPLIED) begin
          total += commands[i].apply_edge - commands[i].data_edge;
          count++;
        end
      end
      if (count == 0) begin
        return 4;
      end
      return (total + count / 2) / count;
    endfunction

    // Setting helpers

    static function int lags_word(int a0, int b0, int a1, int b1, int a2, int b2, int a3 = 0, int b3 = 0);
      int word;
      int a [4];
      int b [4];
      a = '{a0, a1, a2, a3};
      b = '{b0, b1, b2, b3};
      word = 0;
      for (int k = 0; k < K && k < 4; k++) begin
        word |= ((b[k] << 2) | a[k]) << (4 * k);
      end
      return word;
    endfunction

    static function int taps_word(int i0, int q0, int i1, int q1);
      return ((i0 & 255) << 24) | ((q0 & 255) << 16) | ((i1 & 255) << 8) | (q1 & 255);
    endfunction

    static function int coef_word(int in_phase, int quadrature);
      return ((in_phase & 'h3FFF) << 16) | (quadrature & 'h3FFF);
    endfunction

    // Write the carried settings
    static task configure(int delay, int step, int window, int lags, int freeze, int taps_low,
                             int taps_high);
      ring_write(ADDR_DELAY, delay);
      ring_write(ADDR_STEP, step);
      ring_write(ADDR_WINDOW, window - 1);
      ring_write(ADDR_LAGS, lags);
      ring_write(ADDR_FREEZE, freeze);
      ring_write(ADDR_TAPS_LOW, taps_low);
      ring_write(ADDR_TAPS_HIGH, taps_high);
    endtask

    static task set_coefficients(int c0, int c1, int c2, int c3 = 0);
      int words [4];
      words = '{c0, c1, c2, c3};
      for (int k = 0; k < K && k < 4; k++) begin
        ring_write(ADDR_COEF + k, words[k]);
      end
    endtask

    // Write random coefficients
    static task random_coefficients(int range);
      for (int k = 0; k < K; k++) begin
        ring_write(ADDR_COEF + k, coef_word(int'(ring_random() % (2 * range + 1)) - range,
                                            int'(ring_random() % (2 * range + 1)) - range));
      end
    endtask

    // Draw random path taps
    static function int random_taps();
      return int'(ring_random());
    endfunction

    // Reset helpers

    // Wait for the DSP domain
    static task wait_dsp_ready();
      int status;
      int tries;
      tries = 0;
      forever begin
        ring_read(ADDR_STATUS, status);
        if (!status[3]) begin
          break;
        end
        tries++;
        if (tries > 100) begin
          fail("dsp_in_reset stayed set");
          break;
        end
      end
      ring_write(ADDR_STATUS, 6);
      ring_read(ADDR_STATUS, status);
      if (status[3:1] != 0) begin
        fail($sformatf("STATUS %0h after clearing refused and dsp_reset", status));
      end
    endtask

    // Pulse the DSP reset
    static task dsp_reset(real width_ns);
      @(negedge clk);
      rst_n = 0;
      #(width_ns);
      rst_n = 1;
    endtask

    // Offer transfers on both inputs at the last reset edge and at the first edge after it. y_out shows a
    // west register that takes its first transfer an edge early or late. The south register's first
    // transfer reaches no port, because freeze is set and no capture runs.
    static task check_first_transfer();
      wait_cycles(4);
      if (!last_reset_x_valid || !last_reset_obs_valid || !first_x_valid || !first_obs_valid) begin
        fail("no transfer was offered at the last DSP reset edge or at the first edge after it");
      end else begin
        first_transfers_offered++;
      end
    endtask

    // Report progress
    static function void progress(string message);
      $display("%0.1f ns, edge %0d, %0d mismatches: %s", $realtime, dsp_edge, errors, message);
    endfunction

    // Pulse the ring reset
    static task ring_reset(real width_ns);
      @(negedge ring_clk);
      ring_rst_n = 0;
      #(width_ns);
      ring_rst_n = 1;
    endtask

    // Start from power-up
    static task start_run();
      #25.0;
      @(negedge ring_clk);
      ring_rst_n = 1;
      @(negedge clk);
      rst_n = 1;
      wait_cycles(30);
      wait_dsp_ready();
    endtask

    // Set full traffic
    static task full_traffic(int source = SOURCE_RANDOM);
      x_source = source;
      x_valid_percent = 100;
      obs_valid_percent = 100;
    endtask

    // Check the register map
    static task check_register_map(bit after_reset);
      int value;
      int tags [256];
      for (int address = 0; address < 256; address++) begin
        ring_send_read(address, tags[address]);
      end
      for (int address = 0; address < 256; address++) begin
        ring_result(tags[address], value);
        if (after_reset && !shadow.is_static(address) && value != 0) begin
          fail($sformatf("register %02h reads %08h after a ring reset", address, value));
        end
      end
    endtask

    // Test steps

    // Run the sustained workload
    static task test_workload();
      full_traffic(SOURCE_TONE);
      obs_source = SOURCE_FEEDBACK;
      obs_delay = 120;
      configure(120, 14, 256, lags_word(0, 0, 1, 0, 0, 1, 2, 2), 0, taps_word(64, 0, 12, -6),
                taps_word(-3, 2, 1, 0));
      set_coefficients(coef_word(-300, 40), coef_word(60, -25), coef_word(12, 7), coef_word(-20, 9));
      commit();
      load();
      wait_cycles(200);
      progress("sustained traffic with adaptation");
      measuring = 1;
      for (int i = 0; i < 12; i++) begin
        wait_cycles(2500);
        readback();
      end
      measuring = 0;
    endtask

    // Test lags and rounding
    static task test_lags();
      int config_index;
      logic [31:0] power_max;
      logic [31:0] power_half;
      int values [8];

      // Drive basis ties
      progress("rounding ties of the terms and of the output");
      x_valid_percent = 0;
      obs_valid_percent = 100;
      configure(20, 12, 256, lags_word(0, 1, 0, 1, 0, 1), 1, taps_word(40, -20, 0, 0), 0);
      set_coefficients(coef_word(-4000, 3000), coef_word(3, -2), coef_word(-1, 5));
      commit();
      load();
      power_max = {16'h8000, 16'h8000};
      power_half = {16'h8000, 16'h0000};
      values = '{16, 48, -16, -48, 17, -17, 15, -15};
      for (int i = 0; i < 8; i++) begin
        x_queue.push_back(power_max);
        x_queue.push_back({16'(values[i]), 16'(values[7 - i])});
        x_queue.push_back(power_half);
        x_queue.push_back({16'(2 * values[i]), 16'(-2 * values[i])});
      end

      // A power rounded first would make 32767 after 1025 a term of 0, not 1.
      x_queue.push_back({16'd1025, 16'd0});
      x_queue.push_back({16'd32767, 16'd0});
      x_queue.push_back({16'd0, 16'd1025});
      x_queue.push_back({16'd32767, 16'd32767});
      x_queue.push_back({16'd1025, 16'd0});
      x_queue.push_back({-16'sd32767, 16'd0});

      // Drive output ties
      for (int c = 1; c <= 3; c += 2) begin
        wait_cycles(60);
        configure(20, 12, 256, lags_word(0, 0, 0, 0, 0, 0), 1, taps_word(40, -20, 0, 0), 0);
        set_coefficients(coef_word(c, 0), 0, 0);
        commit();
        load();
        for (int i = 0; i < 4; i++) begin
          x_queue.push_back({16'd16384, 16'd0});
          x_queue.push_back({16'd0, 16'd16384});
          x_queue.push_back({-16'sd16384, 16'd0});
          x_queue.push_back({16'd0, -16'sd16384});
        end
      end
      wait_cycles(60);

      // Sweep sixteen lag settings
      progress("every lag pair on every term, with gaps in both valids");
      x_valid_percent = 85;
      obs_valid_percent = 85;
      for (config_index = 0; config_index < 16; config_index++) begin
        int a [4];
        int b [4];
        for (int k = 0; k < 4; k++) begin
          a[k] = (config_index + k) % 4;
          b[k] = (config_index / 4 + 2 * k) % 4;
        end
        configure(20 + config_index, 10, 256, lags_word(a[0], b[0], a[1], b[1], a[2], b[2], a[3], b[3]), 0,
                  random_taps(), random_taps());
        random_coefficients(6000);
        commit();
        load();
        wait_cycles(500);
        readback();
      end
    endtask

    // Test delays and captures
    static task test_align();
      int delays [8];
      full_traffic();
      x_valid_percent = 95;
      obs_valid_percent = 95;
      obs_source = SOURCE_FEEDBACK;
      delays = '{16, 17, 101, 256, 257, 301, 510, 511};
      random_coefficients(600);
      load();
      for (int i = 0; i < 8; i++) begin
        progress($sformatf("delay %0d", delays[i]));
        obs_delay = delays[i];
        configure(delays[i], 12 + i % 3, 256, lags_word(i % 4, (i + 1) % 4, 0, 0, 3, 2), 0,
                  taps_word(70, -10, 20, 5), taps_word(-8, 3, 2, -1));
        commit();
        wait_cycles(delays[i] + 300);
        readback();
        capture();
        wait_cycles(520);
        for (int w = 0; w < 256; w += 37) begin
          capture_read(0, w);
          capture_read(1, w);
        end
        wait_cycles(300);
        readback();
      end
    endtask

    // Capture at both delay limits
    static task test_capture();
      int delays [2];
      int first;
      int index;
      full_traffic();
      obs_source = SOURCE_FEEDBACK;
      delays = '{16, 511};
      random_coefficients(400);
      load();
      for (int i = 0; i < 2; i++) begin
        progress($sformatf("capture at delay %0d, every word of both memories", delays[i]));
        obs_delay = delays[i];
        configure(delays[i], 13, 256, lags_word(1, 0, 0, 2, 3, 3), 0, taps_word(50, 8, -12, 3),
                  taps_word(4, -2, 0, 1));
        commit();
        wait_cycles(delays[i] + 400);
        readback();

        // Read during the capture
        capture();
        first = commands.size() - 1;
        ring_write(ADDR_CAPTURE_ADDR, 255);
        run_command(CMD_CAPTURE_READ, index);
        check_read_in_capture(index, first);
        for (int w = 0; w < 256; w++) begin
          capture_read(0, w);
          capture_read(1, w);
        end

        // Compare with a later read
        capture_read(0, 255);
        if (commands[commands.size() - 1].capture_low != commands[index].capture_low ||
            commands[commands.size() - 1].capture_high != commands[index].capture_high) begin
          fail("the capture read that waited returned other data than a later read");
        end
        readback();
      end
    endtask

    // Test windows and saturation
    static task test_window();
      // Saturate the output both ways
      progress("windows of 256 samples with saturating outputs");
      full_traffic();
      x_shift = -1;
      configure(24, 0, 256, lags_word(0, 0, 1, 1, 2, 3, 3, 2), 0, taps_word(127, -128, 0, 0), 0);
      set_coefficients(coef_word(8191, -8192), coef_word(-8192, 8191), coef_word(5000, 5000),
                       coef_word(-5000, 3000));
      commit();
      load();
      wait_cycles(1500);
      readback();

      // The accumulator reaches 2^36 with b = -1024 and f = (-512, -512) on each of 65,536 samples.
      progress("a window of 65,536 samples with the largest products");
      x_source = SOURCE_CONSTANT;
      x_constant = {16'h8000, 16'h8000};
      obs_source = SOURCE_CONSTANT;
      obs_constant = {16'h7FFF, 16'h7FFF};
      configure(40, 0, 65536, 0, 0, taps_word(-128, 0, 0, 0), 0);
      set_coefficients(coef_word(100, -100), coef_word(0, 0), coef_word(-1, 1));
      commit();
      load();
      wait_cycles(30000);
      readback();
      wait_cycles(35700);
      readback();
      $display("largest accumulator part %0d", model.peak_accumulator);
      if (model.peak_accumulator != 64'd68719476736) begin
        fail($sformatf("the accumulator run reached %0d, not 2^36", model.peak_accumulator));
      end

      // Saturate the output upwards
      x_source = SOURCE_RANDOM;
      wait_cycles(400);
      readback();
      $display("output parts saturated: I high %0d, I low %0d, Q high %0d, Q low %0d; coefficient parts %0d",
               model.part_saturations[0], model.part_saturations[1], model.part_saturations[2],
               model.part_saturations[3], model.coefficient_saturations);
      if (model.part_saturations[0] == 0 || model.part_saturations[1] == 0 || model.part_saturations[2] == 0 ||
          model.part_saturations[3] == 0 || model.coefficient_saturations == 0) begin
        fail("the run did not saturate both output parts both ways and a coefficient");
      end
      freeze_in_window();
    endtask

    // Estimate a data word's DSP edge
    static function int dsp_edge_at(real now_ns, int lead);
      real when_ps;
      when_ps = (now_ns + real'(lead + 2) * ring_period_ns) * 1000.0 - real'(clock_low_ps);
      return int'($floor(when_ps / real'(clock_low_ps + clock_high_ps)));
    endfunction

    // Meet an update in flight
    static task hit_update(int code, int target, bit trim_x = 0);
      int end_edge;
      int latency;
      int lead;
      int estimate;
      int shift;
      real now_ns;
      int index;

      // Predict the next window end
      ring_drain();
      while (model_edge <= dsp_edge - 1) begin
        @(posedge clk);
      end
      @(posedge ring_clk);
      end_edge = model_edge - 1 + model.edges_to_window_end();
      if (model.update_edge >= 0) begin
        end_edge = model.update_edge - 4 + model.window;
      end
      latency = command_latency();
      now_ns = $realtime;

      // Trim the window with missing observations, or with invalid inputs, which reach the adds D + 11 edges
      // later and need a longer lead.
      lead = trim_x ? 8 : 6;
      while (dsp_edge_at(now_ns, lead) + latency > end_edge + target + 4) begin
        end_edge += model.window;
      end
      forever begin
        estimate = dsp_edge_at(now_ns, lead);
        if (estimate + latency >= end_edge + target) begin
          break;
        end
        lead++;
      end
      shift = estimate + latency - end_edge - target;
      if (trim_x) begin
        x_skip = shift;
      end else begin
        obs_skip = shift;
      end
      repeat (lead) @(posedge ring_clk);
      issue_command(code, index);
      finish_command(index);
      wait_cycles(20);
    endtask

    static task test_commands();
      int held_coefficient;
      int attempts;
      int covered_phases;
      bit covered;
      full_traffic();
      obs_source = SOURCE_FEEDBACK;
      obs_delay = 40;
      configure(40, 11, 256, lags_word(0, 0, 2, 1, 1, 3), 0, taps_word(60, 10, -15, 4),
                taps_word(3, -2, 1, 1));
      random_coefficients(300);
      commit();
      load();
      wait_cycles(1200);
      for (int i = 0; i < 6; i++) begin
        readback();
      end

      // Commit taps and freeze
      progress("commit of new taps and freeze after adaptation");
      ring_write(ADDR_TAPS_LOW, taps_word(-40, 22, 9, -9));
      ring_write(ADDR_FREEZE, 1);
      commit();
      readback();
      held_coefficient = commands[commands.size() - 1].readback[0];
      wait_cycles(900);
      readback();
      if (commands[commands.size() - 1].readback[0] != held_coefficient) begin
        fail("a coefficient moved while frozen");
      end
      ring_write(ADDR_FREEZE, 0);
      commit();
      wait_cycles(700);
      readback();

      // Aim commands at window ends
      progress("loads, commits and readbacks around window ends");
      attempts = 0;
      covered = 0;
      while (!covered && attempts < 90) begin
        int target;
        int code;
        target = attempts % 7 - 1;
        code = (attempts / 7) % 3;
        if (code == 0) begin
          random_coefficients(300);
          hit_update(CMD_LOAD, target);
        end else if (code == 1) begin
          ring_write(ADDR_TAPS_HIGH, random_taps());
          ring_write(ADDR_LAGS, int'(ring_random()));
          hit_update(CMD_COMMIT, target);
          wait_cycles(60);
        end else begin
          hit_update(CMD_READBACK, target + 1);
        end
        attempts++;
        covered = 1;
        for (int offset = 0; offset <= 5; offset++) begin
          if (!hit_commit[offset] || !hit_load[offset]) begin
            covered = 0;
          end
        end
        for (int offset = 3; offset <= 5; offset++) begin
          if (!hit_readback[offset]) begin
            covered = 0;
          end
        end
      end
      $display("window offsets hit: commit %0b%0b%0b%0b%0b%0b load %0b%0b%0b%0b%0b%0b readback %0b%0b%0b after %0d tries",
               hit_commit[0], hit_commit[1], hit_commit[2], hit_commit[3], hit_commit[4], hit_commit[5],
               hit_load[0], hit_load[1], hit_load[2], hit_load[3], hit_load[4], hit_load[5],
               hit_readback[3], hit_readback[4], hit_readback[5], attempts);
      if (!covered) begin
        fail("commands did not meet every offset from a window end");
      end

      // Check the phase spread
      covered_phases = 0;
      foreach (phase_bins[i]) begin
        if (phase_bins[i] > 0) begin
          covered_phases++;
        end
      end
      if (covered_phases < 6) begin
        fail($sformatf("commands crossed at only %0d of 8 phases of the clk period", covered_phases));
      end
    endtask

    // Test each reset alone
    static task test_resets();
      int status;
      int index;
      int value;
      full_traffic();
      obs_source = SOURCE_FEEDBACK;

      // DSP reset at D = 100
      obs_delay = 100;
      configure(100, 12, 256, lags_word(1, 0, 0, 2, 2, 1), 0, taps_word(55, -7, 10, 2), taps_word(-2, 1, 0, 0));
      random_coefficients(500);
      commit();
      load();
      wait_cycles(900);
      progress("DSP reset of 12 ns at D = 100");
      dsp_reset(12.0);
      check_first_transfer();
      wait_cycles(16);
      ring_read(ADDR_STATUS, status);
      if (!status[2]) begin
        fail("STATUS.dsp_reset was not set by a 12 ns DSP reset");
      end
      wait_dsp_ready();
      commit();
      load();
      wait_cycles(900);
      readback();

      // DSP reset at D = 511
      obs_delay = 511;
      ring_write(ADDR_DELAY, 511);
      commit();
      wait_cycles(1200);
      progress("DSP reset of 12 ns at D = 511");
      dsp_reset(12.0);
      check_first_transfer();
      wait_cycles(16);
      wait_dsp_ready();
      commit();
      load();
      capture();
      wait_cycles(530);
      for (int w = 0; w < 256; w += 5) begin
        capture_read(0, w);
      end
      wait_cycles(500);
      readback();

      // Cut captures short by resets
      progress("DSP resets cutting a capture short");
      capture_cut_by_reset(200);
      capture_cut_by_reset(241);

      // Ring reset alone
      progress("ring reset of 12 ns");
      @(negedge ring_clk);
      ring_rst_n = 0;
      #12.0;
      ring_rst_n = 1;
      @(posedge ring_clk);
      @(posedge ring_clk);
      ring_write(ADDR_LAGS, lags_word(3, 3, 2, 2, 1, 1));
      ring_read(ADDR_LAGS, value);
      if (!first_word.frame || first_word.data[31] != 1'b1 || first_word.data[7:0] != ADDR_LAGS) begin
        fail("the first word after the ring reset was not the LAGS header");
      end
      check_register_map(1);
      wait_cycles(700);
      configure(100, 12, 256, lags_word(2, 1, 1, 0, 3, 2), 0, taps_word(55, -7, 10, 2), 0);
      random_coefficients(500);
      commit();
      load();
      wait_cycles(600);
      readback();

      // End resets inside a stream
      progress("ring resets inside a stream of frames");
      for (int position = 0; position < 8; position++) begin
        ring_reset_in_stream(position);
      end

      // Start resets inside a stream
      progress("ring resets starting inside a stream of frames");
      for (int position = 0; position < 8; position++) begin
        ring_reset_start_in_stream(position);
      end

      // Meet commands with ring resets
      progress("ring resets meeting a command in flight");
      ring_write(ADDR_FREEZE, 1);
      commit();
      for (int attempt = 0; attempt < 7; attempt++) begin
        ring_reset_meets_command((attempt < 4) ? CMD_LOAD : CMD_COMMIT, (attempt < 4) ? attempt : attempt - 2);
      end
      configure(100, 12, 256, lags_word(2, 1, 1, 0, 3, 2, 0, 3), 0, taps_word(55, -7, 10, 2), 0);
      random_coefficients(500);
      commit();
      load();

      // Meet commands with DSP resets
      progress("DSP resets meeting commands in flight");
      configure(60, 12, 256, lags_word(1, 1, 2, 0, 0, 3), 0, taps_word(40, 4, -9, 2), 0);
      commit();
      for (int delay_dsp = 0; delay_dsp < 8; delay_dsp++) begin
        ring_write(ADDR_LAGS, lags_word(delay_dsp % 4, 1, 3, 0, 0, 2));
        wait_cycles(200);
        issue_command((delay_dsp % 2) ? CMD_READBACK : CMD_COMMIT, index);
        while (transmit_queue.size() > 0) begin
          @(negedge ring_clk);
        end
        #(real'(delay_dsp) * 1.6);
        dsp_reset(12.0);
        finish_command(index);
        $display("  command %0d with a DSP reset %0.1f ns after its write: state %0d (1 applied, 2 refused)",
                 commands[index].code, real'(delay_dsp) * 1.6, commands[index].state);
        wait_cycles(30);
        wait_dsp_ready();
        ring_write(ADDR_FREEZE, 0);
        commit();
        load();
      end

      // Hold a long DSP reset
      progress("DSP reset of 150 ns");
      wait_cycles(300);
      @(negedge clk);
      rst_n = 0;
      #40.0;
      ring_read(ADDR_STATUS, status);
      if (status[3:2] != 2'b11) begin
        fail($sformatf("STATUS %0h during a DSP reset", status));
      end
      run_command(CMD_READBACK, index);
      if (commands[index].state != STATE_REFUSED) begin
        fail("a command was taken while the DSP domain was in reset");
      end
      ring_write(ADDR_STATUS, 4);
      ring_read(ADDR_STATUS, status);
      if (!status[2]) begin
        fail("dsp_reset cleared while its cause was present");
      end
      ring_write(ADDR_DELAY, 333);
      ring_read(ADDR_DELAY, value);
      #100.0;
      @(negedge clk);
      rst_n = 1;
      wait_cycles(20);
      wait_dsp_ready();
      commit();
      load();
      wait_cycles(800);
      readback();

      // Reset after command counts
      reset_after_commands();
    endtask

    // Cut a capture by reset
    static task capture_cut_by_reset(int offset);
      int index;
      int apply_edge;
      int reset_edge;
      int first_lost;
      ring_drain();
      wait_cycles(600);
      issue_command(CMD_CAPTURE, index);
      while (carried_log.size() <= commands[index].writes_before) begin
        @(negedge clk);
      end
      apply_edge = bound_apply_edge(carried_time_log[commands[index].writes_before]);
      reset_edge = apply_edge + offset;

      // The task lowers rst_n after the next falling edge, so the reset is sampled at reset_edge - 2.
      while (dsp_edge < reset_edge - RESET_DELAY_EDGES - 2) begin
        @(negedge clk);
      end
      dsp_reset(12.0);
      finish_command(index);
      if (commands[index].state != STATE_APPLIED) begin
        fail("the capture cut short by a DSP reset was refused");
      end
      if (!dsp_reset_at(reset_edge) || dsp_reset_at(reset_edge - 1)) begin
        fail($sformatf("the DSP reset did not take hold at edge %0d, %0d edges after the capture's apply edge",
                       reset_edge, offset));
      end
      wait_cycles(20);
      wait_dsp_ready();

      // Word w stays written when C + 2w + 1 is at most the edge that first sampled rst_n low.
      first_lost = (offset - 1) / 2;
      $display("  capture cut %0d edges after its apply edge: words 0 to %0d written, the rest as before", offset,
               first_lost - 1);
      for (int w = first_lost - 2; w <= first_lost + 1; w++) begin
        capture_read(0, w);
        capture_read(1, w);
      end
    endtask

    // Ring reset behind a command
    static task ring_reset_meets_command(int code, int delay_ring);
      int index;
      int check;
      int value;
      int status;
      int taken;

      // Write visible new values
      if (code == CMD_LOAD) begin
        random_coefficients(3000);
      end else begin
        ring_write(ADDR_LAGS, int'(ring_random()));
        ring_write(ADDR_TAPS_LOW, random_taps());
      end
      ring_drain();

      // Keep x_in valid, so that y_out shows the apply edge that the bound gives in place of RESULT_AT.
      issue_command(code, index);
      while (transmit_queue.size() > 0) begin
        @(negedge ring_clk);
      end
      repeat (delay_ring) @(negedge ring_clk);
      ring_reset(12.0);
      repeat (3) @(posedge ring_clk);
      wait_cycles(30);
      ring_drain();

      // Check the dropped answer
      ring_read(ADDR_RESULT_AT, value);
      ring_read(ADDR_STATUS, status);
      if (value != 0 || status != 0) begin
        fail($sformatf("RESULT_AT %0d and STATUS %0h after a ring reset met command %0d", value, status, code));
      end
      check_register_map(1);
      if (carried_log.size() <= commands[index].writes_before) begin
        fail("the COMMAND write before the ring reset was not taken");
        commands[index].state = STATE_DROPPED;
        return;
      end
      commands[index].carried = carried_log[commands[index].writes_before];
      commands[index].data_edge = carried_edge_log[commands[index].writes_before];
      commands[index].data_time = carried_time_log[commands[index].writes_before];

      // Learn whether the load landed
      taken = 1;
      if (code == CMD_LOAD) begin
        issue_command(CMD_READBACK, check);
        finish_command(check);
        for (int k = 0; k < K; k++) begin
          if (commands[check].readback[k] != commands[index].carried.coef[k]) begin
            taken = 0;
          end
        end
        if (!taken) begin
          for (int k = 0; k < K; k++) begin
            if (commands[check].readback[k] != ((ufield(model.coef_i[k], 0, 14) << 16) |
                                                ufield(model.coef_q[k], 0, 14))) begin
              fail($sformatf("READBACK_%0d %08h after a load met a ring reset: neither the old nor the new value",
                             k, commands[check].readback[k]));
            end
          end
        end
      end

      // Two ring cycles after its write the DSP domain has surely taken the command.
      if (!taken && delay_ring >= 2) begin
        fail($sformatf("command %0d lost its effect to a ring reset %0d ring cycles after its write", code,
                       delay_ring));
      end
      if (taken) begin
        $display("  command %0d met a ring reset %0d ring cycles after its write: taken", code, delay_ring);
      end else begin
        $display("  command %0d met a ring reset %0d ring cycles after its write: not taken", code, delay_ring);
      end
      if (taken) begin
        commands[index].apply_edge = bound_apply_edge(commands[index].data_time);
        commands[index].state = STATE_APPLIED;
      end else begin
        commands[index].state = STATE_DROPPED;
      end
    endtask

    // End a reset mid-stream
    static task ring_reset_in_stream(int position);
      int value;
      int stream_start;
      int release_edge;

      // Queue four frames three times. The first data word looks like a COMMAND header, and the STATUS
      // address would make a commit code.
      @(posedge ring_clk);
      stream_start = ring_edge + 1;
      for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
        transmit_queue.push_back('{frame: 1, data: header(1, 2, ADDR_DELAY), tag: 0, drop: 0});
        transmit_queue.push_back('{frame: 0, data: 32'h8000_0002, tag: 0, drop: 0});
        transmit_queue.push_back('{frame: 1, data: header(0, 0, ADDR_STATUS), tag: 0, drop: 0});
        transmit_queue.push_back('{frame: 0, data: 32'h8000_0001, tag: 0, drop: 0});
        transmit_queue.push_back('{frame: 1, data: header(1, 0, ADDR_LAGS), tag: 0, drop: 0});
        transmit_queue.push_back('{frame: 0, data: int'(ring_random()), tag: 0, drop: 0});
        transmit_queue.push_back('{frame: 1, data: header(0, 3, ADDR_ID), tag: 0, drop: 0});
        transmit_queue.push_back('{frame: 0, data: 32'h8000_0004, tag: 0, drop: 0});
      end

      // Word w of the stream is taken at edge stream_start + w, and the first edge after the reset is E + 2.
      release_edge = stream_start + 8 + position - 2;
      while (ring_edge < release_edge - 4) begin
        @(posedge ring_clk);
      end
      @(negedge ring_clk);
      ring_rst_n = 0;
      #12.0;
      ring_rst_n = 1;
      ring_drain();

      if (first_word.frame) begin
        $display("  ring reset ended at stream word %0d, a header", 8 + position);
      end else begin
        $display("  ring reset ended at stream word %0d, a data word", 8 + position);
      end

      // Check later frames and registers
      ring_results.delete();
      check_register_map(0);
      ring_read(ADDR_RESULT_AT, value);
      if (value != 0) begin
        fail($sformatf("RESULT_AT %0d after a ring reset with no command", value));
      end
      ring_read(ADDR_STATUS, value);
      if (value != 0) begin
        fail($sformatf("STATUS %0h after a ring reset in a stream (position %0d)", value, position));
      end
      readback();
    endtask

    // Write carried registers while busy
    static task busy_refusals();
      int addresses [$];
      int address;
      int index;
      int value;
      for (int a = ADDR_DELAY; a <= ADDR_CAPTURE_ADDR; a++) begin
        addresses.push_back(a);
      end
      for (int k = 0; k < K; k++) begin
        addresses.push_back(ADDR_COEF + k);
      end

      // The answer crosses two ring flip-flops, so busy is still set when that frame's write lands.
      for (int i = 0; i < addresses.size(); i++) begin
        for (int code = CMD_COMMIT; code <= CMD_CAPTURE_READ; code++) begin
          address = addresses[(i + code) % addresses.size()];
          issue_command(code, index);
          ring_write(address, int'(ring_random()), 0, 1);
          finish_command(index, 1);
          if (commands[index].state != STATE_APPLIED) begin
            fail($sformatf("command %0d with a carried write behind it was not applied", code));
          end
          ring_read(address, value);
        end
      end
    endtask

    // Aim a command
    static task issue_at(int code, int target_edge, output int index);
      int latency;
      ring_drain();
      latency = command_latency();
      @(posedge ring_clk);
      while (dsp_edge_at($realtime, 0) + latency < target_edge) begin
        @(posedge ring_clk);
      end
      issue_command(code, index);
      finish_command(index);
    endtask

    // Commit at a window count
    static task commit_in_window(int count, output int index);
      int target;
      ring_drain();
      while (model_edge <= dsp_edge - 1) begin
        @(posedge clk);
      end
      target = model_edge + count - model.count;
      if (target < dsp_edge + 60) begin
        target += model.window;
      end
      issue_at(CMD_COMMIT, target, index);

      // Wait for the model
      while (model_edge <= commands[index].apply_edge) begin
        @(posedge clk);
      end
    endtask

    // Find the N-th counted sample after a commit at edge C from the port records. The terms of a sample
    // added at C + 5 to C + D + 7 leave the buffers zeroed by the commit's fill rule.
    static function int window_end_after(int commit_edge, int delay, int window);
      int counted;
      counted = 0;
      for (int add_edge = commit_edge + 1; add_edge <= dsp_edge; add_edge++) begin
        if (add_edge >= commit_edge + 5 && add_edge <= commit_edge + delay + 7) begin
          continue;
        end
        if (record_x_valid[(add_edge - delay - 11) & RECORD_MASK] && record_obs_valid[(add_edge - 11) & RECORD_MASK]) begin
          counted++;
          if (counted == window) begin
            return add_edge;
          end
        end
      end
      return -1;
    endfunction

    // Compare a readback
    static function int check_readback(int index, int words [8], string what);
      int agree;
      agree = 0;
      for (int k = 0; k < K; k++) begin
        if (commands[index].readback[k] != words[k]) begin
          fail($sformatf("READBACK_%0d %s: got %08h, expected %08h", k, what, commands[index].readback[k],
                         words[k]));
        end else begin
          agree++;
        end
      end
      return agree;
    endfunction

    // Compare with the loaded values
    static task readback_loaded(int loaded [8]);
      int agree;
      readback();
      agree = check_readback(commands.size() - 1, loaded, $sformatf("after %0d windows", model.windows_ended));
      $display("  readback after %0d windows and %0d observation gaps: %0d of %0d coefficients as loaded",
               model.windows_ended, gap_bursts, agree, K);
    endtask

    // Check the request toggle's parity
    static function void expect_parity(bit odd);
      if (commands_since_ring_reset % 2 != int'(odd)) begin
        fail($sformatf("the step needs an %s number of commands, but %0d were sent", odd ? "odd" : "even",
                       commands_since_ring_reset));
      end
    endfunction

    // Test observation gaps
    static task test_gaps();
      int loaded [8];
      int windows;
      x_source = SOURCE_LARGE;
      x_valid_percent = 100;
      obs_source = SOURCE_PLANT;
      obs_valid_percent = 100;
      obs_delay = 40;

      // Settle the alignment frozen
      progress("ideal plant at D = 40, nonzero coefficients and taps, step 0");
      configure(40, 0, 256, lags_word(1, 0, 0, 2, 2, 1, 3, 3), 1, taps_word(64, 0, 24, -12),
                taps_word(-9, 7, 5, 3));
      random_coefficients(3000);
      load();
      loaded = '{default: 0};
      for (int k = 0; k < K; k++) begin
        loaded[k] = commands[commands.size() - 1].carried.coef[k];
      end
      commit();
      wait_cycles(100);
      ring_write(ADDR_FREEZE, 0);
      commit();

      // Gaps with zero data
      progress("single and burst observation gaps with zero data");
      gap_percent = 4;
      gap_length_max = 6;
      gap_zero = 1;
      for (int i = 0; i < 6; i++) begin
        wait_cycles(1500);
        readback_loaded(loaded);
      end

      // Gaps with garbage data
      progress("observation gaps with garbage data");
      gap_zero = 0;
      load();
      for (int i = 0; i < 6; i++) begin
        wait_cycles(1500);
        readback_loaded(loaded);
      end

      // Add x gaps, then commit
      progress("gaps in x_in too, then a commit of new taps, lags and step 3");
      x_valid_percent = 85;
      load();
      for (int i = 0; i < 3; i++) begin
        wait_cycles(1500);
        readback_loaded(loaded);
      end
      ring_write(ADDR_TAPS_LOW, taps_word(-50, 30, 17, -21));
      ring_write(ADDR_LAGS, lags_word(3, 2, 1, 1, 0, 3, 2, 0));
      ring_write(ADDR_STEP, 3);
      commit();
      for (int i = 0; i < 6; i++) begin
        wait_cycles(1500);
        readback_loaded(loaded);
      end
      gap_percent = 0;
      windows = model.windows_ended;
      $display("%0d windows ended, %0d observation gaps of %0d cycles in all", windows, gap_bursts, gap_cycles);
      if (windows < 60 || gap_bursts < 1000) begin
        fail($sformatf("only %0d windows and %0d gaps", windows, gap_bursts));
      end
    endtask

    // Freeze in mid-window
    static task freeze_in_window();
      int index;
      int frozen [8];
      int release_edge;
      int predicted;
      int window_end;
      int first_readback;
      int second_readback;
      int offset;
      bit moved;
      bit dropped;
      bit applied;

      progress("freeze set in mid-window at D = 16, N = 256");
      full_traffic();
      x_shift = 2;
      obs_source = SOURCE_FEEDBACK;
      obs_delay = 16;
      configure(16, 12, 256, lags_word(0, 0, 1, 0, 0, 1, 2, 2), 0, taps_word(64, 0, 12, -6),
                taps_word(-3, 2, 1, 0));
      random_coefficients(400);
      load();
      commit();
      wait_cycles(800);

      // Freeze at 200 counted samples
      ring_write(ADDR_FREEZE, 1);
      commit_in_window(200, index);
      $display("  freeze commit applied at edge %0d with %0d counted samples in the model's window",
               commands[index].apply_edge, commands[index].window_count);
      if (commands[index].window_count < 150 || commands[index].window_count > 250) begin
        fail($sformatf("the freeze commit met a window of %0d samples, not about 200", commands[index].window_count));
      end

      // Hold frozen 1,200 cycles
      readback();
      frozen = commands[commands.size() - 1].readback;
      for (int i = 0; i < 3; i++) begin
        wait_cycles(400);
        readback();
        void'(check_readback(commands.size() - 1, frozen, "while frozen"));
      end

      // Release and straddle the update
      progress("freeze released by a commit");
      ring_write(ADDR_FREEZE, 0);
      commit();
      release_edge = commands[commands.size() - 1].apply_edge;
      predicted = release_edge + 16 + 259;
      issue_at(CMD_READBACK, predicted - 3, first_readback);
      readback();
      second_readback = commands.size() - 1;
      wait_cycles(4);
      window_end = window_end_after(release_edge, 16, 256);
      $display("  release at edge %0d, 256th counted sample at edge %0d, readbacks at edges %0d and %0d",
               release_edge, window_end, commands[first_readback].apply_edge, commands[second_readback].apply_edge);
      if (window_end < 0 || window_end != model.window_end) begin
        fail($sformatf("first window after the release ends at edge %0d by the port records, %0d in the model",
                       window_end, model.window_end));
      end
      if (commands[first_readback].apply_edge > window_end + 4 || commands[first_readback].apply_edge < window_end - 40) begin
        fail($sformatf("the readback at edge %0d missed the update at edge %0d", commands[first_readback].apply_edge,
                       window_end + 4));
      end
      void'(check_readback(first_readback, frozen, "just before the first full window after the release ended"));
      if (commands[second_readback].apply_edge <= window_end + 4) begin
        fail($sformatf("the second readback at edge %0d came before the update at edge %0d",
                       commands[second_readback].apply_edge, window_end + 4));
      end
      moved = 0;
      for (int k = 0; k < K; k++) begin
        if (commands[second_readback].readback[k] != frozen[k]) begin
          moved = 1;
        end
      end
      if (!moved) begin
        fail("no coefficient moved after the first full window after the release");
      end

      // Freeze just after window ends
      progress("freeze commits just after a window end");
      dropped = 0;
      applied = 0;
      for (int attempt = 0; attempt < 24 && !(dropped && applied); attempt++) begin
        ring_write(ADDR_FREEZE, 1);
        hit_update(CMD_COMMIT, dropped ? 6 + attempt % 3 : 1 + attempt % 4, 1);
        index = commands.size() - 1;
        offset = commands[index].window_offset;
        if (offset >= 1 && offset <= 4) begin
          $display("  freeze commit at window end + %0d: update dropped", offset);
          dropped = 1;
        end else if (offset > 4) begin
          $display("  freeze commit at window end + %0d: update applied", offset);
          applied = 1;
        end
        readback();
        wait_cycles(300);
        readback();
        ring_write(ADDR_FREEZE, 0);
        commit();
        wait_cycles(400);
      end
      if (!dropped || !applied) begin
        fail("freeze commits did not meet both a dropped and an applied update");
      end
    endtask

    // Watch busy over a reset
    static task dsp_reset_watching_busy(int result_at);
      int tags [32];
      int status;
      int value;
      bit seen;
      ring_drain();
      for (int i = 0; i < 32; i++) begin
        ring_send_read(ADDR_STATUS, tags[i]);
      end
      repeat (8) @(posedge ring_clk);
      dsp_reset(12.0);
      seen = 0;
      for (int i = 0; i < 32; i++) begin
        ring_result(tags[i], status);
        if (status[0]) begin
          fail($sformatf("busy set around a DSP reset alone, %0d commands after the ring reset",
                         commands_since_ring_reset));
        end
        if (status[3]) begin
          seen = 1;
        end
      end
      if (!seen) begin
        fail("STATUS never showed the DSP domain in reset");
      end
      ring_read(ADDR_RESULT_AT, value);
      if (value != result_at) begin
        fail($sformatf("RESULT_AT went from %0d to %0d over a DSP reset alone", result_at, value));
      end
      wait_dsp_ready();
    endtask

    // Expect zero coefficients
    static task expect_zero_coefficients(int reads);
      int zero [8];
      zero = '{default: 0};
      for (int i = 0; i < reads; i++) begin
        readback();
        void'(check_readback(commands.size() - 1, zero, "after a DSP reset"));
        wait_cycles(500);
      end
    endtask

    // Reset after odd, even commands
    static task reset_after_commands();
      int result_at;
      int value;
      full_traffic();
      obs_source = SOURCE_FEEDBACK;
      obs_delay = 60;

      // Clear the request toggle
      progress("DSP reset alone after an odd number of commands, the last a load");
      ring_reset(12.0);
      repeat (4) @(posedge ring_clk);
      ring_drain();
      configure(60, 12, 256, lags_word(1, 0, 2, 1, 0, 3, 3, 2), 1, taps_word(50, -6, 11, 3),
                taps_word(-4, 2, 1, -1));
      commit();
      readback();
      random_coefficients(2500);
      load();
      expect_parity(1);
      wait_cycles(300);
      ring_read(ADDR_RESULT_AT, result_at);
      random_coefficients(3500);
      dsp_reset_watching_busy(result_at);
      expect_zero_coefficients(2);

      // End with an unfrozen commit
      progress("DSP reset alone after an odd number of commands, the last a commit without freeze");
      configure(60, 11, 256, lags_word(2, 1, 1, 0, 3, 2, 0, 1), 0, taps_word(64, 0, 12, -6),
                taps_word(-3, 2, 1, 0));
      random_coefficients(300);
      load();
      commit();
      expect_parity(1);
      wait_cycles(1000);
      ring_read(ADDR_RESULT_AT, result_at);
      ring_write(ADDR_DELAY, 200);
      ring_write(ADDR_TAPS_LOW, taps_word(-70, 20, 5, 5));
      dsp_reset_watching_busy(result_at);
      expect_zero_coefficients(3);

      // Repeat after an even count
      progress("DSP reset alone after an even number of commands, the last a commit without freeze");
      configure(60, 11, 256, lags_word(3, 3, 0, 1, 1, 2, 2, 0), 0, taps_word(60, 8, -10, 4),
                taps_word(2, -2, 0, 1));
      random_coefficients(300);
      load();
      commit();
      expect_parity(0);
      wait_cycles(1000);
      ring_read(ADDR_RESULT_AT, result_at);
      ring_write(ADDR_DELAY, 300);
      ring_write(ADDR_STEP, 5);
      dsp_reset_watching_busy(result_at);
      expect_zero_coefficients(3);

      // Ring reset while adapting
      progress("ring reset alone after an odd number of commands, adaptation running");
      configure(60, 12, 256, lags_word(1, 1, 2, 2, 3, 0, 0, 3), 0, taps_word(64, -4, 10, 2),
                taps_word(-2, 1, 1, 0));
      random_coefficients(300);
      load();
      commit();
      expect_parity(1);
      wait_cycles(800);
      ring_reset(12.0);
      repeat (4) @(posedge ring_clk);
      ring_drain();
      ring_read(ADDR_RESULT_AT, value);
      if (value != 0) begin
        fail($sformatf("RESULT_AT %0d after a ring reset alone", value));
      end
      ring_read(ADDR_STATUS, value);
      if (value != 0) begin
        fail($sformatf("STATUS %0h after a ring reset alone", value));
      end
      wait_cycles(600);

      // Place the next command
      configure(60, 12, 256, lags_word(1, 1, 2, 2, 3, 0, 0, 3), 0, taps_word(64, -4, 10, 2),
                taps_word(-2, 1, 1, 0));
      commit();
      readback();
      wait_cycles(800);
      readback();
    endtask

    // Start a reset mid-stream
    static task ring_reset_start_in_stream(int position);
      int stream_start;
      int sample_edge;
      int forwarded;
      int word;
      int value;

      ring_write(ADDR_LAGS, int'(ring_random()) | 1);
      ring_drain();

      // Queue four frames, three times
      @(posedge ring_clk);
      #0.1;
      stream_start = ring_edge + 1;
      for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
        transmit_queue.push_back('{frame: 1, data: header(1, 2, ADDR_DELAY), tag: 0, drop: 0});
        transmit_queue.push_back('{frame: 0, data: 32'h8000_0002, tag: 0, drop: 0});
        transmit_queue.push_back('{frame: 1, data: header(0, 0, ADDR_LAGS), tag: 0, drop: 0});
        transmit_queue.push_back('{frame: 0, data: int'(ring_random()), tag: 0, drop: 0});
        transmit_queue.push_back('{frame: 1, data: header(1, 0, ADDR_TAPS_LOW), tag: 0, drop: 0});
        transmit_queue.push_back('{frame: 0, data: int'(ring_random()), tag: 0, drop: 0});
        transmit_queue.push_back('{frame: 1, data: header(0, 3, ADDR_ID), tag: 0, drop: 0});
        transmit_queue.push_back('{frame: 0, data: 32'h8000_0004, tag: 0, drop: 0});
      end

      // Word w leaves after edge stream_start + w + 1, so sample the reset low first at stream_start + w.
      word = 8 + position;
      sample_edge = stream_start + word;
      while (ring_edge < sample_edge - 1) begin
        @(posedge ring_clk);
        #0.1;
      end
      forwarded = reset_words_forwarded;
      @(negedge ring_clk);
      ring_rst_n = 0;
      #12.0;
      ring_rst_n = 1;
      ring_drain();

      // Check placement and finished frame
      if (ring_reset_at(sample_edge + 1) || !ring_reset_at(sample_edge + 2)) begin
        fail($sformatf("the ring reset did not take effect at ring edge %0d", sample_edge + 2));
      end
      if (reset_words_forwarded - forwarded != ((position % 2 == 0) ? 1 : 0)) begin
        fail($sformatf("%0d words forwarded in the ring reset with stream word %0d on ring_out",
                       reset_words_forwarded - forwarded, word));
      end
      if (position % 2 == 0) begin
        $display("  ring reset with stream word %0d, a header, on ring_out: %0d word forwarded in reset", word,
                 reset_words_forwarded - forwarded);
      end else begin
        $display("  ring reset with stream word %0d, a data word, on ring_out: %0d words forwarded in reset", word,
                 reset_words_forwarded - forwarded);
      end

      // Check registers and a command
      ring_results.delete();
      check_register_map(1);
      ring_read(ADDR_STATUS, value);
      if (value != 0) begin
        fail($sformatf("STATUS %0h after a ring reset in a stream (position %0d)", value, position));
      end
      readback();
    endtask

    // Test the register ring
    static task test_ring();
      int value;
      int status;
      int index;
      int first;
      int codes [3];
      full_traffic();
      obs_source = SOURCE_RANDOM;

      // Write and read every address
      progress("register map");
      check_register_map(1);
      for (int address = 0; address < 256; address++) begin
        if (address != ADDR_COMMAND && address != ADDR_STATUS) begin
          ring_write(address, int'(ring_random()));
          ring_read(address, value);
        end
      end
      check_register_map(0);

      // Check DELAY and WINDOW clamps
      for (int v = 0; v < 20; v++) begin
        ring_write(ADDR_DELAY, v);
        ring_read(ADDR_DELAY, value);
      end
      ring_write(ADDR_DELAY, 32'hFFFF_FFFF);
      ring_read(ADDR_DELAY, value);
      ring_write(ADDR_DELAY, 32'h0000_0200);
      ring_read(ADDR_DELAY, value);
      foreach (codes[i]) begin
        codes[i] = (i == 0) ? 0 : ((i == 1) ? 254 : 32'h0001_0000);
        ring_write(ADDR_WINDOW, codes[i]);
        ring_read(ADDR_WINDOW, value);
      end
      ring_write(ADDR_WINDOW, 255);
      ring_read(ADDR_WINDOW, value);

      // Send every hop count
      progress("frames for every hop count");
      for (int hop = 0; hop < 16; hop++) begin
        ring_write(ADDR_DELAY, 100 + hop, hop);
        ring_write(ADDR_LAGS, int'(ring_random()), hop);
        ring_send_read(ADDR_DELAY, first, hop);
        if (hop == 0) begin
          ring_result(first, value);
        end
        ring_read(ADDR_DELAY, value);
      end
      ring_drain();
      ring_results.delete();

      // Cut frames with headers
      progress("headers where data words were due");
      for (int i = 0; i < 5; i++) begin
        logic [31:0] cut;
        case (i)
          0: cut = header(1, 0, ADDR_DELAY);
          1: cut = header(1, 0, ADDR_COMMAND);
          2: cut = header(0, 0, ADDR_LAGS);
          3: cut = header(1, 5, ADDR_COMMAND);
          default: cut = header(1, 0, ADDR_FREEZE);
        endcase
        transmit_queue.push_back('{frame: 1, data: cut, tag: 0, drop: 0});
        if (i == 4) begin
          transmit_queue.push_back('{frame: 1, data: header(1, 0, ADDR_COMMAND), tag: 0, drop: 0});
        end
        ring_write(ADDR_DELAY, 200 + i);
        ring_read(ADDR_DELAY, value);
        ring_read(ADDR_FREEZE, value);
        ring_read(ADDR_STATUS, status);
        if (status != 0) begin
          fail($sformatf("STATUS %0h after a frame cut short by a header", status));
        end
      end
      if (headers_cut != 6) begin
        fail($sformatf("%0d headers cut a frame short, not 6", headers_cut));
      end

      // Read right behind writes
      for (int i = 0; i < 8; i++) begin
        ring_write(ADDR_TAPS_LOW, int'(ring_random()));
        ring_read(ADDR_TAPS_LOW, value);
      end

      // Configure for traffic
      configure(30, 12, 256, lags_word(1, 2, 3, 0, 2, 2), 0, taps_word(45, 9, -6, 1), 0);
      random_coefficients(700);
      commit();
      load();
      wait_cycles(800);
      readback();

      // Refuse unknown codes
      progress("refusals and STATUS");
      foreach (codes[i]) begin
        codes[i] = (i == 0) ? 0 : (i + 5);
        ring_write(ADDR_COMMAND, codes[i]);
        ring_drain();
        ring_read(ADDR_STATUS, status);
        if (status[1:0] != 2'b10) begin
          fail($sformatf("STATUS %0h after command code %0d", status, codes[i]));
        end
        ring_write(ADDR_STATUS, 0);
        ring_read(ADDR_STATUS, status);
        if (!status[1]) begin
          fail("a write of 0 cleared refused");
        end
        ring_write(ADDR_STATUS, 32'hFFFF_FFF9 & ~2);
        ring_write(ADDR_STATUS, 2);
        ring_read(ADDR_STATUS, status);
        if (status != 0) begin
          fail($sformatf("STATUS %0h after clearing refused", status));
        end
      end

      // Write carried registers while busy
      progress("carried writes behind each command");
      busy_refusals();

      // Write read-only registers
      ring_write(ADDR_RESULT_AT, 32'h1234_5678);
      ring_write(ADDR_ID, 0);
      ring_read(ADDR_ID, value);

      // Overlap captures and reads
      capture();
      first = commands.size() - 1;
      run_command(CMD_CAPTURE, index);
      if (commands[index].state != STATE_REFUSED) begin
        fail("a capture was taken while a capture was running");
      end
      ring_write(ADDR_CAPTURE_ADDR, 'h17F);
      issue_command(CMD_CAPTURE_READ, index);

      // Write while the read waits
      ring_read(ADDR_STATUS, status);
      if (!status[0]) begin
        fail("busy was not set by a waiting capture read");
      end
      ring_write(ADDR_COMMAND, CMD_READBACK, 0, 1);
      ring_write(ADDR_CAPTURE_ADDR, 'h0AA, 0, 1);
      ring_read(ADDR_CAPTURE_ADDR, value);
      ring_read(ADDR_STATUS, status);
      if (status[1:0] != 2'b11) begin
        fail($sformatf("STATUS %0h after writes while busy", status));
      end
      ring_write(ADDR_STATUS, 2);
      finish_command(index);
      check_read_in_capture(index, first);

      // Reread the same word
      capture_read(1, 'h7F);
      if (commands[commands.size() - 1].capture_low != commands[index].capture_low ||
          commands[commands.size() - 1].capture_high != commands[index].capture_high) begin
        fail($sformatf("the capture read that waited returned %08h %08h, later reads give %08h %08h",
                       commands[index].capture_low, commands[index].capture_high,
                       commands[commands.size() - 1].capture_low, commands[commands.size() - 1].capture_high));
      end
      for (int w = 0; w < 256; w += 51) begin
        capture_read(0, w);
        capture_read(1, w);
      end

      // Take a second capture
      capture();
      wait_cycles(600);
      capture_read(1, 3);

      // Hold coefficients until a load
      random_coefficients(2000);
      wait_cycles(600);
      readback();
      load();
      wait_cycles(300);
      readback();
    endtask

  endclass

  // Run the test

  // Stop a hung run
  initial begin
    #3000000.0;
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int arithmetic_cases;
    int timing_cases;
    int failures;

    // Check the model
    failures = self_check(arithmetic_cases);
    failures += self_check_timing(timing_cases);
    $display("model self-check: %0d arithmetic and %0d timing cases, %0d failures", arithmetic_cases,
             timing_cases, failures);
    if (failures != 0) begin
      fail("model self-check");
    end

    #0.01;
    test_steps::start_run();

    // Run the chosen test
    test_steps::wait_cycles(20);
    x_valid_percent = 100;
    obs_valid_percent = 100;
    case (test_name)
      "workload": test_steps::test_workload();
      "lags": test_steps::test_lags();
      "align": test_steps::test_align();
      "capture": test_steps::test_capture();
      "window": test_steps::test_window();
      "commands": test_steps::test_commands();
      "resets": test_steps::test_resets();
      "ring": test_steps::test_ring();
      "gaps": test_steps::test_gaps();
      default: fail({"unknown test ", test_name});
    endcase

    // Settle commands and model
    test_steps::ring_drain();
    test_steps::wait_cycles(40);
    for (int i = 0; i < commands.size(); i++) begin
      if (commands[i].state == STATE_PENDING) begin
        fail($sformatf("command %0d never finished", i));
        commands[i].state = STATE_DROPPED;
      end
    end
    test_steps::wait_cycles(4);

    // Report figures and verdict
    $display("compared %0d edges of y_out (%0d valid), %0d readbacks, %0d capture words, %0d ring frames served, %0d ring words",
             compared_edges, compared_valid, readbacks_checked, capture_words_checked, frames_served,
             words_forwarded);
    $display("model: %0d coefficient updates, %0d cancelled by a command", model.updates,
             model.cancelled_updates);
    $display("%0d capture reads waited for a running capture, %0d ring headers cut a frame short", waited_reads,
             headers_cut);
    $display("command phases across the clk period, in eighths: %0d %0d %0d %0d %0d %0d %0d %0d",
             phase_bins[0], phase_bins[1], phase_bins[2], phase_bins[3], phase_bins[4], phase_bins[5],
             phase_bins[6], phase_bins[7]);
    if (bound_checked > 0) begin
      $display("apply edges of %0d commands within the bound, %0.3f to %0.3f ns after their COMMAND data word",
               bound_checked, real'(bound_min_ps) / 1000.0, real'(bound_max_ps) / 1000.0);
    end
    if (first_transfers_offered > 0) begin
      $display("%0d DSP resets ended with transfers on both inputs: y_out checks the west register's first transfer, the south register's reaches no port and is not checked here",
               first_transfers_offered);
    end
    if (latency_count == 0) begin
      fail("no latency measurement");
    end else if (latency_min != latency_max) begin
      fail($sformatf("latency varied from %0d to %0d", latency_min, latency_max));
    end
    $display("FIGURE latency_cycles %0d", latency_max);
    if (test_name == "workload") begin
      $display("FIGURE samples_per_cycle %0.4f", real'(measured_valid) / real'(measured_cycles));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
