// Single-port 256x32 bank with registered ports and a read register.
module sram_256x32 (
    input  wire         clk,
    input  wire         srst_n,
    input  wire         scan_en,
    input  wire         en,
    input  wire         we,
    input  wire [7:0]   addr,
    input  wire [31:0]  wdata,
    output reg  [31:0]  rdata
);

    reg          enable_q;
    reg          write_q;
    reg          read_q;     // a read was issued at the last edge
    reg  [7:0]   address_q;
    reg  [31:0]  wdata_q;
    wire [31:0]  dout;

    // PORT REGISTERS

    // Enables reset on a clock edge, so a reset can never turn a write into a write to another word
    always @(posedge clk) begin
        if (!srst_n) begin
            enable_q <= 1'b0;
            write_q <= 1'b0;
            read_q <= 1'b0;
        end else begin
            enable_q <= en;
            write_q <= we;
            read_q <= enable_q & ~write_q;
        end
    end

    // CLOCK GATES

    wire port_clk;
    wire read_clk;

    // Write data shares the port gate, because a map bank is enabled in about 2% of cycles
    clock_gate u_port_gate (
        .clk         (clk),
        .enable      (en),
        .test_enable (scan_en),
        .gated_clk   (port_clk)
    );

    // The macro holds A_DOUT from one read to the next, so the read register needs only the cycle after a read
    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_q),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge port_clk) begin
        address_q <= addr;
        wdata_q <= wdata;
    end

    // MACRO

    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable_q),
        .A_WEN       (write_q),
        .A_REN       (enable_q & ~write_q),
        .A_ADDR      (address_q),
        .A_DIN       (wdata_q),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0)
    );

    // READ REGISTER

    always @(posedge read_clk) begin
        rdata <= dout;
    end

endmodule
