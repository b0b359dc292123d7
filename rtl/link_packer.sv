// Link packer

module link_packer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        jeida,
    input  logic [26:0] pixel,
    output logic [27:0] tx_data,
    output logic [6:0]  tx_clk_lane
);

    localparam logic [6:0] CLOCK_PATTERN = 7'b1100011;

    logic [7:0] red;
    logic [7:0] green;
    logic [7:0] blue;
    logic       data_enable;
    logic       horizontal_sync;
    logic       vertical_sync;
    logic [6:0] lane_0;
    logic [6:0] lane_1;
    logic [6:0] lane_2;
    logic [6:0] lane_3;

    assign blue = pixel[7:0];
    assign green = pixel[15:8];
    assign red = pixel[23:16];
    assign data_enable = pixel[24];
    assign horizontal_sync = pixel[25];
    assign vertical_sync = pixel[26];

    // Map the colour bits
    always_comb begin
        if (jeida) begin
            lane_0 = {green[2], red[7:2]};
            lane_1 = {blue[3:2], green[7:3]};
            lane_2 = {data_enable, vertical_sync, horizontal_sync, blue[7:4]};
            lane_3 = {1'b0, blue[1:0], green[1:0], red[1:0]};
        end else begin
            lane_0 = {green[0], red[5:0]};
            lane_1 = {blue[1:0], green[5:1]};
            lane_2 = {data_enable, vertical_sync, horizontal_sync, blue[5:2]};
            lane_3 = {1'b0, blue[7:6], green[7:6], red[7:6]};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_data <= '0;
        end else begin
            tx_data <= {lane_3, lane_2, lane_1, lane_0};
        end
    end

    // Send the clock lane pattern, a constant that needs no register
    assign tx_clk_lane = CLOCK_PATTERN;

endmodule
