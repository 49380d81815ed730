// Warp filter lane

module lwe_warp_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         job_start,
  input  logic [15:0]  job_sx4,
  input  logic [15:0]  job_sy4,
  input  logic [15:0]  job_alpha,
  input  logic [15:0]  job_beta,
  input  logic [15:0]  job_gamma,
  input  logic [15:0]  job_delta,
  input  logic         span_valid,
  input  logic [119:0] span_data,
  output logic         coef_h_ce,
  output logic [7:0]   coef_h_addr,
  input  logic [63:0]  coef_h_data,
  output logic         coef_v_ce,
  output logic [7:0]   coef_v_addr,
  input  logic [63:0]  coef_v_data,
  output logic         pred_valid,
  output logic [2:0]   pred_row,
  output logic [63:0]  pred_pixels,
  output logic         busy
);

  // Round2(x, 10) + 64 equals (x + 66048) >> 10. The phase accumulators carry
  // that bias, so the coefficient address is bits 17:10. A valid shear keeps
  // the biased sum within 0 to 2^18 - 1, so 18-bit modular sums are exact.
  localparam logic [17:0] PHASE_BIAS = 18'd66048;
  localparam logic [6:0]  LAST_OUTPUT = 7'd119;
  localparam logic [6:0]  FIRST_VERTICAL = 7'd56;

  logic        param_gclk;
  logic        vertical_param_gclk;
  logic        phase_gclk;
  logic        operand_gclk;
  logic        horizontal_gclk;
  logic        vertical_gclk;

  logic [15:0] start_sx4;
  logic [17:0] alpha_step;
  logic [17:0] beta_step;
  logic [15:0] pending_sy4;
  logic [17:0] pending_gamma;
  logic [17:0] pending_delta;
  logic [17:0] gamma_step;
  logic [17:0] delta_step;
  logic [17:0] horizontal_start;
  logic [17:0] vertical_start;

  logic        job_setup;
  logic        horizontal_active;
  logic [6:0]  horizontal_count;
  logic [17:0] horizontal_phase;
  logic [17:0] horizontal_row_phase;
  logic        vertical_load;
  logic [17:0] vertical_phase;
  logic [17:0] vertical_row_phase;

  logic        stage2_valid;
  logic [6:0]  stage2_count;
  logic        stage3_valid;
  logic [6:0]  stage3_count;
  logic        stage4_valid;
  logic [6:0]  stage4_count;
  logic        stage5_valid;
  logic [6:0]  stage5_count;
  logic        stage5_vertical;
  logic        stage6_valid;
  logic [5:0]  stage6_count;
  logic        stage7_valid;
  logic [5:0]  stage7_count;

  logic [119:0]     span_operand;
  logic [8:0][7:0]  tap_window;
  logic [7:0][7:0]  coef_h_taps;
  logic [7:0][16:0] horizontal_product;
  logic [18:0]      horizontal_sum;
  logic [15:0]      horizontal_result;

  logic [7:0]          store_write;
  logic [7:0][111:0]   store_column;
  logic [111:0]        store_selected;
  logic [7:0][15:0]    vertical_operand;
  logic [7:0][7:0]     coef_v_taps;
  logic [7:0][22:0]    vertical_product;
  logic [25:0]         vertical_sum;
  logic [14:0]         vertical_rounded;
  logic [7:0]          pixel;

  // Latch the job parameters
  lwe_clock_gate u_param_gate (
    .clk     (clk),
    .en      (job_start),
    .test_en (test_en),
    .rst     (rst),
    .gclk    (param_gclk)
  );

  always_ff @(posedge param_gclk) begin
    start_sx4 <= job_sx4;
    alpha_step <= 18'(signed'(job_alpha));
    beta_step <= 18'(signed'(job_beta));
    pending_sy4 <= job_sy4;
    pending_gamma <= 18'(signed'(job_gamma));
    pending_delta <= 18'(signed'(job_delta));
  end

  // Start the horizontal filter one cycle after job_start
  always_ff @(posedge clk) begin
    if (rst)
      job_setup <= 1'b0;
    else
      job_setup <= job_start;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      horizontal_active <= 1'b0;
      horizontal_count <= '0;
    end else if (job_setup) begin
      horizontal_active <= 1'b1;
      horizontal_count <= '0;
    end else if (horizontal_active) begin
      horizontal_active <= horizontal_count != LAST_OUTPUT;
      horizontal_count <= horizontal_count + 7'd1;
    end
  end

  // Step the horizontal phase, starting at i1 = -7 and i2 = -4
  assign horizontal_start = {2'b00, start_sx4} + PHASE_BIAS - (alpha_step << 2) - (beta_step << 3) + beta_step;

  lwe_clock_gate u_phase_gate (
    .clk     (clk),
    .en      (job_setup | horizontal_active | stage4_valid),
    .test_en (test_en),
    .rst     (rst),
    .gclk    (phase_gclk)
  );

  always_ff @(posedge phase_gclk) begin
    if (job_setup) begin
      horizontal_phase <= horizontal_start;
      horizontal_row_phase <= horizontal_start;
    end else if (horizontal_count[2:0] == 3'd7) begin
      horizontal_phase <= horizontal_row_phase + beta_step;
      horizontal_row_phase <= horizontal_row_phase + beta_step;
    end else begin
      horizontal_phase <= horizontal_phase + alpha_step;
    end
  end

  assign coef_h_ce = horizontal_active;
  assign coef_h_addr = horizontal_phase[17:10];

  // Track each output down the pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
      stage6_valid <= 1'b0;
      stage7_valid <= 1'b0;
      coef_v_ce <= 1'b0;
      pred_valid <= 1'b0;
    end else begin
      stage2_valid <= horizontal_active;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
      stage6_valid <= stage5_vertical;
      stage7_valid <= stage6_valid;
      coef_v_ce <= stage3_valid && stage3_count >= FIRST_VERTICAL;
      pred_valid <= stage7_valid && stage7_count[2:0] == 3'd7;
    end
  end

  always_ff @(posedge clk) begin
    stage2_count <= horizontal_count;
    stage3_count <= stage2_count;
    stage4_count <= stage3_count;
    stage5_count <= stage4_count;
    stage6_count <= stage5_count[5:0];
    stage7_count <= stage6_count;
  end

  assign stage5_vertical = stage5_valid && stage5_count >= FIRST_VERTICAL;

  // Take the vertical parameters as the vertical filter starts
  // The next job overwrites the pending parameters 60 cycles later, while
  // this job's vertical filter still runs.
  assign vertical_load = stage3_valid && stage3_count == FIRST_VERTICAL;

  lwe_clock_gate u_vertical_param_gate (
    .clk     (clk),
    .en      (vertical_load),
    .test_en (test_en),
    .rst     (rst),
    .gclk    (vertical_param_gclk)
  );

  always_ff @(posedge vertical_param_gclk) begin
    gamma_step <= pending_gamma;
    delta_step <= pending_delta;
  end

  // Step the vertical phase, starting at i1 = -4 and i2 = -4
  assign vertical_start = {2'b00, pending_sy4} + PHASE_BIAS - (pending_gamma << 2) - (pending_delta << 2);

  always_ff @(posedge phase_gclk) begin
    if (vertical_load) begin
      vertical_phase <= vertical_start;
      vertical_row_phase <= vertical_start;
    end else if (stage4_count[2:0] == 3'd7) begin
      vertical_phase <= vertical_row_phase + delta_step;
      vertical_row_phase <= vertical_row_phase + delta_step;
    end else begin
      vertical_phase <= vertical_phase + gamma_step;
    end
  end

  assign coef_v_addr = vertical_phase[17:10];

  // Load the span and slide it by one pixel
  lwe_clock_gate u_operand_gate (
    .clk     (clk),
    .en      (span_valid | stage2_valid),
    .test_en (test_en),
    .rst     (rst),
    .gclk    (operand_gclk)
  );

  always_ff @(posedge operand_gclk) begin
    if (span_valid)
      span_operand <= span_data;
    else if (stage2_count[2:0] != 3'd7)
      span_operand <= {8'h00, span_operand[119:8]};
  end

  // Register the taps and a window of nine pixels
  // The next span replaces the operand before column 7 is filtered, so the
  // window keeps pixel 14 from column 6 and shifts it into place.
  lwe_clock_gate u_horizontal_gate (
    .clk     (clk),
    .en      (stage2_valid | stage3_valid | stage4_valid),
    .test_en (test_en),
    .rst     (rst),
    .gclk    (horizontal_gclk)
  );

  always_ff @(posedge horizontal_gclk) begin
    coef_h_taps <= coef_h_data;
    if (stage2_count[2:0] == 3'd7)
      tap_window <= {8'h00, tap_window[8:1]};
    else
      tap_window <= span_operand[71:0];
  end

  // Multiply the horizontal taps
  always_ff @(posedge horizontal_gclk) begin
    for (int k = 0; k < 8; k++)
      horizontal_product[k] <= pixel_product(coef_h_taps[k], tap_window[k]);
  end

  // Sum and round the horizontal taps
  always_comb begin
    horizontal_sum = 19'd4;
    for (int k = 0; k < 8; k++)
      horizontal_sum = horizontal_sum + 19'(signed'(horizontal_product[k]));
  end

  always_ff @(posedge horizontal_gclk) begin
    horizontal_result <= horizontal_sum[18:3];
  end

  // Shift each column of the row store
  // Each column keeps the last seven rows, which the vertical filter reads
  // together with the row being written.
  for (genvar column = 0; column < 8; column++) begin : gen_column
    logic         column_gclk;
    logic [111:0] rows;

    assign store_write[column] = stage5_valid && stage5_count[2:0] == column;

    lwe_clock_gate u_gate (
      .clk     (clk),
      .en      (store_write[column]),
      .test_en (test_en),
      .rst     (rst),
      .gclk    (column_gclk)
    );

    always_ff @(posedge column_gclk) begin
      rows <= {horizontal_result, rows[111:16]};
    end

    assign store_column[column] = rows;
  end

  assign store_selected = store_column[stage5_count[2:0]];

  // Register the vertical operands
  lwe_clock_gate u_vertical_gate (
    .clk     (clk),
    .en      (stage5_vertical | stage6_valid | stage7_valid),
    .test_en (test_en),
    .rst     (rst),
    .gclk    (vertical_gclk)
  );

  always_ff @(posedge vertical_gclk) begin
    vertical_operand <= {horizontal_result, store_selected};
    coef_v_taps <= coef_v_data;
  end

  // Multiply the vertical taps
  always_ff @(posedge vertical_gclk) begin
    for (int k = 0; k < 8; k++)
      vertical_product[k] <= row_product(coef_v_taps[k], vertical_operand[k]);
  end

  // Sum, round and clip the vertical taps
  always_comb begin
    vertical_sum = 26'd1024;
    for (int k = 0; k < 8; k++)
      vertical_sum = vertical_sum + 26'(signed'(vertical_product[k]));
  end

  assign vertical_rounded = vertical_sum[25:11];

  always_comb begin
    if (vertical_rounded[14])
      pixel = 8'd0;
    else if (vertical_rounded[13:8] != 6'd0)
      pixel = 8'd255;
    else
      pixel = vertical_rounded[7:0];
  end

  // Shift each pixel in from the top
  always_ff @(posedge vertical_gclk) begin
    if (stage7_valid) begin
      pred_pixels <= {pixel, pred_pixels[63:8]};
      pred_row <= stage7_count[5:3] + 3'd1;
    end
  end

  assign busy = job_setup | horizontal_active | stage2_valid | stage3_valid | stage4_valid | stage5_valid | stage6_valid | stage7_valid | pred_valid;

  // Multiply a signed tap by an unsigned pixel
  function automatic logic signed [16:0] pixel_product(input logic [7:0] tap, input logic [7:0] value);
    logic signed [16:0] tap_wide;
    logic signed [16:0] value_wide;
    tap_wide = 17'(signed'(tap));
    value_wide = {9'd0, value};
    return tap_wide * value_wide;
  endfunction

  // Multiply a signed tap by a signed intermediate value
  function automatic logic signed [22:0] row_product(input logic [7:0] tap, input logic [15:0] value);
    logic signed [22:0] tap_wide;
    logic signed [22:0] value_wide;
    tap_wide = 23'(signed'(tap));
    value_wide = 23'(signed'(value));
    return tap_wide * value_wide;
  endfunction

endmodule
