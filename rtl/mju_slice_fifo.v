// ===========================================================================
// mju_slice_fifo.v - gated flop FIFO with one-hot pointers
// ===========================================================================

module mju_slice_fifo #(
    parameter WIDTH = 145,
    parameter DEPTH = 8
) (
    input                  clk,
    input                  rst_n,
    input                  scan_en,
    input                  push,
    input  [WIDTH-1:0]     push_data,
    input                  pop,
    output                 head_valid,
    output reg [WIDTH-1:0] head_data
);

    reg [DEPTH-1:0] write_pointer;
    reg [DEPTH-1:0] read_pointer;
    reg [DEPTH-1:0] occupied;

    wire [DEPTH*WIDTH-1:0] entries;

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    genvar e;
    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
            wire          entry_clk;
            reg [WIDTH-1:0] data;

            mju_clock_gate u_gate (
                .clk         (clk),
                .enable      (push & write_pointer[e]),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk)
                data <= push_data;

            assign entries[e*WIDTH +: WIDTH] = data;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Pointers
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= {{(DEPTH-1){1'b0}}, 1'b1};
            read_pointer  <= {{(DEPTH-1){1'b0}}, 1'b1};
            occupied      <= {DEPTH{1'b0}};
        end else begin
            if (push)
                write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};

            if (pop)
                read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};

            occupied <= (occupied & ~(pop ? read_pointer : {DEPTH{1'b0}}))
                      | (push ? write_pointer : {DEPTH{1'b0}});
        end
    end

    // ------------------------------------------------------------------------
    // Head read
    // ------------------------------------------------------------------------

    assign head_valid = |(occupied & read_pointer);

    integer i;
    always @* begin
        head_data = {WIDTH{1'b0}};
        for (i = 0; i < DEPTH; i = i + 1)
            head_data = head_data | (entries[i*WIDTH +: WIDTH] & {WIDTH{read_pointer[i]}});
    end

endmodule
