// Bank reader that streams every word of a bank onto a valid/ready link.
module bank_stream #(
    parameter ADDR_WIDTH = 9,
    parameter DATA_WIDTH = 64
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  start,
    input  wire [1:0]            core,
    output reg                   busy,

    // bank read, data three cycles after the request
    output wire                  rd_en,
    output wire [ADDR_WIDTH-1:0] rd_addr,
    input  wire [DATA_WIDTH-1:0] rd_data,

    // output link
    output reg  [DATA_WIDTH-1:0] out_data,
    output reg                   out_valid,
    input  wire                  out_ready,
    output reg  [1:0]            out_core,
    output reg                   out_last
);

    localparam [ADDR_WIDTH-1:0] LAST_ADDRESS = {ADDR_WIDTH{1'b1}};

    // READ ISSUE

    reg [ADDR_WIDTH:0]   issue_address;   // top bit set once every word is issued
    reg                  tag_valid1;
    reg                  tag_valid2;
    reg                  tag_valid3;
    reg [ADDR_WIDTH-1:0] tag_address1;
    reg [ADDR_WIDTH-1:0] tag_address2;
    reg [ADDR_WIDTH-1:0] tag_address3;
    reg                  skid_valid;

    // A word that arrives while the skid register is full is dropped, and the read restarts from it
    wire accept = tag_valid3 & ~skid_valid;
    wire rewind = tag_valid3 & skid_valid;
    wire issue = busy & ~issue_address[ADDR_WIDTH] & ~skid_valid & ~rewind;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_address <= {(ADDR_WIDTH + 1){1'b0}};
            tag_valid1 <= 1'b0;
            tag_valid2 <= 1'b0;
            tag_valid3 <= 1'b0;
        end else begin
            if (start) begin
                issue_address <= {(ADDR_WIDTH + 1){1'b0}};
            end else if (rewind) begin
                issue_address <= {1'b0, tag_address3};
            end else if (issue) begin
                issue_address <= issue_address + 1'b1;
            end
            tag_valid1 <= issue;
            tag_valid2 <= tag_valid1 & ~rewind;
            tag_valid3 <= tag_valid2 & ~rewind;
        end
    end

    always @(posedge clk) begin
        tag_address1 <= issue_address[ADDR_WIDTH-1:0];
        tag_address2 <= tag_address1;
        tag_address3 <= tag_address2;
    end

    assign rd_en = issue;
    assign rd_addr = issue_address[ADDR_WIDTH-1:0];

    // OUTPUT AND SKID REGISTERS

    reg [DATA_WIDTH-1:0] skid_data;
    reg                  skid_last;

    wire arrival_last = (tag_address3 == LAST_ADDRESS);
    wire out_take = ~out_valid | out_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_last <= 1'b0;
            skid_valid <= 1'b0;
        end else if (out_take) begin
            out_valid <= skid_valid | accept;
            out_last <= skid_valid ? skid_last : (accept & arrival_last);
            skid_valid <= 1'b0;
        end else if (accept) begin
            skid_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (out_take & skid_valid) begin
            out_data <= skid_data;
        end else if (out_take & accept) begin
            out_data <= rd_data;
        end
        if (~out_take & accept) begin
            skid_data <= rd_data;
            skid_last <= arrival_last;
        end
    end

    // STREAM CONTROL

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            out_core <= 2'd0;
        end else if (start) begin
            busy <= 1'b1;
            out_core <= core;
        end else if (out_valid & out_ready & out_last) begin
            busy <= 1'b0;
        end
    end

endmodule
