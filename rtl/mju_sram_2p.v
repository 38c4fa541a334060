// ============================================================================
// mju_sram_2p.v - 128x64 two-port register file wrapper
// ============================================================================

module mju_sram_2p (
    input         clk,
    input         write_enable,
    input  [6:0]  write_address,
    input  [63:0] write_data,
    input         read_enable,
    input  [6:0]  read_address,
    output [63:0] read_data
);

    fakeregfile_128x64 u_macro (
        .wclk      (clk),
        .rclk      (clk),
        .wen_in    (write_enable),
        .ren_in    (read_enable),
        .waddr_in  (write_address),
        .raddr_in  (read_address),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}}),
        .rdata_out (read_data)
    );

endmodule
