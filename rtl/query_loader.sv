// ============================================================================
// query_loader.sv: query frame intake, weight folding and bias
// ============================================================================

module query_loader (
    input  logic        clk,
    input  logic        core_rst,

    input  logic [63:0] query_data,
    input  logic        query_valid,
    output logic        query_ready,
    input  logic        query_last,

    input  logic        cfg_enable,
    output logic        snapshot_request,

    input  logic        table_write_valid,
    input  logic [6:0]  table_write_index,
    input  logic [31:0] table_write_data,
    output logic        table_write_ready,

    output logic        weight_shift,
    output logic [11:0] weight_data,
    output logic [31:0] bias,

    output logic        load_done,
    output logic        load_rejected,
    output logic        load_busy,
    input  logic        load_taken,
    input  logic        scoring_busy
);

    localparam logic [5:0]         FRAME_BEATS   = 6'd32;
    localparam logic [5:0]         EXCESS_BEATS  = 6'd33;
    localparam logic [6:0]         LAST_ROW      = 7'd127;
    localparam logic signed [13:0] WEIGHT_MAX    = 14'sd2047;
    localparam logic signed [13:0] WEIGHT_MIN    = -14'sd2048;
    localparam logic signed [35:0] BIAS_MAX      = 36'sh0_7FFF_FFFF;
    localparam logic signed [35:0] BIAS_MIN      = -36'sh0_8000_0000;

    typedef enum logic [1:0] {
        IDLE,
        FRAME,
        FINISH,
        DONE
    } load_state_t;

    load_state_t state;

    logic [5:0]  beat_count;
    logic [1:0]  pace;
    logic [2:0]  reads_left;
    logic [6:0]  dimension;
    logic [63:0] beat_values;
    logic        beat_accept;
    logic        beat_has_reads;
    logic        reads_pending;
    logic        table_read;
    logic        table_write;
    logic        pipeline_empty;
    logic [31:0] table_row;

    // ------------------------------------------------------------------------
    // Beat intake
    // ------------------------------------------------------------------------

    // A frame starts only while enabled and while no search holds the weights.
    assign query_ready    = ~core_rst & (pace == 2'd0) & ((state == FRAME) | ((state == IDLE) & cfg_enable & ~scoring_busy));
    assign beat_accept    = query_valid & query_ready;
    assign beat_has_reads = (state == IDLE) | (beat_count < FRAME_BEATS);

    always_ff @(posedge clk) begin
        if (core_rst) begin
            state      <= IDLE;
            beat_count <= 6'd0;
            pace       <= 2'd0;
        end else begin
            if (beat_accept) begin
                pace <= 2'd3;
            end else if (pace != 2'd0) begin
                pace <= pace - 2'd1;
            end

            case (state)
                IDLE: begin
                    if (beat_accept) begin
                        beat_count <= 6'd1;
                        if (query_last) begin
                            state <= FINISH;
                        end else begin
                            state <= FRAME;
                        end
                    end
                end

                FRAME: begin
                    if (beat_accept) begin
                        if (beat_count != EXCESS_BEATS) begin
                            beat_count <= beat_count + 6'd1;
                        end
                        if (query_last) begin
                            state <= FINISH;
                        end
                    end
                end

                FINISH: begin
                    if (pipeline_empty) begin
                        state <= DONE;
                    end
                end

                default: begin
                    if (load_taken) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (core_rst) begin
            snapshot_request <= 1'b0;
        end else begin
            snapshot_request <= beat_accept & (state == IDLE);
        end
    end

    assign load_done     = (state == DONE);
    assign load_rejected = (beat_count != FRAME_BEATS);
    assign load_busy     = (state != IDLE);

    // ------------------------------------------------------------------------
    // Table reads, one row a dimension
    // ------------------------------------------------------------------------

    assign table_read = (reads_left != 3'd0);

    always_ff @(posedge clk) begin
        if (core_rst) begin
            reads_left <= 3'd0;
            dimension  <= 7'd0;
        end else begin
            if (beat_accept & beat_has_reads) begin
                reads_left <= 3'd4;
            end else if (table_read) begin
                reads_left <= reads_left - 3'd1;
            end

            if (beat_accept & (state == IDLE)) begin
                dimension <= 7'd0;
            end else if (table_read) begin
                dimension <= dimension + 7'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (beat_accept) begin
            beat_values <= query_data;
        end else if (table_read) begin
            beat_values <= {16'd0, beat_values[63:16]};
        end
    end

    // Table writes wait while this frame may still read, so one load never
    // sees a mixture of old and new rows.
    assign reads_pending     = (reads_left != 3'd0) | ((state == FRAME) & (beat_count < FRAME_BEATS));
    assign table_write_ready = ~core_rst & ~reads_pending;
    assign table_write       = table_write_valid & table_write_ready;

    sram_table u_table (
        .clk          (clk),
        .enable       (table_read | table_write),
        .write_enable (table_write),
        .address      (table_read ? {1'b0, dimension} : {1'b0, table_write_index}),
        .write_data   (table_write_data),
        .read_data    (table_row)
    );

    // ------------------------------------------------------------------------
    // Fold pipeline
    // ------------------------------------------------------------------------

    logic               read_valid;
    logic               read_first;
    logic               read_last;
    logic signed [15:0] read_query;

    always_ff @(posedge clk) begin
        if (core_rst) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= table_read;
        end
    end

    always_ff @(posedge clk) begin
        read_query <= beat_values[15:0];
        read_first <= (dimension == 7'd0);
        read_last  <= (dimension == LAST_ROW);
    end

    // Capture of the table row
    logic               capture_valid;
    logic               capture_first;
    logic               capture_last;

    always_ff @(posedge clk) begin
        if (core_rst) begin
            capture_valid <= 1'b0;
        end else begin
            capture_valid <= read_valid;
        end
    end

    always_ff @(posedge clk) begin
        capture_first <= read_first;
        capture_last  <= read_last;
    end

    // Partial product rows, reduced to two by a carry-save tree
    function automatic logic [65:0] carry_save(
        input logic [32:0] first,
        input logic [32:0] second,
        input logic [32:0] third
    );
        logic [32:0] sum;
        logic [32:0] carry;

        sum   = first ^ second ^ third;
        carry = ((first & second) | (first & third) | (second & third)) << 1;
        return {carry, sum};
    endfunction

    logic        [1:0][16:0][32:0] rows;
    logic        [1:0][11:0][32:0] level1;
    logic        [1:0][7:0][32:0]  level2;
    logic        [1:0][5:0][32:0]  level3;
    logic        [1:0][3:0][32:0]  level4;
    logic        [1:0][2:0][32:0]  level5;
    logic        [1:0][1:0][32:0]  level6;
    logic                     tree_valid;
    logic                     tree_first;
    logic                     tree_last;
    logic        [1:0][1:0][32:0]  tree_rows;

    // Product 0 is q x s with s unsigned. Product 1 is q x o with o signed,
    // so its top row is subtracted as the inverted value plus one, both
    // shifted by 15. The value and the scale or offset are captured as
    // several copies, so that each copy feeds only a part of the rows: each
    // value copy eight rows, and each scale or offset copy the columns of
    // value bits 7:0 or 15:8. The top row is not compressed before the
    // second level, so a third copy of its multiplier bit takes value bits
    // 7:4.
    for (genvar product = 0; product < 2; product++) begin : g_product
        logic [1:0][32:0] query_low;
        logic [1:0][32:0] query_high;
        logic [1:0][15:0] multiplier;
        logic             multiplier_top;
        logic [32:0]      top_low;

        // Value copies, one for rows 0 to 7 and one for rows 8 to 15
        for (genvar half = 0; half < 2; half++) begin : g_query
            (* keep *) logic [15:0] query_copy;

            (* keep *)
            always_ff @(posedge clk) begin
                query_copy <= read_query;
            end

            assign query_low[half]  = {25'd0, query_copy[7:0]};
            assign query_high[half] = {{17{query_copy[15]}}, query_copy[15:8], 8'd0};
        end

        // Scale or offset copies, one for each half of the value bits
        for (genvar half = 0; half < 2; half++) begin : g_multiplier
            (* keep *) logic [15:0] multiplier_copy;

            (* keep *)
            always_ff @(posedge clk) begin
                multiplier_copy <= table_row[16 * product +: 16];
            end

            assign multiplier[half] = multiplier_copy;
        end

        (* keep *) logic top_copy;

        (* keep *)
        always_ff @(posedge clk) begin
            top_copy <= table_row[16 * product + 15];
        end

        assign multiplier_top = top_copy;

        for (genvar bit_index = 0; bit_index < 15; bit_index++) begin : g_row
            assign rows[product][bit_index] = (multiplier[0][bit_index] ? (query_low[bit_index / 8] << bit_index) : 33'd0)
                                            | (multiplier[1][bit_index] ? (query_high[bit_index / 8] << bit_index) : 33'd0);
        end

        if (product == 0) begin : g_unsigned
            assign top_low           = query_low[1] << 15;
            assign rows[product][15] = (multiplier[0][15] ? (top_low & 33'h0_0007_8000) : 33'd0)
                                     | (multiplier_top ? (top_low & 33'h0_0078_0000) : 33'd0)
                                     | (multiplier[1][15] ? (query_high[1] << 15) : 33'd0);
            assign rows[product][16] = 33'd0;
        end else begin : g_signed
            assign top_low           = (query_low[1] ^ 33'h0_0000_00FF) << 15;
            assign rows[product][15] = (multiplier[0][15] ? (top_low & 33'h0_0007_8000) : 33'd0)
                                     | (multiplier_top ? (top_low & 33'h0_0078_0000) : 33'd0)
                                     | (multiplier[1][15] ? ((query_high[1] ^ 33'h1_FFFF_FF00) << 15) : 33'd0);
            assign rows[product][16] = {17'd0, multiplier[0][15], 15'd0};
        end

        for (genvar group = 0; group < 5; group++) begin : g_level1
            assign {level1[product][2*group+1], level1[product][2*group]} = carry_save(rows[product][3*group], rows[product][3*group+1], rows[product][3*group+2]);
        end
        assign level1[product][10] = rows[product][15];
        assign level1[product][11] = rows[product][16];

        for (genvar group = 0; group < 4; group++) begin : g_level2
            assign {level2[product][2*group+1], level2[product][2*group]} = carry_save(level1[product][3*group], level1[product][3*group+1], level1[product][3*group+2]);
        end

        for (genvar group = 0; group < 2; group++) begin : g_level3
            assign {level3[product][2*group+1], level3[product][2*group]} = carry_save(level2[product][3*group], level2[product][3*group+1], level2[product][3*group+2]);
        end
        assign level3[product][4] = level2[product][6];
        assign level3[product][5] = level2[product][7];

        for (genvar group = 0; group < 2; group++) begin : g_level4
            assign {level4[product][2*group+1], level4[product][2*group]} = carry_save(level3[product][3*group], level3[product][3*group+1], level3[product][3*group+2]);
        end

        assign {level5[product][1], level5[product][0]} = carry_save(level4[product][0], level4[product][1], level4[product][2]);
        assign level5[product][2] = level4[product][3];

        assign {level6[product][1], level6[product][0]} = carry_save(level5[product][0], level5[product][1], level5[product][2]);
    end

    always_ff @(posedge clk) begin
        if (core_rst) begin
            tree_valid <= 1'b0;
        end else begin
            tree_valid <= capture_valid;
        end
    end

    always_ff @(posedge clk) begin
        tree_first <= capture_first;
        tree_last  <= capture_last;
        tree_rows  <= level6;
    end

    // Full products
    // The valid and first-product flags are registered as five copies, one
    // for each eight bits of the bias sum. Copy 0 also drives the control.
    logic               product_valid;
    logic [4:0]         product_valid_copies;
    logic [4:0]         product_first_copies;
    logic               product_last;
    logic signed [32:0] weight_product;
    logic signed [32:0] bias_product;

    for (genvar copy = 0; copy < 5; copy++) begin : g_product_flag
        (* keep *) logic valid_copy;
        (* keep *) logic first_copy;

        (* keep *)
        always_ff @(posedge clk) begin
            if (core_rst) begin
                valid_copy <= 1'b0;
            end else begin
                valid_copy <= tree_valid;
            end
            first_copy <= tree_first;
        end

        assign product_valid_copies[copy] = valid_copy;
        assign product_first_copies[copy] = first_copy;
    end

    assign product_valid = product_valid_copies[0];

    always_ff @(posedge clk) begin
        product_last   <= tree_last;
        weight_product <= tree_rows[0][0] + tree_rows[0][1];
        bias_product   <= tree_rows[1][0] + tree_rows[1][1];
    end

    // Weight rounding, 20 fraction bits dropped
    logic signed [13:0] weight_floor;
    logic signed [13:0] weight_increment;
    logic               weight_round_up;
    logic               round_valid;
    logic signed [13:0] weight_rounded;

    assign weight_floor     = {weight_product[32], weight_product[32:20]};
    assign weight_round_up  = weight_product[19] & ((weight_product[18:0] != 19'd0) | weight_product[20]);
    assign weight_increment = {13'd0, weight_round_up};

    always_ff @(posedge clk) begin
        if (core_rst) begin
            round_valid <= 1'b0;
        end else begin
            round_valid <= product_valid;
        end
    end

    always_ff @(posedge clk) begin
        weight_rounded <= weight_floor + weight_increment;
    end

    // Weight saturation into the shift chain
    always_ff @(posedge clk) begin
        if (core_rst) begin
            weight_shift <= 1'b0;
        end else begin
            weight_shift <= round_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (weight_rounded > WEIGHT_MAX) begin
            weight_data <= WEIGHT_MAX[11:0];
        end else if (weight_rounded < WEIGHT_MIN) begin
            weight_data <= WEIGHT_MIN[11:0];
        end else begin
            weight_data <= weight_rounded[11:0];
        end
    end

    // ------------------------------------------------------------------------
    // Bias accumulation
    // ------------------------------------------------------------------------

    // The sum reaches +2^37 when every value and offset is -32768, so the
    // accumulator carries 39 bits.
    logic signed [38:0] bias_sum;
    logic signed [38:0] bias_next;
    logic signed [38:0] bias_product_wide;
    logic               sum_last;
    logic signed [35:0] bias_floor;
    logic signed [35:0] bias_increment;
    logic               bias_round_up;
    logic [1:0]         bias_round_valid;
    logic signed [35:0] bias_rounded;
    logic        [31:0] bias_saturated;

    assign bias_product_wide = {{6{bias_product[32]}}, bias_product};

    always_ff @(posedge clk) begin
        if (core_rst) begin
            sum_last <= 1'b0;
        end else begin
            sum_last <= product_valid & product_last;
        end
    end

    assign bias_next = bias_sum + bias_product_wide;

    for (genvar slice = 0; slice < 5; slice++) begin : g_sum_slice
        localparam int LOW   = 8 * slice;
        localparam int WIDTH = slice == 4 ? 7 : 8;

        logic [WIDTH-1:0] sum_part;

        always_ff @(posedge clk) begin
            if (product_valid_copies[slice] & product_first_copies[slice]) begin
                sum_part <= bias_product_wide[LOW +: WIDTH];
            end else if (product_valid_copies[slice]) begin
                sum_part <= bias_next[LOW +: WIDTH];
            end
        end

        assign bias_sum[LOW +: WIDTH] = sum_part;
    end

    // Bias rounding, 4 fraction bits dropped
    assign bias_floor     = {bias_sum[38], bias_sum[38:4]};
    assign bias_round_up  = bias_sum[3] & ((bias_sum[2:0] != 3'd0) | bias_sum[4]);
    assign bias_increment = {35'd0, bias_round_up};

    always_ff @(posedge clk) begin
        bias_rounded <= bias_floor + bias_increment;
    end

    // Bias saturation
    always_comb begin
        if (bias_rounded > BIAS_MAX) begin
            bias_saturated = BIAS_MAX[31:0];
        end else if (bias_rounded < BIAS_MIN) begin
            bias_saturated = BIAS_MIN[31:0];
        end else begin
            bias_saturated = bias_rounded[31:0];
        end
    end

    // Valid copies, one for each half of the bias register
    for (genvar half = 0; half < 2; half++) begin : g_bias_half
        (* keep *) logic round_valid_copy;

        (* keep *)
        always_ff @(posedge clk) begin
            if (core_rst) begin
                round_valid_copy <= 1'b0;
            end else begin
                round_valid_copy <= sum_last;
            end
        end

        logic [15:0] bias_part;

        always_ff @(posedge clk) begin
            if (core_rst) begin
                bias_part <= 16'd0;
            end else if (round_valid_copy) begin
                bias_part <= bias_saturated[16*half +: 16];
            end
        end

        assign bias_round_valid[half] = round_valid_copy;
        assign bias[16*half +: 16]    = bias_part;
    end

    assign pipeline_empty = ~table_read & ~read_valid & ~capture_valid & ~tree_valid & ~product_valid & ~round_valid & ~weight_shift & ~sum_last & ~bias_round_valid[0];

endmodule
