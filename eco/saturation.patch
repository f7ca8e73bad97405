--- a/model/dpd_model.sv
+++ b/model/dpd_model.sv
@@ -17,6 +17,7 @@
   localparam int ADDR_CAPTURE_ADDR = 'h0B;
   localparam int ADDR_CAPTURE_LOW = 'h0C;
   localparam int ADDR_CAPTURE_HIGH = 'h0D;
+  localparam int ADDR_SATURATION = 'h0E;
   localparam int ADDR_COEF = 'h10;
   localparam int ADDR_READBACK = 'h18;
 
@@ -27,6 +28,9 @@
   localparam int CMD_READBACK = 4;
   localparam int CMD_CAPTURE_READ = 5;
 
+  // SATURATION bit of the output
+  localparam int OUTPUT_SATURATED = 16;
+
   // Values a command carries
   typedef struct {
     bit commit;
@@ -121,7 +125,7 @@
       foreach (value[address]) begin
         value[address] = 0;
       end
-      value[ADDR_ID] = 32'hBA11_0100 | K;
+      value[ADDR_ID] = 32'hBA11_0200 | K;
       value[ADDR_DELAY] = 16;
       value[ADDR_WINDOW] = 255;
       value[ADDR_FREEZE] = 1;
@@ -132,7 +136,7 @@
       if (address == ADDR_STATUS || address == ADDR_RESULT_AT) begin
         return 0;
       end
-      if (address == ADDR_CAPTURE_LOW || address == ADDR_CAPTURE_HIGH) begin
+      if (address == ADDR_CAPTURE_LOW || address == ADDR_CAPTURE_HIGH || address == ADDR_SATURATION) begin
         return 0;
       end
       if (address >= ADDR_READBACK && address < ADDR_READBACK + K) begin
@@ -176,6 +180,9 @@
         ADDR_CAPTURE_ADDR: begin
           value[address] = ufield(data, 0, 9);
         end
+        ADDR_SATURATION: begin
+          value[address] &= ~data;
+        end
         default: begin
           if (address >= ADDR_COEF && address < ADDR_COEF + K) begin
             value[address] = data & 32'h3FFF_3FFF;
@@ -184,6 +191,12 @@
       endcase
     endfunction
 
+    // Merge a readback's saturation flags. In a cycle with a write of 1 to SATURATION, call this after
+    // write(), because the fill wins.
+    function void fill_saturation(int flags);
+      value[ADDR_SATURATION] |= flags;
+    endfunction
+
     // Fill a command's values
     function void carry(ref command_t command);
       command.delay = value[ADDR_DELAY];
@@ -298,11 +311,18 @@
     int windows_ended;
     int count_at_restart;
 
+    // saturation flags in SATURATION's bit positions, and the copy of the last readback
+    int saturation_flags;
+    int saturation_copy;
+    bit saturation_empty;
+    bit output_clipped;
+
     function new();
       for (int h = 0; h < DEPTH; h++) begin
         clear_registers(h);
       end
       reset_state(0);
+      saturation_copy = 0;
       for (int s = 0; s < SETTING_DEPTH; s++) begin
         keep_settings(s);
       end
@@ -333,6 +353,13 @@
       end
     endfunction
 
+    // Find a clamped coefficient part
+    function bit clamps(int coefficient, longint hold);
+      longint next;
+      next = longint'(coefficient) - rhe(hold, step);
+      return next != sat(next, 14);
+    endfunction
+
     // Step one coefficient part
     function int stepped(int coefficient, longint hold);
       longint next;
@@ -401,6 +428,9 @@
       count = 0;
       update_edge = -1;
       window_end = -1000000;
+      saturation_flags = 0;
+      saturation_empty = 1;
+      output_clipped = 0;
     endfunction
 
     // Note the settings in force
@@ -448,7 +478,8 @@
 
     // Advance by one edge
     function void step_edge(int g, bit in_reset, logic [31:0] x_data, bit x_valid,
-                            logic [31:0] obs_data, bit obs_valid, const ref command_t command);
+                            logic [31:0] obs_data, bit obs_valid, const ref command_t command,
+                            input bit ring_seen_in_reset = 0);
       int h;
       int lags_slot;
       int coef_slot;
@@ -464,6 +495,9 @@
       int offset;
       int element;
       int index;
+      int saturation_events;
+      int copy_before;
+      bit empty_before;
 
       h = g & MASK;
       capture_read_early = 0;
