# ============================================================================
# rejected_flag.patch: release 1.2 RTL, model, cases and benches
# ============================================================================
# The result flag bit 27 (rejected) against the frozen sources. make -f
# eco/eco.mk eco-source applies it with patch -p1 to a copy in
# build/eco/source. The cases in it are the patched generator's output.

diff -ruN a/model/isiro_vse_model.py b/model/isiro_vse_model.py
--- a/model/isiro_vse_model.py
+++ b/model/isiro_vse_model.py
@@ -16,6 +16,7 @@
 RESP_OKAY = 0
 RESP_SLVERR = 2
 
+FLAG_REJECTED = 1 << 27
 FLAG_HOP_LIMIT = 1 << 26
 FLAG_ERROR = 1 << 25
 FLAG_VALID = 1 << 24
@@ -416,8 +417,9 @@
 # Result stream
 # ----------------------------------------------------------------------------
 
-def result_beats(entries, error, hop_limit):
+def result_beats(entries, error, hop_limit, rejected=False):
     flags = (FLAG_ERROR if error else 0) | (FLAG_HOP_LIMIT if hop_limit else 0)
+    flags |= FLAG_REJECTED if rejected else 0
     beats = []
     for rank in range(RESULT_BEATS):
         if rank < len(entries):
@@ -440,7 +442,7 @@
 def run_query(memory, config, table, frame, width=BEAM_WIDTH):
     """frame is the list of 64-bit beats sent, query_last on the last one."""
     if len(frame) != QUERY_BEATS:
-        return QueryResult(result_beats([], True, False), True)
+        return QueryResult(result_beats([], True, False, True), True)
 
     query = frame_values(frame)
     weights = fold_weights(query, table)
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -12,6 +12,7 @@
               "frames", "table_writes", "high_ids", "id_ties"]
 
 ERROR_BEAT = 0x0000000002000000
+REJECTED_BEAT = 0x000000000A000000
 
 
 # ----------------------------------------------------------------------------
@@ -346,7 +347,58 @@
             frame = (self.frame * 2)[:length]
             result = model.run_query(self.memory, self.config, self.table, frame)
             self.assertTrue(result.rejected)
-            self.assertEqual(result.beats, [ERROR_BEAT] * 16)
+            self.assertEqual(result.beats, [REJECTED_BEAT] * 16)
+
+
+# ----------------------------------------------------------------------------
+# Rejected flag
+# ----------------------------------------------------------------------------
+
+class RejectedFlagTest(unittest.TestCase):
+    def setUp(self):
+        # weight 1 on dimension 0 and no offset, so a score is code 0
+        self.table = [0x00008000] + [0] * 127
+        self.frame = model.frame_beats([32] + [0] * 127)
+
+    def run_frame(self, frame, hop_limit=10, errors=()):
+        memory = tiny_memory(TINY_LISTS, TINY_CODES, errors)
+        config = model.Config(0x100, 0x90000000, 1, hop_limit)
+        return model.run_query(memory, config, self.table, frame)
+
+    def assert_flag_clear(self, beats):
+        self.assertEqual(len(beats), 16)
+        for beat in beats:
+            self.assertEqual(beat & model.FLAG_REJECTED, 0)
+
+    def test_rejected_frame_sets_error_and_rejected(self):
+        result = self.run_frame(self.frame[:31])
+        self.assertEqual(model.FLAG_REJECTED, 1 << 27)
+        self.assertEqual(len(result.beats), 16)
+        for beat in result.beats:
+            self.assertEqual(beat & 0xFF000000, model.FLAG_REJECTED | model.FLAG_ERROR)
+            self.assertEqual(beat & ~0xFF000000, 0)
+
+    def test_entry_vector_error_leaves_rejected_clear(self):
+        result = self.run_frame(self.frame, errors={(False, 1)})
+        self.assertFalse(result.rejected)
+        self.assertTrue(result.search.trace.entry_error)
+        self.assertEqual(result.beats, [ERROR_BEAT] * 16)
+        self.assert_flag_clear(result.beats)
+        for beat in result.beats:
+            self.assertEqual(beat & model.FLAG_VALID, 0)
+
+    def test_normal_query_leaves_rejected_clear(self):
+        result = self.run_frame(self.frame)
+        self.assertFalse(result.search.error or result.search.hop_limit)
+        self.assertEqual(result.beats[0], 0x0000001E01000002)
+        self.assert_flag_clear(result.beats)
+
+    def test_hop_limit_query_leaves_rejected_clear(self):
+        result = self.run_frame(self.frame, hop_limit=2)
+        self.assertTrue(result.search.hop_limit)
+        self.assertEqual(result.beats[1], 0x0000001E05000004)
+        self.assertEqual(result.beats[15], 0x0000000004000000)
+        self.assert_flag_clear(result.beats)
 
 
 # ----------------------------------------------------------------------------
