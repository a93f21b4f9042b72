// ============================================================================
// reset_x_tb.sv: four-state reset and first-query check of isiro_vse
// ============================================================================

`timescale 1ns/1fs

module reset_x_tb;

    // ========================================================================
    // Run options
    // ========================================================================
    string case_dir = "tests/cases/small_beam";
    int    query_index = 4;
    real   period_ns = 0.9375;
    real   ring_period_ns = 4.0;
    real   watchdog_ns = 100000.0;
    int    core_reset_cycles = 4;
    int    ring_reset_cycles = 4;

    localparam int  SETTLE_CYCLES = 3;
    localparam int  READ_LATENCY = 6;
    localparam real DRIVE_DELAY = 0.1;

    // ========================================================================
    // Clocks
    // ========================================================================
    logic clk = 1'b0;
    logic ring_clk = 1'b0;

    initial begin
        forever begin
            #(period_ns / 2.0);
            clk = ~clk;
        end
    end

    // Ring clock edges are kept off the core clock edges
    initial begin
        #(0.3);
        forever begin
            #(ring_period_ns / 2.0);
            ring_clk = ~ring_clk;
        end
    end

    // ========================================================================
    // Device under test
    // ========================================================================
    logic         rst_n = 1'b0;
    logic         ring_rst_n = 1'b0;
    logic [5:0]   axi_arid;
    logic [39:0]  axi_araddr;
    logic [7:0]   axi_arlen;
    logic         axi_arvalid;
    logic         axi_arready = 1'b1;
    logic [5:0]   axi_rid = '0;
    logic [255:0] axi_rdata = '0;
    logic [1:0]   axi_rresp = '0;
    logic         axi_rlast = 1'b0;
    logic         axi_rvalid = 1'b0;
    logic         axi_rready;
    logic [63:0]  query_data = '0;
    logic         query_valid = 1'b0;
    logic         query_ready;
    logic         query_last = 1'b0;
    logic [63:0]  result_data;
    logic         result_valid;
    logic         result_ready = 1'b1;
    logic         result_last;
    logic [7:0]   ring_in_data = '0;
    logic         ring_in_valid = 1'b0;
    logic [7:0]   ring_out_data;
    logic         ring_out_valid;
    logic [287:0] pass_in = '0;
    logic [287:0] pass_out;
    logic         scan_en = 1'b0;
    logic [16:0]  scan_in = '0;
    logic [16:0]  scan_out;

    isiro_vse dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .axi_arid       (axi_arid),
        .axi_araddr     (axi_araddr),
        .axi_arlen      (axi_arlen),
        .axi_arvalid    (axi_arvalid),
        .axi_arready    (axi_arready),
        .axi_rid        (axi_rid),
        .axi_rdata      (axi_rdata),
        .axi_rresp      (axi_rresp),
        .axi_rlast      (axi_rlast),
        .axi_rvalid     (axi_rvalid),
        .axi_rready     (axi_rready),
        .query_data     (query_data),
        .query_valid    (query_valid),
        .query_ready    (query_ready),
        .query_last     (query_last),
        .result_data    (result_data),
        .result_valid   (result_valid),
        .result_ready   (result_ready),
        .result_last    (result_last),
        .ring_in_data   (ring_in_data),
        .ring_in_valid  (ring_in_valid),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .pass_in        (pass_in),
        .pass_out       (pass_out),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ========================================================================
    // Verdict
    // ========================================================================
    int    error_count = 0;
    string first_failure = "";

    function automatic void fail(string message);
        if (error_count == 0)
            first_failure = message;
        error_count++;
        if (error_count <= 20)
            $display("reset_x: %0.3f ns: %s", $realtime, message);
    endfunction

    task automatic finish_run(string reason);
        if (reason != "")
            fail(reason);
        report_unknowns();
        if (error_count == 0)
            $display("RESET_X PASS");
        else
            $display("RESET_X FAIL %s (%0d failure(s) in all)", first_failure, error_count);
        $finish(0);
    endtask

    initial begin
        #(watchdog_ns);
        finish_run($sformatf("watchdog after %0.0f ns", watchdog_ns));
    end

    // ========================================================================
    // Case data
    // ========================================================================
    logic [31:0]  case_words [0:127];
    logic [31:0]  table_rows [0:127];
    logic [23:0]  node_ids [0:4095];
    logic [255:0] graph_mem [0:16383];
    logic [255:0] vector_mem [0:16383];
    logic [63:0]  query_mem [0:639];
    logic [63:0]  expected_mem [0:255];
    int           node_count;
    int           error_entries;
    logic [31:0]  graph_base;
    logic [31:0]  vector_base;
    logic [31:0]  entry_id;
    logic [31:0]  hop_limit;

    task automatic load_case();
        int base;
        $readmemh({case_dir, "/case.hex"}, case_words);
        $readmemh({case_dir, "/table.hex"}, table_rows);
        $readmemh({case_dir, "/ids.hex"}, node_ids);
        $readmemh({case_dir, "/graph.hex"}, graph_mem);
        $readmemh({case_dir, "/vectors.hex"}, vector_mem);
        $readmemh({case_dir, "/queries.hex"}, query_mem);
        $readmemh({case_dir, "/expected.hex"}, expected_mem);

        if ((^{case_words[0], case_words[4], table_rows[127]}) === 1'bx)
            finish_run({"cannot read case files in ", case_dir});
        node_count    = case_words[0];
        graph_base    = case_words[1];
        vector_base   = case_words[2];
        error_entries = case_words[4];
        if (query_index >= case_words[3])
            finish_run($sformatf("case has no query %0d", query_index));

        base      = 5 + error_entries + 4 * query_index;
        entry_id  = case_words[base];
        hop_limit = case_words[base + 1];
        if (case_words[base + 2] != 32 || case_words[base + 3] != 0)
            finish_run($sformatf("query %0d is not a good frame on table.hex", query_index));
    endtask

    // ========================================================================
    // Reset sequence
    // ========================================================================
    bit core_checked = 1'b0;
    bit ring_checked = 1'b0;

    initial begin
        void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
        repeat (core_reset_cycles)
            @(posedge clk);
        #(DRIVE_DELAY);

        // Ports that the core reset holds low
        if (query_ready !== 1'b0 || result_valid !== 1'b0 || axi_arvalid !== 1'b0 || axi_rready !== 1'b0)
            fail($sformatf("in core reset: query_ready %b result_valid %b axi_arvalid %b axi_rready %b, expected 0",
                           query_ready, result_valid, axi_arvalid, axi_rready));
        rst_n = 1'b1;

        repeat (SETTLE_CYCLES)
            @(posedge clk);
        core_checked = 1'b1;
    end

    initial begin
        void'($value$plusargs("ring_reset_cycles=%d", ring_reset_cycles));
        repeat (ring_reset_cycles)
            @(posedge ring_clk);
        #(DRIVE_DELAY);

        if (ring_out_valid !== 1'b0)
            fail($sformatf("in ring reset: ring_out_valid %b, expected 0", ring_out_valid));
        ring_rst_n = 1'b1;

        repeat (SETTLE_CYCLES)
            @(posedge ring_clk);
        ring_checked = 1'b1;
    end

    // ========================================================================
    // Control outputs
    // ========================================================================
    localparam int CONTROLS = 7;

    string control_names [CONTROLS] = '{"query_ready", "result_valid", "result_last", "axi_arvalid", "axi_rready",
                                        "ring_out_valid", "scan_out"};
    int    unknown_samples [CONTROLS];
    real   first_unknown [CONTROLS];
    real   last_unknown [CONTROLS];

    // Sampled on both edges of both clocks, before the edge's own updates.
    // Unknown bits are found by reduction XOR, because the $isunknown of
    // Icarus can return 1 for a known concatenation.
    always @(posedge clk or negedge clk or posedge ring_clk or negedge ring_clk) begin
        logic [CONTROLS-1:0] unknown;
        logic [CONTROLS-1:0] watched;
        unknown = {^scan_out, ^ring_out_valid, ^axi_rready, ^axi_arvalid, ^result_last, ^result_valid, ^query_ready};
        watched = {core_checked && ring_checked, ring_checked, {5{core_checked}}};
        for (int i = 0; i < CONTROLS; i++) begin
            if (watched[i] && unknown[i] === 1'bx) begin
                if (unknown_samples[i] == 0) begin
                    first_unknown[i] = $realtime;
                    fail($sformatf("%s unknown after reset", control_names[i]));
                end
                unknown_samples[i]++;
                last_unknown[i] = $realtime;
            end
        end
        if (core_checked && axi_arvalid === 1'b1 && (^{axi_arid, axi_araddr, axi_arlen}) === 1'bx)
            fail($sformatf("request fields unknown: axi_arid %h axi_araddr %h axi_arlen %h", axi_arid, axi_araddr,
                           axi_arlen));
    end

    function automatic void report_unknowns();
        for (int i = 0; i < CONTROLS; i++)
            if (unknown_samples[i] != 0)
                $display("reset_x: %s unknown in %0d samples from %0.3f to %0.3f ns", control_names[i],
                         unknown_samples[i], first_unknown[i], last_unknown[i]);
    endfunction

    // ========================================================================
    // Ring host
    // ========================================================================
    localparam logic [6:0] ADDRESS_CONTROL     = 7'h00;
    localparam logic [6:0] ADDRESS_GRAPH_BASE  = 7'h01;
    localparam logic [6:0] ADDRESS_VECTOR_BASE = 7'h02;
    localparam logic [6:0] ADDRESS_ENTRY_ID    = 7'h03;
    localparam logic [6:0] ADDRESS_HOP_LIMIT   = 7'h04;
    localparam logic [6:0] ADDRESS_TABLE_INDEX = 7'h05;
    localparam logic [6:0] ADDRESS_TABLE_DATA  = 7'h06;
    localparam logic [6:0] ADDRESS_STATUS      = 7'h07;

    localparam logic [7:0] CODE_OK             = 8'h01;
    localparam logic [7:0] CODE_BUSY           = 8'h02;
    localparam logic [7:0] CODE_REFUSED        = 8'h03;

    logic [55:0] reply_bytes;
    logic [55:0] collect_bytes = '0;
    int          collect_length = 0;
    int          reply_length = 0;
    event        reply_event;

    always @(posedge ring_clk) begin
        if (ring_out_valid === 1'b1) begin
            if (collect_length < 7)
                collect_bytes[8 * collect_length +: 8] = ring_out_data;
            collect_length++;
        end else if (collect_length != 0) begin
            reply_bytes = collect_bytes;
            reply_length = collect_length;
            collect_bytes = '0;
            collect_length = 0;
            -> reply_event;
        end
    end

    task automatic ring_transfer(input logic write, input logic [6:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output logic [7:0] status);
        logic [55:0] packet;
        bit          returned;

        packet = {8'h00, data, write, address, 8'h00};
        for (int i = 0; i < 7; i++) begin
            @(posedge ring_clk);
            #(DRIVE_DELAY);
            ring_in_valid = 1'b1;
            ring_in_data = packet[8 * i +: 8];
        end
        @(posedge ring_clk);
        #(DRIVE_DELAY);
        ring_in_valid = 1'b0;
        ring_in_data = 8'h00;

        returned = 1'b0;
        fork
            begin
                @(reply_event);
                returned = 1'b1;
            end
            repeat (40)
                @(posedge ring_clk);
        join_any
        disable fork;

        read_data = 'x;
        status = 'x;
        if (!returned) begin
            fail($sformatf("ring packet to address %h came back never", address));
        end else if (reply_length != 7 || reply_bytes[7:0] !== 8'hFF) begin
            fail($sformatf("ring packet to address %h came back as %h, length %0d", address, reply_bytes,
                           reply_length));
        end else begin
            read_data = reply_bytes[47:16];
            status = reply_bytes[55:48];
        end
    endtask

    // Retries a write that the core refuses while it leaves reset or is busy
    task automatic ring_write(input logic [6:0] address, input logic [31:0] data);
        logic [31:0] read_data;
        logic [7:0]  status;
        for (int attempt = 0; attempt < 100; attempt++) begin
            ring_transfer(1'b1, address, data, read_data, status);
            if (status === CODE_OK)
                return;
            if (status !== CODE_BUSY && status !== CODE_REFUSED) begin
                fail($sformatf("write of %h to address %h returned status %h", data, address, status));
                return;
            end
        end
        fail($sformatf("write of %h to address %h refused 100 times", data, address));
    endtask

    task automatic ring_read(input logic [6:0] address, output logic [31:0] read_data);
        logic [7:0] status;
        ring_transfer(1'b0, address, 32'h0, read_data, status);
        if (status !== CODE_OK)
            fail($sformatf("read of address %h returned status %h", address, status));
        else if ((^read_data) === 1'bx)
            fail($sformatf("read of address %h returned unknown data %h", address, read_data));
    endtask

    // ========================================================================
    // AXI memory
    // ========================================================================
    // Requests are served in order, each burst whole, after a fixed latency.
    logic [5:0]  request_ids[$];
    logic [39:0] request_addresses[$];
    longint      request_due[$];
    longint      core_cycle = 0;
    int          request_count = 0;

    always @(posedge clk)
        core_cycle <= core_cycle + 1;

    always @(posedge clk) begin
        if (axi_arvalid === 1'b1 && axi_arready) begin
            if (axi_arlen !== 8'd3 || axi_araddr[6:0] !== 7'd0)
                fail($sformatf("request arlen %h araddr %h", axi_arlen, axi_araddr));
            request_ids.push_back(axi_arid);
            request_addresses.push_back(axi_araddr);
            request_due.push_back(core_cycle + READ_LATENCY);
            request_count++;
        end
    end

    // Finds the node of an address, -1 when none, and the beat that errs
    task automatic decode(input logic [39:0] address, input logic [31:0] base, input bit list,
                          output bit in_region, output int index, output int error_beat);
        logic [39:0] offset;
        logic [23:0] node;
        offset = address - {base, 8'h00};
        in_region = (offset[39:31] == 0);
        node = offset[30:7];
        index = -1;
        error_beat = -1;
        if (in_region) begin
            for (int i = 0; i < node_count; i++)
                if (node_ids[i] == node)
                    index = i;
            for (int e = 0; e < error_entries; e++)
                if (case_words[5 + e][31] == list && case_words[5 + e][23:0] == node)
                    error_beat = node % 4;
        end
    endtask

    initial begin
        logic [5:0]  id;
        logic [39:0] address;
        int       index;
        int       error_beat;
        bit       list;
        bit       in_region;
        forever begin
            @(posedge clk);
            if (request_due.size() != 0 && request_due[0] <= core_cycle) begin
                id = request_ids.pop_front();
                address = request_addresses.pop_front();
                void'(request_due.pop_front());
                list = 1'b1;
                decode(address, graph_base, 1'b1, in_region, index, error_beat);
                if (!in_region) begin
                    list = 1'b0;
                    decode(address, vector_base, 1'b0, in_region, index, error_beat);
                end
                for (int beat = 0; beat < 4; beat++) begin
                    #(DRIVE_DELAY);
                    axi_rvalid = 1'b1;
                    axi_rid = id;
                    axi_rlast = (beat == 3);
                    axi_rdata = '0;
                    axi_rresp = 2'b10;
                    if (index >= 0) begin
                        axi_rdata = list ? graph_mem[4 * index + beat] : vector_mem[4 * index + beat];
                        axi_rresp = (beat == error_beat) ? 2'b10 : 2'b00;
                    end
                    @(posedge clk);
                    while (axi_rready !== 1'b1)
                        @(posedge clk);
                end
                #(DRIVE_DELAY);
                axi_rvalid = 1'b0;
                axi_rlast = 1'b0;
                axi_rdata = '0;
                axi_rresp = 2'b00;
            end
        end
    end

    // ========================================================================
    // Result stream
    // ========================================================================
    int     result_beats = 0;
    longint result_cycle = 0;

    always @(posedge clk) begin
        if (result_valid === 1'b1 && result_ready) begin
            if (result_beats >= 16) begin
                fail($sformatf("result beat %0d beyond the stream", result_beats + 1));
            end else begin
                if ((^result_data) === 1'bx)
                    fail($sformatf("result beat %0d data unknown: %h", result_beats + 1, result_data));
                else if (result_data !== expected_mem[16 * query_index + result_beats])
                    fail($sformatf("result beat %0d is %h, expected %h", result_beats + 1, result_data,
                                   expected_mem[16 * query_index + result_beats]));
                if (result_last !== (result_beats == 15))
                    fail($sformatf("result beat %0d has result_last %b", result_beats + 1, result_last));
            end
            result_beats++;
            result_cycle = core_cycle;
        end
    end

    // ========================================================================
    // Test sequence
    // ========================================================================
    initial begin
        logic [31:0] status_word;
        int          beat;
        longint      start_cycle;

        void'($value$plusargs("case_dir=%s", case_dir));
        void'($value$plusargs("query=%d", query_index));
        load_case();

        wait (core_checked && ring_checked);

        // Configuration and table
        ring_write(ADDRESS_GRAPH_BASE, graph_base);
        ring_write(ADDRESS_VECTOR_BASE, vector_base);
        ring_write(ADDRESS_ENTRY_ID, entry_id);
        ring_write(ADDRESS_HOP_LIMIT, hop_limit);
        ring_write(ADDRESS_TABLE_INDEX, 32'd0);
        for (int row = 0; row < 128; row++)
            ring_write(ADDRESS_TABLE_DATA, table_rows[row]);
        ring_write(ADDRESS_CONTROL, 32'd1);

        // The last row must be in the table before the load reads it
        status_word = 32'h8;
        for (int poll = 0; poll < 20 && status_word[3] !== 1'b0; poll++)
            ring_read(ADDRESS_STATUS, status_word);
        if (status_word !== 32'h0)
            fail($sformatf("STATUS %h before the query, expected 0", status_word));

        // Query frame
        beat = 0;
        @(posedge clk);
        start_cycle = core_cycle;
        #(DRIVE_DELAY);
        query_valid = 1'b1;
        query_data = query_mem[40 * query_index];
        query_last = 1'b0;
        while (beat < 32) begin
            @(posedge clk);
            if (query_ready === 1'b1) begin
                beat++;
                #(DRIVE_DELAY);
                query_valid = (beat < 32);
                query_data = (beat < 32) ? query_mem[40 * query_index + beat] : 64'h0;
                query_last = (beat == 31);
            end
            if (core_cycle - start_cycle > 2000)
                finish_run($sformatf("query frame stalled at beat %0d", beat));
        end

        // Results, then a few more cycles of checking
        while (result_beats < 16) begin
            @(posedge clk);
            if (core_cycle - start_cycle > 20000)
                finish_run($sformatf("%0d of 16 result beats after 20000 cycles", result_beats));
        end
        repeat (100)
            @(posedge clk);
        ring_read(ADDRESS_STATUS, status_word);
        if (status_word !== 32'h0001_0000)
            fail($sformatf("STATUS %h after the query, expected 00010000", status_word));

        $display("reset_x: query %0d of %s, %0d requests, results after %0d cycles", query_index, case_dir,
                 request_count, result_cycle - start_cycle);
        finish_run("");
    end

endmodule