@@ -486,6 +520,9 @@
       end
       counter++;
 
+      // An output clipped after the last edge counts at this one.
+      saturation_events = output_clipped ? (1 << OUTPUT_SATURATED) : 0;
+
       // Read back the old coefficients
       for (int k = 0; k < K; k++) begin
         readback[k] = (ufield(coef_i[k], 0, 14) << 16) | ufield(coef_q[k], 0, 14);
@@ -526,6 +563,8 @@
         note_saturation(rhe(total_i, 7), 0);
         note_saturation(rhe(total_q, 7), 1);
       end
+      output_clipped = y_valid && (rhe(total_i, 7) != sat(rhe(total_i, 7), 16) ||
+                                   rhe(total_q, 7) != sat(rhe(total_q, 7), 16));
       y_data = y_valid ? pack(int'(sat(rhe(total_i, 7), 16)), int'(sat(rhe(total_q, 7), 16))) : '0;
 
       // South register and error
@@ -648,6 +687,9 @@
         end
       end else if (update_edge == g) begin
         for (int k = 0; k < K; k++) begin
+          if (clamps(coef_i[k], hold_i[k]) || clamps(coef_q[k], hold_q[k])) begin
+            saturation_events |= 1 << k;
+          end
           coef_i[k] = stepped(coef_i[k], hold_i[k]);
           coef_q[k] = stepped(coef_q[k], hold_q[k]);
         end
@@ -655,6 +697,21 @@
         updates++;
       end
 
+      // A readback copies and clears the flags, and keeps this edge's events for the next one. While the ring
+      // is seen in reset, the copy from before this edge goes back into the flags. A DSP reset keeps the
+      // copy's bits and marks it empty.
+      copy_before = saturation_copy;
+      empty_before = saturation_empty;
+      if (command.readback) begin
+        saturation_copy = saturation_flags;
+        saturation_empty = 0;
+        saturation_flags = 0;
+      end
+      saturation_flags |= saturation_events;
+      if (ring_seen_in_reset && !empty_before) begin
+        saturation_flags |= copy_before;
+      end
+
       // Commit the settings
       if (command.commit) begin
         take_settings(command);
--- a/rtl/ballarat_dpd.sv
+++ b/rtl/ballarat_dpd.sv
@@ -68,31 +68,35 @@
   logic [K*28-1:0]      readback;
   logic [63:0]          capture_word;
   logic                 dsp_in_reset;
+  logic [K:0]           saturation;
+  logic [K:0]           saturation_clear;
 
   dpd_ring u_ring (
-    .ring_clk        (ring_clk),
-    .rst_n           (ring_reset_n),
-    .ring_in_data    (ring_in_data),
-    .ring_in_frame   (ring_in_frame),
-    .ring_out_data   (ring_out_data),
-    .ring_out_frame  (ring_out_frame),
-    .delay           (ring_delay),
-    .step            (ring_step),
-    .window          (ring_window),
-    .lags            (ring_lags),
-    .freeze          (ring_freeze),
-    .taps            (ring_taps),
-    .capture_address (ring_capture_address),
-    .coefficients    (ring_coefficients),
-    .command_valid   (command_valid),
-    .command_code    (command_code),
-    .command_busy    (command_busy),
-    .command_done    (command_done),
-    .command_applied (command_applied),
-    .result_at       (result_at),
-    .readback        (readback),
-    .capture_word    (capture_word),
-    .dsp_in_reset    (dsp_in_reset)
+    .ring_clk         (ring_clk),
+    .rst_n            (ring_reset_n),
+    .ring_in_data     (ring_in_data),
+    .ring_in_frame    (ring_in_frame),
+    .ring_out_data    (ring_out_data),
+    .ring_out_frame   (ring_out_frame),
+    .delay            (ring_delay),
+    .step             (ring_step),
+    .window           (ring_window),
+    .lags             (ring_lags),
+    .freeze           (ring_freeze),
+    .taps             (ring_taps),
+    .capture_address  (ring_capture_address),
+    .coefficients     (ring_coefficients),
+    .command_valid    (command_valid),
+    .command_code     (command_code),
+    .command_busy     (command_busy),
+    .command_done     (command_done),
+    .command_applied  (command_applied),
+    .result_at        (result_at),
+    .readback         (readback),
+    .capture_word     (capture_word),
+    .dsp_in_reset     (dsp_in_reset),
+    .saturation       (saturation),
+    .saturation_clear (saturation_clear)
   );
 
   // command crossing
