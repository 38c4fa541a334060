// ============================================================================
// mju_sync.v - two-flop synchronizer
// ============================================================================

module mju_sync (
    input  clk,
    input  d,
    output q
);

    // No reset on either stage, so the crossing check sees a plain chain
    reg stage_first;
    reg stage_second;

    always @(posedge clk) begin
        stage_first  <= d;
        stage_second <= stage_first;
    end

    assign q = stage_second;

endmodule
