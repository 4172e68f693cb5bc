// Glitch-free camera clock mux of a face with its scan root mux.
module crp_clk_mux (
  input  logic pclk_hi,
  input  logic pclk_lo,
  input  logic core_clk,
  input  logic rst_n,           // core_clk domain, synchronous
  input  logic scan_mode,
  input  logic scan_en,

  input  logic select,          // core_clk domain, 0 pclk_hi, 1 pclk_lo
  input  logic restart,         // core_clk domain, the select has just changed
  output logic switching,       // core_clk domain, the selected branch is not yet alone
  output logic pix_clk
);

  // BRANCH ENABLES
  // Each branch waits until both flops of the other are low, not just its
  // enable, so a select that reverses in mid-switch can't enable both.
  logic hi_arm;
  logic hi_on;
  logic lo_arm;
  logic lo_on;

  always_ff @(posedge pclk_hi) begin
    hi_arm <= !select & !lo_arm & !lo_on;
    hi_on <= hi_arm;
  end

  always_ff @(posedge pclk_lo) begin
    lo_arm <= select & !hi_arm & !hi_on;
    lo_on <= lo_arm;
  end

  // BRANCH STATUS
  // Both flops of each branch are reported. A branch whose arm flop has fallen
  // while its on flop is still high will stop at its next edge, so the selected
  // branch runs alone only with both of its flops high and both of the other's
  // low.
  logic hi_seen;
  logic lo_seen;
  logic hi_arm_seen;
  logic lo_arm_seen;
  logic alone;

  crp_sync #(.WIDTH(4)) u_status_sync (
    .clk (core_clk),
    .d   ({lo_arm, hi_arm, lo_on, hi_on}),
    .q   ({lo_arm_seen, hi_arm_seen, lo_seen, hi_seen})
  );

  assign alone = select ? (lo_arm_seen & lo_seen & !hi_arm_seen & !hi_seen) :
                          (hi_arm_seen & hi_seen & !lo_arm_seen & !lo_seen);

  // SETTLE COUNT
  // After a restart the switch ends only once four samples in a row have
  // shown the selected branch alone. The last two are taken over 1.4 ns after
  // the select changed, later than any camera edge that took the old select, so
  // a branch that is still to change is seen unless its flop takes over 2 ns
  // to resolve, and a sample that caught both flops of a branch changing can't
  // end the switch. A core reset lasts far longer than any switch, so the count
  // takes the branch's state as it stands in reset, and RATE reads no switch
  // from the first cycle after it.
  logic [1:0] settle_count;

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      settle_count <= alone ? 2'd3 : 2'd0;
    else if (restart || !alone)
      settle_count <= 2'd0;
    else if (settle_count != 2'd3)
      settle_count <= settle_count + 2'd1;
  end

  assign switching = !alone | (settle_count != 2'd3);

  // CLOCK CELLS
  logic gated_hi;
  logic gated_lo;
  logic camera_clk;
  logic scan_mode_n;

  crp_clock_gate u_gate_hi (
    .clk         (pclk_hi),
    .enable      (hi_on),
    .scan_enable (scan_en),
    .gated_clk   (gated_hi)
  );

  crp_clock_gate u_gate_lo (
    .clk         (pclk_lo),
    .enable      (lo_on),
    .scan_enable (scan_en),
    .gated_clk   (gated_lo)
  );

  OR2x2_ASAP7_75t_R u_pix_or (
    .A (gated_hi),
    .B (gated_lo),
    .Y (camera_clk)
  );

  INVx1_ASAP7_75t_R u_scan_inv (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x2_ASAP7_75t_R u_root_mux (
    .A1 (core_clk),
    .A2 (scan_mode),
    .B1 (camera_clk),
    .B2 (scan_mode_n),
    .Y  (pix_clk)
  );

endmodule
