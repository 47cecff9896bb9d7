// Signature ingest that frames the input link into the free raw bank.
module ingest (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        enable,                // CTRL.ENABLE, synchronized

    // input link
    input  wire [63:0] sig_data,
    input  wire        sig_valid,
    output reg         sig_ready,
    input  wire [1:0]  sig_core,
    input  wire        sig_last,

    // raw bank writes
    output wire [1:0]  raw_en,
    output wire [8:0]  raw_addr,
    output wire [63:0] raw_wdata,

    // filled banks, in order
    output reg         filled_valid,
    output reg         filled_bank,
    output reg  [1:0]  filled_core,
    input  wire        filled_take,
    input  wire        raw_release,
    input  wire        raw_release_bank,

    output reg         frame_error,
    output wire        active
);

    // INPUT REGISTERS

    wire input_clk;

    clock_gate u_input_gate (
        .clk         (clk),
        .enable      (sig_ready),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
    );

    reg [63:0] beat_data;
    reg [1:0]  beat_core;
    reg        beat_last;
    reg        beat_valid;
    reg        ready_last;

    always @(posedge input_clk) begin
        beat_data <= sig_data;
        beat_core <= sig_core;
        beat_last <= sig_last;
    end

    always @(posedge input_clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= sig_valid;
        end
    end

    // The input registers hold their last beat while ready is low, so a beat counts only after a ready cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_last <= 1'b0;
        end else begin
            ready_last <= sig_ready;
        end
    end

    wire beat = beat_valid & ready_last;

    // FRAMING

    reg       filling;
    reg       discarding;
    reg       fill_bank;
    reg [8:0] position;
    reg [1:0] first_core;
    reg       core_changed;
    reg [1:0] owned;

    wire       take = beat & ~discarding;
    wire       beat_bank = filling ? fill_bank : owned[0];
    wire [8:0] beat_position = filling ? position : 9'd0;
    wire       beat_changed = filling & (core_changed | (beat_core != first_core));
    wire       final_beat = (beat_position == 9'd511);
    wire       complete = take & beat_last & final_beat & ~beat_changed;
    wire       drop = take & (beat_last | final_beat) & ~complete;
    wire       continue_fill = take & ~beat_last & ~final_beat;

    wire       filling_next = take ? continue_fill : filling;
    wire       discarding_next = discarding ? ~(beat & beat_last) : (drop & ~beat_last);
    wire [8:0] position_next = take ? beat_position + 9'd1 : position;
    wire       bank_next = take ? beat_bank : fill_bank;

    wire [1:0] complete_mask = complete ? (beat_bank ? 2'b10 : 2'b01) : 2'b00;
    wire [1:0] release_mask = raw_release ? (raw_release_bank ? 2'b10 : 2'b01) : 2'b00;
    wire [1:0] owned_next = (owned | complete_mask) & ~release_mask;
    wire [1:0] fill_mask_next = filling_next ? (bank_next ? 2'b10 : 2'b01) : 2'b00;
    wire       spare_next = |(~owned_next & ~fill_mask_next);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            filling <= 1'b0;
            discarding <= 1'b0;
            owned <= 2'b00;
            frame_error <= 1'b0;
        end else begin
            filling <= filling_next;
            discarding <= discarding_next;
            owned <= owned_next;
            frame_error <= drop;
        end
    end

    always @(posedge clk) begin
        if (take) begin
            fill_bank <= beat_bank;
            position <= position_next;
            first_core <= filling ? first_core : beat_core;
            core_changed <= beat_changed;
        end
    end

    // HANDOVER

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            filled_valid <= 1'b0;
        end else if (complete) begin
            filled_valid <= 1'b1;
        end else if (filled_take) begin
            filled_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (complete) begin
            filled_bank <= beat_bank;
            filled_core <= first_core;
        end
    end

    // READY

    // Ready is registered, so one more beat can arrive after it falls. Beat 511 of a signature is
    // therefore let in alone when no spare bank is left for the signature after it.
    wire ready_next = enable & (spare_next | (filling_next & ((position_next != 9'd511) | ~sig_ready)));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sig_ready <= 1'b0;
        end else begin
            sig_ready <= ready_next;
        end
    end

    // BANK WRITE

    assign raw_en = take ? (beat_bank ? 2'b10 : 2'b01) : 2'b00;
    assign raw_addr = beat_position;
    assign raw_wdata = beat_data;

    assign active = filling | discarding | filled_valid;

endmodule
