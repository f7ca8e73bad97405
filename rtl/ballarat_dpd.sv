// Ballarat-DPD top level

module ballarat_dpd
  import dpd_pkg::*;
(
  // west edge
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] x_in_data,
  input  logic        x_in_valid,

  // east edge
  output logic [31:0] y_out_data,
  output logic        y_out_valid,

  // south edge
  input  logic [31:0] obs_in_data,
  input  logic        obs_in_valid,

  // north edge, ring
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [31:0] ring_in_data,
  input  logic        ring_in_frame,
  output logic [31:0] ring_out_data,
  output logic        ring_out_frame,

  // north edge, scan
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Leave the chains to layout
  assign scan_out = '0;

  // Synchronize the resets
  logic dsp_rst_n;
  logic ring_reset_n;

  dpd_reset_sync u_dsp_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .rst_n       (dsp_rst_n)
  );

  dpd_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .rst_n       (ring_reset_n)
  );

  // register ring node
  logic [DELAY_W-1:0]   ring_delay;
  logic [STEP_W-1:0]    ring_step;
  logic [WINDOW_W-1:0]  ring_window;
  logic [4*K-1:0]       ring_lags;
  logic                 ring_freeze;
  logic [63:0]          ring_taps;
  logic [8:0]           ring_capture_address;
  logic [K*28-1:0]      ring_coefficients;
  logic                 command_valid;
  logic [2:0]           command_code;
  logic                 command_busy;
  logic                 command_done;
  logic                 command_applied;
  logic [31:0]          result_at;
  logic [K*28-1:0]      readback;
  logic [63:0]          capture_word;
  logic                 dsp_in_reset;

  dpd_ring u_ring (
    .ring_clk        (ring_clk),
    .rst_n           (ring_reset_n),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_out_frame),
    .delay           (ring_delay),
    .step            (ring_step),
    .window          (ring_window),
    .lags            (ring_lags),
    .freeze          (ring_freeze),
    .taps            (ring_taps),
    .capture_address (ring_capture_address),
    .coefficients    (ring_coefficients),
    .command_valid   (command_valid),
    .command_code    (command_code),
    .command_busy    (command_busy),
    .command_done    (command_done),
    .command_applied (command_applied),
    .result_at       (result_at),
    .readback        (readback),
    .capture_word    (capture_word),
    .dsp_in_reset    (dsp_in_reset)
  );

  // command crossing
  logic [COUNT_W-1:0]   count;
  logic                 commit;
  logic                 load;
  logic                 capture_start;
  logic                 capture_read;
  logic [8:0]           capture_read_address;
  logic                 capture_busy;
  logic                 capture_read_done;
  logic [63:0]          capture_read_data;
  logic [DELAY_W-1:0]   delay;
  logic [STEP_W-1:0]    step;
  logic [WINDOW_W-1:0]  window;
  logic [4*K-1:0]       lags;
  logic                 freeze;
  logic [63:0]          taps;
  logic [K*28-1:0]      load_coefficients;
  logic [K*28-1:0]      coefficients;

  dpd_cdc u_cdc (
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_reset_n),
    .command_valid        (command_valid),
    .command_code         (command_code),
    .ring_delay           (ring_delay),
    .ring_step            (ring_step),
    .ring_window          (ring_window),
    .ring_lags            (ring_lags),
    .ring_freeze          (ring_freeze),
    .ring_taps            (ring_taps),
    .ring_capture_address (ring_capture_address),
    .ring_coefficients    (ring_coefficients),
    .command_busy         (command_busy),
    .command_done         (command_done),
    .command_applied      (command_applied),
    .result_at            (result_at),
    .readback             (readback),
    .capture_word         (capture_word),
    .dsp_in_reset         (dsp_in_reset),
    .clk                  (clk),
    .rst_n                (dsp_rst_n),
    .count                (count),
    .commit               (commit),
    .load                 (load),
    .capture_start        (capture_start),
    .capture_read         (capture_read),
    .capture_read_address (capture_read_address),
    .capture_busy         (capture_busy),
    .capture_read_done    (capture_read_done),
    .capture_read_data    (capture_read_data),
    .delay                (delay),
    .step                 (step),
    .window               (window),
    .lags                 (lags),
    .freeze               (freeze),
    .taps                 (taps),
    .load_coefficients    (load_coefficients),
    .coefficients         (coefficients)
  );

  // forward path
  logic [K*2*TERM_W-1:0]  filter_terms;
  logic [2*SAMPLE_W-1:0]  filter_sample;
  logic                   filter_valid;
  logic [K*2*TERM_W-1:0]  buffer_terms;
  logic [2*SAMPLE_W-1:0]  buffer_sample;
  logic                   buffer_valid;

  dpd_basis u_basis (
    .clk           (clk),
    .rst_n         (dsp_rst_n),
    .x_in_data     (x_in_data),
    .x_in_valid    (x_in_valid),
    .lags          (lags),
    .filter_terms  (filter_terms),
    .filter_sample (filter_sample),
    .filter_valid  (filter_valid),
    .buffer_terms  (buffer_terms),
    .buffer_sample (buffer_sample),
    .buffer_valid  (buffer_valid)
  );

  dpd_filter u_filter (
    .clk          (clk),
    .rst_n        (dsp_rst_n),
    .terms        (filter_terms),
    .sample       (filter_sample),
    .valid        (filter_valid),
    .coefficients (coefficients),
    .y_out_data   (y_out_data),
    .y_out_valid  (y_out_valid)
  );

  // alignment buffers
  logic [2*SAMPLE_W-1:0]  aligned_sample;
  logic [K*2*TERM_W-1:0]  aligned_terms;
  logic [K-1:0]           aligned_valid;

  dpd_align u_align (
    .clk            (clk),
    .rst_n          (dsp_rst_n),
    .count          (count[8:0]),
    .delay          (delay),
    .commit         (commit),
    .sample         (buffer_sample),
    .terms          (buffer_terms),
    .valid          (buffer_valid),
    .aligned_sample (aligned_sample),
    .aligned_terms  (aligned_terms),
    .aligned_valid  (aligned_valid)
  );

  // error and path filter
  logic [2*SAMPLE_W-1:0]  observation;
  logic [2*FERR_W-1:0]    filtered_error;
  logic                   filtered_valid;

  dpd_error u_error (
    .clk            (clk),
    .rst_n          (dsp_rst_n),
    .obs_in_data    (obs_in_data),
    .obs_in_valid   (obs_in_valid),
    .aligned_sample (aligned_sample),
    .taps           (taps),
    .observation    (observation),
    .filtered_error (filtered_error),
    .filtered_valid (filtered_valid)
  );

  // gradient correlators
  logic                   accumulate;
  logic                   clear;
  logic [K*2*ACC_W-1:0]   totals;

  for (genvar k = 0; k < K; k++) begin : g_corr
    dpd_correlator u_correlator (
      .clk            (clk),
      .rst_n          (dsp_rst_n),
      .test_enable    (scan_en),
      .filtered_error (filtered_error),
      .term           (aligned_terms[k*2*TERM_W +: 2*TERM_W]),
      .accumulate     (accumulate),
      .clear          (clear),
      .total          (totals[k*2*ACC_W +: 2*ACC_W])
    );
  end

  // coefficient update
  dpd_update u_update (
    .clk               (clk),
    .rst_n             (dsp_rst_n),
    .commit            (commit),
    .load              (load),
    .load_coefficients (load_coefficients),
    .step              (step),
    .window            (window),
    .freeze            (freeze),
    .term_valid        (aligned_valid),
    .error_valid       (filtered_valid),
    .totals            (totals),
    .accumulate        (accumulate),
    .clear             (clear),
    .coefficients      (coefficients)
  );

  // capture memories
  dpd_capture u_capture (
    .clk                  (clk),
    .rst_n                (dsp_rst_n),
    .test_enable          (scan_en),
    .capture_start        (capture_start),
    .capture_read         (capture_read),
    .capture_read_address (capture_read_address),
    .aligned_sample       (aligned_sample),
    .observation          (observation),
    .capture_busy         (capture_busy),
    .capture_read_done    (capture_read_done),
    .capture_read_data    (capture_read_data)
  );

endmodule
