// ============================================================================
// mju_ingest_stream.v - stream input, order check and record buffer
// ============================================================================

module mju_ingest_stream #(
    parameter DEPTH = 6
) (
    input             clk,
    input             rst_n,
    input             reset_n,
    input             enable,
    input             forward,

    input             port_valid,
    output reg        port_ready,
    input             port_last,
    input      [63:0] port_key,
    input      [63:0] port_payload,

    input             pop,
    output reg        record_valid,
    output reg [63:0] record_key,
    output reg [63:0] record_payload,
    output reg        record_last,
    output reg        record_present,

    output reg [31:0] drops,
    output reg        order_flag
);

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------

    reg        in_valid;
    reg        in_last;
    reg [63:0] in_key;
    reg [63:0] in_payload;

    always @(posedge clk) begin
        in_last    <= port_last;
        in_key     <= port_key;
        in_payload <= port_payload;
    end

    always @(posedge clk) begin
        if (!reset_n)
            in_valid <= 1'b0;
        else
            in_valid <= port_valid & port_ready;
    end

    // ------------------------------------------------------------------------
    // Order check
    // ------------------------------------------------------------------------

    reg [63:0] last_key;
    reg        checking;

    wire out_of_order = checking & (in_key < last_key);
    wire accept       = in_valid & ~out_of_order;
    wire dropped      = in_valid & out_of_order;
    wire marker       = dropped & in_last;
    wire store        = accept | marker;

    always @(posedge clk) begin
        if (!reset_n)
            checking <= 1'b0;
        else if (in_valid)
            checking <= ~in_last;
    end

    always @(posedge clk)
        if (accept)
            last_key <= in_key;

    // Drop counter and sticky flag
    always @(posedge clk) begin
        if (!reset_n) begin
            drops      <= 32'd0;
            order_flag <= 1'b0;
        end else if (dropped) begin
            if (drops != 32'hffff_ffff)
                drops <= drops + 32'd1;
            order_flag <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Buffer occupancy
    // ------------------------------------------------------------------------

    // occupancy counts the records read or bypassed toward the queue and not
    // yet popped from it, so the queue never overflows.
    reg [7:0] stored;
    reg [3:0] occupancy;
    reg [6:0] write_pointer;
    reg [6:0] read_pointer;
    reg       read_pending;

    wire queue_room = forward & (occupancy < DEPTH);
    wire read       = (stored != 8'd0) & queue_room;
    wire bypass     = store & (stored == 8'd0) & ~read_pending & queue_room;
    wire write      = store & ~bypass;

    wire [7:0] stored_next = stored + {7'd0, write} - {7'd0, read};

    always @(posedge clk) begin
        if (!reset_n) begin
            stored        <= 8'd0;
            occupancy     <= 4'd0;
            write_pointer <= 7'd0;
            read_pointer  <= 7'd0;
            read_pending  <= 1'b0;
        end else begin
            stored        <= stored_next;
            occupancy     <= occupancy + {3'd0, read | bypass} - {3'd0, pop};
            write_pointer <= write_pointer + {6'd0, write};
            read_pointer  <= read_pointer + {6'd0, read};
            read_pending  <= read;
        end
    end

    // The ready flop assumes that a record is taken in every cycle in which
    // it is high, so it falls with two buffer rows still free. This keeps
    // port_valid out of its input logic.
    always @(posedge clk) begin
        if (!rst_n)
            port_ready <= 1'b0;
        else
            port_ready <= enable & (stored_next <= 8'd126);
    end

    // ------------------------------------------------------------------------
    // Key and payload buffers
    // ------------------------------------------------------------------------

    wire [63:0] buffer_key;
    wire [63:0] buffer_payload;

    mju_sram_2p u_key_buffer (
        .clk           (clk),
        .write_enable  (write),
        .write_address (write_pointer),
        .write_data    (in_key),
        .read_enable   (read),
        .read_address  (read_pointer),
        .read_data     (buffer_key)
    );

    mju_sram_2p u_payload_buffer (
        .clk           (clk),
        .write_enable  (write),
        .write_address (write_pointer),
        .write_data    (in_payload),
        .read_enable   (read),
        .read_address  (read_pointer),
        .read_data     (buffer_payload)
    );

    // Entry flags, read in step with the macros
    reg [1:0] flag_rows [0:127];
    reg [1:0] flag_read;

    always @(posedge clk)
        if (write)
            flag_rows[write_pointer] <= {in_last, accept};

    always @(posedge clk)
        if (read)
            flag_read <= flag_rows[read_pointer];

    // ------------------------------------------------------------------------
    // Record register
    // ------------------------------------------------------------------------

    // A record that finds the buffer empty skips it, which saves the write
    // and read cycles when the controller keeps up with the stream.
    always @(posedge clk) begin
        if (!reset_n)
            record_valid <= 1'b0;
        else
            record_valid <= read_pending | bypass;
    end

    always @(posedge clk) begin
        if (bypass) begin
            record_key     <= in_key;
            record_payload <= in_payload;
            record_last    <= in_last;
            record_present <= accept;
        end else if (read_pending) begin
            record_key     <= buffer_key;
            record_payload <= buffer_payload;
            record_last    <= flag_read[1];
            record_present <= flag_read[0];
        end
    end

endmodule
