// ============================================================================
// vector_buffer.sv: vector beat storage, ready queue and read scheduling
// ============================================================================

module vector_buffer (
    input  logic              clk,
    input  logic              core_rst,

    input  logic [5:0]        axi_rid,
    input  logic [255:0]      axi_rdata,
    input  logic [1:0]        axi_rresp,
    input  logic              axi_rlast,
    input  logic              axi_rvalid,

    input  logic [31:0][23:0] slot_ids,

    output logic              beat_valid,
    output logic [1:0]        beat_index,
    output logic [23:0]       beat_id,
    output logic [255:0]      beat_data,

    output logic              discard_retire,
    output logic              axi_error,

    output logic              list_beat_valid,
    output logic              list_beat_last,
    output logic              list_beat_error,
    output logic [255:0]      list_beat_data
);

    logic              in_valid;
    logic              in_id_high;
    logic [31:0]       in_vector_slot;
    logic [1:0][4:0]   in_slot_index;
    logic [255:0]      in_data;
    logic              in_error;
    logic              in_last;
    logic              vector_beat;
    logic [4:0]        beat_slot;
    logic [31:0][1:0]  slot_beats;
    logic [31:0]       slot_error;
    logic [6:0]        write_row;
    logic              vector_error;
    logic              vector_complete;

    // ------------------------------------------------------------------------
    // Beat writes
    // ------------------------------------------------------------------------

    // R beats are registered first, because the port budget leaves too little
    // of the cycle for the slot bookkeeping.
    always_ff @(posedge clk) begin
        if (core_rst) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= axi_rvalid;
        end
    end

    always_ff @(posedge clk) begin
        in_id_high <= axi_rid[5];
        in_data    <= axi_rdata;
        in_error   <= axi_rresp[1];
    end

    // Last-beat copies
    // Copy 0 serves the neighbor list and the ready queue, and copies 1 to 4
    // the beat counts of eight slots each.
    logic [4:0] in_last_copies;

    for (genvar copy = 0; copy < 5; copy++) begin : g_in_last
        (* keep *) logic last_copy;

        (* keep *)
        always_ff @(posedge clk) begin
            last_copy <= axi_rlast;
        end

        assign in_last_copies[copy] = last_copy;
    end

    assign in_last = in_last_copies[0];

    // A vector beat is also registered as a one-hot slot, for the per-slot
    // bookkeeping.
    always_ff @(posedge clk) begin
        if (core_rst) begin
            in_vector_slot <= 32'd0;
        end else begin
            for (int slot = 0; slot < 32; slot++) begin
                in_vector_slot[slot] <= axi_rvalid & (axi_rid == 6'(slot));
            end
        end
    end

    // Slot number copies
    // Copy 0 serves the SRAM write row and ready queue entries 0 to 15, and
    // copy 1 entries 16 to 31.
    for (genvar copy = 0; copy < 2; copy++) begin : g_in_slot_index
        (* keep *) logic [4:0] index_copy;

        (* keep *)
        always_ff @(posedge clk) begin
            index_copy <= axi_rid[4:0];
        end

        assign in_slot_index[copy] = index_copy;
    end

    // IDs 0 to 31 are vector slots, and ID 32 belongs to the neighbor list.
    assign beat_slot       = in_slot_index[0];
    assign list_beat_valid = in_valid & in_id_high & (beat_slot == 5'd0);
    assign list_beat_last  = in_last;
    assign list_beat_error = in_error;
    assign list_beat_data  = in_data;

    logic [1:0] beat_count;
    logic       beat_error;
    logic [3:0][1:0] next_count;
    logic [3:0]      next_error;

    always_comb begin
        beat_count = 2'd0;
        beat_error = 1'b0;
        for (int slot = 0; slot < 32; slot++) begin
            beat_count = beat_count | ({2{in_vector_slot[slot]}} & slot_beats[slot]);
            beat_error = beat_error | (in_vector_slot[slot] & slot_error[slot]);
        end
    end

    assign vector_beat     = in_valid & ~in_id_high;
    assign write_row       = {beat_slot, beat_count};
    assign vector_error    = beat_error | in_error;
    assign vector_complete = vector_beat & in_last;

    for (genvar group = 0; group < 4; group++) begin : g_next
        assign next_count[group] = in_last_copies[1 + group] ? 2'd0 : beat_count + 2'd1;
        assign next_error[group] = ~in_last_copies[1 + group] & vector_error;
    end

    always_ff @(posedge clk) begin
        if (core_rst) begin
            slot_beats <= '0;
            slot_error <= '0;
        end else begin
            for (int slot = 0; slot < 32; slot++) begin
                if (in_vector_slot[slot]) begin
                    slot_beats[slot] <= next_count[slot / 8];
                    slot_error[slot] <= next_error[slot / 8];
                end
            end
        end
    end

    logic [3:0][63:0] read_words;
    logic             read_active;
    logic [4:0]       read_slot;
    logic [1:0]       read_beat;

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        sram_vector u_vector (
            .clk           (clk),
            .write_enable  (vector_beat),
            .write_address (write_row),
            .write_data    (in_data[64*bank +: 64]),
            .read_enable   (read_active),
            .read_address  ({read_slot, read_beat}),
            .read_data     (read_words[bank])
        );
    end

    assign beat_data = read_words;

    // A vector with an error on any beat retires here without being read.
    always_ff @(posedge clk) begin
        if (core_rst) begin
            discard_retire <= 1'b0;
            axi_error      <= 1'b0;
        end else begin
            discard_retire <= vector_complete & vector_error;
            axi_error      <= vector_beat & in_error;
        end
    end

    // ------------------------------------------------------------------------
    // Ready queue of complete slots
    // ------------------------------------------------------------------------

    logic [31:0][4:0] queue_slot;
    logic [5:0]       queue_write;
    logic [5:0]       queue_read;
    logic [31:0]      queue_head;
    logic [31:0]      queue_tail;
    logic [4:0]       head_slot;
    logic             queue_push;
    logic             queue_pop;
    logic             queue_empty;

    assign queue_push  = vector_complete & ~vector_error;
    assign queue_empty = (queue_write == queue_read);

    for (genvar entry = 0; entry < 32; entry++) begin : g_queue
        always_ff @(posedge clk) begin
            if (queue_push & queue_tail[entry]) begin
                queue_slot[entry] <= in_slot_index[entry / 16];
            end
        end
    end

    // Both queue positions are also kept one-hot, for the entry write enables
    // and the head entry select.
    always_comb begin
        head_slot = 5'd0;
        for (int entry = 0; entry < 32; entry++) begin
            head_slot = head_slot | ({5{queue_head[entry]}} & queue_slot[entry]);
        end
    end

    always_ff @(posedge clk) begin
        if (core_rst) begin
            queue_write <= 6'd0;
            queue_read  <= 6'd0;
            queue_head  <= 32'd1;
            queue_tail  <= 32'd1;
        end else begin
            if (queue_push) begin
                queue_write <= queue_write + 6'd1;
                queue_tail  <= {queue_tail[30:0], queue_tail[31]};
            end
            if (queue_pop) begin
                queue_read <= queue_read + 6'd1;
                queue_head <= {queue_head[30:0], queue_head[31]};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read scheduler
    // ------------------------------------------------------------------------

    // The four beats of a vector are read on consecutive cycles, and the next
    // vector follows without a gap.
    assign queue_pop = ~queue_empty & (~read_active | (read_beat == 2'd3));

    // The slot being read is kept in binary for the SRAM address and one-hot
    // for the node ID select.
    logic [31:0] read_select;
    logic [23:0] read_id;

    always_ff @(posedge clk) begin
        if (core_rst) begin
            read_active <= 1'b0;
            read_slot   <= 5'd0;
            read_select <= 32'd1;
            read_beat   <= 2'd0;
        end else if (queue_pop) begin
            read_active <= 1'b1;
            read_slot   <= head_slot;
            read_select <= 32'd1 << head_slot;
            read_beat   <= 2'd0;
        end else if (read_active & (read_beat != 2'd3)) begin
            read_beat <= read_beat + 2'd1;
        end else begin
            read_active <= 1'b0;
        end
    end

    always_comb begin
        read_id = 24'd0;
        for (int slot = 0; slot < 32; slot++) begin
            read_id = read_id | ({24{read_select[slot]}} & slot_ids[slot]);
        end
    end

    always_ff @(posedge clk) begin
        if (core_rst) begin
            beat_valid <= 1'b0;
            beat_index <= 2'd0;
            beat_id    <= 24'd0;
        end else begin
            beat_valid <= read_active;
            beat_index <= read_beat;
            beat_id    <= read_id;
        end
    end

endmodule
