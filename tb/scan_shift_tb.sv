// ============================================================================
// scan_shift_tb.sv: scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    `include "scan_chains.svh"

    // Each segment is long enough to pass the longest chain with 64 bits left
    // over, and the stream runs on until the last segment has left every chain.
    localparam int SEGMENT = CHAIN_LONGEST + 64;
    localparam int SEGMENTS = 4;
    localparam int CYCLES = SEGMENTS * SEGMENT + CHAIN_LONGEST + 1;
    localparam int RANDOM = 0;
    localparam int ZEROS = 1;
    localparam int ONES = 2;
    localparam int IN_RESET = 3;

    // ========================================================================
    // Clocks, resets and ports
    // ========================================================================
    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n = 1'b1;
    logic ring_rst_n = 1'b1;

    always #5.0 clk = ~clk;

    // The ring clock runs at the same shift period with its own phase
    initial begin
        #2.3;
        forever #5.0 ring_clk = ~ring_clk;
    end

    logic [CHAIN_COUNT-1:0] core_drive = '0;
    logic [CHAIN_COUNT-1:0] ring_drive = '0;
    logic [CHAIN_COUNT-1:0] scan_in;
    logic [CHAIN_COUNT-1:0] scan_out;

    assign scan_in = core_drive | ring_drive;

    isiro_vse dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .axi_arid       (),
        .axi_araddr     (),
        .axi_arlen      (),
        .axi_arvalid    (),
        .axi_arready    (1'b0),
        .axi_rid        (6'd0),
        .axi_rdata      (256'd0),
        .axi_rresp      (2'd0),
        .axi_rlast      (1'b0),
        .axi_rvalid     (1'b0),
        .axi_rready     (),
        .query_data     (64'd0),
        .query_valid    (1'b0),
        .query_ready    (),
        .query_last     (1'b0),
        .result_data    (),
        .result_valid   (),
        .result_ready   (1'b0),
        .result_last    (),
        .ring_in_data   (8'd0),
        .ring_in_valid  (1'b0),
        .ring_out_data  (),
        .ring_out_valid (),
        .pass_in        (288'd0),
        .pass_out       (),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ========================================================================
    // Stimulus
    // ========================================================================
    bit stimulus [CHAIN_COUNT][CYCLES];
    bit response [CHAIN_COUNT][CYCLES];
    int unsigned state = 32'h2545_f491;

    function automatic bit next_random();
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state[0];
    endfunction

    function automatic int segment_of(int cycle);
        return cycle / SEGMENT;
    endfunction

    initial begin
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
                case (segment_of(cycle))
                    ZEROS:   stimulus[chain][cycle] = 1'b0;
                    ONES:    stimulus[chain][cycle] = 1'b1;
                    default: stimulus[chain][cycle] = next_random();
                endcase
            end
        end
    end

    // Each domain samples scan_out and drives scan_in at its falling edge, so
    // a bit driven in cycle n leaves a chain of length L in cycle n + L.
    task automatic shift_domain(bit ring);
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            if (ring)
                @(negedge ring_clk);
            else
                @(negedge clk);
            if (!ring && cycle == IN_RESET * SEGMENT) begin
                rst_n = 1'b0;
                ring_rst_n = 1'b0;
            end
            for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
                if (CHAIN_RING[chain] == ring) begin
                    response[chain][cycle] = scan_out[chain];
                    if (ring)
                        ring_drive[chain] = stimulus[chain][cycle];
                    else
                        core_drive[chain] = stimulus[chain][cycle];
                end
            end
        end
    endtask

    // ========================================================================
    // Check
    // ========================================================================
    // A failing chain is searched for the delay and polarity at which its
    // first random segment does come out.
    function automatic string measured(int chain);
        for (int delay = 1; delay + SEGMENT <= CYCLES; delay++) begin
            for (int inverts = 0; inverts < 2; inverts++) begin
                bit match = 1'b1;
                for (int cycle = 0; cycle < SEGMENT && match; cycle++)
                    match = response[chain][cycle + delay] == (stimulus[chain][cycle] ^ inverts[0]);
                if (match)
                    return $sformatf("shifts as length %0d parity %s", delay, inverts[0] ? "odd" : "even");
            end
        end
        return "matches no delay";
    endfunction

    initial begin
        int passed = 0;
        int failed = 0;

        fork
            shift_domain(1'b0);
            shift_domain(1'b1);
        join

        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            int length;
            int errors [SEGMENTS];
            int total;
            string verdict;
            string note;
            string line;

            length = CHAIN_LENGTH[chain];
            errors = '{default: 0};
            total = 0;
            note = "";

            if (CHAIN_STATUS[chain] != 2) begin
                for (int cycle = 0; cycle < SEGMENTS * SEGMENT; cycle++) begin
                    if (response[chain][cycle + length] != (stimulus[chain][cycle] ^ CHAIN_INVERTS[chain])) begin
                        errors[segment_of(cycle)]++;
                        total++;
                    end
                end
                if (total > 0)
                    note = $sformatf("errors random %0d zeros %0d ones %0d in-reset %0d, %s",
                                     errors[RANDOM], errors[ZEROS], errors[ONES], errors[IN_RESET],
                                     measured(chain));
                else if (CHAIN_STATUS[chain] == 1)
                    note = "shifts, but the trace found a structural fault";
            end else begin
                note = $sformatf("broken after %0d flops, not simulated", length);
            end

            verdict = (CHAIN_STATUS[chain] == 0 && total == 0) ? "PASS" : "FAIL";
            if (verdict == "PASS")
                passed++;
            else
                failed++;
            line = $sformatf("chain %2d  %s  length %4d  parity %s  %s", chain,
                             CHAIN_RING[chain] ? "ring_clk" : "core_clk", length,
                             CHAIN_INVERTS[chain] ? "odd " : "even", verdict);
            if (note.len() > 0)
                line = {line, "  ", note};
            $display("%s", line);
        end

        $display("SCAN_SHIFT_CHAINS passed %0d failed %0d", passed, failed);
        $finish;
    end

endmodule
