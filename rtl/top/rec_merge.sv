// ===========================================================================
// rec_merge.sv : three-level merge tree of the tile records
// ===========================================================================

module rec_merge
  import ddc_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         scan_en,

  input  logic [TILES-1:0]             det_valid,
  input  logic [TILES-1:0][DET_W-1:0]  det_data,
  output logic [TILES-1:0]             record_dropped,

  output logic                         out_valid,
  output logic [REC_W-1:0]             out_data,
  input  logic                         out_ready
);

  // ===========================================================================
  // First level, tiles 2j and 2j+1
  // ===========================================================================

  // Each stage appends the side that it served above the bits it takes in,
  // so the tile number k = 4 x M3 side + 2 x M2 side + M1 side lands in
  // bits 63:61 without a stage holding a constant bit
  localparam int FIRST_W  = DET_W + 1;
  localparam int SECOND_W = DET_W + 2;

  logic [TILES-1:0]            tile_full;
  logic [3:0]                  first_valid;
  logic [3:0][FIRST_W-1:0]     first_data;
  logic [3:0]                  first_ready;

  // Records from the tiles cannot wait, so one that finds its queue full
  // is dropped here. Later stages hold their output register instead.
  assign record_dropped = det_valid & tile_full;

  for (genvar pair = 0; pair < 4; pair++) begin : gen_first
    merge_stage #(.IN_W(DET_W)) u_merge (
      .clk       (clk),
      .reset_n   (reset_n),
      .scan_en   (scan_en),
      .in_valid  (det_valid[2*pair +: 2]),
      .in_data   (det_data[2*pair +: 2]),
      .in_full   (tile_full[2*pair +: 2]),
      .out_valid (first_valid[pair]),
      .out_data  (first_data[pair]),
      .out_ready (first_ready[pair])
    );
  end

  // ===========================================================================
  // Second level
  // ===========================================================================

  logic [1:0]            second_valid;
  logic [1:0][SECOND_W-1:0] second_data;
  logic [1:0]            second_ready;
  logic [3:0]            first_full;

  assign first_ready = ~first_full;

  for (genvar pair = 0; pair < 2; pair++) begin : gen_second
    merge_stage #(.IN_W(FIRST_W)) u_merge (
      .clk       (clk),
      .reset_n   (reset_n),
      .scan_en   (scan_en),
      .in_valid  (first_valid[2*pair +: 2]),
      .in_data   (first_data[2*pair +: 2]),
      .in_full   (first_full[2*pair +: 2]),
      .out_valid (second_valid[pair]),
      .out_data  (second_data[pair]),
      .out_ready (second_ready[pair])
    );
  end

  // ===========================================================================
  // Third level
  // ===========================================================================

  logic [1:0] second_full;

  assign second_ready = ~second_full;

  merge_stage #(.IN_W(SECOND_W)) u_merge_third (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .in_valid  (second_valid),
    .in_data   (second_data),
    .in_full   (second_full),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_ready (out_ready)
  );

endmodule