diff -ruN a/rtl/beam_unit.sv b/rtl/beam_unit.sv
--- a/rtl/beam_unit.sv
+++ b/rtl/beam_unit.sv
@@ -321,6 +321,9 @@
         end
     end
 
+    // Bit 27 marks a rejected frame's stream. The hop unit registers
+    // result_start and beam_clear in one cycle only for a rejected frame, so
+    // the bit loads once a stream and holds through it, off the beat load.
     always_ff @(posedge clk) begin
         if (core_rst) begin
             result_busy    <= 1'b0;
@@ -334,17 +337,18 @@
         end else begin
             result_done <= 1'b0;
             if (result_start) begin
-                result_busy    <= 1'b1;
-                result_count   <= 5'd0;
-                flag_error     <= result_error;
-                flag_hop_limit <= result_hop_limit;
+                result_busy     <= 1'b1;
+                result_count    <= 5'd0;
+                flag_error      <= result_error;
+                flag_hop_limit  <= result_hop_limit;
+                result_data[27] <= beam_clear;
             end else if (result_valid && result_ready && result_last) begin
                 result_busy  <= 1'b0;
                 result_valid <= 1'b0;
                 result_last  <= 1'b0;
                 result_done  <= 1'b1;
             end else if (result_load) begin
-                result_data  <= result_word;
+                result_data  <= {result_word[63:28], result_data[27], result_word[26:0]};
                 result_valid <= 1'b1;
                 result_last  <= result_count == 5'(RESULT_BEATS - 1);
                 result_count <= result_count + 5'd1;
diff -ruN a/tb/isiro_vse_tb.sv b/tb/isiro_vse_tb.sv
--- a/tb/isiro_vse_tb.sv
+++ b/tb/isiro_vse_tb.sv
@@ -158,6 +158,12 @@
     // ========================================================================
     // Case data
     // ========================================================================
+    // Cases come from the patched copy, whose model sets the rejected bit
+    localparam string CASE_ROOT = "build/eco/source/tests/cases/";
+
+    // Every beat of a rejected frame's stream: rejected and error set, the rest 0
+    localparam logic [63:0] REJECTED_BEAT = 64'h0000_0000_0A00_0000;
+
     string       case_name = "";
     int          node_count = 0;
     int          query_total = 0;
@@ -239,7 +245,7 @@
         int position_word;
         int errors_before;
         errors_before = error_count;
-        folder = {"tests/cases/", name, "/"};
+        folder = {CASE_ROOT, name, "/"};
         case_name = name;
         foreach (case_words[i])
             case_words[i] = '0;
@@ -297,6 +303,7 @@
             if (query_length[q] > 40)
                 fail($sformatf("case %s: query %0d length %0d", name, q, query_length[q]));
         end
+        check_expected(name);
         $display("case %s: %0d nodes, %0d queries, %0d error entries, graph base %h, vector base %h", name,
                  node_count, query_total, error_entries, graph_base, vector_base);
     endtask
@@ -305,6 +312,53 @@
         return (query_length[q] == 0) ? 40 : query_length[q];
     endfunction
 
