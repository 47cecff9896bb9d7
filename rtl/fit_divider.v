// Serial signed divider of the map fitter, truncating toward zero.
module fit_divider (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               start,
    input  wire signed [23:0] dividend,
    input  wire        [5:0]  divisor,
    output reg  signed [23:0] quotient,
    output reg                done
);

    reg        running;
    reg        finishing;
    reg [4:0]  count;
    reg        negative;
    reg [23:0] shift;       // dividend bits out at the top, quotient bits in at the bottom
    reg [5:0]  remainder;

    // RESTORING STEP
    wire [6:0] trial = {remainder, shift[23]};
    wire       fits = (trial >= {1'b0, divisor});
    wire [5:0] difference = trial[5:0] - divisor;

    // CONTROL
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            finishing <= 1'b0;
            count <= 5'd0;
            done <= 1'b0;
        end else begin
            finishing <= running && (count == 5'd0);
            done <= finishing;
            if (start) begin
                running <= 1'b1;
                count <= 5'd23;
            end else if (running) begin
                count <= count - 5'd1;
                if (count == 5'd0) begin
                    running <= 1'b0;
                end
            end
        end
    end

    // DATAPATH
    always @(posedge clk) begin
        if (start) begin
            negative <= dividend[23];
            shift <= dividend[23] ? -dividend : dividend;
            remainder <= 6'd0;
        end else if (running) begin
            shift <= {shift[22:0], fits};
            remainder <= fits ? difference : trial[5:0];
        end
        if (finishing) begin
            quotient <= negative ? -$signed(shift) : $signed(shift);
        end
    end

endmodule
