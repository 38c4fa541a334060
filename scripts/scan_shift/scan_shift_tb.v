// ============================================================================
// scan_shift_tb.v - flush of the four scan chains of a level
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    localparam PERIOD     = 10;
    localparam EXTRA_BITS = 128;
    localparam MAX_BITS   = 32768;

    reg        shift_clk = 1'b0;
    reg        scan_en = 1'b1;
    reg  [3:0] scan_in = 4'd0;
    wire [3:0] scan_out;

    // Both clock ports take this clock, in phase, as in shift mode
    always begin
        #(PERIOD / 2) shift_clk = ~shift_clk;
    end

    scan_dut dut (
        .shift_clk (shift_clk),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // ========================================================================
    // Chains and pattern
    // ========================================================================

    integer length [0:3];
    integer parity [0:3];
    integer wrong [0:3];
    integer compared [0:3];
    integer first_wrong [0:3];
    integer longest = 0;
    integer shortest = MAX_BITS;
    integer shifts;
    integer seed = 1;
    integer k;
    reg [3:0] pattern [0:MAX_BITS-1];
    reg       arguments_ok = 1'b1;
    integer   length0;
    integer   length1;
    integer   length2;
    integer   length3;
    integer   parity0;
    integer   parity1;
    integer   parity2;
    integer   parity3;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        arguments_ok = $value$plusargs("length0=%d", length0)
                     & $value$plusargs("length1=%d", length1)
                     & $value$plusargs("length2=%d", length2)
                     & $value$plusargs("length3=%d", length3)
                     & $value$plusargs("parity0=%d", parity0)
                     & $value$plusargs("parity1=%d", parity1)
                     & $value$plusargs("parity2=%d", parity2)
                     & $value$plusargs("parity3=%d", parity3);
        length[0] = length0;
        length[1] = length1;
        length[2] = length2;
        length[3] = length3;
        parity[0] = parity0;
        parity[1] = parity1;
        parity[2] = parity2;
        parity[3] = parity3;
        if (!arguments_ok) begin
            $display("FAIL chain lengths and parities not given");
            $display("FAIL");
            $finish(0);
        end

        for (k = 0; k < 4; k = k + 1) begin
            if (length[k] > longest) begin
                longest = length[k];
            end
            if (length[k] < shortest) begin
                shortest = length[k];
            end
            wrong[k] = 0;
            compared[k] = 0;
            first_wrong[k] = -1;
        end
        shifts = longest + EXTRA_BITS;
        if (shifts >= MAX_BITS) begin
            $display("FAIL chain of %0d flops is longer than the pattern store", longest);
            $display("FAIL");
            $finish(0);
        end
        // Bits that cannot reach scan_out before the end are held at 0, so
        // the functional logic stays quiet and the run takes a minute, not ten
        for (k = 0; k < MAX_BITS; k = k + 1) begin
            pattern[k] = k <= shifts - shortest ? $random(seed) : 4'd0;
        end
        scan_in = pattern[0];
    end

    // ========================================================================
    // Shift and compare
    // ========================================================================

    // After rising edge p, scan_out shows the bit that entered at edge
    // p - length + 1, inverted once for each inversion on the chain.
    integer edges = 0;
    integer bit_index;
    reg     expected;

    always @(posedge shift_clk) begin
        edges <= edges + 1;
    end

    always @(negedge shift_clk) begin
        for (k = 0; k < 4; k = k + 1) begin
            bit_index = edges - length[k];
            if (bit_index >= 0 && edges <= shifts) begin
                expected = pattern[bit_index][k] ^ parity[k][0];
                compared[k] = compared[k] + 1;
                if (scan_out[k] !== expected) begin
                    if (wrong[k] == 0) begin
                        first_wrong[k] = edges;
                    end
                    wrong[k] = wrong[k] + 1;
                end
            end
        end
        scan_in <= pattern[edges];

        if (edges == shifts) begin
            finish_run;
        end
    end

    // ========================================================================
    // Results
    // ========================================================================

    integer failed;

    task finish_run;
        begin
            failed = 0;
            for (k = 0; k < 4; k = k + 1) begin
                if (compared[k] < EXTRA_BITS) begin
                    $display("FAIL chain %0d compared only %0d bits", k, compared[k]);
                    failed = 1;
                end else if (wrong[k] > 0) begin
                    $display("FAIL chain %0d: %0d of %0d bits wrong, first at shift %0d (length %0d, parity %0d)",
                             k, wrong[k], compared[k], first_wrong[k], length[k], parity[k]);
                    failed = 1;
                end else begin
                    $display("PASS chain %0d: %0d flops, %0d bits out after exactly %0d shifts (parity %0d)",
                             k, length[k], compared[k], length[k], parity[k]);
                end
            end
            if (failed) begin
                $display("FAIL");
            end else begin
                $display("PASS");
            end
            $finish(0);
        end
    endtask

endmodule
