// ===========================================================================
// xprop_tb.sv : reset with unknown inputs, then known control outputs
// ===========================================================================

`timescale 1ps/1ps

module xprop_tb;

  // Clocks and resets
  logic clk     = 1'b0;
  logic hclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic hresetn = 1'b0;

  always begin
    #444 clk = 1'b1;
    #445 clk = 1'b0;
  end

  always begin
    #2000 hclk = ~hclk;
  end

  // Every other input starts unknown
  logic        pix_valid;
  logic        pix_line_start;
  logic        pix_swath_start;
  logic [79:0] pix_meas;
  logic [79:0] pix_ref;
  logic        rec_ready;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready_input;
  logic        bus_loop = 1'b0;
  logic        scan_en;
  logic [16:0] scan_in;

  wire         rec_valid;
  wire  [63:0] rec_data;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  wire  [16:0] scan_out;

  // One slave on the bus: hready follows hreadyout once the master runs
  wire hready = bus_loop ? hreadyout : hready_input;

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

  // Tile outputs by hierarchical reference
  wire [7:0] det_valid = {dut.u_tile_7.det_valid, dut.u_tile_6.det_valid,
                          dut.u_tile_5.det_valid, dut.u_tile_4.det_valid,
                          dut.u_tile_3.det_valid, dut.u_tile_2.det_valid,
                          dut.u_tile_1.det_valid, dut.u_tile_0.det_valid};
  wire [7:0] coef_wb_valid = {dut.u_tile_7.coef_wb_valid, dut.u_tile_6.coef_wb_valid,
                              dut.u_tile_5.coef_wb_valid, dut.u_tile_4.coef_wb_valid,
                              dut.u_tile_3.coef_wb_valid, dut.u_tile_2.coef_wb_valid,
                              dut.u_tile_1.coef_wb_valid, dut.u_tile_0.coef_wb_valid};

  // ===========================================================================
  // Checker
  // ===========================================================================

  logic   checking = 1'b0;
  integer samples  = 0;
  integer failures = 0;

  task automatic check_known(input logic [63:0] value, input integer width, input string name);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
        if (failures < 10) begin
          if (width == 1) begin
            $display("xprop-sim: %s is %b at %0t ps", name, value[bit_index], $time);
          end else begin
            $display("xprop-sim: %s[%0d] is %b at %0t ps", name, bit_index, value[bit_index], $time);
          end
        end
        failures++;
      end
    end
  endtask

  task automatic check_outputs;
    samples++;
    check_known(64'(rec_valid), 1, "rec_valid");
    check_known(64'(hreadyout), 1, "hreadyout");
    check_known(64'(hresp), 1, "hresp");
    check_known(64'(scan_out), 17, "scan_out");
    check_known(64'(det_valid), 8, "det_valid of tile");
    check_known(64'(coef_wb_valid), 8, "coef_wb_valid of tile");
  endtask

  always @(negedge clk) begin
    if (checking) begin
      check_outputs();
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      check_outputs();
    end
  end

  // ===========================================================================
  // Sequence
  // ===========================================================================

  integer wait_cycles;
  logic [31:0] status;

  initial begin
    // Both resets with every input unknown, long enough for the synchronizers
    repeat (8) @(posedge hclk);

    // Release with the qualifiers idle and the data still unknown
    @(negedge hclk);
    pix_valid    = 1'b0;
    rec_ready    = 1'b1;
    hsel         = 1'b0;
    htrans       = 2'b00;
    hready_input = 1'b1;
    scan_en      = 1'b0;
    rst_n        = 1'b1;
    hresetn      = 1'b1;
    bus_loop     = 1'b1;

    // Checks start once both synchronizers have released
    repeat (4) @(posedge hclk);
    checking = 1'b1;

    // STATUS read through the crossing
    #1;
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b0;
    hsize  = 3'd2;
    haddr  = 12'h008;
    @(posedge hclk);
    while (hready !== 1'b1) begin
      @(posedge hclk);
    end
    #1;
    hsel   = 1'b0;
    htrans = 2'b00;
    haddr  = 12'bx;
    hwrite = 1'bx;
    hsize  = 3'bx;
    wait_cycles = 0;
    @(posedge hclk);
    while (hready !== 1'b1 && wait_cycles < 64) begin
      wait_cycles++;
      @(posedge hclk);
    end
    status = hrdata;
    if (hready !== 1'b1) begin
      $display("xprop-sim: the STATUS read did not end within 64 cycles");
      failures++;
    end
    check_known(64'(status), 32, "hrdata of the STATUS read");

    // Idle
    repeat (64) @(posedge hclk);
    checking = 1'b0;

    if (failures != 0) begin
      $display("xprop-sim: FAIL, %0d unknown control output bits over %0d samples after reset", failures, samples);
      $fatal(1);
    end
    $display("xprop-sim: pass, 36 control outputs known over %0d samples after reset, STATUS read 0x%08h",
             samples, status);
    $finish;
  end

endmodule
