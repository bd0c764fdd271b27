// ===========================================================================
// unknown_cell.v : new netlist with a cell no library defines
// ===========================================================================

// A deliberate bad input of eco_diff.py, given as --new. The tool must
// stop because no Liberty gives the function of the made-up cell.
module lagoon_ddc (clk, hrdata);
  input clk;
  output [31:0] hrdata;
  wire spare;

  NOTACELLx1_ASAP7_75t_R spare_gate (
    .A(clk),
    .Y(spare)
  );
  BUFx2_ASAP7_75t_R out_buffer (
    .A(spare),
    .Y(hrdata[0])
  );
endmodule
