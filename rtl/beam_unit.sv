// ============================================================================
// beam_unit.sv: sorted beam, expansion select and result stream
// ============================================================================

module beam_unit #(
    parameter int BEAM_WIDTH = 24
) (
    input  logic                                    clk,
    input  logic                                    core_rst,
    input  logic                                    scan_en,
    input  logic [(BEAM_WIDTH + 5) / 6 - 1:0]       score_valid,
    input  logic [(BEAM_WIDTH + 5) / 6 - 1:0][31:0] score_value,
    input  logic [(BEAM_WIDTH + 5) / 6 - 1:0][23:0] score_id,
    output logic                                    score_retire,
    input  logic                                    beam_clear,
    input  logic                                    expand_request,
    output logic                                    expand_done,
    output logic                                    expand_found,
    output logic [23:0]                             expand_id,
    input  logic                                    result_start,
    input  logic                                    result_error,
    input  logic                                    result_hop_limit,
    output logic [63:0]                             result_data,
    output logic                                    result_valid,
    output logic                                    result_last,
    input  logic                                    result_ready,
    output logic                                    result_done,
    output logic                                    result_busy
);

    localparam int ENTRIES_PER_COPY = 6;
    localparam int KEY_BITS         = 56;
    localparam int PART_BITS        = 16;
    localparam int PARTS            = (KEY_BITS + PART_BITS - 1) / PART_BITS;
    localparam int SCORE_COPIES     = (BEAM_WIDTH + 5) / 6;
    localparam int RESULT_BEATS     = 16;

    // Part compare as a balanced tree, written out because synthesis otherwise builds a ripple chain
    function automatic logic [1:0] compare_part(input logic [PART_BITS-1:0] a, input logic [PART_BITS-1:0] b);
        logic [PART_BITS-1:0] bit_greater;
        logic [PART_BITS-1:0] bit_differs;
        logic [31:0]          greater;
        logic [31:0]          equal;
        bit_greater = a & ~b;
        bit_differs = a ^ b;
        greater     = 32'(bit_greater);
        equal       = ~32'(bit_differs);
        for (int span = 1; span < 32; span = span * 2) begin
            for (int i = 0; i < 32; i = i + 2 * span) begin
                greater[i] = greater[i + span] | (equal[i + span] & greater[i]);
                equal[i]   = equal[i + span] & equal[i];
            end
        end
        return {greater[0], equal[0]};
    endfunction

    // Rank decision from the registered parts, most significant part first
    function automatic logic ranks_above(input logic [PARTS-1:0] greater, input logic [PARTS-1:0] equal);
        logic [PARTS-1:0] part_differs;
        logic [7:0]       part_greater;
        logic [7:0]       part_equal;
        part_differs = ~equal;
        part_greater = 8'(greater);
        part_equal   = ~8'(part_differs);
        for (int span = 1; span < 8; span = span * 2) begin
            for (int i = 0; i < 8; i = i + 2 * span) begin
                part_greater[i] = part_greater[i + span] | (part_equal[i + span] & part_greater[i]);
                part_equal[i]   = part_equal[i + span] & part_equal[i];
            end
        end
        return part_greater[0];
    endfunction

    // ========================================================================
    // Beam entries
    // ========================================================================

    // Entries are kept in rank order, valid entries first. Scores and IDs sit behind one clock gate per entry
    // and carry no reset, because an invalid entry is never read out unmasked.
    logic [31:0]           entry_score [BEAM_WIDTH];
    logic [23:0]           entry_id [BEAM_WIDTH];
    logic [BEAM_WIDTH-1:0] entry_valid;
    logic [BEAM_WIDTH-1:0] entry_expanded;
    logic [BEAM_WIDTH-1:0] new_above;
    logic [BEAM_WIDTH-1:0] entry_write;
    logic [BEAM_WIDTH-1:0] expand_mark;

    // S5 compares the new score with every entry in parts, and S6 inserts it. The score copies hold their
    // value through S6, because the next score loads them four cycles later at the earliest.
    logic [SCORE_COPIES-1:0] insert_valid;

    for (genvar copy = 0; copy < SCORE_COPIES; copy++) begin : g_insert
        (* keep *) logic insert_copy;

        (* keep *)
        always_ff @(posedge clk) begin
            if (core_rst) begin
                insert_copy <= 1'b0;
            end else begin
                insert_copy <= score_valid[copy];
            end
        end

        assign insert_valid[copy] = insert_copy;
    end

    assign score_retire = insert_valid[0];

    for (genvar entry = 0; entry < BEAM_WIDTH; entry++) begin : g_entry
        localparam int COPY = entry / ENTRIES_PER_COPY;

        logic                entry_clk;
        logic [31:0]         stored_score;
        logic [23:0]         stored_id;
        logic [PARTS*PART_BITS-1:0] new_key;
        logic [PARTS*PART_BITS-1:0] stored_key;
        logic [1:0]                 part_compare [PARTS];
        (* keep *) logic [PARTS-1:0] part_greater;
        (* keep *) logic [PARTS-1:1] part_equal;
        (* keep *) logic [PARTS-1:0] gate_greater;
        (* keep *) logic [PARTS-1:1] gate_equal;

        // S5: part compare
        // Flipping the score sign bit and inverting the ID turns rank order into one unsigned compare.
        assign new_key    = (PARTS * PART_BITS)'({~score_value[COPY][31], score_value[COPY][30:0], ~score_id[COPY]});
        assign stored_key = (PARTS * PART_BITS)'({~stored_score[31], stored_score[30:0], ~stored_id});

        // The lowest part needs no equal bit.
        always_comb begin
            for (int part = 0; part < PARTS; part++) begin
                part_compare[part] = compare_part(new_key[PART_BITS*part +: PART_BITS],
                                                  stored_key[PART_BITS*part +: PART_BITS]);
            end
        end

        // Both copies carry the keep attribute, because synthesis otherwise folds one into the other.
        (* keep *)
        always_ff @(posedge clk) begin
            for (int part = 0; part < PARTS; part++) begin
                part_greater[part] <= part_compare[part][1];
            end
            for (int part = 1; part < PARTS; part++) begin
                part_equal[part] <= part_compare[part][0];
            end
        end

        // The clock gate's enable has its own copy of the parts. Its flops then drive only the gate, whose
        // clock pin sits early in the tree, and not the 56 shift selects of the next entry.
        (* keep *)
        always_ff @(posedge clk) begin
            for (int part = 0; part < PARTS; part++) begin
                gate_greater[part] <= part_compare[part][1];
            end
            for (int part = 1; part < PARTS; part++) begin
                gate_equal[part] <= part_compare[part][0];
            end
        end

        // S6: rank decision and write
        assign new_above[entry]   = ~entry_valid[entry] | ranks_above(part_greater, {part_equal, 1'b1});
        assign entry_write[entry] = insert_valid[COPY]
                                  & (~entry_valid[entry] | ranks_above(gate_greater, {gate_equal, 1'b1}));

        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (entry_write[entry] | core_rst),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        // Shift down or take the new score
        if (entry == 0) begin : g_top
            always_ff @(posedge entry_clk) begin
                stored_score <= score_value[COPY];
                stored_id    <= score_id[COPY];
            end
        end else begin : g_lower
            always_ff @(posedge entry_clk) begin
                if (new_above[entry - 1]) begin
                    stored_score <= entry_score[entry - 1];
                    stored_id    <= entry_id[entry - 1];
                end else begin
                    stored_score <= score_value[COPY];
                    stored_id    <= score_id[COPY];
                end
            end
        end

        assign entry_score[entry] = stored_score;
        assign entry_id[entry]    = stored_id;
    end

    // Valid and expanded flags
    always_ff @(posedge clk) begin
        if (core_rst || beam_clear) begin
            entry_valid    <= '0;
            entry_expanded <= '0;
        end else begin
            for (int entry = 0; entry < BEAM_WIDTH; entry++) begin
                if (entry_write[entry]) begin
                    if (entry > 0 && new_above[entry - 1]) begin
                        entry_valid[entry]    <= entry_valid[entry - 1];
                        entry_expanded[entry] <= entry_expanded[entry - 1];
                    end else begin
                        entry_valid[entry]    <= 1'b1;
                        entry_expanded[entry] <= 1'b0;
                    end
                end else if (expand_mark[entry]) begin
                    entry_expanded[entry] <= 1'b1;
                end
            end
        end
    end

    // ========================================================================
    // Expansion select
    // ========================================================================

    logic                  expand_pending;
    logic [BEAM_WIDTH-1:0] expand_candidate;
    logic [BEAM_WIDTH-1:0] expand_first;
    logic [BEAM_WIDTH-1:0] expand_select;
    logic [23:0]           expand_selected_id;

    assign expand_candidate = entry_valid & ~entry_expanded;
    assign expand_first     = expand_candidate & (~expand_candidate + BEAM_WIDTH'(1));

    // Pending flag copies
    // Copies 0 to 2 serve the handshake and eight bits each of the node ID, and each further copy marks six
    // entries. Every copy carries the keep attribute, because synthesis otherwise folds an equal flop into
    // one of them.
    localparam int HANDSHAKE_COPIES = 3;

    logic [HANDSHAKE_COPIES+SCORE_COPIES-1:0] pending_copies;

    for (genvar copy = 0; copy < HANDSHAKE_COPIES + SCORE_COPIES; copy++) begin : g_pending
        (* keep *) logic pending_copy;

        (* keep *)
        always_ff @(posedge clk) begin
            if (core_rst) begin
                pending_copy <= 1'b0;
            end else begin
                pending_copy <= expand_request;
            end
        end

        assign pending_copies[copy] = pending_copy;

        if (copy >= HANDSHAKE_COPIES) begin : g_mark
            localparam int LOW   = ENTRIES_PER_COPY * (copy - HANDSHAKE_COPIES);
            localparam int WIDTH = BEAM_WIDTH - LOW < ENTRIES_PER_COPY ? BEAM_WIDTH - LOW : ENTRIES_PER_COPY;

            assign expand_mark[LOW +: WIDTH] = pending_copy ? expand_select[LOW +: WIDTH] : '0;
        end
    end

    assign expand_pending = pending_copies[0];

    always_comb begin
        expand_selected_id = 24'd0;
        for (int entry = 0; entry < BEAM_WIDTH; entry++) begin
            expand_selected_id = expand_selected_id | ({24{expand_select[entry]}} & entry_id[entry]);
        end
    end

    always_ff @(posedge clk) begin
        if (core_rst) begin
            expand_select <= '0;
            expand_done   <= 1'b0;
            expand_found  <= 1'b0;
        end else begin
            if (expand_request) begin
                expand_select <= expand_first;
            end
            expand_done <= expand_pending;
            if (expand_pending) begin
                expand_found <= |expand_select;
            end
        end
    end

    for (genvar part = 0; part < HANDSHAKE_COPIES; part++) begin : g_expand_id
        logic [7:0] id_part;

        always_ff @(posedge clk) begin
            if (core_rst) begin
                id_part <= 8'd0;
            end else if (pending_copies[part]) begin
                id_part <= expand_selected_id[8*part +: 8];
            end
        end

        assign expand_id[8*part +: 8] = id_part;
    end

    // ========================================================================
    // Result stream
    // ========================================================================

    logic       flag_error;
    logic       flag_hop_limit;
    logic [4:0] result_count;
    logic       result_load;
    logic [3:0] result_entry;
    logic [63:0] result_word;

    assign result_entry = result_count[3:0];
    assign result_load  = result_busy && !result_last && (!result_valid || result_ready);

    always_comb begin
        result_word     = 64'd0;
        result_word[26] = flag_hop_limit;
        result_word[25] = flag_error;
        for (int entry = 0; entry < RESULT_BEATS; entry++) begin
            if (result_entry == 4'(entry) && entry_valid[entry]) begin
                result_word[63:32] = entry_score[entry];
                result_word[24]    = 1'b1;
                result_word[23:0]  = entry_id[entry];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (core_rst) begin
            result_busy    <= 1'b0;
            result_count   <= 5'd0;
            result_valid   <= 1'b0;
            result_last    <= 1'b0;
            result_data    <= 64'd0;
            result_done    <= 1'b0;
            flag_error     <= 1'b0;
            flag_hop_limit <= 1'b0;
        end else begin
            result_done <= 1'b0;
            if (result_start) begin
                result_busy    <= 1'b1;
                result_count   <= 5'd0;
                flag_error     <= result_error;
                flag_hop_limit <= result_hop_limit;
            end else if (result_valid && result_ready && result_last) begin
                result_busy  <= 1'b0;
                result_valid <= 1'b0;
                result_last  <= 1'b0;
                result_done  <= 1'b1;
            end else if (result_load) begin
                result_data  <= result_word;
                result_valid <= 1'b1;
                result_last  <= result_count == 5'(RESULT_BEATS - 1);
                result_count <= result_count + 5'd1;
            end
        end
    end

    // ========================================================================
    // Handshake checks
    // ========================================================================

    always_ff @(posedge clk) begin
        if (!core_rst) begin
            copies_agree : assert (score_valid == {SCORE_COPIES{score_valid[0]}});
            insert_copies_agree : assert (insert_valid == {SCORE_COPIES{insert_valid[0]}});
            // Scores must lie four cycles apart. Icarus has no $past, so the
            // four-state reset run checks only the one-cycle spacing.
            if (score_valid[0]) begin
`ifdef __ICARUS__
                insert_one_at_a_time : assert (!insert_valid[0]);
`else
                insert_one_at_a_time : assert (!insert_valid[0] && !$past(insert_valid[0])
                                               && !$past(insert_valid[0], 2));
`endif
            end
            if (beam_clear) begin
                clear_without_score : assert (!score_valid[0] && !insert_valid[0]);
            end
            if (expand_request || expand_pending) begin
                expand_beam_still : assert (!score_valid[0] && !insert_valid[0] && !beam_clear);
            end
            if (expand_pending) begin
                expand_one_request : assert (!expand_request);
            end
            if (result_start) begin
                result_one_stream : assert (!result_busy);
            end
            if (result_busy) begin
                result_beam_still : assert (!score_valid[0] && !insert_valid[0] && !beam_clear && !expand_request);
            end
        end
    end

endmodule
