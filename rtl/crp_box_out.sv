// Box stream master that sends box packets and read replies whole.
module crp_box_out
  import crp_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  // READ REPLIES
  input  logic                       reply_valid,
  input  logic [3:0]                 reply_target,
  input  logic [REG_ADDR_BITS-1:0]   reply_addr,
  input  logic [7:0]                 reply_tag,
  input  logic [REG_DATA_BITS-1:0]   reply_data,
  output logic                       reply_pop,

  // BOX PACKETS
  input  logic                       box_valid,
  input  logic [127:0]               box_data,
  input  logic                       box_last,
  output logic                       box_take,

  // BOX STREAM
  output logic [127:0]               box_tdata,
  output logic                       box_tvalid,
  input  logic                       box_tready,
  output logic                       box_tlast,

  output logic [FACES-1:0]           packet_sent
);

  localparam logic [3:0] TYPE_REPLY = 4'd3;

  // PACKET CHOICE
  // A reply is only picked between packets, so a box packet once started runs to its end. A box packet starts only
  // into an empty output register, so that a reply queued while the last beat before it waits at the port goes first.
  logic         in_box;
  logic         out_valid;
  logic         skid_valid;
  logic         use_reply;
  logic         push;
  logic [127:0] push_data;
  logic         push_last;

  assign use_reply = !in_box && reply_valid;
  assign push = !skid_valid && (use_reply || (box_valid && (in_box || !out_valid)));
  assign reply_pop = push && use_reply;
  assign box_take = push && !use_reply;
  assign push_data = use_reply
                   ? {TYPE_REPLY, reply_target, reply_addr, reply_tag, 72'd0, reply_data}
                   : box_data;
  assign push_last = use_reply || box_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_box <= 1'b0;
    end else if (box_take) begin
      in_box <= !box_last;
    end
  end

  // OUTPUT AND SKID REGISTERS
  logic         out_fire;
  logic [127:0] skid_data;
  logic         skid_last;

  assign out_fire = out_valid && box_tready;
  assign box_tvalid = out_valid & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (skid_valid) begin
        if (out_fire) begin
          skid_valid <= 1'b0;
        end
      end else if (push && out_valid && !out_fire) begin
        skid_valid <= 1'b1;
      end
      if (!out_valid || out_fire) begin
        out_valid <= skid_valid || push;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      box_tdata <= '0;
      box_tlast <= 1'b0;
    end else if (!out_valid || out_fire) begin
      if (skid_valid) begin
        box_tdata <= skid_data;
        box_tlast <= skid_last;
      end else if (push) begin
        box_tdata <= push_data;
        box_tlast <= push_last;
      end
    end
  end

  // The skid data is loaded without regard to box_tready, which only needs to reach skid_valid.
  always_ff @(posedge clk) begin
    if (push && out_valid) begin
      skid_data <= push_data;
      skid_last <= push_last;
    end
  end

  // PACKET COUNT
  // The count is taken from the last beat at the port, one cycle late, to keep
  // box_tready off the counter logic.
  logic       sent_q;
  logic [1:0] sent_face_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      sent_q <= 1'b0;
    end else begin
      sent_q <= out_fire && box_tlast && box_tdata[127:124] != TYPE_REPLY;
    end
  end

  always_ff @(posedge clk) begin
    sent_face_q <= box_tdata[123:122];
  end

  always_comb begin
    for (int f = 0; f < FACES; f++) begin
      packet_sent[f] = sent_q && sent_face_q == 2'(f);
    end
  end

endmodule
