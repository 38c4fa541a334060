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
    output       check_full
);

    localparam [4:0] BANKS = 4 * LANES;

    // The copy follows the issued step and insertion from the output flops,
    // one cycle after the slices see them. Only the tail bank is checked, and
    // the insertion of the previous cycle went to another bank, so the late
    // copy can only show a register as full that has already drained.
    reg [BANKS-1:0] full;
    reg [7:0]       row [0:BANKS-1];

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

            always @(posedge clk) begin
                if (!reset_n)
                    full[g] <= 1'b0;
                else if (here)
                    full[g] <= full[g] | read;
                else
                    full[g] <= stays;
            end

            always @(posedge clk)
                if (here)
                    row[g] <= ins_row;

            always @(posedge clk)
                if (reset_n)
                    assert (!(here & stays));
        end
    endgenerate

    assign check_full = full[check_idx];

endmodule
