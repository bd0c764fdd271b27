// ===========================================================================
// lb_unit.sv : lane register, line buffer and window columns
// ===========================================================================

module lb_unit
  import ddc_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic [PIX_W-1:0] pixel_meas,
  input  logic [PIX_W-1:0] pixel_ref,

  input  logic             column_load,
  input  logic             column_first,
  input  logic             column_eval,
  input  logic             column_repl,
  input  logic             column_block_start,
  input  logic             column_line_start,
  input  logic             column_swath_start,
  input  logic             column_clear,
  input  logic             column_top_repl,
  input  logic             column_bottom_repl,
  input  logic             column_flush,
  input  logic [8:0]       column_index,

  output logic             col_load,
  output logic             col_first,
  output logic             col_eval,
  output logic             col_repl,
  output logic             col_block_start,
  output logic             col_line_start,
  output logic             col_swath_start,
  output logic             col_clear,
  output logic [PIX_W-1:0] col_ref_top,
  output logic [PIX_W-1:0] col_ref_mid,
  output logic [PIX_W-1:0] col_ref_bot,
  output logic [PIX_W-1:0] col_meas
);

  // A stored column holds, relative to the incoming line y, the measured
  // pixel of line y-1 and the reference pixels of lines y-1 and y-2.
  localparam int STORED_W = 3 * PIX_W;

  typedef struct packed {
    logic [PIX_W-1:0] meas;
    logic [PIX_W-1:0] ref_previous;
    logic [PIX_W-1:0] ref_older;
  } stored_column_t;

  // ===========================================================================
  // Lane register
  // ===========================================================================

  logic             top_repl;
  logic             bottom_repl;
  logic             flush;
  logic [8:0]       lane_column;
  logic [PIX_W-1:0] lane_meas;
  logic [PIX_W-1:0] lane_ref;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      top_repl        <= 1'b0;
      bottom_repl     <= 1'b0;
      flush           <= 1'b0;
      col_load        <= 1'b0;
      col_first       <= 1'b0;
      col_eval        <= 1'b0;
      col_repl        <= 1'b0;
      col_block_start <= 1'b0;
      col_line_start  <= 1'b0;
      col_swath_start <= 1'b0;
      col_clear       <= 1'b0;
    end else begin
      if (column_load) begin
        top_repl    <= column_top_repl;
        bottom_repl <= column_bottom_repl;
        flush       <= column_flush;
      end
      col_load        <= column_load;
      col_first       <= column_first;
      col_eval        <= column_eval;
      col_repl        <= column_repl;
      col_block_start <= column_block_start;
      col_line_start  <= column_line_start;
      col_swath_start <= column_swath_start;
      col_clear       <= column_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (column_load) begin
      lane_column <= column_index;
      lane_meas   <= pixel_meas;
      lane_ref    <= pixel_ref;
    end
  end

  // ===========================================================================
  // Window column
  // ===========================================================================

  logic [2*STORED_W-1:0] current_word;
  stored_column_t        stored;

  assign stored = lane_column[0] ? current_word[2*STORED_W-1:STORED_W] : current_word[STORED_W-1:0];

  assign col_ref_mid = stored.ref_previous;
  assign col_ref_top = top_repl ? stored.ref_previous : stored.ref_older;
  assign col_ref_bot = bottom_repl ? stored.ref_previous : lane_ref;
  assign col_meas    = stored.meas;

  // ===========================================================================
  // Line buffer port
  // ===========================================================================

  // Word w holds columns 2w and 2w+1. An even column prefetches the next
  // word (word 0 after column 510), an odd column writes its pair back and
  // takes the prefetched word, so every read of a word precedes its write.
  logic           read_next;
  logic           write_pair;
  logic           take_word;
  logic           save_even;
  stored_column_t updated;
  stored_column_t even_column;
  logic [7:0]     ram_address;
  logic [63:0]    ram_write_data;
  // The top four bits of a word are spare
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]    ram_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign read_next  = col_load && !lane_column[0];
  assign take_word  = col_load && lane_column[0];
  assign write_pair = take_word && !flush;
  assign save_even  = read_next && !flush;

  assign updated.meas         = lane_meas;
  assign updated.ref_previous = lane_ref;
  assign updated.ref_older    = stored.ref_previous;

  assign ram_address    = lane_column[8:1] + {7'd0, read_next};
  assign ram_write_data = {{(64 - 2 * STORED_W){1'b0}}, updated, even_column};

  lb_ram u_lb_ram (
    .clk          (clk),
    .enable       (read_next || write_pair),
    .write_enable (write_pair),
    .address      (ram_address),
    .write_data   (ram_write_data),
    .read_data    (ram_read_data)
  );

  // The macro's output is valid only in the cycle after the read, so the
  // prefetched word is kept for an odd column that comes after a pause.
  logic                  read_returned;
  logic [2*STORED_W-1:0] fetched_word;
  logic                  fetch_clock;
  logic                  word_clock;
  logic                  even_clock;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_returned <= 1'b0;
    end else begin
      read_returned <= read_next;
    end
  end

  clock_gate u_gate_fetch (
    .clk         (clk),
    .enable      (read_returned),
    .test_enable (scan_en),
    .gated_clk   (fetch_clock)
  );

  always_ff @(posedge fetch_clock) begin
    fetched_word <= ram_read_data[2*STORED_W-1:0];
  end

  clock_gate u_gate_word (
    .clk         (clk),
    .enable      (take_word),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock) begin
    if (read_returned) begin
      current_word <= ram_read_data[2*STORED_W-1:0];
    end else begin
      current_word <= fetched_word;
    end
  end

  clock_gate u_gate_even (
    .clk         (clk),
    .enable      (save_even),
    .test_enable (scan_en),
    .gated_clk   (even_clock)
  );

  always_ff @(posedge even_clock) begin
    even_column <= updated;
  end

endmodule
