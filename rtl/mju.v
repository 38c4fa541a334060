// ============================================================================
// mju.v - merge join unit top level
// ============================================================================

module mju (
    input          clk,
    input          rst_n,

    input          outer_valid,
    output         outer_ready,
    input          outer_last,
    input  [63:0]  outer_key,
    input  [63:0]  outer_payload,

    input          inner_valid,
    output         inner_ready,
    input          inner_last,
    input  [63:0]  inner_key,
    input  [63:0]  inner_payload,

    output         pair_valid,
    input          pair_ready,
    output         pair_hit,
    output         pair_last,
    output [255:0] pair_data,

    input          ring_clk,
    input          ring_rst_n,
    input          ring_in_valid,
    input  [7:0]   ring_in_data,
    output reg     ring_out_valid,
    output reg [7:0] ring_out_data,

    input          scan_en,
    input  [23:0]  scan_in,
    output [23:0]  scan_out
);

    localparam LANES = mju_pkg::LANES;

    // ========================================================================
    // Resets
    // ========================================================================

    wire core_distributed_rst_n;
    wire core_local_rst_n;
    wire ring_distributed_rst_n;
    wire ring_local_rst_n;

    mju_reset u_core_reset (
        .clk               (clk),
        .async_rst_n       (rst_n),
        .distributed_rst_n (core_distributed_rst_n),
        .local_rst_n       (core_local_rst_n)
    );

    mju_reset u_ring_reset (
        .clk               (ring_clk),
        .async_rst_n       (ring_rst_n),
        .distributed_rst_n (ring_distributed_rst_n),
        .local_rst_n       (ring_local_rst_n)
    );

    // ========================================================================
    // Partition links
    // ========================================================================

    // Broadcast and insertion
    wire          bcast_valid;
    wire [15:0]   bcast_seq;
    wire [63:0]   bcast_lower;
    wire [63:0]   bcast_upper;
    wire          bcast_mode;
    wire          bcast_count;
    wire [7:0]    bcast_row;
    wire [4:0]    bcast_idx;
    wire [4:0]    bcast_live;
    wire [8:0]    bcast_step;
    wire          bcast_first;
    wire          bcast_last;
    wire          ins_valid;
    wire [4:0]    ins_idx;
    wire [7:0]    ins_row;
    wire [63:0]   ins_key;
    wire [63:0]   ins_payload;

    // Credits and dead counts, one group a slice
    wire [2*LANES-1:0] crd_lane [0:3];
    wire [3:0]         crd_pass;
    wire [3:0]         dead_valid;
    wire [12:0]        dead_count [0:3];

    // Match words, one group a slice
    wire [3:0]    match_valid;
    wire [3:0]    match_hit;
    wire [3:0]    match_last;
    wire [12:0]   match_offset [0:3];
    wire [15:0]   match_seq [0:3];
    wire [63:0]   match_key [0:3];
    wire [63:0]   match_payload [0:3];
    wire [3:0]    match_ready;

    // Outer entries and retirement
    wire          orec_valid;
    wire [15:0]   orec_seq;
    wire [63:0]   orec_key;
    wire [63:0]   orec_payload;
    wire          orec_last;
    wire          orec_mode;
    wire          orec_present;
    wire          ret_valid;

    // Ring hops: 0 top node, 1 ingest, 2 to 5 slices
    wire [5:0]    hop_valid;
    wire [7:0]    hop_data [0:5];

    // ========================================================================
    // Ingest
    // ========================================================================

    mju_ingest u_ingest (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst_n          (core_distributed_rst_n),
        .ring_rst_n     (ring_distributed_rst_n),

        .outer_valid    (outer_valid),
        .outer_ready    (outer_ready),
        .outer_last     (outer_last),
        .outer_key      (outer_key),
        .outer_payload  (outer_payload),
        .inner_valid    (inner_valid),
        .inner_ready    (inner_ready),
        .inner_last     (inner_last),
        .inner_key      (inner_key),
        .inner_payload  (inner_payload),

        .bcast_valid    (bcast_valid),
        .bcast_seq      (bcast_seq),
        .bcast_lower    (bcast_lower),
        .bcast_upper    (bcast_upper),
        .bcast_mode     (bcast_mode),
        .bcast_count    (bcast_count),
        .bcast_row      (bcast_row),
        .bcast_idx      (bcast_idx),
        .bcast_live     (bcast_live),
        .bcast_step     (bcast_step),
        .bcast_first    (bcast_first),
        .bcast_last     (bcast_last),

        .ins_valid      (ins_valid),
        .ins_idx        (ins_idx),
        .ins_row        (ins_row),
        .ins_key        (ins_key),
        .ins_payload    (ins_payload),

        .crd0_lane      (crd_lane[0]),
        .crd1_lane      (crd_lane[1]),
        .crd2_lane      (crd_lane[2]),
        .crd3_lane      (crd_lane[3]),
        .crd0_pass      (crd_pass[0]),
        .crd1_pass      (crd_pass[1]),
        .crd2_pass      (crd_pass[2]),
        .crd3_pass      (crd_pass[3]),
        .dead0_valid    (dead_valid[0]),
        .dead1_valid    (dead_valid[1]),
        .dead2_valid    (dead_valid[2]),
        .dead3_valid    (dead_valid[3]),
        .dead0_count    (dead_count[0]),
        .dead1_count    (dead_count[1]),
        .dead2_count    (dead_count[2]),
        .dead3_count    (dead_count[3]),

        .orec_valid     (orec_valid),
        .orec_seq       (orec_seq),
        .orec_key       (orec_key),
        .orec_payload   (orec_payload),
        .orec_last      (orec_last),
        .orec_mode      (orec_mode),
        .orec_present   (orec_present),
        .ret_valid      (ret_valid),

        .ring_in_valid  (hop_valid[0]),
        .ring_in_data   (hop_data[0]),
        .ring_out_valid (hop_valid[1]),
        .ring_out_data  (hop_data[1]),

        .scan_en        (scan_en),
        .scan_in        (scan_in[7:4]),
        .scan_out       (scan_out[7:4])
    );

    // ========================================================================
    // Slices
    // ========================================================================

    genvar k;

    mju_slice u_slice0 (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst_n          (core_distributed_rst_n),
        .ring_rst_n     (ring_distributed_rst_n),
        .slice_id       (2'd0),

        .bcast_valid    (bcast_valid),
        .bcast_seq      (bcast_seq),
        .bcast_lower    (bcast_lower),
        .bcast_upper    (bcast_upper),
        .bcast_mode     (bcast_mode),
        .bcast_count    (bcast_count),
        .bcast_row      (bcast_row),
        .bcast_idx      (bcast_idx),
        .bcast_live     (bcast_live),
        .bcast_step     (bcast_step),
        .bcast_first    (bcast_first),
        .bcast_last     (bcast_last),

        .ins_valid      (ins_valid),
        .ins_idx        (ins_idx),
        .ins_row        (ins_row),
        .ins_key        (ins_key),
        .ins_payload    (ins_payload),

        .crd_lane       (crd_lane[0]),
        .crd_pass       (crd_pass[0]),
        .dead_valid     (dead_valid[0]),
        .dead_count     (dead_count[0]),

        .match_valid    (match_valid[0]),
        .match_hit      (match_hit[0]),
        .match_last     (match_last[0]),
        .match_offset   (match_offset[0]),
        .match_seq      (match_seq[0]),
        .match_key      (match_key[0]),
        .match_payload  (match_payload[0]),
        .match_ready    (match_ready[0]),

        .ring_in_valid  (hop_valid[1]),
        .ring_in_data   (hop_data[1]),
        .ring_out_valid (hop_valid[2]),
        .ring_out_data  (hop_data[2]),

        .scan_en        (scan_en),
        .scan_in        (scan_in[11:8]),
        .scan_out       (scan_out[11:8])
    );

    mju_slice u_slice1 (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst_n          (core_distributed_rst_n),
        .ring_rst_n     (ring_distributed_rst_n),
        .slice_id       (2'd1),

        .bcast_valid    (bcast_valid),
        .bcast_seq      (bcast_seq),
        .bcast_lower    (bcast_lower),
        .bcast_upper    (bcast_upper),
        .bcast_mode     (bcast_mode),
        .bcast_count    (bcast_count),
        .bcast_row      (bcast_row),
        .bcast_idx      (bcast_idx),
        .bcast_live     (bcast_live),
        .bcast_step     (bcast_step),
        .bcast_first    (bcast_first),
        .bcast_last     (bcast_last),

        .ins_valid      (ins_valid),
        .ins_idx        (ins_idx),
        .ins_row        (ins_row),
        .ins_key        (ins_key),
        .ins_payload    (ins_payload),

        .crd_lane       (crd_lane[1]),
        .crd_pass       (crd_pass[1]),
        .dead_valid     (dead_valid[1]),
        .dead_count     (dead_count[1]),

        .match_valid    (match_valid[1]),
        .match_hit      (match_hit[1]),
        .match_last     (match_last[1]),
        .match_offset   (match_offset[1]),
        .match_seq      (match_seq[1]),
        .match_key      (match_key[1]),
        .match_payload  (match_payload[1]),
        .match_ready    (match_ready[1]),

        .ring_in_valid  (hop_valid[2]),
        .ring_in_data   (hop_data[2]),
        .ring_out_valid (hop_valid[3]),
        .ring_out_data  (hop_data[3]),

        .scan_en        (scan_en),
        .scan_in        (scan_in[15:12]),
        .scan_out       (scan_out[15:12])
    );

    mju_slice u_slice2 (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst_n          (core_distributed_rst_n),
        .ring_rst_n     (ring_distributed_rst_n),
        .slice_id       (2'd2),

        .bcast_valid    (bcast_valid),
        .bcast_seq      (bcast_seq),
        .bcast_lower    (bcast_lower),
        .bcast_upper    (bcast_upper),
        .bcast_mode     (bcast_mode),
        .bcast_count    (bcast_count),
        .bcast_row      (bcast_row),
        .bcast_idx      (bcast_idx),
        .bcast_live     (bcast_live),
        .bcast_step     (bcast_step),
        .bcast_first    (bcast_first),
        .bcast_last     (bcast_last),

        .ins_valid      (ins_valid),
        .ins_idx        (ins_idx),
        .ins_row        (ins_row),
        .ins_key        (ins_key),
        .ins_payload    (ins_payload),

        .crd_lane       (crd_lane[2]),
        .crd_pass       (crd_pass[2]),
        .dead_valid     (dead_valid[2]),
        .dead_count     (dead_count[2]),

        .match_valid    (match_valid[2]),
        .match_hit      (match_hit[2]),
        .match_last     (match_last[2]),
        .match_offset   (match_offset[2]),
        .match_seq      (match_seq[2]),
        .match_key      (match_key[2]),
        .match_payload  (match_payload[2]),
        .match_ready    (match_ready[2]),

        .ring_in_valid  (hop_valid[3]),
        .ring_in_data   (hop_data[3]),
        .ring_out_valid (hop_valid[4]),
        .ring_out_data  (hop_data[4]),

        .scan_en        (scan_en),
        .scan_in        (scan_in[19:16]),
        .scan_out       (scan_out[19:16])
    );

    mju_slice u_slice3 (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst_n          (core_distributed_rst_n),
        .ring_rst_n     (ring_distributed_rst_n),
        .slice_id       (2'd3),

        .bcast_valid    (bcast_valid),
        .bcast_seq      (bcast_seq),
        .bcast_lower    (bcast_lower),
        .bcast_upper    (bcast_upper),
        .bcast_mode     (bcast_mode),
        .bcast_count    (bcast_count),
        .bcast_row      (bcast_row),
        .bcast_idx      (bcast_idx),
        .bcast_live     (bcast_live),
        .bcast_step     (bcast_step),
        .bcast_first    (bcast_first),
        .bcast_last     (bcast_last),

        .ins_valid      (ins_valid),
        .ins_idx        (ins_idx),
        .ins_row        (ins_row),
        .ins_key        (ins_key),
        .ins_payload    (ins_payload),

        .crd_lane       (crd_lane[3]),
        .crd_pass       (crd_pass[3]),
        .dead_valid     (dead_valid[3]),
        .dead_count     (dead_count[3]),

        .match_valid    (match_valid[3]),
        .match_hit      (match_hit[3]),
        .match_last     (match_last[3]),
        .match_offset   (match_offset[3]),
        .match_seq      (match_seq[3]),
        .match_key      (match_key[3]),
        .match_payload  (match_payload[3]),
        .match_ready    (match_ready[3]),

        .ring_in_valid  (hop_valid[4]),
        .ring_in_data   (hop_data[4]),
        .ring_out_valid (hop_valid[5]),
        .ring_out_data  (hop_data[5]),

        .scan_en        (scan_en),
        .scan_in        (scan_in[23:20]),
        .scan_out       (scan_out[23:20])
    );

    // Top chains are stitched after placement
    assign scan_out[3:0] = 4'd0;

    // ========================================================================
    // Merge
    // ========================================================================

    wire [3:0]   head_valid;
    wire [3:0]   head_hit;
    wire [3:0]   head_last;
    wire [51:0]  head_offset;
    wire [255:0] head_key;
    wire [255:0] head_payload;
    wire [3:0]   next_last;
    wire [3:0]   pop;
    wire [3:0]   pop_next;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_fifo
            mju_merge_fifo u_fifo (
                .clk           (clk),
                .rst_n         (core_local_rst_n),
                .ready_rst_n   (core_distributed_rst_n),
                .scan_en       (scan_en),
                .match_valid   (match_valid[k]),
                .match_hit     (match_hit[k]),
                .match_last    (match_last[k]),
                .match_offset  (match_offset[k]),
                .match_key     (match_key[k]),
                .match_payload (match_payload[k]),
                .match_ready   (match_ready[k]),
                .pop           (pop[k]),
                .pop_next      (pop_next[k]),
                .head_valid    (head_valid[k]),
                .head_hit      (head_hit[k]),
                .head_last     (head_last[k]),
                .head_offset   (head_offset[13*k +: 13]),
                .head_key      (head_key[64*k +: 64]),
                .head_payload  (head_payload[64*k +: 64]),
                .next_last     (next_last[k])
            );
        end
    endgenerate

    wire         entry_available;
    wire         entry_mode;
    wire         entry_last;
    wire         entry_present;
    wire         record_loaded;
    wire [127:0] record;
    wire         retire;
    wire         issue_ok;
    wire         beat_valid;
    wire         beat_hit;
    wire         beat_last;
    wire [127:0] beat_inner;

    mju_store u_store (
        .clk             (clk),
        .rst_n           (core_local_rst_n),
        .scan_en         (scan_en),
        .orec_valid      (orec_valid),
        .orec_seq        (orec_seq),
        .orec_key        (orec_key),
        .orec_payload    (orec_payload),
        .orec_last       (orec_last),
        .orec_mode       (orec_mode),
        .orec_present    (orec_present),
        .retire          (retire),
        .entry_available (entry_available),
        .entry_mode      (entry_mode),
        .entry_last      (entry_last),
        .entry_present   (entry_present),
        .record_loaded   (record_loaded),
        .record          (record)
    );

    mju_merge u_merge (
        .clk             (clk),
        .rst_n           (core_local_rst_n),
        .ready_rst_n     (core_distributed_rst_n),
        .head_valid      (head_valid),
        .head_hit        (head_hit),
        .head_last       (head_last),
        .head_offset     (head_offset),
        .head_key        (head_key),
        .head_payload    (head_payload),
        .next_last       (next_last),
        .pop             (pop),
        .pop_next        (pop_next),
        .entry_available (entry_available),
        .entry_mode      (entry_mode),
        .entry_last      (entry_last),
        .entry_present   (entry_present),
        .record_loaded   (record_loaded),
        .retire          (retire),
        .issue_ok        (issue_ok),
        .beat_valid      (beat_valid),
        .beat_hit        (beat_hit),
        .beat_last       (beat_last),
        .beat_inner      (beat_inner),
        .ret_valid       (ret_valid)
    );

    // ========================================================================
    // Output stage
    // ========================================================================

    wire [31:0] beats;
    wire [31:0] hits;
    wire [31:0] joins;

    mju_output u_output (
        .clk         (clk),
        .rst_n       (core_local_rst_n),
        .valid_rst_n (core_distributed_rst_n),
        .scan_en     (scan_en),
        .beat_valid  (beat_valid),
        .beat_hit    (beat_hit),
        .beat_last   (beat_last),
        .beat_inner  (beat_inner),
        .record      (record),
        .issue_ok    (issue_ok),
        .pair_valid  (pair_valid),
        .pair_hit    (pair_hit),
        .pair_last   (pair_last),
        .pair_data   (pair_data),
        .pair_ready  (pair_ready),
        .beats       (beats),
        .hits        (hits),
        .joins       (joins)
    );

    // ========================================================================
    // Ring node and status
    // ========================================================================

    wire [95:0] ring_counts;

    mju_ring_xfer #(
        .WIDTH       (96),
        .RESET_VALUE (96'd0)
    ) u_count_xfer (
        .source_clk        (clk),
        .source_rst_n      (core_local_rst_n),
        .source_data       ({joins, hits, beats}),
        .destination_clk   (ring_clk),
        .destination_rst_n (ring_local_rst_n),
        .destination_data  (ring_counts)
    );

    wire [3:0]  read_address;
    reg  [63:0] read_data;

    always @(*) begin
        case (read_address)
            4'd0:    read_data = {48'd0, LANES[7:0], 8'd0};
            4'd1:    read_data = {32'd0, ring_counts[31:0]};
            4'd2:    read_data = {32'd0, ring_counts[63:32]};
            4'd3:    read_data = {32'd0, ring_counts[95:64]};
            default: read_data = 64'd0;
        endcase
    end

    // The top holds no writable register, so the node's write port is open
    mju_ring_node u_node (
        .ring_clk         (ring_clk),
        .ring_rst_n       (ring_local_rst_n),
        .node_address     (3'd0),
        .in_valid         (ring_in_valid),
        .in_data          (ring_in_data),
        .out_valid        (hop_valid[0]),
        .out_data         (hop_data[0]),
        .reg_write        (),
        .reg_address      (),
        .reg_write_data   (),
        .reg_read_address (read_address),
        .reg_read_data    (read_data)
    );

    always @(posedge ring_clk) begin
        if (!ring_distributed_rst_n) begin
            ring_out_valid <= 1'b0;
        end else begin
            ring_out_valid <= hop_valid[5];
        end
    end

    always @(posedge ring_clk) begin
        ring_out_data <= hop_data[5];
    end

endmodule
