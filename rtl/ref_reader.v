// Reference reader that reads one sample a cycle from the selected reference bank.
module ref_reader (
    input  wire         clk,
    input  wire         issue,             // a sample is requested this cycle
    input  wire [4:0]   segment,
    input  wire [5:0]   cycle,             // sample index within the segment
    input  wire [1:0]   core,              // held for the whole pass
`ifdef SALTATION_REF1K
    output wire [1:0]   ref_en,            // u_ref01, u_ref23
    output wire [9:0]   ref_addr,
    input  wire [127:0] ref_rdata,
`else
    output wire [3:0]   ref_en,
    output wire [8:0]   ref_addr,
    input  wire [255:0] ref_rdata,
`endif
    output reg  [15:0]  sample             // reference sample, three cycles after the request
);

    // READ REQUEST

`ifdef SALTATION_REF1K
    // Cores 0 and 1 share u_ref01, cores 2 and 3 u_ref23, the odd core in the upper 512 words
    assign ref_en = issue ? {core[1], ~core[1]} : 2'b00;
    assign ref_addr = {core[0], segment, cycle[5:2]};
`else
    reg [3:0] bank_select;

    always @(*) begin
        case (core)
            2'd0: bank_select = 4'b0001;
            2'd1: bank_select = 4'b0010;
            2'd2: bank_select = 4'b0100;
            default: bank_select = 4'b1000;
        endcase
    end

    assign ref_en = issue ? bank_select : 4'b0000;
    assign ref_addr = {segment, cycle[5:2]};
`endif

    // SAMPLE POSITION ALONG THE READ

    reg [1:0] position_address;
    reg [1:0] position_access;
    reg [1:0] position_read;

    always @(posedge clk) begin
        position_address <= cycle[1:0];
        position_access <= position_address;
        position_read <= position_access;
    end

    // BANK AND SAMPLE SELECT

`ifdef SALTATION_REF1K
    wire [63:0] bank_word = core[1] ? ref_rdata[127:64] : ref_rdata[63:0];
`else
    wire [63:0] bank_word = ref_rdata[64 * core +: 64];
`endif

    always @(posedge clk) begin
        sample <= bank_word[16 * position_read +: 16];
    end

endmodule
