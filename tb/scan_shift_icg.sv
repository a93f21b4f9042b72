// ============================================================================
// scan_shift_icg.sv: behaviour of the ASAP7 integrated clock gate
// ============================================================================

`timescale 1ns/1ps

// The Liberty statetable of the ICG cells gives no function that a reader
// turns into a model, so the latch is written here. ENA or SE passes the low
// phase of CLK and is held while CLK is high.
module scan_shift_icg (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);

    logic enable_latch;

    always_latch begin
        if (!CLK)
            enable_latch = ENA | SE;
    end

    assign GCLK = CLK & enable_latch;

endmodule
