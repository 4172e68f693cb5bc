// Pixel capture, clock-crossing FIFO and line framing of a face.
module crp_ingest
  import crp_pkg::*;
(
  // PIXEL SIDE
  input  logic        pix_clk,
  input  logic        pix_rst_n,          // pix_clk domain
  input  logic [63:0] pix_data,
  input  logic        pix_valid,
  input  logic        pix_sol,
  input  logic        pix_eof,

  // CORE SIDE
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pix_rst_seen_n,     // pixel-side reset as seen by the core
  input  logic        pix_rst_pin_n,      // pixel reset pin, synchronized into the core

  // CONTROL
  input  logic        rate_write,
  input  logic        rate_change,        // the RATE write has a new select
  input  logic        switching,
  input  logic [7:0]  width,
  input  logic [23:0] classify,
  output logic        port_open,
  output logic        port_ready,         // port open, and the pixel side takes words

  // COUNTER EVENTS
  output logic        count_busy,
  output logic        count_frame,
  output logic        count_discard,
  output logic        count_error,
  output logic        count_overrun,

  // STAGE 2 SELECT
  output logic [4:0]  take_select,        // low bits of the pair index entering stage 2

  // STAGE 2 PAIR
  output logic        pair_valid,
  output logic [15:0] pair_data,          // pixels 2m + 1 and 2m
  output logic [7:0]  pair_left,          // pixel 2m - 1
  output logic [12:0] pair_index,
  output logic        pair_last,
  output logic [14:0] line_index,
  output logic        line_votes,
  output logic [7:0]  pair_width,

  // FRAME EVENTS
  output logic        event_push,
  output logic        event_start,
  output logic        event_row,
  output logic        event_end,
  output logic        event_discard,
  output logic [31:0] event_payload       // {WIDTH, CLASSIFY} for a start, else the lattice row
);

  // PIXEL CAPTURE
  logic [63:0] capture_data;
  logic        capture_valid;
  logic        capture_sol;
  logic        capture_eof;

  always_ff @(negedge pix_clk) begin
    capture_data <= pix_data;
    capture_valid <= pix_valid;
    capture_sol <= pix_sol;
    capture_eof <= pix_eof;
  end

  // FIFO WRITE SIDE
  logic [3:0]  write_pointer;
  logic [3:0]  write_pointer_next;
  logic [3:0]  write_gray;
  logic [3:0]  read_gray;
  logic [3:0]  read_gray_synced;
  logic        open_synced;
  logic        fifo_full;
  logic        write_enable;
  logic        write_drop;
  logic        overrun_toggle;
  logic [65:0] storage [8];

  crp_sync #(.WIDTH(4)) u_read_pointer_sync (
    .clk (pix_clk),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  crp_sync u_open_sync (
    .clk (pix_clk),
    .d   (port_open),
    .q   (open_synced)
  );

  assign fifo_full = (write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]});
  assign write_enable = pix_rst_n & open_synced & capture_valid & !fifo_full;
  assign write_drop = pix_rst_n & open_synced & capture_valid & fifo_full;
  assign write_pointer_next = write_pointer + 4'd1;

  always_ff @(posedge pix_clk) begin
    if (!pix_rst_n) begin
      write_pointer <= 4'd0;
      write_gray <= 4'd0;
      overrun_toggle <= 1'b0;
    end else begin
      if (write_enable) begin
        write_pointer <= write_pointer_next;
        write_gray <= write_pointer_next ^ {1'b0, write_pointer_next[3:1]};
      end
      if (write_drop)
        overrun_toggle <= !overrun_toggle;
    end
  end

  always_ff @(posedge pix_clk) begin
    if (write_enable)
      storage[write_pointer[2:0]] <= {capture_eof, capture_sol, capture_data};
  end

  // FIFO READ SIDE
  // The core side stays in reset until the pixel side has come out of its own.
  logic        fifo_reset;
  logic [3:0]  write_gray_synced;
  logic        fifo_empty;
  logic        fifo_read;
  logic [3:0]  read_word;
  logic [3:0]  read_word_next;
  logic [1:0]  read_pair;
  logic [65:0] read_entry;

  assign fifo_reset = !rst_n | !pix_rst_seen_n;

  crp_sync #(.WIDTH(4)) u_write_pointer_sync (
    .clk (clk),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  assign fifo_empty = (read_gray == write_gray_synced);
  assign fifo_read = !fifo_reset & !fifo_empty;
  assign read_word_next = read_word + 4'd1;
  assign read_entry = storage[read_word[2:0]];

  always_ff @(posedge clk) begin
    if (fifo_reset) begin
      read_word <= 4'd0;
      read_pair <= 2'd0;
      read_gray <= 4'd0;
    end else if (fifo_read) begin
      read_pair <= read_pair + 2'd1;
      if (read_pair == 2'd3) begin
        read_word <= read_word_next;
        read_gray <= read_word_next ^ {1'b0, read_word_next[3:1]};
      end
    end
  end

  // STAGE 1 PAIR READ
  logic        first_valid;
  logic [15:0] first_data;
  logic        first_sol;
  logic        first_eof;
  logic [1:0]  first_pair;

  always_ff @(posedge clk) begin
    if (fifo_reset)
      first_valid <= 1'b0;
    else
      first_valid <= fifo_read;
  end

  always_ff @(posedge clk) begin
    first_data <= read_entry[16 * read_pair +: 16];
    first_sol <= read_entry[64];
    first_eof <= read_entry[65];
    first_pair <= read_pair;
  end

  // OVERRUNS
  logic overrun_synced;
  logic overrun_seen;
  logic overrun;

  crp_sync u_overrun_sync (
    .clk (clk),
    .d   (overrun_toggle),
    .q   (overrun_synced)
  );

  always_ff @(posedge clk) begin
    overrun_seen <= overrun_synced;
  end

  assign overrun = !fifo_reset & (overrun_synced != overrun_seen);

  // PORT
  // A RATE write with a new select closes the port at once. It opens again
  // once the mux runs on the selected clock alone, the FIFO has drained and
  // the pixel side has seen the port closed. A pixel reset withdraws the
  // request as soon as the core sees the reset pin fall, without waiting for
  // the pixel side's acknowledgement, so that a RATE write reaching the face
  // after that opens the port after the reset.
  logic open_request;
  logic open_seen;
  logic pix_rst_pin_q;

  always_ff @(posedge clk) begin
    pix_rst_pin_q <= pix_rst_pin_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_request <= 1'b0;
      port_open <= 1'b0;
    end else begin
      if (pix_rst_pin_q && !pix_rst_pin_n)
        open_request <= 1'b0;
      if (rate_write)
        open_request <= 1'b1;
      if (rate_change || !pix_rst_seen_n)
        port_open <= 1'b0;
      else if (open_request && !switching && fifo_empty && !open_seen)
        port_open <= 1'b1;
    end
  end

  // RATE bit 1 waits for the pixel side's copy of the port level to come
  // back, because the hub may send its first word on that read and the pixel
  // side writes the FIFO only on its own copy. Waiting for that copy to fall
  // before the port opens again keeps a copy left high by a stopped pix_clk
  // from being read as the new opening. Bit 1 falls as soon as the core sees
  // the reset pin fall, because the pixel side stops taking words about then
  // and the core side sees that only later.
  crp_sync u_open_seen_sync (
    .clk (clk),
    .d   (open_synced),
    .q   (open_seen)
  );

  assign port_ready = port_open & open_seen & pix_rst_pin_n;

  // FRAMING STATE
  logic        in_frame;
  logic        in_line;
  logic        word_keep;
  logic        word_last;
  logic        word_eof;
  logic [10:0] word_index;
  logic        next_last;              // word index + 1 ends the line
  logic [14:0] line;
  logic        line_full;              // the frame has 32,768 lines
  logic [7:0]  frame_width;

  // WORD DECISION
  logic        word_start;
  logic        async_discard;
  logic        keep_word;
  logic        take;
  logic        begin_frame;
  logic        begin_line;
  logic        framing_error;
  logic        frame_overflow;
  logic        discard;
  logic        line_done;
  logic        frame_done;

  assign word_start = first_valid & (first_pair == 2'd0);
  assign async_discard = rate_change | overrun | !pix_rst_seen_n;

  always_comb begin
    keep_word = 1'b0;
    begin_frame = 1'b0;
    begin_line = 1'b0;
    framing_error = 1'b0;
    frame_overflow = 1'b0;
    if (word_start && port_open && !async_discard) begin
      if (in_line) begin
        if (first_sol || (first_eof && !next_last))
          framing_error = 1'b1;
        else
          keep_word = 1'b1;
      end else if (first_sol) begin
        if (first_eof) begin
          framing_error = 1'b1;
        end else if (!in_frame) begin
          keep_word = 1'b1;
          begin_frame = 1'b1;
          begin_line = 1'b1;
        end else if (line_full) begin
          frame_overflow = 1'b1;
        end else begin
          keep_word = 1'b1;
          begin_line = 1'b1;
        end
      end
    end
  end

  assign discard = in_frame & (async_discard | framing_error | frame_overflow);
  assign take = first_valid & !async_discard & (word_start ? keep_word : word_keep);
  assign line_done = take & (first_pair == 2'd3) & word_last;
  assign frame_done = line_done & word_eof;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      in_line <= 1'b0;
      word_keep <= 1'b0;
    end else begin
      if (word_start)
        word_keep <= keep_word;
      if (begin_line)
        in_line <= 1'b1;
      if (begin_frame)
        in_frame <= 1'b1;
      if (line_done)
        in_line <= 1'b0;
      if (frame_done)
        in_frame <= 1'b0;
      if (async_discard || framing_error || frame_overflow) begin
        word_keep <= 1'b0;
        in_line <= 1'b0;
        in_frame <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (begin_line)
      word_index <= 11'd0;
    else if (keep_word)
      word_index <= word_index + 11'd1;
    if (keep_word) begin
      word_last <= in_line & next_last;
      word_eof <= first_eof;
    end
    next_last <= (word_index + 11'd1 == {frame_width, 3'b111});
    if (begin_frame)
      line <= 15'd0;
    else if (begin_line)
      line <= line + 15'd1;
    line_full <= (line == 15'h7fff);
    if (begin_frame)
      frame_width <= width;
  end

  // STAGE 2 PAIR
  logic [10:0] pair_word;
  logic [14:0] pair_line;

  assign pair_word = !word_start ? word_index : in_line ? word_index + 11'd1 : 11'd0;
  assign pair_line = (!word_start || in_line) ? line : in_frame ? line + 15'd1 : 15'd0;
  assign take_select = {pair_word[2:0], first_pair};

  always_ff @(posedge clk) begin
    if (!rst_n)
      pair_valid <= 1'b0;
    else
      pair_valid <= take;
  end

  // Only pair_valid qualifies these, and pair_left keeps the last pixel of
  // the previous valid pair across gaps.
  always_ff @(posedge clk) begin
    pair_data <= first_data;
    pair_index <= {pair_word, first_pair};
    pair_last <= (first_pair == 2'd3) & word_last;
    line_index <= pair_line;
    line_votes <= (pair_line != 15'd0);
    pair_width <= in_frame ? frame_width : width;
    if (pair_valid)
      pair_left <= pair_data[15:8];
  end

  // FRAME EVENTS
  // Lattice row j is complete at the end of line 32 j + 63, or 64 j + 63
  // without offset rows.
  logic       row_complete;
  logic [9:0] row_number;

  if (GRIDS > 2) begin : g_row_pitch_32
    assign row_complete = (line[4:0] == 5'd31) & (line[14:5] != 10'd0);
    assign row_number = line[14:5] - 10'd1;
  end else begin : g_row_pitch_64
    assign row_complete = (line[5:0] == 6'd63);
    assign row_number = {1'b0, line[14:6]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      event_push <= 1'b0;
    else
      event_push <= begin_frame | discard | (line_done & (row_complete | word_eof));
  end

  always_ff @(posedge clk) begin
    event_start <= begin_frame;
    event_row <= line_done & row_complete;
    event_end <= discard | frame_done;
    event_discard <= discard;
    event_payload <= begin_frame ? {width, classify} : {22'd0, row_number};
  end

  // COUNTER EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_busy <= 1'b0;
      count_frame <= 1'b0;
      count_discard <= 1'b0;
      count_error <= 1'b0;
      count_overrun <= 1'b0;
    end else begin
      count_busy <= first_valid;
      count_frame <= frame_done;
      count_discard <= discard;
      count_error <= framing_error | frame_overflow;
      count_overrun <= overrun;
    end
  end

endmodule
