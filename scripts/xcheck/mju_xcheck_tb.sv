// ============================================================================
// mju_xcheck_tb.sv - four-state reset check of the merge join unit
// ============================================================================

`timescale 1ps/1ps

module mju_xcheck_tb;

    // ========================================================================
    // Clocks and ports
    // ========================================================================

    localparam CLK_HALF_LOW  = 444;
    localparam CLK_HALF_HIGH = 445;
    localparam RING_HALF     = 2000;
    localparam RESET_CYCLES  = 8;
    localparam RESET_ACTED   = 5;
    localparam CORE_LIMIT    = 3000;

    reg          clk = 1'b0;
    reg          ring_clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          ring_rst_n = 1'b0;

    wire         outer_valid;
    wire         outer_ready;
    wire         outer_last;
    wire [63:0]  outer_key;
    wire [63:0]  outer_payload;
    wire         inner_valid;
    wire         inner_ready;
    wire         inner_last;
    wire [63:0]  inner_key;
    wire [63:0]  inner_payload;

    wire         pair_valid;
    reg          pair_ready = 1'b0;
    wire         pair_hit;
    wire         pair_last;
    wire [255:0] pair_data;

    reg          ring_in_valid = 1'b0;
    reg  [7:0]   ring_in_data = 8'd0;
    wire         ring_out_valid;
    wire [7:0]   ring_out_data;

    reg          scan_en = 1'b0;
    reg  [23:0]  scan_in = 24'd0;
    wire [23:0]  scan_out;

    always begin
        #CLK_HALF_LOW clk = 1'b1;
        #CLK_HALF_HIGH clk = 1'b0;
    end

    always begin
        #RING_HALF ring_clk = ~ring_clk;
    end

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
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ========================================================================
    // Resets
    // ========================================================================

    integer core_cycle = 0;
    integer ring_cycle = 0;
    integer core_release = -1;
    integer ring_release = -1;

    always @(posedge clk) begin
        core_cycle <= core_cycle + 1;
    end

    always @(posedge ring_clk) begin
        ring_cycle <= ring_cycle + 1;
    end

    // Both resets fall at power-up and are held for their minimum length
    always @(negedge clk) begin
        if (!rst_n && core_cycle == RESET_CYCLES) begin
            rst_n = 1'b1;
            core_release = core_cycle;
        end
    end

    always @(negedge ring_clk) begin
        if (!ring_rst_n && ring_cycle == RESET_CYCLES) begin
            ring_rst_n = 1'b1;
            ring_release = ring_cycle;
        end
    end

    wire core_acted = core_release >= 0 && core_cycle >= core_release + RESET_ACTED;
    wire ring_acted = ring_release >= 0 && ring_cycle >= ring_release + RESET_ACTED;

    // ========================================================================
    // Unknown-value monitor
    // ========================================================================

    localparam SIGNALS = 9;

    integer misses [0:SIGNALS-1];
    integer first_miss [0:SIGNALS-1];
    integer samples [0:SIGNALS-1];
    reg [8*24-1:0] signal_name [0:SIGNALS-1];

    integer n;

    initial begin
        signal_name[0] = "outer_ready";
        signal_name[1] = "inner_ready";
        signal_name[2] = "pair_valid";
        signal_name[3] = "pair_hit";
        signal_name[4] = "pair_last";
        signal_name[5] = "pair_data (pair_valid 1)";
        signal_name[6] = "scan_out";
        signal_name[7] = "ring_out_valid";
        signal_name[8] = "ring_out_data (valid 1)";
        for (n = 0; n < SIGNALS; n = n + 1) begin
            misses[n] = 0;
            first_miss[n] = -1;
            samples[n] = 0;
        end
    end

    task judge(input integer index, input unknown, input integer cycle);
        begin
            samples[index] = samples[index] + 1;
            if (unknown) begin
                if (misses[index] == 0) begin
                    first_miss[index] = cycle;
                    $display("MISS %0s unknown at cycle %0d (%0t ps)", signal_name[index], cycle, $time);
                end
                misses[index] = misses[index] + 1;
            end
        end
    endtask

    // Outputs are settled half a cycle after each edge
    always @(negedge clk) begin
        if (core_acted) begin
            judge(0, ^outer_ready === 1'bx, core_cycle);
            judge(1, ^inner_ready === 1'bx, core_cycle);
            judge(2, ^pair_valid === 1'bx, core_cycle);
            judge(3, ^pair_hit === 1'bx, core_cycle);
            judge(4, ^pair_last === 1'bx, core_cycle);
            if (pair_valid === 1'b1) begin
                judge(5, ^pair_data === 1'bx, core_cycle);
            end
            judge(6, ^scan_out === 1'bx, core_cycle);
        end
    end

    always @(negedge ring_clk) begin
        if (ring_acted) begin
            judge(7, ^ring_out_valid === 1'bx, ring_cycle);
            if (ring_out_valid === 1'b1) begin
                judge(8, ^ring_out_data === 1'bx, ring_cycle);
            end
        end
    end

    // ========================================================================
    // Ring frames
    // ========================================================================

    // Three writes to the ingest node (CONTROL band and enabled, BEFORE 3,
    // AFTER 3) and one read of the top node's ID register
    localparam FRAMES       = 4;
    localparam FRAME_BYTES  = 10;
    localparam RING_START   = RESET_CYCLES + 8;
    localparam CONFIG_WAIT  = 80;

    reg  [7:0]  frame_byte [0:FRAMES*FRAME_BYTES-1];
    reg  [7:0]  reply_byte [0:FRAMES*FRAME_BYTES-1];
    integer     sent = 0;
    integer     received = 0;
    integer     config_done = -1;

    task put_frame(input integer frame, input [7:0] header, input [63:0] value);
        integer b;
        begin
            frame_byte[frame*FRAME_BYTES] = header;
            for (b = 0; b < 8; b = b + 1) begin
                frame_byte[frame*FRAME_BYTES + 1 + b] = value[8*b +: 8];
            end
            frame_byte[frame*FRAME_BYTES + 9] = 8'd0;
        end
    endtask

    initial begin
        put_frame(0, 8'h91, 64'd2);
        put_frame(1, 8'h92, 64'd3);
        put_frame(2, 8'h93, 64'd3);
        put_frame(3, 8'h00, 64'd0);
    end

    // The read is sent only after the join has ended
    wire read_allowed;

    always @(posedge ring_clk) begin
        if (ring_cycle >= RING_START && sent < 3*FRAME_BYTES) begin
            ring_in_valid <= 1'b1;
            ring_in_data  <= frame_byte[sent];
            sent <= sent + 1;
        end else if (read_allowed && sent < FRAMES*FRAME_BYTES) begin
            ring_in_valid <= 1'b1;
            ring_in_data  <= frame_byte[sent];
            sent <= sent + 1;
        end else begin
            ring_in_valid <= 1'b0;
            ring_in_data  <= 8'd0;
        end

        if (sent == 3*FRAME_BYTES && config_done < 0) begin
            config_done <= ring_cycle + CONFIG_WAIT;
        end

        if (ring_out_valid === 1'b1 && received < FRAMES*FRAME_BYTES) begin
            reply_byte[received] <= ring_out_data;
            received <= received + 1;
        end
    end

    wire join_allowed = config_done >= 0 && ring_cycle >= config_done;

    // ========================================================================
    // Band join
    // ========================================================================

    localparam OUTER_COUNT = 4;
    localparam INNER_COUNT = 6;

    reg [63:0] outer_keys [0:OUTER_COUNT-1];
    reg [63:0] inner_keys [0:INNER_COUNT-1];

    initial begin
        outer_keys[0] = 64'd10;
        outer_keys[1] = 64'd20;
        outer_keys[2] = 64'd30;
        outer_keys[3] = 64'd40;
        inner_keys[0] = 64'd8;
        inner_keys[1] = 64'd12;
        inner_keys[2] = 64'd18;
        inner_keys[3] = 64'd22;
        inner_keys[4] = 64'd31;
        inner_keys[5] = 64'd50;
    end

    integer outer_index = 0;
    integer inner_index = 0;
    reg     join_running = 1'b0;

    assign outer_valid   = join_running && outer_index < OUTER_COUNT;
    assign outer_last    = outer_index == OUTER_COUNT - 1;
    assign outer_key     = outer_keys[outer_index % OUTER_COUNT];
    assign outer_payload = outer_key + 64'd1000;
    assign inner_valid   = join_running && inner_index < INNER_COUNT;
    assign inner_last    = inner_index == INNER_COUNT - 1;
    assign inner_key     = inner_keys[inner_index % INNER_COUNT];
    assign inner_payload = inner_key + 64'd2000;

    integer beats = 0;
    integer hits = 0;
    integer join_end = -1;

    always @(posedge clk) begin
        if (join_allowed && !join_running && join_end < 0) begin
            join_running <= 1'b1;
            pair_ready   <= 1'b1;
        end

        if (outer_valid && outer_ready === 1'b1) begin
            outer_index <= outer_index + 1;
        end

        if (inner_valid && inner_ready === 1'b1) begin
            inner_index <= inner_index + 1;
        end

        if (pair_valid === 1'b1 && pair_ready) begin
            beats <= beats + 1;
            hits  <= hits + (pair_hit === 1'b1);
            if (pair_last === 1'b1) begin
                join_end <= core_cycle;
                join_running <= 1'b0;
            end
        end
    end

    assign read_allowed = join_end >= 0;

    // ========================================================================
    // Results
    // ========================================================================

    integer failed = 0;
    integer ring_reply;
    reg [63:0] id_value;
    integer b;

    initial begin
        wait (received == FRAMES*FRAME_BYTES || core_cycle == CORE_LIMIT);
        repeat (20) @(negedge clk);

        for (n = 0; n < SIGNALS; n = n + 1) begin
            if (samples[n] == 0) begin
                $display("FAIL %0s never sampled after reset", signal_name[n]);
                failed = 1;
            end else if (misses[n] > 0) begin
                $display("FAIL %0s unknown in %0d of %0d samples, first at cycle %0d",
                         signal_name[n], misses[n], samples[n], first_miss[n]);
                failed = 1;
            end else begin
                $display("PASS %0s known in all %0d samples", signal_name[n], samples[n]);
            end
        end

        // The stimulus must have reached the outputs, or the samples prove little
        if (join_end < 0) begin
            $display("FAIL band join did not end within %0d cycles (%0d beats seen)", CORE_LIMIT, beats);
            failed = 1;
        end else if (beats != 6 || hits != 5) begin
            $display("FAIL band join gave %0d beats and %0d hits, expected 6 and 5", beats, hits);
            failed = 1;
        end else begin
            $display("PASS band join ended at cycle %0d with %0d beats and %0d hits", join_end, beats, hits);
        end

        if (received < FRAMES*FRAME_BYTES) begin
            $display("FAIL ring returned %0d of %0d bytes", received, FRAMES*FRAME_BYTES);
            failed = 1;
        end else begin
            for (b = 0; b < 8; b = b + 1) begin
                id_value[8*b +: 8] = reply_byte[3*FRAME_BYTES + 1 + b];
            end
            ring_reply = reply_byte[3*FRAME_BYTES + 9];
            if (id_value !== 64'h400 || ring_reply[0] !== 1'b1) begin
                $display("FAIL ring read of the top ID gave %h, flag byte %h", id_value, ring_reply[7:0]);
                failed = 1;
            end else begin
                $display("PASS ring read of the top ID gave %h", id_value);
            end
        end

        if (failed) begin
            $display("FAIL");
        end else begin
            $display("PASS");
        end
        $finish(0);
    end

endmodule
