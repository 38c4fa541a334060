// ===========================================================================
// counter_tb.sv - saturating status counter against a plain model
// ===========================================================================

`timescale 1ps/1ps

module counter_tb;

    reg         clk   = 1'b0;
    reg         rst_n = 1'b0;
    reg  [2:0]  increment = 3'd0;
    wire [31:0] count;

    mju_slice_counter dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .increment (increment),
        .count     (count)
    );

    always #500 clk = ~clk;

    int     errors = 0;
    longint model;

    // Starts below each byte boundary and below saturation; the bench
    // presets the counter there, since no run counts up to 2^32.
    longint starts [6] = '{0, 64'h0000_00f0, 64'h0000_fff0, 64'h00ff_fff0,
                           64'hffff_ff00, 64'hffff_fff8};

    task automatic preset(input longint value);
        @(negedge clk);
        increment = 3'd0;
        dut.count = value[31:0];
        dut.ones  = {&value[31:24], &value[23:16], &value[15:8]};
        model     = value;
    endtask

    initial begin
        repeat (3) @(posedge clk);
        #100 rst_n = 1'b1;

        foreach (starts[s]) begin
            preset(starts[s]);
            for (int c = 0; c < 400; c++) begin
                @(negedge clk);
                if (count !== model[31:0]) begin
                    errors++;
                    $display("BENCH ERROR: count %h, expected %h", count, model[31:0]);
                end
                increment = 3'($urandom);
                model     = model + increment;
                if (model > 64'hffff_ffff)
                    model = 64'hffff_ffff;
            end
        end

        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
