// Link word framer

module link_framer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [6:0]  rx_clk_lane,
    input  logic [27:0] rx_data,
    output logic [27:0] framed_data,
    output logic        locked
);

    localparam logic [6:0] CLOCK_PATTERN = 7'b1100011;

    logic [6:0]  clock_word;
    logic [6:0]  clock_previous;
    logic [27:0] data_word;
    logic [27:0] data_previous;
    logic [6:0]  position_match;
    logic [6:0]  match_stage;
    logic [2:0]  candidate;
    logic [2:0]  lowest_match;
    logic [1:0]  run_length;
    logic [2:0]  position;

    // Capture the port words without a reset, so the first word after a pixel reset starts the search
    always_ff @(posedge clk) begin
        clock_word <= rx_clk_lane;
        data_word <= rx_data;
        clock_previous <= clock_word;
        data_previous <= data_word;
    end

    // Compare the clock lane at every rotation
    always_comb begin
        for (int p = 0; p < 7; p++) begin
            position_match[p] = (window({clock_previous, clock_word}, 3'(p)) == CLOCK_PATTERN);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            match_stage <= '0;
        end else begin
            match_stage <= position_match;
        end
    end

    always_comb begin
        lowest_match = 3'd0;
        for (int p = 6; p >= 0; p--) begin
            if (match_stage[p]) begin
                lowest_match = 3'(p);
            end
        end
    end

    // Lock after four matches in a row, unlock after four misses in a row
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            locked <= 1'b0;
            position <= '0;
            candidate <= '0;
            run_length <= '0;
        end else if (locked) begin
            if (match_stage[position]) begin
                run_length <= '0;
            end else if (run_length == 2'd3) begin
                locked <= 1'b0;
                position <= '0;
                run_length <= '0;
            end else begin
                run_length <= run_length + 2'd1;
            end
        end else if (match_stage[candidate]) begin
            if (run_length == 2'd3) begin
                locked <= 1'b1;
                position <= candidate;
                run_length <= '0;
            end else begin
                run_length <= run_length + 2'd1;
            end
        end else begin
            candidate <= lowest_match;
            run_length <= {1'b0, |match_stage};
        end
    end

    // Frame the data lanes
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            framed_data <= '0;
        end else begin
            for (int k = 0; k < 4; k++) begin
                framed_data[7*k +: 7] <= window({data_previous[7*k +: 7], data_word[7*k +: 7]}, position);
            end
        end
    end

    // Take the seven bits that end `offset` bits before the end of the current word
    function automatic logic [6:0] window(input logic [13:0] stream, input logic [2:0] offset);
        return 7'(stream >> offset);
    endfunction

endmodule
