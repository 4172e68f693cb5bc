// Tile classifier of a face and the ordering of its result events.
module crp_classifier
  import crp_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // FINISHED TILES
  input  logic [GRIDS-1:0]        tile_valid,
  output logic [GRIDS-1:0]        tile_taken,
  input  logic [GRIDS-1:0][255:0] tile_bins,
  input  logic [GRIDS-1:0][7:0]   tile_col,
  input  logic [GRIDS-1:0][8:0]   tile_row,

  // FRAME EVENTS
  input  logic                    event_push,
  input  logic                    event_start,
  input  logic                    event_row,
  input  logic                    event_end,
  input  logic                    event_discard,
  input  logic [31:0]             event_payload,

  // RESULTS
  output logic                    result_valid,
  output logic [1:0]              result_kind,
  output logic [1:0]              result_grid,
  output logic [7:0]              result_col,
  output logic [9:0]              result_row,
  output logic [CELL_BITS-1:0]    result_cell
);

  localparam logic [1:0] KIND_TILE = 2'd0;
  localparam logic [1:0] KIND_ROW = 2'd1;
  localparam logic [1:0] KIND_START = 2'd2;
  localparam logic [1:0] KIND_END = 2'd3;

  // An event leaves the queue only after every pair ahead of it has passed
  // the accumulate stage, so tiles that those pairs finish go out first.
  localparam int EVENT_DELAY = 7;
  localparam int EVENT_DEPTH = 8;

  typedef struct packed {
    logic        start;
    logic        row;
    logic        finish;
    logic        discard;
    logic [31:0] payload;
  } event_t;

  typedef struct packed {
    logic [15:0] value;          // largest bin so far
    logic [15:0] partner;        // the bin 8 away from it
    logic [16:0] pair;           // the sum of both
    logic [3:0]  index;
  } peak_t;

  // EVENT QUEUE
  // Events shift in at entry 0, so a push needs no address decode.
  event_t                 queue [EVENT_DEPTH];
  logic [3:0]             queue_count;
  logic [EVENT_DELAY-1:0] queue_age;
  logic [3:0]             queue_ripe;
  logic                   head_row_sent;
  event_t                 head;
  logic                   send_row;
  logic                   issue_tile;
  logic                   issue_event;
  logic                   pop;

  assign head = queue[queue_count[2:0] - 3'd1];
  assign send_row = head.row & !head_row_sent;
  assign issue_tile = |tile_valid;
  assign issue_event = !issue_tile & (queue_ripe != 4'd0);
  assign pop = issue_event & !(send_row & head.finish);

  always_ff @(posedge clk) begin
    if (event_push) begin
      queue[0] <= '{event_start, event_row, event_end, event_discard, event_payload};
      for (int k = 1; k < EVENT_DEPTH; k++)
        queue[k] <= queue[k - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 4'd0;
      queue_age <= '0;
      queue_ripe <= 4'd0;
      head_row_sent <= 1'b0;
    end else begin
      queue_count <= queue_count + {3'd0, event_push} - {3'd0, pop};
      queue_age <= {queue_age[EVENT_DELAY-2:0], event_push};
      queue_ripe <= queue_ripe + {3'd0, queue_age[EVENT_DELAY-1]} - {3'd0, pop};
      if (issue_event)
        head_row_sent <= send_row & head.finish;
    end
  end

  // ARBITER
  // Lowest grid first. A grid finishes a tile at most every 32 cycles, so
  // every grid is served long before its next tile.
  logic [1:0] grant;

  always_comb begin
    grant = 2'd0;
    for (int g = GRIDS - 1; g >= 0; g--) begin
      if (tile_valid[g])
        grant = 2'(g);
    end
  end

  always_comb begin
    for (int g = 0; g < GRIDS; g++)
      tile_taken[g] = issue_tile & (grant == 2'(g));
  end

  // STAGE 0 ITEM
  logic [1:0]   issue_kind;
  logic [1:0]   issue_grid;
  logic [7:0]   issue_col;
  logic [9:0]   issue_row;
  logic         item_valid [7];
  logic [1:0]   item_kind [7];
  logic [1:0]   item_grid [7];
  logic [7:0]   item_col [7];
  logic [9:0]   item_row [7];
  logic [255:0] item_bins;
  logic [23:0]  next_params;

  always_comb begin
    if (issue_tile) begin
      issue_kind = KIND_TILE;
      issue_grid = grant;
      issue_col = tile_col[grant];
      issue_row = {1'b0, tile_row[grant]};
    end else begin
      issue_kind = send_row ? KIND_ROW : head.finish ? KIND_END : KIND_START;
      issue_grid = 2'd0;
      issue_col = head.start ? head.payload[31:24] : 8'd0;
      issue_row = send_row ? head.payload[9:0] : {9'd0, head.discard};
    end
  end

  always_ff @(posedge clk) begin
    item_bins <= tile_bins[grant];
    if (issue_event && head.start)
      next_params <= head.payload[23:0];
  end

  // STAGES 0 TO 6 ITEM
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 7; s++)
        item_valid[s] <= 1'b0;
    end else begin
      item_valid[0] <= issue_tile | issue_event;
      for (int s = 1; s < 7; s++)
        item_valid[s] <= item_valid[s - 1];
    end
  end

  always_ff @(posedge clk) begin
    item_kind[0] <= issue_kind;
    item_grid[0] <= issue_grid;
    item_col[0] <= issue_col;
    item_row[0] <= issue_row;
    for (int s = 1; s < 7; s++) begin
      item_kind[s] <= item_kind[s - 1];
      item_grid[s] <= item_grid[s - 1];
      item_col[s] <= item_col[s - 1];
      item_row[s] <= item_row[s - 1];
    end
  end

  // STAGE 1 PARTNER BINS
  // Bins k and k + 8 lie 90 degrees apart, so the peak search starts with
  // those pairs and carries the partner of every winner along.
  peak_t peak1 [8];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (item_bins[16 * (k + 8) +: 16] > item_bins[16 * k +: 16]) begin
        peak1[k].value <= item_bins[16 * (k + 8) +: 16];
        peak1[k].partner <= item_bins[16 * k +: 16];
        peak1[k].index <= 4'(k + 8);
      end else begin
        peak1[k].value <= item_bins[16 * k +: 16];
        peak1[k].partner <= item_bins[16 * (k + 8) +: 16];
        peak1[k].index <= 4'(k);
      end
      peak1[k].pair <= {1'b0, item_bins[16 * k +: 16]} + {1'b0, item_bins[16 * (k + 8) +: 16]};
    end
  end

  // STAGES 2 TO 4 PEAK AND TOTAL
  function automatic peak_t larger(peak_t left, peak_t right);
    logic take_right;
    take_right = (right.value > left.value) || (right.value == left.value && right.index < left.index);
    return take_right ? right : left;
  endfunction

  peak_t       peak2 [4];
  peak_t       peak3 [2];
  peak_t       peak4;
  logic [17:0] total2 [4];
  logic [18:0] total3 [2];
  logic [19:0] total4;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      peak2[k] <= larger(peak1[2 * k], peak1[2 * k + 1]);
      total2[k] <= {1'b0, peak1[2 * k].pair} + {1'b0, peak1[2 * k + 1].pair};
    end
    for (int k = 0; k < 2; k++) begin
      peak3[k] <= larger(peak2[2 * k], peak2[2 * k + 1]);
      total3[k] <= {1'b0, total2[2 * k]} + {1'b0, total2[2 * k + 1]};
    end
    peak4 <= larger(peak3[0], peak3[1]);
    total4 <= {1'b0, total3[0]} + {1'b0, total3[1]};
  end

  // STAGES 5 AND 6 THRESHOLDS
  // A start event loads the parameters of its frame as it passes stage 4,
  // so tiles ahead of it keep the parameters of theirs.
  logic [23:0] params;
  logic [15:0] min_total;
  logic [3:0]  bar_num;
  logic [3:0]  mat_num;
  peak_t       peak5;
  peak_t       peak6;
  logic        sparse5;
  logic        sparse6;
  logic [21:0] bar_low;          // T * BAR_NUM[1:0]
  logic [21:0] bar_high;         // T * BAR_NUM[3:2]
  logic [21:0] mat_low;
  logic [21:0] mat_high;
  logic [23:0] bar_limit;
  logic [23:0] mat_limit;

  assign min_total = params[15:0];
  assign bar_num = params[19:16];
  assign mat_num = params[23:20];

  always_ff @(posedge clk) begin
    if (item_valid[4] && item_kind[4] == KIND_START)
      params <= next_params;
  end

  function automatic logic [21:0] times_two_bits(logic [19:0] total, logic [1:0] factor);
    return ({22{factor[0]}} & {2'd0, total}) + ({22{factor[1]}} & {1'b0, total, 1'b0});
  endfunction

  always_ff @(posedge clk) begin
    peak5 <= peak4;
    sparse5 <= total4 < {min_total, 4'd0};
    bar_low <= times_two_bits(total4, bar_num[1:0]);
    bar_high <= times_two_bits(total4, bar_num[3:2]);
    mat_low <= times_two_bits(total4, mat_num[1:0]);
    mat_high <= times_two_bits(total4, mat_num[3:2]);
  end

  always_ff @(posedge clk) begin
    peak6 <= peak5;
    sparse6 <= sparse5;
    bar_limit <= {2'd0, bar_low} + {bar_high, 2'd0};
    mat_limit <= {2'd0, mat_low} + {mat_high, 2'd0};
  end

  // STAGE 7 CLASS AND SCORE
  logic       matrix;
  logic       bar;
  logic [1:0] class_code;
  logic [6:0] peak_kilo;         // peak >> 10
  logic [5:0] score;

  assign matrix = ({5'd0, peak6.value, 3'd0} >= mat_limit) & ({5'd0, peak6.partner, 3'd0} >= mat_limit);
  assign bar = ({5'd0, peak6.value, 3'd0} >= bar_limit);
  assign class_code = sparse6 ? CLASS_NONE : matrix ? CLASS_MATRIX : bar ? CLASS_BAR : CLASS_NONE;
  assign peak_kilo = matrix ? peak6.pair[16:10] : {1'b0, peak6.value[15:10]};
  assign score = (class_code == CLASS_NONE) ? 6'd0 : peak_kilo[6] ? 6'd63 : peak_kilo[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n)
      result_valid <= 1'b0;
    else
      result_valid <= item_valid[6];
  end

  always_ff @(posedge clk) begin
    result_kind <= item_kind[6];
    result_grid <= item_grid[6];
    result_col <= item_col[6];
    result_row <= item_row[6];
    result_cell <= (item_kind[6] == KIND_TILE) ? {class_code, peak6.index, score} : 12'd0;
  end

endmodule
