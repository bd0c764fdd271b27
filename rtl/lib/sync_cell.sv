// ===========================================================================
// sync_cell.sv : two-flop bit synchronizer
// ===========================================================================

module sync_cell (
  input  logic clk,
  input  logic d,
  output logic q
);

  // No reset, so the output follows the driving domain two edges after it
  // is defined, and a reset on this side cannot drop a level in flight.
  logic metastable;

  always_ff @(posedge clk) begin
    metastable <= d;
    q          <= metastable;
  end

endmodule
