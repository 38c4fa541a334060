// ===========================================================================
// mju_slice_lane.v - window bank, write register and compare
// ===========================================================================

module mju_slice_lane #(
    parameter LANES = 4,
    parameter LANE  = 0
) (
    input              clk,
    input              rst_n,
    input              scan_en,
    input      [1:0]   slice_id,

    // step and insertion, input flop stage
    input              step_valid,
    input      [7:0]   step_row,
    input      [4:0]   step_idx,
    input      [4:0]   step_live,
    input              ins_valid,
    input      [4:0]   ins_idx,
    input      [7:0]   ins_row,
    input      [127:0] ins_record,

    // compare stage
    input      [12:0]  step_offset,
    input      [63:0]  lower,
    input      [63:0]  upper,

    // bank cycle in use
    output             slot_used,

    // order stage
    output reg         hit,
    output reg         dead,
    output reg         wrap,
    output reg [12:0]  offset,
    output reg [127:0] record
);

    localparam [5:0] BANKS     = 4 * LANES;
    localparam [2:0] LANE_BITS = LANE;

    // ------------------------------------------------------------------------
    // Step decode
    // ------------------------------------------------------------------------

    // The bank index, and the index plus BANKS for a wrapped step, are kept
    // in flops of their own, so the strap adds no adder to the decode.
    reg [4:0] bank_index;
    reg [5:0] bank_far;

    always @(posedge clk) begin
        bank_index <= {LANE_BITS, slice_id};
        bank_far   <= {1'b0, LANE_BITS, slice_id} + BANKS;
    end

    wire       step_wrap = bank_index < step_idx;
    wire [4:0] k         = bank_index - step_idx + (step_wrap ? BANKS[4:0] : 5'd0);
    wire [7:0] row       = step_wrap ? step_row + 8'd1 : step_row;

    // The live test compares the bank with the step end, so that it does not
    // wait for k.
    wire [5:0] step_end  = {1'b0, step_idx} + {1'b0, step_live};
    wire       live      = step_valid & (step_wrap ? bank_far < step_end : {1'b0, bank_index} < step_end);

    wire       ins_here  = ins_valid & (ins_idx == bank_index);

    // ------------------------------------------------------------------------
    // Bank slot rules
    // ------------------------------------------------------------------------

    reg         waiting;
    reg [7:0]   waiting_row;
    reg [7:0]   waiting_row_before;
    reg [127:0] waiting_record;

    // The row below the waiting one is kept as well, so that the row match
    // of a wrapped step needs no incrementer.
    wire row_waits = waiting & (step_wrap ? waiting_row_before == step_row : waiting_row == step_row);
    wire bypass    = live & row_waits;
    wire drain     = waiting & (~live | row_waits);
    wire direct    = ins_here & ~waiting & ~live;
    wire refill    = ins_here & ~direct;
    wire write     = drain | direct;

    wire waiting_clk;

    // Every insertion for the bank loads the register. One written at once
    // leaves the register empty, so the copy is never used.
    mju_clock_gate u_waiting_gate (
        .clk         (clk),
        .enable      (ins_here),
        .test_enable (scan_en),
        .gated_clk   (waiting_clk)
    );

    always @(posedge waiting_clk) begin
        waiting_row        <= ins_row;
        waiting_row_before <= ins_row - 8'd1;
        waiting_record     <= ins_record;
    end

    always @(posedge clk) begin
        if (!rst_n)
            waiting <= 1'b0;
        else if (refill)
            waiting <= 1'b1;
        else if (drain)
            waiting <= 1'b0;
    end

    // The ingest tracks every write register and never sends a second
    // insertion to a bank whose register stays full in that cycle.
    always @(posedge clk)
        if (rst_n)
            assert (!(refill & waiting & ~drain));

    // ------------------------------------------------------------------------
    // SRAM inputs
    // ------------------------------------------------------------------------

    reg         sram_enable;
    reg         sram_write;
    reg [7:0]   sram_address;
    reg [127:0] sram_write_data;
    wire [127:0] sram_read_data;

    // A write takes the register whenever it is full, and the arriving
    // insertion otherwise, so the data and its gate do not wait for the step
    // decode. A load without a write is never used.
    wire [7:0] write_row = waiting ? waiting_row : ins_row;

    wire sram_data_clk;

    mju_clock_gate u_sram_data_gate (
        .clk         (clk),
        .enable      (waiting | ins_here),
        .test_enable (scan_en),
        .gated_clk   (sram_data_clk)
    );

    always @(posedge sram_data_clk)
        sram_write_data <= waiting ? waiting_record : ins_record;

    always @(posedge clk) begin
        if (!rst_n) begin
            sram_enable <= 1'b0;
            sram_write  <= 1'b0;
        end else begin
            sram_enable <= live | waiting | ins_here;
            sram_write  <= write;
        end
    end

    always @(posedge clk)
        sram_address <= (live & ~row_waits) ? row : write_row;

    mju_sram_bank u_bank (
        .clk          (clk),
        .enable       (sram_enable),
        .write_enable (sram_write),
        .address      (sram_address),
        .write_data   (sram_write_data),
        .read_data    (sram_read_data)
    );

    // ------------------------------------------------------------------------
    // Step through the bank access
    // ------------------------------------------------------------------------

    reg       live_access;
    reg       live_read;
    reg       live_compare;
    reg       bypass_access;
    reg       bypass_read;
    reg       wrap_access;
    reg       wrap_read;
    reg       wrap_compare;
    reg [4:0] k_access;
    reg [4:0] k_read;
    reg [4:0] k_compare;

    always @(posedge clk) begin
        if (!rst_n) begin
            live_access   <= 1'b0;
            live_read     <= 1'b0;
            live_compare  <= 1'b0;
            bypass_access <= 1'b0;
            bypass_read   <= 1'b0;
        end else begin
            live_access   <= live;
            live_read     <= live_access;
            live_compare  <= live_read;
            bypass_access <= bypass;
            bypass_read   <= bypass_access;
        end
    end

    always @(posedge clk) begin
        wrap_access  <= step_wrap;
        wrap_read    <= wrap_access;
        wrap_compare <= wrap_read;
        k_access     <= k;
        k_read       <= k_access;
        k_compare    <= k_read;
    end

    assign slot_used = sram_enable;

    // A bypassed step writes the SRAM, whose read data then stays stale, so
    // the written record is kept one more cycle and replaces it.
    reg [127:0] bypass_record;

    wire bypass_clk;

    mju_clock_gate u_bypass_gate (
        .clk         (clk),
        .enable      (bypass_access),
        .test_enable (scan_en),
        .gated_clk   (bypass_clk)
    );

    always @(posedge bypass_clk)
        bypass_record <= sram_write_data;

    // ------------------------------------------------------------------------
    // Read data register
    // ------------------------------------------------------------------------

    reg [127:0] entry;

    wire entry_clk;

    mju_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (live_read),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
    );

    always @(posedge entry_clk)
        entry <= bypass_read ? bypass_record : sram_read_data;

    // ------------------------------------------------------------------------
    // Compare
    // ------------------------------------------------------------------------

    wire [63:0] key   = entry[127:64];
    wire        below = key < lower;
    wire        above = key > upper;
    wire        match = live_compare & ~below & ~above;

    always @(posedge clk) begin
        if (!rst_n) begin
            hit  <= 1'b0;
            dead <= 1'b0;
        end else begin
            hit  <= match;
            dead <= live_compare & below;
        end
    end

    always @(posedge clk) begin
        wrap   <= wrap_compare;
        offset <= step_offset + {8'd0, k_compare};
    end

    wire record_clk;

    mju_clock_gate u_record_gate (
        .clk         (clk),
        .enable      (match),
        .test_enable (scan_en),
        .gated_clk   (record_clk)
    );

    always @(posedge record_clk)
        record <= entry;

endmodule
