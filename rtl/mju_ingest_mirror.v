// ============================================================================
// mju_ingest_mirror.v - copy of the slice bank write registers
// ============================================================================

module mju_ingest_mirror #(
    parameter LANES = 4
) (
    input        clk,
    input        reset_n,

    input        step_valid,
    input  [7:0] step_row,
    input  [4:0] step_idx,
    input  [4:0] step_live,
    input        ins_valid,
    input  [4:0] ins_idx,
    input  [7:0] ins_row,

    input  [4:0] check_idx,
    input        check_advance,
    output reg   check_full
);

    localparam [4:0] BANKS = 4 * LANES;

    // The copy follows the issued step and insertion from the output flops,
    // one cycle after the slices see them. Only the tail bank is checked, and
    // the insertion of the previous cycle went to another bank, so the late
    // copy can only show a register as full that has already drained.
    reg  [BANKS-1:0] full;
    reg  [7:0]       row [0:BANKS-1];
    wire [BANKS-1:0] full_next;

    genvar g;
    generate
        for (g = 0; g < BANKS; g = g + 1) begin : g_bank
            wire [4:0] bank_index = g;
            wire       wrap       = bank_index < step_idx;
            wire [4:0] distance   = bank_index - step_idx + (wrap ? BANKS : 5'd0);
            wire       read       = step_valid & (distance < step_live);
            wire [7:0] read_row   = wrap ? step_row + 8'd1 : step_row;
            wire       here       = ins_valid & (ins_idx == bank_index);
            wire       stays      = full[g] & read & (row[g] != read_row);

            assign full_next[g] = here ? full[g] | read : stays;

            always @(posedge clk) begin
                if (!reset_n)
                    full[g] <= 1'b0;
                else
                    full[g] <= full_next[g];
            end

            always @(posedge clk)
                if (here)
                    row[g] <= ins_row;

            always @(posedge clk)
                if (reset_n)
                    assert (!(here & stays));
        end
    endgenerate

    // The bank of the next tail is looked up a cycle ahead
    wire [4:0]  check_next  = (check_idx == BANKS - 1) ? 5'd0 : check_idx + 5'd1;
    wire [31:0] next_wide   = {{(32 - BANKS){1'b0}}, full_next};
    wire        full_stays  = next_wide[check_idx];
    wire        full_beyond = next_wide[check_next];

    always @(posedge clk) begin
        if (!reset_n)
            check_full <= 1'b0;
        else
            check_full <= check_advance ? full_beyond : full_stays;
    end

endmodule
