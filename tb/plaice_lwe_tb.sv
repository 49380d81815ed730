// PLAICE-LWE top-level testbench

module plaice_lwe_tb;

  // Register map
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CONFIG      = 12'h004;
  localparam logic [11:0] ADDR_CTRL        = 12'h008;
  localparam logic [11:0] ADDR_STATUS      = 12'h00C;
  localparam logic [11:0] ADDR_THRESH      = 12'h010;
  localparam logic [11:0] ADDR_COEF_INDEX  = 12'h020;
  localparam logic [11:0] ADDR_COEF_LO     = 12'h024;
  localparam logic [11:0] ADDR_COEF_HI     = 12'h028;
  localparam logic [11:0] ADDR_BIST_FAIL   = 12'h030;
  localparam logic [11:0] ADDR_BIST_CYCLES = 12'h034;
  localparam logic [11:0] ADDR_RESULTS     = 12'h040;

  localparam logic [31:0] ID_VALUE = 32'h4C57_0400;
  localparam logic [1:0]  OKAY     = 2'b00;
  localparam logic [1:0]  SLVERR   = 2'b10;

  // STATUS fields
  localparam int COEF_READY    = 0;
  localparam int BUSY          = 1;
  localparam int TILE_VALID    = 2;
  localparam int SOURCE_VALID  = 3;
  localparam int BIST_RUNNING  = 4;
  localparam int BIST_DONE     = 5;
  localparam int BIST_FAILED   = 6;
  localparam int BIST_REFUSED  = 7;
  localparam int SB_DROP       = 8;
  localparam int COEF_REFUSED  = 9;
  localparam int FRAMING_ERROR = 10;
  localparam logic [31:0] STICKY_FLAGS = 32'h0000_0780;

  // Vector storage
  localparam int SMP_DEPTH     = 8192;
  localparam int REF_DEPTH     = 8 * 1025;
  localparam int SRC_DEPTH     = 8 * 257;
  localparam int RES_DEPTH     = 2048;
  localparam int SB_DEPTH      = 8;
  localparam int PHASES        = 193;
  localparam int BIST_MIN      = 2560;
  localparam int BIST_MAX      = 3000;
  localparam int AXI_TIMEOUT   = 6000;
  localparam int STALL_LIMIT   = 60000;
  localparam int RESYNC_WINDOW = 5 * 16;

  // Pipeline depths at two lanes, from the bench defines of design.json: cycles from the edge that takes a
  // block's last sample beat to cand_valid, and from taking a candidate to cost_valid. An isolated block adds
  // the edge that takes its candidate and two cycles of the result register.
`ifdef LWE_FIRST_CANDIDATE_CYCLES
  localparam int FIRST_CANDIDATE_CYCLES = `LWE_FIRST_CANDIDATE_CYCLES;
`else
  localparam int FIRST_CANDIDATE_CYCLES = 0;
`endif
`ifdef LWE_ENGINE_CYCLES
  localparam int ENGINE_CYCLES = `LWE_ENGINE_CYCLES;
