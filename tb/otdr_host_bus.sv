`timescale 1ns/1ps

interface otdr_host_bus (
  input logic hclk
);

  logic        hresetn;
  logic        hsel;
  logic [15:0] haddr;
  logic  [1:0] htrans;
  logic        hwrite;
  logic  [2:0] hsize;
  logic [31:0] hwdata;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  int          address_phases;                // counts address phases put on the bus

endinterface
