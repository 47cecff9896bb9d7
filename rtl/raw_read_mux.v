// Raw tap select of the resampler, zero-filling taps outside the signature.
module raw_read_mux (
    input  wire        [255:0] window_words,   // four raw words, slot s at [64s+63:64s]
    input  wire        [1:0]   word_select,    // first of the two slots that hold the taps
    input  wire signed [12:0]  tap_index,      // sample index of tap 0
    output wire        [79:0]  taps            // taps 0..4 of an output pair, tap t at [16t+15:16t]
);

    // WORD PAIR
    reg [127:0] pair_words;

    always @(*) begin
        case (word_select)
            2'd0:    pair_words = window_words[127:0];
            2'd1:    pair_words = window_words[191:64];
            default: pair_words = window_words[255:128];
        endcase
    end

    // TAPS
    // Word addresses are clamped to the bank, so a tap outside the signature
    // sits in a copy of word 0 or word 511. It is zeroed here.
    wire [1:0] alignment = tap_index[1:0];

    genvar t;
    generate
        for (t = 0; t < 5; t = t + 1) begin : tap
            localparam signed [13:0] OFFSET = t;

            wire signed [13:0] index = tap_index + OFFSET;
            wire               below = index[13];
            wire               above = index > 14'sd2047;
            wire               outside = below || above;
            reg         [15:0] sample;

            always @(*) begin
                case (alignment)
                    2'd0:    sample = pair_words[16 * t +: 16];
                    2'd1:    sample = pair_words[16 * (t + 1) +: 16];
                    2'd2:    sample = pair_words[16 * (t + 2) +: 16];
                    default: sample = pair_words[16 * (t + 3) +: 16];
                endcase
            end

            assign taps[16 * t +: 16] = outside ? 16'd0 : sample;
        end
    endgenerate

endmodule
