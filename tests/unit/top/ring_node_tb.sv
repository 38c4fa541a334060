// ============================================================================
// ring_node_tb.sv - unit bench for mju_ring_node
// ============================================================================

`timescale 1ns/1ps

module ring_node_tb;

    localparam [2:0] NODE = 3'd3;

    reg        ring_clk = 1'b0;
    reg        ring_rst_n = 1'b0;
    reg        in_valid = 1'b0;
    reg  [7:0] in_data = 8'd0;
    wire       out_valid;
    wire [7:0] out_data;
    wire       reg_write;
    wire [3:0] reg_address;
    wire [63:0] reg_write_data;
    wire [3:0] reg_read_address;

    // Host registers
    reg [63:0] registers [0:15];
    wire [63:0] reg_read_data = registers[reg_read_address];
    integer writes_seen = 0;
    integer i;

    always #2 ring_clk = ~ring_clk;

    always @(posedge ring_clk) begin
        if (reg_write) begin
            registers[reg_address] <= reg_write_data;
            writes_seen = writes_seen + 1;
        end
    end

    mju_ring_node dut (
        .ring_clk         (ring_clk),
        .ring_rst_n       (ring_rst_n),
        .node_address     (NODE),
        .in_valid         (in_valid),
        .in_data          (in_data),
        .out_valid        (out_valid),
        .out_data         (out_data),
        .reg_write        (reg_write),
        .reg_address      (reg_address),
        .reg_write_data   (reg_write_data),
        .reg_read_address (reg_read_address),
        .reg_read_data    (reg_read_data)
    );

    reg [63:0] model [0:15];

    // Byte queues
    reg [8:0] sent     [0:1023];
    reg [8:0] expected [0:1023];
    integer sent_count = 0;
    integer expected_count = 0;
    integer checked = 0;
    integer errors = 0;

    task automatic push_byte(input valid, input [7:0] data, input [7:0] expect_data);
        begin
            sent[sent_count] = {valid, data};
            expected[sent_count] = {valid, expect_data};
            sent_count = sent_count + 1;
        end
    endtask

    // One frame: the expected output follows the register map model
    task automatic frame(input write, input [2:0] address, input [3:0] register,
                         input [63:0] value, input integer cut_after);
        reg [7:0] header;
        reg [63:0] shown;
        reg mine;
        integer b;
        begin
            header = {write, address, register};
            mine = (address == NODE);
            shown = value;
            if (mine && !write) begin
                shown = model[register];
            end
            push_byte(1'b1, header, header);
            for (b = 1; b <= 8; b = b + 1) begin
                if (b <= cut_after) begin
                    push_byte(1'b1, value[8*(b-1) +: 8], shown[8*(b-1) +: 8]);
                end
            end
            if (cut_after >= 9) begin
                push_byte(1'b1, 8'ha4, {7'h52, mine});
                if (mine && write) begin
                    model[register] = value;
                end
            end
        end
    endtask

    // Drive and compare, after one idle cycle out of reset
    reg gap_given = 1'b0;
    always @(posedge ring_clk) gap_given <= ring_rst_n;

    integer drive_index = 0;
    integer input_index = -1;
    always @(posedge ring_clk) begin
        if (ring_rst_n && drive_index < sent_count && gap_given) begin
            in_valid <= sent[drive_index][8];
            in_data  <= sent[drive_index][7:0];
            input_index <= drive_index;
            drive_index <= drive_index + 1;
        end else if (drive_index <= sent_count) begin
            in_valid <= 1'b0;
            input_index <= -1;
            if (drive_index == sent_count) begin
                drive_index <= drive_index + 1;
            end
        end
    end

    // The node output is one cycle behind its input, so each negative edge
    // checks the byte that was on the input one cycle earlier
    integer previous_index = -1;
    always @(negedge ring_clk) begin
        if (previous_index >= 0) begin
            if (out_valid !== expected[previous_index][8] ||
                (out_valid && out_data !== expected[previous_index][7:0])) begin
                $display("BENCH FAIL byte %0d: got %b %h, expected %b %h", previous_index,
                         out_valid, out_data, expected[previous_index][8], expected[previous_index][7:0]);
                errors = errors + 1;
            end
            checked = checked + 1;
        end
        previous_index = input_index;
    end

    initial begin
        for (i = 0; i < 16; i = i + 1) begin
            registers[i] = 64'h1000 + i;
            model[i] = 64'h1000 + i;
        end

        // Back-to-back frames
        frame(1'b1, NODE, 4'd5, 64'h0123_4567_89ab_cdef, 9);
        frame(1'b0, NODE, 4'd5, 64'h0, 9);
        frame(1'b0, 3'd1, 4'd5, 64'hffee_ddcc_bbaa_9988, 9);
        frame(1'b1, 3'd2, 4'd6, 64'h5555_5555_5555_5555, 9);
        frame(1'b0, NODE, 4'd6, 64'h0, 9);

        // Cut write, then a gap
        frame(1'b1, NODE, 4'd7, 64'hdead_beef_dead_beef, 7);
        push_byte(1'b0, 8'h00, 8'h00);
        frame(1'b0, NODE, 4'd7, 64'h0, 9);

        // Cut read, next frame straight after the gap
        frame(1'b0, NODE, 4'd2, 64'h0, 4);
        push_byte(1'b0, 8'h00, 8'h00);
        frame(1'b1, NODE, 4'd2, 64'h7777_6666_5555_4444, 9);
        frame(1'b0, NODE, 4'd2, 64'h0, 9);

        // Cut in the trailer slot
        frame(1'b1, NODE, 4'd9, 64'h9999_9999_9999_9999, 8);
        push_byte(1'b0, 8'h00, 8'h00);
        frame(1'b0, NODE, 4'd9, 64'h0, 9);
        push_byte(1'b0, 8'h00, 8'h00);
        push_byte(1'b0, 8'h00, 8'h00);

        repeat (4) @(posedge ring_clk);
        ring_rst_n <= 1'b1;

        repeat (sent_count + 8) @(posedge ring_clk);

        // Reset released in the middle of a frame: the rest of that frame is
        // passed on unchanged and not parsed, and the frame after the next gap
        // is taken
        ring_rst_n <= 1'b0;
        @(posedge ring_clk);
        in_valid <= 1'b1;
        in_data  <= {1'b1, NODE, 4'd11};
        repeat (3) @(posedge ring_clk);
        ring_rst_n <= 1'b1;
        for (i = 0; i < 12; i = i + 1) begin
            in_data <= {1'b1, NODE, 4'd12};
            @(posedge ring_clk);
            #0.1;
            if (i > 0 && (out_valid !== 1'b1 || out_data !== {1'b1, NODE, 4'd12})) begin
                $display("BENCH FAIL unframed byte not passed on unchanged after reset: %b %h", out_valid, out_data);
                errors = errors + 1;
            end
        end
        in_valid <= 1'b0;
        @(posedge ring_clk);
        in_valid <= 1'b1;
        in_data  <= {1'b1, NODE, 4'd13};
        @(posedge ring_clk);
        for (i = 1; i <= 9; i = i + 1) begin
            in_data <= i;
            @(posedge ring_clk);
        end
        in_valid <= 1'b0;
        @(posedge ring_clk);
        @(posedge ring_clk);
        if (registers[11] !== model[11] || registers[12] !== model[12] ||
            registers[13] !== 64'h0807_0605_0403_0201) begin
            $display("BENCH FAIL write around a reset: %h %h %h", registers[11], registers[12], registers[13]);
            errors = errors + 1;
        end

        // Reset with an idle input: a frame in the first cycle after it is taken
        ring_rst_n <= 1'b0;
        repeat (3) @(posedge ring_clk);
        ring_rst_n <= 1'b1;
        in_valid <= 1'b1;
        in_data  <= {1'b1, NODE, 4'd14};
        @(posedge ring_clk);
        for (i = 1; i <= 9; i = i + 1) begin
            in_data <= 8'h20 + i;
            @(posedge ring_clk);
        end
        in_valid <= 1'b0;
        @(posedge ring_clk);
        @(posedge ring_clk);
        if (registers[14] !== 64'h2827_2625_2423_2221) begin
            $display("BENCH FAIL write in the first cycle after reset: %h", registers[14]);
            errors = errors + 1;
        end
        model[14] = 64'h2827_2625_2423_2221;
        writes_seen = writes_seen - 1;
        model[13] = 64'h0807_0605_0403_0201;
        writes_seen = writes_seen - 1;

        for (i = 0; i < 16; i = i + 1) begin
            if (registers[i] !== model[i]) begin
                $display("BENCH FAIL register %0d: %h, expected %h", i, registers[i], model[i]);
                errors = errors + 1;
            end
        end
        if (writes_seen != 2) begin
            $display("BENCH FAIL %0d writes, expected 2", writes_seen);
            errors = errors + 1;
        end
        if (errors == 0 && checked == sent_count) begin
            $display("%0d bytes checked", checked);
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors, %0d of %0d bytes checked", errors, checked, sent_count);
        end
        $finish;
    end

endmodule
