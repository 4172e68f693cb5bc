`timescale 1ns/1ps

module crp_rate_switch_tb;
  import crp_tb_pkg::*;
  import crp_model_pkg::*;

  localparam int SWITCH_FACE = 2;
  localparam int WIDTH_TILES = 7;        // 512 pixels
  localparam int LINES = 64;
  localparam real PULSE_MIN_NS = 1.6;
  localparam real PULSE_SLACK_NS = 0.001;

  // The pclk_lo edges of face 2 fall 2.4 ns after a rising pclk_hi edge, in the
  // low phase of pclk_hi. A mux that let both branches through at once would then
  // give 0.8 ns pulses, which edges aligned as in the main bench would hide.
  localparam real LO_OFFSET_NS = 2.4;

  // CLOCKS
  real core_period = 0.7092;
  logic core_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic pclk_hi [4];
  logic pclk_lo [4];
  real hi_phase [4];
  real lo_phase [4];
  bit cameras_on = 1'b0;
  bit drivers_on = 1'b0;

  // PORTS
  logic core_rst_n;
  logic [31:0] cmd_tdata;
  logic cmd_tvalid;
  logic cmd_tready;
  logic cmd_tlast;
  logic [127:0] box_tdata;
  logic box_tvalid;
  logic box_tready;
  logic box_tlast;
  logic pix_rst_n [4];
  logic [63:0] pix_data [4];
  logic pix_valid [4];
  logic pix_sol [4];
  logic pix_eof [4];
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;

  crp_core_if core (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .cmd_tdata  (cmd_tdata),
    .cmd_tvalid (cmd_tvalid),
    .cmd_tready (cmd_tready),
    .cmd_tlast  (cmd_tlast),
    .box_tdata  (box_tdata),
    .box_tvalid (box_tvalid),
    .box_tready (box_tready),
    .box_tlast  (box_tlast)
  );

  // BENCH OBJECTS
  crp_scoreboard scoreboard;
  crp_box_monitor monitor;
  crp_command_driver command;
  crp_pixel_driver pixel [4];
  crp_random rng;
  crp_random face_rng [4];
  crp_random monitor_rng;
  crp_random command_rng;

  // EXPECTED STATE
  int frame_count [4];
  int discard_count [4];
  int expected_boxes [4];
  bit stream_on [4];
  bit streaming [4];

  // CORE CLOCK
  initial begin : core_clock
    longint edges;
    edges = 0;
    forever begin
      edges++;
      #(edges * core_period / 2.0 - $realtime);
      core_clk = ~core_clk;
      if (drivers_on && core_clk) begin
        monitor.step();
        command.rise();
      end else if (drivers_on) begin
        command.fall();
        cmd_tdata = command.tdata;
        cmd_tvalid = command.tvalid;
        cmd_tlast = command.tlast;
        box_tready = monitor.ready;
      end
    end
  end

  // CAMERAS
  // Each camera clock runs from its own process, and the word changes on the
  // rising edge of the clock that the face has selected.
  function automatic void drive_pixels(int f);
    crp_pixel_job job;
    pixel[f].step();
    pix_data[f] = pixel[f].data;
    pix_valid[f] = pixel[f].valid;
    pix_sol[f] = pixel[f].sol;
    pix_eof[f] = pixel[f].eof;
    job = pixel[f].ended;
    if (job != null && job.kind == 0 && job.complete && job.expect_packet)
      job.expected = expect_frame(f, job.image, job.classify);
  endfunction

  for (genvar f = 0; f < 4; f++) begin : g_face
    initial begin : camera_hi
      longint half;
      half = 0;
      pclk_hi[f] = 1'b0;
      pix_data[f] = '0;
      pix_valid[f] = 1'b0;
      pix_sol[f] = 1'b0;
      pix_eof[f] = 1'b0;
      wait (cameras_on);
      forever begin
        #(hi_phase[f] + half * 1.6 - $realtime);
        pclk_hi[f] = ~pclk_hi[f];
        if (pclk_hi[f] && !pixel[f].use_lo)
          drive_pixels(f);
        half++;
      end
    end

    initial begin : camera_lo
      longint half;
      half = 0;
      pclk_lo[f] = 1'b0;
      wait (cameras_on);
      forever begin
        #(lo_phase[f] + half * 3.2 - $realtime);
        pclk_lo[f] = ~pclk_lo[f];
        if (pclk_lo[f] && pixel[f].use_lo)
          drive_pixels(f);
        half++;
      end
    end
  end

  // DESIGN
  crp_top dut (
    .pclk_hi0   (pclk_hi[0]),
    .pclk_lo0   (pclk_lo[0]),
    .pix0_rst_n (pix_rst_n[0]),
    .pix0_data  (pix_data[0]),
    .pix0_valid (pix_valid[0]),
    .pix0_sol   (pix_sol[0]),
    .pix0_eof   (pix_eof[0]),
    .pclk_hi1   (pclk_hi[1]),
    .pclk_lo1   (pclk_lo[1]),
    .pix1_rst_n (pix_rst_n[1]),
    .pix1_data  (pix_data[1]),
    .pix1_valid (pix_valid[1]),
    .pix1_sol   (pix_sol[1]),
    .pix1_eof   (pix_eof[1]),
    .pclk_hi2   (pclk_hi[2]),
    .pclk_lo2   (pclk_lo[2]),
    .pix2_rst_n (pix_rst_n[2]),
    .pix2_data  (pix_data[2]),
    .pix2_valid (pix_valid[2]),
    .pix2_sol   (pix_sol[2]),
    .pix2_eof   (pix_eof[2]),
    .pclk_hi3   (pclk_hi[3]),
    .pclk_lo3   (pclk_lo[3]),
    .pix3_rst_n (pix_rst_n[3]),
    .pix3_data  (pix_data[3]),
    .pix3_valid (pix_valid[3]),
    .pix3_sol   (pix_sol[3]),
    .pix3_eof   (pix_eof[3]),
    .cmd_tdata  (cmd_tdata),
    .cmd_tvalid (cmd_tvalid),
    .cmd_tready (cmd_tready),
    .cmd_tlast  (cmd_tlast),
    .box_tdata  (box_tdata),
    .box_tvalid (box_tvalid),
    .box_tready (box_tready),
    .box_tlast  (box_tlast),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // PULSE WIDTHS AT THE MUX OUTPUT
  // Every high and low pulse is measured from the release of the resets on, and
  // an unknown level fails, since it can hide a pulse. A face netlist has no net
  // of the mux output's name, so its file list defines CRP_FACE_NETLIST and the
  // probe reads the output pin of the root mux cell instead.
`ifdef CRP_FACE_NETLIST
  wire probe = dut.u_face2.\u_clk_mux.u_root_mux .Y;
