// ============================================================================
// top_tb.sv - top merge, store, output and ring bench on stubs
// ============================================================================

`timescale 1ns/1ps

module top_tb;

    localparam integer MAX_ENTRIES = 4096;
    localparam integer MAX_WORDS   = 24576;
    localparam integer MAX_BEATS   = 24576;

    reg clk = 1'b0;
    reg ring_clk = 1'b0;
    reg rst_n = 1'b0;
    reg ring_rst_n = 1'b0;

    always #0.4445 clk = ~clk;
    always #2 ring_clk = ~ring_clk;

    integer cycle = 0;
    always @(negedge clk) cycle = cycle + 1;

    // ------------------------------------------------------------------------
    // Scenario
    // ------------------------------------------------------------------------

    integer     orec_rate = 60;
    integer     match_rate = 70;
    integer     ready_rate = 80;

    integer     entry_count = 0;
    reg         entry_mode    [0:MAX_ENTRIES-1];
    reg         entry_last    [0:MAX_ENTRIES-1];
    reg         entry_present [0:MAX_ENTRIES-1];
    reg  [63:0] entry_key     [0:MAX_ENTRIES-1];
    reg  [63:0] entry_payload [0:MAX_ENTRIES-1];
    integer     entry_sent    [0:MAX_ENTRIES-1];
    integer     retired = 0;

    integer     word_count [0:3];
    integer     word_seq     [0:3][0:MAX_WORDS-1];
    reg         word_hit     [0:3][0:MAX_WORDS-1];
    reg         word_last    [0:3][0:MAX_WORDS-1];
    reg  [12:0] word_offset  [0:3][0:MAX_WORDS-1];
    reg  [63:0] word_key     [0:3][0:MAX_WORDS-1];
    reg  [63:0] word_payload [0:3][0:MAX_WORDS-1];

    integer     expected_count = 0;
    reg [257:0] expected [0:MAX_BEATS-1];
    integer     expected_hits = 0;
    integer     expected_joins = 0;
    integer     merge_cycles = 0;

    task automatic add_word(input integer slice, input integer seq, input hit, input last,
                            input [12:0] offset, input [63:0] key, input [63:0] payload);
        integer n;
        begin
            n = word_count[slice];
            word_seq[slice][n]     = seq;
            word_hit[slice][n]     = hit;
            word_last[slice][n]    = last;
            word_offset[slice][n]  = offset;
            word_key[slice][n]     = key;
            word_payload[slice][n] = payload;
            word_count[slice]      = n + 1;
        end
    endtask

    task automatic add_beat(input hit, input last, input [255:0] data);
        begin
            expected[expected_count] = {hit, last, data};
            expected_count = expected_count + 1;
            if (hit) expected_hits = expected_hits + 1;
            if (last) expected_joins = expected_joins + 1;
        end
    endtask

    // One outer entry with its match words and expected beats
    task automatic add_entry(input mode, input last, input present, input integer hits);
        integer n, base, offset, s, best_slice, busiest;
        integer slice_words [0:3];
        reg [63:0] key, payload, inner_key, inner_payload;
        reg [12:0] best_offset;
        reg [127:0] best_inner;
        reg found;
        begin
            n = entry_count;
            entry_mode[n]    = mode;
            entry_last[n]    = last;
            entry_present[n] = present;
            entry_key[n]     = {$urandom, $urandom};
            entry_payload[n] = {$urandom, $urandom};
            entry_sent[n]    = -1;
            entry_count      = n + 1;
            base = $urandom % 4;

            // A band entry takes a cycle for each hit, but at least as many
            // as its busiest slice needs to send its words
            if (present && !mode) begin
                for (s = 0; s < 4; s = s + 1) slice_words[s] = 1;
                offset = $urandom % 5;
                for (s = 0; s < hits; s = s + 1) begin
                    inner_key     = {$urandom, $urandom};
                    inner_payload = {$urandom, $urandom};
                    add_word((base + offset) % 4, n, 1'b1, 1'b0, offset[12:0], inner_key, inner_payload);
                    add_beat(1'b1, 1'b0, {entry_key[n], entry_payload[n], inner_key, inner_payload});
                    slice_words[(base + offset) % 4] = slice_words[(base + offset) % 4] + 1;
                    offset = offset + 1 + ($urandom % 4);
                end
                for (s = 0; s < 4; s = s + 1) begin
                    add_word(s, n, 1'b0, 1'b1, 13'd0, 64'd0, 64'd0);
                end
                busiest = hits;
                for (s = 0; s < 4; s = s + 1) begin
                    if (slice_words[s] > busiest) busiest = slice_words[s];
                end
                merge_cycles = merge_cycles + busiest;
            end

            if (present && mode) begin
                found = 1'b0;
                best_offset = 13'd0;
                best_inner = 128'd0;
                for (s = 0; s < 4; s = s + 1) begin
                    offset = ((s - base + 4) % 4) + 4 * ($urandom % 16);
                    if (($urandom % 100) < hits) begin
                        inner_key     = {$urandom, $urandom};
                        inner_payload = {$urandom, $urandom};
                        add_word(s, n, 1'b1, 1'b1, offset[12:0], inner_key, inner_payload);
                        if (!found || offset[12:0] > best_offset) begin
                            best_offset = offset[12:0];
                            best_inner = {inner_key, inner_payload};
                        end
                        found = 1'b1;
                    end else begin
                        add_word(s, n, 1'b0, 1'b1, 13'd0, 64'd0, 64'd0);
                    end
                end
                add_beat(found, 1'b0, {entry_key[n], entry_payload[n], best_inner});
                merge_cycles = merge_cycles + 1;
            end

            if (last) begin
                add_beat(1'b0, 1'b1, 256'd0);
                merge_cycles = merge_cycles + 1;
            end
        end
    endtask

    // Band joins whose outer records pair with two inner records in
    // adjacent window positions, so no slice sends more than two words a
    // record. The positions start at first and move on by shift a record,
    // and from the 17th record on, empty_percent of the records have no
    // pair. Records without a pair lie at least eight apart, because a run
    // of them drains every FIFO faster than the slices refill it.
    localparam integer ADJACENT_JOINS = 5;

    integer adjacent_first [0:ADJACENT_JOINS-1];
    integer adjacent_beats [0:ADJACENT_JOINS-1];
    integer adjacent_empty [0:ADJACENT_JOINS-1];

    task automatic add_adjacent_join(input integer number, input integer entries, input integer first,
                                     input integer shift, input integer empty_percent);
        integer i, n, h, hits, position, s, empty_at;
        reg [63:0] inner_key, inner_payload;
        begin
            adjacent_first[number] = expected_count;
            adjacent_empty[number] = 0;
            position = first;
            empty_at = 8;
            for (i = 0; i < entries; i = i + 1) begin
                n = entry_count;
                entry_mode[n]    = 1'b0;
                entry_last[n]    = i == entries - 1;
                entry_present[n] = 1'b1;
                entry_key[n]     = {$urandom, $urandom};
                entry_payload[n] = {$urandom, $urandom};
                entry_sent[n]    = -1;
                entry_count      = n + 1;
                hits = (i >= empty_at + 8 && ($urandom % 100) < empty_percent) ? 0 : 2;
                if (hits == 0) empty_at = i;
                for (h = 0; h < hits; h = h + 1) begin
                    inner_key     = {$urandom, $urandom};
                    inner_payload = {$urandom, $urandom};
                    add_word((position + h) % 4, n, 1'b1, 1'b0, position[12:0] + h[12:0], inner_key, inner_payload);
                    add_beat(1'b1, 1'b0, {entry_key[n], entry_payload[n], inner_key, inner_payload});
                end
                for (s = 0; s < 4; s = s + 1) begin
                    add_word(s, n, 1'b0, 1'b1, 13'd0, 64'd0, 64'd0);
                end
                if (hits == 0) adjacent_empty[number] = adjacent_empty[number] + 1;
                merge_cycles = merge_cycles + (hits == 0 ? 1 : hits);
                position = (position + shift) % 4096;
            end
            add_beat(1'b0, 1'b1, 256'd0);
            merge_cycles = merge_cycles + 1;
            adjacent_beats[number] = expected_count - adjacent_first[number];
        end
    endtask

    // ------------------------------------------------------------------------
    // Device
    // ------------------------------------------------------------------------

    reg          pair_ready = 1'b0;
    wire         pair_valid;
    wire         pair_hit;
    wire         pair_last;
    wire [255:0] pair_data;
    reg          ring_in_valid = 1'b0;
    reg  [7:0]   ring_in_data = 8'd0;
    wire         ring_out_valid;
    wire [7:0]   ring_out_data;
    wire [23:0]  scan_out;
    wire         outer_ready;
    wire         inner_ready;

    mju dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .outer_valid    (1'b0),
        .outer_ready    (outer_ready),
        .outer_last     (1'b0),
        .outer_key      (64'd0),
        .outer_payload  (64'd0),
        .inner_valid    (1'b0),
        .inner_ready    (inner_ready),
        .inner_last     (1'b0),
        .inner_key      (64'd0),
        .inner_payload  (64'd0),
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
    // Result check
    // ------------------------------------------------------------------------

    integer received = 0;
    integer errors = 0;
    integer adjacent_start [0:ADJACENT_JOINS-1];
    integer adjacent_stop [0:ADJACENT_JOINS-1];
    integer b;

    always @(negedge clk) begin
        pair_ready <= ($urandom % 100) < ready_rate;
    end

    always @(posedge clk) begin
        if (rst_n && pair_valid && pair_ready) begin
            if (received >= expected_count) begin
                $display("BENCH FAIL extra beat %0d", received);
                errors = errors + 1;
            end else if ({pair_hit, pair_last, pair_data} !== expected[received]) begin
                $display("BENCH FAIL beat %0d: hit %b last %b data %h", received, pair_hit, pair_last, pair_data);
                $display("               expected hit %b last %b data %h", expected[received][257],
                         expected[received][256], expected[received][255:0]);
                errors = errors + 1;
            end
            for (b = 0; b < ADJACENT_JOINS; b = b + 1) begin
                if (adjacent_beats[b] > 0 && received == adjacent_first[b] + 16) adjacent_start[b] = cycle;
                if (adjacent_beats[b] > 0 && received == adjacent_first[b] + adjacent_beats[b] - 1) adjacent_stop[b] = cycle;
            end
            received = received + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Ring access
    // ------------------------------------------------------------------------

    reg [7:0] ring_seen [0:255];
    integer   ring_seen_count = 0;

    always @(posedge ring_clk) begin
        if (ring_out_valid) begin
            ring_seen[ring_seen_count] = ring_out_data;
            ring_seen_count = ring_seen_count + 1;
        end
    end

    task automatic ring_frame(input write, input [2:0] node, input [3:0] register);
        integer b;
        begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data  = {write, node, register};
            for (b = 1; b <= 9; b = b + 1) begin
                @(negedge ring_clk);
                ring_in_data = 8'h10 + b;
            end
            @(negedge ring_clk);
            ring_in_valid = 1'b0;
        end
    endtask

    task automatic check_read(input integer first, input [63:0] value, input [8*8-1:0] label);
        integer b;
        reg [63:0] got;
        begin
            for (b = 1; b <= 8; b = b + 1) begin
                got[8*(b-1) +: 8] = ring_seen[first + b];
            end
            if (got !== value || ring_seen[first + 9] !== 8'h19) begin
                $display("BENCH FAIL ring read %0s: %h, trailer %h, expected %h", label, got,
                         ring_seen[first + 9], value);
                errors = errors + 1;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    integer j, e, entries, mode, timeout, r;
    integer seed_value;
    reg [8*16-1:0] test_name;
    integer first_beat_cycle = -1;
    integer last_beat_cycle = 0;

    always @(posedge clk) begin
        if (pair_valid && pair_ready) begin
            if (first_beat_cycle < 0) first_beat_cycle = cycle;
            last_beat_cycle = cycle;
        end
    end

    // Handshake outputs stay low from the first cycle of the top's reset
    // until the cycle after it ends
    reg local_reset_seen = 1'b0;
    always @(posedge clk) begin
        if (dut.core_local_rst_n === 1'b0 || local_reset_seen) begin
            if (pair_valid !== 1'b0 || dut.ret_valid !== 1'b0 || dut.match_ready !== 4'd0) begin
                $display("BENCH FAIL handshake output high in reset: pair_valid %b ret_valid %b match_ready %b",
                         pair_valid, dut.ret_valid, dut.match_ready);
                errors = errors + 1;
            end
        end
        local_reset_seen <= dut.core_local_rst_n === 1'b0;
    end

    // The scenario starts again after a core reset
    always @(negedge clk) begin
        if (dut.core_local_rst_n === 1'b0) begin
            received = 0;
            retired = 0;
            for (r = 0; r < entry_count; r = r + 1) entry_sent[r] = -1;
        end
    end

    initial begin
        if (!$value$plusargs("seed=%d", seed_value)) seed_value = 1;
        if (!$value$plusargs("test=%s", test_name)) test_name = "mixed";
        r = $urandom(seed_value);
        for (j = 0; j < 4; j = j + 1) word_count[j] = 0;
        if (test_name == "asof" || test_name == "band") begin
            orec_rate = 100;
            match_rate = 100;
            ready_rate = 100;
        end
        if (test_name == "markers") begin
            orec_rate = 10;
            ready_rate = 30;
        end

        // Joins of both modes, band hits up to 12, as-of hit chance in percent
        for (j = 0; j < (test_name == "markers" ? 200 : 40); j = j + 1) begin
            mode = (test_name == "asof") ? 1 : (test_name == "band") ? 0 : $urandom % 2;
            entries = (test_name == "markers") ? 1 + ($urandom % 3) : 1 + ($urandom % 30);
            for (e = 0; e < entries - 1; e = e + 1) begin
                add_entry(mode[0], 1'b0, 1'b1, mode ? ($urandom % 101) : ($urandom % 13));
            end
            if (($urandom % 4) == 0 || test_name == "markers") begin
                add_entry(mode[0], 1'b1, 1'b0, 0);
            end else begin
                add_entry(mode[0], 1'b1, 1'b1, mode ? ($urandom % 101) : ($urandom % 13));
            end
        end
        for (j = 0; j < ADJACENT_JOINS; j = j + 1) begin
            adjacent_beats[j] = 0;
            adjacent_start[j] = -1;
            adjacent_stop[j] = -1;
        end
        // One join moves through the slices, the others keep to one pair of
        // neighbouring slices, which then send a word every cycle
        if (test_name == "band") begin
            add_adjacent_join(0, 600, $urandom % 4, 1, 2);
            for (j = 1; j < ADJACENT_JOINS; j = j + 1) begin
                add_adjacent_join(j, 150, j - 1, 0, 0);
            end
        end

        repeat (10) @(posedge ring_clk);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;

        // Phase rates: slow sink, then full rate
        timeout = 0;
        while (received < expected_count / 2 && timeout < 200000) begin
            @(posedge clk);
            timeout = timeout + 1;
            if (test_name == "reset" && received == expected_count / 3) begin
                @(negedge clk);
                rst_n = 1'b0;
                repeat (8) @(negedge clk);
                rst_n = 1'b1;
            end
            if (test_name == "ringreset" && received == expected_count / 3) begin
                @(negedge ring_clk);
                ring_rst_n = 1'b0;
                repeat (8) @(negedge ring_clk);
                ring_rst_n = 1'b1;
            end
        end
        ready_rate = 100;
        orec_rate = 100;
        match_rate = 100;
        while (received < expected_count && timeout < 400000) begin
            @(posedge clk);
            timeout = timeout + 1;
        end
        repeat (50) @(posedge clk);

        if (received != expected_count) begin
            $display("BENCH FAIL %0d of %0d beats", received, expected_count);
            errors = errors + 1;
        end
        if (retired != entry_count) begin
            $display("BENCH FAIL %0d of %0d entries retired", retired, entry_count);
            errors = errors + 1;
        end

        // Counters through the ring: ID, BEATS, HITS, JOINS, unused, a write
        repeat (80) @(posedge ring_clk);
        ring_frame(1'b0, 3'd0, 4'd0);
        ring_frame(1'b0, 3'd0, 4'd1);
        ring_frame(1'b0, 3'd0, 4'd2);
        ring_frame(1'b0, 3'd0, 4'd3);
        ring_frame(1'b0, 3'd0, 4'd9);
        ring_frame(1'b1, 3'd0, 4'd1);
        ring_frame(1'b0, 3'd0, 4'd1);
        repeat (20) @(posedge ring_clk);

        if (ring_seen_count != 70) begin
            $display("BENCH FAIL %0d ring bytes, expected 70", ring_seen_count);
            errors = errors + 1;
        end else begin
            check_read(0, 64'h0400, "ID");
            check_read(10, expected_count, "BEATS");
            check_read(20, expected_hits, "HITS");
            check_read(30, expected_joins, "JOINS");
            check_read(40, 64'd0, "unused");
            check_read(60, expected_count, "BEATS");
        end

        $display("%0d entries, %0d beats, %0d hits, %0d joins, %0d cycles",
                 entry_count, expected_count, expected_hits, expected_joins, timeout);

        // Full-rate runs keep the east port busy for the cycles that the
        // entries need, apart from one cycle for each join end and, in band
        // runs, 5% for FIFOs that drain while their slice is still in the
        // pass. Once their first 16 beats are out, the adjacent band joins
        // carry a beat in every cycle but those of their records without a
        // pair.
        if (test_name == "asof" || test_name == "band") begin
            $display("%0d beats in %0d cycles, %0d entries, %0d joins", expected_count, last_beat_cycle - first_beat_cycle + 1, entry_count, expected_joins);
            if (last_beat_cycle - first_beat_cycle + 1 > merge_cycles + expected_joins +
                (test_name == "band" ? 5 * expected_count / 100 : 0)) begin
                $display("BENCH FAIL %0s run slower than the merge allows (%0d cycles)", test_name,
                         merge_cycles + expected_joins + (test_name == "band" ? 5 * expected_count / 100 : 0));
                errors = errors + 1;
            end
        end

        if (test_name == "band") begin
            for (j = 0; j < ADJACENT_JOINS; j = j + 1) begin
                $display("adjacent band join %0d: %0d beats and %0d records without a pair in %0d cycles", j,
                         adjacent_beats[j] - 16, adjacent_empty[j], adjacent_stop[j] - adjacent_start[j] + 1);
                if (adjacent_start[j] < 0 || adjacent_stop[j] < 0 ||
                    adjacent_stop[j] - adjacent_start[j] + 1 != adjacent_beats[j] - 16 + adjacent_empty[j]) begin
                    $display("BENCH FAIL adjacent band join %0d below one beat a cycle", j);
                    errors = errors + 1;
                end
            end
        end

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
