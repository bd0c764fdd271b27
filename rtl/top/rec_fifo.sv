// ===========================================================================
// rec_fifo.sv : record FIFO with SRAM spill and output register
// ===========================================================================

module rec_fifo
  import ddc_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [REC_W-1:0] in_data,
  output logic             in_ready,

  output logic             rec_valid,
  output logic [REC_W-1:0] rec_data,
  input  logic             rec_ready,
  output logic             record_sent
);

  localparam int QUEUE_DEPTH = 8;
  localparam int SPILL_DEPTH = 256;

  // ===========================================================================
  // Occupancy
  // ===========================================================================

  logic [2:0] queue_read;
  logic [2:0] queue_write;
  logic [3:0] queue_count;
  logic [7:0] spill_read;
  logic [7:0] spill_write;
  logic [8:0] spill_count;
  logic       spill_inflight;

  logic       queue_empty;
  logic       queue_full;
  logic       spilling;
  logic       spill_full;
  logic       out_free;
  logic       take;
  logic       to_output;
  logic       to_queue;
  logic       to_spill;
  logic       from_queue;
  logic       refill;

  assign queue_empty = (queue_count == '0);
  assign queue_full  = (queue_count == 4'(QUEUE_DEPTH));
  assign spill_full  = (spill_count == 9'(SPILL_DEPTH));

  // Records already in the SRAM, or on their way back from it, go first
  assign spilling = (spill_count != '0) || spill_inflight;

  assign out_free    = !rec_valid || rec_ready;
  assign record_sent = rec_valid && rec_ready;

  assign in_ready  = !((spilling || queue_full) && spill_full);
  assign take      = in_valid && in_ready;
  assign to_spill  = take && (spilling || queue_full);
  assign to_output = take && !to_spill && queue_empty && out_free;
  assign to_queue  = take && !to_spill && !to_output;

  assign from_queue = out_free && !queue_empty;

  // A read only in a cycle with no write, and only if the queue has room
  // for it and for the read already in flight
  assign refill = (spill_count != '0) && !to_spill &&
                  ({1'b0, queue_count} + {4'd0, spill_inflight} < 5'(QUEUE_DEPTH));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_read     <= '0;
      queue_write    <= '0;
      queue_count    <= '0;
      spill_read     <= '0;
      spill_write    <= '0;
      spill_count    <= '0;
      spill_inflight <= 1'b0;
      rec_valid      <= 1'b0;
    end else begin
      spill_inflight <= refill;
      if (to_spill) begin
        spill_write <= spill_write + 8'd1;
      end
      if (refill) begin
        spill_read <= spill_read + 8'd1;
      end
      spill_count <= spill_count + {8'd0, to_spill} - {8'd0, refill};

      if (to_queue || spill_inflight) begin
        queue_write <= queue_write + 3'd1;
      end
      if (from_queue) begin
        queue_read <= queue_read + 3'd1;
      end
      queue_count <= queue_count + {3'd0, to_queue || spill_inflight} - {3'd0, from_queue};

      if (out_free) begin
        rec_valid <= from_queue || to_output;
      end
    end
  end

  // ===========================================================================
  // Flop queue and output register
  // ===========================================================================

  logic [QUEUE_DEPTH-1:0][REC_W-1:0] queue;
  logic [REC_W-1:0]                  queue_data;
  logic [REC_W-1:0]                  spill_data;
  logic                              output_clock;

  assign queue_data = spill_inflight ? spill_data : in_data;

  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : gen_slot
    logic slot_clock;

    clock_gate u_gate_slot (
      .clk         (clk),
      .enable      ((to_queue || spill_inflight) && (queue_write == 3'(slot))),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    logic [REC_W-1:0] value;

    always_ff @(posedge slot_clock) begin
      value <= queue_data;
    end

    assign queue[slot] = value;
  end

  clock_gate u_gate_output (
    .clk         (clk),
    .enable      (from_queue || to_output),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    rec_data <= from_queue ? queue[queue_read] : in_data;
  end

  // ===========================================================================
  // Spill SRAM
  // ===========================================================================

  rec_ram u_rec_ram (
    .clk          (clk),
    .enable       (to_spill || refill),
    .write_enable (to_spill),
    .address      (to_spill ? spill_write : spill_read),
    .write_data   (in_data),
    .read_data    (spill_data)
  );

endmodule
