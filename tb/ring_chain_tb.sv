// ============================================================================
// ring_chain_tb.sv: eight ring nodes in a chain with stub cores
// ============================================================================

`timescale 1ns/1ps

module ring_chain_tb;

    localparam int NODES = 8;

    // A non-blocking assignment in a task runs as a blocking one here,
    // so tasks drive their signals shortly after the edge instead.
    localparam real DRIVE_DELAY = 0.05;

    // ========================================================================
    // Clocks and resets
    // ========================================================================
    real  period_ns = 0.9375;
    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic ring_rst [0:NODES-1];
    logic core_rst [0:NODES-1];
    int   seed = 1;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0);
            clk = ~clk;
        end
    end

    initial begin
        #(1.37);
        forever begin
            #2.0;
            ring_clk = ~ring_clk;
        end
    end

    logic [63:0] random_state = 64'h2545_f491_4f6c_dd1d;

    function automatic logic [31:0] random32();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 7);
        random_state = random_state ^ (random_state << 17);
        return random_state[63:32] ^ random_state[31:0];
    endfunction

    int error_count = 0;

    function automatic void fail(string message);
        error_count++;
        if (error_count <= 30)
            $display("BENCH FAIL [%0t] %s", $realtime, message);
    endfunction

    // ========================================================================
    // Chain of nodes with stub cores
    // ========================================================================
    logic [7:0]  link_data [0:NODES];
    logic        link_valid [0:NODES];
    logic        cfg_enable [0:NODES-1];
    logic        snapshot_request [0:NODES-1];
    logic        snapshot_done [0:NODES-1];
    logic [31:0] cfg_graph_base [0:NODES-1];
    logic [31:0] cfg_vector_base [0:NODES-1];
    logic [23:0] cfg_entry_id [0:NODES-1];
    logic [15:0] cfg_hop_limit [0:NODES-1];
    logic        table_write_valid [0:NODES-1];
    logic [6:0]  table_write_index [0:NODES-1];
    logic [31:0] table_write_data [0:NODES-1];
    logic        table_write_ready [0:NODES-1];
    logic        status_busy [0:NODES-1];
    logic [15:0] status_query_count [0:NODES-1];
    int          ready_percent [0:NODES-1];

    for (genvar e = 0; e < NODES; e++) begin : g_engine
        ring_node u_node (
            .ring_clk           (ring_clk),
            .ring_rst           (ring_rst[e]),
            .ring_in_data       (link_data[e]),
            .ring_in_valid      (link_valid[e]),
            .ring_out_data      (link_data[e + 1]),
            .ring_out_valid     (link_valid[e + 1]),
            .clk                (clk),
            .core_rst           (core_rst[e]),
            .scan_en            (1'b0),
            .cfg_enable         (cfg_enable[e]),
            .snapshot_request   (snapshot_request[e]),
            .snapshot_done      (snapshot_done[e]),
            .cfg_graph_base     (cfg_graph_base[e]),
            .cfg_vector_base    (cfg_vector_base[e]),
            .cfg_entry_id       (cfg_entry_id[e]),
            .cfg_hop_limit      (cfg_hop_limit[e]),
            .table_write_valid  (table_write_valid[e]),
            .table_write_index  (table_write_index[e]),
            .table_write_data   (table_write_data[e]),
            .table_write_ready  (table_write_ready[e]),
            .status_busy        (status_busy[e]),
            .status_query_count (status_query_count[e])
        );
    end

    ring_host #(.NODES(NODES)) u_host (
        .ring_clk       (ring_clk),
        .host_out_data  (link_data[0]),
        .host_out_valid (link_valid[0]),
        .host_in_data   (link_data[NODES]),
        .host_in_valid  (link_valid[NODES])
    );

    // ------------------------------------------------------------------------
    // Stub cores: table writes are taken with random ready and logged
    // ------------------------------------------------------------------------
    logic [31:0] table_rows [0:NODES-1][0:127];
    int          table_writes [0:NODES-1];

    initial begin
        for (int e = 0; e < NODES; e++) begin
            ring_rst[e] = 1'b1;
            core_rst[e] = 1'b1;
            snapshot_request[e] = 1'b0;
            table_write_ready[e] = 1'b0;
            status_busy[e] = e[0];
            status_query_count[e] = 16'(16'h1000 + 16'h0111 * e);
            ready_percent[e] = 100;
            table_writes[e] = 0;
            for (int r = 0; r < 128; r++)
                table_rows[e][r] = 32'h0;
        end
    end

    always @(posedge clk) begin
        for (int e = 0; e < NODES; e++) begin
            if (core_rst[e]) begin
                table_write_ready[e] <= 1'b0;
            end else begin
                if (table_write_valid[e] && table_write_ready[e]) begin
                    table_rows[e][table_write_index[e]] = table_write_data[e];
                    table_writes[e]++;
                end
                table_write_ready[e] <= (ready_percent[e] >= 100) || (int'(random32() % 100) < ready_percent[e]);
            end
        end
    end

    // ========================================================================
    // Expected registers
    // ========================================================================
    localparam int CONTROL     = 0;
    localparam int GRAPH_BASE  = 1;
    localparam int VECTOR_BASE = 2;
    localparam int ENTRY_ID    = 3;
    localparam int HOP_LIMIT   = 4;
    localparam int TABLE_INDEX = 5;
    localparam int TABLE_DATA  = 6;
    localparam int STATUS      = 7;

    localparam logic [7:0] STATUS_OK          = 8'h01;
    localparam logic [7:0] STATUS_BUSY        = 8'h02;
    localparam logic [7:0] STATUS_REFUSED     = 8'h03;
    localparam logic [7:0] STATUS_BAD_ADDRESS = 8'h04;

    logic [31:0] register_mask [0:6] = '{32'h1, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h00FF_FFFF, 32'h0000_FFFF,
                                         32'h0000_007F, 32'hFFFF_FFFF};
    logic [31:0] register_reset [0:6] = '{32'h0, 32'h0, 32'h0, 32'h0, 32'h40, 32'h0, 32'h0};
    logic [31:0] expected [0:NODES-1][0:6];
    logic [31:0] expected_rows [0:NODES-1][0:127];

    function automatic logic [31:0] expected_status(int e);
        return {status_query_count[e], 15'h0, status_busy[e]};
    endfunction

    // One packet, with the framing checks that every packet gets
    task automatic access(input int hop, input bit write, input int address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic [7:0] status);
        logic [55:0] reply;
        int length;
        int delay;
        logic [7:0] command;
        logic [7:0] expected_hop;
        command = {write, 7'(address)};
        u_host.transfer(8'(hop), command, data, reply, length, delay);
        read_data = reply[47:16];
        status = reply[55:48];
        if (length != 7) begin
            fail($sformatf("packet hop %0d command %h came back with %0d bytes", hop, command, length));
            status = 8'hEE;
            return;
        end
        if (delay != NODES + 1)
            fail($sformatf("packet hop %0d came back after %0d ring cycles, expected %0d", hop, delay, NODES + 1));
        expected_hop = (hop < NODES || hop == 255) ? 8'hFF : 8'(hop - NODES);
        if (reply[7:0] != expected_hop)
            fail($sformatf("packet hop %0d came back with hop %h, expected %h", hop, reply[7:0], expected_hop));
        if (reply[15:8] != command)
            fail($sformatf("packet hop %0d command %h came back as %h", hop, command, reply[15:8]));
        if ((write || hop >= NODES) && reply[47:16] != data)
            fail($sformatf("packet hop %0d data %h came back as %h", hop, data, reply[47:16]));
        if (hop >= NODES && status != 8'h00)
            fail($sformatf("packet hop %0d reached no engine but has status %h", hop, status));
        if (u_host.errors != 0) begin
            fail("host saw unexpected frames");
            u_host.errors = 0;
        end
    endtask

    task automatic write_register(int e, int address, logic [31:0] data, logic [7:0] expected_code);
        logic [31:0] read_data;
        logic [7:0] status;
        access(e, 1, address, data, read_data, status);
        if (status != expected_code)
            fail($sformatf("engine %0d write %h to register %0d: status %h, expected %h", e, data, address, status,
                           expected_code));
        if (status == STATUS_OK && address < 7)
            expected[e][address] = data & register_mask[address];
    endtask

    task automatic read_register(int e, int address, output logic [31:0] data);
        logic [7:0] status;
        access(e, 0, address, 32'h0, data, status);
        if (status != (address < 8 ? STATUS_OK : STATUS_BAD_ADDRESS))
            fail($sformatf("engine %0d read of register %0d: status %h", e, address, status));
    endtask

    // TABLE_INDEX may lag a posted table write by a few cycles
    task automatic check_engine(int e);
        logic [31:0] data;
        for (int a = 0; a < 7; a++) begin
            for (int attempt = 0; attempt < 6; attempt++) begin
                read_register(e, a, data);
                if (data == expected[e][a] || a != TABLE_INDEX)
                    break;
            end
            if (data != expected[e][a])
                fail($sformatf("engine %0d register %0d reads %h, expected %h", e, a, data, expected[e][a]));
        end
        for (int attempt = 0; attempt < 8; attempt++) begin
            read_register(e, STATUS, data);
            if (data == expected_status(e))
                break;
        end
        if (data != expected_status(e))
            fail($sformatf("engine %0d STATUS reads %h, expected %h", e, data, expected_status(e)));
        for (int r = 0; r < 128; r++)
            if (table_rows[e][r] != expected_rows[e][r])
                fail($sformatf("engine %0d table row %0d holds %h, expected %h", e, r, table_rows[e][r],
                               expected_rows[e][r]));
    endtask

    task automatic table_write(int e, logic [31:0] data);
        logic [31:0] read_data;
        logic [7:0] status;
        for (int tries = 0; tries < 200; tries++) begin
            access(e, 1, TABLE_DATA, data, read_data, status);
            if (status == STATUS_OK) begin
                expected_rows[e][expected[e][TABLE_INDEX]] = data;
                expected[e][TABLE_DATA] = data;
                expected[e][TABLE_INDEX] = (expected[e][TABLE_INDEX] + 1) & 32'h7F;
                return;
            end
            if (status != STATUS_BUSY) begin
                fail($sformatf("engine %0d TABLE_DATA write: status %h", e, status));
                return;
            end
        end
        fail($sformatf("engine %0d TABLE_DATA write stays BUSY", e));
    endtask

    // Snapshot at a quiet ring: the copy must equal the registers
    task automatic check_snapshot(int e);
        @(posedge clk);
        #(DRIVE_DELAY);
        snapshot_request[e] = 1'b1;
        @(posedge clk);
        #(DRIVE_DELAY);
        snapshot_request[e] = 1'b0;
        for (int i = 0; i < 200 && !snapshot_done[e]; i++)
            @(posedge clk);
        if (!snapshot_done[e]) begin
            fail($sformatf("engine %0d snapshot_done never rose", e));
            return;
        end
        if (cfg_graph_base[e] != expected[e][GRAPH_BASE] || cfg_vector_base[e] != expected[e][VECTOR_BASE]
            || cfg_entry_id[e] != expected[e][ENTRY_ID][23:0] || cfg_hop_limit[e] != expected[e][HOP_LIMIT][15:0])
            fail($sformatf("engine %0d snapshot %h %h %h %h, expected %h %h %h %h", e, cfg_graph_base[e],
                           cfg_vector_base[e], cfg_entry_id[e], cfg_hop_limit[e], expected[e][GRAPH_BASE],
                           expected[e][VECTOR_BASE], expected[e][ENTRY_ID][23:0], expected[e][HOP_LIMIT][15:0]));
        if (cfg_enable[e] !== expected[e][CONTROL][0])
            fail($sformatf("engine %0d cfg_enable %b, expected %b", e, cfg_enable[e], expected[e][CONTROL][0]));
    endtask

    // ========================================================================
    // Watchdog
    // ========================================================================
    initial begin
        #(200_000.0);
        $display("BENCH FAIL watchdog: ring chain run exceeded 200 us");
        $finish;
    end

    // ========================================================================
    // Sequence
    // ========================================================================
    initial begin
        logic [31:0] data;
        logic [31:0] value;
        logic [7:0] status;
        logic [55:0] reply;
        int length;
        int delay;

        void'($value$plusargs("seed=%d", seed));
        random_state = random_state ^ {32'(seed), 32'(seed) * 32'h9e37_79b9};
        for (int e = 0; e < NODES; e++) begin
            for (int a = 0; a < 7; a++)
                expected[e][a] = register_reset[a];
            for (int r = 0; r < 128; r++)
                expected_rows[e][r] = 32'h0;
        end

        // Reset both domains of every engine
        repeat (6) @(posedge ring_clk);
        #(DRIVE_DELAY);
        for (int e = 0; e < NODES; e++)
            ring_rst[e] = 1'b0;
        @(posedge clk);
        #(DRIVE_DELAY);
        for (int e = 0; e < NODES; e++)
            core_rst[e] = 1'b0;
        repeat (4) @(posedge ring_clk);
        u_host.frames.delete();

        // Reset values everywhere
        for (int e = 0; e < NODES; e++)
            check_engine(e);

        // Each engine in turn: write it, then check all eight
        for (int e = 0; e < NODES; e++) begin
            for (int a = 0; a < 6; a++)
                write_register(e, a, random32(), STATUS_OK);
            for (int i = 0; i < 3; i++)
                table_write(e, random32());
            write_register(e, 8 + int'(random32() % 120), random32(), STATUS_BAD_ADDRESS);
            read_register(e, 8 + int'(random32() % 120), data);
            if (data != 32'h0)
                fail($sformatf("engine %0d read of a bad address returned %h", e, data));
            status_busy[e] = ~status_busy[e];
            status_query_count[e] = 16'(random32());
            for (int other = 0; other < NODES; other++)
                check_engine(other);
            check_snapshot(e);
        end

        // A held table write makes the next one BUSY
        ready_percent[2] = 0;
        write_register(2, TABLE_INDEX, 32'h10, STATUS_OK);
        table_write(2, 32'hA5A5_0001);
        access(2, 1, TABLE_DATA, 32'hA5A5_0002, data, status);
        if (status != STATUS_BUSY)
            fail($sformatf("second table write while one is held: status %h, expected BUSY", status));
        ready_percent[2] = 100;
        table_write(2, 32'hA5A5_0003);
        check_engine(2);

        // A table write to an engine whose core is in reset is refused
        @(posedge clk);
        #(DRIVE_DELAY);
        core_rst[5] = 1'b1;
        repeat (12) @(posedge ring_clk);
        access(5, 1, TABLE_DATA, 32'h1234_5678, data, status);
        if (status != STATUS_REFUSED)
            fail($sformatf("table write during a core reset: status %h, expected REFUSED", status));
        for (int attempt = 0; attempt < 8; attempt++) begin
            read_register(5, STATUS, data);
            if (data[1])
                break;
        end
        if (!data[1])
            fail($sformatf("engine 5 STATUS %h does not show CORE_RESET", data));
        @(posedge clk);
        #(DRIVE_DELAY);
        core_rst[5] = 1'b0;
        repeat (12) @(posedge ring_clk);
        for (int e = 0; e < NODES; e++)
            check_engine(e);

        // Packets that reach no engine, and a short frame
        access(NODES + 2, 1, CONTROL, 32'h1, data, status);
        access(255, 1, GRAPH_BASE, 32'hFFFF_FFFF, data, status);
        u_host.send_bytes({8'h00, 32'hFFFF_FFFF, 8'h81, 8'h00}, 5);
        repeat (20) @(posedge ring_clk);
        if (u_host.frames.size() != 1 || u_host.frames[0].length != 5)
            fail($sformatf("short frame came back as %0d frames", u_host.frames.size()));
        u_host.frames.delete();
        for (int e = 0; e < NODES; e++)
            check_engine(e);

        // Engine 4 reset alone in the middle of a packet to engine 6
        fork
            u_host.send_bytes({8'h00, 32'hFFFF_FFFF, 8'h81, 8'h06}, 7);
            begin
                // Engine 4 takes bytes 0 to 2, then is in reset from byte 3 on
                repeat (8) @(posedge ring_clk);
                #(DRIVE_DELAY);
                ring_rst[4] = 1'b1;
                repeat (5) @(posedge ring_clk);
                #(DRIVE_DELAY);
                ring_rst[4] = 1'b0;
            end
        join
        repeat (24) @(posedge ring_clk);
        if (u_host.frames.size() > 1 || (u_host.frames.size() == 1 && u_host.frames[0].length >= 7))
            fail("a packet cut by a ring reset came back whole");
        u_host.frames.delete();
        for (int a = 0; a < 7; a++)
            expected[4][a] = register_reset[a];
        for (int e = 0; e < NODES; e++)
            check_engine(e);

        $display("table writes taken: %0d %0d %0d %0d %0d %0d %0d %0d", table_writes[0], table_writes[1],
                 table_writes[2], table_writes[3], table_writes[4], table_writes[5], table_writes[6],
                 table_writes[7]);
        if (error_count != 0)
            $display("BENCH FAIL %0d failures", error_count);
        else
            $display("BENCH PASS");
        $finish;
    end

endmodule
