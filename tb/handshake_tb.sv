// Testbench of the two clock-crossing handshakes and their bundled data.
`timescale 1ns / 1ps
/* verilator lint_off ZERODLY */

package handshake_check;
  int violations;
  int hclk_samples;
  int clk_samples;
  int snapshot_captures;
  bit armed;                                  // judged from the first reset on

  // $error stops the simulator at once, so the verdict goes out first
  function automatic void violation(input string text);
    violations++;
    $display("BENCH FAIL handshake rule: %s", text);
    $error("%s", text);
  endfunction
endpackage

// HCLK SIDE RULES
module fabric_handshake_check (
  input logic        hclk,
  input logic        request,
  input logic        acknowledge_sync,
  input logic [45:0] command,                // write, status, address, write data
  input logic        snapshot_acknowledge,
  input logic [63:0] snapshot_data
);
  import handshake_check::*;

  bit          primed;
  logic        last_request;
  logic        last_acknowledge;
  logic [45:0] last_command;
  logic        last_snapshot_acknowledge;
  logic [63:0] last_snapshot;

  // Sampled at the falling edge, where every hclk flop has settled
  always @(negedge hclk) begin
    if (primed && armed) begin
      hclk_samples++;
      if (request && !last_request && last_acknowledge)
        violation("request raised while acknowledge_sync was high");
      if (command !== last_command && (last_request || last_acknowledge))
        violation($sformatf("command changed from %h to %h while request (%b) or acknowledge_sync (%b) was high",
                            last_command, command, last_request, last_acknowledge));
      if (snapshot_data !== last_snapshot && !(snapshot_acknowledge && !last_snapshot_acknowledge))
        violation($sformatf("snapshot_data changed from %h to %h at an edge where snapshot_acknowledge did not rise",
                            last_snapshot, snapshot_data));
      if (snapshot_acknowledge && !last_snapshot_acknowledge)
        snapshot_captures++;
    end
    primed = 1'b1;
    last_request = request;
    last_acknowledge = acknowledge_sync;
    last_command = command;
    last_snapshot_acknowledge = snapshot_acknowledge;
    last_snapshot = snapshot_data;
  end
endmodule

// CLK SIDE RULES
module core_handshake_check (
  input logic        clk,
  input logic        request_sync,
  input logic        idle,
  input logic        acknowledge,
  input logic        response_error,
  input logic [31:0] response_rdata,
  input logic [45:0] command
);
  import handshake_check::*;

  bit          primed;
  logic        last_busy;
  logic        answering;                     // acknowledge raised, request not yet withdrawn
  logic [32:0] last_response;
  logic [45:0] last_command;

  always @(negedge clk) begin
    if (primed && armed) begin
      clk_samples++;
      if ({response_error, response_rdata} !== last_response && answering)
        violation($sformatf("response changed from %h to %h between the acknowledge and the fall of request_sync",
                            last_response, {response_error, response_rdata}));
      if (command !== last_command && last_busy)
        violation($sformatf("command changed from %h to %h while the core side was taking it", last_command, command));
    end
    primed = 1'b1;
    last_busy = request_sync || !idle || acknowledge;
    answering = acknowledge || (request_sync && answering);
    last_response = {response_error, response_rdata};
    last_command = command;
  end
endmodule

// The checkers go into the access units by bind, so the bench still builds where the design is flattened
bind ahb_access fabric_handshake_check u_handshake_check (
  .hclk                 (hclk),
  .request              (request),
  .acknowledge_sync     (acknowledge_sync),
  .command              ({command_write, command_status, command_address, command_wdata}),
  .snapshot_acknowledge (snapshot_acknowledge),
  .snapshot_data        (64'(snapshot_data))
);

bind core_access core_handshake_check u_handshake_check (
  .clk            (clk),
  .request_sync   (request_sync),
  .idle           (state == 3'd0),
  .acknowledge    (acknowledge),
  .response_error (response_error),
  .response_rdata (response_rdata),
  .command        ({command_write, command_status, command_address, command_wdata})
);

module handshake_tb;
  import handshake_check::*;

  // REGISTER MAP
  localparam bit [15:0] CTRL_ADDR = 16'h0004;
  localparam bit [15:0] MIN_PEAK_ADDR = 16'h0008;
  localparam bit [15:0] OUTLIER_ADDR = 16'h000C;
  localparam bit [15:0] REF_WINDOW_ADDR = 16'h0010;
  localparam bit [15:0] STATUS_ADDR = 16'h0014;
  localparam bit [15:0] REF_BASE = 16'h4000;

  localparam bit [31:0] MIN_PEAK_RESET = 32'h0000_0400;
  localparam bit [31:0] OUTLIER_RESET = 32'h0000_0300;
  localparam bit [31:0] REF_WINDOW_RESET = 32'h0000_1F00;

  // AHB results, as the master reports them
  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;

  // TIMES
  localparam realtime RATED_CLK = 8.695;
  localparam realtime HCLK_PERIOD = 20.0;
  localparam realtime DRIVE = 1.0;
  localparam realtime CORE_RESET = 200.0;     // minimum rst_n length
  localparam realtime FABRIC_RESET = 160.0;   // minimum hresetn length
  localparam realtime WATCHDOG = 2.0e6;
  localparam int MOST_WAITS = 16;
  localparam int WORDS = 12;                  // reference halves in use

  // CLOCKS
  logic    clk;
  logic    hclk;
  real     clk_period;
  real     hclk_phase;
  int      seed;
  realtime stretch;                           // reset lengths scale with a slow clk

  // A clk slower than hclk keeps the acknowledge high over the next address phase, so a launch against it would
  // answer with the previous response at the ports
  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("core_ns=%f", clk_period) && !$value$plusargs("period_ns=%f", clk_period))
      clk_period = RATED_CLK;
    stretch = clk_period > RATED_CLK ? clk_period / RATED_CLK : 1.0;
    hclk_phase = 1.0 + real'($urandom_range(1700)) / 100.0;
    clk = 1'b0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #(0.5);
    #(hclk_phase);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // DEVICE UNDER TEST
  logic        rst_n;
  logic        hresetn;
  logic [63:0] sig_data;
  logic        sig_valid;
  logic        sig_ready;
  logic [1:0]  sig_core;
  logic        sig_last;
  logic [63:0] aln_data;
  logic        aln_valid;
  logic [1:0]  aln_core;
  logic        aln_last;
  logic [31:0] map_data;
  logic        map_valid;
  logic [1:0]  map_core;
  logic        map_last;
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [7:0]  scan_out;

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
    .aln_ready     (1'b1),
    .aln_core      (aln_core),
    .aln_last      (aln_last),
    .map_data      (map_data),
    .map_valid     (map_valid),
    .map_ready     (1'b1),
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
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  ahb_master ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  // VERDICT
  int errors;
  int answers [3];                            // OKAY, ERROR, lost to hresetn

  task automatic check(input bit condition, input string text);
    if (!condition) begin
      errors++;
      $display("BENCH FAIL %s", text);
      $error("%s", text);
    end
  endtask

  task automatic finish_run;
    $display("accesses: %0d OKAY, %0d ERROR, %0d lost to hresetn", answers[OKAY], answers[ERROR], answers[ABORTED]);
    $display("handshake checks: %0d hclk and %0d clk samples, %0d snapshot captures", hclk_samples, clk_samples,
             snapshot_captures);
    // Where the checkers are bound, the signature must have led to a snapshot
    check(hclk_samples == 0 || snapshot_captures != 0, "no snapshot was taken");
    if (errors == 0 && violations == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors, %0d handshake violations)", errors, violations);
    $finish;
  endtask

  initial begin
    #(WATCHDOG);
    $display("BENCH FAIL watchdog: still running at %0.1f ns", $realtime);
    $error("watchdog expired");
    $finish;
  end

  // RESET MONITORS
  int core_reset_edges;

  always @(posedge clk) begin
    core_reset_edges = rst_n ? 0 : core_reset_edges + 1;
    if (core_reset_edges > 3)
      check(!sig_ready && !aln_valid && !map_valid, "a link offers a transfer while rst_n is asserted");
  end

  // Judged from the falling edge after the assertion on, where the asynchronous clear has settled
  bit fabric_reset_seen;

  always @(negedge hclk)
    fabric_reset_seen = hresetn === 1'b0;

  always @(posedge hclk)
    if (fabric_reset_seen && hresetn === 1'b0)
      check(ahb_hreadyout && !ahb_hresp, "the slave answers while hresetn is asserted");

  // REFERENCE MODEL
  bit [15:0] ref_addr [WORDS];
  bit [31:0] possible [bit [15:0]][$];        // values a reference half may hold
  realtime   busy_from;                     // first beat taken
  realtime   busy_until;                    // rst_n asserted
  realtime   core_reset_at;
  realtime   core_released_at;
  realtime   fabric_reset_at;
  realtime   fabric_released_at;

  function automatic bit holds(input bit [15:0] addr, input bit [31:0] value);
    foreach (possible[addr][index])
      if (possible[addr][index] == value)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void choose_addresses;
    for (int index = 0; index < WORDS; index++) begin
      bit fresh;
      do begin
        ref_addr[index] = REF_BASE | {2'b00, 2'($urandom), 9'($urandom), 1'($urandom), 2'b00};
        fresh = 1'b1;
        for (int other = 0; other < index; other++)
          fresh &= ref_addr[other] != ref_addr[index];
      end while (!fresh);
    end
  endfunction

  function automatic bit [31:0] fresh_value;
    bit [31:0] value;
    do value = $urandom; while (value == 32'h0);
    return value;
  endfunction

  // ACCESS BURSTS
  typedef struct {
    int        ticket;
    bit        write;
    bit [15:0] addr;
    bit [31:0] wdata;
  } sent_t;

  sent_t sent [$];

  // Queued accesses go out back to back: each address phase is on the bus during the data phase before it
  function automatic void send(input bit write, input bit [15:0] addr, input bit [31:0] wdata);
    sent_t item;
    item.ticket = ahb.queue_access(write, addr, wdata);
    item.write = write;
    item.addr = addr;
    item.wdata = wdata;
    sent.push_back(item);
  endfunction

  function automatic void send_mixed(input int count);
    for (int index = 0; index < count; index++) begin
      int pick;
      pick = $urandom_range(9);
      if (pick < 4)
        send(1'b1, ref_addr[$urandom_range(WORDS - 1)], fresh_value());
      else if (pick < 8)
        send(1'b0, ref_addr[$urandom_range(WORDS - 1)], 32'h0);
      else
        send(pick[0], STATUS_ADDR, pick[0] ? 32'h2 : 32'h0);
    end
  endfunction

  function automatic bit busy_at(input realtime address_time);
    return busy_from != 0 && address_time > busy_from && address_time < busy_until;
  endfunction

  function automatic bit in_core_reset(input realtime address_time, input realtime done_time);
    return core_reset_at != 0 && done_time >= core_reset_at && address_time <= core_released_at + 4.5 * HCLK_PERIOD;
  endfunction

  function automatic bit in_fabric_reset(input realtime address_time, input realtime done_time);
    return fabric_reset_at != 0 && done_time >= fabric_reset_at && address_time <= fabric_released_at;
  endfunction

  // Judges the results in the order the slave served them
  task automatic settle;
    while (sent.size() != 0) begin
      sent_t   item;
      int      resp;
      bit [31:0] rdata;
      realtime address_time;
      realtime done_time;
      bit      core_reset;
      bit      is_ref;
      bit      busy;
      string   what;
      item = sent.pop_front();
      ahb.wait_done(item.ticket);
      resp = ahb.response(item.ticket);
      rdata = ahb.read_data(item.ticket);
      address_time = ahb.address_time(item.ticket);
      done_time = ahb.done_time(item.ticket);
      core_reset = in_core_reset(address_time, done_time);
      is_ref = item.addr[15:14] == 2'b01;
      busy = busy_at(address_time);
      what = $sformatf("%s %h at %0.2f ns", item.write ? "write" : "read ", item.addr, address_time);
      if (resp <= ABORTED)
        answers[resp]++;

      if (resp == ABORTED) begin
        check(in_fabric_reset(address_time, done_time), {what, ": lost without hresetn"});
        if (is_ref && item.write && !holds(item.addr, item.wdata))
          possible[item.addr].push_back(item.wdata);
      end
      else if (resp == ERROR) begin
        check(core_reset || (is_ref && busy), {what, ": ERROR"});
        check(item.write || rdata == 32'h0, {what, ": refused read returns data"});
        if (is_ref && item.write && core_reset && !holds(item.addr, item.wdata))
          possible[item.addr].push_back(item.wdata);
      end
      else if (resp == OKAY) begin
        check(!(is_ref && busy && !core_reset), {what, ": OKAY while BUSY"});
        check(!(core_reset && address_time >= core_reset_at + 5.0 * HCLK_PERIOD && address_time <= core_released_at),
              {what, ": OKAY while rst_n is asserted"});
        if (clk_period <= RATED_CLK * 1.01)
          check(ahb.wait_states(item.ticket) <= MOST_WAITS,
                $sformatf("%s: %0d wait states", what, ahb.wait_states(item.ticket)));
        if (is_ref && item.write)
          possible[item.addr] = '{item.wdata};
        else if (is_ref) begin
          check(holds(item.addr, rdata), $sformatf("%s: reads %h, expected one of %p", what, rdata, possible[item.addr]));
          possible[item.addr] = '{rdata};
        end
        else if (!item.write)
          check(rdata == {31'h0, busy} || (core_reset && rdata == 32'h0),
                $sformatf("%s: STATUS reads %h with BUSY expected %b", what, rdata, busy));
      end
      else
        check(1'b0, {what, ": hung"});
      ahb.forget(item.ticket);
    end
  endtask

  // REGISTERS
  task automatic register_write(input bit [15:0] addr, input bit [31:0] value);
    int resp;
    ahb.write(addr, value, resp);
    check(resp == OKAY, $sformatf("register write %h answered %0d", addr, resp));
  endtask

  task automatic register_expect(input bit [15:0] addr, input bit [31:0] value, input bit [31:0] mask);
    int resp;
    bit [31:0] rdata;
    ahb.read(addr, rdata, resp);
    check(resp == OKAY && (rdata & mask) == (value & mask),
          $sformatf("register %h reads %h (%0d), expected %h", addr, rdata, resp, value & mask));
  endtask

  // No snapshot is requested while these run, so the holding register must keep its value
  task automatic write_configuration(input bit [31:0] ctrl);
    bit [31:0] min_peak;
    bit [31:0] outlier;
    bit [31:0] window;
    min_peak = {9'h0, 23'($urandom)};
    outlier = {16'h0, 16'($urandom)};
    window = {19'h0, 5'($urandom), 3'h0, 5'($urandom)};
    register_write(MIN_PEAK_ADDR, min_peak);
    register_write(OUTLIER_ADDR, outlier);
    register_write(REF_WINDOW_ADDR, window);
    register_write(CTRL_ADDR, ctrl);
    register_expect(MIN_PEAK_ADDR, min_peak, 32'hFFFF_FFFF);
    register_expect(OUTLIER_ADDR, outlier, 32'hFFFF_FFFF);
    register_expect(REF_WINDOW_ADDR, window, 32'hFFFF_FFFF);
    register_expect(CTRL_ADDR, ctrl, 32'h0000_0001);
  endtask

  // RESETS
  task automatic wait_hclk(input int cycles);
    repeat (cycles) @(posedge hclk);
    #(DRIVE);
  endtask

  // Waits until a STATUS or REF access of the burst is in its wait states
  task automatic wait_for_wait_state;
    do @(posedge hclk); while (ahb_hreadyout);
    repeat ($urandom_range(4)) @(posedge hclk);
    #(1.0 + real'($urandom_range(1800)) / 100.0);
  endtask

  // Released just after an hclk edge, and the queued access takes the next edge at once
  task automatic fabric_reset_pulse;
    fabric_reset_at = $realtime;
    hresetn = 1'b0;
    #(FABRIC_RESET * stretch + real'($urandom_range(4000)) / 100.0);
    @(posedge hclk);
    #(DRIVE);
    hresetn = 1'b1;
    fabric_released_at = $realtime;
    #(DRIVE);
    ahb.start_now();
  endtask

  task automatic core_reset_pulse;
    core_reset_at = $realtime;
    rst_n = 1'b0;
    #(CORE_RESET * stretch + real'($urandom_range(5000)) / 100.0);
    rst_n = 1'b1;
    core_released_at = $realtime;
  endtask

  // Every asynchronous reset in the block must see a falling edge, so both resets start high
  task automatic start_up;
    repeat (3) @(posedge clk);
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(CORE_RESET * stretch);
    @(posedge hclk);
    #(DRIVE);
    hresetn = 1'b1;
    #(real'($urandom_range(3000)) / 100.0);
    rst_n = 1'b1;
    wait_hclk(6);
  endtask

  // SIGNATURE
  task automatic send_signature(input bit [1:0] core);
    int beat;
    beat = 0;
    @(posedge clk);
    #(DRIVE);
    sig_core = core;
    sig_data = {$urandom, $urandom};
    sig_last = 1'b0;
    sig_valid = 1'b1;
    while (beat < 512) begin
      @(posedge clk);
      if (sig_ready) begin
        if (beat == 0)
          busy_from = $realtime;
        beat++;
      end
      #(DRIVE);
      sig_data = {$urandom, $urandom};
      sig_last = beat == 511;
      sig_valid = beat < 512;
    end
  endtask

  // STEPS
  initial begin
    rst_n = 1'b1;
    hresetn = 1'b1;
    sig_valid = 1'b0;
    sig_data = 64'h0;
    sig_core = 2'd0;
    sig_last = 1'b0;
    errors = 0;
    answers = '{0, 0, 0};
    busy_from = 0;
    busy_until = WATCHDOG;
    core_reset_at = 0;
    fabric_reset_at = 0;
    #(1.0);
    choose_addresses();
    start_up();
    armed = 1'b1;

    // Registers while no snapshot is requested
    register_expect(MIN_PEAK_ADDR, MIN_PEAK_RESET, 32'hFFFF_FFFF);
    register_expect(OUTLIER_ADDR, OUTLIER_RESET, 32'hFFFF_FFFF);
    register_expect(REF_WINDOW_ADDR, REF_WINDOW_RESET, 32'hFFFF_FFFF);
    write_configuration(32'h0);

    // Reference halves, then mixed bursts
    for (int index = 0; index < WORDS; index++)
      send(1'b1, ref_addr[index], fresh_value());
    send(1'b0, STATUS_ADDR, 32'h0);
    for (int index = WORDS - 1; index >= 0; index--)
      send(1'b0, ref_addr[index], 32'h0);
    settle();
    repeat (3) begin
      send_mixed(16);
      settle();
    end

    // hresetn while an access waits
    send_mixed(12);
    wait_for_wait_state();
    fabric_reset_pulse();
    settle();
    register_expect(MIN_PEAK_ADDR, MIN_PEAK_RESET, 32'hFFFF_FFFF);
    register_expect(CTRL_ADDR, 32'h0, 32'hFFFF_FFFF);
    send_mixed(16);
    settle();

    // A signature starts round 1, which takes the snapshot
    write_configuration(32'h1 | (32'($urandom_range(1)) << 1));
    send_signature(2'($urandom));
    repeat (200) @(posedge clk);
    #(DRIVE);
    write_configuration(32'h1);
    send(1'b0, STATUS_ADDR, 32'h0);
    send_mixed(12);
    settle();

    // rst_n while an access waits
    send_mixed(24);
    wait_for_wait_state();
    busy_until = $realtime;
    core_reset_pulse();
    settle();
    wait_hclk(6);
    foreach (ref_addr[index])
      send(1'b0, ref_addr[index], 32'h0);
    send_mixed(16);
    settle();
    register_expect(CTRL_ADDR, 32'h1, 32'h0000_0001);

    wait_hclk(4);
    finish_run();
  end

endmodule
