// ============================================================================
// hop_unit.sv: search sequencer, visited bitmap and read requests
// ============================================================================

module hop_unit (
    input  logic              clk,
    input  logic              core_rst,
    input  logic              scan_en,

    input  logic              load_done,
    input  logic              load_rejected,
    input  logic              load_busy,
    output logic              load_taken,
    output logic              scoring_busy,

    input  logic              snapshot_done,
    input  logic [31:0]       cfg_graph_base,
    input  logic [31:0]       cfg_vector_base,
    input  logic [23:0]       cfg_entry_id,
    input  logic [15:0]       cfg_hop_limit,

    output logic              status_busy,
    output logic [15:0]       status_query_count,

    output logic              beam_clear,
    output logic              expand_request,
    input  logic              expand_done,
    input  logic              expand_found,
    input  logic [23:0]       expand_id,
    input  logic              score_retire,
    output logic              result_start,
    output logic              result_error,
    output logic              result_hop_limit,
    input  logic              result_done,

    input  logic              discard_retire,
    input  logic              axi_error,
    output logic [31:0][23:0] slot_ids,

    output logic [5:0]        axi_arid,
    output logic [39:0]       axi_araddr,
    output logic              axi_arvalid,
    input  logic              axi_arready,

    input  logic              list_beat_valid,
    input  logic              list_beat_last,
    input  logic              list_beat_error,
    input  logic [255:0]      list_beat_data
);

    localparam logic [5:0] LIST_TAG = 6'd32;

    typedef enum logic [2:0] {
        IDLE,
        HOP,
        EXPAND,
        EXPAND_WAIT,
        LIST_REQUEST,
        LIST_WAIT
    } hop_state_t;

    hop_state_t state;

    logic        stream_active;
    logic        query_error;
    logic [15:0] hops;
    logic [23:0] list_node;
    logic        search_start;
    logic        reject_start;
    logic        hop_idle;
    logic        hop_end;
    logic        list_beat_write;
    logic        list_last;
    logic        list_issue;
    logic        vector_issue;
    logic        list_error;
    logic        map_select;
    logic        clear_busy;
    logic        restart;

    logic        entry_pending;
    logic        pick_active;
    logic [31:0] pick_select;
    logic [5:0]  allocated;
    logic [5:0]  filled;
    logic [5:0]  issued;
    logic [5:0]  retired;

    logic        hash_valid;
    logic        hash_force;
    logic [23:0] hash_id;
    logic [7:0]  hash_row;
    logic [5:0]  hash_bit;
    logic        test_valid;
    logic        test_force;
    logic [23:0] test_id;
    logic [7:0]  test_row;
    logic [63:0] test_mask;
    logic        write_pending;
    logic        bypass_next;
    logic        map_next;
    logic [7:0]  tested_row;
    logic [63:0] tested_data;
    logic        new_valid;
    logic [4:0]  new_slot;

    // ------------------------------------------------------------------------
    // Search sequence
    // ------------------------------------------------------------------------

    // A frame is taken only after the previous result stream has ended.
    assign reject_start = (state == IDLE) & load_done & load_rejected & ~stream_active;
    assign search_start = (state == IDLE) & load_done & ~load_rejected & ~stream_active & ~clear_busy & snapshot_done;
    assign load_taken   = reject_start | search_start;

    assign hop_idle = ~entry_pending & ~pick_active & ~hash_valid & ~test_valid & ~write_pending & ~new_valid;
    assign hop_end  = (state == HOP) & hop_idle & (retired == allocated);

    assign list_beat_write = list_beat_valid;
    assign list_last       = list_beat_valid & list_beat_last;
    assign restart         = search_start | list_last;

    always_ff @(posedge clk) begin
        if (core_rst) begin
            state            <= IDLE;
            scoring_busy     <= 1'b0;
            stream_active    <= 1'b0;
            beam_clear       <= 1'b0;
            expand_request   <= 1'b0;
            result_start     <= 1'b0;
            result_error     <= 1'b0;
            result_hop_limit <= 1'b0;
            hops             <= 16'd0;
            list_node        <= 24'd0;
        end else begin
            beam_clear     <= load_taken;
            expand_request <= hop_end;
            result_start   <= 1'b0;

            if (result_done) begin
                stream_active <= 1'b0;
            end

            case (state)
                IDLE: begin
                    if (reject_start) begin
                        stream_active    <= 1'b1;
                        result_start     <= 1'b1;
                        result_error     <= 1'b1;
                        result_hop_limit <= 1'b0;
                    end
                    if (search_start) begin
                        state        <= HOP;
                        scoring_busy <= 1'b1;
                        hops         <= 16'd0;
                    end
                end

                HOP: begin
                    if (hop_end) begin
                        state <= EXPAND;
                    end
                end

                EXPAND: begin
                    state <= EXPAND_WAIT;
                end

                EXPAND_WAIT: begin
                    if (expand_done) begin
                        if (~expand_found | (hops == cfg_hop_limit)) begin
                            state            <= IDLE;
                            scoring_busy     <= 1'b0;
                            stream_active    <= 1'b1;
                            result_start     <= 1'b1;
                            result_error     <= query_error;
                            result_hop_limit <= expand_found;
                        end else begin
                            state     <= LIST_REQUEST;
                            hops      <= hops + 16'd1;
                            list_node <= expand_id;
                        end
                    end
                end

                LIST_REQUEST: begin
                    if (list_issue) begin
                        state <= LIST_WAIT;
                    end
                end

                default: begin
                    if (list_last) begin
                        state <= HOP;
                    end
                end
            endcase
        end
    end

    // Query error flag
    always_ff @(posedge clk) begin
        if (core_rst) begin
            query_error <= 1'b0;
        end else if (search_start) begin
            query_error <= 1'b0;
        end else if (axi_error | (list_beat_write & list_beat_error)) begin
            query_error <= 1'b1;
        end
    end

    // Status towards the ring
    always_ff @(posedge clk) begin
        if (core_rst) begin
            status_busy        <= 1'b0;
            status_query_count <= 16'd0;
        end else begin
            status_busy <= load_busy | scoring_busy | stream_active;
            if (result_done) begin
                status_query_count <= status_query_count + 16'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Neighbor list
    // ------------------------------------------------------------------------

    logic [1:0]        list_beat;
    logic [3:0]        list_group_enable;
    logic [3:0]        list_group_clock;
    logic [31:0]       list_valid;
    logic [31:0][23:0] list_id;

    always_ff @(posedge clk) begin
        if (core_rst) begin
            list_beat  <= 2'd0;
            list_error <= 1'b0;
        end else if (list_issue) begin
            list_beat  <= 2'd0;
            list_error <= 1'b0;
        end else if (list_beat_write) begin
            list_beat <= list_beat + 2'd1;
            if (list_beat_error) begin
                list_error <= 1'b1;
            end
        end
    end

    // One gate for each beat, so that the words load without a hold mux
    for (genvar group = 0; group < 4; group++) begin : g_list_group
        assign list_group_enable[group] = (list_beat_write & (list_beat == group)) | core_rst;

        clock_gate u_list_gate (
            .clk         (clk),
            .enable      (list_group_enable[group]),
            .test_enable (scan_en),
            .gated_clk   (list_group_clock[group])
        );

        for (genvar word = 0; word < 8; word++) begin : g_word
            logic        word_valid;
            logic [23:0] word_id;

            always_ff @(posedge list_group_clock[group]) begin
                if (core_rst) begin
                    word_valid <= 1'b0;
                end else begin
                    word_valid <= list_beat_data[32*word+31];
                end
            end

            always_ff @(posedge list_group_clock[group]) begin
                word_id <= list_beat_data[32*word +: 24];
            end

            assign list_valid[8*group+word] = word_valid;
            assign list_id[8*group+word]    = word_id;
        end
    end

    // ------------------------------------------------------------------------
    // Neighbor scan
    // ------------------------------------------------------------------------

    logic        search_read;
    logic        search_write;
    logic        hash_advance;
    logic        pick_word_valid;
    logic [23:0] pick_id;
    logic [23:0] hash_input;
    logic [13:0] hash_index;
    logic [63:0] map_row_0;
    logic [63:0] map_row_1;
    logic [63:0] merged_row;
    logic        survivor;

    assign search_write    = write_pending;
    assign search_read     = hash_valid & ~write_pending;
    assign hash_advance    = ~hash_valid | search_read;
    assign pick_word_valid = |(list_valid & pick_select) & ~list_error;

    always_comb begin
        pick_id = 24'd0;
        for (int word = 0; word < 32; word++) begin
            pick_id = pick_id | ({24{pick_select[word]}} & list_id[word]);
        end
    end

    // Entry flag copies
    // Copy 2 serves the control, and copies 0 and 1 select twelve bits each
    // of the hash input. Every copy carries the keep attribute, because
    // synthesis otherwise folds an equal flop into one of them.
    logic [2:0] entry_copies;

    for (genvar copy = 0; copy < 3; copy++) begin : g_entry
        (* keep *) logic entry_copy;

        (* keep *)
        always_ff @(posedge clk) begin
            if (core_rst) begin
                entry_copy <= 1'b0;
            end else if (search_start) begin
                entry_copy <= 1'b1;
            end else if (hash_advance) begin
                entry_copy <= 1'b0;
            end
        end

        assign entry_copies[copy] = entry_copy;
    end

    assign entry_pending = entry_copies[2];

    for (genvar half = 0; half < 2; half++) begin : g_hash_input
        assign hash_input[12*half +: 12] = entry_copies[half] ? cfg_entry_id[12*half +: 12] : pick_id[12*half +: 12];
    end

    assign hash_index[13:4] = hash_input[13:4] ^ hash_input[23:14];
    assign hash_index[3:0]  = hash_input[3:0] ^ hash_input[23:20];

    // The one-hot word select rotates through all 32 words of a scan, so it
    // is back at word 0 whenever a list arrives.
    always_ff @(posedge clk) begin
        if (core_rst) begin
            pick_active <= 1'b0;
            pick_select <= 32'd1;
        end else begin
            if (list_last) begin
                pick_active <= 1'b1;
            end else if (pick_active & ~entry_pending & hash_advance) begin
                pick_select <= {pick_select[30:0], pick_select[31]};
                if (pick_select[31]) begin
                    pick_active <= 1'b0;
                end
            end
        end
    end

    // Hash stage
    always_ff @(posedge clk) begin
        if (core_rst) begin
            hash_valid <= 1'b0;
        end else if (hash_advance) begin
            hash_valid <= entry_pending | (pick_active & pick_word_valid);
        end
    end

    always_ff @(posedge clk) begin
        if (hash_advance) begin
            hash_force <= entry_pending;
            hash_id    <= hash_input;
            hash_row   <= hash_index[13:6];
            hash_bit   <= hash_index[5:0];
        end
    end

    // Test stage, one row read before
    always_ff @(posedge clk) begin
        if (core_rst) begin
            test_valid <= 1'b0;
        end else begin
            test_valid <= search_read;
        end
    end

    always_ff @(posedge clk) begin
        test_force <= hash_force;
        test_id    <= hash_id;
        test_row   <= hash_row;
        test_mask  <= 64'd1 << hash_bit;
    end

    // A read issued in the cycle in which the previous neighbor is under test
    // misses that neighbor's write, which follows one cycle later. The tested
    // row is therefore kept for one cycle and replaces the read data when the
    // rows match. Every older write has reached the SRAM before the read.
    assign bypass_next = test_valid & search_read & (test_row == hash_row);
    assign map_next    = search_start ? ~map_select : map_select;
    assign survivor    = test_valid & (test_force | ((merged_row & test_mask) == 64'd0));

    // One-hot row source, one copy for each 16 bits of the row
    for (genvar slice = 0; slice < 4; slice++) begin : g_row_select
        (* keep *) logic use_bypass;
        (* keep *) logic use_map_0;
        (* keep *) logic use_map_1;

        (* keep *)
        always_ff @(posedge clk) begin
            if (core_rst) begin
                use_bypass <= 1'b0;
                use_map_0  <= 1'b1;
                use_map_1  <= 1'b0;
            end else begin
                use_bypass <= bypass_next;
                use_map_0  <= ~bypass_next & ~map_next;
                use_map_1  <= ~bypass_next & map_next;
            end
        end

        assign merged_row[16*slice +: 16] = ({16{use_bypass}} & tested_data[16*slice +: 16])
                                          | ({16{use_map_0}} & map_row_0[16*slice +: 16])
                                          | ({16{use_map_1}} & map_row_1[16*slice +: 16]);
    end

    always_ff @(posedge clk) begin
        if (core_rst) begin
            write_pending <= 1'b0;
        end else begin
            write_pending <= survivor;
        end
    end

    always_ff @(posedge clk) begin
        tested_row  <= test_row;
        tested_data <= merged_row | test_mask;
    end

    // ------------------------------------------------------------------------
    // Slot table
    // ------------------------------------------------------------------------

    logic [3:0]       counter_clear;
    logic [1:0][23:0] new_id;

    // Counter clear copies
    // The counters clear one cycle after a search start or a list's last
    // beat, because that strobe would otherwise reach every counter bit. No
    // vector is found, issued or retired in that cycle, so the delay is not
    // seen.
    for (genvar copy = 0; copy < 4; copy++) begin : g_counter_clear
        (* keep *) logic clear_copy;

        (* keep *)
        always_ff @(posedge clk) begin
            if (core_rst) begin
                clear_copy <= 1'b0;
            end else begin
                clear_copy <= restart;
            end
        end

        assign counter_clear[copy] = clear_copy;
    end

    always_ff @(posedge clk) begin
        if (core_rst) begin
            new_valid <= 1'b0;
            new_slot  <= 5'd0;
        end else begin
            new_valid <= survivor;
            if (survivor) begin
                new_slot <= allocated[4:0];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (core_rst) begin
            allocated <= 6'd0;
            filled    <= 6'd0;
        end else if (counter_clear[0]) begin
            allocated <= 6'd0;
            filled    <= 6'd0;
        end else begin
            if (survivor) begin
                allocated <= allocated + 6'd1;
            end
            if (new_valid) begin
                filled <= filled + 6'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (core_rst) begin
            retired <= 6'd0;
        end else if (counter_clear[1]) begin
            retired <= 6'd0;
        end else begin
            retired <= retired + {5'd0, score_retire} + {5'd0, discard_retire};
        end
    end

    // Node ID copies, one for each 16 slots
    for (genvar copy = 0; copy < 2; copy++) begin : g_new_id
        (* keep *) logic [23:0] id_copy;

        (* keep *)
        always_ff @(posedge clk) begin
            if (core_rst) begin
                id_copy <= 24'd0;
            end else if (survivor) begin
                id_copy <= test_id;
            end
        end

        assign new_id[copy] = id_copy;
    end

    for (genvar slot = 0; slot < 32; slot++) begin : g_slot
        logic slot_enable;
        logic slot_clock;

        assign slot_enable = (new_valid & (new_slot == slot)) | core_rst;

        clock_gate u_slot_gate (
            .clk         (clk),
            .enable      (slot_enable),
            .test_enable (scan_en),
            .gated_clk   (slot_clock)
        );

        logic [23:0] slot_id;

        always_ff @(posedge slot_clock) begin
            slot_id <= new_id[slot / 16];
        end

        assign slot_ids[slot] = slot_id;
    end

    // ------------------------------------------------------------------------
    // Read requests
    // ------------------------------------------------------------------------

    logic        request_free;
    logic        select_free;
    logic        select_valid;
    logic [5:0]  select_tag;
    logic [23:0] select_node;
    logic [31:0] issue_select;
    logic [31:0] issue_rotated;
    logic [23:0] issue_node;
    logic [31:0] request_base;
    logic [32:0] request_line;

    // The slot select and the address add take one cycle each.
    assign request_free = ~axi_arvalid | axi_arready;
    assign select_free  = ~select_valid | request_free;
    assign list_issue   = (state == LIST_REQUEST) & select_free;
    assign vector_issue = (state == HOP) & (issued != filled) & select_free;

    // The slot of the next vector is also kept one-hot, so that its ID is
    // picked by an AND-OR tree rather than by a mux on the binary count.
    always_comb begin
        issue_node = 24'd0;
        for (int slot = 0; slot < 32; slot++) begin
            issue_node = issue_node | ({24{issue_select[slot]}} & slot_ids[slot]);
        end
    end

    always_ff @(posedge clk) begin
        if (core_rst) begin
            select_valid <= 1'b0;
            select_tag   <= 6'd0;
            select_node  <= 24'd0;
        end else begin
            if (list_issue | vector_issue) begin
                select_valid <= 1'b1;
                select_tag   <= list_issue ? LIST_TAG : issued;
                select_node  <= list_issue ? list_node : issue_node;
            end else if (request_free) begin
                select_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (core_rst) begin
            issued <= 6'd0;
        end else if (counter_clear[1]) begin
            issued <= 6'd0;
        end else if (vector_issue) begin
            issued <= issued + 6'd1;
        end
    end

    assign issue_rotated = {issue_select[30:0], issue_select[31]};

    // Each half of the slot select clears from its own copy of the strobe
    for (genvar half = 0; half < 2; half++) begin : g_issue_select
        localparam logic [15:0] FIRST = half == 0 ? 16'd1 : 16'd0;

        logic [15:0] select_half;

        always_ff @(posedge clk) begin
            if (core_rst) begin
                select_half <= FIRST;
            end else if (counter_clear[2 + half]) begin
                select_half <= FIRST;
            end else if (vector_issue) begin
                select_half <= issue_rotated[16*half +: 16];
            end
        end

        assign issue_select[16*half +: 16] = select_half;
    end

    // Base select copies, eleven address bits each
    for (genvar copy = 0; copy < 3; copy++) begin : g_select_list
        localparam int LOW   = 11 * copy;
        localparam int WIDTH = copy == 2 ? 10 : 11;

        (* keep *) logic list_copy;

        (* keep *)
        always_ff @(posedge clk) begin
            if (core_rst) begin
                list_copy <= 1'b0;
            end else if (list_issue | vector_issue) begin
                list_copy <= list_issue;
            end
        end

        assign request_base[LOW +: WIDTH] = list_copy ? cfg_graph_base[LOW +: WIDTH] : cfg_vector_base[LOW +: WIDTH];
    end

    // Address bits 39:7, the node index added to the base in 128-byte lines
    assign request_line = {request_base, 1'b0} + {9'd0, select_node};

    always_ff @(posedge clk) begin
        if (core_rst) begin
            axi_arvalid <= 1'b0;
            axi_arid    <= 6'd0;
            axi_araddr  <= 40'd0;
        end else if (select_valid & request_free) begin
            axi_arvalid <= 1'b1;
            axi_arid    <= select_tag;
            axi_araddr  <= {request_line, 7'd0};
        end else if (axi_arready) begin
            axi_arvalid <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Visited bitmaps
    // ------------------------------------------------------------------------

    logic [7:0] clear_row;
    logic       clear_both;
    logic [1:0] map_clearing;
    logic [1:0] map_enable;
    logic [1:0] map_write;
    logic [1:0][7:0]  map_address;
    logic [1:0][63:0] map_write_data;
    logic [1:0][63:0] map_read_data;

    // Both maps clear after a core reset. Later, the map of the previous
    // query clears while the other serves the search.
    always_ff @(posedge clk) begin
        if (core_rst) begin
            map_select <= 1'b0;
            clear_busy <= 1'b1;
            clear_both <= 1'b1;
            clear_row  <= 8'd0;
        end else if (search_start) begin
            map_select <= ~map_select;
            clear_busy <= 1'b1;
            clear_both <= 1'b0;
            clear_row  <= 8'd0;
        end else if (clear_busy) begin
            clear_row <= clear_row + 8'd1;
            if (clear_row == 8'd255) begin
                clear_busy <= 1'b0;
            end
        end
    end

    for (genvar map = 0; map < 2; map++) begin : g_map
        assign map_clearing[map] = clear_busy & (clear_both | (map_select != map));

        assign map_enable[map]     = map_clearing[map] ? ~core_rst : ((map_select == map) & (search_read | search_write));
        assign map_write[map]      = map_clearing[map] | search_write;
        assign map_address[map]    = map_clearing[map] ? clear_row : (search_write ? tested_row : hash_row);
        assign map_write_data[map] = map_clearing[map] ? 64'd0 : tested_data;

        sram_bitmap u_bitmap (
            .clk          (clk),
            .enable       (map_enable[map]),
            .write_enable (map_write[map]),
            .address      (map_address[map]),
            .write_data   (map_write_data[map]),
            .read_data    (map_read_data[map])
        );
    end

    assign map_row_0 = map_read_data[0];
    assign map_row_1 = map_read_data[1];

endmodule
