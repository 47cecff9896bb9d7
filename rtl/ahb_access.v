// Fabric side of the crossings to the core domain.
module ahb_access (
    input  wire        hclk,
    input  wire        hresetn,
    input  wire        core_running,          // rst_n high, both edges timed on hclk

    // slave requests
    input  wire        access_start,
    input  wire        access_write,
    input  wire        access_status,
    input  wire [11:0] access_address,
    input  wire [31:0] access_wdata,
    output reg         access_done,
    output reg         access_error,
    output reg  [31:0] access_rdata,

    // access handshake
    output reg         request,
    output reg         command_write,
    output reg         command_status,
    output reg  [11:0] command_address,
    output reg  [31:0] command_wdata,
    input  wire        acknowledge,
    input  wire        response_error,
    input  wire [31:0] response_rdata,

    // configuration snapshot handshake
    input  wire [22:0] cfg_min_peak,
    input  wire [15:0] cfg_outlier,
    input  wire [4:0]  cfg_first,
    input  wire [4:0]  cfg_last,
    input  wire        snapshot_request,
    output reg         snapshot_acknowledge,
    output reg  [48:0] snapshot_data
);

    wire acknowledge_sync;
    wire snapshot_request_sync;

    sync_bit u_acknowledge_sync (
        .clk      (hclk),
        .rst_n    (hresetn),
        .data_in  (acknowledge),
        .data_out (acknowledge_sync)
    );

    sync_bit u_snapshot_request_sync (
        .clk      (hclk),
        .rst_n    (hresetn),
        .data_in  (snapshot_request),
        .data_out (snapshot_request_sync)
    );

    // ACCESS REQUEST

    reg pending;
    reg request_held;

    // hresetn clears request and pending at slightly different times, so launch reads a copy of request that has no
    // clear. Otherwise the command could reload while the core domain may still take it
    wire active = pending | access_start;
    wire launch = active & ~request_held & ~acknowledge_sync & core_running;
    wire drop = active & ~core_running;
    wire request_next = ~drop & (launch | (request & ~acknowledge_sync));

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            pending <= 1'b0;
            request <= 1'b0;
            access_done <= 1'b0;
            access_error <= 1'b0;
        end else begin
            access_done <= 1'b0;

            request <= request_next;

            // A core reset ends the access with an error and drops the request
            if (drop) begin
                pending <= 1'b0;
                access_done <= 1'b1;
                access_error <= 1'b1;
            end else if (launch) begin
                pending <= 1'b1;
            end else if (request & acknowledge_sync) begin
                pending <= 1'b0;
                access_done <= 1'b1;
                access_error <= response_error;
            end else if (access_start) begin
                pending <= 1'b1;
            end
        end
    end

    always @(posedge hclk) begin
        request_held <= request_next;
    end

    // The command holds from launch until the next launch, which waits for the acknowledge to fall
    always @(posedge hclk) begin
        if (launch) begin
            command_write <= access_write;
            command_status <= access_status;
            command_address <= access_address;
            command_wdata <= access_wdata;
        end
    end

    always @(posedge hclk) begin
        if (request & acknowledge_sync) begin
            access_rdata <= response_rdata;
        end
    end

    // SNAPSHOT RESPONSE

    reg snapshot_held;

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            snapshot_acknowledge <= 1'b0;
        end else begin
            snapshot_acknowledge <= snapshot_request_sync;
        end
    end

    // The load reads a copy of the acknowledge without a clear, for the same reason as launch
    always @(posedge hclk) begin
        snapshot_held <= snapshot_request_sync;
        if (snapshot_request_sync & ~snapshot_held) begin
            snapshot_data <= {cfg_last, cfg_first, cfg_outlier, cfg_min_peak};
        end
    end

endmodule
