// ============================================================================
// mju_merge_fifo.v - match word FIFO for one slice
// ============================================================================

module mju_merge_fifo (
    input             clk,
    input             rst_n,
    input             ready_rst_n,
    input             scan_en,

    input             match_valid,
    input             match_hit,
    input             match_last,
    input      [12:0] match_offset,
    input      [63:0] match_key,
    input      [63:0] match_payload,
    output reg        match_ready,

    input             pop,
    output            head_valid,
    output            head_hit,
    output            head_last,
    output     [12:0] head_offset,
    output     [63:0] head_key,
    output     [63:0] head_payload
);

    localparam WIDTH = 143;

    reg  [2:0] write_pointer;
    reg  [2:0] read_pointer;
    wire [2:0] occupancy = write_pointer - read_pointer;

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    // The port word goes straight into the entry at the write pointer, so
    // the boundary path ends at a flop behind a clock gate
    wire [WIDTH-1:0] word = {match_hit, match_last, match_offset, match_key, match_payload};
    wire [4*WIDTH-1:0] entries;

    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : g_entry
            wire            entry_clk;
            reg [WIDTH-1:0] data;

            mju_clock_gate u_gate (
                .clk         (clk),
                .enable      (match_valid & (write_pointer[1:0] == e)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= word;
            end

            assign entries[e*WIDTH +: WIDTH] = data;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Pointers and ready
    // ------------------------------------------------------------------------

    // A word reaches an entry three edges after the ready that allowed it,
    // so ready stays high only while the FIFO empties at this edge. The
    // word now on the port and the next three then fit the four entries.
    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
            read_pointer  <= 3'd0;
        end else begin
            if (match_valid) begin
                write_pointer <= write_pointer + 3'd1;
            end

            if (pop) begin
                read_pointer <= read_pointer + 3'd1;
            end
        end
    end

    // Overflow and underflow
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(match_valid & (occupancy == 3'd4) & ~pop));
            assert (!(pop & (occupancy == 3'd0)));
        end
    end

    always @(posedge clk) begin
        if (!ready_rst_n) begin
            match_ready <= 1'b0;
        end else begin
            match_ready <= occupancy == {2'd0, pop};
        end
    end

    // Head
    wire [WIDTH-1:0] head = entries[read_pointer[1:0]*WIDTH +: WIDTH];

    assign head_valid   = occupancy != 3'd0;
    assign head_hit     = head[142];
    assign head_last    = head[141];
    assign head_offset  = head[140:128];
    assign head_key     = head[127:64];
    assign head_payload = head[63:0];

endmodule
