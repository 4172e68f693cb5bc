// Glitch-free camera clock mux of a face with its scan root mux.
module crp_clk_mux (
  input  logic pclk_hi,
  input  logic pclk_lo,
  input  logic core_clk,
  input  logic scan_mode,
  input  logic scan_en,

  input  logic select,          // core_clk domain, 0 pclk_hi, 1 pclk_lo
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
  logic hi_seen;
  logic lo_seen;

  crp_sync #(.WIDTH(2)) u_status_sync (
    .clk (core_clk),
    .d   ({lo_on, hi_on}),
    .q   ({lo_seen, hi_seen})
  );

  assign switching = select ? (hi_seen | !lo_seen) : (lo_seen | !hi_seen);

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
