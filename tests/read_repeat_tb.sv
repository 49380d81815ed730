// Repeated-read hold of the SRAM wrapper

module plaice_lwe_read_repeat_tb;

  localparam int WRAPPERS = 2;
  localparam int POOL = 8;
  localparam int ERRORS_SHOWN = 20;
  localparam bit HOLD [WRAPPERS] = '{1'b1, 1'b0};

  // Wrapper inputs
  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        test_mode = 1'b0;
  logic        ce = 1'b0;
  logic        we = 1'b0;
  logic [7:0]  addr = '0;
  logic [63:0] wdata = '0;
  logic        bist_sel = 1'b0;
  logic        bist_ce = 1'b0;
  logic        bist_we = 1'b0;
  logic [7:0]  bist_addr = '0;
  logic        bist_data = 1'b0;
  logic        bist_check = 1'b0;
  logic        bist_clear = 1'b0;

  // Wrapper outputs and macro pins, index 0 with the hold and 1 without
  logic [WRAPPERS-1:0][63:0] rdata;
  logic [WRAPPERS-1:0]       bist_fail;
  wire  [WRAPPERS-1:0]       macro_clk;
  wire  [WRAPPERS-1:0]       macro_ce;

  lwe_sram_256x64 #(.REPEAT_HOLD(1'b1)) u_hold (
    .clk        (clk),
    .rst        (rst),
    .test_mode  (test_mode),
    .ce         (ce),
    .we         (we),
    .addr       (addr),
    .wdata      (wdata),
    .rdata      (rdata[0]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[0])
  );

  // The default parameter, as the source buffer takes it
  lwe_sram_256x64 u_plain (
    .clk        (clk),
    .rst        (rst),
    .test_mode  (test_mode),
    .ce         (ce),
    .we         (we),
    .addr       (addr),
    .wdata      (wdata),
    .rdata      (rdata[1]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[1])
  );

  assign macro_clk[0] = u_hold.u_macro.clk;
  assign macro_clk[1] = u_plain.u_macro.clk;
  assign macro_ce[0] = u_hold.u_macro.ce_in;
  assign macro_ce[1] = u_plain.u_macro.ce_in;

  // Run settings
  int unsigned seed = 1;
  int          phases = 400;
  int          repeat_percent = 50;

  // Reference state: the shadow memory, the collar's registered operation and the held read
  logic [63:0] shadow [256];
  bit          sel_q = 1'b0;
  bit          bist_ce_q = 1'b0;
  bit          bist_we_q = 1'b0;
  logic [7:0]  bist_addr_q = '0;
  bit          bist_data_q = 1'b0;
  bit          bist_check_q = 1'b0;
  bit          held_valid = 1'b0;
  logic [7:0]  held_addr = '0;
  string       held_lost = "before any read";
  bit          compare_due = 1'b0;
  bit          compare_differs = 1'b0;
  bit          fail_expected = 1'b0;
  bit          fail_known = 1'b0;

  // Expectations of the cycle in flight
  bit          planned_access [WRAPPERS];
  bit          planned_read;
  bit          planned_repeat;
  bit          planned_match;
  bit          planned_write;
  bit          planned_bist;
  bit          planned_test;
  logic [7:0]  planned_addr;
  logic [63:0] planned_word;
  string       planned_kind;
  logic        ce_at_edge [WRAPPERS];

  // Edge bookkeeping
  realtime     rise_time = 0;
  int          edges [WRAPPERS] = '{default: 0};
  int          stray [WRAPPERS] = '{default: 0};
  bit          checks_on = 1'b0;
  int          cycle = 0;

  // Stimulus bookkeeping
  logic [7:0]  pool [POOL];
  logic [7:0]  last_addr = '0;

  // Counts
  int requests = 0;
  int reads = 0;
  int repeats = 0;
  int skipped [WRAPPERS] = '{default: 0};
  int macro_edges [WRAPPERS] = '{default: 0};
  int test_edges [WRAPPERS] = '{default: 0};
  int writes = 0;
  int bist_accesses = 0;
  int bist_fails_seen = 0;
  int windows = 0;
  int test_matches = 0;
  int resets = 0;
  int errors = 0;
  string first_error = "";

  function automatic void fail(string text);
    errors++;
    if (errors == 1)
      first_error = $sformatf("cycle %0d: %s", cycle, text);
    if (errors <= ERRORS_SHOWN)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic string label(int index);
    return $sformatf("REPEAT_HOLD=%0d", HOLD[index]);
  endfunction

  // Generate the clock and note each rising edge's time
  initial begin
    forever begin
      #0.5;
      rise_time = $realtime;
      clk = 1'b1;
      #0.5;
      clk = 1'b0;
    end
  end

  // Count macro clock edges, each of which must come with a core rising edge
  for (genvar i = 0; i < WRAPPERS; i++) begin : gen_edges
    always @(posedge macro_clk[i]) begin
      edges[i]++;
      if (clk !== 1'b1 || $realtime != rise_time)
        stray[i]++;
    end
  end

  // Sample the macro enables at the core edge, before any register behind them moves
  always @(posedge clk) begin
    for (int i = 0; i < WRAPPERS; i++)
      ce_at_edge[i] = macro_ce[i];
  end

  // Work out what the presented inputs must do at the next edge
  function automatic void plan();
    bit repeated;

    planned_read = 1'b0;
    planned_repeat = 1'b0;
    planned_match = 1'b0;
    planned_write = 1'b0;
    planned_bist = 1'b0;
    planned_test = test_mode;
    planned_addr = addr;
    planned_kind = "idle cycle";
    for (int i = 0; i < WRAPPERS; i++)
      planned_access[i] = 1'b0;

    // Match the held read in test mode, with ce high or low
    if (test_mode) begin
      planned_match = held_valid && !sel_q && !we && addr == held_addr;
      if (planned_match)
        planned_kind = $sformatf("test-mode cycle that matches the held read of %02h", held_addr);
      else
        planned_kind = "test-mode cycle";
      planned_word = wdata ^ {54'd0, we, ce, addr};
    end else if (sel_q) begin
      if (bist_ce_q) begin
        planned_bist = 1'b1;
        planned_write = bist_we_q;
        planned_addr = bist_addr_q;
        planned_word = bist_we_q ? {64{bist_data_q}} : shadow[bist_addr_q];
        planned_kind = $sformatf("BIST %s of %02h", bist_we_q ? "write" : "read", bist_addr_q);
        for (int i = 0; i < WRAPPERS; i++)
          planned_access[i] = 1'b1;
      end
    end else if (ce) begin
      planned_write = we;
      planned_read = !we;
      planned_word = we ? wdata : shadow[addr];
      repeated = !we && held_valid && addr == held_addr;
      planned_repeat = repeated;
      if (we)
        planned_kind = $sformatf("write of %02h", addr);
      else if (repeated)
        planned_kind = $sformatf("repeated read of %02h", addr);
      else if (held_valid)
        planned_kind = $sformatf("read of %02h after a read of %02h", addr, held_addr);
      else
        planned_kind = $sformatf("read of %02h %s", addr, held_lost);
      for (int i = 0; i < WRAPPERS; i++)
        planned_access[i] = !(HOLD[i] && repeated);
    end
  endfunction

  // Judge the cycle after its rising edge, then move the reference state past that edge
  function automatic void judge();
    logic [63:0] expected;

    // Compare the read of the last cycle, unless a clear or reset meets it
    if (compare_due && (rst || bist_clear))
      fail_known = 1'b0;
    else if (rst || bist_clear) begin
      fail_known = 1'b1;
      fail_expected = 1'b0;
    end else if (compare_due && compare_differs)
      fail_expected = 1'b1;

    for (int i = 0; i < WRAPPERS; i++) begin
      if (!checks_on)
        continue;
      if (stray[i] != 0 || edges[i] > 1)
        fail($sformatf("%s: %0d macro clock edges in one core cycle, %0d away from the core edge", label(i), edges[i],
                       stray[i]));

      // Check the macro clock and enable
      if (planned_test) begin
        test_edges[i] += edges[i];
        if (edges[i] == 0)
          fail($sformatf("%s: core edge in test mode did not reach the macro", label(i)));
        if (ce_at_edge[i] !== 1'b0)
          fail($sformatf("%s: ce_in %b in test mode", label(i), ce_at_edge[i]));
      end else begin
        macro_edges[i] += edges[i];
        if (planned_access[i] && edges[i] == 0)
          fail($sformatf("%s: %s got no macro edge", label(i), planned_kind));
        if (!planned_access[i] && edges[i] != 0)
          fail($sformatf("%s: %s got a macro edge", label(i), planned_kind));
        if (ce_at_edge[i] !== planned_access[i])
          fail($sformatf("%s: ce_in %b at the edge of the %s, expected %b", label(i), ce_at_edge[i], planned_kind,
                         planned_access[i]));
        if (planned_repeat && !planned_access[i])
          skipped[i]++;
      end

      // Check the read data, with the held match in bit 8 of the hold's bypass word
      expected = planned_word;
      expected[8] ^= HOLD[i] && planned_match;
      if (planned_test || planned_read || (planned_bist && !planned_write))
        if (rdata[i] !== expected)
          fail($sformatf("%s: rdata %h after the %s, expected %h", label(i), rdata[i], planned_kind, expected));

      // Check the collar's fail flag
      if (fail_known && bist_fail[i] !== fail_expected)
        fail($sformatf("%s: bist_fail %b, expected %b", label(i), bist_fail[i], fail_expected));
    end
    if (checks_on && fail_known && fail_expected)
      bist_fails_seen++;
    if (checks_on && planned_test && planned_match)
      test_matches++;

    // Count the request
    if (checks_on && !planned_test) begin
      if (planned_bist) begin
        bist_accesses++;
      end else if (planned_read || planned_write) begin
        requests++;
        reads += planned_read;
        writes += planned_write;
        repeats += planned_repeat;
      end
    end

    // Arm the compare of a checked BIST read for the next edge
    compare_due = planned_bist && !planned_write && bist_check_q;
    compare_differs = shadow[planned_addr] !== {64{bist_data_q}};

    // Follow the held read
    if (rst) begin
      held_valid = 1'b0;
      held_lost = "after a reset";
    end else if (planned_test) begin
      held_valid = 1'b0;
      held_lost = "after test mode";
    end else if (planned_bist) begin
      held_valid = 1'b0;
      held_lost = "after a BIST access";
    end else if (planned_write) begin
      held_valid = 1'b0;
      held_lost = "after a write";
    end else if (planned_read) begin
      held_valid = 1'b1;
    end
    if (planned_bist || planned_read || planned_write)
      held_addr = planned_addr;

    // Write the shadow memory
    if (planned_write)
      shadow[planned_addr] = planned_word;

    // Register the BIST broadcast as the collar does
    sel_q = bist_sel;
    bist_ce_q = bist_ce;
    bist_we_q = bist_we;
    bist_addr_q = bist_addr;
    bist_data_q = bist_data;
    bist_check_q = bist_check;

    for (int i = 0; i < WRAPPERS; i++) begin
      edges[i] = 0;
      stray[i] = 0;
    end
  endfunction

  // Run one core cycle with the inputs as they stand
  task automatic step();
    plan();
    @(posedge clk);
    @(negedge clk);
    judge();
    cycle++;
  endtask

  function automatic logic [7:0] pick_address();
    int choice;

    choice = $urandom_range(99);
    if (choice < repeat_percent)
      return last_addr;
    if (choice < repeat_percent + (100 - repeat_percent) / 2)
      return pool[$urandom_range(POOL - 1)];
    return 8'($urandom);
  endfunction

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  // Drop the functional request and keep its address, as the units do
  function automatic void idle();
    ce = 1'b0;
  endfunction

  task automatic read(logic [7:0] address);
    ce = 1'b1;
    we = 1'b0;
    addr = address;
    last_addr = address;
    step();
  endtask

  task automatic write(logic [7:0] address, logic [63:0] word);
    ce = 1'b1;
    we = 1'b1;
    addr = address;
    wdata = word;
    last_addr = address;
    step();
  endtask

  // Functional traffic with a high share of repeated reads
  task automatic traffic(int length);
    int choice;

    for (int n = 0; n < length; n++) begin
      choice = $urandom_range(99);
      if (choice < 15) begin
        idle();
        if ($urandom_range(99) < 30) begin
          we = $urandom_range(1);
          addr = 8'($urandom);
          wdata = random_word();
        end
        step();
      end else if (choice < 35) begin
        write(pick_address(), random_word());
      end else begin
        read(pick_address());
      end
    end
  endtask

  // Hold the reset for a few cycles with the requests low, then access at once
  task automatic reset_pulse(int length);
    idle();
    rst = 1'b1;
    resets++;
    repeat (length)
      step();
    rst = 1'b0;
    if ($urandom_range(99) < 70)
      read($urandom_range(99) < 70 ? last_addr : pick_address());
  endtask

  // Predict the word that a BIST read of this address will meet, with earlier operations still in flight
  function automatic logic [63:0] word_at_access(logic [7:0] address, bit previous_write, logic [7:0] previous_addr,
                                                 bit previous_data);
    if (previous_write && previous_addr == address)
      return {64{previous_data}};
    return shadow[address];
  endfunction

  // One BIST run: select with the enable low, operations, enable down, select down
  task automatic bist_run();
    int          operations;
    int          reset_at;
    bit          previous_write;
    logic [7:0]  previous_addr;
    bit          previous_data;
    logic [63:0] expected;

    idle();
    operations = $urandom_range(99) < 10 ? 0 : $urandom_range(1, 12);
    reset_at = $urandom_range(99) < 15 ? $urandom_range(operations) : -1;
    bist_sel = 1'b1;
    bist_ce = 1'b0;
    bist_clear = $urandom_range(99) < 80;
    step();
    bist_clear = 1'b0;
    previous_write = 1'b0;
    previous_addr = '0;
    previous_data = 1'b0;

    for (int n = 0; n < operations && n != reset_at; n++) begin
      bist_ce = 1'b1;
      bist_we = $urandom_range(99) < 40;
      bist_addr = $urandom_range(99) < 40 ? addr : pick_address();
      last_addr = bist_addr;
      if (bist_we) begin
        bist_data = $urandom_range(1);
        bist_check = 1'b0;
      end else begin
        expected = word_at_access(bist_addr, previous_write, previous_addr, previous_data);
        bist_check = $urandom_range(99) < 80;
        if ((expected == '0 || expected == '1) && $urandom_range(99) < 85)
          bist_data = expected[0];
        else
          bist_data = $urandom_range(1);
      end
      previous_write = bist_we;
      previous_addr = bist_addr;
      previous_data = bist_data;
      step();
    end

    // Drop the enable, and the select one edge later, in reset too
    bist_ce = 1'b0;
    bist_check = 1'b0;
    if (reset_at >= 0) begin
      rst = 1'b1;
      resets++;
    end
    step();
    bist_sel = 1'b0;
    step();
    repeat ($urandom_range(2))
      step();
    if (rst) begin
      rst = 1'b0;
      if ($urandom_range(99) < 70)
        read(last_addr);
    end
    idle();
    step();
  endtask

  // One test-mode window, entered and left with the requests low
  task automatic test_window();
    int  length;
    bit  busy;
    bit  with_reset;
    logic [7:0] entry_addr;

    entry_addr = last_addr;
    length = $urandom_range(2, 8);
    busy = $urandom_range(99) < 40;
    with_reset = $urandom_range(99) < 30;
    idle();
    step();
    test_mode = 1'b1;
    windows++;
    for (int n = 0; n < length; n++) begin
      if (busy && n > 0 && n < length - 1) begin
        ce = $urandom_range(1);
        we = $urandom_range(1);
        addr = pick_address();
        wdata = random_word();
      end else begin
        idle();
      end
      step();
    end

    // Leave test mode, under a reset in some windows
    idle();
    if (with_reset) begin
      rst = 1'b1;
      resets++;
      step();
      step();
    end
    test_mode = 1'b0;
    step();
    rst = 1'b0;
    if ($urandom_range(99) < 80)
      read(busy && $urandom_range(1) ? addr : entry_addr);
  endtask

  // Stop a run that hangs
  initial begin
    #1ms;
    $display("BENCH FAIL: watchdog, the run did not end");
    $finish;
  end

  initial begin
    int choice;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("phases=%d", phases));
    void'($value$plusargs("repeat=%d", repeat_percent));
    void'($urandom(seed));
    $display("read_repeat: seed %0d, %0d phases, %0d%% of addresses repeated", seed, phases, repeat_percent);
    for (int i = 0; i < POOL; i++)
      pool[i] = 8'($urandom);

    // Reset, then fill every word so that no read meets an unknown
    resets++;
    step();
    checks_on = 1'b1;
    step();
    step();
    rst = 1'b0;
    for (int a = 0; a < 256; a++)
      write(8'(a), random_word());

    // Mix traffic, BIST runs, test-mode windows and resets
    for (int n = 0; n < phases; n++) begin
      choice = $urandom_range(99);
      if (choice < 60)
        traffic($urandom_range(4, 30));
      else if (choice < 75)
        bist_run();
      else if (choice < 88)
        test_window();
      else
        reset_pulse($urandom_range(1, 4));
    end
    idle();
    step();
    step();

    // Report the counts and the verdict
    for (int i = 0; i < WRAPPERS; i++)
      $display("read_repeat: %s: %0d requests, %0d reads, %0d repeated reads, %0d repeated reads skipped, %0d macro edges, %0d writes, %0d BIST accesses, %0d test-mode windows, %0d test-mode edges, %0d resets",
               label(i), requests, reads, repeats, skipped[i], macro_edges[i], writes, bist_accesses, windows,
               test_edges[i], resets);
    $display("read_repeat: %0d cycles, %0d cycles with bist_fail expected high", cycle, bist_fails_seen);
    $display("read_repeat: %0d test-mode edges with a held match", test_matches);
    if (errors != 0)
      $display("BENCH FAIL: %0d errors, the first at %s", errors, first_error);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
