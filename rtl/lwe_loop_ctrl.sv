// Candidate loop control

module lwe_loop_ctrl #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_en,
  input  logic                  flush,

  input  logic                  cand_valid,
  output logic                  cand_ready,
  // Only the low bits of each parameter are read, because the rest repeat the sign
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [191:0]          cand_params,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0]           cand_shear,
  input  logic                  cand_model_ok,
  input  logic [7:0]            cand_sb,
  input  logic [3:0]            cand_blk,
  input  logic                  cand_first,
  input  logic                  cand_last_block,

  output logic                  order_push,
  output logic [1:0]            order_kind,
  input  logic                  order_room,
  input  logic                  order_empty,
  input  logic                  sum_busy,
  input  logic                  block_done,
  input  logic [7:0]            block_done_sb,
  input  logic                  block_done_last,

  input  logic                  tile_present,
  input  logic [7:0]            tile_sb,
  input  logic [7:0]            rows_done,
  input  logic                  tile_full,
  input  logic                  tile_idle,
  output logic                  tile_release,

  input  logic [1:0]            buffer_full,
  input  logic [15:0]           buffer_sb,
  input  logic                  oldest,
  input  logic                  source_idle,
  output logic                  release_oldest,

  output logic [LANES-1:0]      span_request,
  output logic [6:0]            span_row,
  output logic [9:0]            span_x0,

  output logic [LANES-1:0]      job_start,
  output logic [16*LANES-1:0]   job_sx4,
  output logic [16*LANES-1:0]   job_sy4,
  output logic [16*LANES-1:0]   job_alpha,
  output logic [16*LANES-1:0]   job_beta,
  output logic [16*LANES-1:0]   job_gamma,
  output logic [16*LANES-1:0]   job_delta,
  output logic [7*LANES-1:0]    job_tag,
  input  logic [LANES-1:0]      lane_busy,

  output logic                  sb_drop,
  output logic                  engine_busy,
  output logic                  tile_valid,
  output logic                  source_valid,
  output logic                  load_idle
);

  localparam int STEP = 8 / LANES;

  localparam logic [1:0] KIND_WARP = 2'd0;
  localparam logic [1:0] KIND_INVALID = 2'd1;
  localparam logic [1:0] KIND_DROP = 2'd2;

  // Superblock alignment
  logic [7:0]  source_sb;
  logic        source_held;
  logic        aligned;
  logic        in_flight;
  logic        holding;
  logic        decide;
  logic        block_older;
  logic        tile_older;
  logic        source_older;
  logic [1:0]  cooldown;
  logic        last_block_pending;
  logic [3:0]  block_position;
  logic        block_buffer;

  logic        take;
  logic        take_warp;
  logic        take_invalid;
  logic        take_drop;
  logic        first_ok;
  logic        superblock_done;
  logic        tile_done;
  logic        source_done;

  // Position pipeline
  logic               params_gclk;
  logic               destination_gclk;
  logic               issue_gclk;
  logic               stage_a_valid;
  logic               stage_b_valid;
  logic               issue_valid;
  logic signed [23:0] p0;
  logic signed [23:0] p1;
  logic signed [17:0] p2;
  logic signed [17:0] p3;
  logic signed [17:0] p4;
  logic signed [17:0] p5;
  logic [63:0]        shear;
  logic [3:0]         position;
  logic               buffer;
  logic signed [27:0] x_from_column;
  logic signed [27:0] x_from_row;
  logic signed [27:0] y_from_column;
  logic signed [27:0] y_from_row;
  logic signed [27:0] destination_x;
  logic signed [27:0] destination_y;
  logic [3:0]         issue_position;
  logic               issue_buffer;
  logic [63:0]        issue_shear;
  logic [39:0]        issue_ix4;
  logic [63:0]        issue_sx4;
  logic [39:0]        issue_iy4;
  logic [63:0]        issue_sy4;
  logic [1:0]         issue_pointer;

  // Lane issue
  logic [2:0]         phase;
  logic               rebase_ok;
  logic [LANES-1:0]   reader_active;
  logic [7*LANES-1:0] reader_count;
  logic [10*LANES-1:0] reader_x0;
  logic [10*LANES-1:0] reader_y;
  logic [LANES-1:0]   lane_free;
  logic [LANES-1:0]   fire;
  logic [LANES-1:0]   launch;
  logic               launch_any;
  logic               rows_ready;
  logic signed [9:0]  launch_ix4;
  logic signed [9:0]  launch_iy4;
  logic signed [10:0] launch_bottom;
  logic [7:0]         launch_rows;
  logic [LANES-1:0]   job_gclk;

  function automatic logic older(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] distance;
    distance = b - a;
    return (distance != 8'd0) && !distance[7];
  endfunction

  // Compare the head block with the tile and the oldest source
  assign source_sb = buffer_sb[8*oldest +: 8];
  assign source_held = buffer_full[oldest];
  assign aligned = tile_present & source_held & (cand_sb == tile_sb) & (cand_sb == source_sb);

  assign in_flight = stage_a_valid | stage_b_valid | issue_valid | (|reader_active) | (|lane_busy) |
                     ~order_empty | sum_busy;
  assign holding = in_flight | last_block_pending;
  assign decide = cand_valid & cand_first & tile_present & source_held & ~aligned & ~holding & (cooldown == 2'd0);

  assign block_older = older(cand_sb, tile_sb) | older(cand_sb, source_sb);
  assign tile_older = older(tile_sb, cand_sb) | older(tile_sb, source_sb);
  assign source_older = older(source_sb, cand_sb) | older(source_sb, tile_sb);

  // Take a candidate when its block is aligned and there is room
  assign first_ok = ~cand_first | (aligned & (cooldown == 2'd0));
  assign take_warp = cand_valid & cand_model_ok & first_ok & order_room & ~stage_a_valid & ~stage_b_valid & ~issue_valid;
  assign take_invalid = cand_valid & ~cand_model_ok & first_ok & order_room;
  assign take_drop = decide & block_older & order_room;
  assign take = take_warp | take_invalid | take_drop;
  assign cand_ready = take;

  assign order_push = take;
  always_comb begin
    if (take_drop)
      order_kind = KIND_DROP;
    else if (take_warp)
      order_kind = KIND_WARP;
    else
      order_kind = KIND_INVALID;
  end

  // End the superblock at its last block's result. A framing error may have taken
  // the tile away meanwhile, and a retransmission may hold another number, so
  // release each of the tile and the source only where it still matches.
  assign superblock_done = block_done & block_done_last;
  assign tile_done = superblock_done & tile_present & (tile_sb == block_done_sb);
  assign source_done = superblock_done & source_held & (source_sb == block_done_sb);

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_release <= 1'b0;
      release_oldest <= 1'b0;
      sb_drop <= 1'b0;
      cooldown <= 2'd0;
      last_block_pending <= 1'b0;
      block_position <= 4'd0;
      block_buffer <= 1'b0;
    end else begin
      tile_release <= (decide & tile_older) | tile_done;
      release_oldest <= (decide & source_older) | source_done;
      sb_drop <= decide & (block_older | tile_older | source_older);

      // Let released state settle before the next comparison
      if (decide || superblock_done)
        cooldown <= 2'd3;
      else if (cooldown != 2'd0)
        cooldown <= cooldown - 2'd1;

      if ((take_warp || take_invalid) && cand_first) begin
        block_position <= cand_blk;
        block_buffer <= oldest;
        last_block_pending <= cand_last_block;
      end
      if (superblock_done || (decide && tile_older) || flush)
        last_block_pending <= 1'b0;
    end
  end

  // Capture the model and the first products
  lwe_clock_gate u_params_gate (
    .clk     (clk),
    .en      (take_warp),
    .test_en (test_en),
    .rst     (rst),
    .gclk    (params_gclk)
  );

  always_ff @(posedge params_gclk) begin
    logic signed [7:0] column_center;
    logic signed [7:0] row_center;
    logic [3:0]        at;
    at = cand_first ? cand_blk : block_position;
    column_center = 8'sd36 + 8'(16 * at[1:0]);
    row_center = 8'sd36 + 8'(16 * at[3:2]);
    p0 <= cand_params[23:0];
    p1 <= cand_params[55:32];
    p2 <= cand_params[81:64];
    p3 <= cand_params[113:96];
    p4 <= cand_params[145:128];
    p5 <= cand_params[177:160];
    shear <= cand_shear;
    position <= at;
    buffer <= cand_first ? oldest : block_buffer;
    x_from_column <= 28'(signed'(cand_params[81:64])) * 28'(column_center);
    x_from_row <= 28'(signed'(cand_params[113:96])) * 28'(row_center);
    y_from_column <= 28'(signed'(cand_params[145:128])) * 28'(column_center);
    y_from_row <= 28'(signed'(cand_params[177:160])) * 28'(row_center);
  end

  // Sum the first sub-block's position
  lwe_clock_gate u_destination_gate (
    .clk     (clk),
    .en      (stage_a_valid),
    .test_en (test_en),
    .rst     (1'b0),
    .gclk    (destination_gclk)
  );

  always_ff @(posedge destination_gclk) begin
    destination_x <= x_from_column + x_from_row + 28'(p0);
    destination_y <= y_from_column + y_from_row + 28'(p1);
  end

  // Step to the four sub-blocks
  lwe_clock_gate u_issue_gate (
    .clk     (clk),
    .en      (stage_b_valid),
    .test_en (test_en),
    .rst     (1'b0),
    .gclk    (issue_gclk)
  );

  always_ff @(posedge issue_gclk) begin
    for (int j = 0; j < 4; j++) begin
      logic signed [27:0] x;
      logic signed [27:0] y;
      x = destination_x;
      y = destination_y;
      if (j[0]) begin
        x = x + (28'(p2) <<< 3);
        y = y + (28'(p4) <<< 3);
      end
      if (j[1]) begin
        x = x + (28'(p3) <<< 3);
        y = y + (28'(p5) <<< 3);
      end
      issue_ix4[10*j +: 10] <= x[25:16];
      issue_sx4[16*j +: 16] <= x[15:0];
      issue_iy4[10*j +: 10] <= y[25:16];
      issue_sy4[16*j +: 16] <= y[15:0];
    end
    issue_shear <= shear;
    issue_position <= position;
    issue_buffer <= buffer;
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      stage_a_valid <= 1'b0;
      stage_b_valid <= 1'b0;
      issue_valid <= 1'b0;
      issue_pointer <= 2'd0;
    end else begin
      stage_a_valid <= take_warp;
      stage_b_valid <= stage_a_valid;
      if (stage_b_valid) begin
        issue_valid <= 1'b1;
        issue_pointer <= 2'd0;
      end else if (launch_any) begin
        issue_pointer <= issue_pointer + 2'd1;
        if (issue_pointer == 2'd3)
          issue_valid <= 1'b0;
      end
    end
  end

  // Check that every row the next sub-block reads is loaded
  assign launch_ix4 = issue_ix4[10*issue_pointer +: 10];
  assign launch_iy4 = issue_iy4[10*issue_pointer +: 10];
  assign launch_bottom = 11'(launch_iy4) + 11'sd7;

  always_comb begin
    if (launch_bottom < 0)
      launch_rows = 8'd1;
    else if (launch_bottom > 11'sd127)
      launch_rows = 8'd128;
    else
      launch_rows = 8'(launch_bottom) + 8'd1;
  end

  assign rows_ready = tile_present & (rows_done >= launch_rows);

  // Launch lane l only on phase l * 8 / LANES, so that the lanes' span reads,
  // one every eighth cycle, never meet. With nothing in flight the phase
  // restarts at the launching lane to save the wait.
  assign rebase_ok = ~(|reader_active) & ~(|lane_busy);

  always_comb begin
    launch = '0;
    for (int l = 0; l < LANES; l++) begin
      if (issue_valid && rows_ready && 32'(issue_pointer) % LANES == l && lane_free[l] &&
          (phase == 3'(l * STEP) || rebase_ok))
        launch[l] = 1'b1;
    end
  end

  assign launch_any = |launch;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 3'd0;
    end else begin
      phase <= phase + 3'd1;
      for (int l = 0; l < LANES; l++) begin
        if (launch[l])
          phase <= 3'(l * STEP + 1);
      end
    end
  end

  // Run each lane's row reads and job start
  for (genvar l = 0; l < LANES; l++) begin : gen_lane_issue
    logic [6:0] count;

    assign count = reader_count[7*l +: 7];
    assign lane_free[l] = ~reader_active[l] | (count == 7'd119);
    assign fire[l] = reader_active[l] & (count[2:0] == 3'd0) & (count <= 7'd112);

    always_ff @(posedge clk) begin
      if (rst) begin
        reader_active[l] <= 1'b0;
        reader_count[7*l +: 7] <= 7'd0;
        job_start[l] <= 1'b0;
      end else begin
        job_start[l] <= reader_active[l] & (count == 7'd2);
        if (launch[l]) begin
          reader_active[l] <= 1'b1;
          reader_count[7*l +: 7] <= 7'd0;
        end else if (reader_active[l]) begin
          reader_count[7*l +: 7] <= count + 7'd1;
          if (count == 7'd119)
            reader_active[l] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (launch[l]) begin
        reader_x0[10*l +: 10] <= launch_ix4 - 10'sd7;
        reader_y[10*l +: 10] <= launch_iy4 - 10'sd7;
      end else if (fire[l]) begin
        reader_y[10*l +: 10] <= reader_y[10*l +: 10] + 10'd1;
      end
    end

    lwe_clock_gate u_job_gate (
      .clk     (clk),
      .en      (launch[l]),
      .test_en (test_en),
      .rst     (rst),
      .gclk    (job_gclk[l])
    );

    logic [15:0] sx4;
    logic [15:0] sy4;
    logic [63:0] lane_shear;
    logic [6:0]  tag;

    always_ff @(posedge job_gclk[l]) begin
      sx4 <= issue_sx4[16*issue_pointer +: 16];
      sy4 <= issue_sy4[16*issue_pointer +: 16];
      lane_shear <= issue_shear;
      tag <= {issue_buffer, issue_pointer, issue_position};
    end

    assign job_sx4[16*l +: 16] = sx4;
    assign job_sy4[16*l +: 16] = sy4;
    assign job_alpha[16*l +: 16] = lane_shear[15:0];
    assign job_beta[16*l +: 16] = lane_shear[31:16];
    assign job_gamma[16*l +: 16] = lane_shear[47:32];
    assign job_delta[16*l +: 16] = lane_shear[63:48];
    assign job_tag[7*l +: 7] = tag;
  end

  // Register the span request of the lane on its slot
  always_ff @(posedge clk) begin
    if (rst)
      span_request <= '0;
    else
      span_request <= fire;
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (fire[l]) begin
        logic signed [9:0] row;
        row = reader_y[10*l +: 10];
        if (row < 0)
          span_row <= 7'd0;
        else if (row > 10'sd127)
          span_row <= 7'd127;
        else
          span_row <= row[6:0];
        span_x0 <= reader_x0[10*l +: 10];
      end
    end
  end

  // Status
  assign engine_busy = in_flight;
  assign tile_valid = tile_full;
  assign source_valid = |buffer_full;
  assign load_idle = tile_idle & source_idle;

endmodule