@@ -113,6 +117,9 @@
   logic [63:0]          taps;
   logic [K*28-1:0]      load_coefficients;
   logic [K*28-1:0]      coefficients;
+  logic [K:0]           saturation_flags;
+  logic                 saturation_read;
+  logic [K:0]           saturation_restore;
 
   dpd_cdc u_cdc (
     .ring_clk             (ring_clk),
@@ -134,6 +141,8 @@
     .readback             (readback),
     .capture_word         (capture_word),
     .dsp_in_reset         (dsp_in_reset),
+    .saturation_clear     (saturation_clear),
+    .saturation           (saturation),
     .clk                  (clk),
     .rst_n                (dsp_rst_n),
     .count                (count),
@@ -152,7 +161,10 @@
     .freeze               (freeze),
     .taps                 (taps),
     .load_coefficients    (load_coefficients),
-    .coefficients         (coefficients)
+    .coefficients         (coefficients),
+    .saturation_flags     (saturation_flags),
+    .saturation_read      (saturation_read),
+    .saturation_restore   (saturation_restore)
   );
 
   // forward path
@@ -178,14 +190,17 @@
   );
 
   dpd_filter u_filter (
-    .clk          (clk),
-    .rst_n        (dsp_rst_n),
-    .terms        (filter_terms),
-    .sample       (filter_sample),
-    .valid        (filter_valid),
-    .coefficients (coefficients),
-    .y_out_data   (y_out_data),
-    .y_out_valid  (y_out_valid)
+    .clk                (clk),
+    .rst_n              (dsp_rst_n),
+    .terms              (filter_terms),
+    .sample             (filter_sample),
+    .valid              (filter_valid),
+    .coefficients       (coefficients),
+    .saturation_read    (saturation_read),
+    .saturation_restore (saturation_restore[K]),
+    .y_out_data         (y_out_data),
+    .y_out_valid        (y_out_valid),
+    .output_saturated   (saturation_flags[K])
   );
 
   // alignment buffers
@@ -244,20 +259,23 @@
 
   // coefficient update
   dpd_update u_update (
-    .clk               (clk),
-    .rst_n             (dsp_rst_n),
-    .commit            (commit),
-    .load              (load),
-    .load_coefficients (load_coefficients),
-    .step              (step),
-    .window            (window),
-    .freeze            (freeze),
-    .term_valid        (aligned_valid),
-    .error_valid       (filtered_valid),
-    .totals            (totals),
-    .accumulate        (accumulate),
-    .clear             (clear),
-    .coefficients      (coefficients)
+    .clk                   (clk),
+    .rst_n                 (dsp_rst_n),
+    .commit                (commit),
+    .load                  (load),
+    .load_coefficients     (load_coefficients),
+    .step                  (step),
+    .window                (window),
+    .freeze                (freeze),
+    .term_valid            (aligned_valid),
+    .error_valid           (filtered_valid),
+    .totals                (totals),
+    .saturation_read       (saturation_read),
+    .saturation_restore    (saturation_restore[K-1:0]),
+    .accumulate            (accumulate),
+    .clear                 (clear),
+    .coefficients          (coefficients),
+    .coefficient_saturated (saturation_flags[K-1:0])
   );
 
   // capture memories
--- a/rtl/dpd_cdc.sv
+++ b/rtl/dpd_cdc.sv
@@ -23,6 +23,8 @@
   output logic [K*28-1:0]       readback,
   output logic [63:0]           capture_word,
   output logic                  dsp_in_reset,
+  input  logic [K:0]            saturation_clear,
+  output logic [K:0]            saturation,
 
   // DSP domain
   input  logic                  clk,
@@ -43,7 +45,10 @@
   output logic                  freeze,
   output logic [63:0]           taps,
   output logic [K*28-1:0]       load_coefficients,
-  input  logic [K*28-1:0]       coefficients
+  input  logic [K*28-1:0]       coefficients,
+  input  logic [K:0]            saturation_flags,
+  output logic                  saturation_read,
+  output logic [K:0]            saturation_restore
 );
 
   // command codes
@@ -60,6 +65,7 @@
   logic                 applied;
   logic [COUNT_W-1:0]   result_at_hold;
   logic [K*28-1:0]      readback_hold;
+  logic [K:0]           saturation_hold;
   logic [63:0]          capture_hold;
 
   // ring-domain half
@@ -123,6 +129,22 @@
     end
   end
 
