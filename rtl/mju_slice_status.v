// ===========================================================================
// mju_slice_status.v - slice counters and ring node
// ===========================================================================

module mju_slice_status #(
    parameter LANES = 4
) (
    input              clk,
    input              rst_n,
    input  [LANES-1:0] slot_used,
    input              pass_done,
    input              hit_sent,

    input              ring_clk,
    input              ring_rst_n,
    input  [1:0]       slice_id,
    input              ring_in_valid,
    input  [7:0]       ring_in_data,
    output             ring_out_valid,
    output [7:0]       ring_out_data
);

    localparam [7:0] LANE_COUNT = LANES;

    // ------------------------------------------------------------------------
    // Saturating counters
    // ------------------------------------------------------------------------

    wire [31:0] passes;
    wire [31:0] hits;
    wire [31:0] slots;

    reg [2:0] slot_total;
    reg [2:0] slot_count;
    reg       pass_counted;
    reg       hit_counted;

    integer i;
    always @* begin
        slot_total = 3'd0;
        for (i = 0; i < LANES; i = i + 1)
            slot_total = slot_total + {2'd0, slot_used[i]};
    end

    // Events are counted a cycle late, which keeps their logic out of the
    // counters.
    always @(posedge clk) begin
        if (!rst_n) begin
            slot_count   <= 3'd0;
            pass_counted <= 1'b0;
            hit_counted  <= 1'b0;
        end else begin
            slot_count   <= slot_total;
            pass_counted <= pass_done;
            hit_counted  <= hit_sent;
        end
    end

    mju_slice_counter u_passes (
        .clk       (clk),
        .rst_n     (rst_n),
        .increment ({2'd0, pass_counted}),
        .count     (passes)
    );

    mju_slice_counter u_hits (
        .clk       (clk),
        .rst_n     (rst_n),
        .increment ({2'd0, hit_counted}),
        .count     (hits)
    );

    mju_slice_counter u_slots (
        .clk       (clk),
        .rst_n     (rst_n),
        .increment (slot_count),
        .count     (slots)
    );

    // ------------------------------------------------------------------------
    // Crossing to the ring domain
    // ------------------------------------------------------------------------

    wire [95:0] ring_counters;

    mju_ring_xfer #(
        .WIDTH       (96),
        .RESET_VALUE (96'd0)
    ) u_counters (
        .source_clk        (clk),
        .source_rst_n      (rst_n),
        .source_data       ({slots, hits, passes}),
        .destination_clk   (ring_clk),
        .destination_rst_n (ring_rst_n),
        .destination_data  (ring_counters)
    );

    // ------------------------------------------------------------------------
    // Ring node and registers
    // ------------------------------------------------------------------------

    // The strap is sampled in the ring domain on its own, so that the node
    // address does not cross from the core clock.
    reg [1:0] ring_slice_id;

    always @(posedge ring_clk)
        ring_slice_id <= slice_id;

    wire [2:0] node_address = 3'd2 + {1'b0, ring_slice_id};

    wire [3:0]  read_address;
    reg  [63:0] read_data;

    always @* begin
        case (read_address)
            4'd0:    read_data = {48'd0, LANE_COUNT, 5'd0, node_address};
            4'd1:    read_data = {32'd0, ring_counters[31:0]};
            4'd2:    read_data = {32'd0, ring_counters[63:32]};
            4'd3:    read_data = {32'd0, ring_counters[95:64]};
            default: read_data = 64'd0;
        endcase
    end

    mju_ring_node u_node (
        .ring_clk         (ring_clk),
        .ring_rst_n       (ring_rst_n),
        .node_address     (node_address),
        .in_valid         (ring_in_valid),
        .in_data          (ring_in_data),
        .out_valid        (ring_out_valid),
        .out_data         (ring_out_data),
        .reg_write        (),
        .reg_address      (),
        .reg_write_data   (),
        .reg_read_address (read_address),
        .reg_read_data    (read_data)
    );

endmodule
