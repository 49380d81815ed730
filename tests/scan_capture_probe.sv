// Macro pin probe for the scan capture testbench

`timescale 1ns/1ps

module scan_capture_probe (
  input logic        clk,
  input logic        ce_in,
  input logic        we_in,
  input logic [7:0]  addr_in,
  input logic [63:0] wd_in
);

  int unsigned edges;
  int unsigned enabled;
  int unsigned unknown;
  int unsigned clock_edges;
  int unsigned clock_enabled;

  initial begin
    edges = 0;
    enabled = 0;
    unknown = 0;
    clock_edges = 0;
    clock_enabled = 0;
  end

  // Check the chip enable ahead of each rising edge, and print the request ahead of the capture edge
  always @(scan_capture_tb.before_edge) begin
    edges++;
    if (ce_in === 1'b1)
      enabled++;
    else if (ce_in !== 1'b0)
      unknown++;
    if (ce_in !== 1'b0 && enabled + unknown <= 3)
      $display("CE_ACTIVE %m edge %0d ce_in %b", edges, ce_in);
    if (scan_capture_tb.capturing)
      $display("PINS %m %b %b %b %b", ce_in, we_in, addr_in, wd_in);
  end

  // Check it again where the macro model samples it, at its own clock pin
  always @(posedge clk) begin
    clock_edges++;
    if (ce_in !== 1'b0)
      clock_enabled++;
  end

  always @(scan_capture_tb.finished)
    $display("MACRO %m %0d %0d %0d %0d %0d", edges, enabled, unknown, clock_edges, clock_enabled);

endmodule
