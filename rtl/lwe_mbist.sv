// Memory BIST controller

module lwe_mbist #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  reg_request,
  input  logic                  pin_request,
  input  logic                  all_idle,
  output logic                  hold,
  output logic                  running,
  output logic                  done,
  output logic                  fail,
  output logic [12+2*LANES-1:0] fail_bits,
  output logic [15:0]           cycles,
  output logic                  refused,
  output logic                  flush,
  output logic                  coef_clear,
  output logic                  bist_sel,
  output logic                  bist_ce,
  output logic                  bist_we,
  output logic [7:0]            bist_addr,
  output logic                  bist_data,
  output logic                  bist_check,
  output logic                  bist_clear,
  input  logic [12+2*LANES-1:0] bist_fail_in
);

  typedef enum logic [1:0] {
    BIST_IDLE,
    BIST_HOLD,
    BIST_MARCH,
    BIST_DRAIN
  } bist_state_t;

  bist_state_t state;
  logic        pin_previous;
  logic        request;
  logic [1:0]  wait_count;
  logic [2:0]  element;
  logic [7:0]  word;
  logic        second_op;
  logic        reading;
  logic        descending;
  logic        element_done;
  logic        last_op;
  logic        start;
  logic        finish;

  // Detect a request
  always_ff @(posedge clk) begin
    pin_previous <= pin_request;
  end

  assign request = reg_request | (pin_request & ~pin_previous);

  // Decode the March C- position
  // Elements 0 (w0) and 5 (r0) have one operation a word, elements 1 to 4 read and then write.
  assign reading = (element == 3'd5) | ((element != 3'd0) & ~second_op);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign element_done = (element == 3'd0) | (element == 3'd5) | second_op;
  assign last_op = (element == 3'd5) & (word == 8'hFF);

  assign start = (state == BIST_HOLD) & (wait_count == 2'd1) & all_idle;
  assign finish = (state == BIST_DRAIN) & (wait_count == 2'd3);

  // Step through hold, March and drain
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= BIST_IDLE;
      wait_count <= 2'd0;
      element <= 3'd0;
      word <= 8'd0;
      second_op <= 1'b0;
    end else begin
      case (state)
        BIST_IDLE: begin
          wait_count <= 2'd0;
          if (request)
            state <= BIST_HOLD;
        end

        BIST_HOLD: begin
          wait_count <= wait_count + 2'd1;
          element <= 3'd0;
          word <= 8'd0;
          second_op <= 1'b0;
          if (start)
            state <= BIST_MARCH;
          else if (wait_count == 2'd1)
            state <= BIST_IDLE;
        end

        BIST_MARCH: begin
          wait_count <= 2'd0;
          if (last_op) begin
            state <= BIST_DRAIN;
          end else if (element_done) begin
            second_op <= 1'b0;
            word <= word + 8'd1;
            if (word == 8'hFF)
              element <= element + 3'd1;
          end else begin
            second_op <= 1'b1;
          end
        end

        BIST_DRAIN: begin
          wait_count <= wait_count + 2'd1;
          if (finish)
            state <= BIST_IDLE;
        end
      endcase
    end
  end

  // Issue one operation a cycle
  // The select rises one cycle before the first operation and falls one cycle after the last, so the collars
  // switch their multiplexers only while their registered enable is low. A reset in a run drops the enable
  // first and the select one cycle later for the same reason.
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_sel <= bist_sel & bist_ce;
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      bist_check <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_clear <= start;
      bist_sel <= start | (state == BIST_MARCH) | ((state == BIST_DRAIN) & (wait_count == 2'd0));
      bist_ce <= state == BIST_MARCH;
      bist_we <= (state == BIST_MARCH) & ~reading;
      bist_check <= (state == BIST_MARCH) & reading;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr <= descending ? ~word : word;
    bist_data <= reading ? ~element[0] : element[0];
  end

  // Report the run
  // The result is taken four cycles after the last operation, when the collars have compared its read.
  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      cycles <= 16'd0;
      refused <= 1'b0;
      flush <= 1'b0;
      coef_clear <= 1'b0;
    end else begin
      refused <= (request & running) | ((state == BIST_HOLD) & (wait_count == 2'd1) & ~all_idle);
      coef_clear <= start;
      flush <= finish;
      if (state == BIST_IDLE && request)
        hold <= 1'b1;
      else if ((state == BIST_HOLD && wait_count == 2'd1 && !all_idle) || finish)
        hold <= 1'b0;
      if (start) begin
        running <= 1'b1;
        done <= 1'b0;
        fail <= 1'b0;
        cycles <= 16'd0;
      end else if (running) begin
        cycles <= cycles + 16'd1;
        if (finish) begin
          running <= 1'b0;
          done <= 1'b1;
          fail <= |bist_fail_in;
        end
      end
    end
  end

  assign fail_bits = bist_fail_in;

endmodule
