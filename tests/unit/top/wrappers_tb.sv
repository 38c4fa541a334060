// ============================================================================
// wrappers_tb.sv - unit bench for the macro and cell wrappers
// ============================================================================

`timescale 1ns/1ps

module wrappers_tb;

    reg clk = 1'b0;
    always #1 clk = ~clk;

    integer errors = 0;

    task automatic expect64(input [8*20-1:0] label, input [127:0] got, input [127:0] want);
        begin
            if (got !== want) begin
                $display("BENCH FAIL %0s: %h, expected %h", label, got, want);
                errors = errors + 1;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Two-port register file
    // ------------------------------------------------------------------------

    reg         write_enable = 1'b0;
    reg  [6:0]  write_address = 7'd0;
    reg  [63:0] write_data = 64'd0;
    reg         read_enable = 1'b0;
    reg  [6:0]  read_address = 7'd0;
    wire [63:0] read_data;

    mju_sram_2p u_regfile (
        .clk           (clk),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data)
    );

    // ------------------------------------------------------------------------
    // Bank
    // ------------------------------------------------------------------------

    reg          bank_enable = 1'b0;
    reg          bank_write = 1'b0;
    reg  [7:0]   bank_address = 8'd0;
    reg  [127:0] bank_write_data = 128'd0;
    wire [127:0] bank_read_data;

    mju_sram_bank u_bank (
        .clk          (clk),
        .enable       (bank_enable),
        .write_enable (bank_write),
        .address      (bank_address),
        .write_data   (bank_write_data),
        .read_data    (bank_read_data)
    );

    // ------------------------------------------------------------------------
    // Synchronizer and clock gate
    // ------------------------------------------------------------------------

    reg  sync_in = 1'b0;
    wire sync_out;

    mju_sync u_sync (
        .clk (clk),
        .d   (sync_in),
        .q   (sync_out)
    );

    reg  gate_enable = 1'b0;
    reg  gate_test = 1'b0;
    wire gated_clk;
    integer gated_edges = 0;

    mju_clock_gate u_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (gate_test),
        .gated_clk   (gated_clk)
    );

    always @(posedge gated_clk) gated_edges = gated_edges + 1;

    initial begin
        // Register file: write two words, read them back, hold while idle
        @(negedge clk);
        write_enable = 1'b1;
        write_address = 7'd5;
        write_data = 64'hffff_0000_ffff_0000;
        @(negedge clk);
        write_address = 7'd127;
        write_data = 64'h0123_4567_89ab_cdef;
        read_enable = 1'b1;
        read_address = 7'd5;
        @(negedge clk);
        write_enable = 1'b0;
        expect64("regfile read 5", read_data, 64'hffff_0000_ffff_0000);
        read_address = 7'd127;
        @(negedge clk);
        expect64("regfile read 127", read_data, 64'h0123_4567_89ab_cdef);
        read_enable = 1'b0;
        read_address = 7'd5;
        @(negedge clk);
        expect64("regfile hold", read_data, 64'h0123_4567_89ab_cdef);

        // Overwrite with fewer ones: no OR with the old word
        write_enable = 1'b1;
        write_address = 7'd5;
        write_data = 64'h0000_0000_0000_0001;
        @(negedge clk);
        write_enable = 1'b0;
        read_enable = 1'b1;
        @(negedge clk);
        expect64("regfile overwrite", read_data, 64'h1);
        read_enable = 1'b0;

        // Bank: write, read, write leaves read data, plain overwrite
        bank_enable = 1'b1;
        bank_write = 1'b1;
        bank_address = 8'd200;
        bank_write_data = {4{32'hffff_ffff}};
        @(negedge clk);
        bank_write = 1'b0;
        @(negedge clk);
        expect64("bank read", bank_read_data, {4{32'hffff_ffff}});
        bank_write = 1'b1;
        bank_write_data = {4{32'h0000_00a5}};
        @(negedge clk);
        expect64("bank write holds", bank_read_data, {4{32'hffff_ffff}});
        bank_enable = 1'b0;
        bank_write = 1'b0;
        bank_address = 8'd3;
        @(negedge clk);
        expect64("bank idle holds", bank_read_data, {4{32'hffff_ffff}});
        bank_enable = 1'b1;
        bank_address = 8'd200;
        @(negedge clk);
        expect64("bank overwrite", bank_read_data, {4{32'h0000_00a5}});
        bank_enable = 1'b0;

        // Synchronizer: two edges
        sync_in = 1'b1;
        @(posedge clk);
        #0.1;
        if (sync_out !== 1'bx && sync_out !== 1'b0) begin
            $display("BENCH FAIL sync after one edge");
            errors = errors + 1;
        end
        @(posedge clk);
        #0.1;
        if (sync_out !== 1'b1) begin
            $display("BENCH FAIL sync after two edges");
            errors = errors + 1;
        end

        // Clock gate: no pulse when both enables are low
        @(negedge clk);
        gated_edges = 0;
        repeat (4) @(negedge clk);
        if (gated_edges != 0) begin
            $display("BENCH FAIL gated clock ran while disabled");
            errors = errors + 1;
        end
        gate_enable = 1'b1;
        repeat (4) @(negedge clk);
        gate_enable = 1'b0;
        gate_test = 1'b1;
        repeat (3) @(negedge clk);
        gate_test = 1'b0;
        repeat (2) @(negedge clk);
        if (gated_edges != 7) begin
            $display("BENCH FAIL %0d gated edges, expected 7", gated_edges);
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
