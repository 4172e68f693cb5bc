interface crp_core_if (
  input logic clk,
  input logic rst_n,
  input logic [31:0] cmd_tdata,
  input logic cmd_tvalid,
  input logic cmd_tready,
  input logic cmd_tlast,
  input logic [127:0] box_tdata,
  input logic box_tvalid,
  input logic box_tready,
  input logic box_tlast
);
  timeunit 1ns;
  timeprecision 1ps;

  longint cycle;                 // core cycles since time zero

  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;
endinterface
