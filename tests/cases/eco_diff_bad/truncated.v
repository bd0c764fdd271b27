// ===========================================================================
// truncated.v : new netlist cut off inside an instance
// ===========================================================================

// A deliberate bad input of eco_diff.py, given as --new. The tool must
// stop on the parse error rather than compare what was read.
module lagoon_ddc (clk, hrdata);
  input clk;
  output [31:0] hrdata;

  BUFx2_ASAP7_75t_R out_buffer (
    .A(clk),
    .Y(hrdata[0]
