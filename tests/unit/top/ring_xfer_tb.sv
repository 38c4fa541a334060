// ============================================================================
// ring_xfer_tb.sv - unit bench for mju_ring_xfer
// ============================================================================

`timescale 1ps/1ps

module ring_xfer_tb;

    localparam integer FAST_PERIOD = 889;
    localparam integer SLOW_PERIOD = 4000;
    localparam [31:0]  RESET_VALUE = 32'h0bad_0001;

    reg fast_clk = 1'b0;
    reg slow_clk = 1'b0;
    reg fast_direct_rst_n = 1'b0;
    reg slow_direct_rst_n = 1'b0;

    always #(FAST_PERIOD / 2) fast_clk = ~fast_clk;

    initial begin
        #1234;
        forever #(SLOW_PERIOD / 2) slow_clk = ~slow_clk;
    end

    // Resets at the top ports
    // A port reset reaches the handshakes after four flops of its own clock,
    // as in the unit (two synchronizer stages, the distribution flop and the
    // partition input flop). The direct resets skip that path.
    reg       fast_port_rst_n = 1'b1;
    reg       slow_port_rst_n = 1'b1;
    reg [3:0] fast_port_stages = 4'hf;
    reg [3:0] slow_port_stages = 4'hf;

    always @(posedge fast_clk) begin
        fast_port_stages <= {fast_port_stages[2:0], fast_port_rst_n};
    end

    always @(posedge slow_clk) begin
        slow_port_stages <= {slow_port_stages[2:0], slow_port_rst_n};
    end

    wire fast_rst_n = fast_direct_rst_n & fast_port_stages[3];
    wire slow_rst_n = slow_direct_rst_n & slow_port_stages[3];

    // Source counters
    reg [31:0] fast_count = 32'd100;
    reg [31:0] slow_count = 32'd100;

    always @(posedge fast_clk) begin
        fast_count <= fast_count + 32'd1;
    end

    always @(posedge slow_clk) begin
        slow_count <= slow_count + 32'd1;
    end

    wire [31:0] to_slow_data;
    wire [31:0] to_fast_data;

    mju_ring_xfer #(.WIDTH(32), .RESET_VALUE(RESET_VALUE)) u_to_slow (
        .source_clk        (fast_clk),
        .source_rst_n      (fast_rst_n),
        .source_data       (fast_count),
        .destination_clk   (slow_clk),
        .destination_rst_n (slow_rst_n),
        .destination_data  (to_slow_data)
    );

    mju_ring_xfer #(.WIDTH(32), .RESET_VALUE(RESET_VALUE)) u_to_fast (
        .source_clk        (slow_clk),
        .source_rst_n      (slow_rst_n),
        .source_data       (slow_count),
        .destination_clk   (fast_clk),
        .destination_rst_n (fast_rst_n),
        .destination_data  (to_fast_data)
    );

    integer errors = 0;
    integer captures_to_slow = 0;
    integer captures_to_fast = 0;

    // Held data must stand still from the launch to the capture, and a
    // capture comes at least two destination periods after its launch
    realtime to_slow_changed = 0;
    realtime to_fast_changed = 0;

    always @(u_to_slow.held_data) to_slow_changed = $realtime;
    always @(u_to_fast.held_data) to_fast_changed = $realtime;

    always @(posedge slow_clk) begin
        if (u_to_slow.capture === 1'b1 && slow_rst_n) begin
            captures_to_slow = captures_to_slow + 1;
            if ($realtime - to_slow_changed < 2 * SLOW_PERIOD) begin
                $display("BENCH FAIL to_slow capture %0t ps after a change of held data",
                         $realtime - to_slow_changed);
                errors = errors + 1;
            end
        end
    end

    always @(posedge fast_clk) begin
        if (u_to_fast.capture === 1'b1 && fast_rst_n) begin
            captures_to_fast = captures_to_fast + 1;
            if ($realtime - to_fast_changed < 2 * FAST_PERIOD) begin
                $display("BENCH FAIL to_fast capture %0t ps after a change of held data",
                         $realtime - to_fast_changed);
                errors = errors + 1;
            end
        end
    end

    // Destination values only rise, apart from a destination reset
    reg [31:0] last_to_slow = 0;
    reg [31:0] last_to_fast = 0;

    always @(negedge slow_clk) begin
        if (to_slow_data !== RESET_VALUE) begin
            if (to_slow_data < last_to_slow || to_slow_data > fast_count) begin
                $display("BENCH FAIL to_slow value %0d after %0d", to_slow_data, last_to_slow);
                errors = errors + 1;
            end
            last_to_slow = to_slow_data;
        end
    end

    always @(negedge fast_clk) begin
        if (to_fast_data !== RESET_VALUE) begin
            if (to_fast_data < last_to_fast || to_fast_data > slow_count) begin
                $display("BENCH FAIL to_fast value %0d after %0d", to_fast_data, last_to_fast);
                errors = errors + 1;
            end
            last_to_fast = to_fast_data;
        end
    end

    // Transfer rate
    // Both handshakes repeat every six ring cycles, so each destination takes
    // a new value at that spacing, give or take one core cycle of capture.
    // After a reset the first change can be a request from before it, and the
    // next one follows the source wait, so the check starts with the interval
    // after the second change.
    localparam integer FAST_CYCLE = 2 * (FAST_PERIOD / 2);
    localparam integer RATE_LIMIT = 6 * SLOW_PERIOD + FAST_CYCLE;

    reg [31:0] rate_to_slow_value = 0;
    reg [31:0] rate_to_fast_value = 0;
    realtime   rate_to_slow_changed = 0;
    realtime   rate_to_fast_changed = 0;
    integer    rate_to_slow_count = 0;
    integer    rate_to_fast_count = 0;
    integer    rate_checked = 0;

    always @(negedge fast_rst_n or negedge slow_rst_n) begin
        rate_to_slow_count = 0;
        rate_to_fast_count = 0;
    end

    always @(negedge slow_clk) begin
        if (fast_rst_n && slow_rst_n && to_slow_data !== rate_to_slow_value) begin
            if (rate_to_slow_count >= 2) begin
                rate_checked = rate_checked + 1;
                if ($realtime - rate_to_slow_changed > RATE_LIMIT) begin
                    $display("BENCH FAIL to_slow transfer %0t ps after the previous one",
                             $realtime - rate_to_slow_changed);
                    errors = errors + 1;
                end
            end
            rate_to_slow_count   = rate_to_slow_count + 1;
            rate_to_slow_changed = $realtime;
        end
        rate_to_slow_value = to_slow_data;
    end

    always @(negedge fast_clk) begin
        if (fast_rst_n && slow_rst_n && to_fast_data !== rate_to_fast_value) begin
            if (rate_to_fast_count >= 2) begin
                rate_checked = rate_checked + 1;
                if ($realtime - rate_to_fast_changed > RATE_LIMIT) begin
                    $display("BENCH FAIL to_fast transfer %0t ps after the previous one",
                             $realtime - rate_to_fast_changed);
                    errors = errors + 1;
                end
            end
            rate_to_fast_count   = rate_to_fast_count + 1;
            rate_to_fast_changed = $realtime;
        end
        rate_to_fast_value = to_fast_data;
    end

    // Resets at the minimum length
    task automatic pulse_fast_reset;
        begin
            @(posedge fast_clk);
            fast_direct_rst_n <= 1'b0;
            repeat (8) @(posedge fast_clk);
            fast_direct_rst_n <= 1'b1;
        end
    endtask

    task automatic pulse_slow_reset;
        begin
            @(posedge slow_clk);
            slow_direct_rst_n <= 1'b0;
            repeat (8) @(posedge slow_clk);
            slow_direct_rst_n <= 1'b1;
        end
    endtask

    // Both sides hold a copy at most 64 slow cycles old
    task automatic check_fresh(input [8*24-1:0] label);
        begin
            repeat (64) @(posedge slow_clk);
            @(negedge fast_clk);
            if (to_slow_data === RESET_VALUE || fast_count - to_slow_data > 64 * SLOW_PERIOD / FAST_PERIOD) begin
                $display("BENCH FAIL %0s: to_slow holds %0d at count %0d", label, to_slow_data, fast_count);
                errors = errors + 1;
            end
            if (to_fast_data === RESET_VALUE || slow_count - to_fast_data > 64) begin
                $display("BENCH FAIL %0s: to_fast holds %0d at count %0d", label, to_fast_data, slow_count);
                errors = errors + 1;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Launch after a source reset
    // ------------------------------------------------------------------------

    localparam integer TO_SLOW = 0;
    localparam integer TO_FAST = 1;

    integer early_launches = 0;

    task automatic source_edge(input integer direction);
        begin
            if (direction == TO_SLOW)
                @(posedge fast_clk);
            else
                @(posedge slow_clk);
        end
    endtask

    task automatic destination_edge(input integer direction);
        begin
            if (direction == TO_SLOW)
                @(posedge slow_clk);
            else
                @(posedge fast_clk);
        end
    endtask

    task automatic destination_sample(input integer direction);
        begin
            if (direction == TO_SLOW)
                @(negedge slow_clk);
            else
                @(negedge fast_clk);
        end
    endtask

    function automatic [31:0] source_count(input integer direction);
        source_count = (direction == TO_SLOW) ? fast_count : slow_count;
    endfunction

    function automatic [31:0] destination_value(input integer direction);
        destination_value = (direction == TO_SLOW) ? to_slow_data : to_fast_data;
    endfunction

    function automatic [8*7-1:0] direction_name(input integer direction);
        direction_name = (direction == TO_SLOW) ? "to_slow" : "to_fast";
    endfunction

    // The count is read just after a source edge, before it steps, so it is
    // the value that held_data would load at that edge. The source launches
    // as soon as its 31-cycle wait ends, because its cleared request has long
    // since dropped the acknowledge. Until then only a request from before
    // the reset may complete. The destination must take exactly the count of
    // the 31st edge after release, by its third rising edge after that one
    // (seen at the next falling edge), and the next value within the rate
    // limit.
    task automatic early_launch(input integer direction, input integer offset);
        reg [31:0] reset_count;
        reg [31:0] release_count;
        reg [31:0] previous;
        reg [31:0] arrived;
        realtime   launch_time;
        realtime   arrival_time;
        realtime   next_time;
        realtime   deadline;
        integer    destination_period;
        integer    waited;
        begin
            destination_period = (direction == TO_SLOW) ? SLOW_PERIOD : FAST_CYCLE;
            arrived      = 0;
            arrival_time = 0;
            next_time    = 0;
            repeat (offset) source_edge(direction);

            fork
                begin
                    source_edge(direction);
                    reset_count = source_count(direction);
                    if (direction == TO_SLOW)
                        fast_direct_rst_n <= 1'b0;
                    else
                        slow_direct_rst_n <= 1'b0;
                    repeat (8) source_edge(direction);
                    if (direction == TO_SLOW)
                        fast_direct_rst_n <= 1'b1;
                    else
                        slow_direct_rst_n <= 1'b1;

                    source_edge(direction);
                    release_count = source_count(direction);
                    repeat (31) source_edge(direction);
                    launch_time = $realtime;
                end

                begin
                    previous = destination_value(direction);
                    deadline = $realtime + 64 * SLOW_PERIOD;
                    while (arrival_time == 0 && $realtime < deadline) begin
                        destination_sample(direction);
                        if (destination_value(direction) !== previous) begin
                            previous = destination_value(direction);
                            if (previous > reset_count) begin
                                arrived      = previous;
                                arrival_time = $realtime;
                            end
                        end
                    end

                    while (next_time == 0 && $realtime < deadline) begin
                        destination_sample(direction);
                        if (destination_value(direction) !== previous)
                            next_time = $realtime;
                    end
                end
            join

            early_launches = early_launches + 1;
            waited = arrived - release_count;
            if (arrival_time == 0) begin
                $display("BENCH FAIL %0s early launch, offset %0d: nothing arrived after the source reset",
                         direction_name(direction), offset);
                errors = errors + 1;
            end else begin
                if (arrived != release_count + 31) begin
                    $display("BENCH FAIL %0s early launch, offset %0d: took the count of edge %0d after release, expected 31",
                             direction_name(direction), offset, waited);
                    errors = errors + 1;
                end
                if (arrival_time > launch_time + 3 * destination_period + destination_period / 2) begin
                    $display("BENCH FAIL %0s early launch, offset %0d: arrived %0t ps after the launch edge",
                             direction_name(direction), offset, arrival_time - launch_time);
                    errors = errors + 1;
                end
                if (next_time == 0 || next_time - arrival_time > RATE_LIMIT) begin
                    $display("BENCH FAIL %0s early launch, offset %0d: next transfer %0t ps later",
                             direction_name(direction), offset, next_time - arrival_time);
                    errors = errors + 1;
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Both port resets together
    // ------------------------------------------------------------------------

    // Count of each source at the last edge of its own reset. Held data with
    // a higher count was launched after that reset.
    reg [31:0] fast_reset_count = 0;
    reg [31:0] slow_reset_count = 0;

    always @(posedge fast_clk) begin
        if (!fast_rst_n) fast_reset_count = fast_count;
    end

    always @(posedge slow_clk) begin
        if (!slow_rst_n) slow_reset_count = slow_count;
    end

    // Lowest value that each destination shows once its own reset has acted
    reg        watch_to_slow = 1'b0;
    reg        watch_to_fast = 1'b0;
    reg [31:0] lowest_to_slow;
    reg [31:0] lowest_to_fast;

    always @(negedge slow_clk) begin
        if (watch_to_slow && to_slow_data !== RESET_VALUE && to_slow_data < lowest_to_slow)
            lowest_to_slow = to_slow_data;
        if (watch_to_slow && ^to_slow_data === 1'bx) begin
            $display("BENCH FAIL to_slow shows %h after both resets", to_slow_data);
            errors = errors + 1;
        end
    end

    always @(negedge fast_clk) begin
        if (watch_to_fast && to_fast_data !== RESET_VALUE && to_fast_data < lowest_to_fast)
            lowest_to_fast = to_fast_data;
        if (watch_to_fast && ^to_fast_data === 1'bx) begin
            $display("BENCH FAIL to_fast shows %h after both resets", to_fast_data);
            errors = errors + 1;
        end
    end

    integer both_resets = 0;
    integer held_to_slow = 0;
    integer held_to_fast = 0;

    // Both ports fall in the same instant, a set time after a launch in one
    // direction, and each rises after exactly 8 of its own periods. The
    // fast side then leaves reset before the slow side has entered it.
    task automatic both_port_resets(input integer direction, input integer delay);
        reg [31:0] floor_to_slow;
        reg [31:0] floor_to_fast;
        begin
            if (direction == TO_SLOW)
                @(posedge u_to_slow.request);
            else
                @(posedge u_to_fast.request);
            #(delay);

            last_to_slow    = 0;
            last_to_fast    = 0;
            lowest_to_slow  = 32'hffff_ffff;
            lowest_to_fast  = 32'hffff_ffff;
            if (u_to_slow.request && !u_to_slow.acknowledge_seen) held_to_slow = held_to_slow + 1;
            if (u_to_fast.request && !u_to_fast.acknowledge_seen) held_to_fast = held_to_fast + 1;
            fast_port_rst_n = 1'b0;
            slow_port_rst_n = 1'b0;

            fork
                begin
                    #(8 * FAST_CYCLE);
                    fast_port_rst_n = 1'b1;
                end
                begin
                    #(8 * SLOW_PERIOD);
                    slow_port_rst_n = 1'b1;
                end
                begin
                    wait (!slow_rst_n);
                    @(posedge slow_clk);
                    watch_to_slow = 1'b1;
                end
                begin
                    wait (!fast_rst_n);
                    @(posedge fast_clk);
                    watch_to_fast = 1'b1;
                end
            join

            // Both sources have launched again well before this
            repeat (80) @(posedge slow_clk);
            watch_to_slow = 1'b0;
            watch_to_fast = 1'b0;
            both_resets   = both_resets + 1;

            floor_to_slow = fast_reset_count;
            floor_to_fast = slow_reset_count;
            if (lowest_to_slow <= floor_to_slow) begin
                $display("BENCH FAIL both port resets, %0s %0d ps: to_slow showed %0d, launched before the source reset ended at count %0d",
                         direction_name(direction), delay, lowest_to_slow, floor_to_slow);
                errors = errors + 1;
            end
            if (lowest_to_fast <= floor_to_fast) begin
                $display("BENCH FAIL both port resets, %0s %0d ps: to_fast showed %0d, launched before the source reset ended at count %0d",
                         direction_name(direction), delay, lowest_to_fast, floor_to_fast);
                errors = errors + 1;
            end
            last_to_slow = 0;
            last_to_fast = 0;
            check_fresh("both port resets");
        end
    endtask

    // ------------------------------------------------------------------------
    // Destination reset with a live request
    // ------------------------------------------------------------------------

    integer live_requests = 0;

    // The reset is set at the first or second destination edge after the
    // launch and sampled from the next one, before the request can be
    // captured. The source holds the request through the reset and
    // request_seen stays high, so the capture must come at exactly the 31st
    // destination edge after the first one that samples the reset high, with
    // the held data of that request.
    task automatic live_request_reset(input integer direction, input integer lag);
        reg [31:0] held;
        integer    edge_count;
        integer    taken;
        begin
            if (direction == TO_SLOW)
                @(posedge u_to_slow.request);
            else
                @(posedge u_to_fast.request);
            #1;
            held = (direction == TO_SLOW) ? u_to_slow.held_data : u_to_fast.held_data;

            repeat (lag + 1) destination_edge(direction);
            if (direction == TO_SLOW)
                slow_direct_rst_n <= 1'b0;
            else
                fast_direct_rst_n <= 1'b0;
            repeat (8) destination_edge(direction);
            if (direction == TO_SLOW)
                slow_direct_rst_n <= 1'b1;
            else
                fast_direct_rst_n <= 1'b1;

            taken = -1;
            for (edge_count = 0; edge_count < 64 && taken < 0; edge_count = edge_count + 1) begin
                destination_edge(direction);
                destination_sample(direction);
                if (destination_value(direction) !== RESET_VALUE)
                    taken = edge_count;
            end

            live_requests = live_requests + 1;
            if (taken < 0) begin
                $display("BENCH FAIL %0s destination reset, lag %0d: live request not taken within 64 cycles",
                         direction_name(direction), lag);
                errors = errors + 1;
            end else begin
                if (taken != 31) begin
                    $display("BENCH FAIL %0s destination reset, lag %0d: live request taken at edge %0d after release, expected 31",
                             direction_name(direction), lag, taken);
                    errors = errors + 1;
                end
                if (destination_value(direction) !== held) begin
                    $display("BENCH FAIL %0s destination reset, lag %0d: took %0d, the live request holds %0d",
                             direction_name(direction), lag, destination_value(direction), held);
                    errors = errors + 1;
                end
            end
            last_to_slow = 0;
            last_to_fast = 0;
            check_fresh("live request reset");
        end
    endtask

    // Watchdog
    // A stopped handshake leaves the tasks above waiting for a request that
    // never comes. The limit is a little over twice the normal run.
    initial begin
        #300_000_000;
        $display("BENCH FAIL watchdog: run still going at %0t ps", $realtime);
        $finish;
    end

    integer offset;
    integer first_slow;

    initial begin
        repeat (10) @(posedge slow_clk);
        fast_direct_rst_n <= 1'b1;
        slow_direct_rst_n <= 1'b1;

        // Reset values until the first handshake
        @(posedge slow_clk);
        if (to_slow_data !== RESET_VALUE || to_fast_data !== RESET_VALUE) begin
            $display("BENCH FAIL no reset value after reset");
            errors = errors + 1;
        end
        check_fresh("start");

        // Each reset alone, started at every fast-clock offset in a handshake
        for (offset = 0; offset < 48; offset = offset + 1) begin
            repeat (offset) @(posedge fast_clk);
            pulse_fast_reset();
            check_fresh("fast reset");

            repeat (offset) @(posedge fast_clk);
            last_to_slow = 0;
            pulse_slow_reset();
            check_fresh("slow reset");

            repeat (offset) @(posedge fast_clk);
            last_to_slow = 0;
            last_to_fast = 0;
            fork
                pulse_fast_reset();
                pulse_slow_reset();
            join
            check_fresh("both resets");
            last_to_fast = 0;
        end

        // Source reset alone at each core cycle of a handshake, then the
        // earliest launch
        for (offset = 0; offset < 28; offset = offset + 1) begin
            early_launch(TO_SLOW, offset);
            early_launch(TO_FAST, offset);
        end
        check_fresh("early launch");

        // Both port resets at each half nanosecond of a handshake
        for (offset = 0; offset < 48; offset = offset + 1) begin
            both_port_resets(TO_SLOW, 500 * offset);
            both_port_resets(TO_FAST, 500 * offset);
        end

        // Destination reset alone while a request waits
        for (offset = 0; offset < 16; offset = offset + 1) begin
            live_request_reset(TO_SLOW, offset % 2);
            live_request_reset(TO_FAST, offset % 2);
        end

        if (early_launches != 56 || rate_checked < 1000) begin
            $display("BENCH FAIL %0d early launches and %0d rate checks", early_launches, rate_checked);
            errors = errors + 1;
        end

        if (both_resets != 96 || held_to_slow < 24 || held_to_fast < 24 || live_requests != 32) begin
            $display("BENCH FAIL %0d port resets with %0d and %0d held requests, %0d live request resets",
                     both_resets, held_to_slow, held_to_fast, live_requests);
            errors = errors + 1;
        end

        if (captures_to_slow < 200 || captures_to_fast < 200) begin
            $display("BENCH FAIL only %0d and %0d captures", captures_to_slow, captures_to_fast);
            errors = errors + 1;
        end

        if (errors == 0) begin
            $display("%0d and %0d captures, %0d spacings, %0d early launches",
                     captures_to_slow, captures_to_fast, rate_checked, early_launches);
            $display("%0d port resets with %0d and %0d held requests, %0d live request resets",
                     both_resets, held_to_slow, held_to_fast, live_requests);
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
