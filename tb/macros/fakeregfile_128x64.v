// ============================================================================
// fakeregfile_128x64.v - behavioural two-port register file model
// ============================================================================

module fakeregfile_128x64 (
    input             wclk,
    input             rclk,
    input             wen_in,
    input             ren_in,
    input      [6:0]  waddr_in,
    input      [6:0]  raddr_in,
    input      [63:0] wdata_in,
    input      [63:0] wmask_in,
    output reg [63:0] rdata_out
);

    reg [63:0] memory [0:127];

    // Masked write
    always @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // Registered read, held while idle
    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= memory[raddr_in];
        end
    end

endmodule
