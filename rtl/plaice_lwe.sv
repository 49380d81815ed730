// PLAICE-LWE top level

module plaice_lwe #(
  parameter int LANES = 2
) (
  input  logic         clk_core,
  input  logic         rst_core_n,

  input  logic         smp_valid,
  output logic         smp_ready,
  input  logic         smp_last,
  input  logic [63:0]  smp_data,

  input  logic         ref_valid,
  output logic         ref_ready,
  input  logic         ref_last,
  input  logic [127:0] ref_data,

  input  logic         src_valid,
  output logic         src_ready,
  input  logic         src_last,
  input  logic [127:0] src_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [255:0] res_data,

  input  logic         clk_axi,
  input  logic         rst_axi_n,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  input  logic         test_mode,
  input  logic         scan_en,
  // The chains are stitched in the layout, so the RTL leaves scan_in open
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,
  input  logic         bist_start,
  output logic         bist_done,
  output logic         bist_fail
);

  localparam int NMACROS = 12 + 2 * LANES;

  // Three lanes would still need two rounds for four sub-blocks, so elaboration
  // stops on any count but 1, 2 or 4 by naming a module that does not exist.
  if (LANES != 1 && LANES != 2 && LANES != 4) begin : gen_lanes_unsupported
    lwe_lanes_must_be_1_2_or_4 u_stop ();
  end

  // Reset stages
  logic [4:0]  core_stage_n;
  logic [2:0]  axi_stage_n;
  logic        core_rst;
  logic        core_rst_prev;
  logic        core_open;
  logic        axi_open;
  logic        framing_resync;
  logic        stream_open;

  // Status and events
  logic [7:0]  thresh;
  logic [3:0]  max_candidates;
  logic        coef_ready;
  logic        coef_lo_we;
  logic        coef_hi_we;
  logic [31:0] coef_wdata;
  logic [7:0]  coef_index;
  logic        bist_request;
  logic        bist_pin_request;
  logic        bist_hold;
  logic        bist_running;
  logic        bist_refused;
  logic        bist_flush;
  logic        coef_clear;
  logic [15:0] bist_cycles;
  logic [NMACROS-1:0] bist_fail_bits;
  logic        front_busy;
  logic        engine_busy;
  logic        tile_valid;
  logic        source_valid;
  logic        load_idle;
  logic        sb_drop;
  logic        tile_framing_error;
  logic        source_framing_error;
  logic        result_sent;

  // BIST broadcast
  logic        bist_sel;
  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic        bist_check;
  logic        bist_clear;
  logic [7:0]  ref_bist_fail;
  logic [3:0]  source_bist_fail;
  logic [2*LANES-1:0] coef_bist_fail;

  // Candidates and results
  logic         cand_valid;
  logic         cand_ready;
  logic [191:0] cand_params;
  logic [63:0]  cand_shear;
  logic         cand_model_ok;
  logic [7:0]   cand_sb;
  logic [3:0]   cand_blk;
  logic         cand_first;
  logic         cand_last_block;
  logic         cost_valid;
  logic [15:0]  cost;
  logic         cost_drop;
  logic         blk_valid;
  logic         blk_ready;
  logic [255:0] blk_result;

  // Engine internals
  logic         order_push;
  logic [1:0]   order_kind;
  logic         order_room;
  logic         order_empty;
  logic         sum_busy;
  logic         block_done;
  logic [7:0]   block_done_sb;
  logic         block_done_last;
  logic         tile_present;
  logic [7:0]   tile_sb;
  logic [7:0]   rows_done;
  logic         tile_full;
  logic         tile_idle;
  logic         tile_release;
  logic [1:0]   buffer_full;
  logic [15:0]  buffer_sb;
  logic         oldest;
  logic         source_idle;
  logic         release_oldest;
  logic [LANES-1:0] span_request;
  logic [6:0]   span_row;
  logic [9:0]   span_x0;
  logic [LANES-1:0] span_valid;
  logic [119:0] span_data;
  logic         source_request;
  logic         source_buffer;
  logic         source_macro;
  logic [7:0]   source_addr;
  logic [63:0]  source_data;

  // Lanes
  logic [LANES-1:0]        job_start;
  logic [16*LANES-1:0]     job_sx4;
  logic [16*LANES-1:0]     job_sy4;
  logic [16*LANES-1:0]     job_alpha;
  logic [16*LANES-1:0]     job_beta;
  logic [16*LANES-1:0]     job_gamma;
  logic [16*LANES-1:0]     job_delta;
  logic [7*LANES-1:0]      job_tag;
  logic [LANES-1:0]        lane_busy;
  logic [LANES-1:0]        pred_valid;
  logic [3*LANES-1:0]      pred_row;
  logic [64*LANES-1:0]     pred_pixels;
  logic [2*LANES-1:0]      coef_rd_ce;
  logic [16*LANES-1:0]     coef_rd_addr;
  logic [128*LANES-1:0]    coef_rd_data;

  assign scan_out = 8'd0;

  // Reset synchronizers
  lwe_reset_sync #(.STAGES(5)) u_core_reset (
    .clk       (clk_core),
    .arst_n    (rst_core_n),
    .stage_n   (core_stage_n)
  );

  lwe_reset_sync #(.STAGES(3)) u_axi_reset (
    .clk       (clk_axi),
    .arst_n    (rst_axi_n),
    .stage_n   (axi_stage_n)
  );

  lwe_sync u_bist_sync (
    .clk (clk_core),
    .d   (bist_start),
    .q   (bist_pin_request)
  );

  // Mark the first cycle out of core reset
  always_ff @(posedge clk_core) begin
    core_rst_prev <= core_rst;
  end

  assign framing_resync = core_rst_prev & ~core_rst;

  // Open the north streams only outside reset and BIST. The release stages
  // are used here directly so that the readies fall one edge after assertion.
  assign stream_open = core_stage_n[0] & core_stage_n[4] & ~bist_hold & ~bist_running;

  // Registers and AXI slave
  lwe_axi_regs #(.LANES(LANES)) u_axi_regs (
    .clk_axi        (clk_axi),
    .axi_stage_n    (axi_stage_n),
    .clk_core       (clk_core),
    .core_stage_n   (core_stage_n),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awprot   (s_axi_awprot),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arprot   (s_axi_arprot),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .axi_open       (axi_open),
    .core_open      (core_open),
    .core_rst       (core_rst),
    .thresh         (thresh),
    .max_candidates (max_candidates),
    .busy           (front_busy | engine_busy),
    .tile_valid     (tile_valid),
    .source_valid   (source_valid),
    .bist_running   (bist_running),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_fail_bits (bist_fail_bits),
    .bist_cycles    (bist_cycles),
    .bist_refused   (bist_refused),
    .sb_drop        (sb_drop),
    .framing_error  (tile_framing_error | source_framing_error),
    .result_sent    (result_sent),
    .coef_clear     (coef_clear),
    .coef_ready     (coef_ready),
    .coef_lo_we     (coef_lo_we),
    .coef_hi_we     (coef_hi_we),
    .coef_wdata     (coef_wdata),
    .coef_index     (coef_index),
    .bist_request   (bist_request)
  );

  // Memory BIST
  lwe_mbist #(.LANES(LANES)) u_mbist (
    .clk          (clk_core),
    .rst          (core_rst),
    .reg_request  (bist_request),
    .pin_request  (bist_pin_request),
    .all_idle     (~front_busy & ~engine_busy & load_idle),
    .hold         (bist_hold),
    .running      (bist_running),
    .done         (bist_done),
    .fail         (bist_fail),
    .fail_bits    (bist_fail_bits),
    .cycles       (bist_cycles),
    .refused      (bist_refused),
    .flush        (bist_flush),
    .coef_clear   (coef_clear),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail_in ({coef_bist_fail, source_bist_fail, ref_bist_fail})
  );

  // Sample intake and solver
  lwe_sample_select u_sample_select (
    .clk             (clk_core),
    .rst             (core_rst),
    .test_en         (scan_en),
    .intake_open     (stream_open & core_open & axi_open & coef_ready),
    .framing_resync  (framing_resync),
    .thresh          (thresh),
    .max_candidates  (max_candidates),
    .smp_valid       (smp_valid),
    .smp_ready       (smp_ready),
    .smp_last        (smp_last),
    .smp_data        (smp_data),
    .cand_valid      (cand_valid),
    .cand_ready      (cand_ready),
    .cand_params     (cand_params),
    .cand_shear      (cand_shear),
    .cand_model_ok   (cand_model_ok),
    .cand_sb         (cand_sb),
    .cand_blk        (cand_blk),
    .cand_first      (cand_first),
    .cand_last_block (cand_last_block),
    .cost_valid      (cost_valid),
    .cost            (cost),
    .cost_drop       (cost_drop),
    .blk_valid       (blk_valid),
    .blk_ready       (blk_ready),
    .blk_result      (blk_result),
    .front_busy      (front_busy)
  );

  // Candidate loop
  lwe_loop_ctrl #(.LANES(LANES)) u_loop_ctrl (
    .clk             (clk_core),
    .rst             (core_rst),
    .test_en         (scan_en),
    .flush           (bist_flush),
    .cand_valid      (cand_valid),
    .cand_ready      (cand_ready),
    .cand_params     (cand_params),
    .cand_shear      (cand_shear),
    .cand_model_ok   (cand_model_ok),
    .cand_sb         (cand_sb),
    .cand_blk        (cand_blk),
    .cand_first      (cand_first),
    .cand_last_block (cand_last_block),
    .order_push      (order_push),
    .order_kind      (order_kind),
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
    .tile_release    (tile_release),
    .buffer_full     (buffer_full),
    .buffer_sb       (buffer_sb),
    .oldest          (oldest),
    .source_idle     (source_idle),
    .release_oldest  (release_oldest),
    .span_request    (span_request),
    .span_row        (span_row),
    .span_x0         (span_x0),
    .job_start       (job_start),
    .job_sx4         (job_sx4),
    .job_sy4         (job_sy4),
    .job_alpha       (job_alpha),
    .job_beta        (job_beta),
    .job_gamma       (job_gamma),
    .job_delta       (job_delta),
    .job_tag         (job_tag),
    .lane_busy       (lane_busy),
    .sb_drop         (sb_drop),
    .engine_busy     (engine_busy),
    .tile_valid      (tile_valid),
    .source_valid    (source_valid),
    .load_idle       (load_idle)
  );

  // Reference tile
  lwe_ref_tile #(.LANES(LANES)) u_ref_tile (
    .clk            (clk_core),
    .rst            (core_rst),
    .test_mode      (test_mode),
    .test_en        (scan_en),
    .load_open      (stream_open),
    .framing_resync (framing_resync),
    .flush          (bist_flush),
    .ref_valid      (ref_valid),
    .ref_ready      (ref_ready),
    .ref_last       (ref_last),
    .ref_data       (ref_data),
    .tile_present   (tile_present),
    .tile_sb        (tile_sb),
    .rows_done      (rows_done),
    .tile_full      (tile_full),
    .tile_release   (tile_release),
    .intake_idle    (tile_idle),
    .framing_error  (tile_framing_error),
    .span_request   (span_request),
    .span_row       (span_row),
    .span_x0        (span_x0),
    .span_valid     (span_valid),
    .span_data      (span_data),
    .bist_sel       (bist_sel),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_check     (bist_check),
    .bist_clear     (bist_clear),
    .bist_fail      (ref_bist_fail)
  );

  // Warp lanes
  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    lwe_warp_lane u_lane (
      .clk         (clk_core),
      .rst         (core_rst),
      .test_en     (scan_en),
      .job_start   (job_start[l]),
      .job_sx4     (job_sx4[16*l +: 16]),
      .job_sy4     (job_sy4[16*l +: 16]),
      .job_alpha   (job_alpha[16*l +: 16]),
      .job_beta    (job_beta[16*l +: 16]),
      .job_gamma   (job_gamma[16*l +: 16]),
      .job_delta   (job_delta[16*l +: 16]),
      .span_valid  (span_valid[l]),
      .span_data   (span_data),
      .coef_h_ce   (coef_rd_ce[2*l]),
      .coef_h_addr (coef_rd_addr[16*l +: 8]),
      .coef_h_data (coef_rd_data[128*l +: 64]),
      .coef_v_ce   (coef_rd_ce[2*l+1]),
      .coef_v_addr (coef_rd_addr[16*l+8 +: 8]),
      .coef_v_data (coef_rd_data[128*l+64 +: 64]),
      .pred_valid  (pred_valid[l]),
      .pred_row    (pred_row[3*l +: 3]),
      .pred_pixels (pred_pixels[64*l +: 64]),
      .busy        (lane_busy[l])
    );
  end

  // Coefficient copies
  lwe_coef_store #(.LANES(LANES)) u_coef_store (
    .clk        (clk_core),
    .rst        (core_rst),
    .test_en    (scan_en),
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
    .bist_fail  (coef_bist_fail)
  );

  // Source buffers
  lwe_src_buffer u_src_buffer (
    .clk            (clk_core),
    .rst            (core_rst),
    .test_mode      (test_mode),
    .test_en        (scan_en),
    .load_open      (stream_open),
    .framing_resync (framing_resync),
    .flush          (bist_flush),
    .src_valid      (src_valid),
    .src_ready      (src_ready),
    .src_last       (src_last),
    .src_data       (src_data),
    .buffer_full    (buffer_full),
    .buffer_sb      (buffer_sb),
    .oldest         (oldest),
    .release_oldest (release_oldest),
    .intake_idle    (source_idle),
    .framing_error  (source_framing_error),
    .read_request   (source_request),
    .read_buffer    (source_buffer),
    .read_macro     (source_macro),
    .read_addr      (source_addr),
    .read_data      (source_data),
    .bist_sel       (bist_sel),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_check     (bist_check),
    .bist_clear     (bist_clear),
    .bist_fail      (source_bist_fail)
  );

  // Cost and result register
  lwe_cost #(.LANES(LANES)) u_cost (
    .clk             (clk_core),
    .rst             (core_rst),
    .test_en         (scan_en),
    .job_start       (job_start),
    .job_tag         (job_tag),
    .pred_valid      (pred_valid),
    .pred_row        (pred_row),
    .pred_pixels     (pred_pixels),
    .source_request  (source_request),
    .source_buffer   (source_buffer),
    .source_macro    (source_macro),
    .source_addr     (source_addr),
    .source_data     (source_data),
    .order_push      (order_push),
    .order_kind      (order_kind),
    .order_room      (order_room),
    .order_empty     (order_empty),
    .sum_busy        (sum_busy),
    .cost_valid      (cost_valid),
    .cost            (cost),
    .cost_drop       (cost_drop),
    .blk_valid       (blk_valid),
    .blk_ready       (blk_ready),
    .blk_result      (blk_result),
    .block_done      (block_done),
    .block_done_sb   (block_done_sb),
    .block_done_last (block_done_last),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_data        (res_data),
    .result_sent     (result_sent)
  );

endmodule
