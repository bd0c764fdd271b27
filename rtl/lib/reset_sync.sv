// ===========================================================================
// reset_sync.sv : two-flop synchronizer of an active-low reset
// ===========================================================================

module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n
);

  logic first_stage;

  // Both assertion and release pass the two flops
  always_ff @(posedge clk) begin
    first_stage <= reset_n_in;
    reset_n     <= first_stage;
  end

endmodule
