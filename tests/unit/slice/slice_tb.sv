// ===========================================================================
// slice_tb.sv - mju_slice unit bench against a window model
// ===========================================================================

`timescale 1ps/1ps

module slice_tb;

    parameter LANES = 4;

    localparam BANKS      = 4 * LANES;
    localparam CAP        = 256 * BANKS;
    localparam POSITIONS  = 2 * CAP;
    localparam LANE_DEPTH = 8;
    localparam PASS_DEPTH = 16;
    localparam DEAD_DELAY = 6;

    // ------------------------------------------------------------------------
    // Clocks and ports
    // ------------------------------------------------------------------------

    int period_ps = 889;

    reg clk      = 1'b0;
    reg ring_clk = 1'b0;
    reg rst_n      = 1'b0;
    reg ring_rst_n = 1'b0;
    reg [1:0] slice_id = 2'd1;

    reg         bcast_valid  = 1'b0;
    reg [15:0]  bcast_seq    = 16'd0;
    reg [63:0]  bcast_lower  = 64'd0;
    reg [63:0]  bcast_upper  = 64'd0;
    reg         bcast_mode   = 1'b0;
    reg         bcast_count  = 1'b0;
    reg [7:0]   bcast_row    = 8'd0;
    reg [4:0]   bcast_idx    = 5'd0;
    reg [4:0]   bcast_live   = 5'd0;
    reg [8:0]   bcast_step   = 9'd0;
    reg         bcast_first  = 1'b0;
    reg         bcast_last   = 1'b0;

    reg         ins_valid   = 1'b0;
    reg [4:0]   ins_idx     = 5'd0;
    reg [7:0]   ins_row     = 8'd0;
    reg [63:0]  ins_key     = 64'd0;
    reg [63:0]  ins_payload = 64'd0;

    wire [2*LANES-1:0] crd_lane;
    wire               crd_pass;
    wire               dead_valid;
    wire [12:0]        dead_count;
    wire               match_valid;
    wire               match_hit;
    wire               match_last;
    wire [12:0]        match_offset;
    wire [15:0]        match_seq;
    wire [63:0]        match_key;
    wire [63:0]        match_payload;
    reg                match_ready = 1'b1;

    reg        ring_in_valid = 1'b0;
    reg [7:0]  ring_in_data  = 8'd0;
    wire       ring_out_valid;
    wire [7:0] ring_out_data;

    reg        scan_en = 1'b0;
    reg  [3:0] scan_in = 4'd0;
    wire [3:0] scan_out;

    mju_slice #(.LANES(LANES)) dut (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst_n          (rst_n),
        .ring_rst_n     (ring_rst_n),
        .slice_id       (slice_id),
        .bcast_valid    (bcast_valid),
        .bcast_seq      (bcast_seq),
        .bcast_lower    (bcast_lower),
        .bcast_upper    (bcast_upper),
        .bcast_mode     (bcast_mode),
        .bcast_count    (bcast_count),
        .bcast_row      (bcast_row),
        .bcast_idx      (bcast_idx),
        .bcast_live     (bcast_live),
        .bcast_step     (bcast_step),
        .bcast_first    (bcast_first),
        .bcast_last     (bcast_last),
        .ins_valid      (ins_valid),
        .ins_idx        (ins_idx),
        .ins_row        (ins_row),
        .ins_key        (ins_key),
        .ins_payload    (ins_payload),
        .crd_lane       (crd_lane),
        .crd_pass       (crd_pass),
        .dead_valid     (dead_valid),
        .dead_count     (dead_count),
        .match_valid    (match_valid),
        .match_hit      (match_hit),
        .match_last     (match_last),
        .match_offset   (match_offset),
        .match_seq      (match_seq),
        .match_key      (match_key),
        .match_payload  (match_payload),
        .match_ready    (match_ready),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    always begin
        #(period_ps / 2);
        clk = 1'b1;
        #(period_ps - period_ps / 2);
        clk = 1'b0;
    end

    always #2000 ring_clk = ~ring_clk;

    // ------------------------------------------------------------------------
    // Test settings
    // ------------------------------------------------------------------------

    string test_name = "random";
    int    seed      = 1;
    int    errors    = 0;
    bit    trace     = 0;

    // workload shape, set per test
    int window_limit   = 64;    // live entries kept at most
    int insert_percent = 50;    // chance of an insertion a cycle
    int gap_percent    = 10;    // chance of a cycle without a step
    int asof_percent   = 30;    // share of as-of passes
    int count_percent  = 10;    // share of count-only passes
    int ready_mode     = 0;     // 0 high, 1 random bursts, 2 long stall
    int pass_target    = 300;
    int reset_at_pass  = -1;
    int prefill        = 0;     // entries inserted before the first pass
    int wide_percent   = 25;    // share of passes with the widest bounds
    bit sustained      = 0;

    task automatic fail(input string text);
        errors++;
        $display("BENCH ERROR at %0t: %s", $time, text);
        if (errors > 20) begin
            $display("BENCH FAIL");
            $finish;
        end
    endtask

    // ------------------------------------------------------------------------
    // Window model
    // ------------------------------------------------------------------------

    longint unsigned shadow_key     [POSITIONS];
    longint unsigned shadow_payload [POSITIONS];

    int              head;
    int              tail;
    longint unsigned last_key;

    bit waiting     [BANKS];
    int waiting_row [BANKS];

    int lane_credit [LANES];
    int pass_credit;

    function automatic int bank_of(input int position);
        return position % BANKS;
    endfunction

    function automatic int row_of(input int position);
        return (position / BANKS) % 256;
    endfunction

    function automatic bit mine(input int position);
        return (bank_of(position) % 4) == slice_id;
    endfunction

    // ------------------------------------------------------------------------
    // Expected output
    // ------------------------------------------------------------------------

    typedef struct {
        bit              hit;
        bit              last;
        int              offset;
        int              seq;
        longint unsigned key;
        longint unsigned payload;
        int              pass_index;
    } word_t;

    word_t expected_words [$];
    int    expected_dead  [$];
    int    first_step_cycle [int];
    int    last_word_pass = -1;
    int    latency_min    = 1000000;
    int    latency_max    = 0;
    int    dead_due       [$];

    longint expected_passes;
    longint expected_hits;
    longint expected_slots;

    // ------------------------------------------------------------------------
    // Pass in progress
    // ------------------------------------------------------------------------

    bit              pass_active;
    bit              pass_mode;
    bit              pass_count;
    int              pass_seq;
    longint unsigned pass_lower;
    longint unsigned pass_upper;
    int              pass_base;
    int              pass_end;
    int              step_start;
    int              next_seq;
    int              passes_issued;

    // cases reached
    int seen_bypass;
    int seen_register_fill;
    int seen_idle_drain;
    int seen_direct;
    int seen_insert_stall;
    int seen_credit_stall;
    int seen_ready_low;
    int seen_multi_step;

    function automatic longint unsigned key_near(input int position, input int nudge);
        longint unsigned key = shadow_key[position % POSITIONS];
        if (nudge < 0 && key != 0)
            key = key - 1;
        if (nudge > 0 && key != 64'hffff_ffff_ffff_ffff)
            key = key + 1;
        return key;
    endfunction

    task automatic start_pass();
        int span;
        int low;
        int high;

        pass_seq   = next_seq;
        next_seq   = (next_seq + 1 + (($urandom % 16) == 0 ? 1 : 0)) % 65536;
        pass_count = ($urandom % 100) < count_percent;
        pass_mode  = !pass_count && (($urandom % 100) < asof_percent);
        if (sustained) begin
            pass_mode  = 1;
            pass_count = 0;
        end

        if (tail - head > window_limit)
            head = tail - window_limit;

        if (pass_mode) begin
            pass_base = (tail - BANKS > head) ? tail - BANKS : head;
            pass_end  = tail;
        end else if (pass_count) begin
            pass_base = head;
            pass_end  = tail;
        end else begin
            span      = tail - head;
            pass_base = head + (span > 0 ? $urandom % (span / 4 + 1) : 0);
            pass_end  = tail - (span > 0 ? $urandom % (span / 8 + 1) : 0);
            if (pass_end < pass_base)
                pass_end = pass_base;
        end

        // bounds near keys of the window, sometimes outside it
        span = pass_end - pass_base;
        if (span > 0) begin
            low  = pass_base + $urandom % span;
            high = low + $urandom % (span - (low - pass_base));
            pass_lower = key_near(low, int'($urandom % 3) - 1);
            pass_upper = key_near(high, int'($urandom % 3) - 1);
            if (pass_mode)
                pass_upper = key_near(pass_base + $urandom % span, int'($urandom % 3) - 1);
            if (($urandom % 100) < wide_percent) begin
                pass_lower = 0;
                pass_upper = 64'hffff_ffff_ffff_ffff;
            end else begin
                case ($urandom % 4)
                    0: pass_lower = 0;
                    1: pass_upper = 64'hffff_ffff_ffff_ffff;
                    default: ;
                endcase
            end
        end else begin
            pass_lower = {$urandom, $urandom};
            pass_upper = pass_lower + {32'd0, $urandom};
        end

        step_start  = pass_base;
        pass_active = 1;
        passes_issued++;
        expected_passes++;
        if (pass_end - pass_base > BANKS)
            seen_multi_step++;

        predict_pass();
    endtask

    task automatic predict_pass();
        int    dead = 0;
        bit    found = 0;
        word_t word;
        word_t best;

        best.hit     = 0;
        best.last    = 1;
        best.offset  = 0;
        best.seq     = pass_seq;
        best.pass_index = passes_issued;
        best.key     = 0;
        best.payload = 0;

        for (int p = pass_base; p < pass_end; p++) begin
            longint unsigned key = shadow_key[p % POSITIONS];
            if (!mine(p))
                continue;
            if (key < pass_lower)
                dead++;
            if (key >= pass_lower && key <= pass_upper) begin
                word.hit     = 1;
                word.last    = 0;
                word.offset  = p - pass_base;
                word.seq     = pass_seq;
                word.pass_index = passes_issued;
                word.key     = key;
                word.payload = shadow_payload[p % POSITIONS];
                if (pass_mode) begin
                    best      = word;
                    best.last = 1;
                    found     = 1;
                end else if (!pass_count) begin
                    expected_words.push_back(word);
                    expected_hits++;
                end
            end
        end

        if (!pass_count) begin
            if (pass_mode) begin
                expected_words.push_back(best);
                if (found)
                    expected_hits++;
            end else begin
                word.hit     = 0;
                word.last    = 1;
                word.offset  = 0;
                word.seq     = pass_seq;
                word.pass_index = passes_issued;
                word.key     = 0;
                word.payload = 0;
                expected_words.push_back(word);
            end
        end

        expected_dead.push_back(dead);
    endtask

    // ------------------------------------------------------------------------
    // Ingest model, one cycle
    // ------------------------------------------------------------------------

    int  cycle;
    int  ready_history [2];
    bit  stop_traffic;

    task automatic drive_cycle();
        bit              step = 0;
        bit              first;
        bit              last;
        int              live;
        bit              reads [BANKS];
        int              read_row [BANKS];
        bit              insert = 0;
        int              insert_bank;
        longint unsigned key;
        longint unsigned payload;

        for (int b = 0; b < BANKS; b++) begin
            reads[b]    = 0;
            read_row[b] = 0;
        end

        // step
        if (!pass_active && !stop_traffic && passes_issued < pass_target && tail >= prefill)
            start_pass();

        if (pass_active && (sustained || ($urandom % 100) >= gap_percent)) begin
            first = step_start == pass_base;
            live  = pass_end - step_start;
            if (live > BANKS)
                live = BANKS;
            last = step_start + BANKS >= pass_end;

            step = 1;
            if (!pass_count) begin
                if (first && pass_credit < 1)
                    step = 0;
                if (!pass_mode)
                    for (int l = 0; l < LANES; l++)
                        if (lane_credit[l] < 1)
                            step = 0;
            end
            if (!step)
                seen_credit_stall++;

            if (step) begin
                if (!pass_count) begin
                    if (first)
                        pass_credit--;
                    if (!pass_mode)
                        for (int l = 0; l < LANES; l++)
                            lane_credit[l]--;
                end

                for (int k = 0; k < live; k++) begin
                    reads[bank_of(step_start + k)]    = 1;
                    read_row[bank_of(step_start + k)] = row_of(step_start + k);
                end

                step_cycles++;
                if (first)
                    first_step_cycle[passes_issued] = cycle;
                if (trace)
                    $display("%0d step seq %0d mode %0d count %0d base %0d start %0d end %0d first %0d last %0d credits %0d %0d",
                             cycle, pass_seq, pass_mode, pass_count, pass_base, step_start, pass_end, first, last,
                             lane_credit[0], pass_credit);
                bcast_valid  <= 1;
                bcast_seq    <= pass_seq[15:0];
                bcast_lower  <= pass_lower;
                bcast_upper  <= pass_upper;
                bcast_mode   <= pass_mode;
                bcast_count  <= pass_count;
                bcast_row    <= row_of(step_start);
                bcast_idx    <= bank_of(step_start);
                bcast_live   <= live;
                bcast_step   <= (step_start - pass_base) / BANKS;
                bcast_first  <= first;
                bcast_last   <= last;

                if (last) begin
                    pass_active = 0;
                    dead_due.push_back(cycle + DEAD_DELAY);
                end else begin
                    step_start += BANKS;
                end
            end
        end

        if (!step) begin
            bcast_valid <= 0;
            bcast_seq   <= $urandom;
            bcast_lower <= {$urandom, $urandom};
            bcast_idx   <= $urandom % BANKS;
            bcast_live  <= $urandom % (BANKS + 1);
            bcast_first <= $urandom;
            bcast_last  <= $urandom;
        end

        // insertion at the tail, held while its bank's register stays full
        if (!stop_traffic && (sustained || ($urandom % 100) < insert_percent)
            && tail - head < window_limit + 64) begin
            insert_bank = bank_of(tail);
            insert = !(waiting[insert_bank] && reads[insert_bank]
                       && read_row[insert_bank] != waiting_row[insert_bank]);
            if (!insert)
                seen_insert_stall++;
        end

        if (insert) begin
            key      = last_key + ($urandom % 4 == 0 ? 0 : $urandom % 1000);
            payload  = {$urandom, $urandom};
            last_key = key;
            shadow_key[tail % POSITIONS]     = key;
            shadow_payload[tail % POSITIONS] = payload;

            ins_valid   <= 1;
            ins_idx     <= insert_bank;
            ins_row     <= row_of(tail);
            ins_key     <= key;
            ins_payload <= payload;
        end else begin
            ins_valid   <= 0;
            ins_idx     <= $urandom % BANKS;
            ins_row     <= $urandom;
            ins_key     <= {$urandom, $urandom};
        end

        // bank slot rules, as the ingest tracks them
        for (int b = 0; b < BANKS; b++) begin
            bit here = insert && insert_bank == b;
            bit used = 0;

            if (reads[b] && waiting[b] && read_row[b] == waiting_row[b]) begin
                used = 1;
                seen_bypass += mine(b) ? 1 : 0;
                waiting[b] = 0;
                if (here) begin
                    waiting[b]     = 1;
                    waiting_row[b] = row_of(tail);
                end
            end else if (reads[b]) begin
                used = 1;
                if (here) begin
                    seen_register_fill += mine(b) ? 1 : 0;
                    waiting[b]     = 1;
                    waiting_row[b] = row_of(tail);
                end
            end else if (waiting[b]) begin
                used = 1;
                seen_idle_drain += mine(b) ? 1 : 0;
                waiting[b] = 0;
                if (here) begin
                    waiting[b]     = 1;
                    waiting_row[b] = row_of(tail);
                end
            end else if (here) begin
                used = 1;
                seen_direct += mine(b) ? 1 : 0;
            end

            if (used && mine(b))
                expected_slots++;
        end

        if (insert)
            tail++;
    endtask

    // ------------------------------------------------------------------------
    // Output checks, one cycle
    // ------------------------------------------------------------------------

    task automatic check_cycle();
        word_t want;

        // credits
        for (int l = 0; l < LANES; l++) begin
            if (crd_lane[2*l +: 2] > 2)
                fail($sformatf("crd_lane %0d returned %0d", l, crd_lane[2*l +: 2]));
            lane_credit[l] += crd_lane[2*l +: 2];
            if (lane_credit[l] > LANE_DEPTH)
                fail($sformatf("lane %0d credit above depth", l));
        end
        pass_credit += crd_pass;
        if (pass_credit > PASS_DEPTH)
            fail("pass credit above depth");

        // match words
        if (match_valid && trace)
            $display("%0d word seq %0d hit %0d last %0d offset %0d", cycle, match_seq, match_hit, match_last, match_offset);
        if (match_valid) begin
            if (ready_history[1] != 1)
                fail("match word without match_ready two cycles earlier");
            if (expected_words.size() == 0) begin
                fail("unexpected match word");
            end else begin
                want = expected_words.pop_front();
                if (want.pass_index != last_word_pass && first_step_cycle.exists(want.pass_index)) begin
                    int latency = cycle - first_step_cycle[want.pass_index];
                    last_word_pass = want.pass_index;
                    if (latency < latency_min)
                        latency_min = latency;
                    if (latency > latency_max)
                        latency_max = latency;
                end
                if (match_hit !== want.hit || match_last !== want.last
                    || match_seq !== want.seq[15:0] || match_offset !== want.offset[12:0]
                    || match_key !== want.key || match_payload !== want.payload)
                    fail($sformatf("match word hit %0d last %0d seq %0d offset %0d key %h payload %h, expected %0d %0d %0d %0d %h %h",
                                   match_hit, match_last, match_seq, match_offset, match_key, match_payload,
                                   want.hit, want.last, want.seq, want.offset, want.key, want.payload));
            end
        end

        // dead counts, at a fixed distance from the last step
        if (dead_valid) begin
            if (expected_dead.size() == 0) begin
                fail("unexpected dead count");
            end else begin
                if (dead_count !== expected_dead.pop_front())
                    fail($sformatf("dead count %0d wrong", dead_count));
                if (dead_due[0] != cycle)
                    fail($sformatf("dead count at cycle %0d, due %0d", cycle, dead_due[0]));
                void'(dead_due.pop_front());
            end
        end else if (dead_due.size() > 0 && dead_due[0] <= cycle) begin
            fail("dead count missing");
            void'(dead_due.pop_front());
            void'(expected_dead.pop_front());
        end
    endtask

    int step_cycles;
    int resets_done;

    // outputs are sampled and inputs driven just after each rising edge
    task automatic tick();
        @(posedge clk);
        #50;
        cycle++;
        ready_history[1] = ready_history[0];
        ready_history[0] = match_ready;
        check_cycle();
    endtask

    task automatic drive_ready();
        case (ready_mode)
            1: match_ready <= ($urandom % 100) < (match_ready ? 90 : 30);
            2: match_ready <= (cycle % 1200) < 700 ? 1'b1 : 1'b0;
            default: match_ready <= 1'b1;
        endcase
        if (!match_ready)
            seen_ready_low++;
    endtask

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    task automatic clear_model();
        head     = 0;
        tail     = 0;
        last_key = {1'b1, 31'($urandom), 32'($urandom)};
        for (int b = 0; b < BANKS; b++)
            waiting[b] = 0;
        for (int l = 0; l < LANES; l++)
            lane_credit[l] = LANE_DEPTH;
        pass_credit = PASS_DEPTH;
        pass_active = 0;
        expected_words.delete();
        expected_dead.delete();
        dead_due.delete();
        expected_passes = 0;
        expected_hits   = 0;
        expected_slots  = 0;
    endtask

    task automatic core_reset(input int length);
        rst_n <= 0;
        bcast_valid <= 0;
        ins_valid   <= 0;
        for (int c = 0; c < length; c++) begin
            @(posedge clk);
            #50;
            cycle++;
            // outputs low from the first cycle of reset on
            if (match_valid || dead_valid || crd_pass || crd_lane != 0)
                fail("output handshake active in reset");
        end
        clear_model();
        rst_n    <= 1;

        // first cycle out of reset already carries a step and an insertion
        drive_cycle();
    endtask

    // ------------------------------------------------------------------------
    // Ring access
    // ------------------------------------------------------------------------

    task automatic ring_read(input int node, input int register, output longint unsigned value,
                             output bit acknowledged);
        byte unsigned frame [10];
        byte unsigned seen  [$];

        frame[0] = {1'b0, 3'(node), 4'(register)};
        for (int b = 1; b < 10; b++)
            frame[b] = 8'h00;

        fork
            begin
                for (int b = 0; b < 10; b++) begin
                    @(posedge ring_clk);
                    #50;
                    ring_in_valid = 1;
                    ring_in_data  = frame[b];
                end
                @(posedge ring_clk);
                #50;
                ring_in_valid = 0;
                ring_in_data  = 0;
            end
            begin
                while (seen.size() < 10) begin
                    @(posedge ring_clk);
                    #50;
                    if (ring_out_valid)
                        seen.push_back(ring_out_data);
                end
            end
        join

        value = 0;
        for (int b = 8; b >= 1; b--)
            value = (value << 8) | longint'(seen[b]);
        acknowledged = seen[9][0];
        if (seen[0] != frame[0])
            fail($sformatf("ring header changed: %p", seen));
    endtask

    task automatic check_registers();
        longint unsigned value;
        bit              acknowledged;
        longint          wanted [4];

        wanted[0] = (LANES << 8) | (2 + slice_id);
        wanted[1] = expected_passes;
        wanted[2] = expected_hits;
        wanted[3] = expected_slots;

        // let the counters cross to the ring domain
        repeat (200) @(posedge ring_clk);

        for (int r = 0; r < 4; r++) begin
            ring_read(2 + slice_id, r, value, acknowledged);
            if (!acknowledged || value != wanted[r])
                fail($sformatf("ring register %0d reads %0d, expected %0d", r, value, wanted[r]));
        end

        // another node's frame passes unchanged
        ring_read(2 + ((slice_id + 1) % 4), 1, value, acknowledged);
        if (acknowledged || value != 0)
            fail("frame for another node was changed");

        if (sustained) begin
            ring_read(2 + slice_id, 3, value, acknowledged);
            $display("FIGURE slot_use %0.4f", real'(value) / real'(LANES * step_cycles));
        end
    endtask

    // ------------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------------

    initial begin
        int  drain;
        real given_period;

        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        trace = $test$plusargs("trace");
        if ($value$plusargs("period_ns=%f", given_period))
            period_ps = int'(given_period * 1000.0);
        void'($urandom(seed));
        slice_id = 2'($urandom);

        case (test_name)
            "asof_sustained": begin
                sustained     = 1;
                window_limit  = BANKS;
                pass_target   = 3000;
            end
            "band_stall": begin
                window_limit   = 300;
                prefill        = 250;
                asof_percent   = 0;
                count_percent  = 0;
                insert_percent = 30;
                wide_percent   = 60;
                ready_mode     = 2;
                pass_target    = 150;
            end
            "register_full": begin
                window_limit   = 400;
                prefill        = 300;
                asof_percent   = 0;
                count_percent  = 30;
                gap_percent    = 0;
                insert_percent = 100;
                pass_target    = 200;
            end
            "count_only": begin
                count_percent = 50;
                window_limit  = 200;
                pass_target   = 200;
            end
            "reset": begin
                window_limit  = 200;
                asof_percent  = 20;
                ready_mode    = 1;
                pass_target   = 200;
                reset_at_pass = 40;
            end
            "wrap": begin
                window_limit   = 40;
                insert_percent = 90;
                gap_percent    = 30;
                ready_mode     = 1;
                pass_target    = 3000;
            end
            default: begin
                ready_mode  = 1;
                pass_target = 600;
            end
        endcase

        $display("test %s seed %0d slice %0d LANES %0d", test_name, seed, slice_id, LANES);

        clear_model();
        ring_rst_n = 0;
        repeat (8) @(posedge ring_clk);
        ring_rst_n <= 1;
        core_reset(8);

        // traffic
        while (passes_issued < pass_target || pass_active) begin
            tick();
            drive_ready();

            drive_cycle();

            if (reset_at_pass >= 0 && passes_issued >= reset_at_pass && pass_active
                && step_start != pass_base && expected_words.size() > 2) begin
                reset_at_pass = -1;
                $display("core reset in pass %0d at cycle %0d", pass_seq, cycle);
                core_reset(8);
                resets_done++;
            end

            if (cycle > 200000) begin
                fail("watchdog");
                break;
            end
        end

        // drain
        stop_traffic = 1;
        match_ready <= 1;
        drain = 0;
        while ((expected_words.size() > 0 || expected_dead.size() > 0) && drain < 5000) begin
            tick();
            drive_cycle();
            drain++;
        end
        repeat (20) begin
            tick();
            drive_cycle();
        end

        if (expected_words.size() != 0)
            fail($sformatf("%0d match words never arrived", expected_words.size()));
        for (int l = 0; l < LANES; l++)
            if (lane_credit[l] != LANE_DEPTH)
                fail($sformatf("lane %0d credit %0d at idle", l, lane_credit[l]));
        if (pass_credit != PASS_DEPTH)
            fail($sformatf("pass credit %0d at idle", pass_credit));

        check_registers();

        $display("passes %0d hits %0d slots %0d cycles %0d", expected_passes, expected_hits, expected_slots, cycle);
        $display("cases bypass %0d fill %0d drain %0d direct %0d insert_stall %0d credit_stall %0d ready_low %0d multi_step %0d",
                 seen_bypass, seen_register_fill, seen_idle_drain, seen_direct,
                 seen_insert_stall, seen_credit_stall, seen_ready_low, seen_multi_step);

        if (test_name == "reset" && resets_done != 1)
            fail("reset case not reached");
        if (sustained && (seen_bypass == 0 || seen_register_fill == 0))
            fail("sustained run reached no bypass");
        if (sustained && (latency_min != 7 || latency_max != 7))
            fail("as-of word not 7 cycles after its step");
        if (test_name == "band_stall" && (seen_ready_low < 400 || seen_multi_step < 50))
            fail("band stall case not reached");
        if (test_name == "register_full" && seen_insert_stall == 0)
            fail("no insertion waited on a full register");

        $display("FIGURE first_word_cycles_min %0d", latency_min);
        $display("FIGURE first_word_cycles_max %0d", latency_max);

        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
