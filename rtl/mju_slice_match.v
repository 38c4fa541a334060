// ===========================================================================
// mju_slice_match.v - match buffers and ordered word output
// ===========================================================================

module mju_slice_match #(
    parameter LANES      = 4,
    parameter LANE_DEPTH = 8,
    parameter PASS_DEPTH = 16
) (
    input                     clk,
    input                     rst_n,
    input                     port_rst_n,
    input                     scan_en,

    // order stage
    input  [LANES-1:0]        lane_push,
    input  [LANES*13-1:0]     lane_offset,
    input  [LANES*128-1:0]    lane_record,
    input  [LANES-1:0]        lane_unused,
    input                     pass_push,
    input                     pass_end,
    input  [15:0]             pass_seq,
    input                     pass_hit,
    input  [12:0]             pass_offset,
    input  [127:0]            pass_record,

    // match port
    input                     match_ready,
    output reg                match_valid,
    output reg                match_hit,
    output reg                match_last,
    output reg [12:0]         match_offset,
    output reg [15:0]         match_seq,
    output reg [63:0]         match_key,
    output reg [63:0]         match_payload,

    // credits
    output reg [2*LANES-1:0]  crd_lane,
    output reg                crd_pass
);

    localparam WORD_WIDTH = 4 + 13 + 128;
    localparam PASS_WIDTH = 16 + 1 + 13 + 128;

    // ------------------------------------------------------------------------
    // Pass tags
    // ------------------------------------------------------------------------

    // Words carry a 4-bit pass tag, which is unique because pass credits
    // keep at most PASS_DEPTH passes inside the slice. A pass enters the
    // pass FIFO at its first step and its words leave while it still steps,
    // because its later steps may wait for the lane credits that they free.
    reg [3:0] push_tag;
    reg [3:0] pop_tag;
    reg [4:0] ended;

    wire pass_pop;

    always @(posedge clk) begin
        if (!rst_n) begin
            push_tag <= 4'd0;
            pop_tag  <= 4'd0;
            ended    <= 5'd0;
        end else begin
            if (pass_end)
                push_tag <= push_tag + 4'd1;
            if (pass_pop)
                pop_tag <= pop_tag + 4'd1;
            ended <= ended + {4'd0, pass_end} - {4'd0, pass_pop};
        end
    end

    // ------------------------------------------------------------------------
    // Lane word FIFOs
    // ------------------------------------------------------------------------

    wire [LANES-1:0]            head_valid;
    wire [LANES*WORD_WIDTH-1:0] head_word;
    wire [LANES-1:0]            lane_pop;

    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_lane
            mju_slice_words #(
                .WIDTH (WORD_WIDTH),
                .DEPTH (LANE_DEPTH)
            ) u_words (
                .clk        (clk),
                .rst_n      (rst_n),
                .scan_en    (scan_en),
                .push       (lane_push[l]),
                .push_data  ({push_tag, lane_offset[l*13 +: 13], lane_record[l*128 +: 128]}),
                .pop        (lane_pop[l]),
                .head_valid (head_valid[l]),
                .head_data  (head_word[l*WORD_WIDTH +: WORD_WIDTH])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Pass FIFO
    // ------------------------------------------------------------------------

    wire                  pass_valid;
    wire [PASS_WIDTH-1:0] pass_head;

    mju_slice_fifo #(
        .WIDTH (PASS_WIDTH),
        .DEPTH (PASS_DEPTH)
    ) u_passes (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (pass_push),
        .push_data  ({pass_seq, pass_hit, pass_offset, pass_record}),
        .pop        (pass_pop),
        .head_valid (pass_valid),
        .head_data  (pass_head)
    );

    wire [15:0]  head_seq    = pass_head[157:142];
    wire         head_hit    = pass_head[141];
    wire [12:0]  head_offset = pass_head[140:128];
    wire [127:0] head_record = pass_head[127:0];

    // ------------------------------------------------------------------------
    // Oldest word of the head pass
    // ------------------------------------------------------------------------

    reg ready;

    always @(posedge clk) begin
        if (!rst_n)
            ready <= 1'b0;
        else
            ready <= match_ready;
    end

    reg [LANES-1:0]       candidate;
    reg [LANES-1:0]       winner;
    reg [LANES*LANES-1:0] earlier;

    integer i;
    integer j;
    always @* begin
        for (i = 0; i < LANES; i = i + 1)
            candidate[i] = head_valid[i] & (head_word[i*WORD_WIDTH+141 +: 4] == pop_tag);

        // one comparator a lane pair, since offsets in a pass are distinct
        earlier = {LANES*LANES{1'b0}};
        for (i = 0; i < LANES; i = i + 1)
            for (j = i + 1; j < LANES; j = j + 1) begin
                earlier[i*LANES+j] = head_word[i*WORD_WIDTH+128 +: 13] < head_word[j*WORD_WIDTH+128 +: 13];
                earlier[j*LANES+i] = ~earlier[i*LANES+j];
            end

        for (i = 0; i < LANES; i = i + 1) begin
            winner[i] = candidate[i];
            for (j = 0; j < LANES; j = j + 1)
                if (j != i)
                    winner[i] = winner[i] & (~candidate[j] | earlier[i*LANES+j]);
        end
    end

    wire any_word = |candidate;
    wire send     = ready & pass_valid & (any_word | (ended != 5'd0));

    assign lane_pop = send ? winner : {LANES{1'b0}};
    assign pass_pop = send & ~any_word;

    // ------------------------------------------------------------------------
    // Output word
    // ------------------------------------------------------------------------

    reg [12:0]  word_offset;
    reg [127:0] word_record;

    integer n;
    always @* begin
        word_offset = (head_hit & ~any_word) ? head_offset : 13'd0;
        word_record = (head_hit & ~any_word) ? head_record : 128'd0;
        for (n = 0; n < LANES; n = n + 1) begin
            word_offset = word_offset | (head_word[n*WORD_WIDTH+128 +: 13] & {13{winner[n]}});
            word_record = word_record | (head_word[n*WORD_WIDTH +: 128] & {128{winner[n]}});
        end
    end

    always @(posedge clk) begin
        if (!port_rst_n) begin
            match_valid <= 1'b0;
            match_hit   <= 1'b0;
            match_last  <= 1'b0;
        end else begin
            match_valid <= send;
            match_hit   <= send & (any_word | head_hit);
            match_last  <= send & ~any_word;
        end
    end

    wire word_clk;

    mju_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (send),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always @(posedge word_clk) begin
        match_offset  <= word_offset;
        match_seq     <= head_seq;
        match_key     <= word_record[127:64];
        match_payload <= word_record[63:0];
    end

    // ------------------------------------------------------------------------
    // Credits
    // ------------------------------------------------------------------------

    integer m;
    always @(posedge clk) begin
        if (!port_rst_n) begin
            crd_lane <= {2*LANES{1'b0}};
            crd_pass <= 1'b0;
        end else begin
            for (m = 0; m < LANES; m = m + 1)
                crd_lane[2*m +: 2] <= {1'b0, lane_unused[m]} + {1'b0, lane_pop[m]};
            crd_pass <= pass_pop;
        end
    end

endmodule
