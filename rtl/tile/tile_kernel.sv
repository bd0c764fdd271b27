// ===========================================================================
// tile_kernel.sv : running and standby kernel sets
// ===========================================================================

module tile_kernel
  import ddc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         swap,
  output logic                         running_set,

  input  logic                         filter_set,
  output logic [TAPS-1:0][COEF_W-1:0]  filter_coef,

  input  logic                         update_valid,
  input  logic                         update_set,
  input  logic [1:0][3:0]              update_shift,
  input  logic [TAPS-1:0][COEF_W-1:0]  update_delta,

  input  logic                         load_valid,
  input  logic                         load_run,
  input  logic [1:0]                   load_beat,
  input  logic [LINK_W-1:0]            load_data,

  input  logic                         writeback_set,
  input  logic [1:0]                   writeback_beat,
  output logic [LINK_W-1:0]            writeback_data
);

  localparam int BEAT_TAPS = LINK_W / COEF_W;

  logic [1:0][TAPS-1:0][COEF_W-1:0] coef;

  // ===========================================================================
  // Running pointer
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_set <= 1'b0;
    end else if (swap) begin
      running_set <= ~running_set;
    end
  end

  assign filter_coef = coef[filter_set];

  // ===========================================================================
  // Step and saturating add
  // ===========================================================================

  logic [TAPS-1:0][COEF_W-1:0] updated;

  for (genvar tap = 0; tap < TAPS; tap++) begin : gen_update
    logic [COEF_W+2:0]  delta_wide;
    logic [COEF_W-1:0]  shift_fine;
    logic [COEF_W+11:0] fine_wide;
    logic [COEF_W-1:0]  shift_coarse;
    logic [COEF_W-1:0]  current;
    logic [COEF_W:0]    total;

    // Arithmetic shift right by 0 to 3, then by 0, 4, 8 or 12
    assign delta_wide = {{3{update_delta[tap][COEF_W-1]}}, update_delta[tap]};
    assign fine_wide  = {{12{shift_fine[COEF_W-1]}}, shift_fine};

    always_comb begin
      shift_fine = '0;
      for (int amount = 0; amount < 4; amount++) begin
        shift_fine = shift_fine | ({COEF_W{update_shift[0][amount]}} & delta_wide[amount +: COEF_W]);
      end
    end

    always_comb begin
      shift_coarse = '0;
      for (int amount = 0; amount < 4; amount++) begin
        shift_coarse = shift_coarse | ({COEF_W{update_shift[1][amount]}} & fine_wide[4*amount +: COEF_W]);
      end
    end

    assign current = coef[update_set][tap];
    assign total   = {current[COEF_W-1], current} + {shift_coarse[COEF_W-1], shift_coarse};
    assign updated[tap] = (total[COEF_W] != total[COEF_W-1])
                        ? {total[COEF_W], {(COEF_W-1){~total[COEF_W]}}}
                        : total[COEF_W-1:0];
  end

  // ===========================================================================
  // Sets
  // ===========================================================================

  logic load_set;

  assign load_set = load_run ? running_set : ~running_set;

  // One clock gate per set and load beat. Loads and updates never meet on a
  // set, the load mux only orders them.
  for (genvar set = 0; set < 2; set++) begin : gen_set
    logic update_hit;

    assign update_hit = update_valid & (update_set == 1'(set));

    for (genvar beat = 0; beat < LINK_BEATS; beat++) begin : gen_beat
      logic load_hit;
      logic enable;
      logic beat_clock;

      assign load_hit = load_valid & (load_set == 1'(set)) & (load_beat == 2'(beat));
      assign enable   = ~rst_n | load_hit | update_hit;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (beat_clock)
      );

      // Reset loads zeros through the load path, off the update path
      for (genvar slot = 0; slot < BEAT_TAPS; slot++) begin : gen_slot
        localparam int TAP = beat * BEAT_TAPS + slot;

        if (TAP < TAPS) begin : gen_tap
          logic [COEF_W-1:0] value;

          always_ff @(posedge beat_clock) begin
            if (load_hit || !rst_n) begin
              value <= load_data[slot*COEF_W +: COEF_W] & {COEF_W{rst_n}};
            end else begin
              value <= updated[TAP];
            end
          end

          assign coef[set][TAP] = value;
        end
      end
    end
  end

  // ===========================================================================
  // Write-back read
  // ===========================================================================

  logic [1:0][LINK_BEATS-1:0][LINK_W-1:0] beat_word;

  always_comb begin
    beat_word = '0;
    for (int set = 0; set < 2; set++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        beat_word[set][tap/BEAT_TAPS][(tap%BEAT_TAPS)*COEF_W +: COEF_W] = coef[set][tap];
      end
    end
  end

  assign writeback_data = beat_word[writeback_set][writeback_beat];

endmodule
