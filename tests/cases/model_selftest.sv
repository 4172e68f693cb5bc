// Hand-worked cases for the reference model.
/* verilator lint_off WIDTHEXPAND */
module model_selftest;
  import crp_pkg::*;
  import crp_model_pkg::*;

  int failures = 0;

  task automatic expect_equal(string what, logic [127:0] got, logic [127:0] want);
    if (got !== want) begin
      $error("%s: got %0h, expected %0h", what, got, want);
      failures++;
    end
  endtask

  function automatic logic [127:0] header_beat(int face, int frame, int count, int allocated,
                                                bit overflow);
    return {4'd1, 2'(face), 16'(frame), 6'(count), 9'(allocated), overflow, 90'd0};
  endfunction

  function automatic logic [127:0] box_beat(int face, int rank, int index, logic [63:0] entry);
    return {4'd2, 2'(face), 6'(rank), 8'(index), 44'd0, entry};
  endfunction

  function automatic logic [11:0] make_cell(logic [1:0] kind, int angle, int score);
    return {kind, 4'(angle), 6'(score)};
  endfunction

  // Square of value 200 over x and y in 16..47 on a 64 x 64 frame.
  function automatic crp_frame_model run_square(int t_min);
    crp_frame_model model;
    byte unsigned line[];
    model = new(64, t_min, 3, 2);
    line = new[64];
    for (int y = 0; y < 64; y++) begin
      for (int x = 0; x < 64; x++) line[x] = (x >= 16 && x < 48 && y >= 16 && y < 48) ? 200 : 0;
      model.add_line(line);
    end
    return model;
  endfunction

  // Lattice given directly, for the close, the region builder and the sorter.
  function automatic crp_frame_model run_cells(int cols, int rows, logic [11:0] map[]);
    crp_frame_model model;
    model = new(64, 256, 3, 2);
    model.lattice_cols = cols;
    model.lattice_rows = rows;
    for (int n = 0; n < cols * rows; n++) model.cells.push_back(map[n]);
    model.finish_cells(0, 0);
    return model;
  endfunction

  initial begin
    crp_frame_model model;
    byte unsigned line[];
    logic [11:0] map[];
    int want_bins[16];
    int score, index;

    // SQUARE
    // Edges cast 62 votes in bins 0 and 8 and two corners in each of bins 4 and 12, all of weight 15.
    model = run_square(16);
    model.finish(1, 7);
    want_bins = '{930, 0, 0, 0, 30, 0, 0, 0, 930, 0, 0, 0, 30, 0, 0, 0};
    for (int k = 0; k < 16; k++) expect_equal($sformatf("square bin %0d", k), model.hist[0][0][k], want_bins[k]);
    expect_equal("square tiles", {model.tile_count[0], model.tile_count[1], model.tile_count[2],
                                  model.tile_count[3]}, {32'd1, 32'd0, 32'd0, 32'd0});
    expect_equal("square lattice", {model.lattice_cols, model.lattice_rows}, {32'd1, 32'd1});
    expect_equal("square cell", model.cells[0], make_cell(CLASS_MATRIX, 0, 1));
    expect_equal("square beats", model.beats.size(), 2);
    expect_equal("square header", model.beats[0], header_beat(1, 7, 1, 1, 0));
    expect_equal("square box", model.beats[1], box_beat(1, 0, 0, pack_entry(0, 0, 0, 0, 1, 2, 1, 0)));

    // T = 1920 is below 16 * 256.
    model = run_square(256);
    model.finish(3, 70000);
    expect_equal("dim square cell", model.cells[0], 12'd0);
    expect_equal("dim square beats", model.beats.size(), 1);
    expect_equal("dim square header", model.beats[0], header_beat(3, 70000 % 65536, 0, 0, 0));

    // DIAGONAL STRIPES
    // Stripes 4 pixels wide along x + y. A window votes when (x + y) mod 4 is 0 or 3,
    // which is 1985 of the 63 x 63 windows, all in bin 4 with weight 15.
    model = new(64, 256, 3, 2);
    line = new[64];
    for (int y = 0; y < 64; y++) begin
      for (int x = 0; x < 64; x++) line[x] = (((x + y) >> 2) & 1) != 0 ? 255 : 0;
      model.add_line(line);
    end
    model.finish(2, 1);
    expect_equal("stripes bin 4", model.hist[0][0][4], 29775);
    expect_equal("stripes cell", model.cells[0], make_cell(CLASS_BAR, 4, 29));
    expect_equal("stripes header", model.beats[0], header_beat(2, 1, 1, 1, 0));
    expect_equal("stripes box", model.beats[1], box_beat(2, 0, 0, pack_entry(0, 0, 0, 0, 29, 1, 29, 4)));

    // GRID GEOMETRY
    model = new(128, 256, 3, 2);
    line = new[128];
    for (int y = 0; y < 96; y++) model.add_line(line);
    model.finish(0, 0);
    expect_equal("128 x 96 tiles", {model.tile_count[0], model.tile_count[1], model.tile_count[2],
                                    model.tile_count[3]}, {32'd2, 32'd1, 32'd2, 32'd1});
    expect_equal("128 x 96 lattice", {model.lattice_cols, model.lattice_rows}, {32'd3, 32'd2});

    model = new(128, 256, 3, 2);
    for (int y = 0; y < 63; y++) model.add_line(line);
    model.finish(0, 0);
    expect_equal("128 x 63 tiles", model.tile_count[0] + model.tile_count[1], 0);
    expect_equal("128 x 63 rows", model.lattice_rows, 0);
    expect_equal("128 x 63 header", model.beats[0], header_beat(0, 0, 0, 0, 0));

    // MERGE
    // Columns 0 and 4 start entries 0 and 1, which meet in the bottom row at (3, 3).
    map = new[20];
    foreach (map[n]) map[n] = 12'd0;
    for (int j = 0; j < 3; j++) begin
      map[j * 5] = make_cell(CLASS_BAR, 0, 1);
      map[j * 5 + 4] = make_cell(CLASS_BAR, 0, 1);
    end
    for (int i = 0; i < 5; i++) map[15 + i] = make_cell(CLASS_BAR, 0, 1);
    map[0] = make_cell(CLASS_BAR, 5, 10);
    map[4] = make_cell(CLASS_MATRIX, 3, 20);
    map[14] = make_cell(CLASS_BAR, 1, 20);
    model = run_cells(5, 4, map);
    foreach (map[n]) expect_equal($sformatf("merge closed %0d", n), model.closed[n], map[n][11:10] != 0);
    expect_equal("merge allocated", model.allocated, 2);
    expect_equal("merge live", {model.live[0], model.live[1]}, 2'b10);
    expect_equal("merge entry 0", model.entries[0], pack_entry(0, 4, 0, 3, 58, 3, 20, 1));
    expect_equal("merge entry 1", model.entries[1], pack_entry(4, 4, 0, 2, 41, 3, 20, 1));
    expect_equal("merge header", model.beats[0], header_beat(0, 0, 1, 2, 0));

    // CLOSE
    // The gap at (1, 0) is closed and joins the two cells, adding extent only.
    map = new[3];
    map = '{make_cell(CLASS_BAR, 9, 4), 12'd0, make_cell(CLASS_BAR, 2, 4)};
    model = run_cells(3, 1, map);
    expect_equal("close map", {model.closed[0], model.closed[1], model.closed[2]}, 3'b111);
    expect_equal("close entry", model.entries[0], pack_entry(0, 2, 0, 0, 8, 1, 4, 2));

    // SATURATION
    map = new[270];
    foreach (map[n]) map[n] = make_cell(CLASS_MATRIX, 7, 63);
    model = run_cells(30, 9, map);
    expect_equal("saturated entry", model.entries[0], pack_entry(0, 29, 0, 8, 16383, 2, 63, 7));

    // OVERFLOW
    // 21 x 15 lone cells 4 columns and 5 rows apart, scored by raster index mod 50.
    // Index 256 is (16, 60). (12, 61) then still joins entry 255, and (16, 61) is left out.
    map = new[81 * 71];
    foreach (map[n]) map[n] = 12'd0;
    for (int n = 0; n < 315; n++) map[(n / 21) * 5 * 81 + (n % 21) * 4] = make_cell(CLASS_BAR, 0, n % 50);
    map[61 * 81 + 12] = make_cell(CLASS_BAR, 0, 0);
    map[61 * 81 + 16] = make_cell(CLASS_BAR, 0, 0);
    model = run_cells(81, 71, map);
    expect_equal("overflow allocated", model.allocated, 256);
    expect_equal("overflow cells", model.overflow_cells, 60);
    expect_equal("overflow entry 255", model.entries[255], pack_entry(12, 12, 60, 61, 5, 1, 5, 0));
    expect_equal("overflow beats", model.beats.size(), 33);
    expect_equal("overflow header", model.beats[0], header_beat(0, 0, 32, 256, 1));
    for (int rank = 0; rank < 32; rank++) begin
      score = 49 - rank / 5;
      index = score + 50 * (rank % 5);
      expect_equal($sformatf("overflow rank %0d", rank), model.beats[rank + 1],
                   box_beat(0, rank, index, pack_entry((index % 21) * 4, (index % 21) * 4,
                                                       (index / 21) * 5, (index / 21) * 5,
                                                       score, 1, score, 0)));
    end

    // READ REPLY
    expect_equal("reply", crp_reply_beat(4, 8'h00, 8'h5a, 32'h4352_5001),
                 {4'd3, 4'd4, 8'h00, 8'h5a, 72'd0, 32'h4352_5001});

    if (failures == 0) $display("model_selftest PASS");
    else $display("model_selftest FAIL, %0d mismatches", failures);
    $finish;
  end

endmodule
