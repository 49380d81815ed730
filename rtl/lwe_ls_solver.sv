// Least-squares solver

module lwe_ls_solver (
  input  logic               clk,
  input  logic               rst,
  input  logic               test_en,
  input  logic               cancel,
  input  logic               start,
  input  logic        [19:0] a00,
  input  logic signed [20:0] a01,
  input  logic        [19:0] a11,
  input  logic signed [20:0] bx0,
  input  logic signed [20:0] bx1,
  input  logic signed [20:0] by0,
  input  logic signed [20:0] by1,
  input  logic         [3:0] blk,
  input  logic signed [15:0] mv_x,
  input  logic signed [15:0] mv_y,
  output logic               busy,
  output logic               done,
  output logic signed [23:0] p0,
  output logic signed [23:0] p1,
  output logic        [16:0] p2,
  output logic signed [13:0] p3,
  output logic signed [13:0] p4,
  output logic        [16:0] p5,
  output logic signed  [8:0] alpha,
  output logic signed  [8:0] beta,
  output logic signed  [8:0] gamma,
  output logic signed  [8:0] delta,
  output logic               model_ok
);

  localparam int LAST_STEP = 18;
  localparam int LUT_SIZE = 257;

  // Build the divisor table from its formula
  function automatic logic [LUT_SIZE*15-1:0] build_div_lut();
    logic [LUT_SIZE*15-1:0] table_bits;
    int unsigned divisor;
    table_bits = '0;
    for (int i = 0; i < LUT_SIZE; i++) begin
      divisor = 256 + i;
      table_bits[i*15 +: 15] = 15'(((32'd1 << 22) + (divisor >> 1)) / divisor);
    end
    return table_bits;
  endfunction

  localparam logic [LUT_SIZE*15-1:0] DIV_LUT = build_div_lut();

  // Step chain and clock gate
  logic               gclk;
  logic [LAST_STEP:1] step;

  lwe_clock_gate u_solver_gate (
    .clk     (clk),
    .en      (start | busy | cancel),
    .test_en (test_en),
    .rst     (rst),
    .gclk    (gclk)
  );

  assign busy = |step;
  assign done = step[LAST_STEP];

  // Clear the chain one cycle before a start, so that a new job drops the one in flight
  // and never shares a cycle with it
  always_ff @(posedge gclk) begin
    if (rst || cancel) begin
      step <= '0;
    end else begin
      step <= {step[LAST_STEP-1:1], start};
    end
  end

  // Held intermediate values
  logic        [38:0] det_mag;
  logic               det_zero;
  logic        [39:0] numerator_new;
  logic        [39:0] numerator_old;
  logic         [3:0] numerator_negative;
  logic         [8:0] lead_bits;
  logic         [5:0] det_log;
  logic        [14:0] factor;
  logic        [54:0] scaled;
  logic        [18:0] shifted;
  logic               over;
  logic signed [21:0] offset0;
  logic signed [21:0] offset1;
  logic        [13:0] gamma_mag;
  logic        [11:0] cross_mag;
  logic               cross_negative;
  logic        [14:0] delta_mag;
  logic               delta_negative;
  logic               shear_ab_ok;

  // Two multipliers, operands picked by one-hot schedule steps
  logic signed [20:0] mul_a [2];
  logic signed [20:0] mul_b [2];
  logic signed [27:0] part_lo [2];
  logic signed [27:0] part_mid [2];
  logic signed [27:0] part_hi [2];
  logic signed [41:0] product [2];

  logic [12:0] p3_mag;
  logic [12:0] p4_mag;
  logic [6:0]  mid_x;
  logic [6:0]  mid_y;
  logic signed [16:0] p2_offset;
  logic signed [16:0] p5_offset;

  assign p3_mag = p3[13] ? 13'(-p3) : 13'(p3);
  assign p4_mag = p4[13] ? 13'(-p4) : 13'(p4);
  assign mid_x = 7'd39 + {1'b0, blk[1:0], 4'b0000};
  assign mid_y = 7'd39 + {1'b0, blk[3:2], 4'b0000};

  // Form p2 - 65536 and p5 - 65536 by inverting bit 16, which holds over the diagonal clamp range
  assign p2_offset = $signed({~p2[16], p2[15:0]});
  assign p5_offset = $signed({~p5[16], p5[15:0]});

  function automatic logic signed [20:0] positive(input logic [19:0] value);
    return $signed({1'b0, value});
  endfunction

  function automatic logic signed [20:0] pick(input logic select, input logic signed [20:0] value);
    return select ? value : '0;
  endfunction

  always_comb begin
    mul_a[0] = pick(start, positive(a00)) | pick(step[1], bx0) | pick(step[2], by0) | pick(step[3], bx1)
             | pick(step[4], by1)
             | pick(step[5] | step[6] | step[7] | step[8], positive(numerator_old[19:0]))
             | pick(step[11] | step[13], positive(20'(mid_x)))
             | pick(step[12], positive(20'(p3_mag)))
             | pick(step[14], positive(20'(product[0][12:0])));
    mul_b[0] = pick(start | step[1] | step[2], positive(a11)) | pick(step[3] | step[4], positive(a00))
             | pick(step[5] | step[6] | step[7] | step[8] | step[14], positive(20'(factor)))
             | pick(step[11], 21'(p2_offset)) | pick(step[12], positive(20'(p4_mag))) | pick(step[13], 21'(p4));
    mul_a[1] = pick(start | step[1] | step[2] | step[3] | step[4], a01)
             | pick(step[5] | step[6] | step[7] | step[8], positive(numerator_old[39:20]))
             | pick(step[11], positive(20'(p4_mag)))
             | pick(step[12] | step[13], positive(20'(mid_y)))
             | pick(step[14], positive(20'(product[0][25:13])));
    mul_b[1] = pick(start, a01) | pick(step[1], bx1) | pick(step[2], by1) | pick(step[3], bx0)
             | pick(step[4], by0)
             | pick(step[5] | step[6] | step[7] | step[8] | step[11] | step[14], positive(20'(factor)))
             | pick(step[12], 21'(p3)) | pick(step[13], 21'(p5_offset));
  end

  // Two-stage multipliers, split in three on the second operand
  always_ff @(posedge gclk) begin
    for (int m = 0; m < 2; m++) begin
      part_lo[m] <= 28'(mul_a[m] * $signed({1'b0, mul_b[m][6:0]}));
      part_mid[m] <= 28'(mul_a[m] * $signed({1'b0, mul_b[m][13:7]}));
      part_hi[m] <= 28'(mul_a[m] * $signed(mul_b[m][20:14]));
      product[m] <= 42'(part_lo[m]) + (42'(part_mid[m]) <<< 7) + (42'(part_hi[m]) <<< 14);
    end
  end

  // Differences of product pairs. The determinant is positive for every nonempty
  // subset and zero for the empty one, so it is taken without a sign.
  logic signed [41:0] difference;
  logic        [39:0] magnitude;
  assign difference = product[0] - product[1];
  assign magnitude = difference[41] ? 40'(-difference) : 40'(difference);

  always_ff @(posedge gclk) begin
    if (step[2]) begin
      det_mag <= 39'(difference);
      det_zero <= (difference == '0);
    end

    // Numerators of p2, p4, p3 and p5 in turn, two steps ahead of their use
    if (|step[7:3]) begin
      numerator_new <= magnitude;
      numerator_old <= numerator_new;
    end

    // Keep their signs in step with the rounding path
    if (|step[6:3]) begin
      numerator_negative <= {difference[41], numerator_negative[3:1]};
    end else if (|step[11:9]) begin
      numerator_negative <= numerator_negative >> 1;
    end
  end

  // Normalize the determinant
  logic [63:0] norm;
  logic  [5:0] zeros;

  always_comb begin
    norm = {det_mag, 25'b0};
    zeros[5] = (norm[63:32] == '0);
    if (zeros[5]) norm = norm << 32;
    zeros[4] = (norm[63:48] == '0);
    if (zeros[4]) norm = norm << 16;
    zeros[3] = (norm[63:56] == '0);
    if (zeros[3]) norm = norm << 8;
    zeros[2] = (norm[63:60] == '0);
    if (zeros[2]) norm = norm << 4;
    zeros[1] = (norm[63:62] == '0);
    if (zeros[1]) norm = norm << 2;
    zeros[0] = !norm[63];
    if (zeros[0]) norm = norm << 1;
  end

  always_ff @(posedge gclk) begin
    if (step[3]) begin
      lead_bits <= norm[62:54];
      det_log <= 6'd38 - zeros;
    end
  end

  // Look up the divisor factor, for the determinant and later for p2
  logic [8:0] lut_bits;
  logic [8:0] lut_index;

  always_comb begin
    if (step[4]) begin
      lut_bits = lead_bits;
    end else if (p2[16]) begin
      lut_bits = p2[15:7];
    end else begin
      lut_bits = p2[14:6];
    end
  end

  assign lut_index = 9'(lut_bits[8:1]) + 9'(lut_bits[0]);

  always_ff @(posedge gclk) begin
    if (step[4] | step[10]) begin
      factor <= DIV_LUT[lut_index*15 +: 15];
    end
  end

  // Join the halves, then shift to one bit below the rounding point
  logic [57:0] wide;
  assign wide = {scaled, 3'b000} >> det_log;

  always_ff @(posedge gclk) begin
    if (|step[10:7]) begin
      scaled <= 55'(product[0][34:0]) + (55'(product[1][34:0]) << 20);
    end
    if (|step[11:8]) begin
      shifted <= wide[18:0];
      over <= |wide[57:19];
    end
  end

  // Round and clamp p2, p4, p3 and p5 in turn
  logic [18:0] rounded;
  logic        negative;
  logic [16:0] diagonal;
  logic signed [13:0] side;
  logic [12:0] side_limited;

  assign rounded = 19'((20'(shifted) + 20'd1) >> 1);
  assign negative = numerator_negative[0];

  always_comb begin
    if (negative || (!over && rounded < 19'h0E001)) begin
      diagonal = 17'h0E001;
    end else if (over || rounded > 19'h11FFF) begin
      diagonal = 17'h11FFF;
    end else begin
      diagonal = rounded[16:0];
    end
    side_limited = (over || rounded > 19'h01FFF) ? 13'h1FFF : rounded[12:0];
    side = negative ? -$signed({1'b0, side_limited}) : $signed({1'b0, side_limited});
  end

  always_ff @(posedge gclk) begin
    if (step[9]) begin
      p2 <= diagonal;
    end
    if (step[10]) begin
      p4 <= side;
    end
    if (step[11]) begin
      p3 <= side;
    end
    if (step[12]) begin
      p5 <= diagonal;
    end
  end

  // Alpha and beta, in units of 64. Clip16 is left out of alpha to delta, because the
  // clamps on p2 to p5 hold them within about 10,240.
  function automatic logic signed [8:0] round_shear(input logic signed [14:0] value);
    logic [14:0] value_mag;
    logic  [8:0] value_rounded;
    value_mag = value[14] ? 15'(-value) : 15'(value);
    value_rounded = 9'((value_mag + 15'd32) >> 6);
    return value[14] ? -$signed(value_rounded) : $signed(value_rounded);
  endfunction

  logic [8:0] alpha_abs;
  logic [8:0] beta_abs;
  assign alpha_abs = alpha[8] ? 9'(-alpha) : 9'(alpha);
  assign beta_abs = beta[8] ? 9'(-beta) : 9'(beta);

  always_ff @(posedge gclk) begin
    if (step[10]) begin
      alpha <= round_shear(15'(p2_offset));
    end
    if (step[12]) begin
      beta <= round_shear(15'(p3));
    end
    if (step[13]) begin
      shear_ab_ok <= (12'(alpha_abs) * 12'd4 + 12'(beta_abs) * 12'd7) < 12'd1024;
    end
  end

  // Translation p0 and p1 about the block center
  function automatic logic signed [23:0] clamp_translation(input logic signed [15:0] motion,
                                                           input logic signed [21:0] offset);
    logic signed [29:0] value;
    value = 30'($signed({motion, 13'b0})) - 30'(offset);
    if (value < -30'sd8388608) begin
      return -24'sd8388608;
    end
    if (value > 30'sd8388607) begin
      return 24'sd8388607;
    end
    return value[23:0];
  endfunction

  always_ff @(posedge gclk) begin
    if (step[13]) begin
      offset0 <= 22'(product[0]);
    end
    if (step[14]) begin
      offset0 <= offset0 + 22'(product[1]);
    end
    if (step[15]) begin
      offset1 <= 22'(product[0]) + 22'(product[1]);
      p0 <= clamp_translation(mv_x, offset0);
    end
    if (step[16]) begin
      p1 <= clamp_translation(mv_y, offset1);
    end
  end

  // Gamma from p4 times the p2 factor
  logic [26:0] gamma_product;
  logic [13:0] gamma_rounded;
  assign gamma_product = product[1][26:0];
  assign gamma_rounded = p2[16] ? 14'((gamma_product + 27'd8192) >> 14) : 14'((gamma_product + 27'd4096) >> 13);

  always_ff @(posedge gclk) begin
    if (step[13]) begin
      gamma_mag <= gamma_rounded;
    end
    if (step[14]) begin
      gamma <= round_shear(p4[13] ? -$signed({1'b0, gamma_mag}) : $signed({1'b0, gamma_mag}));
    end
  end

  // Delta from p3 times p4 times the p2 factor
  logic [40:0] cross_product;
  logic [11:0] cross_rounded;
  logic signed [14:0] delta0;
  assign cross_product = 41'(product[0][27:0]) + (41'(product[1][27:0]) << 13);
  assign cross_rounded = p2[16] ? 12'((cross_product + (41'd1 << 29)) >> 30)
                                : 12'((cross_product + (41'd1 << 28)) >> 29);
  assign delta0 = 15'(p5_offset) - (cross_negative ? -$signed({3'b0, cross_mag}) : $signed({3'b0, cross_mag}));

  always_ff @(posedge gclk) begin
    if (step[16]) begin
      cross_mag <= cross_rounded;
      cross_negative <= p3[13] ^ p4[13];
    end
    if (step[17]) begin
      delta_negative <= delta0[14];
      delta_mag <= delta0[14] ? 15'(-delta0) : 15'(delta0);
    end
  end

  // Delta rounding and validity
  logic [8:0] delta_rounded;
  logic [8:0] gamma_abs;
  assign delta_rounded = 9'((delta_mag + 15'd32) >> 6);
  assign delta = delta_negative ? -$signed(delta_rounded) : $signed(delta_rounded);
  assign gamma_abs = gamma[8] ? 9'(-gamma) : 9'(gamma);
  assign model_ok = !det_zero && shear_ab_ok && ((11'(gamma_abs) + 11'(delta_rounded)) < 11'd256);

endmodule
