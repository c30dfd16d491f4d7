// Behavioural model of the 256 x 128 SRAM macro for simulation.

// ACCESS TRACE
// Every access is queued with the instance name, so the testbench can check the read schedule without a
// reference into the design. The package stays in this file because some builds read the model without
// the testbench.
package fakeram_trace;
  // Parallel queues rather than a queue of structs, which Icarus Verilog does not support.
  string names [$];
  bit writes [$];
  int addresses [$];

  function automatic void trace_access(string name, bit write, logic [7:0] address);
    names.push_back(name);
    writes.push_back(write);
    addresses.push_back(address);
  endfunction
endpackage

module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);
  // Icarus Verilog takes a package function only through an import.
  import fakeram_trace::*;

  reg [127:0] memory [0:255];

  // The kit model ORs a write into the old word and drives X when ce_in is low.
  // This one writes the word and keeps rd_out, and a write returns the old word.
  always @(posedge clk) begin
    if (ce_in) begin
      trace_access($sformatf("%m"), we_in, addr_in);
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
  end

endmodule
