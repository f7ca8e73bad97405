// Correction filter

module dpd_filter
  import dpd_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [K*2*TERM_W-1:0]     terms,
  input  logic [2*SAMPLE_W-1:0]     sample,
  input  logic                      valid,
  input  logic [K*2*COEF_W-1:0]     coefficients,
  output logic [2*SAMPLE_W-1:0]     y_out_data,
  output logic                      y_out_valid
);

  localparam int HALF_W = TERM_W / 2;
  localparam int PARTIAL_W = COEF_W + HALF_W;
  localparam int SUM_W = 28;
  localparam int ROUND_SHIFT = 7;
  localparam int OPERANDS = 4 * K + 2;
  localparam int QUOTIENT_W = SUM_W - ROUND_SHIFT;

  // Rows left after some levels
  function automatic int rows_after(input int levels);
    int rows;
    rows = OPERANDS;
    for (int level = 0; level < levels; level++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Multiply by the coefficients
  logic signed [PARTIAL_W-1:0] ii_high [K];
  logic signed [PARTIAL_W-1:0] ii_low [K];
  logic signed [PARTIAL_W-1:0] qq_high [K];
  logic signed [PARTIAL_W-1:0] qq_low [K];
  logic signed [PARTIAL_W-1:0] iq_high [K];
  logic signed [PARTIAL_W-1:0] iq_low [K];
  logic signed [PARTIAL_W-1:0] qi_high [K];
  logic signed [PARTIAL_W-1:0] qi_low [K];

  for (genvar k = 0; k < K; k++) begin : g_product
    logic signed [COEF_W-1:0] coefficient_i;
    logic signed [COEF_W-1:0] coefficient_q;
    logic signed [HALF_W-1:0] term_i_high;
    logic signed [HALF_W:0]   term_i_low;
    logic signed [HALF_W-1:0] term_q_high;
    logic signed [HALF_W:0]   term_q_low;

    assign coefficient_i = coefficients[k*2*COEF_W+COEF_W +: COEF_W];
    assign coefficient_q = coefficients[k*2*COEF_W +: COEF_W];
    assign term_i_high = terms[k*2*TERM_W+TERM_W+HALF_W +: HALF_W];
    assign term_i_low = {1'b0, terms[k*2*TERM_W+TERM_W +: HALF_W]};
    assign term_q_high = terms[k*2*TERM_W+HALF_W +: HALF_W];
    assign term_q_low = {1'b0, terms[k*2*TERM_W +: HALF_W]};

    always_ff @(posedge clk) begin
      ii_high[k] <= coefficient_i * term_i_high;
      ii_low[k] <= coefficient_i * term_i_low;
      qq_high[k] <= coefficient_q * term_q_high;
      qq_low[k] <= coefficient_q * term_q_low;
      iq_high[k] <= coefficient_i * term_q_high;
      iq_low[k] <= coefficient_i * term_q_low;
      qi_high[k] <= coefficient_q * term_i_high;
      qi_low[k] <= coefficient_q * term_i_low;
    end
  end

  // Carry x beside the products
  logic signed [SAMPLE_W-1:0] product_sample_i;
  logic signed [SAMPLE_W-1:0] product_sample_q;
  logic                       product_valid;

  always_ff @(posedge clk) begin
    product_sample_i <= sample[2*SAMPLE_W-1:SAMPLE_W];
    product_sample_q <= sample[SAMPLE_W-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= valid;
    end
  end

  // Collect the rows. A subtracted row enters inverted, and its +1 joins the rounding half LSB in
  // the constant row.
  logic [SUM_W-1:0] rows [2][OPERANDS];

  always_comb begin
    for (int k = 0; k < K; k++) begin
      rows[1][4*k] = SUM_W'(ii_high[k]) <<< HALF_W;
      rows[1][4*k+1] = SUM_W'(ii_low[k]);
      rows[1][4*k+2] = ~(SUM_W'(qq_high[k]) <<< HALF_W);
      rows[1][4*k+3] = ~SUM_W'(qq_low[k]);
      rows[0][4*k] = SUM_W'(iq_high[k]) <<< HALF_W;
      rows[0][4*k+1] = SUM_W'(iq_low[k]);
      rows[0][4*k+2] = SUM_W'(qi_high[k]) <<< HALF_W;
      rows[0][4*k+3] = SUM_W'(qi_low[k]);
    end
    rows[1][4*K] = SUM_W'(product_sample_i) <<< ROUND_SHIFT;
    rows[0][4*K] = SUM_W'(product_sample_q) <<< ROUND_SHIFT;
    rows[1][4*K+1] = SUM_W'(2 * K) + (SUM_W'(1) << (ROUND_SHIFT - 1));
    rows[0][4*K+1] = SUM_W'(1) << (ROUND_SHIFT - 1);
  end

  // Reduce with carry-save trees
  logic [SUM_W-1:0] partial_sum [2];
  logic [SUM_W-1:0] partial_carry [2];
  logic             sum_valid;

  for (genvar part = 0; part < 2; part++) begin : g_part
    for (genvar level = 0; level <= LEVELS; level++) begin : g_level
      localparam int ROWS = rows_after(level);
      logic [SUM_W-1:0] row [ROWS];

      if (level == 0) begin : g_first
        for (genvar r = 0; r < ROWS; r++) begin : g_row
          assign row[r] = rows[part][r];
        end
      end else begin : g_next
        localparam int INPUTS = rows_after(level - 1);
        localparam int GROUPS = INPUTS / 3;

        // Add each group of three
        for (genvar g = 0; g < GROUPS; g++) begin : g_group
          logic [SUM_W-1:0] a;
          logic [SUM_W-1:0] b;
          logic [SUM_W-1:0] c;
          logic [SUM_W-2:0] majority;

          assign a = g_level[level-1].row[3*g];
          assign b = g_level[level-1].row[3*g+1];
          assign c = g_level[level-1].row[3*g+2];
          assign majority = (a[SUM_W-2:0] & b[SUM_W-2:0]) | (a[SUM_W-2:0] & c[SUM_W-2:0])
                          | (b[SUM_W-2:0] & c[SUM_W-2:0]);
          assign row[2*g] = a ^ b ^ c;
          assign row[2*g+1] = {majority, 1'b0};
        end

        // Pass the leftover rows
        for (genvar r = 3 * GROUPS; r < INPUTS; r++) begin : g_pass
          assign row[r-GROUPS] = g_level[level-1].row[r];
        end
      end
    end

    always_ff @(posedge clk) begin
      partial_sum[part] <= g_level[LEVELS].row[0];
      partial_carry[part] <= g_level[LEVELS].row[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid;
    end
  end

  // Add, round and saturate
  logic [SAMPLE_W-1:0] output_part [2];

  for (genvar part = 0; part < 2; part++) begin : g_output
    logic [SUM_W-1:0]      total;
    logic [QUOTIENT_W-1:0] quotient;
    logic                  tie;
    logic                  above;
    logic                  below;

    assign total = partial_sum[part] + partial_carry[part];
    assign quotient = total[SUM_W-1:ROUND_SHIFT];
    assign tie = total[ROUND_SHIFT-1:0] == '0;
    assign above = !quotient[QUOTIENT_W-1] && quotient[QUOTIENT_W-2:SAMPLE_W-1] != '0;
    assign below = quotient[QUOTIENT_W-1] && quotient[QUOTIENT_W-2:SAMPLE_W-1] != '1;

    always_comb begin
      if (above) begin
        output_part[part] = {1'b0, {(SAMPLE_W-1){1'b1}}};
      end else if (below) begin
        output_part[part] = {1'b1, {(SAMPLE_W-1){1'b0}}};
      end else begin
        output_part[part] = {quotient[SAMPLE_W-1:1], quotient[0] && !tie};
      end
    end
  end

  // Register the east output
  always_ff @(posedge clk) begin
    if (!rst_n || !sum_valid) begin
      y_out_data <= '0;
    end else begin
      y_out_data <= {output_part[1], output_part[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      y_out_valid <= 1'b0;
    end else begin
      y_out_valid <= sum_valid;
    end
  end

endmodule
