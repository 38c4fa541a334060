// ============================================================================
// mju_reset.v - reset synchronizer and distribution flops
// ============================================================================

module mju_reset (
    input      clk,
    input      async_rst_n,
    output reg distributed_rst_n,
    output reg local_rst_n
);

    wire synchronized_rst_n;

    mju_sync u_sync (
        .clk (clk),
        .d   (async_rst_n),
        .q   (synchronized_rst_n)
    );

    // The partitions register distributed_rst_n once at their port, and
    // local_rst_n matches that stage for the top's own logic. Handshake
    // outputs of the top take distributed_rst_n, one stage earlier.
    always @(posedge clk) begin
        distributed_rst_n <= synchronized_rst_n;
        local_rst_n       <= distributed_rst_n;
    end

endmodule
