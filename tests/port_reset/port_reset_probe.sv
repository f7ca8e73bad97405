// Port register reset probe

module port_reset_probe (
  input logic clk,
  input logic rst_n,
  input logic x_in_valid,
  input logic obs_in_valid,
  input logic west_valid,
  input logic south_valid
);

  // The registers take the DSP reset from the second edge that samples rst_n low.
  localparam int RESET_DELAY_EDGES = 2;

  bit reset_samples [RESET_DELAY_EDGES + 1];
  bit x_taken;
  bit obs_taken;
  bit was_in_reset;
  int edges;
  int checked;
  int first_edges;
  int last_edges;
  int mismatches;

  // Sample the pins at each edge
  always @(posedge clk) begin
    for (int i = RESET_DELAY_EDGES; i > 0; i--) begin
      reset_samples[i] = reset_samples[i - 1];
    end
    reset_samples[0] = rst_n;
    x_taken = x_in_valid;
    obs_taken = obs_in_valid;
    edges++;
  end

  // Check both valid registers
  always @(negedge clk) begin
    bit in_reset;
    bit last_reset_edge;
    bit west_expected;
    bit south_expected;
    string place;
    if (edges > RESET_DELAY_EDGES) begin
      in_reset = !reset_samples[RESET_DELAY_EDGES];
      last_reset_edge = in_reset && reset_samples[RESET_DELAY_EDGES - 1];
      west_expected = in_reset ? 1'b0 : x_taken;
      south_expected = in_reset ? 1'b0 : obs_taken;
      place = in_reset ? "in DSP reset" : "out of reset";
      if (last_reset_edge) begin
        place = "the last DSP reset edge";
      end else if (in_reset && !was_in_reset) begin
        place = "the first DSP reset edge";
      end else if (!in_reset && was_in_reset) begin
        place = "the first edge after a DSP reset";
      end
      if (west_valid !== west_expected || south_valid !== south_expected) begin
        mismatches++;
        if (mismatches <= 20) begin
          $error("port reset probe at %0t ps, %s: west valid %b, expected %b; south valid %b, expected %b",
                 $time, place, west_valid, west_expected, south_valid, south_expected);
        end
      end

      // Count covered reset ends
      if (was_in_reset && !in_reset && x_taken && obs_taken) begin
        first_edges++;
      end
      if (last_reset_edge && x_taken && obs_taken) begin
        last_edges++;
      end
      was_in_reset = in_reset;
      checked++;
    end
  end

  final begin
    $display("port reset probe: %0d edges checked, %0d last reset edges and %0d first edges after a DSP reset with transfers on both inputs, %0d mismatches",
             checked, last_edges, first_edges, mismatches);
    if (mismatches == 0 && first_edges > 0 && last_edges > 0) begin
      $display("PORT RESET PASS");
    end else begin
      $display("PORT RESET FAIL");
    end
  end

endmodule

// The port registers are reached by their RTL names, so the probe serves the RTL alone.
bind ballarat_dpd port_reset_probe u_port_reset_probe (
  .clk          (clk),
  .rst_n        (rst_n),
  .x_in_valid   (x_in_valid),
  .obs_in_valid (obs_in_valid),
  .west_valid   (u_basis.input_valid),
  .south_valid  (u_error.observation_valid)
);
