// Command handshake between the ring and DSP clocks

module dpd_cdc
  import dpd_pkg::*;
(
  // ring domain
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic                  command_valid,
  input  logic [2:0]            command_code,
  input  logic [DELAY_W-1:0]    ring_delay,
  input  logic [STEP_W-1:0]     ring_step,
  input  logic [WINDOW_W-1:0]   ring_window,
  input  logic [4*K-1:0]        ring_lags,
  input  logic                  ring_freeze,
  input  logic [63:0]           ring_taps,
  input  logic [8:0]            ring_capture_address,
  input  logic [K*28-1:0]       ring_coefficients,
  output logic                  command_busy,
  output logic                  command_done,
  output logic                  command_applied,
  output logic [31:0]           result_at,
  output logic [K*28-1:0]       readback,
  output logic [63:0]           capture_word,
  output logic                  dsp_in_reset,

  // DSP domain
  input  logic                  clk,
  input  logic                  rst_n,
  output logic [COUNT_W-1:0]    count,
  output logic                  commit,
  output logic                  load,
  output logic                  capture_start,
  output logic                  capture_read,
  output logic [8:0]            capture_read_address,
  input  logic                  capture_busy,
  input  logic                  capture_read_done,
  input  logic [63:0]           capture_read_data,
  output logic [DELAY_W-1:0]    delay,
  output logic [STEP_W-1:0]     step,
  output logic [WINDOW_W-1:0]   window,
  output logic [4*K-1:0]        lags,
  output logic                  freeze,
  output logic [63:0]           taps,
  output logic [K*28-1:0]       load_coefficients,
  input  logic [K*28-1:0]       coefficients
);

  // command codes
  localparam logic [2:0] COMMAND_COMMIT = 3'd1;
  localparam logic [2:0] COMMAND_LOAD = 3'd2;
  localparam logic [2:0] COMMAND_CAPTURE = 3'd3;
  localparam logic [2:0] COMMAND_READBACK = 3'd4;
  localparam logic [2:0] COMMAND_CAPTURE_READ = 3'd5;

  // crossing registers
  logic                 request_toggle;
  logic [2:0]           request_code;
  logic                 answer_toggle;
  logic                 applied;
  logic [COUNT_W-1:0]   result_at_hold;
  logic [K*28-1:0]      readback_hold;
  logic [63:0]          capture_hold;

  // ring-domain half

  // Synchronize answer and reset
  logic answer_sync;
  logic dsp_running;

  dpd_sync u_answer_sync (
    .clk      (ring_clk),
    .async_in (answer_toggle),
    .sync_out (answer_sync)
  );

  dpd_sync u_dsp_reset_view (
    .clk      (ring_clk),
    .async_in (rst_n),
    .sync_out (dsp_running)
  );

  assign dsp_in_reset = !dsp_running;

  // Count a returned toggle only while busy, because the toggles also agree while idle and can
  // differ for a few cycles after a ring reset.
  assign command_done = command_busy && answer_sync == request_toggle;
  assign command_applied = applied;

  // Toggle the request
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request_toggle <= 1'b0;
      request_code <= '0;
      command_busy <= 1'b0;
    end else if (command_valid) begin
      request_toggle <= !request_toggle;
      request_code <= command_code;
      command_busy <= 1'b1;
    end else if (command_done) begin
      command_busy <= 1'b0;
    end
  end

  // Copy the results when applied
  logic result_update;

  assign result_update = command_done && applied;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      result_at <= '0;
      readback <= '0;
      capture_word <= '0;
    end else if (result_update) begin
      result_at <= result_at_hold;
      if (request_code == COMMAND_READBACK) begin
        readback <= readback_hold;
      end
      if (request_code == COMMAND_CAPTURE_READ) begin
        capture_word <= capture_hold;
      end
    end
  end

  // DSP-domain half

  // Synchronize request and reset
  logic request_sync;
  logic ring_running;

  dpd_sync u_request_sync (
    .clk      (clk),
    .async_in (request_toggle),
    .sync_out (request_sync)
  );

  dpd_sync u_ring_reset_view (
    .clk      (clk),
    .async_in (ring_rst_n),
    .sync_out (ring_running)
  );

  // Count DSP edges
  logic [COUNT_W-1:0] count_next;

  assign count_next = count + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  // Decode the command
  logic request_seen;
  logic reading;
  logic readback_now;
  logic idle;
  logic take;
  logic act;
  logic start_commit;
  logic start_load;
  logic start_capture;
  logic start_readback;
  logic start_read;
  logic absorb;

  // Take a request only while the ring is seen out of reset. The carried values then hold to the
  // apply edge, because a ring reset changes them one ring_clk period after its register falls,
  // and this side sees that register within two clk periods.
  assign idle = !commit && !load && !capture_start && !capture_read && !readback_now && !reading;
  assign take = request_sync != request_seen && idle && ring_running;
  assign act = take && rst_n;
  assign start_commit = act && request_code == COMMAND_COMMIT;
  assign start_load = act && request_code == COMMAND_LOAD;
  assign start_capture = act && request_code == COMMAND_CAPTURE && !capture_busy;
  assign start_readback = act && request_code == COMMAND_READBACK;
  assign start_read = act && request_code == COMMAND_CAPTURE_READ;
  assign absorb = take && !start_commit && !start_load && !start_capture && !start_readback && !start_read;

  // Register the command pulses
  always_ff @(posedge clk) begin
    commit <= start_commit;
    load <= start_load;
    capture_start <= start_capture;
    readback_now <= start_readback;
    capture_read <= start_read;
  end

  // Track the capture read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
    end else if (start_read) begin
      reading <= 1'b1;
    end else if (capture_read_done) begin
      reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_read_address <= '0;
    end else if (start_read) begin
      capture_read_address <= ring_capture_address;
    end
  end

  // Finish a command or read
  logic finish_pulse;
  logic finish_read;
  logic answer_owed;

  assign finish_pulse = commit || load || capture_start || readback_now;
  assign finish_read = reading && (capture_read_done || !rst_n);
  assign answer_owed = answer_toggle != request_seen;

  // Leave the handshake out of the DSP reset, so that this reset never makes a false answer. While
  // the ring is seen in reset, follow its request toggle, which the ring reset clears before a
  // change here can pass the synchronizer, so both toggles agree when the ring leaves reset.
  always_ff @(posedge clk) begin
    if (!ring_running) begin
      request_seen <= request_sync;
      answer_toggle <= request_sync;
      applied <= 1'b0;
    end else if (absorb) begin
      request_seen <= request_sync;
      answer_toggle <= request_sync;
      applied <= 1'b0;
    end else if (take) begin
      request_seen <= request_sync;
    end else if ((finish_pulse || finish_read) && answer_owed) begin
      answer_toggle <= request_seen;
      applied <= rst_n;
    end
  end

  // Hold the results
  always_ff @(posedge clk) begin
    if (rst_n && (finish_pulse || capture_read)) begin
      result_at_hold <= count_next;
    end
    if (rst_n && readback_now) begin
      readback_hold <= coefficients;
    end
    if (rst_n && reading && capture_read_done) begin
      capture_hold <= capture_read_data;
    end
  end

  // Commit the settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay <= DELAY_RESET;
      step <= '0;
      window <= WINDOW_RESET;
      lags <= '0;
      freeze <= 1'b1;
      taps <= '0;
    end else if (commit) begin
      delay <= ring_delay;
      step <= ring_step;
      window <= ring_window;
      lags <= ring_lags;
      freeze <= ring_freeze;
      taps <= ring_taps;
    end
  end

  // Pass the coefficients unsynchronized, because they hold still from the request toggle on.
  assign load_coefficients = ring_coefficients;

endmodule
