// Reference tile

module lwe_ref_tile #(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               test_en,
  input  logic               test_mode,
  input  logic               load_open,
  input  logic               framing_resync,
  input  logic               flush,

  input  logic               ref_valid,
  output logic               ref_ready,
  input  logic               ref_last,
  input  logic [127:0]       ref_data,

  output logic               tile_present,
  output logic [7:0]         tile_sb,
  output logic [7:0]         rows_done,
  output logic               tile_full,
  input  logic               tile_release,
  output logic               intake_idle,
  output logic               framing_error,

  input  logic [LANES-1:0]   span_request,
  input  logic [6:0]         span_row,
  input  logic [9:0]         span_x0,
  output logic [LANES-1:0]   span_valid,
  output logic [119:0]       span_data,

  input  logic               bist_sel,
  input  logic               bist_ce,
  input  logic               bist_we,
  input  logic [7:0]         bist_addr,
  input  logic               bist_data,
  input  logic               bist_check,
  input  logic               bist_clear,
  output logic [7:0]         bist_fail
);

  typedef enum logic [1:0] {
    INTAKE_HEADER,
    INTAKE_PIXELS,
    INTAKE_FULL,
    INTAKE_SKIP
  } intake_state_t;

  localparam logic [9:0] LAST_BEAT = 10'd1023;

  intake_state_t state;
  intake_state_t state_next;
  logic          skip_after_resync;

  logic [1:0]    fifo_count;
  logic [1:0]    fifo_count_next;
  logic [128:0]  fifo_head;
  logic [128:0]  fifo_tail;
  logic          fifo_gclk;
  logic          push;
  logic          pop;
  logic          head_valid;
  logic          head_last;
  logic [127:0]  head_data;
  logic          last_queued;
  logic          last_queued_next;

  logic [9:0]    beat;
  logic [7:0]    write_banks;
  logic [7:0]    write_addr;
  logic          write_go;
  logic          write_blocked;

  logic signed [9:0] x0;
  logic [3:0]        first_word;
  logic [3:0]        window_word;
  logic [7:0]        read_banks;
  logic [74:0]       byte_select;
  logic              any_request;

  logic [7:0]        bank_ce;
  logic [7:0]        bank_we;
  logic [63:0]       bank_addr;
  logic [127:0]      bank_wdata;
  logic [511:0]      bank_rdata;

  logic              access_gclk;
  logic              align_gclk;
  logic              wdata_gclk;
  logic [LANES-1:0]  access_lane;
  logic [2:0]        access_rotate;
  logic [74:0]       access_select;
  logic [LANES-1:0]  align_lane;
  logic [23:0]       align_rotate;
  logic [44:0]       align_slot;
  logic [119:0]      align_byte;
  logic [191:0]      window;
  logic [119:0]      span_next;
  logic              span_gclk;

  // Intake buffer
  assign push = ref_valid & ref_ready;
  assign head_valid = fifo_count != 2'd0;
  assign head_last = fifo_head[128];
  assign head_data = fifo_head[127:0];

  lwe_clock_gate u_fifo_gate (
    .clk     (clk),
    .en      (push | pop),
    .test_en (test_en),
    .rst     (rst),
    .gclk    (fifo_gclk)
  );

  // Shift the two-entry buffer
  always_ff @(posedge fifo_gclk) begin
    if (pop) begin
      fifo_head <= (fifo_count == 2'd2) ? fifo_tail : {ref_last, ref_data};
    end else if (push && fifo_count == 2'd0) begin
      fifo_head <= {ref_last, ref_data};
    end
    if (push && (fifo_count == 2'd2 || (fifo_count == 2'd1 && !pop))) begin
      fifo_tail <= {ref_last, ref_data};
    end
  end

  always_comb begin
    fifo_count_next = fifo_count;
    if (push && !pop)
      fifo_count_next = fifo_count + 2'd1;
    else if (pop && !push)
      fifo_count_next = fifo_count - 2'd1;
  end

  // Track a packet end waiting in the buffer
  always_comb begin
    last_queued_next = last_queued;
    if (pop && head_last)
      last_queued_next = 1'b0;
    if (push && ref_last)
      last_queued_next = 1'b1;
  end

  // Stop taking beats after a packet end until the tile is released
  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_count <= 2'd0;
      last_queued <= 1'b0;
      ref_ready <= 1'b0;
    end else begin
      fifo_count <= fifo_count_next;
      last_queued <= last_queued_next;
      ref_ready <= load_open & (fifo_count_next != 2'd2) & ~last_queued_next & (state_next != INTAKE_FULL);
    end
  end

  // Locate the beat in the banks
  assign write_banks = 8'b11 << {beat[1:0], 1'b0};
  assign write_addr = {beat[9:3], beat[2]};

  // Let reads win the banks
  assign write_blocked = |(write_banks & read_banks);
  assign write_go = head_valid & (state == INTAKE_PIXELS) & ~write_blocked;

  // Pop the head beat
  always_comb begin
    pop = 1'b0;
    case (state)
      INTAKE_HEADER: pop = head_valid;
      INTAKE_PIXELS: pop = write_go;
      INTAKE_SKIP:   pop = head_valid;
      default:       pop = 1'b0;
    endcase
  end

  // Step the packet framing
  always_comb begin
    state_next = state;
    case (state)
      INTAKE_HEADER:
        if (head_valid && !head_last)
          state_next = INTAKE_PIXELS;
      INTAKE_PIXELS:
        if (write_go && head_last)
          state_next = (beat == LAST_BEAT) ? INTAKE_FULL : INTAKE_HEADER;
        else if (write_go && beat == LAST_BEAT)
          state_next = INTAKE_SKIP;
      INTAKE_SKIP:
        if (head_valid && head_last)
          state_next = INTAKE_HEADER;
      default: ;
    endcase
    if (tile_release || flush) begin
      if (state_next == INTAKE_FULL || flush)
        state_next = INTAKE_HEADER;
      else if (state_next == INTAKE_PIXELS)
        state_next = INTAKE_SKIP;
    end
    if (framing_resync)
      state_next = INTAKE_SKIP;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= INTAKE_HEADER;
      skip_after_resync <= 1'b0;
      tile_present <= 1'b0;
      tile_sb <= 8'd0;
      rows_done <= 8'd0;
      beat <= 10'd0;
      framing_error <= 1'b0;
    end else begin
      state <= state_next;
      framing_error <= 1'b0;

      // Open a tile on its header
      if (state == INTAKE_HEADER && head_valid) begin
        if (head_last) begin
          framing_error <= 1'b1;
        end else begin
          tile_present <= 1'b1;
          tile_sb <= head_data[7:0];
          rows_done <= 8'd0;
          beat <= 10'd0;
        end
      end

      // Count written beats and complete rows
      if (write_go) begin
        beat <= beat + 10'd1;
        if (beat[2:0] == 3'd7)
          rows_done <= {1'b0, beat[9:3]} + 8'd1;
        if (head_last != (beat == LAST_BEAT)) begin
          framing_error <= 1'b1;
          tile_present <= 1'b0;
          rows_done <= 8'd0;
        end
      end

      // Drop the tile
      if (tile_release || flush) begin
        tile_present <= 1'b0;
        rows_done <= 8'd0;
      end

      if (framing_resync)
        skip_after_resync <= 1'b1;
      else if (state == INTAKE_SKIP && head_valid && head_last)
        skip_after_resync <= 1'b0;
    end
  end

  assign tile_full = state == INTAKE_FULL;

  // Idle unless a tile is held or a packet is open. Skipping after a reset
  // counts as idle, because the neighbor may have no packet to finish.
  assign intake_idle = ~tile_present & (fifo_count == 2'd0) &
                       ((state == INTAKE_HEADER) | ((state == INTAKE_SKIP) & skip_after_resync));

  // Find the three words a span touches
  assign any_request = |span_request;
  assign x0 = span_x0;

  always_comb begin
    if (x0 < 0)
      first_word = 4'd0;
    else if (x0 > 10'sd127)
      first_word = 4'd15;
    else
      first_word = x0[6:3];
    window_word = (first_word > 4'd13) ? 4'd13 : first_word;
  end

  always_comb begin
    read_banks = 8'd0;
    if (any_request) begin
      for (int s = 0; s < 3; s++)
        read_banks[3'(window_word[2:0] + 3'(s))] = 1'b1;
    end
  end

  // Precompute each pixel's clamped byte within the window
  always_comb begin
    for (int m = 0; m < 15; m++) begin
      logic signed [10:0] column;
      logic [6:0]         clamped;
      column = 11'(x0) + 11'(m);
      if (column < 0)
        clamped = 7'd0;
      else if (column > 11'sd127)
        clamped = 7'd127;
      else
        clamped = column[6:0];
      byte_select[5*m +: 5] = 5'(clamped - {window_word, 3'b000});
    end
  end

  // Register the bank inputs, reads before writes
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce <= 8'd0;
      bank_we <= 8'd0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        bank_ce[b] <= read_banks[b] | (write_go & write_banks[b]);
        bank_we[b] <= ~read_banks[b] & write_go & write_banks[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (read_banks[b]) begin
        logic half;
        half = (3'(b) >= window_word[2:0]) ? window_word[3] : ~window_word[3];
        bank_addr[8*b +: 8] <= {span_row, half};
      end else begin
        bank_addr[8*b +: 8] <= write_addr;
      end
    end
  end

  lwe_clock_gate u_wdata_gate (
    .clk     (clk),
    .en      (write_go),
    .test_en (test_en),
    .rst     (rst),
    .gclk    (wdata_gclk)
  );

  always_ff @(posedge wdata_gclk) begin
    bank_wdata <= head_data;
  end

  // Carry the selects alongside the access
  always_ff @(posedge clk) begin
    if (rst) begin
      access_lane <= '0;
      align_lane <= '0;
    end else begin
      access_lane <= span_request;
      align_lane <= access_lane;
    end
  end

  lwe_clock_gate u_access_gate (
    .clk     (clk),
    .en      (any_request),
    .test_en (test_en),
    .rst     (rst),
    .gclk    (access_gclk)
  );

  always_ff @(posedge access_gclk) begin
    access_rotate <= window_word[2:0];
    access_select <= byte_select;
  end

  lwe_clock_gate u_align_gate (
    .clk     (clk),
    .en      (|access_lane),
    .test_en (test_en),
    .rst     (rst),
    .gclk    (align_gclk)
  );

  // Decode the selects to one-hot a cycle early to keep the read path shallow
  always_ff @(posedge align_gclk) begin
    for (int s = 0; s < 3; s++)
      for (int b = 0; b < 8; b++)
        align_rotate[8*s + b] <= 3'(access_rotate + 3'(s)) == 3'(b);
    for (int m = 0; m < 15; m++) begin
      for (int s = 0; s < 3; s++)
        align_slot[3*m + s] <= access_select[5*m+3 +: 2] == 2'(s);
      for (int k = 0; k < 8; k++)
        align_byte[8*m + k] <= access_select[5*m +: 3] == 3'(k);
    end
  end

  // Reference banks
  for (genvar i = 0; i < 8; i++) begin : gen_bank
    lwe_sram_256x64 #(.REPEAT_HOLD(1'b1)) u_sram (
      .clk        (clk),
      .rst        (rst),
      .test_mode  (test_mode),
      .ce         (bank_ce[i]),
      .we         (bank_we[i]),
      .addr       (bank_addr[8*i +: 8]),
      .wdata      (bank_wdata[64*(i%2) +: 64]),
      .rdata      (bank_rdata[64*i +: 64]),
      .bist_sel   (bist_sel),
      .bist_ce    (bist_ce),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data),
      .bist_check (bist_check),
      .bist_clear (bist_clear),
      .bist_fail  (bist_fail[i])
    );
  end

  // Rotate the three words into place
  always_comb begin
    window = '0;
    for (int s = 0; s < 3; s++)
      for (int b = 0; b < 8; b++)
        window[64*s +: 64] = window[64*s +: 64] | (bank_rdata[64*b +: 64] & {64{align_rotate[8*s + b]}});
  end

  // Pick each pixel from the window
  always_comb begin
    span_next = '0;
    for (int m = 0; m < 15; m++)
      for (int s = 0; s < 3; s++)
        for (int k = 0; k < 8; k++)
          span_next[8*m +: 8] = span_next[8*m +: 8] |
                                (window[64*s + 8*k +: 8] & {8{align_slot[3*m + s] & align_byte[8*m + k]}});
  end

  lwe_clock_gate u_span_gate (
    .clk     (clk),
    .en      (|align_lane),
    .test_en (test_en),
    .rst     (rst),
    .gclk    (span_gclk)
  );

  always_ff @(posedge span_gclk) begin
    span_data <= span_next;
  end

  always_ff @(posedge clk) begin
    if (rst)
      span_valid <= '0;
    else
      span_valid <= align_lane;
  end

endmodule
