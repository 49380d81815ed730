// Clock gate wrapper

module lwe_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  input  logic rst,
  output logic gclk
);

  // Keep the clock running in reset so synchronous resets take effect
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (en | rst),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
