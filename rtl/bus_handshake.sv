// Four-phase bus handshake

module bus_handshake #(
    parameter int WIDTH = 8
) (
    input  logic             source_clk,
    input  logic             source_rst_n,
    input  logic             source_peer_reset,
    input  logic             source_valid,
    output logic             source_ready,
    input  logic [WIDTH-1:0] source_data,
    input  logic             dest_clk,
    input  logic             dest_rst_n,
    input  logic             dest_peer_reset,
    output logic             dest_valid,
    output logic [WIDTH-1:0] dest_data
);

    logic             source_active;
    logic             request;
    logic             request_at_dest;
    logic             acknowledge;
    logic             acknowledge_at_source;
    logic [WIDTH-1:0] held_data;
    logic             take;
    logic             deliver;

    // Refuse transfers from the moment the source reset asserts, so that the held word never changes under a request still seen by the destination
    always_ff @(posedge source_clk or negedge source_rst_n) begin
        if (!source_rst_n) begin
            source_active <= 1'b0;
        end else begin
            source_active <= 1'b1;
        end
    end

    // Source side
    assign source_ready = source_active & ~request & ~acknowledge_at_source & ~source_peer_reset;
    assign take = source_valid & source_ready;

    always_ff @(posedge source_clk or negedge source_rst_n) begin
        if (!source_rst_n) begin
            request <= 1'b0;
        end else if (source_peer_reset) begin
            request <= 1'b0;
        end else if (take) begin
            request <= 1'b1;
        end else if (acknowledge_at_source) begin
            request <= 1'b0;
        end
    end

    // Hold the word without a reset for the same reason
    always_ff @(posedge source_clk) begin
        if (take) begin
            held_data <= source_data;
        end
    end

    sync_2ff u_acknowledge_sync (
        .clk   (source_clk),
        .rst_n (source_rst_n),
        .d     (acknowledge),
        .q     (acknowledge_at_source)
    );

    // Destination side
    sync_2ff u_request_sync (
        .clk   (dest_clk),
        .rst_n (dest_rst_n),
        .d     (request),
        .q     (request_at_dest)
    );

    assign deliver = request_at_dest & ~acknowledge & ~dest_peer_reset;

    always_ff @(posedge dest_clk or negedge dest_rst_n) begin
        if (!dest_rst_n) begin
            acknowledge <= 1'b0;
        end else if (dest_peer_reset) begin
            acknowledge <= 1'b0;
        end else if (deliver) begin
            acknowledge <= 1'b1;
        end else if (!request_at_dest) begin
            acknowledge <= 1'b0;
        end
    end

    always_ff @(posedge dest_clk or negedge dest_rst_n) begin
        if (!dest_rst_n) begin
            dest_valid <= 1'b0;
        end else begin
            dest_valid <= deliver;
        end
    end

    always_ff @(posedge dest_clk or negedge dest_rst_n) begin
        if (!dest_rst_n) begin
            dest_data <= '0;
        end else if (deliver) begin
            dest_data <= held_data;
        end
    end

endmodule
