--- a/model/dpd_model.sv
+++ b/model/dpd_model.sv
@@ -125,7 +125,7 @@
       foreach (value[address]) begin
         value[address] = 0;
       end
-      value[ADDR_ID] = 32'hBA11_0200 | K;
+      value[ADDR_ID] = 32'hBA11_0300 | K;
       value[ADDR_DELAY] = 16;
       value[ADDR_WINDOW] = 255;
       value[ADDR_FREEZE] = 1;
@@ -172,7 +172,7 @@
           value[address] = ufield(data, 0, 4 * K);
         end
         ADDR_FREEZE: begin
-          value[address] = ufield(data, 0, 1);
+          value[address] = ufield(data, 0, 2);
         end
         ADDR_TAPS_LOW, ADDR_TAPS_HIGH: begin
           value[address] = data;
@@ -226,6 +226,7 @@
     int step;
     int window;
     int freeze;
+    int clip_hold;
     int lag_a [K];
     int lag_b [K];
     int tap_i [4];
@@ -281,6 +282,11 @@
     int update_edge;
     int window_end;
 
+    // clip hold: the held state, and window ends that it kept from starting an update
+    bit held;
+    int held_windows;
+    int held_sets;
+
     // capture memories
     int capture_start;
     bit capture_done;
@@ -343,6 +349,8 @@
       cancelled_updates = 0;
       windows_ended = 0;
       count_at_restart = 0;
+      held_windows = 0;
+      held_sets = 0;
     endfunction
 
     // Count saturated outputs
@@ -413,6 +421,8 @@
       step = 0;
       window = 256;
       freeze = 1;
+      clip_hold = 0;
+      held = 0;
       for (int k = 0; k < K; k++) begin
         lag_a[k] = 0;
         lag_b[k] = 0;
@@ -455,7 +465,8 @@
       delay = command.delay;
       step = command.step;
       window = command.window + 1;
-      freeze = command.freeze;
+      freeze = ufield(command.freeze, 0, 1);
+      clip_hold = ufield(command.freeze, 1, 1);
       for (int k = 0; k < K; k++) begin
         lag_a[k] = ufield(command.lags, 4 * k, 2);
         lag_b[k] = ufield(command.lags, 4 * k + 2, 2);
@@ -499,6 +510,8 @@
       int element;
       int index;
       int saturation_events;
+      bit held_before;
+      bit clip_event;
 
       h = g & MASK;
       capture_read_early = 0;
@@ -528,6 +541,10 @@
       // An output clipped after the last edge counts at this one.
       saturation_events = output_clipped ? (1 << OUTPUT_SATURATED) : 0;
 
+      // The same clip sets the held state under the clip hold in force before this edge.
+      held_before = held;
+      clip_event = output_clipped && clip_hold != 0;
+
       // Read back the old coefficients
       for (int k = 0; k < K; k++) begin
         readback[k] = (ufield(coef_i[k], 0, 14) << 16) | ufield(coef_q[k], 0, 14);
@@ -677,8 +694,12 @@
         if (ends_window) begin
           count = 0;
           window_end = g;
-          update_edge = g + 4;
           windows_ended++;
+          if (held_before) begin
+            held_windows++;
+          end else begin
+            update_edge = g + 4;
+          end
         end else begin
           count++;
         end
@@ -702,6 +723,14 @@
         updates++;
       end
 
+      // A commit or load ends the hold at its apply edge, also against a clip counted there.
+      if (command.commit || command.load) begin
+        held = 0;
+      end else if (clip_event && !held_before) begin
+        held = 1;
+        held_sets++;
+      end
+
       // A readback copies and clears the flags, and keeps this edge's events for the next one. The first
       // readback after a ring reset adds the store of every copy. The store and the copy keep their bits
       // through a DSP reset.
--- a/rtl/ballarat_dpd.sv
+++ b/rtl/ballarat_dpd.sv
@@ -56,6 +56,7 @@
   logic [WINDOW_W-1:0]  ring_window;
   logic [4*K-1:0]       ring_lags;
   logic                 ring_freeze;
+  logic                 ring_clip_hold;
   logic [63:0]          ring_taps;
   logic [8:0]           ring_capture_address;
   logic [K*28-1:0]      ring_coefficients;