+  // Merge a readback's flags into SATURATION. The fill sets its bits even where a write of 1 clears them
+  // in the same cycle, so that no event is lost.
+  logic saturation_fill;
+
+  assign saturation_fill = result_update && request_code == COMMAND_READBACK;
+
+  always_ff @(posedge ring_clk) begin
+    if (!ring_rst_n) begin
+      saturation <= '0;
+    end else if (saturation_fill) begin
+      saturation <= (saturation & ~saturation_clear) | saturation_hold;
+    end else begin
+      saturation <= saturation & ~saturation_clear;
+    end
+  end
+
   // DSP-domain half
 
   // Synchronize request and reset
@@ -251,6 +273,30 @@
     end
   end
 
+  // Copy and clear the saturation flags with the readback. The copy keeps its bits through a DSP reset,
+  // like readback_hold, because the ring domain can still be taking them, and a mark shows it empty instead.
+  logic saturation_empty;
+
+  always_ff @(posedge clk) begin
+    if (rst_n && readback_now) begin
+      saturation_hold <= saturation_flags;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      saturation_empty <= 1'b1;
+    end else if (readback_now) begin
+      saturation_empty <= 1'b0;
+    end
+  end
+
+  assign saturation_read = readback_now;
+
+  // Set the last copy back into the flags while the ring is seen in reset, because the reset can drop
+  // the readback's answer after its copy cleared them.
+  assign saturation_restore = ring_running || saturation_empty ? '0 : saturation_hold;
+
   // Commit the settings
   always_ff @(posedge clk) begin
     if (!rst_n) begin
--- a/rtl/dpd_filter.sv
+++ b/rtl/dpd_filter.sv
@@ -9,8 +9,11 @@
   input  logic [2*SAMPLE_W-1:0]     sample,
   input  logic                      valid,
   input  logic [K*2*COEF_W-1:0]     coefficients,
+  input  logic                      saturation_read,
+  input  logic                      saturation_restore,
   output logic [2*SAMPLE_W-1:0]     y_out_data,
-  output logic                      y_out_valid
+  output logic                      y_out_valid,
+  output logic                      output_saturated
 );
 
   localparam int HALF_W = TERM_W / 2;
@@ -216,4 +219,30 @@
     end
   end
 
+  // Take the saturation selects beside the east output. These registers have no reset, so that each select
+  // and the valid bit gains one flip-flop input and no gate. A stale value taken at the first edge of a DSP
+  // reset reaches the flag at the second, which is also in reset.
+  logic [1:0] clipped_above;
+  logic [1:0] clipped_below;
+  logic       clipped_valid;
+
+  always_ff @(posedge clk) begin
+    clipped_above <= {g_output[1].above, g_output[0].above};
+    clipped_below <= {g_output[1].below, g_output[0].below};
+    clipped_valid <= sum_valid;
+  end
+
+  // Flag a clipped output the edge after it leaves
+  logic clipped;
+
+  assign clipped = clipped_valid && (clipped_above != '0 || clipped_below != '0);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      output_saturated <= 1'b0;
+    end else begin
+      output_saturated <= clipped || (output_saturated && !saturation_read) || saturation_restore;
+    end
+  end
+
 endmodule
--- a/rtl/dpd_ring.sv
+++ b/rtl/dpd_ring.sv
@@ -28,7 +28,9 @@
   input  logic [31:0]           result_at,
   input  logic [K*28-1:0]       readback,
   input  logic [63:0]           capture_word,
-  input  logic                  dsp_in_reset
+  input  logic                  dsp_in_reset,
+  input  logic [K:0]            saturation,
+  output logic [K:0]            saturation_clear
 );
 
   // register addresses
@@ -46,11 +48,12 @@
   localparam logic [7:0] ADDRESS_CAPTURE_ADDR = 8'h0B;
   localparam logic [7:0] ADDRESS_CAPTURE_LOW = 8'h0C;
   localparam logic [7:0] ADDRESS_CAPTURE_HIGH = 8'h0D;
+  localparam logic [7:0] ADDRESS_SATURATION = 8'h0E;
   localparam logic [4:0] ADDRESS_COEF_BLOCK = 5'b00010;
   localparam logic [4:0] ADDRESS_READBACK_BLOCK = 5'b00011;
 
   // identification and limits
