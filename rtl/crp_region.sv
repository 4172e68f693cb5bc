// Region builder of one face, with its box table in a 256x64 macro.
module crp_region
  import crp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // CLOSE
  input  logic                   req_valid,
  input  logic [1:0]             req_kind,
  input  logic                   req_closed,
  input  logic [CELL_BITS-1:0]   req_cell,
  input  logic [CELL_X_BITS-1:0] req_col,
  input  logic [CELL_Y_BITS-1:0] req_row,
  input  logic [8:0]             req_above_left,
  input  logic [8:0]             req_above,
  input  logic [8:0]             req_above_right,
  input  logic [15:0]            req_frame,
  output logic                   ack,
  output logic [8:0]             ack_label,

  // SORTER
  output logic                   table_ready,
  output logic [8:0]             table_count,
  output logic                   table_overflow,
  output logic [15:0]            table_frame,
  input  logic                   take,
  input  logic                   read_valid,
  input  logic [7:0]             read_index,
  output logic                   entry_valid,
  output logic [63:0]            entry_data,
  output logic                   entry_live,
  input  logic                   table_release,

  // COUNTERS
  output logic                   drop_pulse,
  output logic                   overflow_pulse
);

  localparam int SRAM_LATENCY = 3;          // wrapper input to registered output

  localparam logic [1:0] REQ_CELL = 2'd0;
  localparam logic [1:0] REQ_START = 2'd1;
  localparam logic [1:0] REQ_END = 2'd2;
  localparam logic [1:0] REQ_ABORT = 2'd3;

  // An entry merged away keeps xmin at all ones, which no column reaches, and
  // the entry it was merged into in the xmax field.
  localparam logic [8:0] DEAD_MARK = '1;

  typedef struct packed {
    logic [3:0]  angle;
    logic [5:0]  best;
    logic [1:0]  kinds;
    logic [13:0] score;
    logic [9:0]  ymax;
    logic [9:0]  ymin;
    logic [8:0]  xmax;
    logic [8:0]  xmin;
  } entry_t;

  typedef enum logic [4:0] {
    R_IDLE,
    R_RESOLVE,
    R_CHASE,
    R_STEP,
    R_SHORTCUT,
    R_NEXT,
    R_ORDER,
    R_DECIDE,
    R_GATE,
    R_GATE_DROP,
    R_ALLOCATE,
    R_CLAIM,
    R_FETCH,
    R_FETCH_WAIT,
    R_FETCH_LOAD,
    R_SETTLE,
    R_MERGE,
    R_MERGE_WAIT,
    R_MERGE_HOLD,
    R_MERGE_LOAD,
    R_BURY,
    R_UPDATE,
    R_END,
    R_GATE_END,
    R_END_DROP,
    R_PUBLISH
  } state_t;

  // The score sum is built apart from combine.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic entry_t combine(input entry_t a, input entry_t b);
    combine.xmin = a.xmin < b.xmin ? a.xmin : b.xmin;
    combine.xmax = a.xmax > b.xmax ? a.xmax : b.xmax;
    combine.ymin = a.ymin < b.ymin ? a.ymin : b.ymin;
    combine.ymax = a.ymax > b.ymax ? a.ymax : b.ymax;
    combine.score = '0;
    combine.kinds = a.kinds | b.kinds;
    if (b.kinds == '0 || (a.kinds != '0 && (a.best > b.best
        || (a.best == b.best && a.angle <= b.angle)))) begin
      combine.best = a.best;
      combine.angle = a.angle;
    end else begin
      combine.best = b.best;
      combine.angle = b.angle;
    end
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [63:0] dead_entry(input logic [7:0] parent);
    dead_entry = {47'd0, parent, DEAD_MARK};
  endfunction

  // FRAME STATE
  logic [8:0]             count;            // entries allocated
  logic                   overflow;
  logic                   left_valid;       // left neighbour belongs to the cached entry
  logic                   cache_valid;
  logic [7:0]             cache_index;
  entry_t                 cache;
  logic                   table_taken;
  logic                   take_accepted;    // take came while table_ready was high

  // TABLE MACRO
  logic                   own_ce;
  logic                   own_we;
  logic [7:0]             own_addr;
  logic                   own_dead;         // write a merged-away marker, not the cache
  logic [7:0]             own_parent;
  logic                   sorter_read;
  logic [7:0]             sorter_index;
  logic [63:0]            table_rdata;
  logic [SRAM_LATENCY:0]  own_pipe;         // bit k set k cycles after an own read
  logic [SRAM_LATENCY:0]  sorter_pipe;
  logic                   rdata_dead;
  logic [7:0]             rdata_parent;

  always_ff @(posedge clk) begin
    if (rst) begin
      sorter_read <= 1'b0;
      sorter_pipe <= '0;
    end else begin
      sorter_read <= read_valid;
      sorter_pipe <= {sorter_pipe[SRAM_LATENCY-1:0], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    sorter_index <= read_index;
  end

  crp_sram_256x64 u_sram (
    .clk        (clk),
    .request    (own_ce || sorter_read),
    .write      (own_we && !sorter_read),
    .address    (sorter_read ? sorter_index : own_addr),
    .write_data (own_dead ? dead_entry(own_parent) : cache),
    .read_data  (table_rdata)
  );

  assign entry_valid = sorter_pipe[SRAM_LATENCY];
  assign entry_data = table_rdata;
  assign entry_live = table_rdata[8:0] != DEAD_MARK;
  assign rdata_dead = table_rdata[8:0] == DEAD_MARK;
  assign rdata_parent = table_rdata[16:9];


  // REQUEST
  // The cell is stored already masked and decoded, which keeps the class decode
  // off the entry update.
  state_t                 state;
  logic [CELL_X_BITS-1:0] col;
  logic [CELL_Y_BITS-1:0] row;
  logic [SCORE_BITS-1:0]  cell_score;
  logic [ANGLE_BITS-1:0]  cell_angle;
  logic [1:0]             cell_kinds;
  logic                   request_set;
  entry_t                 cell_entry;

  assign request_set = req_cell[CELL_BITS-1 -: CLASS_BITS] != CLASS_NONE;

  // The close sends a request only while the builder is idle.
  always_ff @(posedge clk) begin
    if (req_valid) begin
      col <= req_col;
      row <= req_row;
      cell_score <= request_set ? req_cell[SCORE_BITS-1:0] : '0;
      cell_angle <= request_set ? req_cell[SCORE_BITS +: ANGLE_BITS] : '0;
      cell_kinds <= {req_cell[CELL_BITS-1 -: CLASS_BITS] == CLASS_MATRIX,
                     req_cell[CELL_BITS-1 -: CLASS_BITS] == CLASS_BAR};
    end
  end

  // Best and angle count only in an entry with a set cell, which is one with a
  // kind bit, as the classifier gives set cells class 1 or 2 only. A cell that
  // only the close set widens the box and adds nothing else.
  always_comb begin
    cell_entry.xmin = col;
    cell_entry.xmax = col;
    cell_entry.ymin = row;
    cell_entry.ymax = row;
    cell_entry.score = 14'(cell_score);
    cell_entry.kinds = cell_kinds;
    cell_entry.best = cell_score;
    cell_entry.angle = cell_angle;
  end

  // NEIGHBOUR ROOTS
  // Slot 0 and slot 1 hold the roots of the two labels that can meet at this
  // cell. The label of slot 1 waits in second_label while slot 0 is resolved.
  logic [8:0]             resolve_label;
  logic [8:0]             second_label;
  logic [1:0]             slot_found;
  logic [1:0][7:0]        slot_root;
  logic                   slot_index;
  logic [7:0]             chase_node;
  logic                   chase_far;
  logic                   chase_long;
  logic                   chase_dead;       // read entry was merged away
  logic                   chase_cached;     // and its parent is the cached entry
  logic [7:0]             chase_parent;
  logic                   resolve_cached;

  assign resolve_cached = cache_valid && resolve_label[7:0] == cache_index;

  // ENTRY UPDATE
  // One combine serves merges and cells. Its operand and its result are
  // registered, and the cache loads the result once both have settled. The
  // score sum saturates on the way into the cache, which keeps the adder's
  // carry out of its own stage.
  logic                   operand_table;    // operand is the entry read, not the cell
  entry_t                 operand;
  entry_t                 merged_q;
  logic [14:0]            score_sum;
  entry_t                 merged_entry;

  always_comb begin
    merged_entry = merged_q;
    merged_entry.score = score_sum[14] ? '1 : score_sum[13:0];
  end

  always_ff @(posedge clk) begin
    operand <= operand_table ? entry_t'(table_rdata) : cell_entry;
  end

  // CACHE LOAD
  // The load selects are registers set on the way into the loading state.
  logic                   load_cell;
  logic                   load_table;
  logic                   load_merged;

  always_ff @(posedge clk) begin
    merged_q <= combine(cache, operand);
    score_sum <= {1'b0, cache.score} + {1'b0, operand.score};
    if (load_cell) begin
      cache <= cell_entry;
    end else if (load_table) begin
      cache <= table_rdata;
    end else if (load_merged) begin
      cache <= merged_entry;
    end
  end

  // MERGE TARGETS
  logic [7:0]             target;
  logic [7:0]             other;
  logic                   merging;
  logic                   single;
  logic [7:0]             single_root;
  logic [7:0]             low_root;
  logic [7:0]             high_root;
  logic                   table_busy;

  logic                   cached_low;
  logic                   cached_high;
  logic                   cached_single;

  assign table_busy = table_taken || take_accepted;

  // The roots are compared in R_NEXT and R_ORDER, one register stage each, so
  // R_DECIDE starts from registers.
  logic                   root_less;
  logic                   root_equal;
  logic [1:0]             root_cached;

  always_ff @(posedge clk) begin
    root_less <= slot_root[0] < slot_root[1];
    root_equal <= slot_root[0] == slot_root[1];
    root_cached[0] <= cache_valid && cache_index == slot_root[0];
    root_cached[1] <= cache_valid && cache_index == slot_root[1];
    merging <= &slot_found && !root_equal;
    single <= |slot_found && !(&slot_found && !root_equal);
    single_root <= slot_found[0] ? slot_root[0] : slot_root[1];
    low_root <= root_less ? slot_root[0] : slot_root[1];
    high_root <= root_less ? slot_root[1] : slot_root[0];
    cached_low <= root_less ? root_cached[0] : root_cached[1];
    cached_high <= root_less ? root_cached[1] : root_cached[0];
    cached_single <= slot_found[0] ? root_cached[0] : root_cached[1];
  end

  always_ff @(posedge clk) begin
    own_ce <= 1'b0;
    own_we <= 1'b0;
    own_pipe <= {own_pipe[SRAM_LATENCY-1:0], 1'b0};
    ack <= 1'b0;
    ack_label <= '0;
    drop_pulse <= 1'b0;
    overflow_pulse <= 1'b0;
    load_cell <= 1'b0;
    load_table <= 1'b0;
    load_merged <= 1'b0;

    take_accepted <= take && table_ready;
    if (table_release) begin
      table_taken <= 1'b0;
      table_ready <= 1'b0;
    end else if (take_accepted) begin
      table_taken <= 1'b1;
    end

    case (state)
      R_IDLE: begin
        if (left_valid && req_col != '0) begin
          resolve_label <= {1'b1, cache_index};
          second_label <= req_above[8] ? 9'd0 : req_above_right;
        end else if (req_above[8]) begin
          resolve_label <= req_above;
          second_label <= '0;
        end else begin
          resolve_label <= req_above_left;
          second_label <= req_above_right;
        end
        if (req_valid) begin
          case (req_kind)
            REQ_CELL: begin
              if (!req_closed) begin
                left_valid <= 1'b0;
                ack <= 1'b1;
              end else begin
                slot_index <= 1'b0;
                state <= R_RESOLVE;
              end
            end
            REQ_END: begin
              state <= R_END;
            end
            REQ_START, REQ_ABORT: begin
              count <= '0;
              overflow <= 1'b0;
              left_valid <= 1'b0;
              cache_valid <= 1'b0;
              ack <= 1'b1;
            end
          endcase
        end
      end

      // ROOT SEARCH
      R_RESOLVE: begin
        chase_node <= resolve_label[7:0];
        own_addr <= resolve_label[7:0];
        chase_far <= 1'b0;
        chase_long <= 1'b0;
        if (!resolve_label[8]) begin
          slot_found[slot_index] <= 1'b0;
          state <= R_NEXT;
        end else if (resolve_cached) begin
          slot_found[slot_index] <= 1'b1;
          slot_root[slot_index] <= resolve_label[7:0];
          state <= R_NEXT;
        end else begin
          own_ce <= 1'b1;
          own_pipe[0] <= 1'b1;
          state <= R_CHASE;
        end
      end

      R_CHASE: begin
        if (own_pipe[SRAM_LATENCY]) begin
          chase_dead <= rdata_dead;
          chase_cached <= cache_valid && rdata_parent == cache_index;
          chase_parent <= rdata_parent;
          state <= R_STEP;
        end
      end

      R_STEP: begin
        chase_node <= chase_parent;
        own_addr <= chase_parent;
        if (!chase_dead) begin
          slot_found[slot_index] <= 1'b1;
          slot_root[slot_index] <= chase_node;
          state <= chase_long ? R_SHORTCUT : R_NEXT;
        end else if (chase_cached) begin
          slot_found[slot_index] <= 1'b1;
          slot_root[slot_index] <= chase_parent;
          state <= chase_far ? R_SHORTCUT : R_NEXT;
        end else begin
          chase_far <= 1'b1;
          chase_long <= chase_far;
          own_ce <= 1'b1;
          own_pipe[0] <= 1'b1;
          state <= R_CHASE;
        end
      end

      // The first label of a long chain is pointed at its root, so the rest of
      // the row finds the root in one read.
      R_SHORTCUT: begin
        own_ce <= 1'b1;
        own_we <= 1'b1;
        own_addr <= resolve_label[7:0];
        own_dead <= 1'b1;
        own_parent <= slot_root[slot_index];
        state <= R_NEXT;
      end

      R_NEXT: begin
        slot_index <= 1'b1;
        resolve_label <= second_label;
        state <= slot_index ? R_ORDER : R_RESOLVE;
      end

      R_ORDER: begin
        state <= R_DECIDE;
      end

      // MERGE OR ALLOCATE
      R_DECIDE: begin
        other <= high_root;
        target <= merging ? low_root : single_root;
        if (merging) begin
          if (cached_low || cached_high) begin
            other <= cached_low ? high_root : low_root;
            state <= R_MERGE;
          end else begin
            state <= R_FETCH;
          end
        end else if (single) begin
          load_merged <= cached_single;
          state <= cached_single ? R_UPDATE : R_FETCH;
        end else if (count[8]) begin
          overflow <= 1'b1;
          overflow_pulse <= 1'b1;
          left_valid <= 1'b0;
          ack <= 1'b1;
          state <= R_IDLE;
        end else begin
          state <= count == '0 ? R_GATE : R_ALLOCATE;
        end
      end

      // A table still waiting for the sorter is dropped here, and one that the
      // sorter is reading holds the builder until release. take is registered
      // before use, so table_ready is withdrawn first, and the drop stands only
      // if no take came in the cycle of the withdrawal.
      R_GATE: begin
        if (!table_busy) begin
          if (table_ready) begin
            table_ready <= 1'b0;
            state <= R_GATE_DROP;
          end else begin
            state <= R_ALLOCATE;
          end
        end
      end

      R_GATE_DROP: begin
        if (take_accepted) begin
          state <= R_GATE;
        end else begin
          drop_pulse <= 1'b1;
          state <= R_ALLOCATE;
        end
      end

      // The cached entry is written back before another one takes its place.
      // The write data is taken from the cache in the cycle after the request,
      // and the cache changes two cycles later at the earliest.
      R_ALLOCATE: begin
        if (cache_valid) begin
          own_ce <= 1'b1;
          own_we <= 1'b1;
          own_addr <= cache_index;
          own_dead <= 1'b0;
          cache_valid <= 1'b0;
        end else begin
          load_cell <= 1'b1;
          state <= R_CLAIM;
        end
      end

      R_CLAIM: begin
        cache_index <= count[7:0];
        cache_valid <= 1'b1;
        count <= count + 9'd1;
        left_valid <= 1'b1;
        ack <= 1'b1;
        ack_label <= {1'b1, count[7:0]};
        state <= R_IDLE;
      end

      R_FETCH: begin
        if (cache_valid) begin
          own_ce <= 1'b1;
          own_we <= 1'b1;
          own_addr <= cache_index;
          own_dead <= 1'b0;
          cache_valid <= 1'b0;
        end else begin
          own_ce <= 1'b1;
          own_addr <= target;
          own_pipe[0] <= 1'b1;
          state <= R_FETCH_WAIT;
        end
      end

      // The wrapper holds the read data until the next read, so the entry is
      // loaded from it one cycle later.
      R_FETCH_WAIT: begin
        if (own_pipe[SRAM_LATENCY]) begin
          load_table <= 1'b1;
          state <= R_FETCH_LOAD;
        end
      end

      R_FETCH_LOAD: begin
        cache_index <= target;
        cache_valid <= 1'b1;
        state <= merging ? R_MERGE : R_SETTLE;
      end

      R_SETTLE: begin
        load_merged <= 1'b1;
        state <= R_UPDATE;
      end

      R_MERGE: begin
        own_ce <= 1'b1;
        own_addr <= other;
        own_pipe[0] <= 1'b1;
        operand_table <= 1'b1;
        state <= R_MERGE_WAIT;
      end

      // The read entry reaches the operand one cycle after the read data, and
      // the merged entry one cycle after that.
      R_MERGE_WAIT: begin
        if (own_pipe[SRAM_LATENCY]) begin
          state <= R_MERGE_HOLD;
        end
      end

      R_MERGE_HOLD: begin
        operand_table <= 1'b0;
        load_merged <= 1'b1;
        state <= R_MERGE_LOAD;
      end

      R_MERGE_LOAD: begin
        cache_index <= low_root;
        state <= R_BURY;
      end

      R_BURY: begin
        own_ce <= 1'b1;
        own_we <= 1'b1;
        own_addr <= high_root;
        own_dead <= 1'b1;
        own_parent <= low_root;
        load_merged <= 1'b1;
        state <= R_UPDATE;
      end

      R_UPDATE: begin
        left_valid <= 1'b1;
        ack <= 1'b1;
        ack_label <= {1'b1, cache_index};
        state <= R_IDLE;
      end

      // FRAME END
      R_END: begin
        if (cache_valid) begin
          own_ce <= 1'b1;
          own_we <= 1'b1;
          own_addr <= cache_index;
          own_dead <= 1'b0;
          cache_valid <= 1'b0;
        end
        state <= R_GATE_END;
      end

      // After a drop table_ready stays low for a cycle, which lets the sorter see
      // the new table arrive.
      R_GATE_END: begin
        if (!table_busy) begin
          if (table_ready) begin
            table_ready <= 1'b0;
            state <= R_END_DROP;
          end else begin
            state <= R_PUBLISH;
          end
        end
      end

      R_END_DROP: begin
        if (take_accepted) begin
          state <= R_GATE_END;
        end else begin
          drop_pulse <= 1'b1;
          state <= R_PUBLISH;
        end
      end

      R_PUBLISH: begin
        table_ready <= 1'b1;
        table_count <= count;
        table_overflow <= overflow;
        table_frame <= req_frame;
        count <= '0;
        overflow <= 1'b0;
        left_valid <= 1'b0;
        ack <= 1'b1;
        state <= R_IDLE;
      end

      default: state <= R_IDLE;
    endcase

    // Reset comes last and covers the control registers only, which keeps it
    // out of the datapath enables.
    if (rst) begin
      state <= R_IDLE;
      own_ce <= 1'b0;
      own_we <= 1'b0;
      own_pipe <= '0;
      operand_table <= 1'b0;
      ack <= 1'b0;
      drop_pulse <= 1'b0;
      overflow_pulse <= 1'b0;
      count <= '0;
      overflow <= 1'b0;
      left_valid <= 1'b0;
      cache_valid <= 1'b0;
      load_cell <= 1'b0;
      load_table <= 1'b0;
      load_merged <= 1'b0;
      table_ready <= 1'b0;
      table_count <= '0;
      table_overflow <= 1'b0;
      table_frame <= '0;
      table_taken <= 1'b0;
      take_accepted <= 1'b0;
    end
  end

endmodule
