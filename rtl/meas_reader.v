// Measurement reader that streams one tap sample a cycle into the lane chain.
module meas_reader #(
    parameter LANES = 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,              // loads the first tap index of a pass
    input  wire        issue,              // a sample is requested this cycle
    input  wire        subpass_end,        // the request is the last of its sub-pass
    input  wire        segment_end,        // the request is the last of its segment
    output wire        meas_en,
    output wire [8:0]  meas_addr,
    input  wire [63:0] meas_rdata,
    output reg  [15:0] sample              // tap sample, three cycles after the request
);

    localparam integer SUBPASSES = (32 + LANES - 1) / LANES;

    // In cycle j of a sub-pass whose lowest lag is L, the top lane takes sample 64k + L + LANES - 1 + j.
    // The steps move the index from the last request of a sub-pass to the first of the next.
    localparam integer FIRST_INDEX = LANES - 17;
    localparam integer SUBPASS_STEP = LANES - 63;
    localparam integer SEGMENT_STEP = 1 - (SUBPASSES - 1) * LANES;

    // TAP INDEX

    reg signed [12:0] index;

    wire signed [12:0] step = segment_end ? SEGMENT_STEP[12:0] : (subpass_end ? SUBPASS_STEP[12:0] : 13'sd1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            index <= 13'sd0;
        end else if (start) begin
            index <= FIRST_INDEX[12:0];
        end else if (issue) begin
            index <= index + step;
        end
    end

    // CLAMPED READ REQUEST

    wire below = index[12];
    wire above = !index[12] && index[11];

    assign meas_en = issue;
    assign meas_addr = below ? 9'd0 : (above ? 9'd511 : index[10:2]);

    // POSITION AND RANGE ALONG THE READ

    reg [1:0] position_address;
    reg [1:0] position_access;
    reg [1:0] position_read;
    reg       outside_address;
    reg       outside_access;
    reg       outside_read;

    always @(posedge clk) begin
        position_address <= index[1:0];
        position_access <= position_address;
        position_read <= position_access;
        outside_address <= below || above;
        outside_access <= outside_address;
        outside_read <= outside_access;
    end

    // SAMPLE SELECT WITH ZERO FILL

    always @(posedge clk) begin
        sample <= outside_read ? 16'd0 : meas_rdata[16 * position_read +: 16];
    end

endmodule
