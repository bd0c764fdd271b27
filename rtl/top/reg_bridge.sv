// ===========================================================================
// reg_bridge.sv : compute side of the register access handshake
// ===========================================================================

module reg_bridge (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        request,
  input  logic [9:0]  request_address,
  input  logic        request_write,
  input  logic [31:0] request_write_data,
  output logic        acknowledge,
  output logic [31:0] response_read_data,
  output logic        response_error,

  output logic        reset_flag,
  input  logic        reset_flag_ack,

  output logic        access_valid,
  output logic [9:0]  access_address,
  output logic        access_write,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic [31:0] access_read_data,
  input  logic        access_error
);

  logic request_sync;
  logic flag_ack_sync;

  sync_cell u_sync_request (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  sync_cell u_sync_flag_ack (
    .clk (clk),
    .d   (reset_flag_ack),
    .q   (flag_ack_sync)
  );

  // ===========================================================================
  // Reset flag
  // ===========================================================================

  // The flag, the acknowledge and the response are kept through a compute
  // reset. The flag is raised only once the previous flag handshake and any
  // completed access have closed, so that the fabric side sees every reset
  // as a fresh rising edge and never before the acknowledge it belongs to.
  logic flag_pending;
  logic flag_lower;

  assign flag_lower = reset_flag && flag_ack_sync && reset_n;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flag_pending <= 1'b1;
    end else if (flag_lower) begin
      flag_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (flag_lower) begin
      reset_flag <= 1'b0;
    end else if ((flag_pending || !reset_n) && !flag_ack_sync && !acknowledge) begin
      reset_flag <= 1'b1;
    end
  end

  // ===========================================================================
  // Access
  // ===========================================================================

  // A request that was up across a reset belongs to an access the fabric
  // side ends with ERROR, so it must be seen low before a new one is taken.
  logic request_low_seen;
  logic accept;

  always_ff @(posedge clk) begin
    if (!reset_n || flag_pending || reset_flag) begin
      request_low_seen <= 1'b0;
    end else if (!request_sync) begin
      request_low_seen <= 1'b1;
    end
  end

  assign accept = request_sync && request_low_seen && !acknowledge && !access_valid &&
                  !flag_pending && !reset_flag;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_valid <= 1'b0;
    end else if (accept) begin
      access_valid <= 1'b1;
    end else if (access_done) begin
      access_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      access_address    <= request_address;
      access_write      <= request_write;
      access_write_data <= request_write_data;
    end
  end

  // An access that completes in the cycle a reset begins has been performed,
  // so its acknowledge is set regardless of the reset.
  always_ff @(posedge clk) begin
    if (!request_sync) begin
      acknowledge <= 1'b0;
    end else if (access_valid && access_done) begin
      acknowledge <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid && access_done) begin
      response_read_data <= access_read_data;
      response_error     <= access_error;
    end
  end

endmodule
