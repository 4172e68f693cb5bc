// Identifier and event counters of the top, read through target 4.
module crp_top_regs
  import crp_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  input  logic                       read,
  input  logic [REG_ADDR_BITS-1:0]   addr,
  output logic                       ack,
  output logic [REG_DATA_BITS-1:0]   rdata,

  input  logic                       cmd_error,
  input  logic [FACES-1:0]           drop_pulse,
  input  logic [FACES-1:0]           lost_pulse,
  input  logic [FACES-1:0]           overflow_pulse,
  input  logic [FACES-1:0]           packet_sent
);

  localparam logic [31:0] BLOCK_ID = 32'h4352_5001;

  // EVENT REGISTERS
  // A table dropped in the region builder and a frame lost at the close can
  // come in one cycle, and the second is then counted a cycle later. Each
  // source pulses at most once a frame, so one held pulse a face is enough.
  logic             cmd_error_q;
  logic [FACES-1:0] drop_q;
  logic [FACES-1:0] drop_held;
  logic [FACES-1:0] overflow_q;
  logic [FACES-1:0] packet_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_error_q <= 1'b0;
      drop_q <= '0;
      drop_held <= '0;
      overflow_q <= '0;
      packet_q <= '0;
    end else begin
      cmd_error_q <= cmd_error;
      drop_q <= drop_pulse | lost_pulse | drop_held;
      drop_held <= drop_pulse & lost_pulse;
      overflow_q <= overflow_pulse;
      packet_q <= packet_sent;
    end
  end

  // COUNTERS
  logic [31:0]            cmd_errors;
  logic [FACES-1:0][31:0] drops;
  logic [FACES-1:0][31:0] overflows;
  logic [FACES-1:0][31:0] packets;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_errors <= '0;
      drops <= '0;
      overflows <= '0;
      packets <= '0;
    end else begin
      if (cmd_error_q) begin
        cmd_errors <= cmd_errors + 32'd1;
      end
      for (int f = 0; f < FACES; f++) begin
        if (drop_q[f]) begin
          drops[f] <= drops[f] + 32'd1;
        end
        if (overflow_q[f]) begin
          overflows[f] <= overflows[f] + 32'd1;
        end
        if (packet_q[f]) begin
          packets[f] <= packets[f] + 32'd1;
        end
      end
    end
  end

  // READ
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (addr[7:2])
      6'h00: begin
        if (addr[1:0] == 2'd0) begin
          read_value = BLOCK_ID;
        end else if (addr[1:0] == 2'd1) begin
          read_value = cmd_errors;
        end
      end
      6'h04: read_value = drops[addr[1:0]];
      6'h05: read_value = overflows[addr[1:0]];
      6'h06: read_value = packets[addr[1:0]];
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ack <= 1'b0;
    end else begin
      ack <= read;
    end
  end

  always_ff @(posedge clk) begin
    rdata <= read_value;
  end

endmodule
