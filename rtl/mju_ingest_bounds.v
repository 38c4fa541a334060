// ============================================================================
// mju_ingest_bounds.v - join configuration and outer record bounds
// ============================================================================

module mju_ingest_bounds (
    input         clk,
    input         reset_n,
    input         scan_en,

    input         config_mode,
    input  [63:0] config_before,
    input  [63:0] config_after,

    input         record_valid,
    input  [63:0] record_key,
    input         record_last,

    output        mode,
    output [63:0] lower,
    output [63:0] upper
);

    // ------------------------------------------------------------------------
    // Join configuration
    // ------------------------------------------------------------------------

    reg        join_start;
    reg        join_mode;
    reg [63:0] join_lookback;
    reg [63:0] join_lookahead;

    always @(posedge clk) begin
        if (!reset_n)
            join_start <= 1'b1;
        else if (record_valid)
            join_start <= record_last;
    end

    // The copy follows the core configuration between joins, and also loads
    // as the last record of a join passes, so that the first record of the
    // next join sees the value of the cycle before. The 64 ring_clk cycle
    // rule allows that lag, and the bounds need no select on the
    // configuration.
    wire follow_config = record_valid ? record_last : join_start;
    wire config_clk;

    mju_clock_gate u_config_gate (
        .clk         (clk),
        .enable      (follow_config),
        .test_enable (scan_en),
        .gated_clk   (config_clk)
    );

    always @(posedge config_clk) begin
        join_mode      <= config_mode;
        join_lookback  <= config_before;
        join_lookahead <= config_after;
    end

    assign mode = join_mode;

    // ------------------------------------------------------------------------
    // Saturating bounds
    // ------------------------------------------------------------------------

    wire [64:0] below = {1'b0, record_key} - {1'b0, join_lookback};
    wire [64:0] above = {1'b0, record_key} + {1'b0, join_lookahead};

    assign lower = below[64] ? 64'd0 : below[63:0];
    assign upper = mode ? record_key : (above[64] ? {64{1'b1}} : above[63:0]);

endmodule
