// Lane shear kept by the loop controller

module shear_kept (
  input          clk,
  input          rst,
  input          test_en,
  input          flush,
  input          cand_valid,
  input  [191:0] cand_params,
  input  [63:0]  cand_shear,
  input          cand_model_ok,
  input  [7:0]   cand_sb,
  input  [3:0]   cand_blk,
  input          cand_first,
  input          cand_last_block,
  input          order_room,
  input          order_empty,
  input          sum_busy,
  input          block_done,
  input  [7:0]   block_done_sb,
  input          block_done_last,
  input          tile_present,
  input  [7:0]   tile_sb,
  input  [7:0]   rows_done,
  input          tile_full,
  input          tile_idle,
  input  [1:0]   buffer_full,
  input  [15:0]  buffer_sb,
  input          oldest,
  input          source_idle,
  input  [1:0]   lane_busy
);

  wire [1:0]  job_start;
  wire [31:0] job_gamma;
  wire [31:0] job_delta;

  lwe_loop_ctrl u_loop_ctrl (
    .clk             (clk),
    .rst             (rst),
    .test_en         (test_en),
    .flush           (flush),
    .cand_valid      (cand_valid),
    .cand_ready      (),
    .cand_params     (cand_params),
    .cand_shear      (cand_shear),
    .cand_model_ok   (cand_model_ok),
    .cand_sb         (cand_sb),
    .cand_blk        (cand_blk),
    .cand_first      (cand_first),
    .cand_last_block (cand_last_block),
    .order_push      (),
    .order_kind      (),
    .order_room      (order_room),
    .order_empty     (order_empty),
    .sum_busy        (sum_busy),
    .block_done      (block_done),
    .block_done_sb   (block_done_sb),
    .block_done_last (block_done_last),
    .tile_present    (tile_present),
    .tile_sb         (tile_sb),
    .rows_done       (rows_done),
    .tile_full       (tile_full),
    .tile_idle       (tile_idle),
    .tile_release    (),
    .buffer_full     (buffer_full),
    .buffer_sb       (buffer_sb),
    .oldest          (oldest),
    .source_idle     (source_idle),
    .release_oldest  (),
    .span_request    (),
    .span_row        (),
    .span_x0         (),
    .job_start       (job_start),
    .job_sx4         (),
    .job_sy4         (),
    .job_alpha       (),
    .job_beta        (),
    .job_gamma       (job_gamma),
    .job_delta       (job_delta),
    .job_tag         (),
    .lane_busy       (lane_busy),
    .sb_drop         (),
    .engine_busy     (),
    .tile_valid      (),
    .source_valid    (),
    .load_idle       ()
  );

  // Hold the first reset for its minimum length
  reg [3:0] cycles = 4'd0;

  always @(posedge clk) if (cycles != 4'd8) cycles <= cycles + 4'd1;

  always @* if (cycles < 4'd8) assume(rst);

  // Take the shear as the sample selector builds it, each field shifted left by 6
  always @* assume(cand_shear[5:0] == 6'd0 && cand_shear[21:16] == 6'd0 && cand_shear[37:32] == 6'd0 &&
                   cand_shear[53:48] == 6'd0);

  // Check each lane from its first job start out of reset on
  reg [1:0] started = 2'b00;

  always @(posedge clk) started <= started | (job_start & {2{~rst}});

  always @* begin
    if (started[0] || (job_start[0] && !rst))
      assert(job_gamma[1:0] == 2'd0 && job_delta[1:0] == 2'd0);
    if (started[1] || (job_start[1] && !rst))
      assert(job_gamma[17:16] == 2'd0 && job_delta[17:16] == 2'd0);
  end

endmodule
