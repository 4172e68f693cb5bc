`timescale 1ns/1ps

module crp_tb;
  import crp_tb_pkg::*;
  import crp_model_pkg::*;

  // CLOCKS
  real core_period = 0.7092;
  logic core_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic pclk_hi [4];
  logic pclk_lo [4];
  real hi_phase [4];
  real hi_period [4];            // pclk_hi, changed only to fill a FIFO or to move a phase
  real camera_shift [4];         // added to hi_phase by stretched cycles
  bit lo_own [4];                // pclk_lo runs from a phase of its own, not from pclk_hi edges
  bit lo_late [4];               // words on pclk_lo change as late as the port allows
  real lo_phase [4];
  real lo_period [4];            // changed only to move a phase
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

  // EXPECTED STATE OF EACH FACE
  int width_reg [4];             // WIDTH as last written
  logic [31:0] classify_reg [4];
  bit lo_reg [4];
  int frame_count [4];           // normal frame ends since core reset
  int discard_count [4];
  int framing_errors [4];
  longint words_base [4];        // words sent before the last core reset
  int epoch [4];                 // resets seen by the face, so a frame across one expects nothing
  int expected_overflow [4];
  int overrun_count [4];
  int expected_boxes [4];
  int cmd_error_count;

  // BACKGROUND TRAFFIC
  bit stream_on [4];
  bit streaming [4];
  bit expect_on [4];
  int stream_height [4];
  int stream_kind [4];           // 0 scene, 1 frame with a strong last line

  // SETTINGS WRITTEN IN MID-FRAME
  bit settings_request [4];
  real settings_delay [4];
  int settings_width [4];
  logic [31:0] settings_classify [4];

  // RUN CONTROL
  string test_name;
  real watchdog_us = 300.0;
  bit reset_checks = 1'b0;
  int reset_edges = 0;           // rising core edges since core_rst_n fell

  // CLOCK GENERATORS
  // The generators also step the bench, so that no other process wakes on every
  // edge. Core inputs change on the falling edge of core_clk.
  initial begin : core_clock
    longint edges;
    edges = 0;
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      edges++;
      #(edges * core_period / 2.0 - $realtime);
      core_clk = ~core_clk;
      if (drivers_on && core_clk)
        core_rise();
      else if (drivers_on)
        core_fall();
    end
  end

  // The driver objects only read through the interface and the bench copies their
  // fields to the design, because Verilator loses some writes made through a
  // virtual interface.
  function automatic void core_rise();
    reset_edges = (core_rst_n === 1'b0) ? reset_edges + 1 : 0;
    if (reset_checks && reset_edges > RESET_SYNC_CYCLES && cmd_tready !== 1'b0)
      fail($sformatf("cmd_tready is %b %0d edges into a core reset", cmd_tready, reset_edges));
    monitor.step();
    command.rise();
  endfunction

  function automatic void core_fall();
    command.fall();
    cmd_tdata = command.tdata;
    cmd_tvalid = command.tvalid;
    cmd_tlast = command.tlast;
    box_tready = monitor.ready;
  endfunction

  function automatic void drive_pixels(int f);
    crp_pixel_job job;
    pixel[f].step();
    pix_data[f] = pixel[f].data;
    pix_valid[f] = pixel[f].valid;
    pix_sol[f] = pixel[f].sol;
    pix_eof[f] = pixel[f].eof;
    job = pixel[f].ended;
    if (job != null && job.kind == 0 && job.complete && job.expect_packet && job.epoch == epoch[f])
      job.expected = expect_lines(f, job.image, job.model_first, job.last, job.classify);
  endfunction

  // Camera clocks differ in phase from face to face and keep exact periods,
  // apart from single long cycles that move a phase. Unless a run gives pclk_lo
  // a phase of its own, the pclk_lo edges of even faces fall on rising pclk_hi
  // edges, those of odd faces on falling ones. The data changes on the rising
  // edge of the selected clock, half a period before the face samples it, so
  // driving it adds no time step.
  for (genvar f = 0; f < 4; f++) begin : g_face
    initial begin : camera
      real edge_time;
      pclk_hi[f] = 1'b0;
      pclk_lo[f] = 1'b0;
      pix_data[f] = '0;
      pix_valid[f] = 1'b0;
      pix_sol[f] = 1'b0;
      pix_eof[f] = 1'b0;
      wait (cameras_on);
      edge_time = hi_phase[f];
      forever begin
        #(edge_time - $realtime);
        pclk_hi[f] = 1'b1;
        if (f % 2 == 0 && !lo_own[f])
          pclk_lo[f] = ~pclk_lo[f];
        if (!pixel[f].use_lo || (f % 2 == 0 && !lo_own[f] && pclk_lo[f] && !lo_late[f]))
          drive_pixels(f);
        #(edge_time + hi_period[f] / 2.0 - $realtime);
        pclk_hi[f] = 1'b0;
        if (f % 2 == 1 && !lo_own[f]) begin
          pclk_lo[f] = ~pclk_lo[f];
          if (pixel[f].use_lo && pclk_lo[f] && !lo_late[f])
            drive_pixels(f);
        end
        edge_time += hi_period[f];
      end
    end

    initial begin : camera_lo
      real edge_time;
      wait (cameras_on);
      if (lo_own[f]) begin
        edge_time = lo_phase[f];
        forever begin
          #(edge_time - $realtime);
          pclk_lo[f] = 1'b1;
          if (pixel[f].use_lo && !lo_late[f])
            drive_pixels(f);
          #(edge_time + lo_period[f] / 2.0 - $realtime);
          pclk_lo[f] = 1'b0;
          edge_time += lo_period[f];
        end
      end
    end

    // Data valid by 40% of the period, as the pixel port's timing allows
    initial begin : camera_late
      forever begin
        wait (lo_late[f]);
        @(posedge pclk_lo[f]);
        if (lo_late[f] && pixel[f].use_lo) begin
          #(0.4 * 6.4);
          drive_pixels(f);
        end
      end
    end
  end

  // One writer a face, so that no task run once for each face holds a fork,
  // which Verilator 5.046 mishandles.
  for (genvar f = 0; f < 4; f++) begin : g_settings
    initial begin : writer
      settings_request[f] = 1'b0;
      forever begin
        while (!settings_request[f])
          #(50.0);
        #(settings_delay[f]);
        reg_write(f, REG_WIDTH, settings_width[f]);
        reg_write(f, REG_CLASSIFY, settings_classify[f]);
        reg_check(f, REG_CLASSIFY, settings_classify[f]);
        settings_request[f] = 1'b0;
      end
    end
  end

  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;

  // The hub keeps scan_clk running, so a root mux that lets it through shows
  // in the boxes.
  initial begin : scan_clock
    longint edges;
    edges = 0;
    forever begin
      edges++;
      #(edges * 2.5 - $realtime);
      scan_clk = ~scan_clk;
    end
  end

  // SCAN INPUTS
  // The chains are false paths in the functional modes, so scan_in toggles
  // through every run with scan_en low, and the boxes must still match.
  logic [15:0] scan_pattern = 16'hace1;

  always @(negedge core_clk) begin
    scan_pattern <= {scan_pattern[14:0], scan_pattern[15] ^ scan_pattern[13] ^ scan_pattern[12] ^ scan_pattern[10]};
    scan_in <= scan_pattern[7:0];
  end

  always @(posedge core_clk)
    if (scan_mode !== 1'b0 || scan_en !== 1'b0)
      $error("scan_mode or scan_en left the functional setting");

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

  // WATCHDOG
  initial begin : watchdog
    forever begin
      #(1000.0);
      if ($realtime > watchdog_us * 1000.0) begin
        fail($sformatf("watchdog: run %s still busy after %0.0f us", test_name, watchdog_us));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // BASIC STEPS
  function automatic void note(string text);
    $display("%0.3f us: %s", $realtime / 1000.0, text);
  endfunction

  task automatic cycles(int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  task automatic reg_write(int target, int address, logic [31:0] data);
    command.write(target, address, data);
  endtask

  task automatic reg_read(int target, int address, output logic [31:0] data);
    command.read(target, address, data);
  endtask

  task automatic reg_check(int target, int address, logic [31:0] data);
    command.read_check(target, address, data);
  endtask

  function automatic void forget_face(int f);
    width_reg[f] = WIDTH_RESET;
    classify_reg[f] = CLASSIFY_RESET;
    lo_reg[f] = 1'b0;
    frame_count[f] = 0;
    discard_count[f] = 0;
    framing_errors[f] = 0;
    expected_overflow[f] = 0;
    overrun_count[f] = 0;
    expected_boxes[f] = 0;
  endfunction

  // RESETS
  // Holds the chosen resets for exactly length_ns. Aligned, the release lands just
  // after a core edge, so a beat set then meets the first edge after the release.
  task automatic pulse_resets(bit core_reset, bit [3:0] faces, real length_ns, bit align = 1);
    if (align) begin
      int edges;
      @(posedge core_clk);
      edges = int'($ceil((length_ns + 0.3) / core_period));
      #(edges * core_period + RELEASE_NS - length_ns);
    end
    for (int f = 0; f < 4; f++)
      if (core_reset || faces[f])
        epoch[f]++;
    if (core_reset) begin
      core_rst_n = 1'b0;
      for (int f = 0; f < 4; f++)
        words_base[f] = pixel[f].words_sent;
      command.abort = 1'b1;
      scoreboard.core_reset();
      monitor.flush();
      cmd_error_count = 0;
      for (int f = 0; f < 4; f++) begin
        expect_on[f] = 1'b0;
        forget_face(f);
      end
    end
    for (int f = 0; f < 4; f++)
      if (faces[f])
        pix_rst_n[f] = 1'b0;
    #(length_ns);
    core_rst_n = 1'b1;
    for (int f = 0; f < 4; f++)
      pix_rst_n[f] = 1'b1;
    command.abort = 1'b0;
  endtask

  // SETUP
  task automatic configure(int f, int width_tiles, logic [31:0] classify);
    reg_write(f, REG_WIDTH, width_tiles);
    reg_write(f, REG_CLASSIFY, classify);
    width_reg[f] = width_tiles;
    classify_reg[f] = classify;
  endtask

  task automatic wait_switch();
    #(SWITCH_NS + 48 * core_period);
  endtask

  // Port opening
  task automatic open_ports(bit [3:0] faces, bit [3:0] lo);
    for (int f = 0; f < 4; f++)
      if (faces[f]) begin
        reg_write(f, REG_RATE, lo[f]);
        lo_reg[f] = lo[f];
      end
    wait_switch();
    for (int f = 0; f < 4; f++)
      if (faces[f]) begin
        pixel[f].use_lo = lo[f];
        reg_check(f, REG_RATE, 32'h2 | lo[f]);
      end
  endtask

  task automatic setup_all(int width_tiles, logic [31:0] classify, bit [3:0] lo = 4'h0);
    for (int f = 0; f < 4; f++)
      configure(f, width_tiles, classify);
    open_ports(4'hf, lo);
  endtask

  // FRAMES
  function automatic crp_expected expect_lines(int f, crp_image image, int first, int last,
                                               logic [31:0] classify, bit optional = 0);
    crp_expected expected = model_frame(f, frame_count[f], image, first, last, classify);
    expected.end_cycle = core.cycle;
    expected.optional = optional;
    scoreboard.push(expected);
    frame_count[f]++;
    expected_overflow[f] += expected.overflow_cells;
    expected_boxes[f] += expected.beats.size() - 1;
    return expected;
  endfunction

  function automatic crp_pixel_job frame_job(int f, crp_image image, bit expect_packet = 1);
    crp_pixel_job job = pixel[f].lines_job(image, 0, image.height - 1, 1);
    job.expect_packet = expect_packet;
    job.classify = classify_reg[f];
    job.epoch = epoch[f];
    if (image.width != 64 * (width_reg[f] + 1))
      fail($sformatf("bench: face %0d image of %0d pixels against WIDTH %0d", f, image.width, width_reg[f]));
    return job;
  endfunction

  function automatic crp_pixel_job queue_frame(int f, crp_image image, bit expect_packet = 1);
    crp_pixel_job job = frame_job(f, image, expect_packet);
    pixel[f].submit(job);
    return job;
  endfunction

  function automatic void queue_idle(int f, int words);
    crp_pixel_job job = new();
    if (words <= 0)
      return;
    job.kind = 1;
    job.count = words;
    pixel[f].submit(job);
  endfunction

  // The frame is modelled at its last word, unless a reset came since it started.
  // Back to back, the task returns before the end, so the next frame follows at once.
  task automatic send_frame_get(int f, crp_image image, bit back_to_back, bit expect_packet,
                                output crp_expected expected);
    crp_pixel_job job = queue_frame(f, image, expect_packet);
    if (back_to_back) begin
      pixel[f].wait_job(job, 16);
      expected = null;
    end else begin
      pixel[f].wait_job(job);
      pixel[f].idle(1);
      expected = job.expected;
    end
  endtask

  task automatic send_frame(int f, crp_image image, bit back_to_back = 0, bit expect_packet = 1);
    crp_expected expected;
    send_frame_get(f, image, back_to_back, expect_packet, expected);
  endtask

  // Flat frame whose first line and first column meet a strong last line of the frame before
  function automatic crp_image make_hazard(crp_random generator, int width, int height);
    crp_image image = new(width, height, generator.range(100, 150));
    int patches = (width >= 256) ? 2 : 1;
    for (int n = 0; n < patches; n++) begin
      int w = (width < 96) ? width : generator.range(96, (width < 160) ? width : 160);
      int h = (height < 80) ? height - 2 : generator.range(64, height / 2 + 32);
      int x0 = generator.range(0, width - w);
      int y0 = generator.range((height < 80) ? 2 : height / 2 - 32, height - h);
      if (generator.chance(50))
        image.add_bars(generator, x0, y0, w, h, generator.range(0, 179), generator.range(10, 60),
                       generator.range(180, 240));
      else
        image.add_matrix(generator, x0, y0, w, h, generator.range(2, 5), generator.range(10, 60),
                         generator.range(180, 240));
    end
    image.fill(0, 0, 1, height, 0);
    image.add_columns(0, height - 1, width, 1, 1, 0, 255);
    return image;
  endfunction

  // Flat 512x192 frame with 24x4 bright bars inside 32x32 blocks. A block sets
  // the 2x2 lattice cells around it. Two arms of a U start regions 0 and 1 in the
  // first lattice row and meet in the third, and a lone block to the right starts
  // region 2 with score 0, right after the merged entry in the table.
  function automatic crp_image make_merge();
    crp_image image = new(512, 192, 120);
    int blocks[$];
    for (int r = 1; r <= 4; r++)
      blocks.push_back(r * 16 + 1);
    for (int r = 1; r <= 4; r++)
      blocks.push_back(r * 16 + 8);
    for (int b = 2; b <= 7; b++)
      blocks.push_back(3 * 16 + b);
    blocks.push_back(16 + 14);
    foreach (blocks[n])
      image.fill(32 * (blocks[n] % 16) + 4, 32 * (blocks[n] / 16) + 14, 24, 4, 200);
    return image;
  endfunction

  // Flat 512x576 frame of single set lattice cells, each from a faint 32x24
  // patch centred on its cell, so T_MIN = 42 sets the cell and none beside it.
  // Every cell has score 0. The 23 cells of rows 0 to 10 start regions 0 to 22.
  // A U in rows 14 to 16 then starts regions 23 and 24, which merge one row
  // later, and a cell to its right starts region 25. The sorter thus meets a
  // score-0 entry right after a merged one, with 24 entries kept.
  function automatic crp_image make_sorter_gap();
    crp_image image = new(512, 576, 120);
    int cells[$];
    for (int j = 0; j <= 10; j += 2)
      for (int i = (j % 4 == 2) ? 2 : 0; i <= 14 && cells.size() < 23; i += 4)
        cells.push_back(j * 16 + i);
    cells.push_back(14 * 16 + 0);
    cells.push_back(14 * 16 + 6);
    cells.push_back(14 * 16 + 12);
    cells.push_back(15 * 16 + 0);
    cells.push_back(15 * 16 + 6);
    for (int i = 0; i <= 6; i++)
      cells.push_back(16 * 16 + i);
    foreach (cells[n])
      image.add_columns(32 * (cells[n] % 16) + 16, 32 * (cells[n] / 16) + 20, 32, 24, 1, 120, 124);
    return image;
  endfunction

  // Bins of tile 0 of grid 0 in a frame, as the model counts them
  function automatic void first_tile_bins(crp_image image, output int counts[16]);
    crp_frame_model model = new(image.width, 0, 0, 0);
    byte unsigned line[];
    for (int y = 0; y < 64; y++) begin
      image.get_line(y, line);
      model.add_line(line);
    end
    counts = model.hist[0][0];
  endfunction

  // Bin 5 is the peak and bin 13 meets or misses the MAT_NUM test by less than
  // its bit 1, once the votes of the bumps are added to bins 4 and 12
  function automatic bit partner_edge(int counts[16], int bumps, int mat, int t_min);
    int peak = 0;
    int total = 4 * bumps;
    int threshold;
    for (int k = 0; k < 16; k++) begin
      total += counts[k];
      if (k == 4 || k == 12)
        counts[k] += 2 * bumps;
      if (counts[k] > counts[peak])
        peak = k;
    end
    threshold = total * mat;
    return peak == 5 && total >= 16 * t_min && 8 * counts[5] >= threshold
        && ((8 * counts[13] >= threshold) != (8 * (counts[13] ^ 2) >= threshold));
  endfunction

  // 128x64 frame whose tile 0 of grid 0 peaks in bin 5, with its partner bin 13
  // so close to the MAT_NUM test that a change of 2 in bin 13 changes the
  // class. Ramps of slope 1:2 fill x 0 to 23, above and below a drawn line.
  // Bumps of 5 on the flat background then raise the total in steps of 4, each
  // adding 2 to bins 4 and 12, until the test falls inside that margin. The
  // bumps at x 34 and beyond also reach tile 0 of grid 1, which stays under
  // T_MIN. The drawn frame is checked again against the model's bins.
  function automatic crp_image make_partner_edge(crp_random generator, output logic [31:0] classify);
    localparam int T_MIN = 64;
    localparam int BAR_NUM = 3;
    int bump_x[10] = '{26, 29, 34, 37, 40, 43, 46, 49, 52, 55};
    for (int attempt = 0; attempt < 40; attempt++) begin
      crp_image image = new(128, 64, 120);
      int split = generator.range(24, 40);
      int counts[16];
      image.add_ramp(0, 0, 24, split, generator.range(0, 255), 5, 10);
      image.add_ramp(0, split, 24, 64 - split, generator.range(0, 255), -10, 5);
      first_tile_bins(image, counts);
      for (int mat = 2; mat <= 3; mat++)
        for (int bumps = 0; bumps <= 200; bumps++)
          if (partner_edge(counts, bumps, mat, T_MIN)) begin
            for (int n = 0; n < bumps; n++)
              image.put(bump_x[n % 10], 3 + 3 * (n / 10), 125);
            first_tile_bins(image, counts);
            if (!partner_edge(counts, 0, mat, T_MIN))
              fail($sformatf("bench: %0d bumps left bin 13 of the partner frame off its MAT_NUM edge", bumps));
            classify = {8'h0, 4'(mat), 4'(BAR_NUM), 16'(T_MIN)};
            return image;
          end
    end
    fail("bench: no partner frame with bin 13 on its MAT_NUM edge");
    classify = CLASSIFY_RESET;
    return make_scene(generator, 128, 64, 0);
  endfunction

  // After a core reset the port is closed, and the hub sends short frames
  function automatic crp_image background_image(int f);
    int width = 64 * (width_reg[f] + 1);
    if (!expect_on[f])
      return make_scene(face_rng[f], width, 8, 0);
    if (stream_kind[f] == 1)
      return make_hazard(face_rng[f], width, stream_height[f]);
    return make_scene(face_rng[f], width, stream_height[f], face_rng[f].range(1, (width >= 256) ? 3 : 1));
  endfunction

  task automatic background(int f);
    forever begin
      while (!stream_on[f])
        #(50.0);
      streaming[f] = 1'b1;
      while (stream_on[f]) begin
        crp_image image = background_image(f);
        send_frame(f, image, face_rng[f].chance(50), expect_on[f]);
      end
      while (pixel[f].jobs.size() > 0)
        #(10.0);
      streaming[f] = 1'b0;
    end
  endtask

  task automatic start_stream(bit [3:0] faces, int height = 64, int kind = 0);
    for (int f = 0; f < 4; f++)
      if (faces[f]) begin
        stream_height[f] = height;
        stream_kind[f] = kind;
        expect_on[f] = 1'b1;
        stream_on[f] = 1'b1;
      end
  endtask

  task automatic stop_stream(bit [3:0] faces);
    for (int f = 0; f < 4; f++)
      if (faces[f])
        stream_on[f] = 1'b0;
    for (int f = 0; f < 4; f++)
      while (faces[f] && streaming[f])
        #(10.0);
  endtask

  // FINAL CHECKS
  task automatic drain(real limit_us = 60.0);
    realtime deadline = $realtime + limit_us * 1000.0;
    while (scoreboard.pending() > 0 && $realtime < deadline)
      @(posedge core_clk);
    if (scoreboard.pending() > 0) begin
      for (int f = 0; f < 4; f++)
        for (int n = 0; n < scoreboard.frames[f].size(); n++)
          $display("  missing box packet of face %0d frame %0d (%0dx%0d)", f, scoreboard.frames[f][n].number,
                   scoreboard.frames[f][n].width, scoreboard.frames[f][n].height);
      fail($sformatf("%0d box packets or replies still missing %0.0f us after the last frame",
                     scoreboard.pending(), limit_us));
    end
  endtask

  task automatic check_face_counters(int f, bit exact_pixels = 0);
    reg_check(f, REG_FRAMES, frame_count[f]);
    reg_check(f, REG_DISCARDS, discard_count[f]);
    reg_check(f, REG_ERRORS, framing_errors[f]);
    reg_check(f, REG_OVERRUNS, overrun_count[f]);
    reg_check(TARGET_TOP, REG_PACKETS + f, scoreboard.packets[f]);
    reg_check(TARGET_TOP, REG_DROPS + f, scoreboard.skipped[f]);
    reg_check(TARGET_TOP, REG_OVERFLOW + f, expected_overflow[f]);
    if (exact_pixels)
      reg_check(f, REG_PIXELS, 8 * (pixel[f].words_sent - words_base[f]));
  endtask

  task automatic check_all_counters(bit exact_pixels = 0);
    for (int f = 0; f < 4; f++)
      check_face_counters(f, exact_pixels);
    reg_check(TARGET_TOP, REG_CMD_ERRORS, cmd_error_count);
  endtask

  task automatic check_boxes_seen(bit [3:0] faces);
    for (int f = 0; f < 4; f++)
      if (faces[f] && expected_boxes[f] == 0)
        fail($sformatf("bench: the images of face %0d gave no box in the model", f));
  endtask

  // WORKLOAD
  // Four faces at full rate on pclk_hi, 512-pixel frames back to back
  task automatic test_workload();
    int frames = 3;
    real lowest = 1.0e9;
    watchdog_us = 200.0;
    monitor.ready_percent = 80;
    monitor.stall_max = 400;
    setup_all(7, CLASSIFY_RESET);
    fork
      begin
        for (int f = 0; f < 4; f++) begin
          automatic int face = f;
          fork
            for (int n = 0; n < frames; n++) begin
              crp_image image = make_scene(face_rng[face], 512, 64, face_rng[face].range(2, 4));
              send_frame(face, image, n < frames - 1);
            end
          join_none
        end
        wait fork;
      end
    join
    drain();
    for (int f = 0; f < 4; f++) begin
      logic [31:0] pixels;
      logic [31:0] busy;
      real ratio;
      reg_read(f, REG_PIXELS, pixels);
      reg_read(f, REG_BUSY, busy);
      if (pixels != 8 * (pixel[f].words_sent - words_base[f]))
        fail($sformatf("face %0d PIXELS is %0d after %0d pixels were sent", f, pixels,
                       8 * (pixel[f].words_sent - words_base[f])));
      ratio = (busy == 0) ? 0.0 : real'(pixels) / real'(busy);
      $display("face %0d: %0d pixels in %0d busy cycles, %0.3f pixels per cycle", f, pixels, busy, ratio);
      if (ratio < lowest)
        lowest = ratio;
    end
    $display("FIGURE px_per_cycle %0.3f", lowest);
    check_all_counters(1);
    check_boxes_seen(4'hf);
  endtask

  // GRADIENTS
  // Uniform gradients put both votes of a cycle into one bin, at and around the
  // weight, T_MIN, BAR_NUM and MAT_NUM boundaries.
  task automatic gradient_frames(int f, output crp_image images[$], output logic [31:0] settings[$]);
    int width = 128;
    int height = 64;
    crp_image image;
    crp_random generator = face_rng[f];
    logic [31:0] partner_classify;
    case (f)
      0: begin
        // weight 1 in bin 8 everywhere, T = 63 * 64 in a full tile
        image = new(width, height);
        image.add_ramp(0, 0, width, height, 0, 0, 4);
        images.push_back(image);
        settings.push_back(32'h0023_00FC);
        images.push_back(image);
        settings.push_back(32'h0023_00FD);
        image = new(width, height);
        image.add_ramp(0, 0, width, height, 3, 0, 8);
        images.push_back(image);
        settings.push_back(CLASSIFY_RESET);
        image = new(width, height);
        image.add_ramp(0, 0, width, height, 7, 3, 3);
        images.push_back(image);
        settings.push_back(32'h0023_0040);
        image = new(width, height);
        image.add_ramp(0, 0, width, height, 200, 5, -2);
        images.push_back(image);
        settings.push_back(32'h0023_0080);
        image = new(width, height);
        image.add_columns(0, 0, width, height, 1, 0, 255, 1);
        images.push_back(image);
        settings.push_back(32'h0023_FFFF);
        image = new(width, height);
        image.add_columns(0, 0, width, height, 1, 0, 255, 1);
        images.push_back(image);
        settings.push_back(32'h0020_0000);
        images.push_back(make_merge());
        settings.push_back(32'h0023_0001);
      end
      1: begin
        // alternating columns across the weight step from 14 to 15
        int contrast[6] = '{59, 60, 63, 64, 255, 16};
        logic [31:0] classify[6] = '{32'h00F8_0100, 32'h00F9_0100, 32'h0003_0100, 32'h0010_0100,
                                     32'h0083_0100, 32'h0023_0010};
        for (int n = 0; n < 6; n++) begin
          image = new(width, height, 100);
          image.add_columns(0, 0, width, height, 1, 100, 100 + contrast[n]);
          image.add_columns(64, 0, 32, height, 2, 100, 100 + contrast[n] / 2);
          images.push_back(image);
          settings.push_back(classify[n]);
        end
        images.push_back(make_partner_edge(generator, partner_classify));
        settings.push_back(partner_classify);
      end
      2: begin
        // stripes at bin centres and on bin boundaries
        real angles[8] = '{0.0, 5.625, 11.25, 45.0, 90.0, 95.625, 135.0, 168.75};
        for (int n = 0; n < 8; n++) begin
          image = new(width, height, 128);
          image.add_bars(generator, 0, 0, 64, height, angles[n], 30, 220);
          image.add_bars(generator, 64, 0, 64, height, angles[(n + 3) % 8] + 2.0, 40, 200);
          images.push_back(image);
          settings.push_back(CLASSIFY_RESET);
        end
        images.push_back(make_merge());
        settings.push_back(32'h0023_0001);
      end
      default: begin
        // checkerboards and matrices, with T_MIN at zero and MAT_NUM at its limits
        int modules[4] = '{2, 3, 4, 6};
        for (int n = 0; n < 4; n++) begin
          image = new(width, height, 120);
          image.add_checker(0, 0, 64, height, modules[n], 20, 230);
          image.add_matrix(generator, 64, 0, 64, height, modules[3 - n], 30, 210);
          images.push_back(image);
          settings.push_back((n == 2) ? 32'h0043_0100 : CLASSIFY_RESET);
        end
        image = new(width, height, 128);
        images.push_back(image);
        settings.push_back(32'h0023_0000);
        image = new(width, height, 128);
        image.add_checker(0, 0, width, height, 2, 0, 255);
        images.push_back(image);
        settings.push_back(32'h00F0_0000);
        images.push_back(make_sorter_gap());
        settings.push_back(32'h0023_002A);
      end
    endcase
  endtask

  // Mid-frame settings
  task automatic settings_start(int f, real delay_ns, int width_tiles, logic [31:0] classify);
    settings_delay[f] = delay_ns;
    settings_width[f] = width_tiles;
    settings_classify[f] = classify;
    settings_request[f] = 1'b1;
  endtask

  task automatic settings_wait(int f);
    while (settings_request[f])
      @(posedge core_clk);
    width_reg[f] = settings_width[f];
    classify_reg[f] = settings_classify[f];
  endtask

  // Each frame's settings are written during the frame before it
  task automatic run_settings(int f, crp_image images[$], logic [31:0] settings[$]);
    for (int n = 0; n < images.size(); n++) begin
      if (n + 1 < images.size())
        settings_start(f, images[n].width * images[n].height * 3.2 / 24.0, images[n + 1].width / 64 - 1,
                       settings[n + 1]);
      send_frame(f, images[n]);
      settings_wait(f);
    end
  endtask

  task automatic test_gradients();
    crp_image images [4][$];
    logic [31:0] settings [4][$];
    watchdog_us = 200.0;
    for (int f = 0; f < 4; f++) begin
      gradient_frames(f, images[f], settings[f]);
      configure(f, 1, settings[f][0]);
    end
    open_ports(4'hf, 4'h0);
    fork
      begin
        for (int f = 0; f < 4; f++) begin
          automatic int face = f;
          fork
            run_settings(face, images[face], settings[face]);
          join_none
        end
        wait fork;
      end
    join
    drain();
    check_all_counters(1);
    check_boxes_seen(4'hf);
  endtask

  // WIDE AND LONG FRAMES
  // Face 0 sends a frame one line too long, face 1 a 16,384-pixel frame, face 2
  // more isolated cells than the box table holds and face 3 the longest frame.
  task automatic test_wide();
    crp_image longest = make_scene(face_rng[3], 64, crp_pkg::MAX_LINES, 0);
    watchdog_us = 1500.0;
    for (int y = face_rng[3].range(0, 100); y + 200 < crp_pkg::MAX_LINES; y += face_rng[3].range(200, 420))
      longest.add_bars(face_rng[3], 0, y, 64, face_rng[3].range(64, 160), face_rng[3].range(0, 179),
                       face_rng[3].range(10, 60), face_rng[3].range(180, 240));
    monitor.ready_percent = 85;
    configure(0, 0, CLASSIFY_RESET);
    configure(1, 255, CLASSIFY_RESET);
    configure(2, 170, 32'h0023_09C4);
    configure(3, 0, CLASSIFY_RESET);
    open_ports(4'hf, 4'h0);
    fork
      begin : too_long
        crp_image after = make_scene(face_rng[0], 64, 64, 1);
        bit complete;
        pixel[0].send_lines(longest, 0, crp_pkg::MAX_LINES - 1, 0, complete);
        pixel[0].send_lines(after, 0, 0, 0, complete);
        discard_count[0]++;
        framing_errors[0]++;
        send_frame(0, after);
      end
      begin : widest
        crp_image image = make_scene(face_rng[1], 16384, 128, 0);
        crp_expected expected;
        for (int n = 0; n < 24; n++) begin
          int x0 = face_rng[1].range(0, 9400);
          if (face_rng[1].chance(50))
            image.add_bars(face_rng[1], x0, 0, face_rng[1].range(96, 224), 64, face_rng[1].range(0, 179), 20, 230);
          else
            image.add_matrix(face_rng[1], x0, 0, face_rng[1].range(96, 224), 64, face_rng[1].range(2, 6), 20, 230);
        end
        image.add_columns(0, 64, 9632, 64, 1, 20, 230);
        for (int x0 = 9728; x0 + 64 <= 16384; x0 += 192)
          image.add_columns(x0, 0, 64, 64 + 64 * ((x0 / 192) % 2), 1, 100, face_rng[1].range(170, 255));
        send_frame_get(1, image, 0, 1, expected);
        $display("face 1: 16384x128 frame gives %0d boxes of %0d entries, the first with score %0d",
                 expected.beats.size() - 1, expected.allocated,
                 (expected.beats.size() > 1) ? int'(expected.beats[1][51:38]) : 0);
      end
      begin : overflow
        crp_image image = new(10944, 192, 128);
        crp_expected expected;
        for (int j = 0; j <= 4; j += 2)
          for (int i = (j == 2) ? 2 : 0; i <= 340; i += 4)
            image.add_columns(32 * i, 32 * j, 64, 64, 1, 0, 255);
        send_frame_get(2, image, 0, 1, expected);
        $display("face 2: %0d entries allocated, %0d cells left out", expected.allocated, expected.overflow_cells);
        if (expected.overflow_cells == 0)
          fail("bench: the overflow image leaves no cell out in the model");
      end
      begin : tallest
        crp_expected expected;
        send_frame_get(3, longest, 0, 1, expected);
        $display("face 3: %0d-line frame gives %0d boxes of %0d entries", crp_pkg::MAX_LINES, expected.beats.size() - 1,
                 expected.allocated);
      end
    join
    drain();
    check_all_counters(1);
    check_boxes_seen(4'hf);
  endtask

  // REPEATED FRAMES AND FRAMING
  // Identical frames follow different ones, a discarded one and a rate switch.
  // A low T_MIN makes a vote across a frame boundary or off a line end visible.
  task automatic repeat_face(int f);
    crp_random generator = face_rng[f];
    int width = 64 * (width_reg[f] + 1);
    crp_image first = make_hazard(generator, width, 64);
    crp_image same = make_hazard(generator, width, 64);
    crp_image faulty = make_scene(generator, width, 80, 2);
    crp_expected expected [$];
    crp_expected latest;
    int error_line = generator.range(4, 12);
    int kind = f % 3 + 1;
    crp_pixel_job job;
    faulty.add_columns(0, error_line - 1, width, 3, 1, 0, 255);

    send_frame(f, first);
    repeat (2) begin
      send_frame_get(f, same, 0, 1, latest);
      expected.push_back(latest);
    end

    note("a framing fault discards the frame and the next SOL starts another");
    pixel[f].error_line = error_line;
    pixel[f].error_word = (kind == 3) ? width / 16 : generator.range(1, width / 8 - 2);
    pixel[f].error_kind = kind;
    job = pixel[f].lines_job(faulty, 0, faulty.height - 1, 1);
    job.expect_packet = 1;
    job.model_first = error_line + ((kind == 3) ? 2 : 1);
    job.classify = classify_reg[f];
    job.epoch = epoch[f];
    pixel[f].submit(job);
    pixel[f].wait_job(job);
    pixel[f].idle(1);
    framing_errors[f]++;
    discard_count[f]++;

    send_frame_get(f, same, 0, 1, latest);
    expected.push_back(latest);

    note("words without SOL are dropped while the face waits for one");
    pixel[f].junk(5);
    send_frame_get(f, same, 0, 1, latest);
    expected.push_back(latest);
    pixel[f].junk_after_line = 1;
    send_frame_get(f, same, 0, 1, latest);
    pixel[f].junk_after_line = 0;
    expected.push_back(latest);

    note("the first frame after a rate switch, both ways");
    send_frame(f, first);
    reg_write(f, REG_RATE, 1);
    wait_switch();
    pixel[f].use_lo = 1'b1;
    lo_reg[f] = 1'b1;
    reg_check(f, REG_RATE, 32'h3);
    send_frame_get(f, same, 0, 1, latest);
    expected.push_back(latest);
    send_frame(f, first);
    reg_write(f, REG_RATE, 0);
    wait_switch();
    pixel[f].use_lo = 1'b0;
    lo_reg[f] = 1'b0;
    reg_check(f, REG_RATE, 32'h2);
    send_frame_get(f, same, 0, 1, latest);
    expected.push_back(latest);

    foreach (expected[n])
      for (int k = 1; k < expected[n].beats.size(); k++)
        if (expected[n].beats[k] !== expected[0].beats[k])
          fail($sformatf("bench: the model gives face %0d different boxes for identical frames", f));
  endtask

  task automatic test_repeat();
    watchdog_us = 300.0;
    monitor.ready_percent = 70;
    for (int f = 0; f < 4; f++)
      configure(f, f / 2, 32'h0023_0020);
    open_ports(4'hf, 4'h0);
    fork
      begin
        for (int f = 0; f < 4; f++) begin
          automatic int face = f;
          fork
            repeat_face(face);
          join_none
        end
        wait fork;
      end
    join
    drain();
    check_all_counters(1);
    check_boxes_seen(4'hf);
  endtask

  // PIXEL RESETS
  // Resolves a frame that a reset may or may not have cut, from FRAMES and DISCARDS
  task automatic resolve(int f, crp_expected expected, string what);
    logic [31:0] frames;
    cycles(1500);
    reg_read(f, REG_FRAMES, frames);
    if (frames == frame_count[f]) begin
      if (!expected.matched)
        fail($sformatf("face %0d: FRAMES counts the frame %s but no box packet came", f, what));
      $display("face %0d: frame %s ended normally", f, what);
    end else if (frames == frame_count[f] - 1) begin
      if (expected.matched)
        fail($sformatf("face %0d: a box packet came for the frame %s but FRAMES does not count it", f, what));
      scoreboard.remove(expected);
      frame_count[f]--;
      expected_boxes[f] -= expected.beats.size() - 1;
      discard_count[f]++;
      $display("face %0d: frame %s discarded", f, what);
    end else
      fail($sformatf("face %0d: FRAMES is %0d against %0d expected after the frame %s", f, frames,
                     frame_count[f], what));
    reg_check(f, REG_DISCARDS, discard_count[f]);
  endtask

  // Writes RATE on the first core edge after a pixel reset ends
  task automatic pixel_reset_then_rate(int f, bit lo, real length_ns = RESET_MIN_NS);
    pulse_resets(0, 4'(1 << f), length_ns);
    fork
      command.write(f, REG_RATE, lo, 1);
      pixel[f].junk(1);
    join
    pixel[f].idle(1);
    lo_reg[f] = lo;
    wait_switch();
    pixel[f].use_lo = lo;
    reg_check(f, REG_RATE, 32'h2 | lo);
  endtask

  task automatic test_pixel_reset();
    crp_expected expected;
    watchdog_us = 600.0;
    for (int f = 0; f < 4; f++)
      configure(f, 0, 32'h0023_0020);
    open_ports(4'hf, 4'b1000);
    start_stream(4'hf, 64, 1);
    cycles(1500);

    note("each face alone in mid-frame, the others streaming");
    for (int t = 0; t < 4; t++) begin
      crp_image image;
      logic [31:0] pixels_before;
      logic [31:0] pixels_after;
      bit complete;
      stop_stream(4'(1 << t));
      image = make_hazard(face_rng[t], 64 * (width_reg[t] + 1), 64);
      fork
        pixel[t].send_lines(image, 0, 63, 1, complete);
        begin
          #(image.width * 64 * (lo_reg[t] ? 6.4 : 3.2) / 8.0 * 0.4);
          pulse_resets(0, 4'(1 << t), RESET_MIN_NS);
        end
      join
      pixel[t].idle(1);
      discard_count[t]++;
      reg_check(t, REG_DISCARDS, discard_count[t]);
      reg_check(t, REG_RATE, lo_reg[t]);
      reg_check(t, REG_WIDTH, width_reg[t]);
      reg_check(t, REG_CLASSIFY, classify_reg[t]);
      reg_check(t, REG_FRAMES, frame_count[t]);

      // The port stays closed until RATE is written
      reg_read(t, REG_PIXELS, pixels_before);
      pixel[t].send_lines(image, 0, 7, 1, complete);
      cycles(200);
      reg_read(t, REG_PIXELS, pixels_after);
      if (pixels_after != pixels_before)
        fail($sformatf("face %0d took %0d pixels after a pixel reset before RATE was written", t,
                       pixels_after - pixels_before));
      reg_check(t, REG_FRAMES, frame_count[t]);

      pixel_reset_then_rate(t, lo_reg[t]);
      send_frame(t, make_hazard(face_rng[t], 64 * (width_reg[t] + 1), 64));
      start_stream(4'(1 << t), 64, 1);
      cycles(500);
    end

    note("across the end of a frame, a pixel reset at each core cycle from the EOF word");
    stop_stream(4'b0001);
    for (int k = 0; k < 12; k++) begin
      crp_image image = make_hazard(face_rng[0], 64, 8);
      crp_pixel_job job = pixel[0].lines_job(image, 0, 7, 1);
      pixel[0].submit(job);
      pixel[0].wait_job(job, 0, 1);
      expected = expect_lines(0, image, 0, 7, classify_reg[0], 1);
      #(job.end_time + core_period * k + 0.05 - $realtime);
      pulse_resets(0, 4'b0001, RESET_MIN_NS, 0);
      fork
        command.write(0, REG_RATE, lo_reg[0], 1);
      join
      wait_switch();
      resolve(0, expected, $sformatf("cut %0.2f ns after its EOF word", core_period * k + 0.05));
    end
    start_stream(4'b0001, 64, 1);

    note("during a rate switch, a reset every 8 ns after the RATE write");
    stop_stream(4'b1000);
    for (int k = 0; k < 8; k++) begin
      bit lo = !lo_reg[3];
      reg_write(3, REG_RATE, lo);
      #(8.0 * k + 0.3);
      pixel_reset_then_rate(3, lo);
      send_frame(3, make_hazard(face_rng[3], 64 * (width_reg[3] + 1), 8));
    end

    stop_stream(4'hf);
    drain();
    check_all_counters();
    check_boxes_seen(4'hf);
  endtask

  // CORE RESETS
  task automatic reset_values();
    reg_check(TARGET_TOP, REG_ID, BLOCK_ID);
    reg_check(TARGET_TOP, REG_CMD_ERRORS, 0);
    for (int f = 0; f < 4; f++) begin
      reg_check(f, REG_RATE, 0);
      reg_check(f, REG_WIDTH, WIDTH_RESET);
      reg_check(f, REG_CLASSIFY, CLASSIFY_RESET);
      reg_check(f, REG_PIXELS, 0);
      reg_check(f, REG_BUSY, 0);
      reg_check(f, REG_FRAMES, 0);
      reg_check(f, REG_DISCARDS, 0);
      reg_check(f, REG_ERRORS, 0);
      reg_check(f, REG_OVERRUNS, 0);
      reg_check(TARGET_TOP, REG_DROPS + f, 0);
      reg_check(TARGET_TOP, REG_OVERFLOW + f, 0);
      reg_check(TARGET_TOP, REG_PACKETS + f, 0);
    end
  endtask

  // Core reset of the given length, then a read on the first edge after release
  task automatic core_reset_then_read(real length_ns, bit [3:0] faces = 4'h0, bit align = 1);
    crp_reply handle;
    longint release_cycle;
    pulse_resets(1, faces, length_ns, align);
    release_cycle = core.cycle;
    command.read_start(TARGET_TOP, REG_ID, handle, 1, BLOCK_ID, 1);
    if (handle.accept_cycle < 0 || handle.accept_cycle - release_cycle > READY_CYCLES + (align ? 0 : 1))
      fail($sformatf("command taken %0d cycles after core_rst_n was released", handle.accept_cycle - release_cycle));
    command.read_wait(handle);
  endtask

  task automatic core_setup();
    setup_all(0, 32'h0023_0020, 4'b0010);
  endtask

  task automatic test_core_reset();
    crp_reply handles [$];
    bit stop_reads = 1'b0;
    watchdog_us = 400.0;
    core_setup();
    start_stream(4'hf, 64, 1);
    cycles(1500);

    note("mid-traffic with face 1 on pclk_lo and a read held at the port");
    monitor.hold = 1'b1;
    fork
      begin
        for (int n = 0; n < 16 && !stop_reads; n++) begin
          crp_reply handle;
          command.read_start(TARGET_TOP, REG_ID, handle, 1, BLOCK_ID, 1);
          handles.push_back(handle);
        end
      end
      begin
        int held = 0;
        for (int n = 0; n < 3000 && held < 20; n++) begin
          @(posedge core_clk);
          held = (cmd_tvalid === 1'b1 && cmd_tready === 1'b0) ? held + 1 : 0;
        end
        if (held < 20)
          fail("the command port never held a read with box_tready low");
        stop_reads = 1'b1;
        monitor.hold = 1'b0;
        core_reset_then_read(RESET_MIN_NS);
      end
    join
    cycles(20);
    reset_values();

    note("the hub keeps streaming, face 1 on pclk_lo, and no port opens without RATE");
    cycles(3000);
    for (int f = 0; f < 4; f++) begin
      reg_check(f, REG_PIXELS, 0);
      reg_check(f, REG_FRAMES, 0);
      reg_check(f, REG_RATE, 0);
    end
    stop_stream(4'hf);
    core_setup();
    start_stream(4'hf, 64, 1);
    cycles(3000);

    note("across a command packet, a reset at each cycle of a write");
    stop_stream(4'hf);
    drain();
    for (int k = 0; k < 4; k++) begin
      fork
        command.write(2, REG_WIDTH, 5, 1);
        begin
          @(posedge core_clk);
          repeat (k)
            @(posedge core_clk);
          #(0.45 * core_period);
          core_reset_then_read(RESET_MIN_NS, 4'h0, 0);
        end
      join
      reg_check(2, REG_WIDTH, WIDTH_RESET);
      reg_check(TARGET_TOP, REG_CMD_ERRORS, 0);
    end

    note("across box packets and replies, a reset at each of several cycles");
    core_setup();
    start_stream(4'hf, 64, 1);
    for (int k = 0; k < 4; k++) begin
      crp_reply handle;
      int waited = 0;
      while (monitor.packet.size() == 0 && waited < 20000) begin
        @(posedge core_clk);
        waited++;
      end
      repeat (k)
        @(posedge core_clk);
      fork
        command.read_start(k, REG_RATE, handle, 1, 32'h2 | lo_reg[k]);
        begin
          #(0.3 * core_period);
          core_reset_then_read(RESET_MIN_NS, 4'h0, 0);
        end
      join
      stop_stream(4'hf);
      core_setup();
      start_stream(4'hf, 64, 1);
    end

    note("across the pixel-to-core crossing, a reset every 0.9 ns after the EOF word");
    stop_stream(4'hf);
    for (int k = 0; k < 8; k++) begin
      crp_image image = make_hazard(face_rng[0], 64, 8);
      crp_pixel_job job = pixel[0].lines_job(image, 0, 7, 1);
      pixel[0].submit(job);
      pixel[0].wait_job(job, 0, 1);
      void'(expect_lines(0, image, 0, 7, classify_reg[0], 1));
      #(job.end_time + 0.9 * k + 0.05 - $realtime);
      core_reset_then_read(RESET_MIN_NS, 4'h0, 0);
      core_setup();
      send_frame(0, make_hazard(face_rng[0], 64, 64));
    end

    note("all resets together, mid-traffic");
    start_stream(4'hf, 64, 1);
    cycles(3000);
    core_reset_then_read(RESET_MIN_NS, 4'hf);
    stop_stream(4'hf);
    reset_values();
    core_setup();
    start_stream(4'hf, 64, 1);
    cycles(3000);
    stop_stream(4'hf);
    drain();
    check_all_counters();
    check_boxes_seen(4'hf);
  endtask

  // COMMANDS
  task automatic bad_packet(logic [31:0] beats[$], bit lasts[$], string what);
    command.packet(beats, lasts);
    cmd_error_count++;
    reg_check(TARGET_TOP, REG_ID, BLOCK_ID);
    reg_check(0, REG_WIDTH, width_reg[0]);
    reg_check(TARGET_TOP, REG_CMD_ERRORS, cmd_error_count);
    $display("malformed packet dropped: %s", what);
  endtask

  task automatic test_commands();
    crp_reply handles [$];
    int unmapped_face[6] = '{'h03, 'h0F, 'h16, 'h20, 'h80, 'hFF};
    int unmapped_top[6] = '{'h02, 'h0F, 'h1C, 'h40, 'h9A, 'hFF};
    watchdog_us = 300.0;
    monitor.ready_percent = 60;
    reset_values();

    note("unmapped addresses read as zero and take writes silently");
    foreach (unmapped_face[n]) begin
      reg_check(n % 4, unmapped_face[n], 0);
      reg_write(n % 4, unmapped_face[n], 32'hFFFF_FFFF);
      reg_check(TARGET_TOP, unmapped_top[n], 0);
      reg_write(TARGET_TOP, unmapped_top[n], 32'hFFFF_FFFF);
    end
    reg_write(TARGET_TOP, REG_ID, 32'h0);
    reg_write(TARGET_TOP, REG_PACKETS + 2, 32'h55);
    reg_write(TARGET_TOP, REG_CMD_ERRORS, 32'h7);
    reg_write(1, REG_PIXELS, 32'h1234);
    reg_write(3, REG_FRAMES, 32'h99);
    reset_values();

    note("a read right after a write to the same register, with no gap");
    command.gap_percent = 0;
    for (int f = 0; f < 4; f++) begin
      logic [31:0] width = rng.range(0, 255);
      logic [31:0] classify = {8'h0, 8'(rng.next()), 16'(rng.next())};
      command.write(f, REG_WIDTH, width, 1);
      command.read_check(f, REG_WIDTH, width);
      command.write(f, REG_CLASSIFY, classify, 1);
      command.write(f, REG_CLASSIFY, classify ^ 32'h00A5_5A5A, 1);
      command.read_check(f, REG_CLASSIFY, classify ^ 32'h00A5_5A5A);
    end
    command.gap_percent = 20;
    reg_check(TARGET_TOP, REG_CMD_ERRORS, 0);

    setup_all(1, CLASSIFY_RESET);
    start_stream(4'hf, 64, 0);

    note("back-to-back reads return in command order");
    for (int n = 0; n < 12; n++) begin
      crp_reply handle;
      int f = n % 4;
      command.read_start(f, (n < 4) ? REG_WIDTH : REG_CLASSIFY, handle, 1, (n < 4) ? 1 : CLASSIFY_RESET, 1);
      handles.push_back(handle);
    end
    foreach (handles[n])
      command.read_wait(handles[n]);
    handles.delete();

    note("the reply queue fills and holds the command port");
    monitor.hold = 1'b1;
    fork
      for (int n = 0; n < 12; n++) begin
        crp_reply handle;
        command.read_start(TARGET_TOP, (n % 2) ? REG_ID : REG_CMD_ERRORS, handle, 1, (n % 2) ? BLOCK_ID : 0, 1);
        handles.push_back(handle);
      end
      begin
        cycles(300);
        $display("%0d reads taken while box_tready was held low", handles.size());
        if (handles.size() < 4 || handles.size() > 10)
          fail($sformatf("%0d reads were taken with box_tready held low, against at most ten",
                         handles.size()));
        if (cmd_tready !== 1'b0)
          fail("cmd_tready is high with the reply queue full");
        monitor.hold = 1'b0;
      end
    join
    foreach (handles[n])
      command.read_wait(handles[n]);

    note("malformed packets");
    bad_packet('{32'h0000_0000 | (32'(REG_WIDTH))}, '{1'b1}, "opcode 0");
    bad_packet('{32'h3000_0000 | (32'(REG_WIDTH))}, '{1'b1}, "opcode 3");
    bad_packet('{32'hF000_0000 | (32'(REG_WIDTH)), 32'h0000_0003}, '{1'b0, 1'b1}, "opcode 15 with data");
    bad_packet('{32'h1500_0000 | (32'(REG_WIDTH)), 32'h0000_0003}, '{1'b0, 1'b1}, "write to target 5");
    bad_packet('{32'h2F12_0000}, '{1'b1}, "read of target 15");
    bad_packet('{32'h1000_0000 | (32'(REG_WIDTH))}, '{1'b1}, "write with tlast on its header");
    bad_packet('{32'h1000_0000 | (32'(REG_WIDTH)), 32'h0000_0004, 32'h0000_0005}, '{1'b0, 1'b0, 1'b1},
               "write of three beats");
    bad_packet('{32'h2433_0000, 32'h2434_0000}, '{1'b0, 1'b1}, "read of two beats");
    bad_packet('{32'h7000_0000, 32'h2435_0000}, '{1'b0, 1'b1}, "opcode 7 followed by a read header");
    bad_packet('{32'h1000_0000 | (32'(REG_WIDTH)), 32'h0000_0006, 32'h1000_0001, 32'h0000_0007},
               '{1'b0, 1'b0, 1'b0, 1'b1}, "write of four beats");

    note("mixed commands while frames stream");
    for (int n = 0; n < 60; n++) begin
      int choice = rng.range(0, 9);
      int f = rng.range(0, 3);
      if (choice < 4) begin
        crp_reply handle;
        command.read_start(f, rng.range(0, 1) ? REG_PIXELS : REG_FRAMES, handle);
        handles.push_back(handle);
      end else if (choice < 6)
        reg_check(f, REG_CLASSIFY, classify_reg[f]);
      else if (choice < 8)
        reg_write(f, REG_RATE, lo_reg[f]);
      else if (choice == 8)
        reg_write(f, REG_WIDTH, width_reg[f]);
      else
        bad_packet('{32'h2500_0000}, '{1'b1}, "read of target 5 in traffic");
    end
    foreach (handles[n])
      command.read_wait(handles[n]);

    stop_stream(4'hf);
    drain();
    check_all_counters();
  endtask

  // DROPS
  task automatic test_drops();
    int dropped = 0;
    watchdog_us = 200.0;
    monitor.ready_percent = 100;
    monitor.stall_max = 0;
    setup_all(0, CLASSIFY_RESET);
    start_stream(4'hf, 64, 0);

    note("a stall well under the derived bound loses nothing");
    cycles(5000);
    monitor.hold = 1'b1;
    cycles(700);
    monitor.hold = 1'b0;
    cycles(3000);
    for (int f = 0; f < 4; f++)
      reg_check(TARGET_TOP, REG_DROPS + f, 0);

    note("long stalls drop whole frames");
    scoreboard.allow_drops = 1'b1;
    monitor.hold = 1'b1;
    cycles(6000);
    monitor.hold = 1'b0;
    cycles(1500);
    monitor.hold = 1'b1;
    cycles(3500);
    monitor.hold = 1'b0;
    cycles(2000);
    stop_stream(4'hf);
    drain();
    for (int f = 0; f < 4; f++) begin
      $display("face %0d: %0d packets, %0d frames dropped", f, scoreboard.packets[f], scoreboard.skipped[f]);
      dropped += scoreboard.skipped[f];
    end
    if (dropped == 0)
      fail("no frame was dropped under long backpressure");
    check_all_counters();
  endtask

  // RATE SWITCHES
  // Rate switch in mid-frame, which discards the frame
  task automatic switch_in_frame(int f, bit lo, real fraction);
    crp_image image = make_scene(face_rng[f], 64 * (width_reg[f] + 1), 64, 3);
    bit complete;
    logic [31:0] rate;
    fork
      pixel[f].send_lines(image, 0, 63, 1, complete);
      begin
        #(image.width * 64 * (lo_reg[f] ? 6.4 : 3.2) / 8.0 * fraction);
        reg_write(f, REG_RATE, lo);
        pixel[f].abort = 1'b1;
      end
    join
    pixel[f].abort = 1'b0;
    pixel[f].idle(1);
    if (complete)
      fail("bench: the frame to be cut by a rate switch ended first");
    lo_reg[f] = lo;
    discard_count[f]++;
    reg_read(f, REG_RATE, rate);
    if (rate[0] !== lo)
      fail($sformatf("face %0d RATE reads 0x%0h after a write of %0d", f, rate, lo));
    wait_switch();
    pixel[f].use_lo = lo;
    reg_check(f, REG_RATE, 32'h2 | lo);
  endtask

  task automatic overrun_check(int f, int words);
    logic [31:0] overruns;
    reg_read(f, REG_OVERRUNS, overruns);
    $display("face %0d: %0d words dropped for a full FIFO", f, overruns - overrun_count[f]);
    if (overruns <= overrun_count[f] || overruns > overrun_count[f] + words)
      fail($sformatf("face %0d OVERRUNS is %0d after %0d words into a full FIFO, against %0d before", f, overruns,
                     words, overrun_count[f]));
    overrun_count[f] = overruns;
    reg_check(f, REG_DISCARDS, discard_count[f]);
    reg_check(f, REG_FRAMES, frame_count[f]);
  endtask

  task automatic test_rate();
    crp_expected expected;
    watchdog_us = 300.0;
    for (int f = 0; f < 4; f++)
      configure(f, (f == 2) ? 7 : 1, CLASSIFY_RESET);
    open_ports(4'hf, 4'h0);
    start_stream(4'b1011, 64, 0);

    note("face 2 switches under load");
    switch_in_frame(2, 1, 0.45);
    send_frame_get(2, make_scene(face_rng[2], 512, 64, 3), 0, 1, expected);
    if (expected.beats.size() < 2)
      fail("bench: the 64x512 frame after the switch gives no box in the model");
    switch_in_frame(2, 0, 0.2);

    note("the current select written again in mid-frame changes nothing");
    configure(2, 1, CLASSIFY_RESET);
    fork
      send_frame(2, make_scene(face_rng[2], 128, 64, 2));
      begin
        #(128 * 64 * 3.2 / 8.0 * 0.5);
        reg_write(2, REG_RATE, 0);
        reg_check(2, REG_RATE, 2);
      end
    join

    note("between frames a switch discards nothing");
    reg_write(2, REG_RATE, 1);
    wait_switch();
    pixel[2].use_lo = 1'b1;
    lo_reg[2] = 1'b1;
    fork
      send_frame(2, make_scene(face_rng[2], 128, 64, 2));
      begin
        #(128 * 64 * 6.4 / 8.0 * 0.3);
        reg_write(2, REG_RATE, 1);
      end
    join
    stop_stream(4'b1011);

    note("every face on pclk_lo");
    open_ports(4'hf, 4'hf);
    fork
      begin
        for (int f = 0; f < 4; f++) begin
          automatic int face = f;
          fork
            send_frame(face, make_scene(face_rng[face], 128, 64, 2));
          join_none
        end
        wait fork;
      end
    join
    drain();

    note("every select reversed in mid-switch");
    test_rate_reverse();
    configure(1, 1, CLASSIFY_RESET);

    // A FIFO fills only with a camera faster than specified. Face 1 then drops
    // words while it waits for SOL, and the next frame must come through.
    note("face 1 on a 2.0 ns pclk_hi fills its FIFO");
    open_ports(4'b0010, 4'b0000);
    hi_period[1] = 2.0;
    #(10.0);
    pixel[1].junk(64);
    pixel[1].idle(2);
    hi_period[1] = 3.2;
    #(10.0);
    overrun_check(1, 64);
    send_frame(1, make_scene(face_rng[1], 128, 64, 2));
    drain();
    check_all_counters();
    check_boxes_seen(4'hf);
  endtask

  // MIXED TRAFFIC
  // Random widths, heights and settings, idle words inside frames and register
  // reads in the stream. Each frame's settings are written during the frame before.
  task automatic mixed_face(int f, int frames);
    int widths[4] = '{0, 1, 2, 3};
    crp_random generator = face_rng[f];
    for (int n = 0; n < frames; n++) begin
      int next_width = widths[generator.range(0, 3)];
      logic [31:0] next_classify = {8'h0, 4'(generator.range(1, 3)), 4'(generator.range(2, 4)),
                                    16'(generator.range(64, 300))};
      crp_image image = make_scene(generator, 64 * (width_reg[f] + 1), generator.range((n == 0) ? 64 : 40, 100),
                                   generator.range(2, 3));
      pixel[f].gap_percent = generator.range(0, 12);
      settings_start(f, image.width * image.height * 3.2 / 8.0 * 0.3, next_width, next_classify);
      send_frame(f, image, generator.chance(50));
      settings_wait(f);
    end
    pixel[f].gap_percent = 0;
    pixel[f].idle(1);
  endtask

  // Three one-line frames of 64 pixels reach face 0 during the close's end pass
  // of its wide frame. Each frame without rows must take one entry of the
  // close's queue of four, or the third is lost. The 40 idle words let the
  // shorter row pass before it finish first, so that the wide frame's END has
  // left the queue and the three frames are all that wait.
  task automatic short_after_wide(crp_image image);
    settings_start(0, image.width * image.height * 3.2 / 8.0 * 0.5, 0, CLASSIFY_RESET);
    send_frame(0, image);
    settings_wait(0);
    pixel[0].idle(40);
    for (int n = 0; n < 3; n++)
      send_frame(0, make_scene(face_rng[0], 64, 1, 0), n < 2);
  endtask

  // Lines longer than 64 words on faces 0, 1 and 3. On face 0 the left third
  // is flat and differs from the right third, where the line buffer would alias
  // it. Face 1 has content in the first tile of every grid.
  task automatic wide_lines();
    crp_image images [4];
    images[0] = new(1536, 96, 100);
    images[0].add_noise(face_rng[0], 2);
    images[0].fill(1024, 0, 512, 96, 200);
    images[0].add_bars(face_rng[0], 560, 0, 200, 96, face_rng[0].range(0, 179), 20, 230);
    images[0].add_matrix(face_rng[0], 800, 8, 180, 80, face_rng[0].range(2, 6), 30, 220);
    images[1] = make_scene(face_rng[1], 1024, 96, 2);
    images[1].add_bars(face_rng[1], 0, 24, 128, 72, face_rng[1].range(0, 179), 20, 230);
    images[3] = make_scene(face_rng[3], 1024, 96, 3);
    configure(0, 23, CLASSIFY_RESET);
    configure(1, 15, CLASSIFY_RESET);
    configure(3, 15, CLASSIFY_RESET);

    // A reply comes after every earlier write, so the first SOL meets the new WIDTH
    reg_check(3, REG_WIDTH, 15);
    fork
      begin
        for (int f = 0; f < 4; f++) begin
          automatic int face = f;
          if (face == 0)
            fork
              short_after_wide(images[0]);
            join_none
          else if (face != 2)
            fork
              send_frame(face, images[face]);
            join_none
        end
        wait fork;
      end
    join
  endtask

  task automatic test_mixed();
    bit done = 1'b0;
    watchdog_us = 400.0;
    monitor.ready_percent = 65;
    for (int f = 0; f < 4; f++)
      configure(f, rng.range(0, 3), {8'h0, 8'h23, 16'(rng.range(64, 300))});
    open_ports(4'hf, 4'h0);
    fork
      begin
        for (int f = 0; f < 4; f++) begin
          automatic int face = f;
          fork
            mixed_face(face, 3);
          join_none
        end
        wait fork;
        note("wide lines");
        wide_lines();
        done = 1'b1;
      end
      while (!done) begin
        crp_reply handle;
        cycles(rng.range(20, 400));
        if (rng.chance(50))
          command.read_start(TARGET_TOP, REG_ID, handle, 1, BLOCK_ID);
        else
          command.read_start(rng.range(0, 3), REG_PIXELS, handle);
      end
    join
    drain();
    check_all_counters(1);
    check_boxes_seen(4'hf);
  endtask

  // BOX ORDER
  // Queued together, so they are taken in consecutive cycles
  task automatic order_reads(int count, output crp_reply handles[$]);
    crp_command_packet items [$];
    handles.delete();
    for (int n = 0; n < count; n++) begin
      items.push_back(command.read_packet(TARGET_TOP, (n % 2) ? REG_CMD_ERRORS : REG_ID, 1, (n % 2) ? 0 : BLOCK_ID, 1));
      handles.push_back(items[n].reply);
    end
    foreach (items[n])
      command.wait_done(items[n]);
  endtask

  task automatic wait_cycle(longint target);
    while (core.cycle < target)
      @(posedge core_clk);
  endtask

  // Each face sends the same 64x64 frame back to back, a quarter frame after the
  // face before it, so the headers reach the box output one at a time. For each
  // frame a read reply is held at the port with box_tready low while the header
  // becomes ready. Three more reads are queued and box_tready is released at
  // offsets around that cycle.
  task automatic test_box_order();
    localparam int WINDOW = 4;
    localparam int LONG_HOLD = 40;
    localparam int HELD_CYCLES = 30;
    crp_image images [4];
    crp_pixel_job jobs [4][$];
    crp_reply handles [$];
    int latency [3];
    int spacing [3];
    int delay [4];
    int releases [$];
    int trials;
    int replies_first = 0;
    int header_first = 0;
    watchdog_us = 200.0;
    monitor.ready_percent = 100;
    monitor.stall_max = 0;
    command.gap_percent = 0;
    setup_all(0, CLASSIFY_RESET);

    note("three reads back to back with the port idle");
    order_reads(3, handles);
    foreach (handles[n])
      command.read_wait(handles[n]);
    foreach (handles[n]) begin
      latency[n] = handles[n].taken_cycle - handles[n].accept_cycle;
      spacing[n] = handles[n].accept_cycle - handles[0].accept_cycle;
    end
    $display("the replies reach the idle port %0d, %0d and %0d cycles after their reads", latency[0], latency[1],
             latency[2]);

    for (int j = -WINDOW; j <= WINDOW; j++)
      releases.push_back(j);
    releases.push_back(LONG_HOLD);
    trials = (2 * WINDOW + 1) * releases.size();
    for (int f = 0; f < 4; f++) begin
      images[f] = make_scene(face_rng[f], 64, 64, 2);
      queue_idle(f, 128 * f + 1);
      for (int n = 0; n <= (trials + 3 - f) / 4; n++)
        jobs[f].push_back(queue_frame(f, images[f]));
    end

    note("the first frame of each face gives the cycles from its EOF word to its header");
    for (int f = 0; f < 4; f++) begin
      while (!jobs[f][0].done || !jobs[f][0].expected.matched)
        @(posedge core_clk);
      delay[f] = monitor.header_cycle[f] - jobs[f][0].expected.end_cycle;
      $display("face %0d: header at the idle port %0d cycles after the EOF word", f, delay[f]);
    end

    note("reads and release around the cycle in which the header is ready");
    for (int t = 0; t < trials; t++) begin
      int f = t % 4;
      int read_offset = t / releases.size() - WINDOW;
      int release_offset = releases[t % releases.size()];
      crp_pixel_job job = jobs[f][t / 4 + 1];
      crp_reply held;
      longint ready_cycle;
      while (!job.done)
        @(posedge core_clk);
      ready_cycle = job.expected.end_cycle + delay[f] - 1;
      if (core.cycle > ready_cycle - HELD_CYCLES - latency[0])
        fail($sformatf("bench: trial %0d starts %0d cycles late", t, core.cycle - ready_cycle + HELD_CYCLES + latency[0]));
      wait_cycle(ready_cycle - HELD_CYCLES - latency[0]);
      monitor.hold = 1'b1;
      command.read_start(TARGET_TOP, REG_ID, held, 1, BLOCK_ID, 1);
      fork
        begin
          wait_cycle(ready_cycle + read_offset - latency[0]);
          order_reads(3, handles);
          foreach (handles[n]) begin
            handles[n].latency = latency[n];
            if (handles[n].accept_cycle - handles[0].accept_cycle != spacing[n])
              fail($sformatf("bench: read %0d of trial %0d taken %0d cycles after the first, against %0d", n, t,
                             handles[n].accept_cycle - handles[0].accept_cycle, spacing[n]));
          end
        end
        begin
          wait_cycle(ready_cycle - WINDOW - 3);
          if (box_tvalid !== 1'b1 || box_tready !== 1'b0 || box_tdata[127:124] !== 4'd3)
            fail($sformatf("bench: no reply held at the port before the header of face %0d is ready", f));
          wait_cycle(ready_cycle + release_offset - 2);
          monitor.hold = 1'b0;
        end
      join
      foreach (handles[n])
        command.read_wait(handles[n]);
      while (!job.expected.matched && core.cycle < ready_cycle + 400)
        @(posedge core_clk);
      if (handles[0].taken_cycle < monitor.header_cycle[f])
        replies_first++;
      else
        header_first++;
      $display("face %0d frame %0d: reply queued at %0d, released at %0d, %s", f, job.expected.number,
               handles[0].accept_cycle + latency[0] - 1 - ready_cycle, held.taken_cycle - ready_cycle,
               (handles[0].taken_cycle < monitor.header_cycle[f]) ? "replies first" : "header first");
    end
    $display("%0d trials: the replies went first in %0d, the header in %0d", trials, replies_first, header_first);
    for (int f = 0; f < 4; f++)
      pixel[f].wait_job(jobs[f][$]);
    command.gap_percent = 20;
    drain();
    check_all_counters(1);
    check_boxes_seen(4'hf);
  endtask

  // FRAME ENDS IN ONE CORE CYCLE
  // Every camera starts with the same phase. One long low phase of pclk_hi
  // then moves a face by a whole number of core periods, so that its EOF word
  // crosses into the core exactly that many cycles after another face's.
  function automatic real wrap(real value, real period);
    return value - period * $floor(value / period);
  endfunction

  task automatic stretch_camera(int f, real delay_ns);
    @(posedge pclk_hi[f]);
    hi_period[f] = 3.2 + delay_ns;
    @(negedge pclk_hi[f]);
    hi_period[f] = 3.2;
    camera_shift[f] += delay_ns;
  endtask

  // Core cycle of an instant, and its distance from the nearest rising core edge
  function automatic longint core_cycle_at(real t);
    return longint'($floor((t - core_period / 2.0) / core_period));
  endfunction

  function automatic real core_edge_distance(real t);
    real d = wrap(t - core_period / 2.0, core_period);
    return (d < core_period - d) ? d : core_period - d;
  endfunction

  function automatic string face_list(int faces[$]);
    string text = "";
    foreach (faces[n])
      text = {text, (n == 0) ? "" : " ", $sformatf("%0d", faces[n])};
    return text;
  endfunction

  // Offsets are in core cycles after the earliest EOF word, and a face with an
  // offset below zero sends nothing. Tables of equal content complete in the
  // order of their frame ends, lower face first within one cycle. Scenes of
  // different content may close in any order, so only the set of faces served
  // is checked for them.
  task automatic end_together(int offsets[4], crp_image images[4], string what, bit ordered = 1);
    int used [$];
    int order [$];
    crp_pixel_job jobs [4];
    real first_word [4];
    real eof_time [4];
    real start;
    int words = images[0].width * images[0].height / 8;
    int extra;
    string ends = "";
    foreach (offsets[f])
      if (offsets[f] >= 0)
        used.push_back(f);

    foreach (used[n]) begin
      int f = used[n];
      real want = wrap(hi_phase[0] + offsets[f] * core_period, 3.2);
      real shift = wrap(want - hi_phase[f] - camera_shift[f], 3.2);
      if (shift > 0.002 && shift < 3.198)
        stretch_camera(f, shift);
    end

    // The EOF word and the edge after it keep 50 ps from every rising core edge,
    // so that rounding to the picosecond can't split faces meant to end together
    start = hi_phase[0] + 3.2 * $ceil(($realtime + 1.0 - hi_phase[0]) / 3.2);
    for (extra = 0; extra < 16; extra++) begin
      real eof = start + 3.2 * (1 + extra + words - 1);
      if (core_edge_distance(eof + 1.6) > 0.05 && core_edge_distance(eof + 3.2) > 0.05)
        break;
    end
    if (extra == 16)
      fail($sformatf("bench: %s: no start keeps the EOF word clear of the core edges", what));
    #(start + 0.01 - $realtime);
    foreach (used[n]) begin
      int f = used[n];
      real next_edge = start + wrap(offsets[f] * core_period, 3.2);
      if (next_edge < $realtime)
        next_edge += 3.2;
      first_word[f] = start + 3.2 * (1 + extra) + offsets[f] * core_period;
      eof_time[f] = first_word[f] + 3.2 * (words - 1);
      queue_idle(f, int'((first_word[f] - next_edge) / 3.2));
      jobs[f] = queue_frame(f, images[f]);
    end

    foreach (used[n]) begin
      int f = used[n];
      pixel[f].wait_job(jobs[f]);
      if (jobs[f].end_time - eof_time[f] > 0.002 || eof_time[f] - jobs[f].end_time > 0.002)
        fail($sformatf("bench: face %0d sent its EOF word at %0.3f ns, against %0.3f", f, jobs[f].end_time, eof_time[f]));
    end
    foreach (used[n]) begin
      int f = used[n];
      longint cycle = core_cycle_at(jobs[f].end_time + 3.2) - core_cycle_at(start + 3.2 * (1 + extra + words));
      if (cycle != offsets[f])
        fail($sformatf("bench: the EOF word of face %0d crosses %0d cycles after the earliest, against %0d", f, cycle,
                       offsets[f]));
      ends = {ends, $sformatf(" %0d", cycle)};
    end
    for (int offset = 0; offset <= 8; offset++)
      foreach (used[n])
        if (offsets[used[n]] == offset)
          order.push_back(used[n]);
    scoreboard.served.delete();
    drain();
    note($sformatf("%s: faces %s end in cycles%s and are served in the order %s", what, face_list(used), ends,
                   face_list(scoreboard.served)));
    if (ordered && scoreboard.served != order)
      fail($sformatf("%s: packets served in face order %s, against %s", what, face_list(scoreboard.served),
                     face_list(order)));
    if (!ordered) begin
      int served [$] = scoreboard.served;
      served.sort();
      order.sort();
      if (served != order)
        fail($sformatf("%s: packets served for faces %s, against %s", what, face_list(scoreboard.served),
                       face_list(order)));
    end
  endtask

  task automatic test_same_end();
    crp_image same [4];
    crp_image mixed [4];
    watchdog_us = 150.0;
    monitor.ready_percent = 100;
    monitor.stall_max = 0;
    setup_all(0, CLASSIFY_RESET);
    same[0] = make_scene(face_rng[0], 64, 64, 2);
    for (int f = 0; f < 4; f++) begin
      same[f] = same[0];
      mixed[f] = make_scene(face_rng[f], 64, 64, 2);
    end
    end_together('{0, 0, 0, 0}, same, "all four in one cycle");
    end_together('{-1, 0, 0, -1}, same, "faces 1 and 2 in one cycle");
    end_together('{0, -1, -1, 0}, same, "faces 0 and 3 in one cycle");
    end_together('{0, 1, 0, 1}, same, "faces 0 and 2, then 1 and 3, one cycle later");
    end_together('{1, -1, -1, 0}, same, "face 3 one cycle before face 0");
    end_together('{3, 2, 1, 0}, same, "one cycle apart, face 3 first");
    end_together('{0, 1, 2, 3}, same, "one cycle apart, face 0 first");
    end_together('{2, 0, -1, -1}, same, "face 1 two cycles before face 0");
    end_together('{-1, -1, 0, 2}, same, "face 2 two cycles before face 3");
    end_together('{6, 4, 2, 0}, same, "two cycles apart, face 3 first");
    end_together('{0, 2, 2, 0}, same, "faces 0 and 3, then 1 and 2, two cycles later");
    end_together('{0, 0, 0, 0}, mixed, "four scenes of one size in one cycle", 0);
    end_together('{2, 0, 2, 0}, mixed, "faces 1 and 3, then 0 and 2 two cycles later, four scenes", 0);
    check_all_counters(1);
    check_boxes_seen(4'hf);
  endtask

  // RATE REVERSED DURING A SWITCH
  // A RATE write with a new select is followed by one that restores the old
  // select, queued 0 to REVERSE_DELAYS - 1 cycles after the first was taken, from
  // pclk_hi and from pclk_lo. Between passes every pclk_lo moves 0.8 ns against
  // its pclk_hi.
  localparam int REVERSE_DELAYS = 18;
  localparam int REVERSE_PASSES = 4;
  int reverse_spacing [4][$];    // cycles between the two writes as taken

  task automatic stretch_lo(int f, real delay_ns);
    @(posedge pclk_lo[f]);
    lo_period[f] = 6.4 + delay_ns;
    @(negedge pclk_lo[f]);
    lo_period[f] = 6.4;
  endtask

  task automatic reverse_switch(int f, int delay_cycles);
    bit lo = lo_reg[f];
    crp_command_packet first = command.write_packet(f, REG_RATE, !lo, 1);
    crp_command_packet second;
    command.wait_done(first);
    cycles(delay_cycles);
    second = command.write_packet(f, REG_RATE, lo, 1);
    command.wait_done(second);
    reverse_spacing[f].push_back(int'(second.taken_cycle - first.taken_cycle));
    wait_switch();
    reg_check(f, REG_RATE, 32'h2 | lo);
  endtask

  // PIXELS must grow by exactly the frame's pixels, once the FIFO has drained
  task automatic counted_frame(int f, crp_image image);
    logic [31:0] pixels_before;
    logic [31:0] pixels_after;
    reg_read(f, REG_PIXELS, pixels_before);
    send_frame(f, image);
    #(40.0);
    reg_read(f, REG_PIXELS, pixels_after);
    if (pixels_after - pixels_before != image.width * image.height)
      fail($sformatf("face %0d: PIXELS grew by %0d for a frame of %0d pixels after a reversed switch", f,
                     pixels_after - pixels_before, image.width * image.height));
  endtask

  task automatic reverse_face(int f);
    for (int d = 0; d < REVERSE_DELAYS; d++)
      for (int lo = 0; lo <= 1; lo++) begin
        if (lo_reg[f] != lo)
          open_ports(4'(1 << f), 4'(lo << f));
        reverse_switch(f, d);
        counted_frame(f, make_scene(face_rng[f], 64, (d == 0) ? 64 : 8, (d == 0) ? 2 : 1));
      end
    open_ports(4'(1 << f), 4'h0);
  endtask

  // Long stalls of the box stream are left out, since the reply ordering of the
  // box output has its own run
  task automatic test_rate_reverse();
    watchdog_us = 600.0;
    monitor.stall_max = 0;
    setup_all(0, CLASSIFY_RESET);
    for (int pass = 0; pass < REVERSE_PASSES; pass++) begin
      note($sformatf("pass %0d, pclk_lo %0.1f ns after pclk_hi on face 0", pass, 0.5 + 0.8 * pass));
      fork
        begin
          for (int f = 0; f < 4; f++) begin
            automatic int face = f;
            fork
              reverse_face(face);
            join_none
          end
          wait fork;
        end
      join
      for (int f = 0; f < 4; f++)
        stretch_lo(f, 0.8);
    end
    for (int f = 0; f < 4; f++) begin
      int low = 1000;
      int high = 0;
      foreach (reverse_spacing[f][n]) begin
        low = (reverse_spacing[f][n] < low) ? reverse_spacing[f][n] : low;
        high = (reverse_spacing[f][n] > high) ? reverse_spacing[f][n] : high;
      end
      $display("face %0d: %0d reversed switches, the second write %0d to %0d cycles after the first", f,
               reverse_spacing[f].size(), low, high);
    end
    drain();
    check_all_counters(1);
    check_boxes_seen(4'hf);
  endtask

  // SHORT FRAMES AFTER A WIDE ONE
  // Face 0 ends a 2,048-pixel frame of several regions and at once sends
  // one-line frames of 64 pixels back to back, each of which ends while the top
  // still works through the wide frame. Every frame must give its packet or be
  // dropped whole and counted in DROPS_0.
  localparam int SHORT_FRAMES = 40;

  function automatic crp_image make_patch_row(crp_random generator, int width, int patches);
    crp_image image = new(width, 64, generator.range(100, 140));
    image.add_noise(generator, 2);
    for (int n = 0; n < patches; n++) begin
      int x0 = n * (width / patches) + generator.range(0, 32);
      if (generator.chance(50))
        image.add_bars(generator, x0, 0, 64, 64, generator.range(0, 179), generator.range(10, 60),
                       generator.range(180, 240));
      else
        image.add_matrix(generator, x0, 0, 64, 64, generator.range(2, 5), generator.range(10, 60),
                         generator.range(180, 240));
    end
    return image;
  endfunction

  // One-line frames of 64 pixels on face 0, queued back to back while WIDTH may still read wider
  function automatic crp_pixel_job queue_line_frames(int count);
    crp_pixel_job job;
    for (int n = 0; n < count; n++) begin
      job = pixel[0].lines_job(make_scene(face_rng[0], 64, 1, 0), 0, 0, 1);
      job.expect_packet = 1;
      job.classify = CLASSIFY_RESET;
      job.epoch = epoch[0];
      pixel[0].submit(job);
    end
    return job;
  endfunction

  // Every frame ended gives its packet or is dropped whole and counted in DROPS_N
  task automatic check_drops(int f);
    logic [31:0] frames;
    logic [31:0] packets;
    logic [31:0] drops;
    reg_read(f, REG_FRAMES, frames);
    reg_read(TARGET_TOP, REG_PACKETS + f, packets);
    reg_read(TARGET_TOP, REG_DROPS + f, drops);
    $display("face %0d: FRAMES %0d, PACKETS %0d, DROPS %0d, %0d frame numbers missing from the packets", f, frames,
             packets, drops, scoreboard.skipped[f]);
    if (frames != frame_count[f])
      fail($sformatf("face %0d: FRAMES reads %0d after %0d frames were sent", f, frames, frame_count[f]));
    if (packets + drops != frames)
      fail($sformatf("face %0d: %0d frames ended but PACKETS_%0d reads %0d and DROPS_%0d %0d, so %0d frames were lost silently",
                     f, frames, f, packets, f, drops, frames - packets - drops));
    if (drops != scoreboard.skipped[f])
      fail($sformatf("face %0d: %0d frame numbers are missing from the packets but DROPS_%0d reads %0d", f,
                     scoreboard.skipped[f], f, drops));
  endtask

  task automatic test_short_frames();
    crp_image wide = make_patch_row(face_rng[0], 2048, 12);
    crp_pixel_job last_job;
    watchdog_us = 150.0;
    monitor.ready_percent = 100;
    monitor.stall_max = 0;
    scoreboard.allow_drops = 1'b1;
    configure(0, 31, CLASSIFY_RESET);
    open_ports(4'b0001, 4'b0000);

    note("a 2048x64 frame, WIDTH written to 0 during it, then one-line frames with no gap");
    void'(queue_frame(0, wide));
    settings_start(0, wide.width * wide.height * 3.2 / 8.0 * 0.5, 0, CLASSIFY_RESET);
    last_job = queue_line_frames(SHORT_FRAMES);
    settings_wait(0);
    pixel[0].wait_job(last_job);
    drain();
    check_drops(0);
    check_all_counters(1);
  endtask

  // A WIDE FRAME AFTER SHORT ONES
  // Face 0 ends an 8192x64 frame, sends one-line frames of 64 pixels with no
  // gap, and about 150 ns later starts a second 8192x64 frame. The short frames
  // fill the close's queue during the first frame's end pass, when the second
  // frame's START arrives. Its rows come long after the pass, so that frame must
  // give its packet.
  localparam int WIDE_SHORTS = 8;
  localparam int WIDE_PATCHES = 24;

  task automatic test_wide_after_short();
    crp_image first = make_patch_row(face_rng[0], 8192, WIDE_PATCHES);
    crp_image second = make_patch_row(face_rng[0], 8192, WIDE_PATCHES);
    crp_pixel_job last_job;
    crp_expected expected;
    real shorts_end;
    real gap_ns;
    watchdog_us = 600.0;
    monitor.ready_percent = 100;
    monitor.stall_max = 0;
    scoreboard.allow_drops = 1'b1;
    configure(0, 127, CLASSIFY_RESET);
    open_ports(4'b0001, 4'b0000);

    note($sformatf("an 8192x64 frame, WIDTH written to 0 during it, then %0d one-line frames with no gap", WIDE_SHORTS));
    void'(queue_frame(0, first));
    settings_start(0, first.width * first.height * 3.2 / 8.0 * 0.5, 0, CLASSIFY_RESET);
    last_job = queue_line_frames(WIDE_SHORTS);
    settings_wait(0);
    pixel[0].wait_job(last_job);
    shorts_end = $realtime;

    note("WIDTH back to 127 and a second 8192x64 frame");
    configure(0, 127, CLASSIFY_RESET);
    reg_check(0, REG_WIDTH, 127);
    if ($realtime < shorts_end + 150.0)
      #(shorts_end + 150.0 - $realtime);
    gap_ns = $realtime - shorts_end;
    send_frame_get(0, second, 0, 1, expected);
    if (expected.beats.size() < 2)
      fail("bench: the second 8192x64 frame gives no box in the model");
    drain(40.0);
    if (!expected.matched)
      fail($sformatf("face 0: the 8192x64 frame %0d, started %0.1f ns after %0d one-line frames, gave no packet",
                     expected.number, gap_ns, WIDE_SHORTS));
    check_drops(0);
    check_all_counters(1);
  endtask

  // PORT OPENING AFTER A RESET
  // The port must open within a bound after the reset's release. The pixel side
  // leaves reset in three pclk_lo cycles, and a switch completes within 64 ns
  // of the write. The bound doubles both and adds the fixed wait of a release
  // 1.0 hub.
  real open_bound_ns;

  // Pulls pixN_rst_n low for the minimum length, with a RATE write taken
  // offset_ns after the fall, and returns after both
  task automatic reset_with_rate(int f, bit lo, real offset_ns, output real taken_ns);
    crp_command_packet item;
    real fall_time;
    real taken_time;
    int lead;
    @(posedge core_clk);
    lead = 3 + int'($ceil(offset_ns / core_period));
    fall_time = $realtime + lead * core_period - offset_ns;
    epoch[f]++;
    fork
      begin
        #(fall_time - $realtime);
        pix_rst_n[f] = 1'b0;
        #(RESET_MIN_NS);
        pix_rst_n[f] = 1'b1;
      end
      begin
        // A packet queued now has its data beat taken on the second edge from here
        cycles(lead - 2);
        item = command.write_packet(f, REG_RATE, lo, 1);
        while (!item.done)
          @(posedge core_clk);
        taken_time = $realtime;
      end
    join
    taken_ns = taken_time - fall_time;
    if (taken_ns - offset_ns > 0.01 || offset_ns - taken_ns > 0.01)
      fail($sformatf("bench: RATE write taken %0.3f ns into the reset, against %0.3f", taken_ns, offset_ns));
    lo_reg[f] = lo;
  endtask

  // Reads RATE back to back until a reply shows the port open with no switch,
  // or until limit_ns has passed. A job given is submitted in the core cycle in
  // which that reply is taken, so its first word goes out on the next edge of
  // the camera clock.
  task automatic poll_open(int f, real limit_ns, crp_pixel_job job, output logic [31:0] rate,
                           output real open_ns);
    crp_reply handles [$];
    crp_command_packet item;
    real start = $realtime;
    rate = '0;
    open_ns = -1.0;
    while ($realtime - start < limit_ns) begin
      if (command.queue.size() == 0) begin
        item = command.read_packet(f, REG_RATE, 0, 0, 1);
        handles.push_back(item.reply);
      end
      @(posedge core_clk);
      while (handles.size() > 0 && handles[0].done) begin
        rate = handles[0].value;
        void'(handles.pop_front());
        if (open_ns < 0.0 && rate[2:1] == 2'b01) begin
          open_ns = $realtime - start;
          if (job != null)
            pixel[f].submit(job);
          return;
        end
      end
    end
  endtask

  task automatic check_open(int f, bit lo, logic [31:0] rate, real open_ns, string what);
    if (open_ns < 0.0)
      fail($sformatf("face %0d: RATE reads 0x%0h %0.0f ns after %s, so the port never opened", f, rate, open_bound_ns,
                     what));
    else if (rate[0] !== lo)
      fail($sformatf("face %0d: RATE reads 0x%0h after %s with select %0d", f, rate, what, lo));
  endtask

  // PIXELS must grow by exactly the frame's pixels once the FIFO has drained
  task automatic check_pixels(int f, logic [31:0] pixels_before, crp_image image, string what);
    logic [31:0] pixels_after;
    #(40.0);
    reg_read(f, REG_PIXELS, pixels_after);
    if (pixels_after - pixels_before != image.width * image.height)
      fail($sformatf("face %0d: PIXELS grew by %0d for a frame of %0d pixels sent %s", f,
                     pixels_after - pixels_before, image.width * image.height, what));
  endtask

  // RATE WRITTEN EARLY IN A PIXEL RESET
  // Each face in turn takes a RATE write at a point of the first 40 ns of a
  // pixel reset, with the select it has or the other one. After the release
  // the port must open, and a frame then sent must give its packet.
  localparam int EARLY_STEPS = 20;

  task automatic test_rate_in_reset();
    int closed = 0;
    int trials = 0;
    real slowest = 0.0;
    watchdog_us = 200.0;
    monitor.ready_percent = 100;
    monitor.stall_max = 0;
    open_bound_ns = 2.0 * (3 * 6.4 + SWITCH_NS) + 48 * core_period;
    setup_all(0, CLASSIFY_RESET, 4'hf);
    for (int step = 0; step < EARLY_STEPS; step++)
      for (int f = 0; f < 4; f++) begin
        crp_image image = make_scene(face_rng[f], 64, 8, 0);
        bit lo = (step % 2 == 1) ? !lo_reg[f] : lo_reg[f];
        real offset = 0.4 + 0.5 * (4 * step + f);
        real taken;
        real open_ns;
        logic [31:0] rate;
        logic [31:0] pixels_before;
        string what;
        reg_read(f, REG_PIXELS, pixels_before);
        reset_with_rate(f, lo, offset, taken);
        pixel[f].use_lo = lo;
        what = $sformatf("a pixel reset in which RATE %0d was written %0.2f ns after it began", lo, taken);
        poll_open(f, open_bound_ns, null, rate, open_ns);
        check_open(f, lo, rate, open_ns, what);
        trials++;
        if (open_ns < 0.0) begin
          closed++;
          reg_write(f, REG_RATE, lo);
          poll_open(f, open_bound_ns, null, rate, open_ns);
          check_open(f, lo, rate, open_ns, "a second RATE write");
        end else if (open_ns > slowest)
          slowest = open_ns;
        send_frame(f, image);
        check_pixels(f, pixels_before, image, {"after ", what});
      end
    $display("%0d of %0d RATE writes in a pixel reset left the port closed, the others opened it within %0.1f ns",
             closed, trials, slowest);
    $display("FIGURE rate_in_reset_open_ns %0.1f", slowest);
    drain();
    check_all_counters(1);
  endtask

  // FIRST WORD ONCE THE PORT READS OPEN
  // The hub reads RATE back to back and sends a frame's SOL word in the first
  // camera cycle after a reply shows the port open, and every word must be
  // taken. Most rounds follow a pixel reset, with the RATE write taken between
  // 60 ns before and 10 ns after the release. The rest follow a rate switch or
  // a core reset. The reads start 0 to 9 cycles after the release or the write,
  // so that one of them samples RATE in each cycle of the read spacing. In half
  // of the rounds the hub changes its data 40% of a pclk_lo period after the
  // edge, which lets a reply up to that late still start the word of the cycle.
  localparam int RESET_ROUNDS = 160;
  localparam int SWITCH_ROUNDS = 24;
  localparam int CORE_ROUNDS = 16;

  task automatic first_word_round(int f, string kind, bit lo, real offset_ns, int poll_delay, bit late);
    crp_image image = make_scene(face_rng[f], 64, 4, 0);
    crp_pixel_job job;
    logic [31:0] pixels_before;
    logic [31:0] rate;
    real taken;
    real open_ns;
    string what;
    #(rng.range(0, 6400) * 0.001);
    reg_read(f, REG_PIXELS, pixels_before);
    lo_late[f] = late;
    if (kind == "pixel reset") begin
      reset_with_rate(f, lo, offset_ns, taken);
      what = $sformatf("a pixel reset with RATE %0d written %0.2f ns from its release", lo, taken - RESET_MIN_NS);
    end else begin
      reg_write(f, REG_RATE, lo);
      lo_reg[f] = lo;
      what = $sformatf("a RATE write of %0d (%s)", lo, kind);
    end
    what = $sformatf("%s, reads from %0d cycles later, data %s the edge", what, poll_delay,
                     late ? "2.56 ns after" : "at");
    pixel[f].use_lo = lo;
    cycles(poll_delay);
    job = frame_job(f, image);
    poll_open(f, open_bound_ns, job, rate, open_ns);
    check_open(f, lo, rate, open_ns, what);
    if (open_ns < 0.0)
      pixel[f].submit(job);
    pixel[f].wait_job(job);
    pixel[f].idle(1);
    check_pixels(f, pixels_before, image, {"at once after ", what});
    lo_late[f] = 1'b0;
  endtask

  task automatic test_first_word();
    int errors_before;
    watchdog_us = 300.0;
    monitor.ready_percent = 100;
    monitor.stall_max = 0;
    open_bound_ns = 2.0 * (3 * 6.4 + SWITCH_NS) + 48 * core_period;
    setup_all(0, CLASSIFY_RESET, 4'hf);

    note("pixel resets, the RATE write around the release");
    errors_before = error_count;
    for (int n = 0; n < RESET_ROUNDS; n++)
      first_word_round((n / 10) % 4, "pixel reset", 1'b1, RESET_MIN_NS + 0.001 * rng.range(-60000, 10000), n % 10,
                       (n / 40) % 2);
    $display("%0d rounds after a pixel reset, %0d failed checks", RESET_ROUNDS, error_count - errors_before);

    note("rate switches");
    errors_before = error_count;
    for (int n = 0; n < SWITCH_ROUNDS; n++)
      first_word_round(n % 4, "rate switch", !lo_reg[n % 4], 0.0, n % 10, 1'b1);
    $display("%0d rounds after a rate switch, %0d failed checks", SWITCH_ROUNDS, error_count - errors_before);

    note("core resets");
    errors_before = error_count;
    for (int n = 0; n < CORE_ROUNDS; n++) begin
      int f = n % 4;
      pulse_resets(1, 4'h0, RESET_MIN_NS);
      configure(f, 0, CLASSIFY_RESET);
      first_word_round(f, "core reset", (n / 4) % 2, 0.0, n % 10, 1'b1);
    end
    $display("%0d rounds after a core reset, %0d failed checks", CORE_ROUNDS, error_count - errors_before);
    drain();
    check_all_counters(1);
  endtask

  // RATE POLLED FROM THE FALL OF A PIXEL RESET
  // The hub writes RATE with the select it has as it pulls pixN_rst_n low, and
  // reads RATE back to back from then on. It sends a frame on the first camera
  // edge after a read shows the port open, or after the release if that comes
  // later, and every word must be taken. The write is taken 0 to 10 ns after
  // the fall, at a random phase of the camera clock.
  localparam int POLL_ROUNDS = 24;

  // Pulls pixN_rst_n low for the minimum length, with a RATE write taken
  // offset_ns after the fall, and returns once the write is taken
  task automatic rate_at_fall(int f, bit lo, real offset_ns, output real fall_time);
    crp_command_packet item;
    real fall;
    int lead;
    @(posedge core_clk);
    lead = 3 + int'($ceil(offset_ns / core_period));
    fall = $realtime + lead * core_period - offset_ns;
    fall_time = fall;
    epoch[f]++;
    fork
      begin
        #(fall - $realtime);
        pix_rst_n[f] = 1'b0;
        #(RESET_MIN_NS);
        pix_rst_n[f] = 1'b1;
      end
    join_none
    cycles(lead - 2);
    item = command.write_packet(f, REG_RATE, lo, 1);
    while (!item.done)
      @(posedge core_clk);
    if ($realtime - fall - offset_ns > 0.01 || fall + offset_ns - $realtime > 0.01)
      fail($sformatf("bench: RATE write taken %0.3f ns into the reset, against %0.3f", $realtime - fall, offset_ns));
    lo_reg[f] = lo;
  endtask

  task automatic poll_round(int f, real offset_ns, output real open_ns);
    crp_image image = make_scene(face_rng[f], 64, 4, 0);
    crp_pixel_job job;
    logic [31:0] pixels_before;
    logic [31:0] rate;
    real fall_time;
    real poll_ns;
    string what;
    #(rng.range(0, 6400) * 0.001);
    reg_read(f, REG_PIXELS, pixels_before);
    rate_at_fall(f, lo_reg[f], offset_ns, fall_time);
    what = $sformatf("a pixel reset with RATE %0d written %0.2f ns after its fall", lo_reg[f], offset_ns);
    job = frame_job(f, image);
    poll_open(f, open_bound_ns, null, rate, poll_ns);
    check_open(f, lo_reg[f], rate, poll_ns, what);
    open_ns = (poll_ns < 0.0) ? -1.0 : $realtime - fall_time;
    if (pix_rst_n[f] !== 1'b1)
      wait (pix_rst_n[f] === 1'b1);
    pixel[f].submit(job);
    pixel[f].wait_job(job);
    pixel[f].idle(1);
    check_pixels(f, pixels_before, image,
                 $sformatf("once a RATE read %0.1f ns after the fall showed the port open, in %s", open_ns, what));
  endtask

  task automatic test_poll_in_reset();
    real earliest = 1.0e9;
    real latest = 0.0;
    watchdog_us = 200.0;
    monitor.ready_percent = 100;
    monitor.stall_max = 0;
    open_bound_ns = RESET_MIN_NS + 2.0 * (3 * 6.4 + SWITCH_NS) + 48 * core_period;
    setup_all(0, CLASSIFY_RESET, 4'hf);
    for (int n = 0; n < POLL_ROUNDS; n++) begin
      real open_ns;
      poll_round(n % 4, 10.0 * n / (POLL_ROUNDS - 1), open_ns);
      if (open_ns >= 0.0) begin
        earliest = (open_ns < earliest) ? open_ns : earliest;
        latest = (open_ns > latest) ? open_ns : latest;
      end
    end
    $display("%0d pixel resets with RATE written at the fall, the port read open %0.1f to %0.1f ns after the fall",
             POLL_ROUNDS, earliest, latest);
    $display("FIGURE poll_in_reset_open_ns %0.1f", latest);
    drain();
    check_all_counters(1);
  endtask

  // MAIN
  initial begin : main
    int unsigned seed;
    int unsigned mix;
    seed = 1;
    mix = 0;
    test_name = "workload";
    core_rst_n = 1'b0;
    cmd_tvalid = 1'b0;
    cmd_tlast = 1'b0;
    cmd_tdata = '0;
    box_tready = 1'b0;
    cmd_error_count = 0;
    for (int f = 0; f < 4; f++) begin
      stream_on[f] = 1'b0;
      streaming[f] = 1'b0;
      expect_on[f] = 1'b0;
      stream_height[f] = 64;
      stream_kind[f] = 0;
      epoch[f] = 0;
      words_base[f] = 0;
      forget_face(f);
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    foreach (test_name[n])
      mix = mix * 31 + test_name[n];
    rng = new(seed ^ mix);
    // Faces 1 and 3 run half a period behind faces 0 and 2, so that two faces
    // share each camera time step
    for (int f = 0; f < 4; f++) begin
      face_rng[f] = new(rng.next());
      hi_phase[f] = (f % 2 == 0) ? 0.05 + 0.4 * f + 0.001 * rng.range(0, 700) : hi_phase[f - 1] + 1.6;
      hi_period[f] = 3.2;
      camera_shift[f] = 0.0;
      lo_own[f] = 1'b0;
      lo_late[f] = 1'b0;
      lo_phase[f] = 0.0;
      lo_period[f] = 6.4;
    end
    // Each pclk_lo starts its own fraction of a pclk_hi period after a rising pclk_hi edge
    if (test_name inside {"rate", "rate_reverse"})
      for (int f = 0; f < 4; f++) begin
        lo_own[f] = 1'b1;
        lo_phase[f] = hi_phase[f] + 0.5 + 0.8 * f;
      end
    // One phase for every camera
    if (test_name == "same_end")
      for (int f = 1; f < 4; f++)
        hi_phase[f] = hi_phase[0];
    for (int f = 0; f < 4; f++) begin
      pix_rst_n[f] = 1'b0;
      pixel[f] = new(face_rng[f]);
      pixel[f].quiet();
    end
    scoreboard = new();
    monitor_rng = new(rng.next());
    command_rng = new(rng.next());
    monitor = new(core, scoreboard, monitor_rng);
    command = new(core, scoreboard, command_rng, core_period);
    drivers_on = 1'b1;
    cameras_on = 1'b1;
    $display("run %s seed %0d, core clock %0.4f ns", test_name, seed, core_period);

    fork
      for (int f = 0; f < 4; f++) begin
        automatic int face = f;
        fork
          background(face);
        join_none
      end
    join_none

    // Every run starts from all resets together, held from time zero for the
    // minimum length. The ports are judged only from the release.
    #(RESET_MIN_NS);
    core_rst_n = 1'b1;
    for (int f = 0; f < 4; f++)
      pix_rst_n[f] = 1'b1;
    monitor.armed = 1'b1;
    reset_checks = 1'b1;
    cycles(2);

    case (test_name)
      "workload": test_workload();
      "gradients": test_gradients();
      "wide": test_wide();
      "repeat": test_repeat();
      "pixel_reset": test_pixel_reset();
      "core_reset": test_core_reset();
      "commands": test_commands();
      "drops": test_drops();
      "rate": test_rate();
      "mixed": test_mixed();
      "box_order": test_box_order();
      "same_end": test_same_end();
      "rate_reverse": test_rate_reverse();
      "short_frames": test_short_frames();
      "rate_in_reset": test_rate_in_reset();
      "first_word": test_first_word();
      "wide_after_short": test_wide_after_short();
      "poll_in_reset": test_poll_in_reset();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    $display("FIGURE cycles %0d", core.cycle);
    for (int f = 0; f < 4; f++)
      $display("face %0d: %0d box packets and %0d boxes checked", f, scoreboard.packets[f], scoreboard.boxes[f]);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d failed checks)", error_count);
    $finish;
  end

endmodule
