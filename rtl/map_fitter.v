// Delay map fitter: a weighted line over five segments for every map segment.
module map_fitter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        round_start,
    input  wire [1:0]  round,
    input  wire        map_wr_bank,
    input  wire        map_rd_bank,
    input  wire [22:0] cfg_min_peak,
    input  wire [15:0] cfg_outlier,
    input  wire [4:0]  cfg_first,
    input  wire [4:0]  cfg_last,
    input  wire        est_valid,
    input  wire [4:0]  est_seg,
    input  wire [15:0] est_delay,
    input  wire [22:0] est_peak,
    output wire [1:0]  map_en,
    output wire [1:0]  map_we,
    output wire [7:0]  map_addr0,
    output wire [7:0]  map_addr1,
    output wire [31:0] map_wdata,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] map_rdata0,     // only the DELAY field is read
    input  wire [31:0] map_rdata1,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg         fit_done
);

    // FIT STATES
    localparam [2:0] IDLE       = 3'd0;
    localparam [2:0] BASE       = 3'd1;
    localparam [2:0] SHIFT      = 3'd2;
    localparam [2:0] MASK       = 3'd3;
    localparam [2:0] ACCUMULATE = 3'd4;
    localparam [2:0] DIVIDE     = 3'd5;
    localparam [2:0] SELECT     = 3'd6;
    localparam [2:0] WRITE      = 3'd7;

    // CONTROL REGISTERS
    reg [2:0] state;
    reg [3:0] step;
    reg       pending;        // an estimate waits for the window
    reg       phantom;        // shift in an empty segment after segment 31
    reg       round_one;
    reg       write_bank;
    reg       read_bank;
    reg       read_enable;
    reg       write_enable;
    reg       divide_start;

    // DATAPATH REGISTERS
    reg        [4:0]  est_segment;
    reg        [15:0] est_value;
    reg        [22:0] est_magnitude;
    reg               segment_use;
    reg        [15:0] base_delay;
    reg        [79:0] window_y;       // slot i holds segment center-2+i
    reg        [4:0]  window_use;
    reg        [4:0]  center;
    reg        [2:0]  s0;
    reg signed [2:0]  s1;
    reg        [3:0]  s2;
    reg        [5:0]  det;
    reg signed [5:0]  intercept_weight;
    reg signed [5:0]  slope_weight;
    reg signed [15:0] y_pick;
    reg               use_pick;
    reg signed [21:0] intercept_term;
    reg signed [21:0] slope_term;
    reg signed [23:0] intercept_sum;
    reg signed [23:0] slope_sum;
    reg signed [23:0] intercept;
    reg signed [23:0] slope;
    reg               line_valid;
    reg signed [26:0] slope_product;
    reg signed [24:0] entry_sum;
    reg        [7:0]  read_address;
    reg        [7:0]  write_address;
    reg        [31:0] write_data;

    wire signed [23:0] intercept_quotient;
    wire signed [23:0] slope_quotient;
    wire               intercept_done;
    wire               slope_done;

    // CLOCK GATE
    wire fit_clk;
    wire fit_enable = round_start || est_valid || pending || (state != IDLE);

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (fit_enable),
        .test_enable (scan_en),
        .gated_clk   (fit_clk)
    );

    // SEQUENCE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            step <= 4'd0;
            pending <= 1'b0;
            phantom <= 1'b0;
            round_one <= 1'b1;
            write_bank <= 1'b0;
            read_bank <= 1'b0;
            read_enable <= 1'b0;
            write_enable <= 1'b0;
            divide_start <= 1'b0;
            fit_done <= 1'b0;
        end else begin
            read_enable <= 1'b0;
            divide_start <= 1'b0;
            fit_done <= 1'b0;
            write_enable <= (state == WRITE) && (step >= 4'd2) && (step <= 4'd9);

            if (est_valid) begin
                pending <= 1'b1;
            end else if (state == IDLE) begin
                pending <= 1'b0;
            end

            if (round_start) begin
                round_one <= (round == 2'd1);
                write_bank <= map_wr_bank;
                read_bank <= map_rd_bank;
            end

            case (state)
                IDLE: begin
                    if (pending) begin
                        read_enable <= !round_one;
                        step <= 4'd0;
                        state <= BASE;
                    end
                end

                BASE: begin
                    step <= step + 4'd1;
                    if (step == 4'd3) begin
                        state <= SHIFT;
                    end
                end

                SHIFT: begin
                    if (phantom || (est_segment >= 5'd2)) begin
                        state <= MASK;
                    end else begin
                        state <= IDLE;
                    end
                end

                MASK: begin
                    read_enable <= !round_one;
                    step <= 4'd0;
                    state <= ACCUMULATE;
                end

                ACCUMULATE: begin
                    step <= step + 4'd1;
                    if (step == 4'd6) begin
                        divide_start <= (s0 >= 3'd2);
                        state <= (s0 >= 3'd2) ? DIVIDE : SELECT;
                    end
                end

                DIVIDE: begin
                    if (intercept_done && slope_done) begin
                        state <= SELECT;
                    end
                end

                SELECT: begin
                    step <= 4'd0;
                    state <= WRITE;
                end

                WRITE: begin
                    step <= step + 4'd1;
                    if (step == 4'd10) begin
                        phantom <= (center == 5'd29) || (center == 5'd30);
                        fit_done <= (center == 5'd31);
                        state <= ((center == 5'd29) || (center == 5'd30)) ? SHIFT : IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // ESTIMATE CAPTURE
    always @(posedge fit_clk) begin
        if (est_valid) begin
            est_segment <= est_seg;
            est_value <= est_delay;
            est_magnitude <= est_peak;
        end
    end

    // SEGMENT USE
    wire        in_window = (est_segment >= cfg_first) && (est_segment <= cfg_last);
    wire        peak_strong = (est_magnitude >= cfg_min_peak);
    wire [16:0] est_size = est_value[15] ? (17'd0 - {1'b1, est_value}) : {1'b0, est_value};
    wire        consistent = (est_size <= {1'b0, cfg_outlier});

    always @(posedge fit_clk) begin
        segment_use <= peak_strong && in_window && (round_one || consistent);
    end

    // BASE READ
    wire [15:0] read_delay = read_bank ? map_rdata1[15:0] : map_rdata0[15:0];

    always @(posedge fit_clk) begin
        if (state == IDLE) begin
            read_address <= {est_segment, 3'd4};
        end
        if (state == MASK) begin
            read_address <= {center, 3'd4};
        end
        if (((state == BASE) || (state == ACCUMULATE)) && (step == 4'd3)) begin
            base_delay <= round_one ? 16'd0 : read_delay;
        end
    end

    // WINDOW SHIFT
    wire signed [16:0] y_sum = $signed({base_delay[15], base_delay}) + $signed({est_value[15], est_value});
    wire        [15:0] y_new = (y_sum[16] == y_sum[15]) ? y_sum[15:0] : {y_sum[16], {15{!y_sum[16]}}};

    always @(posedge fit_clk) begin
        if (round_start) begin
            window_use <= 5'd0;
        end else if (state == SHIFT) begin
            window_y <= {y_new, window_y[79:16]};
            window_use <= {!phantom && segment_use, window_use[4:1]};
            center <= phantom ? (center + 5'd1) : (est_segment - 5'd2);
        end
    end

    // MOMENTS OF THE USED SLOTS
    wire signed [5:0] s1_square = s1 * s1;

    always @(posedge fit_clk) begin
        if (state == MASK) begin
            s0 <= {2'd0, window_use[0]} + {2'd0, window_use[1]} + {2'd0, window_use[2]}
                + {2'd0, window_use[3]} + {2'd0, window_use[4]};
            s1 <= $signed({2'd0, window_use[3]}) + $signed({1'b0, window_use[4], 1'b0})
                - $signed({2'd0, window_use[1]}) - $signed({1'b0, window_use[0], 1'b0});
            s2 <= {window_use[0], 2'd0} + {3'd0, window_use[1]} + {3'd0, window_use[3]} + {window_use[4], 2'd0};
        end
        det <= ({3'd0, s0} * {2'd0, s2}) - s1_square[5:0];
    end

    // WEIGHTED SUMS
    // The numerators S2*Sy - S1*Sjy and S0*Sjy - S1*Sy are summed as y times
    // a per-slot weight. With one used slot the intercept weight is 1, so the
    // intercept sum is that slot's y.
    wire signed [2:0] offset = $signed(step[2:0]) - 3'sd2;
    wire signed [5:0] s1_offset = s1 * offset;
    wire signed [5:0] s0_offset = $signed({1'b0, s0}) * offset;
    wire signed [5:0] s1_wide = {{3{s1[2]}}, s1};

    always @(posedge fit_clk) begin
        if (state == MASK) begin
            use_pick <= 1'b0;
            intercept_term <= 22'sd0;
            slope_term <= 22'sd0;
            intercept_sum <= 24'sd0;
            slope_sum <= 24'sd0;
        end else if (state == ACCUMULATE) begin
            if (s0 >= 3'd2) begin
                intercept_weight <= $signed({2'd0, s2}) - s1_offset;
                slope_weight <= s0_offset - s1_wide;
            end else begin
                intercept_weight <= 6'sd1;
                slope_weight <= 6'sd0;
            end
            case (step[2:0])
                3'd0: begin
                    y_pick <= window_y[15:0];
                    use_pick <= window_use[0];
                end
                3'd1: begin
                    y_pick <= window_y[31:16];
                    use_pick <= window_use[1];
                end
                3'd2: begin
                    y_pick <= window_y[47:32];
                    use_pick <= window_use[2];
                end
                3'd3: begin
                    y_pick <= window_y[63:48];
                    use_pick <= window_use[3];
                end
                3'd4: begin
                    y_pick <= window_y[79:64];
                    use_pick <= window_use[4];
                end
                default: begin
                    use_pick <= 1'b0;
                end
            endcase

            intercept_term <= use_pick ? (intercept_weight * y_pick) : 22'sd0;
            slope_term <= use_pick ? (slope_weight * y_pick) : 22'sd0;

            intercept_sum <= intercept_sum + {{2{intercept_term[21]}}, intercept_term};
            slope_sum <= slope_sum + {{2{slope_term[21]}}, slope_term};
        end
    end

    // DIVIDERS
    fit_divider u_intercept_divider (
        .clk      (fit_clk),
        .rst_n    (rst_n),
        .start    (divide_start),
        .dividend (intercept_sum),
        .divisor  (det),
        .quotient (intercept_quotient),
        .done     (intercept_done)
    );

    fit_divider u_slope_divider (
        .clk      (fit_clk),
        .rst_n    (rst_n),
        .start    (divide_start),
        .dividend (slope_sum),
        .divisor  (det),
        .quotient (slope_quotient),
        .done     (slope_done)
    );

    // LINE SELECT
    always @(posedge fit_clk) begin
        if (state == SELECT) begin
            if (s0 >= 3'd2) begin
                intercept <= intercept_quotient;
                slope <= slope_quotient;
            end else if (s0 == 3'd1) begin
                intercept <= intercept_sum;
                slope <= 24'sd0;
            end else begin
                intercept <= {{8{base_delay[15]}}, base_delay};
                slope <= 24'sd0;
            end
            line_valid <= (s0 != 3'd0);
        end
    end

    // ENTRY WRITE
    // Entry e takes slope * (2e - 7), so the product starts at -7 * slope and
    // steps by 2 * slope.
    wire signed [26:0] slope_wide = {{3{slope[23]}}, slope};
    wire        [15:0] entry_delay;
    wire               entry_high = !entry_sum[24] && (entry_sum[23:15] != 9'h000);
    wire               entry_low = entry_sum[24] && (entry_sum[23:15] != 9'h1FF);

    assign entry_delay = entry_high ? 16'h7FFF : (entry_low ? 16'h8000 : entry_sum[15:0]);

    always @(posedge fit_clk) begin
        if (state == WRITE) begin
            if (step == 4'd0) begin
                slope_product <= slope_wide - (slope_wide <<< 3);
            end else begin
                slope_product <= slope_product + (slope_wide <<< 1);
            end
            entry_sum <= {intercept[23], intercept} + {{2{slope_product[26]}}, slope_product[26:4]};
            if ((step >= 4'd2) && (step <= 4'd9)) begin
                write_data <= {line_valid, 15'd0, entry_delay};
                write_address <= {center, step[2:0] - 3'd2};
            end
        end
    end

    // MAP BANK PORTS
    assign map_en[0] = (read_enable && !read_bank) || (write_enable && !write_bank);
    assign map_en[1] = (read_enable && read_bank) || (write_enable && write_bank);
    assign map_we[0] = write_enable && !write_bank;
    assign map_we[1] = write_enable && write_bank;
    assign map_addr0 = write_bank ? read_address : write_address;
    assign map_addr1 = write_bank ? write_address : read_address;
    assign map_wdata = write_data;

endmodule
