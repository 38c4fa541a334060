// ============================================================================
// unit_smoke_tb.sv - whole-unit smoke run, band and as-of joins
// ============================================================================

`timescale 1ns/1ps

module unit_smoke_tb;

    localparam integer MAX = 256;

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

    // ------------------------------------------------------------------------
    // Join and reference
    // ------------------------------------------------------------------------

    integer    outer_count;
    integer    inner_count;
    reg [63:0] outer_keys [0:MAX-1];
    reg [63:0] inner_keys [0:MAX-1];

    integer     expected_count = 0;
    reg [257:0] expected [0:4095];
    integer     received = 0;
    integer     errors = 0;
    integer     first_beat_of [0:4095];
    integer     accepted_at [0:MAX-1];
    integer     expected_first [0:MAX-1];

    function [63:0] payload_of(input [63:0] key, input integer position, input is_outer);
        payload_of = {is_outer ? 8'hc0 : 8'h1e, position[23:0], key[31:0]};
    endfunction

    task automatic expect_join(input mode, input [63:0] lookback, input [63:0] lookahead);
        integer o, i, best;
        reg [63:0] lower, upper, k;
        begin
            for (o = 0; o < outer_count; o = o + 1) begin
                k = outer_keys[o];
                lower = (k > lookback) ? k - lookback : 64'd0;
                upper = mode ? k : ((k > ~lookahead) ? ~64'd0 : k + lookahead);
                expected_first[o] = expected_count;
                best = -1;
                for (i = 0; i < inner_count; i = i + 1) begin
                    if (inner_keys[i] >= lower && inner_keys[i] <= upper) begin
                        if (!mode) begin
                            expected[expected_count] = {1'b1, 1'b0, k, payload_of(k, o, 1),
                                                        inner_keys[i], payload_of(inner_keys[i], i, 0)};
                            expected_count = expected_count + 1;
                        end else begin
                            best = i;
                        end
                    end
                end
                if (mode) begin
                    expected[expected_count] = {best >= 0, 1'b0, k, payload_of(k, o, 1),
                                                best >= 0 ? inner_keys[best] : 64'd0,
                                                best >= 0 ? payload_of(inner_keys[best], best, 0) : 64'd0};
                    expected_count = expected_count + 1;
                end
                if (expected_first[o] == expected_count) expected_first[o] = -1;
            end
            expected[expected_count] = {1'b0, 1'b1, 256'd0};
            expected_count = expected_count + 1;
        end
    endtask

    // Streams. The inner stream goes first, so that each outer record finds
    // its inner records in the window and its latency is the unit's own.
    task automatic run_join;
        integer o, i;
        begin
            fork
                begin
                    repeat (60) @(posedge clk);
                    for (o = 0; o < outer_count; o = o + 1) begin
                        @(negedge clk);
                        outer_valid   = 1'b1;
                        outer_key     = outer_keys[o];
                        outer_payload = payload_of(outer_keys[o], o, 1);
                        outer_last    = (o == outer_count - 1);
                        @(posedge clk);
                        while (!outer_ready) @(posedge clk);
                        accepted_at[o] = cycle;
                    end
                    @(negedge clk);
                    outer_valid = 1'b0;
                end
                begin
                    for (i = 0; i < inner_count; i = i + 1) begin
                        @(negedge clk);
                        inner_valid   = 1'b1;
                        inner_key     = inner_keys[i];
                        inner_payload = payload_of(inner_keys[i], i, 0);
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

    // Result check
    always @(posedge clk) begin
        if (pair_valid && pair_ready && rst_n) begin
            if (received >= expected_count || {pair_hit, pair_last, pair_data} !== expected[received]) begin
                $display("BENCH FAIL beat %0d: hit %b last %b data %h", received, pair_hit, pair_last, pair_data);
                if (received < expected_count) begin
                    $display("          expected hit %b last %b data %h", expected[received][257],
                             expected[received][256], expected[received][255:0]);
                end
                errors = errors + 1;
            end
            first_beat_of[received] = cycle;
            received = received + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Ring writes
    // ------------------------------------------------------------------------

    task automatic ring_write(input [2:0] node, input [3:0] register, input [63:0] value);
        integer b;
        begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data  = {1'b1, node, register};
            for (b = 1; b <= 8; b = b + 1) begin
                @(negedge ring_clk);
                ring_in_data = value[8*(b-1) +: 8];
            end
            @(negedge ring_clk);
            ring_in_data = 8'h00;
            @(negedge ring_clk);
            ring_in_valid = 1'b0;
            repeat (80) @(negedge ring_clk);
        end
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    integer n, o, worst_latency, join_start, timeout;

    task automatic finish_join(input [8*8-1:0] label);
        begin
            timeout = 0;
            while (received < expected_count && timeout < 20000) begin
                @(posedge clk);
                timeout = timeout + 1;
            end
            if (received != expected_count) begin
                $display("BENCH FAIL %0s: %0d of %0d beats", label, received, expected_count);
                errors = errors + 1;
            end
            // Later outer records queue behind earlier beats at the east port,
            // so only the first of the join shows the unit's own latency
            worst_latency = first_beat_of[expected_first[0]] - accepted_at[0];
            $display("%0s: %0d beats, first-pair latency %0d cycles", label, received - join_start,
                     worst_latency);
        end
    endtask

    initial begin
        worst_latency = 0;
        repeat (12) @(posedge ring_clk);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        repeat (20) @(posedge ring_clk);

        // No control output is unknown once both resets have acted
        if (^{outer_ready, inner_ready, pair_valid, ring_out_valid} === 1'bx) begin
            $display("BENCH FAIL unknown control output after reset: %b %b %b %b",
                     outer_ready, inner_ready, pair_valid, ring_out_valid);
            errors = errors + 1;
        end

        // Band join, before 5, after 3
        ring_write(3'd1, 4'd2, 64'd5);
        ring_write(3'd1, 4'd3, 64'd3);
        ring_write(3'd1, 4'd1, 64'd2);
        outer_count = 12;
        inner_count = 40;
        for (n = 0; n < inner_count; n = n + 1) inner_keys[n] = 3 * n / 2;
        for (n = 0; n < outer_count; n = n + 1) outer_keys[n] = 4 + 5 * n;
        expect_join(1'b0, 64'd5, 64'd3);
        join_start = received;
        run_join();
        finish_join("band");

        // As-of join with no lookback limit, some outer keys below every inner key
        ring_write(3'd1, 4'd2, ~64'd0);
        ring_write(3'd1, 4'd1, 64'd3);
        outer_count = 30;
        inner_count = 30;
        for (n = 0; n < inner_count; n = n + 1) inner_keys[n] = 10 + 4 * (n / 2);
        for (n = 0; n < outer_count; n = n + 1) outer_keys[n] = 3 + 3 * n;
        expect_join(1'b1, ~64'd0, 64'd3);
        join_start = received;
        run_join();
        finish_join("as-of");

        // The as-of join is the one that the latency goal is measured on
        if (worst_latency > 20) begin
            $display("BENCH FAIL first-pair latency %0d cycles", worst_latency);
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
