// ===========================================================================
// tile_lms.sv : quantized error and kernel update products
// ===========================================================================

module tile_lms
  import ddc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         operand_valid,
  input  logic [TAPS-1:0][PIX_W-1:0]   operand_tap,
  input  logic                         operand_set,
  input  logic [3:0]                   operand_step,
  input  logic                         operand_adapt,

  input  logic                         f1_valid,
  input  logic                         f2_valid,
  input  logic                         residual_valid,
  input  logic [RES_W-1:0]             residual,

  output logic                         update_valid,
  output logic                         update_set,
  output logic [1:0][3:0]              update_shift,
  output logic [TAPS-1:0][COEF_W-1:0]  update_delta
);

  localparam int DIGITS   = ERR_W / 2;
  localparam int SIGN_BIT = PIX_W + 1;
  localparam int SIGN_SUM = (4**DIGITS - 1) / 3;

  typedef struct packed {
    logic [TAPS-1:0][PIX_W-1:0] pixel;
    logic                       set;
    logic [3:0]                 step;
    logic                       adapt;
  } payload_t;

  // ===========================================================================
  // Pixels delayed alongside F1, F2 and F3
  // ===========================================================================

  payload_t payload_f1;
  payload_t payload_f2;
  payload_t payload_f3;
  logic     payload_f1_clock;
  logic     payload_f2_clock;
  logic     payload_f3_clock;

  clock_gate u_gate_payload_f1 (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (payload_f1_clock)
  );

  clock_gate u_gate_payload_f2 (
    .clk         (clk),
    .enable      (f1_valid),
    .test_enable (scan_en),
    .gated_clk   (payload_f2_clock)
  );

  clock_gate u_gate_payload_f3 (
    .clk         (clk),
    .enable      (f2_valid),
    .test_enable (scan_en),
    .gated_clk   (payload_f3_clock)
  );

  always_ff @(posedge payload_f1_clock) begin
    payload_f1.pixel <= operand_tap;
    payload_f1.set   <= operand_set;
    payload_f1.step  <= operand_step;
    payload_f1.adapt <= operand_adapt;
  end

  always_ff @(posedge payload_f2_clock) begin
    payload_f2 <= payload_f1;
  end

  always_ff @(posedge payload_f3_clock) begin
    payload_f3 <= payload_f2;
  end

  // ===========================================================================
  // U1: quantized error
  // ===========================================================================

  logic                       u1_enable;
  logic                       u1_clock;
  logic                       u1_valid;
  logic [ERR_W-1:0]           error_rounded;
  logic [ERR_W-1:0]           error_next;
  logic [ERR_W-1:0]           u1_error;
  logic [TAPS-1:0][PIX_W-1:0] u1_pixel;
  logic                       u1_set;
  logic [3:0]                 u1_step;

  // e = min(floor((r + 32) / 64), 31), only r = 2016 to 2047 reaches 32
  assign error_rounded = residual[RES_W-1:RES_W-ERR_W] + ERR_W'(residual[RES_W-ERR_W-1]);
  assign error_next    = (residual[RES_W-1:RES_W-ERR_W-1] == {1'b0, {ERR_W{1'b1}}})
                       ? {1'b0, {(ERR_W-1){1'b1}}}
                       : error_rounded;

  assign u1_enable = residual_valid & payload_f3.adapt;

  clock_gate u_gate_u1 (
    .clk         (clk),
    .enable      (u1_enable),
    .test_enable (scan_en),
    .gated_clk   (u1_clock)
  );

  // The error register fans out to every update product and is kept as one
  // register, placement clones it.
  always_ff @(posedge u1_clock) begin
    u1_error <= error_next;
    u1_pixel <= payload_f3.pixel;
    u1_set   <= payload_f3.set;
    u1_step  <= payload_f3.step;
  end

  // ===========================================================================
  // U2: update products e * p to two rows
  // ===========================================================================

  // Inverted Booth sign bits add -2^(2k + 11) per row
  localparam logic [COEF_W-1:0] CONSTANT_ROW = COEF_W'(-(2**SIGN_BIT) * SIGN_SUM);

  logic                                 u2_clock;
  logic                                 u2_valid;
  logic [TAPS-1:0][1:0][COEF_W-1:0]     product_next;
  logic [TAPS-1:0][1:0][COEF_W-1:0]     u2_rows;
  logic                                 u2_set;
  logic [3:0]                           u2_step;

  for (genvar tap = 0; tap < TAPS; tap++) begin : gen_tap
    logic [DIGITS-1:0][PIX_W:0]         booth_row;
    logic [DIGITS-1:0]                  booth_negative;
    logic [DIGITS:0][COEF_W-1:0]        product_rows;

    for (genvar digit = 0; digit < DIGITS; digit++) begin : gen_digit
      logic [2:0] digit_bits;

      if (digit == 0) begin : gen_low
        assign digit_bits = {u1_error[1:0], 1'b0};
      end else begin : gen_high
        assign digit_bits = u1_error[2*digit+1:2*digit-1];
      end

      tile_booth_select #(
        .WIDTH        (PIX_W),
        .NEGATE       (1'b0)
      ) u_booth (
        .digit        (digit_bits),
        .multiplicand (u1_pixel[tap]),
        .row          (booth_row[digit]),
        .negative     (booth_negative[digit])
      );
    end

    // The plus-one of the last digit goes into the constant row
    always_comb begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        product_rows[digit]                       = '0;
        product_rows[digit][2*digit +: PIX_W+1]   = booth_row[digit];
        product_rows[digit][2*digit+SIGN_BIT]     = ~booth_negative[digit];
        if (digit > 0) begin
          product_rows[digit][2*digit-2]          = booth_negative[digit-1];
        end
      end
      product_rows[DIGITS]                        = CONSTANT_ROW;
      product_rows[DIGITS][2*DIGITS-2]            = booth_negative[DIGITS-1];
    end

    tile_csa_tree #(
      .WIDTH    (COEF_W),
      .ROWS     (DIGITS+1),
      .ROWS_OUT (2)
    ) u_tree (
      .rows_in  (product_rows),
      .rows_out (product_next[tap])
    );
  end

  clock_gate u_gate_u2 (
    .clk         (clk),
    .enable      (u1_valid),
    .test_enable (scan_en),
    .gated_clk   (u2_clock)
  );

  always_ff @(posedge u2_clock) begin
    u2_rows <= product_next;
    u2_set  <= u1_set;
    u2_step <= u1_step;
  end

  // ===========================================================================
  // U3: carry-propagate add of each product
  // ===========================================================================

  logic u3_clock;

  clock_gate u_gate_u3 (
    .clk         (clk),
    .enable      (u2_valid),
    .test_enable (scan_en),
    .gated_clk   (u3_clock)
  );

  // The step goes to K as one-hot selects of two 4:1 shift levels, so that
  // the shifter in front of the saturating add is two gates deep.
  always_ff @(posedge u3_clock) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      update_delta[tap] <= u2_rows[tap][0] + u2_rows[tap][1];
    end
    update_set      <= u2_set;
    update_shift[0] <= 4'b0001 << u2_step[1:0];
    update_shift[1] <= 4'b0001 << u2_step[3:2];
  end

  // ===========================================================================
  // Stage valid bits
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u1_valid     <= 1'b0;
      u2_valid     <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      u1_valid     <= u1_enable;
      u2_valid     <= u1_valid;
      update_valid <= u2_valid;
    end
  end

endmodule
