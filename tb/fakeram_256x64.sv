// Simulation model of fakeram_256x64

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

endmodule
