// Top of the code-region proposal engine with its four face partitions.
module crp_top
  import crp_pkg::*;
(
  // FACE 0 PIXEL PORT
  input  logic          pclk_hi0,
  input  logic          pclk_lo0,
  input  logic          pix0_rst_n,
  input  logic [63:0]   pix0_data,
  input  logic          pix0_valid,
  input  logic          pix0_sol,
  input  logic          pix0_eof,

  // FACE 1 PIXEL PORT
  input  logic          pclk_hi1,
  input  logic          pclk_lo1,
  input  logic          pix1_rst_n,
  input  logic [63:0]   pix1_data,
  input  logic          pix1_valid,
  input  logic          pix1_sol,
  input  logic          pix1_eof,

  // FACE 2 PIXEL PORT
  input  logic          pclk_hi2,
  input  logic          pclk_lo2,
  input  logic          pix2_rst_n,
  input  logic [63:0]   pix2_data,
  input  logic          pix2_valid,
  input  logic          pix2_sol,
  input  logic          pix2_eof,

  // FACE 3 PIXEL PORT
  input  logic          pclk_hi3,
  input  logic          pclk_lo3,
  input  logic          pix3_rst_n,
  input  logic [63:0]   pix3_data,
  input  logic          pix3_valid,
  input  logic          pix3_sol,
  input  logic          pix3_eof,

  // COMMAND STREAM
  input  logic [31:0]   cmd_tdata,
  input  logic          cmd_tvalid,
  output logic          cmd_tready,
  input  logic          cmd_tlast,

  // BOX STREAM
  output logic [127:0]  box_tdata,
  output logic          box_tvalid,
  input  logic          box_tready,
  output logic          box_tlast,

  // SYSTEM
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          scan_clk,
  input  logic          scan_mode,
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  // CORE CLOCK AND RESET
  logic clk;
  logic rst_n;
  logic rst;

  crp_clock_mux u_core_root (
    .clk0(core_clk),
    .clk1(scan_clk),
    .select(scan_mode),
    .clk(clk)
  );

  crp_reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(core_rst_n),
    .rst_n_out(rst_n)
  );

  assign rst = ~rst_n;

  // FACE REGISTER BUSES AND RESULT BUSES
  logic [FACES-1:0]                     bus_valid;    // decoder side
  logic                                 bus_write;
  logic [REG_ADDR_BITS-1:0]             bus_addr;
  logic [REG_DATA_BITS-1:0]             bus_wdata;
  logic [FACES-1:0]                     bus_ack;
  logic [FACES-1:0][REG_DATA_BITS-1:0]  bus_rdata;

  logic [FACES-1:0]                     reg_valid;    // face side
  logic [FACES-1:0]                     reg_write;
  logic [FACES-1:0][REG_ADDR_BITS-1:0]  reg_addr;
  logic [FACES-1:0][REG_DATA_BITS-1:0]  reg_wdata;
  logic [FACES-1:0]                     reg_ack;
  logic [FACES-1:0][REG_DATA_BITS-1:0]  reg_rdata;

  logic [FACES-1:0]                 res_valid;
  logic [FACES-1:0][1:0]            res_kind;
  logic [FACES-1:0][1:0]            res_grid;
  logic [FACES-1:0][7:0]            res_col;
  logic [FACES-1:0][9:0]            res_row;
  logic [FACES-1:0][CELL_BITS-1:0]  res_cell;

  logic [7:0] chain_0;
  logic [7:0] chain_1;
  logic [7:0] chain_2;

  // FACES
  crp_face u_face0 (
    .core_clk(clk),
    .pclk_hi(pclk_hi0),
    .pclk_lo(pclk_lo0),
    .pix_rst_n(pix0_rst_n),
    .pix_data(pix0_data),
    .pix_valid(pix0_valid),
    .pix_sol(pix0_sol),
    .pix_eof(pix0_eof),
    .core_rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .reg_valid(reg_valid[0]),
    .reg_write(reg_write[0]),
    .reg_addr(reg_addr[0]),
    .reg_wdata(reg_wdata[0]),
    .reg_ack(reg_ack[0]),
    .reg_rdata(reg_rdata[0]),
    .res_valid(res_valid[0]),
    .res_kind(res_kind[0]),
    .res_grid(res_grid[0]),
    .res_col(res_col[0]),
    .res_row(res_row[0]),
    .res_cell(res_cell[0]),
    .scan_in(scan_in),
    .scan_out(chain_0)
  );

  crp_face u_face1 (
    .core_clk(clk),
    .pclk_hi(pclk_hi1),
    .pclk_lo(pclk_lo1),
    .pix_rst_n(pix1_rst_n),
    .pix_data(pix1_data),
    .pix_valid(pix1_valid),
    .pix_sol(pix1_sol),
    .pix_eof(pix1_eof),
    .core_rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .reg_valid(reg_valid[1]),
    .reg_write(reg_write[1]),
    .reg_addr(reg_addr[1]),
    .reg_wdata(reg_wdata[1]),
    .reg_ack(reg_ack[1]),
    .reg_rdata(reg_rdata[1]),
    .res_valid(res_valid[1]),
    .res_kind(res_kind[1]),
    .res_grid(res_grid[1]),
    .res_col(res_col[1]),
    .res_row(res_row[1]),
    .res_cell(res_cell[1]),
    .scan_in(chain_0),
    .scan_out(chain_1)
  );

  crp_face u_face2 (
    .core_clk(clk),
    .pclk_hi(pclk_hi2),
    .pclk_lo(pclk_lo2),
    .pix_rst_n(pix2_rst_n),
    .pix_data(pix2_data),
    .pix_valid(pix2_valid),
    .pix_sol(pix2_sol),
    .pix_eof(pix2_eof),
    .core_rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .reg_valid(reg_valid[2]),
    .reg_write(reg_write[2]),
    .reg_addr(reg_addr[2]),
    .reg_wdata(reg_wdata[2]),
    .reg_ack(reg_ack[2]),
    .reg_rdata(reg_rdata[2]),
    .res_valid(res_valid[2]),
    .res_kind(res_kind[2]),
    .res_grid(res_grid[2]),
    .res_col(res_col[2]),
    .res_row(res_row[2]),
    .res_cell(res_cell[2]),
    .scan_in(chain_1),
    .scan_out(chain_2)
  );

  crp_face u_face3 (
    .core_clk(clk),
    .pclk_hi(pclk_hi3),
    .pclk_lo(pclk_lo3),
    .pix_rst_n(pix3_rst_n),
    .pix_data(pix3_data),
    .pix_valid(pix3_valid),
    .pix_sol(pix3_sol),
    .pix_eof(pix3_eof),
    .core_rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .reg_valid(reg_valid[3]),
    .reg_write(reg_write[3]),
    .reg_addr(reg_addr[3]),
    .reg_wdata(reg_wdata[3]),
    .reg_ack(reg_ack[3]),
    .reg_rdata(reg_rdata[3]),
    .res_valid(res_valid[3]),
    .res_kind(res_kind[3]),
    .res_grid(res_grid[3]),
    .res_col(res_col[3]),
    .res_row(res_row[3]),
    .res_cell(res_cell[3]),
    .scan_in(chain_2),
    .scan_out(scan_out)
  );

  // SCORE MAP AND REGIONS
  logic [FACES-1:0]         table_ready;
  logic [FACES-1:0][8:0]    table_count;
  logic [FACES-1:0]         table_overflow;
  logic [FACES-1:0][15:0]   table_frame;
  logic [FACES-1:0]         take;
  logic [FACES-1:0]         read_valid;
  logic [7:0]               read_index;
  logic [FACES-1:0]         entry_valid;
  logic [FACES-1:0][63:0]   entry_data;
  logic [FACES-1:0]         entry_live;
  logic [FACES-1:0]         table_release;
  logic [FACES-1:0]         drop_pulse;
  logic [FACES-1:0]         lost_pulse;
  logic [FACES-1:0]         overflow_pulse;

  for (genvar f = 0; f < FACES; f++) begin : g_face
    logic                 rst_q;          // local copy, placed above the face
    logic                 res_valid_q;
    logic [1:0]           res_kind_q;
    logic [1:0]           res_grid_q;
    logic [7:0]           res_col_q;
    logic [9:0]           res_row_q;
    logic [CELL_BITS-1:0] res_cell_q;

    always_ff @(posedge clk) begin
      rst_q <= rst;
    end

    // REGISTER BUS RELAY
    // Two registers each way between the decoder in the east column and the
    // face, up to 550 um away: one midway, placed with the table-read relay,
    // and one above the face. The decoder waits for the ack, so the extra
    // cycles need no other change.
    logic                     midway_valid;
    logic                     midway_write;
    logic [REG_ADDR_BITS-1:0] midway_addr;
    logic [REG_DATA_BITS-1:0] midway_wdata;
    logic                     midway_ack;
    logic [REG_DATA_BITS-1:0] midway_rdata;
    logic                     relay_valid;
    logic                     relay_write;
    logic [REG_ADDR_BITS-1:0] relay_addr;
    logic [REG_DATA_BITS-1:0] relay_wdata;
    logic                     relay_ack;
    logic [REG_DATA_BITS-1:0] relay_rdata;

    always_ff @(posedge clk) begin
      if (rst_q) begin
        midway_valid <= 1'b0;
        midway_ack <= 1'b0;
        relay_valid <= 1'b0;
        relay_ack <= 1'b0;
      end else begin
        midway_valid <= bus_valid[f];
        midway_ack <= relay_ack;
        relay_valid <= midway_valid;
        relay_ack <= reg_ack[f];
      end
    end

    always_ff @(posedge clk) begin
      midway_write <= bus_write;
      midway_addr <= bus_addr;
      midway_wdata <= bus_wdata;
      midway_rdata <= relay_rdata;
      relay_write <= midway_write;
      relay_addr <= midway_addr;
      relay_wdata <= midway_wdata;
      relay_rdata <= reg_rdata[f];
    end

    assign reg_valid[f] = relay_valid;
    assign reg_write[f] = relay_write;
    assign reg_addr[f] = relay_addr;
    assign reg_wdata[f] = relay_wdata;
    assign bus_ack[f] = midway_ack;
    assign bus_rdata[f] = midway_rdata;

    always_ff @(posedge clk) begin
      if (rst_q) begin
        res_valid_q <= 1'b0;
      end else begin
        res_valid_q <= res_valid[f];
      end
    end

    always_ff @(posedge clk) begin
      res_kind_q <= res_kind[f];
      res_grid_q <= res_grid[f];
      res_col_q <= res_col[f];
      res_row_q <= res_row[f];
      res_cell_q <= res_cell[f];
    end

    logic                   req_valid;
    logic [1:0]             req_kind;
    logic                   req_closed;
    logic [CELL_BITS-1:0]   req_cell;
    logic [CELL_X_BITS-1:0] req_col;
    logic [CELL_Y_BITS-1:0] req_row;
    logic [8:0]             req_above_left;
    logic [8:0]             req_above;
    logic [8:0]             req_above_right;
    logic [15:0]            req_frame;
    logic                   ack;
    logic [8:0]             ack_label;

    crp_close u_close (
      .clk(clk),
      .rst(rst_q),
      .res_valid(res_valid_q),
      .res_kind(res_kind_q),
      .res_grid(res_grid_q),
      .res_col(res_col_q),
      .res_row(res_row_q),
      .res_cell(res_cell_q),
      .req_valid(req_valid),
      .req_kind(req_kind),
      .req_closed(req_closed),
      .req_cell(req_cell),
      .req_col(req_col),
      .req_row(req_row),
      .req_above_left(req_above_left),
      .req_above(req_above),
      .req_above_right(req_above_right),
      .req_frame(req_frame),
      .ack(ack),
      .ack_label(ack_label),
      .lost_pulse(lost_pulse[f])
    );

    // TABLE READ RELAY
    // One register on the entries' way to the sorter, which counts them by
    // entry_valid and so takes the extra cycle as it comes. The table sits
    // above its face and the sorter in the east column, up to 450 um away.
    logic        table_valid;
    logic [63:0] table_data;
    logic        table_live;
    logic        relay_entry_valid;
    logic [63:0] relay_entry_data;
    logic        relay_entry_live;

    always_ff @(posedge clk) begin
      if (rst_q) begin
        relay_entry_valid <= 1'b0;
      end else begin
        relay_entry_valid <= table_valid;
      end
    end

    always_ff @(posedge clk) begin
      relay_entry_data <= table_data;
      relay_entry_live <= table_live;
    end

    assign entry_valid[f] = relay_entry_valid;
    assign entry_data[f] = relay_entry_data;
    assign entry_live[f] = relay_entry_live;

    // MAP CHECKS
    // The region builder never touches its table while the sorter holds it.
    // The check waits for the reset port as well, because the synchronized
    // reset is unknown until the port's level has reached it.
    property table_held_by_sorter;
      @(posedge clk) disable iff (core_rst_n !== 1'b1 || rst_n !== 1'b1)
        !(u_region.own_ce && u_region.sorter_read);
    endproperty

    assert property (table_held_by_sorter);

    crp_region u_region (
      .clk(clk),
      .rst(rst_q),
      .req_valid(req_valid),
      .req_kind(req_kind),
      .req_closed(req_closed),
      .req_cell(req_cell),
      .req_col(req_col),
      .req_row(req_row),
      .req_above_left(req_above_left),
      .req_above(req_above),
      .req_above_right(req_above_right),
      .req_frame(req_frame),
      .ack(ack),
      .ack_label(ack_label),
      .table_ready(table_ready[f]),
      .table_count(table_count[f]),
      .table_overflow(table_overflow[f]),
      .table_frame(table_frame[f]),
      .take(take[f]),
      .read_valid(read_valid[f]),
      .read_index(read_index),
      .entry_valid(table_valid),
      .entry_data(table_data),
      .entry_live(table_live),
      .table_release(table_release[f]),
      .drop_pulse(drop_pulse[f]),
      .overflow_pulse(overflow_pulse[f])
    );
  end

  // COMMAND DECODER
  logic                       top_read;
  logic [REG_ADDR_BITS-1:0]   top_addr;
  logic                       top_ack;
  logic [REG_DATA_BITS-1:0]   top_rdata;
  logic                       cmd_error;
  logic                       reply_valid;
  logic [3:0]                 reply_target;
  logic [REG_ADDR_BITS-1:0]   reply_addr;
  logic [7:0]                 reply_tag;
  logic [REG_DATA_BITS-1:0]   reply_data;
  logic                       reply_pop;

  crp_cmd u_cmd (
    .clk(clk),
    .rst(rst),
    .cmd_tdata(cmd_tdata),
    .cmd_tvalid(cmd_tvalid),
    .cmd_tlast(cmd_tlast),
    .cmd_tready(cmd_tready),
    .reg_valid(bus_valid),
    .reg_write(bus_write),
    .reg_addr(bus_addr),
    .reg_wdata(bus_wdata),
    .reg_ack(bus_ack),
    .reg_rdata(bus_rdata),
    .top_read(top_read),
    .top_addr(top_addr),
    .top_ack(top_ack),
    .top_rdata(top_rdata),
    .cmd_error(cmd_error),
    .reply_valid(reply_valid),
    .reply_target(reply_target),
    .reply_addr(reply_addr),
    .reply_tag(reply_tag),
    .reply_data(reply_data),
    .reply_pop(reply_pop)
  );

  // SORTER
  logic         box_valid;
  logic [127:0] box_data;
  logic         box_last;
  logic         box_take;

  crp_sorter u_sorter (
    .clk(clk),
    .rst(rst),
    .table_ready(table_ready),
    .table_count(table_count),
    .table_overflow(table_overflow),
    .table_frame(table_frame),
    .take(take),
    .read_valid(read_valid),
    .read_index(read_index),
    .entry_valid(entry_valid),
    .entry_data(entry_data),
    .entry_live(entry_live),
    .table_release(table_release),
    .box_valid(box_valid),
    .box_data(box_data),
    .box_last(box_last),
    .box_take(box_take)
  );

  // BOX OUTPUT
  logic [FACES-1:0] packet_sent;

  crp_box_out u_box_out (
    .clk(clk),
    .rst(rst),
    .reply_valid(reply_valid),
    .reply_target(reply_target),
    .reply_addr(reply_addr),
    .reply_tag(reply_tag),
    .reply_data(reply_data),
    .reply_pop(reply_pop),
    .box_valid(box_valid),
    .box_data(box_data),
    .box_last(box_last),
    .box_take(box_take),
    .box_tdata(box_tdata),
    .box_tvalid(box_tvalid),
    .box_tready(box_tready),
    .box_tlast(box_tlast),
    .packet_sent(packet_sent)
  );

  // TOP REGISTERS
  crp_top_regs u_regs (
    .clk(clk),
    .rst(rst),
    .read(top_read),
    .addr(top_addr),
    .ack(top_ack),
    .rdata(top_rdata),
    .cmd_error(cmd_error),
    .drop_pulse(drop_pulse),
    .lost_pulse(lost_pulse),
    .overflow_pulse(overflow_pulse),
    .packet_sent(packet_sent)
  );

endmodule
