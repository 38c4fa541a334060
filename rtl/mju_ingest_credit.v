// ============================================================================
// mju_ingest_credit.v - match buffer credits of the four slices
// ============================================================================

module mju_ingest_credit #(
    parameter LANES      = 4,
    parameter LANE_DEPTH = 8,
    parameter PASS_DEPTH = 16
) (
    input                    clk,
    input                    reset_n,
    input  [8*LANES-1:0]     lane_return,
    input  [3:0]             pass_return,
    input                    take_lane,
    input                    take_pass,
    output reg               lane_ok,
    output reg               pass_ok
);

    localparam COUNTERS = 4 * LANES;

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    reg [4:0] lane_credit [0:COUNTERS-1];
    reg [5:0] pass_credit [0:3];

    reg [COUNTERS-1:0] lane_one;
    reg [COUNTERS-1:0] lane_two;
    reg [3:0]          pass_one;
    reg [3:0]          pass_two;

    reg [4:0] lane_returned [0:COUNTERS-1];
    reg [5:0] pass_returned [0:3];

    integer i;

    // Both outcomes of this cycle's take are prepared, so the flags stay
    // registered and the issue logic sees them as plain flops.
    always @* begin
        for (i = 0; i < COUNTERS; i = i + 1) begin
            lane_returned[i] = lane_credit[i] + {3'd0, lane_return[2*i +: 2]};
            lane_one[i]      = lane_returned[i] >= 5'd1;
            lane_two[i]      = lane_returned[i] >= 5'd2;
        end

        for (i = 0; i < 4; i = i + 1) begin
            pass_returned[i] = pass_credit[i] + {5'd0, pass_return[i]};
            pass_one[i]      = pass_returned[i] >= 6'd1;
            pass_two[i]      = pass_returned[i] >= 6'd2;
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            for (i = 0; i < COUNTERS; i = i + 1)
                lane_credit[i] <= LANE_DEPTH;
            for (i = 0; i < 4; i = i + 1)
                pass_credit[i] <= PASS_DEPTH;
            lane_ok <= 1'b1;
            pass_ok <= 1'b1;
        end else begin
            for (i = 0; i < COUNTERS; i = i + 1)
                lane_credit[i] <= lane_returned[i] - {4'd0, take_lane};
            for (i = 0; i < 4; i = i + 1)
                pass_credit[i] <= pass_returned[i] - {5'd0, take_pass};
            lane_ok <= take_lane ? &lane_two : &lane_one;
            pass_ok <= take_pass ? &pass_two : &pass_one;
        end
    end

    always @(posedge clk) begin
        if (reset_n) begin
            assert (!(take_lane & ~lane_ok));
            assert (!(take_pass & ~pass_ok));
        end
    end

endmodule
