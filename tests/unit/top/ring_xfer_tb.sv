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
    reg fast_rst_n = 1'b0;
    reg slow_rst_n = 1'b0;

    always #(FAST_PERIOD / 2) fast_clk = ~fast_clk;

    initial begin
        #1234;
        forever #(SLOW_PERIOD / 2) slow_clk = ~slow_clk;
    end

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

    // Resets at the minimum length
    task automatic pulse_fast_reset;
        begin
            @(posedge fast_clk);
            fast_rst_n <= 1'b0;
            repeat (8) @(posedge fast_clk);
            fast_rst_n <= 1'b1;
        end
    endtask

    task automatic pulse_slow_reset;
        begin
            @(posedge slow_clk);
            slow_rst_n <= 1'b0;
            repeat (8) @(posedge slow_clk);
            slow_rst_n <= 1'b1;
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

    integer offset;
    integer first_slow;

    initial begin
        repeat (10) @(posedge slow_clk);
        fast_rst_n <= 1'b1;
        slow_rst_n <= 1'b1;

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

        if (captures_to_slow < 200 || captures_to_fast < 200) begin
            $display("BENCH FAIL only %0d and %0d captures", captures_to_slow, captures_to_fast);
            errors = errors + 1;
        end

        if (errors == 0) begin
            $display("%0d and %0d captures", captures_to_slow, captures_to_fast);
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
