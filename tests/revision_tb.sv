// ID register testbench

`timescale 1ns/1ps

module revision_tb;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam int RESET_CYCLES = 16;
  localparam int READ_LIMIT = 200;
  localparam realtime TIME_LIMIT = 2000.0;

  logic         clk_core;
  logic         clk_axi;
  logic         rst_core_n;
  logic         rst_axi_n;

  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic         s_axi_bvalid;

  logic [31:0]  expected;
  int           axi_cycle;

  // Run both clocks from one process, so that every AXI edge is a core edge
  initial begin
    clk_core = 1'b0;
    clk_axi = 1'b0;
    forever begin
      #0.4715;
      clk_core = 1'b1;
      clk_axi = ~clk_axi;
      #0.4715;
      clk_core = 1'b0;
    end
  end

  always @(posedge clk_axi)
    axi_cycle++;

  plaice_lwe dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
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
    .clk_axi       (clk_axi),
    .rst_axi_n     (rst_axi_n),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (12'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (ADDR_ID),
    .s_axi_arprot  (3'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (),
    .bist_start    (1'b0),
    .bist_done     (),
    .bist_fail     ()
  );

  task automatic finish_run(string verdict);
    $display("revision_tb: %s", verdict);
    $finish;
  endtask

  // Drive and sample between AXI edges, where every register output has settled
  initial begin
    int waited;
    logic [31:0] data;
    logic [1:0] resp;

    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    if (!$value$plusargs("expect_id=%h", expected))
      finish_run("FAIL: no +expect_id given");
    else
      $display("revision_tb: expecting ID 0x%08h", expected);

    // Hold both resets for 16 core cycles, above the 8 core and 4 AXI cycles required
    repeat (RESET_CYCLES)
      @(posedge clk_core);
    @(negedge clk_axi);
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    $display("revision_tb: resets released at AXI cycle %0d", axi_cycle);

    // Offer the read until the slave takes it
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    waited = 0;
    do begin
      @(negedge clk_axi);
      if (++waited > READ_LIMIT)
        finish_run($sformatf("FAIL: read of ID not taken in %0d AXI cycles", READ_LIMIT));
    end while (s_axi_arready !== 1'b1);
    @(negedge clk_axi);
    s_axi_arvalid = 1'b0;
    $display("revision_tb: read taken at AXI cycle %0d", axi_cycle);

    // Take the response on the edge after rvalid is seen
    waited = 0;
    while (s_axi_rvalid !== 1'b1) begin
      @(negedge clk_axi);
      if (++waited > READ_LIMIT)
        finish_run($sformatf("FAIL: read of ID got no response in %0d AXI cycles", READ_LIMIT));
    end
    data = s_axi_rdata;
    resp = s_axi_rresp;
    @(negedge clk_axi);
    s_axi_rready = 1'b0;
    $display("revision_tb: ID read as 0x%08h with rresp %b at AXI cycle %0d", data, resp, axi_cycle);

    // Check that nothing else answers
    repeat (4) begin
      @(negedge clk_axi);
      if (s_axi_rvalid !== 1'b0 || s_axi_bvalid !== 1'b0 || s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0)
        finish_run($sformatf("FAIL: rvalid %b bvalid %b awready %b wready %b after the read", s_axi_rvalid,
                             s_axi_bvalid, s_axi_awready, s_axi_wready));
    end

    if (resp !== OKAY)
      finish_run($sformatf("FAIL: ID rresp %b, expected OKAY", resp));
    else if (data !== expected)
      finish_run($sformatf("FAIL: ID 0x%08h, expected 0x%08h (bits that differ 0x%08h)", data, expected,
                           data ^ expected));
    else
      finish_run($sformatf("PASS: ID 0x%08h", data));
  end

  // Stop a run that hangs
  initial begin
    #(TIME_LIMIT);
    finish_run($sformatf("FAIL: time-out at %0.1f ns", TIME_LIMIT));
  end

endmodule
