// ============================================================================
// score_pipeline_tb.sv: multiply array, beam unit and hop retire count
// ============================================================================

`timescale 1ns/1ps

module score_pipeline_tb #(
    parameter int BEAM_WIDTH = 24
);

    localparam int COPIES = (BEAM_WIDTH + 5) / 6;
    localparam int RESULT_BEATS = 16;
    localparam int SCORE_LATENCY = 7;
    localparam int LATENCY_LIMIT = 9;
    localparam int SCORE_SPACING = 4;
    localparam int EXPAND_CYCLES = 2;

    // Cycles from a vector's first beat to its compare (S5) and its insertion (S6)
    localparam int COMPARE_CYCLE = 3 + SCORE_LATENCY - 2;
    localparam int RETIRE_CYCLE = COMPARE_CYCLE + 1;

    // A planned result stream takes its last beat this many cycles after its start
    localparam int STREAM_CYCLES = 64;

    // A non-blocking assignment in a task runs as a blocking one here,
    // so tasks drive their signals shortly after the edge instead.
    localparam real DRIVE_DELAY = 0.05;

    // ========================================================================
    // Clock, random numbers, failures
    // ========================================================================
    real     period_ns = 0.9375;
    int      seed = 1;
    logic    clk = 1'b0;
    longint  cycle = 0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0);
            clk = ~clk;
        end
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    logic [63:0] random_state = 64'h6a09_e667_f3bc_c908;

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

    int error_count = 0;

    function automatic void fail(string message);
        error_count++;
        if (error_count <= 30)
            $display("BENCH FAIL [cycle %0d] %s", cycle, message);
    endfunction

    function automatic int maximum(int a, int b);
        return (a > b) ? a : b;
    endfunction

    // ========================================================================
    // Units under test
    // ========================================================================
    logic                        core_rst = 1'b1;
    logic                        weight_shift = 1'b0;
    logic [11:0]                 weight_data = '0;
    logic [31:0]                 bias = '0;
    logic                        beat_valid = 1'b0;
    logic [1:0]                  beat_index = '0;
    logic [23:0]                 beat_id = '0;
    logic [255:0]                beat_data = '0;
    logic [COPIES-1:0]           score_valid;
    logic [COPIES-1:0][31:0]     score_value;
    logic [COPIES-1:0][23:0]     score_id;
    logic                        score_retire;
    logic                        beam_clear = 1'b0;
    logic                        expand_request = 1'b0;
    logic                        expand_done;
    logic                        expand_found;
    logic [23:0]                 expand_id;
    logic                        result_start = 1'b0;
    logic                        result_error = 1'b0;
    logic                        result_hop_limit = 1'b0;
    logic [63:0]                 result_data;
    logic                        result_valid;
    logic                        result_last;
    logic                        result_ready = 1'b0;
    logic                        result_done;
    logic                        result_busy;

    // The overlap case feeds the beam its own scores to break the spacing rule
    logic                        inject = 1'b0;
    logic [COPIES-1:0]           inject_valid = '0;
    logic [31:0]                 inject_value = '0;
    logic [23:0]                 inject_id = '0;
    logic [COPIES-1:0]           beam_score_valid;
    logic [COPIES-1:0][31:0]     beam_score_value;
    logic [COPIES-1:0][23:0]     beam_score_id;

    // The case retire_discard hands the beam controls to a hop unit
    logic                        hop_control = 1'b0;
    logic                        unit_clear;
    logic                        unit_expand_request;
    logic                        unit_result_start;
    logic                        unit_result_error;
    logic                        unit_result_hop_limit;

    assign beam_score_valid = inject ? inject_valid : score_valid;
    assign beam_score_value = inject ? {COPIES{inject_value}} : score_value;
    assign beam_score_id    = inject ? {COPIES{inject_id}} : score_id;

    multiply_array #(.BEAM_WIDTH(BEAM_WIDTH)) u_array (
        .clk          (clk),
        .core_rst     (core_rst),
        .scan_en      (1'b0),
        .weight_shift (weight_shift),
        .weight_data  (weight_data),
        .bias         (bias),
        .beat_valid   (beat_valid),
        .beat_index   (beat_index),
        .beat_id      (beat_id),
        .beat_data    (beat_data),
        .score_valid  (score_valid),
        .score_value  (score_value),
        .score_id     (score_id)
    );

    beam_unit #(.BEAM_WIDTH(BEAM_WIDTH)) u_beam (
        .clk              (clk),
        .core_rst         (core_rst),
        .scan_en          (1'b0),
        .score_valid      (beam_score_valid),
        .score_value      (beam_score_value),
        .score_id         (beam_score_id),
        .score_retire     (score_retire),
        .beam_clear       (unit_clear),
        .expand_request   (unit_expand_request),
        .expand_done      (expand_done),
        .expand_found     (expand_found),
        .expand_id        (expand_id),
        .result_start     (unit_result_start),
        .result_error     (unit_result_error),
        .result_hop_limit (unit_result_hop_limit),
        .result_data      (result_data),
        .result_valid     (result_valid),
        .result_last      (result_last),
        .result_ready     (result_ready),
        .result_done      (result_done),
        .result_busy      (result_busy)
    );

    // ========================================================================
    // Hop unit
    // ========================================================================
    // The bench stands in for the query loader, the ring node and the vector
    // buffer. It answers every read request at once and pulses
    // discard_retire itself.
    logic                        load_done = 1'b0;
    logic                        load_taken;
    logic [23:0]                 hop_entry_id = '0;
    logic [15:0]                 hop_limit = 16'd1;
    logic                        hop_beam_clear;
    logic                        hop_expand_request;
    logic                        hop_result_start;
    logic                        hop_result_error;
    logic                        hop_result_hop_limit;
    logic                        discard_retire = 1'b0;
    logic                        axi_error = 1'b0;
    logic [31:0][23:0]           slot_ids;
    logic [5:0]                  axi_arid;
    logic [39:0]                 axi_araddr;
    logic                        axi_arvalid;
    logic                        list_beat_valid = 1'b0;
    logic                        list_beat_last = 1'b0;
    logic [255:0]                list_beat_data = '0;

    assign unit_clear            = hop_control ? hop_beam_clear : beam_clear;
    assign unit_expand_request   = hop_control ? hop_expand_request : expand_request;
    assign unit_result_start     = hop_control ? hop_result_start : result_start;
    assign unit_result_error     = hop_control ? hop_result_error : result_error;
    assign unit_result_hop_limit = hop_control ? hop_result_hop_limit : result_hop_limit;

    hop_unit u_hop (
        .clk                (clk),
        .core_rst           (core_rst),
        .scan_en            (1'b0),
        .load_done          (load_done),
        .load_rejected      (1'b0),
        .load_busy          (1'b0),
        .load_taken         (load_taken),
        .scoring_busy       (),
        .snapshot_done      (1'b1),
        .cfg_graph_base     (32'h0001_0000),
        .cfg_vector_base    (32'h0000_0000),
        .cfg_entry_id       (hop_entry_id),
        .cfg_hop_limit      (hop_limit),
        .status_busy        (),
        .status_query_count (),
        .beam_clear         (hop_beam_clear),
        .expand_request     (hop_expand_request),
        .expand_done        (expand_done),
        .expand_found       (expand_found),
        .expand_id          (expand_id),
        .score_retire       (score_retire),
        .result_start       (hop_result_start),
        .result_error       (hop_result_error),
        .result_hop_limit   (hop_result_hop_limit),
        .result_done        (result_done),
        .discard_retire     (discard_retire),
        .axi_error          (axi_error),
        .slot_ids           (slot_ids),
        .axi_arid           (axi_arid),
        .axi_araddr         (axi_araddr),
        .axi_arvalid        (axi_arvalid),
        .axi_arready        (1'b1),
        .list_beat_valid    (list_beat_valid),
        .list_beat_last     (list_beat_last),
        .list_beat_error    (1'b0),
        .list_beat_data     (list_beat_data)
    );

    // ========================================================================
    // Arithmetic of the specification
    // ========================================================================
    function automatic longint rne(longint value, int bits);
        longint floor_value;
        longint remainder;
        longint half;
        floor_value = value >>> bits;
        remainder = value - (floor_value <<< bits);
        half = longint'(1) <<< (bits - 1);
        if (remainder > half)
            return floor_value + 1;
        if (remainder == half)
            return floor_value + (floor_value & 1);
        return floor_value;
    endfunction

    function automatic longint saturate(longint value, int bits);
        longint high;
        longint low;
        high = (longint'(1) <<< (bits - 1)) - 1;
        low = -(longint'(1) <<< (bits - 1));
        if (value > high)
            return high;
        if (value < low)
            return low;
        return value;
    endfunction

    longint query [0:127];
    longint scale [0:127];
    longint offset [0:127];
    longint weight [0:127];
    longint query_bias = 0;

    function automatic void fold_query();
        longint sum;
        sum = 0;
        for (int d = 0; d < 128; d++) begin
            weight[d] = saturate(rne(query[d] * scale[d], 20), 12);
            sum += query[d] * offset[d];
        end
        query_bias = saturate(rne(sum, 4), 32);
    endfunction

    function automatic logic [31:0] score_of(logic [7:0] codes [0:127]);
        longint sum;
        sum = 0;
        for (int d = 0; d < 128; d++)
            sum += weight[d] * longint'(codes[d]);
        return 32'(saturate(sum + query_bias, 32));
    endfunction

    // ========================================================================
    // Chosen scores
    // ========================================================================
    // The directed cases load weights 1 and 256 in dimensions 0 and 1 and
    // -2048 in the rest, so any score from the bias less 65,802,240 to the
    // bias plus 65,535 has exact codes.
    localparam longint FINE_MAX = 65535;
    localparam longint COARSE_MAX = 126 * 255;

    function automatic void directed_weights();
        for (int d = 0; d < 128; d++)
            weight[d] = (d == 0) ? 1 : (d == 1) ? 256 : -2048;
    endfunction

    // A pushed score asks for the largest sum of its sign, so that the ends
    // of the range come out of saturation rather than exact.
    function automatic void codes_for(logic [31:0] target, bit push, output logic [7:0] codes [0:127]);
        longint sum;
        longint coarse;
        longint fine;
        int     start;
        sum = longint'($signed(target)) - query_bias;
        if (push)
            sum = $signed(target) < 0 ? -2048 * COARSE_MAX : FINE_MAX;
        coarse = (sum < 0) ? (-sum + 2047) / 2048 : 0;
        fine = sum + 2048 * coarse;
        if (fine > FINE_MAX || coarse > COARSE_MAX)
            fail($sformatf("bench: score %h is out of reach of bias %h", target, 32'(query_bias)));
        for (int d = 0; d < 128; d++)
            codes[d] = 8'h00;
        codes[0] = 8'(fine);
        codes[1] = 8'(fine >> 8);
        start = random_below(126);
        for (int k = 0; k < 126 && coarse > 0; k++) begin
            codes[2 + (start + k) % 126] = 8'((coarse > 255) ? 255 : coarse);
            coarse -= (coarse > 255) ? 255 : coarse;
        end
        if (score_of(codes) !== target)
            fail($sformatf("bench: codes give %h instead of %h", score_of(codes), target));
    endfunction

    // Rank key: inverted sign, score, inverted ID, one unsigned compare
    function automatic logic [55:0] key_of(logic [31:0] score, logic [23:0] id);
        return {~score[31], score[30:0], ~id};
    endfunction

    function automatic logic [31:0] key_score(logic [55:0] key);
        return {~key[55], key[54:24]};
    endfunction

    function automatic logic [23:0] key_id(logic [55:0] key);
        return ~key[23:0];
    endfunction

    // ========================================================================
    // Beam model
    // ========================================================================
    int          beam_count = 0;
    logic [31:0] beam_score [0:BEAM_WIDTH-1];
    logic [23:0] beam_id [0:BEAM_WIDTH-1];
    bit          beam_expanded [0:BEAM_WIDTH-1];

    function automatic bit ranks_above(logic [31:0] score_a, logic [23:0] id_a, logic [31:0] score_b,
                                       logic [23:0] id_b);
        if ($signed(score_a) != $signed(score_b))
            return $signed(score_a) > $signed(score_b);
        return id_a < id_b;
    endfunction

    // Returns the rank taken, or -1 when the score falls off a full beam.
    // A key equal to a stored one ranks below it.
    int          equal_keys = 0;
    int          equal_keys_dropped = 0;

    function automatic int beam_insert(logic [31:0] score, logic [23:0] id);
        int place;
        place = 0;
        for (int i = 0; i < beam_count; i++)
            if (beam_score[i] == score && beam_id[i] == id) begin
                equal_keys++;
                break;
            end
        while (place < beam_count && !ranks_above(score, id, beam_score[place], beam_id[place]))
            place++;
        if (place >= BEAM_WIDTH) begin
            if (beam_score[BEAM_WIDTH - 1] == score && beam_id[BEAM_WIDTH - 1] == id
                && beam_expanded[BEAM_WIDTH - 1])
                equal_keys_dropped++;
            return -1;
        end
        for (int i = BEAM_WIDTH - 1; i > place; i--) begin
            beam_score[i] = beam_score[i - 1];
            beam_id[i] = beam_id[i - 1];
            beam_expanded[i] = beam_expanded[i - 1];
        end
        beam_score[place] = score;
        beam_id[place] = id;
        beam_expanded[place] = 0;
        if (beam_count < BEAM_WIDTH)
            beam_count++;
        return place;
    endfunction

    function automatic int best_unexpanded();
        for (int i = 0; i < beam_count; i++)
            if (!beam_expanded[i])
                return i;
        return -1;
    endfunction

    function automatic int unexpanded_count();
        int count;
        count = 0;
        for (int i = 0; i < beam_count; i++)
            count += beam_expanded[i] ? 0 : 1;
        return count;
    endfunction

    // ========================================================================
    // Monitor
    // ========================================================================
    // Every check runs here on the values sampled at the clock edge, so the
    // stimulus only drives. The overlap case turns the checks off.
    bit          checking = 1'b1;

    logic [31:0] pending_score [$];
    logic [23:0] pending_id [$];
    longint      read_cycle [$];
    int          in_flight = 0;
    int          latency_seen = -1;
    int          scores_checked = 0;
    int          scores_dropped = 0;

    bit          compare_held = 1'b0;
    logic [31:0] compare_score;
    logic [23:0] compare_id;

    longint      last_compare = -100;
    longint      last_retire = -100;
    longint      last_clear = -100;
    longint      last_stream_end = -100;
    logic [31:0] retired_score;
    logic [23:0] retired_id;

    longint      expand_due [$];
    bit          expand_expect_found [$];
    logic [23:0] expand_expect_id [$];

    int          stream_state = 0;
    int          stream_beats = 0;
    longint      stream_start = 0;
    longint      ready_hold = -1;
    int          stream_count = 0;
    logic [63:0] stream_expected [0:RESULT_BEATS-1];
    bit          stream_stalled = 1'b0;
    logic [63:0] stream_stalled_data;

    // Hazard counts, each the tightest timing of its kind
    int          tight_scores = 0;
    int          clears_after_retire = 0;
    int          clears_before_compare = 0;
    int          expansions_after_retire = 0;
    int          new_entries_expanded = 0;
    int          compares_after_expansion = 0;
    int          streams_after_retire = 0;
    int          streams_with_new_entry = 0;
    int          compares_after_stream = 0;

    task automatic monitor_cycle();
        int          place;
        int          latency;
        int          best;
        logic [63:0] expected;

        // Vector reads and score copies
        if (beat_valid && beat_index == 2'd3)
            read_cycle.push_back(cycle);
        for (int g = 1; g < COPIES; g++)
            if (score_valid[g] !== score_valid[0] || (score_valid[0] && (score_value[g] !== score_value[0]
                                                      || score_id[g] !== score_id[0])))
                fail($sformatf("score copy %0d differs from copy 0", g));

        // S6: insertion and retire
        if (score_retire !== compare_held)
            fail(compare_held ? "no score_retire in the cycle after score_valid"
                              : "score_retire without a score in the cycle before");
        if (compare_held) begin
            for (int g = 0; g < COPIES; g++)
                if (score_value[g] !== compare_score || score_id[g] !== compare_id)
                    fail($sformatf("score copy %0d changed before the insertion", g));
            if (read_cycle.size() == 0) begin
                fail("score retired with no vector read");
            end else begin
                latency = int'(cycle - read_cycle.pop_front()) + 1;
                if (latency_seen < 0)
                    latency_seen = latency;
                if (latency != SCORE_LATENCY)
                    fail($sformatf("score latency %0d, expected %0d", latency, SCORE_LATENCY));
                if (latency > LATENCY_LIMIT)
                    fail($sformatf("score latency %0d above the limit of %0d", latency, LATENCY_LIMIT));
            end
            place = beam_insert(compare_score, compare_id);
            if (place < 0)
                scores_dropped++;
            last_retire = cycle;
            retired_score = compare_score;
            retired_id = compare_id;
            scores_checked++;
            in_flight--;
        end

        // S5: compare
        compare_held = score_valid[0];
        if (score_valid[0]) begin
            if (cycle - last_compare < SCORE_SPACING)
                fail($sformatf("scores %0d cycles apart", cycle - last_compare));
            if (cycle - last_compare == SCORE_SPACING)
                tight_scores++;
            if (expand_done)
                compares_after_expansion++;
            if (cycle - last_stream_end == 1)
                compares_after_stream++;
            last_compare = cycle;
            if (pending_score.size() == 0) begin
                fail($sformatf("score %h for ID %h with no vector sent", score_value[0], score_id[0]));
            end else begin
                if (score_value[0] !== pending_score[0] || score_id[0] !== pending_id[0])
                    fail($sformatf("score %h for ID %h, expected %h for ID %h", score_value[0], score_id[0],
                                   pending_score[0], pending_id[0]));
                compare_score = pending_score.pop_front();
                compare_id = pending_id.pop_front();
            end
        end

        // Beam clear
        if (unit_clear) begin
            if (score_valid[0] || score_retire)
                fail("beam_clear with a score in S5 or S6");
            if (cycle - last_retire == 1)
                clears_after_retire++;
            last_clear = cycle;
            beam_count = 0;
        end
        if (score_valid[0] && cycle - last_clear == 1 && last_clear - last_retire == 2)
            clears_before_compare++;

        // Expansion, answered two cycles after its request
        if (expand_done) begin
            if (expand_due.size() == 0 || expand_due[0] != cycle) begin
                fail("expand_done without a request two cycles before");
            end else begin
                if (expand_found !== expand_expect_found[0]
                    || (expand_expect_found[0] && expand_id !== expand_expect_id[0]))
                    fail($sformatf("expansion found %b ID %h, expected %b ID %h", expand_found, expand_id,
                                   expand_expect_found[0], expand_expect_id[0]));
                void'(expand_due.pop_front());
                void'(expand_expect_found.pop_front());
                void'(expand_expect_id.pop_front());
            end
        end
        if (expand_due.size() != 0 && expand_due[0] <= cycle) begin
            fail("no expand_done two cycles after the request");
            void'(expand_due.pop_front());
            void'(expand_expect_found.pop_front());
            void'(expand_expect_id.pop_front());
        end
        if (unit_expand_request) begin
            if (score_valid[0] || score_retire)
                fail("expand_request with a score in S5 or S6");
            best = best_unexpanded();
            expand_due.push_back(cycle + EXPAND_CYCLES);
            expand_expect_found.push_back(best >= 0);
            expand_expect_id.push_back(best >= 0 ? beam_id[best] : 24'h0);
            if (cycle - last_retire == 1) begin
                expansions_after_retire++;
                if (best >= 0 && beam_id[best] == retired_id && beam_score[best] == retired_score)
                    new_entries_expanded++;
            end
            if (best >= 0)
                beam_expanded[best] = 1;
        end

        // Result stream
        case (stream_state)
            0: begin
                if (result_valid || result_busy || result_done)
                    fail($sformatf("result port valid %b busy %b done %b with no stream", result_valid,
                                   result_busy, result_done));
                if (unit_result_start) begin
                    if (score_valid[0] || score_retire)
                        fail("result_start with a score in S5 or S6");
                    for (int i = 0; i < RESULT_BEATS; i++)
                        if (i < beam_count)
                            stream_expected[i] = {beam_score[i], 5'b0, unit_result_hop_limit, unit_result_error,
                                                  1'b1, beam_id[i]};
                        else
                            stream_expected[i] = {32'h0, 5'b0, unit_result_hop_limit, unit_result_error, 1'b0,
                                                  24'h0};
                    if (cycle - last_retire == 1) begin
                        streams_after_retire++;
                        for (int i = 0; i < RESULT_BEATS && i < beam_count; i++)
                            if (beam_id[i] == retired_id && beam_score[i] == retired_score)
                                streams_with_new_entry++;
                    end
                    stream_state = 1;
                    stream_beats = 0;
                    stream_start = cycle;
                    stream_stalled = 1'b0;
                    stream_count++;
                end
            end
            1: begin
                if (!result_busy)
                    fail("result_busy low while the result stream runs");
                if (result_done)
                    fail("result_done before the last beat");
                if (stream_stalled && (!result_valid || result_data !== stream_stalled_data))
                    fail("result beat changed before it was accepted");
                stream_stalled = result_valid && !result_ready;
                stream_stalled_data = result_data;
                if (result_valid && result_ready) begin
                    expected = stream_expected[stream_beats];
                    if (result_data !== expected)
                        fail($sformatf("result beat %0d: %h, expected %h", stream_beats, result_data, expected));
                    if (result_last !== (stream_beats == RESULT_BEATS - 1))
                        fail($sformatf("result beat %0d: result_last %b", stream_beats, result_last));
                    stream_beats++;
                    if (stream_beats == RESULT_BEATS) begin
                        if (ready_hold >= 0 && cycle != ready_hold)
                            fail($sformatf("last result beat in cycle %0d, planned for %0d", cycle, ready_hold));
                        last_stream_end = cycle;
                        stream_state = 2;
                    end
                end
            end
            default: begin
                if (!result_done)
                    fail("result_done not in the cycle after the last beat");
                if (result_busy)
                    fail("result_busy high in the result_done cycle");
                if (result_valid)
                    fail("result_valid high after the last beat");
                stream_state = 0;
            end
        endcase
    endtask

    always @(posedge clk)
        if (!core_rst && checking)
            monitor_cycle();

    // ========================================================================
    // Core reset monitor
    // ========================================================================
    // The insert flags are cleared by a core reset, so from the first reset
    // edge on no score is compared, retired or written until a new vector
    // comes through.
    bit          reset_before = 1'b1;
    int          resets_in_compare = 0;
    int          resets_in_insert = 0;

    always @(posedge clk) begin
        if (checking && cycle > 1 && reset_before && (score_valid[0] !== 1'b0 || score_retire !== 1'b0))
            fail($sformatf("score_valid %b score_retire %b in a cycle after a core reset edge", score_valid[0],
                           score_retire));

        // First reset cycle: the model forgets everything in flight
        if (checking && core_rst && !reset_before) begin
            if (score_valid[0] === 1'b1)
                resets_in_compare++;
            if (score_retire === 1'b1)
                resets_in_insert++;
            pending_score.delete();
            pending_id.delete();
            read_cycle.delete();
            in_flight = 0;
            compare_held = 1'b0;
            expand_due.delete();
            expand_expect_found.delete();
            expand_expect_id.delete();
            stream_state = 0;
            beam_count = 0;
            last_compare = -100;
            last_retire = -100;
            last_clear = -100;
            last_stream_end = -100;
        end
        reset_before = core_rst;
    end

    // ========================================================================
    // Hop monitor
    // ========================================================================
    // Every vector that the hop unit requests retires once, by its score in
    // S6 or by a discard, and the hop ends when the last one has retired. A
    // score retire and a discard in one cycle count as two.
    int          hop_requested = 0;
    int          hop_retired = 0;
    longint      hop_last_retire = -100;
    bit          hop_last_double = 1'b0;
    bit          hop_list_requested = 1'b0;
    bit          hop_error_seen = 1'b0;
    logic [23:0] hop_nodes [$];
    int          retire_discard_cycles = 0;
    int          hops_ended = 0;
    int          hops_ending_double = 0;

    always @(posedge clk) begin
        if (hop_control && !core_rst) begin
            if (load_taken) begin
                hop_requested = 0;
                hop_retired = 0;
                hop_error_seen = 1'b0;
                hop_nodes.delete();
            end

            // Read requests, answered at once
            if (axi_arvalid) begin
                if (axi_arid == 6'd32) begin
                    hop_list_requested = 1'b1;
                end else begin
                    hop_requested++;
                    hop_nodes.push_back(axi_araddr[30:7]);
                end
            end
            if (axi_error)
                hop_error_seen = 1'b1;

            // Retires
            if (score_retire || discard_retire) begin
                hop_retired += int'(score_retire) + int'(discard_retire);
                hop_last_retire = cycle;
                hop_last_double = score_retire && discard_retire;
                if (hop_last_double)
                    retire_discard_cycles++;
                if (hop_retired > hop_requested)
                    fail($sformatf("%0d retires for %0d vectors requested", hop_retired, hop_requested));
            end

            // Hop end, seen as the expansion request that follows it
            if (hop_expand_request) begin
                if (hop_retired != hop_requested)
                    fail($sformatf("hop ended with %0d of %0d vectors retired", hop_retired, hop_requested));
                else if (hop_requested != 0 && cycle - hop_last_retire != 2)
                    fail($sformatf("hop ended %0d cycles after its last retire, expected 2",
                                   cycle - hop_last_retire));
                hops_ended++;
                if (hop_requested != 0 && hop_last_double)
                    hops_ending_double++;
                hop_requested = 0;
                hop_retired = 0;
            end else if (hop_requested != 0 && hop_retired == hop_requested && cycle - hop_last_retire == 2) begin
                fail($sformatf("no hop end two cycles after the last of %0d vectors retired", hop_requested));
            end

            if (hop_result_start && hop_result_error !== hop_error_seen)
                fail($sformatf("result_error %b after a search with error responses %b", hop_result_error,
                               hop_error_seen));
        end
    end

    // ========================================================================
    // Stimulus plan
    // ========================================================================
    // A plan lists what is driven in each cycle of a stretch, counted from
    // its start. The next_* functions place each action at the earliest
    // cycle that the insertion rules allow after the one before.
    logic [31:0] plan_score [int];
    logic [23:0] plan_id [int];
    bit          plan_push [int];
    bit          plan_clear [int];
    bit          plan_expand [int];
    bit          plan_results [int];
    int          plan_ready [int];
    bit          plan_discard [int];
    int          plan_core_reset [int];
    int          plan_end;
    int          beat_free;
    int          compare_free;
    int          control_free;
    int          plan_retire;

    function automatic void plan_reset();
        plan_score.delete();
        plan_id.delete();
        plan_push.delete();
        plan_clear.delete();
        plan_expand.delete();
        plan_results.delete();
        plan_ready.delete();
        plan_discard.delete();
        plan_core_reset.delete();
        plan_end = 0;
        beat_free = 0;
        compare_free = COMPARE_CYCLE;
        control_free = 0;
        plan_retire = -1;
        ready_hold = -1;
    endfunction

    function automatic void next_vector(logic [31:0] score, logic [23:0] id, bit push = 1'b0);
        int first;
        first = maximum(beat_free, compare_free - COMPARE_CYCLE);
        plan_score[first] = score;
        plan_id[first] = id;
        plan_push[first] = push;
        beat_free = first + 4;
        compare_free = first + COMPARE_CYCLE + SCORE_SPACING;
        plan_retire = first + RETIRE_CYCLE;
        plan_end = maximum(plan_end, plan_retire + 1);
    endfunction

    function automatic void next_key(logic [55:0] key);
        next_vector(key_score(key), key_id(key));
    endfunction

    function automatic void next_clear(int after_retire);
        int at;
        at = maximum(plan_retire + after_retire, control_free);
        plan_clear[at] = 1'b1;
        control_free = at + 1;
        compare_free = maximum(compare_free, at + 1);
        plan_end = maximum(plan_end, at + 1);
    endfunction

    function automatic void next_expansion();
        int at;
        at = maximum(plan_retire + 1, control_free);
        plan_expand[at] = 1'b1;
        control_free = at + EXPAND_CYCLES + 1;
        compare_free = maximum(compare_free, at + EXPAND_CYCLES);
        plan_end = maximum(plan_end, at + EXPAND_CYCLES + 1);
    endfunction

    // The last beat is held back to a fixed cycle, so the next compare can
    // be placed in the result_done cycle.
    function automatic void next_results(int ready_percent);
        int at;
        at = maximum(plan_retire + 1, control_free);
        plan_results[at] = 1'b1;
        plan_ready[at] = ready_percent;
        control_free = at + STREAM_CYCLES + 2;
        compare_free = maximum(compare_free, at + STREAM_CYCLES + 1);
        plan_end = maximum(plan_end, at + STREAM_CYCLES + 2);
    endfunction

    // A discard of an errored vector, as the vector buffer retires it
    function automatic void next_discard(int at);
        plan_discard[at] = 1'b1;
        plan_end = maximum(plan_end, at + 1);
    endfunction

    // A core reset of the specification's shortest length, four cycles
    function automatic void next_core_reset(int at);
        plan_core_reset[at] = 4;
        plan_end = maximum(plan_end, at + 6);
    endfunction

    // ========================================================================
    // Stimulus
    // ========================================================================
    logic [7:0]  drive_codes [0:127];
    logic [23:0] drive_id;
    int          ready_percent = 100;

    task automatic idle_inputs();
        beat_valid = 1'b0;
        beat_index = 2'(random32());
        beat_id = 24'(random32());
        beat_data = {8{random32()}};
        beam_clear = 1'b0;
        expand_request = 1'b0;
        result_start = 1'b0;
        result_error = 1'b0;
        result_hop_limit = 1'b0;
        result_ready = 1'b0;
        discard_retire = 1'b0;
        axi_error = 1'b0;
        list_beat_valid = 1'b0;
        list_beat_last = 1'b0;
        list_beat_data = '0;
    endtask

    task automatic expect_score(logic [23:0] id, logic [7:0] codes [0:127]);
        pending_score.push_back(score_of(codes));
        pending_id.push_back(id);
        in_flight++;
    endtask

    task automatic drive_beat(int beat);
        beat_valid = 1'b1;
        beat_index = 2'(beat);
        beat_id = (beat == 3) ? drive_id : 24'(random32());
        for (int j = 0; j < 32; j++)
            beat_data[8 * j +: 8] = drive_codes[32 * beat + j];
    endtask

    task automatic drain();
        int waited;
        waited = 0;
        while (waited < 300 && checking && (in_flight != 0 || expand_due.size() != 0 || stream_state != 0)) begin
            @(posedge clk);
            waited++;
        end
        if (checking && in_flight != 0)
            fail($sformatf("%0d scores never came", in_flight));
        if (checking && (expand_due.size() != 0 || stream_state != 0))
            fail("an expansion or a result stream never ended");
        repeat (checking ? 2 : 30) @(posedge clk);
    endtask

    task automatic run_plan();
        longint base;
        int     beat;
        int     reset_left;
        beat = -1;
        reset_left = 0;
        #(DRIVE_DELAY);
        base = cycle;
        for (int k = 0; k < plan_end; k++) begin
            idle_inputs();

            // Vector beats
            if (plan_score.exists(k)) begin
                codes_for(plan_score[k], plan_push[k], drive_codes);
                drive_id = plan_id[k];
                expect_score(drive_id, drive_codes);
                beat = 0;
            end
            if (beat >= 0) begin
                drive_beat(beat);
                beat = (beat == 3) ? -1 : beat + 1;
            end

            // Core reset, discards
            if (plan_core_reset.exists(k))
                reset_left = plan_core_reset[k];
            core_rst = reset_left > 0;
            if (reset_left > 0)
                reset_left--;
            discard_retire = plan_discard.exists(k);
            axi_error = plan_discard.exists(k);

            // Beam controls
            beam_clear = plan_clear.exists(k);
            expand_request = plan_expand.exists(k);
            if (plan_results.exists(k)) begin
                result_start = 1'b1;
                result_error = random32() >= 32'h8000_0000;
                result_hop_limit = random32() >= 32'h8000_0000;
                ready_percent = plan_ready[k];
                ready_hold = base + k + STREAM_CYCLES;
            end
            if (ready_hold >= 0 && stream_state == 1 && stream_beats == RESULT_BEATS - 1)
                result_ready = (cycle == ready_hold);
            else
                result_ready = random_below(100) < ready_percent;

            @(posedge clk);
            #(DRIVE_DELAY);
        end
        idle_inputs();
        drain();
        plan_reset();
    endtask

    task automatic load_weights();
        for (int d = 0; d < 128; d++) begin
            @(posedge clk);
            #(DRIVE_DELAY);
            weight_shift = 1'b1;
            weight_data = 12'(weight[d]);
        end
        @(posedge clk);
        #(DRIVE_DELAY);
        weight_shift = 1'b0;
        weight_data = 12'(random32());
        bias = 32'(query_bias);
    endtask

    // The bias port changes only while no vector is in the array
    task automatic set_bias(logic [31:0] value);
        query_bias = longint'($signed(value));
        bias = value;
    endtask

    task automatic clear_beam();
        plan_reset();
        next_clear(1);
        run_plan();
    endtask

    // Four beats on consecutive cycles, beat 0 first
    task automatic send_vector(logic [23:0] id, logic [7:0] codes [0:127]);
        expect_score(id, codes);
        drive_codes = codes;
        drive_id = id;
        for (int b = 0; b < 4; b++) begin
            #(DRIVE_DELAY);
            drive_beat(b);
            @(posedge clk);
        end
        #(DRIVE_DELAY);
        idle_inputs();
    endtask

    // Whole beam: the best 16 with their scores, then every unexpanded ID
    // in rank order through expansions, and one expansion that finds none
    task automatic beam_readback();
        int expansions;
        expansions = unexpanded_count() + 1;
        plan_reset();
        next_results(random_below(2) == 0 ? 100 : 60);
        for (int i = 0; i < expansions; i++)
            next_expansion();
        run_plan();
    endtask

    // ========================================================================
    // Random batches
    // ========================================================================
    task automatic random_batches();
        logic [7:0] codes [0:127];
        logic [7:0] repeated [0:127];
        int vectors;
        int next_id;
        next_id = 1;

        for (int batch = 0; batch < 24; batch++) begin
            // Query and table, with saturating extremes in some batches
            for (int d = 0; d < 128; d++) begin
                case (batch % 4)
                    0: begin
                        query[d] = longint'($signed(16'(random32())));
                        scale[d] = longint'(16'(random32()));
                        offset[d] = longint'($signed(16'(random32())));
                    end
                    1: begin
                        query[d] = longint'($signed(16'(random32())));
                        scale[d] = longint'(16'(random32()) >> 6);
                        offset[d] = longint'($signed(16'(random32()))) >>> 4;
                    end
                    2: begin
                        query[d] = 32767;
                        scale[d] = 65535;
                        offset[d] = 32767;
                    end
                    default: begin
                        query[d] = -32768;
                        scale[d] = 65535;
                        offset[d] = 32767;
                    end
                endcase
            end
            if (batch == 6)
                for (int d = 0; d < 128; d++)
                    offset[d] = 0;
            fold_query();
            load_weights();
            clear_beam();

            // Vectors back to back and with gaps, some repeated for ties
            vectors = 8 + random_below(50);
            for (int v = 0; v < vectors; v++) begin
                for (int d = 0; d < 128; d++) begin
                    case (random_below(8))
                        0: codes[d] = 8'hFF;
                        1: codes[d] = 8'h00;
                        default: codes[d] = 8'(random32());
                    endcase
                end
                if (v % 5 == 4)
                    codes = repeated;
                repeated = codes;
                send_vector({12'(random32()), 12'(next_id)}, codes);
                next_id++;
                if (random_below(3) == 0)
                    repeat (random_below(6)) @(posedge clk);
            end
            drain();

            // Expansions, then the result stream
            plan_reset();
            for (int i = 0; i < 3 + random_below(4); i++)
                next_expansion();
            next_results(batch % 2 == 0 ? 100 : 50);
            run_plan();
        end

        // Empty beam: no expansion and invalid entries only
        clear_beam();
        beam_readback();
    endtask

    // ========================================================================
    // Directed cases
    // ========================================================================
    // Every case loads the directed weights, starts from an empty beam and
    // ends with a readback of the whole beam.
    task automatic directed_start(logic [31:0] bias_value);
        directed_weights();
        query_bias = longint'($signed(bias_value));
        load_weights();
        clear_beam();
    endtask

    // Keys that differ from the one before in one 8-bit part alone, then
    // keys that win or lose in one part while every lower part goes the
    // other way
    task automatic case_key_parts();
        logic [55:0] base;
        logic [55:0] step;
        logic [55:0] lower;
        base = key_of(32'h4050_6070, 24'h40_5060);
        directed_start(32'h4200_0000);

        plan_reset();
        next_key(base);
        for (int part = 0; part < 7; part++) begin
            step = 56'd1 << (8 * part);
            next_key(base + step);
            next_key(base - step);
        end
        run_plan();
        beam_readback();

        clear_beam();
        plan_reset();
        next_key(base);
        for (int part = 0; part < 7; part++) begin
            step = 56'd1 << (8 * part);
            lower = step - 56'd1;
            next_key(((base + step) & ~lower));
            next_key(((base - step) | lower));
        end
        run_plan();
        beam_readback();
    endtask

    // Neighbouring keys across every bit of the key, and keys that differ in
    // that bit alone, so that every split of the compare into parts is
    // crossed. Above key bit 49 a one-bit step is more than the 27-bit sum
    // can span, so only the neighbours are sent there.
    task automatic case_key_bits();
        logic [63:0] prefix;
        logic [55:0] lower;
        logic [55:0] keys [3];
        int          count;
        directed_start(32'h0);

        for (int b = 0; b < 56; b++) begin
            prefix = {random32(), random32()};
            lower = (56'd1 << b) - 56'd1;
            keys[0] = (prefix[55:0] & ~(56'd1 << b)) | lower;
            keys[1] = keys[0] + 56'd1;
            keys[2] = keys[0] | (56'd1 << b);
            count = (b == 0 || b >= 50) ? 2 : 3;
            set_bias(key_score(keys[count - 1]));
            clear_beam();

            plan_reset();
            for (int i = 0; i < count; i++)
                next_key(keys[(b % 2 == 0) ? i : count - 1 - i]);
            next_results(100);
            run_plan();
        end
    endtask

    // Around zero, at the most positive and at the most negative score, with
    // ties and with saturated and exact ends
    task automatic case_signs();
        directed_start(32'h0100_0000);

        plan_reset();
        next_vector(32'h0000_0000, 24'h00_0010);
        next_vector(32'hFFFF_FFFF, 24'h00_0011);
        next_vector(32'h0000_0001, 24'h00_0012);
        next_vector(32'hFFFF_FFFE, 24'h00_0013);
        next_vector(32'h00FF_FFFF, 24'h00_0014);
        next_vector(32'hFF00_0000, 24'h00_0015);
        next_vector(32'h0000_0000, 24'h00_000F);
        next_vector(32'hFFFF_FFFF, 24'h00_0016);
        run_plan();

        set_bias(32'h7FFF_FF00);
        plan_reset();
        next_vector(32'h7FFF_FFFF, 24'h80_0000, 1'b1);
        next_vector(32'h7FFF_FFFE, 24'h00_0020);
        next_vector(32'h7FFF_FFFF, 24'h7F_FFFF, 1'b1);
        next_vector(32'h7FFF_FFFF, 24'hFF_FFFF, 1'b1);
        next_vector(32'h7FFF_FFFF, 24'h00_0000, 1'b1);
        next_vector(32'h7FFF_FF00, 24'h00_0021);
        next_vector(32'h7FFF_FFFF, 24'h00_0001);
        run_plan();

        set_bias(32'h8000_0100);
        plan_reset();
        next_vector(32'h8000_0000, 24'h00_0002, 1'b1);
        next_vector(32'h8000_0001, 24'h00_0030);
        next_vector(32'h8000_0000, 24'hFF_FFFE, 1'b1);
        next_vector(32'h8000_0000, 24'h00_0001);
        next_vector(32'h8000_0100, 24'h00_0031);
        run_plan();
        beam_readback();
    endtask

    // Each score above, below or equal to the one before, up to a full beam
    // and on into it
    task automatic case_order();
        logic [31:0] score;
        directed_start(32'h0100_0000);

        plan_reset();
        for (int i = 0; i < 10; i++)
            next_vector(32'h1000 * (i + 1), 24'h100 + 24'(i));
        for (int i = 0; i < 6; i++)
            next_vector(32'h0F00 - 32'h10 * i, 24'h200 + 24'(i));
        score = 32'h0F00 - 32'h50;
        for (int i = 1; i <= 4; i++)
            next_vector(score, 24'h205 + 24'(i));
        for (int i = 1; i <= 4; i++)
            next_vector(score, 24'h200 - 24'(i));
        for (int i = 24; i < BEAM_WIDTH; i++)
            next_vector(32'h0800 - 32'(i), 24'h400 + 24'(i));
        next_vector(32'h0000_F000, 24'h300);
        next_vector(32'h0000_0100, 24'h301);
        next_vector(32'h0000_0100, 24'h302);
        next_vector(32'h0000_0100, 24'h2FF);
        next_vector(32'h0000_F000, 24'h2FE);
        next_vector(32'h0000_F000, 24'h2FD);
        next_vector(32'h0000_0F00, 24'h303);
        run_plan();
        beam_readback();
    endtask

    // An empty beam, a beam filled at the tightest spacing, inserts and drops
    // at its end, and a clear back to empty
    task automatic case_full_empty();
        logic [31:0] score;
        logic [23:0] id;
        int          middle;
        directed_start(32'h0100_0000);
        beam_readback();

        plan_reset();
        for (int i = 0; i < BEAM_WIDTH; i++)
            next_vector(32'(random_below(32'h00FF_FFFF)), 24'h1000 + 24'(4 * i));
        run_plan();

        middle = BEAM_WIDTH / 2;
        plan_reset();
        score = beam_score[BEAM_WIDTH - 1];
        id = beam_id[BEAM_WIDTH - 1];
        next_vector(score - 1, 24'h0F_0000);
        next_vector(score, id + 1);
        next_vector(score, id - 1);
        next_vector(beam_score[0] + 1, 24'h0F_0001);
        next_vector(beam_score[0], 24'h00_0000);
        next_vector(beam_score[middle], beam_id[middle] + 2);
        run_plan();
        beam_readback();

        plan_reset();
        next_vector(32'h0000_1234, 24'h0F_0002);
        next_clear(1);
        run_plan();
        beam_readback();

        plan_reset();
        next_vector(32'h0000_4321, 24'h0F_0003);
        run_plan();
        beam_readback();
    endtask

    // A clear in the first cycle after a retire, or in the last before the
    // next compare, with the stream of vectors going on around it
    task automatic case_clear();
        int leading [4] = '{3, 4, BEAM_WIDTH + 2, 2};
        int after_retire [4] = '{1, 2, 1, 2};
        int trailing [4] = '{3, 2, 4, 1};
        int id;
        directed_start(32'h0100_0000);
        id = 24'h2000;

        for (int segment = 0; segment < 4; segment++) begin
            plan_reset();
            for (int i = 0; i < leading[segment]; i++)
                next_vector(32'(random_below(32'h00FF_FFFF)), 24'(id++));
            next_clear(after_retire[segment]);
            for (int i = 0; i < trailing[segment]; i++)
                next_vector(32'(random_below(32'h00FF_FFFF)), 24'(id++));
            run_plan();
            beam_readback();
        end
    endtask

    // An expansion in the first cycle after a retire, the next compare in the
    // expand_done cycle
    task automatic case_expand();
        directed_start(32'h0100_0000);

        plan_reset();
        next_vector(32'd100, 24'h10);
        next_expansion();
        next_vector(32'd200, 24'h11);
        next_expansion();
        next_vector(32'd150, 24'h12);
        next_expansion();
        next_vector(32'd50, 24'h13);
        next_expansion();
        next_expansion();
        next_vector(32'd300, 24'h14);
        next_vector(32'd120, 24'h15);
        next_expansion();
        next_expansion();
        next_vector(32'd150, 24'h0F);
        next_expansion();
        for (int i = 0; i < BEAM_WIDTH - 7; i++)
            next_vector(32'd10 + 32'(i), 24'h100 + 24'(i));
        next_expansion();
        next_vector(32'd1000, 24'h16);
        next_expansion();
        next_vector(32'd5, 24'h17);
        next_expansion();
        next_vector(32'd25, 24'h18);
        next_expansion();
        run_plan();
        beam_readback();
    endtask

    // A result stream started in the first cycle after a retire, the next
    // compare in the cycle after result_done
    task automatic case_results();
        directed_start(32'h0100_0000);

        plan_reset();
        next_vector(32'h0000_8000, 24'h20);
        next_results(100);
        next_vector(32'h0000_9000, 24'h21);
        next_results(100);
        for (int i = 0; i < 14; i++)
            next_vector(32'h0000_7000 - 32'h100 * i, 24'h30 + 24'(i));
        next_results(100);
        next_vector(32'h0000_1000, 24'h22);
        next_results(60);
        for (int i = 17; i < BEAM_WIDTH; i++)
            next_vector(32'h0000_0800 - 32'(i), 24'h50 + 24'(i));
        next_vector(32'h0000_7A00, 24'h23);
        next_results(60);
        next_vector(32'h0000_0001, 24'h24);
        next_results(100);
        run_plan();
        beam_readback();
    endtask

    // A key equal to a stored one, the same ID twice, right behind its twin
    // at the tightest spacing, then at the end, in the middle and at the top
    // of a full beam whose entries are all expanded. At the end it ranks
    // below the last entry and falls off, so the next expansion finds none.
    task automatic case_equal_keys();
        directed_start(32'h0100_0000);

        plan_reset();
        next_vector(32'h0000_5000, 24'h40);
        next_vector(32'h0000_5000, 24'h40);
        next_vector(32'h0000_6000, 24'h41);
        next_vector(32'h0000_5000, 24'h40);
        run_plan();
        beam_readback();

        clear_beam();
        plan_reset();
        for (int i = 0; i < BEAM_WIDTH; i++)
            next_vector(32'(random_below(32'h00FF_FFFF)), 24'h500 + 24'(i));
        run_plan();
        beam_readback();

        plan_reset();
        next_vector(beam_score[BEAM_WIDTH - 1], beam_id[BEAM_WIDTH - 1]);
        run_plan();
        beam_readback();

        plan_reset();
        next_vector(beam_score[BEAM_WIDTH / 2], beam_id[BEAM_WIDTH / 2]);
        next_vector(beam_score[0], beam_id[0]);
        run_plan();
        beam_readback();

        plan_reset();
        next_vector(beam_score[BEAM_WIDTH - 1], beam_id[BEAM_WIDTH - 1]);
        run_plan();
        beam_readback();
    endtask

    // A core reset whose first cycle is a score's S5, then one whose first
    // cycle is its S6, each with the next vector in the array. The beam
    // must read back empty, and a new query must then score normally.
    task automatic case_reset_insert();
        int id;
        directed_start(32'h0100_0000);
        id = 24'h3000;

        for (int stage = 0; stage < 2; stage++) begin
            plan_reset();
            for (int i = 0; i < 4; i++)
                next_vector(32'(random_below(32'h00FF_FFFF)), 24'(id++));
            next_core_reset(plan_retire - 1 + stage);
            next_vector(32'(random_below(32'h00FF_FFFF)), 24'(id++));
            run_plan();
            beam_readback();

            // The weight chain shifts during a reset, so the query is loaded again.
            load_weights();
            plan_reset();
            for (int i = 0; i < 3; i++)
                next_vector(32'(random_below(32'h00FF_FFFF)), 24'(id++));
            run_plan();
            beam_readback();
        end
    endtask

    // Frame handshake of the query loader
    task automatic hop_start(logic [23:0] entry);
        int waited;
        hop_entry_id = entry;
        hop_list_requested = 1'b0;
        @(posedge clk);
        #(DRIVE_DELAY);
        load_done = 1'b1;
        waited = 0;
        #(DRIVE_DELAY);
        while (!load_taken && waited < 1000) begin
            @(posedge clk);
            #(2 * DRIVE_DELAY);
            waited++;
        end
        if (!load_taken)
            fail("the hop unit never took the frame");
        @(posedge clk);
        #(DRIVE_DELAY);
        load_done = 1'b0;
    endtask

    task automatic hop_wait_requests(int count);
        int waited;
        waited = 0;
        while (hop_requested < count && waited < 200) begin
            @(posedge clk);
            #(DRIVE_DELAY);
            waited++;
        end
        repeat (8) @(posedge clk);
        #(DRIVE_DELAY);
        if (hop_requested != count)
            fail($sformatf("%0d vector requests, expected %0d", hop_requested, count));
    endtask

    // Neighbor list in four beats, answering the list request
    task automatic hop_send_list(logic [23:0] ids [$]);
        int waited;
        int index;
        waited = 0;
        while (!hop_list_requested && waited < 100) begin
            @(posedge clk);
            #(DRIVE_DELAY);
            waited++;
        end
        if (!hop_list_requested)
            fail("no neighbor list request");
        hop_list_requested = 1'b0;

        for (int beat = 0; beat < 4; beat++) begin
            @(posedge clk);
            #(DRIVE_DELAY);
            list_beat_valid = 1'b1;
            list_beat_last = beat == 3;
            for (int word = 0; word < 8; word++) begin
                index = 8 * beat + word;
                list_beat_data[32 * word +: 32] = (index < ids.size()) ? {8'h80, ids[index]} : {1'b0, 31'(random32())};
            end
        end
        @(posedge clk);
        #(DRIVE_DELAY);
        idle_inputs();
    endtask

    // The hop unit drives the beam for two searches. In the neighbor hop of
    // the first, the vectors retire in request order by the roles below: S by
    // its score, D by a discard in the same cycle as the score before it, A
    // by a discard in a cycle of its own, N by a discard in the cycle after
    // a score retire. The hop thus ends on a score retire and a discard
    // together. The second search has its entry vector discarded.
    task automatic case_retire_discard();
        string       roles;
        logic [23:0] neighbors [$];
        logic [23:0] nodes [$];
        directed_start(32'h0100_0000);
        ready_percent = 100;
        hop_limit = 16'd1;
        hop_control = 1'b1;

        // Entry hop
        hop_start(24'h00_0100);
        hop_wait_requests(1);
        plan_reset();
        next_vector(32'd500, hop_nodes[0]);
        plan_end = plan_retire + 12;
        run_plan();

        // Eleven new neighbors, one of them twice, and the entry again
        for (int i = 0; i < 11; i++)
            neighbors.push_back(24'h00_0110 + 24'(i));
        neighbors.push_back(24'h00_0112);
        neighbors.push_back(24'h00_0100);
        hop_send_list(neighbors);
        hop_wait_requests(11);
        nodes = hop_nodes;

        roles = "SDSASSDSNSD";
        plan_reset();
        for (int i = 0; i < roles.len() && i < nodes.size(); i++) begin
            case (roles[i])
                "S":     next_vector(32'd300 + 32'd45 * 32'(i), nodes[i]);
                "D":     next_discard(plan_retire);
                "A":     next_discard(plan_retire + 2);
                default: next_discard(plan_retire + 1);
            endcase
        end
        plan_end = maximum(plan_end, plan_retire + 40);
        run_plan();

        hop_control = 1'b0;
        beam_readback();
        hop_control = 1'b1;

        // Entry vector discarded: an empty beam and the error flag
        hop_start(24'h00_0200);
        hop_wait_requests(1);
        plan_reset();
        next_discard(4);
        plan_end = 40;
        run_plan();
        hop_control = 1'b0;
    endtask

    // Forbidden overlaps, which the beam unit's assertions must report. This
    // case never passes, and scripts/check_overlap.sh holds each overlap to
    // the assertions that must fire.
    task automatic case_overlap();
        directed_start(32'h0100_0000);
        checking = 1'b0;

        $display("overlap clear_s5: beam_clear with a score in S5");
        plan_reset();
        next_vector(32'd100, 24'h10);
        plan_clear[COMPARE_CYCLE] = 1'b1;
        run_plan();

        $display("overlap clear_s6: beam_clear with a score in S6");
        next_vector(32'd101, 24'h11);
        plan_clear[RETIRE_CYCLE] = 1'b1;
        run_plan();

        $display("overlap expand_s5: expand_request with a score in S5");
        next_vector(32'd102, 24'h12);
        plan_expand[COMPARE_CYCLE] = 1'b1;
        run_plan();

        $display("overlap expand_s6: expand_request with a score in S6");
        next_vector(32'd103, 24'h13);
        plan_expand[RETIRE_CYCLE] = 1'b1;
        run_plan();

        $display("overlap expand_twice: second expand_request one cycle after the first");
        plan_expand[0] = 1'b1;
        plan_expand[1] = 1'b1;
        plan_end = 4;
        run_plan();

        $display("overlap stream_score: score in S5 during a result stream");
        plan_results[0] = 1'b1;
        plan_ready[0] = 100;
        next_vector(32'd104, 24'h14);
        plan_end = STREAM_CYCLES;
        run_plan();

        $display("overlap stream_restart: result_start during a result stream");
        plan_results[0] = 1'b1;
        plan_ready[0] = 100;
        plan_results[3] = 1'b1;
        plan_ready[3] = 100;
        plan_end = STREAM_CYCLES;
        run_plan();

        // Scores 1, 2 and 3 cycles apart break the spacing rule, and 4 is the
        // tightest spacing allowed.
        for (int spacing = 1; spacing <= 4; spacing++) begin
            $display("overlap scores_%0d: two scores %0d cycle%s apart", spacing, spacing, (spacing == 1) ? "" : "s");
            inject_score(32'd100 + 32'(2 * spacing), 24'h20 + 24'(2 * spacing));
            repeat (spacing - 1) @(posedge clk);
            inject_score(32'd101 + 32'(2 * spacing), 24'h21 + 24'(2 * spacing));
            repeat (10) @(posedge clk);
        end

        $display("overlap copies: score copies that disagree");
        #(DRIVE_DELAY);
        inject_valid = COPIES'(1);
        inject_value = 32'd107;
        inject_id = 24'h17;
        @(posedge clk);
        #(DRIVE_DELAY);
        inject_valid = '0;
        repeat (10) @(posedge clk);
        inject = 1'b0;
        $display("overlap end");
        fail("case overlap drives forbidden overlaps and never passes");
    endtask

    // One score straight into the beam, valid for one cycle
    task automatic inject_score(logic [31:0] value, logic [23:0] id);
        #(DRIVE_DELAY);
        inject = 1'b1;
        inject_valid = '1;
        inject_value = value;
        inject_id = id;
        @(posedge clk);
        #(DRIVE_DELAY);
        inject_valid = '0;
    endtask

    // ========================================================================
    // Watchdog
    // ========================================================================
    initial begin
        #(400_000.0);
        $display("BENCH FAIL watchdog: score pipeline run exceeded 400 us");
        $finish;
    end

    // ========================================================================
    // Sequence
    // ========================================================================
    task automatic run_case(string name);
        int start_counts [9];
        int counts [9];
        start_counts = '{tight_scores, clears_after_retire, clears_before_compare, expansions_after_retire,
                   new_entries_expanded, compares_after_expansion, streams_after_retire, streams_with_new_entry,
                   compares_after_stream};
        case (name)
            "key_parts":  case_key_parts();
            "key_bits":   case_key_bits();
            "signs":      case_signs();
            "order":      case_order();
            "full_empty": case_full_empty();
            "clear":      case_clear();
            "expand":     case_expand();
            "results":    case_results();
            "equal_keys":     case_equal_keys();
            "reset_insert":   case_reset_insert();
            "retire_discard": case_retire_discard();
            "overlap":    case_overlap();
            default:      fail($sformatf("unknown case %s", name));
        endcase
        counts = '{tight_scores, clears_after_retire, clears_before_compare, expansions_after_retire,
                   new_entries_expanded, compares_after_expansion, streams_after_retire, streams_with_new_entry,
                   compares_after_stream};
        for (int i = 0; i < 9; i++)
            counts[i] -= start_counts[i];
        if (name == "overlap")
            return;
        $display("case %s: scores 4 cycles apart %0d, clears after a retire %0d, clears before a compare %0d,",
                 name, counts[0], counts[1], counts[2]);
        $display("  expansions after a retire %0d, new entries expanded %0d, compares with expand_done %0d,",
                 counts[3], counts[4], counts[5]);
        $display("  streams after a retire %0d, streams with the new entry %0d, compares after a stream %0d",
                 counts[6], counts[7], counts[8]);

        // Each case must have reached the timing it was written for
        if (counts[0] == 0)
            fail($sformatf("case %s: no scores at the tightest spacing", name));
        if (name == "clear" && (counts[1] == 0 || counts[2] == 0))
            fail("case clear: a clear was not at the planned cycle");
        if (name == "expand" && (counts[3] == 0 || counts[4] == 0 || counts[5] == 0))
            fail("case expand: an expansion was not at the planned cycle");
        if (name == "results" && (counts[6] == 0 || counts[7] == 0 || counts[8] == 0))
            fail("case results: a result stream was not at the planned cycle");

        // Design review cases, each counted where it occurs
        if (name == "equal_keys") begin
            $display("COVER dr20_equal_key %0d", equal_keys);
            if (equal_keys == 0 || equal_keys_dropped == 0)
                fail($sformatf("case equal_keys: %0d equal keys, %0d of them dropped at the end of a full beam",
                               equal_keys, equal_keys_dropped));
        end
        if (name == "reset_insert") begin
            $display("COVER dr19_reset_s5 %0d", resets_in_compare);
            $display("COVER dr19_reset_s6 %0d", resets_in_insert);
            if (resets_in_compare == 0 || resets_in_insert == 0)
                fail("case reset_insert: no core reset met a score in S5 or in S6");
        end
        if (name == "retire_discard") begin
            $display("COVER dr18_retire_discard %0d", retire_discard_cycles);
            if (retire_discard_cycles == 0 || hops_ending_double == 0 || hops_ended != 3)
                fail($sformatf("case retire_discard: %0d cycles with both retires, %0d hops ended on both, %0d hops",
                               retire_discard_cycles, hops_ending_double, hops_ended));
        end
    endtask

    initial begin
        string case_list;
        int    start;

        void'($value$plusargs("seed=%d", seed));
        random_state = random_state ^ {32'(seed), 32'(seed) * 32'h85eb_ca6b};
        plan_reset();
        idle_inputs();
        repeat (6) @(posedge clk);
        #(DRIVE_DELAY);
        core_rst = 1'b0;

        if (!$value$plusargs("case=%s", case_list)) begin
            random_batches();
        end else begin
            start = 0;
            for (int i = 0; i <= case_list.len(); i++)
                if (i == case_list.len() || case_list[i] == ",") begin
                    if (i > start)
                        run_case(case_list.substr(start, i - 1));
                    start = i + 1;
                end
        end

        $display("scores checked %0d, dropped %0d, result streams %0d", scores_checked, scores_dropped,
                 stream_count);
        if (latency_seen >= 0)
            $display("FIGURE score_latency %0d", latency_seen);
        else if (checking)
            fail("no score latency measured");
        if (error_count != 0)
            $display("BENCH FAIL %0d failures", error_count);
        else
            $display("BENCH PASS");
        $finish;
    end

endmodule