@@ -83,6 +84,7 @@
     .window           (ring_window),
     .lags             (ring_lags),
     .freeze           (ring_freeze),
+    .clip_hold        (ring_clip_hold),
     .taps             (ring_taps),
     .capture_address  (ring_capture_address),
     .coefficients     (ring_coefficients),
@@ -114,6 +116,7 @@
   logic [WINDOW_W-1:0]  window;
   logic [4*K-1:0]       lags;
   logic                 freeze;
+  logic                 clip_hold;
   logic [63:0]          taps;
   logic [K*28-1:0]      load_coefficients;
   logic [K*28-1:0]      coefficients;
@@ -130,6 +133,7 @@
     .ring_window          (ring_window),
     .ring_lags            (ring_lags),
     .ring_freeze          (ring_freeze),
+    .ring_clip_hold       (ring_clip_hold),
     .ring_taps            (ring_taps),
     .ring_capture_address (ring_capture_address),
     .ring_coefficients    (ring_coefficients),
@@ -158,6 +162,7 @@
     .window               (window),
     .lags                 (lags),
     .freeze               (freeze),
+    .clip_hold            (clip_hold),
     .taps                 (taps),
     .load_coefficients    (load_coefficients),
     .coefficients         (coefficients),
@@ -172,6 +177,7 @@
   logic [K*2*TERM_W-1:0]  buffer_terms;
   logic [2*SAMPLE_W-1:0]  buffer_sample;
   logic                   buffer_valid;
+  logic                   output_clipped;
 
   dpd_basis u_basis (
     .clk           (clk),
@@ -197,7 +203,8 @@
     .saturation_read    (saturation_read),
     .y_out_data         (y_out_data),
     .y_out_valid        (y_out_valid),
-    .output_saturated   (saturation_flags[K])
+    .output_saturated   (saturation_flags[K]),
+    .output_clipped     (output_clipped)
   );
 
   // alignment buffers
@@ -268,6 +275,8 @@
     .error_valid           (filtered_valid),
     .totals                (totals),
     .saturation_read       (saturation_read),
+    .clipped               (output_clipped),
+    .clip_hold             (clip_hold),
     .accumulate            (accumulate),
     .clear                 (clear),
     .coefficients          (coefficients),
--- a/rtl/dpd_cdc.sv
+++ b/rtl/dpd_cdc.sv
@@ -13,6 +13,7 @@
   input  logic [WINDOW_W-1:0]   ring_window,
   input  logic [4*K-1:0]        ring_lags,
   input  logic                  ring_freeze,
+  input  logic                  ring_clip_hold,
   input  logic [63:0]           ring_taps,
   input  logic [8:0]            ring_capture_address,
   input  logic [K*28-1:0]       ring_coefficients,
@@ -43,6 +44,7 @@
   output logic [WINDOW_W-1:0]   window,
   output logic [4*K-1:0]        lags,
   output logic                  freeze,
+  output logic                  clip_hold,
   output logic [63:0]           taps,
   output logic [K*28-1:0]       load_coefficients,
   input  logic [K*28-1:0]       coefficients,
@@ -325,6 +327,15 @@
     end
   end
 
+  // Commit the clip hold bit
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      clip_hold <= 1'b0;
+    end else if (commit) begin
+      clip_hold <= ring_clip_hold;
+    end
+  end
+
   // Pass the coefficients unsynchronized, because they hold still from the request toggle on.
   assign load_coefficients = ring_coefficients;
 
--- a/rtl/dpd_filter.sv
+++ b/rtl/dpd_filter.sv
@@ -12,7 +12,8 @@
   input  logic                      saturation_read,
   output logic [2*SAMPLE_W-1:0]     y_out_data,
   output logic                      y_out_valid,
-  output logic                      output_saturated
+  output logic                      output_saturated,
+  output logic                      output_clipped
 );
 
   localparam int HALF_W = TERM_W / 2;
@@ -244,4 +245,7 @@
     end
   end
 
+  // Pass the clip to the update's hold
+  assign output_clipped = clipped;
+
 endmodule
