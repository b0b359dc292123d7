// Lane deskew and correlators

module lane_deskew #(
    parameter int WINDOW = 16
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic [6:0]        word_in,
    input  logic [4:0]        delay,
    output logic [6:0]        word_out,
    output logic [6:0]        middle_word,
    input  logic              correlate_run,
    input  logic              correlate_clear,
    input  logic              correlate_enable,
    input  logic [6:0]        reference,
    input  logic [10:0]       threshold,
    output logic [WINDOW-1:0] matched
);

    logic [6:0]  delay_line [1:WINDOW];
    logic [6:0]  selected_word;

    logic        correlator_clk;
    logic [6:0]  reference_stage;
    logic        enable_stage;
    logic        clear_stage;
    logic        count_enable;
    logic        count_clear;
    logic [2:0]  agreement_count [WINDOW];
    logic [10:0] correlation [WINDOW];

    // Shift the delay line
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 1; k <= WINDOW; k++) begin
                delay_line[k] <= '0;
            end
        end else begin
            delay_line[1] <= word_in;
            for (int k = 2; k <= WINDOW; k++) begin
                delay_line[k] <= delay_line[k-1];
            end
        end
    end

    assign middle_word = delay_line[WINDOW/2];

    // Select the applied delay
    always_comb begin
        selected_word = ((delay == 5'd0) ? word_in : 7'd0);
        for (int k = 1; k < WINDOW; k++) begin
            selected_word = selected_word | ((delay == 5'(k)) ? delay_line[k] : 7'd0);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_out <= '0;
        end else begin
            word_out <= selected_word;
        end
    end

    // Gate the correlators outside training
    clock_gate u_correlator_clock_gate (
        .clk         (clk),
        .enable      (correlate_run),
        .test_enable (scan_en),
        .gated_clk   (correlator_clk)
    );

    // Stage the controls one edge, and compare each offset one word further down the line to match
    always_ff @(posedge correlator_clk or negedge rst_n) begin
        if (!rst_n) begin
            reference_stage <= '0;
            enable_stage <= 1'b0;
            clear_stage <= 1'b0;
            count_enable <= 1'b0;
            count_clear <= 1'b0;
        end else begin
            reference_stage <= reference;
            enable_stage <= correlate_enable;
            clear_stage <= correlate_clear;
            count_enable <= enable_stage;
            count_clear <= clear_stage;
        end
    end

    for (genvar k = 0; k < WINDOW; k++) begin : g_correlator
        logic [6:0]  agreement;
        logic [2:0]  agreement_sum;
        logic [11:0] correlation_sum;

        // Count the agreeing bits
        assign agreement = ~(delay_line[k+1] ^ reference_stage);

        always_comb begin
            agreement_sum = 3'd0;
            for (int b = 0; b < 7; b++) begin
                agreement_sum = agreement_sum + {2'd0, agreement[b]};
            end
        end

        always_ff @(posedge correlator_clk or negedge rst_n) begin
            if (!rst_n) begin
                agreement_count[k] <= '0;
            end else begin
                agreement_count[k] <= agreement_sum;
            end
        end

        // Accumulate, saturating at all ones
        assign correlation_sum = {1'b0, correlation[k]} + {9'd0, agreement_count[k]};

        always_ff @(posedge correlator_clk or negedge rst_n) begin
            if (!rst_n) begin
                correlation[k] <= '0;
            end else if (count_clear) begin
                correlation[k] <= '0;
            end else if (count_enable) begin
                correlation[k] <= correlation_sum[10:0] | {11{correlation_sum[11]}};
            end
        end

        assign matched[k] = (correlation[k] >= threshold);
    end

endmodule
