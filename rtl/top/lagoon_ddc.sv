// ===========================================================================
// lagoon_ddc.sv : Lagoon-DDC top level
// ===========================================================================

module lagoon_ddc
  import ddc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pix_valid,
  input  logic                   pix_line_start,
  input  logic                   pix_swath_start,
  input  logic [TILES*PIX_W-1:0] pix_meas,
  input  logic [TILES*PIX_W-1:0] pix_ref,
  output logic                   rec_valid,
  input  logic                   rec_ready,
  output logic [REC_W-1:0]       rec_data,
  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic                   hsel,
  input  logic [11:0]            haddr,
  input  logic [1:0]             htrans,
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic [31:0]            hwdata,
  input  logic                   hready,
  output logic [31:0]            hrdata,
  output logic                   hreadyout,
  output logic                   hresp,
  input  logic                   scan_en,
  // The fabric chain input is used once scan is inserted
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]            scan_out
);

  assign scan_out = '0;

  // ===========================================================================
  // Resets
  // ===========================================================================

  logic compute_reset_n;
  logic fabric_reset_n;

  reset_sync u_compute_reset (
    .clk           (clk),
    .reset_n_in    (rst_n),
    .reset_n       (compute_reset_n)
  );

  reset_sync u_fabric_reset (
    .clk           (hclk),
    .reset_n_in    (hresetn),
    .reset_n       (fabric_reset_n)
  );

  // ===========================================================================
  // Pixel input and framing
  // ===========================================================================

  logic                         pixel_valid;
  logic                         pixel_line_start;
  logic                         pixel_swath_start;
  logic [TILES-1:0][PIX_W-1:0]  pixel_meas;
  logic [TILES-1:0][PIX_W-1:0]  pixel_ref;

  stream_feeder u_stream_feeder (
    .clk               (clk),
    .reset_n           (compute_reset_n),
    .scan_en           (scan_en),
    .pix_valid         (pix_valid),
    .pix_line_start    (pix_line_start),
    .pix_swath_start   (pix_swath_start),
    .pix_meas          (pix_meas),
    .pix_ref           (pix_ref),
    .pixel_valid       (pixel_valid),
    .pixel_line_start  (pixel_line_start),
    .pixel_swath_start (pixel_swath_start),
    .pixel_meas        (pixel_meas),
    .pixel_ref         (pixel_ref)
  );

  logic       run;
  logic       status_ready;
  logic       status_idle;
  logic       start;
  logic       pixel_dropped;
  logic       frame_error;
  logic       coef_busy;
  logic       load_request;
  logic       writeback_request;
  logic       recover_request;
  logic       column_load;
  logic       column_first;
  logic       column_eval;
  logic       column_repl;
  logic       column_block_start;
  logic       column_line_start;
  logic       column_swath_start;
  logic       column_clear;
  logic       column_top_repl;
  logic       column_bottom_repl;
  logic       column_flush;
  logic [8:0] column_index;

  frame_ctrl u_frame_ctrl (
    .clk                (clk),
    .reset_n            (compute_reset_n),
    .pixel_valid        (pixel_valid),
    .pixel_line_start   (pixel_line_start),
    .pixel_swath_start  (pixel_swath_start),
    .run                (run),
    .status_ready       (status_ready),
    .status_idle        (status_idle),
    .start              (start),
    .pixel_dropped      (pixel_dropped),
    .frame_error        (frame_error),
    .coef_busy          (coef_busy),
    .load_request       (load_request),
    .writeback_request  (writeback_request),
    .recover_request    (recover_request),
    .column_load        (column_load),
    .column_first       (column_first),
    .column_eval        (column_eval),
    .column_repl        (column_repl),
    .column_block_start (column_block_start),
    .column_line_start  (column_line_start),
    .column_swath_start (column_swath_start),
    .column_clear       (column_clear),
    .column_top_repl    (column_top_repl),
    .column_bottom_repl (column_bottom_repl),
    .column_flush       (column_flush),
    .column_index       (column_index)
  );

  // ===========================================================================
  // Line buffer units
  // ===========================================================================

  logic [TILES-1:0]             col_load;
  logic [TILES-1:0]             col_first;
  logic [TILES-1:0]             col_eval;
  logic [TILES-1:0]             col_repl;
  logic [TILES-1:0]             col_block_start;
  logic [TILES-1:0]             col_line_start;
  logic [TILES-1:0]             col_swath_start;
  logic [TILES-1:0]             col_clear;
  logic [TILES-1:0][PIX_W-1:0]  col_ref_top;
  logic [TILES-1:0][PIX_W-1:0]  col_ref_mid;
  logic [TILES-1:0][PIX_W-1:0]  col_ref_bot;
  logic [TILES-1:0][PIX_W-1:0]  col_meas;

  for (genvar lane = 0; lane < TILES; lane++) begin : gen_lane
    lb_unit u_lb_unit (
      .clk                (clk),
      .reset_n            (compute_reset_n),
      .scan_en            (scan_en),
      .pixel_meas         (pixel_meas[lane]),
      .pixel_ref          (pixel_ref[lane]),
      .column_load        (column_load),
      .column_first       (column_first),
      .column_eval        (column_eval),
      .column_repl        (column_repl),
      .column_block_start (column_block_start),
      .column_line_start  (column_line_start),
      .column_swath_start (column_swath_start),
      .column_clear       (column_clear),
      .column_top_repl    (column_top_repl),
      .column_bottom_repl (column_bottom_repl),
      .column_flush       (column_flush),
      .column_index       (column_index),
      .col_load           (col_load[lane]),
      .col_first          (col_first[lane]),
      .col_eval           (col_eval[lane]),
      .col_repl           (col_repl[lane]),
      .col_block_start    (col_block_start[lane]),
      .col_line_start     (col_line_start[lane]),
      .col_swath_start    (col_swath_start[lane]),
      .col_clear          (col_clear[lane]),
      .col_ref_top        (col_ref_top[lane]),
      .col_ref_mid        (col_ref_mid[lane]),
      .col_ref_bot        (col_ref_bot[lane]),
      .col_meas           (col_meas[lane])
    );
  end

  // ===========================================================================
  // Tiles
  // ===========================================================================

  logic [3:0]                   cfg_step;
  logic                         cfg_adapt;
  logic [7:0]                   cfg_grad_gain;
  logic [7:0]                   cfg_thresh;
  logic [TILES-1:0]             coef_ld_valid;
  logic                         coef_ld_run;
  logic [LINK_W-1:0]            coef_ld_data;
  logic [TILES-1:0]             coef_wb_req;
  logic                         coef_wb_run;
  logic [TILES-1:0]             coef_wb_valid;
  logic [TILES-1:0][LINK_W-1:0] coef_wb_data;
  logic [TILES-1:0]             det_valid;
  logic [TILES-1:0][DET_W-1:0]  det_data;
  // Tile chains are reconnected when scan is inserted
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TILES-1:0][1:0]        tile_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  ddc_tile u_tile_0 (
    .clk             (clk),
    .rst_n           (compute_reset_n),
    .col_load        (col_load[0]),
    .col_first       (col_first[0]),
    .col_eval        (col_eval[0]),
    .col_repl        (col_repl[0]),
    .col_block_start (col_block_start[0]),
    .col_line_start  (col_line_start[0]),
    .col_swath_start (col_swath_start[0]),
    .col_clear       (col_clear[0]),
    .col_ref_top     (col_ref_top[0]),
    .col_ref_mid     (col_ref_mid[0]),
    .col_ref_bot     (col_ref_bot[0]),
    .col_meas        (col_meas[0]),
    .cfg_step        (cfg_step),
    .cfg_adapt       (cfg_adapt),
    .cfg_grad_gain   (cfg_grad_gain),
    .cfg_thresh      (cfg_thresh),
    .coef_ld_valid   (coef_ld_valid[0]),
    .coef_ld_run     (coef_ld_run),
    .coef_ld_data    (coef_ld_data),
    .coef_wb_req     (coef_wb_req[0]),
    .coef_wb_run     (coef_wb_run),
    .coef_wb_valid   (coef_wb_valid[0]),
    .coef_wb_data    (coef_wb_data[0]),
    .det_valid       (det_valid[0]),
    .det_data        (det_data[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1:0]),
    .scan_out        (tile_scan_out[0])
  );

  ddc_tile u_tile_1 (
    .clk             (clk),
    .rst_n           (compute_reset_n),
    .col_load        (col_load[1]),
    .col_first       (col_first[1]),
    .col_eval        (col_eval[1]),
    .col_repl        (col_repl[1]),
    .col_block_start (col_block_start[1]),
    .col_line_start  (col_line_start[1]),
    .col_swath_start (col_swath_start[1]),
    .col_clear       (col_clear[1]),
    .col_ref_top     (col_ref_top[1]),
    .col_ref_mid     (col_ref_mid[1]),
    .col_ref_bot     (col_ref_bot[1]),
    .col_meas        (col_meas[1]),
    .cfg_step        (cfg_step),
    .cfg_adapt       (cfg_adapt),
    .cfg_grad_gain   (cfg_grad_gain),
    .cfg_thresh      (cfg_thresh),
    .coef_ld_valid   (coef_ld_valid[1]),
    .coef_ld_run     (coef_ld_run),
    .coef_ld_data    (coef_ld_data),
    .coef_wb_req     (coef_wb_req[1]),
    .coef_wb_run     (coef_wb_run),
    .coef_wb_valid   (coef_wb_valid[1]),
    .coef_wb_data    (coef_wb_data[1]),
    .det_valid       (det_valid[1]),
    .det_data        (det_data[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:2]),
    .scan_out        (tile_scan_out[1])
  );

  ddc_tile u_tile_2 (
    .clk             (clk),
    .rst_n           (compute_reset_n),
    .col_load        (col_load[2]),
    .col_first       (col_first[2]),
    .col_eval        (col_eval[2]),
    .col_repl        (col_repl[2]),
    .col_block_start (col_block_start[2]),
    .col_line_start  (col_line_start[2]),
    .col_swath_start (col_swath_start[2]),
    .col_clear       (col_clear[2]),
    .col_ref_top     (col_ref_top[2]),
    .col_ref_mid     (col_ref_mid[2]),
    .col_ref_bot     (col_ref_bot[2]),
    .col_meas        (col_meas[2]),
    .cfg_step        (cfg_step),
    .cfg_adapt       (cfg_adapt),
    .cfg_grad_gain   (cfg_grad_gain),
    .cfg_thresh      (cfg_thresh),
    .coef_ld_valid   (coef_ld_valid[2]),
    .coef_ld_run     (coef_ld_run),
    .coef_ld_data    (coef_ld_data),
    .coef_wb_req     (coef_wb_req[2]),
    .coef_wb_run     (coef_wb_run),
    .coef_wb_valid   (coef_wb_valid[2]),
    .coef_wb_data    (coef_wb_data[2]),
    .det_valid       (det_valid[2]),
    .det_data        (det_data[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:4]),
    .scan_out        (tile_scan_out[2])
  );

  ddc_tile u_tile_3 (
    .clk             (clk),
    .rst_n           (compute_reset_n),
    .col_load        (col_load[3]),
    .col_first       (col_first[3]),
    .col_eval        (col_eval[3]),
    .col_repl        (col_repl[3]),
    .col_block_start (col_block_start[3]),
    .col_line_start  (col_line_start[3]),
    .col_swath_start (col_swath_start[3]),
    .col_clear       (col_clear[3]),
    .col_ref_top     (col_ref_top[3]),
    .col_ref_mid     (col_ref_mid[3]),
    .col_ref_bot     (col_ref_bot[3]),
    .col_meas        (col_meas[3]),
    .cfg_step        (cfg_step),
    .cfg_adapt       (cfg_adapt),
    .cfg_grad_gain   (cfg_grad_gain),
    .cfg_thresh      (cfg_thresh),
    .coef_ld_valid   (coef_ld_valid[3]),
    .coef_ld_run     (coef_ld_run),
    .coef_ld_data    (coef_ld_data),
    .coef_wb_req     (coef_wb_req[3]),
    .coef_wb_run     (coef_wb_run),
    .coef_wb_valid   (coef_wb_valid[3]),
    .coef_wb_data    (coef_wb_data[3]),
    .det_valid       (det_valid[3]),
    .det_data        (det_data[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:6]),
    .scan_out        (tile_scan_out[3])
  );

  ddc_tile u_tile_4 (
    .clk             (clk),
    .rst_n           (compute_reset_n),
    .col_load        (col_load[4]),
    .col_first       (col_first[4]),
    .col_eval        (col_eval[4]),
    .col_repl        (col_repl[4]),
    .col_block_start (col_block_start[4]),
    .col_line_start  (col_line_start[4]),
    .col_swath_start (col_swath_start[4]),
    .col_clear       (col_clear[4]),
    .col_ref_top     (col_ref_top[4]),
    .col_ref_mid     (col_ref_mid[4]),
    .col_ref_bot     (col_ref_bot[4]),
    .col_meas        (col_meas[4]),
    .cfg_step        (cfg_step),
    .cfg_adapt       (cfg_adapt),
    .cfg_grad_gain   (cfg_grad_gain),
    .cfg_thresh      (cfg_thresh),
    .coef_ld_valid   (coef_ld_valid[4]),
    .coef_ld_run     (coef_ld_run),
    .coef_ld_data    (coef_ld_data),
    .coef_wb_req     (coef_wb_req[4]),
    .coef_wb_run     (coef_wb_run),
    .coef_wb_valid   (coef_wb_valid[4]),
    .coef_wb_data    (coef_wb_data[4]),
    .det_valid       (det_valid[4]),
    .det_data        (det_data[4]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[9:8]),
    .scan_out        (tile_scan_out[4])
  );

  ddc_tile u_tile_5 (
    .clk             (clk),
    .rst_n           (compute_reset_n),
    .col_load        (col_load[5]),
    .col_first       (col_first[5]),
    .col_eval        (col_eval[5]),
    .col_repl        (col_repl[5]),
    .col_block_start (col_block_start[5]),
    .col_line_start  (col_line_start[5]),
    .col_swath_start (col_swath_start[5]),
    .col_clear       (col_clear[5]),
    .col_ref_top     (col_ref_top[5]),
    .col_ref_mid     (col_ref_mid[5]),
    .col_ref_bot     (col_ref_bot[5]),
    .col_meas        (col_meas[5]),
    .cfg_step        (cfg_step),
    .cfg_adapt       (cfg_adapt),
    .cfg_grad_gain   (cfg_grad_gain),
    .cfg_thresh      (cfg_thresh),
    .coef_ld_valid   (coef_ld_valid[5]),
    .coef_ld_run     (coef_ld_run),
    .coef_ld_data    (coef_ld_data),
    .coef_wb_req     (coef_wb_req[5]),
    .coef_wb_run     (coef_wb_run),
    .coef_wb_valid   (coef_wb_valid[5]),
    .coef_wb_data    (coef_wb_data[5]),
    .det_valid       (det_valid[5]),
    .det_data        (det_data[5]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:10]),
    .scan_out        (tile_scan_out[5])
  );

  ddc_tile u_tile_6 (
    .clk             (clk),
    .rst_n           (compute_reset_n),
    .col_load        (col_load[6]),
    .col_first       (col_first[6]),
    .col_eval        (col_eval[6]),
    .col_repl        (col_repl[6]),
    .col_block_start (col_block_start[6]),
    .col_line_start  (col_line_start[6]),
    .col_swath_start (col_swath_start[6]),
    .col_clear       (col_clear[6]),
    .col_ref_top     (col_ref_top[6]),
    .col_ref_mid     (col_ref_mid[6]),
    .col_ref_bot     (col_ref_bot[6]),
    .col_meas        (col_meas[6]),
    .cfg_step        (cfg_step),
    .cfg_adapt       (cfg_adapt),
    .cfg_grad_gain   (cfg_grad_gain),
    .cfg_thresh      (cfg_thresh),
    .coef_ld_valid   (coef_ld_valid[6]),
    .coef_ld_run     (coef_ld_run),
    .coef_ld_data    (coef_ld_data),
    .coef_wb_req     (coef_wb_req[6]),
    .coef_wb_run     (coef_wb_run),
    .coef_wb_valid   (coef_wb_valid[6]),
    .coef_wb_data    (coef_wb_data[6]),
    .det_valid       (det_valid[6]),
    .det_data        (det_data[6]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[13:12]),
    .scan_out        (tile_scan_out[6])
  );

  ddc_tile u_tile_7 (
    .clk             (clk),
    .rst_n           (compute_reset_n),
    .col_load        (col_load[7]),
    .col_first       (col_first[7]),
    .col_eval        (col_eval[7]),
    .col_repl        (col_repl[7]),
    .col_block_start (col_block_start[7]),
    .col_line_start  (col_line_start[7]),
    .col_swath_start (col_swath_start[7]),
    .col_clear       (col_clear[7]),
    .col_ref_top     (col_ref_top[7]),
    .col_ref_mid     (col_ref_mid[7]),
    .col_ref_bot     (col_ref_bot[7]),
    .col_meas        (col_meas[7]),
    .cfg_step        (cfg_step),
    .cfg_adapt       (cfg_adapt),
    .cfg_grad_gain   (cfg_grad_gain),
    .cfg_thresh      (cfg_thresh),
    .coef_ld_valid   (coef_ld_valid[7]),
    .coef_ld_run     (coef_ld_run),
    .coef_ld_data    (coef_ld_data),
    .coef_wb_req     (coef_wb_req[7]),
    .coef_wb_run     (coef_wb_run),
    .coef_wb_valid   (coef_wb_valid[7]),
    .coef_wb_data    (coef_wb_data[7]),
    .det_valid       (det_valid[7]),
    .det_data        (det_data[7]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:14]),
    .scan_out        (tile_scan_out[7])
  );

  // ===========================================================================
  // Coefficient bank
  // ===========================================================================

  logic        bank_request;
  logic        bank_write;
  logic [5:0]  bank_word;
  logic [2:0]  bank_part;
  logic [31:0] bank_write_data;
  logic        bank_done;
  logic [31:0] bank_read_data;

  coef_ctrl u_coef_ctrl (
    .clk                (clk),
    .reset_n            (compute_reset_n),
    .scan_en            (scan_en),
    .column_eval        (column_eval),
    .column_block_start (column_block_start),
    .column_block       (column_index[8:6]),
    .load_request       (load_request),
    .writeback_request  (writeback_request),
    .recover_request    (recover_request),
    .busy               (coef_busy),
    .bank_request       (bank_request),
    .bank_write         (bank_write),
    .bank_word          (bank_word),
    .bank_part          (bank_part),
    .bank_write_data    (bank_write_data),
    .bank_done          (bank_done),
    .bank_read_data     (bank_read_data),
    .coef_ld_valid      (coef_ld_valid),
    .coef_ld_run        (coef_ld_run),
    .coef_ld_data       (coef_ld_data),
    .coef_wb_req        (coef_wb_req),
    .coef_wb_run        (coef_wb_run),
    .coef_wb_valid      (coef_wb_valid),
    .coef_wb_data       (coef_wb_data)
  );

  // ===========================================================================
  // Record path
  // ===========================================================================

  logic [TILES-1:0] record_dropped;
  logic             merged_valid;
  logic [REC_W-1:0] merged_data;
  logic             merged_ready;
  logic             record_sent;

  rec_merge u_rec_merge (
    .clk            (clk),
    .reset_n        (compute_reset_n),
    .scan_en        (scan_en),
    .det_valid      (det_valid),
    .det_data       (det_data),
    .record_dropped (record_dropped),
    .out_valid      (merged_valid),
    .out_data       (merged_data),
    .out_ready      (merged_ready)
  );

  rec_fifo u_rec_fifo (
    .clk         (clk),
    .reset_n     (compute_reset_n),
    .scan_en     (scan_en),
    .in_valid    (merged_valid),
    .in_data     (merged_data),
    .in_ready    (merged_ready),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .rec_ready   (rec_ready),
    .record_sent (record_sent)
  );

  // ===========================================================================
  // Registers and AHB crossing
  // ===========================================================================

  logic        access_valid;
  logic [9:0]  access_address;
  logic        access_write;
  logic [31:0] access_write_data;
  logic        access_done;
  logic [31:0] access_read_data;
  logic        access_error;

  reg_file u_reg_file (
    .clk               (clk),
    .reset_n           (compute_reset_n),
    .access_valid      (access_valid),
    .access_address    (access_address),
    .access_write      (access_write),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data),
    .access_error      (access_error),
    .bank_request      (bank_request),
    .bank_write        (bank_write),
    .bank_word         (bank_word),
    .bank_part         (bank_part),
    .bank_write_data   (bank_write_data),
    .bank_done         (bank_done),
    .bank_read_data    (bank_read_data),
    .run               (run),
    .status_ready      (status_ready),
    .status_idle       (status_idle),
    .start             (start),
    .swath_start       (column_swath_start),
    .pixel_dropped     (pixel_dropped),
    .frame_error       (frame_error),
    .record_dropped    (record_dropped),
    .record_sent       (record_sent),
    .cfg_step          (cfg_step),
    .cfg_adapt         (cfg_adapt),
    .cfg_grad_gain     (cfg_grad_gain),
    .cfg_thresh        (cfg_thresh)
  );

  logic        request;
  logic [9:0]  request_address;
  logic        request_write;
  logic [31:0] request_write_data;
  logic        acknowledge;
  logic [31:0] response_read_data;
  logic        response_error;
  logic        reset_flag;
  logic        reset_flag_ack;

  reg_bridge u_reg_bridge (
    .clk                (clk),
    .reset_n            (compute_reset_n),
    .request            (request),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_write_data (request_write_data),
    .acknowledge        (acknowledge),
    .response_read_data (response_read_data),
    .response_error     (response_error),
    .reset_flag         (reset_flag),
    .reset_flag_ack     (reset_flag_ack),
    .access_valid       (access_valid),
    .access_address     (access_address),
    .access_write       (access_write),
    .access_write_data  (access_write_data),
    .access_done        (access_done),
    .access_read_data   (access_read_data),
    .access_error       (access_error)
  );

  ahb_slave u_ahb_slave (
    .hclk               (hclk),
    .reset_n            (fabric_reset_n),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hwdata             (hwdata),
    .hready             (hready),
    .hrdata             (hrdata),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .request            (request),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_write_data (request_write_data),
    .acknowledge        (acknowledge),
    .response_read_data (response_read_data),
    .response_error     (response_error),
    .reset_flag         (reset_flag),
    .reset_flag_ack     (reset_flag_ack)
  );

endmodule
