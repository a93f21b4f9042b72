// ============================================================================
// reset_environment.sv: reset rules and output check of the miter
// ============================================================================

module reset_environment #(
    parameter int RESET_CYCLES = 4
) (
    input  logic clock,
    input  logic core_tick,
    input  logic ring_tick,
    input  logic rst_n,
    input  logic ring_rst_n,
    input  logic differ,
    output logic powerup
);

    // The first step loads the shared power-up state and is not checked.
    initial powerup = 1'b1;

    always_ff @(posedge clock) begin
        powerup <= 1'b0;
    end

    // ------------------------------------------------------------------------
    // Reset length
    // ------------------------------------------------------------------------

    // Each count holds the clock edges that have sampled the reset low since
    // it fell. Both resets are low when the checked steps begin.
    logic [2:0] core_low_edges;
    logic [2:0] ring_low_edges;
    logic       core_was_high;
    logic       ring_was_high;

    initial core_low_edges = 3'd0;
    initial ring_low_edges = 3'd0;
    initial core_was_high  = 1'b0;
    initial ring_was_high  = 1'b0;

    always_ff @(posedge clock) begin
        if (!powerup) begin
            core_was_high <= rst_n;
            ring_was_high <= ring_rst_n;

            if (rst_n) begin
                core_low_edges <= 3'd0;
            end else if (core_tick && core_low_edges != 3'(RESET_CYCLES)) begin
                core_low_edges <= core_low_edges + 3'd1;
            end

            if (ring_rst_n) begin
                ring_low_edges <= 3'd0;
            end else if (ring_tick && ring_low_edges != 3'(RESET_CYCLES)) begin
                ring_low_edges <= ring_low_edges + 3'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Rules and check
    // ------------------------------------------------------------------------

    always_comb begin
        if (!powerup) begin
            core_reset_length : assume (!rst_n || core_was_high || core_low_edges == 3'(RESET_CYCLES));
            ring_reset_length : assume (!ring_rst_n || ring_was_high || ring_low_edges == 3'(RESET_CYCLES));
            ports_equal : assert (!differ);
        end
    end

endmodule
