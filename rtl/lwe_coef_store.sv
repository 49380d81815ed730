// Filter coefficient store

module lwe_coef_store #(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_en,
  input  logic                    test_mode,
  input  logic                    coef_lo_we,
  input  logic                    coef_hi_we,
  input  logic [31:0]             coef_wdata,
  input  logic [7:0]              coef_index,
  input  logic [2*LANES-1:0]      rd_ce,
  input  logic [2*LANES*8-1:0]    rd_addr,
  output logic [2*LANES*64-1:0]   rd_data,
  input  logic                    bist_sel,
  input  logic                    bist_ce,
  input  logic                    bist_we,
  input  logic [7:0]              bist_addr,
  input  logic                    bist_data,
  input  logic                    bist_check,
  input  logic                    bist_clear,
  output logic [2*LANES-1:0]      bist_fail
);

  localparam int COPIES = 2 * LANES;

  logic [31:0] staged_low;
  logic        commit_valid;
  logic [7:0]  commit_index;
  logic [63:0] commit_word;

  logic        staged_clk;
  logic        commit_clk;

  // Stage the low word
  lwe_clock_gate u_staged_gate (
    .clk     (clk),
    .en      (coef_lo_we),
    .test_en (test_en),
    .rst     (1'b0),
    .gclk    (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged_low <= coef_wdata;
  end

  // Register the commit next to the macros
  // The load bus arrives from the far end of the block, so the write reaches
  // every copy one cycle after coef_hi_we. Writes come only while the lanes
  // are idle, so the delay is never seen.
  always_ff @(posedge clk) begin
    if (rst)
      commit_valid <= 1'b0;
    else
      commit_valid <= coef_hi_we;
  end

  lwe_clock_gate u_commit_gate (
    .clk     (clk),
    .en      (coef_hi_we),
    .test_en (test_en),
    .rst     (1'b0),
    .gclk    (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    commit_index <= coef_index;
    commit_word <= {coef_wdata, staged_low};
  end

  // Connect the copies
  for (genvar c = 0; c < COPIES; c++) begin : gen_copy
    lwe_sram_256x64 #(.REPEAT_HOLD(1'b1)) u_sram (
      .clk        (clk),
      .rst        (rst),
      .test_mode  (test_mode),
      .ce         (commit_valid | rd_ce[c]),
      .we         (commit_valid),
      .addr       (commit_valid ? commit_index : rd_addr[8*c +: 8]),
      .wdata      (commit_word),
      .rdata      (rd_data[64*c +: 64]),
      .bist_sel   (bist_sel),
      .bist_ce    (bist_ce),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data),
      .bist_check (bist_check),
      .bist_clear (bist_clear),
      .bist_fail  (bist_fail[c])
    );
  end


endmodule
