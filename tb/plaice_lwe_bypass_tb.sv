// Scan test-mode checks around the top-level testbench

// Check one macro model's chip enable in test mode, and its contents after March C-
module plaice_lwe_macro_check (
  input logic        clk,
  input logic        ce_in,
  input logic        faulty,
  input logic [63:0] mem [0:255]
);

  logic done_seen = 1'b0;

  initial
    plaice_lwe_bypass_tb.macro_checks++;

  always @(posedge clk) begin
    if (plaice_lwe_bypass_tb.bench.test_mode) begin
      plaice_lwe_bypass_tb.macro_edges++;
      if (ce_in !== 1'b0)
        plaice_lwe_bypass_tb.bench.fail_once(23, $sformatf("%m: macro enabled in test mode (ce_in %b)", ce_in));
    end
  end

  // Check that a run on a sound macro outside test mode leaves every word at zero, the last pattern of March C-.
  // Sample on the core clock, because a gated macro gets no edge after BIST and its array holds without one.
  always @(posedge plaice_lwe_bypass_tb.bench.clk_core) begin
    if (plaice_lwe_bypass_tb.bench.bist_done && !done_seen && !plaice_lwe_bypass_tb.bench.test_mode && !faulty) begin
      plaice_lwe_bypass_tb.march_checks++;
      for (int a = 0; a < 256; a++)
        if (mem[a] !== 64'h0) begin
          plaice_lwe_bypass_tb.bench.fail_once(25, $sformatf("%m: word %0d holds %h after March C-, expected 0", a,
                                                             mem[a]));
          break;
        end
    end
    done_seen = plaice_lwe_bypass_tb.bench.bist_done;
  end

endmodule

// Check one wrapper's read data against the bypass fold of its last request
module plaice_lwe_wrapper_check (
  input logic        clk,
  input logic        ce_request,
  input logic        we,
  input logic [7:0]  addr,
  input logic [63:0] wdata,
  input logic [63:0] rdata
);

  logic [63:0] expected;
  bit          armed = 1'b0;
  int          reads = 0;
  int          writes = 0;

  initial
    plaice_lwe_bypass_tb.wrapper_checks++;

  // Compare from the second edge in test mode on, because the first shows a word captured before it
  always @(posedge clk) begin
    if (plaice_lwe_bypass_tb.bench.test_mode) begin
      if (armed) begin
        plaice_lwe_bypass_tb.words_checked++;
        if (rdata !== expected)
          plaice_lwe_bypass_tb.bench.fail_once(24, $sformatf("%m: rdata %h in test mode, expected the bypass word %h",
                                                             rdata, expected));
      end
      if (ce_request === 1'b1 && we === 1'b1)
        writes++;
      else if (ce_request === 1'b1)
        reads++;
    end
    expected = wdata;
    expected[7:0] = wdata[7:0] ^ addr;
    expected[8] = wdata[8] ^ ce_request;
    expected[9] = wdata[9] ^ we;
    armed = plaice_lwe_bypass_tb.bench.test_mode;
  end

  // Require a read and a write in every test-mode window, so that no check is empty
  always @(negedge plaice_lwe_bypass_tb.bench.test_mode) begin
    if (reads == 0 || writes == 0)
      plaice_lwe_bypass_tb.bench.fail($sformatf("%m: %0d reads and %0d writes in test mode, expected both", reads,
                                                writes));
    plaice_lwe_bypass_tb.reads += reads;
    plaice_lwe_bypass_tb.writes += writes;
    reads = 0;
    writes = 0;
  end

endmodule

module plaice_lwe_bypass_tb;

  localparam int MACROS = 16;

  plaice_lwe_tb bench ();

  int macro_checks = 0;
  int wrapper_checks = 0;
  int macro_edges = 0;
  int words_checked = 0;
  int reads = 0;
  int writes = 0;
  int windows = 0;
  int march_checks = 0;

  // Report each test-mode window after the wrapper checks have added up their requests
  always @(negedge bench.test_mode) begin
    #0;
    windows++;
    if (macro_checks != MACROS)
      bench.fail($sformatf("%0d macro models checked, expected %0d", macro_checks, MACROS));
    if (macro_edges == 0)
      bench.fail("no macro was checked in test mode");
    if (wrapper_checks == MACROS) begin
      bench.note($sformatf("test mode left: %0d macro edges, %0d bypass words, %0d reads and %0d writes checked",
                           macro_edges, words_checked, reads, writes));
      if (words_checked == 0)
        bench.fail("no bypass word was checked in test mode");
    end else if (wrapper_checks == 0) begin
      bench.note($sformatf("test mode left: %0d macro edges checked, and no bypass word, as this build has no wrappers",
                           macro_edges));
    end else begin
      bench.fail($sformatf("%0d wrappers checked, expected %0d", wrapper_checks, MACROS));
    end
    macro_edges = 0;
    words_checked = 0;
    reads = 0;
    writes = 0;
  end

  // Report the contents check after each run outside test mode
  always @(posedge bench.bist_done) begin
    if (!bench.test_mode) begin
      repeat (2)
        @(posedge bench.clk_core);
      bench.note($sformatf("%0d macros checked for all-zero words after March C-", march_checks));
    end
  end

  // Fail a run whose checks found nothing to check
  final begin
    if (windows == 0)
      $display("BENCH FAIL: no test-mode window was checked");
    if (bench.test_name == "bist_test_mode" && march_checks != MACROS)
      $display("BENCH FAIL: %0d macros checked after March C- outside test mode, expected %0d", march_checks, MACROS);
  end

endmodule

// Attach the checks by module, so that a netlist that keeps the macros but flattens the wrappers still builds.
// These are the only names inside the design that a bench uses.
bind fakeram_256x64 plaice_lwe_macro_check u_macro_check (
  .clk    (clk),
  .ce_in  (ce_in),
  .faulty (faulty),
  .mem    (mem)
);

bind lwe_sram_256x64 plaice_lwe_wrapper_check u_wrapper_check (
  .clk        (clk),
  .ce_request (ce_request),
  .we         (macro_we),
  .addr       (macro_addr),
  .wdata      (macro_wdata),
  .rdata      (rdata)
);
