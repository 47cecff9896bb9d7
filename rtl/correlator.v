// Correlation engine that finds the delay of every segment of a signature against its reference.
module correlator #(
    parameter LANES = 8                    // 8, 11 or 12
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         pass_start,
    input  wire [1:0]   pass_core,
    // The top routes the measurement bank from these, so they are unused here
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         pass_src,
    input  wire         pass_raw,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire         pass_busy,
`ifdef SALTATION_REF1K
    output wire [1:0]   ref_en,
    output wire [9:0]   ref_addr,
    input  wire [127:0] ref_rdata,
`else
    output wire [3:0]   ref_en,
    output wire [8:0]   ref_addr,
    input  wire [255:0] ref_rdata,
`endif
    output wire         meas_en,
    output wire [8:0]   meas_addr,
    input  wire [63:0]  meas_rdata,
    output wire         est_valid,
    output wire [4:0]   est_seg,
    output wire [15:0]  est_delay,
    output wire [22:0]  est_peak
);

    localparam integer SUBPASSES = (32 + LANES - 1) / LANES;
    localparam integer LAST_SUBPASS = SUBPASSES - 1;
    localparam integer LAST_LANE = LANES - 1;

    // The shadow chain picks up the taps of the next sub-pass as they pass the top lane. Within a
    // segment the next sub-pass starts LANES lags higher, so they come from cycle 1 on. Before a
    // segment change they come from cycle 65 - SUBPASSES * LANES on.
    localparam integer SUBPASS_FILL_START = 1;
    localparam integer SEGMENT_FILL_START = 65 - SUBPASSES * LANES;

    // PASS CONTROL

    reg       busy;
    reg       pass_first;                  // first cycle of a pass
    reg [1:0] core;

    wire start = pass_start && !busy;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            pass_first <= 1'b0;
        end else begin
            pass_first <= start;
            if (start) begin
                busy <= 1'b1;
            end else if (est_valid && est_seg == 5'd31) begin
                busy <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (start) begin
            core <= pass_core;
        end
    end

    assign pass_busy = busy;

    // REQUEST COUNTERS

    reg       issue;
    reg [4:0] segment;
    reg [1:0] subpass;
    reg [5:0] cycle;

    wire subpass_end = cycle == 6'd63;
    wire segment_end = subpass_end && subpass == LAST_SUBPASS[1:0];
    wire pass_end = segment_end && segment == 5'd31;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue <= 1'b0;
            segment <= 5'd0;
            subpass <= 2'd0;
            cycle <= 6'd0;
        end else if (start) begin
            issue <= 1'b1;
            segment <= 5'd0;
            subpass <= 2'd0;
            cycle <= 6'd0;
        end else if (issue) begin
            cycle <= cycle + 6'd1;
            if (pass_end) begin
                issue <= 1'b0;
            end
            if (segment_end) begin
                subpass <= 2'd0;
                segment <= segment + 5'd1;
            end else if (subpass_end) begin
                subpass <= subpass + 2'd1;
            end
        end
    end

    // STAGE FLAGS

    wire [5:0] fill_start = subpass == LAST_SUBPASS[1:0] ? SEGMENT_FILL_START[5:0] : SUBPASS_FILL_START[5:0];
    wire [5:0] fill_offset = cycle - fill_start;

    wire issue_first = issue && cycle == 6'd0;
    wire issue_last = issue && subpass_end;
    wire issue_fill = issue && fill_offset < LANES[5:0];

    // Bit s of each pipe belongs to the request whose address was registered s cycles ago
    reg [3:0] first_pipe;
    reg [6:0] last_pipe;
    reg [3:0] fill_pipe;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_pipe <= 4'd0;
            last_pipe <= 7'd0;
            fill_pipe <= 4'd0;
        end else begin
            first_pipe <= {first_pipe[2:0], issue_first};
            last_pipe <= {last_pipe[5:0], issue_last};
            fill_pipe <= {fill_pipe[2:0], issue_fill};
        end
    end

    wire tap_load = first_pipe[3];
    wire shadow_shift = fill_pipe[3];
    wire capture = last_pipe[6];

    // RESULT READOUT

    reg       result_valid;
    reg [3:0] result_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
            result_count <= 4'd0;
        end else if (capture) begin
            result_valid <= 1'b1;
            result_count <= 4'd0;
        end else if (result_valid) begin
            result_count <= result_count + 4'd1;
            if (result_count == LAST_LANE[3:0]) begin
                result_valid <= 1'b0;
            end
        end
    end

    // READERS

    wire [15:0] reference_sample;
    wire [15:0] stream_sample;

    ref_reader u_ref_reader (
        .clk       (clk),
        .issue     (issue),
        .segment   (segment),
        .cycle     (cycle),
        .core      (core),
        .ref_en    (ref_en),
        .ref_addr  (ref_addr),
        .ref_rdata (ref_rdata),
        .sample    (reference_sample)
    );

    meas_reader #(
        .LANES (LANES)
    ) u_meas_reader (
        .clk         (clk),
        .rst_n       (rst_n),
        .start       (start),
        .issue       (issue),
        .subpass_end (subpass_end),
        .segment_end (segment_end),
        .meas_en     (meas_en),
        .meas_addr   (meas_addr),
        .meas_rdata  (meas_rdata),
        .sample      (stream_sample)
    );

    // LANES

    // The bottom lane's tap and shadow outputs are left open
    /* verilator lint_off UNUSEDSIGNAL */
    wire [16*(LANES+1)-1:0] tap_chain;
    wire [16*(LANES+1)-1:0] shadow_chain;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [48*(LANES+1)-1:0] result_chain;

    assign tap_chain[16*LANES +: 16] = stream_sample;
    assign shadow_chain[16*LANES +: 16] = stream_sample;
    assign result_chain[48*LANES +: 48] = 48'd0;

    // A pass starts with a cleared shadow chain, because the taps of its first sub-pass
    // (samples -16 to LANES - 17) all lie before the signature
    genvar i;
    generate
        for (i = 0; i < LANES; i = i + 1) begin : g_lane
            wire lane_clk;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (busy),
                .test_enable (scan_en),
                .gated_clk   (lane_clk)
            );

            corr_lane u_lane (
                .clk              (lane_clk),
                .reference_sample (reference_sample),
                .tap_in           (tap_chain[16*(i+1) +: 16]),
                .tap_out          (tap_chain[16*i +: 16]),
                .shadow_in        (shadow_chain[16*(i+1) +: 16]),
                .shadow_out       (shadow_chain[16*i +: 16]),
                .tap_load         (tap_load),
                .shadow_shift     (shadow_shift),
                .shadow_clear     (pass_first),
                .capture          (capture),
                .result_shift     (result_valid),
                .result_in        (result_chain[48*(i+1) +: 48]),
                .result_out       (result_chain[48*i +: 48])
            );
        end
    endgenerate

    // PEAK FINDER

    wire peak_clk;

    clock_gate u_peak_gate (
        .clk         (clk),
        .enable      (busy),
        .test_enable (scan_en),
        .gated_clk   (peak_clk)
    );

    peak_finder #(
        .LANES (LANES)
    ) u_peak_finder (
        .clk              (peak_clk),
        .rst_n            (rst_n),
        .pass_start       (pass_first),
        .result_valid     (result_valid),
        .result_real      (result_chain[23:0]),
        .result_imaginary (result_chain[47:24]),
        .est_valid        (est_valid),
        .est_seg          (est_seg),
        .est_delay        (est_delay),
        .est_peak         (est_peak)
    );

endmodule
