// Four-state check that no control output is unknown once both resets have acted.
`timescale 1ns / 1ps

module four_state_tb;

  localparam realtime CLK_PERIOD = 8.695;
  localparam realtime HCLK_PERIOD = 20.0;
  localparam realtime DRIVE = 1.0;              // input change after a clock edge
  localparam realtime CORE_RESET = 200.0;       // minimum rst_n length
  localparam int FABRIC_RESET_CYCLES = 8;       // minimum hresetn length
  localparam int IDLE_CYCLES = 3000;
  localparam int TAIL_CYCLES = 1000;
  localparam int WAIT_LIMIT = 64;
  localparam int REPORT_LIMIT = 10;

  localparam bit [15:0] ID_ADDRESS = 16'h0000;
  localparam bit [15:0] CTRL_ADDRESS = 16'h0004;
  localparam bit [15:0] STATUS_ADDRESS = 16'h0014;
  localparam bit [15:0] REF_BASE = 16'h4000;
  localparam bit [15:0] UNMAPPED_ADDRESS = 16'h0100;
  localparam bit [31:0] ID_VALUE = 32'h5A17_0308;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;

  logic [63:0] sig_data = '0;
  logic        sig_valid = 1'b0;
  logic        sig_ready;
  logic [1:0]  sig_core = '0;
  logic        sig_last = 1'b0;

  logic [63:0] aln_data;
  logic        aln_valid;
  logic        aln_ready = 1'b1;
  logic [1:0]  aln_core;
  logic        aln_last;

  logic [31:0] map_data;
  logic        map_valid;
  logic        map_ready = 1'b1;
  logic [1:0]  map_core;
  logic        map_last;

  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  // The block is the only slave on the bus
  assign ahb_hready = ahb_hreadyout;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  saltation dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .sig_data      (sig_data),
    .sig_valid     (sig_valid),
    .sig_ready     (sig_ready),
    .sig_core      (sig_core),
    .sig_last      (sig_last),
    .aln_data      (aln_data),
    .aln_valid     (aln_valid),
    .aln_ready     (aln_ready),
    .aln_core      (aln_core),
    .aln_last      (aln_last),
    .map_data      (map_data),
    .map_valid     (map_valid),
    .map_ready     (map_ready),
    .map_core      (map_core),
    .map_last      (map_last),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CONTROL OUTPUT CHECKS

  bit checking = 1'b0;
  int clk_cycles;
  int hclk_cycles;
  int unknown_count;

  task automatic report_unknown(input string name, input string value);
    unknown_count++;
    if (unknown_count <= REPORT_LIMIT)
      $error("%s is %s at %t", name, value, $realtime);
  endtask

  // Sampled in the middle of each cycle, away from the edge that changes them
  always @(negedge clk) begin
    if (checking) begin
      clk_cycles++;
      if ($isunknown(sig_ready)) report_unknown("sig_ready", $sformatf("%b", sig_ready));
      if ($isunknown(aln_valid)) report_unknown("aln_valid", $sformatf("%b", aln_valid));
      if ($isunknown(aln_last)) report_unknown("aln_last", $sformatf("%b", aln_last));
      if ($isunknown(aln_core)) report_unknown("aln_core", $sformatf("%b", aln_core));
      if ($isunknown(map_valid)) report_unknown("map_valid", $sformatf("%b", map_valid));
      if ($isunknown(map_last)) report_unknown("map_last", $sformatf("%b", map_last));
      if ($isunknown(map_core)) report_unknown("map_core", $sformatf("%b", map_core));
      if ($isunknown(scan_out[6:0])) report_unknown("scan_out[6:0]", $sformatf("%b", scan_out[6:0]));
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      hclk_cycles++;
      if ($isunknown(ahb_hreadyout)) report_unknown("ahb_hreadyout", $sformatf("%b", ahb_hreadyout));
      if ($isunknown(ahb_hresp)) report_unknown("ahb_hresp", $sformatf("%b", ahb_hresp));
      if ($isunknown(scan_out[7])) report_unknown("scan_out[7]", $sformatf("%b", scan_out[7]));
    end
  end

  // AHB ACCESS
  // One single transfer. The response is read in the middle of each data-phase cycle, away from the edges
  task automatic access(input bit write, input bit [15:0] address, input bit [31:0] wdata,
                        output logic [31:0] rdata, output logic error);
    int waits;
    @(posedge hclk);
    #DRIVE;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    @(posedge hclk);
    #DRIVE;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? wdata : 32'd0;
    waits = 0;
    @(negedge hclk);
    while (ahb_hreadyout !== 1'b1 && waits < WAIT_LIMIT) begin
      waits++;
      @(negedge hclk);
    end
    if (waits >= WAIT_LIMIT)
      $error("access to 0x%04h hangs", address);
    rdata = ahb_hrdata;
    error = ahb_hresp;
    @(posedge hclk);
  endtask

  task automatic expect_read(input bit [15:0] address, input bit [31:0] value, input bit [31:0] mask);
    logic [31:0] rdata;
    logic        error;
    access(1'b0, address, 32'd0, rdata, error);
    if (error !== 1'b0 || (rdata & mask) !== (value & mask))
      $error("read of 0x%04h gave %h, response %b, expected %h", address, rdata, error, value & mask);
  endtask

  task automatic expect_write(input bit [15:0] address, input bit [31:0] wdata, input bit refused);
    logic [31:0] rdata;
    logic        error;
    access(1'b1, address, wdata, rdata, error);
    if (error !== refused)
      $error("write of 0x%04h gave response %b, expected %b", address, error, refused);
  endtask

  // SEQUENCE

  bit [8:0]  ref_word;
  bit [31:0] ref_data;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    ref_word = 9'($urandom);
    ref_data = $urandom;

    // Both resets from time zero, each released in step with its clock
    fork
      begin
        #CORE_RESET;
        @(posedge clk);
        #DRIVE;
        rst_n = 1'b1;
      end
      begin
        repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
        @(posedge hclk);
        #DRIVE;
        hresetn = 1'b1;
      end
      begin
        #CORE_RESET;
        checking = 1'b1;
      end
    join

    // Inputs idle
    repeat (IDLE_CYCLES) @(posedge clk);

    // Short AHB access
    expect_read(ID_ADDRESS, ID_VALUE, 32'hFFFF_FF00);
    expect_write(CTRL_ADDRESS, 32'd1, 1'b0);
    expect_read(CTRL_ADDRESS, 32'd1, 32'hFFFF_FFFF);
    expect_read(STATUS_ADDRESS, 32'd0, 32'h0000_0001);
    expect_write(REF_BASE + 16'(ref_word) * 16'd8, ref_data, 1'b0);
    expect_read(REF_BASE + 16'(ref_word) * 16'd8, ref_data, 32'hFFFF_FFFF);
    expect_write(UNMAPPED_ADDRESS, 32'd0, 1'b1);
    expect_read(STATUS_ADDRESS, 32'd0, 32'h0000_0001);

    repeat (TAIL_CYCLES) @(posedge clk);
    if (sig_ready !== 1'b1)
      $error("sig_ready is %b with ENABLE set and both banks free", sig_ready);

    checking = 1'b0;
    $display("FIGURE four_state_clk_cycles %0d", clk_cycles);
    $display("FIGURE four_state_hclk_cycles %0d", hclk_cycles);
    $display("FIGURE four_state_unknown %0d", unknown_count);
    if (unknown_count != 0)
      $error("%0d unknown control output samples", unknown_count);
    $finish;
  end

endmodule
