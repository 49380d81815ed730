// Candidate cost and result register

module lwe_cost #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_en,

  input  logic [LANES-1:0]      job_start,
  input  logic [7*LANES-1:0]    job_tag,

  input  logic [LANES-1:0]      pred_valid,
  input  logic [3*LANES-1:0]    pred_row,
  input  logic [64*LANES-1:0]   pred_pixels,

  output logic                  source_request,
  output logic                  source_buffer,
  output logic                  source_macro,
  output logic [7:0]            source_addr,
  input  logic [63:0]           source_data,

  input  logic                  order_push,
  input  logic [1:0]            order_kind,
  output logic                  order_room,
  output logic                  order_empty,
  output logic                  sum_busy,

  output logic                  cost_valid,
  output logic [15:0]           cost,
  output logic                  cost_drop,

  input  logic                  blk_valid,
  output logic                  blk_ready,
  input  logic [255:0]          blk_result,
  output logic                  block_done,
  output logic [7:0]            block_done_sb,
  output logic                  block_done_last,

  output logic                  res_valid,
  input  logic                  res_ready,
  output logic [255:0]          res_data,
  output logic                  result_sent
);

  localparam logic [1:0] KIND_WARP = 2'd0;
  localparam logic [1:0] KIND_DROP = 2'd2;

  // Job tags, two deep per lane
  logic [7*LANES-1:0] tag_head;

  // Rows waiting for the source read
  logic [LANES-1:0]    row_waiting;
  logic [3*LANES-1:0]  row_number;
  logic [64*LANES-1:0] row_pixels;
  logic [LANES-1:0]    row_gclk;
  logic [LANES-1:0]    serve;
  logic                serve_any;
  logic [2:0]          serve_row;
  logic [63:0]         serve_pixels;
  logic [6:0]          serve_tag;

  // Difference pipeline
  logic [0:2][63:0]    predicted;
  logic [2:0]          stage_valid;
  logic                difference_valid;
  logic [63:0]         difference;
  logic                row_sum_valid;
  logic [10:0]         row_sum;
  logic [15:0]         accumulator;
  logic [4:0]          rows_summed;
  logic                sum_ready;
  logic [15:0]         sum_value;

  // Candidate order
  logic [1:0]          order_kinds [0:3];
  logic [1:0]          order_read;
  logic [1:0]          order_write;
  logic [2:0]          order_count;
  logic                order_pop;
  logic [1:0]          head_kind;
  logic                result_gclk;
  logic                stage_gclk;

  // Queue each lane's job tags in start order
  for (genvar l = 0; l < LANES; l++) begin : gen_tag
    logic [6:0] first;
    logic [6:0] second;
    logic [1:0] count;
    logic       pop_tag;

    assign pop_tag = serve[l] & (serve_row == 3'd7);

    always_ff @(posedge clk) begin
      if (rst)
        count <= 2'd0;
      else if (job_start[l] && !pop_tag)
        count <= count + 2'd1;
      else if (pop_tag && !job_start[l])
        count <= count - 2'd1;
    end

    always_ff @(posedge clk) begin
      if (job_start[l]) begin
        if (count == 2'd0 || (count == 2'd1 && pop_tag))
          first <= job_tag[7*l +: 7];
        else if (pop_tag)
          first <= second;
        if (count == 2'd1 && !pop_tag)
          second <= job_tag[7*l +: 7];
        else if (count == 2'd2)
          second <= job_tag[7*l +: 7];
      end else if (pop_tag) begin
        first <= second;
      end
    end

    assign tag_head[7*l +: 7] = first;

    // Hold a predicted row until the source port is free
    lwe_clock_gate u_row_gate (
      .clk     (clk),
      .en      (pred_valid[l]),
      .test_en (test_en),
      .rst     (rst),
      .gclk    (row_gclk[l])
    );

    logic [2:0]  held_row;
    logic [63:0] held_pixels;

    always_ff @(posedge row_gclk[l]) begin
      held_row <= pred_row[3*l +: 3];
      held_pixels <= pred_pixels[64*l +: 64];
    end

    assign row_number[3*l +: 3] = held_row;
    assign row_pixels[64*l +: 64] = held_pixels;

    always_ff @(posedge clk) begin
      if (rst)
        row_waiting[l] <= 1'b0;
      else
        row_waiting[l] <= pred_valid[l] | (row_waiting[l] & ~serve[l]);
    end
  end

  // Serve the lowest waiting lane
  always_comb begin
    serve = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (row_waiting[l]) begin
        serve = '0;
        serve[l] = 1'b1;
      end
    end
  end

  always_comb begin
    serve_row = 3'd0;
    serve_pixels = 64'd0;
    serve_tag = 7'd0;
    for (int l = 0; l < LANES; l++) begin
      if (serve[l]) begin
        serve_row = row_number[3*l +: 3];
        serve_pixels = row_pixels[64*l +: 64];
        serve_tag = tag_head[7*l +: 7];
      end
    end
  end

  assign serve_any = |serve;

  // Read the source word under the predicted row
  always_comb begin
    source_request = serve_any;
    source_buffer = serve_tag[6];
    source_macro = serve_tag[4];
    source_addr = {serve_tag[3:2], serve_tag[5], serve_row, serve_tag[1:0]};
  end

  // Delay the predicted row to meet the source word
  always_ff @(posedge clk) begin
    predicted[0] <= serve_pixels;
  end

  lwe_clock_gate u_stage_gate (
    .clk     (clk),
    .en      (|stage_valid),
    .test_en (test_en),
    .rst     (1'b0),
    .gclk    (stage_gclk)
  );

  always_ff @(posedge stage_gclk) begin
    predicted[1] <= predicted[0];
    predicted[2] <= predicted[1];
  end

  always_ff @(posedge clk) begin
    if (rst)
      stage_valid <= 3'd0;
    else
      stage_valid <= {stage_valid[1:0], serve_any};
  end

  // Take absolute differences
  always_ff @(posedge clk) begin
    if (rst)
      difference_valid <= 1'b0;
    else
      difference_valid <= stage_valid[2];
  end

  always_ff @(posedge stage_gclk) begin
    for (int c = 0; c < 8; c++) begin
      logic [7:0] a;
      logic [7:0] b;
      a = predicted[2][8*c +: 8];
      b = source_data[8*c +: 8];
      difference[8*c +: 8] <= (a > b) ? a - b : b - a;
    end
  end

  // Add up the row
  always_ff @(posedge clk) begin
    logic [10:0] total;
    if (rst) begin
      row_sum_valid <= 1'b0;
    end else begin
      row_sum_valid <= difference_valid;
    end
    total = 11'd0;
    for (int c = 0; c < 8; c++)
      total = total + 11'(difference[8*c +: 8]);
    row_sum <= total;
  end

  // Close the candidate after 32 rows
  always_ff @(posedge clk) begin
    if (rst) begin
      accumulator <= 16'd0;
      rows_summed <= 5'd0;
      sum_ready <= 1'b0;
      sum_value <= 16'd0;
    end else begin
      if (order_pop && head_kind == KIND_WARP)
        sum_ready <= 1'b0;
      if (row_sum_valid) begin
        rows_summed <= rows_summed + 5'd1;
        if (rows_summed == 5'd31) begin
          accumulator <= 16'd0;
          sum_value <= accumulator + 16'(row_sum);
          sum_ready <= 1'b1;
        end else begin
          accumulator <= accumulator + 16'(row_sum);
        end
      end
    end
  end

  assign sum_busy = (|row_waiting) | (|stage_valid) | difference_valid | row_sum_valid | (rows_summed != 5'd0);

  // Answer candidates in the order they were taken
  assign head_kind = order_kinds[order_read];
  assign order_pop = (order_count != 3'd0) && (head_kind != KIND_WARP || sum_ready);
  assign order_room = order_count < 3'd3;
  assign order_empty = order_count == 3'd0;

  always_ff @(posedge clk) begin
    if (order_push)
      order_kinds[order_write] <= order_kind;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      order_read <= 2'd0;
      order_write <= 2'd0;
      order_count <= 3'd0;
      cost_valid <= 1'b0;
      cost_drop <= 1'b0;
      cost <= 16'd0;
    end else begin
      if (order_push)
        order_write <= order_write + 2'd1;
      if (order_pop)
        order_read <= order_read + 2'd1;
      if (order_push && !order_pop)
        order_count <= order_count + 3'd1;
      else if (order_pop && !order_push)
        order_count <= order_count - 3'd1;
      cost_valid <= order_pop;
      cost_drop <= order_pop & (head_kind == KIND_DROP);
      if (order_pop)
        cost <= (head_kind == KIND_WARP) ? sum_value : 16'hFFFF;
    end
  end

  // Result register
  assign blk_ready = ~res_valid;

  lwe_clock_gate u_result_gate (
    .clk     (clk),
    .en      (blk_valid & blk_ready),
    .test_en (test_en),
    .rst     (rst),
    .gclk    (result_gclk)
  );

  always_ff @(posedge result_gclk) begin
    res_data <= blk_result;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      result_sent <= 1'b0;
      block_done <= 1'b0;
      block_done_sb <= 8'd0;
      block_done_last <= 1'b0;
    end else begin
      if (blk_valid && blk_ready)
        res_valid <= 1'b1;
      else if (res_ready)
        res_valid <= 1'b0;
      result_sent <= res_valid & res_ready;
      block_done <= blk_valid & blk_ready;
      block_done_sb <= blk_result[243:236];
      block_done_last <= blk_result[245];
    end
  end

endmodule
