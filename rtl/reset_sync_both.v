// Reset synchronizer that times both edges, for synchronous use.
module reset_sync_both (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire rst_sync_n
);

    reg first_stage;
    reg second_stage;

    // Assertion is synchronized too, so every flop that samples this reset sees it change on one timed edge
    always @(posedge clk) begin
        first_stage <= rst_n;
        second_stage <= first_stage;
    end

    // Scan bypass
    assign rst_sync_n = test_mode ? rst_n : second_stage;

endmodule
