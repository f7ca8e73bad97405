// Alignment buffers

module dpd_align
  import dpd_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [8:0]                count,
  input  logic [DELAY_W-1:0]        delay,
  input  logic                      commit,
  input  logic [2*SAMPLE_W-1:0]     sample,
  input  logic [K*2*TERM_W-1:0]     terms,
  input  logic                      valid,
  output logic [2*SAMPLE_W-1:0]     aligned_sample,
  output logic [K*2*TERM_W-1:0]     aligned_terms,
  output logic [K-1:0]              aligned_valid
);

  localparam int SAMPLE_ELEMENT_W = 2 * SAMPLE_W;
  localparam int TERM_ELEMENT_W = 2 * TERM_W + 1;
  localparam int FILL_W = 10;

  // Write at even edges and read at odd edges. The counter holds t - 1 before edge t.
  logic       write_phase;
  logic [7:0] word;

  assign write_phase = count[0];
  assign word = count[8:1];

  // Derive offsets and parity
  logic [7:0] sample_offset;
  logic [7:0] term_offset;
  logic       odd_delay;

  assign sample_offset = delay[8:1] - 8'd4;
  assign term_offset = delay[8:1] - 8'd1;
  assign odd_delay = delay[0];

  // Count edges since the restart
  logic [FILL_W-1:0] fill;

  always_ff @(posedge clk) begin
    if (!rst_n || commit) begin
      fill <= '0;
    end else if (fill != '1) begin
      fill <= fill + 1'b1;
    end
  end

  // Apply the fill rule
  logic [FILL_W:0] fill_wide;
  logic [FILL_W:0] sample_delay;
  logic [FILL_W:0] term_delay;
  logic            sample_pass;
  logic            term_pass;

  assign fill_wide = {1'b0, fill};
  assign sample_delay = (FILL_W+1)'(delay) - (FILL_W+1)'(4);
  assign term_delay = (FILL_W+1)'(delay) + (FILL_W+1)'(2);
  assign sample_pass = rst_n && !commit && fill_wide >= sample_delay;
  assign term_pass = rst_n && !commit && fill_wide >= term_delay;

  // Hold the x element
  logic [SAMPLE_ELEMENT_W-1:0] sample_holding;

  always_ff @(posedge clk) begin
    sample_holding <= sample;
  end

  // Drive the x buffer
  logic                          sample_enable;
  logic                          sample_write;
  logic [7:0]                    sample_address;
  logic [2*SAMPLE_ELEMENT_W-1:0] sample_write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_enable <= 1'b0;
      sample_write <= 1'b0;
    end else begin
      sample_enable <= 1'b1;
      sample_write <= write_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (write_phase) begin
      sample_address <= word;
      sample_write_data <= {sample, sample_holding};
    end else begin
      sample_address <= word - sample_offset;
    end
  end

  // x buffer SRAM
  logic [63:0] sample_read_word;

  dpd_sram_256x64 u_xbuffer (
    .clk        (clk),
    .enable     (sample_enable),
    .write      (sample_write),
    .address    (sample_address),
    .write_data (sample_write_data),
    .read_data  (sample_read_word)
  );

  // Register the x read data
  logic [2*SAMPLE_ELEMENT_W-1:0] sample_read_data;
  logic [SAMPLE_ELEMENT_W-1:0]   sample_high;

  always_ff @(posedge clk) begin
    if (!write_phase) begin
      sample_read_data <= sample_read_word;
      sample_high <= sample_read_data[2*SAMPLE_ELEMENT_W-1:SAMPLE_ELEMENT_W];
    end
  end

  // Load the aligned x register
  always_ff @(posedge clk) begin
    if (!sample_pass) begin
      aligned_sample <= '0;
    end else if (write_phase && odd_delay) begin
      aligned_sample <= sample_high;
    end else if (write_phase || odd_delay) begin
      aligned_sample <= sample_read_data[SAMPLE_ELEMENT_W-1:0];
    end else begin
      aligned_sample <= sample_read_data[2*SAMPLE_ELEMENT_W-1:SAMPLE_ELEMENT_W];
    end
  end

  // term buffers
  for (genvar k = 0; k < K; k++) begin : g_term

    // Join term and valid flag
    logic [TERM_ELEMENT_W-1:0] element;

    assign element = {valid, terms[k*2*TERM_W +: 2*TERM_W]};

    // Hold the element
    logic [TERM_ELEMENT_W-1:0] holding;

    always_ff @(posedge clk) begin
      holding <= element;
    end

    // Drive the buffer
    logic                        enable;
    logic                        write;
    logic [7:0]                  address;
    logic [2*TERM_ELEMENT_W-1:0] write_data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        enable <= 1'b0;
        write <= 1'b0;
      end else begin
        enable <= 1'b1;
        write <= write_phase;
      end
    end

    always_ff @(posedge clk) begin
      if (write_phase) begin
        address <= word;
        write_data <= {element, holding};
      end else begin
        address <= word - term_offset;
      end
    end

    // Pad elements to 32 bits
    logic [63:0] memory_write_data;
    logic [63:0] read_word;

    assign memory_write_data = {
      (32 - TERM_ELEMENT_W)'(0), write_data[2*TERM_ELEMENT_W-1:TERM_ELEMENT_W],
      (32 - TERM_ELEMENT_W)'(0), write_data[TERM_ELEMENT_W-1:0]
    };

    dpd_sram_256x64 u_buffer (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (memory_write_data),
      .read_data  (read_word)
    );

    // Register the read data
    logic [2*TERM_ELEMENT_W-1:0] read_data;
    logic [TERM_ELEMENT_W-1:0]   high;

    always_ff @(posedge clk) begin
      if (!write_phase) begin
        read_data <= {read_word[32 +: TERM_ELEMENT_W], read_word[0 +: TERM_ELEMENT_W]};
        high <= read_data[2*TERM_ELEMENT_W-1:TERM_ELEMENT_W];
      end
    end

    // Load the output register
    logic [TERM_ELEMENT_W-1:0] aligned;

    always_ff @(posedge clk) begin
      if (!term_pass) begin
        aligned <= '0;
      end else if (write_phase && odd_delay) begin
        aligned <= high;
      end else if (write_phase || odd_delay) begin
        aligned <= read_data[TERM_ELEMENT_W-1:0];
      end else begin
        aligned <= read_data[2*TERM_ELEMENT_W-1:TERM_ELEMENT_W];
      end
    end

    // Register towards the correlators
    always_ff @(posedge clk) begin
      aligned_terms[k*2*TERM_W +: 2*TERM_W] <= aligned[2*TERM_W-1:0];
      aligned_valid[k] <= aligned[2*TERM_W];
    end

  end

endmodule
