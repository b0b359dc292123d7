// Asynchronous FIFO

module async_fifo #(
    parameter int WIDTH = 56,
    parameter int DEPTH = 16
) (
    input  logic             write_clk,
    input  logic             write_rst_n,
    input  logic             write_peer_reset,
    input  logic             write_enable,
    input  logic [WIDTH-1:0] write_data,
    output logic             write_full,
    input  logic             read_clk,
    input  logic             read_rst_n,
    input  logic             read_peer_reset,
    input  logic             read_enable,
    output logic [WIDTH-1:0] read_data,
    output logic             read_empty
);

    localparam int ADDR_WIDTH = $clog2(DEPTH);
    localparam logic [ADDR_WIDTH:0] FULL_FLIP = {2'b11, {(ADDR_WIDTH - 1){1'b0}}};

    logic [WIDTH-1:0]    storage [DEPTH];

    logic [ADDR_WIDTH:0] write_pointer;
    logic [ADDR_WIDTH:0] write_pointer_next;
    logic [ADDR_WIDTH:0] write_gray;
    logic [ADDR_WIDTH:0] read_gray_crossed;
    logic [ADDR_WIDTH:0] read_gray_at_write;
    logic                write_active;
    logic                push;

    logic [ADDR_WIDTH:0] read_pointer;
    logic [ADDR_WIDTH:0] read_pointer_next;
    logic [ADDR_WIDTH:0] read_gray;
    logic [ADDR_WIDTH:0] write_gray_crossed;
    logic [ADDR_WIDTH:0] write_gray_at_read;
    logic                pop;

    // Block pushes from the moment the write reset asserts, so that storage under an unread entry is never overwritten
    always_ff @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_active <= 1'b0;
        end else begin
            write_active <= 1'b1;
        end
    end

    // Write side
    assign write_full = (write_gray == (read_gray_at_write ^ FULL_FLIP)) | write_peer_reset | ~write_active;
    assign push = write_enable & ~write_full;
    assign write_pointer_next = write_pointer + {{ADDR_WIDTH{1'b0}}, push};

    always_ff @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_pointer <= '0;
            write_gray <= '0;
        end else if (write_peer_reset) begin
            write_pointer <= '0;
            write_gray <= '0;
        end else begin
            write_pointer <= write_pointer_next;
            write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
        end
    end

    // Store the pushed word
    always_ff @(posedge write_clk) begin
        if (push) begin
            storage[write_pointer[ADDR_WIDTH-1:0]] <= write_data;
        end
    end

    // Take the read pointer across
    sync_2ff #(
        .WIDTH (ADDR_WIDTH + 1)
    ) u_read_gray_sync (
        .clk   (write_clk),
        .rst_n (write_rst_n),
        .d     (read_gray),
        .q     (read_gray_crossed)
    );

    // Delay one more edge so a pointer reset never lands before the peer reset copy
    always_ff @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            read_gray_at_write <= '0;
        end else if (write_peer_reset) begin
            read_gray_at_write <= '0;
        end else begin
            read_gray_at_write <= read_gray_crossed;
        end
    end

    // Read side
    assign read_empty = (read_gray == write_gray_at_read) | read_peer_reset;
    assign pop = read_enable & ~read_empty;
    assign read_pointer_next = read_pointer + {{ADDR_WIDTH{1'b0}}, pop};
    assign read_data = storage[read_pointer[ADDR_WIDTH-1:0]];

    always_ff @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_pointer <= '0;
            read_gray <= '0;
        end else if (read_peer_reset) begin
            read_pointer <= '0;
            read_gray <= '0;
        end else begin
            read_pointer <= read_pointer_next;
            read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
        end
    end

    // Take the write pointer across
    sync_2ff #(
        .WIDTH (ADDR_WIDTH + 1)
    ) u_write_gray_sync (
        .clk   (read_clk),
        .rst_n (read_rst_n),
        .d     (write_gray),
        .q     (write_gray_crossed)
    );

    always_ff @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            write_gray_at_read <= '0;
        end else if (read_peer_reset) begin
            write_gray_at_read <= '0;
        end else begin
            write_gray_at_read <= write_gray_crossed;
        end
    end

endmodule
