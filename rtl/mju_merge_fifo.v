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
    input             pop_next,
    output            head_valid,
    output            head_hit,
    output            head_last,
    output     [12:0] head_offset,
    output     [63:0] head_key,
    output     [63:0] head_payload,
    output            next_last
);

    localparam WIDTH = 143;
    localparam DEPTH = 6;

    reg [DEPTH-1:0] write_pointer;
    reg [DEPTH-1:0] read_pointer;
    reg [2:0]       occupancy;

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    // The port word goes straight into the entry at the write pointer, so
    // the boundary path ends at a flop behind a clock gate
    wire [WIDTH-1:0]       word = {match_hit, match_last, match_offset, match_key, match_payload};
    wire [DEPTH*WIDTH-1:0] entries;

    genvar e;
    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
            wire            entry_clk;
            reg [WIDTH-1:0] data;

            mju_clock_gate u_gate (
                .clk         (clk),
                .enable      (match_valid & write_pointer[e]),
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

    // pop takes the head and pop_next the word behind it as well. Both
    // arrive late, so they only select among values formed from flops.
    wire [2:0]       occupancy_kept = occupancy + {2'd0, match_valid};
    wire [DEPTH-1:0] read_following = {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
    wire [DEPTH-1:0] read_beyond    = {read_pointer[DEPTH-3:0], read_pointer[DEPTH-1:DEPTH-2]};

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= {{(DEPTH-1){1'b0}}, 1'b1};
            read_pointer  <= {{(DEPTH-1){1'b0}}, 1'b1};
            occupancy     <= 3'd0;
        end else begin
            if (match_valid) begin
                write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
            end

            if (pop_next) begin
                read_pointer <= read_beyond;
                occupancy    <= occupancy_kept - 3'd2;
            end else if (pop) begin
                read_pointer <= read_following;
                occupancy    <= occupancy_kept - 3'd1;
            end else begin
                occupancy    <= occupancy_kept;
            end
        end
    end

    // Overflow, underflow and the two-word pop
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(match_valid & (occupancy == DEPTH) & ~pop));
            assert (!(pop & (occupancy == 3'd0)));
            assert (!(pop_next & ~pop));
            assert (!(pop_next & (occupancy < 3'd2)));
            assert (!(pop_next & (head_last | ~next_last)));
        end
    end

    // A word reaches an entry three edges after the ready that allowed it, so
    // after an edge up to three words may still arrive: one for each ready of
    // that edge and the two before it. Ready stays high while the words that
    // remain after this edge's pops, the words that the last three readies
    // may still bring (the oldest of them may be the word on the port now),
    // and one more word fit. A FIFO whose ready was low keeps room for those
    // words only, so it asks for words as soon as it has room and does not
    // run dry while its slice still sends. Ready falls with the early reset
    // and rises one cycle after the FIFO leaves reset.
    reg  [1:0] ready_history;
    wire [2:0] granted = {2'd0, match_ready} + {2'd0, ready_history[0]} + {2'd0, ready_history[1]};
    wire [3:0] claimed = {1'b0, occupancy} + {1'b0, granted};

    wire room_now       = claimed <= 4'd5;
    wire room_after_one = claimed <= 4'd6;
    wire room_after_two = claimed <= 4'd7;

    always @(posedge clk) begin
        if (!ready_rst_n) begin
            match_ready   <= 1'b0;
            ready_history <= 2'b00;
        end else begin
            match_ready   <= rst_n & (pop_next ? room_after_two : pop ? room_after_one : room_now);
            ready_history <= {ready_history[0], match_ready};
        end
    end

    // ------------------------------------------------------------------------
    // Head
    // ------------------------------------------------------------------------

    reg [WIDTH-1:0] head;
    reg             following_last;
    integer i;

    always @(*) begin
        head           = {WIDTH{1'b0}};
        following_last = 1'b0;
        for (i = 0; i < DEPTH; i = i + 1) begin
            head           = head | (entries[i*WIDTH +: WIDTH] & {WIDTH{read_pointer[i]}});
            following_last = following_last | (entries[i*WIDTH + 141] & read_following[i]);
        end
    end

    assign head_valid   = occupancy != 3'd0;
    assign head_hit     = head[142];
    assign head_last    = head[141];
    assign head_offset  = head[140:128];
    assign head_key     = head[127:64];
    assign head_payload = head[63:0];
    assign next_last    = (occupancy >= 3'd2) & following_last;

endmodule
