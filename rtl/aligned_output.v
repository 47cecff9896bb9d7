// Aligned-signature output that streams the working bank.
module aligned_output (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        start,
    input  wire [1:0]  core,
    output wire        busy,

    // working bank read
    output wire        work_en,
    output wire [8:0]  work_addr,
    input  wire [63:0] work_rdata,

    // output link
    output wire [63:0] aln_data,
    output wire        aln_valid,
    input  wire        aln_ready,
    output wire [1:0]  aln_core,
    output wire        aln_last
);

    wire stream_clk;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (start | busy),
        .test_enable (scan_en),
        .gated_clk   (stream_clk)
    );

    bank_stream #(
        .ADDR_WIDTH (9),
        .DATA_WIDTH (64)
    ) u_stream (
        .clk       (stream_clk),
        .rst_n     (rst_n),
        .start     (start),
        .core      (core),
        .busy      (busy),
        .rd_en     (work_en),
        .rd_addr   (work_addr),
        .rd_data   (work_rdata),
        .out_data  (aln_data),
        .out_valid (aln_valid),
        .out_ready (aln_ready),
        .out_core  (aln_core),
        .out_last  (aln_last)
    );

endmodule
