// Pass-through buses

module pass_through (
    input  logic         clk,
    input  logic [151:0] request_in,
    output logic [151:0] request_out,
    input  logic [151:0] response_in,
    output logic [151:0] response_out
);

    logic [151:0] request_stage_1;
    logic [151:0] request_stage_2;
    logic [151:0] response_stage_1;
    logic [151:0] response_stage_2;

    // Two stages on each bus, no reset
    always_ff @(posedge clk) begin
        request_stage_1 <= request_in;
        request_stage_2 <= request_stage_1;
        response_stage_1 <= response_in;
        response_stage_2 <= response_stage_1;
    end

    assign request_out = request_stage_2;
    assign response_out = response_stage_2;

endmodule
