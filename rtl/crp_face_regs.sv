// Register bus slave of a face, with its configuration and counters.
module crp_face_regs
  import crp_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     gate_n,        // copy of rst_n for the ack

  // REGISTER BUS
  input  logic                     reg_valid,
  input  logic                     reg_write,
  input  logic [REG_ADDR_BITS-1:0] reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [REG_DATA_BITS-1:0] reg_wdata,   // no register has bits above 23
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                     reg_ack,
  output logic [REG_DATA_BITS-1:0] reg_rdata,

  // STATUS
  input  logic                     port_ready,
  input  logic                     switching,

  // COUNTER EVENTS
  input  logic                     count_busy,
  input  logic                     count_frame,
  input  logic                     count_discard,
  input  logic                     count_error,
  input  logic                     count_overrun,

  // CONFIGURATION
  output logic                     rate_select,
  output logic                     rate_write,
  output logic                     rate_change,
  output logic [7:0]               width,
  output logic [23:0]              classify
);

  localparam logic [7:0] ADDR_RATE = 8'h00;
  localparam logic [7:0] ADDR_WIDTH = 8'h01;
  localparam logic [7:0] ADDR_CLASSIFY = 8'h02;
  localparam logic [7:0] ADDR_PIXELS = 8'h10;
  localparam logic [7:0] ADDR_BUSY = 8'h11;
  localparam logic [7:0] ADDR_FRAMES = 8'h12;
  localparam logic [7:0] ADDR_DISCARDS = 8'h13;
  localparam logic [7:0] ADDR_ERRORS = 8'h14;
  localparam logic [7:0] ADDR_OVERRUNS = 8'h15;

  // BUS INPUTS
  logic        request;
  logic        request_write;
  logic [7:0]  request_addr;
  logic [23:0] request_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      request <= 1'b0;
    else
      request <= reg_valid;
  end

  always_ff @(posedge clk) begin
    request_write <= reg_write;
    request_addr <= reg_addr;
    request_data <= reg_wdata[23:0];
  end

  // CONFIGURATION
  logic write_strobe;

  assign write_strobe = request & request_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rate_select <= 1'b0;
      rate_write <= 1'b0;
      rate_change <= 1'b0;
      width <= 8'd7;
      classify <= 24'h23_0100;
    end else begin
      rate_write <= write_strobe & (request_addr == ADDR_RATE);
      rate_change <= write_strobe & (request_addr == ADDR_RATE) & (request_data[0] != rate_select);
      if (write_strobe && request_addr == ADDR_RATE)
        rate_select <= request_data[0];
      if (write_strobe && request_addr == ADDR_WIDTH)
        width <= request_data[7:0];
      if (write_strobe && request_addr == ADDR_CLASSIFY)
        classify <= request_data[23:0];
    end
  end

  // COUNTERS
  // Every busy cycle reads exactly one pair, so PIXELS is twice BUSY.
  logic [31:0] busy;
  logic [31:0] frames;
  logic [31:0] discards;
  logic [31:0] errors;
  logic [31:0] overruns;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 32'd0;
      frames <= 32'd0;
      discards <= 32'd0;
      errors <= 32'd0;
      overruns <= 32'd0;
    end else begin
      busy <= busy + {31'd0, count_busy};
      frames <= frames + {31'd0, count_frame};
      discards <= discards + {31'd0, count_discard};
      errors <= errors + {31'd0, count_error};
      overruns <= overruns + {31'd0, count_overrun};
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    case (request_addr)
      ADDR_RATE: read_value = {29'd0, switching, port_ready, rate_select};
      ADDR_WIDTH: read_value = {24'd0, width};
      ADDR_CLASSIFY: read_value = {8'd0, classify};
      ADDR_PIXELS: read_value = {busy[30:0], 1'b0};
      ADDR_BUSY: read_value = busy;
      ADDR_FRAMES: read_value = frames;
      ADDR_DISCARDS: read_value = discards;
      ADDR_ERRORS: read_value = errors;
      ADDR_OVERRUNS: read_value = overruns;
      default: read_value = 32'd0;
    endcase
  end

  // BUS OUTPUTS
  logic ack;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ack <= 1'b0;
    else
      ack <= request;
  end

  always_ff @(posedge clk) begin
    reg_rdata <= (request && !request_write) ? read_value : 32'd0;
  end

  assign reg_ack = ack & gate_n;

endmodule
