// ============================================================================
// mju_ring_node.v - control ring frame parser
// ============================================================================

module mju_ring_node (
    input         ring_clk,
    input         ring_rst_n,
    input  [2:0]  node_address,
    input         in_valid,
    input  [7:0]  in_data,
    output        out_valid,
    output [7:0]  out_data,
    output        reg_write,
    output [3:0]  reg_address,
    output [63:0] reg_write_data,
    output [3:0]  reg_read_address,
    input  [63:0] reg_read_data
);

    // ------------------------------------------------------------------------
    // Byte register
    // ------------------------------------------------------------------------

    // The byte register is the only stage between ring_in and ring_out, and
    // every decision below is taken from it, so a port byte meets a flop
    // after one mux. byte_index is the position in its frame of the byte in
    // the register.
    reg        gap_seen;
    reg        byte_valid;
    reg        byte_framed;
    reg [7:0]  byte_data;
    reg [3:0]  byte_index;
    reg        frame_mine;
    reg        frame_write;
    reg [3:0]  frame_register;
    reg [63:0] frame_data;

    wire header  = byte_framed & (byte_index == 4'd0);
    wire payload = byte_framed & (byte_index != 4'd0) & (byte_index != 4'd9);
    wire trailer = byte_framed & (byte_index == 4'd9);

    wire header_mine = header & (byte_data[6:4] == node_address);

    // Read data replacement
    wire replace_first = header_mine & ~byte_data[7];
    wire replace_next  = payload & (byte_index != 4'd8) & frame_mine & ~frame_write;
    wire set_done      = byte_framed & (byte_index == 4'd8) & frame_mine;

    reg [7:0] next_data;

    always @(*) begin
        next_data = in_data;
        if (replace_first) begin
            next_data = reg_read_data[7:0];
        end else if (replace_next) begin
            next_data = frame_data[15:8];
        end else if (set_done) begin
            next_data = {in_data[7:1], 1'b1};
        end
    end

    // Bytes that arrive without an idle cycle since reset are passed on but
    // not parsed, because a frame already under way at the end of a reset
    // would otherwise be parsed from a data byte
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            gap_seen    <= ~in_valid;
            byte_valid  <= 1'b0;
            byte_framed <= 1'b0;
            byte_index  <= 4'd0;
            frame_mine  <= 1'b0;
        end else begin
            gap_seen    <= gap_seen | ~in_valid;
            byte_valid  <= in_valid;
            byte_framed <= in_valid & gap_seen;

            if (byte_framed && !trailer) begin
                byte_index <= byte_index + 4'd1;
            end else begin
                byte_index <= 4'd0;
            end

            if (header) begin
                frame_mine <= header_mine;
            end
        end
    end

    always @(posedge ring_clk) begin
        byte_data <= next_data;
    end

    // ------------------------------------------------------------------------
    // Frame header and data
    // ------------------------------------------------------------------------

    // A read frame loads the register value and shifts it out a byte at a
    // time. A write frame shifts the passing bytes in, so bytes 1 to 8 stand
    // least significant first when byte 9 is in the byte register.
    always @(posedge ring_clk) begin
        if (header) begin
            frame_write    <= byte_data[7];
            frame_register <= byte_data[3:0];
            frame_data     <= reg_read_data;
        end else if (payload) begin
            frame_data <= {byte_data, frame_data[63:8]};
        end
    end

    // Outputs
    assign out_valid        = byte_valid;
    assign out_data         = byte_data;
    assign reg_read_address = byte_data[3:0];
    assign reg_write        = trailer & frame_mine & frame_write;
    assign reg_address      = frame_register;
    assign reg_write_data   = frame_data;

endmodule
