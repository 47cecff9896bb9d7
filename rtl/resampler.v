// Four-tap Catmull-Rom resampler from a raw bank into the working bank.
module resampler (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        start,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        raw_sel,        // bank routing is done by the top
    input  wire        map_sel,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire        raw_en,
    output wire [8:0]  raw_addr,
    input  wire [63:0] raw_rdata,
    output wire        map_en,
    output wire [7:0]  map_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] map_rdata,      // DELAY bits 15:4 are used
    /* verilator lint_on UNUSEDSIGNAL */
    output wire        work_en,
    output wire        work_we,
    output wire [8:0]  work_addr,
    output wire [63:0] work_wdata,
    output reg         done
);

    // SCHEDULE
    // Entry e is read from the map bank in cycle 4e+1 and its raw words in
    // cycles 4e+6 to 4e+9. Its pair k takes its taps in cycle 4e+11+k and is
    // packed in cycle 4e+14+k. No stage ever stalls, so every step is a fixed
    // cycle of the count.
    localparam [10:0] MAP_LAST   = 11'd1020;
    localparam [10:0] READ_FIRST = 11'd5;
    localparam [10:0] READ_LAST  = 11'd1028;
    localparam [10:0] PACK_FIRST = 11'd14;
    localparam [10:0] PACK_LAST  = 11'd1037;
    localparam [10:0] FINISH     = 11'd1038;

    // CONTROL REGISTERS
    reg        busy;
    reg [10:0] cycle;
    reg        map_read;
    reg        raw_read;
    reg        work_write;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            cycle <= 11'd0;
            map_read <= 1'b0;
            raw_read <= 1'b0;
            work_write <= 1'b0;
            done <= 1'b0;
        end else begin
            map_read <= busy && (cycle[1:0] == 2'd0) && (cycle <= MAP_LAST);
            raw_read <= busy && (cycle >= READ_FIRST) && (cycle <= READ_LAST);
            work_write <= busy && cycle[0] && (cycle >= PACK_FIRST) && (cycle <= PACK_LAST);
            done <= busy && (cycle == FINISH);
            if (start) begin
                busy <= 1'b1;
                cycle <= 11'd0;
            end else if (busy) begin
                cycle <= cycle + 11'd1;
                if (cycle == FINISH) begin
                    busy <= 1'b0;
                end
            end
        end
    end

    // CLOCK GATE
    wire resample_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (busy),
        .test_enable (scan_en),
        .gated_clk   (resample_clk)
    );

    // MAP ENTRY
    reg        [7:0]  map_address;
    reg signed [12:0] read_first;     // index of the entry's first tap, 8e + di - 1
    reg        [3:0]  read_phase;
    reg signed [12:0] hold_first;
    reg        [3:0]  hold_phase;
    reg signed [12:0] select_first;
    reg        [3:0]  select_phase;

    wire signed [7:0]  whole = map_rdata[15:8];
    wire signed [12:0] entry_first = $signed({1'b0, cycle[10:2], 3'b000}) - 13'sd9 + {{5{whole[7]}}, whole};

    always @(posedge resample_clk) begin
        map_address <= cycle[9:2];
        if (cycle[1:0] == 2'd0) begin
            read_first <= entry_first;
            read_phase <= map_rdata[7:4];
            hold_first <= read_first;
            hold_phase <= read_phase;
        end
        if (cycle[1:0] == 2'd1) begin
            select_first <= hold_first;
            select_phase <= hold_phase;
        end
    end

    // RAW READ
    reg         [8:0]   raw_address;
    reg         [255:0] window_words;   // last four raw words, the newest in slot 3

    wire        [1:0]  read_word = cycle[1:0] + 2'd3;
    wire signed [12:0] read_base = read_first >>> 2;
    wire signed [12:0] word_index = read_base + $signed({11'd0, read_word});
    wire               word_high = !word_index[12] && (word_index[11:9] != 3'd0);

    always @(posedge resample_clk) begin
        if (word_index[12]) begin
            raw_address <= 9'd0;
        end else if (word_high) begin
            raw_address <= 9'd511;
        end else begin
            raw_address <= word_index[8:0];
        end
        window_words <= {raw_rdata, window_words[255:64]};
    end

    // PAIR SELECT
    // Pair k of an entry needs entry words q and q+1, q = (first[1:0] + 2k) / 4.
    // In the tap cycle word q+1 is k-q cycles old, so the pair starts at slot 2+q-k.
    reg        [1:0]  tap_slot;
    reg signed [12:0] tap_first;      // index of tap 0 of the pair
    reg        [3:0]  tap_phase;

    wire [1:0] next_pair = cycle[1:0] + 2'd2;
    wire [1:0] next_word = {1'b0, next_pair[1]} + {1'b0, next_pair[0] && select_first[1]};

    always @(posedge resample_clk) begin
        tap_slot <= 2'd2 + next_word - next_pair;
        tap_first <= select_first + $signed({10'd0, next_pair, 1'b0});
        tap_phase <= select_phase;
    end

    // TAP SELECT
    reg  [79:0] tap_samples;
    wire [79:0] taps;

    raw_read_mux u_raw_read_mux (
        .window_words (window_words),
        .word_select  (tap_slot),
        .tap_index    (tap_first),
        .taps         (taps)
    );

    // COEFFICIENTS
    // Catmull-Rom weights in units of 1/256 for u = phase/16, rounded half
    // away from zero. Columns are the taps at n+di-1, n+di, n+di+1, n+di+2.
    reg signed [5:0] weight0;
    reg        [8:0] weight1;
    reg        [7:0] weight2;
    reg signed [5:0] weight3;
    reg        [28:0] weight_row;

    always @(*) begin
        case (tap_phase)
            4'd0:    weight_row = {6'sd0,   9'd256, 8'd0,   6'sd0};
            4'd1:    weight_row = {-6'sd7,  9'd254, 8'd10,  6'sd0};
            4'd2:    weight_row = {-6'sd12, 9'd247, 8'd23,  -6'sd2};
            4'd3:    weight_row = {-6'sd16, 9'd236, 8'd39,  -6'sd4};
            4'd4:    weight_row = {-6'sd18, 9'd222, 8'd58,  -6'sd6};
            4'd5:    weight_row = {-6'sd19, 9'd205, 8'd78,  -6'sd9};
            4'd6:    weight_row = {-6'sd19, 9'd186, 8'd100, -6'sd11};
            4'd7:    weight_row = {-6'sd18, 9'd166, 8'd122, -6'sd14};
            4'd8:    weight_row = {-6'sd16, 9'd144, 8'd144, -6'sd16};
            4'd9:    weight_row = {-6'sd14, 9'd122, 8'd166, -6'sd18};
            4'd10:   weight_row = {-6'sd11, 9'd100, 8'd186, -6'sd19};
            4'd11:   weight_row = {-6'sd9,  9'd78,  8'd205, -6'sd19};
            4'd12:   weight_row = {-6'sd6,  9'd58,  8'd222, -6'sd18};
            4'd13:   weight_row = {-6'sd4,  9'd39,  8'd236, -6'sd16};
            4'd14:   weight_row = {-6'sd2,  9'd23,  8'd247, -6'sd12};
            default: weight_row = {6'sd0,   9'd10,  8'd254, -6'sd7};
        endcase
    end

    always @(posedge resample_clk) begin
        tap_samples <= taps;
        weight0 <= weight_row[28:23];
        weight1 <= weight_row[22:14];
        weight2 <= weight_row[13:6];
        weight3 <= weight_row[5:0];
    end

    // MULTIPLY, SUM AND SATURATE
    // Channel 2m+p is part p (I, Q) of sample m of the pair. Sample m uses
    // taps m to m+3.
    wire [31:0] pair_result;

    genvar channel;
    generate
        for (channel = 0; channel < 4; channel = channel + 1) begin : lane
            localparam integer SAMPLE = channel / 2;
            localparam integer PART = channel % 2;

            wire signed [7:0]  x0 = tap_samples[16 * SAMPLE + 8 * PART +: 8];
            wire signed [7:0]  x1 = tap_samples[16 * (SAMPLE + 1) + 8 * PART +: 8];
            wire signed [7:0]  x2 = tap_samples[16 * (SAMPLE + 2) + 8 * PART +: 8];
            wire signed [7:0]  x3 = tap_samples[16 * (SAMPLE + 3) + 8 * PART +: 8];

            reg  signed [12:0] product0;
            reg  signed [15:0] product1;
            reg  signed [15:0] product2;
            reg  signed [12:0] product3;
            /* verilator lint_off UNUSEDSIGNAL */
            reg  signed [17:0] total;          // bits 7:0 are rounded away
            /* verilator lint_on UNUSEDSIGNAL */

            always @(posedge resample_clk) begin
                product0 <= weight0 * x0;
                product1 <= $signed({1'b0, weight1}) * x1;
                product2 <= $signed({1'b0, weight2}) * x2;
                product3 <= weight3 * x3;
                total <= {{5{product0[12]}}, product0} + {{2{product1[15]}}, product1}
                       + {{2{product2[15]}}, product2} + {{5{product3[12]}}, product3} + 18'sd128;
            end

            wire signed [9:0] rounded = total[17:8];
            wire              high = !rounded[9] && (rounded[8:7] != 2'b00);
            wire              low = rounded[9] && (rounded[8:7] != 2'b11);

            assign pair_result[8 * channel +: 8] = high ? 8'h7F : (low ? 8'h80 : rounded[7:0]);
        end
    endgenerate

    // WORKING BANK WRITE
    reg [63:0] work_data;
    reg [8:0]  work_address;

    // An odd pair completes the word, with the even pair shifted to the low half.
    always @(posedge resample_clk) begin
        work_data <= {pair_result, work_data[63:32]};
        work_address <= cycle[9:1] - 9'd7;            // (cycle - PACK_FIRST) / 2
    end

    // BANK PORTS
    assign map_en = map_read;
    assign map_addr = map_address;
    assign raw_en = raw_read;
    assign raw_addr = raw_address;
    assign work_en = work_write;
    assign work_we = work_write;
    assign work_addr = work_address;
    assign work_wdata = work_data;

endmodule
