// ===========================================================================
// tile_window.sv : window columns, settings and operand registers
// ===========================================================================

module tile_window
  import ddc_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            col_load,
  input  logic                            col_first,
  input  logic                            col_eval,
  input  logic                            col_repl,
  input  logic                            col_block_start,
  input  logic                            col_line_start,
  input  logic                            col_swath_start,
  input  logic                            col_clear,
  input  logic [PIX_W-1:0]                col_ref_top,
  input  logic [PIX_W-1:0]                col_ref_mid,
  input  logic [PIX_W-1:0]                col_ref_bot,
  input  logic [PIX_W-1:0]                col_meas,
  input  logic [3:0]                      cfg_step,
  input  logic                            cfg_adapt,
  input  logic [7:0]                      cfg_grad_gain,
  input  logic [7:0]                      cfg_thresh,

  input  logic                            running_set,
  output logic                            column_swap,
  output logic                            column_clear,

  output logic                            operand_valid,
  output logic [2:0][2:0][PIX_W-1:0]      operand_window,
  output logic [TAPS-1:0][PIX_W-1:0]      operand_tap,
  output logic [PIX_W-1:0]                operand_meas,
  output logic                            operand_set,
  output logic                            operand_line_start,
  output logic                            operand_swath_start,
  output logic [3:0]                      operand_step,
  output logic                            operand_adapt,
  output logic [7:0]                      operand_gain,
  output logic [7:0]                      operand_thresh
);

  // Tap offsets as window row and column, 0 is top or left
  localparam int TAP_ROW [9] = '{1, 1, 1, 0, 2, 0, 0, 2, 2};
  localparam int TAP_COL [9] = '{1, 0, 2, 1, 1, 0, 2, 0, 2};

  // ===========================================================================
  // Column register
  // ===========================================================================

  logic                  column_load;
  logic                  column_first;
  logic                  column_eval;
  logic                  column_repl;
  logic                  column_block_start;
  logic                  column_line_start;
  logic                  column_swath_start;
  logic                  column_clock;
  logic [2:0][PIX_W-1:0] column_ref;
  logic [PIX_W-1:0]      column_meas;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_load        <= 1'b0;
      column_first       <= 1'b0;
      column_eval        <= 1'b0;
      column_repl        <= 1'b0;
      column_block_start <= 1'b0;
      column_line_start  <= 1'b0;
      column_swath_start <= 1'b0;
      column_clear       <= 1'b0;
    end else begin
      column_load        <= col_load;
      column_first       <= col_first;
      column_eval        <= col_eval;
      column_repl        <= col_repl;
      column_block_start <= col_block_start;
      column_line_start  <= col_line_start;
      column_swath_start <= col_swath_start;
      column_clear       <= col_clear;
    end
  end

  clock_gate u_gate_column (
    .clk         (clk),
    .enable      (col_load),
    .test_enable (scan_en),
    .gated_clk   (column_clock)
  );

  always_ff @(posedge column_clock) begin
    column_ref[0] <= col_ref_top;
    column_ref[1] <= col_ref_mid;
    column_ref[2] <= col_ref_bot;
    column_meas   <= col_meas;
  end

  assign column_swap = column_eval & column_block_start;

  // ===========================================================================
  // Settings
  // ===========================================================================

  logic [3:0] setting_step;
  logic       setting_adapt;
  logic [7:0] setting_gain;
  logic [7:0] setting_thresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setting_step   <= '0;
      setting_adapt  <= 1'b0;
      setting_gain   <= '0;
      setting_thresh <= '0;
    end else if (col_eval && col_swath_start) begin
      setting_step   <= cfg_step;
      setting_adapt  <= cfg_adapt;
      setting_gain   <= cfg_grad_gain;
      setting_thresh <= cfg_thresh;
    end
  end

  // ===========================================================================
  // Left and centre columns
  // ===========================================================================

  logic [2:0][PIX_W-1:0] left_ref;
  logic [2:0][PIX_W-1:0] centre_ref;
  logic [PIX_W-1:0]      centre_meas;
  logic                  window_clock;

  clock_gate u_gate_window (
    .clk         (clk),
    .enable      (column_load),
    .test_enable (scan_en),
    .gated_clk   (window_clock)
  );

  // Column 0 fills left and centre so that it is replicated to the left
  always_ff @(posedge window_clock) begin
    for (int row = 0; row < 3; row++) begin
      left_ref[row]   <= column_first ? column_ref[row] : centre_ref[row];
      centre_ref[row] <= column_ref[row];
    end
    centre_meas <= column_meas;
  end

  // ===========================================================================
  // Operand registers
  // ===========================================================================

  logic operand_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= column_eval;
    end
  end

  clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (column_eval),
    .test_enable (scan_en),
    .gated_clk   (operand_clock)
  );

  // The window is read before the column of the same cycle shifts in. The
  // operand register drives the partial products and is kept as one register,
  // placement clones it.
  always_ff @(posedge operand_clock) begin
    for (int row = 0; row < 3; row++) begin
      operand_window[row][0] <= left_ref[row];
      operand_window[row][1] <= centre_ref[row];
      operand_window[row][2] <= column_repl ? centre_ref[row] : column_ref[row];
    end
    operand_meas        <= centre_meas;
    operand_set         <= running_set ^ column_block_start;
    operand_line_start  <= column_line_start;
    operand_swath_start <= column_swath_start;
    operand_step        <= setting_step;
    operand_adapt       <= setting_adapt;
    operand_gain        <= setting_gain;
    operand_thresh      <= setting_thresh;
  end

  for (genvar tap = 0; tap < TAPS; tap++) begin : gen_tap
    assign operand_tap[tap] = operand_window[TAP_ROW[tap]][TAP_COL[tap]];
  end

endmodule
