// Sequencer that runs the three rounds of each core and owns the bank ports.
module sequencer (
    input  wire       clk,
    input  wire       rst_n,

    // filled raw banks
    input  wire       filled_valid,
    input  wire       filled_bank,
    input  wire [1:0] filled_core,
    output wire       filled_take,
    output wire       raw_release,
    output wire       raw_release_bank,

    // configuration snapshot
    output wire       snapshot_start,
    input  wire       snapshot_done,

    // correlator
    output wire       pass_start,
    output reg  [1:0] pass_core,
    output wire       pass_src,
    output reg        pass_raw,
    input  wire       pass_busy,

    // map fitter
    output wire       round_start,
    output reg  [1:0] round,
    output wire       map_wr_bank,
    output wire       map_rd_bank,
    input  wire       fit_done,

    // resampler
    output wire       resample_start,
    input  wire       resample_done,

    // output streams
    output wire       aln_start,
    input  wire       aln_busy,
    output wire       map_output_start,
    output reg        map_output_bank,
    input  wire       map_output_busy,

    // status
    output wire       core_done,
    output wire       busy,

    // bank port owners
    output wire [1:0] raw_owner0,           // 0 ingest, 1 correlator, 2 resampler
    output wire [1:0] raw_owner1,
    output wire [1:0] work_owner,           // 0 resampler, 1 correlator, 2 aligned output
    output wire [1:0] map_owner0,           // 0 fitter, 1 resampler, 2 map output
    output wire [1:0] map_owner1
);

    localparam [2:0] IDLE          = 3'd0;
    localparam [2:0] SNAPSHOT      = 3'd1;
    localparam [2:0] ROUND_WAIT    = 3'd2;
    localparam [2:0] PASS          = 3'd3;
    localparam [2:0] RESAMPLE_WAIT = 3'd4;
    localparam [2:0] RESAMPLE      = 3'd5;

    localparam [1:0] OWNER_FIRST  = 2'd0;
    localparam [1:0] OWNER_SECOND = 2'd1;
    localparam [1:0] OWNER_THIRD  = 2'd2;

    reg [2:0] state;
    reg       map_first;                    // bank written by round 1, final bank
    reg       core_parity;
    reg       fit_seen;

    // BANKS OF THE ROUND

    assign map_wr_bank = (round == 2'd2) ? ~map_first : map_first;
    assign map_rd_bank = ~map_wr_bank;
    assign pass_src = (round != 2'd1);

    // Round 2 writes the bank that still holds the previous core's final map
    wire map_conflict = map_output_busy & (map_output_bank == map_wr_bank);

    // STEPS

    wire take = (state == IDLE) & filled_valid;
    wire round_go = (state == ROUND_WAIT) & ~map_conflict;
    wire pass_end = (state == PASS) & fit_seen & ~pass_busy;
    wire resample_go = (state == RESAMPLE_WAIT) & ~aln_busy;
    wire resample_end = (state == RESAMPLE) & resample_done;
    wire finish = resample_end & (round == 2'd3);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            round <= 2'd1;
            core_parity <= 1'b0;
            fit_seen <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (take) begin
                        state <= SNAPSHOT;
                        core_parity <= ~core_parity;
                    end
                end
                SNAPSHOT: begin
                    if (snapshot_done) begin
                        state <= ROUND_WAIT;
                        round <= 2'd1;
                    end
                end
                ROUND_WAIT: begin
                    fit_seen <= 1'b0;
                    if (round_go) begin
                        state <= PASS;
                    end
                end
                PASS: begin
                    if (fit_done) begin
                        fit_seen <= 1'b1;
                    end
                    if (pass_end) begin
                        state <= RESAMPLE_WAIT;
                    end
                end
                RESAMPLE_WAIT: begin
                    if (resample_go) begin
                        state <= RESAMPLE;
                    end
                end
                default: begin
                    if (finish) begin
                        state <= IDLE;
                    end else if (resample_end) begin
                        state <= ROUND_WAIT;
                        round <= round + 2'd1;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (take) begin
            pass_raw <= filled_bank;
            pass_core <= filled_core;
            map_first <= core_parity;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            map_output_bank <= 1'b0;
        end else if (finish) begin
            map_output_bank <= map_first;
        end
    end

    // PULSES

    assign filled_take = take;
    assign snapshot_start = take;
    assign pass_start = round_go;
    assign round_start = round_go;
    assign resample_start = resample_go;
    assign aln_start = finish;
    assign map_output_start = finish;
    assign raw_release = finish;
    assign raw_release_bank = pass_raw;
    assign core_done = finish;

    assign busy = (state != IDLE) | aln_busy | map_output_busy;

    // BANK PORT OWNERS

    wire holding = (state != IDLE);
    wire [1:0] raw_reader = ((state == PASS) & ~pass_src) ? OWNER_SECOND : OWNER_THIRD;

    assign raw_owner0 = (holding & ~pass_raw) ? raw_reader : OWNER_FIRST;
    assign raw_owner1 = (holding & pass_raw) ? raw_reader : OWNER_FIRST;
    assign work_owner = aln_busy ? OWNER_THIRD : ((state == PASS) & pass_src) ? OWNER_SECOND : OWNER_FIRST;
    assign map_owner0 = (map_output_busy & ~map_output_bank) ? OWNER_THIRD : ((state == RESAMPLE) & ~map_wr_bank) ? OWNER_SECOND : OWNER_FIRST;
    assign map_owner1 = (map_output_busy & map_output_bank) ? OWNER_THIRD : ((state == RESAMPLE) & map_wr_bank) ? OWNER_SECOND : OWNER_FIRST;

endmodule
