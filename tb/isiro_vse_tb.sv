// ============================================================================
// isiro_vse_tb.sv: self-checking top-level testbench of isiro_vse
// ============================================================================

`timescale 1ns/1ps

module isiro_vse_tb;

    // ========================================================================
    // Run options
    // ========================================================================
    string test_name = "search";
    string case_list = "basic";
    string order_name = "fifo";
    int    stall = 0;
    int    position = 0;
    int    seed = 1;
    int    latency = 24;
    int    random_latency = 0;
    int    timeout_us = 400;
    real   period_ns = 0.9375;
    real   ring_period_ns = 4.0;
    real   slow_ring_period_ns = 0.0;

    // A non-blocking assignment in a task runs as a blocking one here,
    // so resets are driven shortly after the edge instead.
    localparam real DRIVE_DELAY = 0.05;

    // ========================================================================
    // Clocks
    // ========================================================================
    logic clk = 1'b0;
    logic ring_clk = 1'b0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0);
            clk = ~clk;
        end
    end

    // Ring clock, offset from the core clock
    initial begin
        #(1.37);
        forever begin
            #(ring_period_ns / 2.0);
            ring_clk = ~ring_clk;
        end
    end

    longint unsigned cycle = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    // ========================================================================
    // Random numbers
    // ========================================================================
    logic [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

    function automatic logic [31:0] random32();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 7);
        random_state = random_state ^ (random_state << 17);
        return random_state[63:32] ^ random_state[31:0];
    endfunction

    function automatic int random_below(int limit);
        if (limit <= 1)
            return 0;
        return int'(random32() % limit);
    endfunction

    // ========================================================================
    // Device under test
    // ========================================================================
    logic         rst_n = 1'b0;
    logic         ring_rst_n = 1'b0;
    logic [5:0]   axi_arid;
    logic [39:0]  axi_araddr;
    logic [7:0]   axi_arlen;
    logic         axi_arvalid;
    logic         axi_arready;
    logic [5:0]   axi_rid;
    logic [255:0] axi_rdata;
    logic [1:0]   axi_rresp;
    logic         axi_rlast;
    logic         axi_rvalid;
    logic         axi_rready;
    logic [63:0]  query_data;
    logic         query_valid;
    logic         query_ready;
    logic         query_last;
    logic [63:0]  result_data;
    logic         result_valid;
    logic         result_ready;
    logic         result_last;
    logic [7:0]   ring_in_data;
    logic         ring_in_valid;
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
    // Failure reporting
    // ========================================================================
    int error_count = 0;
    int progress = 0;

    function automatic void fail(string message);
        error_count++;
        if (error_count <= 30)
            $display("BENCH FAIL [cycle %0d] %s", cycle, message);
        if (error_count == 30)
            $display("BENCH FAIL further failures not printed");
    endfunction

    // ========================================================================
    // Case data
    // ========================================================================
    string       case_name = "";
    int          node_count = 0;
    int          query_total = 0;
    int          error_entries = 0;
    logic [31:0] graph_base = '0;
    logic [31:0] vector_base = '0;
    logic [31:0] case_words [0:127];
    logic [31:0] table_rows [0:127];
    logic [31:0] table2_rows [0:127];
    logic [31:0] node_ids [0:4095];
    logic [255:0] graph_mem [0:16383];
    logic [255:0] vector_mem [0:16383];
    logic [63:0] query_mem [0:639];
    logic [63:0] expected_mem [0:255];
    int          id_index [int];
    bit          graph_error [int];
    bit          vector_error [int];
    int          query_entry [0:15];
    int          query_hop_limit [0:15];
    int          query_length [0:15];
    int          query_table [0:15];

    // Counts the data lines of a hex file and checks its generated header
    function automatic int count_lines(string path);
        int fd;
        int count;
        int first;
        string line;
        fd = $fopen(path, "r");
        if (fd == 0)
            return -1;
        count = 0;
        first = 1;
        while ($fgets(line, fd) != 0) begin
            int i;
            i = 0;
            while (i < line.len() && (line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == "\r"))
                i++;
            if (first != 0) begin
                if (line.substr(i, i + 14) != "// generated by") begin
                    $fclose(fd);
                    return -2;
                end
                first = 0;
            end
            if (i >= line.len())
                continue;
            if (line.substr(i, i + 1) == "//")
                continue;
            count++;
        end
        $fclose(fd);
        return count;
    endfunction

    function automatic void need_lines(string path, int expected);
        int found;
        found = count_lines(path);
        if (found == -1)
            fail($sformatf("case file %s cannot be opened", path));
        else if (found == -2)
            fail($sformatf("case file %s has no generated header", path));
        else if (found != expected)
            fail($sformatf("case file %s has %0d data lines, expected %0d", path, found, expected));
    endfunction

    // Stops the run at once: the process never resumes after $finish
    task automatic abort(string message);
        fail(message);
        $display("BENCH FAIL %0d failures", error_count);
        $finish;
        forever
            @(posedge clk);
    endtask

    task automatic load_case(string name);
        string folder;
        int words;
        int position_word;
        int errors_before;
        errors_before = error_count;
        folder = {"tests/cases/", name, "/"};
        case_name = name;
        foreach (case_words[i])
            case_words[i] = '0;
        if (count_lines({folder, "case.hex"}) < 5)
            abort($sformatf("case %s: case.hex missing, without header or short", name));
        $readmemh({folder, "case.hex"}, case_words);
        node_count = int'(case_words[0]);
        graph_base = case_words[1];
        vector_base = case_words[2];
        query_total = int'(case_words[3]);
        error_entries = int'(case_words[4]);
        if (node_count < 1 || node_count > 4096 || query_total < 1 || query_total > 16 || error_entries > 16)
            abort($sformatf("case %s: header out of range (N %0d, Q %0d, E %0d)", name, node_count, query_total,
                            error_entries));
        words = 5 + error_entries + 4 * query_total;
        need_lines({folder, "case.hex"}, words);
        need_lines({folder, "table.hex"}, 128);
        need_lines({folder, "table2.hex"}, 128);
        need_lines({folder, "ids.hex"}, node_count);
        need_lines({folder, "graph.hex"}, 4 * node_count);
        need_lines({folder, "vectors.hex"}, 4 * node_count);
        need_lines({folder, "queries.hex"}, 40 * query_total);
        need_lines({folder, "expected.hex"}, 16 * query_total);
        if (error_count != errors_before)
            abort($sformatf("cannot run case %s", name));

        $readmemh({folder, "table.hex"}, table_rows);
        $readmemh({folder, "table2.hex"}, table2_rows);
        $readmemh({folder, "ids.hex"}, node_ids, 0, node_count - 1);
        $readmemh({folder, "graph.hex"}, graph_mem, 0, 4 * node_count - 1);
        $readmemh({folder, "vectors.hex"}, vector_mem, 0, 4 * node_count - 1);
        $readmemh({folder, "queries.hex"}, query_mem, 0, 40 * query_total - 1);
        $readmemh({folder, "expected.hex"}, expected_mem, 0, 16 * query_total - 1);

        id_index.delete();
        graph_error.delete();
        vector_error.delete();
        for (int i = 0; i < node_count; i++) begin
            if (id_index.exists(int'(node_ids[i][23:0])))
                fail($sformatf("case %s: node ID %h listed twice", name, node_ids[i][23:0]));
            id_index[int'(node_ids[i][23:0])] = i;
        end
        for (int i = 0; i < error_entries; i++) begin
            if (case_words[5 + i][31])
                graph_error[int'(case_words[5 + i][23:0])] = 1;
            else
                vector_error[int'(case_words[5 + i][23:0])] = 1;
        end
        position_word = 5 + error_entries;
        for (int q = 0; q < query_total; q++) begin
            query_entry[q] = int'(case_words[position_word + 4 * q][23:0]);
            query_hop_limit[q] = int'(case_words[position_word + 4 * q + 1][15:0]);
            query_length[q] = int'(case_words[position_word + 4 * q + 2]);
            query_table[q] = int'(case_words[position_word + 4 * q + 3]);
            if (query_length[q] > 40)
                fail($sformatf("case %s: query %0d length %0d", name, q, query_length[q]));
        end
        $display("case %s: %0d nodes, %0d queries, %0d error entries, graph base %h, vector base %h", name,
                 node_count, query_total, error_entries, graph_base, vector_base);
    endtask

    function automatic int frame_beats(int q);
        return (query_length[q] == 0) ? 40 : query_length[q];
    endfunction

    // ========================================================================
    // Core reset and partner reset
    // ========================================================================
    // The bench mirrors the two-flop reset synchronizer to know when the
    // engine itself is in reset. Partners follow rst_n at once.
    logic core_sync1 = 1'b0;
    logic core_sync2 = 1'b0;
    logic engine_reset_previous = 1'b1;
    int   reset_guard = 8;
    int   reset_edges = 0;

    // Outputs are judged only once the first reset has reached the engine
    always @(posedge clk) begin
        logic engine_reset;
        engine_reset = ~core_sync2;
        if (!rst_n && reset_edges < 4)
            reset_edges <= reset_edges + 1;
        if (engine_reset && engine_reset_previous && reset_edges >= 4) begin
            if (query_ready)
                fail("query_ready high while the core is in reset");
            if (result_valid)
                fail("result_valid high while the core is in reset");
            if (axi_arvalid)
                fail("axi_arvalid high while the core is in reset");
            if (axi_rready)
                fail("axi_rready high while the core is in reset");
        end
        if (!engine_reset && !engine_reset_previous && reset_edges >= 4 && !axi_rready)
            fail("axi_rready low while the core is out of reset");
        engine_reset_previous <= engine_reset;
        core_sync1 <= rst_n;
        core_sync2 <= core_sync1;
        if (!rst_n)
            reset_guard <= 6;
        else if (reset_guard != 0)
            reset_guard <= reset_guard - 1;
    end

    // ========================================================================
    // Pass-through bus
    // ========================================================================
    logic [287:0] pass_history [0:4];
    bit           pass_match [0:4] = '{default: 1'b1};
    int           pass_samples = 0;
    bit           pass_failed = 0;

    always @(posedge clk) begin
        logic [287:0] next_value;
        for (int d = 4; d > 0; d--)
            pass_history[d] = pass_history[d - 1];
        pass_history[0] = pass_in;
        if (pass_samples >= 5) begin
            for (int d = 0; d < 5; d++)
                if (pass_out !== pass_history[d])
                    pass_match[d] = 1'b0;
            if (pass_out !== pass_history[2] && !pass_failed) begin
                pass_failed = 1;
                fail("pass_out is not pass_in of two cycles before");
            end
        end
        pass_samples++;
        for (int i = 0; i < 9; i++)
            next_value[32 * i +: 32] = random32();
        pass_in <= next_value;
    end

    function automatic int passthrough_latency();
        for (int d = 0; d < 5; d++)
            if (pass_match[d])
                return d;
        return -1;
    endfunction

    // ========================================================================
    // Query stream driver
    // ========================================================================
    int          frame_queue [$];
    longint      frame_start_cycle [$];
    bit          drive_active = 0;
    int          drive_query = 0;
    int          drive_beat = 0;
    int          drive_length = 0;
    logic        drive_valid = 1'b0;
    logic [63:0] drive_data = '0;
    logic        drive_last = 1'b0;
    int          frame_gap_max = 0;
    int          frames_finished = 0;
    int          frame_beats_accepted = 0;
    int          frame_first_beats = 0;
    int          stream_queue [$];
    int          searches_closed = 0;
    longint      last_beat_cycle = 0;

    assign query_valid = drive_valid & rst_n;
    assign query_data = drive_data;
    assign query_last = drive_last;

    always @(posedge clk) begin
        bit present;
        if (!rst_n) begin
            drive_active = 0;
            frame_queue.delete();
            frame_start_cycle.delete();
            drive_valid <= 1'b0;
        end else begin
            present = 0;
            if (query_valid && query_ready) begin
                progress++;
                if (drive_beat != 0 && longint'(cycle) - last_beat_cycle < 4)
                    fail($sformatf("query beats accepted %0d cycles apart", longint'(cycle) - last_beat_cycle));
                last_beat_cycle = longint'(cycle);
                drive_beat++;
                frame_beats_accepted = drive_beat;
                // Every frame queued before this one has finished its search
                if (drive_beat == 1) begin
                    frame_first_beats++;
                    searches_closed = stream_queue.size();
                end
                if (drive_beat == drive_length) begin
                    drive_active = 0;
                    stream_queue.push_back(drive_query);
                    frames_finished++;
                end
            end else if (query_valid) begin
                present = 1;
            end
            if (!drive_active && frame_queue.size() != 0 && frame_start_cycle[0] <= longint'(cycle)) begin
                drive_active = 1;
                drive_query = frame_queue.pop_front();
                void'(frame_start_cycle.pop_front());
                drive_beat = 0;
                frame_beats_accepted = 0;
                drive_length = frame_beats(drive_query);
                present = 1;
            end else if (drive_active && !present) begin
                present = (frame_gap_max == 0) || (random_below(frame_gap_max + 1) == 0);
            end
            if (drive_active && present) begin
                drive_valid <= 1'b1;
                drive_data <= query_mem[40 * drive_query + drive_beat];
                drive_last <= (drive_beat == drive_length - 1);
            end else begin
                drive_valid <= 1'b0;
                drive_data <= {2{random32()}};
                drive_last <= random32() >= 32'h8000_0000;
            end
        end
    end

    // ========================================================================
    // Result stream checker
    // ========================================================================
    int          result_beat = 0;
    int          streams_finished = 0;
    int          streams_since_core_reset = 0;
    int          result_ready_percent = 100;
    logic        ready_drive = 1'b0;
    logic        result_valid_previous = 1'b0;
    logic        result_taken_previous = 1'b0;
    logic [63:0] result_data_previous = '0;
    logic        result_last_previous = 1'b0;
    int          result_beat_total = 0;

    assign result_ready = ready_drive & rst_n;

    always @(posedge clk) begin
        logic [63:0] expected;
        int q;
        if (!rst_n) begin
            result_beat = 0;
            stream_queue.delete();
            searches_closed = 0;
            streams_since_core_reset = 0;
            ready_drive <= 1'b0;
            result_valid_previous <= 1'b0;
        end else begin
            if (result_valid_previous && !result_taken_previous && reset_guard == 0) begin
                if (!result_valid)
                    fail("result_valid fell before the beat was accepted");
                else if (result_data !== result_data_previous || result_last !== result_last_previous)
                    fail("result_data or result_last changed while result_valid waited for result_ready");
            end
            if (result_valid && result_ready) begin
                progress++;
                result_beat_total++;
                if (stream_queue.size() == 0) begin
                    fail($sformatf("result beat %0d with no frame loaded: %h", result_beat, result_data));
                end else begin
                    q = stream_queue[0];
                    expected = expected_mem[16 * q + result_beat];
                    if (result_data !== expected)
                        fail($sformatf("case %s query %0d result beat %0d: got %h expected %h", case_name, q,
                                       result_beat, result_data, expected));
                    if (result_last !== (result_beat == 15))
                        fail($sformatf("case %s query %0d result beat %0d: result_last %b", case_name, q,
                                       result_beat, result_last));
                end
                result_beat++;
                if (result_beat == 16) begin
                    result_beat = 0;
                    if (stream_queue.size() != 0)
                        void'(stream_queue.pop_front());
                    if (searches_closed > 0)
                        searches_closed--;
                    streams_finished++;
                    streams_since_core_reset++;
                    search_boundary();
                end
            end
            result_valid_previous <= result_valid;
            result_taken_previous <= result_valid && result_ready;
            result_data_previous <= result_data;
            result_last_previous <= result_last;
            ready_drive <= (result_ready_percent >= 100) || (random_below(100) < result_ready_percent);
        end
    end

    // ========================================================================
    // AXI read slave
    // ========================================================================
    typedef enum int {ORDER_FIFO, ORDER_SHUFFLE, ORDER_INTERLEAVE} order_t;

    order_t       return_order = ORDER_FIFO;
    int           arready_percent = 100;
    int           rvalid_percent = 100;
    logic         arready_drive = 1'b0;
    logic         rvalid_drive = 1'b0;
    logic [5:0]   rid_drive = '0;
    logic [255:0] rdata_drive = '0;
    logic [1:0]   rresp_drive = '0;
    logic         rlast_drive = 1'b0;

    assign axi_arready = arready_drive & rst_n;
    assign axi_rvalid = rvalid_drive & rst_n;
    assign axi_rid = rid_drive;
    assign axi_rdata = rdata_drive;
    assign axi_rresp = rresp_drive;
    assign axi_rlast = rlast_drive;

    bit           out_valid [0:32] = '{default: 1'b0};
    logic [39:0]  out_address [0:32];
    int           out_index [0:32];
    logic [23:0]  out_node [0:32];
    bit           out_graph [0:32];
    longint       out_due [0:32];
    int           out_beat [0:32];
    bit           out_error_seen [0:32];
    int           accept_order [$];
    int           current_burst = -1;
    int           round_robin = 0;
    int           vectors_outstanding = 0;

    // Search tracking
    bit           expect_entry = 1;
    int           next_vector_id = 0;
    int           list_requests = 0;
    longint       last_list_cycle = -1;
    int           hop_vector_count = 0;
    int           requests_total = 0;
    int           beats_total = 0;

    // Hop statistics: mode 0 whole bursts, 1 interleaved
    int           hop_mode = 0;
    bit           hop_measure = 0;
    real          hop_time [$];
    real          hop_vectors [$];
    int           hop_kind [$];
    int           hop_run [$];
    bit           hop_front [$];
    int           run_number = 0;

    // A hop is in front layout when its k-th vector request names word k of
    // its list, for every request. Its returns then bound its time.
    int           list_index = -1;
    bit           front_layout = 0;

    logic         arvalid_previous = 1'b0;
    logic         artaken_previous = 1'b0;
    logic [5:0]   arid_previous = '0;
    logic [39:0]  araddr_previous = '0;
    logic [7:0]   arlen_previous = '0;

    function automatic void search_boundary();
        expect_entry = 1;
        next_vector_id = 0;
        list_requests = 0;
        last_list_cycle = -1;
        hop_vector_count = 0;
    endfunction

    function automatic logic [31:0] list_word(int index, int position);
        return graph_mem[4 * index + position / 8][32 * (position % 8) +: 32];
    endfunction

    function automatic logic [39:0] region_offset(logic [39:0] address, logic [31:0] base);
        return address - {base, 8'h00};
    endfunction

    // Decodes an address as the case memory does: graph region first
    function automatic void decode(input logic [39:0] address, output bit is_graph, output bit found,
                                   output logic [23:0] node, output int index);
        logic [39:0] offset;
        is_graph = 0;
        found = 0;
        node = '0;
        index = -1;
        offset = region_offset(address, graph_base);
        if (offset < 40'h00_8000_0000 && offset[6:0] == 0) begin
            is_graph = 1;
            found = 1;
        end else begin
            offset = region_offset(address, vector_base);
            if (offset < 40'h00_8000_0000 && offset[6:0] == 0)
                found = 1;
        end
        if (found) begin
            node = offset[30:7];
            if (id_index.exists(int'(node)))
                index = id_index[int'(node)];
        end
    endfunction

    function automatic void accept_request(logic [5:0] id, logic [39:0] address, logic [7:0] length);
        bit is_graph;
        bit found;
        logic [23:0] node;
        int index;
        int q;
        requests_total++;
        progress++;
        if (length != 8'd3)
            fail($sformatf("axi_arlen %0d, expected 3", length));
        if (address[6:0] != 0)
            fail($sformatf("axi_araddr %h not 128-byte aligned", address));
        if (id > 32) begin
            fail($sformatf("axi_arid %0d out of range", id));
            return;
        end
        if (out_valid[id]) begin
            fail($sformatf("axi_arid %0d requested again while outstanding", id));
            return;
        end
        decode(address, is_graph, found, node, index);
        if (!found)
            fail($sformatf("axi_araddr %h lies in neither region", address));
        else if (is_graph != (id == 32))
            fail($sformatf("axi_arid %0d with address %h in the %s region", id, address,
                           is_graph ? "graph" : "vector"));

        if (searches_closed > 0)
            fail($sformatf("AXI request %0d:%h after the next frame's first beat was accepted", id, address));
        if (result_beat != 0 || result_valid)
            fail($sformatf("AXI request %0d:%h while a result stream runs", id, address));
        if (stream_queue.size() == 0) begin
            fail($sformatf("AXI request %0d:%h with no frame loaded", id, address));
            q = 0;
        end else begin
            q = stream_queue[0];
            if (frame_beats(q) != 32 || query_length[q] != 32)
                fail($sformatf("AXI request %0d:%h for rejected frame %0d", id, address, q));
        end

        // Request order of a search
        if (expect_entry) begin
            if (id != 0 || address != {vector_base, 8'h00} + {9'd0, query_entry[q][23:0], 7'd0})
                fail($sformatf("first request of query %0d is %0d:%h, expected the entry %h", q, id, address,
                               query_entry[q]));
            expect_entry = 0;
            next_vector_id = 1;
        end else if (id == 32) begin
            list_requests++;
            if (list_requests > query_hop_limit[q])
                fail($sformatf("query %0d: neighbor list %0d beyond hop limit %0d", q, list_requests,
                               query_hop_limit[q]));
            for (int i = 0; i < 32; i++)
                if (out_valid[i] && !out_error_seen[i])
                    fail($sformatf("neighbor list requested while vector %0d is still outstanding", i));
            if (last_list_cycle >= 0 && hop_measure) begin
                hop_time.push_back(real'(longint'(cycle) - last_list_cycle));
                hop_vectors.push_back(real'(hop_vector_count));
                hop_kind.push_back(hop_mode);
                hop_run.push_back(run_number);
                hop_front.push_back(front_layout);
            end
            last_list_cycle = longint'(cycle);
            hop_vector_count = 0;
            next_vector_id = 0;
            list_index = found ? index : -1;
            front_layout = (list_index >= 0);
        end else begin
            if (id != next_vector_id)
                fail($sformatf("vector request with ID %0d, expected %0d", id, next_vector_id));
            next_vector_id = id + 1;
            if (front_layout && (hop_vector_count >= 32 || !list_word(list_index, hop_vector_count)[31]
                                 || list_word(list_index, hop_vector_count)[23:0] != node))
                front_layout = 0;
            hop_vector_count++;
        end

        out_valid[id] = 1;
        out_address[id] = address;
        out_index[id] = found ? index : -1;
        out_node[id] = node;
        out_graph[id] = is_graph;
        out_due[id] = longint'(cycle) + (random_latency != 0 ? 2 + random_below(2 * latency) : latency);
        out_beat[id] = 0;
        out_error_seen[id] = 0;
        accept_order.push_back(id);
        if (id != 32)
            vectors_outstanding++;
        if (vectors_outstanding > 32)
            fail("more than 32 vectors outstanding");
    endfunction

    function automatic bit eligible(int id);
        return out_valid[id] && out_due[id] <= longint'(cycle);
    endfunction

    function automatic int choose_burst();
        int candidates [$];
        if (return_order == ORDER_FIFO) begin
            if (current_burst >= 0)
                return current_burst;
            if (accept_order.size() != 0 && eligible(accept_order[0]))
                return accept_order[0];
            return -1;
        end
        if (return_order == ORDER_SHUFFLE) begin
            if (current_burst >= 0)
                return current_burst;
            foreach (accept_order[i])
                if (eligible(accept_order[i]))
                    candidates.push_back(accept_order[i]);
            if (candidates.size() == 0)
                return -1;
            return candidates[random_below(candidates.size())];
        end
        for (int step = 1; step <= 33; step++) begin
            int id;
            id = (round_robin + step) % 33;
            if (eligible(id)) begin
                round_robin = id;
                return id;
            end
        end
        return -1;
    endfunction

    function automatic void beat_content(input int id, output logic [255:0] data, output logic [1:0] response);
        int index;
        int node;
        int beat;
        index = out_index[id];
        node = int'(out_node[id]);
        beat = out_beat[id];
        response = 2'b00;
        if (index < 0) begin
            data = {8{random32()}};
            response = 2'b10;
        end else begin
            data = out_graph[id] ? graph_mem[4 * index + beat] : vector_mem[4 * index + beat];
            if (out_graph[id] && graph_error.exists(node) && beat == node % 4)
                response = 2'b10;
            if (!out_graph[id] && vector_error.exists(node) && beat == node % 4)
                response = 2'b10;
        end
    endfunction

    always @(posedge clk) begin
        bit holding;
        int id;
        logic [255:0] data;
        logic [1:0] response;
        if (!rst_n) begin
            foreach (out_valid[i])
                out_valid[i] = 0;
            accept_order.delete();
            current_burst = -1;
            vectors_outstanding = 0;
            rvalid_drive <= 1'b0;
            arready_drive <= 1'b0;
            arvalid_previous <= 1'b0;
            search_boundary();
        end else begin
            // AR channel rules
            if (arvalid_previous && !artaken_previous && reset_guard == 0) begin
                if (!axi_arvalid)
                    fail("axi_arvalid fell before axi_arready");
                else if (axi_arid !== arid_previous || axi_araddr !== araddr_previous || axi_arlen !== arlen_previous)
                    fail("AR request changed while waiting for axi_arready");
            end
            arvalid_previous <= axi_arvalid;
            artaken_previous <= axi_arvalid && axi_arready;
            arid_previous <= axi_arid;
            araddr_previous <= axi_araddr;
            arlen_previous <= axi_arlen;

            // R beat completion
            holding = 0;
            if (axi_rvalid) begin
                if (axi_rready) begin
                    id = int'(rid_drive);
                    beats_total++;
                    progress++;
                    if (rresp_drive[1])
                        out_error_seen[id] = 1;
                    out_beat[id]++;
                    if (out_beat[id] == 4) begin
                        out_valid[id] = 0;
                        foreach (accept_order[i])
                            if (accept_order[i] == id) begin
                                accept_order.delete(i);
                                break;
                            end
                        if (id != 32)
                            vectors_outstanding--;
                        current_burst = -1;
                    end else if (return_order != ORDER_INTERLEAVE) begin
                        current_burst = id;
                    end
                end else begin
                    holding = 1;
                end
            end

            // AR acceptance
            if (axi_arvalid && axi_arready)
                accept_request(axi_arid, axi_araddr, axi_arlen);

            // Next R beat
            if (!holding) begin
                id = -1;
                if (rvalid_percent >= 100 || random_below(100) < rvalid_percent)
                    id = choose_burst();
                if (id >= 0) begin
                    beat_content(id, data, response);
                    rvalid_drive <= 1'b1;
                    rid_drive <= 6'(id);
                    rdata_drive <= data;
                    rresp_drive <= response;
                    rlast_drive <= (out_beat[id] == 3);
                end else begin
                    rvalid_drive <= 1'b0;
                    rid_drive <= 6'(random_below(64));
                    rdata_drive <= {8{random32()}};
                    rresp_drive <= 2'(random_below(4));
                    rlast_drive <= random32() >= 32'h8000_0000;
                end
            end
            arready_drive <= (arready_percent >= 100) || (random_below(100) < arready_percent);
        end
    end

    // ========================================================================
    // Register ring
    // ========================================================================
    localparam int RING_NODES = 8;

    logic [7:0] host_out_data;
    logic       host_out_valid;
    logic [7:0] host_in_data;
    logic       host_in_valid;
    logic [7:0] model_out_data [0:6] = '{default: 8'h00};
    logic       model_out_valid [0:6] = '{default: 1'b0};
    int         model_count [0:6] = '{default: 0};
    bit         model_target [0:6] = '{default: 1'b0};
    logic [7:0] model_command [0:6] = '{default: 8'h00};
    logic [31:0] model_data [0:6] = '{default: 32'h0};
    logic [31:0] model_registers [0:6][0:7];
    logic [31:0] model_expected [0:6][0:7];

    ring_host #(.NODES(RING_NODES)) u_host (
        .ring_clk       (ring_clk),
        .host_out_data  (host_out_data),
        .host_out_valid (host_out_valid),
        .host_in_data   (host_in_data),
        .host_in_valid  (host_in_valid)
    );

    assign ring_in_data = (position == 0) ? host_out_data : model_out_data[position - 1];
    assign ring_in_valid = (position == 0) ? host_out_valid : model_out_valid[position - 1];
    assign host_in_data = (position == 7) ? ring_out_data : model_out_data[6];
    assign host_in_valid = (position == 7) ? ring_out_valid : model_out_valid[6];

    initial begin
        for (int m = 0; m < 7; m++)
            for (int a = 0; a < 8; a++) begin
                model_registers[m][a] = 32'h0;
                model_expected[m][a] = 32'h0;
            end
    end

    // The other seven engines, each a behavioural ring node
    always @(posedge ring_clk) begin
        logic [7:0] in_data [0:6];
        logic       in_valid [0:6];
        for (int m = 0; m < 7; m++) begin
            if (m == position) begin
                in_data[m] = ring_out_data;
                in_valid[m] = ring_out_valid;
            end else if (m == 0) begin
                in_data[m] = host_out_data;
                in_valid[m] = host_out_valid;
            end else begin
                in_data[m] = model_out_data[m - 1];
                in_valid[m] = model_out_valid[m - 1];
            end
        end
        for (int m = 0; m < 7; m++) begin
            logic [7:0] out;
            int address;
            if (!in_valid[m]) begin
                model_out_valid[m] <= 1'b0;
                model_out_data[m] <= 8'h00;
                model_count[m] = 0;
            end else begin
                out = in_data[m];
                address = int'(model_command[m][6:0]);
                case (model_count[m])
                    0: begin
                        model_target[m] = (in_data[m] == 8'h00);
                        if (in_data[m] == 8'h00 || in_data[m] == 8'hFF)
                            out = 8'hFF;
                        else
                            out = in_data[m] - 8'd1;
                    end
                    1: model_command[m] = in_data[m];
                    2, 3, 4, 5: begin
                        model_data[m][8 * (model_count[m] - 2) +: 8] = in_data[m];
                        if (model_target[m] && !model_command[m][7])
                            out = (address < 8) ? model_registers[m][address][8 * (model_count[m] - 2) +: 8] : 8'h00;
                    end
                    6: begin
                        if (model_target[m]) begin
                            if (address < 8) begin
                                if (model_command[m][7])
                                    model_registers[m][address] = model_data[m];
                                out = 8'h01;
                            end else begin
                                out = 8'h04;
                            end
                        end
                    end
                    default: ;
                endcase
                model_out_valid[m] <= 1'b1;
                model_out_data[m] <= out;
                model_count[m]++;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Ring access with framing checks
    // ------------------------------------------------------------------------
    // Status 0xEE marks a packet that did not come back whole.
    int ring_packets = 0;

    function automatic int model_at(int ring_position);
        return (ring_position < position) ? ring_position : ring_position - 1;
    endfunction

    task automatic ring_access(input int hop, input bit write, input int address, input logic [31:0] data,
                               output logic [31:0] read_data, output logic [7:0] status);
        logic [55:0] reply;
        int length;
        int delay;
        logic [7:0] command;
        logic [7:0] expected_hop;
        command = {write, 7'(address)};
        u_host.transfer(8'(hop), command, data, reply, length, delay);
        ring_packets++;
        progress++;
        read_data = reply[47:16];
        status = reply[55:48];
        if (length != 7) begin
            fail($sformatf("ring packet hop %0d command %h came back with %0d bytes", hop, command, length));
            status = 8'hEE;
            return;
        end
        if (delay != RING_NODES + 1)
            fail($sformatf("ring packet hop %0d came back after %0d cycles, expected %0d", hop, delay,
                           RING_NODES + 1));
        expected_hop = (hop < RING_NODES || hop == 255) ? 8'hFF : 8'(hop - RING_NODES);
        if (reply[7:0] != expected_hop)
            fail($sformatf("ring packet hop %0d came back with hop %h, expected %h", hop, reply[7:0],
                           expected_hop));
        if (reply[15:8] != command)
            fail($sformatf("ring packet hop %0d command %h came back as %h", hop, command, reply[15:8]));
        if ((write || hop >= RING_NODES) && reply[47:16] != data)
            fail($sformatf("ring packet hop %0d command %h data %h came back as %h", hop, command, data,
                           reply[47:16]));
        if (hop >= RING_NODES && status != 8'h00)
            fail($sformatf("ring packet hop %0d reached no target but has status %h", hop, status));
        if (u_host.errors != 0) begin
            fail("ring host saw unexpected frames");
            u_host.errors = 0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Engine registers
    // ------------------------------------------------------------------------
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

    logic [31:0] register_mask [0:7] = '{32'h1, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h00FF_FFFF, 32'h0000_FFFF,
                                         32'h0000_007F, 32'hFFFF_FFFF, 32'hFFFF_000F};
    logic [31:0] register_reset [0:7] = '{32'h0, 32'h0, 32'h0, 32'h0, 32'h40, 32'h0, 32'h0, 32'hA};
    logic [31:0] dut_registers [0:7] = '{32'h0, 32'h0, 32'h0, 32'h0, 32'h40, 32'h0, 32'h0, 32'hA};
    int          busy_retries = 0;

    task automatic dut_write(input int address, input logic [31:0] data, input logic [7:0] expected_status);
        logic [31:0] read_data;
        logic [7:0] status;
        ring_access(position, 1, address, data, read_data, status);
        if (status != expected_status)
            fail($sformatf("write of %h to register %0d: status %h, expected %h", data, address, status,
                           expected_status));
        if (status == STATUS_OK && address < 7)
            dut_registers[address] = data & register_mask[address];
    endtask

    task automatic dut_read(input int address, output logic [31:0] data);
        logic [7:0] status;
        ring_access(position, 0, address, 32'h0, data, status);
        if (address < 8 && status != STATUS_OK)
            fail($sformatf("read of register %0d: status %h", address, status));
        if (address >= 8 && status != STATUS_BAD_ADDRESS)
            fail($sformatf("read of address %h: status %h, expected BAD_ADDRESS", address, status));
        if (address >= 8 && data != 32'h0)
            fail($sformatf("read of address %h returned %h, expected 0", address, data));
    endtask

    task automatic dut_check(input int address);
        logic [31:0] data;
        dut_read(address, data);
        if (data != dut_registers[address])
            fail($sformatf("register %0d reads %h, expected %h", address, data, dut_registers[address]));
    endtask

    // Writes the table row at TABLE_INDEX, retrying while the engine is busy
    task automatic table_write(input logic [31:0] data, input int gap_max);
        logic [31:0] read_data;
        logic [7:0] status;
        int tries;
        tries = 0;
        forever begin
            ring_access(position, 1, TABLE_DATA, data, read_data, status);
            if (status == STATUS_OK)
                break;
            if (status != STATUS_BUSY) begin
                fail($sformatf("TABLE_DATA write status %h", status));
                break;
            end
            busy_retries++;
            tries++;
            if (tries > 2000) begin
                fail("TABLE_DATA write stays BUSY");
                break;
            end
            repeat (random_below(gap_max + 1)) @(posedge ring_clk);
        end
        dut_registers[TABLE_DATA] = data;
        dut_registers[TABLE_INDEX] = (dut_registers[TABLE_INDEX] + 1) & 32'h7F;
    endtask

    task automatic write_table(input bit second, input int gap_max);
        dut_write(TABLE_INDEX, 32'h0, STATUS_OK);
        for (int row = 0; row < 128; row++) begin
            repeat (random_below(gap_max + 1)) @(posedge ring_clk);
            table_write(second ? table2_rows[row] : table_rows[row], gap_max);
        end
    endtask

    // Reads STATUS until its mirror settles on the expected value
    task automatic expect_status(input logic [31:0] expected, input logic [31:0] mask, input string when);
        logic [31:0] data;
        for (int i = 0; i < 8; i++) begin
            dut_read(STATUS, data);
            if ((data & mask) == (expected & mask))
                return;
        end
        fail($sformatf("STATUS %h %s, expected %h under mask %h", data, when, expected, mask));
    endtask

    // TABLE_INDEX advances only once the posted write reaches the core
    task automatic dut_check_settled(input int address);
        logic [31:0] data;
        for (int i = 0; i < 6; i++) begin
            dut_read(address, data);
            if (data == dut_registers[address])
                return;
        end
        fail($sformatf("register %0d reads %h, expected %h", address, data, dut_registers[address]));
    endtask

    // ========================================================================
    // Search sequencing
    // ========================================================================
    bit table2_loaded = 0;

    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic configure_case(bit with_table);
        dut_write(CONTROL, 32'h1, STATUS_OK);
        dut_write(GRAPH_BASE, graph_base, STATUS_OK);
        dut_write(VECTOR_BASE, vector_base, STATUS_OK);
        if (with_table) begin
            write_table(0, stall ? 3 : 0);
            table2_loaded = 0;
        end
    endtask

    task automatic configure_query(int q);
        dut_write(ENTRY_ID, 32'(query_entry[q]), STATUS_OK);
        dut_write(HOP_LIMIT, 32'(query_hop_limit[q]), STATUS_OK);
    endtask

    task automatic queue_frame(int q, longint start);
        frame_queue.push_back(q);
        frame_start_cycle.push_back(start);
    endtask

    task automatic wait_frames(int count);
        wait (frames_finished >= count);
    endtask

    task automatic wait_streams(int count);
        wait (streams_finished >= count);
    endtask

    // Runs every query of the loaded case in order. With table_race the
    // second table is written while the frame before its first use loads.
    task automatic run_queries(input bit table_race);
        int base_frames;
        int base_streams;
        base_frames = frames_finished;
        base_streams = streams_finished;
        for (int q = 0; q < query_total; q++) begin
            int first_beats;
            if (query_table[q] == 1 && !table2_loaded) begin
                write_table(1, stall ? 3 : 0);
                table2_loaded = 1;
            end
            configure_query(q);
            first_beats = frame_first_beats;
            queue_frame(q, 0);
            if (table_race && q + 1 < query_total && query_table[q] == 0 && query_table[q + 1] == 1
                && !table2_loaded) begin
                wait (frame_first_beats != first_beats);
                write_table(1, 12);
                table2_loaded = 1;
            end
            wait_frames(base_frames + q + 1);
        end
        wait_streams(base_streams + query_total);
    endtask

    // ========================================================================
    // Watchdog
    // ========================================================================
    initial begin
        int last_progress;
        int idle_cycles;
        bit expired;
        void'($value$plusargs("timeout_us=%d", timeout_us));
        last_progress = 0;
        idle_cycles = 0;
        expired = 0;
        while (!expired) begin
            repeat (1000) @(posedge clk);
            if (progress == last_progress)
                idle_cycles += 1000;
            else
                idle_cycles = 0;
            last_progress = progress;
            if (idle_cycles >= 60000) begin
                $display("BENCH FAIL watchdog: no transfer for %0d cycles (frames %0d, streams %0d, requests %0d)",
                         idle_cycles, frames_finished, streams_finished, requests_total);
                expired = 1;
            end else if ($realtime >= real'(timeout_us) * 1000.0) begin
                $display("BENCH FAIL watchdog: run exceeded %0d us (frames %0d, streams %0d, requests %0d)",
                         timeout_us, frames_finished, streams_finished, requests_total);
                expired = 1;
            end
        end
        $finish;
    end

    // ========================================================================
    // Reset helpers
    // ========================================================================
    // Called at a clk edge, so that rst_n never moves on an edge
    task automatic core_reset_assert();
        #(DRIVE_DELAY);
        rst_n = 1'b0;
    endtask

    // Releases the core reset and presents frame q in the first cycle after
    // the engine leaves reset, which is two edges after rst_n rises.
    task automatic core_reset_release(int q);
        longint release_cycle;
        wait_cycles(4);
        @(posedge clk);
        release_cycle = longint'(cycle);
        #(DRIVE_DELAY);
        rst_n = 1'b1;
        @(posedge clk);
        queue_frame(q, release_cycle + 2);
    endtask

    task automatic initial_reset();
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        repeat (8) @(posedge ring_clk);
        @(posedge clk);
        #(DRIVE_DELAY);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        repeat (6) @(posedge ring_clk);
        u_host.frames.delete();
        for (int a = 0; a < 8; a++)
            dut_registers[a] = register_reset[a];
    endtask

    // ========================================================================
    // Tests
    // ========================================================================
    string case_names [$];

    function automatic void split_cases();
        string part;
        part = "";
        for (int i = 0; i < case_list.len(); i++) begin
            if (case_list[i] == ",") begin
                if (part.len() != 0)
                    case_names.push_back(part);
                part = "";
            end else begin
                part = {part, string'(case_list[i])};
            end
        end
        if (part.len() != 0)
            case_names.push_back(part);
    endfunction

    function automatic void apply_stall(bit enable);
        if (enable) begin
            arready_percent = 60;
            rvalid_percent = 70;
            result_ready_percent = 60;
            frame_gap_max = 3;
        end else begin
            arready_percent = 100;
            rvalid_percent = 100;
            result_ready_percent = 100;
            frame_gap_max = 0;
        end
    endfunction

    // Least-squares slope of hop time against vectors per hop. With
    // front_only, only hops in front layout with at least one vector count.
    function automatic void hop_fit(input int kind, input bit front_only, output real slope, output int count,
                                    output real worst_over_4n, output real best_over_4n);
        real sx;
        real sy;
        real sxx;
        real sxy;
        real denominator;
        sx = 0.0;
        sy = 0.0;
        sxx = 0.0;
        sxy = 0.0;
        count = 0;
        worst_over_4n = -1.0e9;
        best_over_4n = 1.0e9;
        foreach (hop_time[i]) begin
            if (hop_kind[i] != kind || (front_only && (!hop_front[i] || hop_vectors[i] < 1.0)))
                continue;
            count++;
            sx += hop_vectors[i];
            sy += hop_time[i];
            sxx += hop_vectors[i] * hop_vectors[i];
            sxy += hop_vectors[i] * hop_time[i];
            if (hop_time[i] - 4.0 * hop_vectors[i] > worst_over_4n)
                worst_over_4n = hop_time[i] - 4.0 * hop_vectors[i];
            if (hop_time[i] - 4.0 * hop_vectors[i] < best_over_4n)
                best_over_4n = hop_time[i] - 4.0 * hop_vectors[i];
        end
        denominator = count * sxx - sx * sx;
        if (count < 2 || denominator == 0.0)
            slope = -1.0;
        else
            slope = (count * sxy - sx * sy) / denominator;
    endfunction

    // ------------------------------------------------------------------------
    // Sustained workload
    // ------------------------------------------------------------------------
    // The vector throughput is the slope over the hops in front layout. A hop
    // whose last request waits on the 32-cycle list scan is bound by the scan,
    // not by its returns, and would pull the slope below the cost of a vector.
    function automatic void report_vector_cycles();
        real slope;
        real worst;
        real best;
        real figure;
        int count;
        int missing;
        bit sizes [1:32];
        foreach (sizes[n])
            sizes[n] = 0;
        foreach (hop_time[i])
            if (hop_kind[i] == 0 && hop_front[i] && hop_vectors[i] >= 1.0 && hop_vectors[i] <= 32.0)
                sizes[int'(hop_vectors[i])] = 1;
        missing = 0;
        foreach (sizes[n])
            if (!sizes[n])
                missing++;
        hop_fit(0, 1, slope, count, worst, best);
        $display("front layout: %0d hops, hop time minus 4n from %0.0f to %0.0f cycles", count, best, worst);
        if (missing != 0 || slope < 0.0) begin
            fail($sformatf("vector_cycles cannot be computed: %0d sizes from 1 to 32 have no front-layout hop",
                           missing));
        end else begin
            $display("FIGURE vector_cycles %0.3f", slope);
            figure = real'($rtoi(slope * 1000.0 + 0.5)) / 1000.0;
            if (figure > 4.0)
                fail($sformatf("vector_cycles %0.3f, above the 4 cycles of one vector", figure));
        end
    endfunction

    task automatic test_workload();
        real slope;
        real worst;
        real best;
        int count;
        apply_stall(0);
        return_order = ORDER_FIFO;
        random_latency = 0;
        hop_measure = 1;
        hop_mode = 0;
        foreach (case_names[i]) begin
            load_case(case_names[i]);
            configure_case(1);
            run_queries(0);
        end
        hop_fit(0, 0, slope, count, worst, best);
        $display("all hops: %0d, hop time minus 4n from %0.0f to %0.0f cycles", count, best, worst);
        report_vector_cycles();
        $display("FIGURE passthrough_latency %0d", passthrough_latency());
    endtask

    // The measurement on given hop times, n = 1 to fit_largest in front layout
    task automatic test_fit_check();
        real fit_slope;
        real fit_offset;
        int fit_largest;
        fit_slope = 4.0;
        fit_offset = 80.0;
        fit_largest = 32;
        void'($value$plusargs("fit_slope=%f", fit_slope));
        void'($value$plusargs("fit_offset=%f", fit_offset));
        void'($value$plusargs("fit_largest=%d", fit_largest));
        $display("hop times %0.3f n + %0.1f for n = 1 to %0d", fit_slope, fit_offset, fit_largest);
        for (int n = 1; n <= fit_largest; n++) begin
            hop_time.push_back(fit_slope * real'(n) + fit_offset);
            hop_vectors.push_back(real'(n));
            hop_kind.push_back(0);
            hop_run.push_back(0);
            hop_front.push_back(1);
        end
        report_vector_cycles();
    endtask

    // ------------------------------------------------------------------------
    // Searches under the chosen return order and back-pressure
    // ------------------------------------------------------------------------
    // Each interleaved hop is held to the same hop under whole bursts: the
    // hop sequence does not depend on the return order, and the overhead
    // beyond 4n cycles differs from hop to hop.
    task automatic compare_hops(int whole_run, int interleaved_run, int q);
        real whole_time [$];
        real whole_vectors [$];
        int k;
        foreach (hop_time[i])
            if (hop_run[i] == whole_run) begin
                whole_time.push_back(hop_time[i]);
                whole_vectors.push_back(hop_vectors[i]);
            end
        k = 0;
        foreach (hop_time[i]) begin
            if (hop_run[i] != interleaved_run)
                continue;
            if (k >= whole_time.size()) begin
                fail($sformatf("query %0d has more hops with interleaved returns", q));
                break;
            end
            if (hop_vectors[i] != whole_vectors[k])
                fail($sformatf("query %0d hop %0d: %0.0f vectors interleaved, %0.0f with whole bursts", q, k,
                               hop_vectors[i], whole_vectors[k]));
            else if (hop_time[i] > whole_time[k] + 3.0 * hop_vectors[i] + 1.0)
                fail($sformatf("query %0d hop %0d of %0.0f vectors: %0.0f cycles interleaved, %0.0f whole, bound %0.0f",
                               q, k, hop_vectors[i], hop_time[i], whole_time[k],
                               whole_time[k] + 3.0 * hop_vectors[i] + 1.0));
            k++;
        end
        if (k != whole_time.size())
            fail($sformatf("query %0d: %0d hops interleaved, %0d with whole bursts", q, k, whole_time.size()));
    endtask

    task automatic test_search();
        real slope;
        real worst;
        real best;
        int count;
        apply_stall(stall != 0);
        random_latency = (order_name == "shuffle") ? 1 : 0;
        return_order = (order_name == "shuffle") ? ORDER_SHUFFLE : ORDER_FIFO;
        foreach (case_names[i]) begin
            load_case(case_names[i]);
            ring_period_ns = 4.0;
            configure_case(1);

            // A slow ring clock makes the configuration copy outlast the frame
            // load, so a search that starts before its copy arrives is seen.
            if (slow_ring_period_ns > 0.0)
                ring_period_ns = slow_ring_period_ns;
            if (order_name == "interleave") begin
                // Every good query twice: whole bursts, then interleaved beats
                hop_measure = 1;
                for (int q = 0; q < query_total; q++) begin
                    if (query_length[q] != 32)
                        continue;
                    if (query_table[q] == 1 && !table2_loaded) begin
                        write_table(1, 0);
                        table2_loaded = 1;
                    end
                    configure_query(q);
                    for (int pass = 0; pass < 2; pass++) begin
                        return_order = (pass == 0) ? ORDER_FIFO : ORDER_INTERLEAVE;
                        hop_mode = pass;
                        run_number++;
                        queue_frame(q, 0);
                        wait_streams(streams_finished + 1);
                    end
                    compare_hops(run_number - 1, run_number, q);
                end
            end else begin
                if (case_names[i] == "table_writes")
                    frame_gap_max = 24;
                run_queries(case_names[i] == "table_writes");
                apply_stall(stall != 0);
            end
        end
        if (order_name == "interleave") begin
            hop_fit(0, 0, slope, count, worst, best);
            $display("whole bursts: %0d hops, slope %0.3f, hop time minus 4n from %0.0f to %0.0f", count, slope, best,
                     worst);
            hop_fit(1, 0, slope, count, worst, best);
            $display("interleaved: %0d hops, slope %0.3f", count, slope);
            if (count == 0)
                fail("no interleaved hop was measured");
        end
        $display("table writes refused as BUSY: %0d", busy_retries);
    endtask

    // ------------------------------------------------------------------------
    // Core reset in mid-traffic
    // ------------------------------------------------------------------------
    task automatic test_core_reset();
        int points [7];
        int q;
        int frames_before;
        int beats_before;
        int streams_before;
        logic [31:0] data;
        logic [7:0] status;
        apply_stall(stall != 0);
        return_order = ORDER_SHUFFLE;
        random_latency = 1;
        load_case(case_names[0]);
        configure_case(1);

        // Query beats 1, 16, 32, result beats 1, 9, 16, and mid-search
        points = '{1, 16, 32, -1, -9, -16, 0};
        foreach (points[i]) begin
            q = i % query_total;
            while (query_length[q] != 32)
                q = (q + 1) % query_total;
            configure_query(q);
            frames_before = frames_finished;
            beats_before = result_beat_total;
            streams_before = streams_finished;

            if (points[i] == 16) begin
                // Slow frame, a table write held by its load, then the reset
                frame_gap_max = 80;
                queue_frame(q, 0);
                wait (frame_beats_accepted >= 1);
                dut_write(TABLE_INDEX, 32'h5, STATUS_OK);
                table_write(table_rows[5], 0);
                expect_status(32'h8, 32'h8, "with a table write held by a load");
                @(posedge clk);
                wait (frame_beats_accepted >= 16 || frames_finished != frames_before);
                core_reset_assert();
                frame_gap_max = (stall != 0) ? 3 : 0;

                // During the reset: CORE_RESET, WRITE_LOST, and a refused write
                expect_status(32'h6, 32'h6, "during a core reset that met a held write");
                dut_write(TABLE_INDEX, 32'h9, STATUS_OK);
                ring_access(position, 1, TABLE_DATA, table_rows[9], data, status);
                if (status != STATUS_REFUSED)
                    fail($sformatf("TABLE_DATA write during a core reset: status %h, expected REFUSED", status));
                dut_check(TABLE_INDEX);
                dut_check(TABLE_DATA);
            end else if (points[i] > 0) begin
                queue_frame(q, 0);
                @(posedge clk);
                wait (frame_beats_accepted >= points[i] || frames_finished != frames_before);
                core_reset_assert();
            end else if (points[i] < 0) begin
                queue_frame(q, 0);
                @(posedge clk);
                wait (result_beat_total >= beats_before - points[i]);
                core_reset_assert();
            end else begin
                queue_frame(q, 0);
                wait (frames_finished > frames_before);
                wait (list_requests >= 3 || streams_finished > streams_before);
                wait_cycles(1 + random_below(40));
                core_reset_assert();
            end
            $display("core reset at point %0d of query %0d", points[i], q);

            // The whole query again, its first beat in the first cycle after the reset
            frames_before = frames_finished;
            streams_before = streams_finished;
            core_reset_release(q);
            wait (frames_finished > frames_before);
            wait_streams(streams_before + 1);

            if (points[i] == 16) begin
                dut_write(STATUS, 32'h4, STATUS_OK);
                expect_status(32'h0, 32'h4, "after WRITE_LOST was cleared");
                dut_write(TABLE_INDEX, 32'h5, STATUS_OK);
                table_write(table_rows[5], 0);
            end
        end

        // Every query once more, then the count since the last reset
        run_queries(0);
        expect_status({16'(streams_since_core_reset), 16'h0}, 32'hFFFF_000F, "after the queries");
    endtask

    // ------------------------------------------------------------------------
    // Register read-back
    // ------------------------------------------------------------------------
    task automatic check_all_registers(input bit after_ring_reset);
        logic [31:0] data;
        for (int a = 0; a < 7; a++) begin
            if (a == TABLE_INDEX)
                dut_check_settled(a);
            else
                dut_check(a);
        end
        dut_read(STATUS, data);
        if ((data & 32'h0000_FFF0) != 0)
            fail($sformatf("STATUS %h has reserved bits set", data));
        if (!(after_ring_reset && data == 32'hA) && (data & 32'h2) != 0)
            fail($sformatf("STATUS %h shows the core in reset", data));
    endtask

    task automatic write_all_registers();
        logic [31:0] value;
        for (int a = 0; a < 7; a++) begin
            value = random32();
            // TABLE_DATA gets the case table's row, so that searches are unaffected
            if (a == TABLE_DATA)
                table_write(table_rows[dut_registers[TABLE_INDEX]], 0);
            else
                dut_write(a, value, STATUS_OK);
        end
        dut_write(STATUS, 32'hFFFF_FFFB, STATUS_OK);
        for (int i = 0; i < 3; i++) begin
            int address;
            address = 8 + random_below(120);
            dut_write(address, random32(), STATUS_BAD_ADDRESS);
            dut_read(address, value);
        end
    endtask

    task automatic check_models();
        logic [31:0] data;
        logic [7:0] status;
        for (int p = 0; p < RING_NODES; p++) begin
            int m;
            if (p == position)
                continue;
            m = model_at(p);
            for (int a = 0; a < 8; a++) begin
                if (model_registers[m][a] != model_expected[m][a])
                    fail($sformatf("engine %0d register %0d holds %h, expected %h", p, a, model_registers[m][a],
                                   model_expected[m][a]));
            end
            ring_access(p, 0, 1 + random_below(7), 32'h0, data, status);
            if (status != STATUS_OK)
                fail($sformatf("read of engine %0d: status %h", p, status));
        end
    endtask

    // Writes every other engine, then checks them and this one
    task automatic write_other_engines();
        logic [31:0] data;
        logic [31:0] value;
        logic [7:0] status;
        for (int p = 0; p < RING_NODES; p++) begin
            if (p == position)
                continue;
            for (int a = 0; a < 8; a++) begin
                value = random32();
                ring_access(p, 1, a, value, data, status);
                if (status != STATUS_OK)
                    fail($sformatf("write to engine %0d register %0d: status %h", p, a, status));
                model_expected[model_at(p)][a] = value;
            end
        end
        ring_access(RING_NODES + 3, 1, CONTROL, 32'h0, data, status);
        ring_access(255, 1, CONTROL, 32'h0, data, status);
        check_models();
        for (int a = 0; a < 7; a++)
            dut_check(a);
    endtask

    task automatic test_registers();
        int positions [3];
        apply_stall(stall != 0);
        return_order = ORDER_SHUFFLE;
        random_latency = 1;
        load_case(case_names[0]);

        // Reset values, then read-back at three engine indices
        check_all_registers(1);
        expect_status(32'h0, 32'hFFFF_000F, "after the first reset");
        positions = '{position, (position + 3) % 8, (position + 6) % 8};
        foreach (positions[i]) begin
            position = positions[i];
            @(posedge ring_clk);
            $display("engine index %0d", position);
            write_all_registers();
            check_all_registers(0);
            write_other_engines();
        end

        // Searches, with BUSY seen while one runs
        configure_case(1);
        configure_query(0);
        queue_frame(0, 0);
        wait (frames_finished > 0);
        expect_status(32'h1, 32'h1, "during a search");
        wait_streams(1);
        run_queries(0);
        expect_status({16'(query_total + 1), 16'h0}, 32'hFFFF_000F, "after the queries");
        dut_check_settled(TABLE_INDEX);
    endtask

    // ------------------------------------------------------------------------
    // Ring reset in mid-traffic
    // ------------------------------------------------------------------------
    // Resets the ring domain so that the engine's reset acts at the edge at
    // which it would take byte cut of a packet. ring_rst_n falls at edge X,
    // the synchronizer output follows at X + 2, and the first edge in reset
    // is X + 3.
    task automatic ring_reset_at_byte(int cut, int hop);
        logic [55:0] packet;
        packet = {8'h00, random32(), 8'h80 | 8'(CONTROL), 8'(hop)};
        fork
            begin
                repeat (2) @(posedge ring_clk);
                u_host.send_bytes(packet, 7);
            end
            begin
                repeat (position + cut + 1) @(posedge ring_clk);
                #(DRIVE_DELAY) ring_rst_n = 1'b0;
                repeat (6) @(posedge ring_clk);
                #(DRIVE_DELAY) ring_rst_n = 1'b1;
            end
        join
        repeat (24) @(posedge ring_clk);
        for (int a = 0; a < 8; a++)
            dut_registers[a] = register_reset[a];
    endtask

    function automatic int cut_target(int cut);
        if (cut % 2 == 0 || position == RING_NODES - 1)
            return position;
        return position + 1 + cut % (RING_NODES - 1 - position);
    endfunction

    function automatic void check_cut_frames();
        if (u_host.frames.size() > 1)
            fail($sformatf("%0d frames came back from one cut packet", u_host.frames.size()));
        else if (u_host.frames.size() == 1 && u_host.frames[0].length >= 7)
            fail($sformatf("cut packet came back whole: %h", u_host.frames[0].bytes[55:0]));
        u_host.frames.delete();
    endfunction

    task automatic test_ring_reset();
        int base;
        apply_stall(stall != 0);
        return_order = ORDER_SHUFFLE;
        random_latency = 1;
        load_case(case_names[0]);
        configure_case(1);
        configure_query(0);

        // Ring resets and configuration writes while a slow frame loads and
        // its search runs: the query keeps the copy taken at its first beat.
        base = streams_finished;
        frame_gap_max = 60;
        queue_frame(0, 0);
        wait (frame_beats_accepted >= 1);
        for (int cut = 0; cut < 7; cut++) begin
            if (frames_finished == 0)
                $display("ring reset at beat %0d of the frame", frame_beats_accepted);
            ring_reset_at_byte(cut, cut_target(cut));
            check_cut_frames();
            dut_check(CONTROL);
            dut_check(HOP_LIMIT);
            dut_write(1 + random_below(4), random32(), STATUS_OK);
        end
        wait (frames_finished > 0);
        frame_gap_max = (stall != 0) ? 3 : 0;
        check_models();
        wait_streams(base + 1);

        // Ring reset at each byte, then every register
        for (int cut = 0; cut < 7; cut++) begin
            ring_reset_at_byte(cut, cut_target(cut + 1));
            check_cut_frames();
            check_all_registers(1);
            write_all_registers();
            check_all_registers(0);
            check_models();
        end

        // A packet in the first cycle after the reset ends is dropped:
        // ring_rst_n rises at edge 7 and the engine takes its first byte at
        // edge 10.
        fork
            begin
                repeat (8 - position) @(posedge ring_clk);
                u_host.send_bytes({8'h00, 32'h1, 8'h80 | 8'(CONTROL), 8'(position)}, 7);
            end
            begin
                @(posedge ring_clk);
                #(DRIVE_DELAY) ring_rst_n = 1'b0;
                repeat (6) @(posedge ring_clk);
                #(DRIVE_DELAY) ring_rst_n = 1'b1;
            end
        join
        repeat (24) @(posedge ring_clk);
        for (int a = 0; a < 8; a++)
            dut_registers[a] = register_reset[a];
        if (u_host.frames.size() != 0)
            fail($sformatf("packet in the first cycle after a ring reset came back: %h length %0d",
                           u_host.frames[0].bytes[55:0], u_host.frames[0].length));
        u_host.frames.delete();
        dut_check(CONTROL);

        // With ENABLE 0 a frame waits, and it loads once ENABLE is set
        dut_write(GRAPH_BASE, graph_base, STATUS_OK);
        dut_write(VECTOR_BASE, vector_base, STATUS_OK);
        configure_query(1);
        base = frames_finished;
        queue_frame(1, 0);
        wait_cycles(400);
        if (frame_beats_accepted != 0 || frames_finished != base)
            fail("a frame was accepted while ENABLE was 0");
        dut_write(CONTROL, 32'h1, STATUS_OK);
        wait (frames_finished > base);
        wait_streams(streams_finished + 1);

        // Every query once more
        run_queries(0);
    endtask

    // ========================================================================
    // Main sequence
    // ========================================================================
    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("case=%s", case_list));
        void'($value$plusargs("order=%s", order_name));
        void'($value$plusargs("stall=%d", stall));
        void'($value$plusargs("position=%d", position));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("latency=%d", latency));
        void'($value$plusargs("slow_ring_ns=%f", slow_ring_period_ns));
        random_state = random_state ^ {32'(seed), 32'(seed) * 32'h2545_f491};
        if (random_state == 0)
            random_state = 64'h1;
        split_cases();
        $display("test %s, cases %s, order %s, stall %0d, engine index %0d, seed %0d, clk %0.4f ns, slow ring %0.1f ns",
                 test_name, case_list, order_name, stall, position, seed, period_ns, slow_ring_period_ns);
        if (position < 0 || position >= RING_NODES || case_names.size() == 0)
            abort("bad options");

        initial_reset();
        case (test_name)
            "workload":   test_workload();
            "fit_check":  test_fit_check();
            "search":     test_search();
            "core_reset": test_core_reset();
            "registers":  test_registers();
            "ring_reset": test_ring_reset();
            default:      abort($sformatf("unknown test %s", test_name));
        endcase

        // Quiet ports at the end
        wait_cycles(50);
        if (stream_queue.size() != 0)
            fail($sformatf("%0d result streams never came", stream_queue.size()));
        if (accept_order.size() != 0)
            fail($sformatf("%0d AXI requests still outstanding", accept_order.size()));
        if (passthrough_latency() != 2)
            fail($sformatf("pass-through latency %0d, expected 2", passthrough_latency()));
        $display("requests %0d, beats %0d, result beats %0d, ring packets %0d, cycles %0d", requests_total,
                 beats_total, result_beat_total, ring_packets, cycle);
        if (error_count != 0)
            $display("BENCH FAIL %0d failures", error_count);
        else
            $display("BENCH PASS");
        $finish;
    end

endmodule
