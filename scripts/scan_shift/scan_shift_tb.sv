// Scan shift through every chain of the stitched netlist.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam realtime PERIOD = 40.0;     // scan shift at 25 MHz on both clocks
  localparam int CHAINS = 8;
  localparam int CLK_CHAINS = 7;
  localparam int PATTERN_BITS = 512;     // bits compared on each chain
  localparam int REPORT_LIMIT = 4;       // mismatches printed for each chain

  logic        tick = 1'b0;
  logic        clk_on = 1'b0;
  logic        hclk_on = 1'b0;
  logic        clk;
  logic        hclk;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  logic        sig_ready;
  logic [63:0] aln_data;
  logic        aln_valid;
  logic [1:0]  aln_core;
  logic        aln_last;
  logic [31:0] map_data;
  logic        map_valid;
  logic [1:0]  map_core;
  logic        map_last;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  // Both clocks come from one time base and are stopped or started only while it is low
  always #(PERIOD / 2) tick = ~tick;
  assign clk = tick & clk_on;
  assign hclk = tick & hclk_on;

  // Test mode bypasses the reset synchronizers, so the released reset ports keep every register free to shift
  saltation dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .hclk          (hclk),
    .hresetn       (1'b1),
    .sig_data      (64'd0),
    .sig_valid     (1'b0),
    .sig_ready     (sig_ready),
    .sig_core      (2'd0),
    .sig_last      (1'b0),
    .aln_data      (aln_data),
    .aln_valid     (aln_valid),
    .aln_ready     (1'b1),
    .aln_core      (aln_core),
    .aln_last      (aln_last),
    .map_data      (map_data),
    .map_valid     (map_valid),
    .map_ready     (1'b1),
    .map_core      (map_core),
    .map_last      (map_last),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CHAIN FILE
  // One line a chain: index, clock port, length, then anything

  int    length [CHAINS];
  string clock_port [CHAINS];
  bit    listed [CHAINS];
  int    longest;

  task automatic read_chains(input string path);
    int    file;
    int    fields;
    int    index;
    int    count;
    string line;
    string port;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open chain file %s", path);
    while ($fgets(line, file) != 0) begin
      fields = $sscanf(line, "%d %s %d", index, port, count);
      if (fields < 3)
        continue;
      if (index < 0 || index >= CHAINS || listed[index] || count < 1)
        $fatal(1, "bad chain line: %s", line);
      listed[index] = 1'b1;
      length[index] = count;
      clock_port[index] = port;
    end
    $fclose(file);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!listed[chain])
        $fatal(1, "chain %0d is missing from %s", chain, path);
      if (clock_port[chain] != (chain < CLK_CHAINS ? "clk" : "hclk"))
        $error("chain %0d is on %s", chain, clock_port[chain]);
      if (length[chain] > longest)
        longest = length[chain];
    end
  endtask

  // PATTERN
  // Each chain shifts its own pseudo-random sequence, a 31-bit LFSR started from the chain's index and the pass

  bit [30:0] lfsr [CHAINS];
  bit        sent [CHAINS][$];

  function automatic bit [30:0] lfsr_step(input bit [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  // SHIFT AND COMPARE
  // scan_in changes and scan_out is read at the falling edge, away from the shifting edge. A chain whose
  // clock is stopped must hold its output

  bit active;
  int cycle;
  bit running [CHAINS];
  bit held [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];

  always @(negedge tick) begin
    if (active) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!running[chain]) begin
          if (scan_out[chain] !== held[chain])
            mismatches[chain]++;
        end else begin
          if (cycle >= length[chain] && compared[chain] < PATTERN_BITS) begin
            if (scan_out[chain] !== sent[chain][cycle - length[chain]]) begin
              mismatches[chain]++;
              if (mismatches[chain] <= REPORT_LIMIT)
                $display("chain %0d: bit %0d came out as %b, sent %b", chain, cycle - length[chain],
                         scan_out[chain], sent[chain][cycle - length[chain]]);
            end
            compared[chain]++;
          end
          scan_in[chain] <= lfsr[chain][30];
          sent[chain].push_back(lfsr[chain][30]);
          lfsr[chain] <= lfsr_step(lfsr[chain]);
        end
      end
      cycle <= cycle + 1;
    end
  end

  // PASSES
  // Both clocks together, then each alone, so a chain also fails when one of its registers is on the other clock

  int failed;

  task automatic shift_pass(input bit with_clk, input bit with_hclk);
    @(negedge tick);
    #1;
    clk_on = with_clk;
    hclk_on = with_hclk;
    cycle = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      running[chain] = (clock_port[chain] == "clk") ? with_clk : with_hclk;
      held[chain] = scan_out[chain];
      compared[chain] = 0;
      mismatches[chain] = 0;
      sent[chain].delete();
      lfsr[chain] = 31'h5A17_0001 ^ (31'(chain + 1) << 16) ^ (31'(with_hclk) << 8) ^ 31'(with_clk);
    end
    active = 1'b1;
    repeat (longest + PATTERN_BITS + 2) @(negedge tick);
    #1;
    active = 1'b0;
    clk_on = 1'b0;
    hclk_on = 1'b0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (running[chain]) begin
        $display("FIGURE scan_chain_%0d length %0d on %s, clk %0d hclk %0d: %0d bits compared, %0d wrong", chain,
                 length[chain], clock_port[chain], with_clk, with_hclk, compared[chain], mismatches[chain]);
        if (mismatches[chain] != 0 || compared[chain] != PATTERN_BITS)
          failed++;
      end else if (mismatches[chain] != 0) begin
        $display("chain %0d on %s moved while its clock was stopped", chain, clock_port[chain]);
        failed++;
      end
    end
  endtask

  // SEQUENCE

  string path;
`ifdef ACTIVITY
  string activity_path;
`endif

  initial begin
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no +chains=FILE");
    read_chains(path);

`ifdef ACTIVITY
    // Built with ACTIVITY, the run records the toggles of the pass with both clocks for power analysis, and stops
    // after it, so that the record holds shift mode alone
    if (!$value$plusargs("activity=%s", activity_path))
      $fatal(1, "no +activity=FILE");
    $dumpfile(activity_path);
    $dumpvars(0, dut);
    shift_pass(1'b1, 1'b1);
`else
    shift_pass(1'b1, 1'b1);
    shift_pass(1'b1, 1'b0);
    shift_pass(1'b0, 1'b1);
`endif

    if (failed != 0)
      $error("%0d scan chain passes fail", failed);
`ifdef ACTIVITY
    else
      $display("every scan chain shifts its pattern through with both clocks, activity in %s", activity_path);
`else
    else
      $display("every scan chain shifts its pattern through in exactly its length, on its own clock");
`endif
    $finish;
  end

endmodule
