// Restoring divider that returns floor(dividend * 2^QUOTIENT_WIDTH / divisor), one bit a cycle.
module fraction_divider #(
    parameter WIDTH = 25,
    parameter QUOTIENT_WIDTH = 8
) (
    input  wire                      clk,
    input  wire                      rst_n,
    input  wire                      start,
    input  wire [WIDTH-1:0]          dividend,     // below the divisor
    input  wire [WIDTH-1:0]          divisor,      // held until done
    output reg                       done,
    output reg  [QUOTIENT_WIDTH-1:0] quotient
);

    // ITERATION COUNT

    reg [3:0] remaining;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            remaining <= 4'd0;
            done <= 1'b0;
        end else begin
            done <= remaining == 4'd1;
            if (start) begin
                remaining <= QUOTIENT_WIDTH;
            end else if (remaining != 4'd0) begin
                remaining <= remaining - 4'd1;
            end
        end
    end

    // REMAINDER AND QUOTIENT

    reg [WIDTH-1:0] remainder;

    wire [WIDTH:0] doubled = {remainder, 1'b0};
    wire [WIDTH:0] difference = doubled - {1'b0, divisor};
    wire fits = !difference[WIDTH];

    always @(posedge clk) begin
        if (start) begin
            remainder <= dividend;
        end else if (remaining != 4'd0) begin
            remainder <= fits ? difference[WIDTH-1:0] : doubled[WIDTH-1:0];
            quotient <= {quotient[QUOTIENT_WIDTH-2:0], fits};
        end
    end

endmodule
