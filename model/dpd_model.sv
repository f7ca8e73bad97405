// Ballarat-DPD reference model

package dpd_model_pkg;

  // Register addresses
  localparam int ADDR_ID = 'h00;
  localparam int ADDR_STATUS = 'h01;
  localparam int ADDR_COMMAND = 'h02;
  localparam int ADDR_RESULT_AT = 'h03;
  localparam int ADDR_DELAY = 'h04;
  localparam int ADDR_STEP = 'h05;
  localparam int ADDR_WINDOW = 'h06;
  localparam int ADDR_LAGS = 'h07;
  localparam int ADDR_FREEZE = 'h08;
  localparam int ADDR_TAPS_LOW = 'h09;
  localparam int ADDR_TAPS_HIGH = 'h0A;
  localparam int ADDR_CAPTURE_ADDR = 'h0B;
  localparam int ADDR_CAPTURE_LOW = 'h0C;
  localparam int ADDR_CAPTURE_HIGH = 'h0D;
  localparam int ADDR_COEF = 'h10;
  localparam int ADDR_READBACK = 'h18;

  // Command codes
  localparam int CMD_COMMIT = 1;
  localparam int CMD_LOAD = 2;
  localparam int CMD_CAPTURE = 3;
  localparam int CMD_READBACK = 4;
  localparam int CMD_CAPTURE_READ = 5;

  // Values a command carries
  typedef struct {
    bit commit;
    bit load;
    bit readback;
    bit capture;
    bit capture_read;
    int delay;
    int step;
    int window;
    int lags;
    int freeze;
    int taps_low;
    int taps_high;
    int capture_address;
    int coef [8];
  } command_t;

  // Round half to even
  function automatic longint rhe(longint value, int shift);
    longint quotient;
    longint remainder;
    longint half;
    if (shift <= 0) begin
      return value;
    end

    // Every value here is far below 2^60, so a shift past 62 rounds like 62.
    if (shift > 62) begin
      shift = 62;
    end
    quotient = value >>> shift;
    remainder = value - (quotient <<< shift);
    half = longint'(1) <<< (shift - 1);
    if (remainder > half) begin
      return quotient + 1;
    end
    if (remainder == half) begin
      return quotient + (quotient & 1);
    end
    return quotient;
  endfunction

  // Clamp to a signed width
  function automatic longint sat(longint value, int width);
    longint high;
    longint low;
    high = (longint'(1) <<< (width - 1)) - 1;
    low = -(longint'(1) <<< (width - 1));
    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

  // Sign-extend a field
  function automatic int field(logic [31:0] value, int low_bit, int width);
    longint bits;
    bits = (longint'(value) >>> low_bit) & ((longint'(1) <<< width) - 1);
    if (bits >= (longint'(1) <<< (width - 1))) begin
      bits = bits - (longint'(1) <<< width);
    end
    return int'(bits);
  endfunction

  // Extract an unsigned field
  function automatic int ufield(logic [31:0] value, int low_bit, int width);
    return int'((longint'(value) >>> low_bit) & ((longint'(1) <<< width) - 1));
  endfunction

  // Pack a complex sample
  function automatic logic [31:0] pack(int in_phase, int quadrature);
    logic [15:0] high;
    logic [15:0] low;
    high = in_phase[15:0];
    low = quadrature[15:0];
    return {high, low};
  endfunction

  // Ring-side register file
  class dpd_registers #(int K = 3);
    int value [256];

    function new();
      reset();
    endfunction

    function void reset();
      foreach (value[address]) begin
        value[address] = 0;
      end
      value[ADDR_ID] = 32'hBA11_0100 | K;
      value[ADDR_DELAY] = 16;
      value[ADDR_WINDOW] = 255;
      value[ADDR_FREEZE] = 1;
    endfunction

    // Find registers set by writes
    function bit is_static(int address);
      if (address == ADDR_STATUS || address == ADDR_RESULT_AT) begin
        return 0;
      end
      if (address == ADDR_CAPTURE_LOW || address == ADDR_CAPTURE_HIGH) begin
        return 0;
      end
      if (address >= ADDR_READBACK && address < ADDR_READBACK + K) begin
        return 0;
      end
      return 1;
    endfunction

    // Find carried registers
    function bit is_carried(int address);
      if (address >= ADDR_DELAY && address <= ADDR_CAPTURE_ADDR) begin
        return 1;
      end
      return address >= ADDR_COEF && address < ADDR_COEF + K;
    endfunction

    // Store a ring write
    function void write(int address, int data);
      int bits;
      case (address)
        ADDR_DELAY: begin
          bits = ufield(data, 0, 9);
          value[address] = (bits < 16) ? 16 : bits;
        end
        ADDR_STEP: begin
          value[address] = ufield(data, 0, 6);
        end
        ADDR_WINDOW: begin
          bits = ufield(data, 0, 16);
          value[address] = (bits < 255) ? 255 : bits;
        end
        ADDR_LAGS: begin
          value[address] = ufield(data, 0, 4 * K);
        end
        ADDR_FREEZE: begin
          value[address] = ufield(data, 0, 1);
        end
        ADDR_TAPS_LOW, ADDR_TAPS_HIGH: begin
          value[address] = data;
        end
        ADDR_CAPTURE_ADDR: begin
          value[address] = ufield(data, 0, 9);
        end
        default: begin
          if (address >= ADDR_COEF && address < ADDR_COEF + K) begin
            value[address] = data & 32'h3FFF_3FFF;
          end
        end
      endcase
    endfunction

    // Fill a command's values
    function void carry(ref command_t command);
      command.delay = value[ADDR_DELAY];
      command.step = value[ADDR_STEP];
      command.window = value[ADDR_WINDOW];
      command.lags = value[ADDR_LAGS];
      command.freeze = value[ADDR_FREEZE];
      command.taps_low = value[ADDR_TAPS_LOW];
      command.taps_high = value[ADDR_TAPS_HIGH];
      command.capture_address = value[ADDR_CAPTURE_ADDR];
      for (int k = 0; k < K; k++) begin
        command.coef[k] = value[ADDR_COEF + k];
      end
    endfunction
  endclass

  // DSP domain by edges
  class dpd_model #(int K = 3);
    localparam int DEPTH = 1024;
    localparam int MASK = DEPTH - 1;
    localparam int SETTING_DEPTH = 8;
    localparam int SETTING_MASK = SETTING_DEPTH - 1;
    localparam int RESET_DELAY_EDGES = 2;

    // active settings
    int delay;
    int step;
    int window;
    int freeze;
    int lag_a [K];
    int lag_b [K];
    int tap_i [4];
    int tap_q [4];
    int coef_i [K];
    int coef_q [K];
    int restart;
    int counter;

    // settings after recent edges
    int lag_a_after [SETTING_DEPTH][K];
    int lag_b_after [SETTING_DEPTH][K];
    int coef_i_after [SETTING_DEPTH][K];
    int coef_q_after [SETTING_DEPTH][K];
    int tap_i_after [SETTING_DEPTH][4];
    int tap_q_after [SETTING_DEPTH][4];

    // registers after recent edges
    int west_i [DEPTH];
    int west_q [DEPTH];
    bit west_valid [DEPTH];
    int term_i [K][DEPTH];
    int term_q [K][DEPTH];
    int fourth_i [DEPTH];
    int fourth_q [DEPTH];
    bit fourth_valid [DEPTH];
    int aligned_i [DEPTH];
    int aligned_q [DEPTH];
    int aligned_term_i [K][DEPTH];
    int aligned_term_q [K][DEPTH];
    bit aligned_valid [DEPTH];
    int south_i [DEPTH];
    int south_q [DEPTH];
    bit south_valid [DEPTH];
    int error_i [DEPTH];
    int error_q [DEPTH];
    longint sum_i [DEPTH];
    longint sum_q [DEPTH];
    int filtered_i [DEPTH];
    int filtered_q [DEPTH];
    int correlator_f_i [DEPTH];
    int correlator_f_q [DEPTH];
    int correlator_b_i [K][DEPTH];
    int correlator_b_q [K][DEPTH];
    bit correlator_valid [DEPTH];

    // correlators and update
    longint accumulator_i [K];
    longint accumulator_q [K];
    longint hold_i [K];
    longint hold_q [K];
    int count;
    int update_edge;
    int window_end;

    // capture memories
    int capture_start;
    bit capture_done;
    int capture_x [512];
    int capture_obs [512];
    int capture_x_before [512];
    int capture_obs_before [512];

    // results of the last edge
    logic [31:0] y_data;
    bit y_valid;
    int readback [K];
    int capture_low;
    int capture_high;
    bit capture_read_early;
    bit capture_read_waiting;
    int capture_read_address;
    bit capture_read_completed;
    bit capture_refusable;
    int cancel_offset;
    longint peak_accumulator;
    int output_saturations_high;
    int output_saturations_low;
    int part_saturations [4];
    int coefficient_saturations;
    int updates;
    int cancelled_updates;
    int windows_ended;
    int count_at_restart;

    function new();
      for (int h = 0; h < DEPTH; h++) begin
        clear_registers(h);
      end
      reset_state(0);
      for (int s = 0; s < SETTING_DEPTH; s++) begin
        keep_settings(s);
      end
      capture_done = 0;
      capture_start = -1;
      capture_read_waiting = 0;
      capture_read_completed = 0;
      peak_accumulator = 0;
      output_saturations_high = 0;
      output_saturations_low = 0;
      part_saturations = '{0, 0, 0, 0};
      coefficient_saturations = 0;
      updates = 0;
      cancelled_updates = 0;
      windows_ended = 0;
      count_at_restart = 0;
    endfunction

    // Count saturated outputs
    function void note_saturation(longint value, int part);
      if (value > 32767) begin
        output_saturations_high++;
        part_saturations[2 * part]++;
      end
      if (value < -32768) begin
        output_saturations_low++;
        part_saturations[2 * part + 1]++;
      end
    endfunction

    // Step one coefficient part
    function int stepped(int coefficient, longint hold);
      longint next;
      next = longint'(coefficient) - rhe(hold, step);
      if (next != sat(next, 14)) begin
        coefficient_saturations++;
      end
      return int'(sat(next, 14));
    endfunction

    // Clear one edge's registers
    function void clear_registers(int h);
      west_i[h] = 0;
      west_q[h] = 0;
      west_valid[h] = 0;
      fourth_i[h] = 0;
      fourth_q[h] = 0;
      fourth_valid[h] = 0;
      aligned_i[h] = 0;
      aligned_q[h] = 0;
      aligned_valid[h] = 0;
      south_i[h] = 0;
      south_q[h] = 0;
      south_valid[h] = 0;
      error_i[h] = 0;
      error_q[h] = 0;
      sum_i[h] = 0;
      sum_q[h] = 0;
      filtered_i[h] = 0;
      filtered_q[h] = 0;
      correlator_f_i[h] = 0;
      correlator_f_q[h] = 0;
      correlator_valid[h] = 0;
      for (int k = 0; k < K; k++) begin
        term_i[k][h] = 0;
        term_q[k][h] = 0;
        aligned_term_i[k][h] = 0;
        aligned_term_q[k][h] = 0;
        correlator_b_i[k][h] = 0;
        correlator_b_q[k][h] = 0;
      end
    endfunction

    // Load the reset values
    function void reset_state(int edge_index);
      delay = 16;
      step = 0;
      window = 256;
      freeze = 1;
      for (int k = 0; k < K; k++) begin
        lag_a[k] = 0;
        lag_b[k] = 0;
        coef_i[k] = 0;
        coef_q[k] = 0;
        accumulator_i[k] = 0;
        accumulator_q[k] = 0;
        hold_i[k] = 0;
        hold_q[k] = 0;
      end
      for (int j = 0; j < 4; j++) begin
        tap_i[j] = 0;
        tap_q[j] = 0;
      end
      restart = edge_index;
      counter = 0;
      count = 0;
      update_edge = -1;
      window_end = -1000000;
    endfunction

    // Note the settings in force
    function void keep_settings(int s);
      for (int k = 0; k < K; k++) begin
        lag_a_after[s][k] = lag_a[k];
        lag_b_after[s][k] = lag_b[k];
        coef_i_after[s][k] = coef_i[k];
        coef_q_after[s][k] = coef_q[k];
      end
      for (int j = 0; j < 4; j++) begin
        tap_i_after[s][j] = tap_i[j];
        tap_q_after[s][j] = tap_q[j];
      end
    endfunction

    // Take a commit's values
    function void take_settings(const ref command_t command);
      delay = command.delay;
      step = command.step;
      window = command.window + 1;
      freeze = command.freeze;
      for (int k = 0; k < K; k++) begin
        lag_a[k] = ufield(command.lags, 4 * k, 2);
        lag_b[k] = ufield(command.lags, 4 * k + 2, 2);
      end
      tap_i[0] = field(command.taps_low, 24, 8);
      tap_q[0] = field(command.taps_low, 16, 8);
      tap_i[1] = field(command.taps_low, 8, 8);
      tap_q[1] = field(command.taps_low, 0, 8);
      tap_i[2] = field(command.taps_high, 24, 8);
      tap_q[2] = field(command.taps_high, 16, 8);
      tap_i[3] = field(command.taps_high, 8, 8);
      tap_q[3] = field(command.taps_high, 0, 8);
    endfunction

    // Power of a west sample
    function longint power(int e);
      longint in_phase;
      longint quadrature;
      in_phase = longint'(west_i[e & MASK]);
      quadrature = longint'(west_q[e & MASK]);
      return in_phase * in_phase + quadrature * quadrature;
    endfunction

    // Advance by one edge
    function void step_edge(int g, bit in_reset, logic [31:0] x_data, bit x_valid,
                            logic [31:0] obs_data, bit obs_valid, const ref command_t command);
      int h;
      int lags_slot;
      int coef_slot;
      int taps_slot;
      int freeze_before;
      int window_before;
      bit counted;
      bit ends_window;
      longint product_i [K];
      longint product_q [K];
      longint total_i;
      longint total_q;
      int offset;
      int element;
      int index;

      h = g & MASK;
      capture_read_early = 0;
      capture_read_completed = 0;
      capture_refusable = 0;
      cancel_offset = -1000;

      // Apply a DSP reset
      if (in_reset) begin
        clear_registers(h);
        reset_state(g);
        keep_settings(g & SETTING_MASK);
        if (capture_start >= 0) begin
          cut_capture(g);
        end
        capture_read_waiting = 0;
        y_data = '0;
        y_valid = 0;
        return;
      end
      counter++;

      // Read back the old coefficients
      for (int k = 0; k < K; k++) begin
        readback[k] = (ufield(coef_i[k], 0, 14) << 16) | ufield(coef_q[k], 0, 14);
      end

      // West register
      west_valid[h] = x_valid;
      west_i[h] = x_valid ? field(x_data, 16, 16) : 0;
      west_q[h] = x_valid ? field(x_data, 0, 16) : 0;

      // Form the terms of sample g - 5 with the lags in force after edge g - 2.
      lags_slot = (g - 2) & SETTING_MASK;
      for (int k = 0; k < K; k++) begin
        int sample_edge;
        int power_edge;
        sample_edge = g - 4 - lag_a_after[lags_slot][k];
        power_edge = g - 4 - lag_b_after[lags_slot][k];
        term_i[k][h] = int'(rhe(longint'(west_i[sample_edge & MASK]) * power(power_edge), 36));
        term_q[k][h] = int'(rhe(longint'(west_q[sample_edge & MASK]) * power(power_edge), 36));
      end
      fourth_i[h] = west_i[(g - 4) & MASK];
      fourth_q[h] = west_q[(g - 4) & MASK];
      fourth_valid[h] = west_valid[(g - 4) & MASK];

      // Form the output of sample g - 8 with the coefficients in force after edge g - 3.
      coef_slot = (g - 3) & SETTING_MASK;
      index = (g - 3) & MASK;
      total_i = 128 * longint'(fourth_i[index]);
      total_q = 128 * longint'(fourth_q[index]);
      for (int k = 0; k < K; k++) begin
        total_i += longint'(coef_i_after[coef_slot][k]) * term_i[k][index];
        total_i -= longint'(coef_q_after[coef_slot][k]) * term_q[k][index];
        total_q += longint'(coef_i_after[coef_slot][k]) * term_q[k][index];
        total_q += longint'(coef_q_after[coef_slot][k]) * term_i[k][index];
      end
      y_valid = fourth_valid[index];
      if (y_valid) begin
        note_saturation(rhe(total_i, 7), 0);
        note_saturation(rhe(total_q, 7), 1);
      end
      y_data = y_valid ? pack(int'(sat(rhe(total_i, 7), 16)), int'(sat(rhe(total_q, 7), 16))) : '0;

      // South register and error
      south_valid[h] = obs_valid;
      south_i[h] = obs_valid ? field(obs_data, 16, 16) : 0;
      south_q[h] = obs_valid ? field(obs_data, 0, 16) : 0;
      if (south_valid[(g - 1) & MASK]) begin
        error_i[h] = south_i[(g - 1) & MASK] - aligned_i[(g - 1) & MASK];
        error_q[h] = south_q[(g - 1) & MASK] - aligned_q[(g - 1) & MASK];
      end else begin
        error_i[h] = 0;
        error_q[h] = 0;
      end

      // Filter the errors after edges g - 5 to g - 2 with the taps in force after edge g - 2.
      taps_slot = (g - 2) & SETTING_MASK;
      sum_i[h] = 0;
      sum_q[h] = 0;
      for (int j = 0; j < 4; j++) begin
        longint tap_in_phase;
        longint tap_quadrature;
        longint error_in_phase;
        longint error_quadrature;
        tap_in_phase = longint'(tap_i_after[taps_slot][j]);
        tap_quadrature = longint'(tap_q_after[taps_slot][j]);
        error_in_phase = longint'(error_i[(g - 5 + j) & MASK]);
        error_quadrature = longint'(error_q[(g - 5 + j) & MASK]);
        sum_i[h] += tap_in_phase * error_in_phase + tap_quadrature * error_quadrature;
        sum_q[h] += tap_in_phase * error_quadrature - tap_quadrature * error_in_phase;
      end
      filtered_i[h] = int'(sat(rhe(sum_i[(g - 1) & MASK], 10), 10));
      filtered_q[h] = int'(sat(rhe(sum_q[(g - 1) & MASK], 10), 10));

      // Correlator input registers
      correlator_f_i[h] = filtered_i[(g - 1) & MASK];
      correlator_f_q[h] = filtered_q[(g - 1) & MASK];
      correlator_valid[h] = aligned_valid[(g - 2) & MASK];
      for (int k = 0; k < K; k++) begin
        correlator_b_i[k][h] = aligned_term_i[k][(g - 2) & MASK];
        correlator_b_q[k][h] = aligned_term_q[k][(g - 2) & MASK];
      end

      // Products added at this edge
      index = (g - 3) & MASK;
      for (int k = 0; k < K; k++) begin
        longint f_in_phase;
        longint f_quadrature;
        longint b_in_phase;
        longint b_quadrature;
        f_in_phase = longint'(correlator_f_i[index]);
        f_quadrature = longint'(correlator_f_q[index]);
        b_in_phase = longint'(correlator_b_i[k][index]);
        b_quadrature = longint'(correlator_b_q[k][index]);
        product_i[k] = f_in_phase * b_in_phase + f_quadrature * b_quadrature;
        product_q[k] = f_quadrature * b_in_phase - f_in_phase * b_quadrature;
      end
      freeze_before = freeze;
      window_before = window;
      counted = correlator_valid[index] && south_valid[(g - 11) & MASK] && (freeze_before == 0);
      ends_window = counted && (count + 1 == window_before);

      // A command that restarts the window drops this edge's product.
      if (command.commit || command.load) begin
        if (update_edge >= g) begin
          cancel_offset = g - (update_edge - 4);
          update_edge = -1;
          cancelled_updates++;
        end else if (ends_window) begin
          cancel_offset = 0;
        end
        for (int k = 0; k < K; k++) begin
          accumulator_i[k] = 0;
          accumulator_q[k] = 0;
        end
        count_at_restart = count;
        count = 0;
      end else if (counted) begin
        for (int k = 0; k < K; k++) begin
          longint next_i;
          longint next_q;
          next_i = sat(accumulator_i[k] + product_i[k], 40);
          next_q = sat(accumulator_q[k] + product_q[k], 40);
          if (next_i > peak_accumulator) begin
            peak_accumulator = next_i;
          end
          if (-next_i > peak_accumulator) begin
            peak_accumulator = -next_i;
          end
          if (next_q > peak_accumulator) begin
            peak_accumulator = next_q;
          end
          if (-next_q > peak_accumulator) begin
            peak_accumulator = -next_q;
          end
          if (ends_window) begin
            hold_i[k] = next_i;
            hold_q[k] = next_q;
            accumulator_i[k] = 0;
            accumulator_q[k] = 0;
          end else begin
            accumulator_i[k] = next_i;
            accumulator_q[k] = next_q;
          end
        end
        if (ends_window) begin
          count = 0;
          window_end = g;
          update_edge = g + 4;
          windows_ended++;
        end else begin
          count++;
        end
      end

      // Coefficient load or update
      if (command.load) begin
        for (int k = 0; k < K; k++) begin
          coef_i[k] = field(command.coef[k], 16, 14);
          coef_q[k] = field(command.coef[k], 0, 14);
        end
      end else if (update_edge == g) begin
        for (int k = 0; k < K; k++) begin
          coef_i[k] = stepped(coef_i[k], hold_i[k]);
          coef_q[k] = stepped(coef_q[k], hold_q[k]);
        end
        update_edge = -1;
        updates++;
      end

      // Commit the settings
      if (command.commit) begin
        take_settings(command);
        restart = g;
      end

      // Alignment buffers and fill rule
      offset = delay - 4;
      element = g - offset;
      if (element <= restart) begin
        aligned_i[h] = 0;
        aligned_q[h] = 0;
      end else begin
        aligned_i[h] = fourth_i[element & MASK];
        aligned_q[h] = fourth_q[element & MASK];
      end
      offset = delay + 2;
      element = g - offset;
      if (element <= restart) begin
        aligned_valid[h] = 0;
        for (int k = 0; k < K; k++) begin
          aligned_term_i[k][h] = 0;
          aligned_term_q[k][h] = 0;
        end
      end else begin
        aligned_valid[h] = fourth_valid[element & MASK];
        for (int k = 0; k < K; k++) begin
          aligned_term_i[k][h] = term_i[k][element & MASK];
          aligned_term_q[k][h] = term_q[k][element & MASK];
        end
      end

      // Capture positions 0 to 511
      if (command.capture) begin
        if (capture_start >= 0 && !capture_done) begin
          capture_refusable = 1;
        end
        capture_start = g;
        capture_done = 0;
      end
      if (capture_start >= 0 && !capture_done) begin
        index = g - capture_start;
        capture_x_before[index] = capture_x[index];
        capture_obs_before[index] = capture_obs[index];
        capture_x[index] = int'(pack(aligned_i[h], aligned_q[h]));
        capture_obs[index] = int'(pack(south_i[h], south_q[h]));
        if (index == 511) begin
          capture_done = 1;
        end
      end

      // A capture read that reaches a running capture waits for its last word.
      if (command.capture_read) begin
        capture_read_address = command.capture_address;
        capture_read_waiting = 1;
        if (capture_start >= 0 && !capture_done) begin
          capture_read_early = 1;
        end
      end
      if (capture_read_waiting && (capture_start < 0 || capture_done)) begin
        index = 2 * ufield(capture_read_address, 0, 8);
        if (ufield(capture_read_address, 8, 1) == 1) begin
          capture_low = capture_obs[index];
          capture_high = capture_obs[index + 1];
        end else begin
          capture_low = capture_x[index];
          capture_high = capture_x[index + 1];
        end
        capture_read_waiting = 0;
        capture_read_completed = 1;
      end

      keep_settings(g & SETTING_MASK);
    endfunction

    // A reset first sampled at edge g - 2 keeps word w of the capture when C + 2w + 1 <= g - 2. Every
    // later position goes back to what it held before the capture, because the memory never lost it.
    function void cut_capture(int g);
      int stored;
      int sampled_edge;
      stored = g - capture_start;
      if (stored > 512) begin
        stored = 512;
      end
      sampled_edge = g - RESET_DELAY_EDGES;
      for (int index = 0; index < stored; index++) begin
        if (capture_start + 2 * (index / 2) + 1 > sampled_edge) begin
          capture_x[index] = capture_x_before[index];
          capture_obs[index] = capture_obs_before[index];
        end
      end
      capture_start = -1;
    endfunction

    // Edges left in the window
    function int edges_to_window_end();
      return window - count;
    endfunction
  endclass

  // Check the arithmetic
  function automatic int self_check(output int cases);
    int failures;
    longint term;
    failures = 0;
    cases = 0;

    // Ties of the rounding
    cases += 10;
    if (rhe(5, 1) != 2) failures++;
    if (rhe(7, 1) != 4) failures++;
    if (rhe(-5, 1) != -2) failures++;
    if (rhe(-7, 1) != -4) failures++;
    if (rhe(-1, 1) != 0) failures++;
    if (rhe(1, 1) != 0) failures++;
    if (rhe(3, 1) != 2) failures++;
    if (rhe(-3, 1) != -2) failures++;
    if (rhe(-123, 0) != -123) failures++;
    if (rhe(6, 2) != 2) failures++;

    // Basis ties and extremes
    cases += 8;
    if (rhe(longint'(16) * (longint'(1) << 31), 36) != 0) failures++;
    if (rhe(longint'(48) * (longint'(1) << 31), 36) != 2) failures++;
    if (rhe(longint'(-16) * (longint'(1) << 31), 36) != 0) failures++;
    if (rhe(longint'(-48) * (longint'(1) << 31), 36) != -2) failures++;
    if (rhe(longint'(-32768) * (longint'(1) << 31), 36) != -1024) failures++;
    if (rhe(longint'(32767) * longint'(2147352578), 36) != 1024) failures++;
    if (rhe(longint'(17) * (longint'(1) << 31), 36) != 1) failures++;
    if (rhe(longint'(-17) * (longint'(1) << 31), 36) != -1) failures++;

    // A power rounded first would give 0 here, and the exact one gives 1.
    cases += 2;
    term = rhe(longint'(32767) * longint'(1025 * 1025), 36);
    if (term != 1) failures++;
    if (rhe(longint'(32767) * rhe(1025 * 1025, 16), 20) != 0) failures++;

    // Saturation corners
    cases += 8;
    if (sat(32768, 16) != 32767) failures++;
    if (sat(-32769, 16) != -32768) failures++;
    if (sat(32767, 16) != 32767) failures++;
    if (sat(8192, 14) != 8191) failures++;
    if (sat(-8193, 14) != -8192) failures++;
    if (sat(-513, 10) != -512) failures++;
    if (sat(longint'(1) << 39, 40) != (longint'(1) << 39) - 1) failures++;
    if (sat(-(longint'(1) << 40), 40) != -(longint'(1) << 39)) failures++;

    // Large steps
    cases += 3;
    if (rhe(-(longint'(1) << 39), 40) != 0) failures++;
    if (rhe((longint'(1) << 39) - 1, 63) != 0) failures++;
    if (rhe(-(longint'(1) << 39), 63) != 0) failures++;
    return failures;
  endfunction

  // Check timing and alignment
  function automatic int self_check_timing(output int cases);
    dpd_model #(3) model;
    command_t idle;
    command_t commit;
    int failures;
    logic [31:0] sample;
    int expected_y;
    failures = 0;
    cases = 0;
    idle = '{default: 0};
    commit = '{default: 0};
    model = new();

    // Hold reset for four edges
    for (int g = 0; g < 4; g++) begin
      model.step_edge(g, 1, '0, 0, '0, 0, idle);
    end

    // Drive one large sample
    commit.commit = 1;
    commit.delay = 16;
    commit.window = 255;
    commit.freeze = 1;
    for (int g = 4; g < 700; g++) begin
      command_t now;
      now = idle;
      if (g == 5 || g == 300) begin
        now = commit;
      end
      if (g == 6) begin
        now.load = 1;
        now.coef[0] = 8191 << 16;
      end
      sample = '0;
      if (g == 20) begin
        sample = {16'd16384, 16'd0};
      end
      if (g >= 100 && g < 612) begin
        sample = {16'(g), 16'(-g)};
      end
      model.step_edge(g, 0, sample, 1, '0, g != 400, now);

      // The sample taken at edge 20 leaves at edge 27, rounded up from 20479.5.
      if (g == 27) begin
        cases++;
        expected_y = {16'd20480, 16'd0};
        if (model.y_data != expected_y || !model.y_valid) failures++;
      end
      if (g == 26 || g == 28) begin
        cases++;
        if (model.y_data != '0 || !model.y_valid) failures++;
      end

      // Aligned x of the sample taken at edge t leaves at edge t + 16.
      if (g >= 116 && g < 628 && (g < 300 || g > 312)) begin
        cases++;
        if (model.aligned_i[g & model.MASK] != g - 16) failures++;
      end

      // A commit at edge 300 zeroes what leaves the buffers within its delay, the commit edge included.
      if (g >= 300 && g <= 312) begin
        cases++;
        if (model.aligned_i[g & model.MASK] != 0) failures++;
      end
      if (g >= 299 && g <= 319) begin
        cases++;
        if (model.aligned_valid[g & model.MASK] != (g == 299 || g == 319)) failures++;
      end

      // The observation taken at edge 400 is missing, so the error after edge 401 is zero, not -384.
      if (g == 400 || g == 401) begin
        cases++;
        if (model.error_i[g & model.MASK] != ((g == 400) ? -383 : 0)) failures++;
      end
    end
    return failures;
  endfunction

endpackage
