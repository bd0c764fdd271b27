// ===========================================================================
// frame_ctrl.sv : framing, evaluation order and start-stop control
// ===========================================================================

module frame_ctrl (
  input  logic       clk,
  input  logic       reset_n,

  input  logic       pixel_valid,
  input  logic       pixel_line_start,
  input  logic       pixel_swath_start,

  input  logic       run,
  output logic       status_ready,
  output logic       status_idle,
  output logic       start,
  output logic       pixel_dropped,
  output logic       frame_error,

  input  logic       coef_busy,
  output logic       load_request,
  output logic       writeback_request,
  output logic       recover_request,

  output logic       column_load,
  output logic       column_first,
  output logic       column_eval,
  output logic       column_repl,
  output logic       column_block_start,
  output logic       column_line_start,
  output logic       column_swath_start,
  output logic       column_clear,
  output logic       column_top_repl,
  output logic       column_bottom_repl,
  output logic       column_flush,
  output logic [8:0] column_index
);

  localparam logic [8:0] LAST_COLUMN = 9'd511;

  // Cycles without an evaluation before a flush may start, which puts the
  // first flush column nine cycles after the last evaluation of the stream
  localparam logic [3:0] FLUSH_QUIET = 4'd7;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_START,
    STATE_READY,
    STATE_FLUSH_WAIT,
    STATE_FLUSH,
    STATE_STOP
  } state_t;

  state_t     state;
  logic       in_step;
  logic [8:0] column;
  logic       line_zero;
  logic       first_swath;
  logic       stored_first;
  logic       last_column_pending;
  logic       kernel_fresh;
  logic [3:0] quiet;

  // ===========================================================================
  // Framing of the pixel in the input register
  // ===========================================================================

  logic accepting;
  logic column_zero;
  logic new_line;
  logic new_swath;
  logic next_pixel;
  logic resync;
  logic accept;
  logic starts_swath;
  logic line_zero_now;
  logic first_swath_now;
  logic evaluates;
  logic [8:0] pixel_column;

  assign accepting   = (state == STATE_READY) && run;
  assign column_zero = (column == '0);

  assign new_line   = in_step && column_zero && pixel_line_start && !pixel_swath_start;
  assign new_swath  = in_step && column_zero && pixel_line_start && pixel_swath_start;
  assign next_pixel = in_step && !column_zero && !pixel_line_start && !pixel_swath_start;

  // Both marks out of step start a new swath at once
  assign resync = pixel_line_start && pixel_swath_start && !(in_step && column_zero);

  assign accept        = accepting && pixel_valid && (new_line || new_swath || next_pixel || resync);
  assign frame_error   = accepting && pixel_valid && in_step && !(new_line || new_swath || next_pixel);
  assign pixel_dropped = pixel_valid && !accept;

  assign starts_swath    = new_swath || resync;
  assign line_zero_now   = starts_swath || (line_zero && !new_line);
  assign first_swath_now = resync || (first_swath && !new_swath);
  assign evaluates       = !(first_swath_now && line_zero_now);
  assign pixel_column    = resync ? '0 : column;

  // ===========================================================================
  // Column commands
  // ===========================================================================

  logic       flush_step;
  logic       issue_load;
  logic       issue_eval;
  logic       load_evaluates;
  logic [8:0] load_column;

  assign flush_step     = (state == STATE_FLUSH);
  assign issue_load     = accept || flush_step;
  assign load_column    = flush_step ? column : pixel_column;
  assign load_evaluates = flush_step || evaluates;
  assign issue_eval     = issue_load && load_evaluates && (load_column != '0);

  assign column_load        = issue_load;
  assign column_first       = issue_load && (load_column == '0);
  assign column_eval        = issue_eval || last_column_pending;
  assign column_repl        = last_column_pending;
  assign column_line_start  = issue_eval && (load_column == 9'd1);
  assign column_swath_start = column_line_start && stored_first;
  assign column_block_start = issue_eval && (load_column[5:0] == 6'd1) && !kernel_fresh;
  assign column_top_repl    = stored_first;
  assign column_bottom_repl = flush_step || line_zero_now;
  assign column_flush       = flush_step;
  assign column_index       = load_column;
  assign column_clear       = start;

  // ===========================================================================
  // Start and stop
  // ===========================================================================

  logic stop;
  logic flush_ready;
  logic flush_done;

  assign start       = (state == STATE_IDLE) && run;
  assign stop        = (state == STATE_READY) && !run;
  assign flush_ready = (state == STATE_FLUSH_WAIT) && (quiet >= FLUSH_QUIET) && !last_column_pending;
  assign flush_done  = flush_step && (column == LAST_COLUMN);

  assign load_request      = start;
  assign writeback_request = (stop && !(in_step && column_zero)) || flush_done;
  assign recover_request   = frame_error;

  assign status_ready = (state == STATE_READY);
  assign status_idle  = (state == STATE_IDLE);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
    end else begin
      unique case (state)
        STATE_IDLE: begin
          if (run) begin
            state <= STATE_START;
          end
        end
        STATE_START: begin
          if (!coef_busy) begin
            state <= STATE_READY;
          end
        end
        STATE_READY: begin
          if (!run) begin
            state <= (in_step && column_zero) ? STATE_FLUSH_WAIT : STATE_STOP;
          end
        end
        STATE_FLUSH_WAIT: begin
          if (flush_ready) begin
            state <= STATE_FLUSH;
          end
        end
        STATE_FLUSH: begin
          if (flush_done) begin
            state <= STATE_STOP;
          end
        end
        STATE_STOP: begin
          if (!coef_busy) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // ===========================================================================
  // Stream position
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_step             <= 1'b0;
      column              <= '0;
      line_zero           <= 1'b1;
      first_swath         <= 1'b1;
      stored_first        <= 1'b0;
      last_column_pending <= 1'b0;
      kernel_fresh        <= 1'b1;
      quiet               <= '0;
    end else begin
      last_column_pending <= issue_load && load_evaluates && (load_column == LAST_COLUMN);

      if (column_eval) begin
        quiet <= '0;
      end else if (quiet != 4'hF) begin
        quiet <= quiet + 4'd1;
      end

      if (start || frame_error) begin
        kernel_fresh <= 1'b1;
      end else if (issue_eval) begin
        kernel_fresh <= 1'b0;
      end

      if (accept) begin
        in_step     <= 1'b1;
        column      <= (pixel_column == LAST_COLUMN) ? '0 : pixel_column + 9'd1;
        line_zero   <= line_zero_now;
        first_swath <= first_swath_now;
        if (pixel_column == LAST_COLUMN) begin
          stored_first <= line_zero_now;
        end
      end else if (frame_error || start || stop) begin
        in_step <= 1'b0;
        column  <= '0;
      end else if (flush_step) begin
        column <= (column == LAST_COLUMN) ? '0 : column + 9'd1;
      end
    end
  end

endmodule
