// ============================================================================
// mju_ingest.v - ingest partition of the merge join unit
// ============================================================================

module mju_ingest #(
    parameter LANES = mju_pkg::LANES
) (
    input                  clk,
    input                  ring_clk,
    input                  rst_n,
    input                  ring_rst_n,

    input                  outer_valid,
    output                 outer_ready,
    input                  outer_last,
    input  [63:0]          outer_key,
    input  [63:0]          outer_payload,

    input                  inner_valid,
    output                 inner_ready,
    input                  inner_last,
    input  [63:0]          inner_key,
    input  [63:0]          inner_payload,

    output                 bcast_valid,
    output [15:0]          bcast_seq,
    output [63:0]          bcast_lower,
    output [63:0]          bcast_upper,
    output                 bcast_mode,
    output                 bcast_count,
    output [7:0]           bcast_row,
    output [4:0]           bcast_idx,
    output [4:0]           bcast_live,
    output [8:0]           bcast_step,
    output                 bcast_first,
    output                 bcast_last,

    output                 ins_valid,
    output [4:0]           ins_idx,
    output [7:0]           ins_row,
    output [63:0]          ins_key,
    output [63:0]          ins_payload,

    input  [2*LANES-1:0]   crd0_lane,
    input                  crd0_pass,
    input  [2*LANES-1:0]   crd1_lane,
    input                  crd1_pass,
    input  [2*LANES-1:0]   crd2_lane,
    input                  crd2_pass,
    input  [2*LANES-1:0]   crd3_lane,
    input                  crd3_pass,

    input                  dead0_valid,
    input  [12:0]          dead0_count,
    input                  dead1_valid,
    input  [12:0]          dead1_count,
    input                  dead2_valid,
    input  [12:0]          dead2_count,
    input                  dead3_valid,
    input  [12:0]          dead3_count,

    output                 orec_valid,
    output [15:0]          orec_seq,
    output [63:0]          orec_key,
    output [63:0]          orec_payload,
    output                 orec_last,
    output                 orec_mode,
    output                 orec_present,

    input                  ret_valid,

    input                  ring_in_valid,
    input  [7:0]           ring_in_data,
    output                 ring_out_valid,
    output [7:0]           ring_out_data,

    input                  scan_en,
    input  [3:0]           scan_in,
    output [3:0]           scan_out
);

    localparam OUTER_DEPTH = 6;
    localparam INNER_DEPTH = 5;

    // Chains are stitched after placement
    assign scan_out = 4'd0;

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------

    // The port reset clears the handshake outputs at once and this copy
    // clears the logic behind them one cycle later
    reg reset_n;

    always @(posedge clk)
        reset_n <= rst_n;

    // ------------------------------------------------------------------------
    // Return inputs
    // ------------------------------------------------------------------------

    reg [8*LANES-1:0] lane_return;
    reg [3:0]         pass_return;
    reg               dead_valid;
    reg [12:0]        dead_count [0:3];
    reg               retire;

    always @(posedge clk) begin
        if (!reset_n) begin
            lane_return <= {8*LANES{1'b0}};
            pass_return <= 4'd0;
            dead_valid  <= 1'b0;
            retire      <= 1'b0;
        end else begin
            lane_return <= {crd3_lane, crd2_lane, crd1_lane, crd0_lane};
            pass_return <= {crd3_pass, crd2_pass, crd1_pass, crd0_pass};
            dead_valid  <= dead0_valid;
            retire      <= ret_valid;
        end
    end

    always @(posedge clk) begin
        dead_count[0] <= dead0_count;
        dead_count[1] <= dead1_count;
        dead_count[2] <= dead2_count;
        dead_count[3] <= dead3_count;
    end

    // The four slices finish a pass in the same cycle
    always @(posedge clk)
        if (reset_n)
            assert ({dead3_valid, dead2_valid, dead1_valid} == {3{dead0_valid}});

    wire [13:0] dead_total = {1'b0, dead_count[0]} + {1'b0, dead_count[1]}
                           + {1'b0, dead_count[2]} + {1'b0, dead_count[3]};

    // ------------------------------------------------------------------------
    // Ring node and configuration
    // ------------------------------------------------------------------------

    wire        config_mode;
    wire        config_enable;
    wire        config_ready;
    wire [63:0] config_before;
    wire [63:0] config_after;
    wire [31:0] outer_drops;
    wire [31:0] inner_drops;
    wire [31:0] overflows;
    wire        outer_order;
    wire        inner_order;
    wire        overflow_flag;

    mju_ingest_ring #(
        .LANES (LANES)
    ) u_ring (
        .clk            (clk),
        .reset_n        (reset_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .scan_en        (scan_en),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .config_mode    (config_mode),
        .config_enable  (config_enable),
        .config_ready   (config_ready),
        .config_before  (config_before),
        .config_after   (config_after),
        .outer_drops    (outer_drops),
        .inner_drops    (inner_drops),
        .overflows      (overflows),
        .status         ({overflow_flag, inner_order, outer_order})
    );

    // ------------------------------------------------------------------------
    // Outer stream
    // ------------------------------------------------------------------------

    wire        outer_pop;
    wire        outer_record_valid;
    wire [63:0] outer_record_key;
    wire [63:0] outer_record_payload;
    wire        outer_record_last;
    wire        outer_record_present;

    mju_ingest_stream #(
        .DEPTH (OUTER_DEPTH)
    ) u_outer (
        .clk            (clk),
        .rst_n          (rst_n),
        .reset_n        (reset_n),
        .enable         (config_enable),
        .forward        (config_ready),
        .port_valid     (outer_valid),
        .port_ready     (outer_ready),
        .port_last      (outer_last),
        .port_key       (outer_key),
        .port_payload   (outer_payload),
        .pop            (outer_pop),
        .record_valid   (outer_record_valid),
        .record_key     (outer_record_key),
        .record_payload (outer_record_payload),
        .record_last    (outer_record_last),
        .record_present (outer_record_present),
        .drops          (outer_drops),
        .order_flag     (outer_order)
    );

    wire        outer_mode;
    wire [63:0] outer_lower;
    wire [63:0] outer_upper;

    mju_ingest_bounds u_bounds (
        .clk           (clk),
        .reset_n       (reset_n),
        .scan_en       (scan_en),
        .config_mode   (config_mode),
        .config_before (config_before),
        .config_after  (config_after),
        .record_valid  (outer_record_valid),
        .record_key    (outer_record_key),
        .record_last   (outer_record_last),
        .mode          (outer_mode),
        .lower         (outer_lower),
        .upper         (outer_upper)
    );

    wire [OUTER_DEPTH-1:0]     outer_queue_valid;
    wire [OUTER_DEPTH*259-1:0] outer_queue;

    mju_ingest_queue #(
        .DEPTH (OUTER_DEPTH),
        .WIDTH (259)
    ) u_outer_queue (
        .clk       (clk),
        .reset_n   (reset_n),
        .push      (outer_record_valid),
        .push_data ({outer_record_present, outer_record_last, outer_mode, outer_upper,
                     outer_lower, outer_record_payload, outer_record_key}),
        .pop       (outer_pop),
        .valid     (outer_queue_valid),
        .entries   (outer_queue)
    );

    // ------------------------------------------------------------------------
    // Inner stream
    // ------------------------------------------------------------------------

    wire        inner_pop;
    wire        inner_record_valid;
    wire [63:0] inner_record_key;
    wire [63:0] inner_record_payload;
    wire        inner_record_last;
    wire        inner_record_present;

    mju_ingest_stream #(
        .DEPTH (INNER_DEPTH)
    ) u_inner (
        .clk            (clk),
        .rst_n          (rst_n),
        .reset_n        (reset_n),
        .enable         (config_enable),
        .forward        (1'b1),
        .port_valid     (inner_valid),
        .port_ready     (inner_ready),
        .port_last      (inner_last),
        .port_key       (inner_key),
        .port_payload   (inner_payload),
        .pop            (inner_pop),
        .record_valid   (inner_record_valid),
        .record_key     (inner_record_key),
        .record_payload (inner_record_payload),
        .record_last    (inner_record_last),
        .record_present (inner_record_present),
        .drops          (inner_drops),
        .order_flag     (inner_order)
    );

    wire [INNER_DEPTH-1:0]     inner_queue_valid;
    wire [INNER_DEPTH*130-1:0] inner_queue;

    mju_ingest_queue #(
        .DEPTH (INNER_DEPTH),
        .WIDTH (130)
    ) u_inner_queue (
        .clk       (clk),
        .reset_n   (reset_n),
        .push      (inner_record_valid),
        .push_data ({inner_record_present, inner_record_last, inner_record_payload,
                     inner_record_key}),
        .pop       (inner_pop),
        .valid     (inner_queue_valid),
        .entries   (inner_queue)
    );

    // ------------------------------------------------------------------------
    // Window controller
    // ------------------------------------------------------------------------

    wire        key_write;
    wire [31:0] key_write_select;
    wire [31:0] key_read_select;
    wire [63:0] key_read;
    wire        lane_ok;
    wire        pass_ok;
    wire        take_lane;
    wire        take_pass;
    wire [4:0]  tail_idx;
    wire        tail_bank_full;

    mju_ingest_window #(
        .LANES (LANES)
    ) u_window (
        .clk              (clk),
        .rst_n            (rst_n),
        .reset_n          (reset_n),
        .outer_valid      (outer_queue_valid[2:0]),
        .outer_entry      (outer_queue[0 +: 3*259]),
        .outer_pop        (outer_pop),
        .inner_valid      (inner_queue_valid[1:0]),
        .inner_entry      (inner_queue[0 +: 2*130]),
        .inner_pop        (inner_pop),
        .key_write        (key_write),
        .key_write_select (key_write_select),
        .key_read_select  (key_read_select),
        .key_read         (key_read),
        .lane_ok          (lane_ok),
        .pass_ok          (pass_ok),
        .take_lane        (take_lane),
        .take_pass        (take_pass),
        .tail_idx         (tail_idx),
        .tail_bank_full   (tail_bank_full),
        .dead_valid       (dead_valid),
        .dead_total       (dead_total),
        .ret_valid        (retire),
        .bcast_valid      (bcast_valid),
        .bcast_seq        (bcast_seq),
        .bcast_lower      (bcast_lower),
        .bcast_upper      (bcast_upper),
        .bcast_mode       (bcast_mode),
        .bcast_count      (bcast_count),
        .bcast_row        (bcast_row),
        .bcast_idx        (bcast_idx),
        .bcast_live       (bcast_live),
        .bcast_step       (bcast_step),
        .bcast_first      (bcast_first),
        .bcast_last       (bcast_last),
        .ins_valid        (ins_valid),
        .ins_idx          (ins_idx),
        .ins_row          (ins_row),
        .ins_key          (ins_key),
        .ins_payload      (ins_payload),
        .orec_valid       (orec_valid),
        .orec_seq         (orec_seq),
        .orec_key         (orec_key),
        .orec_payload     (orec_payload),
        .orec_last        (orec_last),
        .orec_mode        (orec_mode),
        .orec_present     (orec_present),
        .overflows        (overflows),
        .overflow_flag    (overflow_flag)
    );

    mju_ingest_keys u_keys (
        .clk         (clk),
        .scan_en     (scan_en),
        .write        (key_write),
        .write_select (key_write_select),
        .write_key    (inner_queue[63:0]),
        .read_select  (key_read_select),
        .read_key     (key_read)
    );

    mju_ingest_credit #(
        .LANES (LANES)
    ) u_credit (
        .clk         (clk),
        .reset_n     (reset_n),
        .lane_return (lane_return),
        .pass_return (pass_return),
        .take_lane   (take_lane),
        .take_pass   (take_pass),
        .lane_ok     (lane_ok),
        .pass_ok     (pass_ok)
    );

    mju_ingest_mirror #(
        .LANES (LANES)
    ) u_mirror (
        .clk           (clk),
        .reset_n       (reset_n),
        .step_valid    (bcast_valid),
        .step_row      (bcast_row),
        .step_idx      (bcast_idx),
        .step_live     (bcast_live),
        .ins_valid     (ins_valid),
        .ins_idx       (ins_idx),
        .ins_row       (ins_row),
        .check_idx     (tail_idx),
        .check_advance (key_write),
        .check_full    (tail_bank_full)
    );

endmodule
