// Single-port 512x64 bank with registered ports and a read register.
module sram_512x64 #(
    parameter HALF_WRITE = 0    // 1: a write takes only the 32-bit half that half selects
) (
    input  wire         clk,
    input  wire         srst_n,
    input  wire         scan_en,
    input  wire         en,
    input  wire         we,
    input  wire [8:0]   addr,
    input  wire [63:0]  wdata,
    input  wire         half,   // upper half, used only when HALF_WRITE is 1
    output reg  [63:0]  rdata
);

    reg          enable_q;
    reg          write_q;
    reg          read_q;     // a read was issued at the last edge
    reg  [8:0]   address_q;
    reg  [63:0]  wdata_q;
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

    // Write data only matters on a write, and the reference banks are read far more often than written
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
    end

    always @(posedge write_clk) begin
        wdata_q <= wdata;
    end

    // WRITE MASK

    // A bank written whole ties its mask high instead of registering a constant, because placement left such
    // registers on the far side of the macro, where their clock leaf wire ran round it
    generate
        if (HALF_WRITE) begin : half_write
            reg half_q;

            always @(posedge port_clk) begin
                half_q <= half;
            end

            assign bit_mask = {{32{half_q}}, {32{~half_q}}};
        end else begin : full_write
            assign bit_mask = {64{1'b1}};
        end
    endgenerate

    // MACRO

    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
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
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    // READ REGISTER

    always @(posedge read_clk) begin
        rdata <= dout;
    end

endmodule
