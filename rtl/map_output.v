// Delay-map output that streams the final map bank.
module map_output (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        start,
    input  wire [1:0]  core,
    output wire        busy,

    // final map bank read
    output wire        bank_en,
    output wire [7:0]  bank_addr,
    input  wire [31:0] bank_rdata,

    // output link
    output wire [31:0] map_data,
    output wire        map_valid,
    input  wire        map_ready,
    output wire [1:0]  map_core,
    output wire        map_last
);

    wire stream_clk;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (start | busy),
        .test_enable (scan_en),
        .gated_clk   (stream_clk)
    );

    bank_stream #(
        .ADDR_WIDTH (8),
        .DATA_WIDTH (32)
    ) u_stream (
        .clk       (stream_clk),
        .rst_n     (rst_n),
        .start     (start),
        .core      (core),
        .busy      (busy),
        .rd_en     (bank_en),
        .rd_addr   (bank_addr),
        .rd_data   (bank_rdata),
        .out_data  (map_data),
        .out_valid (map_valid),
        .out_ready (map_ready),
        .out_core  (map_core),
        .out_last  (map_last)
    );

endmodule
