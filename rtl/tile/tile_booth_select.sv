// ===========================================================================
// tile_booth_select.sv : radix-4 Booth digit and partial product
// ===========================================================================

module tile_booth_select #(
  parameter int WIDTH  = 10,
  parameter bit SIGNED = 1'b0,
  parameter bit NEGATE = 1'b0
) (
  input  logic [2:0]       digit,
  input  logic [WIDTH-1:0] multiplicand,
  output logic [WIDTH:0]   row,
  output logic             negative
);

  logic           one;
  logic           two;
  logic           extension;
  logic [WIDTH:0] magnitude;

  // Digit bits are multiplier bits 2k+1, 2k and 2k-1
  assign one      = digit[1] ^ digit[0];
  assign two      = (digit[2] ^ digit[1]) & ~one;
  assign negative = digit[2] ^ NEGATE;

  // A zero digit may come out negative, the inverted row plus one is still zero
  assign extension = SIGNED & multiplicand[WIDTH-1];
  assign magnitude = ({(WIDTH+1){one}} & {extension, multiplicand})
                   | ({(WIDTH+1){two}} & {multiplicand, 1'b0});
  assign row       = magnitude ^ {(WIDTH+1){negative}};

endmodule
