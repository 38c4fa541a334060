// ============================================================================
// lanes_tb.sv - whole unit built with six lanes
// ============================================================================

`timescale 1ns/1ps

module lanes_tb;

    localparam integer LANES    = 6;
    localparam integer BANKS    = 4 * LANES;
    localparam integer CAPACITY = 256 * BANKS;
    localparam integer WORKLOAD = 2000;

    reg clk = 1'b0;
    reg ring_clk = 1'b0;
    reg rst_n = 1'b0;
    reg ring_rst_n = 1'b0;

    always #0.4445 clk = ~clk;
    always #2 ring_clk = ~ring_clk;

    integer cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    // ------------------------------------------------------------------------
    // Device
    // ------------------------------------------------------------------------

    reg          outer_valid = 1'b0;
    wire         outer_ready;
    reg          outer_last = 1'b0;
    reg  [63:0]  outer_key = 64'd0;
    reg  [63:0]  outer_payload = 64'd0;
    reg          inner_valid = 1'b0;
    wire         inner_ready;
    reg          inner_last = 1'b0;
    reg  [63:0]  inner_key = 64'd0;
    reg  [63:0]  inner_payload = 64'd0;
    wire         pair_valid;
    reg          pair_ready = 1'b1;
    wire         pair_hit;
    wire         pair_last;
    wire [255:0] pair_data;
    reg          ring_in_valid = 1'b0;
    reg  [7:0]   ring_in_data = 8'd0;
    wire         ring_out_valid;
    wire [7:0]   ring_out_data;
    wire [23:0]  scan_out;

    // The unit takes its six lanes from the bench's copy of mju_pkg
    mju dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .outer_valid    (outer_valid),
        .outer_ready    (outer_ready),
        .outer_last     (outer_last),
        .outer_key      (outer_key),
        .outer_payload  (outer_payload),
        .inner_valid    (inner_valid),
        .inner_ready    (inner_ready),
        .inner_last     (inner_last),
        .inner_key      (inner_key),
        .inner_payload  (inner_payload),
        .pair_valid     (pair_valid),
        .pair_ready     (pair_ready),
        .pair_hit       (pair_hit),
        .pair_last      (pair_last),
        .pair_data      (pair_data),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (1'b0),
        .scan_in        (24'd0),
        .scan_out       (scan_out)
    );

    integer errors = 0;

    // ------------------------------------------------------------------------
    // Streams
    // ------------------------------------------------------------------------

    function [63:0] payload_of(input [63:0] key, input is_outer);
        payload_of = {is_outer ? 8'hc0 : 8'h1e, 24'd0, key[31:0]};
    endfunction

    integer first_outer_accept;
    integer last_outer_accept;

    // Outer keys from outer_start in steps of one, inner keys 0 upwards
    task automatic run_streams(input integer outer_count, input [63:0] outer_start,
                               input integer inner_count);
        integer o, i;
        begin
            first_outer_accept = -1;
            fork
                begin
                    for (o = 0; o < outer_count; o = o + 1) begin
                        @(negedge clk);
                        outer_valid   = 1'b1;
                        outer_key     = outer_start + o;
                        outer_payload = payload_of(outer_start + o, 1'b1);
                        outer_last    = (o == outer_count - 1);
                        @(posedge clk);
                        while (!outer_ready) @(posedge clk);
                        if (first_outer_accept < 0) first_outer_accept = cycle;
                        last_outer_accept = cycle;
                    end
                    @(negedge clk);
                    outer_valid = 1'b0;
                end
                begin
                    for (i = 0; i < inner_count; i = i + 1) begin
                        @(negedge clk);
                        inner_valid   = 1'b1;
                        inner_key     = i;
                        inner_payload = payload_of(i, 1'b0);
                        inner_last    = (i == inner_count - 1);
                        @(posedge clk);
                        while (!inner_ready) @(posedge clk);
                    end
                    @(negedge clk);
                    inner_valid = 1'b0;
                end
            join
        end
    endtask

    // ------------------------------------------------------------------------
    // Result check
    // ------------------------------------------------------------------------

    // In the band join one outer record pairs with every inner record in
    // window order. In the as-of join outer key n takes inner key n.
    localparam integer BAND = 0;
    localparam integer ASOF = 1;

    integer     join_kind = BAND;
    integer     expected_count = 0;
    integer     received = 0;
    integer     mismatches = 0;
    reg [63:0]  band_outer_key;
    reg [257:0] expected_beat;

    always @(posedge clk) begin
        if (pair_valid && pair_ready && rst_n) begin
            if (received == expected_count - 1) begin
                expected_beat = {1'b0, 1'b1, 256'd0};
            end else if (join_kind == BAND) begin
                expected_beat = {1'b1, 1'b0, band_outer_key, payload_of(band_outer_key, 1'b1),
                                 64'(received), payload_of(received, 1'b0)};
            end else begin
                expected_beat = {1'b1, 1'b0, 64'(received), payload_of(received, 1'b1),
                                 64'(received), payload_of(received, 1'b0)};
            end
            if (received >= expected_count || {pair_hit, pair_last, pair_data} !== expected_beat) begin
                if (mismatches < 4) begin
                    $display("BENCH FAIL beat %0d: hit %b last %b data %h", received, pair_hit,
                             pair_last, pair_data);
                    $display("          expected hit %b last %b data %h", expected_beat[257],
                             expected_beat[256], expected_beat[255:0]);
                end
                mismatches = mismatches + 1;
                errors = errors + 1;
            end
            received = received + 1;
        end
    end

    // The join is over when every beat is in, or after 2,000 cycles without one
    task automatic finish_join(input [8*8-1:0] label);
        integer waited;
        integer seen;
        begin
            waited = 0;
            seen   = received;
            while (received < expected_count && waited < 2000) begin
                @(posedge clk);
                waited = (received == seen) ? waited + 1 : 0;
                seen   = received;
            end
            repeat (200) @(posedge clk);
            $display("%0s: %0d beats of %0d expected, %0d wrong", label, received, expected_count,
                     mismatches);
            if (received != expected_count) begin
                $display("BENCH FAIL %0s: %0d of %0d beats", label, received, expected_count);
                errors = errors + 1;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Ring access
    // ------------------------------------------------------------------------

    // Frames leave ring_out as 10 bytes with valid held high
    reg [7:0] frame_byte [0:9];
    reg [7:0] returned [0:9];
    integer   frame_length = 0;
    integer   frames_returned = 0;
    integer   b;

    always @(negedge ring_clk) begin
        if (ring_out_valid === 1'b1) begin
            if (frame_length < 10) frame_byte[frame_length] = ring_out_data;
            frame_length = frame_length + 1;
            if (frame_length == 10) begin
                for (b = 0; b < 10; b = b + 1) returned[b] = frame_byte[b];
                frames_returned = frames_returned + 1;
            end
        end else begin
            frame_length = 0;
        end
    end

    task automatic ring_frame(input write, input [2:0] node, input [3:0] register,
                              input [63:0] data, output [63:0] value);
        integer k, earlier, waited;
        begin
            earlier = frames_returned;
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data  = {write, node, register};
            for (k = 1; k <= 8; k = k + 1) begin
                @(negedge ring_clk);
                ring_in_data = data[8*(k-1) +: 8];
            end
            @(negedge ring_clk);
            ring_in_data = 8'h00;
            @(negedge ring_clk);
            ring_in_valid = 1'b0;

            waited = 0;
            while (frames_returned == earlier && waited < 40) begin
                @(negedge ring_clk);
                waited = waited + 1;
            end
            value = 64'd0;
            for (k = 1; k <= 8; k = k + 1) value[8*(k-1) +: 8] = returned[k];
            if (frames_returned == earlier) begin
                $display("BENCH FAIL frame to node %0d register %0d did not return", node, register);
                errors = errors + 1;
            end else if (returned[0] !== {write, node, register} || returned[9] !== 8'h01) begin
                $display("BENCH FAIL frame to node %0d register %0d returned head %h tail %h",
                         node, register, returned[0], returned[9]);
                errors = errors + 1;
            end
        end
    endtask

    reg [63:0] value;

    // A write crosses to the core within 64 ring cycles
    task automatic ring_write(input [2:0] node, input [3:0] register, input [63:0] data);
        begin
            ring_frame(1'b1, node, register, data, value);
            repeat (80) @(negedge ring_clk);
        end
    endtask

    task automatic ring_read(input [2:0] node, input [3:0] register, output [63:0] data);
        begin
            ring_frame(1'b0, node, register, 64'd0, data);
        end
    endtask

    task automatic expect_register(input [2:0] node, input [3:0] register, input [63:0] want,
                                   input [8*12-1:0] name);
        begin
            ring_read(node, register, value);
            $display("node %0d %0s reads %h", node, name, value);
            if (value !== want) begin
                $display("BENCH FAIL node %0d %0s reads %h, expected %h", node, name, value, want);
                errors = errors + 1;
            end
        end
    endtask

    reg [63:0] slots [0:3];

    task automatic read_slots(output [63:0] total);
        integer s;
        reg [63:0] count;
        begin
            total = 0;
            for (s = 0; s < 4; s = s + 1) begin
                ring_read(3'd2 + s, 4'd3, count);
                slots[s] = count;
                total = total + count;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    // Watchdog
    initial begin
        wait (cycle >= 40000);
        $display("BENCH FAIL watchdog: run still going after %0d cycles", cycle);
        $finish;
    end

    integer    n, span;
    reg [63:0] slots_before [0:3];
    reg [63:0] total_before;
    reg [63:0] total_after;
    real       rate;

    initial begin
        repeat (12) @(posedge ring_clk);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        repeat (20) @(posedge ring_clk);

        // Every node reports the lane count
        for (n = 0; n < 6; n = n + 1) begin
            expect_register(n, 4'd0, {48'd0, 8'(LANES), 8'(n)}, "ID");
        end

        // Band join that fills the window exactly
        ring_write(3'd1, 4'd2, CAPACITY - 1);
        ring_write(3'd1, 4'd3, 64'd0);
        ring_write(3'd1, 4'd1, 64'd2);
        join_kind      = BAND;
        band_outer_key = CAPACITY - 1;
        received       = 0;
        mismatches     = 0;
        expected_count = CAPACITY + 1;
        run_streams(1, CAPACITY - 1, CAPACITY);
        finish_join("band");
        repeat (80) @(negedge ring_clk);
        expect_register(3'd1, 4'd6, 64'd0, "OVERFLOWS");
        expect_register(3'd1, 4'd7, 64'd0, "STATUS");

        // Sustained as-of join, B live records in every pass
        ring_write(3'd1, 4'd2, BANKS - 1);
        ring_write(3'd1, 4'd1, 64'd3);
        read_slots(total_before);
        for (n = 0; n < 4; n = n + 1) slots_before[n] = slots[n];
        join_kind      = ASOF;
        received       = 0;
        mismatches     = 0;
        expected_count = WORKLOAD + 1;
        run_streams(WORKLOAD, 64'd0, WORKLOAD);
        finish_join("as-of");
        repeat (80) @(negedge ring_clk);
        read_slots(total_after);

        span = last_outer_accept - first_outer_accept + 1;
        rate = (total_after - total_before) * 1.0 / span;
        for (n = 0; n < 4; n = n + 1) begin
            $display("slice %0d: %0d slots", n, slots[n] - slots_before[n]);
        end
        $display("as-of: %0d slots over %0d cycles, %.3f a cycle, compare rate %.4f a lane",
                 total_after - total_before, span, rate, rate / LANES);
        if (rate < 3.96 * LANES) begin
            $display("BENCH FAIL %.3f bank slots a cycle, expected at least %.2f from %0d banks",
                     rate, 3.96 * LANES, BANKS);
            errors = errors + 1;
        end

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
