// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  logic         scan_clk;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  int unsigned  shift_cycles;
  int unsigned  seed;

  // Run both clock trees from the 10 ns scan clock
  initial scan_clk = 1'b0;
  always #5 scan_clk = ~scan_clk;

  plaice_lwe dut (
    .clk_core      (scan_clk),
    .rst_core_n    (1'b1),
    .smp_valid     (1'b0),
    .smp_ready     (),
    .smp_last      (1'b0),
    .smp_data      (64'd0),
    .ref_valid     (1'b0),
    .ref_ready     (),
    .ref_last      (1'b0),
    .ref_data      (128'd0),
    .src_valid     (1'b0),
    .src_ready     (),
    .src_last      (1'b0),
    .src_data      (128'd0),
    .res_valid     (),
    .res_ready     (1'b0),
    .res_data      (),
    .clk_axi       (scan_clk),
    .rst_axi_n     (1'b1),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  (12'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  (12'd0),
    .s_axi_arprot  (3'd0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .bist_start    (1'b0),
    .bist_done     (),
    .bist_fail     ()
  );

  initial begin
    if (!$value$plusargs("shift_cycles=%d", shift_cycles))
      shift_cycles = 2000;
    if (!$value$plusargs("pattern_seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("scan_shift_tb: shifting %0d cycles through 8 chains", shift_cycles);

    // Sample scan_out and change scan_in on the falling edge, half a cycle from the flops' edge
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      @(negedge scan_clk);
      scan_in = 8'($urandom);
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
      if (cycle % 500 == 0)
        $display("scan_shift_tb: cycle %0d", cycle);
    end
    $display("scan_shift_tb: done");
    $finish;
  end

endmodule
