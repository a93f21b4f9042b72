// ============================================================================
// ring_node.sv: register ring node, configuration and core crossings
// ============================================================================

module ring_node (
    input  logic        ring_clk,
    input  logic        ring_rst,
    input  logic [7:0]  ring_in_data,
    input  logic        ring_in_valid,
    output logic [7:0]  ring_out_data,
    output logic        ring_out_valid,

    input  logic        clk,
    input  logic        core_rst,
    input  logic        scan_en,
    output logic        cfg_enable,
    input  logic        snapshot_request,
    output logic        snapshot_done,
    output logic [31:0] cfg_graph_base,
    output logic [31:0] cfg_vector_base,
    output logic [23:0] cfg_entry_id,
    output logic [15:0] cfg_hop_limit,
    output logic        table_write_valid,
    output logic [6:0]  table_write_index,
    output logic [31:0] table_write_data,
    input  logic        table_write_ready,
    input  logic        status_busy,
    input  logic [15:0] status_query_count
);

    // ------------------------------------------------------------------------
    // Register addresses and status codes
    // ------------------------------------------------------------------------

    localparam logic [6:0] ADDRESS_CONTROL     = 7'h00;
    localparam logic [6:0] ADDRESS_GRAPH_BASE  = 7'h01;
    localparam logic [6:0] ADDRESS_VECTOR_BASE = 7'h02;
    localparam logic [6:0] ADDRESS_ENTRY_ID    = 7'h03;
    localparam logic [6:0] ADDRESS_HOP_LIMIT   = 7'h04;
    localparam logic [6:0] ADDRESS_TABLE_INDEX = 7'h05;
    localparam logic [6:0] ADDRESS_TABLE_DATA  = 7'h06;
    localparam logic [6:0] ADDRESS_STATUS      = 7'h07;

    localparam logic [7:0] CODE_OK             = 8'h01;
    localparam logic [7:0] CODE_BUSY           = 8'h02;
    localparam logic [7:0] CODE_REFUSED        = 8'h03;
    localparam logic [7:0] CODE_BAD_ADDRESS    = 8'h04;

    localparam logic [15:0] HOP_LIMIT_RESET    = 16'h0040;

    // ------------------------------------------------------------------------
    // Signals
    // ------------------------------------------------------------------------

    logic          aligned;
    logic [2:0]    byte_position;
    logic          byte_taken;
    logic          hop_byte;
    logic          command_byte;
    logic          data_byte;
    logic          status_byte;

    logic          packet_target;
    logic          packet_write;
    logic [6:0]    packet_address;
    logic [31:0]   packet_data;
    logic [31:0]   read_data;
    logic [7:0]    status_code;
    logic [7:0]    forward_byte;
    logic          execute;
    logic          write_enable;

    logic          control_enable;
    logic [31:0]   graph_base;
    logic [31:0]   vector_base;
    logic [23:0]   entry_id;
    logic [15:0]   hop_limit;
    logic [6:0]    table_index;
    logic          table_data_valid;
    logic [31:0]   table_data_held;
    logic [6:0]    table_index_held;
    logic          table_write_posted;
    logic          write_lost;
    logic          mirror_busy;
    logic [15:0]   mirror_query_count;
    logic          mirror_core_reset;
    logic          mirror_table_pending;
    logic [31:0]   status_word;

    logic          table_request;
    logic          table_pending;
    logic          table_accept;
    logic          table_complete;
    logic          table_lost;
    logic          status_request;
    logic          status_capture;
    logic          reset_seen;
    logic          snapshot_acknowledge;
    logic [103:0]  snapshot_hold;

    logic          core_reset_ring;
    logic          table_acknowledge_ring;
    logic          status_acknowledge_ring;
    logic          snapshot_request_ring;

    logic          reset_report;
    logic          reset_notice;
    logic          reset_seen_core;
    logic          core_blocked;

    logic          table_request_core;
    logic          table_armed;
    logic          table_acknowledge;
    logic          table_capture;

    logic          status_request_core;
    logic          status_armed;
    logic          status_acknowledge;
    logic          status_core_capture;
    logic [16:0]   status_hold;

    logic          snapshot_wanted;
    logic          snapshot_request_level;
    logic          snapshot_acknowledge_core;
    logic          snapshot_capture;
    logic          snapshot_clk;

    // ------------------------------------------------------------------------
    // Ring domain
    // ------------------------------------------------------------------------

    // Framing
    // A frame starts only after an idle cycle. After reset the node waits
    // for an idle cycle, so the tail of a frame cut by the reset is dropped.
    always_ff @(posedge ring_clk) begin
        if (ring_rst) begin
            aligned       <= 1'b0;
            byte_position <= 3'd0;
        end else if (!ring_in_valid) begin
            aligned       <= 1'b1;
            byte_position <= 3'd0;
        end else if (byte_position != 3'd7) begin
            byte_position <= byte_position + 3'd1;
        end
    end

    assign byte_taken   = aligned & ring_in_valid;
    assign hop_byte     = byte_taken & (byte_position == 3'd0);
    assign command_byte = byte_taken & (byte_position == 3'd1);
    assign data_byte    = byte_taken & (byte_position >= 3'd2) & (byte_position <= 3'd5);
    assign status_byte  = byte_taken & (byte_position == 3'd6);

    // Packet fields
    always_ff @(posedge ring_clk) begin
        if (ring_rst) begin
            packet_target  <= 1'b0;
            packet_write   <= 1'b0;
            packet_address <= 7'd0;
        end else begin
            if (hop_byte) begin
                packet_target <= (ring_in_data == 8'h00);
            end
            if (command_byte) begin
                packet_write   <= ring_in_data[7];
                packet_address <= ring_in_data[6:0];
            end
        end
    end

    // The read value is taken once at the command byte and shifted out, so
    // a read returns one consistent word. Write data shifts in behind it.
    always_ff @(posedge ring_clk) begin
        if (command_byte) begin
            packet_data <= read_data;
        end else if (data_byte) begin
            packet_data <= {ring_in_data, packet_data[31:8]};
        end
    end

    // Register read
    assign status_word = {mirror_query_count, 12'd0, mirror_table_pending, write_lost,
                          mirror_core_reset, mirror_busy};

    always_comb begin
        case (ring_in_data[6:0])
            ADDRESS_CONTROL:     read_data = {31'd0, control_enable};
            ADDRESS_GRAPH_BASE:  read_data = graph_base;
            ADDRESS_VECTOR_BASE: read_data = vector_base;
            ADDRESS_ENTRY_ID:    read_data = {8'd0, entry_id};
            ADDRESS_HOP_LIMIT:   read_data = {16'd0, hop_limit};
            ADDRESS_TABLE_INDEX: read_data = {25'd0, table_index};
            ADDRESS_TABLE_DATA:  read_data = table_data_valid ? table_data_held : 32'd0;
            ADDRESS_STATUS:      read_data = status_word;
            default:             read_data = 32'd0;
        endcase
    end

    // Status of an executed packet
    assign table_pending = table_request | table_acknowledge_ring;

    always_comb begin
        status_code = CODE_OK;
        if (packet_address[6:3] != 4'd0) begin
            status_code = CODE_BAD_ADDRESS;
        end else if (packet_write && packet_address == ADDRESS_TABLE_DATA && core_reset_ring) begin
            status_code = CODE_REFUSED;
        end else if (packet_write && packet_address == ADDRESS_TABLE_DATA && table_pending) begin
            status_code = CODE_BUSY;
        end else if (packet_write && packet_address == ADDRESS_TABLE_INDEX && table_pending) begin
            status_code = CODE_BUSY;
        end
    end

    assign execute      = status_byte & packet_target;
    assign write_enable = execute & packet_write & (status_code == CODE_OK);
    assign table_accept = write_enable & (packet_address == ADDRESS_TABLE_DATA);

    // Forwarded byte
    always_comb begin
        forward_byte = ring_in_data;
        if (hop_byte) begin
            if (ring_in_data == 8'h00 || ring_in_data == 8'hFF) begin
                forward_byte = 8'hFF;
            end else begin
                forward_byte = ring_in_data - 8'd1;
            end
        end else if (data_byte && packet_target && !packet_write) begin
            forward_byte = packet_data[7:0];
        end else if (status_byte && packet_target) begin
            forward_byte = status_code;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (ring_rst) begin
            ring_out_valid <= 1'b0;
            ring_out_data  <= 8'd0;
        end else begin
            ring_out_valid <= byte_taken;
            ring_out_data  <= forward_byte;
        end
    end

    // Configuration registers
    assign table_complete = table_request & table_acknowledge_ring;
    assign table_lost     = table_request & ~table_acknowledge_ring & core_reset_ring;

    always_ff @(posedge ring_clk) begin
        if (ring_rst) begin
            control_enable     <= 1'b0;
            graph_base         <= 32'd0;
            vector_base        <= 32'd0;
            entry_id           <= 24'd0;
            hop_limit          <= HOP_LIMIT_RESET;
            table_index        <= 7'd0;
            table_data_valid   <= 1'b0;
            table_write_posted <= 1'b0;
            write_lost         <= 1'b0;
        end else begin
            if (write_enable) begin
                case (packet_address)
                    ADDRESS_CONTROL:     control_enable <= packet_data[0];
                    ADDRESS_GRAPH_BASE:  graph_base     <= packet_data;
                    ADDRESS_VECTOR_BASE: vector_base    <= packet_data;
                    ADDRESS_ENTRY_ID:    entry_id       <= packet_data[23:0];
                    ADDRESS_HOP_LIMIT:   hop_limit      <= packet_data[15:0];
                    ADDRESS_TABLE_INDEX: table_index    <= packet_data[6:0];
                    default:             ;
                endcase
            end

            // Posted table write
            // Only a write posted since the last ring reset moves TABLE_INDEX
            // or sets WRITE_LOST. An older one drains without either.
            if (table_accept) begin
                table_data_valid   <= 1'b1;
                table_write_posted <= 1'b1;
            end else if (table_complete || table_lost) begin
                table_write_posted <= 1'b0;
            end
            if (table_complete && table_write_posted) begin
                table_index <= table_index + 7'd1;
            end

            if (table_lost && table_write_posted) begin
                write_lost <= 1'b1;
            end else if (write_enable && packet_address == ADDRESS_STATUS && packet_data[2]) begin
                write_lost <= 1'b0;
            end
        end
    end

    // Held table write, loaded only while the handshake is idle and kept
    // through a ring reset, so an old transfer never sees its data change
    always_ff @(posedge ring_clk) begin
        if (table_accept) begin
            table_data_held  <= packet_data;
            table_index_held <= table_index;
        end
    end

    // Status mirror
    assign status_capture = status_request & status_acknowledge_ring;

    always_ff @(posedge ring_clk) begin
        if (ring_rst) begin
            mirror_busy          <= 1'b0;
            mirror_query_count   <= 16'd0;
            mirror_core_reset    <= 1'b1;
            mirror_table_pending <= 1'b1;
        end else begin
            mirror_core_reset    <= core_reset_ring;
            mirror_table_pending <= table_pending;
            if (core_reset_ring) begin
                mirror_busy        <= 1'b0;
                mirror_query_count <= 16'd0;
            end else if (status_capture) begin
                mirror_busy        <= status_hold[16];
                mirror_query_count <= status_hold[15:0];
            end
        end
    end

    // Ring side of the handshakes
    // These flops are cleared by a core reset, never by a ring reset, so a
    // ring reset leaves every transfer in flight to finish on its own.
    always_ff @(posedge ring_clk) begin
        if (core_reset_ring) begin
            table_request  <= 1'b0;
            status_request <= 1'b0;
        end else begin
            if (table_accept) begin
                table_request <= 1'b1;
            end else if (table_acknowledge_ring) begin
                table_request <= 1'b0;
            end
            status_request <= ~status_acknowledge_ring;
        end
    end

    // Core reset echo
    // Raised one cycle after both requests are low, so the core sees them
    // low before it sees the echo.
    always_ff @(posedge ring_clk) begin
        if (ring_rst) begin
            reset_seen <= 1'b0;
        end else begin
            reset_seen <= core_reset_ring & ~table_request & ~status_request;
        end
    end

    // Snapshot responder
    // The acknowledge follows the synchronized request and needs no reset of
    // its own: a core reset drops the request, which drops the acknowledge.
    always_ff @(posedge ring_clk) begin
        snapshot_acknowledge <= snapshot_request_ring;
    end

    always_ff @(posedge ring_clk) begin
        if (snapshot_request_ring && !snapshot_acknowledge) begin
            snapshot_hold <= {entry_id, hop_limit, vector_base, graph_base};
        end
    end

    // Synchronizers into the ring domain
    // Not reset by the ring reset, so they always show the core side's state.
    sync_cell u_core_reset_report_sync (
        .clk      (ring_clk),
        .reset    (1'b0),
        .data_in  (reset_report),
        .data_out (core_reset_ring)
    );

    sync_cell u_table_acknowledge_sync (
        .clk      (ring_clk),
        .reset    (1'b0),
        .data_in  (table_acknowledge),
        .data_out (table_acknowledge_ring)
    );

    sync_cell u_status_acknowledge_sync (
        .clk      (ring_clk),
        .reset    (1'b0),
        .data_in  (status_acknowledge),
        .data_out (status_acknowledge_ring)
    );

    sync_cell u_snapshot_request_sync (
        .clk      (ring_clk),
        .reset    (1'b0),
        .data_in  (snapshot_request_level),
        .data_out (snapshot_request_ring)
    );

    // ------------------------------------------------------------------------
    // Core domain
    // ------------------------------------------------------------------------

    // Synchronizers into the core domain
    sync_cell u_enable_sync (
        .clk      (clk),
        .reset    (core_rst),
        .data_in  (control_enable),
        .data_out (cfg_enable)
    );

    sync_cell u_reset_seen_sync (
        .clk      (clk),
        .reset    (1'b0),
        .data_in  (reset_seen),
        .data_out (reset_seen_core)
    );

    sync_cell u_table_request_sync (
        .clk      (clk),
        .reset    (1'b0),
        .data_in  (table_request),
        .data_out (table_request_core)
    );

    sync_cell u_status_request_sync (
        .clk      (clk),
        .reset    (1'b0),
        .data_in  (status_request),
        .data_out (status_request_core)
    );

    sync_cell u_snapshot_acknowledge_sync (
        .clk      (clk),
        .reset    (1'b0),
        .data_in  (snapshot_acknowledge),
        .data_out (snapshot_acknowledge_core)
    );

    // Core reset report
    // Every core reset, however short, is held in reset_report until the
    // ring domain has echoed it. A reset that arrives while the previous
    // echo is still high waits in reset_notice for that echo to fall.
    always_ff @(posedge clk) begin
        if (core_rst) begin
            if (reset_report || !reset_seen_core) begin
                reset_report <= 1'b1;
                reset_notice <= 1'b0;
            end else begin
                reset_notice <= 1'b1;
            end
        end else if (reset_report) begin
            if (reset_seen_core) begin
                reset_report <= 1'b0;
            end
        end else if (reset_notice && !reset_seen_core) begin
            reset_report <= 1'b1;
            reset_notice <= 1'b0;
        end
    end

    assign core_blocked = core_rst | reset_notice | reset_report;

    // Table write responder
    // After a core reset the responder waits for the request to be low, so
    // it never acts on a request raised before the reset.
    assign table_capture = table_armed & table_request_core & ~table_write_valid
                         & ~table_acknowledge & ~core_blocked;

    always_ff @(posedge clk) begin
        if (core_blocked) begin
            table_armed       <= 1'b0;
            table_write_valid <= 1'b0;
            table_acknowledge <= 1'b0;
        end else if (!table_armed) begin
            table_armed <= ~table_request_core;
        end else if (table_write_valid) begin
            if (table_write_ready) begin
                table_write_valid <= 1'b0;
                table_acknowledge <= 1'b1;
            end
        end else if (table_acknowledge) begin
            if (!table_request_core) begin
                table_acknowledge <= 1'b0;
            end
        end else if (table_request_core) begin
            table_write_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (table_capture) begin
            table_write_index <= table_index_held;
            table_write_data  <= table_data_held;
        end
    end

    // Status responder
    assign status_core_capture = status_armed & status_request_core & ~status_acknowledge
                               & ~core_blocked;

    always_ff @(posedge clk) begin
        if (core_blocked) begin
            status_armed       <= 1'b0;
            status_acknowledge <= 1'b0;
        end else if (!status_armed) begin
            status_armed <= ~status_request_core;
        end else begin
            status_acknowledge <= status_request_core;
        end
    end

    always_ff @(posedge clk) begin
        if (status_core_capture) begin
            status_hold <= {status_busy, status_query_count};
        end
    end

    // Snapshot requester
    assign snapshot_capture = snapshot_request_level & snapshot_acknowledge_core;

    always_ff @(posedge clk) begin
        if (core_rst) begin
            snapshot_wanted        <= 1'b0;
            snapshot_request_level <= 1'b0;
            snapshot_done          <= 1'b0;
        end else begin
            if (snapshot_capture) begin
                snapshot_wanted        <= 1'b0;
                snapshot_request_level <= 1'b0;
                snapshot_done          <= 1'b1;
            end else if (snapshot_wanted && !snapshot_acknowledge_core) begin
                snapshot_request_level <= 1'b1;
            end
            if (snapshot_request) begin
                snapshot_wanted <= 1'b1;
                snapshot_done   <= 1'b0;
            end
        end
    end

    // Configuration copy
    // Gated because it loads once per query but would otherwise clock
    // 104 flops at the core rate.
    clock_gate u_snapshot_gate (
        .clk         (clk),
        .enable      (snapshot_capture | core_rst),
        .test_enable (scan_en),
        .gated_clk   (snapshot_clk)
    );

    always_ff @(posedge snapshot_clk) begin
        if (core_rst) begin
            cfg_graph_base  <= 32'd0;
            cfg_vector_base <= 32'd0;
            cfg_entry_id    <= 24'd0;
            cfg_hop_limit   <= 16'd0;
        end else begin
            cfg_graph_base  <= snapshot_hold[31:0];
            cfg_vector_base <= snapshot_hold[63:32];
            cfg_hop_limit   <= snapshot_hold[79:64];
            cfg_entry_id    <= snapshot_hold[103:80];
        end
    end

endmodule
