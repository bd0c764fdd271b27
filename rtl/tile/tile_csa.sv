// ===========================================================================
// tile_csa.sv : carry-save 3:2 vector compressor
// ===========================================================================

module tile_csa #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] in_a,
  input  logic [WIDTH-1:0] in_b,
  input  logic [WIDTH-1:0] in_c,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-2:0] majority;

  assign sum = in_a ^ in_b ^ in_c;

  // Carry out of the top bit is dropped, rows are taken modulo 2^WIDTH
  assign majority = (in_a[WIDTH-2:0] & in_b[WIDTH-2:0])
                  | (in_a[WIDTH-2:0] & in_c[WIDTH-2:0])
                  | (in_b[WIDTH-2:0] & in_c[WIDTH-2:0]);
  assign carry    = {majority, 1'b0};

endmodule
