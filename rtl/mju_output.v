// ============================================================================
// mju_output.v - beat register, skid buffer and beat counters
// ============================================================================

module mju_output (
    input              clk,
    input              rst_n,
    input              valid_rst_n,
    input              scan_en,

    input              beat_valid,
    input              beat_hit,
    input              beat_last,
    input      [127:0] beat_inner,
    input      [127:0] record,
    output             issue_ok,

    output reg         pair_valid,
    output             pair_hit,
    output             pair_last,
    output     [255:0] pair_data,
    input              pair_ready,

    output reg [31:0]  beats,
    output reg [31:0]  hits,
    output reg [31:0]  joins
);

    localparam WIDTH = 258;

    reg              merged_valid;
    reg              spare_valid;
    reg  [WIDTH-1:0] merged;
    reg  [WIDTH-1:0] spare;
    reg  [WIDTH-1:0] presented;

    // ------------------------------------------------------------------------
    // Beat register
    // ------------------------------------------------------------------------

    // An end beat has zero data, so the outer record is masked here
    wire [WIDTH-1:0] beat = {beat_hit, beat_last, record & {128{~beat_last}}, beat_inner};
    wire             merged_clk;

    mju_clock_gate u_merged_gate (
        .clk         (clk),
        .enable      (beat_valid),
        .test_enable (scan_en),
        .gated_clk   (merged_clk)
    );

    always @(posedge merged_clk) begin
        merged <= beat;
    end

    assign issue_ok = ~merged_valid | ~spare_valid;

    // ------------------------------------------------------------------------
    // Skid buffer
    // ------------------------------------------------------------------------

    // presented drives the pair_ ports and spare holds the beat that arrives
    // while pair_ready is low. pair_ready only selects between values that
    // are ready from flops, so the port meets one mux.
    wire load_presented = ~pair_valid | pair_ready;
    wire load_spare     = merged_valid & (pair_ready ? spare_valid : (pair_valid & ~spare_valid));
    wire presented_clk;
    wire spare_clk;

    mju_clock_gate u_presented_gate (
        .clk         (clk),
        .enable      (load_presented & (spare_valid | merged_valid)),
        .test_enable (scan_en),
        .gated_clk   (presented_clk)
    );

    mju_clock_gate u_spare_gate (
        .clk         (clk),
        .enable      (load_spare),
        .test_enable (scan_en),
        .gated_clk   (spare_clk)
    );

    always @(posedge presented_clk) begin
        presented <= spare_valid ? spare : merged;
    end

    always @(posedge spare_clk) begin
        spare <= merged;
    end

    always @(posedge clk) begin
        if (!valid_rst_n) begin
            pair_valid <= 1'b0;
        end else begin
            pair_valid <= (pair_valid & ~pair_ready) | spare_valid | merged_valid;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            merged_valid <= 1'b0;
            spare_valid  <= 1'b0;
        end else begin
            merged_valid <= beat_valid | (merged_valid & spare_valid & ~pair_ready);
            spare_valid  <= pair_ready ? (spare_valid & merged_valid) : (spare_valid | (pair_valid & merged_valid));
        end
    end

    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(beat_valid & ~issue_ok));
        end
    end

    // The flags have a reset of their own, so that a port that reads them
    // before the first beat sees 0 and not an unknown
    reg presented_hit;
    reg presented_last;

    always @(posedge clk) begin
        if (!valid_rst_n) begin
            presented_hit  <= 1'b0;
            presented_last <= 1'b0;
        end else if (load_presented & (spare_valid | merged_valid)) begin
            presented_hit  <= spare_valid ? spare[257] : merged[257];
            presented_last <= spare_valid ? spare[256] : merged[256];
        end
    end

    assign pair_hit  = presented_hit;
    assign pair_last = presented_last;
    assign pair_data = presented[255:0];

    // ------------------------------------------------------------------------
    // Beat counters
    // ------------------------------------------------------------------------

    reg sent;
    reg sent_hit;
    reg sent_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            sent      <= 1'b0;
            sent_hit  <= 1'b0;
            sent_last <= 1'b0;
            beats     <= 32'd0;
            hits      <= 32'd0;
            joins     <= 32'd0;
        end else begin
            sent      <= pair_valid & pair_ready;
            sent_hit  <= pair_valid & pair_ready & pair_hit;
            sent_last <= pair_valid & pair_ready & pair_last;

            if (sent & ~&beats) begin
                beats <= beats + 32'd1;
            end

            if (sent_hit & ~&hits) begin
                hits <= hits + 32'd1;
            end

            if (sent_last & ~&joins) begin
                joins <= joins + 32'd1;
            end
        end
    end

endmodule
