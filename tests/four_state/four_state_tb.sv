// Four-state reset test

module four_state_tb;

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

  // Register addresses and command codes
  localparam int ADDRESS_ID = 'h00;
  localparam int ADDRESS_STATUS = 'h01;
  localparam int ADDRESS_COMMAND = 'h02;
  localparam int ADDRESS_RESULT_AT = 'h03;
  localparam int ADDRESS_DELAY = 'h04;
  localparam int ADDRESS_FREEZE = 'h08;
  localparam int ADDRESS_TAPS_LOW = 'h09;
  localparam int ADDRESS_CAPTURE_ADDR = 'h0B;
  localparam int ADDRESS_CAPTURE_LOW = 'h0C;
  localparam int ADDRESS_COEF_0 = 'h10;
  localparam int ADDRESS_READBACK_0 = 'h18;
  localparam int COMMIT = 1;
  localparam int LOAD = 2;
  localparam int CAPTURE = 3;
  localparam int READBACK = 4;
  localparam int CAPTURE_READ = 5;

  // Edges until a reset acts
  localparam int RESET_EDGES = 3;

  int seed;
  bit traffic;
  int dsp_reset_edges;
  int ring_reset_edges;
  bit dsp_armed;
  bit ring_armed;
  int checks;
  int unknowns;
  int valid_samples;
  int nonzero_samples;
  int frames_out;
  int read_words;

  real period_ns;
  int clock_high_ps;
  int clock_low_ps;

  // Generate the DSP clock at the grade's period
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

  // Generate the ring clock, offset
  initial begin
    ring_clk = 1'b0;
    #1.3;
    forever begin
      ring_clk = 1'b1;
      #2.0 ring_clk = 1'b0;
      #2.0;
    end
  end

  // Arm the checks after reset
  always @(posedge clk) begin
    if (rst_n === 1'b0 && dsp_reset_edges < RESET_EDGES) begin
      dsp_reset_edges++;
    end
    if (dsp_reset_edges == RESET_EDGES && !dsp_armed) begin
      dsp_armed = 1'b1;
      $display("%0.3f ns: DSP reset has acted, checking y_out and scan_out", $realtime);
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b0 && ring_reset_edges < RESET_EDGES) begin
      ring_reset_edges++;
    end
    if (ring_reset_edges == RESET_EDGES && !ring_armed) begin
      ring_armed = 1'b1;
      $display("%0.3f ns: ring reset has acted, checking ring_out", $realtime);
    end
  end

  // Count unknown outputs
  function automatic void check_port(string name, logic [31:0] value);
    checks++;
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 20) begin
        $display("UNKNOWN at %0.3f ns: %s = %h", $realtime, name, value);
      end
    end
  endfunction

  // Check the DSP outputs
  always @(negedge clk) begin
    if (dsp_armed) begin
      check_port("y_out_valid", 32'(y_out_valid));
      check_port("y_out_data", y_out_data);
      check_port("scan_out", 32'(scan_out));
      if (y_out_valid === 1'b1) begin
        valid_samples++;
      end
      if (y_out_valid === 1'b1 && y_out_data !== '0) begin
        nonzero_samples++;
      end
    end
  end

  // Check the ring outputs
  always @(negedge ring_clk) begin
    if (ring_armed) begin
      check_port("ring_out_frame", 32'(ring_out_frame));
      check_port("ring_out_data", ring_out_data);
      check_port("scan_out", 32'(scan_out));
      if (ring_out_frame === 1'b1) begin
        frames_out++;
      end
      if (ring_out_frame === 1'b0 && ring_out_data[31:16] === 16'hBA11) begin
        read_words++;
      end
    end
  end

  // Drive random traffic
  always @(negedge clk) begin
    if (traffic) begin
      x_in_valid <= $urandom_range(7) != 0;
      x_in_data <= $urandom;
      obs_in_valid <= $urandom_range(7) != 0;
      obs_in_data <= $urandom;
    end else begin
      x_in_valid <= 1'b0;
      obs_in_valid <= 1'b0;
    end
  end

  // Send ring words and frames
  task automatic ring_word(logic frame, logic [31:0] data);
    @(negedge ring_clk);
    ring_in_frame = frame;
    ring_in_data = data;
  endtask

  task automatic ring_frame(bit write, int address, logic [31:0] data, int hop = 0);
    ring_word(1'b1, {write, 3'b000, 4'(hop), 16'h0000, 8'(address)});
    ring_word(1'b0, data);
    ring_word(1'b0, 32'h0000_0000);
  endtask

  task automatic ring_command(int code);
    ring_frame(1'b1, ADDRESS_COMMAND, 32'(code));
    repeat (12) ring_word(1'b0, 32'h0000_0000);
  endtask

  task automatic dsp_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Run the sequence
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    checks = 0;
    unknowns = 0;
    valid_samples = 0;
    nonzero_samples = 0;
    frames_out = 0;
    read_words = 0;
    dsp_reset_edges = 0;
    ring_reset_edges = 0;
    dsp_armed = 1'b0;
    ring_armed = 1'b0;
    traffic = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    x_in_data = '0;
    x_in_valid = 1'b0;
    obs_in_data = '0;
    obs_in_valid = 1'b0;
    ring_in_data = '0;
    ring_in_frame = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    $display("four-state test, seed %0d: both resets low", seed);

    // Release both resets
    #24;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    traffic = 1'b1;
    repeat (3) ring_word(1'b0, 32'h0000_0000);
    $display("%0.3f ns: resets released, traffic running", $realtime);

    // Load and commit
    ring_frame(1'b0, ADDRESS_ID, '0);
    ring_frame(1'b1, ADDRESS_COEF_0, 32'h0123_3F21);
    ring_command(LOAD);
    ring_frame(1'b1, ADDRESS_FREEZE, '0);
    ring_frame(1'b1, ADDRESS_DELAY, 32'd20);
    ring_frame(1'b1, ADDRESS_TAPS_LOW, 32'h4000_0000);
    ring_command(COMMIT);
    ring_frame(1'b0, ADDRESS_STATUS, '0);
    ring_frame(1'b0, ADDRESS_RESULT_AT, '0);
    $display("%0.3f ns: coefficient loaded and adaptation committed", $realtime);

    // Read back and capture
    dsp_cycles(1200);
    ring_command(READBACK);
    ring_frame(1'b0, ADDRESS_READBACK_0, '0);
    ring_frame(1'b0, ADDRESS_ID, '0, 1);
    ring_command(CAPTURE);
    dsp_cycles(1100);
    ring_frame(1'b1, ADDRESS_CAPTURE_ADDR, 32'd5);
    ring_command(CAPTURE_READ);
    ring_frame(1'b0, ADDRESS_CAPTURE_LOW, '0);
    $display("%0.3f ns: readback, capture and capture read done", $realtime);

    // Reset the DSP domain alone
    @(negedge clk);
    rst_n = 1'b0;
    #16;
    @(negedge clk);
    rst_n = 1'b1;
    ring_command(COMMIT);
    ring_frame(1'b0, ADDRESS_STATUS, '0);
    dsp_cycles(300);
    $display("%0.3f ns: DSP reset alone done", $realtime);

    // Reset the ring mid-frame
    ring_word(1'b1, {1'b0, 3'b000, 4'd0, 16'h0000, 8'(ADDRESS_ID)});
    ring_rst_n = 1'b0;
    repeat (4) ring_word(1'b0, 32'h0000_0000);
    ring_rst_n = 1'b1;
    ring_word(1'b0, 32'hA5A5_0F0F);
    ring_frame(1'b0, ADDRESS_STATUS, '0);
    ring_frame(1'b0, ADDRESS_ID, '0);
    dsp_cycles(200);
    $display("%0.3f ns: ring reset alone done", $realtime);

    // Report the verdict
    $display("four-state: %0d output checks, %0d unknown", checks, unknowns);
    $display("four-state: %0d valid samples (%0d nonzero), %0d frames out, %0d ID reads", valid_samples,
             nonzero_samples, frames_out, read_words);

    // Fail an empty run
    if (!dsp_armed || !ring_armed || checks == 0) begin
      $error("four-state: the checks never started");
    end else if (nonzero_samples == 0 || frames_out == 0 || read_words == 0) begin
      $error("four-state: the outputs carried no traffic");
    end else if (unknowns > 0) begin
      $error("four-state: %0d checks saw an unknown output", unknowns);
    end else begin
      $display("FOUR-STATE PASS");
    end
    $finish;
  end

endmodule
