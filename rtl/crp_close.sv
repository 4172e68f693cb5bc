// Score-map close of one face, with its lattice rows in three 128x64 macros.
module crp_close
  import crp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // RESULT BUS
  input  logic                   res_valid,
  input  logic [1:0]             res_kind,
  input  logic [1:0]             res_grid,
  input  logic [7:0]             res_col,
  input  logic [9:0]             res_row,
  input  logic [CELL_BITS-1:0]   res_cell,

  // REGION BUILDER
  output logic                   req_valid,
  output logic [1:0]             req_kind,
  output logic                   req_closed,
  output logic [CELL_BITS-1:0]   req_cell,
  output logic [CELL_X_BITS-1:0] req_col,
  output logic [CELL_Y_BITS-1:0] req_row,
  output logic [8:0]             req_above_left,
  output logic [8:0]             req_above,
  output logic [8:0]             req_above_right,
  output logic [15:0]            req_frame,
  input  logic                   ack,
  input  logic [8:0]             ack_label,

  // COUNTERS
  output logic                   lost_pulse
);

  // GEOMETRY
  localparam int X_STEP = GRIDS >= 2 ? 2 : 1;
  localparam int Y_STEP = GRIDS >= 3 ? 2 : 1;
  localparam int CELL_SLOTS = 4;            // cells at one address
  localparam int SLOT_BITS = 48;
  localparam int WORD_BITS = CELL_SLOTS * SLOT_BITS;
  localparam int DMASK_LSB = 3 * CELL_BITS;
  localparam int LABEL_LSB = DMASK_LSB + 3;
  localparam int SRAM_LATENCY = 3;          // wrapper input to registered output
  localparam int QUEUE_DEPTH = 8;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);

  localparam logic [1:0] EV_TILE = 2'd0;
  localparam logic [1:0] EV_ROW = 2'd1;
  localparam logic [1:0] EV_START = 2'd2;
  localparam logic [1:0] EV_END = 2'd3;

  localparam logic [1:0] REQ_CELL = 2'd0;
  localparam logic [1:0] REQ_START = 2'd1;
  localparam logic [1:0] REQ_END = 2'd2;
  localparam logic [1:0] REQ_ABORT = 2'd3;

  typedef struct packed {
    logic [1:0]           kind;
    logic [1:0]           grid;
    logic [7:0]           col;
    logic [1:0]           slot;             // raw ring slot of a tile
    logic                 discard;          // END of a discarded frame, or of one not kept
    logic                 ended;            // START of a frame that has already ended
    logic [CELL_BITS-1:0] value;
  } event_t;

  typedef enum logic [3:0] {
    S_IDLE,
    S_TILE,
    S_TILE_WAIT,
    S_FLUSH,
    S_REQUEST,
    S_SCHEDULE,
    S_WORD_READ,
    S_WORD_WAIT,
    S_DILATE,
    S_CELL,
    S_CELL_WAIT,
    S_WORD_WRITE
  } state_t;

  // Residues modulo 3 of base-4 digits add up, since 4 is 1 modulo 3. They are
  // kept one-hot, so each addition is a single AND-OR level.
  function automatic logic [2:0] add_mod3(input logic [2:0] a, input logic [2:0] b);
    add_mod3[0] = (a[0] & b[0]) | (a[1] & b[2]) | (a[2] & b[1]);
    add_mod3[1] = (a[0] & b[1]) | (a[1] & b[0]) | (a[2] & b[2]);
    add_mod3[2] = (a[0] & b[2]) | (a[2] & b[0]) | (a[1] & b[1]);
  endfunction

  function automatic logic [1:0] mod3(input logic [10:0] value);
    logic [5:0][2:0] digit;
    logic [2:0]      residue;
    for (int k = 0; k < 5; k++) begin
      case (value[2*k +: 2])
        2'd1:    digit[k] = 3'b010;
        2'd2:    digit[k] = 3'b100;
        default: digit[k] = 3'b001;
      endcase
    end
    digit[5] = value[10] ? 3'b010 : 3'b001;
    residue = add_mod3(add_mod3(add_mod3(digit[0], digit[1]), add_mod3(digit[2], digit[3])),
                       add_mod3(digit[4], digit[5]));
    case (residue)
      3'b010:  mod3 = 2'd1;
      3'b100:  mod3 = 2'd2;
      default: mod3 = 2'd0;
    endcase
  endfunction

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    next_slot = slot == 2'd2 ? 2'd0 : slot + 2'd1;
  endfunction

  // EVENT QUEUE
  // The face never stalls, so events wait here while a pass runs. With frames of
  // one width a pass ends long before the next lattice row's tiles arrive. The
  // end pass of a wide frame can outlast several narrow frames behind it, and
  // those are dropped when the queue runs out of room.
  state_t                 state;
  event_t                 queue [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0]  queue_write;
  logic [QUEUE_BITS-1:0]  queue_read;
  logic [QUEUE_BITS:0]    queue_level;
  logic                   queue_pop;
  logic                   queue_push;
  logic                   event_push;       // an arriving TILE, ROW or END
  logic                   held_push;        // the held START
  logic                   queue_cancel;
  logic                   queue_fold;
  logic                   queue_room;       // two entries free
  logic                   start_waiting;
  logic                   newest_start;     // the last entry written is a START
  event_t                 head;

  // FRAME ADMISSION
  // A START waits in a hold of one entry until two queue entries are free, in a
  // cycle without an arriving event, so the END of a queued frame always finds
  // room. A frame's rows come at least a lattice row after its START, so the
  // START gets in unless the queue stays full that long. The events of its rows
  // are queued only while two entries are free. A frame that misses an event,
  // or whose START finds the hold taken, is not kept. Its END then aborts it in
  // the region builder, or finds nothing to abort, and a normal END counts the
  // drop. A frame that ends while its START is held has no rows and folds into
  // the hold. Every normal END advances the frame number, which the START
  // carries.
  logic                   frame_open;       // the START of the arriving frame is queued
  logic                   frame_kept;       // its START is held or queued, and every event of it since
  logic [15:0]            frames_ended;     // normal frame ends so far
  logic                   held_valid;
  logic                   held_ended;       // the held START's frame has ended
  logic [7:0]             held_col;
  logic [15:0]            held_number;
  logic                   held_own;         // the held START is the arriving frame's
  logic                   start_hold;
  logic                   hold_fold;
  logic                   hold_cancel;
  logic                   event_end;
  logic                   normal_end;

  assign queue_room = queue_level < (QUEUE_BITS+1)'(QUEUE_DEPTH - 1);
  assign event_end = res_kind == EV_END;
  assign normal_end = event_end && !res_row[0];
  assign held_own = held_valid && !held_ended;
  assign start_hold = res_valid && res_kind == EV_START && !held_valid;
  assign hold_fold = res_valid && normal_end && held_own;
  assign hold_cancel = res_valid && held_own && res_kind != EV_START && !normal_end;
  assign held_push = held_valid && !res_valid
                  && (held_ended ? queue_level != (QUEUE_BITS+1)'(QUEUE_DEPTH) : queue_room);

  always_ff @(posedge clk) begin
    lost_pulse <= res_valid && normal_end && !frame_kept;
    if (rst) begin
      frame_open <= 1'b0;
      frame_kept <= 1'b0;
      frames_ended <= '0;
      held_valid <= 1'b0;
      held_ended <= 1'b0;
      lost_pulse <= 1'b0;
    end else begin
      if (held_push) begin
        held_valid <= 1'b0;
        frame_open <= !held_ended;
      end
      if (res_valid) begin
        if (event_end) begin
          frame_open <= 1'b0;
          frame_kept <= 1'b0;
        end else if (res_kind == EV_START) begin
          frame_open <= 1'b0;
          frame_kept <= !held_valid;
        end else if (!event_push) begin
          frame_kept <= 1'b0;
        end
        if (start_hold) begin
          held_valid <= 1'b1;
          held_ended <= 1'b0;
          held_col <= res_col;
          held_number <= frames_ended;
        end
        if (hold_fold) begin
          held_ended <= 1'b1;
        end
        if (hold_cancel) begin
          held_valid <= 1'b0;
        end
        if (normal_end) begin
          frames_ended <= frames_ended + 16'd1;
        end
      end
    end
  end

  // A frame that ends while its START still waits in the queue has no rows. One
  // that is not kept leaves nothing behind, so its END takes the START out, and
  // a kept one folds into the START entry. Frames without rows then take one
  // entry at most, even when they come faster than a pass.
  assign start_waiting = newest_start
                      && (queue_level > (QUEUE_BITS+1)'(1) || (queue_level[0] && state != S_IDLE));
  assign queue_cancel = res_valid && event_end && frame_open && start_waiting
                     && (res_row[0] || !frame_kept);
  assign queue_fold = res_valid && normal_end && frame_open && frame_kept && start_waiting;
  assign event_push = res_valid && !queue_cancel && !queue_fold && !held_own
                   && (event_end ? frame_open : res_kind != EV_START && queue_room && frame_kept);
  assign queue_push = event_push || held_push;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_level <= '0;
      newest_start <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 1'b1;
        newest_start <= held_push && !held_ended;
      end else if (queue_cancel) begin
        queue_write <= queue_write - 1'b1;
        newest_start <= 1'b0;
      end else if (queue_fold) begin
        newest_start <= 1'b0;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 1'b1;
      end
      queue_level <= queue_level + (QUEUE_BITS+1)'(queue_push) - (QUEUE_BITS+1)'(queue_cancel)
                   - (QUEUE_BITS+1)'(queue_pop);
    end
  end

  // A START keeps its frame number where a tile keeps its grid, slot and cell.
  event_t                 entry;

  always_comb begin
    entry = '{kind: res_kind, grid: res_grid, col: res_col,
              slot: mod3(Y_STEP == 2 ? {res_row, res_grid[1]} : {1'b0, res_row}),
              discard: res_row[0] || !frame_kept, ended: 1'b0, value: res_cell};
    if (held_push) begin
      entry = '{kind: EV_START, grid: 2'd0, col: held_col, slot: 2'd0, discard: 1'b0, ended: held_ended,
                value: '0};
      {entry.grid, entry.slot, entry.value} = held_number;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_write] <= entry;
    end else if (queue_fold) begin
      queue[queue_write - 1'b1].ended <= 1'b1;
    end
  end

  assign head = queue[queue_read];

  // MAP MACROS
  logic                   mem_ce;
  logic                   mem_we;
  logic [6:0]             mem_addr;
  logic [WORD_BITS-1:0]   mem_rdata;
  logic [WORD_BITS-1:0]   word;
  logic [SRAM_LATENCY:0]  load_pipe;        // bit k set k cycles after a read is issued
  logic [SRAM_LATENCY:0]  peek_pipe;

  crp_sram_128x64 u_sram0 (
    .clk        (clk),
    .request    (mem_ce),
    .write      (mem_we),
    .address    (mem_addr),
    .write_data (word[63:0]),
    .read_data  (mem_rdata[63:0])
  );

  crp_sram_128x64 u_sram1 (
    .clk        (clk),
    .request    (mem_ce),
    .write      (mem_we),
    .address    (mem_addr),
    .write_data (word[127:64]),
    .read_data  (mem_rdata[127:64])
  );

  crp_sram_128x64 u_sram2 (
    .clk        (clk),
    .request    (mem_ce),
    .write      (mem_we),
    .address    (mem_addr),
    .write_data (word[191:128]),
    .read_data  (mem_rdata[191:128])
  );

  // FRAME STATE
  logic [CELL_X_BITS-1:0] columns;          // lattice columns of the frame
  logic [6:0]             last_word;
  logic [1:0]             raw_waiting;      // raw rows not yet dilated
  logic [1:0]             dilated_waiting;  // dilated rows not yet closed
  logic [CELL_Y_BITS-1:0] dilated_rows;
  logic [1:0]             dilated_slot;
  logic [CELL_Y_BITS-1:0] closed_rows;
  logic [1:0]             closed_slot;
  logic                   ended;
  logic                   start_ended;      // the START being served had its END folded in
  logic [1:0]             request_kind;

  // TILE WRITE
  // Tiles of one address are merged into the word while it is held, and the word
  // is written back once the next event needs the macros.
  logic [CELL_X_BITS-1:0] tile_col;
  logic [1:0]             tile_slot;
  logic [CELL_BITS-1:0]   tile_cell;
  logic [WORD_BITS-1:0]   tile_merged;
  logic                   word_open;
  logic [6:0]             open_addr;
  logic                   tile_hit;

  assign tile_hit = word_open && tile_col[8:2] == open_addr;

  always_comb begin
    tile_merged = state == S_TILE ? word : mem_rdata;
    for (int c = 0; c < CELL_SLOTS; c++) begin
      for (int s = 0; s < 3; s++) begin
        if (tile_col[1:0] == 2'(c) && tile_slot == 2'(s)) begin
          tile_merged[c*SLOT_BITS + s*CELL_BITS +: CELL_BITS] = tile_cell;
        end
      end
    end
  end

  // PASS STATE
  logic                   pass_dilate;      // 1 dilates a raw row, 0 closes a dilated row
  logic [CELL_Y_BITS-1:0] pass_row;
  logic [6:0]             word_index;
  logic [1:0]             cell_index;
  logic [2:0]             raw_valid;        // raw ring slots inside the frame
  logic [2:0]             raw_odd;          // raw ring slots holding an odd row
  logic [2:0]             mask_set;         // dilated slots outside the frame
  logic [1:0]             pass_slot;
  logic                   first_row;
  logic                   carry_source;
  logic                   carry_inner;
  logic [8:0]             carry_label;
  logic                   peek_source;
  logic                   peek_inner;
  logic [8:0]             peek_label;
  logic [8:0]             label_behind;

  // WORD DECODE
  logic [CELL_SLOTS-1:0]  in_frame;
  logic [CELL_SLOTS-1:0]  source;           // set cell in the three raw rows
  logic [CELL_SLOTS-1:0]  inner;            // every dilated row set
  logic [CELL_SLOTS+1:0]  source_row;
  logic [CELL_SLOTS+1:0]  inner_row;
  logic [CELL_SLOTS-1:0]  dilated;
  logic [CELL_SLOTS-1:0]  closed;
  logic [WORD_BITS-1:0]   word_dilated;
  logic                   rdata_source;
  logic                   rdata_inner;
  logic [8:0]             rdata_label;
  logic                   peek_in_frame;

  // With three grids the odd cells of odd rows have no tile.
  function automatic logic has_grid(input int c, input logic odd);
    has_grid = !(GRIDS == 3 && c % 2 == 1 && odd);
  endfunction

  always_comb begin
    for (int c = 0; c < CELL_SLOTS; c++) begin
      in_frame[c] = {word_index, 2'(c)} < columns;
      source[c] = 1'b0;
      for (int s = 0; s < 3; s++) begin
        if (raw_valid[s] && has_grid(c, raw_odd[s])
            && word[c*SLOT_BITS + s*CELL_BITS + CELL_BITS-1 -: CLASS_BITS] != CLASS_NONE) begin
          source[c] = in_frame[c];
        end
      end
      inner[c] = !in_frame[c] || &(word[c*SLOT_BITS + DMASK_LSB +: 3] | mask_set);
    end

    source_row = {peek_source, source, carry_source};
    inner_row = {peek_inner, inner, carry_inner};
    word_dilated = word;
    for (int c = 0; c < CELL_SLOTS; c++) begin
      dilated[c] = |source_row[c +: 3];
      closed[c] = &inner_row[c +: 3];
      word_dilated[c*SLOT_BITS + DMASK_LSB + int'(pass_slot)] = dilated[c];
    end
  end

  // The peek reads cell 0 of the next word only, for the right-hand neighbour of cell 3.
  always_comb begin
    peek_in_frame = {word_index + 7'd1, 2'd0} < columns && word_index != last_word;
    rdata_source = 1'b0;
    for (int s = 0; s < 3; s++) begin
      if (raw_valid[s] && mem_rdata[s*CELL_BITS + CELL_BITS-1 -: CLASS_BITS] != CLASS_NONE) begin
        rdata_source = peek_in_frame;
      end
    end
    rdata_inner = !peek_in_frame || &(mem_rdata[DMASK_LSB +: 3] | mask_set);
    rdata_label = peek_in_frame && !first_row ? mem_rdata[LABEL_LSB +: 9] : 9'd0;
  end

  // CELL SELECT
  logic [CELL_BITS-1:0]   select_cell;
  logic                   select_grid;
  logic [8:0]             select_label;
  logic [8:0]             select_right;
  logic                   right_in_frame;

  always_comb begin
    select_cell = '0;
    select_label = '0;
    select_right = peek_label;
    right_in_frame = 1'b1;
    for (int c = 0; c < CELL_SLOTS; c++) begin
      if (cell_index == 2'(c)) begin
        for (int s = 0; s < 3; s++) begin
          if (pass_slot == 2'(s)) begin
            select_cell = word[c*SLOT_BITS + s*CELL_BITS +: CELL_BITS];
          end
        end
        select_label = word[c*SLOT_BITS + LABEL_LSB +: 9];
        if (c < CELL_SLOTS - 1) begin
          select_right = word[(c+1)*SLOT_BITS + LABEL_LSB +: 9];
          right_in_frame = in_frame[c+1];
        end
      end
    end
    select_grid = !(GRIDS == 3 && cell_index[0] && pass_row[0]);
  end

  // CONTROL
  // A row is dilated once the raw row below it is in, and closed once the
  // dilated row below it is in. At the frame end the rows below read as outside.
  logic need_dilate;
  logic need_close;
  logic raw_below;
  logic dilated_below;

  assign raw_below = raw_waiting[1];
  assign dilated_below = dilated_waiting[1];
  assign need_dilate = ended ? raw_waiting != '0 : raw_below;
  assign need_close = ended ? dilated_waiting != '0 : dilated_below;
  assign queue_pop = state == S_IDLE && queue_level != '0 && !(word_open && head.kind != EV_TILE);

  always_ff @(posedge clk) begin
    mem_ce <= 1'b0;
    mem_we <= 1'b0;
    req_valid <= 1'b0;
    load_pipe <= {load_pipe[SRAM_LATENCY-1:0], 1'b0};
    peek_pipe <= {peek_pipe[SRAM_LATENCY-1:0], 1'b0};

    case (state)
      S_IDLE: begin
        if (word_open && (queue_level == '0 || head.kind != EV_TILE)) begin
          state <= S_FLUSH;
        end else if (queue_pop) begin
          case (head.kind)
            EV_TILE: begin
              if (32'(head.grid) < GRIDS) begin
                state <= S_TILE;
              end
            end
            EV_ROW: begin
              raw_waiting <= raw_waiting + 2'd1;
              state <= S_SCHEDULE;
            end
            EV_START: begin
              columns <= X_STEP == 2 ? {head.col, 1'b1} : {1'b0, head.col} + 9'd1;
              last_word <= X_STEP == 2 ? head.col[7:1] : 7'((9'(head.col)) >> 2);
              start_ended <= head.ended;
              req_frame <= {head.grid, head.slot, head.value};
              request_kind <= REQ_START;
              req_valid <= 1'b1;
              state <= S_REQUEST;
            end
            EV_END: begin
              if (head.discard) begin
                request_kind <= REQ_ABORT;
                req_valid <= 1'b1;
                state <= S_REQUEST;
              end else begin
                ended <= 1'b1;
                state <= S_SCHEDULE;
              end
            end
          endcase
        end
      end

      // Read-modify-write of one raw cell, since the macros have no write mask.
      S_TILE: begin
        if (tile_hit) begin
          state <= S_IDLE;
        end else if (word_open) begin
          mem_ce <= 1'b1;
          mem_we <= 1'b1;
          mem_addr <= open_addr;
          word_open <= 1'b0;
        end else begin
          mem_ce <= 1'b1;
          mem_addr <= tile_col[8:2];
          load_pipe[0] <= 1'b1;
          state <= S_TILE_WAIT;
        end
      end

      S_TILE_WAIT: begin
        if (load_pipe[SRAM_LATENCY]) begin
          word_open <= 1'b1;
          open_addr <= tile_col[8:2];
          state <= S_IDLE;
        end
      end

      S_FLUSH: begin
        mem_ce <= 1'b1;
        mem_we <= 1'b1;
        mem_addr <= open_addr;
        word_open <= 1'b0;
        state <= S_IDLE;
      end

      S_REQUEST: begin
        if (ack) begin
          ended <= request_kind == REQ_START && start_ended;
          raw_waiting <= '0;
          dilated_waiting <= '0;
          dilated_rows <= '0;
          dilated_slot <= '0;
          closed_rows <= '0;
          closed_slot <= '0;
          state <= request_kind == REQ_START && start_ended ? S_SCHEDULE : S_IDLE;
        end
      end

      S_SCHEDULE: begin
        word_index <= '0;
        cell_index <= '0;
        carry_source <= 1'b0;
        carry_inner <= 1'b1;
        carry_label <= '0;
        if (need_dilate) begin
          pass_dilate <= 1'b1;
          pass_row <= dilated_rows;
          pass_slot <= dilated_slot;
          state <= S_WORD_READ;
        end else if (need_close) begin
          pass_dilate <= 1'b0;
          pass_row <= closed_rows;
          pass_slot <= closed_slot;
          state <= S_WORD_READ;
        end else if (ended) begin
          request_kind <= REQ_END;
          req_valid <= 1'b1;
          state <= S_REQUEST;
        end else begin
          state <= S_IDLE;
        end
      end

      S_WORD_READ: begin
        mem_ce <= 1'b1;
        mem_addr <= word_index;
        load_pipe[0] <= 1'b1;
        state <= S_WORD_WAIT;
      end

      S_WORD_WAIT: begin
        if (load_pipe[0] && word_index != last_word) begin
          mem_ce <= 1'b1;
          mem_addr <= word_index + 7'd1;
          peek_pipe[0] <= 1'b1;
        end
        if (peek_pipe[SRAM_LATENCY] || (load_pipe[SRAM_LATENCY] && word_index == last_word)) begin
          state <= pass_dilate ? S_DILATE : S_CELL;
        end
      end

      S_DILATE: begin
        state <= S_WORD_WRITE;
      end

      S_CELL: begin
        if (in_frame[cell_index]) begin
          req_valid <= 1'b1;
          request_kind <= REQ_CELL;
          state <= S_CELL_WAIT;
        end else begin
          state <= S_WORD_WRITE;
        end
      end

      S_CELL_WAIT: begin
        if (ack) begin
          cell_index <= cell_index + 2'd1;
          state <= cell_index == 2'd3 ? S_WORD_WRITE : S_CELL;
        end
      end

      S_WORD_WRITE: begin
        mem_ce <= 1'b1;
        mem_we <= 1'b1;
        mem_addr <= word_index;
        carry_source <= source[3];
        carry_inner <= inner[3];
        carry_label <= label_behind;
        cell_index <= '0;
        word_index <= word_index + 7'd1;
        if (word_index != last_word) begin
          state <= S_WORD_READ;
        end else begin
          if (pass_dilate) begin
            dilated_rows <= dilated_rows + 10'd1;
            dilated_slot <= next_slot(dilated_slot);
            raw_waiting <= raw_waiting - 2'd1;
            dilated_waiting <= dilated_waiting + 2'd1;
          end else begin
            closed_rows <= closed_rows + 10'd1;
            closed_slot <= next_slot(closed_slot);
            dilated_waiting <= dilated_waiting - 2'd1;
          end
          state <= S_SCHEDULE;
        end
      end

      default: state <= S_IDLE;
    endcase

    // CONTROL RESET
    if (rst) begin
      state <= S_IDLE;
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
      word_open <= 1'b0;
      load_pipe <= '0;
      peek_pipe <= '0;
      req_valid <= 1'b0;
      columns <= '0;
      raw_waiting <= '0;
      dilated_waiting <= '0;
      dilated_rows <= '0;
      dilated_slot <= '0;
      closed_rows <= '0;
      closed_slot <= '0;
      ended <= 1'b0;
    end
  end

  // PASS SETUP
  // Ring slot s holds the rows congruent to s modulo 3. A dilate of row j reads
  // rows j - 1 to j + 1, a close of row j reads dilated rows j - 1 to j + 1.
  always_ff @(posedge clk) begin
    if (state == S_SCHEDULE) begin
      raw_valid <= '1;
      mask_set <= '0;
      raw_odd <= '0;
      first_row <= closed_rows == '0;
      for (int s = 0; s < 3; s++) begin
        if (need_dilate) begin
          if (2'(s) == next_slot(next_slot(dilated_slot)) && dilated_rows == '0) begin
            raw_valid[s] <= 1'b0;
          end
          if (2'(s) == next_slot(dilated_slot) && !raw_below) begin
            raw_valid[s] <= 1'b0;
          end
          if (2'(s) == dilated_slot) begin
            raw_odd[s] <= dilated_rows[0];
          end else begin
            raw_odd[s] <= !dilated_rows[0];
          end
        end else begin
          if (2'(s) == next_slot(next_slot(closed_slot)) && closed_rows == '0) begin
            mask_set[s] <= 1'b1;
          end
          if (2'(s) == next_slot(closed_slot) && !dilated_below) begin
            mask_set[s] <= 1'b1;
          end
        end
      end
    end
  end

  // TILE PREPARE
  always_ff @(posedge clk) begin
    if (queue_pop) begin
      tile_col <= X_STEP == 2 ? {head.col, head.grid[0]} : {1'b0, head.col};
      tile_slot <= head.slot;
      tile_cell <= head.value;
    end
  end

  // WORD DATAPATH
  always_ff @(posedge clk) begin
    if (load_pipe[SRAM_LATENCY]) begin
      word <= state == S_TILE_WAIT ? tile_merged : mem_rdata;
    end else if (state == S_TILE && tile_hit) begin
      word <= tile_merged;
    end else if (state == S_DILATE) begin
      word <= word_dilated;
    end else if (state == S_CELL_WAIT && ack) begin
      for (int c = 0; c < CELL_SLOTS; c++) begin
        if (cell_index == 2'(c)) begin
          word[c*SLOT_BITS + LABEL_LSB +: 9] <= ack_label;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (peek_pipe[SRAM_LATENCY]) begin
      peek_source <= rdata_source;
      peek_inner <= rdata_inner;
      peek_label <= rdata_label;
    end else if (state == S_WORD_READ) begin
      peek_source <= 1'b0;
      peek_inner <= 1'b1;
      peek_label <= '0;
    end
  end

  // REGION REQUEST
  always_ff @(posedge clk) begin
    if (state == S_CELL) begin
      label_behind <= first_row ? 9'd0 : select_label;
      req_above_left <= cell_index == 2'd0 ? carry_label : label_behind;
      req_above <= first_row ? 9'd0 : select_label;
      req_above_right <= !first_row && right_in_frame ? select_right : 9'd0;
      req_closed <= closed[cell_index];
      req_cell <= select_grid ? select_cell : '0;
      req_col <= {word_index, cell_index};
      req_row <= pass_row;
    end
  end

  assign req_kind = request_kind;

  // QUEUE CHECKS
  // An event that neither the queue nor the hold takes marks its frame as not
  // kept, the END of a frame whose START is queued always finds room, the hold
  // is left only by its push or a cancel and keeps a folded START, and the
  // normal end of a frame not kept is counted as a drop. The synchronized reset
  // is unknown at first, so the checks wait until it reads 0.
  property refused_frame_not_kept;
    @(posedge clk) disable iff (rst !== 1'b0)
      res_valid && !(event_push || queue_cancel || queue_fold || start_hold || hold_fold) |=> !frame_kept;
  endproperty

  property kept_end_has_room;
    @(posedge clk) disable iff (rst !== 1'b0)
      res_valid && event_end && frame_open |-> queue_push || queue_cancel || queue_fold;
  endproperty

  property hold_left_by_push;
    @(posedge clk) disable iff (rst !== 1'b0)
      held_valid && !held_push && !hold_cancel |=> held_valid;
  endproperty

  property folded_start_held;
    @(posedge clk) disable iff (rst !== 1'b0)
      hold_fold |=> held_valid && held_ended;
  endproperty

  property lost_frame_counted;
    @(posedge clk) disable iff (rst !== 1'b0)
      res_valid && normal_end && !frame_kept |=> lost_pulse;
  endproperty

  assert property (refused_frame_not_kept);
  assert property (kept_end_has_room);
  assert property (hold_left_by_push);
  assert property (folded_start_held);
  assert property (lost_frame_counted);

endmodule
