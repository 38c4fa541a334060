// ===========================================================================
// mju_slice.v - window slice partition
// ===========================================================================

module mju_slice #(
    parameter LANES = mju_pkg::LANES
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

    output reg               dead_valid,
    output reg [12:0]        dead_count,

    output                   match_valid,
    output                   match_hit,
    output                   match_last,
    output [12:0]            match_offset,
    output [15:0]            match_seq,
    output [63:0]            match_key,
    output [63:0]            match_payload,
    input                    match_ready,

    input                    ring_in_valid,
    input  [7:0]             ring_in_data,
    output                   ring_out_valid,
    output [7:0]             ring_out_data,

    input                    scan_en,
    input  [3:0]             scan_in,
    output [3:0]             scan_out
);

    localparam COPIES = (LANES + 1) / 2;
    localparam [12:0] STEP_SIZE = 4 * LANES;

    // chains are stitched after placement
    assign scan_out = 4'd0;

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------

    // The port reset clears the output handshakes, and this registered copy
    // clears the logic behind them one cycle later.
    reg reset_n;

    always @(posedge clk)
        reset_n <= rst_n;

    // ------------------------------------------------------------------------
    // Input flops
    // ------------------------------------------------------------------------

    reg         input_valid;
    reg [15:0]  input_seq;
    reg [63:0]  input_lower;
    reg [63:0]  input_upper;
    reg         input_mode;
    reg         input_count;
    reg [7:0]   input_row;
    reg [4:0]   input_idx;
    reg [4:0]   input_live;
    reg [12:0]  input_offset;
    reg         input_first;
    reg         input_last;

    reg         ins_input_valid;
    reg [4:0]   ins_input_idx;
    reg [7:0]   ins_input_row;
    reg [127:0] ins_input_record;

    reg [1:0]   core_slice_id;

    // Input valids follow the port reset, so that a step or insertion in
    // the first cycle after reset is taken.
    always @(posedge clk) begin
        if (!rst_n) begin
            input_valid     <= 1'b0;
            ins_input_valid <= 1'b0;
        end else begin
            input_valid     <= bcast_valid;
            ins_input_valid <= ins_valid;
        end
    end

    always @(posedge clk) begin
        input_seq        <= bcast_seq;
        input_lower      <= bcast_lower;
        input_upper      <= bcast_upper;
        input_mode       <= bcast_mode;
        input_count      <= bcast_count;
        input_row        <= bcast_row;
        input_idx        <= bcast_idx;
        input_live       <= bcast_live;
        input_offset     <= STEP_SIZE * {4'd0, bcast_step};
        input_first      <= bcast_first;
        input_last       <= bcast_last;
        ins_input_idx    <= ins_idx;
        ins_input_row    <= ins_row;
        ins_input_record <= {ins_key, ins_payload};
        core_slice_id    <= slice_id;
    end

    // ------------------------------------------------------------------------
    // Step fields along the bank pipeline
    // ------------------------------------------------------------------------

    reg         access_valid;
    reg         read_valid;
    reg         compare_valid;
    reg         order_valid;

    always @(posedge clk) begin
        if (!reset_n) begin
            access_valid  <= 1'b0;
            read_valid    <= 1'b0;
            compare_valid <= 1'b0;
            order_valid   <= 1'b0;
        end else begin
            access_valid  <= input_valid;
            read_valid    <= access_valid;
            compare_valid <= read_valid;
            order_valid   <= compare_valid;
        end
    end

    reg [15:0]  access_seq;
    reg [15:0]  read_seq;
    reg [15:0]  compare_seq;
    reg [15:0]  order_seq;
    reg [3:0]   access_flags;
    reg [3:0]   read_flags;
    reg [3:0]   compare_flags;
    reg [3:0]   order_flags;
    reg [12:0]  access_offset;
    reg [12:0]  read_offset;
    reg [12:0]  compare_offset;

    always @(posedge clk) begin
        access_seq     <= input_seq;
        read_seq       <= access_seq;
        compare_seq    <= read_seq;
        order_seq      <= compare_seq;
        access_flags   <= {input_mode, input_count, input_first, input_last};
        read_flags     <= access_flags;
        compare_flags  <= read_flags;
        order_flags    <= compare_flags;
        access_offset  <= input_offset;
        read_offset    <= access_offset;
        compare_offset <= read_offset;
    end

    wire order_mode  = order_flags[3];
    wire order_count = order_flags[2];
    wire order_first = order_flags[1];
    wire order_last  = order_flags[0];

    // Bounds, copied per lane pair at the compare stage
    reg [127:0]          access_bounds;
    reg [127:0]          read_bounds;
    reg [COPIES*128-1:0] compare_bounds;

    wire access_bounds_clk;
    wire read_bounds_clk;
    wire compare_bounds_clk;

    mju_clock_gate u_access_bounds_gate (
        .clk         (clk),
        .enable      (input_valid),
        .test_enable (scan_en),
        .gated_clk   (access_bounds_clk)
    );

    mju_clock_gate u_read_bounds_gate (
        .clk         (clk),
        .enable      (access_valid),
        .test_enable (scan_en),
        .gated_clk   (read_bounds_clk)
    );

    mju_clock_gate u_compare_bounds_gate (
        .clk         (clk),
        .enable      (read_valid),
        .test_enable (scan_en),
        .gated_clk   (compare_bounds_clk)
    );

    always @(posedge access_bounds_clk)
        access_bounds <= {input_lower, input_upper};

    always @(posedge read_bounds_clk)
        read_bounds <= access_bounds;

    always @(posedge compare_bounds_clk)
        compare_bounds <= {COPIES{read_bounds}};

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    wire [LANES-1:0]     slot_used;
    wire [LANES-1:0]     hit;
    wire [LANES-1:0]     dead;
    wire [LANES-1:0]     wrap;
    wire [LANES*13-1:0]  offset;
    wire [LANES*128-1:0] record;

    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_lane
            mju_slice_lane #(
                .LANES (LANES),
                .LANE  (l)
            ) u_lane (
                .clk         (clk),
                .rst_n       (reset_n),
                .scan_en     (scan_en),
                .slice_id    (core_slice_id),
                .step_valid  (input_valid),
                .step_row    (input_row),
                .step_idx    (input_idx),
                .step_live   (input_live),
                .ins_valid   (ins_input_valid),
                .ins_idx     (ins_input_idx),
                .ins_row     (ins_input_row),
                .ins_record  (ins_input_record),
                .step_offset (compare_offset),
                .lower       (compare_bounds[(l/2)*128+64 +: 64]),
                .upper       (compare_bounds[(l/2)*128 +: 64]),
                .slot_used   (slot_used[l]),
                .hit         (hit[l]),
                .dead        (dead[l]),
                .wrap        (wrap[l]),
                .offset      (offset[l*13 +: 13]),
                .record      (record[l*128 +: 128])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Order stage
    // ------------------------------------------------------------------------

    wire band_step = order_valid & ~order_mode & ~order_count;
    wire pass_push = order_valid & ~order_count & order_first;
    wire pass_end  = order_valid & ~order_count & order_last;
    wire pass_done = order_valid & order_last;

    wire [LANES-1:0] lane_push   = band_step ? hit : {LANES{1'b0}};
    wire [LANES-1:0] lane_unused = band_step ? ~hit : {LANES{1'b0}};

    // An as-of pass is a single step, so its answer is the step's hit of
    // largest offset. Lanes that wrapped past the step base hold the larger
    // offsets.
    wire [LANES-1:0] wrapped_hit = hit & wrap;
    wire [LANES-1:0] asof_group  = (|wrapped_hit) ? wrapped_hit : hit;

    reg [LANES-1:0] asof_select;
    reg [12:0]      asof_offset;
    reg [127:0]     asof_record;

    integer i;
    always @* begin
        asof_select = {LANES{1'b0}};
        for (i = 0; i < LANES; i = i + 1)
            if (asof_group[i])
                asof_select = {{(LANES-1){1'b0}}, 1'b1} << i;

        asof_offset = 13'd0;
        asof_record = 128'd0;
        for (i = 0; i < LANES; i = i + 1) begin
            asof_offset = asof_offset | (offset[i*13 +: 13] & {13{asof_select[i]}});
            asof_record = asof_record | (record[i*128 +: 128] & {128{asof_select[i]}});
        end
    end

    always @(posedge clk)
        if (reset_n)
            assert (!(order_valid & order_mode & ~order_count & ~(order_first & order_last)));

    // Dead entries of the pass
    reg [2:0]  step_dead;
    reg [12:0] dead_total;

    integer n;
    always @* begin
        step_dead = 3'd0;
        for (n = 0; n < LANES; n = n + 1)
            step_dead = step_dead + {2'd0, dead[n]};
    end

    wire [12:0] dead_sum = (order_first ? 13'd0 : dead_total) + {10'd0, step_dead};

    always @(posedge clk)
        if (order_valid)
            dead_total <= dead_sum;

    always @(posedge clk) begin
        if (!rst_n)
            dead_valid <= 1'b0;
        else
            dead_valid <= pass_done;
    end

    always @(posedge clk)
        if (pass_done)
            dead_count <= dead_sum;

    // ------------------------------------------------------------------------
    // Match buffers and output
    // ------------------------------------------------------------------------

    mju_slice_match #(
        .LANES      (LANES),
        .LANE_DEPTH (8),
        .PASS_DEPTH (16)
    ) u_match (
        .clk           (clk),
        .rst_n         (reset_n),
        .port_rst_n    (rst_n),
        .scan_en       (scan_en),
        .lane_push     (lane_push),
        .lane_offset   (offset),
        .lane_record   (record),
        .lane_unused   (lane_unused),
        .pass_push     (pass_push),
        .pass_end      (pass_end),
        .pass_seq      (order_seq),
        .pass_hit      (order_mode & |hit),
        .pass_offset   (asof_offset),
        .pass_record   (asof_record),
        .match_ready   (match_ready),
        .match_valid   (match_valid),
        .match_hit     (match_hit),
        .match_last    (match_last),
        .match_offset  (match_offset),
        .match_seq     (match_seq),
        .match_key     (match_key),
        .match_payload (match_payload),
        .crd_lane      (crd_lane),
        .crd_pass      (crd_pass)
    );

    // ------------------------------------------------------------------------
    // Status and ring
    // ------------------------------------------------------------------------

    mju_slice_status #(
        .LANES (LANES)
    ) u_status (
        .clk            (clk),
        .rst_n          (reset_n),
        .slot_used      (slot_used),
        .pass_done      (pass_done),
        .hit_sent       (match_valid & match_hit),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .slice_id       (slice_id),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data)
    );

endmodule
