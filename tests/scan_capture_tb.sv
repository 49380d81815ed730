// Scan capture testbench

`timescale 1ns/1ps

module scan_capture_tb;

  logic         scan_clk;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         capturing;
  int unsigned  load_cycles;
  int unsigned  unload_cycles;
  int unsigned  seed;
  event         before_edge;
  event         finished;

  // Run both clock trees from the 10 ns scan clock, and let the macro probes sample 1 ns ahead of each rising edge
  initial begin
    scan_clk = 1'b0;
    forever begin
      #4 -> before_edge;
      #1 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
    end
  end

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
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .bist_start    (1'b0),
    .bist_done     (),
    .bist_fail     ()
  );

  // Watch every macro instance
  bind fakeram_256x64 scan_capture_probe u_capture_probe (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in)
  );

  initial begin
    if (!$value$plusargs("load_cycles=%d", load_cycles))
      load_cycles = 2000;
    if (!$value$plusargs("unload_cycles=%d", unload_cycles))
      unload_cycles = 2000;
    if (!$value$plusargs("pattern_seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    capturing = 1'b0;
    scan_en = 1'b1;
    scan_in = 8'd0;
    $display("scan_capture_tb: loading %0d cycles through 8 chains", load_cycles);

    // Load a random pattern, changing scan_in on the falling edge
    for (int cycle = 0; cycle < load_cycles; cycle++) begin
      @(negedge scan_clk);
      scan_in = 8'($urandom);
      if (cycle % 500 == 0)
        $display("scan_capture_tb: load cycle %0d", cycle);
    end

    // Capture on exactly one rising edge with scan_en low
    @(negedge scan_clk);
    scan_en = 1'b0;
    capturing = 1'b1;
    $display("scan_capture_tb: capture cycle");
    @(negedge scan_clk);
    capturing = 1'b0;
    scan_en = 1'b1;

    // Unload, sampling scan_out before each shift edge
    $display("scan_capture_tb: unloading %0d cycles", unload_cycles);
    for (int cycle = 0; cycle < unload_cycles; cycle++) begin
      if (cycle > 0)
        @(negedge scan_clk);
      scan_in = 8'($urandom);
      $display("UNLOAD %0d %b %b", cycle, scan_in, scan_out);
      if (cycle % 500 == 0)
        $display("scan_capture_tb: unload cycle %0d", cycle);
    end

    // Let the probes report their counts
    @(negedge scan_clk);
    -> finished;
    #1;
    $display("scan_capture_tb: done");
    $finish;
  end

endmodule
