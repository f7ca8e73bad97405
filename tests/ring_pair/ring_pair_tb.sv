// Ring reset between two nodes

module ring_pair_tb;

  // Shared ports
  logic        clk;
  logic        rst_n;
  logic        ring_clk;
  logic [31:0] x_in_data;
  logic        x_in_valid;
  logic [31:0] obs_in_data;
  logic        obs_in_valid;
  logic        scan_en;
  logic [7:0]  scan_in;

  // Node A, bench side
  logic        ring_rst_n_a;
  logic [31:0] ring_in_data;
  logic        ring_in_frame;
  logic [31:0] y_out_data_a;
  logic        y_out_valid_a;
  logic [7:0]  scan_out_a;

  // Link from A to B
  logic [31:0] link_data;
  logic        link_frame;

  // Node B, read side
  logic        ring_rst_n_b;
  logic [31:0] ring_out_data;
  logic        ring_out_frame;
  logic [31:0] y_out_data_b;
  logic        y_out_valid_b;
  logic [7:0]  scan_out_b;

  ballarat_dpd node_a (
    .clk            (clk),
    .rst_n          (rst_n),
    .x_in_data      (x_in_data),
    .x_in_valid     (x_in_valid),
    .y_out_data     (y_out_data_a),
    .y_out_valid    (y_out_valid_a),
    .obs_in_data    (obs_in_data),
    .obs_in_valid   (obs_in_valid),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n_a),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (link_data),
    .ring_out_frame (link_frame),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out_a)
  );

  ballarat_dpd node_b (
    .clk            (clk),
    .rst_n          (rst_n),
    .x_in_data      (x_in_data),
    .x_in_valid     (x_in_valid),
    .y_out_data     (y_out_data_b),
    .y_out_valid    (y_out_valid_b),
    .obs_in_data    (obs_in_data),
    .obs_in_valid   (obs_in_valid),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n_b),
    .ring_in_data   (link_data),
    .ring_in_frame  (link_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out_b)
  );

  // Register addresses
  localparam int ADDRESS_ID = 'h00;
  localparam int ADDRESS_DELAY = 'h04;
  localparam int ADDRESS_STEP = 'h05;
  localparam int ADDRESS_WINDOW = 'h06;
  localparam int ADDRESS_LAGS = 'h07;
  localparam int ADDRESS_FREEZE = 'h08;
  localparam int ADDRESS_TAPS_LOW = 'h09;
  localparam int ADDRESS_TAPS_HIGH = 'h0A;

  // Node B values and canaries
  localparam logic [31:0] TAPS_LOW_START = 32'h1357_9BDF;
  localparam logic [31:0] TAPS_HIGH_CANARY = 32'h2468_ACE0;
  localparam logic [31:0] STEP_CANARY = 32'd37;

  // Reset start, in ring cycles from node A's header edge
  localparam int FIRST_OFFSET = -6;
  localparam int LAST_OFFSET = 5;
  localparam real FRACTIONS [3] = '{0.7, 1.6, 2.9};

  // Ring period and header word
  localparam real RING_PERIOD = 4.0;
  localparam int HEADER_WORD = 16;

  // Frames sent, indexed by the tag in the header's reserved bits
  typedef struct {
    logic [31:0] header;
    logic [31:0] data;
    int          hop;
    bit          write;
    int          address;
    bit          link_known;
    logic [31:0] link_word;
    bit          output_known;
    logic [31:0] output_word;
    bit          on_link;
    bit          on_output;
    bit          replied;
    logic [31:0] reply;
    int          taken_edge;
  } frame_t;

  frame_t frames [$];

  int failures;
  bit monitoring;
  int edge_count;
  int reset_first_edge;
  int reset_edges;
  logic [31:0] identity;
  int id_version;
  int id_terms;

  // Node B model state
  logic [31:0] model_taps_low;
  logic [31:0] model_taps_high;
  logic [5:0]  model_step;

  // Monitor state
  int link_tag;
  int output_tag;
  int last_link_tag;
  int last_output_tag;
  logic [1:0] link_frame_history;
  int link_headers;
  int output_headers;
  int cleared_words;
  int frame_bit_checks;

  // Sweep results
  int whole_frames;
  int dropped_frames;
  int positions;
  int current_position;

  function automatic void fail(string message);
    failures++;
    if (current_position >= 0) begin
      $display("RING PAIR FAIL %0.3f ns, position %0d: %s", $realtime, current_position, message);
    end else begin
      $display("RING PAIR FAIL %0.3f ns: %s", $realtime, message);
    end
  endfunction

  real period_ns;
  int clock_high_ps;
  int clock_low_ps;

  // Generate the DSP clock at the grade's period
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $fatal(1, "give the clk period of the grade with +period_ns");
    end
    clock_high_ps = int'(period_ns * 1000.0) / 2;
    clock_low_ps = int'(period_ns * 1000.0) - clock_high_ps;
    $display("clk period %0d ps", clock_low_ps + clock_high_ps);
    clk = 1'b0;
    forever begin
      #(real'(clock_low_ps) / 1000.0) clk = 1'b1;
      #(real'(clock_high_ps) / 1000.0) clk = 1'b0;
    end
  end

  // Generate the ring clock, offset
  initial begin
    ring_clk = 1'b0;
    #1.3;
    forever begin
      ring_clk = 1'b1;
      #2.0 ring_clk = 1'b0;
      #2.0;
    end
  end

  // Count ring and reset edges
  always @(posedge ring_clk) begin
    edge_count++;
    if (ring_rst_n_a === 1'b0) begin
      reset_edges++;
      if (reset_first_edge < 0) begin
        reset_first_edge = edge_count;
      end
    end
  end

  // Model node B
  function automatic void model_write(int address, logic [31:0] value);
    case (address)
      ADDRESS_STEP: model_step = value[5:0];
      ADDRESS_TAPS_LOW: model_taps_low = value;
      ADDRESS_TAPS_HIGH: model_taps_high = value;
      default: fail($sformatf("write to node B at 0x%02h, which the bench does not model", address));
    endcase
  endfunction

  function automatic logic [31:0] model_read(int address);
    case (address)
      ADDRESS_ID: return identity;
      ADDRESS_STEP: return 32'(model_step);
      ADDRESS_TAPS_LOW: return model_taps_low;
      ADDRESS_TAPS_HIGH: return model_taps_high;
      default: begin
        fail($sformatf("read of node B at 0x%02h, which the bench does not model", address));
        return 'x;
      end
    endcase
  endfunction

  // Expected header after some nodes
  function automatic logic [31:0] passed_header(int tag, int nodes);
    logic [31:0] header;
    header = frames[tag].header;
    header[27:24] = header[27:24] - 4'(nodes);
    return header;
  endfunction

  // Find a header's frame
  function automatic int header_tag(string node, logic [31:0] word, int nodes, int last_tag);
    int tag;
    tag = int'(word[23:8]);
    if (tag >= frames.size()) begin
      fail($sformatf("node %s sent header %08h that the bench never sent", node, word));
      return -1;
    end
    if (word !== passed_header(tag, nodes)) begin
      fail($sformatf("node %s sent header %08h for frame %0d, expected %08h", node, word, tag,
                     passed_header(tag, nodes)));
      return -1;
    end
    if (tag <= last_tag) begin
      fail($sformatf("node %s sent the header of frame %0d again or out of order, after frame %0d", node,
                     tag, last_tag));
      return -1;
    end
    return tag;
  endfunction

  // Watch the link
  task automatic watch_link();
    int tag;
    frame_t frame;
    if ($isunknown({link_frame, link_data})) begin
      fail($sformatf("unknown word on the link: frame %b data %h", link_frame, link_data));
    end

    // Check the data word
    if (link_tag >= 0) begin
      frame = frames[link_tag];
      if (link_frame === 1'b1) begin
        fail($sformatf("node A sent header %08h where the data word of frame %0d was due", link_data,
                       link_tag));
      end else begin
        if (frame.link_known && link_data !== frame.link_word) begin
          fail($sformatf("node A sent %08h after the header of frame %0d (hop %0d, address 0x%02h), expected %08h",
                         link_data, link_tag, frame.hop, frame.address, frame.link_word));
        end

        // Update the node B model
        if (frame.hop == 1 && frame.write) begin
          model_write(frame.address, link_data);
        end else if (frame.hop == 1) begin
          frames[link_tag].output_known = 1'b1;
          frames[link_tag].output_word = model_read(frame.address);
        end
      end
    end

    // Take the header
    link_tag = -1;
    if (link_frame === 1'b1) begin
      tag = header_tag("A", link_data, 1, last_link_tag);
      if (tag >= 0) begin
        frames[tag].on_link = 1'b1;
        link_tag = tag;
        last_link_tag = tag;
        link_headers++;
      end
    end else if (link_data === 32'h0) begin
      cleared_words++;
    end
  endtask

  // Watch node B's output
  task automatic watch_output();
    int tag;
    frame_t frame;
    if ($isunknown({ring_out_frame, ring_out_data})) begin
      fail($sformatf("unknown word on ring_out: frame %b data %h", ring_out_frame, ring_out_data));
    end

    // Check the frame bit
    frame_bit_checks++;
    if (ring_out_frame === 1'b1 && link_frame_history[1] !== 1'b1) begin
      fail($sformatf("node B sent a header %08h for a word that node A sent with its frame bit low", ring_out_data));
    end

    // Check the data word
    if (output_tag >= 0) begin
      frame = frames[output_tag];
      if (ring_out_frame === 1'b1) begin
        fail($sformatf("node B sent header %08h where the data word of frame %0d was due", ring_out_data,
                       output_tag));
      end else begin
        frames[output_tag].replied = 1'b1;
        frames[output_tag].reply = ring_out_data;
        if (frame.output_known && ring_out_data !== frame.output_word) begin
          fail($sformatf("node B sent %08h after the header of frame %0d (hop %0d, address 0x%02h), expected %08h",
                         ring_out_data, output_tag, frame.hop, frame.address, frame.output_word));
        end
      end
    end

    // Take the header
    output_tag = -1;
    if (ring_out_frame === 1'b1) begin
      tag = header_tag("B", ring_out_data, 2, last_output_tag);
      if (tag >= 0) begin
        if (!frames[tag].on_link) begin
          fail($sformatf("node B sent the header of frame %0d, which never left node A", tag));
        end
        frames[tag].on_output = 1'b1;
        output_tag = tag;
        last_output_tag = tag;
        output_headers++;
      end
    end
  endtask

  // Watch both outputs mid-cycle
  always @(negedge ring_clk) begin
    if (monitoring) begin
      watch_link();
      watch_output();
    end
    link_frame_history = {link_frame_history[0], link_frame};
  end

  // Send a ring word
  task automatic send_word(logic frame, logic [31:0] data);
    @(negedge ring_clk);
    ring_in_frame = frame;
    ring_in_data = data;
  endtask

  // Send a frame with a fresh tag. Set known where the bench knows what node A returns for a read that
  // it serves.
  task automatic send_frame(bit write, int hop, int address, logic [31:0] data, bit known, logic [31:0] value,
                            output int tag);
    frame_t frame;
    tag = frames.size();
    frame = '{default: '0};
    frame.header = {write, 3'b000, 4'(hop), 16'(tag), 8'(address)};
    frame.data = write ? data : {16'hDA7A, 16'(tag)};
    frame.hop = hop;
    frame.write = write;
    frame.address = address;

    // Expect the following words
    frame.link_known = 1'b1;
    frame.link_word = frame.data;
    if (hop == 0 && !write) begin
      frame.link_known = known;
      frame.link_word = value;
    end
    frame.output_known = frame.link_known;
    frame.output_word = frame.link_word;
    if (hop == 1 && !write) begin
      frame.output_known = 1'b0;
    end
    frames.push_back(frame);

    // Note node A's header edge
    send_word(1'b1, frame.header);
    frames[tag].taken_edge = edge_count + 1;
    send_word(1'b0, frame.data);
  endtask

  // Read and await the reply
  task automatic read_register(int hop, int address, bit known, logic [31:0] value, output logic [31:0] reply);
    int tag;
    send_frame(1'b0, hop, address, '0, known, value, tag);
    repeat (12) begin
      if (frames[tag].replied) begin
        break;
      end
      send_word(1'b0, 32'h0);
    end
    reply = frames[tag].reply;
    if (!frames[tag].replied) begin
      fail($sformatf("no reply to the read of 0x%02h with hop %0d (frame %0d)", address, hop, tag));
      reply = 'x;
    end
  endtask

  // Run one sweep position. Node A's ring reset falls fraction ns after edge offset - 1, counted from
  // the edge at which node A takes the header of the write to node B.
  task automatic sweep_position(int position, int offset, real fraction, real hold);
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] taps_low;
    logic [31:0] taps_high;
    logic [31:0] step;
    logic [31:0] reply;
    int write_tag;
    int read_tag;
    int tag;
    int header_edge;
    int measured;
    string outcome;
    string timing;

    current_position = position;
    previous = {8'h3C, 8'(position), 16'(position * 25033 + 1111)};
    value = {8'hA5, 8'(position), 16'(position * 40503 + 4660)};

    // Write a fresh start value, so that a wrong word is never taken for the old one
    send_frame(1'b1, 1, ADDRESS_TAPS_LOW, previous, 1'b0, '0, tag);
    read_register(1, ADDRESS_TAPS_LOW, 1'b0, '0, taps_low);
    if (taps_low !== previous) begin
      fail($sformatf("TAPS_LOW of node B reads %08h before the reset, expected %08h", taps_low, previous));
    end
    reset_first_edge = -1;
    reset_edges = 0;

    // Stream frames and reset together
    @(negedge ring_clk);
    fork
      begin
        send_frame(1'b1, 0, ADDRESS_DELAY, 32'(40 + position), 1'b0, '0, tag);
        send_frame(1'b1, 0, ADDRESS_WINDOW, 32'(1000 + position), 1'b0, '0, tag);
        send_frame(1'b1, 0, ADDRESS_FREEZE, 32'd0, 1'b0, '0, tag);
        send_frame(1'b1, 0, ADDRESS_STEP, 32'(position), 1'b0, '0, tag);
        send_frame(1'b1, 2, ADDRESS_TAPS_LOW, {8'h5A, 8'(position), 16'hC001}, 1'b0, '0, tag);
        send_frame(1'b0, 1, ADDRESS_ID, '0, 1'b0, '0, tag);
        send_frame(1'b0, 1, ADDRESS_TAPS_HIGH, '0, 1'b0, '0, tag);
        send_frame(1'b1, 0, ADDRESS_LAGS, 32'(position), 1'b0, '0, tag);
        send_frame(1'b1, 1, ADDRESS_TAPS_LOW, value, 1'b0, '0, write_tag);
        send_frame(1'b0, 1, ADDRESS_TAPS_LOW, '0, 1'b0, '0, read_tag);
        send_frame(1'b0, 0, ADDRESS_ID, '0, 1'b1, identity, tag);
        send_frame(1'b1, 2, ADDRESS_STEP, {8'h5A, 8'(position), 16'hC002}, 1'b0, '0, tag);
        send_frame(1'b1, 0, ADDRESS_STEP, 32'(position + 1), 1'b0, '0, tag);
        send_frame(1'b0, 1, ADDRESS_TAPS_HIGH, '0, 1'b0, '0, tag);
        send_frame(1'b0, 2, ADDRESS_ID, '0, 1'b0, '0, tag);
        send_frame(1'b0, 1, ADDRESS_STEP, '0, 1'b0, '0, tag);
      end
      begin
        #(RING_PERIOD * (HEADER_WORD + 1) + RING_PERIOD / 2.0 + RING_PERIOD * (offset - 1) + fraction);
        ring_rst_n_a = 1'b0;
        #(hold);
        ring_rst_n_a = 1'b1;
      end
    join

    // Read back after the reset
    repeat (6) send_word(1'b0, 32'h0);
    read_register(1, ADDRESS_TAPS_LOW, 1'b0, '0, taps_low);
    read_register(1, ADDRESS_TAPS_HIGH, 1'b0, '0, taps_high);
    read_register(1, ADDRESS_STEP, 1'b0, '0, step);

    // Check the reset edge
    header_edge = frames[write_tag].taken_edge;
    measured = reset_first_edge - header_edge;
    if (measured != offset) begin
      fail($sformatf("reset first sampled %0d cycles from the header edge, planned %0d", measured, offset));
    end

    // Whole frame or none
    if (taps_low === value) begin
      outcome = "whole frame";
      whole_frames++;
    end else if (taps_low === previous) begin
      outcome = "no frame";
      dropped_frames++;
    end else begin
      outcome = "wrong value";
      fail($sformatf("TAPS_LOW of node B is %08h, expected %08h (whole frame) or %08h (none)", taps_low, value,
                     previous));
    end
    if (taps_high !== TAPS_HIGH_CANARY || step !== STEP_CANARY) begin
      fail($sformatf("canaries of node B changed, TAPS_HIGH %08h, STEP %08h", taps_high, step));
    end

    // Check the following read
    if (frames[read_tag].replied && frames[read_tag].reply !== previous && frames[read_tag].reply !== value) begin
      fail($sformatf("the read after the write returned %08h", frames[read_tag].reply));
    end

    // Check node A's reset values
    read_register(0, ADDRESS_ID, 1'b0, '0, reply);
    if (reply !== identity) begin
      fail($sformatf("node A reads ID %08h", reply));
    end
    read_register(0, ADDRESS_DELAY, 1'b0, '0, reply);
    if (reply !== 32'd16) begin
      fail($sformatf("node A reads DELAY %0d after its reset", reply));
    end
    read_register(0, ADDRESS_WINDOW, 1'b0, '0, reply);
    if (reply !== 32'd255) begin
      fail($sformatf("node A reads WINDOW %0d after its reset", reply));
    end
    read_register(0, ADDRESS_FREEZE, 1'b0, '0, reply);
    if (reply !== 32'd1) begin
      fail($sformatf("node A reads FREEZE %0d after its reset", reply));
    end

    timing = $sformatf("reset low %0.1f ns into cycle %2d from the header edge, for %0.1f ns (%0d edges)", fraction,
                       offset, hold, reset_edges);
    $display("position %2d: %s, TAPS_LOW %08h, %s, read after it %s", position, timing, taps_low, outcome,
             frames[read_tag].replied ? $sformatf("%08h", frames[read_tag].reply) : "dropped");

    current_position = -1;
    positions++;
  endtask

  // Stop a hung run
  initial begin
    #100_000;
    fail("watchdog: the test did not finish in 100 us");
    $fatal(1, "RING PAIR FAIL watchdog");
  end

  // Run the sequence
  initial begin
    logic [31:0] reply;
    int tag;
    failures = 0;
    monitoring = 1'b0;
    edge_count = 0;
    reset_first_edge = -1;
    reset_edges = 0;
    link_tag = -1;
    output_tag = -1;
    last_link_tag = -1;
    last_output_tag = -1;
    link_frame_history = '0;
    link_headers = 0;
    output_headers = 0;
    cleared_words = 0;
    frame_bit_checks = 0;
    whole_frames = 0;
    dropped_frames = 0;
    positions = 0;
    current_position = -1;
    identity = 'x;
    if (!$value$plusargs("id_version=%d", id_version)) begin
      id_version = 1;
    end
    if (!$value$plusargs("id_terms=%d", id_terms)) begin
      id_terms = -1;
    end
    model_taps_low = 'x;
    model_taps_high = 'x;
    model_step = 'x;
    rst_n = 1'b0;
    ring_rst_n_a = 1'b0;
    ring_rst_n_b = 1'b0;
    x_in_data = '0;
    x_in_valid = 1'b0;
    obs_in_data = '0;
    obs_in_valid = 1'b0;
    ring_in_data = '0;
    ring_in_frame = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    $display("ring pair test: two nodes in series, ID version %0d expected%s, all resets low", id_version,
             (id_terms >= 0) ? $sformatf(" with %0d terms", id_terms) : "");

    // Release all resets
    #24;
    @(negedge ring_clk);
    ring_rst_n_a = 1'b1;
    ring_rst_n_b = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) send_word(1'b0, 32'h0);
    monitoring = 1'b1;
    $display("%0.3f ns: resets released", $realtime);

    // Identify both nodes
    read_register(0, ADDRESS_ID, 1'b0, '0, identity);
    if (identity[31:8] !== {16'hBA11, 8'(id_version)}) begin
      fail($sformatf("node A reads ID %08h, not version %0d", identity, id_version));
    end
    if (id_terms >= 0 && identity[7:0] !== 8'(id_terms)) begin
      fail($sformatf("node A reads ID %08h, not %0d terms", identity, id_terms));
    end
    read_register(1, ADDRESS_ID, 1'b1, identity, reply);

    // Set node B's registers
    send_frame(1'b1, 1, ADDRESS_TAPS_LOW, TAPS_LOW_START, 1'b0, '0, tag);
    send_frame(1'b1, 1, ADDRESS_TAPS_HIGH, TAPS_HIGH_CANARY, 1'b0, '0, tag);
    send_frame(1'b1, 1, ADDRESS_STEP, STEP_CANARY, 1'b0, '0, tag);
    read_register(1, ADDRESS_TAPS_LOW, 1'b0, '0, reply);
    if (reply !== TAPS_LOW_START) begin
      fail($sformatf("node B reads TAPS_LOW %08h after the first write", reply));
    end
    read_register(1, ADDRESS_TAPS_HIGH, 1'b0, '0, reply);
    if (reply !== TAPS_HIGH_CANARY) begin
      fail($sformatf("node B reads TAPS_HIGH %08h after the first write", reply));
    end
    read_register(1, ADDRESS_STEP, 1'b0, '0, reply);
    if (reply !== STEP_CANARY) begin
      fail($sformatf("node B reads STEP %08h after the first write", reply));
    end
    $display("%0.3f ns: node B holds TAPS_LOW %08h, canaries set, ID %08h", $realtime, model_taps_low, identity);

    // Sweep node A's reset
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      foreach (FRACTIONS[index]) begin
        sweep_position(positions, offset, FRACTIONS[index], positions % 2 ? 13.3 : 12.0);
      end
    end
    repeat (4) send_word(1'b0, 32'h0);

    // Check every frame came out
    foreach (frames[tag]) begin
      if (frames[tag].on_link && !frames[tag].replied) begin
        fail($sformatf("frame %0d left node A but never came whole out of node B", tag));
      end
    end

    // Report the verdict
    $display("ring pair: %0d positions, %0d whole frames, %0d dropped frames", positions, whole_frames,
             dropped_frames);
    $display("ring pair: %0d frames sent, %0d headers from node A, %0d from node B", frames.size(), link_headers,
             output_headers);
    $display("ring pair: %0d zero words on the link, %0d frame bit checks on node B", cleared_words,
             frame_bit_checks);

    // Require both outcomes
    if (whole_frames == 0 || dropped_frames == 0) begin
      fail("the sweep did not give both outcomes, so it never crossed the frame");
    end
    if (link_headers == 0 || output_headers == 0) begin
      fail("no headers were seen");
    end
    if (failures > 0) begin
      $fatal(1, "RING PAIR FAIL %0d failed checks", failures);
    end
    $display("RING PAIR PASS");
    $finish;
  end

endmodule
