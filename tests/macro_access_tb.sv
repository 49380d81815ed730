// Macro accesses around core resets

// Check one macro model's requests against the core reset windows and the repeated-read hold
module plaice_lwe_macro_access_check (
  input logic       clk,
  input logic       ce_in,
  input logic       we_in,
  input logic [7:0] addr_in
);

  int         index;
  string      path;
  bit         holds_reads;
  bit         last_read = 1'b0;
  logic [7:0] last_addr = '0;
  int         last_reset = 0;

  function automatic bit has_part(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  // The reference banks and the coefficient copies skip a read of the word that the macro still holds
  initial begin
    path = $sformatf("%m");
    holds_reads = has_part(path, "u_ref_tile") || has_part(path, "u_coef_store");
    index = plaice_lwe_macro_access_tb.macro_checks;
    plaice_lwe_macro_access_tb.macro_checks++;
    if (index < plaice_lwe_macro_access_tb.MACROS) begin
      plaice_lwe_macro_access_tb.macro_names[index] = path;
      plaice_lwe_macro_access_tb.macro_holds[index] = holds_reads;
    end
  end

  // Judge each access on the macro's own edge, with the pins that the macro takes
  always @(posedge clk) begin
    int at;
    bit near;
    if (ce_in === 1'b1 && plaice_lwe_macro_access_tb.checks_on && index < plaice_lwe_macro_access_tb.MACROS) begin
      at = plaice_lwe_macro_access_tb.cycle;
      near = plaice_lwe_macro_access_tb.near_reset(at);
      plaice_lwe_macro_access_tb.accesses[index]++;
      if (plaice_lwe_macro_access_tb.units_in_reset(at))
        plaice_lwe_macro_access_tb.fail_once(index, $sformatf("%s accessed on core edge %0d of a core reset", path,
                                             at - plaice_lwe_macro_access_tb.assert_edge));
      else if (plaice_lwe_macro_access_tb.entering_reset(at))
        plaice_lwe_macro_access_tb.entry_accesses++;

      // A read that repeats the last functional read must not reach the macro
      if (holds_reads && we_in === 1'b0 && last_read && !near && last_reset == plaice_lwe_macro_access_tb.core_resets) begin
        plaice_lwe_macro_access_tb.compared[index]++;
        if (addr_in == last_addr)
          plaice_lwe_macro_access_tb.fail_once(index, $sformatf("%s read address 0x%02h again on core edge %0d", path,
                                               addr_in, at));
      end
      last_read = we_in === 1'b0 && !near;
      last_addr = addr_in;
      last_reset = plaice_lwe_macro_access_tb.core_resets;
    end
  end

endmodule

// Attach the checker to the macro model's ports only
bind fakeram_256x64 plaice_lwe_macro_access_check u_access_check (
  .clk     (clk),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (addr_in)
);

module plaice_lwe_macro_access_tb;

  // Register map
  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_STATUS     = 12'h00C;
  localparam logic [11:0] ADDR_THRESH     = 12'h010;
  localparam logic [11:0] ADDR_COEF_INDEX = 12'h020;
  localparam logic [11:0] ADDR_COEF_LO    = 12'h024;
  localparam logic [11:0] ADDR_COEF_HI    = 12'h028;
  localparam logic [11:0] ADDR_RESULTS    = 12'h040;
  localparam logic [31:0] ID_VALUE        = 32'h4C57_0400;
  localparam logic [31:0] STATUS_CHECKED  = 32'h0000_07F3;

  // Sizes and limits
  localparam int MACROS        = 16;
  localparam int PHASES        = 193;
  localparam int SMP_DEPTH     = 4096;
  localparam int REF_DEPTH     = 8 * 1025;
  localparam int SRC_DEPTH     = 8 * 257;
  localparam int RES_DEPTH     = 1024;
  localparam int RESET_CYCLES  = 8;
  localparam int AXI_TIMEOUT   = 2000;
  localparam int STALL_LIMIT   = 20000;
  localparam int CYCLE_LIMIT   = 400000;

  // Ports
  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         smp_valid = 1'b0;
  logic         smp_ready;
  logic         smp_last = 1'b0;
  logic [63:0]  smp_data = '0;
  logic         ref_valid = 1'b0;
  logic         ref_ready;
  logic         ref_last = 1'b0;
  logic [127:0] ref_data = '0;
  logic         src_valid = 1'b0;
  logic         src_ready;
  logic         src_last = 1'b0;
  logic [127:0] src_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [255:0] res_data;
  logic         clk_axi = 1'b0;
  logic         rst_axi_n = 1'b1;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic [7:0]   scan_out;
  logic         bist_done;
  logic         bist_fail;

  plaice_lwe dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .smp_last      (smp_last),
    .smp_data      (smp_data),
    .ref_valid     (ref_valid),
    .ref_ready     (ref_ready),
    .ref_last      (ref_last),
    .ref_data      (ref_data),
    .src_valid     (src_valid),
    .src_ready     (src_ready),
    .src_last      (src_last),
    .src_data      (src_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .clk_axi       (clk_axi),
    .rst_axi_n     (rst_axi_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (3'b000),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (4'hF),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (3'b000),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .bist_start    (1'b0),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // Run state
  string   test_name = "";
  string   case_name = "";
  real     period_ns = 0.943;
  real     drive_ns = 0.118;
  int      cycle = 0;
  int      progress_cycle = 0;
  int      errors = 0;
  bit      checks_on = 1'b0;
  bit      reported [0:MACROS] = '{default: 1'b0};

  // Reset windows, stamped with the last core edge before each pin change
  int      core_resets = 0;
  int      assert_edge = -1000;
  int      release_edge = -1000;
  bit      reset_low = 1'b0;

  // Macro checks
  int      macro_checks = 0;
  string   macro_names [MACROS];
  bit      macro_holds [MACROS];
  int      accesses [MACROS] = '{default: 0};
  int      compared [MACROS] = '{default: 0};
  int      entry_accesses = 0;

  // Vectors
  logic [64:0]  smp_mem [0:SMP_DEPTH-1];
  logic [128:0] ref_mem [0:REF_DEPTH-1];
  logic [128:0] src_mem [0:SRC_DEPTH-1];
  logic [255:0] res_mem [0:RES_DEPTH-1];
  logic [63:0]  coef_mem [0:PHASES-1];
  logic [31:0]  len_mem [0:3];
  logic [7:0]   cfg_mem [0:0];
  int           smp_count = 0;
  int           ref_count = 0;
  int           src_count = 0;
  int           res_count = 0;

  // Stream queues, head first; the head is on the port while valid is high
  logic [64:0]  smp_queue [$];
  logic [128:0] ref_queue [$];
  logic [128:0] src_queue [$];
  int           gap_pct = 10;
  int           ready_pct = 90;

  // Results
  int           expect_next = 0;
  int           results_since_reset = 0;

  // ------------------------------------------------------------------
  // Reporting

  function automatic void fail(string text);
    errors++;
    $display("ERROR at core cycle %0d (%s): %s", cycle, test_name, text);
    if (errors >= 20) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $finish;
    end
  endfunction

  function automatic void fail_once(int id, string text);
    if (!reported[id]) begin
      reported[id] = 1'b1;
      fail({text, " (reported once)"});
    end
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s: %s", cycle, test_name, text);
  endfunction

  task automatic stop_run(string text);
    fail(text);
    $display("BENCH FAIL");
    $finish;
    forever
      @(posedge clk_core);
  endtask

  // ------------------------------------------------------------------
  // Clocks

  // Put every AXI edge on a core edge, and count core edges before they happen
  initial begin
    int period_ps;
    real high_ns;
    real low_ns;
    bit axi_phase;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    period_ps = int'(period_ns * 1000.0);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    drive_ns = real'(period_ps / 8) / 1000.0;
    axi_phase = 1'b0;
    forever begin
      #(low_ns);
      cycle++;
      axi_phase = !axi_phase;
      clk_core = 1'b1;
      clk_axi = axi_phase;
      #(high_ns);
      clk_core = 1'b0;
    end
  end

  always @(posedge clk_core) begin
    if (cycle > CYCLE_LIMIT)
      stop_run($sformatf("watchdog: run exceeded %0d core cycles", CYCLE_LIMIT));
    if (cycle - progress_cycle > STALL_LIMIT)
      stop_run($sformatf("watchdog: no beat, result or AXI response for %0d core cycles", STALL_LIMIT));
  end

  // ------------------------------------------------------------------
  // Core reset windows

  // The units enter reset on core edge 7 after the assertion and leave it after edge 6 after the release, so
  // no macro may be accessed on edges 8 after the assertion to 6 after the release
  function automatic bit units_in_reset(int at);
    return core_resets > 0 && at >= assert_edge + 8 && (reset_low || at <= release_edge + 6);
  endfunction

  // Edges 1 to 7 after the assertion may still carry a request registered before the reset
  function automatic bit entering_reset(int at);
    return core_resets > 0 && at > assert_edge && at < assert_edge + 8;
  endfunction

  // The wrappers drop their held read while the units are in reset
  function automatic bit near_reset(int at);
    return core_resets > 0 && at > assert_edge && (reset_low || at <= release_edge + 7);
  endfunction

  task automatic pulse_core_reset(int cycles);
    @(posedge clk_core);
    #(period_ns / 4.0);
    rst_core_n = 1'b0;
    assert_edge = cycle;
    reset_low = 1'b1;
    core_resets++;
    repeat (cycles)
      @(posedge clk_core);
    #(period_ns / 4.0);
    rst_core_n = 1'b1;
    release_edge = cycle;
    reset_low = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // Vectors

  task automatic load_case(string name);
    string base;
    string coef_file;
    int fd;
    base = {"tests/cases/", name};
    coef_file = {base, ".coef.hex"};
    fd = $fopen(coef_file, "r");
    if (fd == 0)
      coef_file = "tests/cases/coef.hex";
    else
      $fclose(fd);
    foreach (len_mem[i])
      len_mem[i] = 'x;
    $readmemh({base, ".len.hex"}, len_mem);
    $readmemh({base, ".cfg.hex"}, cfg_mem);
    $readmemh(coef_file, coef_mem);
    smp_count = int'(len_mem[0]);
    ref_count = int'(len_mem[1]);
    src_count = int'(len_mem[2]);
    res_count = int'(len_mem[3]);
    if ($isunknown(len_mem[0]) || smp_count < 1 || smp_count > SMP_DEPTH || ref_count < 1025 ||
        ref_count > REF_DEPTH || src_count < 257 || src_count > SRC_DEPTH || res_count < 1 || res_count > RES_DEPTH)
      stop_run($sformatf("%s.len.hex missing or its counts do not fit the bench", base));
    $readmemh({base, ".smp.hex"}, smp_mem, 0, smp_count - 1);
    $readmemh({base, ".ref.hex"}, ref_mem, 0, ref_count - 1);
    $readmemh({base, ".src.hex"}, src_mem, 0, src_count - 1);
    $readmemh({base, ".res.hex"}, res_mem, 0, res_count - 1);
    if ($isunknown(smp_mem[smp_count - 1]) || $isunknown(ref_mem[ref_count - 1]) ||
        $isunknown(src_mem[src_count - 1]) || $isunknown(res_mem[res_count - 1]) || $isunknown(coef_mem[PHASES - 1]))
      stop_run($sformatf("vectors of %s are incomplete", name));
    note($sformatf("case %s: %0d sample beats, %0d tile beats, %0d source beats, %0d results, THRESH %0d", name,
                   smp_count, ref_count, src_count, res_count, cfg_mem[0]));
  endtask

  // ------------------------------------------------------------------
  // North stream drivers

  always @(posedge clk_core) begin
    if (smp_valid && smp_ready) begin
      void'(smp_queue.pop_front());
      progress_cycle = cycle;
    end
    if (!smp_valid || smp_ready) begin
      if (smp_queue.size() > 0 && $urandom_range(99) >= gap_pct) begin
        smp_valid <= #(drive_ns) 1'b1;
        {smp_last, smp_data} <= #(drive_ns) smp_queue[0];
      end else begin
        smp_valid <= #(drive_ns) 1'b0;
      end
    end
  end

  always @(posedge clk_core) begin
    if (ref_valid && ref_ready) begin
      void'(ref_queue.pop_front());
      progress_cycle = cycle;
    end
    if (!ref_valid || ref_ready) begin
      if (ref_queue.size() > 0 && $urandom_range(99) >= gap_pct) begin
        ref_valid <= #(drive_ns) 1'b1;
        {ref_last, ref_data} <= #(drive_ns) ref_queue[0];
      end else begin
        ref_valid <= #(drive_ns) 1'b0;
      end
    end
  end

  always @(posedge clk_core) begin
    if (src_valid && src_ready) begin
      void'(src_queue.pop_front());
      progress_cycle = cycle;
    end
    if (!src_valid || src_ready) begin
      if (src_queue.size() > 0 && $urandom_range(99) >= gap_pct) begin
        src_valid <= #(drive_ns) 1'b1;
        {src_last, src_data} <= #(drive_ns) src_queue[0];
      end else begin
        src_valid <= #(drive_ns) 1'b0;
      end
    end
  end

  // Restart every stream at the start of the case, in the middle of a cycle when the drivers have settled. A beat
  // already on a port stays there until it is taken, as the neighbor holds it, and the block discards it with the beats up to the next last one, so a one-beat packet
  // with its last bit set follows unless that beat ends a packet itself.
  task automatic restart_streams();
    logic [64:0]  smp_held;
    logic [128:0] ref_held;
    logic [128:0] src_held;
    @(posedge clk_core);
    #(period_ns / 2.0);
    smp_held = smp_queue.size() > 0 ? smp_queue[0] : '0;
    ref_held = ref_queue.size() > 0 ? ref_queue[0] : '0;
    src_held = src_queue.size() > 0 ? src_queue[0] : '0;
    smp_queue.delete();
    ref_queue.delete();
    src_queue.delete();
    if (smp_valid)
      smp_queue.push_back(smp_held);
    if (!smp_valid || !smp_held[64])
      smp_queue.push_back({1'b1, 64'h0});
    if (ref_valid)
      ref_queue.push_back(ref_held);
    if (!ref_valid || !ref_held[128])
      ref_queue.push_back({1'b1, 128'h0});
    if (src_valid)
      src_queue.push_back(src_held);
    if (!src_valid || !src_held[128])
      src_queue.push_back({1'b1, 128'h0});
    for (int i = 0; i < smp_count; i++)
      smp_queue.push_back(smp_mem[i]);
    for (int i = 0; i < ref_count; i++)
      ref_queue.push_back(ref_mem[i]);
    for (int i = 0; i < src_count; i++)
      src_queue.push_back(src_mem[i]);
  endtask

  // ------------------------------------------------------------------
  // Result checker

  always @(posedge clk_core) begin
    logic [255:0] expected;
    if (checks_on && res_valid && res_ready) begin
      progress_cycle = cycle;
      if (expect_next >= res_count) begin
        fail($sformatf("unexpected result for sb %0d blk %0d", res_data[243:236], res_data[223:220]));
      end else begin
        expected = res_mem[expect_next];
        if (res_data !== expected)
          fail($sformatf("result %0d (sb %0d blk %0d) differs: expected %h, seen %h", expect_next, expected[243:236],
                         expected[223:220], expected, res_data));
      end
      expect_next++;
      results_since_reset++;
    end
    res_ready <= #(drive_ns) $urandom_range(99) < ready_pct;
  end

  task automatic wait_results(int target, string what);
    int last_count;
    int last_change;
    last_count = expect_next;
    last_change = cycle;
    while (expect_next < target) begin
      @(posedge clk_core);
      if (expect_next != last_count) begin
        last_count = expect_next;
        last_change = cycle;
      end
      if (cycle - last_change > STALL_LIMIT / 2)
        stop_run($sformatf("%s: results stopped at %0d of %0d", what, expect_next, target));
    end
  endtask

  // ------------------------------------------------------------------
  // AXI master

  // Sample the slave in an always block and wake the master after it, so that no register behind a clock gate
  // has moved when the master looks
  event        axi_sampled;
  logic        awready_seen = 1'b0;
  logic        bvalid_seen = 1'b0;
  logic [1:0]  bresp_seen = '0;
  logic        arready_seen = 1'b0;
  logic        rvalid_seen = 1'b0;
  logic [31:0] rdata_seen = '0;
  logic [1:0]  rresp_seen = '0;

  always @(posedge clk_axi) begin
    awready_seen = s_axi_awready;
    bvalid_seen = s_axi_bvalid;
    bresp_seen = s_axi_bresp;
    arready_seen = s_axi_arready;
    rvalid_seen = s_axi_rvalid;
    rdata_seen = s_axi_rdata;
    rresp_seen = s_axi_rresp;
    ->axi_sampled;
  end

  task automatic write_reg(logic [11:0] addr, logic [31:0] data);
    int waited;
    @(axi_sampled);
    s_axi_awaddr <= #(drive_ns) addr;
    s_axi_wdata <= #(drive_ns) data;
    s_axi_awvalid <= #(drive_ns) 1'b1;
    s_axi_wvalid <= #(drive_ns) 1'b1;
    waited = 0;
    do begin
      @(axi_sampled);
      if (++waited > AXI_TIMEOUT)
        stop_run($sformatf("write to 0x%03h not taken", addr));
    end while (!awready_seen);
    s_axi_awvalid <= #(drive_ns) 1'b0;
    s_axi_wvalid <= #(drive_ns) 1'b0;
    s_axi_bready <= #(drive_ns) 1'b1;
    waited = 0;
    do begin
      @(axi_sampled);
      if (++waited > AXI_TIMEOUT)
        stop_run($sformatf("write to 0x%03h got no response", addr));
    end while (!bvalid_seen);
    s_axi_bready <= #(drive_ns) 1'b0;
    if (bresp_seen !== 2'b00)
      fail($sformatf("write of 0x%08h to 0x%03h answered %b", data, addr, bresp_seen));
    progress_cycle = cycle;
  endtask

  task automatic read_reg(logic [11:0] addr, output logic [31:0] data);
    int waited;
    @(axi_sampled);
    s_axi_araddr <= #(drive_ns) addr;
    s_axi_arvalid <= #(drive_ns) 1'b1;
    waited = 0;
    do begin
      @(axi_sampled);
      if (++waited > AXI_TIMEOUT)
        stop_run($sformatf("read of 0x%03h not taken", addr));
    end while (!arready_seen);
    s_axi_arvalid <= #(drive_ns) 1'b0;
    s_axi_rready <= #(drive_ns) 1'b1;
    waited = 0;
    do begin
      @(axi_sampled);
      if (++waited > AXI_TIMEOUT)
        stop_run($sformatf("read of 0x%03h got no response", addr));
    end while (!rvalid_seen);
    s_axi_rready <= #(drive_ns) 1'b0;
    data = rdata_seen;
    if (rresp_seen !== 2'b00)
      fail($sformatf("read of 0x%03h answered %b", addr, rresp_seen));
    progress_cycle = cycle;
  endtask

  task automatic expect_reg(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask);
    logic [31:0] data;
    read_reg(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", addr, data, expected, mask));
  endtask

  task automatic load_coefficients();
    write_reg(ADDR_COEF_INDEX, 32'd0);
    for (int phase = 0; phase < PHASES; phase++) begin
      write_reg(ADDR_COEF_LO, coef_mem[phase][31:0]);
      write_reg(ADDR_COEF_HI, coef_mem[phase][63:32]);
    end
    expect_reg(ADDR_STATUS, 32'h1, 32'h1);
  endtask

  // ------------------------------------------------------------------
  // Runs

  // Start the block from both resets and load THRESH
  task automatic begin_run();
    repeat (3)
      @(posedge clk_core);
    rst_axi_n = 1'b0;
    fork
      pulse_core_reset(16);
      begin
        wait (core_resets == 1);
        checks_on = 1'b1;
      end
    join
    rst_axi_n = 1'b1;
    progress_cycle = cycle;
    expect_reg(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
    write_reg(ADDR_THRESH, 32'(cfg_mem[0]));
    note("out of reset, THRESH written");
  endtask

  // Check what a core reset leaves, then reload the coefficients and replay the case
  task automatic resume_after_reset();
    results_since_reset = 0;
    expect_next = 0;
    restart_streams();
    expect_reg(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
    expect_reg(ADDR_THRESH, 32'(cfg_mem[0]), 32'hFF);
    expect_reg(ADDR_STATUS, 32'h0, 32'h1);
    expect_reg(ADDR_RESULTS, 32'h0, 32'hFFFF);
    load_coefficients();
  endtask

  // Core resets of the minimum length with the lanes, the cost unit and the loads busy: each one lands a given
  // number of core cycles after a given result, so that the warp, the row reads and the source reads stand at a
  // different step each time. Every later result must match the model.
  task automatic test_reset_warp();
    int after_result [6] = '{1, 4, 9, 15, 17, 26};
    int delay [6] = '{37, 101, 170, 233, 9, 291};
    logic [31:0] status;

    load_case(case_name);
    begin_run();
    resume_after_reset();
    for (int pass = 0; pass < 6; pass++) begin
      wait_results(after_result[pass], "before a reset");
      repeat (delay[pass])
        @(posedge clk_core);
      note($sformatf("core reset of %0d cycles, %0d cycles after result %0d", RESET_CYCLES, delay[pass],
                     after_result[pass] - 1));
      pulse_core_reset(RESET_CYCLES);
      resume_after_reset();
    end

    // Run the whole case after the last reset
    wait_results(res_count, "after the last reset");
    for (int tries = 0; tries < 20; tries++) begin
      repeat (20)
        @(posedge clk_core);
      read_reg(ADDR_STATUS, status);
      if (!status[1])
        break;
    end
    if ((status & STATUS_CHECKED) !== 32'h1)
      fail($sformatf("STATUS 0x%03h at the end, expected coef_ready alone", status));
    expect_reg(ADDR_RESULTS, 32'(results_since_reset), 32'hFFFF);
    note($sformatf("%0d results after the last reset match the model", results_since_reset));
  endtask

  // Report the counts, and fail a run whose checks found nothing to judge
  task automatic summarize();
    int total;
    total = 0;
    for (int i = 0; i < MACROS && i < macro_checks; i++) begin
      total += accesses[i];
      if (accesses[i] == 0)
        fail($sformatf("%s was never accessed", macro_names[i]));
      if (macro_holds[i] && compared[i] == 0)
        fail($sformatf("%s had no read compared with the one before", macro_names[i]));
    end
    if (macro_checks != MACROS)
      fail($sformatf("%0d macro models checked, expected %0d", macro_checks, MACROS));
    if (entry_accesses == 0)
      fail("no macro was accessed as a core reset began, so no reset met a request in flight");
    note($sformatf("%0d core resets, %0d macro accesses, %0d of them as a reset began", core_resets, total,
                   entry_accesses));
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "reset_warp";
    if (!$value$plusargs("case=%s", case_name))
      case_name = "workload";
    $display("[0] %s: period %0.3f ns, case %s", test_name, period_ns, case_name);
    case (test_name)
      "reset_warp": test_reset_warp();
      default:      stop_run({"unknown test '", test_name, "'"});
    endcase
    summarize();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
