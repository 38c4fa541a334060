// ===========================================================================
// mju_slice_counter.v - 32-bit saturating status counter
// ===========================================================================

module mju_slice_counter (
    input             clk,
    input             rst_n,
    input      [2:0]  increment,
    output reg [31:0] count
);

    // An increment below 8 carries past bit 2 only through bits that are all
    // ones. Each upper byte keeps a registered all-ones flag, so a carry
    // crosses the bytes through three gates instead of a 29-bit chain.
    reg  [3:1]  ones;
    wire [3:0]  low = {1'b0, count[2:0]} + {1'b0, increment};
    wire [31:0] next;
    wire [3:0]  carry;

    assign carry[0] = low[3];
    assign carry[1] = low[3] & (&count[7:3]);
    assign carry[2] = carry[1] & ones[1];
    assign carry[3] = carry[2] & ones[2];

    wire saturate = carry[3] & ones[3];

    assign next[2:0] = low[2:0];

    genvar i;
    generate
        for (i = 3; i < 32; i = i + 1) begin : g_bit
            if (i == 3 || i == 8 || i == 16 || i == 24) begin : g_byte_start
                assign next[i] = count[i] ^ carry[i / 8];
            end else begin : g_byte_rest
                assign next[i] = count[i] ^ (carry[i / 8] & (&count[i-1:(i < 8 ? 3 : 8 * (i / 8))]));
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            count <= 32'd0;
            ones  <= 3'd0;
        end else if (saturate) begin
            count <= 32'hffff_ffff;
            ones  <= 3'b111;
        end else begin
            count <= next;
            ones  <= {&next[31:24], &next[23:16], &next[15:8]};
        end
    end

endmodule
