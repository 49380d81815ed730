// Simulation model of fakeram_256x64

// Read counts of every instance, in a package because the testbench may not
// reach into the design. The testbench switches the count on in functional
// operation and prints it at the end of a run.
package fakeram_256x64_reads;

  bit    counting = 1'b0;
  string names [$];
  int    reads [$];
  int    next_reads [$];
  int    next_read_changes [$];
  int    next_write_changes [$];

  function automatic int enroll(string path);
    names.push_back(path);
    reads.push_back(0);
    next_reads.push_back(0);
    next_read_changes.push_back(0);
    next_write_changes.push_back(0);
    return names.size() - 1;
  endfunction

endpackage

// Access rules of the macro pins, in a package for the same reason. The
// testbench describes each coming core edge between edges, every instance
// judges its own clock edges against that, and the testbench reports the
// faults and counts at the end of a run.
package fakeram_256x64_access;

  // Rules of the coming core edge
  bit    armed = 1'b0;
  bit    reset_seen = 1'b0;
  int    edge_number = 0;
  bit    test_edge = 1'b0;
  bit    units_in_reset = 1'b0;
  bit    bist_entry = 1'b0;
  bit    reset_entry = 1'b0;
  bit    clears_hold = 1'b0;

  // History of the core reset pin, bit k set where it was low at edge N - k
  logic [15:0] pin_low = '0;
  bit    bist_open = 1'b0;
  bit    done_seen = 1'b0;
  int    cleared_edge = -1;

  // Run counts
  int    test_edges = 0;
  int    resets = 0;
  int    bist_runs = 0;
  int    entry_accesses = 0;
  int    idle_edges = 0;
  int    reset_accesses = 0;
  int    test_accesses = 0;
  int    repeated_reads = 0;

  // Each instance
  string names [$];
  bit    holds [$];
  int    accesses [$];
  int    compared [$];
  int    test_mode_edges [$];
  bit    last_read [$];
  logic [7:0] last_addr [$];
  int    last_edge [$];
  string faults [$];

  function automatic bit has_part(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  // Reference banks and coefficient copies hold their last read
  function automatic int enroll(string path);
    names.push_back(path);
    holds.push_back(has_part(path, "u_ref_tile") || has_part(path, "u_coef_store"));
    accesses.push_back(0);
    compared.push_back(0);
    test_mode_edges.push_back(0);
    last_read.push_back(1'b0);
    last_addr.push_back('0);
    last_edge.push_back(-1);
    faults.push_back("");
    return names.size() - 1;
  endfunction

  function automatic void record(int index, string text);
    if (faults[index] == "")
      faults[index] = $sformatf("%s on core edge %0d: %s", names[index], edge_number, text);
  endfunction

  // Describe the coming core edge from the pins that the testbench drives. The
  // core units act on a reset 6 edges after the pin is sampled low and run
  // again 6 edges after it is sampled high. A request is registered in its unit,
  // and a March C- operation also in the collar, so the last request before a
  // reset reaches the macro on edge 7 and the last operation on edge 8.
  function automatic void plan_edge(int number, bit checks_on, bit reset_n, bit test_mode, bit bist_window,
                                    bit bist_done);
    if (clears_hold)
      cleared_edge = edge_number;
    if (armed && test_edge)
      test_edges++;

    // A run makes its last access two edges before bist_done rises, and a read
    // there leaves no hold behind
    if (armed && bist_done === 1'b1 && !done_seen) begin
      bist_runs++;
      if (cleared_edge < number - 3)
        cleared_edge = number - 3;
    end
    done_seen = bist_done === 1'b1;

    if (reset_n === 1'b1) begin
      armed = armed || (checks_on && reset_seen);
      bist_open = bist_window;
    end else begin
      reset_seen = 1'b1;
      if (armed && !pin_low[0])
        resets++;
    end
    pin_low = {pin_low[14:0], reset_n !== 1'b1};

    edge_number = number;
    test_edge = test_mode === 1'b1;
    units_in_reset = pin_low[7];
    reset_entry = pin_low[6] && !pin_low[7];
    bist_entry = pin_low[7] && !pin_low[8] && bist_open;
    clears_hold = pin_low[6] || test_edge;
  endfunction

  // Judge one clock edge of an instance
  function automatic void judge(int index, logic ce, logic we, logic [7:0] addr);
    if (test_edge) begin
      test_mode_edges[index]++;
      if (ce !== 1'b0) begin
        test_accesses++;
        record(index, $sformatf("ce_in %b in test mode", ce));
      end
      return;
    end
    if (ce !== 1'b1) begin
      idle_edges++;
      record(index, $sformatf("clock edge with ce_in %b", ce));
      return;
    end

    accesses[index]++;
    if (units_in_reset && !bist_entry) begin
      reset_accesses++;
      record(index, "accessed while the core units are in reset");
    end else if (reset_entry || bist_entry) begin
      entry_accesses++;
    end

    // A read of the word still at the output must not reach the macro
    if (holds[index] && we === 1'b0 && last_read[index] && last_edge[index] > cleared_edge) begin
      compared[index]++;
      if (addr === last_addr[index]) begin
        repeated_reads++;
        record(index, $sformatf("read of address 0x%02h repeats the read of edge %0d", addr, last_edge[index]));
      end
    end
    last_read[index] = we === 1'b0;
    last_addr[index] = addr;
    last_edge[index] = edge_number;
  endfunction

  // Print the counts and return the faults of the run
  function automatic void close_run(output string lines [$]);
    int total;
    int fewest;
    int reads;
    int holding;
    string line;
    lines.delete();
    total = 0;
    fewest = -1;
    reads = 0;
    holding = 0;
    foreach (names[i]) begin
      total += accesses[i];
      reads += compared[i];
      holding += holds[i];
      if (fewest < 0 || accesses[i] < fewest)
        fewest = accesses[i];
      if (faults[i] != "")
        lines.push_back(faults[i]);
      else if (test_mode_edges[i] != test_edges)
        lines.push_back($sformatf("%s saw %0d clock edges in test mode, expected one on each of %0d core edges",
                                  names[i], test_mode_edges[i], test_edges));
    end

    // A check that judged nothing fails
    if (total == 0)
      lines.push_back($sformatf("the access check judged no access of %0d macro models", names.size()));
    if (holding == 0)
      lines.push_back($sformatf("no reference bank or coefficient copy among %0d macro models", names.size()));
    line = $sformatf("macro_access: %0d macros, %0d with the read hold; %0d accesses (fewest %0d), ", names.size(),
                     holding, total, fewest);
    line = {line, $sformatf("%0d reads compared with a held read, %0d accesses on edge 7 or 8 of %0d core resets, ",
                            reads, entry_accesses, resets)};
    line = {line, $sformatf("%0d BIST runs, %0d test-mode edges; faults: %0d idle edges, %0d in reset, ", bist_runs,
                            test_edges, idle_edges, reset_accesses)};
    $display("%s%0d in test mode, %0d repeated reads", line, test_accesses, repeated_reads);
  endfunction

endpackage

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [0:255];
  logic        faulty;
  string       fault_path;

  // Mark this instance faulty when +sram_fault=TEXT names part of its path.
  // A faulty macro holds bit 5 of every word at 1, which March C- must find.
  function automatic bit path_has(string path, string part);
    if (part.len() == 0 || part.len() > path.len())
      return 0;
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  initial begin
    faulty = 0;
    if ($value$plusargs("sram_fault=%s", fault_path))
      faulty = path_has($sformatf("%m"), fault_path);
  end

  // Read the old word on every enabled cycle, as the kit's model does; a write returns the old word too
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= faulty ? (wd_in | 64'h20) : wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

  // Count the accesses on the core edge right after a read. A read of another
  // word or a write there changes the output, and a consumer that samples it a
  // cycle late then takes the wrong word. The gated clock has edges only on
  // accesses, so the gap from the read is measured against the core period.
  int          counter_index;
  real         period_ns = 0.943;
  realtime     read_time = -1.0;
  logic [7:0]  read_addr = '0;
  logic [63:0] read_word = '0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    counter_index = fakeram_256x64_reads::enroll($sformatf("%m"));
  end

  always @(posedge clk) begin
    bit next_edge;
    if (ce_in === 1'b1 && fakeram_256x64_reads::counting) begin
      next_edge = read_time >= 0.0 && $realtime - read_time < 1.5 * period_ns;
      if (next_edge && we_in === 1'b0 && addr_in !== read_addr) begin
        fakeram_256x64_reads::next_reads[counter_index]++;
        if (mem[addr_in] !== read_word)
          fakeram_256x64_reads::next_read_changes[counter_index]++;
      end
      if (next_edge && we_in === 1'b1 && mem[addr_in] !== read_word)
        fakeram_256x64_reads::next_write_changes[counter_index]++;
      if (we_in === 1'b0)
        fakeram_256x64_reads::reads[counter_index]++;
      read_time = we_in === 1'b0 ? $realtime : -1.0;
      read_addr = addr_in;
      read_word = mem[addr_in];
    end else if (ce_in === 1'b1) begin
      read_time = -1.0;
    end
  end

  // Judge each clock edge against the access rules of its core edge
  int access_index;

  initial
    access_index = fakeram_256x64_access::enroll($sformatf("%m"));

  always @(posedge clk)
    if (fakeram_256x64_access::armed)
      fakeram_256x64_access::judge(access_index, ce_in, we_in, addr_in);

endmodule
