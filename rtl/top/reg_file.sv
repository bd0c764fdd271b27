// ===========================================================================
// reg_file.sv : compute-domain registers, settings and counters
// ===========================================================================

module reg_file
  import ddc_pkg::*;
(
  input  logic              clk,
  input  logic              reset_n,

  input  logic              access_valid,
  input  logic [9:0]        access_address,
  input  logic              access_write,
  input  logic [31:0]       access_write_data,
  output logic              access_done,
  output logic [31:0]       access_read_data,
  output logic              access_error,

  output logic              bank_request,
  output logic              bank_write,
  output logic [5:0]        bank_word,
  output logic [2:0]        bank_part,
  output logic [31:0]       bank_write_data,
  input  logic              bank_done,
  input  logic [31:0]       bank_read_data,

  output logic              run,
  input  logic              status_ready,
  input  logic              status_idle,
  input  logic              start,
  input  logic              swath_start,
  input  logic              pixel_dropped,
  input  logic              frame_error,
  input  logic [TILES-1:0]  record_dropped,
  input  logic              record_sent,

  output logic [3:0]        cfg_step,
  output logic              cfg_adapt,
  output logic [7:0]        cfg_grad_gain,
  output logic [7:0]        cfg_thresh
);

  // Word addresses (byte address / 4)
  localparam logic [9:0] ADDRESS_CTRL      = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS    = 10'h002;
  localparam logic [9:0] ADDRESS_ADAPT     = 10'h003;
  localparam logic [9:0] ADDRESS_NOISE     = 10'h004;
  localparam logic [9:0] ADDRESS_PIX_DROP  = 10'h005;
  localparam logic [9:0] ADDRESS_FRAME_ERR = 10'h006;
  localparam logic [9:0] ADDRESS_REC_DROP  = 10'h008;
  localparam logic [9:0] ADDRESS_REC_COUNT = 10'h010;

  // ===========================================================================
  // Settings
  // ===========================================================================

  logic [4:0]  adapt_pending;
  logic [15:0] noise_pending;
  logic [4:0]  adapt_active;
  logic [15:0] noise_active;

  logic        is_bank;
  logic        register_access;
  logic        write_refused;
  logic        register_write;

  assign is_bank         = access_address[9];
  assign register_access = access_valid && !is_bank;

  // CTRL only while ready or idle, the bank only while idle
  assign write_refused = access_write &&
                         ((is_bank && !status_idle) ||
                          (!is_bank && (access_address == ADDRESS_CTRL) && !status_ready && !status_idle));

  assign register_write = register_access && access_write && !write_refused;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      run           <= 1'b0;
      adapt_pending <= '0;
      noise_pending <= '0;
      adapt_active  <= '0;
      noise_active  <= '0;
    end else begin
      if (register_write && (access_address == ADDRESS_CTRL)) begin
        run <= access_write_data[0];
      end
      if (register_write && (access_address == ADDRESS_ADAPT)) begin
        adapt_pending <= access_write_data[4:0];
      end
      if (register_write && (access_address == ADDRESS_NOISE)) begin
        noise_pending <= access_write_data[15:0];
      end
      if (start || swath_start) begin
        adapt_active <= adapt_pending;
        noise_active <= noise_pending;
      end
    end
  end

  assign cfg_step      = adapt_active[3:0];
  assign cfg_adapt     = adapt_active[4];
  assign cfg_grad_gain = noise_active[7:0];
  assign cfg_thresh    = noise_active[15:8];

  // ===========================================================================
  // Counters
  // ===========================================================================

  logic [31:0]            pixel_drop_count;
  logic [31:0]            frame_error_count;
  logic [TILES-1:0][31:0] record_drop_count;
  logic [31:0]            record_count;
  logic                   record_sent_registered;

  // rec_ready arrives late in the cycle, so the count lags it by one
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      record_sent_registered <= 1'b0;
    end else begin
      record_sent_registered <= record_sent;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      pixel_drop_count  <= '0;
      frame_error_count <= '0;
      record_drop_count <= '0;
      record_count      <= '0;
    end else begin
      pixel_drop_count  <= pixel_drop_count + {31'd0, pixel_dropped};
      frame_error_count <= frame_error_count + {31'd0, frame_error};
      record_count      <= record_count + {31'd0, record_sent_registered};
      for (int tile = 0; tile < TILES; tile++) begin
        record_drop_count[tile] <= record_drop_count[tile] + {31'd0, record_dropped[tile]};
      end
    end
  end

  // ===========================================================================
  // Register reads
  // ===========================================================================

  logic [31:0] register_data;

  always_comb begin
    register_data = ({32{access_address == ADDRESS_CTRL}}      & {31'd0, run}) |
                    ({32{access_address == ADDRESS_STATUS}}    & {30'd0, status_idle, status_ready}) |
                    ({32{access_address == ADDRESS_ADAPT}}     & {27'd0, adapt_pending}) |
                    ({32{access_address == ADDRESS_NOISE}}     & {16'd0, noise_pending}) |
                    ({32{access_address == ADDRESS_PIX_DROP}}  & pixel_drop_count) |
                    ({32{access_address == ADDRESS_FRAME_ERR}} & frame_error_count) |
                    ({32{access_address == ADDRESS_REC_COUNT}} & record_count);
    for (int tile = 0; tile < TILES; tile++) begin
      register_data = register_data |
                      ({32{access_address == ADDRESS_REC_DROP + 10'(tile)}} & record_drop_count[tile]);
    end
  end

  // ===========================================================================
  // Bank window
  // ===========================================================================

  assign bank_request    = access_valid && is_bank && !write_refused;
  assign bank_write      = access_write;
  assign bank_word       = access_address[8:3];
  assign bank_part       = access_address[2:0];
  assign bank_write_data = access_write_data;

  assign access_done      = register_access || (access_valid && write_refused) || bank_done;
  assign access_read_data = is_bank ? bank_read_data : register_data;
  assign access_error     = write_refused;

endmodule
