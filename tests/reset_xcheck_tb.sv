// Reset X check testbench

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 4;
  localparam int CHECK_CYCLES = 600;

  logic         clk_core;
  logic         clk_axi;
  logic         rst_core_n;
  logic         rst_axi_n;

  logic         smp_ready;
  logic         ref_ready;
  logic         src_ready;
  logic         res_valid;
  logic [255:0] res_data;

  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic         s_axi_bvalid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  logic [7:0]   scan_out;
  logic         bist_done;
  logic         bist_fail;

  bit           checking;
  int           core_cycle;
  int           unknown_cycles;
  int           writes_done;
  int           reads_done;
  string        first_unknown;

  // Clocks, with the AXI clock rising on every second core edge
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

  plaice_lwe dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .smp_valid     (1'b0),
    .smp_ready     (smp_ready),
    .smp_last      (1'b0),
    .smp_data      (64'd0),
    .ref_valid     (1'b0),
    .ref_ready     (ref_ready),
    .ref_last      (1'b0),
    .ref_data      (128'd0),
    .src_valid     (1'b0),
    .src_ready     (src_ready),
    .src_last      (1'b0),
    .src_data      (128'd0),
    .res_valid     (res_valid),
    .res_ready     (1'b1),
    .res_data      (res_data),
    .clk_axi       (clk_axi),
    .rst_axi_n     (rst_axi_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (3'd0),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (4'hF),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (3'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .bist_start    (1'b0),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // Name the first unknown control output
  function automatic string unknown_output();
    if ($isunknown(smp_ready)) return "smp_ready";
    if ($isunknown(ref_ready)) return "ref_ready";
    if ($isunknown(src_ready)) return "src_ready";
    if ($isunknown(res_valid)) return "res_valid";
    if ($isunknown(s_axi_awready)) return "s_axi_awready";
    if ($isunknown(s_axi_wready)) return "s_axi_wready";
    if ($isunknown(s_axi_bvalid)) return "s_axi_bvalid";
    if ($isunknown(s_axi_bresp)) return "s_axi_bresp";
    if ($isunknown(s_axi_arready)) return "s_axi_arready";
    if ($isunknown(s_axi_rvalid)) return "s_axi_rvalid";
    if ($isunknown(s_axi_rresp)) return "s_axi_rresp";
    if ($isunknown(bist_done)) return "bist_done";
    if ($isunknown(bist_fail)) return "bist_fail";
    if ($isunknown(scan_out)) return "scan_out";
    return "";
  endfunction

  // Check the outputs just before every core edge
  always @(negedge clk_core) begin
    if (checking) begin
      string name;
      name = unknown_output();
      if (name != "") begin
        unknown_cycles++;
        if (unknown_cycles <= 10)
          $error("reset_xcheck_tb: %s is unknown in core cycle %0d", name, core_cycle);
        if (first_unknown == "")
          first_unknown = name;
      end
    end
  end

  always @(posedge clk_core)
    core_cycle++;

  // Write THRESH once the slave is open, driving and sampling between AXI edges
  initial begin
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_awaddr = 12'h010;
    s_axi_wdata = 32'h20;
    wait (checking);
    repeat (40) @(negedge clk_axi);
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    do @(negedge clk_axi); while (!(s_axi_awready && s_axi_wready));
    @(negedge clk_axi);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    while (!s_axi_bvalid)
      @(negedge clk_axi);
    $display("reset_xcheck_tb: THRESH write answered with bresp %b", s_axi_bresp);
    writes_done++;
  end

  // Read ID after the write
  initial begin
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'h000;
    wait (writes_done == 1);
    @(negedge clk_axi);
    s_axi_arvalid = 1'b1;
    do @(negedge clk_axi); while (!s_axi_arready);
    @(negedge clk_axi);
    s_axi_arvalid = 1'b0;
    while (!s_axi_rvalid)
      @(negedge clk_axi);
    $display("reset_xcheck_tb: ID read as %h with rresp %b", s_axi_rdata, s_axi_rresp);
    reads_done++;
  end

  initial begin
    // Start from unknown state with both resets released
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    checking = 1'b0;
    repeat (3) @(posedge clk_core);
    $display("reset_xcheck_tb: before reset, first unknown output: %s", unknown_output());
    $display("reset_xcheck_tb: asserting both resets for %0d core cycles", CORE_RESET_CYCLES);

    // Assert both resets just after an AXI edge, for their minimum lengths (8 core cycles, 4 AXI cycles)
    @(posedge clk_axi);
    #0.1;
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    #0.1;
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    $display("reset_xcheck_tb: released both resets in core cycle %0d", core_cycle);

    // Start checking two AXI edges after the release. The synchronizers delay the
    // assertion too, so the AXI units enter reset one AXI edge after a minimum-length pulse ends.
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    $display("reset_xcheck_tb: checking from core cycle %0d", core_cycle);
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk_core);
    if (writes_done != 1 || reads_done != 1)
      $error("reset_xcheck_tb: the AXI write or read got no response (%0d writes, %0d reads)", writes_done, reads_done);
    $display("reset_xcheck_tb: checked %0d core cycles, %0d with an unknown control output%s", CHECK_CYCLES,
             unknown_cycles, first_unknown == "" ? "" : {" (first ", first_unknown, ")"});
    if (unknown_cycles == 0 && writes_done == 1 && reads_done == 1)
      $display("reset_xcheck_tb: PASS");
    else
      $display("reset_xcheck_tb: FAIL");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #5000;
    $error("reset_xcheck_tb: time-out");
    $finish;
  end

endmodule
