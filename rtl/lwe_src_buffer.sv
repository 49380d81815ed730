// Source block buffers

module lwe_src_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         test_mode,
  input  logic         load_open,
  input  logic         framing_resync,
  input  logic         flush,

  input  logic         src_valid,
  output logic         src_ready,
  input  logic         src_last,
  input  logic [127:0] src_data,

  output logic [1:0]   buffer_full,
  output logic [15:0]  buffer_sb,
  output logic         oldest,
  input  logic         release_oldest,
  output logic         intake_idle,
  output logic         framing_error,

  input  logic         read_request,
  input  logic         read_buffer,
  input  logic         read_macro,
  input  logic [7:0]   read_addr,
  output logic [63:0]  read_data,

  input  logic         bist_sel,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_clear,
  output logic [3:0]   bist_fail
);

  typedef enum logic [1:0] {
    INTAKE_HEADER,
    INTAKE_PIXELS,
    INTAKE_SKIP
  } intake_state_t;

  intake_state_t state;
  intake_state_t state_next;
  logic          skip_after_resync;
  logic          accept;
  logic [7:0]    beat;
  logic          fill;
  logic [1:0]    loading;
  logic [1:0]    loading_next;
  logic [1:0]    full_next;
  logic          fill_next;
  logic          free_next;
  logic          complete;
  logic          broken;

  logic [3:0]    macro_ce;
  logic [3:0]    macro_we;
  logic [31:0]   macro_addr;
  logic [127:0]  macro_wdata;
  logic          wdata_gclk;
  logic          output_gclk;
  logic [255:0]  macro_rdata;
  logic [1:0]    read_pick;
  logic          read_pending;
  logic [1:0]    output_pick;
  logic          output_load;

  assign accept = src_valid & src_ready;
  assign complete = accept & (state == INTAKE_PIXELS) & src_last & (beat == 8'd255);
  assign broken = accept & (state == INTAKE_PIXELS) & (src_last != (beat == 8'd255));

  // Step the packet framing
  always_comb begin
    state_next = state;
    case (state)
      INTAKE_HEADER:
        if (accept && !src_last)
          state_next = INTAKE_PIXELS;
      INTAKE_PIXELS:
        if (accept && src_last)
          state_next = INTAKE_HEADER;
        else if (accept && beat == 8'd255)
          state_next = INTAKE_SKIP;
      INTAKE_SKIP:
        if (accept && src_last)
          state_next = INTAKE_HEADER;
      default: ;
    endcase
    if (framing_resync)
      state_next = INTAKE_SKIP;
  end

  // Update the two buffers
  always_comb begin
    loading_next = loading;
    full_next = buffer_full;
    fill_next = fill;
    if (state == INTAKE_HEADER && accept && !src_last) begin
      fill_next = buffer_full[0] | loading[0];
    end

    // Index each buffer by a constant, so that no tool sees a variable write
    for (int k = 0; k < 2; k++) begin
      if (state == INTAKE_HEADER && accept && !src_last && fill_next == 1'(k))
        loading_next[k] = 1'b1;
      if ((complete || broken) && fill == 1'(k))
        loading_next[k] = 1'b0;
      if (complete && fill == 1'(k))
        full_next[k] = 1'b1;
      if (release_oldest && oldest == 1'(k))
        full_next[k] = 1'b0;
    end
    if (flush) begin
      loading_next = 2'b00;
      full_next = 2'b00;
    end
  end

  assign free_next = ~(full_next[0] | loading_next[0]) | ~(full_next[1] | loading_next[1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= INTAKE_HEADER;
      skip_after_resync <= 1'b0;
      loading <= 2'b00;
      buffer_full <= 2'b00;
      buffer_sb <= 16'd0;
      fill <= 1'b0;
      oldest <= 1'b0;
      beat <= 8'd0;
      src_ready <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      state <= state_next;
      loading <= loading_next;
      buffer_full <= full_next;
      fill <= fill_next;
      src_ready <= load_open & ((state_next != INTAKE_HEADER) | free_next);
      framing_error <= (accept & (state == INTAKE_HEADER) & src_last) | broken;

      // Keep the superblock number with its buffer
      if (state == INTAKE_HEADER && accept && !src_last) begin
        if (fill_next)
          buffer_sb[15:8] <= src_data[7:0];
        else
          buffer_sb[7:0] <= src_data[7:0];
        beat <= 8'd0;
      end
      if (accept && state == INTAKE_PIXELS)
        beat <= beat + 8'd1;

      // Point at the buffer filled first
      if (release_oldest)
        oldest <= ~oldest;
      if (complete && !(buffer_full[~fill] && !(release_oldest && oldest == ~fill)))
        oldest <= fill;

      if (framing_resync)
        skip_after_resync <= 1'b1;
      else if (state == INTAKE_SKIP && accept && src_last)
        skip_after_resync <= 1'b0;
    end
  end

  // Idle unless a buffer is used or a packet is open
  assign intake_idle = (loading == 2'b00) & (buffer_full == 2'b00) &
                       ((state == INTAKE_HEADER) | ((state == INTAKE_SKIP) & skip_after_resync));

  // Register the macro inputs. A buffer is either loading or being read, so
  // writes and reads never meet in one macro.
  always_ff @(posedge clk) begin
    if (rst) begin
      macro_ce <= 4'd0;
      macro_we <= 4'd0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        logic write_here;
        logic read_here;
        write_here = accept & (state == INTAKE_PIXELS) & (fill == k[1]);
        read_here = read_request & (read_buffer == k[1]) & (read_macro == k[0]);
        macro_ce[k] <= write_here | read_here;
        macro_we[k] <= write_here;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (read_request && read_buffer == k[1] && read_macro == k[0])
        macro_addr[8*k +: 8] <= read_addr;
      else
        macro_addr[8*k +: 8] <= beat;
    end
  end

  lwe_clock_gate u_wdata_gate (
    .clk     (clk),
    .en      (accept),
    .test_en (test_en),
    .rst     (rst),
    .gclk    (wdata_gclk)
  );

  always_ff @(posedge wdata_gclk) begin
    macro_wdata <= src_data;
  end

  // Source macros, buffer b in macros 2b and 2b+1
  for (genvar i = 0; i < 4; i++) begin : gen_bank
    lwe_sram_256x64 u_sram (
      .clk        (clk),
      .rst        (rst),
      .test_mode  (test_mode),
      .ce         (macro_ce[i]),
      .we         (macro_we[i]),
      .addr       (macro_addr[8*i +: 8]),
      .wdata      (macro_wdata[64*(i%2) +: 64]),
      .rdata      (macro_rdata[64*i +: 64]),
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

  // Follow each read to the macro output
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      output_load <= 1'b0;
    end else begin
      read_pending <= read_request;
      output_load <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    read_pick <= {read_buffer, read_macro};
    output_pick <= read_pick;
  end

  // Register the word straight off the macro
  lwe_clock_gate u_output_gate (
    .clk     (clk),
    .en      (output_load),
    .test_en (test_en),
    .rst     (1'b0),
    .gclk    (output_gclk)
  );

  always_ff @(posedge output_gclk) begin
    read_data <= macro_rdata[64*output_pick +: 64];
  end

endmodule
