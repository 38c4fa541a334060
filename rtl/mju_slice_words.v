// ===========================================================================
// mju_slice_words.v - lane word FIFO with registered head
// ===========================================================================

module mju_slice_words #(
    parameter WIDTH = 145,
    parameter DEPTH = 8
) (
    input                  clk,
    input                  rst_n,
    input                  scan_en,
    input                  push,
    input  [WIDTH-1:0]     push_data,
    input                  pop,
    output reg             head_valid,
    output reg [WIDTH-1:0] head_data
);

    // The head register is one of the DEPTH places, so the output selection
    // starts from flops.
    localparam STORE = DEPTH - 1;

    reg [STORE-1:0] write_pointer;
    reg [STORE-1:0] read_pointer;
    reg [STORE-1:0] occupied;

    wire [STORE*WIDTH-1:0] entries;

    // ------------------------------------------------------------------------
    // Head register
    // ------------------------------------------------------------------------

    wire stored     = |(occupied & read_pointer);
    wire head_free  = ~head_valid | pop;
    wire load_head  = head_free & (stored | push);
    wire store_pop  = head_free & stored;
    wire store_push = push & ~(head_free & ~stored);

    reg [WIDTH-1:0] store_head;

    integer i;
    always @* begin
        store_head = {WIDTH{1'b0}};
        for (i = 0; i < STORE; i = i + 1)
            store_head = store_head | (entries[i*WIDTH +: WIDTH] & {WIDTH{read_pointer[i]}});
    end

    wire head_clk;

    mju_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (load_head),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always @(posedge head_clk)
        head_data <= stored ? store_head : push_data;

    always @(posedge clk) begin
        if (!rst_n)
            head_valid <= 1'b0;
        else
            head_valid <= load_head | (head_valid & ~pop);
    end

    // ------------------------------------------------------------------------
    // Store
    // ------------------------------------------------------------------------

    genvar e;
    generate
        for (e = 0; e < STORE; e = e + 1) begin : g_entry
            wire            entry_clk;
            reg [WIDTH-1:0] data;

            // A word that goes straight to the head is written here too,
            // into a free place, which keeps the late pop out of the gate.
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

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= {{(STORE-1){1'b0}}, 1'b1};
            read_pointer  <= {{(STORE-1){1'b0}}, 1'b1};
            occupied      <= {STORE{1'b0}};
        end else begin
            if (store_push)
                write_pointer <= {write_pointer[STORE-2:0], write_pointer[STORE-1]};

            if (store_pop)
                read_pointer <= {read_pointer[STORE-2:0], read_pointer[STORE-1]};

            occupied <= (occupied & ~(store_pop ? read_pointer : {STORE{1'b0}}))
                      | (store_push ? write_pointer : {STORE{1'b0}});
        end
    end

endmodule
