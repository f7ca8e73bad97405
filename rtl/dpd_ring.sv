// Register ring node

module dpd_ring
  import dpd_pkg::*;
(
  input  logic                  ring_clk,
  input  logic                  rst_n,

  input  logic [31:0]           ring_in_data,
  input  logic                  ring_in_frame,
  output logic [31:0]           ring_out_data,
  output logic                  ring_out_frame,

  output logic [DELAY_W-1:0]    delay,
  output logic [STEP_W-1:0]     step,
  output logic [WINDOW_W-1:0]   window,
  output logic [4*K-1:0]        lags,
  output logic                  freeze,
  output logic [63:0]           taps,
  output logic [8:0]            capture_address,
  output logic [K*28-1:0]       coefficients,

  output logic                  command_valid,
  output logic [2:0]            command_code,
  input  logic                  command_busy,
  input  logic                  command_done,
  input  logic                  command_applied,
  input  logic [31:0]           result_at,
  input  logic [K*28-1:0]       readback,
  input  logic [63:0]           capture_word,
  input  logic                  dsp_in_reset
);

  // register addresses
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h01;
  localparam logic [7:0] ADDRESS_COMMAND = 8'h02;
  localparam logic [7:0] ADDRESS_RESULT_AT = 8'h03;
  localparam logic [7:0] ADDRESS_DELAY = 8'h04;
  localparam logic [7:0] ADDRESS_STEP = 8'h05;
  localparam logic [7:0] ADDRESS_WINDOW = 8'h06;
  localparam logic [7:0] ADDRESS_LAGS = 8'h07;
  localparam logic [7:0] ADDRESS_FREEZE = 8'h08;
  localparam logic [7:0] ADDRESS_TAPS_LOW = 8'h09;
  localparam logic [7:0] ADDRESS_TAPS_HIGH = 8'h0A;
  localparam logic [7:0] ADDRESS_CAPTURE_ADDR = 8'h0B;
  localparam logic [7:0] ADDRESS_CAPTURE_LOW = 8'h0C;
  localparam logic [7:0] ADDRESS_CAPTURE_HIGH = 8'h0D;
  localparam logic [4:0] ADDRESS_COEF_BLOCK = 5'b00010;
  localparam logic [4:0] ADDRESS_READBACK_BLOCK = 5'b00011;

  // identification and limits
  localparam logic [31:0] IDENTITY = {16'hBA11, 8'd1, 8'(K)};
  localparam logic [DELAY_W-1:0] DELAY_MINIMUM = 9'd16;
  localparam logic [WINDOW_W-1:0] WINDOW_MINIMUM = 16'd255;
  localparam logic [2:0] COMMAND_FIRST = 3'd1;
  localparam logic [2:0] COMMAND_LAST = 3'd5;

  // Hold off the forwarding reset
  logic data_slot;
  logic forward_reset;

  assign forward_reset = !rst_n && !data_slot;

  // Register the ring input
  logic [31:0] in_data;
  logic        in_frame;

  always_ff @(posedge ring_clk) begin
    if (forward_reset) begin
      in_data <= '0;
      in_frame <= 1'b0;
    end else begin
      in_data <= ring_in_data;
      in_frame <= ring_in_frame;
    end
  end

  // Track the frame in flight
  logic       serve;
  logic       write_request;
  logic [7:0] address;

  always_ff @(posedge ring_clk) begin
    if (forward_reset) begin
      data_slot <= 1'b0;
      serve <= 1'b0;
    end else begin
      data_slot <= in_frame;
      serve <= in_frame && in_data[27:24] == 4'd0;
    end
  end

  // Reuse data_slot as the forwarded frame bit, since only a header leaves with it set.
  assign ring_out_frame = data_slot;

  // Keep the header fields
  always_ff @(posedge ring_clk) begin
    write_request <= in_data[31];
    address <= in_data[7:0];
  end

  // Decode the ring access
  logic data_word;
  logic ring_write;
  logic ring_read;

  assign data_word = data_slot && !in_frame;
  assign ring_write = data_word && serve && write_request;
  assign ring_read = data_word && serve && !write_request;

  // Decode the address
  logic       coefficient_address;
  logic       readback_address;
  logic [2:0] term;
  logic       term_present;

  assign term = address[2:0];
  assign term_present = 32'(term) < K;
  assign coefficient_address = address[7:3] == ADDRESS_COEF_BLOCK && term_present;
  assign readback_address = address[7:3] == ADDRESS_READBACK_BLOCK && term_present;

  // status bits
  logic busy;
  logic refused;
  logic dsp_reset;

  // Count command_valid as busy, to close the gap before the crossing raises command_busy.
  assign busy = command_busy || command_valid;

  // Select the read data
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    case (address)
      ADDRESS_ID: read_data = IDENTITY;
      ADDRESS_STATUS: read_data = {28'd0, dsp_in_reset, dsp_reset, refused, busy};
      ADDRESS_RESULT_AT: read_data = result_at;
      ADDRESS_DELAY: read_data = 32'(delay);
      ADDRESS_STEP: read_data = 32'(step);
      ADDRESS_WINDOW: read_data = 32'(window);
      ADDRESS_LAGS: read_data = 32'(lags);
      ADDRESS_FREEZE: read_data = 32'(freeze);
      ADDRESS_TAPS_LOW: read_data = taps[31:0];
      ADDRESS_TAPS_HIGH: read_data = taps[63:32];
      ADDRESS_CAPTURE_ADDR: read_data = 32'(capture_address);
      ADDRESS_CAPTURE_LOW: read_data = capture_word[31:0];
      ADDRESS_CAPTURE_HIGH: read_data = capture_word[63:32];
      default: begin
        for (int k = 0; k < K; k++) begin
          if (coefficient_address && 32'(term) == k) begin
            read_data[29:16] = coefficients[28*k+14 +: 14];
            read_data[13:0] = coefficients[28*k +: 14];
          end
          if (readback_address && 32'(term) == k) begin
            read_data[29:16] = readback[28*k+14 +: 14];
            read_data[13:0] = readback[28*k +: 14];
          end
        end
      end
    endcase
  end

  // Register the ring output
  always_ff @(posedge ring_clk) begin
    if (forward_reset) begin
      ring_out_data <= '0;
    end else if (in_frame) begin
      ring_out_data <= {in_data[31:28], in_data[27:24] - 4'd1, in_data[23:0]};
    end else if (ring_read) begin
      ring_out_data <= read_data;
    end else begin
      ring_out_data <= in_data;
    end
  end

  // Decode the writes
  logic carried_write;
  logic carried_accept;
  logic status_write;
  logic command_write;
  logic command_known;
  logic command_accept;

  assign carried_write = ring_write
                         && ((address >= ADDRESS_DELAY && address <= ADDRESS_CAPTURE_ADDR) || coefficient_address);
  assign carried_accept = carried_write && !busy;
  assign status_write = ring_write && address == ADDRESS_STATUS;
  assign command_write = ring_write && address == ADDRESS_COMMAND;
  assign command_known = in_data[2:0] >= COMMAND_FIRST && in_data[2:0] <= COMMAND_LAST;
  assign command_accept = command_write && !busy && !dsp_in_reset && command_known;

  // Clamp DELAY and WINDOW
  logic [DELAY_W-1:0]  delay_written;
  logic [WINDOW_W-1:0] window_written;

  assign delay_written = in_data[DELAY_W-1:0] < DELAY_MINIMUM ? DELAY_MINIMUM : in_data[DELAY_W-1:0];
  assign window_written = in_data[WINDOW_W-1:0] < WINDOW_MINIMUM ? WINDOW_MINIMUM : in_data[WINDOW_W-1:0];

  // Write the ring-side settings
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      delay <= DELAY_RESET;
      step <= '0;
      window <= WINDOW_RESET;
      lags <= '0;
      freeze <= 1'b1;
      taps <= '0;
      capture_address <= '0;
    end else if (carried_accept) begin
      case (address)
        ADDRESS_DELAY: delay <= delay_written;
        ADDRESS_STEP: step <= in_data[STEP_W-1:0];
        ADDRESS_WINDOW: window <= window_written;
        ADDRESS_LAGS: lags <= in_data[4*K-1:0];
        ADDRESS_FREEZE: freeze <= in_data[0];
        ADDRESS_TAPS_LOW: taps[31:0] <= in_data;
        ADDRESS_TAPS_HIGH: taps[63:32] <= in_data;
        ADDRESS_CAPTURE_ADDR: capture_address <= in_data[8:0];
        default: ;
      endcase
    end
  end

  // Write the ring-side coefficients
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      coefficients <= '0;
    end else if (carried_accept && coefficient_address) begin
      for (int k = 0; k < K; k++) begin
        if (32'(term) == k) begin
          coefficients[28*k+14 +: 14] <= in_data[29:16];
          coefficients[28*k +: 14] <= in_data[13:0];
        end
      end
    end
  end

  // Start a command
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command_code <= '0;
    end else begin
      command_valid <= command_accept;
      if (command_accept) begin
        command_code <= in_data[2:0];
      end
    end
  end

  // Update the sticky flags
  logic refusal;

  assign refusal = (command_write && !command_accept)
                   || (carried_write && busy)
                   || (command_done && !command_applied);

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      refused <= 1'b0;
      dsp_reset <= 1'b0;
    end else begin
      refused <= refusal || (refused && !(status_write && in_data[1]));
      dsp_reset <= dsp_in_reset || (dsp_reset && !(status_write && in_data[2]));
    end
  end

endmodule
