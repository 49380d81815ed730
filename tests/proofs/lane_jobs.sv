// Job rules and predicted row timing of one lane

module lane_jobs (
  input  logic       clk,
  input  logic       rst,
  input  logic       job_start,
  input  logic [6:0] job_tag,
  output logic       spacing_ok,
  output logic       tag_ok,
  output logic       reset_ok,
  output logic       row_valid,
  output logic [2:0] row
);

  localparam logic [7:0] LONG_AGO = 8'd130;

  logic       reset_before = 1'b1;
  logic [7:0] last_age = LONG_AGO;
  logic [7:0] earlier_age = LONG_AGO;
  logic [6:0] tag_before = 7'd0;
  logic [1:0] tag_age = 2'd3;
  logic       changed;
  logic       last_due;
  logic       earlier_due;

  // Age the latest job start, the one before it and the tag
  // A reset empties the lane, so it counts as a start long ago. The ages stop at 130, past every rule below.
  assign changed = job_tag != tag_before;

  always_ff @(posedge clk) begin
    reset_before <= rst;
    tag_before <= job_tag;
    if (rst) begin
      last_age <= LONG_AGO;
      earlier_age <= LONG_AGO;
    end else if (job_start) begin
      last_age <= 8'd1;
      earlier_age <= (last_age == LONG_AGO) ? LONG_AGO : last_age + 8'd1;
    end else begin
      if (last_age != LONG_AGO)
        last_age <= last_age + 8'd1;
      if (earlier_age != LONG_AGO)
        earlier_age <= earlier_age + 8'd1;
    end
    if (changed)
      tag_age <= 2'd1;
    else if (tag_age != 2'd3)
      tag_age <= tag_age + 2'd1;
  end

  // Check the start rules
  // Jobs start at least 120 cycles apart and never right after a reset cycle. The tag of a job is set at least
  // three cycles before its start and holds until 117 cycles after it.
  assign spacing_ok = !job_start || last_age >= 8'd120;
  assign reset_ok = !reset_before || !job_start;
  assign tag_ok = (!job_start || (!changed && tag_age == 2'd3)) && (!changed || last_age >= 8'd117);

  // Give row r of a job 72 + 8r cycles after its start
  assign last_due = last_age >= 8'd72 && last_age <= 8'd128 && last_age[2:0] == 3'd0;
  assign earlier_due = earlier_age >= 8'd72 && earlier_age <= 8'd128 && earlier_age[2:0] == 3'd0;
  assign row_valid = last_due | earlier_due;
  assign row = last_due ? 3'(last_age[7:3] - 5'd9) : 3'(earlier_age[7:3] - 5'd9);

endmodule
