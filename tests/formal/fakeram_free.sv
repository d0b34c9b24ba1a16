// Twiddle SRAM with free read data, for the proofs about the lane's survivors
module fakeram_256x64 (
  output logic [63:0] rd_out,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
  // verilator lint_on UNUSEDSIGNAL
);

  // Left undriven here, so that the prover chooses it in every cycle, or driven from a proof's inputs
  wire [63:0] read_word;

  assign rd_out = read_word;

endmodule
