// Error and path filter

module dpd_error
  import dpd_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [2*SAMPLE_W-1:0]     obs_in_data,
  input  logic                      obs_in_valid,
  input  logic [2*SAMPLE_W-1:0]     aligned_sample,
  input  logic [63:0]               taps,
  output logic [2*SAMPLE_W-1:0]     observation,
  output logic [2*FERR_W-1:0]       filtered_error,
  output logic                      filtered_valid
);

  localparam int TAPS = 4;
  localparam int HALF_W = TAP_W / 2;
  localparam int PARTIAL_W = ERROR_W + HALF_W;
  localparam int FILTER_W = 28;
  localparam int ROUND_SHIFT = 10;
  localparam int QUOTIENT_W = FILTER_W - ROUND_SHIFT;

  // Register the south input
  logic [2*SAMPLE_W-1:0] observation_data;
  logic                  observation_valid;

  always_ff @(posedge clk) begin
    observation_data <= obs_in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      observation_valid <= 1'b0;
    end else begin
      observation_valid <= obs_in_valid;
    end
  end

  // Zero an invalid observation behind the port register, so that the pin drives the register directly
  assign observation = observation_valid ? observation_data : '0;

  // Subtract the aligned x
  logic signed [ERROR_W-1:0] difference_i;
  logic signed [ERROR_W-1:0] difference_q;
  logic signed [ERROR_W-1:0] error_next_i;
  logic signed [ERROR_W-1:0] error_next_q;

  assign difference_i = ERROR_W'($signed(observation_data[2*SAMPLE_W-1:SAMPLE_W]))
                      - ERROR_W'($signed(aligned_sample[2*SAMPLE_W-1:SAMPLE_W]));
  assign difference_q = ERROR_W'($signed(observation_data[SAMPLE_W-1:0]))
                      - ERROR_W'($signed(aligned_sample[SAMPLE_W-1:0]));

  // Mask a missing observation
  assign error_next_i = observation_valid ? difference_i : '0;
  assign error_next_q = observation_valid ? difference_q : '0;

  // Shift the error line
  logic signed [ERROR_W-1:0] error_i [TAPS];
  logic signed [ERROR_W-1:0] error_q [TAPS];
  logic [TAPS-1:0]           error_valid;

  always_ff @(posedge clk) begin
    error_i[0] <= error_next_i;
    error_q[0] <= error_next_q;
    for (int j = 1; j < TAPS; j++) begin
      error_i[j] <= error_i[j-1];
      error_q[j] <= error_q[j-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= '0;
    end else begin
      error_valid <= {error_valid[TAPS-2:0], observation_valid};
    end
  end

  // Multiply by the taps
  logic signed [PARTIAL_W-1:0] ii_high [TAPS];
  logic signed [PARTIAL_W-1:0] ii_low [TAPS];
  logic signed [PARTIAL_W-1:0] qq_high [TAPS];
  logic signed [PARTIAL_W-1:0] qq_low [TAPS];
  logic signed [PARTIAL_W-1:0] iq_high [TAPS];
  logic signed [PARTIAL_W-1:0] iq_low [TAPS];
  logic signed [PARTIAL_W-1:0] qi_high [TAPS];
  logic signed [PARTIAL_W-1:0] qi_low [TAPS];
  logic                        product_valid;

  for (genvar j = 0; j < TAPS; j++) begin : g_tap

    // Tap j multiplies e(n + j), which sits at index 3 - j of the line
    localparam int POSITION = TAPS - 1 - j;
    // Pairs 0 and 1 sit in the low word of the taps and pairs 2 and 3 in the high word, I above Q
    localparam int TAP_BASE = 32 * (j / 2) + 16 * (1 - j % 2);

    logic signed [HALF_W-1:0] tap_i_high;
    logic signed [HALF_W:0]   tap_i_low;
    logic signed [HALF_W-1:0] tap_q_high;
    logic signed [HALF_W:0]   tap_q_low;

    assign tap_i_high = taps[TAP_BASE+TAP_W+HALF_W +: HALF_W];
    assign tap_i_low = {1'b0, taps[TAP_BASE+TAP_W +: HALF_W]};
    assign tap_q_high = taps[TAP_BASE+HALF_W +: HALF_W];
    assign tap_q_low = {1'b0, taps[TAP_BASE +: HALF_W]};

    always_ff @(posedge clk) begin
      ii_high[j] <= error_i[POSITION] * tap_i_high;
      ii_low[j] <= error_i[POSITION] * tap_i_low;
      qq_high[j] <= error_q[POSITION] * tap_q_high;
      qq_low[j] <= error_q[POSITION] * tap_q_low;
      iq_high[j] <= error_q[POSITION] * tap_i_high;
      iq_low[j] <= error_q[POSITION] * tap_i_low;
      qi_high[j] <= error_i[POSITION] * tap_q_high;
      qi_low[j] <= error_i[POSITION] * tap_q_low;
    end

  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= error_valid[TAPS-1];
    end
  end

  // Sum the filter F(n)
  logic signed [FILTER_W-1:0] filter_next_i;
  logic signed [FILTER_W-1:0] filter_next_q;
  logic signed [FILTER_W-1:0] filter_i;
  logic signed [FILTER_W-1:0] filter_q;
  logic                       filter_valid;

  always_comb begin
    filter_next_i = '0;
    filter_next_q = '0;
    for (int j = 0; j < TAPS; j++) begin
      filter_next_i = filter_next_i
                    + (FILTER_W'(ii_high[j]) <<< HALF_W) + FILTER_W'(ii_low[j])
                    + (FILTER_W'(qq_high[j]) <<< HALF_W) + FILTER_W'(qq_low[j]);
      filter_next_q = filter_next_q
                    + (FILTER_W'(iq_high[j]) <<< HALF_W) + FILTER_W'(iq_low[j])
                    - (FILTER_W'(qi_high[j]) <<< HALF_W) - FILTER_W'(qi_low[j]);
    end
  end

  always_ff @(posedge clk) begin
    filter_i <= filter_next_i;
    filter_q <= filter_next_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filter_valid <= 1'b0;
    end else begin
      filter_valid <= product_valid;
    end
  end

  // Round to 10 bits
  logic [FERR_W-1:0] rounded [2];

  for (genvar part = 0; part < 2; part++) begin : g_round
    logic [FILTER_W-1:0]   value;
    logic [FILTER_W-1:0]   total;
    logic [QUOTIENT_W-1:0] quotient;
    logic                  tie;
    logic                  above;
    logic                  below;

    assign value = (part == 1) ? filter_i : filter_q;
    assign total = value + (FILTER_W'(1) << (ROUND_SHIFT - 1));
    assign quotient = total[FILTER_W-1:ROUND_SHIFT];
    assign tie = total[ROUND_SHIFT-1:0] == '0;
    assign above = !quotient[QUOTIENT_W-1] && quotient[QUOTIENT_W-2:FERR_W-1] != '0;
    assign below = quotient[QUOTIENT_W-1] && quotient[QUOTIENT_W-2:FERR_W-1] != '1;

    always_comb begin
      if (above) begin
        rounded[part] = {1'b0, {(FERR_W-1){1'b1}}};
      end else if (below) begin
        rounded[part] = {1'b1, {(FERR_W-1){1'b0}}};
      end else begin
        rounded[part] = {quotient[FERR_W-1:1], quotient[0] && !tie};
      end
    end
  end

  // Register the filtered error
  always_ff @(posedge clk) begin
    filtered_error <= {rounded[1], rounded[0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filtered_valid <= 1'b0;
    end else begin
      filtered_valid <= filter_valid;
    end
  end

endmodule
