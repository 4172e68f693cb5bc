// Orientation histograms of one tile grid, two votes a cycle.
module crp_hist_grid
#(
  parameter int GRID = 0
) (
  input  logic         clk,
  input  logic         rst_n,

  // PAIR POSITION, STAGE 2
  input  logic         pair_valid,
  input  logic [12:0]  pair_index,
  input  logic         pair_last,
  input  logic [14:0]  line_index,
  input  logic         line_votes,
  input  logic [7:0]   pair_width,

  // VOTES, STAGE 6
  input  logic [3:0]   bin_a,         // pixel 2m - 1
  input  logic [3:0]   weight_a,
  input  logic [3:0]   bin_b,         // pixel 2m
  input  logic [3:0]   weight_b,

  // FINISHED TILES
  output logic         tile_valid,
  input  logic         tile_taken,
  output logic [255:0] tile_bins,
  output logic [7:0]   tile_col,
  output logic [8:0]   tile_row
);

  localparam logic [13:0] PAIR_OFFSET = 14'(16 * (GRID % 2));
  localparam logic [15:0] LINE_OFFSET = 16'(32 * (GRID / 2));
  localparam logic [8:0]  TILES_SHORT = 9'(GRID % 2);   // tiles per line are WIDTH + 1 less this

  typedef struct packed {
    logic       vote_a;
    logic       vote_b;
    logic       start;        // vote b opens a counted tile
    logic       finish;       // a counted tile closes with this pair
    logic       finish_b;     // ... and vote b is its last
    logic       zero_start;
    logic       forward;
    logic       last_line;
    logic       tile_last;
    logic [7:0] tile_x;
    logic [8:0] tile_y;
  } position_t;

  // STAGE 3 POSITION
  logic        position_valid;
  logic [12:0] position_index;
  logic        position_last;
  logic [14:0] position_line;
  logic        position_votes;
  logic [7:0]  position_width;

  always_ff @(posedge clk) begin
    if (!rst_n)
      position_valid <= 1'b0;
    else
      position_valid <= pair_valid;
  end

  always_ff @(posedge clk) begin
    position_index <= pair_index;
    position_last <= pair_last;
    position_line <= line_index;
    position_votes <= line_votes;
    position_width <= pair_width;
  end

  // STAGE 4 TILE GEOMETRY
  logic [13:0] column;          // pair index from the grid's left edge
  logic [15:0] row;             // line from the grid's top edge
  logic [8:0]  tile_count;
  logic [8:0]  tile_x;
  logic [4:0]  phase;
  logic        counted_line;
  logic        inside_a;
  logic        inside_b;
  position_t   geometry;
  position_t   position [4:7];

  assign column = {1'b0, position_index} - PAIR_OFFSET;
  assign row = {1'b0, position_line} - LINE_OFFSET;
  assign tile_count = {1'b0, position_width} + 9'd1 - TILES_SHORT;
  assign tile_x = {1'b0, column[12:5]};
  assign phase = column[4:0];
  assign counted_line = position_valid & position_votes & !row[15];

  // At phase 0 vote a is the last pixel of the previous tile. Line 0 casts no
  // votes, so a tile row that begins there starts from zero on line 1.
  assign inside_b = !column[13] & (tile_x < tile_count);
  assign inside_a = !column[13] & (column != 14'd0) & ((phase == 5'd0) ? (tile_x <= tile_count) : inside_b);

  always_comb begin
    geometry.vote_a = counted_line & inside_a;
    geometry.vote_b = counted_line & inside_b;
    geometry.start = counted_line & inside_b & (phase == 5'd0);
    geometry.finish_b = counted_line & inside_b & position_last & (phase == 5'd31);
    geometry.finish = (counted_line & inside_a & (phase == 5'd0)) | geometry.finish_b;
    geometry.zero_start = (row[5:0] == 6'd0) | (position_line == 15'd1);
    geometry.forward = (tile_count == 9'd1);
    geometry.last_line = (row[5:0] == 6'd63);
    geometry.tile_last = (tile_x + 9'd1 == tile_count);
    geometry.tile_x = tile_x[7:0];
    geometry.tile_y = row[14:6];
  end

  // STAGES 4 TO 7
  always_ff @(posedge clk) begin
    position[4] <= geometry;
    position[5] <= position[4];
    position[6] <= position[5];
    position[7] <= position[6];
  end

  // STAGE 7 VOTES
  logic [3:0] vote_bin_a;
  logic [3:0] vote_weight_a;
  logic [3:0] vote_bin_b;
  logic [3:0] vote_weight_b;

  always_ff @(posedge clk) begin
    vote_bin_a <= bin_a;
    vote_weight_a <= weight_a;
    vote_bin_b <= bin_b;
    vote_weight_b <= weight_b;
  end

  // STAGE 8 PER-BIN INCREMENTS
  logic [3:0]  increment_a [16];
  logic [3:0]  increment_b [16];
  logic [4:0]  loop_increment [16];     // into the current tile
  logic [4:0]  finish_increment [16];   // into the tile that closes
  logic        start;
  logic        finish;
  logic [15:0] keep;                    // one copy a bin, to keep the loop's select fanout low
  logic [15:0] load_memory;
  logic [15:0] load_forward;
  logic        last_line;
  logic        tile_last;
  logic [7:0]  start_tile;
  logic [8:0]  start_row;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      increment_a[k] = (position[7].vote_a && vote_bin_a == 4'(k)) ? vote_weight_a : 4'd0;
      increment_b[k] = (position[7].vote_b && vote_bin_b == 4'(k)) ? vote_weight_b : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++) begin
      loop_increment[k] <= (position[7].start ? 5'd0 : {1'b0, increment_a[k]}) + {1'b0, increment_b[k]};
      finish_increment[k] <= {1'b0, increment_a[k]} + (position[7].finish_b ? {1'b0, increment_b[k]} : 5'd0);
    end
  end

  always_ff @(posedge clk) begin
    start <= position[7].start;
    finish <= position[7].finish;
    keep <= {16{!position[7].start}};
    load_memory <= {16{position[7].start & !position[7].zero_start & !position[7].forward}};
    load_forward <= {16{position[7].start & !position[7].zero_start & position[7].forward}};
    last_line <= position[7].last_line;
    tile_last <= position[7].tile_last;
    start_tile <= position[7].tile_x;
    start_row <= position[7].tile_y;
  end

  // STAGE 9 ACCUMULATE
  logic [15:0]  accumulator [16];
  logic [15:0]  finished [16];
  logic [15:0]  memory_bins [16];
  logic [15:0]  operand [16];
  logic [7:0]   current_tile;
  logic [7:0]   finished_tile;
  logic [8:0]   finished_row;

  // The upper 11 bits are incremented beside the low 5-bit sum and picked by
  // its carry, so the loop does not wait for a 16-bit carry chain.
  function automatic logic [15:0] saturating_add(logic [15:0] value, logic [4:0] increment);
    logic [5:0]  low;
    logic [10:0] high_next;
    low = {1'b0, value[4:0]} + {1'b0, increment};
    high_next = value[15:5] + 11'd1;
    if (!low[5])
      return {value[15:5], low[4:0]};
    else if (&value[15:5])
      return 16'hffff;
    else
      return {high_next, low[4:0]};
  endfunction

  // A line with a single tile continues from the finished register, which
  // the write-back has not reached the SRAM for yet.
  always_comb begin
    for (int k = 0; k < 16; k++)
      operand[k] = ({16{keep[k]}} & accumulator[k]) | ({16{load_memory[k]}} & memory_bins[k]) | ({16{load_forward[k]}} & finished[k]);
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++)
      accumulator[k] <= saturating_add(operand[k], loop_increment[k]);
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      for (int k = 0; k < 16; k++)
        finished[k] <= saturating_add(accumulator[k], finish_increment[k]);
      finished_tile <= current_tile;
      finished_row <= start_row;
    end
    if (start)
      current_tile <= start_tile;
  end

  // TILE ROW SRAM
  logic         writeback;
  logic         writeback_clear;
  logic         preload_step;
  logic         preload;
  logic [7:0]   preload_tile;
  logic         sram_request;
  logic [7:0]   sram_address;
  logic [127:0] sram_write_low;
  logic [127:0] sram_write_high;
  logic [127:0] sram_read_low;
  logic [127:0] sram_read_high;

  // The last line of a tile row passes the tile to the classifier and
  // clears its word.
  always_ff @(posedge clk) begin
    writeback <= finish;
    writeback_clear <= finish & last_line;
    preload_step <= start;
    preload <= preload_step;
    if (start)
      preload_tile <= tile_last ? 8'd0 : start_tile + 8'd1;
  end

  assign sram_request = writeback | preload;
  assign sram_address = writeback ? finished_tile : preload_tile;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      sram_write_low[16 * k +: 16] = writeback_clear ? 16'd0 : finished[k];
      sram_write_high[16 * k +: 16] = writeback_clear ? 16'd0 : finished[k + 8];
      memory_bins[k] = sram_read_low[16 * k +: 16];
      memory_bins[k + 8] = sram_read_high[16 * k +: 16];
    end
  end

  crp_sram_256x128 u_sram_lo (
    .clk        (clk),
    .request    (sram_request),
    .write      (writeback),
    .address    (sram_address),
    .write_data (sram_write_low),
    .read_data  (sram_read_low)
  );

  crp_sram_256x128 u_sram_hi (
    .clk        (clk),
    .request    (sram_request),
    .write      (writeback),
    .address    (sram_address),
    .write_data (sram_write_high),
    .read_data  (sram_read_high)
  );

  // FINISHED TILE
  always_ff @(posedge clk) begin
    if (!rst_n)
      tile_valid <= 1'b0;
    else if (finish && last_line)
      tile_valid <= 1'b1;
    else if (tile_taken)
      tile_valid <= 1'b0;
  end

  always_comb begin
    for (int k = 0; k < 16; k++)
      tile_bins[16 * k +: 16] = finished[k];
  end

  assign tile_col = finished_tile;
  assign tile_row = finished_row;

endmodule