`else
  wire probe = dut.u_face2.u_clk_mux.pix_clk;
`endif
  bit measuring = 1'b0;
  bit in_switch = 1'b0;
  realtime last_edge = 0.0;
  real shortest_high = 1.0e9;
  real shortest_low = 1.0e9;
  real longest_gap = 0.0;        // longest low pulse inside a switch
  longint pulse_count = 0;
  longint switch_pulses = 0;

  always @(probe) begin
    if (measuring) begin
      automatic real width = $realtime - last_edge;
      if ($isunknown(probe))
        fail("face 2 pix_clk is unknown");
      else begin
        pulse_count++;
        if (in_switch)
          switch_pulses++;
        if (probe === 1'b0 && width < shortest_high)
          shortest_high = width;
        if (probe === 1'b1 && width < shortest_low)
          shortest_low = width;
        if (probe === 1'b1 && in_switch && width > longest_gap)
          longest_gap = width;
        if (width < PULSE_MIN_NS - PULSE_SLACK_NS)
          fail($sformatf("face 2 pix_clk %s pulse of %0.3f ns ends at %0.3f ns", (probe === 1'b0) ? "high" : "low",
                         width, $realtime));
      end
    end
    last_edge = $realtime;
  end

  // WATCHDOG
  initial begin : watchdog
    #(400.0 * 1000.0);
    fail("watchdog: the run is still busy after 400 us");
    $display("BENCH FAIL");
    $finish;
  end

  // STEPS
  function automatic void note(string text);
    $display("%0.3f us: %s", $realtime / 1000.0, text);
  endfunction

  task automatic cycles(int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  function automatic crp_expected expect_frame(int f, crp_image image, logic [31:0] classify);
    crp_expected expected = model_frame(f, frame_count[f], image, 0, image.height - 1, classify);
    expected.end_cycle = core.cycle;
    scoreboard.push(expected);
    frame_count[f]++;
    expected_boxes[f] += expected.beats.size() - 1;
    return expected;
  endfunction

  task automatic send_frame(int f, crp_image image, bit back_to_back, output crp_expected expected);
    crp_pixel_job job = pixel[f].lines_job(image, 0, image.height - 1, 1);
    job.expect_packet = 1;
    job.classify = CLASSIFY_RESET;
    pixel[f].submit(job);
    if (back_to_back) begin
      pixel[f].wait_job(job, 16);
      expected = null;
    end else begin
      pixel[f].wait_job(job);
      pixel[f].idle(1);
      expected = job.expected;
    end
  endtask

  task automatic background(int f);
    crp_expected expected;
    while (!stream_on[f])
      #(50.0);
    streaming[f] = 1'b1;
    while (stream_on[f])
      send_frame(f, make_scene(face_rng[f], 512, LINES, face_rng[f].range(2, 3)), 1, expected);
    while (pixel[f].jobs.size() > 0)
      #(10.0);
    streaming[f] = 1'b0;
  endtask

  // RATE SWITCH UNDER LOAD
  // The RATE write lands in the middle of a frame, which the face discards. The
  // hub stops the frame at the write and holds pix_valid low until the port has
  // opened on the new clock.
  task automatic switch_in_frame(bit lo, real fraction);
    crp_image image = make_scene(face_rng[SWITCH_FACE], 512, LINES, 3);
    real word_ns = pixel[SWITCH_FACE].use_lo ? 6.4 : 3.2;
    bit complete;
    logic [31:0] rate;
    fork
      pixel[SWITCH_FACE].send_lines(image, 0, LINES - 1, 1, complete);
      begin
        #(512 * LINES / 8 * word_ns * fraction);
        in_switch = 1'b1;
        command.write(SWITCH_FACE, REG_RATE, lo, 1);
        pixel[SWITCH_FACE].abort = 1'b1;
      end
    join
    pixel[SWITCH_FACE].abort = 1'b0;
    if (complete)
      fail("bench: the frame to be cut by the rate switch ended first");
    discard_count[SWITCH_FACE]++;
    #(SWITCH_NS + 48 * core_period);
    in_switch = 1'b0;
    pixel[SWITCH_FACE].use_lo = lo;
    command.read(SWITCH_FACE, REG_RATE, rate);
    if (rate !== (32'h2 | lo))
      fail($sformatf("face 2 RATE reads 0x%0h after the switch to %s, against 0x%0h", rate,
                     lo ? "pclk_lo" : "pclk_hi", 32'h2 | lo));
  endtask

  // Words of the frame after a switch against PIXELS and FRAMES, and its boxes
  // against the model's through the scoreboard
  longint words_after = 0;
  longint words_taken = 0;
  crp_expected after_switch [$];

  task automatic frame_after_switch(string clock);
    crp_image image = make_scene(face_rng[SWITCH_FACE], 512, LINES, 3);
    crp_expected expected;
    logic [31:0] pixels_before;
    logic [31:0] pixels_after;
    logic [31:0] frames;
    longint sent_before;
    command.read(SWITCH_FACE, REG_PIXELS, pixels_before);
    sent_before = pixel[SWITCH_FACE].words_sent;
    send_frame(SWITCH_FACE, image, 0, expected);
    cycles(40);
    command.read(SWITCH_FACE, REG_PIXELS, pixels_after);
    command.read(SWITCH_FACE, REG_FRAMES, frames);
    words_after += pixel[SWITCH_FACE].words_sent - sent_before;
    words_taken += (pixels_after - pixels_before) / 8;
    if (pixels_after - pixels_before != 8 * (pixel[SWITCH_FACE].words_sent - sent_before))
      fail($sformatf("face 2 took %0d pixels on %s after the switch, against %0d sent", pixels_after - pixels_before,
                     clock, 8 * (pixel[SWITCH_FACE].words_sent - sent_before)));
    if (frames != frame_count[SWITCH_FACE])
      fail($sformatf("face 2 FRAMES is %0d on %s after the switch, against %0d", frames, clock,
                     frame_count[SWITCH_FACE]));
    if (expected == null || expected.beats.size() < 2)
      fail($sformatf("bench: the 64x512 frame on %s gives no box in the model", clock));
    else begin
      after_switch.push_back(expected);
      $display("face 2: 64x512 frame on %s after the switch, %0d words, %0d boxes in the model", clock,
               pixel[SWITCH_FACE].words_sent - sent_before, expected.beats.size() - 1);
    end
  endtask

  // FINAL CHECKS
  task automatic drain();
    realtime deadline = $realtime + 60000.0;
    while (scoreboard.pending() > 0 && $realtime < deadline)
      @(posedge core_clk);
    if (scoreboard.pending() > 0)
      fail($sformatf("%0d box packets or replies still missing 60 us after the last frame", scoreboard.pending()));
  endtask

  task automatic check_face(int f);
    command.read_check(f, REG_FRAMES, frame_count[f]);
    command.read_check(f, REG_DISCARDS, discard_count[f]);
    command.read_check(f, REG_ERRORS, 0);
    command.read_check(f, REG_OVERRUNS, 0);
    command.read_check(TARGET_TOP, REG_PACKETS + f, scoreboard.packets[f]);
    command.read_check(TARGET_TOP, REG_DROPS + f, 0);
    if (f != SWITCH_FACE)
      command.read_check(f, REG_PIXELS, 8 * pixel[f].words_sent);
    if (expected_boxes[f] == 0)
      fail($sformatf("bench: the frames of face %0d gave no box in the model", f));
  endtask

  // MAIN
  initial begin : main
    int unsigned seed;
    crp_expected expected;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng = new(seed ^ 32'h5a17_c3e9);
    core_rst_n = 1'b0;
    cmd_tvalid = 1'b0;
    cmd_tlast = 1'b0;
    cmd_tdata = '0;
    box_tready = 1'b0;
    for (int f = 0; f < 4; f++) begin
      face_rng[f] = new(rng.next());
      hi_phase[f] = 0.05 + 0.4 * f + 0.001 * rng.range(0, 300);
      lo_phase[f] = hi_phase[f] + ((f == SWITCH_FACE) ? LO_OFFSET_NS : 0.0);
      pix_rst_n[f] = 1'b0;
      pixel[f] = new(face_rng[f]);
      pixel[f].quiet();
      frame_count[f] = 0;
      discard_count[f] = 0;
      expected_boxes[f] = 0;
      stream_on[f] = 1'b0;
      streaming[f] = 1'b0;
    end
    scoreboard = new();
    monitor_rng = new(rng.next());
    command_rng = new(rng.next());
    monitor = new(core, scoreboard, monitor_rng);
    monitor.ready_percent = 80;
    command = new(core, scoreboard, command_rng, core_period);
    drivers_on = 1'b1;
    cameras_on = 1'b1;
    $display("rate switch of face %0d, seed %0d, pclk_lo %0.1f ns after pclk_hi", SWITCH_FACE, seed, LO_OFFSET_NS);

    for (int f = 0; f < 4; f++) begin
      automatic int face = f;
      fork
        background(face);
      join_none
    end

    // Resets at the minimum length from time zero
    #(RESET_MIN_NS);
    core_rst_n = 1'b1;
    for (int f = 0; f < 4; f++)
      pix_rst_n[f] = 1'b1;
    monitor.armed = 1'b1;
    cycles(2);
    measuring = 1'b1;

    note("every face opens on pclk_hi with 64x512 frames");
    for (int f = 0; f < 4; f++) begin
      command.write(f, REG_WIDTH, WIDTH_TILES);
      command.write(f, REG_RATE, 0);
    end
    #(SWITCH_NS + 48 * core_period);
    for (int f = 0; f < 4; f++)
      command.read_check(f, REG_RATE, 32'h2);
    for (int f = 0; f < 4; f++)
      if (f != SWITCH_FACE)
        stream_on[f] = 1'b1;
    send_frame(SWITCH_FACE, make_scene(face_rng[SWITCH_FACE], 512, LINES, 3), 0, expected);

    note("face 2 switches to pclk_lo in mid-frame");
    switch_in_frame(1, 0.45);
    frame_after_switch("pclk_lo");

    note("face 2 switches back to pclk_hi in mid-frame");
    switch_in_frame(0, 0.3);
    frame_after_switch("pclk_hi");

    for (int f = 0; f < 4; f++)
      stream_on[f] = 1'b0;
    for (int f = 0; f < 4; f++)
      while (streaming[f])
        #(10.0);
    drain();
    for (int f = 0; f < 4; f++)
      check_face(f);
    foreach (after_switch[n])
      if (!after_switch[n].matched)
        fail($sformatf("the box packet of face 2 frame %0d after a switch did not match", after_switch[n].number));

    // FIGURES
    $display("FIGURE shortest_pulse_ns %0.3f (high %0.3f, low %0.3f, %0d pulses, %0d in switches)",
             (shortest_high < shortest_low) ? shortest_high : shortest_low, shortest_high, shortest_low,
             pulse_count, switch_pulses);
    $display("FIGURE switch_gap_ns %0.3f", longest_gap);
    $display("FIGURE words_after_switch sent %0d taken %0d", words_after, words_taken);
    for (int f = 0; f < 4; f++)
      $display("FIGURE boxes face %0d: %0d packets, %0d boxes checked", f, scoreboard.packets[f], scoreboard.boxes[f]);
    if (pulse_count == 0)
      fail("no pix_clk edge was measured on face 2");
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d failed checks)", error_count);
    $finish;
  end

endmodule
