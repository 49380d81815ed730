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

endmodule
