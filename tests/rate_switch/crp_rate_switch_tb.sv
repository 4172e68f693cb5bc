`timescale 1ns/1ps

module crp_rate_switch_tb;
  import crp_tb_pkg::*;
  import crp_model_pkg::*;

  localparam int SWITCH_FACE = 2;
  localparam int WIDTH_TILES = 7;        // 512 pixels
  localparam int LINES = 64;
  localparam real PULSE_MIN_NS = 1.6;
  localparam real PULSE_SLACK_NS = 0.001;
  localparam real WATCHDOG_US = 600.0;

  // The pclk_lo edges of face 2 fall 2.4 ns after a rising pclk_hi edge, in the
  // low phase of pclk_hi. A mux that let both branches through at once would then
  // give 0.8 ns pulses, which edges aligned as in the main bench would hide.
  localparam real LO_OFFSET_NS = 2.4;

  // CLOCKS
  real core_period;              // from +period_ns=
  logic core_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic pclk_hi [4];
  logic pclk_lo [4];
  real hi_phase [4];
  real lo_phase [4];
  bit cameras_on = 1'b0;
  bit drivers_on = 1'b0;
  bit poll_hub = 1'b0;           // +hub=poll: the hub sends once RATE reads open, with no fixed wait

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
    if (!$value$plusargs("period_ns=%f", core_period) || core_period <= 0.0) $fatal(1, "the run names no core period (+period_ns=)");
    edges = 0;
    forever begin
      edges++;
      #(edges * core_period / 2.0 - $realtime);
      core_clk = ~core_clk;
      if (drivers_on && core_clk) begin
        monitor.step();
        command.rise();
        reverse_step();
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
  bit in_reverse = 1'b0;
  string pulse_context = "";
  realtime last_edge = 0.0;
  real shortest_high = 1.0e9;
  real shortest_low = 1.0e9;
  real longest_gap = 0.0;        // longest low pulse inside a switch
  real reverse_high = 1.0e9;
  real reverse_low = 1.0e9;
  real reverse_gap = 0.0;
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
        if (in_reverse && probe === 1'b0 && width < reverse_high)
          reverse_high = width;
        if (in_reverse && probe === 1'b1 && width < reverse_low)
          reverse_low = width;
        if (in_reverse && probe === 1'b1 && width > reverse_gap)
          reverse_gap = width;
        if (width < PULSE_MIN_NS - PULSE_SLACK_NS)
          fail($sformatf("face 2 pix_clk %s pulse of %0.3f ns ends at %0.3f ns%s", (probe === 1'b0) ? "high" : "low",
                         width, $realtime, pulse_context));
      end
    end
    last_edge = $realtime;
  end

  // MUX STATE
  // The select, the arm and on flops and the status of face 2, for the reversed
  // switch. The netlist keeps only the QN pins of these flops, and its status is
  // formed from the synchronizer's outputs and the settle count as in the RTL.
`ifdef CRP_FACE_NETLIST
  wire probe_select = !dut.u_face2.\u_regs.rate_select$_DFFE_PP_ .QN;
  wire [3:0] probe_mux = ~{dut.u_face2.\u_clk_mux.hi_arm$_DFF_P_ .QN, dut.u_face2.\u_clk_mux.hi_on$_DFF_P_ .QN,
                           dut.u_face2.\u_clk_mux.lo_arm$_DFF_P_ .QN, dut.u_face2.\u_clk_mux.lo_on$_DFF_P_ .QN};
  wire [3:0] probe_seen = ~{dut.u_face2.\u_clk_mux.u_status_sync.q[3]$_DFF_P_ .QN,   // lo_arm
                            dut.u_face2.\u_clk_mux.u_status_sync.q[2]$_DFF_P_ .QN,   // hi_arm
                            dut.u_face2.\u_clk_mux.u_status_sync.q[1]$_DFF_P_ .QN,   // lo_on
                            dut.u_face2.\u_clk_mux.u_status_sync.q[0]$_DFF_P_ .QN};  // hi_on
  wire [1:0] probe_count = ~{dut.u_face2.\u_clk_mux.settle_count[1]$_DFFE_PP_ .QN,
                             dut.u_face2.\u_clk_mux.settle_count[0]$_DFFE_PP_ .QN};
  wire probe_alone = probe_select ? (probe_seen == 4'b1010) : (probe_seen == 4'b0101);
  wire probe_switching = !probe_alone | (probe_count != 2'd3);
  wire probe_open = !dut.u_face2.\u_ingest.port_open$_DFFE_PP_ .QN;
`else
  wire probe_select = dut.u_face2.rate_select;
  wire [3:0] probe_mux = {dut.u_face2.u_clk_mux.hi_arm, dut.u_face2.u_clk_mux.hi_on, dut.u_face2.u_clk_mux.lo_arm,
                          dut.u_face2.u_clk_mux.lo_on};
  wire probe_switching = dut.u_face2.u_clk_mux.switching;
  wire probe_open = dut.u_face2.port_open;
`endif
  bit recording = 1'b0;
  logic status_mid;              // RATE bit 2 in the middle of the last core cycle
  realtime select_time [$];
  logic select_value [$];
  logic [3:0] select_mux [$];
  logic select_status [$];
  realtime mux_change = 0.0;

  always @(negedge core_clk)
    status_mid = probe_switching;

  always @(probe_select)
    if (recording) begin
      select_time.push_back($realtime);
      select_value.push_back(probe_select);
      select_mux.push_back(probe_mux);
      select_status.push_back(status_mid);
    end

  always @(probe_mux)
    mux_change = $realtime;

`ifndef CRP_FACE_NETLIST
  // LATE RESOLUTION
  // With +meta_ns=D, an arm flop of face 2 whose edge comes less than
  // META_WINDOW_NS after a change of the select holds its old value for D ns
  // and only then takes the new one, as a flop that resolves late from
  // metastability. The force comes before the flop's own update at the edge,
  // which it then overrides. RTL only.
  localparam real META_WINDOW_NS = 0.2;
  real meta_ns = 0.0;
  realtime select_time_last = -1.0e9;
  int meta_events = 0;

  always @(probe_select)
    select_time_last = $realtime;

  always @(posedge pclk_hi[SWITCH_FACE])
    if (meta_ns > 0.0 && $realtime - select_time_last < META_WINDOW_NS) begin
      automatic logic held = dut.u_face2.u_clk_mux.hi_arm;
      automatic logic next = !dut.u_face2.u_clk_mux.select & !dut.u_face2.u_clk_mux.lo_arm &
                             !dut.u_face2.u_clk_mux.lo_on;
      if (next !== held) begin
        meta_events++;
        force dut.u_face2.u_clk_mux.hi_arm = held;
        #(meta_ns);
        force dut.u_face2.u_clk_mux.hi_arm = next;
        #0.001;
        release dut.u_face2.u_clk_mux.hi_arm;
      end
    end

  always @(posedge pclk_lo[SWITCH_FACE])
    if (meta_ns > 0.0 && $realtime - select_time_last < META_WINDOW_NS) begin
      automatic logic held = dut.u_face2.u_clk_mux.lo_arm;
      automatic logic next = dut.u_face2.u_clk_mux.select & !dut.u_face2.u_clk_mux.hi_arm &
                             !dut.u_face2.u_clk_mux.hi_on;
      if (next !== held) begin
        meta_events++;
        force dut.u_face2.u_clk_mux.lo_arm = held;
        #(meta_ns);
        force dut.u_face2.u_clk_mux.lo_arm = next;
        #0.001;
        release dut.u_face2.u_clk_mux.lo_arm;
      end
    end
`endif

  // Skipped pix_clk pulses with the port already open
  realtime fall_time = 0.0;
  logic open_at_fall = 1'b0;
  bit open_skip = 1'b0;
  int open_skipped = 0;          // pulses missing after the port opened

  always @(probe)
    if (probe === 1'b0) begin
      fall_time = $realtime;
      open_at_fall = probe_open;
    end else if (probe === 1'b1 && recording && open_at_fall === 1'b1 &&
                 $realtime - fall_time > (pixel[SWITCH_FACE].use_lo ? 3.2 : 1.6) + PULSE_SLACK_NS) begin
      automatic real period = pixel[SWITCH_FACE].use_lo ? 6.4 : 3.2;
      open_skip = 1'b1;
      open_skipped += int'(($realtime - fall_time - period / 2.0) / period);
    end

  // RATE STATUS RULES
  // Bit 2 (switch in progress) falls at least three core cycles after the last
  // change of a branch enable, and no enable changes from then until bit 2
  // rises again. Bit 1 (port open) rises only at a core edge ahead of which
  // bit 2 was low, at least a core cycle after it fell. A change at the very time that bit 2 rises belongs to
  // the new switch, since the two can share a time step.
  localparam real SETTLE_MIN_CYCLES = 3.0;
  bit status_rules = 1'b0;
  realtime status_fall = 0.0;
  int settle_misses = 0;
  int quiet_misses = 0;
  int open_misses = 0;
  real shortest_settle = 1.0e9;  // from the last enable change to the fall of bit 2

  always @(probe_switching)
    if (status_rules && probe_switching === 1'b0) begin
      status_fall = $realtime;
      if ($realtime - mux_change < shortest_settle)
        shortest_settle = $realtime - mux_change;
      if ($realtime - mux_change < SETTLE_MIN_CYCLES * core_period - PULSE_SLACK_NS) begin
        settle_misses++;
        fail($sformatf("face 2 RATE bit 2 fell at %0.3f ns, %0.3f ns after a branch enable changed%s", $realtime,
                       $realtime - mux_change, pulse_context));
      end
    end else if (status_rules && probe_switching === 1'b1)
      check_quiet("rose");

  always @(probe_open)
    if (status_rules && probe_open === 1'b1 &&
        (status_mid !== 1'b0 || $realtime - status_fall < core_period - PULSE_SLACK_NS)) begin
      open_misses++;
      fail($sformatf("face 2 RATE bit 1 rose at %0.3f ns, %0.3f ns after bit 2 fell%s", $realtime,
                     $realtime - status_fall, pulse_context));
    end

  function automatic void check_quiet(string event_name);
    if (mux_change > status_fall && mux_change < $realtime) begin
      quiet_misses++;
      fail($sformatf("face 2 branch enables changed at %0.3f ns, after RATE bit 2 fell at %0.3f ns and before it %s%s",
                     mux_change, status_fall, event_name, pulse_context));
    end
  endfunction

  // WATCHDOG
  initial begin : watchdog
    #(WATCHDOG_US * 1000.0);
    fail($sformatf("watchdog: the run is still busy after %0.0f us", WATCHDOG_US));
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
    if (poll_hub)
      poll_open($sformatf("the switch to %s", lo ? "pclk_lo" : "pclk_hi"), $realtime, lo);
    else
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
    count_words(8 * (pixel[SWITCH_FACE].words_sent - sent_before), pixels_after - pixels_before);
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

  // REVERSED SWITCH
  // A point writes RATE with the new select and, a set number of core cycles
  // after that write was taken, the old select back. The first write is queued
  // on one of the ten core edges after a rising pclk_lo edge, and the delay grows
  // by one cycle until the status has cleared before the second write lands.
  // One core cycle is shorter than the 0.8 ns between camera edges of face 2.
  localparam int REVERSE_STARTS = 10;
  localparam int REVERSE_LINES = 4;
  localparam real PHASE_STEP_NS = 0.8;

  typedef enum int {PLAN_IDLE, PLAN_START, PLAN_FIRST, PLAN_DELAY, PLAN_BACK, PLAN_BOUND, PLAN_LAST, PLAN_DONE} plan_t;
  plan_t plan = PLAN_IDLE;
  int plan_count;
  int plan_delay;
  int bound_cycles;              // whole core cycles in SWITCH_NS
  longint core_edges = 0;
  longint first_edge;
  longint back_edge;
  longint bound_edge;
  crp_command_packet first_write;
  crp_command_packet back_write;
  crp_command_packet bound_read;

  // Stepped on every rising core edge after the command driver, so each packet
  // of a point is queued on an exact cycle
  function automatic void reverse_step();
    core_edges++;
    if (plan == PLAN_START) begin
      if (plan_count == 0) begin
        command.queue.push_back(first_write);
        plan = PLAN_FIRST;
      end else
        plan_count--;
    end
    if (plan == PLAN_FIRST && first_write.done) begin
      first_edge = core_edges;
      plan_count = plan_delay;
      plan = PLAN_DELAY;
    end
    if (plan == PLAN_DELAY) begin
      if (plan_count == 0) begin
        command.queue.push_back(back_write);
        plan = PLAN_BACK;
      end else
        plan_count--;
    end
    if (plan == PLAN_BACK && back_write.done) begin
      back_edge = core_edges;
      plan_count = bound_cycles - 1;
      plan = poll_hub ? PLAN_DONE : PLAN_BOUND;
    end
    if (plan == PLAN_BOUND) begin
      if (plan_count == 0) begin
        command.queue.push_back(bound_read);
        plan = PLAN_LAST;
      end else
        plan_count--;
    end
    if (plan == PLAN_LAST && bound_read.done) begin
      bound_edge = core_edges;
      plan = PLAN_DONE;
    end
  endfunction

  function automatic crp_command_packet rate_packet(bit select);
    crp_command_packet item = new();
    item.beats = '{command.header(OP_WRITE, SWITCH_FACE, REG_RATE, command.rng.next()), {31'd0, select}};
    item.lasts = '{1'b0, 1'b1};
    item.no_gaps = 1;
    return item;
  endfunction

  function automatic crp_command_packet rate_read(output crp_reply handle);
    crp_command_packet item = new();
    handle = new();
    handle.target = SWITCH_FACE;
    handle.address = REG_RATE;
    handle.tag = command.next_tag;
    command.next_tag = (command.next_tag + 1) % 256;
    scoreboard.replies.push_back(handle);
    item.beats = '{command.header(OP_READ, SWITCH_FACE, REG_RATE, handle.tag)};
    item.lasts = '{1'b1};
    item.no_gaps = 1;
    item.reply = handle;
    return item;
  endfunction

  // Step of 0.8 ns within the pclk_lo period, from the rising pclk_hi edge 2.4 ns
  // ahead of a rising pclk_lo edge
  function automatic int phase_step(realtime t);
    real offset = t - hi_phase[SWITCH_FACE];
    offset -= 6.4 * $floor(offset / 6.4);
    return int'($floor(offset / PHASE_STEP_NS)) % 8;
  endfunction

  int first_steps [2][8];
  int back_steps [2][8];
  int back_states [2][16][8];    // mux flops and phase step at a second write in a switch
  int reverse_count [2];
  int reverse_live [2];
  int reverse_open_skips [2];
  longint reverse_sent = 0;
  longint reverse_taken = 0;
  real reverse_spacing = 1.0e9;  // shortest time from the first write to the second
  real reverse_settle = 0.0;     // longest time from the second write to the last flop change
  real reverse_clear = 0.0;      // longest time from the second write to a clear status
  real reverse_whole = 0.0;      // longest time from the first write to a clear status
  realtime status_change = 0.0;
  logic [31:0] reverse_pixels;
  crp_expected reverse_frames [$];

  always @(probe_switching)
    status_change = $realtime;

  task automatic reverse_point(bit from, int start, int delay, output bit live);
    string where = $sformatf("reverse point %0d (from %s, start %0d, delay %0d)", reverse_count[0] + reverse_count[1],
                             from ? "pclk_lo" : "pclk_hi", start, delay);
    logic [3:0] rest = from ? 4'b0011 : 4'b1100;
    crp_reply bound;
    crp_expected expected;
    logic [31:0] rate;
    logic [31:0] pixels;
    logic [31:0] frames;
    longint sent_before;
    realtime back_time;
    realtime hub_time;

    first_write = rate_packet(!from);
    back_write = rate_packet(from);
    if (!poll_hub)
      bound_read = rate_read(bound);
    plan_delay = delay;
    select_time.delete();
    select_value.delete();
    select_mux.delete();
    select_status.delete();
    open_skip = 1'b0;
    recording = 1'b1;
    in_reverse = 1'b1;
    pulse_context = {" in ", where};
    @(posedge pclk_lo[SWITCH_FACE]);
    plan_count = start;
    plan = PLAN_START;
    while (plan != PLAN_DONE)
      @(posedge core_clk);
    plan = PLAN_IDLE;
    if (poll_hub)
      poll_open(where, $realtime, from);
    else
      command.read_wait(bound);

    // Both writes at the select, the first one with the mux at rest
    live = 1'b0;
    if (select_time.size() != 2 || select_value[0] !== !from || select_value[1] !== from) begin
      fail($sformatf("bench: the select of face 2 changed %0d times in %s, against 2", select_time.size(), where));
      back_time = $realtime;
    end else begin
      back_time = select_time[1];
      live = select_status[1];
      if (select_mux[0] !== rest)
        fail($sformatf("bench: the mux flops of face 2 were %b at the first write of %s, against %b", select_mux[0],
                       where, rest));
      first_steps[from][phase_step(select_time[0])]++;
      if (back_time - select_time[0] < reverse_spacing)
        reverse_spacing = back_time - select_time[0];
      if (live) begin
        back_steps[from][phase_step(back_time)]++;
        back_states[from][select_mux[1]][phase_step(back_time)]++;
      end
    end

    // Status clear within SWITCH_NS of the second write
    if (!poll_hub && bound_edge - back_edge != bound_cycles)
      fail($sformatf("bench: the RATE read of %s was taken %0d cycles after the second write, against %0d", where,
                     bound_edge - back_edge, bound_cycles));
    if (!poll_hub && (bound.value[2] !== 1'b0 || bound.value[0] !== from))
      fail($sformatf("face 2 RATE reads 0x%0h %0d core cycles after the second write of %s", bound.value,
                     bound_cycles, where));

    // The hub's wait, then the port must be open on the old clock
    if (!poll_hub) begin
      hub_time = back_time + SWITCH_NS + 48 * core_period;
      if (hub_time > $realtime)
        #(hub_time - $realtime);
      recording = 1'b0;
      if (open_skip)
        reverse_open_skips[from]++;
      command.read(SWITCH_FACE, REG_RATE, rate);
      if (rate !== (32'h2 | from))
        fail($sformatf("face 2 RATE reads 0x%0h after %s, against 0x%0h", rate, where, 32'h2 | from));
      if (probe_mux !== rest)
        fail($sformatf("face 2 mux flops are %b after %s, against %b", probe_mux, where, rest));
    end
    if (mux_change > back_time && mux_change - back_time > reverse_settle)
      reverse_settle = mux_change - back_time;
    if (status_change > back_time && status_change - back_time > reverse_clear)
      reverse_clear = status_change - back_time;
    if (select_time.size() > 0 && status_change - select_time[0] > reverse_whole)
      reverse_whole = status_change - select_time[0];

    // Frame on the old clock
    sent_before = pixel[SWITCH_FACE].words_sent;
    send_frame(SWITCH_FACE, make_scene(face_rng[SWITCH_FACE], 64, REVERSE_LINES, 1), 0, expected);
    if (poll_hub) begin
      recording = 1'b0;
      if (open_skip)
        reverse_open_skips[from]++;
      if (probe_mux !== rest)
        fail($sformatf("face 2 mux flops are %b after %s and its frame, against %b", probe_mux, where, rest));
    end
    cycles(40);
    command.read(SWITCH_FACE, REG_PIXELS, pixels);
    command.read(SWITCH_FACE, REG_FRAMES, frames);
    reverse_sent += pixel[SWITCH_FACE].words_sent - sent_before;
    reverse_taken += (pixels - reverse_pixels) / 8;
    count_words(8 * (pixel[SWITCH_FACE].words_sent - sent_before), pixels - reverse_pixels);
    if (pixels - reverse_pixels != 8 * (pixel[SWITCH_FACE].words_sent - sent_before))
      fail($sformatf("face 2 took %0d pixels after %s, against %0d sent", pixels - reverse_pixels, where,
                     8 * (pixel[SWITCH_FACE].words_sent - sent_before)));
    reverse_pixels = pixels;
    if (frames != frame_count[SWITCH_FACE])
      fail($sformatf("face 2 FRAMES is %0d after %s, against %0d", frames, where, frame_count[SWITCH_FACE]));
    if (expected == null)
      fail($sformatf("bench: the frame after %s was not modelled", where));
    else
      reverse_frames.push_back(expected);
    in_reverse = 1'b0;
    pulse_context = "";
    reverse_count[from]++;
    if (live)
      reverse_live[from]++;
  endtask

  // The hub reads RATE back to back from the last write on, and starts its
  // frame as soon as a read shows the port open and no switch in progress. A
  // reply can wait behind box packets, so the bound on the switch itself is
  // checked by the run with the fixed wait.
  localparam real POLL_LIMIT_NS = 10000.0;
  int poll_reads = 0;
  longint words_lost = 0;
  longint words_duplicated = 0;

  task automatic poll_open(string where, realtime since, bit select);
    logic [31:0] rate;
    do begin
      command.read(SWITCH_FACE, REG_RATE, rate);
      poll_reads++;
    end while (!(rate[1] === 1'b1 && rate[2] === 1'b0) && $realtime < since + POLL_LIMIT_NS);
    if (rate !== (32'h2 | select))
      fail($sformatf("face 2 RATE reads 0x%0h %0.1f ns after the last write of %s, against 0x%0h", rate,
                     $realtime - since, where, 32'h2 | select));
  endtask

  function automatic void count_words(longint sent_pixels, longint taken_pixels);
    if (taken_pixels < sent_pixels)
      words_lost += (sent_pixels - taken_pixels) / 8;
    else
      words_duplicated += (taken_pixels - sent_pixels) / 8;
  endfunction

  task automatic reverse_sweep(bit from);
    string clock = from ? "pclk_lo" : "pclk_hi";
    for (int start = 0; start < REVERSE_STARTS; start++) begin
      bit live = 1'b1;
      int delay = 0;
      while (live) begin
        reverse_point(from, start, delay, live);
        if (delay == 0 && !live)
          fail($sformatf("bench: the switch from %s had ended at the earliest second write (start %0d)", clock, start));
        delay++;
        if (live && delay > bound_cycles) begin
          fail($sformatf("bench: the switch from %s was in progress for %0d cycles (start %0d)", clock, delay, start));
          live = 1'b0;
        end
      end
    end
  endtask

  // Every phase step must see a first write and a second write in a switch, and
  // some second write must find the new branch armed but not yet on
  function automatic void reverse_coverage();
    for (int from = 0; from < 2; from++) begin
      string clock = from ? "pclk_lo" : "pclk_hi";
      logic [3:0] armed = from ? 4'b1000 : 4'b0010;
      int armed_points = 0;
      for (int step = 0; step < 8; step++)
        armed_points += back_states[from][armed][step];
      if (armed_points == 0)
        fail($sformatf("bench: no second write from %s found flops %4b", clock, armed));
      for (int step = 0; step < 8; step++) begin
        if (first_steps[from][step] == 0)
          fail($sformatf("bench: no first write from %s landed in phase step %0d", clock, step));
        if (back_steps[from][step] == 0)
          fail($sformatf("bench: no second write from %s landed in a switch in phase step %0d", clock, step));
      end
      for (int state = 0; state < 16; state++) begin
        string counts = "";
        int total = 0;
        for (int step = 0; step < 8; step++) begin
          counts = {counts, $sformatf(" %2d", back_states[from][state][step])};
          total += back_states[from][state][step];
        end
        if (total > 0)
          $display("reverse from %s, flops %4b at the second write, points in phase steps 0 to 7:%s", clock,
                   4'(state), counts);
      end
    end
  endfunction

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
    poll_hub = $test$plusargs("hub=poll");
`ifndef CRP_FACE_NETLIST
    void'($value$plusargs("meta_ns=%f", meta_ns));
`endif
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
    void'($value$plusargs("period_ns=%f", core_period));
    scoreboard = new();
    monitor_rng = new(rng.next());
    command_rng = new(rng.next());
    monitor = new(core, scoreboard, monitor_rng);
    monitor.ready_percent = 80;
    command = new(core, scoreboard, command_rng, core_period);
    drivers_on = 1'b1;
    cameras_on = 1'b1;
    $display("rate switch of face %0d, seed %0d, pclk_lo %0.1f ns after pclk_hi, hub %s", SWITCH_FACE, seed,
             LO_OFFSET_NS, poll_hub ? "polls RATE" : "waits 64 ns and 48 cycles");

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
    status_rules = poll_hub;
    status_fall = $realtime;

    note("face 2 switches to pclk_lo in mid-frame");
    switch_in_frame(1, 0.45);
    frame_after_switch("pclk_lo");

    note("face 2 switches back to pclk_hi in mid-frame");
    switch_in_frame(0, 0.3);
    frame_after_switch("pclk_hi");

    note("face 2 reverses RATE in mid-switch from pclk_hi, with 64x4 frames");
    bound_cycles = int'($floor(SWITCH_NS / core_period));
    command.write(SWITCH_FACE, REG_WIDTH, 0);
    command.read(SWITCH_FACE, REG_PIXELS, reverse_pixels);
    reverse_sweep(0);

    note("face 2 switches to pclk_lo between frames and reverses RATE in mid-switch from there");
    command.write(SWITCH_FACE, REG_RATE, 1);
    if (poll_hub)
      poll_open("the switch to pclk_lo between frames", $realtime, 1);
    else
      #(SWITCH_NS + 48 * core_period);
    pixel[SWITCH_FACE].use_lo = 1'b1;
    command.read_check(SWITCH_FACE, REG_RATE, 32'h3);
    reverse_sweep(1);
    reverse_coverage();
    if (status_rules)
      check_quiet("ended");
    status_rules = 1'b0;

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
    foreach (reverse_frames[n])
      if (!reverse_frames[n].matched)
        fail($sformatf("the box packet of face 2 frame %0d after a reversed switch did not match",
                       reverse_frames[n].number));

    // FIGURES
    $display("FIGURE shortest_pulse_ns %0.3f (high %0.3f, low %0.3f, %0d pulses, %0d in switches)",
             (shortest_high < shortest_low) ? shortest_high : shortest_low, shortest_high, shortest_low,
             pulse_count, switch_pulses);
    $display("FIGURE switch_gap_ns %0.3f", longest_gap);
    $display("FIGURE words_after_switch sent %0d taken %0d", words_after, words_taken);
    $display("FIGURE reverse_points from pclk_hi %0d (%0d in a switch), from pclk_lo %0d (%0d in a switch)",
             reverse_count[0], reverse_live[0], reverse_count[1], reverse_live[1]);
    $display("FIGURE reverse_pulse_ns %0.3f (high %0.3f, low %0.3f)", (reverse_high < reverse_low) ? reverse_high :
             reverse_low, reverse_high, reverse_low);
    $display("FIGURE reverse_gap_ns %0.3f", reverse_gap);
    $display("FIGURE reverse_spacing_ns %0.3f", reverse_spacing);
    $display("FIGURE reverse_settle_ns %0.3f (status clear %0.3f after the second write, %0.3f after the first)",
             reverse_settle, reverse_clear, reverse_whole);
    $display("FIGURE reverse_words sent %0d taken %0d", reverse_sent, reverse_taken);
    $display("FIGURE reverse_open_skips from pclk_hi %0d, from pclk_lo %0d", reverse_open_skips[0],
             reverse_open_skips[1]);
    $display("FIGURE words_lost %0d duplicated %0d", words_lost, words_duplicated);
    if (poll_hub) begin
      $display("FIGURE open_skipped_pulses %0d", open_skipped);
      $display("FIGURE poll_reads %0d", poll_reads);
`ifndef CRP_FACE_NETLIST
      if (meta_ns > 0.0)
        $display("FIGURE late_resolution %0.2f ns at %0d arm flop edges", meta_ns, meta_events);
`endif
      $display("FIGURE status_rules settle %0d, quiet %0d, open %0d misses, shortest settle %0.3f ns", settle_misses,
               quiet_misses, open_misses, shortest_settle);
      if (open_skipped > 0)
        fail($sformatf("%0d pix_clk pulses of face 2 were skipped after the port opened", open_skipped));
    end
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
