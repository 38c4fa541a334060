// ============================================================================
// stub_ingest.v - bench-driven stand-in for mju_ingest
// ============================================================================

module mju_ingest #(
    parameter LANES = 4
) (
    input               clk,
    input               ring_clk,
    input               rst_n,
    input               ring_rst_n,
    input               outer_valid,
    output              outer_ready,
    input               outer_last,
    input  [63:0]       outer_key,
    input  [63:0]       outer_payload,
    input               inner_valid,
    output              inner_ready,
    input               inner_last,
    input  [63:0]       inner_key,
    input  [63:0]       inner_payload,
    output              bcast_valid,
    output [15:0]       bcast_seq,
    output [63:0]       bcast_lower,
    output [63:0]       bcast_upper,
    output              bcast_mode,
    output              bcast_count,
    output [7:0]        bcast_row,
    output [4:0]        bcast_idx,
    output [4:0]        bcast_live,
    output [8:0]        bcast_step,
    output              bcast_first,
    output              bcast_last,
    output              ins_valid,
    output [4:0]        ins_idx,
    output [7:0]        ins_row,
    output [63:0]       ins_key,
    output [63:0]       ins_payload,
    input  [2*LANES-1:0] crd0_lane,
    input  [2*LANES-1:0] crd1_lane,
    input  [2*LANES-1:0] crd2_lane,
    input  [2*LANES-1:0] crd3_lane,
    input               crd0_pass,
    input               crd1_pass,
    input               crd2_pass,
    input               crd3_pass,
    input               dead0_valid,
    input               dead1_valid,
    input               dead2_valid,
    input               dead3_valid,
    input  [12:0]       dead0_count,
    input  [12:0]       dead1_count,
    input  [12:0]       dead2_count,
    input  [12:0]       dead3_count,
    output reg          orec_valid,
    output reg [15:0]   orec_seq,
    output reg [63:0]   orec_key,
    output reg [63:0]   orec_payload,
    output reg          orec_last,
    output reg          orec_mode,
    output reg          orec_present,
    input               ret_valid,
    input               ring_in_valid,
    input  [7:0]        ring_in_data,
    output reg          ring_out_valid,
    output reg [7:0]    ring_out_data,
    input               scan_en,
    input  [3:0]        scan_in,
    output [3:0]        scan_out
);

    assign outer_ready  = 1'b0;
    assign inner_ready  = 1'b0;
    assign bcast_valid  = 1'b0;
    assign bcast_seq    = 16'd0;
    assign bcast_lower  = 64'd0;
    assign bcast_upper  = 64'd0;
    assign bcast_mode   = 1'b0;
    assign bcast_count  = 1'b0;
    assign bcast_row    = 8'd0;
    assign bcast_idx    = 5'd0;
    assign bcast_live   = 5'd0;
    assign bcast_step   = 9'd0;
    assign bcast_first  = 1'b0;
    assign bcast_last   = 1'b0;
    assign ins_valid    = 1'b0;
    assign ins_idx      = 5'd0;
    assign ins_row      = 8'd0;
    assign ins_key      = 64'd0;
    assign ins_payload  = 64'd0;
    assign scan_out     = 4'd0;

    reg rst_q;
    reg ring_rst_q;
    integer next_entry;
    integer outstanding;

    always @(posedge ring_clk) begin
        ring_rst_q     <= ring_rst_n;
        ring_out_valid <= ring_in_valid & ring_rst_q;
        ring_out_data  <= ring_in_data;
    end

    // Outer entries in order, at most 128 outstanding
    always @(posedge clk) begin
        rst_q <= rst_n;
        if (!rst_q) begin
            orec_valid  <= 1'b0;
            next_entry  = 0;
            outstanding = 0;
        end else begin
            if (ret_valid) begin
                outstanding = outstanding - 1;
                top_tb.retired = top_tb.retired + 1;
            end
            orec_valid <= 1'b0;
            if (next_entry < top_tb.entry_count && outstanding < 128 &&
                ($urandom % 100) < top_tb.orec_rate) begin
                orec_valid   <= 1'b1;
                orec_seq     <= next_entry[15:0];
                orec_key     <= top_tb.entry_key[next_entry];
                orec_payload <= top_tb.entry_payload[next_entry];
                orec_last    <= top_tb.entry_last[next_entry];
                orec_mode    <= top_tb.entry_mode[next_entry];
                orec_present <= top_tb.entry_present[next_entry];
                top_tb.entry_sent[next_entry] = top_tb.cycle;
                next_entry  = next_entry + 1;
                outstanding = outstanding + 1;
            end
        end
    end

endmodule
