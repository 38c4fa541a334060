// ============================================================================
// mju_ingest_keys.v - recent key store of the last 32 insertions
// ============================================================================

module mju_ingest_keys (
    input         clk,
    input         scan_en,
    input         write,
    input  [31:0] write_select,
    input  [63:0] write_key,
    input  [31:0] read_select,
    output [63:0] read_key
);

    wire [63:0] key [0:31];
    reg  [63:0] selected;

    // One gate per entry, since each entry loads once in 32 insertions
    genvar g;
    generate
        for (g = 0; g < 32; g = g + 1) begin : g_entry
            wire       entry_clk;
            reg [63:0] entry;

            mju_clock_gate u_gate (
                .clk         (clk),
                .enable      (write & write_select[g]),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk)
                entry <= write_key;

            assign key[g] = entry;
        end
    endgenerate

    // One-hot read, so the pointers need no decoder
    integer j;

    always @* begin
        selected = 64'd0;
        for (j = 0; j < 32; j = j + 1)
            selected = selected | (key[j] & {64{read_select[j]}});
    end

    assign read_key = selected;

endmodule
