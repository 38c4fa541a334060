// ============================================================================
// ingest_tb.sv - unit bench of mju_ingest with behavioural slices
// ============================================================================

`timescale 1ns/1ps

module ingest_tb;

    parameter LANES = 4;
    localparam BANKS = 4 * LANES;
    localparam CAP   = 256 * BANKS;

    // Cycles from a step on the ports to its order stage and to its dead
    // count in the slice model
    int order_delay = 5;
    int dead_delay  = 6;

    // ------------------------------------------------------------------------
    // Clocks and ports
    // ------------------------------------------------------------------------

    reg clk = 1'b0;
    reg ring_clk = 1'b0;
    always #0.4445 clk = ~clk;
    always #2.0 ring_clk = ~ring_clk;

    reg rst_n = 1'b0;
    reg ring_rst_n = 1'b0;

    reg         outer_valid = 1'b0;
    wire        outer_ready;
    reg         outer_last = 1'b0;
    reg  [63:0] outer_key = 64'd0;
    reg  [63:0] outer_payload = 64'd0;
    reg         inner_valid = 1'b0;
    wire        inner_ready;
    reg         inner_last = 1'b0;
    reg  [63:0] inner_key = 64'd0;
    reg  [63:0] inner_payload = 64'd0;

    wire        bcast_valid;
    wire [15:0] bcast_seq;
    wire [63:0] bcast_lower;
    wire [63:0] bcast_upper;
    wire        bcast_mode;
    wire        bcast_count;
    wire [7:0]  bcast_row;
    wire [4:0]  bcast_idx;
    wire [4:0]  bcast_live;
    wire [8:0]  bcast_step;
    wire        bcast_first;
    wire        bcast_last;
    wire        ins_valid;
    wire [4:0]  ins_idx;
    wire [7:0]  ins_row;
    wire [63:0] ins_key;
    wire [63:0] ins_payload;
    wire        orec_valid;
    wire [15:0] orec_seq;
    wire [63:0] orec_key;
    wire [63:0] orec_payload;
    wire        orec_last;
    wire        orec_mode;
    wire        orec_present;

    reg  [2*LANES-1:0] crd_lane [0:3];
    reg  [3:0]         crd_pass = 4'd0;
    reg                dead_valid = 1'b0;
    reg  [12:0]        dead_count [0:3];
    reg                ret_valid = 1'b0;

    reg         ring_in_valid = 1'b0;
    reg  [7:0]  ring_in_data = 8'd0;
    wire        ring_out_valid;
    wire [7:0]  ring_out_data;
    wire [3:0]  scan_out;

    mju_ingest #(
        .LANES (LANES)
    ) dut (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst_n          (rst_n),
        .ring_rst_n     (ring_rst_n),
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
        .crd0_lane      (crd_lane[0]),
        .crd0_pass      (crd_pass[0]),
        .crd1_lane      (crd_lane[1]),
        .crd1_pass      (crd_pass[1]),
        .crd2_lane      (crd_lane[2]),
        .crd2_pass      (crd_pass[2]),
        .crd3_lane      (crd_lane[3]),
        .crd3_pass      (crd_pass[3]),
        .dead0_valid    (dead_valid),
        .dead0_count    (dead_count[0]),
        .dead1_valid    (dead_valid),
        .dead1_count    (dead_count[1]),
        .dead2_valid    (dead_valid),
        .dead2_count    (dead_count[2]),
        .dead3_valid    (dead_valid),
        .dead3_count    (dead_count[3]),
        .orec_valid     (orec_valid),
        .orec_seq       (orec_seq),
        .orec_key       (orec_key),
        .orec_payload   (orec_payload),
        .orec_last      (orec_last),
        .orec_mode      (orec_mode),
        .orec_present   (orec_present),
        .ret_valid      (ret_valid),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (1'b0),
        .scan_in        (4'd0),
        .scan_out       (scan_out)
    );

    // ------------------------------------------------------------------------
    // Bookkeeping
    // ------------------------------------------------------------------------

    integer errors = 0;
    longint cycle = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    task automatic fail(input string text);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("BENCH FAIL cycle %0d: %s", cycle, text);
        end
    endtask

    typedef struct packed {
        logic [63:0] key;
        logic [63:0] payload;
        logic        last;
    } record_t;

    typedef struct packed {
        logic [63:0] key;
        logic [63:0] payload;
    } pair_t;

    // Stimulus queues, consumed by the stream drivers
    record_t outer_feed [$];
    record_t inner_feed [$];
    int      gap_percent = 0;
    int      outer_gap_percent = 0;

    // Expected outer entries, in sequence order
    typedef struct {
        logic        present;
        logic        last;
        logic        mode;
        logic [63:0] key;
        logic [63:0] payload;
        pair_t       pairs [$];
        logic        hit;
        logic [63:0] lower;
        logic [63:0] upper;
    } entry_t;

    entry_t expected [$];
    int     expected_base = 0;
    int     entries_checked = 0;

    // ------------------------------------------------------------------------
    // Reference join
    // ------------------------------------------------------------------------

    longint unsigned overflow_expected = 0;
    longint unsigned outer_drops_expected = 0;
    longint unsigned inner_drops_expected = 0;

    function automatic logic [63:0] lower_bound(input logic [63:0] key, input logic [63:0] lookback);
        return (key < lookback) ? 64'd0 : key - lookback;
    endfunction

    function automatic logic [63:0] upper_bound(input logic mode, input logic [63:0] key,
                                                input logic [63:0] lookahead);
        logic [64:0] sum;
        sum = {1'b0, key} + {1'b0, lookahead};
        if (mode)
            return key;
        return sum[64] ? {64{1'b1}} : sum[63:0];
    endfunction

    // Appends the join's records to the feeds and its outer entries to the
    // expected list, applying the order check, bounds and window overflow
    task automatic add_join(input logic mode, input logic [63:0] lookback, input logic [63:0] lookahead,
                            input record_t outer_records [$], input record_t inner_records [$]);
        record_t     accepted_inner [$];
        pair_t       window [$];
        int          head;
        int          next_inner;
        logic [63:0] previous;
        logic        checking;
        logic [63:0] lower;
        logic [63:0] upper;
        entry_t      entry;

        foreach (outer_records[i])
            outer_feed.push_back(outer_records[i]);
        foreach (inner_records[i])
            inner_feed.push_back(inner_records[i]);

        checking = 1'b0;
        previous = 64'd0;
        foreach (inner_records[i]) begin
            if (checking && inner_records[i].key < previous) begin
                inner_drops_expected++;
            end else begin
                accepted_inner.push_back(inner_records[i]);
                previous = inner_records[i].key;
            end
            checking = 1'b1;
        end

        head = 0;
        next_inner = 0;
        checking = 1'b0;
        previous = 64'd0;

        foreach (outer_records[i]) begin
            if (checking && outer_records[i].key < previous) begin
                outer_drops_expected++;
                if (outer_records[i].last) begin
                    entry.present = 1'b0;
                    entry.last    = 1'b1;
                    entry.mode    = mode;
                    entry.key     = 64'd0;
                    entry.payload = 64'd0;
                    entry.pairs.delete();
                    entry.hit     = 1'b0;
                    entry.lower   = 64'd0;
                    entry.upper   = 64'd0;
                    expected.push_back(entry);
                end
                continue;
            end
            checking = 1'b1;
            previous = outer_records[i].key;
            lower = lower_bound(outer_records[i].key, lookback);
            upper = upper_bound(mode, outer_records[i].key, lookahead);

            while (next_inner < accepted_inner.size() && accepted_inner[next_inner].key <= upper) begin
                if (accepted_inner[next_inner].key >= lower) begin
                    if (window.size() - head == CAP) begin
                        if (mode) begin
                            head++;
                        end else begin
                            while (head < window.size() && window[head].key < lower)
                                head++;
                            if (window.size() - head == CAP) begin
                                head++;
                                overflow_expected++;
                            end
                        end
                    end
                    window.push_back('{key: accepted_inner[next_inner].key,
                                       payload: accepted_inner[next_inner].payload});
                end
                next_inner++;
            end

            entry.present = 1'b1;
            entry.last    = outer_records[i].last;
            entry.mode    = mode;
            entry.key     = outer_records[i].key;
            entry.payload = outer_records[i].payload;
            entry.pairs.delete();
            entry.hit     = 1'b0;
            entry.lower   = lower;
            entry.upper   = upper;
            if (mode) begin
                if (window.size() > head && window[window.size() - 1].key >= lower) begin
                    entry.hit = 1'b1;
                    entry.pairs.push_back(window[window.size() - 1]);
                end
            end else begin
                for (int p = head; p < window.size(); p++)
                    if (window[p].key >= lower && window[p].key <= upper)
                        entry.pairs.push_back(window[p]);
            end
            expected.push_back(entry);
        end
    endtask

    // ------------------------------------------------------------------------
    // Stream drivers
    // ------------------------------------------------------------------------

    longint outer_accept_cycle [$];
    int     outer_taken = 0;
    int     inner_taken = 0;
    logic   feeds_paused = 1'b0;
    logic   inner_paused = 1'b0;

    always @(posedge clk) begin
        if (outer_valid && outer_ready) begin
            void'(outer_feed.pop_front());
            outer_accept_cycle.push_back(cycle);
            outer_taken++;
        end
        if (inner_valid && inner_ready) begin
            void'(inner_feed.pop_front());
            inner_taken++;
        end

        if (!feeds_paused && outer_feed.size() != 0
            && ($urandom % 100) >= gap_percent + outer_gap_percent) begin
            outer_valid   <= 1'b1;
            outer_key     <= outer_feed[0].key;
            outer_payload <= outer_feed[0].payload;
            outer_last    <= outer_feed[0].last;
        end else if (!(outer_valid && !outer_ready)) begin
            outer_valid <= 1'b0;
        end

        if (!feeds_paused && !inner_paused && inner_feed.size() != 0 && ($urandom % 100) >= gap_percent) begin
            inner_valid   <= 1'b1;
            inner_key     <= inner_feed[0].key;
            inner_payload <= inner_feed[0].payload;
            inner_last    <= inner_feed[0].last;
        end else if (!(inner_valid && !inner_ready)) begin
            inner_valid <= 1'b0;
        end
    end

    // A record already offered stays offered until it is taken
    always @(posedge clk) begin
        if (outer_valid && !outer_ready && outer_feed.size() != 0 && outer_key != outer_feed[0].key)
            fail("outer driver changed a held record");
    end

    // ------------------------------------------------------------------------
    // Slice model: banks, write registers and passes
    // ------------------------------------------------------------------------

    logic [63:0] bank_key [0:BANKS-1][0:255];
    logic [63:0] bank_payload [0:BANKS-1][0:255];
    longint      bank_written [0:BANKS-1][0:255];
    longint      pass_started;
    logic        register_full [0:BANKS-1];
    logic [7:0]  register_row [0:BANKS-1];

    logic [7:0]  expected_ins_row = 8'd0;
    logic [4:0]  expected_ins_idx = 5'd0;

    logic        pass_open = 1'b0;
    logic [15:0] pass_seq;
    logic [8:0]  pass_step;
    logic [7:0]  pass_row;
    logic [4:0]  pass_idx;
    logic        pass_count;
    logic        pass_mode;
    logic [63:0] pass_lower;
    logic [63:0] pass_upper;
    pair_t       pass_hits [$];
    int          pass_best;
    pair_t       pass_best_pair;
    int          pass_dead [0:3];
    int          pass_steps;
    int          pass_covered;
    int          pass_base;
    int          pass_end;

    // Order stage events
    typedef struct {
        longint      due;
        logic        band;
        logic [15:0] hit_lanes;
        logic        last;
        logic        count;
        int          dead [0:3];
        int          pass_id;
        int          words [0:3];
    } order_t;

    order_t order_queue [$];
    int     pass_id = 0;

    longint orec_cycle [$];
    int     orec_seen = 0;
    int     orec_outstanding = 0;

    logic [15:0] expected_seq = 16'd0;

    longint latency_max = 0;
    longint latency_sum = 0;
    longint latency_count = 0;
    longint latency_from = 0;

    always @(posedge clk) begin
        if (!rst_n || !dut.reset_n) begin
            pass_open <= 1'b0;
        end else begin
            // Insertions go in for the oldest outer record without a pass, or
            // for the next one in the cycle of that pass
            if (ins_valid)
                check_insertion(orec_seen - expected_base);

            // Outer entries
            if (orec_valid) begin
                if (orec_seq != expected_seq)
                    fail($sformatf("orec_seq %0d, expected %0d", orec_seq, expected_seq));
                expected_seq = expected_seq + 16'd1;
                if (orec_present && !(bcast_valid && bcast_first && !bcast_count && bcast_seq == orec_seq))
                    fail("outer entry without the first step of its pass");
                if (!orec_present && bcast_valid && bcast_first && bcast_seq == orec_seq)
                    fail("end marker with a pass");
                check_entry();
                retire_queue.push_back(orec_present ? pass_id : -1);
                orec_seen++;
                orec_outstanding++;
                if (orec_outstanding > 128)
                    fail("more than 128 outer entries outstanding");
                if (outer_accept_cycle.size() != 0 && orec_present) begin
                    if (orec_seen > latency_from) begin
                        latency_sum += cycle - outer_accept_cycle[0];
                        latency_count++;
                        if (cycle - outer_accept_cycle[0] > latency_max)
                            latency_max = cycle - outer_accept_cycle[0];
                    end
                end
                if (outer_accept_cycle.size() != 0)
                    void'(outer_accept_cycle.pop_front());
            end else if (bcast_valid && bcast_first && !bcast_count) begin
                fail("first step without an outer entry");
            end

            // Steps, before the insertion of the same cycle
            if (bcast_valid)
                take_step();

            // Insertion
            if (ins_valid) begin
                if (ins_idx != expected_ins_idx || ins_row != expected_ins_row)
                    fail($sformatf("insertion at %0d/%0d, expected %0d/%0d", ins_row, ins_idx,
                                   expected_ins_row, expected_ins_idx));
                bank_key[ins_idx][ins_row] = ins_key;
                bank_payload[ins_idx][ins_row] = ins_payload;
                bank_written[ins_idx][ins_row] = cycle;
                expected_ins_idx = (ins_idx == BANKS - 1) ? 5'd0 : ins_idx + 5'd1;
                expected_ins_row = (ins_idx == BANKS - 1) ? ins_row + 8'd1 : ins_row;
            end
            update_registers();
        end
    end

    function automatic int bank_distance(input int bank, input int base);
        return (bank - base + BANKS) % BANKS;
    endfunction

    task automatic take_step();
        logic [15:0] hit_lanes;
        int          dead [0:3];
        order_t      event_entry;
        int          bank;
        int          row;
        logic [63:0] key;

        if (bcast_first && !bcast_count) begin
            passes_open++;
            if (passes_open > 16)
                fail("more than PASS_DEPTH passes open in a slice");
        end
        if (bcast_first) begin
            if (pass_open)
                fail("new pass before the last step of the previous one");
            if (bcast_step != 9'd0)
                fail("first step with a non-zero step number");
            pass_open   = 1'b1;
            pass_seq    = bcast_seq;
            pass_count  = bcast_count;
            pass_mode   = bcast_mode;
            pass_lower  = bcast_lower;
            pass_upper  = bcast_upper;
            pass_hits   = {};
            pass_best   = -1;
            pass_steps  = 0;
            pass_covered = 0;
            pass_started = cycle;
            pass_end    = (expected_ins_row * BANKS + expected_ins_idx) % CAP;
            pass_base   = (bcast_row * BANKS + bcast_idx) % CAP;
            for (int k = 0; k < 4; k++)
                pass_dead[k] = 0;
            if (bcast_count && bcast_seq != expected_seq)
                fail("count-only pass for another outer record");
            if (bcast_mode && !bcast_last && !bcast_count)
                fail("as-of pass with more than one step");
        end else begin
            if (!pass_open)
                fail("step outside a pass");
            if (bcast_step != pass_step + 9'd1 || bcast_idx != pass_idx
                || bcast_row != pass_row + 8'd1)
                fail("step not consecutive");
            if (bcast_seq != pass_seq || bcast_lower != pass_lower || bcast_upper != pass_upper)
                fail("step fields changed within a pass");
        end
        if (!bcast_last && bcast_live != BANKS)
            fail("a step before the last is not full");
        if (bcast_live > BANKS)
            fail("bcast_live above BANKS");
        pass_step   = bcast_step;
        pass_idx    = bcast_idx;
        pass_row    = bcast_row;
        pass_steps++;
        pass_covered += bcast_live;
        if (bcast_last && (pass_base + pass_covered) % CAP != pass_end)
            fail($sformatf("pass %0d ends at %0d, the tail is at %0d", bcast_seq,
                           (pass_base + pass_covered) % CAP, pass_end));

        hit_lanes = 16'd0;
        for (int k = 0; k < 4; k++)
            dead[k] = 0;

        for (int i = 0; i < bcast_live; i++) begin
            bank = (bcast_idx + i) % BANKS;
            row  = (bcast_idx + i >= BANKS) ? (bcast_row + 1) % 256 : bcast_row;
            if (ins_valid && ins_idx == bank && ins_row == row)
                fail("step covers the insertion of the same cycle");
            key = bank_key[bank][row];
            if (bank_written[bank][row] >= pass_started)
                fail($sformatf("pass %0d reads bank %0d row %0d, written after the pass began",
                               bcast_seq, bank, row));
            if (key < bcast_lower)
                pass_dead[bank % 4]++;
            if (key >= bcast_lower && key <= bcast_upper) begin
                hit_lanes[bank] = 1'b1;
                pass_hits.push_back('{key: key, payload: bank_payload[bank][row]});
                pass_best = bcast_step * BANKS + i;
                pass_best_pair = '{key: key, payload: bank_payload[bank][row]};
            end
        end

        event_entry.due       = cycle + order_delay;
        event_entry.band      = !bcast_mode && !bcast_count;
        event_entry.hit_lanes = hit_lanes;
        event_entry.last      = bcast_last;
        event_entry.count     = bcast_count;
        event_entry.pass_id   = pass_id;
        for (int k = 0; k < 4; k++)
            event_entry.dead[k] = pass_dead[k];

        if (bcast_last) begin
            pass_open = 1'b0;
            if (!bcast_count)
                check_pass();
            pass_id++;
        end
        order_queue.push_back(event_entry);
    endtask

    // The register copy follows the slot rules, and a second insertion into
    // a register that stays full is the fault the ingest must avoid
    task automatic update_registers();
        int  distance;
        int  row;
        logic read;
        logic here;
        logic stays;
        for (int bank = 0; bank < BANKS; bank++) begin
            distance = bank_distance(bank, bcast_idx);
            read  = bcast_valid && distance < bcast_live;
            row   = (bank < bcast_idx) ? (bcast_row + 1) % 256 : bcast_row;
            here  = ins_valid && ins_idx == bank;
            stays = register_full[bank] && read && register_row[bank] != row;
            if (here && stays)
                fail($sformatf("insertion into the full write register of bank %0d", bank));
            if (here) begin
                register_full[bank] = register_full[bank] | read;
                register_row[bank] = ins_row;
            end else begin
                register_full[bank] = stays;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Result check
    // ------------------------------------------------------------------------

    entry_t entry_by_seq [int];

    task automatic check_entry();
        int index;
        index = orec_seen - expected_base;
        if (index < 0 || index >= expected.size()) begin
            fail($sformatf("outer entry %0d not expected", orec_seq));
            return;
        end
        if (orec_present != expected[index].present || orec_last != expected[index].last
            || orec_mode != expected[index].mode)
            fail($sformatf("entry %0d flags present %0b last %0b mode %0b, expected %0b %0b %0b",
                           orec_seq, orec_present, orec_last, orec_mode, expected[index].present,
                           expected[index].last, expected[index].mode));
        if (orec_present && (orec_key != expected[index].key || orec_payload != expected[index].payload))
            fail($sformatf("entry %0d record %h, expected %h", orec_seq, orec_key, expected[index].key));
        entry_by_seq[orec_seq] = expected[index];
        if (!orec_present)
            entries_checked++;
    endtask

    task automatic check_insertion(input int index);
        logic for_next;
        if (index < 0 || index >= expected.size() || !expected[index].present) begin
            fail("insertion without an outer record");
            return;
        end
        for_next = orec_valid && index + 1 < expected.size() && expected[index + 1].present
                 && !expected[index].last && ins_key > expected[index].upper
                 && ins_key <= expected[index + 1].upper;
        if (!for_next && (ins_key < expected[index].lower || ins_key > expected[index].upper))
            fail($sformatf("insertion of key %0d outside the bounds of outer entry %0d", ins_key, index));
    endtask

    task automatic check_pass();
        entry_t want;
        if (!entry_by_seq.exists(pass_seq)) begin
            fail($sformatf("pass %0d without an outer entry", pass_seq));
            return;
        end
        want = entry_by_seq[pass_seq];
        entry_by_seq.delete(pass_seq);
        entries_checked++;
        if (pass_mode) begin
            if ((pass_best >= 0) != want.hit)
                fail($sformatf("as-of pass %0d hit %0b, expected %0b", pass_seq, pass_best >= 0, want.hit));
            else if (want.hit && pass_best_pair != want.pairs[0])
                fail($sformatf("as-of pass %0d found key %0d, expected %0d", pass_seq,
                               pass_best_pair.key, want.pairs[0].key));
        end else begin
            if (pass_hits.size() != want.pairs.size()) begin
                fail($sformatf("band pass %0d has %0d pairs, expected %0d", pass_seq,
                               pass_hits.size(), want.pairs.size()));
            end else begin
                foreach (want.pairs[i])
                    if (pass_hits[i] != want.pairs[i]) begin
                        fail($sformatf("band pass %0d pair %0d differs", pass_seq, i));
                        break;
                    end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Slice model: order stage, match words, credits and retirement
    // ------------------------------------------------------------------------

    typedef struct {
        int   pass_id;
        int   lane;
        logic last;
    } word_t;

    word_t word_queue [0:3][$];
    int    lane_words [0:3][0:LANES-1];
    int    pass_words_left [int];
    logic  pass_finished [int];
    int    retire_queue [$];
    int    ready_percent = 100;
    int    passes_open = 0;
    int    retire_gap = 0;

    typedef struct {
        longint due;
        int     count [0:3];
    } dead_t;

    dead_t dead_queue [$];

    always @(posedge clk) begin
        logic [2*LANES-1:0] lane_return [0:3];
        logic [3:0]         pass_return;
        order_t             entry;
        word_t              word;
        dead_t              dead;

        for (int k = 0; k < 4; k++)
            lane_return[k] = '0;
        pass_return = 4'd0;

        if (!rst_n || !dut.reset_n) begin
            order_queue = {};
            dead_queue = {};
            passes_open = 0;
            for (int k = 0; k < 4; k++)
                word_queue[k] = {};
            pass_words_left.delete();
            pass_finished.delete();
            retire_queue = {};
            for (int k = 0; k < 4; k++)
                for (int l = 0; l < LANES; l++)
                    lane_words[k][l] = 0;
            dead_valid <= 1'b0;
            ret_valid  <= 1'b0;
        end else begin
            // Order stage
            while (order_queue.size() != 0 && order_queue[0].due <= cycle) begin
                entry = order_queue.pop_front();
                for (int bank = 0; bank < BANKS; bank++) begin
                    if (entry.band) begin
                        if (entry.hit_lanes[bank]) begin
                            word_queue[bank % 4].push_back('{pass_id: entry.pass_id, lane: bank / 4, last: 1'b0});
                            lane_words[bank % 4][bank / 4]++;
                            if (lane_words[bank % 4][bank / 4] > 8)
                                fail("lane FIFO above LANE_DEPTH");
                        end else begin
                            lane_return[bank % 4][2 * (bank / 4) +: 2] += 1;
                        end
                    end
                end
                if (entry.last) begin
                    if (!entry.count)
                        for (int k = 0; k < 4; k++)
                            word_queue[k].push_back('{pass_id: entry.pass_id, lane: 0, last: 1'b1});
                    dead.due = cycle + dead_delay - order_delay;
                    for (int k = 0; k < 4; k++)
                        dead.count[k] = entry.dead[k];
                    dead_queue.push_back(dead);
                    if (!entry.count)
                        pass_words_left[entry.pass_id] = 4;
                end
            end

            // Match words leave at the top's pace
            for (int k = 0; k < 4; k++) begin
                if (word_queue[k].size() != 0 && ($urandom % 100) < ready_percent) begin
                    word = word_queue[k].pop_front();
                    if (word.last) begin
                        pass_return[k] = 1'b1;
                        if (k == 0)
                            passes_open--;
                        pass_words_left[word.pass_id]--;
                        if (pass_words_left[word.pass_id] == 0) begin
                            pass_words_left.delete(word.pass_id);
                            pass_finished[word.pass_id] = 1'b1;
                        end
                    end else begin
                        lane_return[k][2 * word.lane +: 2] += 1;
                        lane_words[k][word.lane]--;
                    end
                end
            end

            // Dead counts
            if (dead_queue.size() != 0 && dead_queue[0].due <= cycle) begin
                dead = dead_queue.pop_front();
                dead_valid <= 1'b1;
                for (int k = 0; k < 4; k++)
                    dead_count[k] <= dead.count[k][12:0];
            end else begin
                dead_valid <= 1'b0;
            end

            // Retirement in entry order, once the pass words are gone
            ret_valid <= 1'b0;
            if (retire_queue.size() != 0 && ($urandom % 100) >= retire_gap) begin
                if (retire_queue[0] < 0 || pass_finished.exists(retire_queue[0])) begin
                    if (retire_queue[0] >= 0)
                        pass_finished.delete(retire_queue[0]);
                    void'(retire_queue.pop_front());
                    ret_valid <= 1'b1;
                    orec_outstanding--;
                end
            end
        end

        for (int k = 0; k < 4; k++)
            crd_lane[k] <= lane_return[k];
        crd_pass <= pass_return;
    end

    // ------------------------------------------------------------------------
    // Event counts
    // ------------------------------------------------------------------------

    int count_continued = 0;
    int count_inserted_in_pass = 0;
    int count_count_passes = 0;
    int count_forced = 0;
    int count_key_evictions = 0;
    int count_dead_steps = 0;
    int count_bank_waits = 0;
    int count_inflight_waits = 0;
    int count_discards = 0;
    int count_oldest_bypass = 0;
    int count_dead_big = 0;
    int count_base_waits = 0;

    always @(posedge clk) begin
        if ($test$plusargs("trace") && (ins_valid || (bcast_valid && bcast_first)))
            $display("trace %0d: step %0b first %0b seq %0d row %0d idx %0d live %0d | ins %0b row %0d idx %0d key %0d | full %b",
                     cycle, bcast_valid, bcast_first, bcast_seq, bcast_row, bcast_idx, bcast_live,
                     ins_valid, ins_row, ins_idx, ins_key, dut.u_mirror.full);
        if ($test$plusargs("window") && (cycle % 50 == 0 || $test$plusargs("every")))
            $display("window %0d: head %0d tail %0d live %0d step %0d active %0b lane_ok %0b need_a %0b a_valid %0b i_valid %0b cmp %0b%0b%0b",
                     cycle, dut.u_window.head_ord, dut.u_window.tail_ord, dut.u_window.live,
                     dut.u_window.step_ord, dut.u_window.pass_active, dut.u_window.lane_ok,
                     dut.u_window.need_a, dut.u_window.outer_valid[0], dut.u_window.inner_valid[0],
                     dut.u_window.compare_a_valid, dut.u_window.compare_a_upper, dut.u_window.compare_a_lower,
                     " oldest %0d valid %0b evict %0b", dut.u_window.oldest_key, dut.u_window.oldest_valid,
                     dut.u_window.key_evict);
        if (dut.reset_n) begin
            count_continued        += dut.u_window.continue_step;
            count_inserted_in_pass += dut.u_window.insert & dut.u_window.pass_active;
            count_count_passes     += dut.u_window.count_issue;
            count_forced           += dut.u_window.forced;
            count_key_evictions    += dut.u_window.key_evict & ~dut.u_window.dead_step
                                    & ~dut.u_window.forced & ~dut.u_window.asof_move;
            count_dead_steps       += dut.u_window.dead_step;
            count_dead_big         += dut.u_window.dead_big;
            count_base_waits       += dut.u_window.a_record & dut.u_window.inner_passed
                                    & ~dut.u_window.pass_active & ~dut.u_window.base_room;
            count_bank_waits       += dut.u_window.tail_bank_full
                                    & (dut.u_window.need_a | dut.u_window.need_b);
            count_inflight_waits   += dut.u_window.inflight_block
                                    & (dut.u_window.need_a | dut.u_window.need_b);
            count_discards         += dut.u_window.discard;
            count_oldest_bypass    += dut.u_window.advance_one & dut.u_window.write_next
                                    & ~dut.u_window.head_jump;
        end
    end

    // ------------------------------------------------------------------------
    // Reset and handshake checks
    // ------------------------------------------------------------------------

    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        reset_seen <= !rst_n;
        if (reset_seen && (outer_ready || inner_ready))
            fail("ready high during reset");
        if (reset_seen && (bcast_valid || ins_valid || orec_valid))
            fail("valid high during reset");
        if (!dut.reset_n && ((outer_valid && outer_ready) || (inner_valid && inner_ready)))
            fail("transfer while the stream logic is in reset");
    end

    // ------------------------------------------------------------------------
    // Ring access
    // ------------------------------------------------------------------------

    task automatic ring_frame(input logic write, input logic [3:0] register, input logic [63:0] data,
                              output logic [63:0] read_data);
        logic [7:0] bytes [0:9];
        logic [7:0] seen [$];
        bytes[0] = {write, 3'd1, register};
        for (int i = 0; i < 8; i++)
            bytes[i + 1] = data[8 * i +: 8];
        bytes[9] = 8'd0;
        for (int i = 0; i < 10; i++) begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data  = bytes[i];
            @(posedge ring_clk);
            #0.1;
            if (ring_out_valid)
                seen.push_back(ring_out_data);
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        @(posedge ring_clk);
        #0.1;
        if (ring_out_valid)
            seen.push_back(ring_out_data);
        read_data = 64'd0;
        if (seen.size() != 10)
            fail($sformatf("ring frame returned %0d bytes", seen.size()));
        else begin
            for (int i = 0; i < 8; i++)
                read_data[8 * i +: 8] = seen[i + 1];
            if (!seen[9][0])
                fail("ring frame not marked by node 1");
        end
    endtask

    task automatic ring_write(input logic [3:0] register, input logic [63:0] data);
        logic [63:0] unused;
        ring_frame(1'b1, register, data, unused);
    endtask

    task automatic ring_read(input logic [3:0] register, output logic [63:0] data);
        ring_frame(1'b0, register, 64'd0, data);
    endtask

    task automatic configure(input logic mode, input logic [63:0] lookback, input logic [63:0] lookahead);
        ring_write(4'd1, {62'd0, 1'b1, mode});
        ring_write(4'd2, lookback);
        ring_write(4'd3, lookahead);
        repeat (80) @(posedge ring_clk);
    endtask

    // ------------------------------------------------------------------------
    // Test sequencing
    // ------------------------------------------------------------------------

    task automatic wait_done(input longint limit);
        longint start;
        start = cycle;
        while ((entries_checked < expected.size() || outer_feed.size() != 0 || inner_feed.size() != 0
                || orec_outstanding != 0) && cycle - start < limit)
            @(posedge clk);
        if (cycle - start >= limit)
            fail($sformatf("timeout: %0d of %0d entries checked, feeds %0d %0d", entries_checked,
                           expected.size(), outer_feed.size(), inner_feed.size()));
        repeat (20) @(posedge clk);
    endtask

    task automatic reset_all();
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        repeat (10) @(posedge clk);
        repeat (10) @(posedge ring_clk);
        @(negedge clk);
        rst_n = 1'b1;
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (100) @(posedge ring_clk);
    endtask

    function automatic record_t make_record(input logic [63:0] key, input logic last);
        return '{key: key, payload: {$urandom, $urandom}, last: last};
    endfunction

    // Sorted random stream of the given length and key step range
    function automatic void random_stream(ref record_t stream [$], input int count, input int start,
                                          input int max_step, input int disorder_percent);
        longint key;
        key = start;
        stream = {};
        for (int i = 0; i < count; i++) begin
            key += $urandom % (max_step + 1);
            if (disorder_percent != 0 && i != 0 && ($urandom % 100) < disorder_percent && key > 3)
                stream.push_back(make_record(key - 1 - ($urandom % 3), i == count - 1));
            else
                stream.push_back(make_record(key, i == count - 1));
        end
    endfunction

    // ------------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------------

    record_t outer_list [$];
    record_t inner_list [$];
    string   test_name;
    int      seed_value;
    logic [63:0] read_value;

    task automatic test_sustained(input int backlog);
        longint slots;
        longint cycles;
        longint start;
        int     records;
        records = 3000;
        // The lookback keeps BANKS entries in range, one step a pass
        configure(1'b1, 10 * (BANKS - 1), 64'd0);
        outer_list = {};
        inner_list = {};
        for (int i = 0; i < records; i++) begin
            outer_list.push_back(make_record(64'd1000 + 10 * i, i == records - 1));
            inner_list.push_back(make_record(64'd1000 + 10 * i, i == records - 1));
        end
        // A backlog holds the inner stream back at first, so the outer
        // records then come from the buffer instead of past it
        inner_paused = backlog != 0;
        add_join(1'b1, 10 * (BANKS - 1), 64'd0, outer_list, inner_list);
        latency_from = 200;
        repeat (backlog) @(posedge clk);
        inner_paused = 1'b0;

        // Measure between records 500 and 2500
        while (orec_seen < 500)
            @(posedge clk);
        slots = 0;
        cycles = 0;
        while (orec_seen < 2500) begin
            @(posedge clk);
            #0.1;
            slots += ((bcast_valid && !bcast_count ? bcast_live : 0) + ins_valid > BANKS)
                   ? BANKS : (bcast_valid && !bcast_count ? bcast_live : 0) + ins_valid;
            cycles++;
        end
        wait_done(20000);
        $display("FIGURE ingest_compare_rate %0.3f", real'(slots) / real'(LANES * cycles));
        if (backlog == 0) begin
            $display("FIGURE ingest_latency_max %0d", latency_max);
            $display("FIGURE ingest_latency_mean %0.2f", real'(latency_sum) / real'(latency_count));
        end
        if (real'(slots) / real'(LANES * cycles) < 3.96)
            fail("sustained rate below 3.96");
    endtask

    task automatic test_band_steps();
        // Dense inner keys and a wide band: passes of about seven steps,
        // with insertions for the next outer record while they run
        configure(1'b0, 64'd60, 64'd40);
        outer_list = {};
        inner_list = {};
        for (int i = 0; i < 300; i++)
            outer_list.push_back(make_record(64'd200 + 3 * i, i == 299));
        for (int i = 0; i < 1500; i++)
            inner_list.push_back(make_record(64'd100 + i, i == 1499));
        add_join(1'b0, 64'd60, 64'd40, outer_list, inner_list);
        wait_done(100000);
    endtask

    task automatic test_stall();
        // 1,600 live entries below the lower bound of the second outer
        // record, so its pass runs 100 steps without a hit while the
        // insertions for the third fill every write register. The short
        // order delay returns lane credits fast enough for a step a cycle.
        order_delay = 1;
        configure(1'b0, 64'd100000, 64'd0);
        outer_list = {};
        inner_list = {};
        for (int i = 0; i < 1600; i++)
            inner_list.push_back(make_record(64'd1000 + i, 1'b0));
        inner_list.push_back(make_record(64'd150000, 1'b0));
        inner_list.push_back(make_record(64'd150001, 1'b0));
        for (int i = 0; i < 400; i++)
            inner_list.push_back(make_record(64'd200001 + i, i == 399));
        outer_list.push_back(make_record(64'd2599, 1'b0));
        outer_list.push_back(make_record(64'd200000, 1'b0));
        outer_list.push_back(make_record(64'd200400, 1'b1));
        add_join(1'b0, 64'd100000, 64'd0, outer_list, inner_list);
        wait_done(100000);
        if (count_bank_waits == 0)
            fail("no insertion waited for a write register");
    endtask

    task automatic test_inflight();
        // The third pass starts at the old head, and the dead count of the
        // second moves the head past it while the pass waits for credits.
        // The insertions for the fourth outer record then reach the slots
        // that its pending steps still read. The long order delay holds the
        // pass below one position a cycle.
        order_delay = 200;
        configure(1'b0, 64'd3000, 64'd0);
        outer_list = {};
        inner_list = {};
        for (int i = 0; i < 4401; i++)
            inner_list.push_back(make_record(i, i == 4400));
        outer_list.push_back(make_record(64'd2999, 1'b0));
        outer_list.push_back(make_record(64'd3999, 1'b0));
        outer_list.push_back(make_record(64'd4050, 1'b0));
        outer_list.push_back(make_record(64'd4400, 1'b1));
        add_join(1'b0, 64'd3000, 64'd0, outer_list, inner_list);
        wait_done(200000);
        if (count_inflight_waits == 0)
            fail("no insertion waited for a pending step");
    endtask

    task automatic test_tight();
        // Lookback 0 on one key grid: every outer record evicts the entry
        // of the one before while its own entry goes in, so the oldest key
        // is taken from the insertion of the same cycle
        configure(1'b1, 64'd0, 64'd0);
        outer_list = {};
        inner_list = {};
        for (int i = 0; i < 300; i++) begin
            outer_list.push_back(make_record(64'd100 + 2 * i, i == 299));
            inner_list.push_back(make_record(64'd100 + 2 * i, i == 299));
        end
        add_join(1'b1, 64'd0, 64'd0, outer_list, inner_list);
        wait_done(20000);
        configure(1'b0, 64'd0, 64'd0);
        add_join(1'b0, 64'd0, 64'd0, outer_list, inner_list);
        wait_done(20000);

        // Band join with two inner records for each outer record, the outer
        // records far apart: each one finds two dead entries, and the second
        // is evicted while its own first record goes in
        configure(1'b0, 64'd1, 64'd0);
        outer_list = {};
        inner_list = {};
        for (int i = 0; i < 200; i++) begin
            outer_list.push_back(make_record(64'd100 + 3 * i, i == 199));
            inner_list.push_back(make_record(64'd99 + 3 * i, 1'b0));
            inner_list.push_back(make_record(64'd100 + 3 * i, i == 199));
        end
        outer_gap_percent = 90;
        add_join(1'b0, 64'd1, 64'd0, outer_list, inner_list);
        wait_done(50000);
        outer_gap_percent = 0;
    endtask

    task automatic test_reload();
        record_t held [$];
        // Thirty entries, and the key store evicts two of them before the
        // second outer record's pass, which finds 16 more dead from its
        // base, so its dead count moves the head by exactly one whole step. The held oldest key must then be reloaded at the new
        // head, or the later outer records with the same lower bound lose
        // the entry there.
        configure(1'b0, 64'd20, 64'd10);
        outer_list = {make_record(64'd20, 1'b0)};
        for (int i = 0; i < 4; i++)
            outer_list.push_back(make_record(64'd38, 1'b0));
        outer_list.push_back(make_record(64'd200, 1'b1));
        inner_list = {};
        for (int i = 0; i < 30; i++)
            inner_list.push_back(make_record(i, 1'b0));
        inner_list.push_back(make_record(64'd100, 1'b0));
        inner_list.push_back(make_record(64'd200, 1'b1));
        add_join(1'b0, 64'd20, 64'd10, outer_list, inner_list);

        // The later outer records follow once the dead count has moved the
        // head
        held = {};
        while (outer_feed.size() > 2)
            held.push_front(outer_feed.pop_back());
        repeat (200) @(posedge clk);
        foreach (held[i])
            outer_feed.push_back(held[i]);
        wait_done(20000);
        if (count_dead_big != 1 || count_dead_steps != 1)
            fail($sformatf("%0d dead count steps, %0d of a whole row, expected one of each",
                           count_dead_steps, count_dead_big));
    endtask

    task automatic test_retire_stall();
        // No outer entry retires for a while, so the ingest, issuing a pass
        // every cycle, stops at exactly 128 outstanding entries
        configure(1'b1, 64'd30, 64'd0);
        outer_list = {};
        inner_list = {};
        for (int i = 0; i < 400; i++) begin
            outer_list.push_back(make_record(64'd1000 + 10 * i, i == 399));
            inner_list.push_back(make_record(64'd1000 + 10 * i, i == 399));
        end
        retire_gap = 100;
        add_join(1'b1, 64'd30, 64'd0, outer_list, inner_list);
        repeat (1500) @(posedge clk);
        if (orec_outstanding != 128)
            fail($sformatf("%0d outer entries outstanding, expected 128", orec_outstanding));
        retire_gap = 0;
        wait_done(20000);
    endtask

    task automatic test_slow_dead();
        // Dead counts return late, so more passes wait for theirs than the
        // base FIFO holds. The band window of 41 entries keeps the key store
        // out, so only the dead counts evict.
        dead_delay = 60;
        configure(1'b1, 64'd40, 64'd0);
        random_stream(outer_list, 500, 0, 3, 0);
        random_stream(inner_list, 500, 0, 3, 0);
        add_join(1'b1, 64'd40, 64'd0, outer_list, inner_list);
        wait_done(20000);
        configure(1'b0, 64'd400, 64'd0);
        outer_list = {};
        inner_list = {};
        for (int i = 0; i < 500; i++) begin
            outer_list.push_back(make_record(64'd1000 + 10 * i, i == 499));
            inner_list.push_back(make_record(64'd1000 + 10 * i, i == 499));
        end
        add_join(1'b0, 64'd400, 64'd0, outer_list, inner_list);
        wait_done(50000);
        dead_delay = 6;
    endtask

    task automatic test_key_store();
        logic [15:0] base_seq;
        int          base_tail;
        // Keys 0 to 6 are inserted for the first outer record, 7 to 18 are
        // discarded and 19 to 29 are inserted for the second. The key store
        // must evict positions 0 to 6 meanwhile, so the second pass starts at
        // position 7.
        configure(1'b0, 64'd10, 64'd0);
        outer_list = {make_record(64'd5, 1'b0), make_record(64'd29, 1'b1)};
        inner_list = {};
        for (int i = 0; i < 30; i++)
            inner_list.push_back(make_record(i, i == 29));
        add_join(1'b0, 64'd10, 64'd0, outer_list, inner_list);
        do begin
            @(posedge clk);
            #0.1;
        end while (!(bcast_valid && bcast_first && bcast_seq == 16'd1));
        if (bcast_row != 8'd0 || bcast_idx != 5'd7 || bcast_live != 5'd11)
            fail($sformatf("second pass at %0d/%0d with %0d live, expected 0/7 with 11", bcast_row,
                           bcast_idx, bcast_live));
        wait_done(20000);

        // Keys 0 to 28 go in for the first outer record, and the key store
        // evicts 0 to 24 while 29 to 55 go in for the second, so the head
        // passes every slot of the store before the second pass starts at
        // position 25
        configure(1'b0, 64'd30, 64'd0);
        outer_list = {make_record(64'd28, 1'b0), make_record(64'd55, 1'b1)};
        inner_list = {};
        for (int i = 0; i < 56; i++)
            inner_list.push_back(make_record(i, i == 55));
        add_join(1'b0, 64'd30, 64'd0, outer_list, inner_list);
        base_seq = expected_seq + 16'd1;
        base_tail = (expected_ins_row * BANKS + expected_ins_idx) % CAP;
        do begin
            @(posedge clk);
            #0.1;
        end while (!(bcast_valid && bcast_first && bcast_seq == base_seq));
        if ((bcast_row * BANKS + bcast_idx) % CAP != (base_tail + 25) % CAP || bcast_live != 5'd16)
            fail($sformatf("pass at %0d/%0d, expected position %0d", bcast_row, bcast_idx,
                           (base_tail + 25) % CAP));
        wait_done(20000);
    endtask

    task automatic test_full_band();
        // Band with before = 0 and after = 5000 needs 5,001 insertions ahead
        // of the first pass, so the window fills and overflows
        configure(1'b0, 64'd0, 64'd5000);
        outer_list = {};
        inner_list = {};
        for (int i = 0; i < 6; i++)
            outer_list.push_back(make_record(64'd2000 * i, i == 5));
        for (int i = 0; i < 10000; i++)
            inner_list.push_back(make_record(i, i == 9999));
        add_join(1'b0, 64'd0, 64'd5000, outer_list, inner_list);
        wait_done(400000);
        if (dut.overflows != overflow_expected[31:0])
            fail($sformatf("OVERFLOWS %0d, expected %0d", dut.overflows, overflow_expected));
        ring_read(4'd6, read_value);
        repeat (200) @(posedge ring_clk);
        ring_read(4'd6, read_value);
        if (read_value != overflow_expected)
            fail($sformatf("ring OVERFLOWS %0d, expected %0d", read_value, overflow_expected));
        ring_read(4'd7, read_value);
        if (read_value[2] != (overflow_expected != 0))
            fail("overflow flag");
        $display("overflow count %0d", overflow_expected);
    endtask

    task automatic test_full_asof();
        // Plain as-of with 5,000 inner records below the first outer key
        configure(1'b1, {64{1'b1}}, 64'd0);
        outer_list = {};
        inner_list = {};
        for (int i = 0; i < 5000; i++)
            inner_list.push_back(make_record(64'd10 + i, 1'b0));
        inner_list.push_back(make_record(64'd9000, 1'b1));
        for (int i = 0; i < 20; i++)
            outer_list.push_back(make_record(64'd6000 + 500 * i, i == 19));
        add_join(1'b1, {64{1'b1}}, 64'd0, outer_list, inner_list);
        wait_done(400000);
        if (dut.overflows != 0)
            fail("as-of counted an overflow");
    endtask

    task automatic test_order();
        record_t outer_one [$];
        record_t inner_one [$];
        // Last outer record out of order
        configure(1'b0, 64'd5, 64'd5);
        outer_one = {make_record(64'd10, 1'b0), make_record(64'd20, 1'b0), make_record(64'd15, 1'b1)};
        inner_one = {make_record(64'd8, 1'b0), make_record(64'd12, 1'b0), make_record(64'd22, 1'b1)};
        add_join(1'b0, 64'd5, 64'd5, outer_one, inner_one);
        // Last inner record out of order
        outer_one = {make_record(64'd10, 1'b0), make_record(64'd20, 1'b1)};
        inner_one = {make_record(64'd9, 1'b0), make_record(64'd18, 1'b0), make_record(64'd3, 1'b1)};
        add_join(1'b0, 64'd5, 64'd5, outer_one, inner_one);
        // Both
        outer_one = {make_record(64'd30, 1'b0), make_record(64'd40, 1'b0), make_record(64'd35, 1'b1)};
        inner_one = {make_record(64'd33, 1'b0), make_record(64'd41, 1'b0), make_record(64'd2, 1'b1)};
        add_join(1'b0, 64'd5, 64'd5, outer_one, inner_one);
        // The outer stream ends first, and the inner records left over lie
        // below the upper bound of the next join's first outer record: they
        // are consumed, not inserted
        outer_one = {make_record(64'd10, 1'b1)};
        inner_one = {make_record(64'd10, 1'b0), make_record(64'd20, 1'b0), make_record(64'd21, 1'b0),
                     make_record(64'd22, 1'b1)};
        add_join(1'b0, 64'd5, 64'd5, outer_one, inner_one);
        outer_one = {make_record(64'd100, 1'b0), make_record(64'd101, 1'b1)};
        inner_one = {make_record(64'd99, 1'b0), make_record(64'd100, 1'b1)};
        add_join(1'b0, 64'd5, 64'd5, outer_one, inner_one);
        // A single record join after them, to see the check restart
        outer_one = {make_record(64'd1, 1'b1)};
        inner_one = {make_record(64'd1, 1'b1)};
        add_join(1'b0, 64'd5, 64'd5, outer_one, inner_one);
        wait_done(20000);
        if (dut.outer_drops != outer_drops_expected[31:0] || dut.inner_drops != inner_drops_expected[31:0])
            fail($sformatf("drops %0d %0d, expected %0d %0d", dut.outer_drops, dut.inner_drops,
                           outer_drops_expected, inner_drops_expected));
        repeat (300) @(posedge ring_clk);
        ring_read(4'd4, read_value);
        if (read_value != outer_drops_expected)
            fail("ring OUTER_DROPS");
        ring_read(4'd5, read_value);
        if (read_value != inner_drops_expected)
            fail("ring INNER_DROPS");
        ring_read(4'd7, read_value);
        if (read_value != 64'd3)
            fail($sformatf("ring STATUS %0d", read_value));
    endtask

    task automatic test_random(input int joins);
        logic        mode;
        logic [63:0] lookback;
        logic [63:0] lookahead;
        gap_percent   = 20;
        ready_percent = 60;
        retire_gap    = 30;
        for (int j = 0; j < joins; j++) begin
            mode   = $urandom % 2;
            lookback = $urandom % 80;
            lookahead  = $urandom % 80;
            configure(mode, lookback, lookahead);
            random_stream(outer_list, 50 + $urandom % 150, $urandom % 50, 8, 5);
            random_stream(inner_list, 50 + $urandom % 300, $urandom % 50, 6, 5);
            add_join(mode, lookback, lookahead, outer_list, inner_list);
            if (j % 2 == 0) begin
                random_stream(outer_list, 20 + $urandom % 50, 0, 5, 0);
                random_stream(inner_list, 20 + $urandom % 50, 0, 5, 0);
                add_join(mode, lookback, lookahead, outer_list, inner_list);
            end
            wait_done(100000);
        end
    endtask

    task automatic test_config_switch();
        // New offsets and mode written while a join waits for its inner
        // records apply from the next join. Its first record meets the bound
        // unit right behind the last record of the waiting join.
        configure(1'b1, 64'd50, 64'd0);
        inner_paused = 1'b1;
        random_stream(outer_list, 300, 0, 4, 0);
        random_stream(inner_list, 300, 0, 4, 0);
        add_join(1'b1, 64'd50, 64'd0, outer_list, inner_list);
        repeat (400) @(posedge clk);
        configure(1'b0, 64'd5, 64'd5);
        random_stream(outer_list, 100, 0, 4, 0);
        random_stream(inner_list, 100, 0, 4, 0);
        add_join(1'b0, 64'd5, 64'd5, outer_list, inner_list);
        random_stream(outer_list, 1, 0, 4, 0);
        random_stream(inner_list, 1, 0, 4, 0);
        add_join(1'b0, 64'd5, 64'd5, outer_list, inner_list);
        random_stream(outer_list, 100, 0, 4, 0);
        random_stream(inner_list, 100, 0, 4, 0);
        add_join(1'b0, 64'd5, 64'd5, outer_list, inner_list);
        inner_paused = 1'b0;
        wait_done(100000);
    endtask

    task automatic test_reset();
        int taken_before;
        configure(1'b0, 64'd20, 64'd20);
        random_stream(outer_list, 400, 0, 6, 0);
        random_stream(inner_list, 600, 0, 4, 0);
        add_join(1'b0, 64'd20, 64'd20, outer_list, inner_list);
        repeat (300) @(posedge clk);

        // Core reset in mid-traffic, at the minimum length, in a cycle in
        // which both streams offer a record and both readies are high
        do
            @(negedge clk);
        while (!(outer_ready && inner_ready && outer_valid && inner_valid));
        rst_n = 1'b0;
        repeat (8) @(negedge clk);
        outer_feed = {};
        inner_feed = {};
        expected = {};
        entry_by_seq.delete();
        entries_checked = 0;
        expected_base = 0;
        orec_seen = 0;
        orec_outstanding = 0;
        outer_accept_cycle = {};
        expected_seq = 16'd0;
        expected_ins_idx = 5'd0;
        expected_ins_row = 8'd0;
        pass_id = 0;
        for (int bank = 0; bank < BANKS; bank++)
            register_full[bank] = 1'b0;

        outer_valid = 1'b0;
        inner_valid = 1'b0;

        // A record is offered in the first cycle after reset
        random_stream(outer_list, 100, 0, 6, 0);
        random_stream(inner_list, 150, 0, 4, 0);
        add_join(1'b0, 64'd20, 64'd20, outer_list, inner_list);
        rst_n = 1'b1;
        taken_before = outer_taken;

        // The partition takes a record at the second edge after its reset
        // port rises, which is the fifth after the top's reset port
        @(posedge clk);
        #0.1;
        if (!(outer_ready && inner_ready))
            fail("readies low at the second edge after reset");
        wait_done(50000);
        if (outer_taken == taken_before)
            fail("no record taken after reset");

        // Ring reset alone leaves the join running and restores the offsets
        random_stream(outer_list, 300, 0, 6, 0);
        random_stream(inner_list, 400, 0, 4, 0);
        add_join(1'b0, 64'd20, 64'd20, outer_list, inner_list);
        repeat (100) @(posedge clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (8) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        wait_done(50000);
        repeat (100) @(posedge ring_clk);
        ring_read(4'd2, read_value);
        if (read_value != {64{1'b1}})
            fail("BEFORE not at its reset value after a ring reset");
        ring_read(4'd0, read_value);
        if (read_value != {48'd0, 8'(LANES), 8'd1})
            fail($sformatf("ID %h", read_value));
    endtask

    // ------------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------------

    initial begin
        for (int k = 0; k < 4; k++) begin
            crd_lane[k] = '0;
            dead_count[k] = 13'd0;
        end
        for (int bank = 0; bank < BANKS; bank++) begin
            register_full[bank] = 1'b0;
            for (int row = 0; row < 256; row++) begin
                bank_key[bank][row] = 64'd0;
                bank_payload[bank][row] = 64'd0;
                bank_written[bank][row] = -1;
            end
        end
        if (!$value$plusargs("test=%s", test_name))
            test_name = "sustained";
        if ($value$plusargs("seed=%d", seed_value))
            void'($urandom(seed_value));

        reset_all();

        case (test_name)
            "sustained":  test_sustained(0);
            "backlog":    test_sustained(300);
            "band_steps": test_band_steps();
            "stall":      test_stall();
            "inflight":   test_inflight();
            "key_store":  test_key_store();
            "tight":      test_tight();
            "reload":     test_reload();
            "retire":     test_retire_stall();
            "slow_dead":  test_slow_dead();
            "full_band":  test_full_band();
            "full_asof":  test_full_asof();
            "order":      test_order();
            "random":     test_random(6);
            "reset":      test_reset();
            "config":     test_config_switch();
            default:      fail({"unknown test ", test_name});
        endcase

        $display("entries checked %0d, cycles %0d", entries_checked, cycle);
        $display("events: continued steps %0d, insertions in a pass %0d, count-only passes %0d",
                 count_continued, count_inserted_in_pass, count_count_passes);
        $display("events: forced %0d, key store %0d, dead steps %0d, discards %0d",
                 count_forced, count_key_evictions, count_dead_steps, count_discards);
        $display("events: bank waits %0d, in-flight waits %0d, oldest key bypasses %0d, base waits %0d",
                 count_bank_waits, count_inflight_waits, count_oldest_bypass, count_base_waits);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors", errors);
        $finish;
    end

    // Watchdog
    initial begin
        #2000000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
