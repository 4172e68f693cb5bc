// Registered wrapper of one 128x64 SRAM macro.
module crp_sram_128x64 (
  input  logic        clk,
  input  logic        request,
  input  logic        write,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data     // held until the next read
);

  logic        request_q;
  logic        write_q;
  logic [6:0]  address_q;
  logic [63:0] write_data_q;
  logic        read_q;
  logic [63:0] macro_data;
  logic        macro_clk;

  // MACRO INPUTS
  always_ff @(posedge clk) begin
    request_q <= request;
    write_q <= write;
    address_q <= address;
    write_data_q <= write_data;
    read_q <= request_q & !write_q;
  end

  // MACRO CLOCK
  // The macro's clock pin draws its internal power on every edge, whatever
  // ce_in does, so the macro is clocked only in the cycles of a request. The
  // test enable is tied low here and joined to scan_en in layout.
  crp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (request_q),
    .scan_enable (1'b0),
    .gated_clk   (macro_clk)
  );

  // MACRO
  fakeram7_128x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (request_q),
    .we_in   (write_q),
    .addr_in (address_q),
    .wd_in   (write_data_q),
    .rd_out  (macro_data)
  );

  // MACRO OUTPUT
  always_ff @(posedge clk) begin
    if (read_q)
      read_data <= macro_data;
  end

endmodule
