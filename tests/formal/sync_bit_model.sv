// Bit synchronizer with a metastable first stage

module sync_bit #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic d,
  output logic q
);

  // A bit that changes near the clock may settle either way, so the first
  // flop takes the input at this edge or at the last one, chosen freely for
  // every bit and edge. The chain is rtl/sync_bit.sv, renamed by the script.
  (* anyseq *) logic late;
  logic d_last;

  // Remember the input at the last edge
  always_ff @(posedge clk)
    d_last <= d;

  // Feed the chain the new or the previous input
  sync_chain #(.STAGES(STAGES)) u_chain (
    .clk (clk),
    .d   (late ? d_last : d),
    .q   (q)
  );

endmodule
