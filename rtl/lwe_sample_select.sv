// Sample intake and candidate selection

module lwe_sample_select (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         intake_open,
  input  logic         framing_resync,
  input  logic [7:0]   thresh,
  input  logic [3:0]   max_candidates,
  input  logic         smp_valid,
  output logic         smp_ready,
  input  logic         smp_last,
  input  logic [63:0]  smp_data,
  output logic         cand_valid,
  input  logic         cand_ready,
  output logic [191:0] cand_params,
  output logic [63:0]  cand_shear,
  output logic         cand_model_ok,
  output logic [7:0]   cand_sb,
  output logic [3:0]   cand_blk,
  output logic         cand_first,
  output logic         cand_last_block,
  input  logic         cost_valid,
  input  logic [15:0]  cost,
  input  logic         cost_drop,
  output logic         blk_valid,
  input  logic         blk_ready,
  output logic [255:0] blk_result,
  output logic         front_busy
);

  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_FILL = 2'd1;
  localparam logic [1:0] SLOT_FULL = 2'd2;
  localparam logic [1:0] SLOT_DONE = 2'd3;

  // Term word of one sample
  localparam int T00 = 0;
  localparam int T11 = 17;
  localparam int T01 = 34;
  localparam int TX0 = 52;
  localparam int TX1 = 70;
  localparam int TY0 = 88;
  localparam int TY1 = 106;
  localparam int TERM_BITS = 124;

  // Solved model word (p0 to p5, shear in units of 64, valid)
  localparam int MODEL_BITS = 147;

  // Block slots
  logic [1:0]  slot_state [2];
  logic [1:0]  slot_state_next [2];
  logic [56:0] slot_header [2];
  logic [7:0]  slot_mask [2];
  logic [1:0]  first_done;
  logic        head;
  logic        head_next;

  // Intake
  logic        discard;
  logic        discard_next;
  logic        in_packet;
  logic        in_packet_next;
  logic        write_slot;
  logic        write_slot_next;
  logic [3:0]  sample_count;
  logic        take;
  logic        allocate;

  // Beat register
  logic        beat_header;
  logic        beat_sample;
  logic        beat_close;
  logic        beat_slot;
  logic [2:0]  beat_index;
  logic [63:0] beat_data;
  logic        beat_clk;

  // Product stage
  logic        stage_sample;
  logic        stage_close;
  logic        stage_slot;
  logic [2:0]  stage_index;
  logic        stage_inlier;
  logic        stage_clk;
  logic signed [17:0] product_xx;
  logic signed [17:0] product_yy;
  logic signed [17:0] product_xy;
  logic signed [17:0] product_xdx;
  logic signed [17:0] product_ydx;
  logic signed [17:0] product_xdy;
  logic signed [17:0] product_ydy;
  logic signed [10:0] half_xx;
  logic signed [10:0] half_yy;
  logic signed [11:0] linear_xy;
  logic signed [12:0] linear_xdx;
  logic signed [12:0] linear_ydx;
  logic signed [12:0] linear_xdy;
  logic signed [12:0] linear_ydy;

  // Term bank, entry 8 * slot + sample
  logic [TERM_BITS-1:0] term_bank [16];
  logic [TERM_BITS-1:0] term_word;

  // Solver job
  logic        job_go;
  logic        job_slot;
  logic        job_first;
  logic [7:0]  job_mask;
  logic [15:0] job_entries;
  logic [2:0]  job_index;
  logic        solve_start;
  logic        solve_slot;
  logic        solve_first;
  logic [7:0]  solve_mask;
  logic [2:0]  solve_index;
  logic        sum_clk;
  logic [19:0] sum_a00;
  logic signed [20:0] sum_a01;
  logic [19:0] sum_a11;
  logic signed [20:0] sum_bx0;
  logic signed [20:0] sum_bx1;
  logic signed [20:0] sum_by0;
  logic signed [20:0] sum_by1;

  // Candidate, held first candidate and best model
  logic        cand_busy;
  logic [MODEL_BITS-1:0] cand_model;
  logic [7:0]  cand_mask;
  logic [2:0]  cand_index;
  logic        cand_clk;
  logic        hold_valid;
  logic        hold_slot;
  logic [MODEL_BITS-1:0] hold_model;
  logic        hold_clk;
  logic [109:0] best_params;
  logic [15:0] best_cost;
  logic [7:0]  best_mask;
  logic [3:0]  best_count;
  logic        best_valid;
  logic [24:0] best_header;
  logic [3:0]  best_inliers;
  logic        best_clk;

  // Header fields of the current block (tag, sb, blk, last_block) and its inlier count
  logic [24:0] head_header;
  logic [3:0]  inlier_count;

  assign head_header = slot_header[head][56:32];

  always_comb begin
    inlier_count = '0;
    for (int i = 0; i < 8; i++) begin
      inlier_count = inlier_count + 4'(slot_mask[head][i]);
    end
  end

  assign take = smp_valid & smp_ready;
  assign allocate = take & !discard & !in_packet & !framing_resync;

  // Intake framing
  always_comb begin
    discard_next = discard;
    in_packet_next = in_packet;
    write_slot_next = write_slot;
    if (framing_resync) begin
      discard_next = !(take && smp_last);
      in_packet_next = 1'b0;
    end else if (take && discard) begin
      discard_next = !smp_last;
    end else if (take) begin
      in_packet_next = !smp_last;
      if (!in_packet) begin
        write_slot_next = !write_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      discard <= 1'b0;
      in_packet <= 1'b0;
      write_slot <= 1'b0;
      sample_count <= '0;
      beat_header <= 1'b0;
      beat_sample <= 1'b0;
      beat_close <= 1'b0;
      beat_slot <= 1'b0;
      beat_index <= '0;
      smp_ready <= 1'b0;
    end else begin
      discard <= discard_next;
      in_packet <= in_packet_next;
      write_slot <= write_slot_next;
      smp_ready <= intake_open && (discard_next || in_packet_next || slot_state_next[write_slot_next] == SLOT_FREE);
      beat_header <= allocate;
      beat_sample <= take && !discard && in_packet && !framing_resync && !sample_count[3];
      // Close a packet that framing_resync cuts short, so its block is still estimated
      beat_close <= (take && !discard && smp_last && !framing_resync) || (framing_resync && in_packet);
      beat_index <= sample_count[2:0];

      if (allocate) begin
        beat_slot <= write_slot;
        sample_count <= '0;
      end else begin
        beat_slot <= !write_slot;
      end
      if (take && !discard && in_packet && !sample_count[3]) begin
        sample_count <= sample_count + 4'd1;
      end
    end
  end

  lwe_clock_gate u_beat_gate (
    .clk     (clk),
    .en      (take),
    .test_en (test_en),
    .rst     (rst),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= smp_data;
  end

  // Outlier test and sample products
  logic signed [15:0] full_sx;
  logic signed [15:0] full_sy;
  logic signed [15:0] full_dx;
  logic signed [15:0] full_dy;
  logic signed [9:0]  sx;
  logic signed [9:0]  sy;
  logic signed [10:0] dx;
  logic signed [10:0] dy;
  logic [16:0] distance_x;
  logic [16:0] distance_y;
  logic [17:0] distance;
  logic        in_range;

  assign full_sx = beat_data[15:0];
  assign full_sy = beat_data[31:16];
  assign full_dx = beat_data[47:32];
  assign full_dy = beat_data[63:48];
  assign sx = full_sx[9:0];
  assign sy = full_sy[9:0];
  assign dx = full_dx[10:0];
  assign dy = full_dy[10:0];

  function automatic logic [16:0] distance_of(input logic signed [15:0] a, input logic signed [15:0] b);
    logic signed [16:0] difference;
    difference = 17'(a) - 17'(b);
    return difference[16] ? 17'(-difference) : 17'(difference);
  endfunction

  assign distance_x = distance_of(full_dx, full_sx);
  assign distance_y = distance_of(full_dy, full_sy);
  assign distance = 18'(distance_x) + 18'(distance_y);
  assign in_range = (full_sx[15:9] == {7{full_sx[9]}}) && (full_sy[15:9] == {7{full_sy[9]}});

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_sample <= 1'b0;
      stage_close <= 1'b0;
    end else begin
      stage_sample <= beat_sample;
      stage_close <= beat_close;
    end
    stage_slot <= beat_slot;
    stage_index <= beat_index;
  end

  lwe_clock_gate u_stage_gate (
    .clk     (clk),
    .en      (beat_sample),
    .test_en (test_en),
    .rst     (rst),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_inlier <= in_range && distance <= 18'(thresh);
    product_xx <= 18'(20'(sx * sx) >>> 2);
    product_yy <= 18'(20'(sy * sy) >>> 2);
    product_xy <= 18'(20'(sx * sy) >>> 2);
    product_xdx <= 18'(21'(sx * dx) >>> 2);
    product_ydx <= 18'(21'(sy * dx) >>> 2);
    product_xdy <= 18'(21'(sx * dy) >>> 2);
    product_ydy <= 18'(21'(sy * dy) >>> 2);
    half_xx <= 11'(sx) + 11'sd4;
    half_yy <= 11'(sy) + 11'sd4;
    linear_xy <= 12'(sx) + 12'(sy) + 12'sd4;
    linear_xdx <= 13'(sx) + 13'(dx) + 13'sd8;
    linear_ydx <= 13'(sy) + 13'(dx) + 13'sd4;
    linear_xdy <= 13'(sx) + 13'(dy) + 13'sd4;
    linear_ydy <= 13'(sy) + 13'(dy) + 13'sd8;
  end

  // Finish the LsProduct terms and store them
  logic [16:0] term_xx;
  logic [16:0] term_yy;
  assign term_xx = 17'(18'(product_xx) + (18'(half_xx) <<< 1));
  assign term_yy = 17'(18'(product_yy) + (18'(half_yy) <<< 1));

  always_comb begin
    term_word = '0;
    term_word[T00 +: 17] = term_xx;
    term_word[T11 +: 17] = term_yy;
    term_word[T01 +: 18] = product_xy + 18'(linear_xy);
    term_word[TX0 +: 18] = product_xdx + 18'(linear_xdx);
    term_word[TX1 +: 18] = product_ydx + 18'(linear_ydx);
    term_word[TY0 +: 18] = product_xdy + 18'(linear_xdy);
    term_word[TY1 +: 18] = product_ydy + 18'(linear_ydy);
  end

  for (genvar e = 0; e < 16; e++) begin : gen_entry
    logic entry_clk;
    logic [TERM_BITS-1:0] word;

    lwe_clock_gate u_term_gate (
      .clk     (clk),
      .en      (stage_sample && {stage_slot, stage_index} == 4'(e)),
      .test_en (test_en),
      .rst     (rst),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= term_word;
    end

    assign term_bank[e] = word;
  end

  // Block headers
  for (genvar k = 0; k < 2; k++) begin : gen_slot
    logic header_clk;
    logic [56:0] header;

    lwe_clock_gate u_header_gate (
      .clk     (clk),
      .en      (beat_header && beat_slot == 1'(k)),
      .test_en (test_en),
      .rst     (rst),
      .gclk    (header_clk)
    );

    always_ff @(posedge header_clk) begin
      header <= beat_data[56:0];
    end

    assign slot_header[k] = header;
  end

  // Retime the candidate limit from the AXI domain
  // The field crosses the die from the AXI slave, so it is registered here before the stop compare uses it.
  logic [3:0] retimed_limit;

  always_ff @(posedge clk) begin
    retimed_limit <= max_candidates;
  end

  // Cost of the candidate in flight and the next removal
  logic [3:0] candidate_number;
  logic       limit_reached;
  logic       accept;
  logic [7:0] kept_mask;
  logic [3:0] search_from;
  logic       found;
  logic [2:0] next_index;
  logic [3:0] kept_count;
  logic       more;
  logic [7:0] removal_mask;
  logic       cost_job;
  logic       block_finished;
  logic       block_released;

  assign candidate_number = cand_first ? 4'd1 : best_count + 4'd1;

  // Compare the candidate number with the limit a cycle ahead of the decision
  // The registered compare keeps the loop decision short. Neither cand_first nor best_count changes in the
  // cycle before a cost arrives. A limit of 0 never stops the loop, which then ends where a limit of 9
  // would, since no block has more than nine candidates.
  always_ff @(posedge clk) begin
    limit_reached <= retimed_limit != 4'd0 && candidate_number >= retimed_limit;
  end

  // Check that the candidate number of each decision stood in the cycle before it
  // The check waits for the first core reset, since the state before it is arbitrary. Nothing reads
  // reset_seen but the assertion, so synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) reset_seen <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (rst || !reset_seen) cost_valid && !cost_drop |-> $stable(candidate_number));

  always_comb begin
    accept = cand_first || (cand_model_ok && cost < best_cost);
    kept_mask = accept ? cand_mask : best_mask;
    search_from = cand_first ? 4'd0 : 4'(cand_index) + 4'd1;
    found = 1'b0;
    next_index = '0;
    kept_count = '0;
    for (int i = 7; i >= 0; i--) begin
      if (kept_mask[i] && 4'(i) >= search_from) begin
        found = 1'b1;
        next_index = 3'(i);
      end
      kept_count = kept_count + 4'(kept_mask[i]);
    end
    more = found && kept_count > 4'd1 && !limit_reached;
    removal_mask = kept_mask & ~(8'd1 << next_index);
  end

  assign cost_job = cost_valid && !cost_drop && more;
  assign block_finished = cost_valid && !cost_drop && !more;
  assign block_released = (cost_valid && cost_drop) || (blk_valid && blk_ready);

  // First candidates, the current block ahead of the next one
  logic [1:0] first_wanted;
  logic [7:0] mask_next [2];
  logic       solver_busy;
  logic       solver_idle;
  logic       first_job;
  logic       first_slot;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      // Start on the closing edge itself, with the inlier bit that is being written
      first_wanted[k] = (slot_state[k] == SLOT_FULL || (stage_close && stage_slot == 1'(k))) && !first_done[k];
      mask_next[k] = slot_mask[k];
      for (int i = 0; i < 8; i++) begin
        if (stage_sample && stage_slot == 1'(k) && stage_index == 3'(i)) begin
          mask_next[k][i] = stage_inlier;
        end
      end
    end
  end

  assign solver_idle = !job_go && !solve_start && !solver_busy;
  assign first_slot = first_wanted[head] ? head : !head;
  assign first_job = solver_idle && !cost_job && (first_wanted[head] || (first_wanted[!head] && !hold_valid));

  always_ff @(posedge clk) begin
    if (rst) begin
      job_go <= 1'b0;
      solve_start <= 1'b0;
    end else begin
      job_go <= cost_job || first_job;
      solve_start <= job_go;
    end
    if (cost_job) begin
      job_slot <= head;
      job_first <= 1'b0;
      job_mask <= removal_mask;
      job_entries <= head ? {removal_mask, 8'd0} : {8'd0, removal_mask};
      job_index <= next_index;
    end else if (first_job) begin
      job_slot <= first_slot;
      job_first <= 1'b1;
      job_mask <= mask_next[first_slot];
      job_entries <= first_slot ? {mask_next[1], 8'd0} : {8'd0, mask_next[0]};
      job_index <= '0;
    end
  end

  // Subset sums by mask
  logic signed [20:0] addend [7][8];
  logic signed [20:0] pair_sum [7][4];
  logic signed [20:0] quad_sum [7][2];
  logic signed [20:0] subset_sum [7];
  logic [TERM_BITS-1:0] entry_word;

  // Select each entry by its own job bit, to keep the slot select off the adder path
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      entry_word = ({TERM_BITS{job_entries[i]}} & term_bank[i]) | ({TERM_BITS{job_entries[8 + i]}} & term_bank[8 + i]);
      addend[0][i] = $signed({4'b0, entry_word[T00 +: 17]});
      addend[1][i] = 21'($signed(entry_word[T01 +: 18]));
      addend[2][i] = $signed({4'b0, entry_word[T11 +: 17]});
      addend[3][i] = 21'($signed(entry_word[TX0 +: 18]));
      addend[4][i] = 21'($signed(entry_word[TX1 +: 18]));
      addend[5][i] = 21'($signed(entry_word[TY0 +: 18]));
      addend[6][i] = 21'($signed(entry_word[TY1 +: 18]));
    end
    for (int s = 0; s < 7; s++) begin
      for (int i = 0; i < 4; i++) begin
        pair_sum[s][i] = addend[s][2 * i] + addend[s][2 * i + 1];
      end
      for (int i = 0; i < 2; i++) begin
        quad_sum[s][i] = pair_sum[s][2 * i] + pair_sum[s][2 * i + 1];
      end
      subset_sum[s] = quad_sum[s][0] + quad_sum[s][1];
    end
  end

  lwe_clock_gate u_sum_gate (
    .clk     (clk),
    .en      (job_go),
    .test_en (test_en),
    .rst     (rst),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_a00 <= 20'(subset_sum[0]);
    sum_a01 <= subset_sum[1];
    sum_a11 <= 20'(subset_sum[2]);
    sum_bx0 <= subset_sum[3];
    sum_bx1 <= subset_sum[4];
    sum_by0 <= subset_sum[5];
    sum_by1 <= subset_sum[6];
    solve_slot <= job_slot;
    solve_first <= job_first;
    solve_mask <= job_mask;
    solve_index <= job_index;
  end

  // Solver
  logic [3:0]  solve_blk;
  logic [15:0] solve_mv_x;
  logic [15:0] solve_mv_y;
  logic        solver_done;
  logic signed [23:0] solved_p0;
  logic signed [23:0] solved_p1;
  logic [16:0] solved_p2;
  logic signed [13:0] solved_p3;
  logic signed [13:0] solved_p4;
  logic [16:0] solved_p5;
  logic signed [8:0] solved_alpha;
  logic signed [8:0] solved_beta;
  logic signed [8:0] solved_gamma;
  logic signed [8:0] solved_delta;
  logic        solved_ok;
  logic [MODEL_BITS-1:0] solved_model;

  assign solve_blk = slot_header[solve_slot][55:52];
  assign solve_mv_x = slot_header[solve_slot][15:0];
  assign solve_mv_y = slot_header[solve_slot][31:16];

  lwe_ls_solver u_solver (
    .clk      (clk),
    .rst      (rst),
    .test_en  (test_en),
    .cancel   (job_go),
    .start    (solve_start),
    .a00      (sum_a00),
    .a01      (sum_a01),
    .a11      (sum_a11),
    .bx0      (sum_bx0),
    .bx1      (sum_bx1),
    .by0      (sum_by0),
    .by1      (sum_by1),
    .blk      (solve_blk),
    .mv_x     (solve_mv_x),
    .mv_y     (solve_mv_y),
    .busy     (solver_busy),
    .done     (solver_done),
    .p0       (solved_p0),
    .p1       (solved_p1),
    .p2       (solved_p2),
    .p3       (solved_p3),
    .p4       (solved_p4),
    .p5       (solved_p5),
    .alpha    (solved_alpha),
    .beta     (solved_beta),
    .gamma    (solved_gamma),
    .delta    (solved_delta),
    .model_ok (solved_ok)
  );

  assign solved_model = {solved_ok, solved_delta, solved_gamma, solved_beta, solved_alpha,
                         solved_p5, solved_p4, solved_p3, solved_p2, solved_p1, solved_p0};

  // Route a solved candidate
  logic to_cand;
  logic to_hold;
  logic hold_to_cand;
  logic cand_load;

  assign to_cand = solver_done && (!solve_first || (solve_slot == head && !cand_busy));
  assign to_hold = solver_done && !to_cand;
  assign hold_to_cand = hold_valid && hold_slot == head && !cand_busy && slot_state[head] == SLOT_FULL && !to_cand;
  assign cand_load = to_cand || hold_to_cand;

  lwe_clock_gate u_hold_gate (
    .clk     (clk),
    .en      (to_hold),
    .test_en (test_en),
    .rst     (rst),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_model <= solved_model;
    hold_slot <= solve_slot;
  end

  lwe_clock_gate u_cand_gate (
    .clk     (clk),
    .en      (cand_load),
    .test_en (test_en),
    .rst     (rst),
    .gclk    (cand_clk)
  );

  always_ff @(posedge cand_clk) begin
    cand_sb <= head_header[19:12];
    cand_blk <= head_header[23:20];
    cand_last_block <= head_header[24];
    if (to_cand) begin
      cand_model <= solved_model;
      cand_mask <= solve_mask;
      cand_index <= solve_index;
      cand_first <= solve_first;
    end else begin
      cand_model <= hold_model;
      cand_mask <= slot_mask[head];
      cand_index <= '0;
      cand_first <= 1'b1;
    end
  end

  // Best model of the current block
  logic best_update;
  assign best_update = cost_valid && !cost_drop;

  lwe_clock_gate u_best_gate (
    .clk     (clk),
    .en      (best_update),
    .test_en (test_en),
    .rst     (rst),
    .gclk    (best_clk)
  );

  always_ff @(posedge best_clk) begin
    if (accept) begin
      best_params <= cand_model_ok ? cand_model[109:0] : '0;
      best_cost <= cand_model_ok ? cost : 16'hFFFF;
      best_mask <= cand_mask;
      best_valid <= cand_model_ok;
    end
    best_count <= candidate_number;
    if (cand_first) begin
      best_header <= head_header;
      best_inliers <= inlier_count;
    end
  end

  // Slot and candidate control
  always_comb begin
    // Index every slot by a constant, so that no tool sees a variable write
    for (int k = 0; k < 2; k++) begin
      slot_state_next[k] = slot_state[k];
      if (allocate && write_slot == 1'(k)) begin
        slot_state_next[k] = SLOT_FILL;
      end
      if (stage_close && stage_slot == 1'(k)) begin
        slot_state_next[k] = SLOT_FULL;
      end
      if (block_finished && head == 1'(k)) begin
        slot_state_next[k] = SLOT_DONE;
      end
      if (block_released && head == 1'(k)) begin
        slot_state_next[k] = SLOT_FREE;
      end
    end
    head_next = head ^ block_released;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < 2; k++) begin
        slot_state[k] <= SLOT_FREE;
      end
      head <= 1'b0;
      blk_valid <= 1'b0;
      first_done <= '0;
      cand_valid <= 1'b0;
      cand_busy <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        slot_state[k] <= slot_state_next[k];
      end
      head <= head_next;
      blk_valid <= slot_state_next[head_next] == SLOT_DONE;
      for (int k = 0; k < 2; k++) begin
        if (beat_header && beat_slot == 1'(k)) begin
          first_done[k] <= 1'b0;
        end
        if (solver_done && solve_first && solve_slot == 1'(k)) begin
          first_done[k] <= 1'b1;
        end
      end
      if (cand_load) begin
        cand_valid <= 1'b1;
      end else if (cand_ready) begin
        cand_valid <= 1'b0;
      end
      if (cand_load) begin
        cand_busy <= 1'b1;
      end else if (cost_valid) begin
        cand_busy <= 1'b0;
      end
      if (to_hold) begin
        hold_valid <= 1'b1;
      end else if (hold_to_cand) begin
        hold_valid <= 1'b0;
      end
    end
    for (int k = 0; k < 2; k++) begin
      if (beat_header && beat_slot == 1'(k)) begin
        slot_mask[k] <= '0;
      end
      for (int i = 0; i < 8; i++) begin
        if (stage_sample && stage_slot == 1'(k) && stage_index == 3'(i)) begin
          slot_mask[k][i] <= stage_inlier;
        end
      end
    end
  end

  // Candidate outputs
  function automatic logic [31:0] extend(input logic signed [23:0] value);
    return 32'(value);
  endfunction

  assign cand_params = {extend(24'(cand_model[109:93])), extend(24'($signed(cand_model[92:79]))),
                        extend(24'($signed(cand_model[78:65]))), extend(24'(cand_model[64:48])),
                        extend($signed(cand_model[47:24])), extend($signed(cand_model[23:0]))};
  assign cand_shear = {16'($signed(cand_model[145:137])) << 6, 16'($signed(cand_model[136:128])) << 6,
                       16'($signed(cand_model[127:119])) << 6, 16'($signed(cand_model[118:110])) << 6};
  assign cand_model_ok = cand_model[146];

  // Result record
  assign blk_result = {2'b00, 4'b0, best_inliers, best_header[24], best_valid, best_header[19:12], best_header[11:0],
                       best_header[23:20], best_count, best_mask, best_cost,
                       extend(24'(best_params[109:93])), extend(24'($signed(best_params[92:79]))),
                       extend(24'($signed(best_params[78:65]))), extend(24'(best_params[64:48])),
                       extend($signed(best_params[47:24])), extend($signed(best_params[23:0]))};
  assign front_busy = slot_state[0] != SLOT_FREE || slot_state[1] != SLOT_FREE;

endmodule
