// Basis generator

module dpd_basis
  import dpd_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [2*SAMPLE_W-1:0]     x_in_data,
  input  logic                      x_in_valid,
  input  logic [4*K-1:0]            lags,
  output logic [K*2*TERM_W-1:0]     filter_terms,
  output logic [2*SAMPLE_W-1:0]     filter_sample,
  output logic                      filter_valid,
  output logic [K*2*TERM_W-1:0]     buffer_terms,
  output logic [2*SAMPLE_W-1:0]     buffer_sample,
  output logic                      buffer_valid
);

  localparam int SQUARE_SLICE = SAMPLE_W / 2;
  localparam int SQUARE_PART_W = SAMPLE_W + SQUARE_SLICE;
  localparam int POWER_SLICE = 16;
  localparam int POWER_PARTS = POWER_W / POWER_SLICE;
  localparam int POWER_PART_W = SAMPLE_W + POWER_SLICE;
  localparam int PRODUCT_FULL_W = SAMPLE_W + POWER_W;
  localparam int TERM_SHIFT = PRODUCT_FULL_W - TERM_W;
  localparam int LAGS = 4;

  // Register the west input
  logic [2*SAMPLE_W-1:0] input_sample;
  logic                  input_valid;

  always_ff @(posedge clk) begin
    input_sample <= x_in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= x_in_valid;
    end
  end

  // Zero an invalid sample behind the port register, so that the pin drives the register directly
  logic signed [SAMPLE_W-1:0] masked_i;
  logic signed [SAMPLE_W-1:0] masked_q;

  assign masked_i = input_valid ? input_sample[2*SAMPLE_W-1:SAMPLE_W] : '0;
  assign masked_q = input_valid ? input_sample[SAMPLE_W-1:0] : '0;

  // Square as partial products
  logic signed [SQUARE_PART_W-1:0] square_i_high;
  logic signed [SQUARE_PART_W-1:0] square_i_low;
  logic signed [SQUARE_PART_W-1:0] square_q_high;
  logic signed [SQUARE_PART_W-1:0] square_q_low;
  logic [2*SAMPLE_W-1:0]           square_sample;
  logic                            square_valid;

  always_ff @(posedge clk) begin
    square_i_high <= masked_i * $signed(masked_i[SAMPLE_W-1:SQUARE_SLICE]);
    square_i_low <= masked_i * $signed({1'b0, masked_i[SQUARE_SLICE-1:0]});
    square_q_high <= masked_q * $signed(masked_q[SAMPLE_W-1:SQUARE_SLICE]);
    square_q_low <= masked_q * $signed({1'b0, masked_q[SQUARE_SLICE-1:0]});
    square_sample <= {masked_i, masked_q};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= input_valid;
    end
  end

  // Sum the exact power
  logic [POWER_W-1:0] power_next;

  assign power_next = (POWER_W'(square_i_high) << SQUARE_SLICE) + POWER_W'(square_i_low)
                    + (POWER_W'(square_q_high) << SQUARE_SLICE) + POWER_W'(square_q_low);

  // Shift the delay lines
  logic [POWER_W-1:0]    power_line [LAGS];
  logic [2*SAMPLE_W-1:0] sample_line [LAGS];
  logic                  line_valid;

  always_ff @(posedge clk) begin
    power_line[0] <= power_next;
    sample_line[0] <= square_sample;
    for (int l = 1; l < LAGS; l++) begin
      power_line[l] <= power_line[l-1];
      sample_line[l] <= sample_line[l-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= square_valid;
    end
  end

  // Carry x beside the products
  logic [2*SAMPLE_W-1:0] product_sample;
  logic                  product_valid;

  always_ff @(posedge clk) begin
    product_sample <= sample_line[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= line_valid;
    end
  end

  // basis terms
  for (genvar k = 0; k < K; k++) begin : g_term

    // Select the lags
    logic [LAG_W-1:0]           sample_lag;
    logic [LAG_W-1:0]           power_lag;
    logic [2*SAMPLE_W-1:0]      chosen_sample;
    logic signed [SAMPLE_W-1:0] chosen_i;
    logic signed [SAMPLE_W-1:0] chosen_q;
    logic [POWER_W-1:0]         chosen_power;

    assign sample_lag = lags[2*LAG_W*k +: LAG_W];
    assign power_lag = lags[2*LAG_W*k+LAG_W +: LAG_W];
    assign chosen_sample = sample_line[sample_lag];
    assign chosen_i = chosen_sample[2*SAMPLE_W-1:SAMPLE_W];
    assign chosen_q = chosen_sample[SAMPLE_W-1:0];
    assign chosen_power = power_line[power_lag];

    // Multiply by each power half
    logic signed [POWER_PART_W-1:0] part_i [POWER_PARTS];
    logic signed [POWER_PART_W-1:0] part_q [POWER_PARTS];

    always_ff @(posedge clk) begin
      for (int j = 0; j < POWER_PARTS; j++) begin
        part_i[j] <= chosen_i * $signed({1'b0, chosen_power[j*POWER_SLICE +: POWER_SLICE]});
        part_q[j] <= chosen_q * $signed({1'b0, chosen_power[j*POWER_SLICE +: POWER_SLICE]});
      end
    end

    // Add half an LSB first, so that a tie shows as zero low bits and only clears the LSB
    logic signed [PRODUCT_FULL_W-1:0] sum_i;
    logic signed [PRODUCT_FULL_W-1:0] sum_q;
    logic [TERM_W-1:0]                term_i;
    logic [TERM_W-1:0]                term_q;

    always_comb begin
      sum_i = PRODUCT_FULL_W'(1) <<< (TERM_SHIFT - 1);
      sum_q = PRODUCT_FULL_W'(1) <<< (TERM_SHIFT - 1);
      for (int j = 0; j < POWER_PARTS; j++) begin
        sum_i = sum_i + (PRODUCT_FULL_W'(part_i[j]) <<< (j * POWER_SLICE));
        sum_q = sum_q + (PRODUCT_FULL_W'(part_q[j]) <<< (j * POWER_SLICE));
      end
      term_i = {sum_i[PRODUCT_FULL_W-1:TERM_SHIFT+1], sum_i[TERM_SHIFT] && sum_i[TERM_SHIFT-1:0] != '0};
      term_q = {sum_q[PRODUCT_FULL_W-1:TERM_SHIFT+1], sum_q[TERM_SHIFT] && sum_q[TERM_SHIFT-1:0] != '0};
    end

    // Register each term twice
    always_ff @(posedge clk) begin
      filter_terms[k*2*TERM_W +: 2*TERM_W] <= {term_i, term_q};
      buffer_terms[k*2*TERM_W +: 2*TERM_W] <= {term_i, term_q};
    end

  end

  // Carry x beside the terms
  always_ff @(posedge clk) begin
    filter_sample <= product_sample;
    buffer_sample <= product_sample;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filter_valid <= 1'b0;
      buffer_valid <= 1'b0;
    end else begin
      filter_valid <= product_valid;
      buffer_valid <= product_valid;
    end
  end

endmodule
