// ============================================================================
// pass_through.sv: two-stage register of the host distribution bus
// ============================================================================

module pass_through (
    input  logic         clk,
    input  logic [287:0] pass_in,
    output logic [287:0] pass_out
);

    // No reset and no clock gate, so a reset of this engine never disturbs
    // the bus of the neighbors.
    logic [287:0] stage1;
    logic [287:0] stage2;

    always_ff @(posedge clk) begin
        stage1 <= pass_in;
        stage2 <= stage1;
    end

    assign pass_out = stage2;

endmodule
