// Deskew training control

module deskew_control #(
    parameter int WINDOW = 16
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  train_start,
    input  logic [7:0]            train_words,
    input  logic [6:0]            lane0_word,
    input  logic [6:0]            lane0_middle_word,
    input  logic [8*WINDOW-1:0]   matched,
    output logic                  correlate_run,
    output logic                  correlate_clear,
    output logic                  correlate_enable,
    output logic [6:0]            reference,
    output logic [10:0]           threshold,
    output logic [39:0]           delay,
    output logic                  blank,
    output logic                  locked,
    output logic                  training,
    output logic                  failed,
    output logic                  ambiguous
);

    localparam int LANES = 8;
    localparam logic [7:0] WINDOW_LAST = 8'(WINDOW - 1);
    localparam logic [7:0] SEED_STEP = 8'(WINDOW / 2 - 1);
    localparam logic [7:0] COMMIT_STEP = 8'd5;

    typedef enum logic [2:0] {
        IDLE,
        SEARCH,
        SETTLE,
        CORRELATE,
        RESULT,
        DRAIN,
        TAIL
    } phase_t;

    phase_t                phase;
    logic [7:0]            step;
    logic [7:0]            count_last;
    logic [10:0]           seven_times_words;

    logic [6:0]            previous_word;
    logic                  following;
    logic [2:0]            run_length;
    logic                  run_found;
    logic                  burst_left;
    logic [7:0]            tail_last;
    logic                  commit;

    logic [8*WINDOW-1:0]   matched_stage;
    logic [LANES-1:0]      lane_any;
    logic [LANES-1:0]      lane_many;
    logic [4:0]            lane_offset [LANES];
    logic [WINDOW-1:0]     offset_union;
    logic [4:0]            offset_minimum;

    // Step a PRBS7 stream by one word, bit 6 first in time
    function automatic logic [6:0] prbs7_next_word(input logic [6:0] word);
        logic [13:0] stream;
        stream[13:7] = word;
        for (int n = 6; n >= 0; n--) begin
            stream[n] = stream[n+6] ^ stream[n+7];
        end
        return stream[6:0];
    endfunction

    // Follow link 0 lane 0
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            previous_word <= '0;
        end else begin
            previous_word <= lane0_word;
        end
    end

    // An all-zero word is the stuck state of the recurrence, never part of the burst
    assign following = (lane0_word == prbs7_next_word(previous_word)) & (|lane0_word);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_length <= '0;
        end else if (!following) begin
            run_length <= '0;
        end else if (run_length != 3'd7) begin
            run_length <= run_length + 3'd1;
        end
    end

    assign run_found = following & (run_length == 3'd7);

    // Sequence the training
    assign commit = (phase == RESULT) & (step == COMMIT_STEP);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= IDLE;
            step <= '0;
        end else if (train_start) begin
            phase <= SEARCH;
            step <= '0;
        end else begin
            case (phase)
                SEARCH: begin
                    if (run_found) begin
                        phase <= SETTLE;
                    end
                end
                SETTLE: begin
                    if (step == WINDOW_LAST) begin
                        phase <= CORRELATE;
                        step <= '0;
                    end else begin
                        step <= step + 8'd1;
                    end
                end
                CORRELATE: begin
                    if (step == count_last) begin
                        phase <= RESULT;
                        step <= '0;
                    end else begin
                        step <= step + 8'd1;
                    end
                end
                RESULT: begin
                    if (commit) begin
                        phase <= DRAIN;
                    end else begin
                        step <= step + 8'd1;
                    end
                end
                DRAIN: begin
                    if (burst_left) begin
                        phase <= TAIL;
                        step <= '0;
                    end
                end
                TAIL: begin
                    if (step == tail_last) begin
                        phase <= IDLE;
                    end else begin
                        step <= step + 8'd1;
                    end
                end
                default: begin
                    phase <= IDLE;
                end
            endcase
        end
    end

    // Note the end of the burst from the first word after the count
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            burst_left <= 1'b0;
        end else if (phase == CORRELATE) begin
            burst_left <= 1'b0;
        end else if (!following) begin
            burst_left <= 1'b1;
        end
    end

    // Hold the blanking while the lanes behind link 0 lane 0 still carry the burst, which the deskew delays by that lane's own delay
    assign tail_last = {3'd0, delay[4:0]} + 8'd2;

    // Latch the correlation length and threshold
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_last <= '0;
        end else if (train_start) begin
            count_last <= train_words - 8'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seven_times_words <= '0;
            threshold <= '0;
        end else begin
            seven_times_words <= {count_last, 3'd0} - {3'd0, count_last} + 11'd7;
            threshold <= seven_times_words - (seven_times_words >> 3);
        end
    end

    // Seed the reference when the middle word holds the last word of the verified run, so that it never starts from words before the burst
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reference <= '0;
        end else if ((phase == SETTLE) && (step == SEED_STEP)) begin
            reference <= prbs7_next_word(lane0_middle_word);
        end else begin
            reference <= prbs7_next_word(reference);
        end
    end

    // Drive the correlators
    assign correlate_run = (phase == SETTLE) | (phase == CORRELATE) | (phase == RESULT);
    assign correlate_clear = (phase == SETTLE) & (step == 8'd0);
    assign correlate_enable = (phase == CORRELATE);

    // Register the match flags once the counts have settled
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            matched_stage <= '0;
        end else begin
            matched_stage <= matched;
        end
    end

    // Decode each lane's offset, and the union of all lanes
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_any <= '0;
            lane_many <= '0;
            offset_union <= '0;
            for (int i = 0; i < LANES; i++) begin
                lane_offset[i] <= '0;
            end
        end else begin
            for (int i = 0; i < LANES; i++) begin
                lane_any[i] <= |matched_stage[i*WINDOW +: WINDOW];
                lane_many[i] <= more_than_one(matched_stage[i*WINDOW +: WINDOW]);
                lane_offset[i] <= one_hot_index(matched_stage[i*WINDOW +: WINDOW]);
            end
            offset_union <= union_of_lanes(matched_stage);
        end
    end

    // Find the latest lane, the lowest matched offset of all
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            offset_minimum <= '0;
        end else begin
            offset_minimum <= lowest_index(offset_union);
        end
    end

    // Apply the result
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay <= '0;
            locked <= 1'b0;
            failed <= 1'b0;
            ambiguous <= 1'b0;
        end else if (train_start) begin
            locked <= 1'b0;
            failed <= 1'b0;
            ambiguous <= 1'b0;
        end else if (commit) begin
            locked <= (&lane_any) & ~(|lane_many);
            failed <= ~(&lane_any);
            ambiguous <= |lane_many;
            if ((&lane_any) && !(|lane_many)) begin
                for (int i = 0; i < LANES; i++) begin
                    delay[5*i +: 5] <= lane_offset[i] - offset_minimum;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            training <= 1'b0;
        end else if (train_start) begin
            training <= 1'b1;
        end else if ((phase == TAIL) && (step == tail_last)) begin
            training <= 1'b0;
        end
    end

    assign blank = training | ~locked;

    // Combine neighbours in a tree, keeping each sub-tree's any and more-than-one flags at its first index
    function automatic logic more_than_one(input logic [WINDOW-1:0] flags);
        logic [31:0] any;
        logic [31:0] many;
        any = 32'(flags);
        many = '0;
        for (int span = 1; span < 32; span = span * 2) begin
            for (int k = 0; k < 32; k = k + 2 * span) begin
                many[k] = many[k] | many[k+span] | (any[k] & any[k+span]);
                any[k] = any[k] | any[k+span];
            end
        end
        return many[0];
    endfunction

    function automatic logic [4:0] one_hot_index(input logic [WINDOW-1:0] flags);
        logic [4:0] index;
        index = '0;
        for (int k = 0; k < WINDOW; k++) begin
            index = index | (flags[k] ? 5'(k) : 5'd0);
        end
        return index;
    endfunction

    function automatic logic [WINDOW-1:0] union_of_lanes(input logic [8*WINDOW-1:0] flags);
        logic [WINDOW-1:0] combined;
        combined = '0;
        for (int i = 0; i < LANES; i++) begin
            combined = combined | flags[i*WINDOW +: WINDOW];
        end
        return combined;
    endfunction

    // Pick the lower of each pair of sub-trees that holds a flag
    function automatic logic [4:0] lowest_index(input logic [WINDOW-1:0] flags);
        logic [31:0] any;
        logic [4:0]  index [32];
        any = 32'(flags);
        for (int k = 0; k < 32; k++) begin
            index[k] = 5'(k);
        end
        for (int span = 1; span < 32; span = span * 2) begin
            for (int k = 0; k < 32; k = k + 2 * span) begin
                index[k] = any[k] ? index[k] : index[k+span];
                any[k] = any[k] | any[k+span];
            end
        end
        return index[0];
    endfunction

endmodule
