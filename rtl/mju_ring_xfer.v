// ============================================================================
// mju_ring_xfer.v - held-data handshake between two clocks
// ============================================================================

module mju_ring_xfer #(
    parameter             WIDTH       = 8,
    parameter [WIDTH-1:0] RESET_VALUE = 0
) (
    input                  source_clk,
    input                  source_rst_n,
    input      [WIDTH-1:0] source_data,
    input                  destination_clk,
    input                  destination_rst_n,
    output     [WIDTH-1:0] destination_data
);

    // ------------------------------------------------------------------------
    // Source side
    // ------------------------------------------------------------------------

    reg [4:0]       source_settle;
    reg             request;
    reg [WIDTH-1:0] held_data;
    reg             acknowledge;
    wire            acknowledge_seen;

    // The source waits 31 cycles after its reset before it launches again.
    // A source reset drops a request that the destination may still capture,
    // and an early launch would pair that stale acknowledge with a new request
    // and change held_data under the next capture. With the 8-cycle minimum
    // reset, 39 core cycles cover four ring cycles and the return path.
    wire source_ready = &source_settle;
    wire launch       = source_rst_n & source_ready & ~request & ~acknowledge_seen;

    always @(posedge source_clk) begin
        if (!source_rst_n) begin
            source_settle <= 5'd0;
            request       <= 1'b0;
        end else begin
            if (!source_ready) begin
                source_settle <= source_settle + 5'd1;
            end

            if (request && acknowledge_seen) begin
                request <= 1'b0;
            end else if (launch) begin
                request <= 1'b1;
            end
        end
    end

    // Held data has no reset, because clearing it could change it under a
    // capture that is still in flight on the other side
    always @(posedge source_clk) begin
        if (launch) begin
            held_data <= source_data;
        end
    end

    mju_sync u_acknowledge_sync (
        .clk (source_clk),
        .d   (acknowledge),
        .q   (acknowledge_seen)
    );

    // ------------------------------------------------------------------------
    // Destination side
    // ------------------------------------------------------------------------

    reg [4:0]       destination_settle;
    reg [WIDTH-1:0] destination_value;
    wire            request_seen;

    // The destination also waits 31 cycles after its reset before it
    // captures. With both resets asserted together, a fast destination leaves
    // reset before the slow source's reset has dropped its request, and would
    // otherwise take the request and held data from before that reset. The
    // wait is timed, because a live request after a destination reset alone
    // must still be taken.
    wire destination_ready = &destination_settle;
    wire capture           = destination_ready & request_seen & ~acknowledge;

    always @(posedge destination_clk) begin
        if (!destination_rst_n) begin
            destination_settle <= 5'd0;
            acknowledge        <= 1'b0;
            destination_value  <= RESET_VALUE;
        end else begin
            if (!destination_ready) begin
                destination_settle <= destination_settle + 5'd1;
            end

            if (capture) begin
                acknowledge       <= 1'b1;
                destination_value <= held_data;
            end else if (!request_seen) begin
                acknowledge <= 1'b0;
            end
        end
    end

    mju_sync u_request_sync (
        .clk (destination_clk),
        .d   (request),
        .q   (request_seen)
    );

    assign destination_data = destination_value;

endmodule
