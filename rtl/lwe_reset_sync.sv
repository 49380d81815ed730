// Reset synchronizer

module lwe_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic              clk,
  input  logic              arst_n,
  output logic [STAGES-1:0] stage_n
);

  logic [1:0] sync_n;

  // Take the reset pin through two flops in both directions. The pin reaches
  // nothing else, because every register behind it has a synchronous reset.
  always_ff @(posedge clk) begin
    sync_n <= {sync_n[0], arst_n};
  end

  assign stage_n[0] = sync_n[1];

  // Delay the release in plain registers
  for (genvar k = 1; k < STAGES; k++) begin : gen_stage
    always_ff @(posedge clk) begin
      stage_n[k] <= stage_n[k-1];
    end
  end

endmodule
