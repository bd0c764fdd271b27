// ===========================================================================
// ddc_tile.sv : Lagoon-DDC tile partition
// ===========================================================================

module ddc_tile
  import ddc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              col_load,
  input  logic              col_first,
  input  logic              col_eval,
  input  logic              col_repl,
  input  logic              col_block_start,
  input  logic              col_line_start,
  input  logic              col_swath_start,
  input  logic              col_clear,
  input  logic [PIX_W-1:0]  col_ref_top,
  input  logic [PIX_W-1:0]  col_ref_mid,
  input  logic [PIX_W-1:0]  col_ref_bot,
  input  logic [PIX_W-1:0]  col_meas,
  input  logic [3:0]        cfg_step,
  input  logic              cfg_adapt,
  input  logic [7:0]        cfg_grad_gain,
  input  logic [7:0]        cfg_thresh,
  input  logic              coef_ld_valid,
  input  logic              coef_ld_run,
  input  logic [LINK_W-1:0] coef_ld_data,
  input  logic              coef_wb_req,
  input  logic              coef_wb_run,
  output logic              coef_wb_valid,
  output logic [LINK_W-1:0] coef_wb_data,
  output logic              det_valid,
  output logic [DET_W-1:0]  det_data,
  input  logic              scan_en,
  // Scan chains are stitched after floorplan
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]        scan_out
);

  logic                         running_set;
  logic                         column_swap;
  logic                         column_clear;
  logic                         operand_valid;
  logic [2:0][2:0][PIX_W-1:0]   operand_window;
  logic [TAPS-1:0][PIX_W-1:0]   operand_tap;
  logic [PIX_W-1:0]             operand_meas;
  logic                         operand_set;
  logic                         operand_line_start;
  logic                         operand_swath_start;
  logic [3:0]                   operand_step;
  logic                         operand_adapt;
  logic [7:0]                   operand_gain;
  logic [7:0]                   operand_thresh;
  logic [TAPS-1:0][COEF_W-1:0]  kernel_coef;
  logic                         f1_valid;
  logic                         f2_valid;
  logic                         residual_valid;
  logic [RES_W-1:0]             residual;
  logic                         update_valid;
  logic                         update_set;
  logic [1:0][3:0]              update_shift;
  logic [TAPS-1:0][COEF_W-1:0]  update_delta;
  logic                         load_valid;
  logic                         load_run;
  logic [1:0]                   load_beat;
  logic [LINK_W-1:0]            load_data;
  logic                         writeback_set;
  logic [1:0]                   writeback_beat;
  logic [LINK_W-1:0]            writeback_data;

  assign scan_out = '0;

  tile_window u_window (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .col_load            (col_load),
    .col_first           (col_first),
    .col_eval            (col_eval),
    .col_repl            (col_repl),
    .col_block_start     (col_block_start),
    .col_line_start      (col_line_start),
    .col_swath_start     (col_swath_start),
    .col_clear           (col_clear),
    .col_ref_top         (col_ref_top),
    .col_ref_mid         (col_ref_mid),
    .col_ref_bot         (col_ref_bot),
    .col_meas            (col_meas),
    .cfg_step            (cfg_step),
    .cfg_adapt           (cfg_adapt),
    .cfg_grad_gain       (cfg_grad_gain),
    .cfg_thresh          (cfg_thresh),
    .running_set         (running_set),
    .column_swap         (column_swap),
    .column_clear        (column_clear),
    .operand_valid       (operand_valid),
    .operand_window      (operand_window),
    .operand_tap         (operand_tap),
    .operand_meas        (operand_meas),
    .operand_set         (operand_set),
    .operand_line_start  (operand_line_start),
    .operand_swath_start (operand_swath_start),
    .operand_step        (operand_step),
    .operand_adapt       (operand_adapt),
    .operand_gain        (operand_gain),
    .operand_thresh      (operand_thresh)
  );

  tile_kernel u_kernel (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .swap                (column_swap),
    .running_set         (running_set),
    .filter_set          (operand_set),
    .filter_coef         (kernel_coef),
    .update_valid        (update_valid),
    .update_set          (update_set),
    .update_shift        (update_shift),
    .update_delta        (update_delta),
    .load_valid          (load_valid),
    .load_run            (load_run),
    .load_beat           (load_beat),
    .load_data           (load_data),
    .writeback_set       (writeback_set),
    .writeback_beat      (writeback_beat),
    .writeback_data      (writeback_data)
  );

  tile_filter u_filter (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .operand_valid       (operand_valid),
    .operand_tap         (operand_tap),
    .operand_meas        (operand_meas),
    .kernel_coef         (kernel_coef),
    .f1_valid            (f1_valid),
    .f2_valid            (f2_valid),
    .residual_valid      (residual_valid),
    .residual            (residual)
  );

  tile_lms u_lms (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .operand_valid       (operand_valid),
    .operand_tap         (operand_tap),
    .operand_set         (operand_set),
    .operand_step        (operand_step),
    .operand_adapt       (operand_adapt),
    .f1_valid            (f1_valid),
    .f2_valid            (f2_valid),
    .residual_valid      (residual_valid),
    .residual            (residual),
    .update_valid        (update_valid),
    .update_set          (update_set),
    .update_shift        (update_shift),
    .update_delta        (update_delta)
  );

  tile_detector u_detector (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .column_clear        (column_clear),
    .operand_valid       (operand_valid),
    .operand_window      (operand_window),
    .operand_gain        (operand_gain),
    .operand_thresh      (operand_thresh),
    .operand_line_start  (operand_line_start),
    .operand_swath_start (operand_swath_start),
    .f1_valid            (f1_valid),
    .f2_valid            (f2_valid),
    .residual_valid      (residual_valid),
    .residual            (residual),
    .det_valid           (det_valid),
    .det_data            (det_data)
  );

  tile_coef_link u_coef_link (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .coef_ld_valid       (coef_ld_valid),
    .coef_ld_run         (coef_ld_run),
    .coef_ld_data        (coef_ld_data),
    .coef_wb_req         (coef_wb_req),
    .coef_wb_run         (coef_wb_run),
    .coef_wb_valid       (coef_wb_valid),
    .coef_wb_data        (coef_wb_data),
    .running_set         (running_set),
    .load_valid          (load_valid),
    .load_run            (load_run),
    .load_beat           (load_beat),
    .load_data           (load_data),
    .writeback_set       (writeback_set),
    .writeback_beat      (writeback_beat),
    .writeback_data      (writeback_data)
  );

endmodule
