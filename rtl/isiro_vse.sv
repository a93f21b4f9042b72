// ============================================================================
// isiro_vse.sv: SQ8 graph-search scoring engine top level
// ============================================================================

module isiro_vse #(
    parameter int BEAM_WIDTH = 24
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         ring_clk,
    input  logic         ring_rst_n,

    output logic [5:0]   axi_arid,
    output logic [39:0]  axi_araddr,
    output logic [7:0]   axi_arlen,
    output logic         axi_arvalid,
    input  logic         axi_arready,
    input  logic [5:0]   axi_rid,
    input  logic [255:0] axi_rdata,
    input  logic [1:0]   axi_rresp,
    input  logic         axi_rlast,
    input  logic         axi_rvalid,
    output logic         axi_rready,

    input  logic [63:0]  query_data,
    input  logic         query_valid,
    output logic         query_ready,
    input  logic         query_last,

    output logic [63:0]  result_data,
    output logic         result_valid,
    input  logic         result_ready,
    output logic         result_last,

    input  logic [7:0]   ring_in_data,
    input  logic         ring_in_valid,
    output logic [7:0]   ring_out_data,
    output logic         ring_out_valid,

    input  logic [287:0] pass_in,
    output logic [287:0] pass_out,

    input  logic         scan_en,
    input  logic [16:0]  scan_in,
    output logic [16:0]  scan_out
);

    localparam int SCORE_COPIES = (BEAM_WIDTH + 5) / 6;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic core_reset_sync_out;
    logic ring_reset_sync_out;
    logic core_rst;
    logic ring_rst;

    sync_cell #(
        .RESET_VALUE (1'b0)
    ) u_core_reset_sync (
        .clk      (clk),
        .reset    (1'b0),
        .data_in  (rst_n),
        .data_out (core_reset_sync_out)
    );

    sync_cell #(
        .RESET_VALUE (1'b0)
    ) u_ring_reset_sync (
        .clk      (ring_clk),
        .reset    (1'b0),
        .data_in  (ring_rst_n),
        .data_out (ring_reset_sync_out)
    );

    assign core_rst = ~core_reset_sync_out;
    assign ring_rst = ~ring_reset_sync_out;

    // The ring registers reach their reset values only after the ring
    // synchronizer, so a core that leaves reset first would sample an unknown
    // ENABLE. ring_rst_n, synchronized into clk, masks ENABLE until then.
    logic ring_reset_core_sync_out;

    sync_cell #(
        .RESET_VALUE (1'b0)
    ) u_ring_reset_core_sync (
        .clk      (clk),
        .reset    (1'b0),
        .data_in  (ring_rst_n),
        .data_out (ring_reset_core_sync_out)
    );

    // ------------------------------------------------------------------------
    // AXI read channel
    // ------------------------------------------------------------------------

    // Every returned beat has a place, so R is accepted whenever the core runs.
    logic read_beat_valid;

    assign axi_arlen       = 8'd3;
    assign axi_rready      = ~core_rst;
    assign read_beat_valid = axi_rvalid & axi_rready;

    // Scan chains are stitched after synthesis.
    assign scan_out = 17'd0;

    // ------------------------------------------------------------------------
    // Internal signals
    // ------------------------------------------------------------------------

    logic                          cfg_enable;
    logic                          ring_enable;
    logic                          snapshot_request;
    logic                          snapshot_done;
    logic [31:0]                   cfg_graph_base;
    logic [31:0]                   cfg_vector_base;
    logic [23:0]                   cfg_entry_id;
    logic [15:0]                   cfg_hop_limit;
    logic                          table_write_valid;
    logic [6:0]                    table_write_index;
    logic [31:0]                   table_write_data;
    logic                          table_write_ready;
    logic                          status_busy;
    logic [15:0]                   status_query_count;

    logic                          weight_shift;
    logic [11:0]                   weight_data;
    logic [31:0]                   bias;
    logic                          load_done;
    logic                          load_rejected;
    logic                          load_busy;
    logic                          load_taken;
    logic                          scoring_busy;

    logic                          beam_clear;
    logic                          expand_request;
    logic                          expand_done;
    logic                          expand_found;
    logic [23:0]                   expand_id;
    logic                          score_retire;
    logic                          result_start;
    logic                          result_error;
    logic                          result_hop_limit;
    logic                          result_done;

    logic [31:0][23:0]             slot_ids;
    logic                          discard_retire;
    logic                          axi_error;
    logic                          beat_valid;
    logic [1:0]                    beat_index;
    logic [23:0]                   beat_id;
    logic [255:0]                  beat_data;
    logic                          list_beat_valid;
    logic                          list_beat_last;
    logic                          list_beat_error;
    logic [255:0]                  list_beat_data;

    logic [SCORE_COPIES-1:0]       score_valid;
    logic [SCORE_COPIES-1:0][31:0] score_value;
    logic [SCORE_COPIES-1:0][23:0] score_id;

    // ------------------------------------------------------------------------
    // Units
    // ------------------------------------------------------------------------

    query_loader u_query_loader (
        .clk               (clk),
        .core_rst          (core_rst),
        .query_data        (query_data),
        .query_valid       (query_valid),
        .query_ready       (query_ready),
        .query_last        (query_last),
        .cfg_enable        (cfg_enable),
        .snapshot_request  (snapshot_request),
        .table_write_valid (table_write_valid),
        .table_write_index (table_write_index),
        .table_write_data  (table_write_data),
        .table_write_ready (table_write_ready),
        .weight_shift      (weight_shift),
        .weight_data       (weight_data),
        .bias              (bias),
        .load_done         (load_done),
        .load_rejected     (load_rejected),
        .load_busy         (load_busy),
        .load_taken        (load_taken),
        .scoring_busy      (scoring_busy)
    );

    hop_unit u_hop_unit (
        .clk                (clk),
        .core_rst           (core_rst),
        .scan_en            (scan_en),
        .load_done          (load_done),
        .load_rejected      (load_rejected),
        .load_busy          (load_busy),
        .load_taken         (load_taken),
        .scoring_busy       (scoring_busy),
        .snapshot_done      (snapshot_done),
        .cfg_graph_base     (cfg_graph_base),
        .cfg_vector_base    (cfg_vector_base),
        .cfg_entry_id       (cfg_entry_id),
        .cfg_hop_limit      (cfg_hop_limit),
        .status_busy        (status_busy),
        .status_query_count (status_query_count),
        .beam_clear         (beam_clear),
        .expand_request     (expand_request),
        .expand_done        (expand_done),
        .expand_found       (expand_found),
        .expand_id          (expand_id),
        .score_retire       (score_retire),
        .result_start       (result_start),
        .result_error       (result_error),
        .result_hop_limit   (result_hop_limit),
        .result_done        (result_done),
        .discard_retire     (discard_retire),
        .axi_error          (axi_error),
        .slot_ids           (slot_ids),
        .axi_arid           (axi_arid),
        .axi_araddr         (axi_araddr),
        .axi_arvalid        (axi_arvalid),
        .axi_arready        (axi_arready),
        .list_beat_valid    (list_beat_valid),
        .list_beat_last     (list_beat_last),
        .list_beat_error    (list_beat_error),
        .list_beat_data     (list_beat_data)
    );

    vector_buffer u_vector_buffer (
        .clk             (clk),
        .core_rst        (core_rst),
        .axi_rid         (axi_rid),
        .axi_rdata       (axi_rdata),
        .axi_rresp       (axi_rresp),
        .axi_rlast       (axi_rlast),
        .axi_rvalid      (read_beat_valid),
        .slot_ids        (slot_ids),
        .beat_valid      (beat_valid),
        .beat_index      (beat_index),
        .beat_id         (beat_id),
        .beat_data       (beat_data),
        .discard_retire  (discard_retire),
        .axi_error       (axi_error),
        .list_beat_valid (list_beat_valid),
        .list_beat_last  (list_beat_last),
        .list_beat_error (list_beat_error),
        .list_beat_data  (list_beat_data)
    );

    multiply_array #(
        .BEAM_WIDTH (BEAM_WIDTH)
    ) u_multiply_array (
        .clk          (clk),
        .core_rst     (core_rst),
        .scan_en      (scan_en),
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

    beam_unit #(
        .BEAM_WIDTH (BEAM_WIDTH)
    ) u_beam_unit (
        .clk              (clk),
        .core_rst         (core_rst),
        .scan_en          (scan_en),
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
        .result_busy      ()
    );

    assign cfg_enable = ring_enable & ring_reset_core_sync_out;

    ring_node u_ring_node (
        .ring_clk           (ring_clk),
        .ring_rst           (ring_rst),
        .ring_in_data       (ring_in_data),
        .ring_in_valid      (ring_in_valid),
        .ring_out_data      (ring_out_data),
        .ring_out_valid     (ring_out_valid),
        .clk                (clk),
        .core_rst           (core_rst),
        .scan_en            (scan_en),
        .cfg_enable         (ring_enable),
        .snapshot_request   (snapshot_request),
        .snapshot_done      (snapshot_done),
        .cfg_graph_base     (cfg_graph_base),
        .cfg_vector_base    (cfg_vector_base),
        .cfg_entry_id       (cfg_entry_id),
        .cfg_hop_limit      (cfg_hop_limit),
        .table_write_valid  (table_write_valid),
        .table_write_index  (table_write_index),
        .table_write_data   (table_write_data),
        .table_write_ready  (table_write_ready),
        .status_busy        (status_busy),
        .status_query_count (status_query_count)
    );

    pass_through u_pass_through (
        .clk      (clk),
        .pass_in  (pass_in),
        .pass_out (pass_out)
    );

endmodule