+    function automatic bit frame_rejected(int q);
+        return frame_beats(q) != 32;
+    endfunction
+
+    // Result beat rules that hold whatever the model computes
+    function automatic string beat_rule_error(int q, logic [63:0] beat);
+        if (beat[31:28] != 4'd0)
+            return $sformatf("reserved bits 31:28 are %h", beat[31:28]);
+        if (beat[27] != frame_rejected(q))
+            return $sformatf("rejected bit %b in the stream of a %0d-beat frame", beat[27], frame_beats(q));
+        if (frame_rejected(q) && beat !== REJECTED_BEAT)
+            return $sformatf("rejected frame's beat is %h, expected %h", beat, REJECTED_BEAT);
+        return "";
+    endfunction
+
+    // The case data must agree with the rules before a run can judge the engine
+    function automatic void check_expected(string name);
+        string problem;
+        for (int q = 0; q < query_total; q++)
+            for (int b = 0; b < 16; b++) begin
+                problem = beat_rule_error(q, expected_mem[16 * q + b]);
+                if (problem.len() != 0)
+                    fail($sformatf("case %s query %0d expected beat %0d: %s", name, q, b, problem));
+            end
+    endfunction
+
+    // A rejected frame of the given length made from query source's beats,
+    // answered by the rules alone. Returns its query number.
+    function automatic int add_rejected(int source, int beats);
+        int q;
+        q = query_total;
+        if (q >= 16 || beats == 32 || beats < 1 || beats > 40) begin
+            fail($sformatf("bench: cannot add a rejected frame of %0d beats as query %0d", beats, q));
+            return source;
+        end
+        query_total++;
+        query_entry[q] = query_entry[source];
+        query_hop_limit[q] = query_hop_limit[source];
+        query_length[q] = beats;
+        query_table[q] = query_table[source];
+        for (int b = 0; b < 40; b++)
+            query_mem[40 * q + b] = query_mem[40 * source + b];
+        for (int b = 0; b < 16; b++)
+            expected_mem[16 * q + b] = REJECTED_BEAT;
+        return q;
+    endfunction
+
     // ========================================================================
     // Core reset and partner reset
     // ========================================================================
@@ -467,11 +521,16 @@
     logic [63:0] result_data_previous = '0;
     logic        result_last_previous = 1'b0;
     int          result_beat_total = 0;
+    bit          result_hold = 0;
+    int          rejected_streams = 0;
+    int          plain_streams = 0;
+    bit          stream_rejected_bit = 0;
 
     assign result_ready = ready_drive & rst_n;
 
     always @(posedge clk) begin
         logic [63:0] expected;
+        string problem;
         int q;
         if (!rst_n) begin
             result_beat = 0;
@@ -498,6 +557,15 @@
                     if (result_data !== expected)
                         fail($sformatf("case %s query %0d result beat %0d: got %h expected %h", case_name, q,
                                        result_beat, result_data, expected));
+                    problem = beat_rule_error(q, result_data);
+                    if (problem.len() != 0)
+                        fail($sformatf("case %s query %0d result beat %0d: %s", case_name, q, result_beat,
+                                       problem));
+                    if (result_beat == 0)
+                        stream_rejected_bit = result_data[27];
+                    else if (result_data[27] !== stream_rejected_bit)
+                        fail($sformatf("case %s query %0d result beat %0d: rejected bit %b, beat 0 had %b",
+                                       case_name, q, result_beat, result_data[27], stream_rejected_bit));
                     if (result_last !== (result_beat == 15))
                         fail($sformatf("case %s query %0d result beat %0d: result_last %b", case_name, q,
                                        result_beat, result_last));
@@ -505,8 +573,13 @@
                 result_beat++;
                 if (result_beat == 16) begin
                     result_beat = 0;
-                    if (stream_queue.size() != 0)
+                    if (stream_queue.size() != 0) begin
+                        if (frame_rejected(stream_queue[0]))
+                            rejected_streams++;
+                        else
+                            plain_streams++;
                         void'(stream_queue.pop_front());
+                    end
                     if (searches_closed > 0)
                         searches_closed--;
                     streams_finished++;
@@ -518,7 +591,65 @@
             result_taken_previous <= result_valid && result_ready;
             result_data_previous <= result_data;
             result_last_previous <= result_last;
-            ready_drive <= (result_ready_percent >= 100) || (random_below(100) < result_ready_percent);
+            ready_drive <= !result_hold
+                           && ((result_ready_percent >= 100) || (random_below(100) < result_ready_percent));
+        end
+    end
+
+    // ========================================================================
+    // Result port after a core reset
+    // ========================================================================
+    // result_data must read 0 from the end of a core reset until the next
+    // stream's first beat. Bit 27 is free once a rejected frame has ended,
+    // because its stream can load the flag ahead of the beat.
+    bit          zero_window = 0;
+    bit          zero_window_failed = 0;
+    bit          zero_window_after_rejected = 0;
+    int          zero_window_cycles = 0;
+    int          zero_window_beats = 0;
+    logic [63:0] zero_window_mask = '1;
+    bit          last_beat_rejected = 0;
+    int          zero_windows = 0;
+    int          zero_windows_after_rejected = 0;
+    int          zero_windows_rejected_first = 0;
+
+    always @(posedge clk) begin
+        logic engine_reset;
+        engine_reset = ~core_sync2;
+        if (result_valid === 1'b1)
+            last_beat_rejected = result_data[27];
+        if (engine_reset && reset_edges >= 4) begin
+            zero_window = 1;
+            zero_window_after_rejected = last_beat_rejected;
+            zero_window_failed = 0;
+            zero_window_cycles = 0;
+            zero_window_beats = 0;
+            zero_window_mask = '1;
+        end else if (zero_window && !engine_reset) begin
+            if (result_valid !== 1'b0) begin
+                zero_window = 0;
+                if (zero_window_cycles != 0) begin
+                    zero_windows++;
+                    if (zero_window_after_rejected)
+                        zero_windows_after_rejected++;
+                    if (!zero_window_mask[27])
+                        zero_windows_rejected_first++;
+                end
+            end else begin
+                zero_window_cycles++;
+                if ((result_data & zero_window_mask) !== 64'd0 && !zero_window_failed) begin
+                    zero_window_failed = 1;
+                    fail($sformatf("result_data %h %0d cycles after a core reset, before the next stream",
+                                   result_data, zero_window_cycles));
+                end
+                if (query_valid && query_ready) begin
+                    zero_window_beats++;
+                    if (query_last && zero_window_beats != 32)
+                        zero_window_mask[27] = 1'b0;
+                    if (query_last)
+                        zero_window_beats = 0;
+                end
+            end
         end
     end
 
@@ -1248,21 +1379,22 @@
     // Tests
     // ========================================================================
     string case_names [$];
+    string test_names [$];
 
-    function automatic void split_cases();
+    function automatic void split_list(input string list, ref string names [$]);
         string part;
         part = "";
-        for (int i = 0; i < case_list.len(); i++) begin
-            if (case_list[i] == ",") begin
+        for (int i = 0; i < list.len(); i++) begin
+            if (list[i] == ",") begin
                 if (part.len() != 0)
-                    case_names.push_back(part);
+                    names.push_back(part);
                 part = "";
             end else begin
-                part = {part, string'(case_list[i])};
+                part = {part, string'(list[i])};
             end
         end
         if (part.len() != 0)
-            case_names.push_back(part);
+            names.push_back(part);
     endfunction
 
     function automatic void apply_stall(bit enable);
@@ -1806,6 +1938,211 @@
         run_queries(0);
     endtask
 
+    // ------------------------------------------------------------------------
+    // Rejected frames
+    // ------------------------------------------------------------------------
+    int expected_rejected = 0;
+    int expected_plain = 0;
+
+    function automatic void count_stream(int q);
+        if (frame_rejected(q))
+            expected_rejected++;
+        else
+            expected_plain++;
+    endfunction
+
+    task automatic wait_frames_within(int count, int limit, string what);
+        for (int i = 0; i < limit && frames_finished < count; i++)
+            @(posedge clk);
+        if (frames_finished < count)
+            abort($sformatf("%s: frame not loaded within %0d cycles", what, limit));
+    endtask
+
+    task automatic run_frame(int q);
+        int streams_before;
+        streams_before = streams_finished;
+        configure_query(q);
+        queue_frame(q, 0);
+        wait_streams(streams_before + 1);
+        count_stream(q);
+    endtask
+
+    // Frame second loads once first has loaded. With hold, first's stream
+    // is held at its first beat until second has loaded, so second's stream
+    // or search can only follow the end of first's stream.
+    task automatic run_pair(int first, int second, bit hold);
+        int streams_before;
+        int frames_before;
+        string what;
+        what = $sformatf("query %0d after query %0d", second, first);
+        if (hold)
+            what = {what, " with the stream held"};
+        streams_before = streams_finished;
+        frames_before = frames_finished;
+        result_hold = hold;
+        configure_query(first);
+        queue_frame(first, 0);
+        wait_frames_within(frames_before + 1, 2000, what);
+        if (hold)
+            wait (result_valid === 1'b1);
+        configure_query(second);
+        queue_frame(second, 0);
+        wait_frames_within(frames_before + 2, 2000, what);
+        if (hold) begin
+            wait_cycles(300);
+            if (streams_finished != streams_before || result_beat != 0)
+                fail($sformatf("%s: a beat was taken while result_ready was held low", what));
+            if (!result_valid)
+                fail($sformatf("%s: result_valid fell while result_ready was held low", what));
+        end
+        result_hold = 0;
+        wait_streams(streams_before + 2);
+        count_stream(first);
+        count_stream(second);
+        $display("%s: done", what);
+    endtask
+
+    // Core reset once cut beats of rejected's stream are taken (0: the first
+    // beat is presented and held), then frame next in the first cycle after
+    // the reset, then frame again.
+    task automatic reset_in_stream(int rejected, int next, int cut, int again);
+        int frames_before;
+        int beats_before;
+        int streams_before;
+        int windows_before;
+        configure_query(next);
+        frames_before = frames_finished;
+        beats_before = result_beat_total;
+        streams_before = streams_finished;
+        result_hold = (cut == 0);
+        queue_frame(rejected, 0);
+        wait_frames_within(frames_before + 1, 2000, "rejected frame before a core reset");
+        if (cut == 0)
+            wait (result_valid === 1'b1);
+        else
+            wait (result_beat_total >= beats_before + cut);
+        windows_before = zero_windows_after_rejected;
+        core_reset_assert();
+        result_hold = 0;
+        if (result_beat_total != beats_before + cut || streams_finished != streams_before)
+            fail($sformatf("core reset after %0d beats of a rejected stream, expected after %0d",
+                           result_beat_total - beats_before, cut));
+        $display("core reset after %0d beats of rejected query %0d", cut, rejected);
+
+        frames_before = frames_finished;
+        streams_before = streams_finished;
+        core_reset_release(next);
+        wait_frames_within(frames_before + 1, 2000, "frame after a core reset");
+        wait_streams(streams_before + 1);
+        if (zero_windows_after_rejected != windows_before + 1)
+            fail($sformatf("core reset after %0d rejected beats: result_data unchecked before the next stream", cut));
+        count_stream(next);
+        run_frame(again);
+    endtask
+
+    // Rejected frames of the model's case against a hop-limit query, and
+    // core resets in their streams
+    task automatic rejected_after_search(int rejected [$], int hop_limited [$], int good [$]);
+        int cuts [4];
+        int windows_before;
+        run_frame(rejected[0]);
+        run_pair(hop_limited[0], rejected[1], 1);
+        run_pair(hop_limited[0], rejected[0], 0);
+        run_pair(rejected[1], hop_limited[0], 1);
+
+        cuts = '{0, 1, 2 + random_below(12), 15};
+        foreach (cuts[i])
+            reset_in_stream(rejected[i % rejected.size()], good[i % good.size()], cuts[i],
+                            rejected[(i + 1) % rejected.size()]);
+
+        // A rejected frame first after the reset, so that its flag may load ahead of the first beat
+        windows_before = zero_windows_rejected_first;
+        reset_in_stream(rejected[1], rejected[0], 1 + random_below(15), good[0]);
+        if (zero_windows_rejected_first != windows_before + 1)
+            fail("no rejected frame ended between a core reset and the next result beat");
+    endtask
+
+    // The bench's own rejected frames against a query whose entry vector fails
+    task automatic rejected_and_entry_error(int entry_error);
+        int short_frame;
+        int long_frame;
+        for (int b = 0; b < 16; b++)
+            if (expected_mem[16 * entry_error + b] !== 64'h0000_0000_0200_0000)
+                fail($sformatf("case %s query %0d expected beat %0d is %h, an entry vector error gives %h",
+                               case_name, entry_error, b, expected_mem[16 * entry_error + b],
+                               64'h0000_0000_0200_0000));
+        short_frame = add_rejected(entry_error, 1 + random_below(31));
+        long_frame = add_rejected(entry_error, 33 + random_below(8));
+        $display("rejected frames of %0d and %0d beats", frame_beats(short_frame), frame_beats(long_frame));
+
+        run_pair(entry_error, short_frame, 1);
+        run_pair(long_frame, entry_error, 1);
+        run_pair(entry_error, long_frame, 0);
+        run_pair(short_frame, entry_error, 0);
+    endtask
+
+    // Each part runs on the first listed case that has the queries it needs
+    task automatic test_rejected();
+        bit after_search_done;
+        bit entry_error_done;
+        int rejected_before;
+        int plain_before;
+        after_search_done = 0;
+        entry_error_done = 0;
+        rejected_before = rejected_streams;
+        plain_before = plain_streams;
+        expected_rejected = 0;
+        expected_plain = 0;
+        apply_stall(stall != 0);
+        return_order = ORDER_SHUFFLE;
+        random_latency = 1;
+
+        foreach (case_names[i]) begin
+            int rejected [$];
+            int hop_limited [$];
+            int good [$];
+            int entry_error [$];
+            load_case(case_names[i]);
+            for (int q = 0; q < query_total; q++) begin
+                if (query_table[q] != 0)
+                    continue;
+                if (frame_rejected(q))
+                    rejected.push_back(q);
+                else if (vector_error.exists(query_entry[q]))
+                    entry_error.push_back(q);
+                else if (expected_mem[16 * q][26])
+                    hop_limited.push_back(q);
+                else
+                    good.push_back(q);
+            end
+            if (good.size() == 0 && hop_limited.size() != 0)
+                good.push_back(hop_limited[hop_limited.size() - 1]);
+
+            if (!after_search_done && rejected.size() >= 2 && hop_limited.size() != 0) begin
+                configure_case(1);
+                rejected_after_search(rejected, hop_limited, good);
+                after_search_done = 1;
+            end else if (!entry_error_done && entry_error.size() != 0) begin
+                configure_case(1);
+                rejected_and_entry_error(entry_error[0]);
+                entry_error_done = 1;
+            end
+        end
+        if (!after_search_done)
+            fail("test rejected: no case has two rejected frames and a hop-limit query");
+        if (!entry_error_done)
+            fail("test rejected: no case has a query whose entry vector fails");
+
+        $display("streams: %0d rejected, %0d others", rejected_streams - rejected_before,
+                 plain_streams - plain_before);
+        $display("result_data 0 after %0d core resets, %0d after a rejected beat, %0d with a rejected frame first",
+                 zero_windows, zero_windows_after_rejected, zero_windows_rejected_first);
+        if (rejected_streams - rejected_before != expected_rejected || plain_streams - plain_before != expected_plain)
+            fail($sformatf("streams seen: %0d rejected and %0d others, expected %0d and %0d",
+                           rejected_streams - rejected_before, plain_streams - plain_before, expected_rejected,
+                           expected_plain));
+    endtask
+
     // ========================================================================
     // Main sequence
     // ========================================================================
@@ -1821,22 +2158,26 @@
         random_state = random_state ^ {32'(seed), 32'(seed) * 32'h2545_f491};
         if (random_state == 0)
             random_state = 64'h1;
-        split_cases();
+        split_list(case_list, case_names);
+        split_list(test_name, test_names);
         $display("test %s, cases %s, order %s, stall %0d, engine index %0d, seed %0d, clk %0.4f ns, slow ring %0.1f ns",
                  test_name, case_list, order_name, stall, position, seed, period_ns, slow_ring_period_ns);
-        if (position < 0 || position >= RING_NODES || case_names.size() == 0)
+        if (position < 0 || position >= RING_NODES || case_names.size() == 0 || test_names.size() == 0)
             abort("bad options");
 
+        // Tests listed together run in order, each from the state that the one before left
         initial_reset();
-        case (test_name)
-            "workload":   test_workload();
-            "fit_check":  test_fit_check();
-            "search":     test_search();
-            "core_reset": test_core_reset();
-            "registers":  test_registers();
-            "ring_reset": test_ring_reset();
-            default:      abort($sformatf("unknown test %s", test_name));
-        endcase
+        foreach (test_names[i])
+            case (test_names[i])
+                "workload":   test_workload();
+                "fit_check":  test_fit_check();
+                "search":     test_search();
+                "core_reset": test_core_reset();
+                "registers":  test_registers();
+                "ring_reset": test_ring_reset();
+                "rejected":   test_rejected();
+                default:      abort($sformatf("unknown test %s", test_names[i]));
+            endcase
 
         // Quiet ports at the end
         wait_cycles(50);
diff -ruN a/tb/score_pipeline_tb.sv b/tb/score_pipeline_tb.sv
--- a/tb/score_pipeline_tb.sv
+++ b/tb/score_pipeline_tb.sv
@@ -439,6 +439,7 @@
     longint      stream_start = 0;
     longint      ready_hold = -1;
     int          stream_count = 0;
+    int          rejected_streams = 0;
     logic [63:0] stream_expected [0:RESULT_BEATS-1];
     bit          stream_stalled = 1'b0;
     logic [63:0] stream_stalled_data;
@@ -577,13 +578,17 @@
                 if (unit_result_start) begin
                     if (score_valid[0] || score_retire)
                         fail("result_start with a score in S5 or S6");
+                    // A clear in the result_start cycle marks a rejected frame's stream (bit 27).
+                    // The clear above has already emptied the model beam.
                     for (int i = 0; i < RESULT_BEATS; i++)
                         if (i < beam_count)
-                            stream_expected[i] = {beam_score[i], 5'b0, unit_result_hop_limit, unit_result_error,
-                                                  1'b1, beam_id[i]};
+                            stream_expected[i] = {beam_score[i], 4'b0, unit_clear, unit_result_hop_limit,
+                                                  unit_result_error, 1'b1, beam_id[i]};
                         else
-                            stream_expected[i] = {32'h0, 5'b0, unit_result_hop_limit, unit_result_error, 1'b0,
-                                                  24'h0};
+                            stream_expected[i] = {32'h0, 4'b0, unit_clear, unit_result_hop_limit, unit_result_error,
+                                                  1'b0, 24'h0};
+                    if (unit_clear)
+                        rejected_streams++;
                     if (cycle - last_retire == 1) begin
                         streams_after_retire++;
                         for (int i = 0; i < RESULT_BEATS && i < beam_count; i++)
@@ -677,6 +682,43 @@
     end
 
     // ========================================================================
+    // Result port after a core reset
+    // ========================================================================
+    // result_data must read 0 from the end of a core reset until the next
+    // result_start, which may load the new stream's flags.
+    bit          zero_window = 1'b0;
+    bit          zero_window_failed = 1'b0;
+    bit          zero_window_after_rejected = 1'b0;
+    bit          zero_reset_before = 1'b0;
+    int          zero_window_cycles = 0;
+    int          zero_windows = 0;
+    int          zero_windows_after_rejected = 0;
+
+    always @(posedge clk) begin
+        if (core_rst) begin
+            if (!zero_reset_before)
+                zero_window_after_rejected = result_data[27] === 1'b1;
+            zero_window = 1'b1;
+            zero_window_failed = 1'b0;
+            zero_window_cycles = 0;
+        end else if (zero_window && checking) begin
+            zero_window_cycles++;
+            if (result_data !== 64'd0 && !zero_window_failed) begin
+                zero_window_failed = 1'b1;
+                fail($sformatf("result_data %h %0d cycles after a core reset, before result_start", result_data,
+                               zero_window_cycles));
+            end
+            if (unit_result_start) begin
+                zero_window = 1'b0;
+                zero_windows++;
+                if (zero_window_after_rejected)
+                    zero_windows_after_rejected++;
+            end
+        end
+        zero_reset_before = core_rst;
+    end
+
+    // ========================================================================
     // Hop monitor
     // ========================================================================
     // Every vector that the hop unit requests retires once, by its score in
@@ -760,6 +802,7 @@
     bit          plan_expand [int];
     bit          plan_results [int];
     int          plan_ready [int];
+    logic [1:0]  plan_flags [int];
     bit          plan_discard [int];
     int          plan_core_reset [int];
     int          plan_end;
@@ -776,6 +819,7 @@
         plan_expand.delete();
         plan_results.delete();
         plan_ready.delete();
+        plan_flags.delete();
         plan_discard.delete();
         plan_core_reset.delete();
         plan_end = 0;
@@ -832,6 +876,29 @@
         plan_end = maximum(plan_end, at + STREAM_CYCLES + 2);
     endfunction
 
+    // A rejected frame's stream: the beam clear and result_start in one
+    // cycle, with hop_limit and error given as flags. Returns the cycle.
+    function automatic int next_rejected(int ready_percent, logic [1:0] flags);
+        int at;
+        at = maximum(plan_retire + 1, control_free);
+        plan_clear[at] = 1'b1;
+        plan_results[at] = 1'b1;
+        plan_ready[at] = ready_percent;
+        plan_flags[at] = flags;
+        control_free = at + STREAM_CYCLES + 2;
+        compare_free = maximum(compare_free, at + STREAM_CYCLES + 1);
+        plan_end = maximum(plan_end, at + STREAM_CYCLES + 2);
+        return at;
+    endfunction
+
+    // A stream with hop_limit and error given as flags
+    function automatic void next_results_flagged(int ready_percent, logic [1:0] flags);
+        int at;
+        at = maximum(plan_retire + 1, control_free);
+        next_results(ready_percent);
+        plan_flags[at] = flags;
+    endfunction
+
     // A discard of an errored vector, as the vector buffer retires it
     function automatic void next_discard(int at);
         plan_discard[at] = 1'b1;
@@ -934,8 +1001,13 @@
             expand_request = plan_expand.exists(k);
             if (plan_results.exists(k)) begin
                 result_start = 1'b1;
-                result_error = random32() >= 32'h8000_0000;
-                result_hop_limit = random32() >= 32'h8000_0000;
+                if (plan_flags.exists(k)) begin
+                    result_hop_limit = plan_flags[k][1];
+                    result_error = plan_flags[k][0];
+                end else begin
+                    result_error = random32() >= 32'h8000_0000;
+                    result_hop_limit = random32() >= 32'h8000_0000;
+                end
                 ready_percent = plan_ready[k];
                 ready_hold = base + k + STREAM_CYCLES;
             end
@@ -1407,6 +1479,58 @@
         end
     endtask
 
+    // Streams with and without the beam clear in the result_start cycle,
+    // each with every pair of error and hop_limit flags, back to back in
+    // both orders, then a core reset in a rejected stream
+    task automatic case_rejected();
+        int id;
+        int at;
+        int streams_before;
+        int rejected_before;
+        int windows_before;
+        directed_start(32'h0100_0000);
+        id = 24'h4000;
+        streams_before = stream_count;
+        rejected_before = rejected_streams;
+
+        plan_reset();
+        for (int flags = 0; flags < 4; flags++) begin
+            for (int i = 0; i < 3; i++)
+                next_vector(32'(random_below(32'h00FF_FFFF)), 24'(id++));
+            next_results_flagged(flags % 2 == 0 ? 100 : 60, 2'(flags));
+            void'(next_rejected(flags % 2 == 0 ? 60 : 100, 2'(3 - flags)));
+            next_results_flagged(100, 2'(flags));
+            void'(next_rejected(100, 2'(flags)));
+        end
+        run_plan();
+        beam_readback();
+
+        // The weight chain shifts during a reset, so the query is loaded again.
+        windows_before = zero_windows_after_rejected;
+        plan_reset();
+        for (int i = 0; i < 4; i++)
+            next_vector(32'(random_below(32'h00FF_FFFF)), 24'(id++));
+        at = next_rejected(100, 2'b01);
+        next_core_reset(at + 4 + random_below(20));
+        run_plan();
+        load_weights();
+        plan_reset();
+        for (int i = 0; i < 2; i++)
+            next_vector(32'(random_below(32'h00FF_FFFF)), 24'(id++));
+        next_results_flagged(100, 2'b01);
+        void'(next_rejected(100, 2'b01));
+        run_plan();
+        beam_readback();
+        if (zero_windows_after_rejected != windows_before + 1)
+            fail("case rejected: result_data not checked between the reset in a rejected stream and result_start");
+
+        $display("case rejected: %0d streams, %0d of them rejected", stream_count - streams_before,
+                 rejected_streams - rejected_before);
+        if (rejected_streams - rejected_before != 10 || stream_count - streams_before != 21)
+            fail($sformatf("case rejected: %0d streams and %0d rejected ones, expected 21 and 10",
+                           stream_count - streams_before, rejected_streams - rejected_before));
+    endtask
+
     // Frame handshake of the query loader
     task automatic hop_start(logic [23:0] entry);
         int waited;
@@ -1646,6 +1770,7 @@
             "equal_keys":     case_equal_keys();
             "reset_insert":   case_reset_insert();
             "retire_discard": case_retire_discard();
+            "rejected":       case_rejected();
             "overlap":    case_overlap();
             default:      fail($sformatf("unknown case %s", name));
         endcase
diff -ruN a/tests/cases/frames/expected.hex b/tests/cases/frames/expected.hex
--- a/tests/cases/frames/expected.hex
+++ b/tests/cases/frames/expected.hex
@@ -15,38 +15,38 @@
 ff53cc7205822f2b
 ff53cc6f05eead6c
 ff53c89405cf3a0d
-0000000002000000
-0000000002000000
-0000000002000000
-0000000002000000
-0000000002000000
-0000000002000000
-0000000002000000
-0000000002000000
-0000000002000000
-0000000002000000
-0000000002000000
-0000000002000000
-0000000002000000
-0000000002000000
-0000000002000000
-0000000002000000
-0000000002000000
-0000000002000000
-0000000002000000
-0000000002000000
-0000000002000000
-0000000002000000
-0000000002000000
-0000000002000000
-0000000002000000
-0000000002000000
-0000000002000000
-0000000002000000
-0000000002000000
-0000000002000000
-0000000002000000
-0000000002000000
+000000000a000000
+000000000a000000
+000000000a000000
+000000000a000000
+000000000a000000
+000000000a000000
+000000000a000000
+000000000a000000
+000000000a000000
+000000000a000000
+000000000a000000
+000000000a000000
+000000000a000000
+000000000a000000
+000000000a000000
+000000000a000000
+000000000a000000
+000000000a000000
+000000000a000000
+000000000a000000
+000000000a000000
+000000000a000000
+000000000a000000
+000000000a000000
+000000000a000000
+000000000a000000
+000000000a000000
+000000000a000000
+000000000a000000
+000000000a000000
+000000000a000000
+000000000a000000
 09aa608905b6c9f4
 09a7ac7d058c6a90
 09a4639805c48898
@@ -63,38 +63,38 @@
 099c03210553206c
 099bb0ed05103833
 099b51c005b96ae4
-0000000002000000
-0000000002000000
-0000000002000000
-0000000002000000
-0000000002000000
-0000000002000000
-0000000002000000
-0000000002000000
-0000000002000000
-0000000002000000
-0000000002000000
-0000000002000000
-0000000002000000
-0000000002000000
-0000000002000000
-0000000002000000
-0000000002000000
-0000000002000000
-0000000002000000
-0000000002000000
-0000000002000000
-0000000002000000
-0000000002000000
-0000000002000000
-0000000002000000
-0000000002000000
-0000000002000000
-0000000002000000
-0000000002000000
-0000000002000000
-0000000002000000
-0000000002000000
+000000000a000000
+000000000a000000
+000000000a000000
+000000000a000000
+000000000a000000
+000000000a000000
+000000000a000000
+000000000a000000
+000000000a000000
+000000000a000000
+000000000a000000
+000000000a000000
+000000000a000000
+000000000a000000
+000000000a000000
+000000000a000000
+000000000a000000
+000000000a000000
+000000000a000000
+000000000a000000
+000000000a000000
+000000000a000000
+000000000a000000
+000000000a000000
+000000000a000000
+000000000a000000
+000000000a000000
+000000000a000000
+000000000a000000
+000000000a000000
+000000000a000000
+000000000a000000
 e650ba2005c086a4
 e64b3e6a057f4c0d
 e64b3317054f9fa0
