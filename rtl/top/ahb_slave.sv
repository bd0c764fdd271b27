// ===========================================================================
// ahb_slave.sv : AHB-Lite slave and fabric side of the handshake
// ===========================================================================

module ahb_slave
  import ddc_pkg::*;
(
  input  logic        hclk,
  input  logic        reset_n,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  output logic        request,
  output logic [9:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_write_data,
  input  logic        acknowledge,
  input  logic [31:0] response_read_data,
  input  logic        response_error,

  input  logic        reset_flag,
  output logic        reset_flag_ack
);

  localparam logic [31:0] ID_VALUE = {24'h4444_01, 8'(TAPS)};

  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ    = 2'b11;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_CROSS,
    STATE_DONE,
    STATE_ERROR_FIRST,
    STATE_ERROR_SECOND
  } state_t;

  logic acknowledge_sync;
  logic flag_sync;

  sync_cell u_sync_acknowledge (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  sync_cell u_sync_flag (
    .clk (hclk),
    .d   (reset_flag),
    .q   (flag_sync)
  );

  // ===========================================================================
  // Address phase
  // ===========================================================================

  state_t      state;
  logic        address_phase;
  logic        phase_valid;
  logic [11:0] phase_address;
  logic        phase_write;
  logic [2:0]  phase_size;

  assign address_phase = hsel && ((htrans == TRANS_NONSEQ) || (htrans == TRANS_SEQ)) && hready;

  // The transfer flag has no reset, so that a transfer in the first cycle
  // after hresetn rises is caught while the slave is still in reset. It
  // ends with the bus's hready, which the interconnect holds high while the
  // master is in reset, so the flag is idle by the time the reset ends.
  always_ff @(posedge hclk) begin
    phase_valid <= address_phase || (phase_valid && !hready);
  end

  always_ff @(posedge hclk) begin
    if (address_phase) begin
      phase_address <= haddr;
      phase_write   <= hwrite;
      phase_size    <= hsize;
    end
  end

  // ===========================================================================
  // Decode
  // ===========================================================================

  logic is_id;
  logic mapped;
  logic refused;

  assign is_id  = (phase_address == 12'h000);
  assign mapped = (phase_address <= 12'h018) ||
                  ((phase_address >= 12'h020) && (phase_address <= 12'h040)) ||
                  phase_address[11];

  assign refused = (phase_size != 3'd2) || (phase_address[1:0] != 2'd0) || !mapped;

  // ===========================================================================
  // Data phase
  // ===========================================================================

  logic        handshake_free;
  logic        launch;
  logic        finish;
  logic        abort;
  logic [31:0] read_data;

  assign handshake_free = !request && !acknowledge_sync && !flag_sync && !reset_flag_ack;
  assign launch         = (state == STATE_CROSS) && handshake_free;
  assign finish         = (state == STATE_CROSS) && request && acknowledge_sync;

  // The flag ends an access that is not yet acknowledged, or one that has
  // not started, with ERROR. A completed acknowledge wins over the flag.
  assign abort = (state == STATE_CROSS) && flag_sync && !(request && acknowledge_sync);

  always_ff @(posedge hclk) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
    end else begin
      unique case (state)
        STATE_IDLE: begin
          if (phase_valid) begin
            if (refused) begin
              state <= STATE_ERROR_SECOND;
            end else if (!is_id) begin
              state <= STATE_CROSS;
            end
          end
        end
        STATE_CROSS: begin
          if (finish) begin
            state <= response_error ? STATE_ERROR_FIRST : STATE_DONE;
          end else if (abort) begin
            state <= STATE_ERROR_FIRST;
          end
        end
        STATE_ERROR_FIRST: begin
          state <= STATE_ERROR_SECOND;
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Handshake, four phases
  always_ff @(posedge hclk) begin
    if (!reset_n) begin
      request        <= 1'b0;
      reset_flag_ack <= 1'b0;
    end else begin
      if (launch) begin
        request <= 1'b1;
      end else if (finish || (request && flag_sync && !acknowledge_sync)) begin
        request <= 1'b0;
      end

      if (flag_sync && !request) begin
        reset_flag_ack <= 1'b1;
      end else if (!flag_sync) begin
        reset_flag_ack <= 1'b0;
      end
    end
  end

  // Held stable while the request is up
  always_ff @(posedge hclk) begin
    if (launch) begin
      request_address    <= phase_address[11:2];
      request_write      <= phase_write;
      request_write_data <= hwdata;
    end
  end

  always_ff @(posedge hclk) begin
    if (finish) begin
      read_data <= response_read_data;
    end
  end

  // ===========================================================================
  // Response
  // ===========================================================================

  always_comb begin
    hreadyout = 1'b1;
    hresp     = 1'b0;
    if (!reset_n) begin
      hreadyout = !phase_valid;
    end else begin
      unique case (state)
        STATE_IDLE: begin
          if (phase_valid && refused) begin
            hreadyout = 1'b0;
            hresp     = 1'b1;
          end else if (phase_valid && !is_id) begin
            hreadyout = 1'b0;
          end
        end
        STATE_CROSS: begin
          hreadyout = 1'b0;
        end
        STATE_ERROR_FIRST: begin
          hreadyout = 1'b0;
          hresp     = 1'b1;
        end
        STATE_ERROR_SECOND: begin
          hresp = 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  assign hrdata    = is_id ? ID_VALUE : read_data;

endmodule
