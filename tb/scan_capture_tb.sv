// ============================================================================
// scan_capture_tb.sv: scan load, capture and unload against the RTL
// ============================================================================

`timescale 1ns/1ps

module scan_capture_tb;

    `include "scan_capture_map.svh"

    localparam int PORT_BITS = 420;
    localparam int REPORT_LIMIT = 40;

    // ========================================================================
    // Clocks, scan and ports
    // ========================================================================
    // The RTL gets its own clocks, which pulse only in capture.
    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic rtl_clk = 1'b0;
    logic rtl_ring_clk = 1'b0;

    logic                   scan_en = 1'b1;
    logic [CHAIN_COUNT-1:0] scan_in = '0;
    logic [CHAIN_COUNT-1:0] scan_out;

    logic         axi_arready = 1'b0;
    logic [5:0]   axi_rid = '0;
    logic [255:0] axi_rdata = '0;
    logic [1:0]   axi_rresp = '0;
    logic         axi_rlast = 1'b0;
    logic         axi_rvalid = 1'b0;
    logic [63:0]  query_data = '0;
    logic         query_valid = 1'b0;
    logic         query_last = 1'b0;
    logic         result_ready = 1'b0;
    logic [7:0]   ring_in_data = '0;
    logic         ring_in_valid = 1'b0;
    logic [287:0] pass_in = '0;

    logic [PORT_BITS-1:0] netlist_ports;
    logic [PORT_BITS-1:0] rtl_ports;

    isiro_vse_netlist netlist (
        .clk            (clk),
        .rst_n          (1'b1),
        .ring_clk       (ring_clk),
        .ring_rst_n     (1'b1),
        .axi_arid       (netlist_ports[5:0]),
        .axi_araddr     (netlist_ports[45:6]),
        .axi_arlen      (netlist_ports[53:46]),
        .axi_arvalid    (netlist_ports[54]),
        .axi_arready    (axi_arready),
        .axi_rid        (axi_rid),
        .axi_rdata      (axi_rdata),
        .axi_rresp      (axi_rresp),
        .axi_rlast      (axi_rlast),
        .axi_rvalid     (axi_rvalid),
        .axi_rready     (netlist_ports[55]),
        .query_data     (query_data),
        .query_valid    (query_valid),
        .query_ready    (netlist_ports[56]),
        .query_last     (query_last),
        .result_data    (netlist_ports[120:57]),
        .result_valid   (netlist_ports[121]),
        .result_ready   (result_ready),
        .result_last    (netlist_ports[122]),
        .ring_in_data   (ring_in_data),
        .ring_in_valid  (ring_in_valid),
        .ring_out_data  (netlist_ports[130:123]),
        .ring_out_valid (netlist_ports[131]),
        .pass_in        (pass_in),
        .pass_out       (netlist_ports[419:132]),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    isiro_vse rtl (
        .clk            (rtl_clk),
        .rst_n          (1'b1),
        .ring_clk       (rtl_ring_clk),
        .ring_rst_n     (1'b1),
        .axi_arid       (rtl_ports[5:0]),
        .axi_araddr     (rtl_ports[45:6]),
        .axi_arlen      (rtl_ports[53:46]),
        .axi_arvalid    (rtl_ports[54]),
        .axi_arready    (axi_arready),
        .axi_rid        (axi_rid),
        .axi_rdata      (axi_rdata),
        .axi_rresp      (axi_rresp),
        .axi_rlast      (axi_rlast),
        .axi_rvalid     (axi_rvalid),
        .axi_rready     (rtl_ports[55]),
        .query_data     (query_data),
        .query_valid    (query_valid),
        .query_ready    (rtl_ports[56]),
        .query_last     (query_last),
        .result_data    (rtl_ports[120:57]),
        .result_valid   (rtl_ports[121]),
        .result_ready   (result_ready),
        .result_last    (rtl_ports[122]),
        .ring_in_data   (ring_in_data),
        .ring_in_valid  (ring_in_valid),
        .ring_out_data  (rtl_ports[130:123]),
        .ring_out_valid (rtl_ports[131]),
        .pass_in        (pass_in),
        .pass_out       (rtl_ports[419:132]),
        .scan_en        (1'b0),
        .scan_in        ('0),
        .scan_out       ()
    );

    // ========================================================================
    // Random source
    // ========================================================================
    longint unsigned seed = 64'h9e37_79b9_7f4a_7c15;

    function automatic longint unsigned next_word();
        seed ^= seed << 13;
        seed ^= seed >> 7;
        seed ^= seed << 17;
        return seed;
    endfunction

    function automatic bit next_bit();
        longint unsigned word = next_word();
        return word[40];
    endfunction

    // ========================================================================
    // State tables
    // ========================================================================
    bit          loaded   [CHAIN_COUNT][CHAIN_LONGEST];
    bit          expected [CHAIN_COUNT][CHAIN_LONGEST];
    bit          unloaded [CHAIN_COUNT][CHAIN_LONGEST];
    int unsigned machine_pick [MACHINE_COUNT > 0 ? MACHINE_COUNT : 1];
    logic [63:0] word;

    int unencoded_states = 0;
    int wide_selects = 0;
    int macro_mismatches = 0;
    int chain_bits = 0;
    int chain_mismatches = 0;
    int port_bits = 0;
    int port_mismatches = 0;
    int macro_bits = 0;
    int changed_bits = 0;
    int reported = 0;

    // ========================================================================
    // Shift
    // ========================================================================
    // Every chain shifts CHAIN_LONGEST cycles, so the bits driven first fall
    // out of the shorter chains. Before edge t, scan_out shows the bit that
    // the capture left at position length - 1 - t.
    task automatic shift(bit load);
        for (int cycle = 0; cycle < CHAIN_LONGEST; cycle++) begin
            for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
                int length = CHAIN_LENGTH[chain];
                int entering = CHAIN_LONGEST - 1 - cycle;
                if (cycle < length)
                    unloaded[chain][length - 1 - cycle] = scan_out[chain] ^ UNLOAD_INVERT[chain][length - 1 - cycle];
                if (load && entering < length)
                    scan_in[chain] = loaded[chain][entering] ^ LOAD_INVERT[chain][entering];
                else
                    scan_in[chain] = 1'b0;
            end
            #2.5 clk = 1'b1;
            #2.5 ring_clk = 1'b1;
            #2.5 clk = 1'b0;
            #2.5 ring_clk = 1'b0;
        end
    endtask

    task automatic check_unload(int state);
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
                chain_bits++;
                if (unloaded[chain][position] != expected[chain][position]) begin
                    chain_mismatches++;
                    if (reported < REPORT_LIMIT) begin
                        $display("mismatch state %0d chain %0d position %0d netlist %0d rtl %0d",
                                 state, chain, position, unloaded[chain][position], expected[chain][position]);
                        reported++;
                    end
                end
            end
        end
    endtask

    // ========================================================================
    // Capture
    // ========================================================================
    // Inputs are random with both resets deasserted and axi_rid one of the
    // 33 IDs that the engine issues. Each clock domain gets one edge, the
    // core first in even states and the ring first in odd ones, and the RTL
    // sees the same edges in the same order.
    task automatic apply_inputs();
        axi_arready = next_bit();
        axi_rid = 6'(next_word() % 33);
        for (int part = 0; part < 4; part++)
            axi_rdata[64*part +: 64] = next_word();
        axi_rresp = 2'(next_word());
        axi_rlast = next_bit();
        axi_rvalid = next_bit();
        query_data = next_word();
        query_valid = next_bit();
        query_last = next_bit();
        result_ready = next_bit();
        ring_in_data = 8'(next_word());
        ring_in_valid = next_bit();
        for (int part = 0; part < 4; part++)
            pass_in[64*part +: 64] = next_word();
        pass_in[287:256] = 32'(next_word());
    endtask

    task automatic pulse_core();
        clk = 1'b1;
        rtl_clk = 1'b1;
        #5;
        clk = 1'b0;
        rtl_clk = 1'b0;
        #5;
    endtask

    task automatic pulse_ring();
        ring_clk = 1'b1;
        rtl_ring_clk = 1'b1;
        #5;
        ring_clk = 1'b0;
        rtl_ring_clk = 1'b0;
        #5;
    endtask

    task automatic capture(int state);
        scan_en = 1'b0;
        apply_inputs();
        #5;

        port_bits += PORT_BITS;
        if (netlist_ports !== rtl_ports) begin
            port_mismatches += $countones(netlist_ports ^ rtl_ports);
            if (reported < REPORT_LIMIT) begin
                $display("port mismatch state %0d bits %0h", state, netlist_ports ^ rtl_ports);
                reported++;
            end
        end

        if (state % 2 == 0) begin
            pulse_core();
            pulse_ring();
        end else begin
            pulse_ring();
            pulse_core();
        end
        scan_en = 1'b1;
        #5;

        read_rtl_state();
        macro_bits += MACRO_BITS;
        compare_macros();

        // A capture that moved nothing would pass unseen.
        for (int chain = 0; chain < CHAIN_COUNT; chain++)
            for (int position = 0; position < CHAIN_LENGTH[chain]; position++)
                if (expected[chain][position] != loaded[chain][position])
                    changed_bits++;
    endtask

    // ========================================================================
    // Run
    // ========================================================================
    initial begin
        int states = 8;
        int chain_before = 0;
        int port_before = 0;
        int macro_before = 0;
        int changed_before = 0;

        void'($value$plusargs("states=%d", states));
        void'($value$plusargs("seed=%d", seed));
        check_selects();

        for (int state = 0; state <= states; state++) begin
            chain_before = chain_mismatches;
            if (state < states) begin
                for (int chain = 0; chain < CHAIN_COUNT; chain++)
                    for (int position = 0; position < CHAIN_LONGEST; position++)
                        loaded[chain][position] = next_bit();
                for (int machine = 0; machine < MACHINE_COUNT; machine++)
                    machine_pick[machine] = 32'(next_word());
                write_rtl_state();
            end

            shift(state < states);
            if (state > 0) begin
                check_unload(state - 1);
                $display("state %0d  order %s  changed %0d  chain mismatches %0d  port mismatches %0d  macro mismatches %0d",
                         state - 1, (state - 1) % 2 == 0 ? "core, ring" : "ring, core",
                         changed_bits - changed_before, chain_mismatches - chain_before,
                         port_mismatches - port_before, macro_mismatches - macro_before);
            end

            if (state < states) begin
                port_before = port_mismatches;
                macro_before = macro_mismatches;
                changed_before = changed_bits;
                fill_macros();
                capture(state);
            end
        end

        $display("SCAN_CAPTURE states %0d chain_bits %0d chain_mismatches %0d port_bits %0d port_mismatches %0d macro_bits %0d macro_mismatches %0d unencoded %0d wide_selects %0d changed %0d",
                 states, chain_bits, chain_mismatches, port_bits, port_mismatches,
                 macro_bits, macro_mismatches, unencoded_states, wide_selects, changed_bits);
        $finish;
    end

endmodule
