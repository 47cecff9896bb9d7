// Peak finder that turns each segment's lag results into a sub-sample delay estimate.
module peak_finder #(
    parameter LANES = 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        pass_start,         // restarts the lag and segment counts
    input  wire        result_valid,       // one lag a cycle, in lag order from -16
    input  wire [23:0] result_real,
    input  wire [23:0] result_imaginary,
    output reg         est_valid,
    output reg  [4:0]  est_seg,
    output reg  [15:0] est_delay,
    output reg  [22:0] est_peak
);

    localparam integer SUBPASSES = (32 + LANES - 1) / LANES;
    localparam integer LAST_INDEX = SUBPASSES * LANES - 1;

    // ABSOLUTE VALUES

    reg        absolute_valid;
    reg [22:0] absolute_real;
    reg [22:0] absolute_imaginary;

    wire [22:0] negated_real = 23'd0 - result_real[22:0];
    wire [22:0] negated_imaginary = 23'd0 - result_imaginary[22:0];

    always @(posedge clk) begin
        absolute_real <= result_real[23] ? negated_real : result_real[22:0];
        absolute_imaginary <= result_imaginary[23] ? negated_imaginary : result_imaginary[22:0];
    end

    // LARGER AND HALF THE SMALLER

    reg        ordered_valid;
    reg [22:0] larger;
    reg [21:0] smaller_half;

    wire real_larger = absolute_real >= absolute_imaginary;

    always @(posedge clk) begin
        larger <= real_larger ? absolute_real : absolute_imaginary;
        smaller_half <= real_larger ? absolute_imaginary[22:1] : absolute_real[22:1];
    end

    // MAGNITUDE

    reg        magnitude_valid;
    reg [22:0] magnitude;

    always @(posedge clk) begin
        magnitude <= larger + {1'b0, smaller_half};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            absolute_valid <= 1'b0;
            ordered_valid <= 1'b0;
            magnitude_valid <= 1'b0;
        end else begin
            absolute_valid <= result_valid;
            ordered_valid <= absolute_valid;
            magnitude_valid <= ordered_valid;
        end
    end

    // STREAMING MAXIMUM

    reg [5:0]  lag_index;                  // lag + 16
    reg        segment_done;
    reg        plus_pending;               // the lag after the best is still to come
    reg [4:0]  best_index;
    reg [22:0] best_magnitude;
    reg [22:0] minus_magnitude;
    reg [22:0] plus_magnitude;
    reg [22:0] previous_magnitude;

    wire in_window = !lag_index[5];
    wire new_best = lag_index == 6'd0 || (in_window && magnitude > best_magnitude);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lag_index <= 6'd0;
            segment_done <= 1'b0;
            plus_pending <= 1'b0;
        end else if (pass_start) begin
            lag_index <= 6'd0;
            segment_done <= 1'b0;
            plus_pending <= 1'b0;
        end else begin
            segment_done <= magnitude_valid && lag_index == LAST_INDEX[5:0];
            if (magnitude_valid) begin
                lag_index <= lag_index == LAST_INDEX[5:0] ? 6'd0 : lag_index + 6'd1;
                if (new_best) begin
                    plus_pending <= 1'b1;
                end else if (in_window) begin
                    plus_pending <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (magnitude_valid) begin
            previous_magnitude <= magnitude;
            if (new_best) begin
                best_index <= lag_index[4:0];
                best_magnitude <= magnitude;
                minus_magnitude <= previous_magnitude;
            end else if (in_window && plus_pending) begin
                plus_magnitude <= magnitude;
            end
        end
    end

    // THREE-POINT TERMS

    reg         terms_ready;
    reg [4:0]   peak_index;
    reg [22:0]  peak_magnitude;
    reg         edge_lag;
    reg [23:0]  numerator;
    reg [23:0]  curvature;              // half the denominator

    wire [23:0] plus_minus = {1'b0, plus_magnitude} - {1'b0, minus_magnitude};
    wire [23:0] curvature_sum = {best_magnitude, 1'b0} - {1'b0, minus_magnitude} - {1'b0, plus_magnitude};

    always @(posedge clk) begin
        if (segment_done) begin
            peak_index <= best_index;
            peak_magnitude <= best_magnitude;
            edge_lag <= best_index == 5'd0 || best_index == 5'd31;
            numerator <= plus_minus;
            curvature <= curvature_sum;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            terms_ready <= 1'b0;
        end else begin
            terms_ready <= segment_done;
        end
    end

    // FRACTION

    wire        numerator_negative = numerator[23];
    wire [23:0] numerator_absolute = numerator_negative ? 24'd0 - numerator : numerator;
    wire        fraction_done;
    wire [7:0]  quotient;

    fraction_divider #(
        .WIDTH          (25),
        .QUOTIENT_WIDTH (8)
    ) u_divider (
        .clk      (clk),
        .rst_n    (rst_n),
        .start    (terms_ready),
        .dividend ({1'b0, numerator_absolute}),
        .divisor  ({curvature, 1'b0}),
        .done     (fraction_done),
        .quotient (quotient)
    );

    // ESTIMATE

    // The peak lag is index - 16, which in five bits is the index with its top bit inverted
    wire [15:0] peak_lag_scaled = {{3{~peak_index[4]}}, ~peak_index[4], peak_index[3:0], 8'd0};
    wire        zero_fraction = edge_lag || curvature == 24'd0;
    wire [8:0]  fraction_positive = {1'b0, quotient};
    wire [8:0]  fraction_signed = numerator_negative ? 9'd0 - fraction_positive : fraction_positive;
    wire [8:0]  fraction = zero_fraction ? 9'd0 : fraction_signed;

    always @(posedge clk) begin
        if (fraction_done) begin
            est_delay <= peak_lag_scaled + {{7{fraction[8]}}, fraction};
            est_peak <= peak_magnitude;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            est_valid <= 1'b0;
            est_seg <= 5'd0;
        end else if (pass_start) begin
            est_valid <= 1'b0;
            est_seg <= 5'd0;
        end else begin
            est_valid <= fraction_done;
            if (est_valid) begin
                est_seg <= est_seg + 5'd1;
            end
        end
    end

endmodule
