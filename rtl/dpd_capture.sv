// Capture memories

module dpd_capture
  import dpd_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,
  input  logic                      capture_start,
  input  logic                      capture_read,
  input  logic [8:0]                capture_read_address,
  input  logic [2*SAMPLE_W-1:0]     aligned_sample,
  input  logic [2*SAMPLE_W-1:0]     observation,
  output logic                      capture_busy,
  output logic                      capture_read_done,
  output logic [63:0]               capture_read_data
);

  localparam int POSITION_W = 10;
  localparam logic [POSITION_W-1:0] LAST_POSITION = 10'd512;

  // Count the capture positions
  logic [POSITION_W-1:0] position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_busy <= 1'b0;
      position <= '0;
    end else if (capture_busy) begin
      capture_busy <= position != LAST_POSITION;
      position <= position + 1'b1;
    end else if (capture_start) begin
      capture_busy <= 1'b1;
      position <= '0;
    end
  end

  // Delay reads behind a capture
  logic read_request;
  logic read_issue;
  logic read_waiting;
  logic read_access;
  logic read_fetch;

  assign read_request = capture_read || read_waiting;
  assign read_issue = read_request && !capture_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_waiting <= 1'b0;
      read_access <= 1'b0;
      read_fetch <= 1'b0;
      capture_read_done <= 1'b0;
    end else begin
      read_waiting <= read_request && capture_busy;
      read_access <= read_issue;
      read_fetch <= read_access;
      capture_read_done <= read_fetch;
    end
  end

  // Gate the memory side clock
  logic enable;
  logic gated_clk;

  assign enable = capture_busy || read_issue || read_access || read_fetch || !rst_n;

  dpd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // memory access registers
  logic       store;
  logic       sample_enable;
  logic       observation_enable;
  logic       write;
  logic [7:0] address;
  logic       read_memory;

  assign store = capture_busy && position[0];

  // Clear the enables through the gate, which the reset opens, so that no stray access reaches the
  // memories when the gate next opens.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      sample_enable <= 1'b0;
      observation_enable <= 1'b0;
      write <= 1'b0;
    end else begin
      sample_enable <= store || (read_issue && !capture_read_address[8]);
      observation_enable <= store || (read_issue && capture_read_address[8]);
      write <= store;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (capture_busy) begin
      address <= position[8:1];
    end else if (read_issue) begin
      address <= capture_read_address[7:0];
      read_memory <= capture_read_address[8];
    end
  end

  // Build the write words
  logic [2*SAMPLE_W-1:0] sample_holding;
  logic [2*SAMPLE_W-1:0] observation_holding;
  logic [63:0]           sample_write_data;
  logic [63:0]           observation_write_data;

  always_ff @(posedge gated_clk) begin
    sample_holding <= aligned_sample;
    observation_holding <= observation;
  end

  always_ff @(posedge gated_clk) begin
    if (store) begin
      sample_write_data <= {aligned_sample, sample_holding};
      observation_write_data <= {observation, observation_holding};
    end
  end

  // capture SRAMs
  logic [63:0] sample_read_word;
  logic [63:0] observation_read_word;

  dpd_sram_256x64 u_xmem (
    .clk        (gated_clk),
    .enable     (sample_enable),
    .write      (write),
    .address    (address),
    .write_data (sample_write_data),
    .read_data  (sample_read_word)
  );

  dpd_sram_256x64 u_obsmem (
    .clk        (gated_clk),
    .enable     (observation_enable),
    .write      (write),
    .address    (address),
    .write_data (observation_write_data),
    .read_data  (observation_read_word)
  );

  // Register the read data
  always_ff @(posedge gated_clk) begin
    if (read_fetch) begin
      capture_read_data <= read_memory ? observation_read_word : sample_read_word;
    end
  end

endmodule
