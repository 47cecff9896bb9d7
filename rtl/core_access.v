// Core side of the fabric crossings for status, reference-bank access and the snapshot.
module core_access (
    input  wire         clk,
    input  wire         srst_n,               // synchronous, both edges timed on clk
    input  wire         scan_en,
    input  wire         fabric_running,       // hresetn high, both edges timed on clk

    // access handshake
    input  wire         request,
    input  wire         command_write,
    input  wire         command_status,
    input  wire [11:0]  command_address,      // bank, word, half
    input  wire [31:0]  command_wdata,
    output reg          acknowledge,
    output reg          response_error,
    output reg  [31:0]  response_rdata,

    // status
    input  wire         busy,
    input  wire         frame_error_set,
    input  wire         core_done,

    // reference bank port
    output reg          ref_select,
`ifdef SALTATION_REF1K
    output reg  [1:0]   ref_en,               // u_ref01, u_ref23
    output reg          ref_we,
    output reg  [9:0]   ref_addr,             // core 1 or 3 in the upper half
    output reg  [31:0]  ref_wdata,
    output reg          ref_half,
    input  wire [127:0] ref_rdata,
`else
    output reg  [3:0]   ref_en,
    output reg          ref_we,
    output reg  [8:0]   ref_addr,
    output reg  [31:0]  ref_wdata,
    output reg          ref_half,
    input  wire [255:0] ref_rdata,
`endif

    // configuration snapshot
    input  wire         snapshot_start,
    output reg          snapshot_done,
    output reg          snapshot_request,
    input  wire         snapshot_acknowledge,
    input  wire [48:0]  snapshot_data,
    output reg  [22:0]  cfg_min_peak,
    output reg  [15:0]  cfg_outlier,
    output reg  [4:0]   cfg_first,
    output reg  [4:0]   cfg_last
);

    localparam [2:0] IDLE    = 3'd0;
    localparam [2:0] ACCESS  = 3'd1;
    localparam [2:0] READ    = 3'd2;
    localparam [2:0] CAPTURE = 3'd3;
    localparam [2:0] RESPOND = 3'd4;

    wire request_sync;
    wire snapshot_acknowledge_sync;

    // The synchronizers have no reset, so a reset never changes what they pass; srst_n alone holds the unit idle
    sync_bit u_request_sync (
        .clk      (clk),
        .rst_n    (1'b1),
        .data_in  (request),
        .data_out (request_sync)
    );

    sync_bit u_snapshot_acknowledge_sync (
        .clk      (clk),
        .rst_n    (1'b1),
        .data_in  (snapshot_acknowledge),
        .data_out (snapshot_acknowledge_sync)
    );

    reg [2:0] state;
    reg       read_wait;
`ifdef SALTATION_REF1K
    reg       ref_macro;                      // u_ref23
`else
    reg [1:0] ref_bank;
`endif

    // STATUS

    reg       frame_error;
    reg [7:0] done_count;

    // The request synchronizer runs through a reset, so an execute must wait for the reset to end
    wire execute = srst_n & (state == IDLE) & request_sync;
    wire status_write = execute & command_status & command_write;

    always @(posedge clk) begin
        if (!srst_n) begin
            frame_error <= 1'b0;
            done_count <= 8'd0;
        end else begin
            if (frame_error_set) begin
                frame_error <= 1'b1;
            end else if (status_write & command_wdata[1]) begin
                frame_error <= 1'b0;
            end
            if (core_done) begin
                done_count <= done_count + 8'd1;
            end
        end
    end

    // ACCESS SEQUENCE

    // The command was launched with the request, so it has settled once the request is through
    wire [1:0]  command_bank = command_address[11:10];
`ifdef SALTATION_REF1K
    wire [63:0] bank_word = ref_macro ? ref_rdata[127:64] : ref_rdata[63:0];
`else
    wire [63:0] bank_word = ref_rdata[64 * ref_bank +: 64];
`endif

    always @(posedge clk) begin
        if (!srst_n) begin
            state <= IDLE;
            acknowledge <= 1'b0;
            ref_select <= 1'b0;
`ifdef SALTATION_REF1K
            ref_en <= 2'd0;
`else
            ref_en <= 4'd0;
`endif
            ref_we <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (execute & (command_status | busy)) begin
                        state <= RESPOND;
                        acknowledge <= 1'b1;
                    end else if (execute) begin
                        state <= ACCESS;
                        ref_select <= 1'b1;
`ifdef SALTATION_REF1K
                        ref_en <= {command_bank[1], ~command_bank[1]};
`else
                        ref_en <= 4'b0001 << command_bank;
`endif
                        ref_we <= command_write;
                    end
                end
                ACCESS: begin
`ifdef SALTATION_REF1K
                    ref_en <= 2'd0;
`else
                    ref_en <= 4'd0;
`endif
                    ref_we <= 1'b0;
                    if (command_write) begin
                        state <= RESPOND;
                        acknowledge <= 1'b1;
                        ref_select <= 1'b0;
                    end else begin
                        state <= READ;
                    end
                end
                READ: begin
                    if (read_wait) begin
                        state <= CAPTURE;
                    end
                end
                CAPTURE: begin
                    state <= RESPOND;
                    acknowledge <= 1'b1;
                    ref_select <= 1'b0;
                end
                default: begin
                    if (!request_sync) begin
                        state <= IDLE;
                        acknowledge <= 1'b0;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        read_wait <= (state == READ) & ~read_wait;
    end

    // REFERENCE PORT AND RESPONSE

    wire port_clk;

    clock_gate u_port_gate (
        .clk         (clk),
        .enable      (execute | (state == CAPTURE)),
        .test_enable (scan_en),
        .gated_clk   (port_clk)
    );

    always @(posedge port_clk) begin
        if (execute) begin
`ifdef SALTATION_REF1K
            ref_addr <= {command_bank[0], command_address[9:1]};
            ref_macro <= command_bank[1];
`else
            ref_addr <= command_address[9:1];
            ref_bank <= command_bank;
`endif
            ref_half <= command_address[0];
            ref_wdata <= command_wdata;
            response_error <= ~command_status & busy;
            response_rdata <= command_status ? {16'd0, done_count, 6'd0, frame_error, busy} : 32'd0;
        end else if (state == CAPTURE) begin
            response_rdata <= ref_half ? bank_word[63:32] : bank_word[31:0];
        end
    end

    // CONFIGURATION SNAPSHOT

    reg  snapshot_pending;
    wire snapshot_active = snapshot_start | snapshot_pending;

    always @(posedge clk) begin
        if (!srst_n) begin
            snapshot_pending <= 1'b0;
            snapshot_request <= 1'b0;
            snapshot_done <= 1'b0;
        end else begin
            snapshot_done <= 1'b0;
            if (snapshot_active) begin
                if (!fabric_running) begin
                    snapshot_pending <= 1'b0;
                    snapshot_request <= 1'b0;
                    snapshot_done <= 1'b1;
                end else if (snapshot_request & snapshot_acknowledge_sync) begin
                    snapshot_pending <= 1'b0;
                    snapshot_request <= 1'b0;
                    snapshot_done <= 1'b1;
                end else begin
                    snapshot_pending <= 1'b1;
                    if (!snapshot_acknowledge_sync) begin
                        snapshot_request <= 1'b1;
                    end
                end
            end
        end
    end

    // SNAPSHOT REGISTERS

    wire snapshot_default = snapshot_active & ~fabric_running;
    wire snapshot_take = snapshot_active & snapshot_request & snapshot_acknowledge_sync;
    wire snapshot_clk;

    clock_gate u_snapshot_gate (
        .clk         (clk),
        .enable      (snapshot_default | snapshot_take),
        .test_enable (scan_en),
        .gated_clk   (snapshot_clk)
    );

    // Register reset values stand in while the fabric is in reset, so the core never waits on it
    always @(posedge snapshot_clk) begin
        if (snapshot_default) begin
            cfg_min_peak <= 23'h000400;
            cfg_outlier <= 16'h0300;
            cfg_first <= 5'd0;
            cfg_last <= 5'd31;
        end else if (snapshot_take) begin
            cfg_min_peak <= snapshot_data[22:0];
            cfg_outlier <= snapshot_data[38:23];
            cfg_first <= snapshot_data[43:39];
            cfg_last <= snapshot_data[48:44];
        end
    end

endmodule
