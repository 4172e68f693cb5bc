`timescale 1ns/1ps

module crp_reset_x_tb;
  import crp_tb_pkg::*;
  import crp_model_pkg::*;

  localparam int CONTROLS = 11;

  // CLOCKS
  real core_period;              // from +period_ns=
  logic core_clk = 1'b0;
  logic pclk_hi [4];
  logic pclk_lo [4];
  bit drivers_on = 1'b0;

  // PORTS
  logic core_rst_n = 1'b0;
  logic [31:0] cmd_tdata = '0;
  logic cmd_tvalid = 1'b0;
  logic cmd_tready;
  logic cmd_tlast = 1'b0;
  logic [127:0] box_tdata;
  logic box_tvalid;
  logic box_tready = 1'b0;
  logic box_tlast;
  logic pix_rst_n [4];
  logic [63:0] pix_data [4];
  logic pix_valid [4];
  logic pix_sol [4];
  logic pix_eof [4];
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

  crp_scoreboard scoreboard;
  crp_box_monitor monitor;
  crp_command_driver command;
  crp_pixel_driver pixel [4];
  crp_random rng;
  crp_random monitor_rng;
  crp_random command_rng;
  crp_random face_rng [4];

  initial begin : core_clock
    if (!$value$plusargs("period_ns=%f", core_period) || core_period <= 0.0) $fatal(1, "the run names no core period (+period_ns=)");
    forever begin
      #(core_period / 2.0);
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

  for (genvar f = 0; f < 4; f++) begin : g_face
    initial begin : camera
      pclk_hi[f] = 1'b0;
      pclk_lo[f] = 1'b0;
      pix_data[f] = '0;
      pix_valid[f] = 1'b0;
      pix_sol[f] = 1'b0;
      pix_eof[f] = 1'b0;
      #(0.3 * f + 0.05);
      forever begin
        pclk_hi[f] = 1'b1;
        pclk_lo[f] = ~pclk_lo[f];
        if (drivers_on) begin
          pixel[f].step();
          pix_data[f] = pixel[f].data;
          pix_valid[f] = pixel[f].valid;
          pix_sol[f] = pixel[f].sol;
          pix_eof[f] = pixel[f].eof;
        end
        #1.6;
        pclk_hi[f] = 1'b0;
        #1.6;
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
    .scan_clk   (1'b0),
    .scan_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  // CONTROL OUTPUTS
  // The face outputs are read inside the design in this test only, as the top
  // registers them before they reach a port.
  wire [CONTROLS-1:0] control = {
    dut.u_face3.res_valid, dut.u_face2.res_valid, dut.u_face1.res_valid, dut.u_face0.res_valid,
    dut.u_face3.reg_ack, dut.u_face2.reg_ack, dut.u_face1.reg_ack, dut.u_face0.reg_ack,
    box_tlast, box_tvalid, cmd_tready};
  string names [CONTROLS] = '{"cmd_tready", "box_tvalid", "box_tlast", "u_face0.reg_ack", "u_face1.reg_ack",
                              "u_face2.reg_ack", "u_face3.reg_ack", "u_face0.res_valid", "u_face1.res_valid",
                              "u_face2.res_valid", "u_face3.res_valid"};
  bit checking = 1'b0;
  longint samples = 0;
  int unknown [CONTROLS];
  int highs [CONTROLS];

  // Sampled in the middle of every core cycle, where the registered outputs have
  // settled. An unknown flag also stops the monitor, whose own checks would fail
  // on every cycle after it, and the run then ends at the watchdog.
  always @(negedge core_clk)
    if (checking) begin
      samples++;
      for (int n = 0; n < CONTROLS; n++) begin
        if ($isunknown(control[n])) begin
          if (unknown[n] == 0) begin
            monitor.armed = 1'b0;
            fail($sformatf("%s is %b at %0.3f ns, %0.3f ns after the release", names[n], control[n], $realtime,
                           $realtime - RESET_MIN_NS));
          end
          unknown[n]++;
        end else if (control[n])
          highs[n]++;
      end
    end

  // RATE bit 2 of each face reads no switch from the first cycle after the
  // face's core reset ends, since the mux settles on the reset select within
  // the reset, until the first RATE write.
  bit rate_written = 1'b0;
  int status_misses = 0;
  wire [3:0] face_reset_n = {dut.u_face3.core_reset_n, dut.u_face2.core_reset_n, dut.u_face1.core_reset_n,
                             dut.u_face0.core_reset_n};
  wire [3:0] face_switching = {dut.u_face3.u_clk_mux.switching, dut.u_face2.u_clk_mux.switching,
                               dut.u_face1.u_clk_mux.switching, dut.u_face0.u_clk_mux.switching};

  always @(negedge core_clk)
    if (checking && !rate_written)
      for (int f = 0; f < 4; f++)
        if (face_reset_n[f] === 1'b1 && face_switching[f] !== 1'b0) begin
          if (status_misses == 0)
            fail($sformatf("face %0d RATE bit 2 is %b at %0.3f ns, after its core reset ended", f, face_switching[f],
                           $realtime));
          status_misses++;
        end

  function automatic void summary();
    for (int n = 0; n < CONTROLS; n++)
      $display("CHECKED %-18s %0d samples, %0d unknown, high in %0d", names[n], samples, unknown[n], highs[n]);
    $display("CHECKED RATE bit 2 after the core reset, %0d samples high", status_misses);
    $display("CHECKED from the release at %0.1f ns to %0.1f ns, box packets %0d %0d %0d %0d", RESET_MIN_NS, $realtime,
             scoreboard.packets[0], scoreboard.packets[1], scoreboard.packets[2], scoreboard.packets[3]);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d failed checks)", error_count);
  endfunction

  initial begin : watchdog
    #(20000.0);
    fail("watchdog: the run is still busy after 20 us");
    summary();
    $finish;
  end

  // MAIN
  initial begin : main
    crp_image image;
    crp_pixel_job job;
    void'($value$plusargs("period_ns=%f", core_period));
    rng = new(7);
    monitor_rng = new(rng.next());
    command_rng = new(rng.next());
    scoreboard = new();
    monitor = new(core, scoreboard, monitor_rng);
    monitor.ready_percent = 90;
    monitor.stall_max = 0;
    command = new(core, scoreboard, command_rng, core_period);
    for (int f = 0; f < 4; f++) begin
      face_rng[f] = new(rng.next());
      pixel[f] = new(face_rng[f]);
      pixel[f].quiet();
      pix_rst_n[f] = 1'b0;
    end
    foreach (unknown[n]) begin
      unknown[n] = 0;
      highs[n] = 0;
    end
    drivers_on = 1'b1;

    // Every reset held from time zero for exactly the minimum length
    #(RESET_MIN_NS);
    core_rst_n = 1'b1;
    for (int f = 0; f < 4; f++)
      pix_rst_n[f] = 1'b1;
    checking = 1'b1;
    monitor.armed = 1'b1;

    // Traffic, so that every flag also rises after the release
    command.read_check(TARGET_TOP, REG_ID, BLOCK_ID);
    rate_written = 1'b1;
    for (int f = 0; f < 4; f++) begin
      command.write(f, REG_WIDTH, 0);
      command.write(f, REG_RATE, 0);
    end
    #(SWITCH_NS + 48 * core_period);
    for (int f = 0; f < 4; f++) begin
      image = make_scene(face_rng[f], 64, 64, 1);
      job = pixel[f].lines_job(image, 0, 63, 1);
      scoreboard.push(model_frame(f, 0, image, 0, 63, CLASSIFY_RESET));
      pixel[f].submit(job);
    end
    for (int f = 0; f < 4; f++)
      while (pixel[f].jobs.size() > 0)
        @(posedge core_clk);
    repeat (100)
      @(posedge core_clk);
    for (int f = 0; f < 4; f++)
      command.read_check(f, REG_FRAMES, 1);
    repeat (2000) begin
      @(posedge core_clk);
      if (scoreboard.pending() == 0)
        break;
    end
    if (scoreboard.pending() > 0)
      fail($sformatf("%0d box packets or replies missing at the end", scoreboard.pending()));
    repeat (20)
      @(posedge core_clk);
    summary();
    $finish;
  end

endmodule
