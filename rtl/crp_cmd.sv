// Command packet decoder driving the face and top register buses.
module crp_cmd
  import crp_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,

  // COMMAND STREAM
  input  logic [31:0]                           cmd_tdata,
  input  logic                                  cmd_tvalid,
  input  logic                                  cmd_tlast,
  output logic                                  cmd_tready,

  // FACE REGISTER BUSES
  output logic [FACES-1:0]                      reg_valid,
  output logic                                  reg_write,
  output logic [REG_ADDR_BITS-1:0]              reg_addr,
  output logic [REG_DATA_BITS-1:0]              reg_wdata,
  input  logic [FACES-1:0]                      reg_ack,
  input  logic [FACES-1:0][REG_DATA_BITS-1:0]   reg_rdata,

  // TOP REGISTERS
  output logic                                  top_read,
  output logic [REG_ADDR_BITS-1:0]              top_addr,
  input  logic                                  top_ack,
  input  logic [REG_DATA_BITS-1:0]              top_rdata,
  output logic                                  cmd_error,

  // READ REPLIES
  output logic                                  reply_valid,
  output logic [3:0]                            reply_target,
  output logic [REG_ADDR_BITS-1:0]              reply_addr,
  output logic [7:0]                            reply_tag,
  output logic [REG_DATA_BITS-1:0]              reply_data,
  input  logic                                  reply_pop
);

  localparam int BEAT_DEPTH = 4;
  localparam int REPLY_DEPTH = 4;
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] TARGET_TOP = 4'd4;

  typedef enum logic [2:0] {
    S_HEADER,
    S_DATA,
    S_DROP,
    S_ISSUE,
    S_WAIT
  } state_t;

  // INPUT REGISTER
  logic        ready_q;
  logic        in_valid_q;
  logic [31:0] in_data_q;
  logic        in_last_q;

  assign cmd_tready = ready_q & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= cmd_tvalid & cmd_tready;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= cmd_tdata;
    in_last_q <= cmd_tlast;
  end

  // BEAT BUFFER
  logic [BEAT_DEPTH-1:0][32:0] beat_mem;
  logic [1:0]                  beat_wr_ptr;
  logic [1:0]                  beat_rd_ptr;
  logic [2:0]                  beat_count;
  logic                        beat_valid;
  logic [31:0]                 beat_data;
  logic                        beat_last;
  logic                        beat_pop;

  assign beat_valid = beat_count != 3'd0;
  assign beat_data = beat_mem[beat_rd_ptr][31:0];
  assign beat_last = beat_mem[beat_rd_ptr][32];

  always_ff @(posedge clk) begin
    if (in_valid_q) begin
      beat_mem[beat_wr_ptr] <= {in_last_q, in_data_q};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_wr_ptr <= '0;
      beat_rd_ptr <= '0;
      beat_count <= '0;
    end else begin
      beat_wr_ptr <= beat_wr_ptr + 2'(in_valid_q);
      beat_rd_ptr <= beat_rd_ptr + 2'(beat_pop);
      beat_count <= beat_count + 3'(in_valid_q) - 3'(beat_pop);
    end
  end

  // READY
  // Ready is set only while the buffer can hold the beat in the input register, the beat
  // that the current ready may admit and one more. Pops are not counted, which keeps
  // the decoder off this path.
  logic [2:0] reply_count;
  logic [2:0] reply_count_next;
  logic       reply_push;
  logic [2:0] beats_held;

  assign beats_held = beat_count + 3'(in_valid_q) + 3'(ready_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= (beats_held < 3'(BEAT_DEPTH)) && (reply_count_next != 3'(REPLY_DEPTH));
    end
  end

  // DECODE
  state_t                     state;
  logic                       header_good;
  logic [3:0]                 op_target;
  logic                       op_write;
  logic [7:0]                 op_tag;
  logic [REG_ADDR_BITS-1:0]   op_addr;
  logic [REG_DATA_BITS-1:0]   op_wdata;
  logic                       request;
  logic                       ack;
  logic [REG_DATA_BITS-1:0]   ack_data;
  logic                       reply_full;

  assign header_good = (beat_data[31:28] == OP_WRITE || beat_data[31:28] == OP_READ)
                    && beat_data[27:24] <= TARGET_TOP;
  assign beat_pop = beat_valid && (state == S_HEADER || state == S_DATA || state == S_DROP);
  assign reply_full = reply_count == 3'(REPLY_DEPTH);
  assign request = state == S_ISSUE && !(op_target == TARGET_TOP && op_write)
                && !(!op_write && reply_full);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_HEADER;
      cmd_error <= 1'b0;
    end else begin
      cmd_error <= 1'b0;
      case (state)
        S_HEADER: begin
          if (beat_valid) begin
            if (!header_good) begin
              cmd_error <= 1'b1;
              state <= beat_last ? S_HEADER : S_DROP;
            end else if (beat_data[31:28] == OP_READ) begin
              cmd_error <= !beat_last;
              state <= beat_last ? S_ISSUE : S_DROP;
            end else begin
              cmd_error <= beat_last;
              state <= beat_last ? S_HEADER : S_DATA;
            end
          end
        end
        S_DATA: begin
          if (beat_valid) begin
            cmd_error <= !beat_last;
            state <= beat_last ? S_ISSUE : S_DROP;
          end
        end
        S_DROP: begin
          if (beat_valid && beat_last) begin
            state <= S_HEADER;
          end
        end
        S_ISSUE: begin
          if (op_target == TARGET_TOP && op_write) begin
            state <= S_HEADER;
          end else if (request) begin
            state <= S_WAIT;
          end
        end
        S_WAIT: begin
          if (ack) begin
            state <= S_HEADER;
          end
        end
        default: state <= S_HEADER;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_HEADER && beat_valid) begin
      op_target <= beat_data[27:24];
      op_write <= beat_data[31:28] == OP_WRITE;
      op_tag <= beat_data[23:16];
      op_addr <= beat_data[7:0];
    end
    if (state == S_DATA && beat_valid) begin
      op_wdata <= beat_data;
    end
  end

  // REQUEST REGISTERS
  logic [FACES-1:0]                     ack_q;
  logic [FACES-1:0][REG_DATA_BITS-1:0]  rdata_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_valid <= '0;
      reg_write <= 1'b0;
      reg_addr <= '0;
      reg_wdata <= '0;
      top_read <= 1'b0;
      ack_q <= '0;
    end else begin
      for (int f = 0; f < FACES; f++) begin
        reg_valid[f] <= request && op_target == 4'(f);
      end
      top_read <= request && op_target == TARGET_TOP;
      if (request) begin
        reg_write <= op_write;
        reg_addr <= op_addr;
        reg_wdata <= op_wdata;
      end
      ack_q <= reg_ack;
    end
  end

  always_ff @(posedge clk) begin
    rdata_q <= reg_rdata;
  end

  assign top_addr = reg_addr;

  always_comb begin
    ack = top_ack && op_target == TARGET_TOP;
    ack_data = top_rdata;
    for (int f = 0; f < FACES; f++) begin
      if (op_target == 4'(f)) begin
        ack = ack_q[f];
        ack_data = rdata_q[f];
      end
    end
  end

  // REPLY QUEUE
  logic [REPLY_DEPTH-1:0][51:0] reply_mem;
  logic [1:0]                   reply_wr_ptr;
  logic [1:0]                   reply_rd_ptr;

  assign reply_push = state == S_WAIT && ack && !op_write;
  assign reply_count_next = reply_count + 3'(reply_push) - 3'(reply_pop);
  assign reply_valid = reply_count != 3'd0;
  assign {reply_target, reply_addr, reply_tag, reply_data} = reply_mem[reply_rd_ptr];

  always_ff @(posedge clk) begin
    if (reply_push) begin
      reply_mem[reply_wr_ptr] <= {op_target, op_addr, op_tag, ack_data};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reply_wr_ptr <= '0;
      reply_rd_ptr <= '0;
      reply_count <= '0;
    end else begin
      reply_wr_ptr <= reply_wr_ptr + 2'(reply_push);
      reply_rd_ptr <= reply_rd_ptr + 2'(reply_pop);
      reply_count <= reply_count_next;
    end
  end

endmodule
