// Lag lane with its measurement tap, reference copy, complex product and accumulator.
module corr_lane (
    input  wire        clk,
    input  wire [15:0] reference_sample,
    input  wire [15:0] tap_in,             // from the lane above, or the measurement reader
    output wire [15:0] tap_out,
    input  wire [15:0] shadow_in,
    output wire [15:0] shadow_out,
    input  wire        tap_load,           // first product of a sub-pass
    input  wire        shadow_shift,
    input  wire        shadow_clear,
    input  wire        capture,            // copy the accumulators into the result
    input  wire        result_shift,
    input  wire [47:0] result_in,          // from the lane above
    output wire [47:0] result_out          // {imaginary, real}
);

    // MEASUREMENT TAP AND SHADOW

    reg [15:0] tap;
    reg [15:0] shadow;

    always @(posedge clk) begin
        tap <= tap_load ? shadow : tap_in;
    end

    always @(posedge clk) begin
        if (shadow_clear) begin
            shadow <= 16'd0;
        end else if (shadow_shift) begin
            shadow <= shadow_in;
        end
    end

    assign tap_out = tap;
    assign shadow_out = shadow;

    // BROADCAST REGISTER

    // Every lane keeps its own copy to split the broadcast net, so synthesis must not merge them
    (* keep = "true" *) reg [15:0] reference;

    always @(posedge clk) begin
        reference <= reference_sample;
    end

    // COMPLEX PRODUCT

    wire signed [7:0] tap_i = tap[7:0];
    wire signed [7:0] tap_q = tap[15:8];
    wire signed [7:0] reference_i = reference[7:0];
    wire signed [7:0] reference_q = reference[15:8];

    reg signed [15:0] product_ii;
    reg signed [15:0] product_qq;
    reg signed [15:0] product_qi;
    reg signed [15:0] product_iq;

    always @(posedge clk) begin
        product_ii <= tap_i * reference_i;
        product_qq <= tap_q * reference_q;
        product_qi <= tap_q * reference_i;
        product_iq <= tap_i * reference_q;
    end

    // ACCUMULATORS

    // The lane delays its own copy of the first-product flag to keep the restart net local
    reg tap_first;
    reg restart;

    always @(posedge clk) begin
        tap_first <= tap_load;
        restart <= tap_first;
    end

    reg signed [23:0] accumulator_real;
    reg signed [23:0] accumulator_imaginary;

    wire signed [23:0] base_real = restart ? 24'sd0 : accumulator_real;
    wire signed [23:0] base_imaginary = restart ? 24'sd0 : accumulator_imaginary;
    wire signed [23:0] wide_ii = {{8{product_ii[15]}}, product_ii};
    wire signed [23:0] wide_qq = {{8{product_qq[15]}}, product_qq};
    wire signed [23:0] wide_qi = {{8{product_qi[15]}}, product_qi};
    wire signed [23:0] wide_iq = {{8{product_iq[15]}}, product_iq};

    always @(posedge clk) begin
        accumulator_real <= base_real + wide_ii + wide_qq;
        accumulator_imaginary <= base_imaginary + wide_qi - wide_iq;
    end

    // RESULT

    reg [47:0] result;

    always @(posedge clk) begin
        if (capture) begin
            result <= {accumulator_imaginary, accumulator_real};
        end else if (result_shift) begin
            result <= result_in;
        end
    end

    assign result_out = result;

endmodule
