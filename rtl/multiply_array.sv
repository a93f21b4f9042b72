// ============================================================================
// multiply_array.sv: 32-lane SQ8 multiply array and score pipeline
// ============================================================================

module multiply_array #(
    parameter int BEAM_WIDTH = 24
) (
    input  logic                                    clk,
    input  logic                                    core_rst,
    input  logic                                    scan_en,
    input  logic                                    weight_shift,
    input  logic [11:0]                             weight_data,
    input  logic [31:0]                             bias,
    input  logic                                    beat_valid,
    input  logic [1:0]                              beat_index,
    input  logic [23:0]                             beat_id,
    input  logic [255:0]                            beat_data,
    output logic [(BEAM_WIDTH + 5) / 6 - 1:0]       score_valid,
    output logic [(BEAM_WIDTH + 5) / 6 - 1:0][31:0] score_value,
    output logic [(BEAM_WIDTH + 5) / 6 - 1:0][23:0] score_id
);

    localparam int LANES        = 32;
    localparam int PAIRS        = 16;
    localparam int SCORE_COPIES = (BEAM_WIDTH + 5) / 6;

    // Each partial-product row is made non-negative by inverting its sign bit, which adds 512 x 4^k to row k.
    // The sum of these offsets over 128 products (128 x 512 x 1365) is taken out once, as the accumulator's
    // start value, so that no row needs sign extension.
    localparam logic [33:0] OFFSET_CORRECTION = -34'sd89456640;

    // ========================================================================
    // Arithmetic helpers
    // ========================================================================

    // Radix-4 digits of a signed weight as {two, one, negative}, six of each
    function automatic logic [17:0] booth_recode(input logic [11:0] weight);
        logic [12:0] extended;
        logic [5:0]  negative;
        logic [5:0]  one;
        logic [5:0]  two;
        extended = {weight, 1'b0};
        for (int k = 0; k < 6; k++) begin
            negative[k] = extended[2 * k + 2];
            one[k]      = extended[2 * k + 1] ^ extended[2 * k];
            two[k]      = (extended[2 * k + 2] & ~extended[2 * k + 1] & ~extended[2 * k])
                        | (~extended[2 * k + 2] & extended[2 * k + 1] & extended[2 * k]);
        end
        return {two, one, negative};
    endfunction

    // Digit times code in ten bits, sign bit inverted; a negative digit still owes its +1
    function automatic logic [9:0] product_row(input logic [7:0] code, input logic negative, input logic one,
                                               input logic two);
        logic [8:0] magnitude;
        magnitude = ({9{one}} & {1'b0, code}) | ({9{two}} & {code, 1'b0});
        return {~negative, magnitude ^ {9{negative}}};
    endfunction

    // Three rows to two, as {carry, sum}
    function automatic logic [67:0] compress(input logic [33:0] a, input logic [33:0] b, input logic [33:0] c);
        logic [33:0] sum;
        logic [33:0] carry;
        sum   = a ^ b ^ c;
        carry = {(a[32:0] & b[32:0]) | (a[32:0] & c[32:0]) | (b[32:0] & c[32:0]), 1'b0};
        return {carry, sum};
    endfunction

    // ========================================================================
    // Weight register
    // ========================================================================

    // The chain enters at slot 127 and moves down one slot a shift, so after 128 shifts dimension d sits in
    // slot d. Slot 32b+j belongs to lane j.
    logic [11:0] weight [128];
    logic        weight_enable;

    assign weight_enable = weight_shift | core_rst;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_weight
        logic        weight_clk;
        logic [11:0] slot_weight [4];

        clock_gate u_weight_gate (
            .clk         (clk),
            .enable      (weight_enable),
            .test_enable (scan_en),
            .gated_clk   (weight_clk)
        );

        for (genvar beat = 0; beat < 4; beat++) begin : g_slot
            localparam int SLOT = 32 * beat + lane;

            if (SLOT == 127) begin : g_head
                always_ff @(posedge weight_clk) begin
                    slot_weight[beat] <= weight_data;
                end
            end else begin : g_link
                always_ff @(posedge weight_clk) begin
                    slot_weight[beat] <= weight[SLOT + 1];
                end
            end

            assign weight[SLOT] = slot_weight[beat];
        end
    end

    // ========================================================================
    // Read cycle and capture register
    // ========================================================================

    // The beat select of the next read is known one cycle early, because beat b < 3 is always followed by
    // beat b + 1 and anything else by beat 0. This lets the select come from replicated flops.
    logic [3:0] next_select;
    logic [3:0] beat_select [PAIRS];
    logic       capture_enable;
    logic       capture_valid;
    logic       capture_first;
    logic       capture_last;
    logic       id_enable;
    logic       id_clk;
    logic [23:0] vector_id;

    assign next_select    = (beat_valid && beat_index != 2'd3) ? 4'b0001 << (beat_index + 2'd1) : 4'b0001;
    assign capture_enable = beat_valid | core_rst;

    always_ff @(posedge clk) begin
        if (core_rst) begin
            capture_valid <= 1'b0;
            capture_first <= 1'b0;
            capture_last  <= 1'b0;
        end else begin
            capture_valid <= beat_valid;
            capture_first <= beat_valid && beat_index == 2'd0;
            capture_last  <= beat_valid && beat_index == 2'd3;
        end
    end

    // Node ID
    // One register is enough because the next vector's beat 3 is read no earlier than the cycle in which
    // this vector's score is registered.
    assign id_enable = (beat_valid && beat_index == 2'd3) | core_rst;

    clock_gate u_id_gate (
        .clk         (clk),
        .enable      (id_enable),
        .test_enable (scan_en),
        .gated_clk   (id_clk)
    );

    always_ff @(posedge id_clk) begin
        vector_id <= beat_id;
    end

    // ========================================================================
    // S1: partial products, two lanes to two rows
    // ========================================================================

    logic        product_valid;
    logic        product_first;
    logic        product_last;
    logic        product_enable;
    logic [21:0] product_sum [PAIRS];
    logic [21:0] product_carry [PAIRS];

    assign product_enable = capture_valid | core_rst;

    always_ff @(posedge clk) begin
        if (core_rst) begin
            product_valid <= 1'b0;
            product_first <= 1'b0;
            product_last  <= 1'b0;
        end else begin
            product_valid <= capture_valid;
            product_first <= capture_first;
            product_last  <= capture_last;
        end
    end

    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
        (* keep *) logic [3:0] select_copy;
        logic        capture_clk;
        logic        product_clk;
        logic [7:0]  code [2];
        logic [5:0]  negative [2];
        logic [5:0]  one [2];
        logic [5:0]  two [2];
        logic [11:0] lane_weight [2];
        logic [33:0] row [12];
        logic [33:0] level1 [8];
        logic [33:0] level2 [6];
        logic [33:0] level3 [4];
        logic [33:0] level4 [3];
        logic [33:0] level5 [2];
        logic [21:0] pair_sum;
        logic [21:0] pair_carry;

        // Beat select copy
        // The keep on the block stops synthesis from merging the copies, which it does despite the keep
        // on the variable.
        (* keep *)
        always_ff @(posedge clk) begin
            if (core_rst) begin
                select_copy <= 4'b0001;
            end else begin
                select_copy <= next_select;
            end
        end

        assign beat_select[pair] = select_copy;

        // Lane weights and capture
        for (genvar side = 0; side < 2; side++) begin : g_side
            localparam int LANE = 2 * pair + side;

            assign lane_weight[side] = ({12{select_copy[0]}} & weight[LANE])
                                     | ({12{select_copy[1]}} & weight[32 + LANE])
                                     | ({12{select_copy[2]}} & weight[64 + LANE])
                                     | ({12{select_copy[3]}} & weight[96 + LANE]);
        end

        clock_gate u_capture_gate (
            .clk         (clk),
            .enable      (capture_enable),
            .test_enable (scan_en),
            .gated_clk   (capture_clk)
        );

        always_ff @(posedge capture_clk) begin
            for (int side = 0; side < 2; side++) begin
                code[side] <= beat_data[8 * (2 * pair + side) +: 8];
                {two[side], one[side], negative[side]} <= booth_recode(lane_weight[side]);
            end
        end

        // Rows in pairs of equal weight, lane 0 then lane 1. A negative digit's +1 goes two bits below the
        // next row of its lane, and the top digit's +1 goes to bit 10 of the other lane's first row.
        always_comb begin
            for (int k = 0; k < 6; k++) begin
                for (int side = 0; side < 2; side++) begin
                    row[2 * k + side] = 34'(product_row(code[side], negative[side][k], one[side][k],
                                                        two[side][k])) << (2 * k);
                    if (k == 0) begin
                        row[side][10] = negative[1 - side][5];
                    end else begin
                        row[2 * k + side][2 * k - 2] = negative[side][k - 1];
                    end
                end
            end
        end

        // 12 rows to 8, 6, 4, 3, 2
        always_comb begin
            for (int i = 0; i < 4; i++) begin
                {level1[2 * i + 1], level1[2 * i]} = compress(row[3 * i], row[3 * i + 1], row[3 * i + 2]);
            end
            for (int i = 0; i < 2; i++) begin
                {level2[2 * i + 1], level2[2 * i]} = compress(level1[3 * i], level1[3 * i + 1], level1[3 * i + 2]);
            end
            level2[4] = level1[6];
            level2[5] = level1[7];
            for (int i = 0; i < 2; i++) begin
                {level3[2 * i + 1], level3[2 * i]} = compress(level2[3 * i], level2[3 * i + 1], level2[3 * i + 2]);
            end
            {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
            level4[2] = level3[3];
            {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
        end

        clock_gate u_product_gate (
            .clk         (clk),
            .enable      (product_enable),
            .test_enable (scan_en),
            .gated_clk   (product_clk)
        );

        // Two lanes sum to less than 2^22, and every row is non-negative, so the upper bits are zero.
        always_ff @(posedge product_clk) begin
            pair_sum   <= level5[0][21:0];
            pair_carry <= level5[1][21:0];
        end

        assign product_sum[pair]   = pair_sum;
        assign product_carry[pair] = pair_carry;
    end

    // ========================================================================
    // S2: 32 rows to 7
    // ========================================================================

    logic        reduce_valid;
    logic [4:0]  reduce_first;
    logic        reduce_last;
    logic        reduce_enable;
    logic        reduce_clk;
    logic [33:0] reduce_in [32];
    logic [33:0] reduce_level1 [22];
    logic [33:0] reduce_level2 [15];
    logic [33:0] reduce_level3 [10];
    logic [33:0] reduce_level4 [7];
    logic [25:0] reduce_row [7];

    assign reduce_enable = product_valid | core_rst;

    always_ff @(posedge clk) begin
        if (core_rst) begin
            reduce_valid <= 1'b0;
            reduce_last  <= 1'b0;
        end else begin
            reduce_valid <= product_valid;
            reduce_last  <= product_last;
        end
    end

    // Five copies of the first-beat flag share the 68 accumulator selects
    for (genvar copy = 0; copy < 5; copy++) begin : g_first
        (* keep *) logic first_copy;

        (* keep *)
        always_ff @(posedge clk) begin
            if (core_rst) begin
                first_copy <= 1'b0;
            end else begin
                first_copy <= product_first;
            end
        end

        assign reduce_first[copy] = first_copy;
    end

    // 32 rows to 22, 15, 10, 7
    always_comb begin
        for (int pair = 0; pair < PAIRS; pair++) begin
            reduce_in[2 * pair]     = 34'(product_sum[pair]);
            reduce_in[2 * pair + 1] = 34'(product_carry[pair]);
        end
        for (int i = 0; i < 10; i++) begin
            {reduce_level1[2 * i + 1], reduce_level1[2 * i]} =
                compress(reduce_in[3 * i], reduce_in[3 * i + 1], reduce_in[3 * i + 2]);
        end
        reduce_level1[20] = reduce_in[30];
        reduce_level1[21] = reduce_in[31];
        for (int i = 0; i < 7; i++) begin
            {reduce_level2[2 * i + 1], reduce_level2[2 * i]} =
                compress(reduce_level1[3 * i], reduce_level1[3 * i + 1], reduce_level1[3 * i + 2]);
        end
        reduce_level2[14] = reduce_level1[21];
        for (int i = 0; i < 5; i++) begin
            {reduce_level3[2 * i + 1], reduce_level3[2 * i]} =
                compress(reduce_level2[3 * i], reduce_level2[3 * i + 1], reduce_level2[3 * i + 2]);
        end
        for (int i = 0; i < 3; i++) begin
            {reduce_level4[2 * i + 1], reduce_level4[2 * i]} =
                compress(reduce_level3[3 * i], reduce_level3[3 * i + 1], reduce_level3[3 * i + 2]);
        end
        reduce_level4[6] = reduce_level3[9];
    end

    clock_gate u_reduce_gate (
        .clk         (clk),
        .enable      (reduce_enable),
        .test_enable (scan_en),
        .gated_clk   (reduce_clk)
    );

    // 32 lanes sum to less than 2^26
    always_ff @(posedge reduce_clk) begin
        for (int i = 0; i < 7; i++) begin
            reduce_row[i] <= reduce_level4[i][25:0];
        end
    end

    // ========================================================================
    // S3: carry-save accumulator
    // ========================================================================

    // Beat 0 replaces the accumulator with the bias and the offset correction. The accumulator is 33 bits
    // wide and wraps, which is exact because the sum of products fits 27 bits and the bias 32, so the
    // total fits 33 signed bits.
    logic        accumulate_done;
    logic        accumulate_enable;
    logic        accumulate_clk;
    logic [32:0] accumulate_sum;
    logic [32:0] accumulate_carry;
    logic [7:0]  accumulate_carry_in;
    logic [31:0] next_generate;
    logic [31:0] next_through;
    logic [7:0]  next_carry_out;
    logic [7:0]  next_carry_through;
    logic [7:0]  next_prefix_generate;
    logic [7:0]  next_prefix_through;
    logic [33:0] accumulate_in [9];
    logic [33:0] accumulate_level1 [6];
    logic [33:0] accumulate_level2 [4];
    logic [33:0] accumulate_level3 [3];
    logic [33:0] accumulate_level4 [2];

    assign accumulate_enable = reduce_valid | core_rst;

    always_ff @(posedge clk) begin
        if (core_rst) begin
            accumulate_done <= 1'b0;
        end else begin
            accumulate_done <= reduce_valid && reduce_last;
        end
    end

    // 9 rows to 6, 4, 3, 2
    always_comb begin
        for (int i = 0; i < 7; i++) begin
            accumulate_in[i] = 34'(reduce_row[i]);
        end
        accumulate_in[7] = '0;
        accumulate_in[8] = '0;
        for (int bit_index = 0; bit_index < 33; bit_index++) begin
            if (reduce_first[bit_index % 5]) begin
                accumulate_in[7][bit_index] = bit_index < 32 ? bias[bit_index] : bias[31];
                accumulate_in[8][bit_index] = OFFSET_CORRECTION[bit_index];
            end else begin
                accumulate_in[7][bit_index] = accumulate_sum[bit_index];
                accumulate_in[8][bit_index] = accumulate_carry[bit_index];
            end
        end
        {accumulate_level1[1], accumulate_level1[0]} = compress(accumulate_in[0], accumulate_in[1], accumulate_in[2]);
        {accumulate_level1[3], accumulate_level1[2]} = compress(accumulate_in[3], accumulate_in[4], accumulate_in[5]);
        {accumulate_level1[5], accumulate_level1[4]} = compress(accumulate_in[6], accumulate_in[7], accumulate_in[8]);
        {accumulate_level2[1], accumulate_level2[0]} =
            compress(accumulate_level1[0], accumulate_level1[1], accumulate_level1[2]);
        {accumulate_level2[3], accumulate_level2[2]} =
            compress(accumulate_level1[3], accumulate_level1[4], accumulate_level1[5]);
        {accumulate_level3[1], accumulate_level3[0]} =
            compress(accumulate_level2[0], accumulate_level2[1], accumulate_level2[2]);
        accumulate_level3[2] = accumulate_level2[3];
        {accumulate_level4[1], accumulate_level4[0]} =
            compress(accumulate_level3[0], accumulate_level3[1], accumulate_level3[2]);
    end

    // Block carries of the final add
    // The first levels of the S4 add run here, where the stage has room. Each 4-bit block of the new
    // accumulator pair gets the carry that it generates and the term that passes a carry through it, and
    // a parallel prefix over the eight blocks gives the carry into each block. The carries are registered
    // at every beat and used after the last one.
    always_comb begin
        next_generate = accumulate_level4[0][31:0] & accumulate_level4[1][31:0];
        next_through  = accumulate_level4[0][31:0] | accumulate_level4[1][31:0];
        for (int block = 0; block < 8; block++) begin
            next_carry_out[block]     = next_generate[4 * block];
            next_carry_through[block] = next_through[4 * block];
            for (int bit_index = 4 * block + 1; bit_index < 4 * block + 4; bit_index++) begin
                next_carry_out[block]     = next_generate[bit_index]
                                          | (next_through[bit_index] & next_carry_out[block]);
                next_carry_through[block] = next_through[bit_index] & next_carry_through[block];
            end
        end

        next_prefix_generate = next_carry_out;
        next_prefix_through  = next_carry_through;
        for (int span = 1; span < 8; span = span * 2) begin
            for (int block = 7; block >= span; block--) begin
                next_prefix_generate[block] = next_prefix_generate[block]
                                            | (next_prefix_through[block] & next_prefix_generate[block - span]);
                next_prefix_through[block]  = next_prefix_through[block] & next_prefix_through[block - span];
            end
        end
    end

    clock_gate u_accumulate_gate (
        .clk         (clk),
        .enable      (accumulate_enable),
        .test_enable (scan_en),
        .gated_clk   (accumulate_clk)
    );

    always_ff @(posedge accumulate_clk) begin
        accumulate_sum           <= accumulate_level4[0][32:0];
        accumulate_carry         <= accumulate_level4[1][32:0];
        accumulate_carry_in      <= next_prefix_generate;
    end

    // ========================================================================
    // S4: final add, saturation and score copies
    // ========================================================================

    // The total overflows 32 bits when bits 32 and 31 differ, and bit 31 is then the inverse of the sign.
    logic [32:0] bit_generate;
    logic [32:0] bit_through;
    logic [32:0] bit_sum;
    logic [8:0]  block_carry;
    logic [32:0] total;
    logic        overflow;
    logic [31:0] saturated;
    logic        score_enable;

    assign score_enable = accumulate_done | core_rst;

    always_comb begin
        bit_generate = accumulate_sum & accumulate_carry;
        bit_through  = accumulate_sum | accumulate_carry;
        bit_sum      = accumulate_sum ^ accumulate_carry;

        block_carry = {accumulate_carry_in, 1'b0};

        // Carry into each bit from its own block
        for (int bit_index = 0; bit_index < 33; bit_index++) begin
            logic local_generate;
            logic local_through;
            local_generate = 1'b0;
            local_through  = 1'b1;
            for (int lower = bit_index - bit_index % 4; lower < bit_index; lower++) begin
                local_generate = bit_generate[lower] | (bit_through[lower] & local_generate);
                local_through  = bit_through[lower] & local_through;
            end
            total[bit_index] = bit_sum[bit_index]
                             ^ (local_generate | (local_through & block_carry[bit_index / 4]));
        end

        overflow  = total[32] ^ total[31];
        saturated = {total[32], overflow ? {31{total[31]}} : total[30:0]};
    end

    // Each copy feeds six beam entries
    for (genvar copy = 0; copy < SCORE_COPIES; copy++) begin : g_score
        (* keep *) logic        copy_valid;
        (* keep *) logic [31:0] copy_value;
        (* keep *) logic [23:0] copy_id;
        logic                   score_clk;

        (* keep *)
        always_ff @(posedge clk) begin
            if (core_rst) begin
                copy_valid <= 1'b0;
            end else begin
                copy_valid <= accumulate_done;
            end
        end

        clock_gate u_score_gate (
            .clk         (clk),
            .enable      (score_enable),
            .test_enable (scan_en),
            .gated_clk   (score_clk)
        );

        (* keep *)
        always_ff @(posedge score_clk) begin
            copy_value <= saturated;
            copy_id    <= vector_id;
        end

        assign score_valid[copy] = copy_valid;
        assign score_value[copy] = copy_value;
        assign score_id[copy]    = copy_id;
    end

    // ========================================================================
    // Beat order and score latency checks
    // ========================================================================

    // The beam compares a score in the cycle in which score_valid is high and inserts it in the next one, so
    // the latency is counted from the read cycle of beat 3 to the insert cycle, both included. The checks are
    // armed by the first reset, because the counters hold random values before it.
    logic       check_armed;
    logic       check_compare;
    logic [7:0] check_cycle;
    logic [7:0] check_stamp [4];
    logic [1:0] check_head;
    logic [1:0] check_tail;
    logic [2:0] check_count;
    logic       check_read;
    logic       check_insert;
    logic [7:0] check_age;

    assign check_read   = beat_valid && beat_index == 2'd3;
    assign check_insert = check_compare;
    assign check_age    = check_cycle - check_stamp[check_head];

    // Only the assertions read check_armed, so synthesis removes it with them.
    initial check_armed = 1'b0;

    always_ff @(posedge clk) begin
        if (core_rst) begin
            check_armed <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (core_rst) begin
            check_compare <= 1'b0;
            check_cycle <= 8'd0;
            check_head  <= 2'd0;
            check_tail  <= 2'd0;
            check_count <= 3'd0;
        end else begin
            check_compare <= score_valid[0];
            check_cycle   <= check_cycle + 8'd1;
            if (check_read) begin
                check_stamp[check_tail] <= check_cycle;
                check_tail              <= check_tail + 2'd1;
            end
            if (check_insert) begin
                check_head <= check_head + 2'd1;
            end
            check_count <= check_count + {2'd0, check_read} - {2'd0, check_insert};
        end
    end

    always_ff @(posedge clk) begin
        if (check_armed && !core_rst) begin
            if (beat_valid) begin
                beat_order : assert (beat_select[0] == 4'b0001 << beat_index);
            end
            if (beat_select[0] != 4'b0001) begin
                beat_continues : assert (beat_valid);
            end
            if (check_insert) begin
                score_has_vector : assert (check_count != 3'd0);
            end
            if (check_count != 3'd0) begin
                score_latency : assert (check_age <= 8'd8);
            end
        end
    end

endmodule
