// BIST engine and one source bank collar

module bist_collar #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_mode,
  input  logic                  reg_request,
  input  logic                  pin_request,
  input  logic                  all_idle,
  output logic                  hold,
  output logic                  running,
  output logic                  done,
  output logic                  fail,
  output logic [12+2*LANES-1:0] fail_bits,
  output logic [15:0]           cycles,
  output logic                  refused,
  output logic                  flush,
  output logic                  coef_clear,
  output logic                  bist_sel,
  output logic                  bist_ce,
  output logic                  bist_we,
  output logic [7:0]            bist_addr,
  output logic                  bist_data,
  output logic                  bist_check,
  output logic                  bist_clear,
  input  logic [12+2*LANES-1:0] other_fail,
  input  logic                  ce,
  input  logic                  we,
  input  logic [7:0]            addr,
  input  logic [63:0]           wdata,
  output logic [63:0]           rdata
);

  // Source bank 0 reports on bit 8, after the eight reference banks
  logic                  bank_fail;
  logic [12+2*LANES-1:0] fail_in;

  always_comb begin
    fail_in = other_fail;
    fail_in[8] = bank_fail;
  end

  lwe_mbist #(.LANES(LANES)) u_mbist (
    .clk          (clk),
    .rst          (rst),
    .reg_request  (reg_request),
    .pin_request  (pin_request),
    .all_idle     (all_idle),
    .hold         (hold),
    .running      (running),
    .done         (done),
    .fail         (fail),
    .fail_bits    (fail_bits),
    .cycles       (cycles),
    .refused      (refused),
    .flush        (flush),
    .coef_clear   (coef_clear),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail_in (fail_in)
  );

  lwe_sram_256x64 u_sram (
    .clk        (clk),
    .rst        (rst),
    .test_mode  (test_mode),
    .ce         (ce),
    .we         (we),
    .addr       (addr),
    .wdata      (wdata),
    .rdata      (rdata),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_clear (bist_clear),
    .bist_fail  (bank_fail)
  );

endmodule