`else
  localparam int ENGINE_CYCLES = 0;
`endif
  localparam int ISOLATED_LATENCY = FIRST_CANDIDATE_CYCLES + 1 + ENGINE_CYCLES + 2;

  // Solve budget from the last sample beat to a candidate at the filter
  localparam int SOLVE_LIMIT = 24;

  // Candidate limit
  localparam int MAX_CANDIDATES = 9;
  localparam int LIMIT_DEPTH = MAX_CANDIDATES * 64;
  localparam int LIMIT_SUPERBLOCK = 2;
  localparam logic [31:0] THRESH_RESET = 32'h0000_0910;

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
  logic [2:0]   s_axi_awprot = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  logic [2:0]   s_axi_arprot = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         bist_start = 1'b0;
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
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // Run state
  string    test_name = "";
  real      period_ns = 0.943;
  real      high_ns = 0.471;
  real      low_ns = 0.472;
  real      drive_ns = 0.118;
  realtime  core_edge_time = 0;
  realtime  axi_edge_time = 0;
  int       cycle = 0;
  int       axi_cycle = 0;
  int       progress_cycle = 0;
  int       cycle_limit = 400000;
  int       errors = 0;
  bit       reported [0:31] = '{default: 1'b0};
  bit       trace_axi = 1'b0;
  bit       axi_phase = 1'b0;

  // Vectors
  logic [64:0]  smp_mem [0:SMP_DEPTH-1];
  logic [128:0] ref_mem [0:REF_DEPTH-1];
  logic [128:0] src_mem [0:SRC_DEPTH-1];
  logic [255:0] res_mem [0:RES_DEPTH-1];
  logic [63:0]  coef_mem [0:PHASES-1];
  logic [31:0]  len_mem [0:3];
  logic [7:0]   cfg_mem [0:0];
  bit           smp_header [0:SMP_DEPTH-1];
  bit           ref_header [0:REF_DEPTH-1];
  bit           src_header [0:SRC_DEPTH-1];
  int           smp_sb_start [0:SB_DEPTH];
  int           ref_sb_start [0:SB_DEPTH];
  int           src_sb_start [0:SB_DEPTH];
  int           res_sb_start [0:SB_DEPTH];
  int           smp_count = 0;
  int           ref_count = 0;
  int           src_count = 0;
  int           res_count = 0;
  int           sb_count = 0;
  logic [7:0]   first_sb = '0;
  logic [7:0]   sb_shift = '0;
  logic [7:0]   thresh_value = '0;
  logic [255:0] limit_mem [0:LIMIT_DEPTH-1];
  string        cases_dir = "tests/cases/";
  string        scenario_files [6] = '{".len.hex", ".cfg.hex", ".smp.hex", ".ref.hex", ".src.hex", ".res.hex"};

  // Stream drivers
  int           smp_next = 0;
  int           smp_limit = 0;
  int           smp_taken = 0;
  int           smp_packet_pos = 0;
  int           smp_gap_pct = 0;
  bit           smp_from_inject = 1'b0;
  int           smp_inject_at = -1;
  logic [64:0]  smp_inject [$];
  int           ref_next = 0;
  int           ref_limit = 0;
  int           ref_taken = 0;
  int           ref_packet_pos = 0;
  int           ref_gap_pct = 0;
  bit           ref_from_inject = 1'b0;
  int           ref_inject_at = -1;
  logic [128:0] ref_inject [$];
  int           src_next = 0;
  int           src_limit = 0;
  int           src_taken = 0;
  int           src_packet_pos = 0;
  int           src_gap_pct = 0;
  bit           src_from_inject = 1'b0;
  int           src_inject_at = -1;
  logic [128:0] src_inject [$];

  // Result checker
  int           res_ready_pct = 100;
  bit           res_hold = 1'b0;
  int           expect_next = 0;
  int           expect_limit = 0;
  bit           result_resync = 1'b0;
  int           results_skipped = 0;
  int           results_since_reset = 0;
  int           results_after_resync = 0;
  int           candidate_sum = 0;
  int           first_sample_cycle = -1;
  int           block_end_cycle = -1;
  int           last_result_cycle = 0;
  bit           res_hold_check = 1'b0;
  logic [255:0] res_hold_data = '0;
  int           test_mode_results = 0;
  bit           test_mode_checked = 1'b0;
  bit           scramble_idle = 1'b0;
  bit           queued_check = 1'b0;
  logic [255:0] queued_results [$];
  logic [255:0] queued_masks [$];
  int           result_tile_position = 0;

  // Candidate limit checker
  int           result_limit = 0;
  string        limit_test = "";
  bit           limit_moving = 1'b0;
  int           limit_now = MAX_CANDIDATES;
  int           limit_written = MAX_CANDIDATES;
  logic         limit_bvalid_last = 1'b0;
  int           window_low [logic [19:0]];
  int           window_high [logic [19:0]];
  bit           smp_boundary = 1'b1;
  int           stream_passes = 0;
  int           limit_changed_blocks = 0;
  int           limit_cut_blocks = 0;

  // Reset tracking
  bit           checks_on = 1'b0;
  bit           core_reset_seen = 1'b0;
  bit           axi_reset_seen = 1'b0;
  int           core_assert_cycle = 0;
  int           core_release_cycle = -1000;
  int           axi_assert_edge = 0;
  int           axi_release_edge = -1000;
  int           core_reset_count = 0;
  int           axi_reset_count = 0;

  // AXI master state
  bit           axi_write_busy = 1'b0;
  bit           axi_read_busy = 1'b0;
  bit           axi_skew = 1'b1;
  bit           axi_slow_ready = 1'b1;
  int           write_start_cycle = 0;
  int           write_response_cycle = 0;
  int           write_taken_cycle = 0;
  int           write_outstanding = 0;
  int           read_outstanding = 0;
  logic         both_waiting_1 = 1'b0;
  logic         both_waiting_2 = 1'b0;
  logic         awready_last = 1'b0;
  bit           background_writes = 1'b0;
  bit           background_reads = 1'b0;
  int           background_active = 0;
  int           coef_phase = 0;
  int           write_starts = 0;

  // BIST tracking
  bit           bist_window = 1'b0;
  bit           bist_static = 1'b0;
  logic         bist_static_done = 1'b0;
  logic         bist_static_fail = 1'b0;
  logic         bist_done_prev = 1'b0;
  int           bist_done_rises = 0;
  int           bist_done_cycle = 0;

  // ------------------------------------------------------------------
  // Reporting

  function automatic void fail(string text);
    errors++;
    $display("ERROR at %0t ps (core cycle %0d, run %s): %s", $realtime, cycle, test_name, text);
    if (errors >= 20) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $finish;
    end
  endfunction

  // Stop the run. The caller blocks here, because $finish takes effect only at the end of the time step.
  task automatic stop_run(string text);
    fail(text);
    $display("BENCH FAIL");
    $finish;
    forever
      @(posedge clk_core);
  endtask

  // Report a monitor fault once, so that the run goes on to check results
  function automatic void fail_once(int id, string text);
    if (!reported[id]) begin
      reported[id] = 1'b1;
      fail({text, " (reported once)"});
    end
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s: %s", cycle, test_name, text);
  endfunction

  // ------------------------------------------------------------------
  // Clocks

  // Generate both clocks from one process so that every AXI edge falls exactly on a core edge
  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    period_ps = int'(period_ns * 1000.0);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    // Drive inputs an eighth of a period after each edge, because registers behind clock gates and netlist
    // clock buffers sample one delta later and would otherwise take the new value
    drive_ns = real'(period_ps / 8) / 1000.0;
    forever begin
      #(low_ns);
      cycle++;
      core_edge_time = $realtime;
      axi_phase = !axi_phase;
      if (axi_phase) begin
        axi_cycle++;
        axi_edge_time = $realtime;
      end
      clk_core = 1'b1;
      clk_axi = axi_phase;
      #(high_ns);
      clk_core = 1'b0;
    end
  end

  // Stop a run that hangs or stops making progress
  always @(posedge clk_core) begin
    if (cycle > cycle_limit) begin
      stop_run($sformatf("watchdog: run exceeded %0d core cycles", cycle_limit));
    end
    if (cycle - progress_cycle > STALL_LIMIT) begin
      stop_run($sformatf("watchdog: no beat, result or AXI response for %0d core cycles", STALL_LIMIT));
    end
  end

  // ------------------------------------------------------------------
  // Vectors

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  // Load one scenario and index its packets by superblock
  task automatic load_scenario(string name);
    string base;
    string missing;
    string coef_file;
    int packet_sb;
    int local_sb;
    base = {cases_dir, name};
    missing = "";
    foreach (scenario_files[i])
      if (!file_exists({base, scenario_files[i]}))
        missing = {missing, " ", base, scenario_files[i]};
    coef_file = file_exists({base, ".coef.hex"}) ? {base, ".coef.hex"} : {cases_dir, "coef.hex"};
    if (!file_exists(coef_file))
      missing = {missing, " ", coef_file};
    if (missing != "") begin
      stop_run({"missing vector files:", missing});
    end

    $readmemh({base, ".len.hex"}, len_mem);
    $readmemh({base, ".cfg.hex"}, cfg_mem);
    $readmemh(coef_file, coef_mem);
    smp_count = int'(len_mem[0]);
    ref_count = int'(len_mem[1]);
    src_count = int'(len_mem[2]);
    res_count = int'(len_mem[3]);
    thresh_value = cfg_mem[0];
    if (smp_count < 1 || smp_count > SMP_DEPTH || ref_count < 1025 || ref_count > REF_DEPTH ||
        src_count < 257 || src_count > SRC_DEPTH || res_count < 1 || res_count > RES_DEPTH) begin
      stop_run($sformatf("%s.len.hex gives counts %0d %0d %0d %0d outside the bench's storage", base,
                     smp_count, ref_count, src_count, res_count));
    end
    $readmemh({base, ".smp.hex"}, smp_mem, 0, smp_count - 1);
    $readmemh({base, ".ref.hex"}, ref_mem, 0, ref_count - 1);
    $readmemh({base, ".src.hex"}, src_mem, 0, src_count - 1);
    $readmemh({base, ".res.hex"}, res_mem, 0, res_count - 1);

    // Mark headers and check packet lengths
    sb_count = ref_count / 1025;
    if (ref_count % 1025 != 0 || src_count != 257 * sb_count || sb_count > SB_DEPTH)
      fail($sformatf("%s: %0d reference and %0d source beats do not make whole superblocks", name, ref_count, src_count));
    for (int i = 0; i < ref_count; i++) begin
      ref_header[i] = (i % 1025 == 0);
      if (ref_mem[i][128] !== (i % 1025 == 1024))
        fail($sformatf("%s.ref.hex beat %0d has a misplaced last bit", name, i));
    end
    for (int i = 0; i < src_count; i++) begin
      src_header[i] = (i % 257 == 0);
      if (src_mem[i][128] !== (i % 257 == 256))
        fail($sformatf("%s.src.hex beat %0d has a misplaced last bit", name, i));
    end
    for (int i = 0; i < smp_count; i++)
      smp_header[i] = (i == 0) || smp_mem[i - 1][64];
    if (smp_mem[smp_count - 1][64] !== 1'b1)
      fail($sformatf("%s.smp.hex does not end on a last beat", name));

    // Index superblocks
    first_sb = ref_mem[0][7:0];
    for (int s = 0; s < sb_count; s++) begin
      ref_sb_start[s] = s * 1025;
      src_sb_start[s] = s * 257;
      if (ref_mem[s * 1025][7:0] !== first_sb + 8'(s) || src_mem[s * 257][7:0] !== first_sb + 8'(s))
        fail($sformatf("%s: superblock numbers of the tile and source packets are not consecutive", name));
    end
    for (int s = 0; s <= sb_count; s++) begin
      smp_sb_start[s] = smp_count;
      res_sb_start[s] = res_count;
    end
    for (int i = smp_count - 1; i >= 0; i--)
      if (smp_header[i]) begin
        packet_sb = int'(8'(smp_mem[i][51:44] - first_sb));
        if (packet_sb >= sb_count)
          fail($sformatf("%s.smp.hex beat %0d names superblock %0d, outside the tiles", name, i, smp_mem[i][51:44]));
        else
          smp_sb_start[packet_sb] = i;
      end
    for (int i = res_count - 1; i >= 0; i--) begin
      local_sb = int'(8'(res_mem[i][243:236] - first_sb));
      if (local_sb < sb_count)
        res_sb_start[local_sb] = i;
    end
    for (int s = sb_count - 1; s >= 0; s--) begin
      if (smp_sb_start[s] > smp_sb_start[s + 1])
        smp_sb_start[s] = smp_sb_start[s + 1];
      if (res_sb_start[s] > res_sb_start[s + 1])
        res_sb_start[s] = res_sb_start[s + 1];
    end
    ref_sb_start[sb_count] = ref_count;
    src_sb_start[sb_count] = src_count;
    note($sformatf("scenario %s: %0d superblocks, %0d sample beats, %0d results, THRESH %0d, coefficients %s",
                   name, sb_count, smp_count, res_count, thresh_value, coef_file));
  endtask

  // Vectors repeat with superblock numbers advanced by one pass each time
  function automatic logic [7:0] pass_offset(int index, int count);
    return 8'((index / count) * sb_count) + sb_shift;
  endfunction

  function automatic logic [64:0] smp_beat(int index);
    logic [64:0] beat;
    beat = smp_mem[index % smp_count];
    if (smp_header[index % smp_count])
      beat[51:44] = beat[51:44] + pass_offset(index, smp_count);
    return beat;
  endfunction

  function automatic logic [128:0] ref_beat(int index);
    logic [128:0] beat;
    beat = ref_mem[index % ref_count];
    if (ref_header[index % ref_count])
      beat[7:0] = beat[7:0] + pass_offset(index, ref_count);
    return beat;
  endfunction

  function automatic logic [128:0] src_beat(int index);
    logic [128:0] beat;
    beat = src_mem[index % src_count];
    if (src_header[index % src_count])
      beat[7:0] = beat[7:0] + pass_offset(index, src_count);
    return beat;
  endfunction

  function automatic logic [255:0] expected_result(int index);
    logic [255:0] result;
    result = res_mem[index % res_count];
    result[243:236] = result[243:236] + pass_offset(index, res_count);
    return result;
  endfunction

  // The model's result at a candidate limit of 1 to 9
  function automatic logic [255:0] limit_result(int index, int limit);
    logic [255:0] result;
    result = limit_mem[(limit - 1) * res_count + index % res_count];
    result[243:236] = result[243:236] + pass_offset(index, res_count);
    return result;
  endfunction

  function automatic int effective_limit(int value);
    return (value >= 1 && value <= MAX_CANDIDATES) ? value : MAX_CANDIDATES;
  endfunction

  // While the limit moves, take the model's result at the count that the block reports, after checking that
  // count against the limits in force from its header beat to its result
  function automatic logic [255:0] moving_limit_result(int index, logic [255:0] seen);
    logic [255:0] unlimited;
    logic [19:0] key;
    int count;
    int natural;
    int low;
    int high;
    unlimited = limit_result(index, MAX_CANDIDATES);
    key = seen[243:224];
    count = int'(seen[219:216]);
    natural = int'(unlimited[219:216]);
    if (!window_low.exists(key)) begin
      fail($sformatf("result of sb %0d tag %0h has no header beat on record", seen[243:236], seen[235:224]));
      return unlimited;
    end
    low = window_low[key] < natural ? window_low[key] : natural;
    high = window_high[key] < natural ? window_high[key] : natural;
    if (window_low[key] != window_high[key])
      limit_changed_blocks++;
    if (count < natural)
      limit_cut_blocks++;
    window_low.delete(key);
    window_high.delete(key);
    if (count < low || count > high)
      fail($sformatf("result of sb %0d tag %0h has %0d candidates, expected %0d to %0d from the limits in force",
                     seen[243:236], seen[235:224], count, low, high));
    if (count < 1 || count > MAX_CANDIDATES)
      return unlimited;
    return limit_result(index, count);
  endfunction

  // Stream positions of superblock s of the repeated vectors
  function automatic int smp_start(int s);
    return (s / sb_count) * smp_count + smp_sb_start[s % sb_count];
  endfunction

  function automatic int ref_start(int s);
    return (s / sb_count) * ref_count + ref_sb_start[s % sb_count];
  endfunction

  function automatic int src_start(int s);
    return (s / sb_count) * src_count + src_sb_start[s % sb_count];
  endfunction

  function automatic int res_start(int s);
    return (s / sb_count) * res_count + res_sb_start[s % sb_count];
  endfunction

  function automatic int smp_superblock(int index);
    int header;
    header = index % smp_count;
    while (!smp_header[header])
      header--;
    return (index / smp_count) * sb_count + int'(8'(smp_mem[header][51:44] - first_sb));
  endfunction

  // ------------------------------------------------------------------
  // North stream drivers

  // Vary the data of idle streams, which the block must not take
  function automatic logic [31:0] idle_word();
    return 32'(cycle) * 32'h9E37_79B9;
  endfunction

  // Drive the sample stream as the motion-search neighbor, which is never reset by this block
  always @(posedge clk_core) begin
    if (smp_valid && smp_ready) begin
      smp_taken++;
      progress_cycle = cycle;
      if (first_sample_cycle < 0 && !smp_from_inject)
        first_sample_cycle = cycle;
      if (smp_last && !smp_from_inject)
        block_end_cycle = cycle;
      smp_packet_pos = smp_last ? 0 : smp_packet_pos + 1;
      if (smp_from_inject)
        void'(smp_inject.pop_front());
      else
        smp_next++;
    end
    if (!smp_valid || smp_ready) begin
      if (smp_inject.size() > 0 && smp_next == smp_inject_at) begin
        smp_from_inject = 1'b1;
        smp_valid <= #(drive_ns) 1'b1;
        {smp_last, smp_data} <= #(drive_ns) smp_inject[0];
      end else if (smp_next < smp_limit && $urandom_range(99) >= smp_gap_pct) begin
        smp_from_inject = 1'b0;
        smp_valid <= #(drive_ns) 1'b1;
        {smp_last, smp_data} <= #(drive_ns) smp_beat(smp_next);
      end else begin
        smp_valid <= #(drive_ns) 1'b0;
        if (scramble_idle)
          smp_data <= #(drive_ns) {2{idle_word()}};
      end
    end
  end

  always @(posedge clk_core) begin
    if (ref_valid && ref_ready) begin
      ref_taken++;
      progress_cycle = cycle;
      ref_packet_pos = ref_last ? 0 : ref_packet_pos + 1;
      if (ref_from_inject)
        void'(ref_inject.pop_front());
      else
        ref_next++;
    end
    if (!ref_valid || ref_ready) begin
      if (ref_inject.size() > 0 && ref_next == ref_inject_at) begin
        ref_from_inject = 1'b1;
        ref_valid <= #(drive_ns) 1'b1;
        {ref_last, ref_data} <= #(drive_ns) ref_inject[0];
      end else if (ref_next < ref_limit && $urandom_range(99) >= ref_gap_pct) begin
        ref_from_inject = 1'b0;
        ref_valid <= #(drive_ns) 1'b1;
        {ref_last, ref_data} <= #(drive_ns) ref_beat(ref_next);
      end else begin
        ref_valid <= #(drive_ns) 1'b0;
        if (scramble_idle)
          ref_data <= #(drive_ns) {4{idle_word()}};
      end
    end
  end

  always @(posedge clk_core) begin
    if (src_valid && src_ready) begin
      src_taken++;
      progress_cycle = cycle;
      src_packet_pos = src_last ? 0 : src_packet_pos + 1;
      if (src_from_inject)
        void'(src_inject.pop_front());
      else
        src_next++;
    end
    if (!src_valid || src_ready) begin
      if (src_inject.size() > 0 && src_next == src_inject_at) begin
        src_from_inject = 1'b1;
        src_valid <= #(drive_ns) 1'b1;
        {src_last, src_data} <= #(drive_ns) src_inject[0];
      end else if (src_next < src_limit && $urandom_range(99) >= src_gap_pct) begin
        src_from_inject = 1'b0;
        src_valid <= #(drive_ns) 1'b1;
        {src_last, src_data} <= #(drive_ns) src_beat(src_next);
      end else begin
        src_valid <= #(drive_ns) 1'b0;
        if (scramble_idle)
          src_data <= #(drive_ns) {4{idle_word()}};
      end
    end
  end

  // ------------------------------------------------------------------
  // Result checker

  function automatic string result_fields(logic [255:0] seen, logic [255:0] expected);
    string text;
    text = "";
    for (int k = 0; k < 6; k++)
      if (seen[32 * k +: 32] !== expected[32 * k +: 32])
        text = {text, $sformatf(" p%0d %0d/%0d", k, $signed(expected[32 * k +: 32]), $signed(seen[32 * k +: 32]))};
    if (seen[207:192] !== expected[207:192])
      text = {text, $sformatf(" cost %0d/%0d", expected[207:192], seen[207:192])};
    if (seen[215:208] !== expected[215:208])
      text = {text, $sformatf(" mask %02h/%02h", expected[215:208], seen[215:208])};
    if (seen[219:216] !== expected[219:216])
      text = {text, $sformatf(" candidates %0d/%0d", expected[219:216], seen[219:216])};
    if (seen[243:220] !== expected[243:220])
      text = {text, $sformatf(" sb.tag.blk %h/%h", expected[243:220], seen[243:220])};
    if (seen[255:244] !== expected[255:244])
      text = {text, $sformatf(" inliers.last_block.valid %h/%h", expected[255:244], seen[255:244])};
    return text;
  endfunction

  task automatic take_result(logic [255:0] seen);
    logic [255:0] expected;
    int found;

    if (queued_check) begin
      take_queued_result(seen);
      return;
    end

    // After a core reset, find the first block that survived the realignment
    if (result_resync) begin
      found = -1;
      for (int i = expect_next; i < expect_limit && i < expect_next + RESYNC_WINDOW; i++) begin
        expected = expected_result(i);
        if (expected[243:220] == seen[243:220]) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("res_data after core reset names sb %0d tag %0h blk %0d, which matches no expected block",
                       seen[243:236], seen[235:224], seen[223:220]));
        return;
      end
      results_skipped += found - expect_next;
      note($sformatf("results resume at sb %0d blk %0d after %0d dropped blocks", seen[243:236], seen[223:220],
                     found - expect_next));
      expect_next = found;
      result_resync = 1'b0;
      results_after_resync = 0;
    end

    if (expect_next >= expect_limit) begin
      fail($sformatf("unexpected result: res_data sb %0d tag %0h blk %0d", seen[243:236], seen[235:224], seen[223:220]));
      return;
    end
    expected = expected_result(expect_next);
    if (result_limit != 0)
      expected = limit_result(expect_next, result_limit);
    else if (limit_moving)
      expected = moving_limit_result(expect_next, seen);
    if (seen !== expected)
      fail($sformatf("result %0d (sb %0d blk %0d) differs, expected/seen:%s", expect_next, expected[243:236],
                     expected[223:220], result_fields(seen, expected)));
    expect_next++;
    results_since_reset++;
    results_after_resync++;
    candidate_sum += int'(seen[219:216]);
    last_result_cycle = cycle;
    progress_cycle = cycle;
  endtask

  // Check a result against the next one that a test queued, on the bits of its mask. Note the tile beat that
  // was being loaded, so that a test can place a framing error against the result.
  task automatic take_queued_result(logic [255:0] seen);
    logic [255:0] expected;
    logic [255:0] mask;
    result_tile_position = ref_packet_pos;
    if (queued_results.size() == 0) begin
      fail($sformatf("unexpected result: res_data sb %0d tag %0h blk %0d", seen[243:236], seen[235:224], seen[223:220]));
      return;
    end
    expected = queued_results.pop_front();
    mask = queued_masks.pop_front();
    if ((seen & mask) !== (expected & mask))
      fail($sformatf("result %0d (sb %0d blk %0d) differs, expected/seen:%s", expect_next, expected[243:236],
                     expected[223:220], result_fields(seen & mask, expected & mask)));
    expect_next++;
    results_since_reset++;
    candidate_sum += int'(seen[219:216]);
    last_result_cycle = cycle;
    progress_cycle = cycle;
  endtask

  // Take results as the mode-decision neighbor, unchecked in test mode unless a scenario gives them, and check
  // that a waiting result holds still
  always @(posedge clk_core) begin
    if (res_hold_check && rst_core_n && cycle - core_release_cycle > 8) begin
      if (!res_valid)
        fail_once(8, "res_valid fell before res_ready took the result");
      else if (res_data !== res_hold_data)
        fail_once(9, "res_data changed while it waited for res_ready");
    end
    if (checks_on && res_valid && res_ready && test_mode && !test_mode_checked) begin
      test_mode_results++;
      progress_cycle = cycle;
    end else if (checks_on && res_valid && res_ready) begin
      take_result(res_data);
    end
    res_hold_check = checks_on && res_valid && !res_ready && rst_core_n;
    res_hold_data = res_data;
    res_ready <= #(drive_ns) !res_hold && ($urandom_range(99) < res_ready_pct);
  end

  // Every result reports 1 to 9 candidates
  property candidates_in_range;
    @(posedge clk_core) disable iff (!checks_on || !rst_core_n)
      res_valid |-> res_data[219:216] inside {[4'd1:4'd9]};
  endproperty

  assert property (candidates_in_range)
  else fail_once(26, $sformatf("res_data reports %0d candidates, outside 1 to 9", res_data[219:216]));

  // Track the limits in force while each block is held, from its header beat to its result. A write answered
  // with s_axi_bvalid on AXI edge e governs the decisions from the second core edge after e on. That edge is the
  // next AXI edge, where s_axi_bvalid is first sampled high.
  always @(posedge clk_core) begin
    if (limit_moving) begin
      if (axi_phase) begin
        if (s_axi_bvalid && !limit_bvalid_last)
          limit_now = limit_written;
        limit_bvalid_last = s_axi_bvalid;
      end
      foreach (window_low[key]) begin
        if (limit_now < window_low[key])
          window_low[key] = limit_now;
        if (limit_now > window_high[key])
          window_high[key] = limit_now;
      end
      if (smp_valid && smp_ready && smp_boundary) begin
        window_low[smp_data[51:32]] = limit_now;
        window_high[smp_data[51:32]] = limit_now;
      end
    end
    if (smp_valid && smp_ready)
      smp_boundary = smp_last;
  end

  // Reset monitors

  // Stamp each reset pin change with the last edge of its domain, so that edge N after it has index N
  always @(negedge rst_core_n) begin
    core_assert_cycle = cycle;
    core_reset_seen = 1'b1;
  end

  always @(posedge rst_core_n) core_release_cycle = cycle;

  always @(negedge rst_axi_n) begin
    axi_assert_edge = axi_cycle;
    axi_reset_seen = 1'b1;
  end

  always @(posedge rst_axi_n) axi_release_edge = axi_cycle;

  // North readies follow core_open: low after core edge 3 of a core reset and up to edge R+6 after its
  // release. res_valid is low after edge 7. An AXI reset holds smp_ready low from AXI edge 4 up to AXI edge
  // R+5. Each check looks at the value that the previous core edge left.
  always @(posedge clk_core) begin
    int core_edge;
    int release_edge;
    int axi_edge;
    int axi_release;
    core_edge = cycle - core_assert_cycle;
    release_edge = cycle - core_release_cycle;
    axi_edge = axi_cycle - axi_assert_edge - (axi_phase ? 1 : 0);
    axi_release = axi_cycle - axi_release_edge;
    if ((!rst_core_n && core_edge > 3) || (rst_core_n && core_reset_seen && release_edge <= 7))
      assert (!smp_ready && !ref_ready && !src_ready)
      else fail_once(10, $sformatf("north ready high after core edge %0d of a core reset (smp %b ref %b src %b)",
                                   rst_core_n ? release_edge - 1 : core_edge - 1, smp_ready, ref_ready, src_ready));
    if ((!rst_core_n && core_edge > 7) || (rst_core_n && core_reset_seen && release_edge <= 8))
      assert (!res_valid)
      else fail_once(11, $sformatf("res_valid high after core edge %0d of a core reset",
                                   rst_core_n ? release_edge - 1 : core_edge - 1));
    if ((!rst_axi_n && axi_edge >= 4) || (rst_axi_n && axi_reset_seen && axi_release <= 5))
      assert (!smp_ready)
      else fail_once(13, "smp_ready high between AXI edge 4 of an AXI reset and AXI edge R+5 after its release");
    if (bist_window)
      assert (!smp_ready && !ref_ready && !src_ready)
      else fail_once(15, "north ready high while BIST runs");
  end

  // AXI readies and valids are low after AXI edge 3 of an AXI reset and up to AXI edge R+5. A core reset
  // closes the AXI readies from the first AXI edge after core edge 3 up to core edge R+7.
  always @(posedge clk_axi) begin
    int axi_edge;
    int axi_release;
    int core_edge;
    int release_edge;
    axi_edge = axi_cycle - axi_assert_edge;
    axi_release = axi_cycle - axi_release_edge;
    core_edge = cycle - core_assert_cycle;
    release_edge = cycle - core_release_cycle;
    if ((!rst_axi_n && axi_edge > 3) || (rst_axi_n && axi_reset_seen && axi_release <= 6))
      assert (!s_axi_awready && !s_axi_wready && !s_axi_arready && !s_axi_bvalid && !s_axi_rvalid)
      else fail_once(16, $sformatf("AXI ready or valid high after AXI edge %0d of an AXI reset",
                                   rst_axi_n ? axi_release - 1 : axi_edge - 1));
    if ((!rst_core_n && core_edge >= 6) || (rst_core_n && core_reset_seen && release_edge <= 9))
      assert (!s_axi_awready && !s_axi_wready && !s_axi_arready)
      else fail_once(19, $sformatf("AXI ready high %0d core edges after a core reset %s", rst_core_n ? release_edge :
                                   core_edge, rst_core_n ? "ended" : "began"));
  end

  // Outputs come from registers, so they change only on their own clock edge
  always @(smp_ready or ref_ready or src_ready or res_valid or res_data or bist_done or bist_fail)
    if (checks_on && $realtime != core_edge_time)
      fail_once(21, "a core-domain output changed between core clock edges");

  always @(s_axi_awready or s_axi_wready or s_axi_arready or s_axi_bvalid or s_axi_bresp or s_axi_rvalid or
           s_axi_rdata or s_axi_rresp)
    if (checks_on && $realtime != axi_edge_time)
      fail_once(22, "an AXI output changed between AXI clock edges");

  // ------------------------------------------------------------------
  // AXI protocol monitor

  // Print every AXI edge with +trace_axi
  always @(posedge clk_axi)
    if (trace_axi)
      $display("[%0d] axi aw %b%b w %b%b b %b%b %b ar %b%b r %b%b %b data %h", cycle, s_axi_awvalid, s_axi_awready,
               s_axi_wvalid, s_axi_wready, s_axi_bvalid, s_axi_bready, s_axi_bresp, s_axi_arvalid, s_axi_arready,
               s_axi_rvalid, s_axi_rready, s_axi_rresp, s_axi_rdata);

  always @(posedge clk_axi) begin
    if (!rst_axi_n) begin
      write_outstanding = 0;
      read_outstanding = 0;
      awready_last = 1'b0;
      both_waiting_1 = 1'b0;
      both_waiting_2 = 1'b0;
    end else if (checks_on) begin
      if (s_axi_awready !== s_axi_wready)
        fail_once(0, $sformatf("s_axi_awready %b and s_axi_wready %b differ", s_axi_awready, s_axi_wready));
      if (s_axi_awready && awready_last)
        fail_once(1, "s_axi_awready high on two AXI edges in a row, expected one cycle");
      else if (s_axi_awready && !(s_axi_awvalid && s_axi_wvalid))
        fail_once(2, $sformatf("s_axi_awready high with s_axi_awvalid %b, s_axi_wvalid %b", s_axi_awvalid,
                               s_axi_wvalid));
      if (((s_axi_awvalid && s_axi_awready) || (s_axi_arvalid && s_axi_arready)) &&
          (write_outstanding > 0 || read_outstanding > 0))
        fail_once(3, "access taken before the previous response was accepted");
      if (s_axi_awvalid && s_axi_awready && s_axi_arvalid && s_axi_arready)
        fail_once(4, "write and read taken in the same cycle");
      if (s_axi_arvalid && s_axi_arready && both_waiting_1 && both_waiting_2)
        fail_once(5, "read taken ahead of a waiting write");
      if (s_axi_bvalid && write_outstanding == 0)
        fail_once(6, "s_axi_bvalid with no write outstanding");
      if (s_axi_rvalid && read_outstanding == 0)
        fail_once(7, "s_axi_rvalid with no read outstanding");
      if (s_axi_awvalid && s_axi_awready)
        write_outstanding++;
      if (s_axi_arvalid && s_axi_arready)
        read_outstanding++;
      if (s_axi_bvalid && s_axi_bready)
        write_outstanding--;
      if (s_axi_rvalid && s_axi_rready)
        read_outstanding--;
      awready_last = s_axi_awready;
      both_waiting_2 = both_waiting_1;
      both_waiting_1 = s_axi_awvalid && s_axi_wvalid && s_axi_arvalid && !s_axi_awready && !s_axi_arready;
    end
  end

  // ------------------------------------------------------------------
  // BIST pin monitor

  always @(posedge clk_core) begin
    if (bist_static && (bist_done !== bist_static_done || bist_fail !== bist_static_fail))
      fail($sformatf("bist_done/bist_fail changed to %b/%b after the run ended", bist_done, bist_fail));
    if (checks_on && bist_done && !bist_done_prev) begin
      bist_done_rises++;
      bist_done_cycle = cycle;
      progress_cycle = cycle;
    end
    bist_done_prev = bist_done;
  end

  // BIST hold at the north readies

  // Stamp the AXI edge A that takes a CTRL write with bist_start set. The request is served on core edge A+1,
  // hold rises on A+2 and is sampled by the ready registers on A+3, and all_idle is judged on A+4, where a
  // refused request drops hold. The monitor must therefore see every north ready low on edges A+4 and A+5,
  // whether the run starts or not.
  int           bist_write_cycle = -100;

  always @(posedge clk_axi)
    if (checks_on && rst_axi_n && rst_core_n && s_axi_awvalid && s_axi_awready && s_axi_wvalid &&
        s_axi_awaddr == ADDR_CTRL && s_axi_wstrb == 4'hF && s_axi_wdata[0])
      bist_write_cycle = cycle;

  always @(posedge clk_core)
    if (rst_core_n && core_assert_cycle < bist_write_cycle &&
        (cycle == bist_write_cycle + 4 || cycle == bist_write_cycle + 5))
      assert (!smp_ready && !ref_ready && !src_ready)
      else fail_once(24, $sformatf("north ready high at core edge %0d after the AXI edge that took a BIST start %s",
                                   cycle - bist_write_cycle, $sformatf("(smp %b ref %b src %b)", smp_ready,
                                   ref_ready, src_ready)));

  // ------------------------------------------------------------------
  // AXI master

  // Sample the slave's outputs in an always block and wake the master after it. A task resumed by the clock
  // itself can run after registers behind a clock gate have updated, and would see the next cycle's values.
  event        axi_sampled;
  realtime     axi_sample_time = -1;
  logic        awready_seen = 1'b0;
  logic        wready_seen = 1'b0;
  logic        bvalid_seen = 1'b0;
  logic [1:0]  bresp_seen = '0;
  logic        arready_seen = 1'b0;
  logic        rvalid_seen = 1'b0;
  logic [31:0] rdata_seen = '0;
  logic [1:0]  rresp_seen = '0;

  always @(posedge clk_axi) begin
    awready_seen = s_axi_awready;
    wready_seen = s_axi_wready;
    bvalid_seen = s_axi_bvalid;
    bresp_seen = s_axi_bresp;
    arready_seen = s_axi_arready;
    rvalid_seen = s_axi_rvalid;
    rdata_seen = s_axi_rdata;
    rresp_seen = s_axi_rresp;
    axi_sample_time = $realtime;
    ->axi_sampled;
  end

  task automatic axi_align();
    if ($realtime != axi_sample_time)
      @(axi_sampled);
  endtask

  // Write one register. An AXI reset abandons the access, as the master's own reset would.
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp, output bit completed);
    int waited;
    int skew;
    bit address_done;
    bit data_done;
    completed = 1'b0;
    resp = 2'bxx;
    while (axi_write_busy)
      @(axi_sampled);
    axi_write_busy = 1'b1;
    axi_align();
    while (!rst_axi_n)
      @(axi_sampled);

    skew = axi_skew ? $urandom_range(3) : 0;
    s_axi_awaddr <= #(drive_ns) addr;
    s_axi_awprot <= #(drive_ns) 3'($urandom);
    s_axi_wdata <= #(drive_ns) data;
    s_axi_wstrb <= #(drive_ns) strb;
    s_axi_awvalid <= #(drive_ns) (skew != 2);
    s_axi_wvalid <= #(drive_ns) (skew != 1);
    write_start_cycle = cycle;
    write_starts++;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!(address_done && data_done)) begin
      @(axi_sampled);
      if (!rst_axi_n) begin
        axi_write_busy = 1'b0;
        return;
      end
      if (s_axi_awvalid && awready_seen) begin
        address_done = 1'b1;
        write_taken_cycle = cycle;
        s_axi_awvalid <= #(drive_ns) 1'b0;
      end else if (!address_done) begin
        s_axi_awvalid <= #(drive_ns) 1'b1;
      end
      if (s_axi_wvalid && wready_seen) begin
        data_done = 1'b1;
        s_axi_wvalid <= #(drive_ns) 1'b0;
      end else if (!data_done) begin
        s_axi_wvalid <= #(drive_ns) 1'b1;
      end
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("write to 0x%03h not taken in %0d AXI cycles", addr, AXI_TIMEOUT));
        s_axi_awvalid <= #(drive_ns) 1'b0;
        s_axi_wvalid <= #(drive_ns) 1'b0;
        axi_write_busy = 1'b0;
        return;
      end
    end

    s_axi_bready <= #(drive_ns) !(axi_slow_ready && $urandom_range(3) == 0);
    waited = 0;
    forever begin
      @(axi_sampled);
      if (!rst_axi_n) begin
        s_axi_bready <= #(drive_ns) 1'b0;
        axi_write_busy = 1'b0;
        return;
      end
      if (bvalid_seen && s_axi_bready)
        break;
      s_axi_bready <= #(drive_ns) 1'b1;
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("write to 0x%03h got no response in %0d AXI cycles", addr, AXI_TIMEOUT));
        s_axi_bready <= #(drive_ns) 1'b0;
        axi_write_busy = 1'b0;
        return;
      end
    end
    resp = bresp_seen;
    completed = 1'b1;
    s_axi_bready <= #(drive_ns) 1'b0;
    write_response_cycle = cycle;
    progress_cycle = cycle;
    axi_write_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          output bit completed);
    int waited;
    completed = 1'b0;
    resp = 2'bxx;
    data = 'x;
    while (axi_read_busy)
      @(axi_sampled);
    axi_read_busy = 1'b1;
    axi_align();
    while (!rst_axi_n)
      @(axi_sampled);

    s_axi_araddr <= #(drive_ns) addr;
    s_axi_arprot <= #(drive_ns) 3'($urandom);
    s_axi_arvalid <= #(drive_ns) 1'b1;
    waited = 0;
    forever begin
      @(axi_sampled);
      if (!rst_axi_n) begin
        axi_read_busy = 1'b0;
        return;
      end
      if (s_axi_arvalid && arready_seen)
        break;
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("read of 0x%03h not taken in %0d AXI cycles", addr, AXI_TIMEOUT));
        s_axi_arvalid <= #(drive_ns) 1'b0;
        axi_read_busy = 1'b0;
        return;
      end
    end
    s_axi_arvalid <= #(drive_ns) 1'b0;

    s_axi_rready <= #(drive_ns) !(axi_slow_ready && $urandom_range(3) == 0);
    waited = 0;
    forever begin
      @(axi_sampled);
      if (!rst_axi_n) begin
        s_axi_rready <= #(drive_ns) 1'b0;
        axi_read_busy = 1'b0;
        return;
      end
      if (rvalid_seen && s_axi_rready)
        break;
      s_axi_rready <= #(drive_ns) 1'b1;
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("read of 0x%03h got no response in %0d AXI cycles", addr, AXI_TIMEOUT));
        s_axi_rready <= #(drive_ns) 1'b0;
        axi_read_busy = 1'b0;
        return;
      end
    end
    data = rdata_seen;
    resp = rresp_seen;
    completed = 1'b1;
    s_axi_rready <= #(drive_ns) 1'b0;
    progress_cycle = cycle;
    axi_read_busy = 1'b0;
  endtask

  task automatic write_reg(logic [11:0] addr, logic [31:0] data, logic [1:0] expected_resp = OKAY,
                           logic [3:0] strb = 4'hF);
    logic [1:0] resp;
    bit completed;
    axi_write(addr, data, strb, resp, completed);
    if (!completed)
      fail($sformatf("write of 0x%08h to 0x%03h was lost", data, addr));
    else if (resp !== expected_resp)
      fail($sformatf("write of 0x%08h to 0x%03h: s_axi_bresp expected %b, seen %b", data, addr, expected_resp, resp));
  endtask

  task automatic read_reg(logic [11:0] addr, output logic [31:0] data, input logic [1:0] expected_resp = OKAY);
    logic [1:0] resp;
    bit completed;
    axi_read(addr, data, resp, completed);
    if (!completed)
      fail($sformatf("read of 0x%03h was lost", addr));
    else if (resp !== expected_resp)
      fail($sformatf("read of 0x%03h: s_axi_rresp expected %b, seen %b", addr, expected_resp, resp));
  endtask

  task automatic expect_reg(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF,
                            logic [1:0] expected_resp = OKAY);
    logic [31:0] data;
    read_reg(addr, data, expected_resp);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("read of 0x%03h: s_axi_rdata expected 0x%08h (mask 0x%08h), seen 0x%08h", addr, expected, mask, data));
  endtask

  task automatic read_status(output logic [31:0] status);
    read_reg(ADDR_STATUS, status);
  endtask

  task automatic expect_status_bit(int bit_index, logic value, string name);
    logic [31:0] status;
    read_status(status);
    if (status[bit_index] !== value)
      fail($sformatf("STATUS.%s expected %b, seen %b (STATUS 0x%03h)", name, value, status[bit_index], status));
  endtask

  // Load every coefficient phase with back-to-back writes, starting again if a core reset cuts in
  task automatic load_coefficients();
    int reset_mark;
    bit done;
    done = 1'b0;
    while (!done) begin
      reset_mark = core_reset_count;
      write_reg(ADDR_COEF_INDEX, 32'd0);
      for (coef_phase = 0; coef_phase < PHASES && reset_mark == core_reset_count; coef_phase++) begin
        write_reg(ADDR_COEF_LO, coef_mem[coef_phase][31:0]);
        write_reg(ADDR_COEF_HI, coef_mem[coef_phase][63:32]);
      end
      done = (reset_mark == core_reset_count) && rst_core_n;
      if (!done) begin
        wait (rst_core_n);
        note("core reset during the coefficient load, loading again");
      end
    end
  endtask

  task automatic configure();
    write_reg(ADDR_THRESH, 32'(thresh_value));
    expect_reg(ADDR_THRESH, 32'(thresh_value), 32'hFF);
    load_coefficients();
    expect_reg(ADDR_COEF_INDEX, 32'd193, 32'hFF);
    expect_status_bit(COEF_READY, 1'b1, "coef_ready");
    note("THRESH and coefficients loaded");
  endtask

  function automatic bit config_consistent(logic [31:0] data);
    return (data[3:0] == 4'd1 || data[3:0] == 4'd2 || data[3:0] == 4'd4) && data[12:8] == 5'd12 + 5'(2 * data[3:0]);
  endfunction

  // Background accesses that keep both AXI channels busy during a reset
  task automatic background_write_loop();
    logic [1:0] resp;
    bit completed;
    background_active++;
    while (background_writes) begin
      axi_write(ADDR_THRESH, 32'(thresh_value), 4'hF, resp, completed);
      if (completed && resp !== OKAY)
        fail($sformatf("THRESH write: s_axi_bresp %b", resp));
      if (!completed && rst_axi_n)
        fail("THRESH write lost while the AXI domain was not in reset");
    end
    background_active--;
  endtask

  task automatic background_read_loop();
    logic [31:0] data;
    logic [1:0] resp;
    bit completed;
    int pick;
    background_active++;
    while (background_reads) begin
      pick = $urandom_range(2);
      case (pick)
        0: begin
          axi_read(ADDR_ID, data, resp, completed);
          if (completed && (resp !== OKAY || data !== ID_VALUE))
            fail($sformatf("ID read gave 0x%08h, response %b", data, resp));
        end
        1: begin
          axi_read(ADDR_CONFIG, data, resp, completed);
          if (completed && (resp !== OKAY || !config_consistent(data)))
            fail($sformatf("CONFIG read gave 0x%08h, response %b", data, resp));
        end
        default: begin
          axi_read(ADDR_THRESH, data, resp, completed);
          if (completed && (resp !== OKAY || (data[7:0] !== thresh_value && data[7:0] !== 8'd16)))
            fail($sformatf("THRESH read gave 0x%08h, response %b", data, resp));
        end
      endcase
      if (!completed && rst_axi_n)
        fail("read lost while the AXI domain was not in reset");
    end
    background_active--;
  endtask

  task automatic start_background(bit writes, bit reads);
    background_writes = writes;
    background_reads = reads;
    if (writes)
      fork
        background_write_loop();
      join_none
    if (reads)
      fork
        background_read_loop();
      join_none
  endtask

  task automatic stop_background();
    background_writes = 1'b0;
    background_reads = 1'b0;
    wait (background_active == 0);
  endtask

  // ------------------------------------------------------------------
  // Resets

  task automatic quarter_after_core_edge();
    @(posedge clk_core);
    #(period_ns / 4.0);
  endtask

  task automatic assert_core_reset();
    rst_core_n = 1'b0;
    core_reset_count++;
    res_hold_check = 1'b0;
    bist_static = 1'b0;
    bist_window = 1'b0;
  endtask

  task automatic release_core_reset();
    rst_core_n = 1'b1;
    results_since_reset = 0;
    result_resync = 1'b1;
  endtask

  // Reset the AXI side of the bench with the block, since the master shares that reset
  task automatic assert_axi_reset();
    rst_axi_n = 1'b0;
    axi_reset_count++;
    s_axi_awvalid <= #(drive_ns) 1'b0;
    s_axi_wvalid <= #(drive_ns) 1'b0;
    s_axi_arvalid <= #(drive_ns) 1'b0;
    s_axi_bready <= #(drive_ns) 1'b0;
    s_axi_rready <= #(drive_ns) 1'b0;
  endtask

  task automatic release_axi_reset();
    rst_axi_n = 1'b1;
  endtask

  task automatic pulse_core_reset(int cycles);
    quarter_after_core_edge();
    assert_core_reset();
    repeat (cycles)
      @(posedge clk_core);
    #(period_ns / 4.0);
    release_core_reset();
  endtask

  task automatic pulse_axi_reset(int axi_cycles);
    quarter_after_core_edge();
    assert_axi_reset();
    repeat (2 * axi_cycles)
      @(posedge clk_core);
    #(period_ns / 4.0);
    release_axi_reset();
  endtask

  // Assert both resets with core_delay core cycles between the two assertions (negative: AXI first)
  task automatic pulse_both_resets(int core_cycles, int axi_cycles, int core_delay);
    fork
      begin
        if (core_delay > 0)
          repeat (core_delay)
            @(posedge clk_core);
        pulse_core_reset(core_cycles);
      end
      begin
        if (core_delay < 0)
          repeat (-core_delay)
            @(posedge clk_core);
        pulse_axi_reset(axi_cycles);
      end
    join
  endtask

  // Wait until the AXI slave answers again after a reset
  task automatic wait_axi_open();
    expect_reg(ADDR_ID, ID_VALUE);
  endtask

  // ------------------------------------------------------------------
  // Stream control

  task automatic set_stream_end(int end_sb);
    smp_limit = smp_start(end_sb);
    ref_limit = ref_start(end_sb);
    src_limit = src_start(end_sb);
    expect_limit = res_start(end_sb);
  endtask

  task automatic set_gaps(int gap_pct, int ready_pct);
    smp_gap_pct = gap_pct;
    ref_gap_pct = gap_pct;
    src_gap_pct = gap_pct;
    res_ready_pct = ready_pct;
  endtask

  task automatic wait_results(int target, string what);
    int last_count;
    int last_change;
    last_count = expect_next;
    last_change = cycle;
    while (expect_next < target || result_resync) begin
      @(posedge clk_core);
      if (expect_next != last_count) begin
        last_count = expect_next;
        last_change = cycle;
        if (expect_next % 16 == 0)
          note($sformatf("%0d results checked", expect_next));
      end
      if (cycle - last_change > STALL_LIMIT / 2) begin
        stop_run($sformatf("%s: results stopped at %0d of %0d (res_valid %b, smp/ref/src ready %b%b%b)", what,
                       expect_next, target, res_valid, smp_ready, ref_ready, src_ready));
      end
    end
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      repeat (20)
        @(posedge clk_core);
      read_status(status);
      tries++;
    end while (status[BUSY] && tries < 50);
    if (status[BUSY])
      fail($sformatf("STATUS.busy still set after every result was taken (STATUS 0x%03h)", status));
  endtask

  task automatic expect_results_register();
    expect_reg(ADDR_RESULTS, 32'(results_since_reset), 32'hFFFF);
  endtask

  task automatic expect_clean_end(logic [31:0] sticky_expected = 32'h0);
    logic [31:0] status;
    wait_idle();
    expect_results_register();
    read_status(status);
    if ((status & (STICKY_FLAGS | 32'h71)) !== (sticky_expected | 32'h1))
      fail($sformatf("STATUS at the end expected flags 0x%03h with coef_ready, seen 0x%03h", sticky_expected, status));
  endtask

  task automatic check_after_reset();
    logic [31:0] data;
    expect_reg(ADDR_ID, ID_VALUE);
    read_reg(ADDR_CONFIG, data);
    if (!config_consistent(data))
      fail($sformatf("CONFIG 0x%08h: LANES must be 1, 2 or 4 with 12 + 2 * LANES macros", data));
    expect_reg(ADDR_THRESH, 32'd16, 32'hFF);
    expect_reg(ADDR_STATUS, 32'h0, 32'h7FF);
    expect_reg(ADDR_RESULTS, 32'h0, 32'hFFFF);
    expect_reg(ADDR_BIST_FAIL, 32'h0);
    expect_reg(ADDR_BIST_CYCLES, 32'h0, 32'hFFFF);
    expect_reg(ADDR_CTRL, 32'h0);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      fail($sformatf("bist_done/bist_fail %b/%b after reset", bist_done, bist_fail));
  endtask

  // Bring the block out of its first reset from whatever state the simulator gave it. With +reset=min both
  // resets take their minimum lengths, for the runs that start from a random state.
  task automatic begin_run(int core_cycles, int axi_cycles, bit flush = 1'b1);
    string reset_length;
    if ($value$plusargs("reset=%s", reset_length)) begin
      if (reset_length != "min")
        fail({"unknown opening reset '", reset_length, "'"});
      core_cycles = 8;
      axi_cycles = 4;
    end
    note($sformatf("first reset: %0d core cycles, %0d AXI cycles", core_cycles, axi_cycles));
    repeat (3)
      @(posedge clk_core);
    pulse_both_resets(core_cycles, axi_cycles, 0);
    checks_on = 1'b1;
    progress_cycle = cycle;
    if (flush)
      queue_flush_beats();
    wait_axi_open();
    note("out of reset");
  endtask

  // Lead each stream with a one-beat packet for the block to discard as it resynchronizes after a core reset.
  // Without it the first real packet of each stream would be discarded.
  task automatic queue_flush_beats();
    smp_inject.push_back({1'b1, 64'h0});
    smp_inject_at = smp_next;
    ref_inject.push_back({1'b1, 128'h0});
    ref_inject_at = ref_next;
    src_inject.push_back({1'b1, 128'h0});
    src_inject_at = src_next;
  endtask

  function automatic int ceil_div(int numerator, int denominator);
    return (numerator + denominator - 1) / denominator;
  endfunction

  // ------------------------------------------------------------------
  // Tests

  // Sustained workload: every result against the model, the candidate rate and the lane count
  task automatic test_throughput(string name, string figure);
    logic [31:0] config_word;
    int cycles;
    load_scenario(name);
    begin_run(16, 8);
    check_after_reset();
    configure();
    read_reg(ADDR_CONFIG, config_word);

    first_sample_cycle = -1;
    candidate_sum = 0;
    axi_slow_ready = 1'b0;
    set_gaps(0, 94);
    set_stream_end(sb_count);
    note("streams open, north valids held high");
    wait_results(expect_limit, "throughput");
    cycles = last_result_cycle - first_sample_cycle;
    note($sformatf("%0d results, %0d candidates in %0d core cycles", expect_next, candidate_sum, cycles));
    if (candidate_sum == 0)
      fail("no candidates were counted");
    else
      $display("FIGURE %s %0d", figure, ceil_div(cycles, candidate_sum));

    // Hold the rate to 80 + 480 / LANES cycles a candidate
    if (config_word[3:0] != 0 && ceil_div(cycles, candidate_sum) > 80 + 480 / int'(config_word[3:0]))
      fail($sformatf("%0d cycles a candidate, above the limit of %0d at %0d lanes", ceil_div(cycles, candidate_sum),
                     80 + 480 / int'(config_word[3:0]), config_word[3:0]));
    if (figure == "candidate_cycles")
      $display("FIGURE lanes %0d", config_word[3:0]);
    expect_clean_end();
    if (name == "worst")
      check_isolated_latency();
  endtask

  // Hold the isolated latency to the figure stated for two lanes
  task automatic check_isolated_figure(int latency);
    logic [31:0] config_word;
    read_reg(ADDR_CONFIG, config_word);
    if (config_word[3:0] != 4'd2)
      note($sformatf("isolated latency not compared: a figure is stated only for 2 lanes, CONFIG gives %0d",
                     config_word[3:0]));
    else if (FIRST_CANDIDATE_CYCLES <= 0 || ENGINE_CYCLES <= 0)
      fail("isolated latency not compared: no LWE_FIRST_CANDIDATE_CYCLES or LWE_ENGINE_CYCLES in design.json");
    else if (FIRST_CANDIDATE_CYCLES + 1 > SOLVE_LIMIT)
      fail($sformatf("LWE_FIRST_CANDIDATE_CYCLES of %0d puts the first candidate at the filter %0d cycles after the last sample beat, over the %0d-cycle solve budget",
                     FIRST_CANDIDATE_CYCLES, FIRST_CANDIDATE_CYCLES + 1, SOLVE_LIMIT));
    else if (latency != ISOLATED_LATENCY)
      fail($sformatf("isolated blocks take %0d cycles from the last sample beat to the result, expected %0d%s",
                     latency, ISOLATED_LATENCY,
                     $sformatf(" (%0d + 1 + %0d + 2)", FIRST_CANDIDATE_CYCLES, ENGINE_CYCLES)));
  endtask

  // Replay the first superblock one block at a time into an idle engine, ending each block on a different
  // cycle modulo 8. The launch phase restarts when no lane is busy, so every block of one candidate must
  // take the same number of cycles from its last sample beat to its result.
  task automatic check_isolated_latency();
    int index;
    int last;
    int taken;
    int latency;
    int first_latency;

    set_gaps(0, 100);
    ref_limit = ref_start(sb_count + 1);
    src_limit = src_start(sb_count + 1);
    expect_limit = res_start(sb_count + 1);
    wait_drivers_paused(1'b0, "isolated blocks");
    repeat (40)
      @(posedge clk_core);

    first_latency = -1;
    index = smp_start(sb_count);
    for (int block = 0; index < smp_start(sb_count + 1); block++) begin
      last = index;
      while (!smp_beat(last)[64])
        last++;

      // Hold the last beat back for a few cycles
      smp_limit = last;
      wait (smp_next >= last);
      repeat (8 + block % 8)
        @(posedge clk_core);
      taken = expect_next;
      smp_limit = last + 1;
      wait (expect_next > taken);
      latency = last_result_cycle - block_end_cycle;
      if (first_latency < 0)
        first_latency = latency;
      else if (latency != first_latency)
        fail($sformatf("block %0d took %0d cycles from its last sample beat to its result, block 0 took %0d",
                       block, latency, first_latency));
      index = last + 1;
      repeat (20)
        @(posedge clk_core);
    end
    note($sformatf("isolated single-candidate blocks take %0d cycles from the last sample beat to the result",
                   first_latency));
    check_isolated_figure(first_latency);
    expect_clean_end();
  endtask

  // A vector scenario with random gaps on every stream and random backpressure, checked result by result.
  // +next=NAME then runs a second scenario without a reset, with its own THRESH and coefficients, and
  // +capture=NAME a last one in test mode.
  task automatic test_scenario(string name);
    string next_name;
    string capture_name;
    load_scenario(name);
    begin_run(16, 8);
    check_after_reset();
    configure();
    set_gaps(25, 70);
    set_stream_end(sb_count);
    note("streams open with random gaps and backpressure");
    wait_results(expect_limit, name);
    expect_clean_end();
    if ($value$plusargs("next=%s", next_name))
      continue_with(next_name);
    if ($value$plusargs("capture=%s", capture_name))
      capture_scenario(capture_name);
  endtask

  // Follow the finished scenario with another one, numbering its superblocks on from the last
  task automatic continue_with(string name);
    logic [7:0] next_sb;
    next_sb = first_sb + sb_shift + 8'(sb_count);

    // Stop the drivers before rewinding them, so that no block starts before the coefficients are written
    smp_limit = 0;
    ref_limit = 0;
    src_limit = 0;
    expect_limit = 0;
    load_scenario(name);
    sb_shift = next_sb - first_sb;
    smp_next = 0;
    ref_next = 0;
    src_next = 0;
    expect_next = 0;

    // Reprogram THRESH and the coefficients while the estimator is idle
    configure();
    set_stream_end(sb_count);
    note($sformatf("scenario %s follows from superblock %0d", name, next_sb));
    wait_results(expect_limit, name);
    expect_clean_end();
  endtask

  // Run a scenario in test mode with scan_en low, so that every edge is a capture cycle and every macro read
  // returns a bypass word. Its vectors hold the results of the words that the bypass shows, so each result is
  // checked as in functional use. Idle streams carry changing data, which no result may depend on. Test mode
  // is then left as specified, and the registers must read their reset values.
  task automatic capture_scenario(string name);
    smp_limit = 0;
    ref_limit = 0;
    src_limit = 0;
    expect_limit = 0;
    wait_drivers_paused(1'b1, "before test mode");
    load_scenario(name);
    sb_shift = 0;
    smp_next = 0;
    ref_next = 0;
    src_next = 0;
    expect_next = 0;

    // Clear the block in test mode, then load it and stream the scenario
    enter_test_mode();
    pulse_both_resets(8, 4, 0);
    queue_flush_beats();
    wait_axi_open();
    check_after_reset();
    configure();
    test_mode_checked = 1'b1;
    scramble_idle = 1'b1;
    set_gaps(25, 70);
    set_stream_end(sb_count);
    note("scenario streamed in test mode");
    wait_results(expect_limit, "test mode");
    expect_clean_end();
    note($sformatf("%0d results in test mode match the bypass words", expect_next));

    // Leave test mode
    scramble_idle = 1'b0;
    leave_test_mode();
    test_mode_checked = 1'b0;
    wait_axi_open();
    check_after_reset();
  endtask

  // Offer a second THRESH write while the first response waits; the slave must hold it until then
  task automatic pipelined_writes();
    int waited;
    bit second_taken;
    logic [1:0] first_resp;
    logic [1:0] second_resp;
    while (axi_write_busy)
      @(axi_sampled);
    axi_write_busy = 1'b1;
    axi_align();
    s_axi_awaddr <= #(drive_ns) ADDR_THRESH;
    s_axi_wdata <= #(drive_ns) 32'h44;
    s_axi_wstrb <= #(drive_ns) 4'hF;
    s_axi_awvalid <= #(drive_ns) 1'b1;
    s_axi_wvalid <= #(drive_ns) 1'b1;
    waited = 0;
    do begin
      @(axi_sampled);
      waited++;
    end while (!(s_axi_awvalid && awready_seen) && waited < AXI_TIMEOUT);
    s_axi_wdata <= #(drive_ns) 32'h55;

    // Hold the first response back for a few cycles with the second write offered
    second_taken = 1'b0;
    repeat (6) begin
      @(axi_sampled);
      if (s_axi_awvalid && awready_seen && !second_taken) begin
        second_taken = 1'b1;
        s_axi_awvalid <= #(drive_ns) 1'b0;
        s_axi_wvalid <= #(drive_ns) 1'b0;
      end
    end
    s_axi_bready <= #(drive_ns) 1'b1;
    waited = 0;
    do begin
      @(axi_sampled);
      waited++;
      if (s_axi_awvalid && awready_seen && !second_taken) begin
        second_taken = 1'b1;
        s_axi_awvalid <= #(drive_ns) 1'b0;
        s_axi_wvalid <= #(drive_ns) 1'b0;
      end
    end while (!(bvalid_seen && s_axi_bready) && waited < AXI_TIMEOUT);
    first_resp = bresp_seen;

    // Take the second write and its response
    waited = 0;
    while (!second_taken && waited < AXI_TIMEOUT) begin
      @(axi_sampled);
      waited++;
      if (s_axi_awvalid && awready_seen) begin
        second_taken = 1'b1;
        s_axi_awvalid <= #(drive_ns) 1'b0;
        s_axi_wvalid <= #(drive_ns) 1'b0;
      end
    end
    waited = 0;
    do begin
      @(axi_sampled);
      waited++;
    end while (!(bvalid_seen && s_axi_bready) && waited < AXI_TIMEOUT);
    second_resp = bresp_seen;
    s_axi_bready <= #(drive_ns) 1'b0;
    axi_write_busy = 1'b0;
    if (waited >= AXI_TIMEOUT || first_resp !== OKAY || second_resp !== OKAY)
      fail($sformatf("pipelined THRESH writes: responses %b/%b", first_resp, second_resp));
    expect_reg(ADDR_THRESH, 32'h55, 32'hFF);
  endtask

  // Collisions: unmapped and partial accesses, a read and a write to one register, refused coefficient
  // writes during the estimation, framing errors and a stale superblock on the north streams
  task automatic test_collide();
    logic [31:0] data;
    logic [31:0] index_before;
    logic [1:0] write_resp;
    logic [1:0] read_resp;
    bit write_done;
    bit read_done;
    logic [31:0] stall_status;
    logic [31:0] config_before;
    logic [31:0] status_before;
    logic [31:0] large_index [4] = '{32'd193, 32'd255, 32'h0000_01C1, 32'hFFFF_FFC1};
    logic [31:0] wide_index [3] = '{32'h0000_0107, 32'h8000_0000, 32'hFFFF_FFC0};
    logic [7:0] stale_sb;
    int tries;

    load_scenario("workload");
    begin_run(16, 8);
    check_after_reset();

    // Refuse unmapped addresses and partial strobes
    expect_reg(12'h014, 32'h0, 32'hFFFF_FFFF, SLVERR);
    expect_reg(12'h03C, 32'h0, 32'hFFFF_FFFF, SLVERR);
    expect_reg(12'h044, 32'h0, 32'hFFFF_FFFF, SLVERR);
    expect_reg(12'hFFC, 32'h0, 32'hFFFF_FFFF, SLVERR);
    write_reg(12'h018, 32'h1234_5678, SLVERR);
    write_reg(12'h7F0, 32'h1234_5678, SLVERR);
    write_reg(ADDR_THRESH, 32'hA5, SLVERR, 4'b0001);
    write_reg(ADDR_THRESH, 32'h5A, SLVERR, 4'b1110);
    write_reg(ADDR_THRESH, 32'h33, SLVERR, 4'b0000);
    expect_reg(ADDR_THRESH, 32'd16, 32'hFF);
    note("unmapped addresses and partial strobes refused");

    // Ignore writes to read-only registers
    read_reg(ADDR_CONFIG, config_before);
    read_status(status_before);
    write_reg(ADDR_ID, 32'h0);
    write_reg(ADDR_CONFIG, ~config_before);
    write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
    write_reg(ADDR_BIST_FAIL, 32'hFFFF_FFFF);
    write_reg(ADDR_BIST_CYCLES, 32'h0000_0ABC);
    write_reg(ADDR_RESULTS, 32'h0000_1234);
    expect_reg(ADDR_ID, ID_VALUE);
    expect_reg(ADDR_CONFIG, config_before);
    expect_reg(ADDR_STATUS, status_before);
    expect_reg(ADDR_BIST_FAIL, 32'h0);
    expect_reg(ADDR_BIST_CYCLES, 32'h0, 32'hFFFF);
    expect_reg(ADDR_RESULTS, 32'h0, 32'hFFFF);
    note("writes to read-only registers answered OKAY and ignored");

    // Read write-only registers as 0, also with a word staged in COEF_LO
    write_reg(ADDR_COEF_LO, 32'h1234_5678);
    expect_reg(ADDR_CTRL, 32'h0);
    expect_reg(ADDR_COEF_LO, 32'h0);
    expect_reg(ADDR_COEF_HI, 32'h0);
    note("write-only registers read as 0 with OKAY");

    // Take a phase with bits 31:8 set, since only bits 7:0 are compared with 192
    write_reg(ADDR_COEF_INDEX, 32'd5);
    expect_reg(ADDR_COEF_INDEX, 32'd5, 32'hFF);
    foreach (wide_index[i]) begin
      write_reg(ADDR_COEF_INDEX, wide_index[i]);
      expect_reg(ADDR_COEF_INDEX, 32'(wide_index[i][7:0]), 32'hFF);
      expect_status_bit(COEF_REFUSED, 1'b0, "coef_refused");
    end
    note("COEF_INDEX writes with bits 31:8 set taken on bits 7:0");

    // Refuse phases above 192 in bits 7:0, with and without bits 31:8 set
    read_reg(ADDR_COEF_INDEX, index_before);
    foreach (large_index[i]) begin
      write_reg(ADDR_COEF_INDEX, large_index[i], SLVERR);
      expect_reg(ADDR_COEF_INDEX, index_before, 32'hFF);
    end
    expect_status_bit(COEF_REFUSED, 1'b1, "coef_refused");
    write_reg(ADDR_CTRL, 32'h2);
    expect_reg(ADDR_STATUS, 32'h0, 32'h7FF);
    note("COEF_INDEX values above 192 refused");

    // Read and write one register at once: the write goes first
    axi_skew = 1'b0;
    fork
      axi_write(ADDR_THRESH, 32'h3C, 4'hF, write_resp, write_done);
      axi_read(ADDR_THRESH, data, read_resp, read_done);
    join
    if (!write_done || !read_done || write_resp !== OKAY || read_resp !== OKAY || data[7:0] !== 8'h3C)
      fail($sformatf("THRESH write and read together: read 0x%08h, responses %b/%b", data, write_resp, read_resp));
    fork
      axi_write(ADDR_COEF_INDEX, 32'h21, 4'hF, write_resp, write_done);
      axi_read(ADDR_COEF_INDEX, data, read_resp, read_done);
    join
    if (!write_done || !read_done || write_resp !== OKAY || read_resp !== OKAY || data[7:0] !== 8'h21)
      fail($sformatf("COEF_INDEX write and read together: read 0x%08h, responses %b/%b", data, write_resp, read_resp));
    axi_skew = 1'b1;
    note("write taken ahead of a read to the same register");
    pipelined_writes();
    note("second write held until the first response was accepted");

    // Load coefficients with COEF_LO and COEF_HI on consecutive AXI edges
    axi_skew = 1'b0;
    axi_slow_ready = 1'b0;
    configure();
    axi_skew = 1'b1;
    axi_slow_ready = 1'b1;

    // Refuse COEF_HI once phase 192 is committed, while COEF_LO still stages
    write_reg(ADDR_COEF_LO, coef_mem[0][31:0]);
    write_reg(ADDR_COEF_HI, coef_mem[0][63:32], SLVERR);
    expect_reg(ADDR_COEF_INDEX, 32'd193, 32'hFF);
    read_status(status_before);
    if (!status_before[COEF_REFUSED] || !status_before[COEF_READY])
      fail($sformatf("STATUS 0x%03h after COEF_HI at phase 193: expected coef_refused and coef_ready", status_before));
    write_reg(ADDR_CTRL, 32'h2);
    note("COEF_HI past phase 192 refused");

    // Queue a short tile, a long source packet and a block of an older superblock ahead of the vectors
    ref_inject.push_back({1'b0, 120'h0, first_sb});
    for (int k = 1; k <= 100; k++)
      ref_inject.push_back({k == 100, {16{8'(k)}}});
    ref_inject_at = 0;
    src_inject.push_back({1'b0, 120'h0, first_sb});
    for (int k = 1; k <= 300; k++)
      src_inject.push_back({k == 300, {16{8'(3 * k)}}});
    src_inject_at = 0;
    smp_inject.push_back({1'b0, 7'h0, 1'b0, 4'd0, 8'(first_sb - 8'd1), 12'hFFF, 16'sd8, 16'sd8});
    smp_inject.push_back({1'b0, 16'sd64, 16'sd64, 16'sd64, 16'sd64});
    smp_inject.push_back({1'b1, 16'sd72, 16'sd64, 16'sd64, 16'sd64});
    smp_inject_at = 0;
    set_gaps(10, 85);
    set_stream_end(sb_count);
    note("streams open after a short tile, a long source packet and a stale block");
    queue_late_block(0);

    // Refuse coefficient writes in the middle of a block
    wait_results(5, "collide");
    @(posedge clk_core iff (res_valid && res_ready && res_data[223:220] != 4'd15));
    write_reg(ADDR_COEF_INDEX, 32'd7, SLVERR);
    write_reg(ADDR_COEF_LO, 32'hDEAD_BEEF, SLVERR);
    write_reg(ADDR_COEF_HI, 32'h0BAD_F00D, SLVERR);
    expect_status_bit(COEF_REFUSED, 1'b1, "coef_refused");
    expect_reg(ADDR_COEF_INDEX, 32'd193, 32'hFF);
    note("coefficient writes refused while the estimator runs");

    // Hold the result port so that the estimator stalls with a block held, then try again
    res_hold = 1'b1;
    wait (res_valid);
    repeat (200)
      @(posedge clk_core);
    read_status(stall_status);
    if (!stall_status[BUSY])
      fail($sformatf("STATUS.busy clear while a result waits and blocks are queued (STATUS 0x%03h)", stall_status));
    write_reg(ADDR_COEF_HI, 32'h0BAD_F00D, SLVERR);
    axi_skew = 1'b0;
    fork
      axi_write(ADDR_THRESH, 32'(thresh_value), 4'hF, write_resp, write_done);
      axi_read(ADDR_THRESH, data, read_resp, read_done);
    join
    axi_skew = 1'b1;
    if (!write_done || !read_done || data[7:0] !== thresh_value)
      fail($sformatf("THRESH write and read together during traffic: read 0x%08h", data));
    res_hold = 1'b0;
    note("coefficient write refused while backpressure holds a result");

    wait_results(expect_limit, "collide");
    expect_clean_end((32'(1) << SB_DROP) | (32'(1) << COEF_REFUSED) | (32'(1) << FRAMING_ERROR));
    write_reg(ADDR_CTRL, 32'h2);
    expect_reg(ADDR_STATUS, 32'h0, STICKY_FLAGS);
    if (smp_inject.size() != 0 || ref_inject.size() != 0 || src_inject.size() != 0)
      fail("injected beats were not all taken");
    note("framing_error, sb_drop and coef_refused set and cleared");

    // Start a tile of an older superblock and stop it inside its packet
    stale_sb = first_sb + 8'(sb_count) - 8'd1;
    ref_inject.push_back({1'b0, 120'h0, stale_sb});
    for (int k = 1; k <= 300; k++)
      ref_inject.push_back({1'b0, {16{8'(k)}}});
    ref_inject_at = ref_next;
    while (ref_inject.size() != 0)
      @(posedge clk_core);

    // Offer the next superblock's blocks and source, so that the first block discards the loading tile
    smp_limit = smp_start(sb_count + 1);
    src_limit = src_start(sb_count + 1);
    expect_limit = res_start(sb_count + 1);
    tries = 0;
    do begin
      repeat (50)
        @(posedge clk_core);
      read_status(stall_status);
      tries++;
    end while (!stall_status[SB_DROP] && tries < 100);
    if (!stall_status[SB_DROP] || stall_status[TILE_VALID] || stall_status[FRAMING_ERROR])
      fail($sformatf("STATUS 0x%03h after a block met a loading tile of superblock %0d: expected sb_drop alone",
                     stall_status, stale_sb));

    // Finish the stale packet at its proper length, then send the real tile
    for (int k = 301; k <= 1024; k++)
      ref_inject.push_back({k == 1024, {16{8'(k)}}});
    ref_inject_at = ref_next;
    ref_limit = ref_start(sb_count + 1);
    wait_results(expect_limit, "collide after a stale tile");
    expect_clean_end(32'(1) << SB_DROP);
    if (ref_inject.size() != 0)
      fail("the rest of the stale tile packet was not taken");
    note($sformatf("tile of superblock %0d released while loading, rest of its packet dropped", stale_sb));
  endtask

  // Follow the last block of superblock s with one more block of s. Its tile and source are released by
  // then, so it must be dropped with no result when the next tile arrives.
  task automatic queue_late_block(int s);
    logic [7:0] late_sb;
    while (smp_inject.size() != 0)
      @(posedge clk_core);
    if (smp_next >= smp_start(s + 1))
      fail($sformatf("late block of superblock %0d queued after the stream passed it", s));
    late_sb = first_sb + sb_shift + 8'(s);
    smp_inject.push_back({1'b0, 7'h0, 1'b0, 4'd5, late_sb, 12'hFFE, 16'sd8, 16'sd8});
    smp_inject.push_back({1'b0, 16'sd64, 16'sd64, 16'sd64, 16'sd64});
    smp_inject.push_back({1'b1, 16'sd72, 16'sd64, 16'sd64, 16'sd64});
    smp_inject_at = smp_start(s + 1);
    note($sformatf("late block of superblock %0d queued after its last block", late_sb));
  endtask

  // Wait for bist_done after a start at start_cycle and check the pins, STATUS and the BIST registers
  task automatic finish_bist(int start_cycle, logic [31:0] fail_mask, output int cycles);
    logic [31:0] status;
    logic [31:0] counted;
    int rises;
    rises = bist_done_rises;
    while (bist_done_rises == rises && cycle - start_cycle < BIST_MAX + 2000)
      @(posedge clk_core);
    bist_window = 1'b0;
    if (bist_done_rises == rises) begin
      fail($sformatf("bist_done did not rise within %0d core cycles", BIST_MAX + 2000));
      cycles = 0;
      return;
    end
    cycles = bist_done_cycle - start_cycle;
    note($sformatf("bist_done after %0d core cycles, bist_fail %b", cycles, bist_fail));
    if (cycles > BIST_MAX)
      fail($sformatf("BIST took %0d core cycles, more than %0d", cycles, BIST_MAX));

    @(posedge clk_core);
    if (bist_fail !== (fail_mask != 0))
      fail($sformatf("bist_fail expected %b, seen %b", fail_mask != 0, bist_fail));
    bist_static_done = bist_done;
    bist_static_fail = bist_fail;
    bist_static = 1'b1;
    expect_reg(ADDR_BIST_FAIL, fail_mask);
    read_reg(ADDR_BIST_CYCLES, counted);
    if (int'(counted[15:0]) < BIST_MIN || int'(counted[15:0]) > BIST_MAX || int'(counted[15:0]) > cycles + 16 ||
        int'(counted[15:0]) + 16 < cycles)
      fail($sformatf("BIST_CYCLES %0d against %0d measured at the pins", counted[15:0], cycles));
    read_status(status);
    if (!status[BIST_DONE] || status[BIST_FAILED] !== (fail_mask != 0) || status[BIST_RUNNING] ||
        status[COEF_READY] || status[TILE_VALID] || status[SOURCE_VALID] || status[BUSY])
      fail($sformatf("STATUS after BIST 0x%03h: expected bist_done, bist_fail %b, no coefficients, tile or source",
                     status, fail_mask != 0));
  endtask

  // Check that sample intake stays closed after BIST until coefficients are loaded again
  task automatic check_intake_closed(int wait_cycles);
    int taken;
    taken = smp_taken;
    repeat (wait_cycles)
      @(posedge clk_core);
    if (smp_taken != taken || smp_ready)
      fail("sample intake opened after BIST before coefficients were loaded");
  endtask

  // Rewind the drivers and the checker to replay the first superblock
  task automatic replay_first_superblock();
    smp_next = 0;
    ref_next = 0;
    src_next = 0;
    smp_limit = 0;
    ref_limit = 0;
    src_limit = 0;
    expect_next = 0;
    expect_limit = res_start(1);
  endtask

  // BIST over AXI with faulty macros: BIST_FAIL names exactly those macros, and afterwards the block takes no
  // sample before new coefficients and estimates nothing without a new source block. A faulty bank corrupts
  // every tile it holds, so this run checks no result against the model.
  task automatic test_bist();
    string fault;
    logic [31:0] fail_mask;
    logic [31:0] config_word;
    logic [31:0] counted;
    int cycles;
    int response_cycle;
    int taken_cycle;

    load_scenario("worst");
    begin_run(16, 8, 1'b0);
    check_after_reset();
    read_reg(ADDR_CONFIG, config_word);

    // Map the faulty instances to BIST_FAIL bits. u_macro names every macro, and gen_bank[0] to [3] also
    // name the source macros.
    if (!$value$plusargs("sram_fault=%s", fault))
      fault = "";
    fail_mask = '0;
    if (fault == "u_macro")
      fail_mask = (32'h1 << config_word[12:8]) - 32'h1;
    for (int i = 0; i < 8; i++)
      if (fault == $sformatf("gen_bank[%0d]", i))
        fail_mask = (i < 4) ? (32'h101 << i) : (32'h1 << i);
    for (int i = 0; i < 8; i++)
      if (fault == $sformatf("gen_copy[%0d]", i))
        fail_mask = 32'h1000 << i;
    if (fail_mask == 0)
      stop_run({"the bist run needs +sram_fault=u_macro, gen_bank[N] or gen_copy[N], given '", fault, "'"});
    note($sformatf("fault in %s, BIST_FAIL expected 0x%04h", fault, fail_mask));
    configure();

    // Run March C- from the control register. No beat has been offered since the reset, so the streams
    // count as idle while they wait for their first last bit.
    write_reg(ADDR_CTRL, 32'h1);
    taken_cycle = write_taken_cycle;
    response_cycle = write_response_cycle;
    repeat (6)
      @(posedge clk_core);
    bist_window = 1'b1;
    expect_status_bit(BIST_RUNNING, 1'b1, "bist_running");
    finish_bist(response_cycle, fail_mask, cycles);
    $display("FIGURE bist_cycles %0d", cycles);

    // Check the run length from the AXI edge that took the write: served one core edge later, hold on the
    // next, two hold cycles, then 2,564 edges from the start edge to bist_done. The monitor stamps the first
    // edge that samples bist_done high, which is one edge after the edge that raised it.
    if (bist_done_cycle - 1 - taken_cycle != 2568)
      fail($sformatf("bist_done rose %0d core edges after the CTRL write was taken, expected 2568",
                     bist_done_cycle - 1 - taken_cycle));
    read_reg(ADDR_BIST_CYCLES, counted);
    if (counted[15:0] !== 16'd2564)
      fail($sformatf("BIST_CYCLES %0d, expected 2564", counted[15:0]));

    // Offer the first superblock again: no sample is taken before new coefficients
    queue_flush_beats();
    replay_first_superblock();
    smp_limit = smp_start(1);
    check_intake_closed(1500);
    load_coefficients();
    expect_status_bit(COEF_READY, 1'b1, "coef_ready");

    // Without a new source block nothing is estimated, whatever the macros hold
    ref_limit = ref_start(1);
    repeat (3000)
      @(posedge clk_core);
    if (expect_next != 0 || res_valid)
      fail("a result appeared after BIST before a new source block was loaded");
    expect_status_bit(SOURCE_VALID, 1'b0, "source_valid");
    expect_reg(ADDR_BIST_FAIL, fail_mask);
    note("no estimation after BIST without a new source block");
  endtask

  // BIST with no fault: a request during traffic and one during the run are refused and flagged, a start
  // from the bist_start pin passes, then the block waits for coefficients and a new tile and estimates a
  // replayed superblock correctly
  task automatic test_bist_pin();
    int cycles;
    int start_cycle;
    logic [31:0] status;

    load_scenario("worst");
    begin_run(16, 8);
    check_after_reset();
    configure();
    set_gaps(10, 90);
    set_stream_end(1);

    // Refuse a start while blocks are in progress
    wait_results(4, "bist_pin");
    write_reg(ADDR_CTRL, 32'h1);
    repeat (20)
      @(posedge clk_core);
    read_status(status);
    if (!status[BIST_REFUSED] || status[BIST_RUNNING])
      fail($sformatf("BIST start during traffic not refused (STATUS 0x%03h)", status));
    wait_results(expect_limit, "bist_pin");
    wait_idle();
    if (bist_done_rises != 0)
      fail("bist_done rose for a refused start");
    write_reg(ADDR_CTRL, 32'h2);
    expect_reg(ADDR_STATUS, 32'h0, STICKY_FLAGS);
    note("start during traffic refused and flagged, results unchanged");

    // Refuse starts while a tile or source packet is open, and while a long one is being discarded
    expect_refused_inside_packet(1'b1);
    expect_refused_inside_packet(1'b0);
    write_reg(ADDR_CTRL, 32'h2);
    expect_reg(ADDR_STATUS, 32'h0, STICKY_FLAGS);
    expect_misframed_dropped();

    // Raise bist_start between clock edges and hold it, since only its rising edge counts
    @(posedge clk_core);
    #(period_ns * 0.3);
    bist_start = 1'b1;
    start_cycle = cycle;
    repeat (8)
      @(posedge clk_core);
    bist_window = 1'b1;
    expect_status_bit(BIST_RUNNING, 1'b1, "bist_running");
    write_reg(ADDR_CTRL, 32'h1);
    repeat (20)
      @(posedge clk_core);
    expect_status_bit(BIST_REFUSED, 1'b1, "bist_refused");
    repeat (40)
      @(posedge clk_core);
    #(period_ns * 0.6);
    bist_start = 1'b0;
    finish_bist(start_cycle, 32'h0, cycles);
    repeat (200)
      @(posedge clk_core);
    if (bist_done_rises != 1)
      fail($sformatf("bist_done rose %0d times for one run", bist_done_rises));
    note($sformatf("BIST from the pin passed in %0d core cycles, second request refused", cycles));

    // Offer the first superblock again with its source, but hold the tile back
    replay_first_superblock();
    smp_limit = smp_start(1);
    src_limit = src_start(1);
    check_intake_closed(1500);
    load_coefficients();
    expect_status_bit(COEF_READY, 1'b1, "coef_ready");
    repeat (3000)
      @(posedge clk_core);
    if (expect_next != 0 || res_valid)
      fail("a result appeared after BIST before a new tile was loaded");
    read_status(status);
    if (status[TILE_VALID])
      fail($sformatf("STATUS.tile_valid set after BIST with no tile loaded (STATUS 0x%03h)", status));
    expect_second_buffer_free();

    // Load the tile and check the replayed superblock
    ref_limit = ref_start(1);
    wait_results(expect_limit, "bist_pin");
    wait_idle();
    expect_results_register();
    expect_reg(ADDR_BIST_FAIL, 32'h0);
    note("replayed superblock correct after BIST");
  endtask

  // Send a header-only tile, a header-only source packet and a source packet of twice its length. Each is
  // discarded whole with framing_error, and the idle intake must then let the BIST start from the pin.
  task automatic expect_misframed_dropped();
    logic [31:0] status;
    ref_inject.push_back({1'b1, 120'h0, first_sb});
    ref_inject_at = ref_next;
    src_inject.push_back({1'b1, 120'h0, first_sb});
    src_inject.push_back({1'b0, 120'h0, first_sb});
    for (int k = 1; k <= 512; k++)
      src_inject.push_back({k == 512, {16{8'(k)}}});
    src_inject_at = src_next;
    while (ref_inject.size() != 0 || src_inject.size() != 0)
      @(posedge clk_core);
    repeat (10)
      @(posedge clk_core);
    read_status(status);
    if (!status[FRAMING_ERROR] || status[TILE_VALID] || status[SOURCE_VALID] || status[BUSY])
      fail($sformatf("STATUS 0x%03h after header-only packets and a source packet of 512 beats: %s", status,
                     "expected framing_error alone"));
    write_reg(ADDR_CTRL, 32'h2);
    expect_reg(ADDR_STATUS, 32'h0, STICKY_FLAGS);
    note("header-only packets and a source packet of twice its length discarded");
  endtask

  // With the replayed source held in buffer 0, send a short source packet, which leaves buffer 1 as the one
  // to fill, and a header-only packet, which must not claim it. A full packet of the next superblock must then
  // be taken into buffer 1 at once.
  task automatic expect_second_buffer_free();
    logic [31:0] status;
    int waited;
    wait_drivers_paused(1'b0, "replayed source");
    src_inject.push_back({1'b0, 120'h0, first_sb + 8'd1});
    for (int k = 1; k <= 100; k++)
      src_inject.push_back({k == 100, {16{8'(k)}}});
    src_inject.push_back({1'b1, 120'h0, first_sb + 8'd1});
    src_inject.push_back({1'b0, 120'h0, first_sb + 8'd1});
    for (int k = 1; k <= 256; k++)
      src_inject.push_back({k == 256, {16{8'(5 * k)}}});
    src_inject_at = src_next;
    waited = 0;
    while (src_inject.size() != 0 && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
    if (src_inject.size() != 0)
      fail($sformatf("%0d source beats still wait after a short and a header-only packet with buffer 1 free",
                     src_inject.size()));
    repeat (10)
      @(posedge clk_core);
    read_status(status);
    if (!status[FRAMING_ERROR] || !status[SOURCE_VALID] || status[TILE_VALID])
      fail($sformatf("STATUS 0x%03h after a short, a header-only and a full source packet: %s", status,
                     "expected framing_error and source_valid without tile_valid"));
    write_reg(ADDR_CTRL, 32'h2);
    note("second source buffer taken after a short and a header-only packet");
  endtask

  // Request BIST over AXI and check that it is refused, with no run and no bist_done
  task automatic expect_bist_refused(string where);
    logic [31:0] status;
    int rises;
    rises = bist_done_rises;
    write_reg(ADDR_CTRL, 32'h2);
    write_reg(ADDR_CTRL, 32'h1);
    repeat (20)
      @(posedge clk_core);
    read_status(status);
    if (!status[BIST_REFUSED] || status[BIST_RUNNING] || bist_done_rises != rises)
      fail($sformatf("BIST start %s not refused (STATUS 0x%03h)", where, status));
  endtask

  // Send a tile (or source) packet that runs 8 beats long, asking for BIST inside it and while the block
  // discards its extra beats, then end it and check framing_error
  task automatic expect_refused_inside_packet(bit tile);
    logic [31:0] status;
    bit framing_seen;
    int pixels;
    pixels = tile ? 1024 : 256;
    if (tile) begin
      ref_inject.push_back({1'b0, 120'h0, first_sb});
      for (int k = 1; k <= 100; k++)
        ref_inject.push_back({1'b0, {16{8'(k)}}});
      ref_inject_at = ref_next;
      while (ref_inject.size() != 0)
        @(posedge clk_core);
    end else begin
      src_inject.push_back({1'b0, 120'h0, first_sb});
      for (int k = 1; k <= 100; k++)
        src_inject.push_back({1'b0, {16{8'(k)}}});
      src_inject_at = src_next;
      while (src_inject.size() != 0)
        @(posedge clk_core);
    end
    repeat (10)
      @(posedge clk_core);
    expect_bist_refused(tile ? "inside a tile packet" : "inside a source packet");

    // Run past the last pixel beat and ask again while the extra beats are discarded
    for (int k = 101; k <= pixels + 8; k++)
      if (tile)
        ref_inject.push_back({1'b0, {16{8'(k)}}});
      else
        src_inject.push_back({1'b0, {16{8'(k)}}});
    while (ref_inject.size() != 0 || src_inject.size() != 0)
      @(posedge clk_core);
    repeat (10)
      @(posedge clk_core);
    read_status(status);
    framing_seen = status[FRAMING_ERROR];
    expect_bist_refused(tile ? "while a long tile packet is discarded" : "while a long source packet is discarded");

    // End the packet
    if (tile)
      ref_inject.push_back({1'b1, 128'h0});
    else
      src_inject.push_back({1'b1, 128'h0});
    while (ref_inject.size() != 0 || src_inject.size() != 0)
      @(posedge clk_core);
    repeat (10)
      @(posedge clk_core);

    // The flag may be raised at the missing last bit or at the late one, and the refusal check clears it
    read_status(status);
    if (!framing_seen && !status[FRAMING_ERROR])
      fail($sformatf("STATUS.framing_error never set by a %s packet 8 beats long (STATUS 0x%03h)",
                     tile ? "tile" : "source", status));
    note($sformatf("BIST refused inside a %s packet and during its discard", tile ? "tile" : "source"));
  endtask

  // Wait until the drivers have stopped at their limits
  task automatic wait_drivers_paused(bit with_samples, string what);
    int waited;
    waited = 0;
    while (!((smp_next >= smp_limit || !with_samples) && ref_next >= ref_limit && src_next >= src_limit)) begin
      @(posedge clk_core);
      if (++waited > 40000) begin
        stop_run($sformatf("%s: streams did not reach their stop points (smp %0d/%0d ref %0d/%0d src %0d/%0d)", what,
                       smp_next, smp_limit, ref_next, ref_limit, src_next, src_limit));
      end
    end
  endtask

  // Core reset alone in mid-traffic: first during the coefficient load with the tile and source loads cut
  // short, then with every stream inside a packet and both AXI channels busy, then twice during a warp.
  // Readies and valids stay low in reset, THRESH survives, and the streams realign so that later results
  // match the model.
  task automatic test_reset_core();
    int target_sb;
    int smp_stop;
    int end_sb;
    logic [31:0] data;

    load_scenario("worst");
    begin_run(16, 8);
    check_after_reset();
    write_reg(ADDR_THRESH, 32'(thresh_value));
    set_gaps(10, 90);
    end_sb = 3 * sb_count;
    set_stream_end(end_sb);

    // Stop the tile and source streams inside packets while the coefficients load
    ref_limit = ref_start(0) + 301;
    src_limit = src_start(1) + 101;
    fork
      load_coefficients();
      begin
        wait_drivers_paused(1'b0, "first core reset");
        wait (coef_phase >= 40);
        start_background(1'b0, 1'b1);
        @(posedge clk_axi iff (s_axi_awvalid || s_axi_wvalid || s_axi_bready));
        note($sformatf("core reset with tile beat %0d, source beat %0d and a coefficient write in flight",
                       ref_packet_pos, src_packet_pos));
        quarter_after_core_edge();
        assert_core_reset();
        ref_limit = ref_start(end_sb);
        src_limit = src_start(end_sb);
        repeat (12)
          @(posedge clk_core);
        #(period_ns / 4.0);
        release_core_reset();
        stop_background();
      end
    join
    expect_reg(ADDR_THRESH, 32'(thresh_value), 32'hFF);
    expect_reg(ADDR_COEF_INDEX, 32'd193, 32'hFF);
    wait_results(res_start(sb_count), "after the first core reset");
    note($sformatf("%0d results after the first core reset", results_after_resync));

    // Stop each stream inside a packet of the next superblock
    target_sb = smp_superblock(smp_next) + 1;
    smp_stop = smp_start(target_sb);
    while (smp_stop + 1 < smp_limit && smp_beat(smp_stop)[64])
      smp_stop++;
    smp_limit = smp_stop + 1;
    ref_limit = ref_start(target_sb) + 201;
    src_limit = src_start(target_sb + 1) + 101;
    wait_drivers_paused(1'b1, "second core reset");
    if (smp_packet_pos == 0 || ref_packet_pos == 0 || src_packet_pos == 0)
      fail($sformatf("streams not inside packets at the second core reset (%0d %0d %0d)", smp_packet_pos,
                     ref_packet_pos, src_packet_pos));

    // Reset with both AXI channels busy, and offer beats and accesses from the first cycle after it
    start_background(1'b1, 1'b1);
    repeat (3)
      @(posedge clk_axi);
    note($sformatf("core reset inside superblock %0d packets, AXI write and read in flight", target_sb));
    quarter_after_core_edge();
    assert_core_reset();
    end_sb = target_sb + 3;
    set_stream_end(end_sb);
    repeat (12)
      @(posedge clk_core);
    #(period_ns / 4.0);
    release_core_reset();
    stop_background();
    expect_reg(ADDR_THRESH, 32'(thresh_value), 32'hFF);
    read_status(data);
    if (data[COEF_READY] || data[BIST_DONE])
      fail($sformatf("STATUS after core reset 0x%03h: coefficients or BIST result kept", data));
    expect_results_register();
    load_coefficients();

    // Reset twice more while candidates are out for warp, with every stream running
    for (int pass = 0; pass < 2; pass++) begin
      wait_results(expect_next + 3, "before a core reset during the warp");
      @(posedge clk_core iff (res_valid && res_ready));
      repeat (80 + 100 * pass)
        @(posedge clk_core);
      note($sformatf("core reset %0d core cycles after a result, with the next candidate in the warp", 80 + 100 * pass));
      quarter_after_core_edge();
      assert_core_reset();
      end_sb += 2;
      set_stream_end(end_sb);
      repeat (12)
        @(posedge clk_core);
      #(period_ns / 4.0);
      release_core_reset();
      load_coefficients();
    end
    wait_results(expect_limit, "after the last core reset");
    if (results_after_resync < 16)
      fail($sformatf("only %0d results after realignment", results_after_resync));
    note($sformatf("%0d blocks dropped over both resets, %0d results after the last", results_skipped,
                   results_after_resync));
    wait_idle();
    expect_results_register();
  endtask

  // AXI reset alone in mid-traffic, during a read: the core keeps its state and goes on estimating,
  // THRESH returns to 16 and sample intake waits for the AXI domain. Then three AXI resets that fall between
  // the readies and the handshake of an access, which must then not be served.
  task automatic test_reset_axi();
    int results_before;
    int smp_stop;
    logic [31:0] data;
    logic [31:0] status_before;
    logic [31:0] cycles_before;

    load_scenario("workload");
    begin_run(16, 8);
    check_after_reset();
    configure();
    set_gaps(10, 90);
    set_stream_end(sb_count);
    wait_results(20, "reset_axi");

    // Stop the sample stream inside a block, so no sample meets the default THRESH
    smp_stop = smp_next + 1;
    while (smp_stop < smp_limit && !smp_header[smp_stop % smp_count])
      smp_stop++;
    while (smp_stop + 1 < smp_limit && smp_beat(smp_stop)[64])
      smp_stop++;
    smp_limit = smp_stop + 1;
    wait (smp_next >= smp_limit);

    start_background(1'b0, 1'b1);
    @(posedge clk_axi iff s_axi_arvalid);
    results_before = expect_next;
    note($sformatf("AXI reset inside a block with a read in flight, %0d results so far", results_before));
    quarter_after_core_edge();
    assert_axi_reset();
    background_reads = 1'b0;
    repeat (12)
      @(posedge clk_core);
    #(period_ns / 4.0);
    release_axi_reset();
    stop_background();

    // Read THRESH in the first AXI cycle after the reset
    expect_reg(ADDR_THRESH, 32'd16, 32'hFF);
    note($sformatf("%0d results taken while the AXI domain was reset", expect_next - results_before));
    expect_status_bit(COEF_READY, 1'b1, "coef_ready");
    write_reg(ADDR_THRESH, 32'(thresh_value));
    if (thresh_value == 8'd16)
      note("vectors use THRESH 16");

    smp_limit = smp_start(sb_count);
    wait_results(expect_limit, "after the AXI reset");
    expect_clean_end();
    read_reg(ADDR_RESULTS, data);
    note($sformatf("RESULTS %0d after the AXI reset", data[15:0]));

    // Write nothing from the bus of a master in reset: COEF_INDEX on the bus of a COEF_LO write
    write_reg(ADDR_COEF_INDEX, 32'd87);
    expect_reg(ADDR_COEF_INDEX, 32'd87, 32'hFF);
    reset_before_handshake(1'b1, ADDR_COEF_LO, ADDR_COEF_INDEX, 32'd133);
    expect_reg(ADDR_THRESH, 32'd16, 32'hFF);
    expect_reg(ADDR_COEF_INDEX, 32'd87, 32'hFF);

    // Start no BIST run from a CTRL word on the bus of a THRESH write
    read_status(status_before);
    read_reg(ADDR_BIST_CYCLES, cycles_before);
    reset_before_handshake(1'b1, ADDR_THRESH, ADDR_CTRL, 32'h1);
    expect_reg(ADDR_THRESH, 32'd16, 32'hFF);
    read_status(data);
    if (data[BIST_RUNNING] !== status_before[BIST_RUNNING] || data[BIST_DONE] !== status_before[BIST_DONE] ||
        !data[COEF_READY])
      fail($sformatf("STATUS 0x%03h after a CTRL word with bist_start on the bus in an AXI reset, 0x%03h before",
                     data, status_before));
    expect_reg(ADDR_BIST_CYCLES, cycles_before, 32'hFFFF);
    if (bist_done !== 1'b0)
      fail("bist_done high after a CTRL word with bist_start on the bus in an AXI reset");

    // Answer no read whose ARVALID fell in the reset, and take the next read
    reset_before_handshake(1'b0, ADDR_STATUS, ADDR_THRESH, 32'h0);
    expect_reg(ADDR_THRESH, 32'd16, 32'hFF);
    expect_reg(ADDR_COEF_INDEX, 32'd87, 32'hFF);
    expect_clean_end();
    note("no access served from the bus of a master in reset");
  endtask

  // Offer an access and assert the AXI reset just after the edge on which the slave raises its readies (edge
  // 0). Like a master in the same reset, the bench drops its valids and drives another register with data and a
  // full strobe before edge 1, so no transfer takes place and no response may follow up to edge R+8.
  task automatic reset_before_handshake(bit write, logic [11:0] offered_addr, logic [11:0] bus_addr,
                                        logic [31:0] bus_data);
    logic [31:0] data;
    logic [1:0] resp;
    bit completed;
    bit answered;
    int hold;
    string kind;

    kind = "read of";
    if (write)
      kind = "write to";
    hold = $urandom_range(4, 6);
    answered = 1'b0;
    fork
      if (write)
        axi_write(offered_addr, 32'h0000_5A5A, 4'hF, resp, completed);
      else
        axi_read(offered_addr, data, resp, completed);
      begin
        // Find edge 0
        do begin
          @(axi_sampled);
          #(period_ns / 4.0);
        end while (!(write ? s_axi_awready && s_axi_wready : s_axi_arready));
        if (!(write ? s_axi_awvalid && s_axi_wvalid : s_axi_arvalid))
          fail($sformatf("readies raised for 0x%03h with the valids low", offered_addr));

        // Reset the master with the slave, and change the bus behind the lowered valids
        assert_axi_reset();
        s_axi_awaddr <= #(drive_ns) bus_addr;
        s_axi_araddr <= #(drive_ns) bus_addr;
        s_axi_wdata <= #(drive_ns) bus_data;
        s_axi_wstrb <= #(drive_ns) 4'hF;
        note($sformatf("AXI reset for %0d AXI cycles after the readies rose for the %s 0x%03h, bus at 0x%03h 0x%08h",
                       hold, kind, offered_addr, bus_addr, bus_data));

        for (int axi_edge = 1; axi_edge <= hold + 8; axi_edge++) begin
          @(axi_sampled);
          if (axi_edge == 1 && !(write ? awready_seen && wready_seen && !s_axi_awvalid && !s_axi_wvalid :
                                 arready_seen && !s_axi_arvalid))
            fail($sformatf("AXI edge 1 of the reset: expected readies high and valids low, seen aw %b%b w %b%b ar %b%b",
                           s_axi_awvalid, awready_seen, s_axi_wvalid, wready_seen, s_axi_arvalid, arready_seen));
          if ((bvalid_seen || rvalid_seen) && !answered) begin
            answered = 1'b1;
            fail($sformatf("s_axi_bvalid %b, s_axi_rvalid %b on AXI edge %0d of a reset that took no access",
                           bvalid_seen, rvalid_seen, axi_edge));
          end
          if (axi_edge == hold) begin
            #(period_ns / 4.0);
            release_axi_reset();
          end
        end
      end
    join
    if (completed)
      fail($sformatf("access to 0x%03h completed although its valids fell before the handshake", offered_addr));
  endtask

  // Assert the chosen resets at minimum length, offset core cycles after the first write to start once
  // write_starts has moved on from mark. The caller takes mark before it forks the write, so the reset falls on
  // the same edge whichever branch runs first.
  task automatic reset_during_write(int mark, int offset, bit core, bit axi);
    int asserted;
    wait (write_starts != mark);

    // Count edges by cycle number, because the write and the AXI reset's own drives can return later in the
    // cycle in one simulator than in another
    while (cycle < write_start_cycle + offset)
      @(posedge clk_core);
    #(period_ns / 4.0);
    asserted = cycle;
    if (core)
      assert_core_reset();
    if (axi)
      assert_axi_reset();

    while (cycle < asserted + 8)
      @(posedge clk_core);
    #(period_ns / 4.0);
    if (core)
      release_core_reset();
    if (axi)
      release_axi_reset();
  endtask

  // Minimum-length resets: both together as the first reset, each alone, overlapping, and swept over every
  // core cycle of a COEF_HI write. No access may be lost or answered wrongly, and a superblock is estimated last.
  task automatic test_reset_both();
    int access_cycles;
    int mark;
    logic [1:0] resp;
    bit completed;
    logic [31:0] data;

    load_scenario("worst");
    begin_run(8, 4);
    check_after_reset();
    write_reg(ADDR_THRESH, 32'(thresh_value));

    // Core alone, then an access in the first cycle after
    pulse_core_reset(8);
    expect_reg(ADDR_THRESH, 32'(thresh_value), 32'hFF);
    expect_reg(ADDR_STATUS, 32'h0, 32'h7FF);

    // AXI alone, then an access in the first cycle after
    pulse_axi_reset(4);
    expect_reg(ADDR_THRESH, 32'd16, 32'hFF);
    write_reg(ADDR_THRESH, 32'(thresh_value));

    // Overlapping in both orders
    pulse_both_resets(8, 4, 3);
    expect_reg(ADDR_THRESH, 32'd16, 32'hFF);
    pulse_both_resets(8, 4, -5);
    expect_reg(ADDR_THRESH, 32'd16, 32'hFF);
    write_reg(ADDR_THRESH, 32'(thresh_value));
    note("minimum-length resets alone and together");

    // Time one COEF_HI write without a reset
    axi_skew = 1'b0;
    axi_slow_ready = 1'b0;
    write_reg(ADDR_COEF_INDEX, 32'd100);
    write_reg(ADDR_COEF_LO, coef_mem[100][31:0]);
    write_reg(ADDR_COEF_HI, coef_mem[100][63:32]);
    access_cycles = write_response_cycle - write_start_cycle;
    expect_reg(ADDR_COEF_INDEX, 32'd101, 32'hFF);
    note($sformatf("a COEF_HI write takes %0d core cycles", access_cycles));

    // Sweep a core reset over the write: it completes with OKAY and the slave serves the next access
    for (int offset = 0; offset <= access_cycles + 1; offset++) begin
      write_reg(ADDR_COEF_INDEX, 32'(offset));
      write_reg(ADDR_COEF_LO, coef_mem[offset][31:0]);
      mark = write_starts;
      fork
        begin
          axi_write(ADDR_COEF_HI, coef_mem[offset][63:32], 4'hF, resp, completed);
          if (!completed || resp !== OKAY)
            fail($sformatf("COEF_HI write with a core reset %0d cycles in: completed %b, response %b", offset,
                           completed, resp));
        end
        reset_during_write(mark, offset, 1'b1, 1'b0);
      join
      write_reg(ADDR_COEF_INDEX, 32'(offset + 50));
      expect_reg(ADDR_COEF_INDEX, 32'(offset + 50), 32'hFF);
      expect_reg(ADDR_THRESH, 32'(thresh_value), 32'hFF);
      expect_status_bit(COEF_READY, 1'b0, "coef_ready");
    end
    note("core reset swept over a COEF_HI write");

    // Sweep an AXI reset, then both, over the write with the coefficients loaded
    load_coefficients();
    for (int both = 0; both < 2; both++)
      for (int offset = 0; offset <= access_cycles + 1; offset++) begin
        write_reg(ADDR_COEF_INDEX, 32'(offset + 60));
        write_reg(ADDR_COEF_LO, coef_mem[offset + 60][31:0]);
        mark = write_starts;
        fork
          begin
            axi_write(ADDR_COEF_HI, coef_mem[offset + 60][63:32], 4'hF, resp, completed);
            if (completed && resp !== OKAY)
              fail($sformatf("COEF_HI write with an AXI reset %0d cycles in: response %b", offset, resp));
          end
          reset_during_write(mark, offset, both == 1, 1'b1);
        join
        expect_reg(ADDR_THRESH, 32'd16, 32'hFF);
        write_reg(ADDR_THRESH, 32'(thresh_value));
        expect_status_bit(COEF_READY, both == 0, "coef_ready");
      end
    load_coefficients();
    axi_skew = 1'b1;
    axi_slow_ready = 1'b1;
    note("AXI reset and both resets swept over a COEF_HI write");

    // Estimate a superblock after all of it
    read_reg(ADDR_STATUS, data);
    if (!data[COEF_READY])
      fail($sformatf("STATUS.coef_ready clear before traffic (STATUS 0x%03h)", data));
    result_resync = 1'b0;
    results_since_reset = 0;
    queue_flush_beats();
    set_gaps(10, 90);
    set_stream_end(1);
    wait_results(expect_limit, "reset_both");
    expect_clean_end();
  endtask

  // Raise test_mode between core edges, with scan_en low, so that the clocks give capture cycles
  task automatic enter_test_mode();
    quarter_after_core_edge();
    test_mode = 1'b1;
    note("test_mode raised");
  endtask

  // Leave test mode: both resets held for their minimum lengths with test_mode high, then test_mode lowered,
  // then both resets released
  task automatic leave_test_mode();
    quarter_after_core_edge();
    assert_core_reset();
    assert_axi_reset();
    repeat (8)
      @(posedge clk_core);
    #(period_ns / 4.0);
    test_mode = 1'b0;
    @(posedge clk_core);
    #(period_ns / 4.0);
    release_core_reset();
    release_axi_reset();
    note("test_mode lowered inside both resets");
  endtask

  // Test mode from reset: coefficients, tiles, source blocks and samples make every unit request its macros.
  // The monitor of plaice_lwe_bypass_tb checks each request, and the results are taken unchecked. After test
  // mode the same scenario must be estimated correctly.
  task automatic test_bypass();
    int waited;
    load_scenario("short");
    begin_run(16, 8);
    check_after_reset();
    enter_test_mode();

    // Drive every stream and the coefficient load in test mode
    write_reg(ADDR_THRESH, 32'(thresh_value));
    load_coefficients();
    set_gaps(10, 90);
    smp_limit = smp_start(sb_count);
    ref_limit = ref_start(sb_count);
    src_limit = src_start(sb_count);
    wait_drivers_paused(1'b1, "bypass");
    note($sformatf("all %0d sample, %0d tile and %0d source beats taken in test mode", smp_next, ref_next, src_next));

    // Let the estimator finish every block on bypass words
    waited = 0;
    while (test_mode_results < res_count && waited < STALL_LIMIT / 2) begin
      @(posedge clk_core);
      waited++;
    end
    if (test_mode_results != res_count)
      fail($sformatf("%0d of %0d blocks returned a result in test mode", test_mode_results, res_count));
    else
      note($sformatf("%0d results taken unchecked in test mode", test_mode_results));

    // Leave test mode and replay the scenario from its start
    smp_limit = 0;
    ref_limit = 0;
    src_limit = 0;
    leave_test_mode();
    smp_next = 0;
    ref_next = 0;
    src_next = 0;
    expect_next = 0;
    queue_flush_beats();
    wait_axi_open();
    check_after_reset();
    configure();
    set_gaps(25, 70);
    set_stream_end(sb_count);
    note("scenario replayed after test mode");
    wait_results(expect_limit, "after test mode");
    expect_clean_end();
  endtask

  // BIST requested in test mode compares bypass words, so every macro fails. After test mode a run passes.
  task automatic test_bist_test_mode();
    logic [31:0] config_word;
    logic [31:0] counted;
    int cycles;
    int response_cycle;

    load_scenario("worst");
    begin_run(16, 8, 1'b0);
    check_after_reset();
    read_reg(ADDR_CONFIG, config_word);
    enter_test_mode();

    // Run March C- on the bypass words
    write_reg(ADDR_CTRL, 32'h1);
    response_cycle = write_response_cycle;
    repeat (6)
      @(posedge clk_core);
    bist_window = 1'b1;
    finish_bist(response_cycle, (32'h1 << config_word[12:8]) - 32'h1, cycles);
    read_reg(ADDR_BIST_CYCLES, counted);
    if (counted[15:0] !== 16'd2564)
      fail($sformatf("BIST_CYCLES %0d in test mode, expected 2564", counted[15:0]));
    if (bist_done !== 1'b1 || bist_fail !== 1'b1)
      fail($sformatf("bist_done/bist_fail %b/%b after BIST in test mode, expected 1/1", bist_done, bist_fail));
    note("BIST in test mode failed every macro");

    // Leave test mode, then run March C- on the macros from the pin
    leave_test_mode();
    wait_axi_open();
    check_after_reset();
    @(posedge clk_core);
    #(period_ns * 0.3);
    bist_start = 1'b1;
    response_cycle = cycle;
    repeat (8)
      @(posedge clk_core);
    bist_window = 1'b1;
    #(period_ns * 0.3);
    bist_start = 1'b0;
    finish_bist(response_cycle, 32'h0, cycles);
    note("BIST after test mode passed");
  endtask

  // ------------------------------------------------------------------
  // Candidate limit

  // Load the model's results at the limits 1 to 9, one block of rows for each limit, and check them against
  // the scenario's own results
  task automatic load_limit_results(string name);
    string path;
    logic [255:0] row;
    path = {cases_dir, name, ".limits.res.hex"};
    if (!file_exists(path))
      stop_run({"missing vector file ", path});
    if (MAX_CANDIDATES * res_count > LIMIT_DEPTH)
      stop_run($sformatf("%s holds %0d results for each limit, more than the bench's %0d", path, res_count,
                         LIMIT_DEPTH / MAX_CANDIDATES));
    $readmemh(path, limit_mem, 0, MAX_CANDIDATES * res_count - 1);
    for (int i = 0; i < res_count; i++) begin
      if (limit_mem[(MAX_CANDIDATES - 1) * res_count + i] !== res_mem[i])
        fail($sformatf("%s: result %0d at limit 9 differs from %s.res.hex", path, i, name));
      for (int limit = 1; limit <= MAX_CANDIDATES; limit++) begin
        row = limit_mem[(limit - 1) * res_count + i];
        if (row[219:216] < 4'd1 || int'(row[219:216]) > limit)
          fail($sformatf("%s: result %0d at limit %0d has %0d candidates", path, i, limit, row[219:216]));
      end
    end
    note($sformatf("results at the limits 1 to 9 loaded from %s", path));
  endtask

  // Write the scenario's threshold with the given MAX_CANDIDATES, and read THRESH back
  task automatic write_limit(int value);
    logic [31:0] word;
    word = {20'h0, 4'(value), thresh_value};
    write_reg(ADDR_THRESH, word);
    expect_reg(ADDR_THRESH, word);
  endtask

  // Write the limit while blocks may be in flight. The window tracker applies it when the response comes.
  task automatic move_limit(int value);
    limit_written = effective_limit(value);
    write_reg(ADDR_THRESH, {20'h0, 4'(value), thresh_value});
  endtask

  // Lead each stream with a flush beat again after a core reset, where none still waits
  task automatic queue_missing_flush_beats();
    if (smp_inject.size() == 0) begin
      smp_inject.push_back({1'b1, 64'h0});
      smp_inject_at = smp_next;
    end
    if (ref_inject.size() == 0) begin
      ref_inject.push_back({1'b1, 128'h0});
      ref_inject_at = ref_next;
    end
    if (src_inject.size() == 0) begin
      src_inject.push_back({1'b1, 128'h0});
      src_inject_at = src_next;
    end
  endtask

  // Stream superblocks first to last - 1 of the scenario once more, numbered on from the previous pass, and
  // count the core cycles from the first sample beat to the last result
  task automatic stream_pass(int first, int last, output int cycles);
    int base;
    base = stream_passes * sb_count;
    stream_passes++;
    smp_next = smp_start(base + first);
    ref_next = ref_start(base + first);
    src_next = src_start(base + first);
    expect_next = res_start(base + first);

    // Send any flush beat that still waits ahead of the pass
    if (smp_inject.size() != 0)
      smp_inject_at = smp_next;
    if (ref_inject.size() != 0)
      ref_inject_at = ref_next;
    if (src_inject.size() != 0)
      src_inject_at = src_next;
    first_sample_cycle = -1;
    candidate_sum = 0;
    set_stream_end(base + last);
    wait_results(expect_limit, $sformatf("pass %0d", stream_passes));
    cycles = last_result_cycle - first_sample_cycle;

    // Let the tile and source streams finish their packets, which can end after the last result
    wait_drivers_paused(1'b1, $sformatf("pass %0d", stream_passes));
    wait_idle();
  endtask

  // Candidate limit from reset: THRESH reads 0x910 and reads every field value back, a refused write and a core
  // reset keep the field, and an AXI reset alone restores 9 and 16. The workload then runs at the reset value
  // and at 0, with no gaps or backpressure, in the same number of cycles.
  task automatic test_limit_reset();
    logic [31:0] word;
    logic [31:0] config_word;
    int cycles_reset;
    int cycles_zero;
    int candidates;
    int budget;

    load_scenario("workload");
    begin_run(16, 8);
    check_after_reset();
    expect_reg(ADDR_THRESH, THRESH_RESET);

    // Read back every value, with ones written to the reserved bits
    for (int value = 0; value < 16; value++) begin
      word = {20'hFFFFF, 4'(value), 4'(value), ~4'(value)};
      write_reg(ADDR_THRESH, word);
      expect_reg(ADDR_THRESH, {20'h0, word[11:0]});
    end
    note("MAX_CANDIDATES reads back 0 to 15 beside the threshold, and bits 31:12 read 0");

    // Keep the field through a refused partial write and a core reset
    write_reg(ADDR_THRESH, 32'h0000_0328);
    write_reg(ADDR_THRESH, 32'h0000_0700, SLVERR, 4'b0010);
    expect_reg(ADDR_THRESH, 32'h0000_0328);
    pulse_core_reset(8);
    queue_missing_flush_beats();
    expect_reg(ADDR_THRESH, 32'h0000_0328);
    note("MAX_CANDIDATES kept through a refused partial write and a core reset");

    // Restore 9 and 16 with an AXI reset alone
    pulse_axi_reset(4);
    expect_reg(ADDR_THRESH, THRESH_RESET);
    note("AXI reset alone restored THRESH to 0x910");

    // Write the threshold and keep the field at its reset value
    read_reg(ADDR_THRESH, word);
    write_reg(ADDR_THRESH, {word[31:8], thresh_value});
    expect_reg(ADDR_THRESH, {20'h0, 4'd9, thresh_value});
    load_coefficients();
    expect_status_bit(COEF_READY, 1'b1, "coef_ready");

    // Run the workload at 9, then at 0
    set_gaps(0, 100);
    stream_pass(0, sb_count, cycles_reset);
    candidates = candidate_sum;
    note($sformatf("MAX_CANDIDATES 9: %0d candidates in %0d core cycles", candidates, cycles_reset));
    write_limit(0);
    stream_pass(0, sb_count, cycles_zero);
    note($sformatf("MAX_CANDIDATES 0: %0d candidates in %0d core cycles", candidate_sum, cycles_zero));
    if (cycles_zero != cycles_reset || candidate_sum != candidates)
      fail($sformatf("the workload took %0d candidates in %0d cycles at MAX_CANDIDATES 0, %0d in %0d at 9",
                     candidate_sum, cycles_zero, candidates, cycles_reset));

    // Hold the rate at the reset value to 80 + 480 / LANES cycles a candidate
    read_reg(ADDR_CONFIG, config_word);
    $display("FIGURE reset_limit_candidate_cycles %0d", ceil_div(cycles_reset, candidates));
    budget = config_word[3:0] != 0 ? 80 + 480 / int'(config_word[3:0]) : 0;
    if (budget != 0 && ceil_div(cycles_reset, candidates) > budget)
      fail($sformatf("%0d cycles a candidate at the reset value, above the limit of %0d",
                     ceil_div(cycles_reset, candidates), budget));
    expect_clean_end();
  endtask

  // Candidate limit at each value: the third superblock of the workload at the limits 1 to 9, 12 and 0, every
  // result against the model's at that limit. At 12 and 0 the results and the cycle count equal those at 9.
  task automatic test_limit_values();
    int values [11] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 12, 0};
    int cycles [16];

    load_scenario("workload");
    load_limit_results("workload");
    begin_run(16, 8);
    check_after_reset();
    configure();
    set_gaps(0, 100);
    foreach (values[i]) begin
      write_limit(values[i]);
      result_limit = effective_limit(values[i]);
      stream_pass(LIMIT_SUPERBLOCK, LIMIT_SUPERBLOCK + 1, cycles[values[i]]);
      note($sformatf("MAX_CANDIDATES %0d: %0d candidates in %0d core cycles", values[i], candidate_sum,
                     cycles[values[i]]));
    end
    result_limit = 0;
    if (cycles[12] != cycles[9] || cycles[0] != cycles[9])
      fail($sformatf("the superblock took %0d, %0d and %0d cycles at MAX_CANDIDATES 9, 12 and 0", cycles[9],
                     cycles[12], cycles[0]));

    // Spend no more cycles at a lower limit
    for (int limit = 2; limit <= MAX_CANDIDATES; limit++)
      if (cycles[limit] < cycles[limit - 1])
        fail($sformatf("the superblock took %0d cycles at MAX_CANDIDATES %0d and %0d at %0d", cycles[limit - 1],
                       limit - 1, cycles[limit], limit));
    expect_clean_end();
  endtask

  // Candidate limit written at random times to random values while blocks are in flight: each result equals
  // the model's at the count that it reports, within the limits in force while its block was held
  task automatic test_limit_write();
    int writes;

    load_scenario("workload");
    load_limit_results("workload");
    begin_run(16, 8);
    check_after_reset();
    configure();
    limit_now = MAX_CANDIDATES;
    limit_written = MAX_CANDIDATES;
    limit_bvalid_last = 1'b0;
    limit_moving = 1'b1;
    set_gaps(10, 90);
    set_stream_end(sb_count);
    note("streams open, MAX_CANDIDATES written at random");
    writes = 0;
    fork
      wait_results(expect_limit, "limit_write");
      begin
        while (expect_next < expect_limit) begin
          repeat ($urandom_range(100, 2500))
            @(posedge clk_core);
          move_limit($urandom_range(15));
          writes++;
        end
      end
    join
    limit_moving = 1'b0;
    note($sformatf("%0d writes, %0d blocks saw the limit change, %0d blocks cut short", writes,
                   limit_changed_blocks, limit_cut_blocks));
    if (limit_changed_blocks == 0 || limit_cut_blocks == 0)
      fail("no block saw the limit change while it was held, or none was cut short");
    expect_clean_end();
  endtask

  // Follow the run's own test with a candidate limit test. The test starts from a reset of both domains, once
  // the streams have stopped, so that the run's own checks stand as they were.
  task automatic run_limit_test(string name);
    wait_drivers_paused(1'b1, "end of the run's own test");
    if (smp_inject.size() != 0 || ref_inject.size() != 0 || src_inject.size() != 0)
      stop_run("flush beats still wait at the end of the run's own test");
    stop_background();
    repeat (20)
      @(posedge clk_core);
    if (smp_valid || ref_valid || src_valid || res_valid)
      stop_run($sformatf("valid still high at the end of the run's own test (smp %b ref %b src %b res %b)", smp_valid,
                         ref_valid, src_valid, res_valid));

    // Stop the drivers, then rewind them and the result checker
    test_name = {test_name, "+limit=", name};
    smp_limit = 0;
    ref_limit = 0;
    src_limit = 0;
    expect_limit = 0;
    sb_shift = '0;
    smp_next = 0;
    ref_next = 0;
    src_next = 0;
    expect_next = 0;
    stream_passes = 0;
    result_resync = 1'b0;
    axi_skew = 1'b1;
    axi_slow_ready = 1'b1;
    note("candidate limit test follows");

    case (name)
      "reset":  test_limit_reset();
      "values": test_limit_values();
      "write":  test_limit_write();
      default:  fail({"unknown candidate limit test '", name, "'"});
    endcase
  endtask

  // ------------------------------------------------------------------
  // Late read data

  string        reads_test = "";

  // Count macro reads in functional operation only, switched at the falling edge so that no macro edge races it
  always @(negedge clk_core)
    fakeram_256x64_reads::counting = checks_on && rst_core_n && !test_mode && !bist_window;

  // Print what followed each macro's reads on the next core edge
  task automatic report_macro_reads();
    string line;
    foreach (fakeram_256x64_reads::names[i]) begin
      line = $sformatf("macro_reads: %s: %0d reads, %0d back-to-back reads of another address, %0d of another word, ",
                       fakeram_256x64_reads::names[i], fakeram_256x64_reads::reads[i],
                       fakeram_256x64_reads::next_reads[i], fakeram_256x64_reads::next_read_changes[i]);
      line = {line, $sformatf("%0d writes of another word on the next edge",
                              fakeram_256x64_reads::next_write_changes[i])};
      $display("%s", line);
    end
  endtask

  function automatic bit has_text(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  // Require every coefficient copy and reference bank to have changed its output on the edge after a read, by a
  // read of another word or by a write. A source macro is read by one lane every eighth cycle and never written
  // while its buffer is read. Nothing follows a read there, so a source macro only has to have been read.
  task automatic check_late_reads(int macros);
    int changes;
    int fewest;
    int missing;
    int source_macros;
    string path;
    if (fakeram_256x64_reads::names.size() != macros)
      fail($sformatf("%0d macro models counted reads, CONFIG gives %0d macros", fakeram_256x64_reads::names.size(),
                     macros));
    fewest = -1;
    missing = 0;
    source_macros = 0;
    foreach (fakeram_256x64_reads::names[i]) begin
      path = fakeram_256x64_reads::names[i];
      changes = fakeram_256x64_reads::next_read_changes[i] + fakeram_256x64_reads::next_write_changes[i];
      if (has_text(path, "u_src_buffer")) begin
        source_macros++;
        if (fakeram_256x64_reads::reads[i] == 0) begin
          missing++;
          fail($sformatf("%s was never read", path));
        end
      end else if (changes == 0) begin
        missing++;
        fail($sformatf("%s never changed its output on the edge after a read (%0d reads)", path,
                       fakeram_256x64_reads::reads[i]));
      end else if (fewest < 0 || changes < fewest) begin
        fewest = changes;
      end
    end
    if (source_macros != 4)
      fail($sformatf("%0d source macros counted, expected 4", source_macros));
    else if (missing == 0)
      note($sformatf("every coefficient copy and reference bank changed its output on the edge after a read, %s",
                     $sformatf("at least %0d times each", fewest)));
  endtask

  // Run the worst case again with random gaps, the tile stream the slowest, so that each superblock's tile loads
  // while its first blocks read it. The test starts from a reset of both domains once the streams have stopped,
  // and counts only its own macro reads.
  task automatic test_late_reads();
    logic [31:0] config_word;
    if (reads_test != "late") begin
      fail({"unknown read test '", reads_test, "'"});
      return;
    end
    wait_drivers_paused(1'b1, "end of the run's own test");
    if (smp_inject.size() != 0 || ref_inject.size() != 0 || src_inject.size() != 0)
      stop_run("flush beats still wait at the end of the run's own test");
    stop_background();
    repeat (20)
      @(posedge clk_core);

    // Stop the drivers, then rewind them and the result checker
    test_name = {test_name, "+reads=", reads_test};
    smp_limit = 0;
    ref_limit = 0;
    src_limit = 0;
    expect_limit = 0;
    sb_shift = '0;
    smp_next = 0;
    ref_next = 0;
    src_next = 0;
    expect_next = 0;
    result_resync = 1'b0;
    axi_skew = 1'b1;
    axi_slow_ready = 1'b1;
    report_macro_reads();
    foreach (fakeram_256x64_reads::names[i]) begin
      fakeram_256x64_reads::reads[i] = 0;
      fakeram_256x64_reads::next_reads[i] = 0;
      fakeram_256x64_reads::next_read_changes[i] = 0;
      fakeram_256x64_reads::next_write_changes[i] = 0;
    end
    note("late read data test follows, macro read counts start again");

    // Stream the worst case and check every result
    load_scenario("worst");
    begin_run(16, 8);
    check_after_reset();
    configure();
    set_gaps(25, 70);
    ref_gap_pct = 50;
    set_stream_end(sb_count);
    note("streams open, the tile stream with gaps in half of its cycles");
    wait_results(expect_limit, "late reads");
    expect_clean_end();
    read_reg(ADDR_CONFIG, config_word);
    check_late_reads(int'(config_word[12:8]));
  endtask

  // ------------------------------------------------------------------
  // Tile found bad late in a superblock

  // Each pass sends superblock s with block 1 of the worst case's first superblock alone, a top-row block of one
  // sample and one candidate marked as the last block, then superblock s + 1 with the first two to four blocks of
  // its second superblock. The vectors' tiles and sources go with them under the pass's own numbers.
  localparam int FRAMING_BLOCK    = 1;
  localparam int FRAMING_SPAN     = 200;
  localparam int FRAMING_STEP     = 8;
  localparam int FRAMING_FIRST    = 320;
  localparam int FRAMING_WATCHDOG = 6000;
  localparam int WHOLE_TILE       = 1023;
  localparam logic [255:0] ALL_FIELDS = '1;
  localparam logic [255:0] ALL_BUT_COST = ~(256'hFFFF << 192);

  string        framing_test = "";
  logic [7:0]   framing_sb = '0;
  int           framing_hangs = 0;

  // Index of the header beat of block packet n of vector superblock s
  function automatic int block_header(int s, int n);
    int index;
    index = smp_sb_start[s];
    for (int k = 0; k < n; k++) begin
      while (!smp_mem[index][64])
        index++;
      index++;
    end
    return index;
  endfunction

  // Queue block packet n of vector superblock s as a block of superblock number, and queue its result
  task automatic queue_block(int s, int n, logic [7:0] number, bit last_block, logic [255:0] mask);
    int index;
    logic [64:0] beat;
    logic [255:0] expected;
    index = block_header(s, n);
    beat = smp_mem[index];
    beat[51:44] = number;
    beat[56] = last_block;
    smp_inject.push_back(beat);
    while (!smp_mem[index][64]) begin
      index++;
      smp_inject.push_back(smp_mem[index]);
    end
    smp_inject_at = smp_next;
    expected = res_mem[res_sb_start[s] + n];
    expected[243:236] = number;
    expected[245] = last_block;
    queued_results.push_back(expected);
    queued_masks.push_back(mask);
  endtask

  // Queue the tile of vector superblock s as the tile of superblock number, with ref_last on pixel beat last_beat
  task automatic queue_tile(int s, logic [7:0] number, int last_beat);
    int start;
    start = ref_sb_start[s];
    ref_inject.push_back({1'b0, ref_mem[start][127:8], number});
    for (int k = 0; k <= last_beat; k++)
      ref_inject.push_back({k == last_beat, ref_mem[start + 1 + k][127:0]});
    ref_inject_at = ref_next;
  endtask

  task automatic queue_source(int s, logic [7:0] number);
    int start;
    start = src_sb_start[s];
    src_inject.push_back({1'b0, src_mem[start][127:8], number});
    for (int k = 1; k <= 256; k++)
      src_inject.push_back(src_mem[start + k]);
    src_inject_at = src_next;
  endtask

  // Clear a stopped estimator with a core reset and load it again, so that the sweep goes on. The drivers' valids
  // are lowered while the readies are low, so that no beat of the dropped queues is taken after the reset.
  task automatic framing_recover();
    quarter_after_core_edge();
    assert_core_reset();
    repeat (6)
      @(posedge clk_core);
    smp_inject.delete();
    ref_inject.delete();
    src_inject.delete();
    queued_results.delete();
    queued_masks.delete();
    smp_valid <= #(drive_ns) 1'b0;
    ref_valid <= #(drive_ns) 1'b0;
    src_valid <= #(drive_ns) 1'b0;
    repeat (10)
      @(posedge clk_core);
    #(period_ns / 4.0);
    release_core_reset();
    result_resync = 1'b0;
    queue_flush_beats();
    load_coefficients();
    note("estimator cleared with a core reset, sweep goes on");
  endtask

  // Send superblock s with its tile ended on pixel beat last_beat, then superblock s + 1 whole with the given number
  // of blocks. With a pause the bad tile is sent again whole after that many idle cycles, else the tile of s + 1
  // follows at once. Every block of s + 1 must be answered within the watchdog, and the block then go idle.
  task automatic framing_pass(int last_beat, int pause, int blocks, output int first_position);
    logic [7:0] bad_sb;
    logic [7:0] next_sb;
    logic [31:0] status;
    int results_before;
    int answered;
    int started;
    string what;

    bad_sb = framing_sb;
    next_sb = framing_sb + 8'd1;
    framing_sb = framing_sb + 8'd2;
    if (last_beat == WHOLE_TILE)
      what = "whole tile";
    else if (pause > 0)
      what = $sformatf("E %0d, tile sent again after %0d idle cycles", last_beat, pause);
    else
      what = $sformatf("E %0d, next tile at once", last_beat);

    // Queue both superblocks' sources and blocks, and the tile of s
    results_before = expect_next;
    started = cycle;
    queue_source(0, bad_sb);
    queue_source(1, next_sb);
    queue_block(0, FRAMING_BLOCK, bad_sb, 1'b1, last_beat == WHOLE_TILE ? ALL_FIELDS : ALL_BUT_COST);
    for (int n = 0; n < blocks; n++)
      queue_block(1, n, next_sb, n == blocks - 1, ALL_FIELDS);
    queue_tile(0, bad_sb, last_beat);

    // Pause after beat E and send the tile of s again, or go straight on with s + 1
    if (pause > 0) begin
      while (ref_inject.size() != 0 && cycle - started < FRAMING_WATCHDOG)
        @(posedge clk_core);
      repeat (pause)
        @(posedge clk_core);
      queue_tile(0, bad_sb, WHOLE_TILE);
    end
    queue_tile(1, next_sb, WHOLE_TILE);

    // Wait for every block of s + 1, noting the tile position at the result of s
    first_position = -1;
    while (expect_next < results_before + 1 + blocks && cycle - started < FRAMING_WATCHDOG) begin
      @(posedge clk_core);
      if (first_position < 0 && expect_next > results_before)
        first_position = result_tile_position;
    end
    if (expect_next < results_before + 1 + blocks) begin
      answered = expect_next - results_before;
      framing_hangs++;
      fail($sformatf("%s: %0d of %0d blocks of superblock %0d answered within %0d core cycles, %s (%s)", what,
                     answered > 0 ? answered - 1 : 0, blocks, next_sb, FRAMING_WATCHDOG,
                     answered > 0 ? $sformatf("the last block of superblock %0d answered", bad_sb) :
                     $sformatf("no result for superblock %0d either", bad_sb),
                     $sformatf("res_valid %b, smp/ref/src ready %b%b%b", res_valid, smp_ready, ref_ready, src_ready)));
      read_status(status);
      note($sformatf("STATUS 0x%03h with the estimator stopped", status));
      framing_recover();
      return;
    end

    // Let the streams finish, then check that nothing is held and that the framing error was flagged
    while ((smp_inject.size() != 0 || ref_inject.size() != 0 || src_inject.size() != 0) &&
           cycle - started < FRAMING_WATCHDOG)
      @(posedge clk_core);
    if (ref_inject.size() != 0 || src_inject.size() != 0)
      fail($sformatf("%s: %0d tile and %0d source beats not taken after the last result", what, ref_inject.size(),
                     src_inject.size()));
    note($sformatf("%s: %0d results in %0d core cycles", what, 1 + blocks, last_result_cycle - started));
    wait_idle();
    read_status(status);
    if (status[TILE_VALID] || status[SOURCE_VALID] || status[FRAMING_ERROR] !== (last_beat != WHOLE_TILE))
      fail($sformatf("%s: STATUS 0x%03h after the last result, expected no tile or source held and %s", what,
                     status, last_beat != WHOLE_TILE ? "framing_error" : "no framing_error"));
    write_reg(ADDR_CTRL, 32'h2);
  endtask

  // A tile that ends early on pixel beat E, after the last warp launch of its superblock's last block and before
  // that block's result. A good pass places the window, and E is swept over the FRAMING_SPAN beats before the one
  // that was loading at the result, each time with the tile sent again and with the next tile at once.
  task automatic test_framing_late();
    logic [31:0] config_word;
    int pauses [3] = '{400, 100, 250};
    int position;
    int result_beat;
    int first;
    int last;
    int passes;

    load_scenario("worst");
    begin_run(16, 8);
    check_after_reset();
    configure();
    read_reg(ADDR_CONFIG, config_word);
    queued_check = 1'b1;
    result_resync = 1'b0;
    expect_next = 0;
    framing_sb = first_sb;
    framing_hangs = 0;

    // Time the good superblock. The tile position counts the header, and a beat taken on the edge of the result may
    // count or not, so the sweep stops short of the measured beat.
    framing_pass(WHOLE_TILE, 0, 2, position);
    result_beat = position - 2;
    note($sformatf("%0d lanes: the last block's result came with tile pixel beat %0d loading", config_word[3:0],
                   result_beat));

    // Keep E past the source packet, so that the block has been taken before its tile turns bad
    last = result_beat - 4;
    first = last - FRAMING_SPAN;
    while (first < FRAMING_FIRST)
      first += FRAMING_STEP;
    if (first > last)
      fail($sformatf("the good tile's result came with pixel beat %0d loading, which leaves no beat E to sweep",
                     result_beat));

    // Sweep E
    passes = 0;
    for (int last_beat = first; last_beat <= last; last_beat += FRAMING_STEP) begin
      framing_pass(last_beat, pauses[passes % 3], 2 + passes % 3, position);
      framing_pass(last_beat, 0, 2 + (passes + 1) % 3, position);
      passes++;
    end
    note($sformatf("E swept from %0d to %0d in steps of %0d, %0d passes stopped the estimator", first, last,
                   FRAMING_STEP, framing_hangs));
    queued_check = 1'b0;
    expect_clean_end();
  endtask

  // Follow the run's own test with the late framing test, from a reset of both domains once the streams have stopped
  task automatic run_framing_test();
    if (framing_test != "late") begin
      fail({"unknown framing test '", framing_test, "'"});
      return;
    end
    wait_drivers_paused(1'b1, "end of the run's own test");
    if (smp_inject.size() != 0 || ref_inject.size() != 0 || src_inject.size() != 0)
      stop_run("flush beats still wait at the end of the run's own test");
    stop_background();
    repeat (20)
      @(posedge clk_core);

    // Stop the drivers, then rewind them and the result checker
    test_name = {test_name, "+framing=", framing_test};
    smp_limit = 0;
    ref_limit = 0;
    src_limit = 0;
    expect_limit = 0;
    sb_shift = '0;
    smp_next = 0;
    ref_next = 0;
    src_next = 0;
    expect_next = 0;
    result_limit = 0;
    limit_moving = 1'b0;
    result_resync = 1'b0;
    axi_skew = 1'b1;
    axi_slow_ready = 1'b1;
    note("late framing error test follows");
    test_framing_late();
  endtask

  // ------------------------------------------------------------------
  // Macro access rules

  // Describe each coming core edge to the macro models, between edges
  always @(negedge clk_core)
    fakeram_256x64_access::plan_edge(cycle + 1, checks_on, rst_core_n, test_mode, bist_window, bist_done);

  // Fail on the macro faults of the run, and on a run that judged no access
  task automatic check_macro_accesses();
    string faults [$];
    fakeram_256x64_access::close_run(faults);
    foreach (faults[i])
      fail(faults[i]);
  endtask

  // ------------------------------------------------------------------
  // Run selection

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    trace_axi = $test$plusargs("trace_axi");
    if ($value$plusargs("cases=%s", cases_dir))
      cases_dir = {cases_dir, "/"};
    $display("[0] %s: period %0.3f ns", test_name, period_ns);
    case (test_name)
      "workload":       test_throughput("workload", "candidate_cycles");
      "worst":          test_throughput("worst", "worst_candidate_cycles");
      "bist":           test_bist();
      "bist_pin":       test_bist_pin();
      "reset_core":     test_reset_core();
      "reset_axi":      test_reset_axi();
      "reset_both":     test_reset_both();
      "collide":        test_collide();
      "edges":          test_scenario("edges");
      "degenerate":     test_scenario("degenerate");
      "short":          test_scenario("short");
      "shear":          test_scenario("shear");
      "bypass":         test_bypass();
      "bist_test_mode": test_bist_test_mode();
      "framing_late":   test_framing_late();
      default:          fail({"unknown test '", test_name, "'"});
    endcase
    if ($value$plusargs("limit=%s", limit_test))
      run_limit_test(limit_test);
    if ($value$plusargs("reads=%s", reads_test))
      test_late_reads();
    if ($value$plusargs("framing=%s", framing_test))
      run_framing_test();
    repeat (10)
      @(posedge clk_core);
    report_macro_reads();
    check_macro_accesses();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
