// SRAM wrapper with BIST collar

module lwe_sram_256x64 #(
  parameter bit REPEAT_HOLD = 1'b0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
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
  logic        ce_request;
  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_rdata;
  logic        macro_clk;
  logic        bypass_clk;
  logic [63:0] bypass_q;
  logic        collar_clk;
  logic        repeat_read;

  // Clock the collar only around a BIST run
  lwe_clock_gate u_collar_gate (
    .clk     (clk),
    .en      (bist_sel | sel_q | compare_pending),
    .test_en (test_mode),
    .rst     (rst),
    .gclk    (collar_clk)
  );

  // Register the BIST broadcast
  always_ff @(posedge collar_clk) begin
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
      ce_request = bist_ce_q;
      macro_we = bist_we_q;
      macro_addr = bist_addr_q;
      macro_wdata = {64{bist_data_q}};
    end else begin
      ce_request = ce;
      macro_we = we;
      macro_addr = addr;
      macro_wdata = wdata;
    end
  end

  // Skip a read of the word that the macro still holds at its output
  if (REPEAT_HOLD) begin : gen_hold
    logic       held_clk;
    logic [7:0] held_addr;
    logic       held_valid;

    lwe_clock_gate u_held_gate (
      .clk     (clk),
      .en      (macro_ce),
      .test_en (test_mode),
      .rst     (1'b0),
      .gclk    (held_clk)
    );

    always_ff @(posedge held_clk) begin
      held_addr <= macro_addr;
    end

    always_ff @(posedge clk) begin
      if (rst || test_mode)
        held_valid <= 1'b0;
      else if (macro_ce)
        held_valid <= ~macro_we & ~sel_q;
    end

    assign repeat_read = held_valid & ~sel_q & ~we & (addr == held_addr);
  end else begin : gen_no_hold
    assign repeat_read = 1'b0;
  end

  // Hold the macro idle in scan test
  assign macro_ce = ce_request & ~repeat_read & ~test_mode;

  // Clock the macro only in the cycles that access it. The macro has no reset,
  // so the gate stays shut in reset, and test mode holds it open.
  lwe_clock_gate u_macro_gate (
    .clk     (clk),
    .en      (macro_ce),
    .test_en (test_mode),
    .rst     (1'b0),
    .gclk    (macro_clk)
  );

  fakeram_256x64 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (macro_clk),
    .ce_in   (macro_ce)
  );

  // Capture each request in the bypass word during scan test. Every macro input
  // reaches one bypass flop, and the repeated-read match shares bit 8 with the
  // request, since test mode blocks its only other path.
  lwe_clock_gate u_bypass_gate (
    .clk     (clk),
    .en      (test_mode),
    .test_en (1'b0),
    .rst     (rst),
    .gclk    (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_q <= macro_wdata ^ {54'd0, macro_we, ce_request ^ repeat_read, macro_addr};
  end

  // Read the bypass word in place of the macro in scan test
  assign rdata = test_mode ? bypass_q : macro_rdata;

  // Mark a checked read for the compare
  always_ff @(posedge collar_clk) begin
    compare_pending <= sel_q & bist_ce_q & ~bist_we_q & bist_check_q;
    expected <= bist_data_q;
  end

  // Compare read data and hold a mismatch
  always_ff @(posedge clk) begin
    if (rst || bist_clear)
      bist_fail <= 1'b0;
    else if (compare_pending && rdata != {64{expected}})
      bist_fail <= 1'b1;
  end

endmodule
