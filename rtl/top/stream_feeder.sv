// ===========================================================================
// stream_feeder.sv : pixel input register at the west end
// ===========================================================================

module stream_feeder
  import ddc_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      scan_en,

  input  logic                      pix_valid,
  input  logic                      pix_line_start,
  input  logic                      pix_swath_start,
  input  logic [TILES*PIX_W-1:0]    pix_meas,
  input  logic [TILES*PIX_W-1:0]    pix_ref,

  output logic                      pixel_valid,
  output logic                      pixel_line_start,
  output logic                      pixel_swath_start,
  output logic [TILES-1:0][PIX_W-1:0] pixel_meas,
  output logic [TILES-1:0][PIX_W-1:0] pixel_ref
);

  logic pixel_clock;

  // Marks
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pixel_valid       <= 1'b0;
      pixel_line_start  <= 1'b0;
      pixel_swath_start <= 1'b0;
    end else begin
      pixel_valid       <= pix_valid;
      pixel_line_start  <= pix_line_start;
      pixel_swath_start <= pix_swath_start;
    end
  end

  // Lanes
  clock_gate u_gate_pixel (
    .clk         (clk),
    .enable      (pix_valid),
    .test_enable (scan_en),
    .gated_clk   (pixel_clock)
  );

  always_ff @(posedge pixel_clock) begin
    pixel_meas <= pix_meas;
    pixel_ref  <= pix_ref;
  end

endmodule
