// Reference model of one face's frame, from pixels to the box packet.
package crp_model_pkg;

  import crp_pkg::*;

  // BIN BOUNDARIES
  localparam int BOUND_C[16] = '{0, 1004, 946, 851, 724, 569, 392, 200,
                                 0, -200, -392, -569, -724, -851, -946, -1004};
  localparam int BOUND_S[16] = '{0, 200, 392, 569, 724, 851, 946, 1004,
                                 1024, 1004, 946, 851, 724, 569, 392, 200};

  localparam int BIN_MAX = 65535;
  localparam int BOX_SCORE_MAX = 16383;

  // BEAT TYPES
  localparam logic [3:0] BEAT_HEADER = 4'd1;
  localparam logic [3:0] BEAT_BOX = 4'd2;
  localparam logic [3:0] BEAT_REPLY = 4'd3;

  function automatic int orient_bin(int gx, int gy);
    int count;
    count = 0;
    for (int k = 1; k < 16; k++)
      if (gy * BOUND_C[k] - gx * BOUND_S[k] >= 0) count++;
    return count;
  endfunction

  function automatic logic [63:0] pack_entry(int xmin, int xmax, int ymin, int ymax,
                                             int score, int kinds, int best, int angle);
    return {4'(angle), 6'(best), 2'(kinds), 14'(score),
            10'(ymax), 10'(ymin), 9'(xmax), 9'(xmin)};
  endfunction

  function automatic logic [127:0] crp_reply_beat(int target, int address, int tag,
                                                  logic [31:0] data);
    return {BEAT_REPLY, 4'(target), 8'(address), 8'(tag), 72'd0, data};
  endfunction

  class crp_frame_model;

    // RESULTS
    logic [127:0] beats[$];
    int allocated;
    int overflow_cells;
    int lattice_cols, lattice_rows;
    logic [11:0] cells[$];
    bit closed[$];
    logic [63:0] entries[$];
    bit live[$];
    int tile_count[4];

    // FRAME SETTINGS
    int width;
    int t_min, bar_num, mat_num;
    int lines;                              // lines taken so far
    int grid_tiles[4];                      // counted tiles in a row of each grid

    // PIXEL STATE
    byte unsigned prev_line[MAX_WIDTH];
    int hist[4][MAX_TILES][16];
    logic [11:0] tile_cells[int];           // key from tile_key()

    // BOX TABLE
    int ent_xmin[BOX_ENTRIES], ent_xmax[BOX_ENTRIES];
    int ent_ymin[BOX_ENTRIES], ent_ymax[BOX_ENTRIES];
    int ent_score[BOX_ENTRIES], ent_kinds[BOX_ENTRIES];
    int ent_best[BOX_ENTRIES], ent_angle[BOX_ENTRIES];
    bit ent_has_set[BOX_ENTRIES];           // holds a set cell, so best and angle are valid
    int ent_parent[BOX_ENTRIES];

    function new(int width, int t_min, int bar_num, int mat_num);
      this.width = width;
      this.t_min = t_min;
      this.bar_num = bar_num;
      this.mat_num = mat_num;
      lines = 0;
      allocated = 0;
      overflow_cells = 0;
      lattice_cols = 0;
      lattice_rows = 0;
      for (int g = 0; g < 4; g++) begin
        tile_count[g] = 0;
        grid_tiles[g] = 0;
        if (g < GRIDS) grid_tiles[g] = (g % 2 == 0) ? width / 64 : width / 64 - 1;
      end
    endfunction

    static function int tile_key(int grid, int tx, int ty);
      return (grid * 1024 + ty) * 256 + tx;
    endfunction

    // Cell of a counted tile, 0 for a tile that was never finished.
    function logic [11:0] tile_cell(int grid, int tx, int ty);
      int key;
      key = tile_key(grid, tx, ty);
      if (tile_cells.exists(key)) return tile_cells[key];
      return 12'd0;
    endfunction

    // CLASSIFIER
    function logic [11:0] classify(int grid, int tx);
      int total, m1, m2, peak, score;
      logic [1:0] kind;
      total = 0;
      m1 = 0;
      for (int k = 0; k < 16; k++) begin
        total += hist[grid][tx][k];
        if (hist[grid][tx][k] > hist[grid][tx][m1]) m1 = k;
      end
      m2 = (m1 + 8) % 16;

      kind = CLASS_NONE;
      peak = 0;
      if (total >= 16 * t_min) begin
        if (8 * hist[grid][tx][m1] >= total * mat_num &&
            8 * hist[grid][tx][m2] >= total * mat_num) begin
          kind = CLASS_MATRIX;
          peak = hist[grid][tx][m1] + hist[grid][tx][m2];
        end else if (8 * hist[grid][tx][m1] >= total * bar_num) begin
          kind = CLASS_BAR;
          peak = hist[grid][tx][m1];
        end
      end
      score = peak >> 10;
      if (score > 63) score = 63;
      return {kind, 4'(m1), 6'(score)};
    endfunction

    function void add_line(byte unsigned line[]);
      int y, a, b, c, d, gx, gy, weight, bin, tx;
      int row_line[4];                      // line within the grid's tile row, -1 above its first row

      y = lines;

      // TILE ROW START
      for (int g = 0; g < GRIDS; g++) begin
        row_line[g] = (y >= 32 * (g / 2)) ? (y - 32 * (g / 2)) % 64 : -1;
        if (row_line[g] == 0)
          for (int t = 0; t < grid_tiles[g]; t++)
            for (int k = 0; k < 16; k++) hist[g][t][k] = 0;
      end

      // VOTES
      if (y > 0) begin
        for (int x = 0; x < width - 1; x++) begin
          a = int'(prev_line[x]);
          b = int'(prev_line[x + 1]);
          c = int'(line[x]);
          d = int'(line[x + 1]);
          gx = (b + d) - (a + c);
          gy = (c + d) - (a + b);
          if (gy < 0 || (gy == 0 && gx < 0)) begin
            gx = -gx;
            gy = -gy;
          end
          weight = ((gx < 0 ? -gx : gx) + gy) >> 3;
          if (weight > 15) weight = 15;
          if (weight == 0) continue;
          bin = orient_bin(gx, gy);
          for (int g = 0; g < GRIDS; g++) begin
            if (row_line[g] < 0 || x < 32 * (g % 2)) continue;
            tx = (x - 32 * (g % 2)) >> 6;
            if (tx >= grid_tiles[g]) continue;
            hist[g][tx][bin] += weight;
            if (hist[g][tx][bin] > BIN_MAX) hist[g][tx][bin] = BIN_MAX;
          end
        end
      end

      // TILE ROW END
      for (int g = 0; g < GRIDS; g++) begin
        if (row_line[g] != 63) continue;
        for (int t = 0; t < grid_tiles[g]; t++) begin
          tile_cells[tile_key(g, t, (y - 32 * (g / 2)) / 64)] = classify(g, t);
          tile_count[g]++;
        end
      end

      for (int x = 0; x < width; x++) prev_line[x] = line[x];
      lines++;
    endfunction

    // LATTICE
    function void build_lattice();
      bit half_x, half_y;
      int grid, tx, ty;
      half_x = GRIDS >= 2;
      half_y = GRIDS >= 3;
      lattice_cols = half_x ? width / 32 - 1 : width / 64;
      if (lines < 64) lattice_rows = 0;
      else lattice_rows = half_y ? (lines - 64) / 32 + 1 : (lines - 64) / 64 + 1;

      cells.delete();
      for (int j = 0; j < lattice_rows; j++)
        for (int i = 0; i < lattice_cols; i++) begin
          grid = (half_y ? (j % 2) * 2 : 0) + (half_x ? i % 2 : 0);
          tx = half_x ? i / 2 : i;
          ty = half_y ? j / 2 : j;
          cells.push_back(grid < GRIDS ? tile_cell(grid, tx, ty) : 12'd0);
        end
    endfunction

    function void finish(int face, int frame_number);
      build_lattice();
      finish_cells(face, frame_number);
    endfunction

    // Everything after the lattice, from cells, lattice_cols and lattice_rows as set.
    function void finish_cells(int face, int frame_number);
      close_map();
      build_regions();
      make_packet(face, frame_number);
    endfunction

    // CLOSE
    function void close_map();
      bit dilated[];
      bit any_set, all_set;
      int cols, rows;
      cols = lattice_cols;
      rows = lattice_rows;
      dilated = new[cols * rows];

      for (int j = 0; j < rows; j++)
        for (int i = 0; i < cols; i++) begin
          any_set = 0;
          for (int dj = -1; dj <= 1; dj++)
            for (int di = -1; di <= 1; di++)
              if (i + di >= 0 && i + di < cols && j + dj >= 0 && j + dj < rows &&
                  cells[(j + dj) * cols + i + di][11:10] != CLASS_NONE)
                any_set = 1;
          dilated[j * cols + i] = any_set;
        end

      closed.delete();
      for (int j = 0; j < rows; j++)
        for (int i = 0; i < cols; i++) begin
          all_set = 1;
          for (int dj = -1; dj <= 1; dj++)
            for (int di = -1; di <= 1; di++)
              if (i + di >= 0 && i + di < cols && j + dj >= 0 && j + dj < rows &&
                  !dilated[(j + dj) * cols + i + di])
                all_set = 0;
          closed.push_back(all_set);
        end
    endfunction

    // REGION BUILDER
    function int root(int entry);
      while (ent_parent[entry] != entry) entry = ent_parent[entry];
      return entry;
    endfunction

    function logic [63:0] entry_word(int n);
      return pack_entry(ent_xmin[n], ent_xmax[n], ent_ymin[n], ent_ymax[n],
                        ent_score[n], ent_kinds[n], ent_best[n], ent_angle[n]);
    endfunction

    function void add_set_cell(int n, logic [11:0] result);
      int score, angle;
      score = int'(result[5:0]);
      angle = int'(result[9:6]);
      ent_score[n] += score;
      if (ent_score[n] > BOX_SCORE_MAX) ent_score[n] = BOX_SCORE_MAX;
      if (result[11:10] == CLASS_BAR) ent_kinds[n] |= 1;
      if (result[11:10] == CLASS_MATRIX) ent_kinds[n] |= 2;
      if (!ent_has_set[n] || score > ent_best[n]) begin
        ent_best[n] = score;
        ent_angle[n] = angle;
      end else if (score == ent_best[n] && angle < ent_angle[n]) begin
        ent_angle[n] = angle;
      end
      ent_has_set[n] = 1;
    endfunction

    // Folds the higher entry into the lower one. The higher one keeps its word of this moment.
    function void merge(int low, int high);
      entries[high] = entry_word(high);
      live[high] = 0;
      ent_parent[high] = low;
      if (ent_xmin[high] < ent_xmin[low]) ent_xmin[low] = ent_xmin[high];
      if (ent_xmax[high] > ent_xmax[low]) ent_xmax[low] = ent_xmax[high];
      if (ent_ymin[high] < ent_ymin[low]) ent_ymin[low] = ent_ymin[high];
      if (ent_ymax[high] > ent_ymax[low]) ent_ymax[low] = ent_ymax[high];
      ent_score[low] += ent_score[high];
      if (ent_score[low] > BOX_SCORE_MAX) ent_score[low] = BOX_SCORE_MAX;
      ent_kinds[low] |= ent_kinds[high];
      if (ent_has_set[high]) begin
        if (!ent_has_set[low] || ent_best[high] > ent_best[low]) begin
          ent_best[low] = ent_best[high];
          ent_angle[low] = ent_angle[high];
        end else if (ent_best[high] == ent_best[low] && ent_angle[high] < ent_angle[low]) begin
          ent_angle[low] = ent_angle[high];
        end
        ent_has_set[low] = 1;
      end
    endfunction

    function void build_regions();
      int label[];                          // entry a cell joined, -1 if none
      int cols, rows, target, found, ni, nj, here;
      int near_i[4], near_j[4];
      cols = lattice_cols;
      rows = lattice_rows;
      label = new[cols * rows];
      allocated = 0;
      overflow_cells = 0;
      entries.delete();
      live.delete();

      for (int j = 0; j < rows; j++)
        for (int i = 0; i < cols; i++) begin
          here = j * cols + i;
          label[here] = -1;
          if (!closed[here]) continue;

          // neighbours: left, up-left, up, up-right
          near_i = '{i - 1, i - 1, i, i + 1};
          near_j = '{j, j - 1, j - 1, j - 1};
          target = -1;
          for (int n = 0; n < 4; n++) begin
            ni = near_i[n];
            nj = near_j[n];
            if (ni < 0 || ni >= cols || nj < 0) continue;
            if (label[nj * cols + ni] < 0) continue;
            found = root(label[nj * cols + ni]);
            if (target < 0) target = found;
            else if (found < target) begin
              merge(found, target);
              target = found;
            end else if (found > target) begin
              merge(target, found);
            end
          end

          // new region
          if (target < 0) begin
            if (allocated == BOX_ENTRIES) begin
              overflow_cells++;
              continue;
            end
            target = allocated++;
            ent_parent[target] = target;
            ent_xmin[target] = i;
            ent_xmax[target] = i;
            ent_ymin[target] = j;
            ent_ymax[target] = j;
            ent_score[target] = 0;
            ent_kinds[target] = 0;
            ent_best[target] = 0;
            ent_angle[target] = 0;
            ent_has_set[target] = 0;
            entries.push_back(64'd0);
            live.push_back(1);
          end

          if (i < ent_xmin[target]) ent_xmin[target] = i;
          if (i > ent_xmax[target]) ent_xmax[target] = i;
          if (j < ent_ymin[target]) ent_ymin[target] = j;
          if (j > ent_ymax[target]) ent_ymax[target] = j;
          if (cells[here][11:10] != CLASS_NONE) add_set_cell(target, cells[here]);
          label[here] = target;
        end

      for (int n = 0; n < allocated; n++)
        if (live[n]) entries[n] = entry_word(n);
    endfunction

    // SORTER AND PACKET
    function void make_packet(int face, int frame_number);
      bit taken[BOX_ENTRIES];
      int order[$];
      int pick;

      for (int n = 0; n < BOX_ENTRIES; n++) taken[n] = 0;
      for (int rank = 0; rank < BOXES_KEPT; rank++) begin
        pick = -1;
        for (int n = 0; n < allocated; n++)
          if (live[n] && !taken[n] && (pick < 0 || ent_score[n] > ent_score[pick])) pick = n;
        if (pick < 0) break;
        taken[pick] = 1;
        order.push_back(pick);
      end

      beats.delete();
      beats.push_back({BEAT_HEADER, 2'(face), 16'(frame_number), 6'(order.size()),
                       9'(allocated), overflow_cells > 0, 90'd0});
      for (int rank = 0; rank < order.size(); rank++)
        beats.push_back({BEAT_BOX, 2'(face), 6'(rank), 8'(order[rank]), 44'd0,
                         entries[order[rank]]});
    endfunction

  endclass

endpackage
