// ============================================================================
// mju_ingest_queue.v - shifting record queue ahead of the controller
// ============================================================================

module mju_ingest_queue #(
    parameter DEPTH = 6,
    parameter WIDTH = 130
) (
    input                    clk,
    input                    reset_n,
    input                    push,
    input  [WIDTH-1:0]       push_data,
    input                    pop,
    output [DEPTH-1:0]       valid,
    output [DEPTH*WIDTH-1:0] entries
);

    // The head stays at position 0, so the controller reads every visible
    // record straight from a flop.
    reg [DEPTH-1:0] occupied;
    reg [WIDTH-1:0] entry [0:DEPTH-1];

    wire [DEPTH+1:0] filled = {1'b0, occupied, 1'b1};

    integer j;

    always @(posedge clk) begin
        if (!reset_n) begin
            occupied <= {DEPTH{1'b0}};
        end else begin
            for (j = 0; j < DEPTH; j = j + 1) begin
                if (pop)
                    occupied[j] <= filled[j + 2] | (push & filled[j + 1]);
                else
                    occupied[j] <= filled[j + 1] | (push & filled[j]);
            end
        end
    end

    genvar g;
    generate
        for (g = 0; g < DEPTH; g = g + 1) begin : g_entry
            wire [WIDTH-1:0] behind;
            wire             load_pop  = push & filled[g + 1] & ~filled[g + 2];
            wire             load_hold = push & filled[g] & ~filled[g + 1];

            if (g == DEPTH - 1) begin : g_last
                assign behind = push_data;
            end else begin : g_inner
                assign behind = entry[g + 1];
            end

            always @(posedge clk) begin
                if (pop) begin
                    entry[g] <= load_pop ? push_data : behind;
                end else if (load_hold) begin
                    entry[g] <= push_data;
                end
            end

            assign entries[g*WIDTH +: WIDTH] = entry[g];
        end
    endgenerate

    assign valid = occupied;

    always @(posedge clk)
        if (reset_n)
            assert (!(push & ~pop & occupied[DEPTH-1]));

endmodule
