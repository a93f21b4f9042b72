// ============================================================================
// score_pipeline_tb.sv: multiply array and beam unit, scores and latency
// ============================================================================

`timescale 1ns/1ps

module score_pipeline_tb;

    localparam int BEAM_WIDTH = 32;
    localparam int COPIES = (BEAM_WIDTH + 5) / 6;
    localparam int LATENCY_LIMIT = 9;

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
        .score_valid      (score_valid),
        .score_value      (score_value),
        .score_id         (score_id),
        .score_retire     (score_retire),
        .beam_clear       (beam_clear),
        .expand_request   (expand_request),
        .expand_done      (expand_done),
        .expand_found     (expand_found),
        .expand_id        (expand_id),
        .result_start     (result_start),
        .result_error     (result_error),
        .result_hop_limit (result_hop_limit),
        .result_data      (result_data),
        .result_valid     (result_valid),
        .result_last      (result_last),
        .result_ready     (result_ready),
        .result_done      (result_done),
        .result_busy      (result_busy)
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

    function automatic void beam_insert(logic [31:0] score, logic [23:0] id);
        int place;
        place = 0;
        while (place < beam_count && ranks_above(beam_score[place], beam_id[place], score, id))
            place++;
        if (place >= BEAM_WIDTH)
            return;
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
    endfunction

    // ========================================================================
    // Score monitor and latency
    // ========================================================================
    logic [31:0] pending_score [$];
    logic [23:0] pending_id [$];
    longint      read_cycle [$];
    int          latency_seen = -1;
    int          scores_checked = 0;
    int          in_flight = 0;

    always @(posedge clk) begin
        int latency;
        if (!core_rst) begin
            if (beat_valid && beat_index == 2'd3)
                read_cycle.push_back(cycle);
            for (int g = 1; g < COPIES; g++)
                if (score_valid[g] !== score_valid[0] || (score_valid[0] && (score_value[g] !== score_value[0]
                                                          || score_id[g] !== score_id[0])))
                    fail($sformatf("score copy %0d differs from copy 0", g));
            if (score_retire !== score_valid[0])
                fail("score_retire differs from score_valid");
            if (score_retire) begin
                if (pending_score.size() == 0 || read_cycle.size() == 0) begin
                    fail($sformatf("score %h for ID %h with no vector read", score_value[0], score_id[0]));
                end else begin
                    latency = int'(cycle - read_cycle.pop_front()) + 1;
                    if (latency_seen < 0)
                        latency_seen = latency;
                    if (latency != latency_seen)
                        fail($sformatf("score latency %0d, earlier %0d", latency, latency_seen));
                    if (latency > LATENCY_LIMIT)
                        fail($sformatf("score latency %0d above the limit of %0d", latency, LATENCY_LIMIT));
                    if (score_value[0] !== pending_score[0] || score_id[0] !== pending_id[0])
                        fail($sformatf("score %h for ID %h, expected %h for ID %h", score_value[0], score_id[0],
                                       pending_score[0], pending_id[0]));
                    beam_insert(pending_score[0], pending_id[0]);
                    void'(pending_score.pop_front());
                    void'(pending_id.pop_front());
                    scores_checked++;
                    in_flight--;
                end
            end
        end
    end

    // ========================================================================
    // Stimulus
    // ========================================================================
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

    task automatic pulse_clear();
        @(posedge clk);
        #(DRIVE_DELAY);
        beam_clear = 1'b1;
        @(posedge clk);
        #(DRIVE_DELAY);
        beam_clear = 1'b0;
        beam_count = 0;
    endtask

    // Four beats on consecutive cycles, beat 0 first
    task automatic send_vector(logic [23:0] id, logic [7:0] codes [0:127]);
        pending_score.push_back(score_of(codes));
        pending_id.push_back(id);
        in_flight++;
        for (int b = 0; b < 4; b++) begin
            #(DRIVE_DELAY);
            beat_valid = 1'b1;
            beat_index = 2'(b);
            beat_id = (b == 3) ? id : 24'(random32());
            for (int j = 0; j < 32; j++)
                beat_data[8 * j +: 8] = codes[32 * b + j];
            @(posedge clk);
        end
        #(DRIVE_DELAY);
        beat_valid = 1'b0;
        beat_index = 2'(random32());
        beat_data = {8{random32()}};
    endtask

    task automatic wait_scores();
        for (int i = 0; i < 40 && in_flight != 0; i++)
            @(posedge clk);
        if (in_flight != 0)
            fail($sformatf("%0d scores never came", in_flight));
        repeat (2) @(posedge clk);
    endtask

    task automatic expand_check();
        int best;
        best = -1;
        for (int i = 0; i < beam_count; i++)
            if (!beam_expanded[i]) begin
                best = i;
                break;
            end
        @(posedge clk);
        #(DRIVE_DELAY);
        expand_request = 1'b1;
        @(posedge clk);
        #(DRIVE_DELAY);
        expand_request = 1'b0;
        repeat (2) @(posedge clk);
        if (!expand_done)
            fail("expand_done not in cycle T+2");
        if (expand_found !== (best >= 0) || (best >= 0 && expand_id !== beam_id[best]))
            fail($sformatf("expansion found %b ID %h, expected %b ID %h", expand_found, expand_id, best >= 0,
                           best >= 0 ? beam_id[best] : 24'h0));
        if (best >= 0)
            beam_expanded[best] = 1;
    endtask

    task automatic results_check(int ready_percent);
        logic error_flag;
        logic limit_flag;
        logic [63:0] expected;
        int beat;
        error_flag = random32() >= 32'h8000_0000;
        limit_flag = random32() >= 32'h8000_0000;
        @(posedge clk);
        #(DRIVE_DELAY);
        result_start = 1'b1;
        result_error = error_flag;
        result_hop_limit = limit_flag;
        @(posedge clk);
        #(DRIVE_DELAY);
        result_start = 1'b0;
        result_error = 1'b0;
        result_hop_limit = 1'b0;
        beat = 0;
        for (int i = 0; i < 400 && beat < 16; i++) begin
            result_ready = (random_below(100) < ready_percent);
            @(posedge clk);
            if (!result_busy)
                fail("result_busy low while the result stream runs");
            if (result_valid && result_ready) begin
                if (beat < beam_count)
                    expected = {beam_score[beat], 5'b0, limit_flag, error_flag, 1'b1, beam_id[beat]};
                else
                    expected = {32'h0, 5'b0, limit_flag, error_flag, 1'b0, 24'h0};
                if (result_data !== expected)
                    fail($sformatf("result beat %0d: %h, expected %h", beat, result_data, expected));
                if (result_last !== (beat == 15))
                    fail($sformatf("result beat %0d: result_last %b", beat, result_last));
                beat++;
            end
            #(DRIVE_DELAY);
        end
        result_ready = 1'b0;
        if (beat != 16)
            fail($sformatf("result stream stopped after %0d beats", beat));
        @(posedge clk);
        if (!result_done)
            fail("result_done not in the cycle after the last beat");
        if (result_busy)
            fail("result_busy high in the result_done cycle");
        if (result_valid)
            fail("result_valid high after the last beat");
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
    initial begin
        logic [7:0] codes [0:127];
        logic [7:0] repeated [0:127];
        int vectors;
        int next_id;

        void'($value$plusargs("seed=%d", seed));
        random_state = random_state ^ {32'(seed), 32'(seed) * 32'h85eb_ca6b};
        repeat (6) @(posedge clk);
        #(DRIVE_DELAY);
        core_rst = 1'b0;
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
            pulse_clear();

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
            wait_scores();

            // Expansions, then the result stream
            for (int i = 0; i < 3 + random_below(4); i++)
                expand_check();
            results_check(batch % 2 == 0 ? 100 : 50);
        end

        // Empty beam: no expansion and invalid entries only
        pulse_clear();
        expand_check();
        results_check(100);

        $display("scores checked %0d", scores_checked);
        if (latency_seen < 0)
            fail("no score latency measured");
        else
            $display("FIGURE score_latency %0d", latency_seen);
        if (error_count != 0)
            $display("BENCH FAIL %0d failures", error_count);
        else
            $display("BENCH PASS");
        $finish;
    end

endmodule
