// ============================================================================
// stub_slice.v - bench-driven stand-in for mju_slice
// ============================================================================

module mju_slice #(
    parameter LANES = 4
) (
    input                    clk,
    input                    ring_clk,
    input                    rst_n,
    input                    ring_rst_n,
    input  [1:0]             slice_id,
    input                    bcast_valid,
    input  [15:0]            bcast_seq,
    input  [63:0]            bcast_lower,
    input  [63:0]            bcast_upper,
    input                    bcast_mode,
    input                    bcast_count,
    input  [7:0]             bcast_row,
    input  [4:0]             bcast_idx,
    input  [4:0]             bcast_live,
    input  [8:0]             bcast_step,
    input                    bcast_first,
    input                    bcast_last,
    input                    ins_valid,
    input  [4:0]             ins_idx,
    input  [7:0]             ins_row,
    input  [63:0]            ins_key,
    input  [63:0]            ins_payload,
    output [2*LANES-1:0]     crd_lane,
    output                   crd_pass,
    output                   dead_valid,
    output [12:0]            dead_count,
    output reg               match_valid,
    output reg               match_hit,
    output reg               match_last,
    output reg [12:0]        match_offset,
    output reg [15:0]        match_seq,
    output reg [63:0]        match_key,
    output reg [63:0]        match_payload,
    input                    match_ready,
    input                    ring_in_valid,
    input  [7:0]             ring_in_data,
    output reg               ring_out_valid,
    output reg [7:0]         ring_out_data,
    input                    scan_en,
    input  [3:0]             scan_in,
    output [3:0]             scan_out
);

    assign crd_lane   = {2*LANES{1'b0}};
    assign crd_pass   = 1'b0;
    assign dead_valid = 1'b0;
    assign dead_count = 13'd0;
    assign scan_out   = 4'd0;

    reg rst_q;
    reg ring_rst_q;
    reg ready_first;
    integer next_word;
    integer seq;

    always @(posedge ring_clk) begin
        ring_rst_q     <= ring_rst_n;
        ring_out_valid <= ring_in_valid & ring_rst_q;
        ring_out_data  <= ring_in_data;
    end

    // One sampling flop and the output flop give the two words that may
    // follow a ready fall
    always @(posedge clk) begin
        rst_q <= rst_n;
        if (!rst_q) begin
            match_valid  <= 1'b0;
            ready_first  <= 1'b0;
            next_word    = 0;
        end else begin
            ready_first  <= match_ready;
            match_valid  <= 1'b0;
            if (next_word < top_tb.word_count[slice_id] && ready_first &&
                ($urandom % 100) < top_tb.match_rate) begin
                seq = top_tb.word_seq[slice_id][next_word];
                if (top_tb.entry_sent[seq] >= 0 && top_tb.cycle >= top_tb.entry_sent[seq] + 3) begin
                    match_valid   <= 1'b1;
                    match_hit     <= top_tb.word_hit[slice_id][next_word];
                    match_last    <= top_tb.word_last[slice_id][next_word];
                    match_offset  <= top_tb.word_offset[slice_id][next_word];
                    match_seq     <= seq[15:0];
                    match_key     <= top_tb.word_key[slice_id][next_word];
                    match_payload <= top_tb.word_payload[slice_id][next_word];
                    next_word     = next_word + 1;
                end
            end
        end
    end

endmodule
