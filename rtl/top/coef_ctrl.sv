// ===========================================================================
// coef_ctrl.sv : coefficient bank, kernel swaps, loads and write-backs
// ===========================================================================

module coef_ctrl
  import ddc_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          scan_en,

  input  logic                          column_eval,
  input  logic                          column_block_start,
  input  logic [2:0]                    column_block,

  input  logic                          load_request,
  input  logic                          writeback_request,
  input  logic                          recover_request,
  output logic                          busy,

  input  logic                          bank_request,
  input  logic                          bank_write,
  input  logic [5:0]                    bank_word,
  input  logic [2:0]                    bank_part,
  input  logic [31:0]                   bank_write_data,
  output logic                          bank_done,
  output logic [31:0]                   bank_read_data,

  output logic [TILES-1:0]              coef_ld_valid,
  output logic                          coef_ld_run,
  output logic [LINK_W-1:0]             coef_ld_data,
  output logic [TILES-1:0]              coef_wb_req,
  output logic                          coef_wb_run,
  input  logic [TILES-1:0]              coef_wb_valid,
  input  logic [TILES-1:0][LINK_W-1:0]  coef_wb_data
);

  localparam int KERNEL_W = LINK_BEATS * LINK_W;

  localparam logic [BANK_W-1:0] KERNEL_MASK = {{(BANK_W - TAPS * COEF_W){1'b0}}, {(TAPS * COEF_W){1'b1}}};

  // A swap starts its first write-back request this many cycles after the
  // block start is registered, so that the tile samples it seven cycles
  // after the evaluation, when the last update of the old block has landed.
  localparam logic [2:0] SWAP_DELAY = 3'd5;

  // Write-back and load traffic waits this long after the last evaluation
  localparam logic [3:0] DRAIN_CYCLES = 4'd8;

  // Edges from a write-back request to the bank write of its beats
  localparam int WRITE_DELAY = 6;

  // Word of the bank that holds a tile's kernel of one block
  function automatic logic [5:0] bank_address(input logic [2:0] tile, input logic [2:0] block);
    return 6'(tile) * 6'(BLOCKS) + 6'(block);
  endfunction

  typedef enum logic [2:0] {
    OP_NONE,
    OP_SWAP_WAIT,
    OP_SWAP,
    OP_LOAD_ALL,
    OP_WRITEBACK_ALL
  } operation_t;

  // ===========================================================================
  // Evaluation tracking
  // ===========================================================================

  logic       eval_seen;
  logic [3:0] quiet;
  logic       drained;
  logic       dirty;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      eval_seen <= 1'b0;
      quiet     <= '0;
    end else begin
      eval_seen <= column_eval;
      if (eval_seen) begin
        quiet <= '0;
      end else if (quiet != 4'hF) begin
        quiet <= quiet + 4'd1;
      end
    end
  end

  assign drained = (quiet >= DRAIN_CYCLES) && !eval_seen;

  // ===========================================================================
  // Sequencer
  // ===========================================================================

  operation_t operation;
  logic [1:0] phase;
  logic [3:0] item;
  logic [2:0] wait_count;
  logic [2:0] run_block;
  logic [2:0] swap_block;
  logic       swap_pending;
  logic       load_pending;
  logic       stop_pending;
  logic       recover_pending;
  logic       pipes_idle;
  logic       engine_idle;
  logic       last_item;

  logic       writeback_issue;
  logic [2:0] writeback_tile;
  logic       writeback_run;
  logic [5:0] writeback_word;
  logic       load_read;
  logic [2:0] load_tile;
  logic       load_run;
  logic [5:0] load_word;

  // Each slot of three cycles issues a write-back request in phase 0 and,
  // in a swap, the bank read of the next kernel in phase 1. The bank write
  // of a write-back follows its request by six cycles and so also falls in
  // phase 0, which leaves phase 2 free for register accesses.
  always_comb begin
    writeback_issue = 1'b0;
    writeback_tile  = item[2:0];
    writeback_run   = 1'b0;
    writeback_word  = bank_address(item[2:0], run_block);
    load_read       = 1'b0;
    load_tile       = item[2:0];
    load_run        = 1'b0;
    load_word       = bank_address(item[2:0], run_block);
    unique case (operation)
      OP_SWAP: begin
        writeback_issue = (phase == 2'd0);
        writeback_word  = bank_address(item[2:0], swap_block - 3'd1);
        load_read       = (phase == 2'd1);
        load_word       = bank_address(item[2:0], swap_block + 3'd1);
      end
      OP_LOAD_ALL: begin
        load_read = (phase == 2'd0);
        load_run  = !item[3];
        load_word = bank_address(item[2:0], {2'b00, item[3]});
      end
      OP_WRITEBACK_ALL: begin
        writeback_issue = (phase == 2'd0);
        writeback_run   = !item[3];
        writeback_word  = bank_address(item[2:0], run_block + {2'b00, item[3]});
      end
      default: begin
      end
    endcase
  end

  assign last_item   = (operation == OP_SWAP) ? (item == 4'd7) : (item == 4'd15);
  assign engine_idle = (operation == OP_NONE) && pipes_idle;
  assign busy        = !engine_idle || swap_pending || load_pending || stop_pending || recover_pending;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      operation       <= OP_NONE;
      phase           <= '0;
      item            <= '0;
      wait_count      <= '0;
      run_block       <= '0;
      swap_block      <= '0;
      swap_pending    <= 1'b0;
      load_pending    <= 1'b0;
      stop_pending    <= 1'b0;
      recover_pending <= 1'b0;
      dirty           <= 1'b0;
    end else begin
      if (eval_seen) begin
        dirty <= 1'b1;
      end
      if (load_request) begin
        load_pending <= 1'b1;
      end
      if (writeback_request) begin
        stop_pending <= 1'b1;
      end
      if (recover_request) begin
        recover_pending <= 1'b1;
      end
      if (column_block_start) begin
        swap_pending <= 1'b1;
        swap_block   <= column_block;
      end

      unique case (operation)
        OP_NONE: begin
          phase      <= '0;
          item       <= '0;
          wait_count <= '0;
          if (engine_idle) begin
            if (swap_pending) begin
              operation    <= OP_SWAP_WAIT;
              run_block    <= swap_block;
              swap_pending <= column_block_start;
            end else if (recover_pending && drained && dirty) begin
              operation <= OP_WRITEBACK_ALL;
              dirty     <= 1'b0;
            end else if (recover_pending && drained) begin
              operation       <= OP_LOAD_ALL;
              run_block       <= '0;
              recover_pending <= recover_request;
            end else if (load_pending) begin
              operation    <= OP_LOAD_ALL;
              run_block    <= '0;
              load_pending <= load_request;
            end else if (stop_pending && drained) begin
              operation    <= OP_WRITEBACK_ALL;
              dirty        <= 1'b0;
              stop_pending <= writeback_request;
            end
          end
        end
        OP_SWAP_WAIT: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == SWAP_DELAY - 3'd1) begin
            operation <= OP_SWAP;
          end
        end
        default: begin
          if (phase == 2'd2) begin
            phase <= '0;
            item  <= item + 4'd1;
            if (last_item) begin
              operation <= OP_NONE;
            end
          end else begin
            phase <= phase + 2'd1;
          end
        end
      endcase
    end
  end

  // ===========================================================================
  // Write-back path
  // ===========================================================================

  logic [WRITE_DELAY-1:0]      writeback_pipe;
  logic [WRITE_DELAY-1:0][5:0] writeback_pipe_word;
  logic                        beat_valid;
  logic [LINK_W-1:0]           beat_data;
  logic [KERNEL_W-1:0]         capture;
  logic                        capture_clock;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      coef_wb_req    <= '0;
      coef_wb_run    <= 1'b0;
      writeback_pipe <= '0;
    end else begin
      coef_wb_req    <= writeback_issue ? TILES'(1) << writeback_tile : '0;
      coef_wb_run    <= writeback_run;
      writeback_pipe <= {writeback_pipe[WRITE_DELAY-2:0], writeback_issue};
    end
  end

  always_ff @(posedge clk) begin
    writeback_pipe_word <= {writeback_pipe_word[WRITE_DELAY-2:0], writeback_word};
  end

  // Only the requested tile sends, and an idle link holds its last beat
  always_comb begin
    beat_valid = |coef_wb_valid;
    beat_data  = '0;
    for (int tile = 0; tile < TILES; tile++) begin
      beat_data = beat_data | (coef_wb_data[tile] & {LINK_W{coef_wb_valid[tile]}});
    end
  end

  clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    capture <= {beat_data, capture[KERNEL_W-1:LINK_W]};
  end

  // ===========================================================================
  // Load path
  // ===========================================================================

  logic                read_valid;
  logic [2:0]          read_tile;
  logic                read_run;
  logic [1:0]          beats_left;
  logic [KERNEL_W-1:0] load_shift;
  logic                load_clock;
  logic [BANK_W-1:0]   ram_read_data;

  assign pipes_idle = (writeback_pipe == '0) && !read_valid && (coef_ld_valid == '0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid    <= 1'b0;
      read_tile     <= '0;
      read_run      <= 1'b0;
      coef_ld_valid <= '0;
      coef_ld_run   <= 1'b0;
      beats_left    <= '0;
    end else begin
      read_valid <= load_read;
      read_tile  <= load_tile;
      read_run   <= load_run;
      if (read_valid) begin
        coef_ld_valid <= TILES'(1) << read_tile;
        coef_ld_run   <= read_run;
        beats_left    <= 2'(LINK_BEATS - 1);
      end else if (beats_left != '0) begin
        beats_left <= beats_left - 2'd1;
      end else begin
        coef_ld_valid <= '0;
      end
    end
  end

  clock_gate u_gate_load (
    .clk         (clk),
    .enable      (read_valid || (beats_left != '0)),
    .test_enable (scan_en),
    .gated_clk   (load_clock)
  );

  always_ff @(posedge load_clock) begin
    if (read_valid) begin
      load_shift <= ram_read_data[KERNEL_W-1:0];
    end else begin
      load_shift <= {{LINK_W{1'b0}}, load_shift[KERNEL_W-1:LINK_W]};
    end
  end

  assign coef_ld_data = load_shift[LINK_W-1:0];

  // ===========================================================================
  // Bank port
  // ===========================================================================

  // Swap traffic goes first and a register access reads in a free cycle.
  // A register write puts the merged word back in the cycle after its read,
  // which is always free because bank writes are accepted only while idle.
  logic              engine_write;
  logic              access_read;
  logic              access_write;
  logic              access_pending;
  logic [BANK_W-1:0] old_word;
  logic [BANK_W-1:0] new_word;
  logic              ram_enable;
  logic              ram_write_enable;
  logic [5:0]        ram_address;
  logic [BANK_W-1:0] ram_write_data;

  assign engine_write = writeback_pipe[WRITE_DELAY-1];
  assign access_read  = bank_request && !access_pending && !engine_write && !load_read;
  assign access_write = access_pending && bank_write;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_pending <= 1'b0;
    end else begin
      access_pending <= access_read;
    end
  end

  assign old_word       = ram_read_data & KERNEL_MASK;
  assign bank_done      = access_pending;
  assign bank_read_data = old_word[32*bank_part +: 32];

  // Part write over constant selects, which Yosys writes out plainly
  always_comb begin
    new_word = old_word;
    for (int part = 0; part < BANK_W / 32; part++) begin
      if (bank_part == part[2:0]) begin
        new_word[32*part +: 32] = bank_write_data;
      end
    end
    new_word = new_word & KERNEL_MASK;
  end

  always_comb begin
    ram_enable       = engine_write || load_read || access_read || access_write;
    ram_write_enable = engine_write || access_write;
    ram_address      = bank_word;
    ram_write_data   = new_word;
    if (engine_write) begin
      ram_address    = writeback_pipe_word[WRITE_DELAY-1];
      ram_write_data = {{(BANK_W - KERNEL_W){1'b0}}, capture} & KERNEL_MASK;
    end else if (load_read) begin
      ram_address = load_word;
    end
  end

  coef_ram u_coef_ram (
    .clk          (clk),
    .enable       (ram_enable),
    .write_enable (ram_write_enable),
    .address      (ram_address),
    .write_data   (ram_write_data),
    .read_data    (ram_read_data)
  );

endmodule
