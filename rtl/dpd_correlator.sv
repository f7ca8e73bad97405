// Gradient correlator

module dpd_correlator
  import dpd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic [2*FERR_W-1:0]   filtered_error,
  input  logic [2*TERM_W-1:0]   term,
  input  logic                  accumulate,
  input  logic                  clear,
  output logic [2*ACC_W-1:0]    total
);

  localparam int HALF_W = TERM_W / 2;
  localparam int PARTIAL_W = FERR_W + HALF_W;
  localparam int HIGH_W = ACC_W - PRODUCT_W;
  localparam logic [HIGH_W-1:0] HIGH_MAXIMUM = {1'b0, {(HIGH_W-1){1'b1}}};
  localparam logic [HIGH_W-1:0] HIGH_MINIMUM = {1'b1, {(HIGH_W-1){1'b0}}};
  localparam logic [ACC_W-1:0] ACC_MAXIMUM = {1'b0, {(ACC_W-1){1'b1}}};
  localparam logic [ACC_W-1:0] ACC_MINIMUM = {1'b1, {(ACC_W-1){1'b0}}};

  // Add and saturate to 40 bits. Only the low bits take a real addition, and the high bits and the
  // saturation are chosen from precomputed values by its carry and the product's sign.
  function automatic logic [ACC_W-1:0] saturating_add(
    input logic [ACC_W-1:0]     accumulator,
    input logic [PRODUCT_W-1:0] product
  );
    logic [PRODUCT_W:0] low;
    logic [HIGH_W-1:0]  high;
    logic [HIGH_W-1:0]  high_up;
    logic [HIGH_W-1:0]  high_down;
    logic               up;
    logic               down;
    logic               overflow_up;
    logic               overflow_down;

    low = {1'b0, accumulator[PRODUCT_W-1:0]} + {1'b0, product};
    high = accumulator[ACC_W-1:PRODUCT_W];
    high_up = high + 1'b1;
    high_down = high - 1'b1;
    up = low[PRODUCT_W] && !product[PRODUCT_W-1];
    down = !low[PRODUCT_W] && product[PRODUCT_W-1];
    overflow_up = up && high == HIGH_MAXIMUM;
    overflow_down = down && high == HIGH_MINIMUM;

    if (overflow_up) begin
      saturating_add = ACC_MAXIMUM;
    end else if (overflow_down) begin
      saturating_add = ACC_MINIMUM;
    end else if (up) begin
      saturating_add = {high_up, low[PRODUCT_W-1:0]};
    end else if (down) begin
      saturating_add = {high_down, low[PRODUCT_W-1:0]};
    end else begin
      saturating_add = {high, low[PRODUCT_W-1:0]};
    end
  endfunction

  // Register the inputs
  logic signed [FERR_W-1:0] error_i;
  logic signed [FERR_W-1:0] error_q;
  logic signed [TERM_W-1:0] term_i;
  logic signed [TERM_W-1:0] term_q;

  always_ff @(posedge clk) begin
    error_i <= filtered_error[2*FERR_W-1:FERR_W];
    error_q <= filtered_error[FERR_W-1:0];
    term_i <= term[2*TERM_W-1:TERM_W];
    term_q <= term[TERM_W-1:0];
  end

  // Split the terms
  logic signed [HALF_W-1:0] term_i_high;
  logic signed [HALF_W:0]   term_i_low;
  logic signed [HALF_W-1:0] term_q_high;
  logic signed [HALF_W:0]   term_q_low;

  assign term_i_high = term_i[TERM_W-1:HALF_W];
  assign term_i_low = {1'b0, term_i[HALF_W-1:0]};
  assign term_q_high = term_q[TERM_W-1:HALF_W];
  assign term_q_low = {1'b0, term_q[HALF_W-1:0]};

  // Multiply as partial products
  logic signed [PARTIAL_W-1:0] ii_high;
  logic signed [PARTIAL_W-1:0] ii_low;
  logic signed [PARTIAL_W-1:0] qq_high;
  logic signed [PARTIAL_W-1:0] qq_low;
  logic signed [PARTIAL_W-1:0] qi_high;
  logic signed [PARTIAL_W-1:0] qi_low;
  logic signed [PARTIAL_W-1:0] iq_high;
  logic signed [PARTIAL_W-1:0] iq_low;

  always_ff @(posedge clk) begin
    ii_high <= error_i * term_i_high;
    ii_low <= error_i * term_i_low;
    qq_high <= error_q * term_q_high;
    qq_low <= error_q * term_q_low;
    qi_high <= error_q * term_i_high;
    qi_low <= error_q * term_i_low;
    iq_high <= error_i * term_q_high;
    iq_low <= error_i * term_q_low;
  end

  // Sum the product f conj(b)
  logic signed [PRODUCT_W-1:0] product_i_next;
  logic signed [PRODUCT_W-1:0] product_q_next;
  logic signed [PRODUCT_W-1:0] product_i;
  logic signed [PRODUCT_W-1:0] product_q;

  always_comb begin
    product_i_next = (PRODUCT_W'(ii_high) <<< HALF_W) + PRODUCT_W'(ii_low)
                   + (PRODUCT_W'(qq_high) <<< HALF_W) + PRODUCT_W'(qq_low);
    product_q_next = (PRODUCT_W'(qi_high) <<< HALF_W) + PRODUCT_W'(qi_low)
                   - (PRODUCT_W'(iq_high) <<< HALF_W) - PRODUCT_W'(iq_low);
  end

  always_ff @(posedge clk) begin
    product_i <= product_i_next;
    product_q <= product_q_next;
  end

  // Gate the accumulator clock
  logic enable;
  logic gated_clk;

  assign enable = accumulate || clear || !rst_n;

  dpd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Accumulate or clear
  logic [ACC_W-1:0] accumulator_i;
  logic [ACC_W-1:0] accumulator_q;
  logic [ACC_W-1:0] total_i;
  logic [ACC_W-1:0] total_q;

  assign total_i = saturating_add(accumulator_i, product_i);
  assign total_q = saturating_add(accumulator_q, product_q);
  assign total = {total_i, total_q};

  always_ff @(posedge gated_clk) begin
    if (!rst_n || clear) begin
      accumulator_i <= '0;
      accumulator_q <= '0;
    end else begin
      accumulator_i <= total_i;
      accumulator_q <= total_q;
    end
  end

endmodule
