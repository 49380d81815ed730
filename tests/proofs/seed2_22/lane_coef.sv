// Warp lane and its two coefficient copies

module lane_coef (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         test_mode,
  input  logic         job_start,
  input  logic [15:0]  job_sx4,
  input  logic [15:0]  job_sy4,
  input  logic [15:0]  job_alpha,
  input  logic [15:0]  job_beta,
  input  logic [15:0]  job_gamma,
  input  logic [15:0]  job_delta,
  input  logic         span_valid,
  input  logic [119:0] span_data,
  output logic         pred_valid,
  output logic [2:0]   pred_row,
  output logic [63:0]  pred_pixels,
  output logic         busy,
  input  logic         coef_lo_we,
  input  logic         coef_hi_we,
  input  logic [31:0]  coef_wdata,
  input  logic [7:0]   coef_index,
  input  logic         bist_sel,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_clear,
  output logic [1:0]   bist_fail
);

  logic [1:0]   coef_rd_ce;
  logic [15:0]  coef_rd_addr;
  logic [127:0] coef_rd_data;

  // Connect the lane to its copies as the block does for lane 0
  lwe_warp_lane u_lane (
    .clk         (clk),
    .rst         (rst),
    .test_en     (test_en),
    .job_start   (job_start),
    .job_sx4     (job_sx4),
    .job_sy4     (job_sy4),
    .job_alpha   (job_alpha),
    .job_beta    (job_beta),
    .job_gamma   (job_gamma),
    .job_delta   (job_delta),
    .span_valid  (span_valid),
    .span_data   (span_data),
    .coef_h_ce   (coef_rd_ce[0]),
    .coef_h_addr (coef_rd_addr[7:0]),
    .coef_h_data (coef_rd_data[63:0]),
    .coef_v_ce   (coef_rd_ce[1]),
    .coef_v_addr (coef_rd_addr[15:8]),
    .coef_v_data (coef_rd_data[127:64]),
    .pred_valid  (pred_valid),
    .pred_row    (pred_row),
    .pred_pixels (pred_pixels),
    .busy        (busy)
  );

  lwe_coef_store #(.LANES(1)) u_coef_store (
    .clk        (clk),
    .rst        (rst),
    .test_en    (test_en),
    .test_mode  (test_mode),
    .coef_lo_we (coef_lo_we),
    .coef_hi_we (coef_hi_we),
    .coef_wdata (coef_wdata),
    .coef_index (coef_index),
    .rd_ce      (coef_rd_ce),
    .rd_addr    (coef_rd_addr),
    .rd_data    (coef_rd_data),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail)
  );

endmodule
