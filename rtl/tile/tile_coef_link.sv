// ===========================================================================
// tile_coef_link.sv : kernel load and write-back beats
// ===========================================================================

module tile_coef_link
  import ddc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              coef_ld_valid,
  input  logic              coef_ld_run,
  input  logic [LINK_W-1:0] coef_ld_data,
  input  logic              coef_wb_req,
  input  logic              coef_wb_run,
  output logic              coef_wb_valid,
  output logic [LINK_W-1:0] coef_wb_data,

  input  logic              running_set,

  output logic              load_valid,
  output logic              load_run,
  output logic [1:0]        load_beat,
  output logic [LINK_W-1:0] load_data,

  output logic              writeback_set,
  output logic [1:0]        writeback_beat,
  input  logic [LINK_W-1:0] writeback_data
);

  localparam logic [1:0] LAST_BEAT = 2'(LINK_BEATS - 1);

  // ===========================================================================
  // Load beats
  // ===========================================================================

  logic load_clock;

  // Beats are counted, a set takes exactly LINK_BEATS of them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
      load_run   <= 1'b0;
      load_beat  <= '0;
    end else begin
      load_valid <= coef_ld_valid;
      load_run   <= coef_ld_run;
      if (load_valid) begin
        load_beat <= (load_beat == LAST_BEAT) ? '0 : load_beat + 2'd1;
      end
    end
  end

  clock_gate u_gate_load (
    .clk         (clk),
    .enable      (coef_ld_valid),
    .test_enable (scan_en),
    .gated_clk   (load_clock)
  );

  always_ff @(posedge load_clock) begin
    load_data <= coef_ld_data;
  end

  // ===========================================================================
  // Write-back beats
  // ===========================================================================

  logic writeback_active;
  logic writeback_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_active <= 1'b0;
      writeback_set    <= 1'b0;
      writeback_beat   <= '0;
      coef_wb_valid    <= 1'b0;
    end else begin
      coef_wb_valid <= writeback_active;
      if (coef_wb_req) begin
        writeback_active <= 1'b1;
        writeback_set    <= coef_wb_run ? running_set : ~running_set;
        writeback_beat   <= '0;
      end else if (writeback_active) begin
        writeback_active <= (writeback_beat != LAST_BEAT);
        writeback_beat   <= writeback_beat + 2'd1;
      end
    end
  end

  clock_gate u_gate_writeback (
    .clk         (clk),
    .enable      (writeback_active),
    .test_enable (scan_en),
    .gated_clk   (writeback_clock)
  );

  always_ff @(posedge writeback_clock) begin
    coef_wb_data <= writeback_data;
  end

endmodule
