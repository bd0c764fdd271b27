// ===========================================================================
// reset_sync.sv : two-flop synchronizer of an active-low reset
// ===========================================================================

module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n_early,
  output logic reset_n
);

  // Both assertion and release pass the two flops, so the output is a plain
  // synchronous reset. The first stage is brought out for logic that must
  // tell the first cycle after release from a long reset.
  always_ff @(posedge clk) begin
    reset_n_early <= reset_n_in;
    reset_n       <= reset_n_early;
  end

endmodule
