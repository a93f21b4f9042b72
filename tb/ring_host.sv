// ============================================================================
// ring_host.sv: register ring host for the testbenches
// ============================================================================

`timescale 1ns/1ps

module ring_host #(
    parameter int NODES = 8
) (
    input  logic       ring_clk,
    output logic [7:0] host_out_data,
    output logic       host_out_valid,
    input  logic [7:0] host_in_data,
    input  logic       host_in_valid
);

    // ------------------------------------------------------------------------
    // Returned frames
    // ------------------------------------------------------------------------
    typedef struct packed {
        logic [127:0] bytes;
        logic [7:0]   length;
        logic [31:0]  start_cycle;
    } frame_t;

    int unsigned ring_cycle = 0;
    frame_t      frames[$];
    logic [127:0] collect_bytes = '0;
    int          collect_length = 0;
    int unsigned collect_start = 0;
    bit          lock = 0;
    int          errors = 0;

    // A non-blocking assignment in a task runs as a blocking one here,
    // so the host drives its bytes shortly after the edge instead.
    localparam real DRIVE_DELAY = 0.05;

    initial begin
        host_out_data = 8'h00;
        host_out_valid = 1'b0;
    end

    always @(posedge ring_clk) begin
        frame_t frame;
        if (host_in_valid) begin
            if (collect_length == 0)
                collect_start = ring_cycle;
            if (collect_length < 16)
                collect_bytes[8*collect_length +: 8] = host_in_data;
            collect_length++;
        end else if (collect_length != 0) begin
            frame.bytes = collect_bytes;
            frame.length = (collect_length > 255) ? 8'd255 : 8'(collect_length);
            frame.start_cycle = collect_start;
            frames.push_back(frame);
            collect_bytes = '0;
            collect_length = 0;
        end
        ring_cycle <= ring_cycle + 1;
    end

    // ------------------------------------------------------------------------
    // Raw frame send
    // ------------------------------------------------------------------------
    // The first byte goes out at the edge after the call, so a caller that
    // needs a byte at a given edge calls one cycle earlier.
    task automatic send_bytes(input logic [55:0] packet, input int length);
        for (int i = 0; i < length; i++) begin
            @(posedge ring_clk);
            #(DRIVE_DELAY);
            host_out_valid = 1'b1;
            host_out_data = packet[8*i +: 8];
        end
        @(posedge ring_clk);
        #(DRIVE_DELAY);
        host_out_valid = 1'b0;
        host_out_data = 8'h00;
    endtask

    // ------------------------------------------------------------------------
    // One packet round trip
    // ------------------------------------------------------------------------
    // Returns length 0 when nothing came back within the wait.
    task automatic transfer(input logic [7:0] hop, input logic [7:0] command, input logic [31:0] data,
                            output logic [55:0] reply, output int length, output int delay);
        int unsigned send_cycle;
        frame_t frame;
        int waited;

        while (lock)
            @(posedge ring_clk);
        lock = 1;

        if (frames.size() != 0) begin
            $display("BENCH FAIL ring: %0d unexpected frame(s) before a transfer, first %h length %0d",
                     frames.size(), frames[0].bytes[55:0], frames[0].length);
            errors++;
            frames.delete();
        end

        @(posedge ring_clk);
        send_cycle = ring_cycle;
        #(DRIVE_DELAY);
        host_out_valid = 1'b1;
        host_out_data = hop;
        for (int i = 1; i < 7; i++) begin
            @(posedge ring_clk);
            #(DRIVE_DELAY);
            case (i)
                1: host_out_data = command;
                2: host_out_data = data[7:0];
                3: host_out_data = data[15:8];
                4: host_out_data = data[23:16];
                5: host_out_data = data[31:24];
                default: host_out_data = 8'h00;
            endcase
        end
        @(posedge ring_clk);
        #(DRIVE_DELAY);
        host_out_valid = 1'b0;
        host_out_data = 8'h00;

        waited = 0;
        while (frames.size() == 0 && waited < 4 * NODES + 40) begin
            @(posedge ring_clk);
            waited++;
        end

        reply = '0;
        length = 0;
        delay = -1;
        if (frames.size() != 0) begin
            frame = frames.pop_front();
            reply = frame.bytes[55:0];
            length = frame.length;
            delay = int'(frame.start_cycle - send_cycle);
        end

        // Leave the ring idle for one more cycle
        @(posedge ring_clk);
        lock = 0;
    endtask

endmodule
