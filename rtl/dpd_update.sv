// Coefficient update

module dpd_update
  import dpd_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      commit,
  input  logic                      load,
  input  logic [K*2*COEF_W-1:0]     load_coefficients,
  input  logic [STEP_W-1:0]         step,
  input  logic [WINDOW_W-1:0]       window,
  input  logic                      freeze,
  input  logic [K-1:0]              term_valid,
  input  logic                      error_valid,
  input  logic [K*2*ACC_W-1:0]      totals,
  output logic                      accumulate,
  output logic                      clear,
  output logic [K*2*COEF_W-1:0]     coefficients
);

  localparam int SHIFTED_W = 17;
  localparam int ROUNDED_W = 16;
  localparam int EXTENDED_W = 64;
  localparam int STAGES = 4;

  // Delay the sample flags
  logic [2:0] counted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counted <= '0;
    end else begin
      counted <= {counted[1:0], &term_valid && error_valid};
    end
  end

  // Decide the add and clear
  logic restart;
  logic last;
  logic window_end;

  assign restart = commit || load;
  assign accumulate = counted[2] && !freeze && !restart;
  assign window_end = accumulate && last;
  assign clear = restart || window_end;

  // Count the window's samples
  logic [WINDOW_W-1:0] sample_count;
  logic [WINDOW_W-1:0] sample_count_next;

  always_comb begin
    if (clear) begin
      sample_count_next = '0;
    end else if (accumulate) begin
      sample_count_next = sample_count + 1'b1;
    end else begin
      sample_count_next = sample_count;
    end
  end

  // Flag the coming window end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_count <= '0;
      last <= 1'b0;
    end else begin
      sample_count <= sample_count_next;
      last <= sample_count_next == window;
    end
  end

  // Hold the window totals
  logic [K*2*ACC_W-1:0] hold;

  always_ff @(posedge clk) begin
    if (window_end) begin
      hold <= totals;
    end
  end

  // Track the update stages
  logic [STAGES-1:0] stage_valid;
  logic              apply;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0] & {(STAGES-1){!restart}}, window_end};
    end
  end

  assign apply = stage_valid[STAGES-1] && !restart;

  // Build the step masks
  logic [EXTENDED_W-1:0] round_select;
  logic [EXTENDED_W-1:0] sticky_mask;

  always_comb begin
    for (int i = 0; i < EXTENDED_W; i++) begin
      round_select[i] = i + 1 == int'(step);
      sticky_mask[i] = i + 1 < int'(step);
    end
  end

  // Step each coefficient part
  for (genvar k = 0; k < K; k++) begin : g_coefficient
    for (genvar part = 0; part < 2; part++) begin : g_part
      localparam int HOLD_BASE = k * 2 * ACC_W + part * ACC_W;
      localparam int COEF_BASE = k * 2 * COEF_W + part * COEF_W;

      // Shift by the step
      logic signed [ACC_W-1:0]      value;
      logic signed [EXTENDED_W-1:0] extended;
      logic signed [ACC_W-1:0]      quotient;
      logic                         quotient_above;
      logic                         quotient_below;
      logic signed [SHIFTED_W-1:0]  shifted;
      logic                         round_bit;
      logic                         sticky_bit;

      assign value = hold[HOLD_BASE +: ACC_W];
      assign extended = EXTENDED_W'(value);
      assign quotient = value >>> step;
      assign quotient_above = !quotient[ACC_W-1] && quotient[ACC_W-2:SHIFTED_W-1] != '0;
      assign quotient_below = quotient[ACC_W-1] && quotient[ACC_W-2:SHIFTED_W-1] != '1;
      assign round_bit = (extended & round_select) != '0;
      assign sticky_bit = (extended & sticky_mask) != '0;

      always_comb begin
        if (quotient_above) begin
          shifted = {1'b0, {(SHIFTED_W-1){1'b1}}};
        end else if (quotient_below) begin
          shifted = {1'b1, {(SHIFTED_W-1){1'b0}}};
        end else begin
          shifted = quotient[SHIFTED_W-1:0];
        end
      end

      // Register the clamped shift. Clamping to 17 bits here and to 16 bits next changes no
      // result, because the coefficient saturates at 14 bits once the rounded value leaves 16 bits.
      logic signed [SHIFTED_W-1:0] first_shifted;
      logic                        first_round;
      logic                        first_sticky;

      always_ff @(posedge clk) begin
        first_shifted <= shifted;
        first_round <= round_bit;
        first_sticky <= sticky_bit;
      end

      // Round half to even
      logic signed [SHIFTED_W:0]   incremented;
      logic signed [ROUNDED_W-1:0] rounded;
      logic signed [ROUNDED_W-1:0] second_rounded;

      always_comb begin
        incremented = (SHIFTED_W+1)'(first_shifted)
                    + (SHIFTED_W+1)'(first_round && (first_sticky || first_shifted[0]));
        if (!incremented[SHIFTED_W] && incremented[SHIFTED_W-1:ROUNDED_W-1] != '0) begin
          rounded = {1'b0, {(ROUNDED_W-1){1'b1}}};
        end else if (incremented[SHIFTED_W] && incremented[SHIFTED_W-1:ROUNDED_W-1] != '1) begin
          rounded = {1'b1, {(ROUNDED_W-1){1'b0}}};
        end else begin
          rounded = incremented[ROUNDED_W-1:0];
        end
      end

      always_ff @(posedge clk) begin
        second_rounded <= rounded;
      end

      // Step and saturate the coefficient
      logic signed [COEF_W-1:0]    coefficient;
      logic signed [ROUNDED_W:0]   difference;
      logic signed [COEF_W-1:0]    stepped;
      logic signed [COEF_W-1:0]    third_stepped;

      assign coefficient = coefficients[COEF_BASE +: COEF_W];

      always_comb begin
        difference = (ROUNDED_W+1)'(coefficient) - (ROUNDED_W+1)'(second_rounded);
        if (!difference[ROUNDED_W] && difference[ROUNDED_W-1:COEF_W-1] != '0) begin
          stepped = {1'b0, {(COEF_W-1){1'b1}}};
        end else if (difference[ROUNDED_W] && difference[ROUNDED_W-1:COEF_W-1] != '1) begin
          stepped = {1'b1, {(COEF_W-1){1'b0}}};
        end else begin
          stepped = difference[COEF_W-1:0];
        end
      end

      always_ff @(posedge clk) begin
        third_stepped <= stepped;
      end

      // Load or update the coefficient
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          coefficients[COEF_BASE +: COEF_W] <= '0;
        end else if (load) begin
          coefficients[COEF_BASE +: COEF_W] <= load_coefficients[COEF_BASE +: COEF_W];
        end else if (apply) begin
          coefficients[COEF_BASE +: COEF_W] <= third_stepped;
        end
      end
    end
  end

endmodule
