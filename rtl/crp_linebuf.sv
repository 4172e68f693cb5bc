// Previous-line store of a face in four SRAMs, read one word ahead.
module crp_linebuf (
  input  logic        clk,

  // STAGE 2 SELECT
  input  logic [4:0]  take_select,      // low bits of the pair index entering stage 2

  // STAGE 2 PAIR
  input  logic        pair_valid,
  input  logic [15:0] pair_data,
  input  logic [12:0] pair_index,
  input  logic        line_votes,
  input  logic [7:0]  pair_width,

  // STAGE 2 WINDOW
  output logic [15:0] previous_pair,
  output logic [7:0]  previous_left
);

  // WORD POSITION
  logic [9:0]   word;                   // 16 pixels, word n in macro n mod 4
  logic [9:0]   next_word;
  logic         word_last;
  logic         read_request;
  logic [1:0]   read_macro;
  logic [7:0]   read_address;
  logic         write_request;
  logic [127:0] write_data;
  logic [15:0]  assembly [7];

  assign word = pair_index[12:3];
  assign next_word = word + 10'd1;
  assign word_last = (word == {pair_width, 2'b11});

  // Line 0 has no previous line and reads only the word that line 1 starts with.
  assign read_request = pair_valid & (pair_index[2:0] == 3'd0) & (line_votes | word_last);
  assign read_macro = word_last ? 2'd0 : next_word[1:0];
  assign read_address = word_last ? 8'd0 : next_word[9:2];
  assign write_request = pair_valid & (pair_index[2:0] == 3'd7);

  // WORD ASSEMBLY
  always_ff @(posedge clk) begin
    if (pair_valid && pair_index[2:0] != 3'd7)
      assembly[pair_index[2:0]] <= pair_data;
  end

  always_comb begin
    write_data[127:112] = pair_data;
    for (int k = 0; k < 7; k++)
      write_data[16 * k +: 16] = assembly[k];
  end

  // MACROS
  logic [3:0]   macro_request;
  logic [3:0]   macro_write;
  logic [7:0]   macro_address [4];
  logic [127:0] read_data [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      macro_write[i] = write_request & (word[1:0] == 2'(i));
      macro_request[i] = macro_write[i] | (read_request & (read_macro == 2'(i)));
      macro_address[i] = macro_write[i] ? word[9:2] : read_address;
    end
  end

  crp_sram_256x128 u_sram0 (
    .clk        (clk),
    .request    (macro_request[0]),
    .write      (macro_write[0]),
    .address    (macro_address[0]),
    .write_data (write_data),
    .read_data  (read_data[0])
  );

  crp_sram_256x128 u_sram1 (
    .clk        (clk),
    .request    (macro_request[1]),
    .write      (macro_write[1]),
    .address    (macro_address[1]),
    .write_data (write_data),
    .read_data  (read_data[1])
  );

  crp_sram_256x128 u_sram2 (
    .clk        (clk),
    .request    (macro_request[2]),
    .write      (macro_write[2]),
    .address    (macro_address[2]),
    .write_data (write_data),
    .read_data  (read_data[2])
  );

  crp_sram_256x128 u_sram3 (
    .clk        (clk),
    .request    (macro_request[3]),
    .write      (macro_write[3]),
    .address    (macro_address[3]),
    .write_data (write_data),
    .read_data  (read_data[3])
  );

  // STAGE 2 ALIGNMENT
  logic [127:0] selected_word;

  assign selected_word = read_data[take_select[4:3]];

  always_ff @(posedge clk) begin
    previous_pair <= selected_word[16 * take_select[2:0] +: 16];
    if (pair_valid)
      previous_left <= previous_pair[15:8];
  end

endmodule
