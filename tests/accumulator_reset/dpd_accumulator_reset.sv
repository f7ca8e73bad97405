// Correlator accumulator reset check

module dpd_accumulator_reset
  import dpd_pkg::*;
(
  input logic             clk,
  input logic             rst_n,
  input logic             accumulate,
  input logic             clear,
  input logic [ACC_W-1:0] accumulator_i,
  input logic [ACC_W-1:0] accumulator_q
);

  // Note the edges from a DSP reset to the first product added
  bit held;
  bit was_in_reset;
  bit reported;
  int resets;
  int first_products;
  int edges_checked;
  int failures;

  initial begin
    held = 0;
    was_in_reset = 0;
    reported = 0;
    resets = 0;
    first_products = 0;
    edges_checked = 0;
    failures = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      if (!was_in_reset) begin
        resets++;
        reported = 0;
      end
      held <= 1;
    end else if (held && accumulate && !clear) begin
      first_products++;
      held <= 0;
    end
    was_in_reset = !rst_n;
  end

  // Check both parts between edges, where the gated clock has left them settled, and report the first failure
  // after each reset
  always @(negedge clk) begin
    if (held) begin
      edges_checked++;
      assert (accumulator_i == '0 && accumulator_q == '0)
        else begin
          failures++;
          if (!reported) begin
            reported = 1;
            $error("accumulator reset check at %0t ps in %m: accumulator %010h %010h after a DSP reset and before its first product, expected zero",
                   $time, accumulator_i, accumulator_q);
          end
        end
    end
  end

  final begin
    $display("accumulator reset check: %m, %0d DSP resets, %0d first products after them, %0d edges held at zero, %0d failures",
             resets, first_products, edges_checked, failures);
  end

endmodule

// Only the RTL has the correlator as a module of its own, so the check binds to the RTL alone.
bind dpd_correlator dpd_accumulator_reset u_accumulator_reset (
  .clk           (clk),
  .rst_n         (rst_n),
  .accumulate    (accumulate),
  .clear         (clear),
  .accumulator_i (accumulator_i),
  .accumulator_q (accumulator_q)
);
