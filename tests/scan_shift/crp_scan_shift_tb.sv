`timescale 1ns/1ps

module crp_scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real SCAN_PERIOD = 5.0;
  localparam int EXTRA_CYCLES = 400;     // checked cycles beyond the longest chain
  localparam int MAX_CYCLES = 4096;

  // SHIFT SETTING
  logic core_clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic [31:0] reg_rdata;
  logic [11:0] res_cell;
  logic [7:0] res_col;
  logic [1:0] res_grid;
  logic [1:0] res_kind;
  logic [9:0] res_row;
  logic reg_ack;
  logic res_valid;

  crp_face dut (
    .core_clk   (core_clk),
    .pclk_hi    (1'b0),
    .pclk_lo    (1'b0),
    .pix_rst_n  (1'b1),
    .pix_data   (64'd0),
    .pix_valid  (1'b0),
    .pix_sol    (1'b0),
    .pix_eof    (1'b0),
    .core_rst_n (1'b1),
    .scan_mode  (1'b1),
    .scan_en    (1'b1),
    .reg_valid  (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (8'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .res_valid  (res_valid),
    .res_kind   (res_kind),
    .res_grid   (res_grid),
    .res_col    (res_col),
    .res_row    (res_row),
    .res_cell   (res_cell),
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
    state = 32'h1d87_2c55;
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
      $display("BENCH CHECK FAILED: chains of %0d flops are longer than the bench holds", longest);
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
      core_clk = 1'b1;
      #(SCAN_PERIOD / 2.0 - 0.5);
      seen[t] = scan_out;
      #0.5;
      core_clk = 1'b0;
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
