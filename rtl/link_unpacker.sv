// Link unpacker

module link_unpacker (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        jeida,
    input  logic        blank,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [27:0] lanes,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        arriving_vsync,
    output logic [26:0] pixel
);

    logic [6:0] lane_0;
    logic [6:0] lane_1;
    logic [6:0] lane_2;
    logic [5:0] lane_3;
    logic [7:0] red;
    logic [7:0] green;
    logic [7:0] blue;
    logic       data_enable;
    logic       horizontal_sync;
    logic       vertical_sync;

    assign lane_0 = lanes[6:0];
    assign lane_1 = lanes[13:7];
    assign lane_2 = lanes[20:14];
    // Lane 3 bit 6 carries no pixel bit
    assign lane_3 = lanes[26:21];

    // Map the colour bits
    always_comb begin
        if (jeida) begin
            red = {lane_0[5:0], lane_3[1:0]};
            green = {lane_1[4:0], lane_0[6], lane_3[3:2]};
            blue = {lane_2[3:0], lane_1[6:5], lane_3[5:4]};
        end else begin
            red = {lane_3[1:0], lane_0[5:0]};
            green = {lane_3[3:2], lane_1[4:0], lane_0[6]};
            blue = {lane_3[5:4], lane_2[3:0], lane_1[6:5]};
        end
    end

    // Hold the timing bits low while blanked
    assign data_enable = lane_2[6] & ~blank;
    assign vertical_sync = lane_2[5] & ~blank;
    assign horizontal_sync = lane_2[4] & ~blank;
    assign arriving_vsync = vertical_sync;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pixel <= '0;
        end else begin
            pixel <= {vertical_sync, horizontal_sync, data_enable, red, green, blue};
        end
    end

endmodule
