// ===========================================================================
// merge_stage.sv : 2:1 record merge with input queues
// ===========================================================================
// Each stage appends the input that it served as the new top bit of its
// output, so that the source-tile field is formed where it varies and no
// queue holds a constant bit: M1 forms bit 61 of the record, M2 bit 62 and
// M3 bit 63.

module merge_stage
  import ddc_pkg::*;
#(
  parameter int IN_W = DET_W
)
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      scan_en,

  input  logic [1:0]                in_valid,
  input  logic [1:0][IN_W-1:0]      in_data,
  output logic [1:0]                in_full,

  output logic                      out_valid,
  output logic [IN_W:0]             out_data,
  input  logic                      out_ready
);

  // ===========================================================================
  // Input queues
  // ===========================================================================

  logic [1:0][1:0][IN_W-1:0]  entry;
  logic [1:0][1:0]            count;
  logic [1:0]                 read_pointer;
  logic [1:0]                 write_pointer;
  logic [1:0]                 arrive;
  logic [1:0]                 holding;
  logic [1:0]                 candidate;
  logic [1:0][IN_W-1:0]       candidate_data;
  logic [1:0]                 serve;
  logic [1:0]                 dequeue;
  logic [1:0]                 enqueue;

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      in_full[side]        = (count[side] == 2'd2);
      holding[side]        = (count[side] != 2'd0);
      arrive[side]         = in_valid[side] && !in_full[side];
      candidate[side]      = holding[side] || arrive[side];
      candidate_data[side] = holding[side] ? entry[side][read_pointer[side]] : in_data[side];
    end
  end

  // ===========================================================================
  // Round robin
  // ===========================================================================

  logic served_second;
  logic out_free;
  logic pick_second;

  assign out_free    = !out_valid || out_ready;
  assign pick_second = candidate[1] && (!candidate[0] || !served_second);

  assign serve[1] = out_free && pick_second;
  assign serve[0] = out_free && candidate[0] && !pick_second;

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      dequeue[side] = serve[side] && holding[side];
      enqueue[side] = arrive[side] && !(serve[side] && !holding[side]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid     <= 1'b0;
      served_second <= 1'b0;
      count         <= '0;
      read_pointer  <= '0;
      write_pointer <= '0;
    end else begin
      if (out_free) begin
        out_valid <= |serve;
      end
      if (|serve) begin
        served_second <= serve[1];
      end
      for (int side = 0; side < 2; side++) begin
        count[side] <= count[side] + {1'b0, enqueue[side]} - {1'b0, dequeue[side]};
        if (dequeue[side]) begin
          read_pointer[side] <= !read_pointer[side];
        end
        if (enqueue[side]) begin
          write_pointer[side] <= !write_pointer[side];
        end
      end
    end
  end

  // ===========================================================================
  // Storage
  // ===========================================================================

  logic out_clock;

  clock_gate u_gate_out (
    .clk         (clk),
    .enable      (|serve),
    .test_enable (scan_en),
    .gated_clk   (out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_data <= {serve[1], serve[1] ? candidate_data[1] : candidate_data[0]};
  end

  for (genvar side = 0; side < 2; side++) begin : gen_side
    for (genvar slot = 0; slot < 2; slot++) begin : gen_slot
      logic slot_clock;

      clock_gate u_gate_slot (
        .clk         (clk),
        .enable      (enqueue[side] && (write_pointer[side] == 1'(slot))),
        .test_enable (scan_en),
        .gated_clk   (slot_clock)
      );

      logic [IN_W-1:0] value;

      always_ff @(posedge slot_clock) begin
        value <= in_data[side];
      end

      assign entry[side][slot] = value;
    end
  end

endmodule
