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
    reg [63:0] join_before;
    reg [63:0] join_after;

    always @(posedge clk) begin
        if (!reset_n)
            join_start <= 1'b1;
        else if (record_valid)
            join_start <= record_last;
    end

    wire take_config = record_valid & join_start;
    wire config_clk;

    mju_clock_gate u_config_gate (
        .clk         (clk),
        .enable      (take_config),
        .test_enable (scan_en),
        .gated_clk   (config_clk)
    );

    always @(posedge config_clk) begin
        join_mode   <= config_mode;
        join_before <= config_before;
        join_after  <= config_after;
    end

    // The first record of a join uses the core copy directly
    wire [63:0] lookback = join_start ? config_before : join_before;
    wire [63:0] lookahead = join_start ? config_after : join_after;

    assign mode = join_start ? config_mode : join_mode;

    // ------------------------------------------------------------------------
    // Saturating bounds
    // ------------------------------------------------------------------------

    wire [64:0] below = {1'b0, record_key} - {1'b0, lookback};
    wire [64:0] above = {1'b0, record_key} + {1'b0, lookahead};

    assign lower = below[64] ? 64'd0 : below[63:0];
    assign upper = mode ? record_key : (above[64] ? {64{1'b1}} : above[63:0]);

endmodule
