// Alignment buffer valid flags

module align_valid_tb;
  import dpd_pkg::*;

  localparam int HISTORY = 1024;
  localparam int SHOWN = 10;

  logic clk = 1'b0;

  always #0.5 clk = !clk;

  // Inputs as the counter, the crossing and the basis register drive them
  logic                  rst_n = 1'b0;
  logic [8:0]            count = '0;
  logic [DELAY_W-1:0]    delay = DELAY_RESET;
  logic                  commit = 1'b0;
  logic [2*SAMPLE_W-1:0] sample = '0;
  logic [K*2*TERM_W-1:0] terms = '0;
  logic                  valid = 1'b0;
  logic [2*SAMPLE_W-1:0] aligned_sample;
  logic [K*2*TERM_W-1:0] aligned_terms;
  logic [K-1:0]          aligned_valid;

  dpd_align dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .count          (count),
    .delay          (delay),
    .commit         (commit),
    .sample         (sample),
    .terms          (terms),
    .valid          (valid),
    .aligned_sample (aligned_sample),
    .aligned_terms  (aligned_terms),
    .aligned_valid  (aligned_valid)
  );

  // Elements by the edge after which the input register holds them
  logic [2*SAMPLE_W-1:0] sample_history [HISTORY];
  logic [K*2*TERM_W-1:0] terms_history [HISTORY];
  logic                  valid_history [HISTORY];

  // Reference state
  // Edge t is the edge after which the counter holds t, so the last edge of a DSP reset is edge 0 and
  // the restart edge of that reset.
  int   edge_number = 0;
  int   restart = 0;
  int   next_delay = DELAY_RESET;
  bit   in_reset;
  bit   commit_pending = 1'b0;
  bit   known = 1'b0;
  logic expected_valid;
  logic [K*2*TERM_W-1:0] expected_terms;

  int   valid_mode = 0;
  int   edges_checked = 0;
  int   invalid_checked = 0;
  int   valid_checked = 0;
  int   high_invalid = 0;
  int   high_valid = 0;
  int   mismatches = 0;

  // Compare one output with its reference and show the first few misses
  task automatic compare(input string name, input logic [63:0] got, input logic [63:0] expected);
    if (got !== expected) begin
      mismatches++;
      if (mismatches <= SHOWN) begin
        $error("align valid: %s is %0h after edge %0d at D = %0d (restart edge %0d), expected %0h",
               name, got, edge_number, int'(delay), restart, expected);
      end
    end
  endtask

  // Check the outputs of the last edge, then drive the inputs for the next
  always @(negedge clk) begin
    int term_element;
    int sample_element;
    logic aligned_valid_now;
    logic [K*2*TERM_W-1:0] aligned_terms_now;
    logic [2*SAMPLE_W-1:0] expected_sample;

    // Number the edge that has just passed
    in_reset = !rst_n;
    if (in_reset) begin
      edge_number = 0;
      restart = 0;
    end else begin
      edge_number++;
      if (commit_pending) begin
        restart = edge_number;
      end
    end

    // The commit edge changes the delay
    if (commit_pending) begin
      delay = DELAY_W'(next_delay);
      commit = 1'b0;
      commit_pending = 1'b0;
    end

    // Check the x register, delta D - 4, and the valid and term registers one edge behind the term output
    // registers, delta D + 2
    sample_element = edge_number - (int'(delay) - 4);
    expected_sample = in_reset || sample_element <= restart ? '0 : sample_history[sample_element % HISTORY];
    term_element = edge_number - (int'(delay) + 2);
    if (in_reset || term_element <= restart) begin
      aligned_valid_now = 1'b0;
      aligned_terms_now = '0;
    end else begin
      aligned_valid_now = valid_history[term_element % HISTORY];
      aligned_terms_now = terms_history[term_element % HISTORY];

      // Count elements that leave through the high register, at even edges with an odd delay
      if (edge_number % 2 == 0 && delay[0]) begin
        if (aligned_valid_now) high_valid++;
        else high_invalid++;
      end
    end

    if (known) begin
      edges_checked++;
      if (expected_valid) valid_checked++;
      else invalid_checked++;
      for (int k = 0; k < K; k++) begin
        compare($sformatf("aligned_valid[%0d]", k), 64'(aligned_valid[k]), 64'(expected_valid));
        compare($sformatf("aligned_terms of term %0d", k), 64'(aligned_terms[k*2*TERM_W +: 2*TERM_W]),
                64'(expected_terms[k*2*TERM_W +: 2*TERM_W]));
      end
    end
    compare("aligned_sample", 64'(aligned_sample), 64'(expected_sample));
    expected_valid = aligned_valid_now;
    expected_terms = aligned_terms_now;
    known = 1'b1;

    // Drive the element of this edge
    count = 9'(edge_number);
    sample = $urandom;
    for (int k = 0; k < K; k++) begin
      terms[k*2*TERM_W +: 2*TERM_W] = (2*TERM_W)'($urandom);
    end
    case (valid_mode)
      0: valid = $urandom_range(1);
      1: valid = 1'b0;
      2: valid = 1'b1;
      default: valid = edge_number % 3 != 0;
    endcase
    sample_history[edge_number % HISTORY] = sample;
    terms_history[edge_number % HISTORY] = terms;
    valid_history[edge_number % HISTORY] = valid;
  end

  // Run with valid flags of one mode for a number of edges
  task automatic run(input int mode, input int edges);
    valid_mode = mode;
    repeat (edges) @(posedge clk);
  endtask

  // Commit a new delay, which takes effect at the next edge
  task automatic commit_delay(input int value);
    @(negedge clk);
    #0.1;
    next_delay = value;
    commit = 1'b1;
    commit_pending = 1'b1;
    $display("align valid: commit D = %0d at %0t", value, $time);
  endtask

  // Hold a DSP reset for a few edges
  task automatic dsp_reset(input int edges);
    @(negedge clk);
    #0.1;
    rst_n = 1'b0;
    delay = DELAY_RESET;
    repeat (edges) @(posedge clk);
    @(negedge clk);
    #0.1;
    rst_n = 1'b1;
    $display("align valid: DSP reset of %0d edges ends at %0t, D = %0d", edges, $time, int'(delay));
  endtask

  // Resets, commits of odd and even delays, and gaps in the valid flags
  initial begin
    $display("align valid: K = %0d terms", K);
    dsp_reset(3);
    run(0, 600);
    commit_delay(17);
    run(0, 400);
    run(1, 30);
    run(3, 200);
    run(2, 100);
    commit_delay(511);
    run(0, 1200);
    commit_delay(510);
    run(0, 1200);
    commit_delay(33);
    run(2, 80);
    run(1, 7);
    run(2, 300);
    dsp_reset(4);
    run(3, 150);
    commit_delay(101);
    run(0, 400);
    dsp_reset(2);
    commit_delay(16);
    run(0, 300);
    commit_delay(19);
    run(0, 2000);
    @(negedge clk);

    $display("align valid: %0d edges checked with %0d valid and %0d invalid flags, %0d valid and %0d invalid elements through the high register at an odd delay",
             edges_checked, valid_checked, invalid_checked, high_valid, high_invalid);
    if (mismatches > 0) begin
      $display("ALIGN VALID FAIL: K = %0d, %0d mismatches in %0d edges", K, mismatches, edges_checked);
      $fatal(1, "align valid: failed");
    end else if (high_invalid == 0 || high_valid == 0) begin
      $display("ALIGN VALID FAIL: K = %0d, no invalid or no valid element left through the high register", K);
      $fatal(1, "align valid: failed");
    end
    $display("ALIGN VALID PASS: K = %0d, %0d edges, %0d invalid elements through the high register", K,
             edges_checked, high_invalid);
    $finish;
  end

endmodule
