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
  // into an empty output buffer, so that a reply queued while the last beat before it waits at the port goes first.
  logic         in_box;
  logic         out_valid;
  logic         full;
  logic         use_reply;
  logic         push;
  logic [127:0] push_data;
  logic         push_last;

  assign use_reply = !in_box && reply_valid;
  assign push = !full && (use_reply || (box_valid && (in_box || !out_valid)));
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

  // OUTPUT BUFFER
  // Two entries, written in turn and sent in turn. box_tready moves only the read pointer, the count and the packet
  // count's register, so it reaches none of the 129 entry bits, and the port shows the entry that the read pointer
  // selects. A reply or a beat inside a box packet is taken whenever an entry is free, and the first beat of a box
  // packet only into an empty buffer, whatever box_tready does.
  logic         out_fire;
  logic [127:0] entry_data [2];
  logic         entry_last [2];
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   count;

  assign out_valid = count != 2'd0;
  assign full = count == 2'd2;
  assign out_fire = out_valid && box_tready;
  assign box_tvalid = out_valid & ~rst;
  assign box_tdata = entry_data[read_pointer];
  assign box_tlast = entry_last[read_pointer];

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      count <= count + 2'(push) - 2'(out_fire);
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (out_fire) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_data[write_pointer] <= push_data;
    end
  end

  // box_tlast is known from reset on, as every control output is.
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_last[0] <= 1'b0;
      entry_last[1] <= 1'b0;
    end else if (push) begin
      entry_last[write_pointer] <= push_last;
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
