// ===========================================================================
// ddc_tb.sv : self-checking top-level testbench of Lagoon-DDC
// ===========================================================================

`timescale 1ns/1ps

module ddc_tb;

  import ddc_pkg::*;

  // =========================================================================
  // Sizes, addresses and limits
  // =========================================================================

  localparam int MAX_STIM       = 16384;
  localparam int MAX_RECORDS    = 32768;
  localparam int MAX_BATCH      = 64;
  localparam int BANK_WORDS     = TILES * BLOCKS;
  localparam int BANK_PARTS     = BANK_W / 32;
  localparam int USED_PARTS     = (TAPS * COEF_W + 31) / 32;
  localparam int LANE_BITS      = TILES * PIX_W;

  localparam int STREAM_GAP     = 4;
  localparam int STOP_GAP       = 20;
  localparam int LATENCY        = 13;
  localparam int LATENCY_LAST   = 14;
  localparam int BACKLOG_WINDOW = 4;
  localparam int QUIET_CYCLES   = 64;
  localparam int WAIT_LIMIT     = 4000;
  localparam int POLL_LIMIT     = 4000;
  localparam int SETTLE_HCLK    = 32;
  localparam int BURST_MINIMUM  = 200;
  localparam int BURST_DELAY    = 3;
  localparam int BURST_STALL    = 12;

  localparam real HCLK_HALF_NS  = 2.0;
  localparam real DRIVE_DELAY_NS = 0.2;
  localparam real HCLK_PHASE_NS = 1.237;
  localparam real WATCHDOG_NS   = 800000.0;

  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_CTRL      = 12'h004;
  localparam logic [11:0] ADDR_STATUS    = 12'h008;
  localparam logic [11:0] ADDR_ADAPT     = 12'h00C;
  localparam logic [11:0] ADDR_NOISE     = 12'h010;
  localparam logic [11:0] ADDR_PIX_DROP  = 12'h014;
  localparam logic [11:0] ADDR_FRAME_ERR = 12'h018;
  localparam logic [11:0] ADDR_REC_DROP  = 12'h020;
  localparam logic [11:0] ADDR_REC_COUNT = 12'h040;
  localparam logic [11:0] ADDR_BANK      = 12'h800;

  localparam logic [31:0] ID_VALUE       = 32'h4444_0100 | 32'(TAPS);
  localparam logic [31:0] ADAPT_MASK     = 32'h0000_001F;
  localparam logic [31:0] NOISE_MASK     = 32'h0000_FFFF;
  localparam logic [31:0] STATUS_READY   = 32'd1;
  localparam logic [31:0] STATUS_IDLE    = 32'd2;
  localparam logic [31:0] STATUS_BUSY    = 32'd0;
  localparam logic [31:0] NO_CHANGE      = 32'hFFFF_FFFF;

  localparam logic [1:0]  TRANS_IDLE     = 2'b00;
  localparam logic [1:0]  TRANS_BUSY     = 2'b01;
  localparam logic [1:0]  TRANS_NONSEQ   = 2'b10;
  localparam logic [1:0]  TRANS_SEQ      = 2'b11;
  localparam logic [2:0]  SIZE_WORD      = 3'd2;

  localparam int SINK_READY     = 0;
  localparam int SINK_STALLS    = 1;
  localparam int SINK_REACTIVE  = 2;
  localparam int SINK_BURST     = 3;

  // =========================================================================
  // Design under test
  // =========================================================================

  logic                 clk             = 1'b0;
  logic                 rst_n           = 1'b0;
  logic                 pix_valid       = 1'b0;
  logic                 pix_line_start  = 1'b0;
  logic                 pix_swath_start = 1'b0;
  logic [LANE_BITS-1:0] pix_meas        = '0;
  logic [LANE_BITS-1:0] pix_ref         = '0;
  logic                 rec_valid;
  logic                 rec_ready       = 1'b1;
  logic [REC_W-1:0]     rec_data;
  logic                 hclk            = 1'b0;
  logic                 hresetn         = 1'b0;
  logic                 hsel            = 1'b0;
  logic [11:0]          haddr           = '0;
  logic [1:0]           htrans          = TRANS_IDLE;
  logic                 hwrite          = 1'b0;
  logic [2:0]           hsize           = SIZE_WORD;
  logic [31:0]          hwdata          = '0;
  logic                 hready;
  logic [31:0]          hrdata;
  logic                 hreadyout;
  logic                 hresp;
  logic                 scan_en         = 1'b0;
  logic [16:0]          scan_in         = '0;
  logic [16:0]          scan_out;

  lagoon_ddc dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pix_valid       (pix_valid),
    .pix_line_start  (pix_line_start),
    .pix_swath_start (pix_swath_start),
    .pix_meas        (pix_meas),
    .pix_ref         (pix_ref),
    .rec_valid       (rec_valid),
    .rec_ready       (rec_ready),
    .rec_data        (rec_data),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // =========================================================================
  // Clocks
  // =========================================================================

  real clk_period_ns = 0.889;
  real clk_high_ns;
  real clk_low_ns;

  // Split the period into whole picoseconds so that it stays exact.
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk_high_ns = $floor(clk_period_ns * 500.0) / 1000.0;
    clk_low_ns  = clk_period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  initial begin
    #(HCLK_PHASE_NS);
    forever begin
      #(HCLK_HALF_NS) hclk = ~hclk;
    end
  end

  // =========================================================================
  // Run state and error reporting
  // =========================================================================

  string  test_name   = "workload";
  string  case_name   = "";
  int     errors      = 0;
  bit     checks_on   = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR at %0.3f ns, %s: %s", $realtime, test_name, message);
    end
  endtask

  task automatic abort(input string message);
    $display("ERROR at %0.3f ns, %s: %s", $realtime, test_name, message);
    $display("BENCH FAIL %s: %s", test_name, message);
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    abort("watchdog expired");
  end

  // =========================================================================
  // AHB-Lite master
  // =========================================================================

  // Single-slave interconnect: the data phase of an unselected transfer is
  // answered by a default slave with a zero-wait OKAY.
  logic data_selected = 1'b0;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      data_selected <= 1'b0;
    end else if (hready) begin
      data_selected <= hsel;
    end
  end

  assign hready = data_selected ? hreadyout : 1'b1;

  // Transfer list and the response each transfer must give
  logic [11:0] batch_addr       [MAX_BATCH];
  logic        batch_write      [MAX_BATCH];
  logic [2:0]  batch_size       [MAX_BATCH];
  logic [1:0]  batch_trans      [MAX_BATCH];
  logic        batch_select     [MAX_BATCH];
  logic [31:0] batch_wdata      [MAX_BATCH];
  logic        batch_checked    [MAX_BATCH];
  logic        batch_want_error [MAX_BATCH];
  logic        batch_want_data  [MAX_BATCH];
  logic [31:0] batch_expected   [MAX_BATCH];
  string       batch_what       [MAX_BATCH];
  logic [31:0] batch_rdata      [MAX_BATCH];
  logic        batch_error      [MAX_BATCH];
  logic        batch_done       [MAX_BATCH];
  int          batch_waits      [MAX_BATCH];
  longint      batch_cycle      [MAX_BATCH];
  int          batch_count   = 0;
  bit          batch_go      = 1'b0;
  bit          batch_aligned = 1'b0;

  function automatic logic [11:0] bank_address(input int word, input int part);
    return ADDR_BANK + 12'(32 * word + 4 * part);
  endfunction

  function automatic logic [31:0] part_mask(input int part);
    logic [31:0] mask;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      mask[bit_index] = (32 * part + bit_index) < (TAPS * COEF_W);
    end
    return mask;
  endfunction

  task automatic batch_clear();
    batch_count = 0;
  endtask

  task automatic batch_add_raw(input logic select, input logic [1:0] trans, input logic [11:0] addr,
                               input logic write, input logic [2:0] size, input logic [31:0] wdata);
    if (batch_count >= MAX_BATCH) begin
      abort("AHB transfer list overflow");
    end
    batch_select[batch_count]  = select;
    batch_trans[batch_count]   = trans;
    batch_addr[batch_count]    = addr;
    batch_write[batch_count]   = write;
    batch_size[batch_count]    = size;
    batch_wdata[batch_count]   = wdata;
    batch_checked[batch_count] = 1'b0;
    batch_count++;
  endtask

  task automatic batch_add(input logic [11:0] addr, input logic write, input logic [31:0] wdata);
    batch_add_raw(1'b1, TRANS_NONSEQ, addr, write, SIZE_WORD, wdata);
  endtask

  // Response required of the transfer added last
  task automatic batch_expect(input logic error, input logic [31:0] data, input bit check_data, input string what);
    batch_checked[batch_count - 1]    = 1'b1;
    batch_want_error[batch_count - 1] = error;
    batch_want_data[batch_count - 1]  = check_data;
    batch_expected[batch_count - 1]   = data;
    batch_what[batch_count - 1]       = what;
  endtask

  task automatic batch_write_okay(input logic [11:0] addr, input logic [31:0] data, input string what);
    batch_add(addr, 1'b1, data);
    batch_expect(1'b0, '0, 1'b0, what);
  endtask

  task automatic batch_read_okay(input logic [11:0] addr, input logic [31:0] data, input string what);
    batch_add(addr, 1'b0, '0);
    batch_expect(1'b0, data, 1'b1, what);
  endtask

  task automatic batch_refused(input logic [11:0] addr, input logic write, input string what);
    batch_add(addr, write, 32'hFFFF_FFFF);
    batch_expect(1'b1, '0, 1'b0, what);
  endtask

  // Run the list in the master process and wait for it
  task automatic ahb_batch(input bit aligned);
    batch_aligned = aligned;
    batch_go      = 1'b1;
    wait (!batch_go);
  endtask

  task automatic bus_address(input int index);
    hsel   = batch_select[index];
    htrans = batch_trans[index];
    haddr  = batch_addr[index];
    hwrite = batch_write[index];
    hsize  = batch_size[index];
  endtask

  task automatic bus_idle();
    hsel   = 1'b0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    hsize  = SIZE_WORD;
  endtask

  // The list runs back to back. With batch_aligned set the first address
  // phase is driven at once, otherwise just after the next hclk edge.
  // Outputs change a little after each edge because Verilator turns a
  // nonblocking assignment in an initial block into a blocking one. A
  // fabric reset abandons the transfers that have not ended.
  task automatic batch_run();
    int address_index;
    int data_index;

    for (int index = 0; index < batch_count; index++) begin
      batch_rdata[index] = '0;
      batch_error[index] = 1'b0;
      batch_done[index]  = 1'b0;
      batch_waits[index] = 0;
      batch_cycle[index] = 0;
    end
    if (batch_count == 0) begin
      return;
    end

    if (!batch_aligned) begin
      @(posedge hclk);
      #(DRIVE_DELAY_NS);
    end
    bus_address(0);
    address_index = 0;
    data_index    = -1;

    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        bus_idle();
        return;
      end
      if (hready) begin
        if (data_index >= 0) begin
          batch_rdata[data_index] = hrdata;
          batch_error[data_index] = data_selected & hresp;
          batch_done[data_index]  = 1'b1;
          batch_cycle[data_index] = cycle;
        end
        data_index = (address_index < batch_count) ? address_index : -1;
        #(DRIVE_DELAY_NS);
        if (data_index >= 0) begin
          hwdata = batch_wdata[data_index];
        end
        address_index++;
        if (address_index < batch_count) begin
          bus_address(address_index);
        end else begin
          bus_idle();
        end
        if (data_index < 0) begin
          return;
        end
      end else if (data_index >= 0) begin
        batch_waits[data_index]++;
        if (batch_waits[data_index] > WAIT_LIMIT) begin
          abort($sformatf("AHB transfer to %03h held in wait states for %0d cycles", batch_addr[data_index], WAIT_LIMIT));
        end
      end
    end
  endtask

  task automatic batch_verify();
    string response;
    // Short loops are unrolled at compile time, and every copy of a body
    // that prints or issues transfers adds to the generated code, so such
    // loops carry the unroll_disable pragma.
    /* verilator unroll_disable */
    for (int index = 0; index < batch_count; index++) begin
      response = batch_error[index] ? "ERROR" : "OKAY";
      if (!batch_checked[index]) begin
        continue;
      end
      if (!batch_done[index]) begin
        fail($sformatf("%s: transfer to %03h did not end", batch_what[index], batch_addr[index]));
      end else if (batch_error[index] !== batch_want_error[index]) begin
        fail($sformatf("%s: transfer to %03h ended with %s", batch_what[index], batch_addr[index], response));
      end else if (batch_want_data[index] && batch_rdata[index] !== batch_expected[index]) begin
        fail($sformatf("%s: %03h reads %08h, expected %08h", batch_what[index], batch_addr[index],
                       batch_rdata[index], batch_expected[index]));
      end
    end
  endtask

  initial begin
    forever begin
      wait (batch_go);
      batch_run();
      batch_verify();
      batch_go = 1'b0;
    end
  end

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data, output logic error);
    batch_clear();
    batch_add(addr, 1'b1, data);
    ahb_batch(1'b0);
    error = batch_error[0] | ~batch_done[0];
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data, output logic error);
    batch_clear();
    batch_add(addr, 1'b0, '0);
    ahb_batch(1'b0);
    data  = batch_rdata[0];
    error = batch_error[0] | ~batch_done[0];
  endtask

  task automatic write_okay(input logic [11:0] addr, input logic [31:0] data);
    batch_clear();
    batch_write_okay(addr, data, "register write");
    ahb_batch(1'b0);
  endtask

  task automatic read_okay(input logic [11:0] addr, output logic [31:0] data);
    batch_clear();
    batch_add(addr, 1'b0, '0);
    batch_expect(1'b0, '0, 1'b0, "register read");
    ahb_batch(1'b0);
    data = batch_rdata[0];
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input string what);
    batch_clear();
    batch_read_okay(addr, expected, what);
    ahb_batch(1'b0);
  endtask

  task automatic wait_status(input logic [31:0] wanted, input string what);
    logic [31:0] value;
    /* verilator unroll_disable */
    for (int poll = 0; poll < POLL_LIMIT; poll++) begin
      batch_clear();
      batch_add(ADDR_STATUS, 1'b0, '0);
      batch_expect(1'b0, '0, 1'b0, {"STATUS poll for ", what});
      ahb_batch(1'b0);
      value = batch_rdata[0];
      if (value[1:0] == 2'b11) begin
        fail("STATUS shows READY and IDLE together");
      end
      if (value[31:2] != '0) begin
        fail($sformatf("STATUS reserved bits read %08h", value));
      end
      if (batch_done[0] && !batch_error[0] && value == wanted) begin
        return;
      end
    end
    abort($sformatf("STATUS did not reach %s", what));
  endtask

  // =========================================================================
  // Reset control
  // =========================================================================

  task automatic fabric_reset_assert();
    hresetn = 1'b0;
    hsel    = 1'b0;
    htrans  = TRANS_IDLE;
  endtask

  task automatic power_up();
    rst_n   = 1'b0;
    hresetn = 1'b0;
    repeat (6) @(posedge hclk);
    checks_on = 1'b1;
    repeat (2) @(posedge hclk);
    @(posedge clk);
    #0.31 rst_n = 1'b1;
    @(posedge hclk);
    #0.57 hresetn = 1'b1;
    repeat (SETTLE_HCLK) @(posedge hclk);
  endtask

  // =========================================================================
  // Test cases
  // =========================================================================

  logic [163:0]    stim      [MAX_STIM];
  logic [95:0]     expected  [MAX_RECORDS];
  logic [BANK_W-1:0] bank_in  [BANK_WORDS];
  logic [BANK_W-1:0] bank_out [BANK_WORDS];
  logic [BANK_W-1:0] bank_kept [BANK_WORDS];
  logic [32:0]     settings  [5];
  logic [32:0]     counts    [11];
  int              stim_length  = 0;
  int              record_total = 0;
  int              tile_entry [TILES][$];

  function automatic logic [31:0] bank_part(input logic [BANK_W-1:0] word, input int part);
    return word[32 * part +: 32];
  endfunction

  // Unread entries keep a marker that no generated line can carry, which
  // gives the length of each file.
  task automatic load_case(input string name);
    string folder;
    folder    = {"tests/cases/", name, "/"};
    case_name = name;

    for (int index = 0; index < MAX_STIM; index++) begin
      stim[index] = {1'b1, 163'b0};
    end
    for (int index = 0; index < MAX_RECORDS; index++) begin
      expected[index] = {4'hF, 92'b0};
    end
    for (int word = 0; word < BANK_WORDS; word++) begin
      bank_in[word]  = '1;
      bank_out[word] = '1;
    end
    for (int index = 0; index < 5; index++) begin
      settings[index] = {1'b1, 32'b0};
    end
    for (int index = 0; index < 11; index++) begin
      counts[index] = {1'b1, 32'b0};
    end

    $readmemh({folder, "stim.hex"}, stim);
    $readmemh({folder, "records.hex"}, expected);
    $readmemh({folder, "bank_in.hex"}, bank_in);
    $readmemh({folder, "bank_out.hex"}, bank_out);
    $readmemh({folder, "settings.hex"}, settings);
    $readmemh({folder, "counts.hex"}, counts);

    // Lengths
    stim_length = 0;
    while (stim_length < MAX_STIM && !stim[stim_length][163]) begin
      stim_length++;
    end
    record_total = 0;
    while (record_total < MAX_RECORDS && expected[record_total][95:92] != 4'hF) begin
      record_total++;
    end
    if (stim_length == 0 || stim_length == MAX_STIM) begin
      abort($sformatf("case %s: stim.hex holds %0d lines", name, stim_length));
    end
    if (record_total == MAX_RECORDS) begin
      abort($sformatf("case %s: records.hex is longer than %0d lines", name, MAX_RECORDS));
    end

    // Consistency of the files
    /* verilator unroll_disable */
    for (int word = 0; word < BANK_WORDS; word++) begin
      if ((bank_in[word] >> (TAPS * COEF_W)) != '0 || (bank_out[word] >> (TAPS * COEF_W)) != '0) begin
        abort($sformatf("case %s: bank word %0d is missing or has bits above the taps", name, word));
      end
    end
    /* verilator unroll_disable */
    for (int index = 0; index < 5; index++) begin
      if (settings[index][32]) begin
        abort($sformatf("case %s: settings.hex is short", name));
      end
    end
    /* verilator unroll_disable */
    for (int index = 0; index < 11; index++) begin
      if (counts[index][32]) begin
        abort($sformatf("case %s: counts.hex is short", name));
      end
    end
    for (int tile = 0; tile < TILES; tile++) begin
      tile_entry[tile].delete();
    end
    /* verilator unroll_disable */
    for (int index = 0; index < record_total; index++) begin
      tile_entry[expected[index][63:61]].push_back(index);
      if (index > 0 && expected[index][91:64] < expected[index - 1][91:64]) begin
        abort($sformatf("case %s: records.hex is not sorted by trigger at line %0d", name, index));
      end
    end
    /* verilator unroll_disable */
    for (int tile = 0; tile < TILES; tile++) begin
      if (tile_entry[tile].size() != int'(counts[2 + tile][31:0])) begin
        abort($sformatf("case %s: tile %0d has %0d records, counts.hex says %0d", name, tile,
                        tile_entry[tile].size(), counts[2 + tile][31:0]));
      end
    end
    if (settings[2][31:0] != NO_CHANGE && settings[2][31:0] + 100 >= 32'(stim_length)) begin
      abort($sformatf("case %s: settings change at %0d is too close to the end", name, settings[2][31:0]));
    end

    $display("case %s: %0d stream cycles, %0d records", name, stim_length, record_total);
  endtask

  // =========================================================================
  // Compute-side process: stream, record sink and cycle count
  // =========================================================================

  longint cycle              = 0;

  // Stream
  bit     stream_request     = 1'b0;
  bit     stream_running     = 1'b0;
  bit     stream_finished    = 1'b0;
  bit     stream_abort       = 1'b0;
  longint stream_base        = 0;
  longint first_valid_edge   = 0;
  longint last_valid_edge    = 0;
  int     valid_cycles       = 0;
  real    stream_start_ns    = 0.0;
  real    stream_end_ns      = 0.0;
  int     extra_pixels       = 0;

  // Sink
  int     sink_mode          = SINK_READY;
  int     stall_left         = 0;
  logic [15:0] sink_lfsr     = 16'hACE1;
  longint long_stall_at [4];
  int     long_stall_len [4];
  longint reactive_from      = 0;
  bit     backpressure       = 1'b0;
  int     stall_offset [4];
  int     reactive_offset    = 0;

  // Burst sink
  bit          burst_sink       = 1'b0;
  int          burst_start      = 0;
  int          burst_length     = 0;
  int          burst_tile       = 0;
  logic [REC_W-1:0] burst_head  = '0;
  longint      burst_seen_edge  = -1;
  int          burst_low_cycles = 0;
  int          burst_due        = 0;
  int          burst_taken      = 0;
  int          burst_peak       = 0;

  initial begin
    for (int stall = 0; stall < 4; stall++) begin
      long_stall_at[stall]  = -1;
      long_stall_len[stall] = 0;
      stall_offset[stall]   = 0;
    end
  end

  // Record checking
  bit     records_open       = 1'b0;
  bit     latency_checked    = 1'b1;
  int     tile_next [TILES];
  int     tile_received [TILES];
  int     tile_worst_lone [TILES];
  int     received_total     = 0;
  int     lone_checked       = 0;
  int     lone_behind        = 0;
  longint last_transfer_edge = -1000;
  longint stop_edge          = 0;

  task automatic clear_sink();
    for (int tile = 0; tile < TILES; tile++) begin
      tile_next[tile]       = 0;
      tile_received[tile]   = 0;
      tile_worst_lone[tile] = -1;
    end
    received_total     = 0;
    lone_checked       = 0;
    lone_behind        = 0;
    last_transfer_edge = -1000;
    stop_edge          = 0;
    burst_seen_edge    = -1;
    burst_low_cycles   = 0;
    burst_due          = 0;
    burst_taken        = 0;
    burst_peak         = 0;
  endtask

  // Records of a tile must be a subsequence of its expected list. Entries
  // skipped over are taken as drops and settled against REC_DROPk.
  task automatic receive_record(input logic [REC_W-1:0] data);
    int          tile;
    int          found;
    int          entry;
    int          nominal;
    longint      latency;
    logic [3:0]  flags;
    logic [27:0] trigger;
    bit          behind;

    tile  = int'(data[63:61]);
    found = -1;
    for (int index = tile_next[tile]; index < tile_entry[tile].size(); index++) begin
      if (expected[tile_entry[tile][index]][63:0] == data) begin
        found = index;
        break;
      end
    end
    if (found < 0) begin
      if (tile_next[tile] < tile_entry[tile].size()) begin
        fail($sformatf("case %s: record %016h of tile %0d at edge %0d is not expected; next expected %016h (trigger %0d)",
                       case_name, data, tile, cycle - stream_base,
                       expected[tile_entry[tile][tile_next[tile]]][63:0], expected[tile_entry[tile][tile_next[tile]]][91:64]));
      end else begin
        fail($sformatf("case %s: record %016h of tile %0d at edge %0d is beyond the expected ones",
                       case_name, data, tile, cycle - stream_base));
      end
      return;
    end

    entry           = tile_entry[tile][found];
    tile_next[tile] = found + 1;
    tile_received[tile]++;
    received_total++;
    if (entry >= burst_start && entry < burst_start + burst_length) begin
      burst_taken++;
    end
    flags   = expected[entry][95:92];
    trigger = expected[entry][91:64];
    nominal = (data[60:52] == 9'd511) ? LATENCY_LAST : LATENCY;
    behind  = (cycle - last_transfer_edge) <= BACKLOG_WINDOW;

    if (flags[1]) begin
      if (cycle <= stop_edge || stop_edge == 0) begin
        fail($sformatf("case %s: flush record %016h arrived before RUN was cleared", case_name, data));
      end
    end else begin
      latency = cycle - (stream_base + longint'(trigger));
      if (latency < nominal) begin
        fail($sformatf("case %s: record %016h (trigger %0d) arrived after %0d cycles, before the pipeline allows (%0d)",
                       case_name, data, trigger, latency, nominal));
      end
      if (flags[0] && latency_checked) begin
        lone_checked++;
        if (latency != nominal) begin
          if (behind && latency > nominal) begin
            lone_behind++;
          end else begin
            fail($sformatf("case %s: lone record %016h (trigger %0d) took %0d cycles, expected %0d",
                           case_name, data, trigger, latency, nominal));
          end
        end
        if (latency > tile_worst_lone[tile]) begin
          tile_worst_lone[tile] = int'(latency);
        end
      end
    end
  endtask

  task automatic next_sink_ready();
    for (int index = 0; index < 4; index++) begin
      if (cycle == long_stall_at[index]) begin
        stall_left = long_stall_len[index];
      end
    end
    if (sink_mode == SINK_STALLS && cycle >= reactive_from) begin
      sink_mode = SINK_REACTIVE;
    end

    case (sink_mode)
      SINK_STALLS: begin
        sink_lfsr = {sink_lfsr[14:0], sink_lfsr[15] ^ sink_lfsr[13] ^ sink_lfsr[12] ^ sink_lfsr[10]};
        if (stall_left == 0 && sink_lfsr[2:0] == 3'd0) begin
          stall_left = 1 + int'(sink_lfsr[4:3] % 2'd3);
        end
        if (stall_left > 0) begin
          stall_left--;
          rec_ready <= 1'b0;
        end else begin
          rec_ready <= 1'b1;
        end
      end
      SINK_REACTIVE: begin
        rec_ready <= rec_valid & ~rec_ready;
      end
      SINK_BURST: begin
        if (burst_seen_edge < 0 && rec_valid && rec_data == burst_head) begin
          burst_seen_edge = cycle;
        end
        if (burst_seen_edge >= 0 && cycle >= burst_seen_edge + BURST_DELAY &&
            cycle < burst_seen_edge + BURST_DELAY + BURST_STALL) begin
          burst_low_cycles++;
          rec_ready <= 1'b0;
        end else begin
          rec_ready <= 1'b1;
        end
      end
      default: begin
        rec_ready <= 1'b1;
      end
    endcase
  endtask

  // Burst records that a sink always ready would have taken by now, less
  // those taken
  task automatic track_burst();
    while (burst_due < burst_length &&
           stream_base + longint'(expected[burst_start + burst_due][91:64]) + LATENCY <= cycle) begin
      burst_due++;
    end
    if (burst_due - burst_taken > burst_peak) begin
      burst_peak = burst_due - burst_taken;
    end
  endtask

  task automatic drive_stream();
    int          index;
    logic [163:0] line;

    if (stream_request && !stream_running) begin
      stream_request   = 1'b0;
      stream_running   = 1'b1;
      stream_finished  = 1'b0;
      stream_base      = cycle + STREAM_GAP;
      valid_cycles     = 0;
      first_valid_edge = 0;
      last_valid_edge  = 0;
      for (int stall = 0; stall < 4; stall++) begin
        long_stall_at[stall] = backpressure ? stream_base + stall_offset[stall] : -1;
      end
      reactive_from = backpressure ? stream_base + reactive_offset : 0;
    end

    if (stream_running && cycle == stream_base) begin
      stream_start_ns = $realtime;
    end
    if (stream_running && cycle == stream_base + stim_length - 1) begin
      stream_end_ns = $realtime;
    end

    index = int'(cycle + 1 - stream_base);
    if (stream_running && (stream_abort || index >= stim_length)) begin
      stream_running  = 1'b0;
      stream_finished = 1'b1;
      stream_abort    = 1'b0;
    end

    if (stream_running && index >= 0) begin
      line = stim[index];
      pix_valid       <= line[160];
      pix_line_start  <= line[161];
      pix_swath_start <= line[162];
      pix_meas        <= line[159:80];
      pix_ref         <= line[79:0];
      if (line[160]) begin
        if (valid_cycles == 0) begin
          first_valid_edge = cycle + 1;
        end
        last_valid_edge = cycle + 1;
        valid_cycles++;
      end
    end else if (!stream_running && extra_pixels > 0) begin
      extra_pixels--;
      pix_valid       <= 1'b1;
      pix_line_start  <= extra_pixels[0];
      pix_swath_start <= extra_pixels[1];
      pix_meas        <= {8{10'(extra_pixels * 37)}};
      pix_ref         <= {8{10'(extra_pixels * 91)}};
    end else begin
      pix_valid       <= 1'b0;
      pix_line_start  <= 1'b0;
      pix_swath_start <= 1'b0;
    end
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;

    if (checks_on && rec_valid && rec_ready) begin
      if (records_open) begin
        receive_record(rec_data);
      end else begin
        fail($sformatf("record %016h transferred while none is expected", rec_data));
      end
      last_transfer_edge = cycle;
    end

    if (sink_mode == SINK_BURST && stream_running) begin
      track_burst();
    end
    next_sink_ready();
    drive_stream();
  end

  // =========================================================================
  // Assertions
  // =========================================================================

  logic             held_record    = 1'b0;
  logic [REC_W-1:0] held_data      = '0;
  logic [3:0]       rst_history    = 4'b0000;
  logic [3:0]       hreset_history = 4'b0000;
  logic             error_first    = 1'b0;

  // Record port
  always @(posedge clk) begin
    rst_history = {rst_history[2:0], rst_n};
    if (checks_on && rst_history == 4'b1111) begin
      assert (!$isunknown(rec_valid))
        else $error("rec_valid is unknown");
      if (held_record) begin
        assert (rec_valid && rec_data == held_data)
          else $error("rec_data changed or rec_valid fell while rec_ready was low: %016h to %016h", held_data, rec_data);
      end
    end
    if (checks_on && rst_history == 4'b0000) begin
      assert (!rec_valid)
        else $error("rec_valid is high during a compute reset");
    end
    held_record = rec_valid & ~rec_ready;
    held_data   = rec_data;
  end

  // AHB responses
  always @(posedge hclk) begin
    hreset_history = {hreset_history[2:0], hresetn};
    if (checks_on && hreset_history == 4'b1111) begin
      assert (!$isunknown({hreadyout, hresp}))
        else $error("hreadyout or hresp is unknown");
      if (error_first) begin
        assert (hresp && hreadyout)
          else $error("ERROR response does not end in its second cycle");
      end
      if (hresp && hreadyout) begin
        assert (error_first)
          else $error("ERROR response without its first cycle");
      end
    end
    error_first = hresp & ~hreadyout;
  end

  // =========================================================================
  // Case sequences
  // =========================================================================

  logic [31:0] counter_value [11];

  task automatic program_bank();
    /* verilator unroll_disable */
    for (int first = 0; first < BANK_WORDS; first += 8) begin
      batch_clear();
      /* verilator unroll_disable */
      for (int word = first; word < first + 8; word++) begin
        /* verilator unroll_disable */
        for (int part = 0; part < USED_PARTS; part++) begin
          batch_write_okay(bank_address(word, part), bank_part(bank_in[word], part), "bank programming");
        end
      end
      ahb_batch(1'b0);
    end
  endtask

  task automatic check_bank(input string what);
    /* verilator unroll_disable */
    for (int first = 0; first < BANK_WORDS; first += 8) begin
      batch_clear();
      /* verilator unroll_disable */
      for (int word = first; word < first + 8; word++) begin
        /* verilator unroll_disable */
        for (int part = 0; part < USED_PARTS; part++) begin
          batch_read_okay(bank_address(word, part), bank_part(bank_out[word], part),
                          $sformatf("%s, bank word %0d (tile %0d block %0d) part %0d", what, word,
                                    word / BLOCKS, word % BLOCKS, part));
        end
      end
      ahb_batch(1'b0);
    end
  endtask

  task automatic read_counters();
    batch_clear();
    batch_add(ADDR_PIX_DROP, 1'b0, '0);
    batch_add(ADDR_FRAME_ERR, 1'b0, '0);
    /* verilator unroll_disable */
    for (int tile = 0; tile < TILES; tile++) begin
      batch_add(ADDR_REC_DROP + 12'(4 * tile), 1'b0, '0);
    end
    batch_add(ADDR_REC_COUNT, 1'b0, '0);
    for (int index = 0; index < 11; index++) begin
      batch_checked[index]    = 1'b1;
      batch_want_error[index] = 1'b0;
      batch_want_data[index]  = 1'b0;
      batch_what[index]       = "counter read";
    end
    ahb_batch(1'b0);
    for (int index = 0; index < 11; index++) begin
      counter_value[index] = batch_rdata[index];
    end
  endtask

  task automatic expect_counters_clear(input string what);
    read_counters();
    /* verilator unroll_disable */
    for (int index = 0; index < 11; index++) begin
      if (counter_value[index] != '0) begin
        fail($sformatf("%s: counter at %03h reads %0d, expected 0", what, batch_addr[index], counter_value[index]));
      end
    end
  endtask

  task automatic expect_reset_values(input string what);
    batch_clear();
    batch_read_okay(ADDR_CTRL, 32'd0, {what, ", CTRL"});
    batch_read_okay(ADDR_STATUS, STATUS_IDLE, {what, ", STATUS"});
    batch_read_okay(ADDR_ADAPT, 32'd0, {what, ", ADAPT"});
    batch_read_okay(ADDR_NOISE, 32'd0, {what, ", NOISE"});
    ahb_batch(1'b0);
  endtask

  task automatic write_settings(input logic [31:0] adapt, input logic [31:0] noise);
    batch_clear();
    batch_write_okay(ADDR_ADAPT, adapt, "ADAPT write");
    batch_write_okay(ADDR_NOISE, noise, "NOISE write");
    batch_read_okay(ADDR_ADAPT, adapt & ADAPT_MASK, "ADAPT read-back");
    batch_read_okay(ADDR_NOISE, noise & NOISE_MASK, "NOISE read-back");
    ahb_batch(1'b0);
  endtask

  task automatic wait_clk(input int edges);
    repeat (edges) @(posedge clk);
  endtask

  task automatic wait_hclk(input int edges);
    repeat (edges) @(posedge hclk);
  endtask

  task automatic wait_stream_index(input int index);
    wait (stream_running && cycle >= stream_base + index);
  endtask

  // Program, configure, start and play the current case
  task automatic start_case(input bit load_bank, input bit check_cleared);
    clear_sink();
    if (load_bank) begin
      program_bank();
    end
    write_settings(settings[0][31:0], settings[1][31:0]);

    if (backpressure) begin
      if (record_total < 20) begin
        abort($sformatf("case %s has too few records for stalls", case_name));
      end
      stall_offset[0]   = int'(expected[record_total / 10][91:64]) + 20;
      stall_offset[1]   = stall_offset[0] + 60;
      stall_offset[2]   = stall_offset[0] + 420;
      stall_offset[3]   = stall_offset[0] + 540;
      long_stall_len[0] = 12;
      long_stall_len[1] = 300;
      long_stall_len[2] = 60;
      long_stall_len[3] = 80;
      reactive_offset   = int'(expected[record_total / 2][91:64]);
      sink_mode         = SINK_STALLS;
      latency_checked   = 1'b0;
    end else if (burst_sink) begin
      sink_mode         = SINK_BURST;
      latency_checked   = 1'b1;
    end else begin
      sink_mode         = SINK_READY;
      latency_checked   = 1'b1;
    end

    records_open = 1'b1;
    write_okay(ADDR_CTRL, 32'd1);
    wait_status(STATUS_READY, "READY after setting RUN");
    expect_read(ADDR_CTRL, 32'd1, "CTRL while running");
    if (check_cleared) begin
      expect_counters_clear("counters after the start");
    end

    stream_request = 1'b1;
    wait (stream_running);
  endtask

  // Finish the stream, stop, and check records, counters and bank
  task automatic finish_case();
    logic [31:0] change_index;
    int          drops;

    change_index = settings[2][31:0];
    if (change_index != NO_CHANGE) begin
      wait_stream_index(int'(change_index));
      batch_clear();
      batch_write_okay(ADDR_ADAPT, settings[3][31:0], "ADAPT change");
      batch_write_okay(ADDR_NOISE, settings[4][31:0], "NOISE change");
      ahb_batch(1'b0);
      if (batch_cycle[1] >= stream_base + longint'(change_index) + 100) begin
        fail($sformatf("settings change ended at stream cycle %0d, not within 100 cycles of %0d",
                       batch_cycle[1] - stream_base, change_index));
      end
    end

    wait (stream_finished);
    wait_clk(STOP_GAP);

    // Stop
    stop_edge = cycle;
    write_okay(ADDR_CTRL, 32'd0);
    if (counts[10][31:0] != 0) begin
      // A flush takes at least 512 cycles, so the block is still stopping
      batch_clear();
      batch_read_okay(ADDR_STATUS, STATUS_BUSY, "STATUS while flushing");
      batch_refused(ADDR_CTRL, 1'b1, "CTRL write while stopping");
      batch_add(bank_address(0, 0), 1'b1, ~bank_part(bank_out[0], 0));
      batch_expect(1'b1, '0, 1'b0, "BANK write while stopping");
      ahb_batch(1'b0);
    end
    wait_status(STATUS_IDLE, "IDLE after clearing RUN");
    expect_read(ADDR_CTRL, 32'd0, "CTRL after the stop");

    // Drain
    sink_mode = SINK_READY;
    /* verilator unroll_disable */
    for (int quiet = 0; quiet < QUIET_CYCLES; ) begin
      @(posedge clk);
      quiet = rec_valid ? 0 : quiet + 1;
    end
    wait_clk(4);
    records_open = 1'b0;

    // Counters
    read_counters();
    if (counter_value[0] != counts[0][31:0]) begin
      fail($sformatf("case %s: PIX_DROP is %0d, expected %0d", case_name, counter_value[0], counts[0][31:0]));
    end
    if (counter_value[1] != counts[1][31:0]) begin
      fail($sformatf("case %s: FRAME_ERR is %0d, expected %0d", case_name, counter_value[1], counts[1][31:0]));
    end
    drops = 0;
    /* verilator unroll_disable */
    for (int tile = 0; tile < TILES; tile++) begin
      drops += int'(counter_value[2 + tile]);
      if (tile_received[tile] + int'(counter_value[2 + tile]) != tile_entry[tile].size()) begin
        fail($sformatf("case %s: tile %0d delivered %0d records and dropped %0d, expected %0d in all",
                       case_name, tile, tile_received[tile], counter_value[2 + tile], tile_entry[tile].size()));
      end
    end
    if (counter_value[10] != 32'(received_total)) begin
      fail($sformatf("case %s: REC_COUNT is %0d, the sink took %0d", case_name, counter_value[10], received_total));
    end

    check_bank({"case ", case_name});
    $display("case %s: %0d of %0d records received, %0d dropped, %0d lone records timed, %0d of them behind a backlog",
             case_name, received_total, record_total, drops, lone_checked, lone_behind);
  endtask

  task automatic run_case(input string name);
    load_case(name);
    start_case(1'b1, 1'b0);
    finish_case();
  endtask

  // =========================================================================
  // Tests
  // =========================================================================

  task automatic test_workload();
    int  worst;
    int  best;
    int  accepted;
    real rate;

    run_case("workload");

    // Figures
    accepted = valid_cycles - int'(counter_value[0]);
    rate     = 8.0 * real'(accepted) / real'(last_valid_edge - first_valid_edge + 1);
    worst    = -1;
    best     = 1 << 30;
    /* verilator unroll_disable */
    for (int tile = 0; tile < TILES; tile++) begin
      if (tile_worst_lone[tile] < 0) begin
        fail($sformatf("case workload: tile %0d has no lone record to time", tile));
      end else begin
        worst = (tile_worst_lone[tile] > worst) ? tile_worst_lone[tile] : worst;
        best  = (tile_worst_lone[tile] < best) ? tile_worst_lone[tile] : best;
      end
    end
    $display("FIGURE pixels_per_cycle %0.4f", rate);
    $display("FIGURE latency_cycles %0d", worst);
    $display("FIGURE latency_spread_cycles %0d", worst - best);
    $display("FIGURE stream_start_ns %0.3f", stream_start_ns);
    $display("FIGURE stream_end_ns %0.3f", stream_end_ns);

    // Kernels must survive the stop
    for (int word = 0; word < BANK_WORDS; word++) begin
      bank_kept[word] = bank_out[word];
    end
    load_case("restart");
    /* verilator unroll_disable */
    for (int word = 0; word < BANK_WORDS; word++) begin
      if (bank_in[word] != bank_kept[word]) begin
        abort($sformatf("case restart: bank_in word %0d differs from the workload's bank_out", word));
      end
    end
    start_case(1'b0, 1'b1);
    finish_case();
  endtask

  // Longest run of one tile's records on adjacent triggers
  task automatic find_burst();
    int start;
    burst_start  = 0;
    burst_length = 0;
    start        = 0;
    /* verilator unroll_disable */
    for (int index = 1; index <= record_total; index++) begin
      if (index == record_total || expected[index][63:61] != expected[start][63:61] ||
          expected[index][91:64] != expected[index - 1][91:64] + 28'd1) begin
        if (index - start > burst_length) begin
          burst_start  = start;
          burst_length = index - start;
        end
        start = index;
      end
    end
    if (burst_length < BURST_MINIMUM) begin
      abort($sformatf("case %s: the longest burst holds %0d records, fewer than %0d", case_name,
                      burst_length, BURST_MINIMUM));
    end
    burst_tile = int'(expected[burst_start][63:61]);
    burst_head = expected[burst_start][63:0];
  endtask

  task automatic test_backpressure();
    load_case("storm");
    backpressure = 1'b1;
    start_case(1'b1, 1'b0);
    finish_case();
    backpressure = 1'b0;

    // One tile's burst through a short stall: the SRAM takes the backlog
    // and no record is lost
    load_case("burst");
    find_burst();
    burst_sink = 1'b1;
    start_case(1'b1, 1'b1);
    finish_case();
    burst_sink = 1'b0;

    if (burst_low_cycles != BURST_STALL) begin
      fail($sformatf("case burst: rec_ready was low for %0d cycles, planned %0d", burst_low_cycles, BURST_STALL));
    end
    if (counter_value[2 + burst_tile] != '0) begin
      fail($sformatf("case burst: REC_DROP%0d is %0d, expected 0", burst_tile, counter_value[2 + burst_tile]));
    end
    if (received_total != record_total || burst_taken != burst_length) begin
      fail($sformatf("case burst: %0d of %0d records received, %0d of the %0d in the burst", received_total,
                     record_total, burst_taken, burst_length));
    end
    $display("case burst: %0d records of tile %0d on adjacent triggers, stall of %0d cycles from edge %0d, peak backlog %0d",
             burst_length, burst_tile, burst_low_cycles, burst_seen_edge + BURST_DELAY + 1 - stream_base, burst_peak);
  endtask

  task automatic test_regs();
    logic [31:0] pattern;
    logic        stop_refused;
    logic        start_refused;

    // Identity and reset values
    batch_clear();
    batch_read_okay(ADDR_ID, ID_VALUE, "ID");
    batch_read_okay(ADDR_CTRL, 32'd0, "CTRL reset value");
    batch_read_okay(ADDR_STATUS, STATUS_IDLE, "STATUS reset value");
    batch_read_okay(ADDR_ADAPT, 32'd0, "ADAPT reset value");
    batch_read_okay(ADDR_NOISE, 32'd0, "NOISE reset value");
    ahb_batch(1'b0);
    if (batch_waits[0] != 0) begin
      fail($sformatf("ID read took %0d wait states", batch_waits[0]));
    end
    if (batch_waits[2] == 0) begin
      fail("STATUS read took no wait state");
    end
    expect_counters_clear("counter reset values");

    // Read and write
    batch_clear();
    batch_write_okay(ADDR_ADAPT, 32'hFFFF_FFFF, "ADAPT write");
    batch_read_okay(ADDR_ADAPT, ADAPT_MASK, "ADAPT with reserved bits");
    batch_write_okay(ADDR_ADAPT, 32'h1234_5675, "ADAPT write");
    batch_read_okay(ADDR_ADAPT, 32'h0000_0015, "ADAPT");
    batch_write_okay(ADDR_NOISE, 32'hFFFF_FFFF, "NOISE write");
    batch_read_okay(ADDR_NOISE, NOISE_MASK, "NOISE with reserved bits");
    batch_write_okay(ADDR_NOISE, 32'hA5A5_5A5A, "NOISE write");
    batch_read_okay(ADDR_NOISE, 32'h0000_5A5A, "NOISE");
    batch_write_okay(ADDR_CTRL, 32'hFFFF_FFFE, "CTRL write without RUN");
    batch_read_okay(ADDR_CTRL, 32'd0, "CTRL");
    batch_read_okay(ADDR_STATUS, STATUS_IDLE, "STATUS after CTRL written without RUN");
    ahb_batch(1'b0);

    // Read-only registers ignore writes
    batch_clear();
    batch_write_okay(ADDR_ID, 32'hFFFF_FFFF, "ID write");
    batch_write_okay(ADDR_STATUS, 32'hFFFF_FFFF, "STATUS write");
    batch_write_okay(ADDR_PIX_DROP, 32'hFFFF_FFFF, "PIX_DROP write");
    batch_write_okay(ADDR_FRAME_ERR, 32'hFFFF_FFFF, "FRAME_ERR write");
    /* verilator unroll_disable */
    for (int tile = 0; tile < TILES; tile++) begin
      batch_write_okay(ADDR_REC_DROP + 12'(4 * tile), 32'hFFFF_FFFF, "REC_DROP write");
    end
    batch_write_okay(ADDR_REC_COUNT, 32'hFFFF_FFFF, "REC_COUNT write");
    batch_read_okay(ADDR_ID, ID_VALUE, "ID after a write");
    batch_read_okay(ADDR_STATUS, STATUS_IDLE, "STATUS after a write");
    ahb_batch(1'b0);
    expect_counters_clear("counters after writes");

    // Bank window, every part of a few words
    for (int word = 0; word < BANK_WORDS; word++) begin
      for (int part = 0; part < BANK_PARTS; part++) begin
        pattern = {8'(word), 8'(part), 8'(~word), 8'(8'h5A ^ part)};
        bank_in[word][32 * part +: 32] = pattern & part_mask(part);
      end
      bank_out[word] = bank_in[word];
    end
    program_bank();
    batch_clear();
    /* verilator unroll_disable */
    for (int part = 0; part < BANK_PARTS; part++) begin
      batch_write_okay(bank_address(9, part), ~bank_part(bank_in[9], part), "bank write");
      batch_write_okay(bank_address(63, part), 32'hFFFF_FFFF, "bank write");
      bank_out[9][32 * part +: 32]  = ~bank_part(bank_in[9], part) & part_mask(part);
      bank_out[63][32 * part +: 32] = part_mask(part);
    end
    ahb_batch(1'b0);
    batch_clear();
    /* verilator unroll_disable */
    for (int part = 0; part < BANK_PARTS; part++) begin
      batch_read_okay(bank_address(8, part), bank_part(bank_out[8], part), $sformatf("bank word 8 part %0d", part));
      batch_read_okay(bank_address(9, part), bank_part(bank_out[9], part), $sformatf("bank word 9 part %0d", part));
      batch_read_okay(bank_address(10, part), bank_part(bank_out[10], part), $sformatf("bank word 10 part %0d", part));
      batch_read_okay(bank_address(63, part), bank_part(bank_out[63], part), $sformatf("bank word 63 part %0d", part));
    end
    ahb_batch(1'b0);

    // A write changes only its own 32 bits
    write_okay(bank_address(9, 2), 32'h0F1E_2D3C);
    bank_out[9][64 +: 32] = 32'h0F1E_2D3C;
    batch_clear();
    /* verilator unroll_disable */
    for (int part = 0; part < BANK_PARTS; part++) begin
      batch_read_okay(bank_address(9, part), bank_part(bank_out[9], part),
                      $sformatf("bank word 9 part %0d after a write to part 2", part));
    end
    ahb_batch(1'b0);

    // Transfers that end with ERROR and change nothing
    batch_clear();
    batch_refused(12'h01C, 1'b0, "unmapped read");
    batch_refused(12'h044, 1'b1, "unmapped write");
    batch_refused(12'h400, 1'b0, "unmapped read");
    batch_refused(12'h7FC, 1'b1, "unmapped write");
    batch_add_raw(1'b1, TRANS_NONSEQ, ADDR_ADAPT, 1'b1, 3'd0, 32'h0000_0003);
    batch_expect(1'b1, '0, 1'b0, "byte write");
    batch_add_raw(1'b1, TRANS_NONSEQ, ADDR_NOISE, 1'b1, 3'd1, 32'h0000_1111);
    batch_expect(1'b1, '0, 1'b0, "halfword write");
    batch_add_raw(1'b1, TRANS_NONSEQ, ADDR_NOISE, 1'b1, 3'd3, 32'h0000_2222);
    batch_expect(1'b1, '0, 1'b0, "doubleword write");
    batch_add_raw(1'b1, TRANS_NONSEQ, ADDR_ID, 1'b0, 3'd1, '0);
    batch_expect(1'b1, '0, 1'b0, "halfword ID read");
    batch_add_raw(1'b1, TRANS_NONSEQ, ADDR_NOISE + 12'd2, 1'b1, SIZE_WORD, 32'h0000_3333);
    batch_expect(1'b1, '0, 1'b0, "unaligned write");
    batch_add_raw(1'b1, TRANS_NONSEQ, ADDR_ADAPT + 12'd1, 1'b0, SIZE_WORD, '0);
    batch_expect(1'b1, '0, 1'b0, "unaligned read");
    batch_add_raw(1'b1, TRANS_NONSEQ, bank_address(10, 1) + 12'd2, 1'b1, SIZE_WORD, 32'h0);
    batch_expect(1'b1, '0, 1'b0, "unaligned bank write");
    batch_add_raw(1'b1, TRANS_NONSEQ, bank_address(10, 0), 1'b1, 3'd0, 32'h0);
    batch_expect(1'b1, '0, 1'b0, "byte bank write");
    batch_read_okay(ADDR_ADAPT, 32'h0000_0015, "ADAPT after refused writes");
    batch_read_okay(ADDR_NOISE, 32'h0000_5A5A, "NOISE after refused writes");
    batch_read_okay(bank_address(10, 0), bank_part(bank_out[10], 0), "bank word 10 after refused writes");
    batch_read_okay(bank_address(10, 1), bank_part(bank_out[10], 1), "bank word 10 after refused writes");
    ahb_batch(1'b0);

    // IDLE, BUSY and unselected transfers
    batch_clear();
    batch_read_okay(ADDR_ADAPT, 32'h0000_0015, "ADAPT");
    batch_add_raw(1'b1, TRANS_BUSY, ADDR_NOISE, 1'b1, SIZE_WORD, 32'h0000_7777);
    batch_expect(1'b0, '0, 1'b0, "BUSY transfer");
    batch_add_raw(1'b1, TRANS_SEQ, ADDR_NOISE, 1'b0, SIZE_WORD, '0);
    batch_expect(1'b0, 32'h0000_5A5A, 1'b1, "NOISE after a BUSY transfer");
    batch_add_raw(1'b1, TRANS_IDLE, ADDR_NOISE, 1'b1, SIZE_WORD, 32'h0000_6666);
    batch_expect(1'b0, '0, 1'b0, "IDLE transfer");
    batch_add_raw(1'b0, TRANS_NONSEQ, ADDR_NOISE, 1'b1, SIZE_WORD, 32'h0000_5555);
    batch_expect(1'b0, '0, 1'b0, "unselected transfer");
    batch_read_okay(ADDR_NOISE, 32'h0000_5A5A, "NOISE after IDLE and unselected writes");
    ahb_batch(1'b0);
    if (batch_waits[1] != 0 || batch_waits[3] != 0) begin
      fail("IDLE or BUSY transfer took wait states");
    end

    // Back-to-back mix with an ERROR inside
    batch_clear();
    batch_write_okay(ADDR_ADAPT, 32'h0000_0013, "back-to-back ADAPT write");
    batch_write_okay(ADDR_NOISE, 32'h0000_1234, "back-to-back NOISE write");
    batch_read_okay(ADDR_ADAPT, 32'h0000_0013, "back-to-back ADAPT read");
    batch_refused(12'h01C, 1'b0, "back-to-back unmapped read");
    batch_read_okay(ADDR_NOISE, 32'h0000_1234, "back-to-back NOISE read");
    batch_write_okay(bank_address(17, 3), 32'hC0DE_F00D, "back-to-back bank write");
    batch_read_okay(bank_address(17, 3), 32'hC0DE_F00D, "back-to-back bank read");
    batch_read_okay(ADDR_ID, ID_VALUE, "back-to-back ID read");
    batch_write_okay(ADDR_NOISE, 32'h0000_4321, "back-to-back NOISE write");
    batch_write_okay(bank_address(17, 3), 32'h600D_CAFE, "back-to-back bank rewrite");
    batch_read_okay(ADDR_NOISE, 32'h0000_4321, "back-to-back NOISE read");
    batch_read_okay(bank_address(17, 3), 32'h600D_CAFE, "back-to-back bank read after the rewrite");
    ahb_batch(1'b0);
    bank_out[17][96 +: 32] = 32'h600D_CAFE;

    // Start, then try to stop while starting
    clear_sink();
    records_open = 1'b1;
    batch_clear();
    batch_write_okay(ADDR_CTRL, 32'd1, "CTRL start");
    batch_add(ADDR_CTRL, 1'b1, 32'd0);
    ahb_batch(1'b0);
    stop_refused = batch_error[1];
    if (stop_refused) begin
      wait_status(STATUS_READY, "READY after a refused stop");
    end else begin
      wait_status(STATUS_IDLE, "IDLE after an accepted stop");
      write_okay(ADDR_CTRL, 32'd1);
      wait_status(STATUS_READY, "READY after a second start");
    end
    $display("regs: CTRL write right after the start ended with %s", stop_refused ? "ERROR" : "OKAY");

    // While running
    batch_clear();
    batch_read_okay(ADDR_CTRL, 32'd1, "CTRL while running");
    batch_write_okay(ADDR_CTRL, 32'd1, "RUN written again");
    batch_read_okay(ADDR_STATUS, STATUS_READY, "STATUS after RUN written again");
    batch_refused(bank_address(20, 1), 1'b1, "BANK write while running");
    batch_read_okay(bank_address(20, 1), bank_part(bank_out[20], 1), "bank read while running");
    ahb_batch(1'b0);
    expect_counters_clear("counters while running without pixels");

    // Stop, then try to start while stopping
    batch_clear();
    batch_write_okay(ADDR_CTRL, 32'd0, "CTRL stop");
    batch_add(ADDR_CTRL, 1'b1, 32'd1);
    ahb_batch(1'b0);
    start_refused = batch_error[1];
    if (start_refused) begin
      wait_status(STATUS_IDLE, "IDLE after a refused start");
    end else begin
      wait_status(STATUS_READY, "READY after an accepted start");
      write_okay(ADDR_CTRL, 32'd0);
      wait_status(STATUS_IDLE, "IDLE after the last stop");
    end
    $display("regs: CTRL write right after the stop ended with %s", start_refused ? "ERROR" : "OKAY");
    expect_read(ADDR_CTRL, 32'd0, "CTRL after the stop");
    records_open = 1'b0;

    // A start and stop without pixels writes the kernels back unchanged
    check_bank("bank after a start and stop without pixels");
  endtask

  task automatic require_single_swath();
    if (settings[2][31:0] != NO_CHANGE) begin
      abort($sformatf("case %s changes settings, which this test does not allow", case_name));
    end
  endtask

  task automatic compute_pulse(input real delay_ns, input int edges);
    #(delay_ns);
    rst_n = 1'b0;
    repeat (edges) @(posedge clk);
    #0.13 rst_n = 1'b1;
  endtask

  task automatic test_reset_compute();
    int          reset_index;
    logic [31:0] value;
    logic [31:0] previous;
    logic        error;
    int          accepted;
    int          refused;

    load_case("short");
    require_single_swath();

    // Aim the reset at a lone record still inside the pipeline
    reset_index = stim_length / 2;
    for (int index = 0; index < record_total; index++) begin
      if (expected[index][92] && !expected[index][93] && int'(expected[index][91:64]) >= stim_length / 3) begin
        reset_index = int'(expected[index][91:64]) + 8;
        break;
      end
    end

    start_case(1'b1, 1'b0);
    wait_stream_index(reset_index);
    #0.21 rst_n = 1'b0;

    // Records may still leave in the three edges before the reset acts
    wait_clk(3);
    #0.1 records_open = 1'b0;

    // Fabric side during the compute reset
    wait_hclk(12);
    batch_clear();
    batch_read_okay(ADDR_ID, ID_VALUE, "ID during a compute reset");
    batch_refused(ADDR_STATUS, 1'b0, "STATUS read during a compute reset");
    batch_refused(ADDR_NOISE, 1'b1, "NOISE write during a compute reset");
    batch_refused(bank_address(3, 0), 1'b0, "BANK read during a compute reset");
    batch_refused(ADDR_CTRL, 1'b1, "CTRL write during a compute reset");
    batch_read_okay(ADDR_ID, ID_VALUE, "ID during a compute reset");
    ahb_batch(1'b0);
    if (batch_waits[0] != 0 || batch_waits[5] != 0) begin
      fail("ID read took wait states during a compute reset");
    end

    // Pixels keep arriving until shortly before the release
    wait_clk(40);
    stream_abort = 1'b1;
    wait (stream_finished);
    wait_clk(6);
    #0.37 rst_n = 1'b1;
    wait_hclk(SETTLE_HCLK);
    expect_reset_values("after a compute reset");
    expect_counters_clear("counters after a compute reset");

    // Pixels while idle are dropped and counted
    extra_pixels = 10;
    wait (extra_pixels == 0);
    wait_clk(8);
    expect_read(ADDR_PIX_DROP, 32'd10, "PIX_DROP after pixels while idle");

    // Access right after the release: OKAY and performed, or ERROR and not
    accepted = 0;
    refused  = 0;
    /* verilator unroll_disable */
    for (int trial = 0; trial < 12; trial++) begin
      value = 32'h0000_0101 * 32'(trial + 1);
      @(posedge hclk);
      #(0.23 + 0.31 * trial);
      rst_n = 1'b0;
      wait_clk(6);
      @(posedge hclk);
      #(0.17 + 0.29 * trial);
      rst_n = 1'b1;
      wait_hclk(trial % 4);
      ahb_write(ADDR_NOISE, value, error);
      wait_hclk(SETTLE_HCLK);
      if (error) begin
        refused++;
        expect_read(ADDR_NOISE, 32'd0, $sformatf("NOISE after a refused write, trial %0d", trial));
      end else begin
        accepted++;
        expect_read(ADDR_NOISE, value & NOISE_MASK, $sformatf("NOISE after an accepted write, trial %0d", trial));
      end
    end
    $display("reset_compute: writes right after the release: %0d OKAY, %0d ERROR", accepted, refused);

    // Short compute reset during a BANK write
    accepted = 0;
    refused  = 0;
    /* verilator unroll_disable */
    for (int trial = 0; trial < 20; trial++) begin
      read_okay(bank_address(5, 1), previous);
      value = 32'h1357_9BDF ^ (32'h0101_0101 * 32'(trial + 1));
      batch_clear();
      batch_add(bank_address(5, 1), 1'b1, value);
      fork
        ahb_batch(1'b0);
        compute_pulse(1.1 + 1.5 * trial, 2);
      join
      wait_hclk(SETTLE_HCLK);
      if (!batch_done[0]) begin
        fail("BANK write did not end around a compute reset");
      end else if (batch_error[0]) begin
        refused++;
        expect_read(bank_address(5, 1), previous, $sformatf("bank word 5 after a refused write, trial %0d", trial));
      end else begin
        accepted++;
        expect_read(bank_address(5, 1), value, $sformatf("bank word 5 after an accepted write, trial %0d", trial));
      end
    end
    $display("reset_compute: BANK writes around a short reset: %0d OKAY, %0d ERROR", accepted, refused);

    // Short compute reset during a CTRL write
    accepted = 0;
    refused  = 0;
    /* verilator unroll_disable */
    for (int trial = 0; trial < 10; trial++) begin
      batch_clear();
      batch_add(ADDR_CTRL, 1'b1, 32'd1);
      fork
        ahb_batch(1'b0);
        compute_pulse(1.1 + 3.0 * trial, 2);
      join
      if (!batch_done[0]) begin
        fail("CTRL write did not end around a compute reset");
      end else if (batch_error[0]) begin
        refused++;
      end else begin
        accepted++;
      end
      wait_hclk(SETTLE_HCLK);
      wait_status(STATUS_IDLE, "IDLE after a CTRL write and a short reset");
      expect_read(ADDR_CTRL, 32'd0, $sformatf("CTRL after a short reset, trial %0d", trial));
    end
    $display("reset_compute: CTRL writes around a short reset: %0d OKAY, %0d ERROR", accepted, refused);

    expect_reset_values("after the short resets");

    // A new start runs the case in full
    start_case(1'b1, 1'b1);
    finish_case();
  endtask

  // Release the fabric reset and write NOISE in the same cycle or a few
  // cycles later
  task automatic fabric_release_write(input int offset, input logic [31:0] value);
    @(posedge hclk);
    #0.5 hresetn = 1'b1;
    if (offset > 0) begin
      wait_hclk(offset);
      #0.5;
    end
    batch_clear();
    batch_write_okay(ADDR_NOISE, value, $sformatf("NOISE write %0d cycles after the fabric reset", offset));
    ahb_batch(1'b1);
    expect_read(ADDR_NOISE, value & NOISE_MASK, $sformatf("NOISE written %0d cycles after the fabric reset", offset));
  endtask

  // Index of the first evaluation of the case's first swath, which takes
  // the pending settings
  function automatic int first_evaluation();
    int lines;
    lines = 0;
    for (int index = 0; index < stim_length; index++) begin
      if (stim[index][160] && stim[index][161]) begin
        lines++;
        if (lines == 2) begin
          return index + 1;
        end
      end
    end
    return stim_length;
  endfunction

  task automatic test_reset_fabric();
    load_case("short");
    require_single_swath();
    start_case(1'b1, 1'b0);

    // NOISE is written below, so wait until the swath has taken its settings
    wait_stream_index(first_evaluation() + 16);

    // Fabric reset with a read in flight
    batch_clear();
    batch_add(ADDR_STATUS, 1'b0, '0);
    fork
      ahb_batch(1'b0);
      begin
        wait_hclk(2);
        #0.6 fabric_reset_assert();
      end
    join
    wait_hclk(6);
    fabric_release_write(0, 32'h0000_A501);

    // Accesses in each of the next cycles
    for (int offset = 1; offset <= 4; offset++) begin
      wait_hclk(3);
      #0.8 fabric_reset_assert();
      wait_hclk(5);
      fabric_release_write(offset, 32'h0000_A501 + 32'(offset << 8));
    end

    batch_clear();
    batch_write_okay(ADDR_NOISE, settings[1][31:0], "NOISE restored");
    batch_read_okay(ADDR_NOISE, settings[1][31:0] & NOISE_MASK, "NOISE restored");
    batch_read_okay(ADDR_STATUS, STATUS_READY, "STATUS after fabric resets");
    ahb_batch(1'b0);
    if (!stream_running) begin
      fail("the stream ended before the fabric resets were done");
    end
    finish_case();
  endtask

  // =========================================================================
  // Main sequence
  // =========================================================================

  // Each test runs in its own process, which keeps the generated code of
  // every process small enough to compile quickly.
  bit powered = 1'b0;

  task automatic conclude();
    wait_clk(8);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    if (!(test_name inside {"workload", "gaps", "storm", "backpressure", "framing", "stop_mid", "config",
                            "extreme", "threshold", "regs", "reset_compute", "reset_fabric"})) begin
      abort({"unknown test ", test_name});
    end
    power_up();
    powered = 1'b1;
  end

  initial begin
    wait (powered);
    if (test_name == "workload") begin
      test_workload();
      conclude();
    end
  end

  initial begin
    wait (powered);
    if (test_name inside {"gaps", "storm", "framing", "stop_mid", "config", "extreme", "threshold"}) begin
      run_case(test_name);
      conclude();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "backpressure") begin
      test_backpressure();
      conclude();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "regs") begin
      test_regs();
      conclude();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "reset_compute") begin
      test_reset_compute();
      conclude();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "reset_fabric") begin
      test_reset_fabric();
      conclude();
    end
  end

endmodule
