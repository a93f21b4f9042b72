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
    logic [5:0]        in_id;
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
        in_id    <= axi_rid;
        in_data  <= axi_rdata;
        in_error <= axi_rresp[1];
        in_last  <= axi_rlast;
    end

    // IDs 0 to 31 are vector slots, and ID 32 belongs to the neighbor list.
    assign list_beat_valid = in_valid & (in_id == 6'd32);
    assign list_beat_last  = in_last;
    assign list_beat_error = in_error;
    assign list_beat_data  = in_data;

    assign vector_beat     = in_valid & ~in_id[5];
    assign beat_slot       = in_id[4:0];
    assign write_row       = {beat_slot, slot_beats[beat_slot]};
    assign vector_error    = slot_error[beat_slot] | in_error;
    assign vector_complete = vector_beat & in_last;

    always_ff @(posedge clk) begin
        if (core_rst) begin
            slot_beats <= '0;
            slot_error <= '0;
        end else if (vector_beat) begin
            if (in_last) begin
                slot_beats[beat_slot] <= 2'd0;
                slot_error[beat_slot] <= 1'b0;
            end else begin
                slot_beats[beat_slot] <= slot_beats[beat_slot] + 2'd1;
                slot_error[beat_slot] <= vector_error;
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
    logic             queue_push;
    logic             queue_pop;
    logic             queue_empty;

    assign queue_push  = vector_complete & ~vector_error;
    assign queue_empty = (queue_write == queue_read);

    always_ff @(posedge clk) begin
        if (queue_push) begin
            queue_slot[queue_write[4:0]] <= beat_slot;
        end
    end

    always_ff @(posedge clk) begin
        if (core_rst) begin
            queue_write <= 6'd0;
            queue_read  <= 6'd0;
        end else begin
            if (queue_push) begin
                queue_write <= queue_write + 6'd1;
            end
            if (queue_pop) begin
                queue_read <= queue_read + 6'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read scheduler
    // ------------------------------------------------------------------------

    // The four beats of a vector are read on consecutive cycles, and the next
    // vector follows without a gap.
    assign queue_pop = ~queue_empty & (~read_active | (read_beat == 2'd3));

    always_ff @(posedge clk) begin
        if (core_rst) begin
            read_active <= 1'b0;
            read_slot   <= 5'd0;
            read_beat   <= 2'd0;
        end else if (queue_pop) begin
            read_active <= 1'b1;
            read_slot   <= queue_slot[queue_read[4:0]];
            read_beat   <= 2'd0;
        end else if (read_active & (read_beat != 2'd3)) begin
            read_beat <= read_beat + 2'd1;
        end else begin
            read_active <= 1'b0;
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
            beat_id    <= slot_ids[read_slot];
        end
    end

endmodule
