// Single-port 1024x64 bank with registered ports, half-word writes and a read register.
module sram_1024x64 (
    input  wire         clk,
    input  wire         srst_n,
    input  wire         scan_en,
    input  wire         en,
    input  wire         we,
    input  wire [9:0]   addr,
    input  wire [63:0]  wdata,
    input  wire         half,   // a write takes the upper 32-bit half
    output reg  [63:0]  rdata
);

    reg          enable_q;
    reg          write_q;
    reg          read_q;     // a read was issued at the last edge
    reg  [9:0]   address_q;
    reg  [63:0]  wdata_q;
    reg          half_q;
    wire [63:0]  bit_mask;
    wire [63:0]  dout;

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
    wire write_clk;
    wire read_clk;

    clock_gate u_port_gate (
        .clk         (clk),
        .enable      (en),
        .test_enable (scan_en),
        .gated_clk   (port_clk)
    );

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (en & we),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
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
        half_q <= half;
    end

    always @(posedge write_clk) begin
        wdata_q <= wdata;
    end

    assign bit_mask = {{32{half_q}}, {32{~half_q}}};

    // MACRO

    RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable_q),
        .A_WEN       (write_q),
        .A_REN       (enable_q & ~write_q),
        .A_ADDR      (address_q),
        .A_DIN       (wdata_q),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        (bit_mask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (10'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    // READ REGISTER

    always @(posedge read_clk) begin
        rdata <= dout;
    end

endmodule