-  localparam logic [31:0] IDENTITY = {16'hBA11, 8'd1, 8'(K)};
+  localparam logic [31:0] IDENTITY = {16'hBA11, 8'd2, 8'(K)};
   localparam logic [DELAY_W-1:0] DELAY_MINIMUM = 9'd16;
   localparam logic [WINDOW_W-1:0] WINDOW_MINIMUM = 16'd255;
   localparam logic [2:0] COMMAND_FIRST = 3'd1;
@@ -147,6 +150,7 @@
       ADDRESS_CAPTURE_ADDR: read_data = 32'(capture_address);
       ADDRESS_CAPTURE_LOW: read_data = capture_word[31:0];
       ADDRESS_CAPTURE_HIGH: read_data = capture_word[63:32];
+      ADDRESS_SATURATION: read_data = {15'd0, saturation[K], 16'(saturation[K-1:0])};
       default: begin
         for (int k = 0; k < K; k++) begin
           if (coefficient_address && 32'(term) == k) begin
@@ -191,6 +195,12 @@
   assign command_known = in_data[2:0] >= COMMAND_FIRST && in_data[2:0] <= COMMAND_LAST;
   assign command_accept = command_write && !busy && !dsp_in_reset && command_known;
 
+  // Clear SATURATION bits written with 1
+  logic saturation_write;
+
+  assign saturation_write = ring_write && address == ADDRESS_SATURATION;
+  assign saturation_clear = saturation_write ? {in_data[16], in_data[K-1:0]} : '0;
+
   // Clamp DELAY and WINDOW
   logic [DELAY_W-1:0]  delay_written;
   logic [WINDOW_W-1:0] window_written;
--- a/rtl/dpd_update.sv
+++ b/rtl/dpd_update.sv
@@ -14,9 +14,12 @@
   input  logic [K-1:0]              term_valid,
   input  logic                      error_valid,
   input  logic [K*2*ACC_W-1:0]      totals,
+  input  logic                      saturation_read,
+  input  logic [K-1:0]              saturation_restore,
   output logic                      accumulate,
   output logic                      clear,
-  output logic [K*2*COEF_W-1:0]     coefficients
+  output logic [K*2*COEF_W-1:0]     coefficients,
+  output logic [K-1:0]              coefficient_saturated
 );
 
   localparam int SHIFTED_W = 17;
@@ -174,24 +177,32 @@
       // Step and saturate the coefficient
       logic signed [COEF_W-1:0]    coefficient;
       logic signed [ROUNDED_W:0]   difference;
+      logic                        difference_above;
+      logic                        difference_below;
       logic signed [COEF_W-1:0]    stepped;
       logic signed [COEF_W-1:0]    third_stepped;
+      logic                        third_clamped;
 
       assign coefficient = coefficients[COEF_BASE +: COEF_W];
+      assign difference = (ROUNDED_W+1)'(coefficient) - (ROUNDED_W+1)'(second_rounded);
+      assign difference_above = !difference[ROUNDED_W] && difference[ROUNDED_W-1:COEF_W-1] != '0;
+      assign difference_below = difference[ROUNDED_W] && difference[ROUNDED_W-1:COEF_W-1] != '1;
 
       always_comb begin
-        difference = (ROUNDED_W+1)'(coefficient) - (ROUNDED_W+1)'(second_rounded);
-        if (!difference[ROUNDED_W] && difference[ROUNDED_W-1:COEF_W-1] != '0) begin
+        if (difference_above) begin
           stepped = {1'b0, {(COEF_W-1){1'b1}}};
-        end else if (difference[ROUNDED_W] && difference[ROUNDED_W-1:COEF_W-1] != '1) begin
+        end else if (difference_below) begin
           stepped = {1'b1, {(COEF_W-1){1'b0}}};
         end else begin
           stepped = difference[COEF_W-1:0];
         end
       end
 
+      // Keep the range test beside the stepped value, because a clamped coefficient can equal one that
+      // was not clamped.
       always_ff @(posedge clk) begin
         third_stepped <= stepped;
+        third_clamped <= difference_above || difference_below;
       end
 
       // Load or update the coefficient
@@ -205,6 +216,20 @@
         end
       end
     end
+
+    // Flag a clamp at the edge that applies it
+    logic clamped;
+
+    assign clamped = apply && (g_part[0].third_clamped || g_part[1].third_clamped);
+
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        coefficient_saturated[k] <= 1'b0;
+      end else begin
+        coefficient_saturated[k] <= clamped || (coefficient_saturated[k] && !saturation_read)
+                                    || saturation_restore[k];
+      end
+    end
   end
 
 endmodule
