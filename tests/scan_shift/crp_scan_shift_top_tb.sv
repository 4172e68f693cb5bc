`timescale 1ns/1ps

module crp_scan_shift_top_tb;

  localparam int CHAINS = 8;
  localparam real SCAN_PERIOD = 5.0;
  localparam int EXTRA_CYCLES = 400;     // checked cycles beyond the longest chain
  localparam int MAX_CYCLES = 8192;

  // SHIFT SETTING
  logic scan_clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic [127:0] box_tdata;
  logic box_tvalid;
  logic box_tlast;
  logic cmd_tready;

  crp_top dut (
    .pclk_hi0   (1'b0),
    .pclk_lo0   (1'b0),
    .pix0_rst_n (1'b1),
    .pix0_data  (64'd0),
    .pix0_valid (1'b0),
    .pix0_sol   (1'b0),
    .pix0_eof   (1'b0),
    .pclk_hi1   (1'b0),
    .pclk_lo1   (1'b0),
    .pix1_rst_n (1'b1),
    .pix1_data  (64'd0),
    .pix1_valid (1'b0),
    .pix1_sol   (1'b0),
    .pix1_eof   (1'b0),
    .pclk_hi2   (1'b0),
    .pclk_lo2   (1'b0),
    .pix2_rst_n (1'b1),
    .pix2_data  (64'd0),
    .pix2_valid (1'b0),
    .pix2_sol   (1'b0),
    .pix2_eof   (1'b0),
    .pclk_hi3   (1'b0),
    .pclk_lo3   (1'b0),
    .pix3_rst_n (1'b1),
    .pix3_data  (64'd0),
    .pix3_valid (1'b0),
    .pix3_sol   (1'b0),
    .pix3_eof   (1'b0),
    .cmd_tdata  (32'd0),
    .cmd_tvalid (1'b0),
    .cmd_tready (cmd_tready),
    .cmd_tlast  (1'b0),
    .box_tdata  (box_tdata),
    .box_tvalid (box_tvalid),
    .box_tready (1'b1),
    .box_tlast  (box_tlast),
    .core_clk   (1'b0),
    .core_rst_n (1'b1),
    .scan_clk   (scan_clk),
    .scan_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // PATTERN AND RESPONSE
  // scan_in changes 1 ns after the falling edge, 1.5 ns before the rising one,
  // and scan_out is sampled 2 ns after the rising edge.
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];
  int flops [CHAINS];
  int length [CHAINS];          // shift cycles from scan_in to scan_out
  bit invert [CHAINS];
  int errors = 0;

  function automatic int mismatches(int chain, int delay, bit flip, int first, int last);
    int count = 0;
    for (int t = first; t <= last; t++)
      if (t - delay < 0 || seen[t][chain] !== (sent[t - delay][chain] ^ flip))
        count++;
    return count;
  endfunction

  initial begin : main
    int cycles;
    int longest;
    int unsigned state;
    longest = 0;
    state = 32'h5a3c_96e1;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("flops%0d=%%d", k), flops[k]) ||
          !$value$plusargs($sformatf("cycles%0d=%%d", k), length[k]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", k), invert[k])) begin
        $display("BENCH CHECK FAILED: no expected length or polarity for chain %0d", k);
        $error("missing plusargs");
        $finish;
      end
      if (length[k] > longest)
        longest = length[k];
    end
    cycles = longest + EXTRA_CYCLES;
    if (cycles > MAX_CYCLES) begin
      $display("BENCH CHECK FAILED: chains of %0d cycles are longer than the bench holds", longest);
      $error("chain too long");
      $finish;
    end

    for (int t = 0; t < cycles; t++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      #1.0;
      scan_in = state[15:8];
      sent[t] = scan_in;
      #(SCAN_PERIOD / 2.0 - 1.0);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0 - 0.5);
      seen[t] = scan_out;
      #0.5;
      scan_clk = 1'b0;
      if (t % 1000 == 999)
        $display("SHIFT %0d of %0d cycles at %0t", t + 1, cycles, $time);
    end

    // The word sampled after cycle t left scan_in in cycle t - length + 1
    for (int k = 0; k < CHAINS; k++) begin
      automatic int delay = length[k] - 1;
      automatic int wrong = mismatches(k, delay, invert[k], delay, cycles - 1);
      automatic int found = -1;
      automatic bit found_flip = 0;
      for (int d = 0; d < cycles - EXTRA_CYCLES / 2 && found < 0; d++)
        for (int flip = 0; flip < 2 && found < 0; flip++)
          if (mismatches(k, d, flip, cycles - EXTRA_CYCLES / 2, cycles - 1) == 0) begin
            found = d;
            found_flip = flip;
          end
      $display("CHAIN %0d: %0d flops, expected %0d cycles%s, measured %s%s, %0d of %0d checked bits wrong", k,
               flops[k], length[k], invert[k] ? " inverted" : "",
               (found < 0) ? "no match" : $sformatf("%0d cycles", found + 1), (found >= 0 && found_flip) ? " inverted" : "",
               wrong, cycles - delay);
      if (wrong > 0) begin
        errors++;
        $display("BENCH CHECK FAILED: chain %0d does not shift its pattern in %0d cycles", k, length[k]);
        $error("chain %0d", k);
      end
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d chains)", errors);
    $finish;
  end

endmodule
