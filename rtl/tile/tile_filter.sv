// ===========================================================================
// tile_filter.sv : coefficient-pixel products and residual
// ===========================================================================

module tile_filter
  import ddc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         operand_valid,
  input  logic [TAPS-1:0][PIX_W-1:0]   operand_tap,
  input  logic [PIX_W-1:0]             operand_meas,
  input  logic [TAPS-1:0][COEF_W-1:0]  kernel_coef,

  output logic                         f1_valid,
  output logic                         f2_valid,
  output logic                         residual_valid,
  output logic [RES_W-1:0]             residual
);

  // Accumulator width, exact for m * 2^14 - sum(c * p) + 2^13
  localparam int ACC_W        = 30;
  localparam int FRAC_W       = 14;
  localparam int DIGITS       = PIX_W / 2 + 1;
  localparam int TOP          = DIGITS - 1;
  localparam int ROW_W        = COEF_W + 2;
  localparam int PRODUCT_ROWS = TAPS * DIGITS;

  function automatic int rows_after(int rows, int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  // Each Booth row carries an inverted sign bit, which adds -2^(2k + 17).
  // The top digit of a pixel is never negative, so the plus-one of its
  // negated row is a constant. These and the rounding term form one row.
  function automatic logic [ACC_W-1:0] constant_row();
    logic [ACC_W-1:0] total;
    total = ACC_W'(1) << (FRAC_W - 1);
    for (int tap = 0; tap < TAPS; tap++) begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        total = total - (ACC_W'(1) << (2*digit + ROW_W - 1));
      end
      total = total + (ACC_W'(1) << (2*TOP));
    end
    return total;
  endfunction

  localparam logic [ACC_W-1:0] CONSTANT_ROW = constant_row();

  // Compressor levels in F1, the rest go to F2
  localparam int F1_LEVELS = 3;
  localparam int F1_ROWS   = rows_after(PRODUCT_ROWS, F1_LEVELS);
  localparam int F2_ROWS   = F1_ROWS + 2;

  // ===========================================================================
  // F1: Booth partial products and first levels
  // ===========================================================================

  logic [TAPS-1:0][DIGITS-1:0][ROW_W-1:0]    booth_row;
  logic [TAPS-1:0][TOP-1:0]                  booth_negative;
  logic [PRODUCT_ROWS-1:0][ACC_W-1:0]        product_rows;
  logic [F1_ROWS-1:0][ACC_W-1:0]             f1_next;
  logic [F1_ROWS-1:0][ACC_W-1:0]             f1_rows;
  logic [PIX_W-1:0]                          f1_meas;
  logic                                      f1_clock;

  // Booth digits of the pixel select c or 2c, inverted, so the products
  // enter the sum already negated. Encoding the pixel rather than the
  // coefficient keeps the encoder out of the path from the kernel set mux.
  for (genvar tap = 0; tap < TAPS; tap++) begin : gen_tap
    logic [PIX_W:0]      multiplier;
    logic [COEF_W:0]     coef_wide;

    assign multiplier = {operand_tap[tap], 1'b0};
    assign coef_wide  = {kernel_coef[tap][COEF_W-1], kernel_coef[tap]};

    for (genvar digit = 0; digit < TOP; digit++) begin : gen_digit
      tile_booth_select #(
        .WIDTH        (COEF_W + 1),
        .SIGNED       (1'b1),
        .NEGATE       (1'b1)
      ) u_booth (
        .digit        (multiplier[2*digit +: 3]),
        .multiplicand (coef_wide),
        .row          (booth_row[tap][digit]),
        .negative     (booth_negative[tap][digit])
      );
    end

    // Top digit is the pixel MSB alone
    assign booth_row[tap][TOP] = ~({ROW_W{operand_tap[tap][PIX_W-1]}} & {coef_wide[COEF_W], coef_wide});
  end

  // Rows ordered by digit so that the first levels add aligned rows. The
  // plus-one of a negative row sits in the free bits below the next row.
  always_comb begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        product_rows[digit*TAPS+tap]                        = '0;
        product_rows[digit*TAPS+tap][2*digit +: ROW_W-1]    = booth_row[tap][digit][ROW_W-2:0];
        product_rows[digit*TAPS+tap][2*digit+ROW_W-1]       = ~booth_row[tap][digit][ROW_W-1];
        if (digit > 0) begin
          product_rows[digit*TAPS+tap][2*digit-2]           = booth_negative[tap][digit-1];
        end
      end
    end
  end

  tile_csa_tree #(
    .WIDTH    (ACC_W),
    .ROWS     (PRODUCT_ROWS),
    .ROWS_OUT (F1_ROWS)
  ) u_tree_f1 (
    .rows_in  (product_rows),
    .rows_out (f1_next)
  );

  clock_gate u_gate_f1 (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (f1_clock)
  );

  always_ff @(posedge f1_clock) begin
    f1_rows <= f1_next;
    f1_meas <= operand_meas;
  end

  // ===========================================================================
  // F2: tree to two rows with m and the constant row
  // ===========================================================================

  logic [F2_ROWS-1:0][ACC_W-1:0] f2_in;
  logic [1:0][ACC_W-1:0]         f2_next;
  logic [1:0][ACC_W-1:0]         f2_rows;
  logic                          f2_clock;

  assign f2_in[F1_ROWS-1:0] = f1_rows;
  assign f2_in[F1_ROWS]     = ACC_W'({f1_meas, FRAC_W'(0)});
  assign f2_in[F1_ROWS+1]   = CONSTANT_ROW;

  tile_csa_tree #(
    .WIDTH    (ACC_W),
    .ROWS     (F2_ROWS),
    .ROWS_OUT (2)
  ) u_tree_f2 (
    .rows_in  (f2_in),
    .rows_out (f2_next)
  );

  clock_gate u_gate_f2 (
    .clk         (clk),
    .enable      (f1_valid),
    .test_enable (scan_en),
    .gated_clk   (f2_clock)
  );

  always_ff @(posedge f2_clock) begin
    f2_rows <= f2_next;
  end

  // ===========================================================================
  // F3: carry-propagate add and saturation
  // ===========================================================================

  logic [ACC_W-FRAC_W-1:0] rounded;
  logic                    overflow;
  logic [RES_W-1:0]        saturated;
  logic                    f3_clock;

  assign rounded   = (ACC_W-FRAC_W)'((f2_rows[0] + f2_rows[1]) >> FRAC_W);
  assign overflow  = (rounded[ACC_W-FRAC_W-1:RES_W-1] != '0)
                   & (rounded[ACC_W-FRAC_W-1:RES_W-1] != '1);
  assign saturated = overflow ? {rounded[ACC_W-FRAC_W-1], {(RES_W-1){~rounded[ACC_W-FRAC_W-1]}}}
                              : rounded[RES_W-1:0];

  clock_gate u_gate_f3 (
    .clk         (clk),
    .enable      (f2_valid),
    .test_enable (scan_en),
    .gated_clk   (f3_clock)
  );

  always_ff @(posedge f3_clock) begin
    residual <= saturated;
  end

  // ===========================================================================
  // Stage valid bits
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f1_valid       <= 1'b0;
      f2_valid       <= 1'b0;
      residual_valid <= 1'b0;
    end else begin
      f1_valid       <= operand_valid;
      f2_valid       <= f1_valid;
      residual_valid <= f2_valid;
    end
  end

endmodule
