// ===========================================================================
// tile_detector.sv : gradient, running mean, threshold and record
// ===========================================================================

module tile_detector
  import ddc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         column_clear,

  input  logic                         operand_valid,
  input  logic [2:0][2:0][PIX_W-1:0]   operand_window,
  input  logic [7:0]                   operand_gain,
  input  logic [7:0]                   operand_thresh,
  input  logic                         operand_line_start,
  input  logic                         operand_swath_start,

  input  logic                         f1_valid,
  input  logic                         f2_valid,
  input  logic                         residual_valid,
  input  logic [RES_W-1:0]             residual,

  output logic                         det_valid,
  output logic [DET_W-1:0]             det_data
);

  localparam int GRAD_W    = PIX_W + 3;
  localparam int MEAN_W    = 16;
  localparam int LIMIT_W   = 32;
  localparam int NOISE_W   = 22;
  localparam int LOW_W     = 10;
  localparam int COMPARE_W = LIMIT_W;

  logic [MEAN_W-1:0] mean;
  logic [MEAN_W-1:0] mean_lag;

  // ===========================================================================
  // D1: Sobel sums and threshold-gain product
  // ===========================================================================

  logic [1:0][2:0][GRAD_W-1:0] sobel_rows;
  logic [1:0][3:0][GRAD_W-1:0] sobel_level;
  logic [1:0][1:0][GRAD_W-1:0] sobel_sum;
  logic [7:0][15:0]            scale_rows;
  logic [1:0][15:0]            scale_sum;
  logic                        d1_clock;
  logic [GRAD_W-1:0]           d1_gradient_x;
  logic [GRAD_W-1:0]           d1_gradient_y;
  logic [1:0][15:0]            d1_scale;
  logic [7:0]                  d1_gain;
  logic [7:0]                  d1_thresh;
  logic                        d1_line_start;
  logic                        d1_swath_start;

  function automatic logic [GRAD_W-1:0] widen(logic [PIX_W-1:0] pixel, int shift);
    return GRAD_W'(pixel) << shift;
  endfunction

  // Sobel sums gx (index 0) and gy (index 1), each as three added and three
  // subtracted terms. A subtracted term enters inverted, and its plus-one
  // goes into a free low bit: bit 0 of the doubled term and of both carry
  // rows of the first level.
  for (genvar axis = 0; axis < 2; axis++) begin : gen_sobel
    logic [2:0][PIX_W-1:0] added;
    logic [2:0][PIX_W-1:0] subtracted;
    logic [GRAD_W-1:0]     carry_added;
    logic [GRAD_W-1:0]     carry_subtracted;

    if (axis == 0) begin : gen_x
      assign added      = {operand_window[2][2], operand_window[1][2], operand_window[0][2]};
      assign subtracted = {operand_window[2][0], operand_window[1][0], operand_window[0][0]};
    end else begin : gen_y
      assign added      = {operand_window[2][2], operand_window[2][1], operand_window[2][0]};
      assign subtracted = {operand_window[0][2], operand_window[0][1], operand_window[0][0]};
    end

    assign sobel_rows[axis][0] = widen(added[0], 0);
    assign sobel_rows[axis][1] = widen(added[1], 1) | GRAD_W'(1);
    assign sobel_rows[axis][2] = widen(added[2], 0);

    tile_csa #(
      .WIDTH (GRAD_W)
    ) u_csa_added (
      .in_a  (sobel_rows[axis][0]),
      .in_b  (sobel_rows[axis][1]),
      .in_c  (sobel_rows[axis][2]),
      .sum   (sobel_level[axis][0]),
      .carry (carry_added)
    );

    tile_csa #(
      .WIDTH (GRAD_W)
    ) u_csa_subtracted (
      .in_a  (~widen(subtracted[0], 0)),
      .in_b  (~widen(subtracted[1], 1)),
      .in_c  (~widen(subtracted[2], 0)),
      .sum   (sobel_level[axis][2]),
      .carry (carry_subtracted)
    );

    assign sobel_level[axis][1] = carry_added | GRAD_W'(1);
    assign sobel_level[axis][3] = carry_subtracted | GRAD_W'(1);

    tile_csa_tree #(
      .WIDTH    (GRAD_W),
      .ROWS     (4),
      .ROWS_OUT (2)
    ) u_tree (
      .rows_in  (sobel_level[axis]),
      .rows_out (sobel_sum[axis])
    );
  end

  // T * G, so that the compare needs no second product of the gradient. It
  // is not needed before D3 and leaves D1 in carry-save form.
  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      scale_rows[bit_index] = operand_thresh[bit_index] ? (16'(operand_gain) << bit_index) : '0;
    end
  end

  tile_csa_tree #(
    .WIDTH    (16),
    .ROWS     (8),
    .ROWS_OUT (2)
  ) u_tree_scale (
    .rows_in  (scale_rows),
    .rows_out (scale_sum)
  );

  clock_gate u_gate_d1 (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (d1_clock)
  );

  always_ff @(posedge d1_clock) begin
    d1_gradient_x  <= sobel_sum[0][0] + sobel_sum[0][1];
    d1_gradient_y  <= sobel_sum[1][0] + sobel_sum[1][1];
    d1_scale       <= scale_sum;
    d1_gain        <= operand_gain;
    d1_thresh      <= operand_thresh;
    d1_line_start  <= operand_line_start;
    d1_swath_start <= operand_swath_start;
  end

  // ===========================================================================
  // D2: gradient magnitude and T * G
  // ===========================================================================

  logic                    sign_x;
  logic                    sign_y;
  logic [3:0][GRAD_W-1:0]  magnitude_rows;
  logic [1:0][GRAD_W-1:0]  magnitude_sum;
  logic                    d2_clock;
  logic [GRAD_W-1:0]       d2_gradient;
  logic [15:0]             d2_scale;
  logic [7:0]              d2_gain;
  logic [7:0]              d2_thresh;
  logic                    d2_line_start;
  logic                    d2_swath_start;

  assign sign_x = d1_gradient_x[GRAD_W-1];
  assign sign_y = d1_gradient_y[GRAD_W-1];

  assign magnitude_rows[0] = d1_gradient_x ^ {GRAD_W{sign_x}};
  assign magnitude_rows[1] = d1_gradient_y ^ {GRAD_W{sign_y}};
  assign magnitude_rows[2] = GRAD_W'(sign_x);
  assign magnitude_rows[3] = GRAD_W'(sign_y);

  tile_csa_tree #(
    .WIDTH    (GRAD_W),
    .ROWS     (4),
    .ROWS_OUT (2)
  ) u_tree_magnitude (
    .rows_in  (magnitude_rows),
    .rows_out (magnitude_sum)
  );

  clock_gate u_gate_d2 (
    .clk         (clk),
    .enable      (f1_valid),
    .test_enable (scan_en),
    .gated_clk   (d2_clock)
  );

  always_ff @(posedge d2_clock) begin
    d2_gradient    <= magnitude_sum[0] + magnitude_sum[1];
    d2_scale       <= d1_scale[0] + d1_scale[1];
    d2_gain        <= d1_gain;
    d2_thresh      <= d1_thresh;
    d2_line_start  <= d1_line_start;
    d2_swath_start <= d1_swath_start;
  end

  // ===========================================================================
  // D3: threshold and noise products
  // ===========================================================================

  // With u = G * g, the compare 256 |r| > T * (M + floor(u / 4)) is taken as
  // 1024 |r| + T * (u mod 4) > T * G * g + 4 * T * M, which is exact.

  localparam int SCALE_DIGITS  = GRAD_W / 2 + 1;
  localparam int THRESH_DIGITS = 8 / 2 + 1;
  localparam int LIMIT_ROWS    = SCALE_DIGITS + THRESH_DIGITS + 1;

  // Inverted Booth sign bits add -2^(offset + 2k + 17) per row
  function automatic logic [LIMIT_W-1:0] sign_constant(int digits, int offset);
    logic [LIMIT_W-1:0] total;
    total = '0;
    for (int digit = 0; digit < digits; digit++) begin
      total = total - (LIMIT_W'(1) << (offset + 2*digit + 17));
    end
    return total;
  endfunction

  localparam logic [LIMIT_W-1:0] LIMIT_CONSTANT = sign_constant(SCALE_DIGITS, 0)
                                                + sign_constant(THRESH_DIGITS, 2);

  logic [MEAN_W-1:0]                  mean_select;
  logic [2*SCALE_DIGITS:0]            scale_multiplier;
  logic [2*THRESH_DIGITS:0]           thresh_multiplier;
  logic [SCALE_DIGITS-1:0][16:0]      scale_row;
  logic [SCALE_DIGITS-1:0]            scale_negative;
  logic [THRESH_DIGITS-1:0][16:0]     thresh_row;
  logic [THRESH_DIGITS-1:0]           thresh_negative;
  logic [LIMIT_ROWS-1:0][LIMIT_W-1:0] limit_rows;
  logic [1:0][LIMIT_W-1:0]            limit_next;
  logic [8:0][NOISE_W-1:0]            noise_rows;
  logic [1:0][NOISE_W-1:0]            noise_next;
  logic [1:0]                         gain_low;
  logic [LOW_W-1:0]                   low_next;
  logic                               d3_clock;
  logic [1:0][LIMIT_W-1:0]            d3_limit;
  logic [1:0][NOISE_W-1:0]            d3_noise;
  logic [LOW_W-1:0]                   d3_low;
  logic                               d3_line_start;
  logic                               d3_swath_start;

  // Mean after evaluation n-2, taken the cycle before evaluation n compares
  assign mean_select = residual_valid ? mean : mean_lag;

  // Radix-4 Booth rows of (T * G) * g and T * 4M
  assign scale_multiplier  = {(2*SCALE_DIGITS-GRAD_W)'(0), d2_gradient, 1'b0};
  assign thresh_multiplier = {(2*THRESH_DIGITS-8)'(0), d2_thresh, 1'b0};

  for (genvar digit = 0; digit < SCALE_DIGITS; digit++) begin : gen_scale
    tile_booth_select #(
      .WIDTH        (16),
      .SIGNED       (1'b0),
      .NEGATE       (1'b0)
    ) u_booth (
      .digit        (scale_multiplier[2*digit +: 3]),
      .multiplicand (d2_scale),
      .row          (scale_row[digit]),
      .negative     (scale_negative[digit])
    );
  end

  for (genvar digit = 0; digit < THRESH_DIGITS; digit++) begin : gen_thresh
    tile_booth_select #(
      .WIDTH        (MEAN_W),
      .SIGNED       (1'b0),
      .NEGATE       (1'b0)
    ) u_booth (
      .digit        (thresh_multiplier[2*digit +: 3]),
      .multiplicand (mean_select),
      .row          (thresh_row[digit]),
      .negative     (thresh_negative[digit])
    );
  end

  // The plus-ones of the top digits go into the constant row, whose bits
  // below 17 are zero
  always_comb begin
    for (int digit = 0; digit < SCALE_DIGITS; digit++) begin
      limit_rows[digit]                       = '0;
      limit_rows[digit][2*digit +: 17]        = scale_row[digit];
      limit_rows[digit][2*digit+17]           = ~scale_negative[digit];
      if (digit > 0) begin
        limit_rows[digit][2*digit-2]          = scale_negative[digit-1];
      end
    end
    for (int digit = 0; digit < THRESH_DIGITS; digit++) begin
      limit_rows[SCALE_DIGITS+digit]                  = '0;
      limit_rows[SCALE_DIGITS+digit][2*digit+2 +: 17] = thresh_row[digit];
      limit_rows[SCALE_DIGITS+digit][2*digit+19]      = ~thresh_negative[digit];
      if (digit > 0) begin
        limit_rows[SCALE_DIGITS+digit][2*digit]       = thresh_negative[digit-1];
      end
    end
    limit_rows[LIMIT_ROWS-1]                  = LIMIT_CONSTANT;
    limit_rows[LIMIT_ROWS-1][2*SCALE_DIGITS-2] = scale_negative[SCALE_DIGITS-1];
    limit_rows[LIMIT_ROWS-1][2*THRESH_DIGITS]  = thresh_negative[THRESH_DIGITS-1];
  end

  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      noise_rows[bit_index] = d2_gain[bit_index] ? (NOISE_W'(d2_gradient) << bit_index) : '0;
    end
    noise_rows[8] = NOISE_W'(mean_select) << 2;
  end

  tile_csa_tree #(
    .WIDTH    (LIMIT_W),
    .ROWS     (LIMIT_ROWS),
    .ROWS_OUT (2)
  ) u_tree_limit (
    .rows_in  (limit_rows),
    .rows_out (limit_next)
  );

  tile_csa_tree #(
    .WIDTH    (NOISE_W),
    .ROWS     (9),
    .ROWS_OUT (2)
  ) u_tree_noise (
    .rows_in  (noise_rows),
    .rows_out (noise_next)
  );

  // Low two bits of G * g
  assign gain_low[0] = d2_gain[0] & d2_gradient[0];
  assign gain_low[1] = (d2_gain[1] & d2_gradient[0]) ^ (d2_gain[0] & d2_gradient[1]);
  assign low_next    = (gain_low[0] ? LOW_W'(d2_thresh) : '0)
                     + (gain_low[1] ? LOW_W'({d2_thresh, 1'b0}) : '0);

  clock_gate u_gate_d3 (
    .clk         (clk),
    .enable      (f2_valid),
    .test_enable (scan_en),
    .gated_clk   (d3_clock)
  );

  always_ff @(posedge d3_clock) begin
    d3_limit       <= limit_next;
    d3_noise       <= noise_next;
    d3_low         <= low_next;
    d3_line_start  <= d2_line_start;
    d3_swath_start <= d2_swath_start;
  end

  // ===========================================================================
  // Compare stage
  // ===========================================================================

  logic                               residual_sign;
  logic [RES_W-1:0]                   residual_flip;
  logic [3:0][COMPARE_W-1:0]          compare_rows;
  logic [1:0][COMPARE_W-1:0]          compare_sum;
  logic                               exceeds;
  logic [NOISE_W-3:0]                 noise_total;
  logic [MEAN_W-1:0]                  noise_next_value;
  logic [3:0][MEAN_W-1:0]             mean_rows;
  logic [1:0][MEAN_W-1:0]             mean_sum;
  logic                               compare_clock;
  logic                               compare_defect;
  logic [RES_W-1:0]                   compare_residual;
  logic [MEAN_W-1:0]                  compare_noise;
  logic [8:0]                         column_count;
  logic [15:0]                        line_count;
  logic [7:0]                         swath_count;

  assign residual_sign = residual[RES_W-1];
  assign residual_flip = residual ^ {RES_W{residual_sign}};

  // 1024 |r| + low - limit - 1 >= 0 modulo 2^32, with |r| = flip + sign
  assign compare_rows[0] = COMPARE_W'({residual_flip, d3_low});
  assign compare_rows[1] = ~d3_limit[0];
  assign compare_rows[2] = ~d3_limit[1];
  assign compare_rows[3] = COMPARE_W'({residual_sign, LOW_W'(1)});

  tile_csa_tree #(
    .WIDTH    (COMPARE_W),
    .ROWS     (4),
    .ROWS_OUT (2)
  ) u_tree_compare (
    .rows_in  (compare_rows),
    .rows_out (compare_sum)
  );

  assign exceeds = ~1'((compare_sum[0] + compare_sum[1]) >> (COMPARE_W - 1));

  // noise16 = floor((4 M + G * g) / 4), clamped to 16 bits
  assign noise_total      = (NOISE_W-2)'((d3_noise[0] + d3_noise[1]) >> 2);
  assign noise_next_value = (noise_total[NOISE_W-3:MEAN_W] != '0) ? '1 : noise_total[MEAN_W-1:0];

  // M + |r| - floor(M / 16), the plus-ones of both terms as one small row.
  // The residual row is last so that it skips the first compressor level.
  assign mean_rows[0] = mean;
  assign mean_rows[1] = ~(mean >> 4);
  assign mean_rows[2] = MEAN_W'({residual_sign, ~residual_sign});
  assign mean_rows[3] = MEAN_W'(residual_flip);

  tile_csa_tree #(
    .WIDTH    (MEAN_W),
    .ROWS     (4),
    .ROWS_OUT (2)
  ) u_tree_mean (
    .rows_in  (mean_rows),
    .rows_out (mean_sum)
  );

  clock_gate u_gate_compare (
    .clk         (clk),
    .enable      (residual_valid),
    .test_enable (scan_en),
    .gated_clk   (compare_clock)
  );

  always_ff @(posedge compare_clock) begin
    compare_residual <= residual;
    compare_noise    <= noise_next_value;
  end

  // Running mean and record counters, one step per evaluation. The clear
  // acts one cycle after the pins and expects no evaluation in flight, as
  // at a start. It leaves the swath count at 255 so that the next swath is 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_defect <= 1'b0;
      mean           <= '0;
      mean_lag       <= '0;
      column_count   <= '0;
      line_count     <= '0;
      swath_count    <= '1;
    end else begin
      compare_defect <= residual_valid & exceeds;
      if (column_clear) begin
        mean        <= '0;
        mean_lag    <= '0;
        swath_count <= '1;
      end else if (residual_valid) begin
        mean     <= mean_sum[0] + mean_sum[1];
        mean_lag <= mean;
        if (d3_swath_start) begin
          column_count <= '0;
          line_count   <= '0;
          swath_count  <= swath_count + 8'd1;
        end else if (d3_line_start) begin
          column_count <= '0;
          line_count   <= line_count + 16'd1;
        end else begin
          column_count <= column_count + 9'd1;
        end
      end
    end
  end

  // ===========================================================================
  // Record register
  // ===========================================================================

  logic record_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      det_valid <= 1'b0;
    end else begin
      det_valid <= compare_defect;
    end
  end

  clock_gate u_gate_record (
    .clk         (clk),
    .enable      (compare_defect),
    .test_enable (scan_en),
    .gated_clk   (record_clock)
  );

  always_ff @(posedge record_clock) begin
    det_data <= {column_count, line_count, swath_count, compare_residual, compare_noise};
  end

endmodule
