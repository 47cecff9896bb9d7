// Two-stage synchronizer that takes a reset as data, so that both its edges come on timed edges of clk: the synchronous
// reset of the access unit, and each domain's flag of the other domain's reset.
module reset_sync_both (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire rst_sync_n
);

    reg first_stage;
    reg second_stage;

    // No asynchronous clear: assertion is synchronized too, so every flop that samples the output sees it change on
    // one timed edge
    always @(posedge clk) begin
        first_stage <= rst_n;
        second_stage <= first_stage;
    end

    // Scan bypass
    assign rst_sync_n = test_mode ? rst_n : second_stage;

endmodule
