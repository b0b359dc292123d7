// Two-flop synchronizer

module sync_2ff #(
    parameter int WIDTH = 1,
    parameter bit RESET_VALUE = 0
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic [WIDTH-1:0] stage_1;
    logic [WIDTH-1:0] stage_2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_1 <= {WIDTH{RESET_VALUE}};
            stage_2 <= {WIDTH{RESET_VALUE}};
        end else begin
            stage_1 <= d;
            stage_2 <= stage_1;
        end
    end

    assign q = stage_2;

endmodule
