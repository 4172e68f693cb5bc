// Keeps the best boxes of each face frame and presents them as one box packet.
module crp_sorter
  import crp_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,

  // BOX TABLES
  input  logic [FACES-1:0]         table_ready,
  input  logic [FACES-1:0][8:0]    table_count,
  input  logic [FACES-1:0]         table_overflow,
  input  logic [FACES-1:0][15:0]   table_frame,
  output logic [FACES-1:0]         take,
  output logic [FACES-1:0]         read_valid,
  output logic [7:0]               read_index,
  input  logic [FACES-1:0]         entry_valid,
  input  logic [FACES-1:0][63:0]   entry_data,
  input  logic [FACES-1:0]         entry_live,
  output logic [FACES-1:0]         table_release,

  // BOX PACKET
  output logic                     box_valid,
  output logic [127:0]             box_data,
  output logic                     box_last,
  input  logic                     box_take
);

  localparam int KEPT = BOXES_KEPT;
  localparam int SCORE_LSB = 38;
  localparam int SCORE_MSB = 51;

  typedef enum logic [1:0] {
    S_IDLE,
    S_TAKE,
    S_READ,
    S_SEND
  } state_t;

  // ARRIVAL ORDER
  // older[i][j] is set when face i ended its frame before face j. A face is served
  // only from the cycle after its arrival is recorded, so the matrix is never stale.
  logic [FACES-1:0]            ready_q;
  logic [FACES-1:0]            arrive;
  logic [FACES-1:0]            seen;
  logic [FACES-1:0][FACES-1:0] older;
  logic [FACES-1:0]            eligible;

  assign arrive = table_ready & ~ready_q;
  assign seen = table_ready & ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= '0;
      older <= '0;
    end else begin
      ready_q <= table_ready;
      for (int i = 0; i < FACES; i++) begin
        for (int j = 0; j < FACES; j++) begin
          if (arrive[i] && arrive[j]) begin
            older[i][j] <= i < j;
          end else if (arrive[i]) begin
            older[i][j] <= 1'b0;
          end else if (arrive[j]) begin
            older[i][j] <= i != j;
          end
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < FACES; i++) begin
      eligible[i] = seen[i];
      for (int j = 0; j < FACES; j++) begin
        if (seen[j] && older[j][i]) begin
          eligible[i] = 1'b0;
        end
      end
    end
  end

  // PASS CONTROL
  state_t           state;
  logic [FACES-1:0] face_sel;
  logic [1:0]       face;
  logic [8:0]       count;
  logic             overflow;
  logic [15:0]      frame;
  logic [8:0]       issued;
  logic [8:0]       received;
  logic [5:0]       kept;
  logic [5:0]       rank;
  logic             accepted;
  logic             in_valid_q;
  logic             place_valid;

  // The region holds table_ready through the cycle of take, so a table dropped
  // on the edge that raised take shows here as a refusal.
  assign accepted = |(table_ready & face_sel);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_IDLE;
      face_sel <= '0;
      take <= '0;
      table_release <= '0;
      read_valid <= '0;
    end else begin
      take <= '0;
      table_release <= '0;
      read_valid <= '0;
      case (state)
        S_IDLE: begin
          if (|eligible) begin
            face_sel <= eligible;
            take <= eligible;
            state <= S_TAKE;
          end
        end
        S_TAKE: begin
          state <= accepted ? S_READ : S_IDLE;
        end
        S_READ: begin
          if (issued != count) begin
            read_valid <= face_sel;
          end
          if (received == count && !in_valid_q && !place_valid) begin
            table_release <= face_sel;
            state <= S_SEND;
          end
        end
        S_SEND: begin
          if (box_take && box_last) begin
            state <= S_IDLE;
          end
        end
        default: state <= S_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_TAKE) begin
      count <= '0;
      overflow <= 1'b0;
      frame <= '0;
      for (int f = 0; f < FACES; f++) begin
        if (face_sel[f]) begin
          face <= 2'(f);
          count <= table_count[f];
          overflow <= table_overflow[f];
          frame <= table_frame[f];
        end
      end
    end
  end

  // TABLE READ
  always_ff @(posedge clk) begin
    if (state == S_TAKE) begin
      issued <= '0;
    end else if (state == S_READ && issued != count) begin
      issued <= issued + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_READ && issued != count) begin
      read_index <= issued[7:0];
    end
  end

  // ENTRY INPUT
  logic        in_live_q;
  logic [63:0] in_data_q;
  logic [7:0]  in_index_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= |(entry_valid & face_sel);
    end
  end

  always_ff @(posedge clk) begin
    in_live_q <= |(entry_live & face_sel);
    in_data_q <= '0;
    for (int f = 0; f < FACES; f++) begin
      if (face_sel[f]) begin
        in_data_q <= entry_data[f];
      end
    end
    in_index_q <= received[7:0];
  end

  always_ff @(posedge clk) begin
    if (state == S_TAKE) begin
      received <= '0;
    end else if (|(entry_valid & face_sel)) begin
      received <= received + 9'd1;
    end
  end

  // PLACE STAGE
  // An entry is compared with the array one cycle before it is placed. Its compare bits
  // are then shifted by the place of the entry placed in between, which keeps the
  // 14-bit compare out of the one-cycle placing loop.
  logic                    place_live;
  logic [63:0]             place_data;
  logic [7:0]              place_index;
  logic                    insert;

  assign insert = place_valid && place_live;

  always_ff @(posedge clk) begin
    if (rst) begin
      place_valid <= 1'b0;
    end else begin
      place_valid <= in_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    place_live <= in_live_q;
    place_data <= in_data_q;
    place_index <= in_index_q;
  end

  // COMPARE
  // Entries arrive in index order, so an equal score already held ranks first.
  logic [KEPT-1:0]         keep_valid;
  logic [KEPT-1:0][7:0]    keep_index;
  logic [KEPT-1:0][63:0]   keep_data;
  logic [KEPT-1:0]         behind_array;
  logic                    behind_placed;
  logic [KEPT-1:0]         behind_array_q;
  logic                    behind_placed_q;
  logic [KEPT-1:0]         ahead;
  logic [KEPT-1:0]         ahead_q;
  logic                    inserted_q;

  always_comb begin
    for (int k = 0; k < KEPT; k++) begin
      behind_array[k] = keep_valid[k]
                     && keep_data[k][SCORE_MSB:SCORE_LSB] >= in_data_q[SCORE_MSB:SCORE_LSB];
    end
  end

  assign behind_placed = place_data[SCORE_MSB:SCORE_LSB] >= in_data_q[SCORE_MSB:SCORE_LSB];

  always_ff @(posedge clk) begin
    behind_array_q <= behind_array;
    behind_placed_q <= behind_placed;
    ahead_q <= ahead;
    inserted_q <= insert;
  end

  always_comb begin
    for (int k = 0; k < KEPT; k++) begin
      if (!inserted_q || ahead_q[k]) begin
        ahead[k] = behind_array_q[k];
      end else if (k == 0 || ahead_q[k-1]) begin
        ahead[k] = behind_placed_q;
      end else begin
        ahead[k] = behind_array_q[k-1];
      end
    end
  end

  // RANKED ARRAY
  always_ff @(posedge clk) begin
    if (rst || state == S_TAKE) begin
      keep_valid <= '0;
    end else if (insert) begin
      for (int k = 0; k < KEPT; k++) begin
        if (!ahead[k]) begin
          keep_valid[k] <= k == 0 ? 1'b1 : ahead[k-1] | keep_valid[k-1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (insert) begin
      for (int k = 0; k < KEPT; k++) begin
        if (!ahead[k]) begin
          if (k == 0 || ahead[k-1]) begin
            keep_index[k] <= place_index;
            keep_data[k] <= place_data;
          end else begin
            keep_index[k] <= keep_index[k-1];
            keep_data[k] <= keep_data[k-1];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_TAKE) begin
      kept <= '0;
    end else if (insert && kept != 6'(KEPT)) begin
      kept <= kept + 6'd1;
    end
  end

  // PACKET
  logic [127:0] header_beat;
  logic [127:0] box_beat;
  logic [5:0]   slot;

  assign slot = rank - 6'd1;
  assign header_beat = {4'd1, face, frame, kept, count, overflow, 90'd0};
  assign box_beat = {4'd2, face, slot, keep_index[slot[4:0]], 44'd0, keep_data[slot[4:0]]};
  assign box_valid = state == S_SEND;
  assign box_data = rank == 6'd0 ? header_beat : box_beat;
  assign box_last = rank == kept;

  always_ff @(posedge clk) begin
    if (state != S_SEND) begin
      rank <= '0;
    end else if (box_take) begin
      rank <= rank + 6'd1;
    end
  end

endmodule
