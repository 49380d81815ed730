// SRAM wrapper with BIST collar

module lwe_sram_256x64 (
  input  logic        clk,
  input  logic        rst,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        bist_sel,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        sel_q;
  logic        bist_ce_q;
  logic        bist_we_q;
  logic [7:0]  bist_addr_q;
  logic        bist_data_q;
  logic        bist_check_q;
  logic        compare_pending;
  logic        expected;
  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_rdata;

  // Register the BIST broadcast
  always_ff @(posedge clk) begin
    sel_q <= bist_sel;
    bist_ce_q <= bist_ce;
    bist_we_q <= bist_we;
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
    bist_check_q <= bist_check;
  end

  // Select functional or BIST inputs
  always_comb begin
    if (sel_q) begin
      macro_ce = bist_ce_q;
      macro_we = bist_we_q;
      macro_addr = bist_addr_q;
      macro_wdata = {64{bist_data_q}};
    end else begin
      macro_ce = ce;
      macro_we = we;
      macro_addr = addr;
      macro_wdata = wdata;
    end
  end

  fakeram_256x64 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

  assign rdata = macro_rdata;

  // Mark a checked read for the compare
  always_ff @(posedge clk) begin
    compare_pending <= sel_q & bist_ce_q & ~bist_we_q & bist_check_q;
    expected <= bist_data_q;
  end

  // Compare read data and hold a mismatch
  always_ff @(posedge clk) begin
    if (rst || bist_clear)
      bist_fail <= 1'b0;
    else if (compare_pending && macro_rdata != {64{expected}})
      bist_fail <= 1'b1;
  end

endmodule
