// Behavioural model of the 128 x 64 single-port SRAM macro.

// UPSETS
// A bench flips a stored bit through this package, since it may not name instances inside the
// design. Every instance whose path holds scope flips the bit and counts itself in taken.
package fakeram7_128x64_upset;
  string scope = "";
  int address = 0;
  int position = 0;
  int taken = 0;
  event request;

  function automatic bit in_scope(string path);
    if (scope.len() == 0)
      return 1;
    for (int k = 0; k + scope.len() <= path.len(); k++)
      if (path.substr(k, k + scope.len() - 1) == scope)
        return 1;
    return 0;
  endfunction
endpackage

module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [128];

  // The upset below also writes the array, so this port is a plain always rather than always_ff
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end
  end

  // UPSET
  always @(fakeram7_128x64_upset::request) begin
    if (fakeram7_128x64_upset::in_scope($sformatf("%m"))) begin
      memory[fakeram7_128x64_upset::address][fakeram7_128x64_upset::position] <=
        ~memory[fakeram7_128x64_upset::address][fakeram7_128x64_upset::position];
      fakeram7_128x64_upset::taken++;
    end
  end

endmodule
