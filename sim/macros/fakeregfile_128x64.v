// ============================================================================
// fakeregfile_128x64.v: behavioural model of the two-port 128x64 SRAM
// ============================================================================
// One write port and one read port on separate clocks, with a bit mask on the
// write data. A read of the row being written returns the old word.

module fakeregfile_128x64 (
    input             rclk,
    input             wclk,
    output reg [63:0] rdata_out,
    input             wen_in,
    input             ren_in,
    input      [6:0]  raddr_in,
    input      [6:0]  waddr_in,
    input      [63:0] wdata_in,
    input      [63:0] wmask_in
);

    reg [63:0] mem [0:127];

    always @(posedge wclk) begin
        if (wen_in)
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end

    always @(posedge rclk) begin
        if (ren_in)
            rdata_out <= mem[raddr_in];
    end

endmodule
