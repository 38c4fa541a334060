// ============================================================================
// mju_ingest_ring.v - ingest ring node, registers and crossings
// ============================================================================

module mju_ingest_ring #(
    parameter LANES = 4
) (
    input         clk,
    input         reset_n,
    input         ring_clk,
    input         ring_rst_n,
    input         scan_en,

    input         ring_in_valid,
    input  [7:0]  ring_in_data,
    output        ring_out_valid,
    output [7:0]  ring_out_data,

    output        config_mode,
    output        config_enable,
    output        config_ready,
    output [63:0] config_before,
    output [63:0] config_after,

    input  [31:0] outer_drops,
    input  [31:0] inner_drops,
    input  [31:0] overflows,
    input  [2:0]  status
);

    localparam [7:0]  LANE_COUNT    = LANES;
    localparam [2:0]  NODE_ADDRESS  = 3'd1;
    localparam [1:0]  CONTROL_RESET = 2'b11;
    localparam [63:0] BEFORE_RESET  = {64{1'b1}};
    localparam [63:0] AFTER_RESET   = 64'd0;

    // ------------------------------------------------------------------------
    // Ring reset
    // ------------------------------------------------------------------------

    // The node takes the port reset, so ring_out_valid falls in the first
    // cycle, and the registers behind it take this copy one cycle later.
    reg ring_reset_n;

    always @(posedge ring_clk)
        ring_reset_n <= ring_rst_n;

    // ------------------------------------------------------------------------
    // Node
    // ------------------------------------------------------------------------

    wire        reg_write;
    wire [3:0]  reg_address;
    wire [63:0] reg_write_data;
    wire [3:0]  reg_read_address;
    reg  [63:0] reg_read_data;

    mju_ring_node u_node (
        .ring_clk         (ring_clk),
        .ring_rst_n       (ring_rst_n),
        .node_address     (NODE_ADDRESS),
        .in_valid         (ring_in_valid),
        .in_data          (ring_in_data),
        .out_valid        (ring_out_valid),
        .out_data         (ring_out_data),
        .reg_write        (reg_write),
        .reg_address      (reg_address),
        .reg_write_data   (reg_write_data),
        .reg_read_address (reg_read_address),
        .reg_read_data    (reg_read_data)
    );

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------

    reg [1:0]  control;
    reg [63:0] lookback;
    reg [63:0] lookahead;

    wire write_control = reg_write & (reg_address == 4'd1);
    wire write_lookback  = reg_write & (reg_address == 4'd2);
    wire write_lookahead = reg_write & (reg_address == 4'd3);

    always @(posedge ring_clk) begin
        if (!ring_reset_n)
            control <= CONTROL_RESET;
        else if (write_control)
            control <= reg_write_data[1:0];
    end

    // Offsets on gated clocks, opened during reset so that it can load them
    wire lookback_clk;
    wire lookahead_clk;

    mju_clock_gate u_lookback_gate (
        .clk         (ring_clk),
        .enable      (write_lookback | ~ring_reset_n),
        .test_enable (scan_en),
        .gated_clk   (lookback_clk)
    );

    mju_clock_gate u_lookahead_gate (
        .clk         (ring_clk),
        .enable      (write_lookahead | ~ring_reset_n),
        .test_enable (scan_en),
        .gated_clk   (lookahead_clk)
    );

    always @(posedge lookback_clk)
        lookback <= ring_reset_n ? reg_write_data : BEFORE_RESET;

    always @(posedge lookahead_clk)
        lookahead <= ring_reset_n ? reg_write_data : AFTER_RESET;

    // ------------------------------------------------------------------------
    // Crossings
    // ------------------------------------------------------------------------

    wire [98:0] ring_status;

    mju_ring_xfer #(
        .WIDTH       (130),
        .RESET_VALUE ({CONTROL_RESET, BEFORE_RESET, AFTER_RESET})
    ) u_config_xfer (
        .source_clk        (ring_clk),
        .source_rst_n      (ring_reset_n),
        .source_data       ({control, lookback, lookahead}),
        .destination_clk   (clk),
        .destination_rst_n (reset_n),
        .destination_data  ({config_enable, config_mode, config_before, config_after})
    );

    mju_ring_xfer #(
        .WIDTH       (99),
        .RESET_VALUE (99'd0)
    ) u_status_xfer (
        .source_clk        (clk),
        .source_rst_n      (reset_n),
        .source_data       ({status, overflows, inner_drops, outer_drops}),
        .destination_clk   (ring_clk),
        .destination_rst_n (ring_reset_n),
        .destination_data  (ring_status)
    );

    // A core reset alone returns the core copy to the reset configuration
    // until the next handshake brings the ring registers over. Outer records
    // are kept from the bound unit for 512 cycles, well past 64 ring_clk
    // cycles, so that no join takes that copy.
    reg [8:0] config_wait;

    always @(posedge clk) begin
        if (!reset_n)
            config_wait <= 9'd0;
        else if (config_wait != 9'd511)
            config_wait <= config_wait + 9'd1;
    end

    assign config_ready = config_wait == 9'd511;

    // ------------------------------------------------------------------------
    // Register read
    // ------------------------------------------------------------------------

    always @* begin
        case (reg_read_address)
            4'd0:    reg_read_data = {48'd0, LANE_COUNT, 5'd0, NODE_ADDRESS};
            4'd1:    reg_read_data = {62'd0, control};
            4'd2:    reg_read_data = lookback;
            4'd3:    reg_read_data = lookahead;
            4'd4:    reg_read_data = {32'd0, ring_status[31:0]};
            4'd5:    reg_read_data = {32'd0, ring_status[63:32]};
            4'd6:    reg_read_data = {32'd0, ring_status[95:64]};
            4'd7:    reg_read_data = {61'd0, ring_status[98:96]};
            default: reg_read_data = 64'd0;
        endcase
    end

endmodule