--- a/rtl/dpd_ring.sv
+++ b/rtl/dpd_ring.sv
@@ -16,6 +16,7 @@
   output logic [WINDOW_W-1:0]   window,
   output logic [4*K-1:0]        lags,
   output logic                  freeze,
+  output logic                  clip_hold,
   output logic [63:0]           taps,
   output logic [8:0]            capture_address,
   output logic [K*28-1:0]       coefficients,
@@ -53,7 +54,7 @@
   localparam logic [4:0] ADDRESS_READBACK_BLOCK = 5'b00011;
 
   // identification and limits
-  localparam logic [31:0] IDENTITY = {16'hBA11, 8'd2, 8'(K)};
+  localparam logic [31:0] IDENTITY = {16'hBA11, 8'd3, 8'(K)};
   localparam logic [DELAY_W-1:0] DELAY_MINIMUM = 9'd16;
   localparam logic [WINDOW_W-1:0] WINDOW_MINIMUM = 16'd255;
   localparam logic [2:0] COMMAND_FIRST = 3'd1;
@@ -144,7 +145,7 @@
       ADDRESS_STEP: read_data = 32'(step);
       ADDRESS_WINDOW: read_data = 32'(window);
       ADDRESS_LAGS: read_data = 32'(lags);
-      ADDRESS_FREEZE: read_data = 32'(freeze);
+      ADDRESS_FREEZE: read_data = {30'd0, clip_hold, freeze};
       ADDRESS_TAPS_LOW: read_data = taps[31:0];
       ADDRESS_TAPS_HIGH: read_data = taps[63:32];
       ADDRESS_CAPTURE_ADDR: read_data = 32'(capture_address);
@@ -233,6 +234,15 @@
     end
   end
 
+  // Write the clip hold bit beside freeze, under the same rules
+  always_ff @(posedge ring_clk) begin
+    if (!rst_n) begin
+      clip_hold <= 1'b0;
+    end else if (carried_accept && address == ADDRESS_FREEZE) begin
+      clip_hold <= in_data[1];
+    end
+  end
+
   // Write the ring-side coefficients
   always_ff @(posedge ring_clk) begin
     if (!rst_n) begin
--- a/rtl/dpd_update.sv
+++ b/rtl/dpd_update.sv
@@ -15,6 +15,8 @@
   input  logic                      error_valid,
   input  logic [K*2*ACC_W-1:0]      totals,
   input  logic                      saturation_read,
+  input  logic                      clipped,
+  input  logic                      clip_hold,
   output logic                      accumulate,
   output logic                      clear,
   output logic [K*2*COEF_W-1:0]     coefficients,
@@ -81,7 +83,21 @@
     end
   end
 
-  // Track the update stages
+  // Hold the updates from a clipped output until a commit or load
+  logic clip_event;
+  logic held;
+
+  assign clip_event = clipped && clip_hold;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      held <= 1'b0;
+    end else begin
+      held <= !restart && (held || clip_event);
+    end
+  end
+
+  // Track the update stages. A window that ends while held starts none.
   logic [STAGES-1:0] stage_valid;
   logic              apply;
 
@@ -89,7 +105,7 @@
     if (!rst_n) begin
       stage_valid <= '0;
     end else begin
-      stage_valid <= {stage_valid[STAGES-2:0] & {(STAGES-1){!restart}}, window_end};
+      stage_valid <= {stage_valid[STAGES-2:0] & {(STAGES-1){!restart}}, window_end && !held};
     end
   end
 
--- a/tb/ballarat_dpd_tb.sv
+++ b/tb/ballarat_dpd_tb.sv
@@ -221,6 +221,7 @@
   int obs_skip;
   logic [31:0] obs_constant;
   int x_skip;
+  int clip_period;
 
   // Observation gaps
   int gap_percent;
@@ -329,6 +330,7 @@
     obs_skip = 0;
     obs_constant = '0;
     x_skip = 0;
+    clip_period = 0;
     gap_percent = 0;
     gap_length_max = 1;
     gap_zero = 0;
@@ -491,6 +493,12 @@
       sample = draw_sample(next_edge);
       valid = (int'(stimulus_random() % 100) < x_valid_percent);
     end
+
+    // Clip one live sample in every clip_period
+    if (clip_period > 0 && next_edge % clip_period == 0) begin
+      sample = {16'h7FFF, 16'h0000};
+      valid = 1;
+    end
     if (x_skip > 0) begin
       x_skip--;
       valid = 0;
@@ -3215,10 +3223,10 @@
     // ID and a clean start
     static task saturation_start();
       int value;
-      progress("saturation status: ID version 2, then a readback with no valid input");
+      progress("saturation status: ID version 3, then a readback with no valid input");
       ring_read(ADDR_ID, value);
-      if (value != (32'hBA11_0200 | K)) begin
-        fail($sformatf("ID reads %08h, not %08h", value, 32'hBA11_0200 | K));
+      if (value != (32'hBA11_0300 | K)) begin
+        fail($sformatf("ID reads %08h, not %08h", value, 32'hBA11_0300 | K));
       end
       planned_x.delete();
       x_queue.delete();
@@ -3858,6 +3866,355 @@
       end
     endtask
 
+    // Clip hold
+
+    // Read FREEZE and compare it
+    static task expect_freeze(int expected, string what);
+      int value;
+      ring_read(ADDR_FREEZE, value);
+      if (value != expected) begin
+        fail($sformatf("FREEZE %s: got %08h, expected %08h", what, value, expected));
+      end
+    endtask
+
+    // Steer every update as steer_updates does, at N = 256, so that step 8 adds (move, 0) to each coefficient and
+    // step 9 half of it, and commit with FREEZE [1] as given. The steady input (4096, 0) never clips.
+    static task clip_hold_traffic(int move, int step, bit hold);
+      planned_x.delete();
+      x_queue.delete();
+      x_skip = 0;
+      obs_skip = 0;
+      clip_period = 0;
+      x_source = SOURCE_CONSTANT;
+      x_constant = {16'd4096, 16'd0};
+      x_valid_percent = 100;
+      obs_source = SOURCE_CONSTANT;
+      obs_constant = {16'(4096 - 16 * move), 16'd0};
+      obs_valid_percent = 100;
+      gap_percent = 0;
+      configure(20, step, 256, 0, hold ? 2 : 0, taps_word(64, 0, 0, 0), 0);
+      commit();
+    endtask
+
+    // Load (value, 0) into every coefficient. With K (value, 0), a full-scale sample (32767, 0) has K terms of 512
+    // and leaves as 32767 + 4 K value, so it clips for any value above 0.
+    static task clip_hold_load(int value);
+      int words [8];
+      words = '{default: 0};
+      for (int k = 0; k < K; k++) begin
+        words[k] = coef_word(value, 0);
+      end
+      load_words(words);
+    endtask
+
+    // Clip one full-scale sample, which counts at edge w + 8 when the west register takes it at edge w
+    static task clip_once(int edge_taken);
+      if (edge_taken <= dsp_edge + 1) begin
+        fail($sformatf("the clipping sample for edge %0d came too late", edge_taken));
+      end
+      planned_x[edge_taken] = {16'h7FFF, 16'h0000};
+    endtask
+
+    // Read back, let window ends pass, and read back again: held coefficients stay, others move
+    static task clip_hold_windows(int windows, bit held, string what);
+      int first [8];
+      int updates;
+      bit moved;
+      readback();
+      first = commands[commands.size() - 1].readback;
+      catch_up();
+      updates = model.updates;
+      wait_cycles(windows * 256 + 40);
+      readback();
+      catch_up();
+      moved = 0;
+      for (int k = 0; k < K; k++) begin
+        if (commands[commands.size() - 1].readback[k] != first[k]) begin
+          moved = 1;
+        end
+      end
+      if (held && (moved || model.updates != updates)) begin
+        fail($sformatf("coefficients moved by %0d updates over %0d windows %s, while held", model.updates - updates,
+                       windows, what));
+      end
+      if (!held && (!moved || model.updates == updates)) begin
+        fail($sformatf("no coefficient moved over %0d windows %s, with no hold", windows, what));
+      end
+    endtask
+
+    // ID, FREEZE [1] and writes while busy
+    static task clip_hold_register();
+      int value;
+      int index;
+      int kept;
+      progress("clip hold: ID version 3, FREEZE [1] written and read, writes while busy dropped");
+      ring_read(ADDR_ID, value);
+      if (value != (32'hBA11_0300 | K)) begin
+        fail($sformatf("ID reads %08h, not %08h", value, 32'hBA11_0300 | K));
+      end
+      x_valid_percent = 0;
+      for (int bits = 3; bits >= 0; bits--) begin
+        ring_write(ADDR_FREEZE, 32'hFFFF_FFFC | bits);
+        expect_freeze(bits, $sformatf("after a write of %08h", 32'hFFFF_FFFC | bits));
+      end
+
+      // The answer crosses two ring flip-flops, so busy is still set when that frame's write lands.
+      for (int i = 0; i < 4; i++) begin
+        kept = (i < 2) ? 1 : 3;
+        ring_write(ADDR_FREEZE, kept);
+        issue_command((i % 2 == 0) ? CMD_COMMIT : CMD_READBACK, index);
+        ring_write(ADDR_FREEZE, kept ^ 2, 0, 1);
+        finish_command(index, 1);
+        if (commands[index].state != STATE_APPLIED) begin
+          fail("a command with a FREEZE write behind it was not applied");
+        end
+        expect_freeze(kept, $sformatf("after a write of %0d while busy", kept ^ 2));
+      end
+    endtask
+
+    // Clipping that has stopped
+    static task clip_hold_stopped();
+      progress("clip hold, one clip and no more: held over window ends and a readback, released by a commit that lowers the step");
+      clip_hold_traffic(2, 8, 1);
+      clip_hold_load(1);
+      wait_updates(1);
+      clip_once(dsp_edge + 10);
+      wait_cycles(40);
+      clip_hold_windows(2, 1, "after one clip, with a readback before them");
+      ring_write(ADDR_STEP, 9);
+      commit();
+      clip_hold_windows(2, 0, "after a commit that lowered the step");
+    endtask
+
+    // Clipping that goes on
+    static task clip_hold_goes_on();
+      progress("clip hold, a clip every 64 samples: held over readbacks and a commit that lowers the step");
+      clip_hold_traffic(2, 8, 1);
+      clip_hold_load(1);
+      clip_period = 64;
+      wait_cycles(100);
+      clip_hold_windows(2, 1, "with clipping that goes on");
+      ring_write(ADDR_STEP, 9);
+      commit();
+      clip_hold_windows(2, 1, "after a commit that lowered the step, with clipping that goes on");
+
+      // Stop the clips while the load lands, because a clip counted up to three edges after it was formed with the
+      // old coefficients and would hold again.
+      progress("a load of smaller coefficients ends the hold, and the updates move them until they clip again");
+      clip_period = 0;
+      clip_hold_load(-1);
+      clip_period = 64;
+      clip_hold_windows(3, 0, "after a load that stopped the clipping");
+      clip_hold_windows(2, 1, "once the updates made the outputs clip again");
+
+      // Clear clip hold
+      progress("a commit that clears clip hold ends the hold for good, with clipping that goes on");
+      ring_write(ADDR_FREEZE, 0);
+      commit();
+      clip_hold_windows(2, 0, "after a commit that cleared clip hold");
+      clip_period = 0;
+    endtask
+
+    // Coefficient clamps
+    static task clip_hold_clamps();
+      int words [8];
+      progress("clip hold set and c_0 clamped at every update with no output clipped: the updates go on");
+      clip_hold_traffic(2, 8, 1);
+      words = '{default: 0};
+      words[0] = coef_word(8190, 0);
+      load_words(words);
+      wait_updates(1);
+      clip_hold_windows(2, 0, "after clamps of c_0");
+      readback();
+      clear_saturation();
+    endtask
+
+    // A clip aimed at a window end
+    static task clip_hold_window_edges();
+      int end_edge;
+      int updates;
+      int held_windows;
+      progress("clips counted from two edges before to two edges after a window end");
+      clip_hold_traffic(2, 8, 1);
+      for (int shift = -2; shift <= 2; shift++) begin
+        clip_hold_load(1);
+        catch_up();
+        end_edge = model_edge - 1 + model.edges_to_window_end();
+        clip_once(end_edge + shift - 8);
+        updates = model.updates;
+        held_windows = model.held_windows;
+        wait_cycles(end_edge + 12 - dsp_edge);
+        catch_up();
+        if (model.window_end != end_edge) begin
+          fail($sformatf("the window ended at edge %0d, not at the aimed edge %0d", model.window_end, end_edge));
+        end
+        if (shift < 0 && (model.updates != updates || model.held_windows != held_windows + 1)) begin
+          fail($sformatf("an update started at the window end %0d edges after a clip", -shift));
+        end
+        if (shift >= 0 && model.updates != updates + 1) begin
+          fail($sformatf("no update applied from a window that ended %0d edges before a clip", shift));
+        end
+        $display("  clip counted at window end %0s%0d: update %0s", (shift < 0) ? "-" : "+", (shift < 0) ? -shift : shift,
+                 (model.updates != updates) ? "applied" : "held");
+        readback();
+      end
+    endtask
+
+    // A clip aimed at the apply edge of a commit, a load and a readback
+    static task clip_hold_command_edges();
+      int codes [3];
+      int index;
+      int data_edge;
+      int apply_edge;
+      bit held;
+      string names [3];
+      codes = '{CMD_COMMIT, CMD_LOAD, CMD_READBACK};
+      names = '{"commit", "load", "readback"};
+      progress("clips counted from one edge before to one edge after the apply edge of a commit, a load and a readback");
+      clip_hold_traffic(2, 8, 1);
+      for (int c = 0; c < 3; c++) begin
+        for (int shift = -1; shift <= 1; shift++) begin
+          clip_hold_load(1);
+          ring_drain();
+          @(posedge ring_clk);
+          #0.1;
+          data_edge = ring_edge + 2;
+          apply_edge = bound_apply_edge(real'(ring_edge_ps(data_edge)) / 1000.0);
+          clip_once(apply_edge + shift - 8);
+          issue_command(codes[c], index);
+          finish_command(index);
+          if (commands[index].state != STATE_APPLIED || commands[index].apply_edge != apply_edge) begin
+            fail($sformatf("the %s aimed at edge %0d applied at edge %0d", names[c], apply_edge,
+                           commands[index].apply_edge));
+          end
+          catch_up();
+          held = codes[c] == CMD_READBACK || shift > 0;
+          if (model.held != held) begin
+            fail($sformatf("held state %0b after a %s with a clip counted at its apply edge %0s%0d", model.held,
+                           names[c], (shift < 0) ? "-" : "+", (shift < 0) ? -shift : shift));
+          end
+          $display("  clip counted at the apply edge of a %s %0s%0d: %0s", names[c], (shift < 0) ? "-" : "+",
+                   (shift < 0) ? -shift : shift, held ? "held" : "released");
+          clip_hold_windows(2, held, $sformatf("after a %s with a clip counted at its apply edge %0s%0d", names[c],
+                                               (shift < 0) ? "-" : "+", (shift < 0) ? -shift : shift));
+        end
+      end
+    endtask
+
+    // Ring reset alone
+    static task clip_hold_ring_reset();
+      int value;
+      progress("ring reset alone with clip hold committed: FREEZE [1] clears, the DSP side keeps it");
+      clip_hold_traffic(2, 8, 1);
+      clip_hold_load(1);
+      wait_updates(1);
+      ring_reset(12.0);
+      @(posedge ring_clk);
+      @(posedge ring_clk);
+      expect_freeze(1, "in the first frame after a ring reset");
+      if (!first_word.frame || first_word.data[31] != 1'b0 || first_word.data[7:0] != ADDR_FREEZE) begin
+        fail("the first word after the ring reset was not the FREEZE read's header");
+      end
+      clip_hold_windows(2, 0, "after a ring reset, before a clip");
+      clip_once(dsp_edge + 10);
+      wait_cycles(40);
+      clip_hold_windows(2, 1, "after a ring reset and then a clip");
+      ring_reset(12.0);
+      @(posedge ring_clk);
+      @(posedge ring_clk);
+      expect_freeze(1, "in the first frame after a ring reset while held");
+      clip_hold_windows(2, 1, "after a ring reset while held");
+    endtask
+
+    // Held, a readback that fills SATURATION [16] and one more, then a ring reset: the updates stay held, and the
+    // first readback after the reset reports the clip
+    static task clip_hold_store();
+      int value;
+      int updates;
+      progress("clip hold: held, two readbacks, then a ring reset: the first readback after it reports the clip");
+      clip_hold_traffic(2, 8, 1);
+      clip_hold_load(1);
+      wait_updates(1);
+      readback();
+      clear_saturation();
+      clip_once(dsp_edge + 10);
+      wait_cycles(40);
+      readback();
+      readback();
+      ring_drain();
+      ring_reset(4.0 * ring_period_ns);
+      repeat (4) @(posedge ring_clk);
+      catch_up();
+      updates = model.updates;
+      wait_cycles(1200);
+      catch_up();
+      if (model.updates != updates) begin
+        fail($sformatf("%0d updates over 1200 cycles after a ring reset while held", model.updates - updates));
+      end
+      readback_saturation(value);
+      expect_saturation_bits(value, 1 << OUTPUT_FLAG, "from the first readback after a ring reset while held");
+      clip_hold_windows(2, 1, "after a ring reset while held, and a readback");
+      clear_saturation();
+      settle_saturation();
+    endtask
+
+    // DSP reset alone
+    static task clip_hold_dsp_reset();
+      int status;
+      int index;
+      int tries;
+      progress("DSP reset alone while held in clipping traffic, a readback as soon as the ring sees it end");
+      clip_hold_traffic(2, 8, 1);
+      clip_hold_load(1);
+      clip_period = 64;
+      wait_cycles(100);
+      clip_hold_windows(1, 1, "before a DSP reset");
+      dsp_reset(12.0);
+      check_first_transfer();
+      tries = 0;
+      do begin
+        ring_read(ADDR_STATUS, status);
+        tries++;
+      end while (status[3] && tries < 100);
+      run_command(CMD_READBACK, index);
+      if (commands[index].state != STATE_APPLIED) begin
+        fail("the first readback after a DSP reset was refused");
+      end
+      for (int k = 0; k < K; k++) begin
+        if (commands[index].readback[k] != 0) begin
+          fail($sformatf("READBACK_%0d %08h after a DSP reset", k, commands[index].readback[k]));
+        end
+      end
+      wait_dsp_ready();
+      expect_freeze(2, "after a DSP reset");
+
+      // Freeze hides the copy and the held state until the commit that reloads the copy and clears the hold.
+      progress("commit and load after the DSP reset, with clipping that goes on");
+      commit();
+      clip_hold_load(1);
+      wait_cycles(100);
+      clip_hold_windows(2, 1, "after the commit and load that followed a DSP reset");
+      clip_period = 0;
+    endtask
+
+    // Test the clip hold
+    static task test_clip_hold();
+      clip_hold_register();
+      clip_hold_stopped();
+      clip_hold_goes_on();
+      clip_hold_clamps();
+      clip_hold_window_edges();
+      clip_hold_command_edges();
+      clip_hold_ring_reset();
+      clip_hold_store();
+      clip_hold_dsp_reset();
+      $display("  clip hold: %0d held states set, %0d window ends held, %0d updates applied", model.held_sets,
+               model.held_windows, model.updates);
+      if (model.held_sets == 0 || model.held_windows == 0) begin
+        fail("no clip set the held state, or no window end was held");
+      end
+    endtask
+
   endclass
 
   // Run the test
@@ -3902,6 +4259,8 @@
       "ring": test_steps::test_ring();
       "gaps": test_steps::test_gaps();
       "saturation": test_steps::test_saturation();
+      "clip_hold": test_steps::test_clip_hold();
+      "clip_hold_store": test_steps::clip_hold_store();
       "saturation_store": begin
         test_steps::saturation_start();
         test_steps::saturation_store_cases();
@@ -3912,6 +4271,8 @@
     // Run a second test in the same run
     if (then_name == "saturation") begin
       test_steps::test_saturation();
+    end else if (then_name == "clip_hold") begin
+      test_steps::test_clip_hold();
     end else if (then_name != "") begin
       fail({"unknown test ", then_name});
     end
