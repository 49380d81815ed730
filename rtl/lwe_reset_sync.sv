// Reset synchronizer

module lwe_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic              clk,
  input  logic              arst_n,
  input  logic              test_mode,
  output logic [STAGES-1:0] stage_n
);

  logic [1:0] sync_n;

  // Assert asynchronously, release on the second edge
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n)
      sync_n <= 2'b00;
    else
      sync_n <= {sync_n[0], 1'b1};
  end

  // Bypass the synchronizer in test mode
  assign stage_n[0] = test_mode ? arst_n : sync_n[1];

  // Delay the release in plain registers
  for (genvar k = 1; k < STAGES; k++) begin : gen_stage
    always_ff @(posedge clk) begin
      stage_n[k] <= stage_n[k-1];
    end
  end

endmodule
