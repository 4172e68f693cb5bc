// Face partition of the code-region proposal engine.
module crp_face
  import crp_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     pclk_hi,
  input  logic                     pclk_lo,
  input  logic                     pix_rst_n,
  input  logic [63:0]              pix_data,
  input  logic                     pix_valid,
  input  logic                     pix_sol,
  input  logic                     pix_eof,
  input  logic                     core_rst_n,
  input  logic                     scan_mode,
  input  logic                     scan_en,
  input  logic                     reg_valid,
  input  logic                     reg_write,
  input  logic [REG_ADDR_BITS-1:0] reg_addr,
  input  logic [REG_DATA_BITS-1:0] reg_wdata,
  output logic                     reg_ack,
  output logic [REG_DATA_BITS-1:0] reg_rdata,
  output logic                     res_valid,
  output logic [1:0]               res_kind,
  output logic [1:0]               res_grid,
  output logic [TILE_X_BITS-1:0]   res_col,
  output logic [9:0]               res_row,
  output logic [CELL_BITS-1:0]     res_cell,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]               scan_in,     // chains are stitched in layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]               scan_out
);

  assign scan_out = 8'd0;

  // CLOCKS
  logic pix_clk;
  logic rate_select;
  logic switching;
  logic core_reset_n;
  logic rate_change;

  crp_clk_mux u_clk_mux (
    .pclk_hi   (pclk_hi),
    .pclk_lo   (pclk_lo),
    .core_clk  (core_clk),
    .rst_n     (core_reset_n),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .select    (rate_select),
    .restart   (rate_change),
    .switching (switching),
    .pix_clk   (pix_clk)
  );

  // RESETS
  // A core reset also resets the pixel side, and the core side of the FIFO
  // follows the pixel side's own reset in both directions. The pixel reset
  // pin also enters the core directly, so that a RATE write is withdrawn
  // only if it came before the reset, however slow the pixel clock.
  logic core_gate_n;
  logic pix_reset_n;
  logic pix_reset_seen_n;
  logic pix_reset_early_n;

  crp_reset_sync #(
    .COPIES (2)
  ) u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out ({core_gate_n, core_reset_n})
  );

  crp_reset_sync u_pix_reset_sync (
    .clk       (pix_clk),
    .rst_n_in  (pix_rst_n & core_rst_n),
    .rst_n_out (pix_reset_n)
  );

  crp_reset_sync u_pix_ack_sync (
    .clk       (core_clk),
    .rst_n_in  (pix_reset_n),
    .rst_n_out (pix_reset_seen_n)
  );

  crp_reset_sync u_pix_reset_early_sync (
    .clk       (core_clk),
    .rst_n_in  (pix_rst_n),
    .rst_n_out (pix_reset_early_n)
  );

  // REGISTERS
  logic        rate_write;
  logic [7:0]  width;
  logic [23:0] classify;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        port_open;       // core-side level, kept for probes
  /* verilator lint_on UNUSEDSIGNAL */
  logic        port_ready;
  logic        count_busy;
  logic        count_frame;
  logic        count_discard;
  logic        count_error;
  logic        count_overrun;

  crp_face_regs u_regs (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .gate_n        (core_gate_n),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .port_ready    (port_ready),
    .switching     (switching),
    .count_busy    (count_busy),
    .count_frame   (count_frame),
    .count_discard (count_discard),
    .count_error   (count_error),
    .count_overrun (count_overrun),
    .rate_select   (rate_select),
    .rate_write    (rate_write),
    .rate_change   (rate_change),
    .width         (width),
    .classify      (classify)
  );

  // INGEST
  logic [4:0]  take_select;
  logic        pair_valid;
  logic [15:0] pair_data;
  logic [7:0]  pair_left;
  logic [12:0] pair_index;
  logic        pair_last;
  logic [14:0] line_index;
  logic        line_votes;
  logic [7:0]  pair_width;
  logic        event_push;
  logic        event_start;
  logic        event_row;
  logic        event_end;
  logic        event_discard;
  logic [31:0] event_payload;

  crp_ingest u_ingest (
    .pix_clk        (pix_clk),
    .pix_rst_n      (pix_reset_n),
    .pix_data       (pix_data),
    .pix_valid      (pix_valid),
    .pix_sol        (pix_sol),
    .pix_eof        (pix_eof),
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .pix_rst_seen_n (pix_reset_seen_n),
    .pix_rst_pin_n  (pix_reset_early_n),
    .rate_write     (rate_write),
    .rate_change    (rate_change),
    .switching      (switching),
    .width          (width),
    .classify       (classify),
    .port_open      (port_open),
    .port_ready     (port_ready),
    .count_busy     (count_busy),
    .count_frame    (count_frame),
    .count_discard  (count_discard),
    .count_error    (count_error),
    .count_overrun  (count_overrun),
    .take_select    (take_select),
    .pair_valid     (pair_valid),
    .pair_data      (pair_data),
    .pair_left      (pair_left),
    .pair_index     (pair_index),
    .pair_last      (pair_last),
    .line_index     (line_index),
    .line_votes     (line_votes),
    .pair_width     (pair_width),
    .event_push     (event_push),
    .event_start    (event_start),
    .event_row      (event_row),
    .event_end      (event_end),
    .event_discard  (event_discard),
    .event_payload  (event_payload)
  );

  // LINE BUFFER
  logic [15:0] previous_pair;
  logic [7:0]  previous_left;

  crp_linebuf u_linebuf (
    .clk           (core_clk),
    .take_select   (take_select),
    .pair_valid    (pair_valid),
    .pair_data     (pair_data),
    .pair_index    (pair_index),
    .line_votes    (line_votes),
    .pair_width    (pair_width),
    .previous_pair (previous_pair),
    .previous_left (previous_left)
  );

  // GRADIENT
  logic [3:0] bin_a;
  logic [3:0] weight_a;
  logic [3:0] bin_b;
  logic [3:0] weight_b;

  crp_gradient u_gradient (
    .clk           (core_clk),
    .current_pair  (pair_data),
    .current_left  (pair_left),
    .previous_pair (previous_pair),
    .previous_left (previous_left),
    .bin_a         (bin_a),
    .weight_a      (weight_a),
    .bin_b         (bin_b),
    .weight_b      (weight_b)
  );

  // GRIDS
  logic [GRIDS-1:0]        tile_valid;
  logic [GRIDS-1:0]        tile_taken;
  logic [GRIDS-1:0][255:0] tile_bins;
  logic [GRIDS-1:0][7:0]   tile_col;
  logic [GRIDS-1:0][8:0]   tile_row;

  for (genvar g = 0; g < GRIDS; g++) begin : g_grid
    crp_hist_grid #(
      .GRID (g)
    ) u_grid (
      .clk        (core_clk),
      .rst_n      (core_reset_n),
      .pair_valid (pair_valid),
      .pair_index (pair_index),
      .pair_last  (pair_last),
      .line_index (line_index),
      .line_votes (line_votes),
      .pair_width (pair_width),
      .bin_a      (bin_a),
      .weight_a   (weight_a),
      .bin_b      (bin_b),
      .weight_b   (weight_b),
      .tile_valid (tile_valid[g]),
      .tile_taken (tile_taken[g]),
      .tile_bins  (tile_bins[g]),
      .tile_col   (tile_col[g]),
      .tile_row   (tile_row[g])
    );
  end

  // CLASSIFIER
  logic                 result_valid;
  logic [1:0]           result_kind;
  logic [1:0]           result_grid;
  logic [7:0]           result_col;
  logic [9:0]           result_row;
  logic [CELL_BITS-1:0] result_cell;

  crp_classifier u_classifier (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .tile_valid    (tile_valid),
    .tile_taken    (tile_taken),
    .tile_bins     (tile_bins),
    .tile_col      (tile_col),
    .tile_row      (tile_row),
    .event_push    (event_push),
    .event_start   (event_start),
    .event_row     (event_row),
    .event_end     (event_end),
    .event_discard (event_discard),
    .event_payload (event_payload),
    .result_valid  (result_valid),
    .result_kind   (result_kind),
    .result_grid   (result_grid),
    .result_col    (result_col),
    .result_row    (result_row),
    .result_cell   (result_cell)
  );

  // RESULT PORT
  logic res_valid_q;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n)
      res_valid_q <= 1'b0;
    else
      res_valid_q <= result_valid;
  end

  always_ff @(posedge core_clk) begin
    res_kind <= result_kind;
    res_grid <= result_grid;
    res_col <= result_col;
    res_row <= result_row;
    res_cell <= result_cell;
  end

  assign res_valid = res_valid_q & core_gate_n;

  // PIPELINE DEPTH
  // A pair read from the FIFO in cycle t is a valid pair in cycle t + 2 and
  // sits in the grids' last position stage in cycle t + 7, so its votes reach
  // the accumulators on the 9th edge. Grid 0 has no offset, so every voting
  // pair shows there. The checks wait for the reset port as well, because
  // the synchronized reset is unknown until the port's level has reached it.
  property pair_was_read;
    @(posedge core_clk) disable iff (core_rst_n !== 1'b1 || core_reset_n !== 1'b1)
      pair_valid |-> $past(u_ingest.fifo_read, 2);
  endproperty

  property vote_depth;
    @(posedge core_clk) disable iff (core_rst_n !== 1'b1 || core_reset_n !== 1'b1)
      g_grid[0].u_grid.position[7].vote_b == $past(pair_valid && line_votes, 5);
  endproperty

  property classifier_queue_room;
    @(posedge core_clk) disable iff (core_rst_n !== 1'b1 || core_reset_n !== 1'b1)
      u_classifier.event_push |-> u_classifier.queue_count != 4'(u_classifier.EVENT_DEPTH);
  endproperty

  assert property (pair_was_read);
  assert property (vote_depth);
  assert property (classifier_queue_room);

endmodule
