// Control outputs known after reset

`timescale 1ns/1ps

module xcheck_tb;

  logic clk_core = 1'b0;
  logic clk_pix = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_pix_n = 1'b0;
  logic axil_phase = 1'b0;
  int errors = 0;
  int checked = 0;

  wire [55:0] phy_tx_data;
  wire [13:0] phy_tx_clk_lane;
  wire mem_wr_valid;
  wire [31:3] mem_wr_addr;
  wire [63:0] mem_wr_data;
  wire mem_rd_req_valid;
  wire [31:3] mem_rd_req_addr;
  wire mem_rd_rsp_ready;
  wire axil_awready;
  wire axil_wready;
  wire axil_bvalid;
  wire [1:0] axil_bresp;
  wire axil_arready;
  wire axil_rvalid;
  wire [31:0] axil_rdata;
  wire [1:0] axil_rresp;
  wire [151:0] pt_req_out;
  wire [151:0] pt_rsp_out;
  wire [7:0] scan_out;

  always #6.0975 clk_core = ~clk_core;
  always #6.6665 clk_pix = ~clk_pix;

  // Toggle the AXI phase on every core cycle
  always @(posedge clk_core) axil_phase <= ~axil_phase;

  alyssum_dli dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_pix(clk_pix),
    .rst_pix_n(rst_pix_n),
    .phy_rx_data(56'd0),
    .phy_rx_clk_lane({2{7'b1100011}}),
    .phy_tx_data(phy_tx_data),
    .phy_tx_clk_lane(phy_tx_clk_lane),
    .mem_wr_valid(mem_wr_valid),
    .mem_wr_ready(1'b0),
    .mem_wr_addr(mem_wr_addr),
    .mem_wr_data(mem_wr_data),
    .mem_rd_req_valid(mem_rd_req_valid),
    .mem_rd_req_ready(1'b0),
    .mem_rd_req_addr(mem_rd_req_addr),
    .mem_rd_rsp_valid(1'b0),
    .mem_rd_rsp_ready(mem_rd_rsp_ready),
    .mem_rd_rsp_data(64'd0),
    .axil_awvalid(1'b0),
    .axil_awready(axil_awready),
    .axil_awaddr(12'd0),
    .axil_awprot(3'd0),
    .axil_wvalid(1'b0),
    .axil_wready(axil_wready),
    .axil_wdata(32'd0),
    .axil_wstrb(4'd0),
    .axil_bvalid(axil_bvalid),
    .axil_bready(1'b1),
    .axil_bresp(axil_bresp),
    .axil_arvalid(1'b0),
    .axil_arready(axil_arready),
    .axil_araddr(12'd0),
    .axil_arprot(3'd0),
    .axil_rvalid(axil_rvalid),
    .axil_rready(1'b1),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .axil_phase(axil_phase),
    .pt_req_in(152'd0),
    .pt_req_out(pt_req_out),
    .pt_rsp_in(152'd0),
    .pt_rsp_out(pt_rsp_out),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Check one control output
  task automatic check(input string name, input logic [63:0] value, input int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
        if (errors < 20) $display("XCHECK FAIL %0t %s[%0d] is %b", $time, name, bit_index, value[bit_index]);
        errors++;
      end
    end
    checked++;
  endtask

  initial begin
    $display("xcheck: reset %s", $test$plusargs("no_reset") ? "left out" : "applied");
    if ($test$plusargs("no_reset")) begin
      rst_core_n = 1'bx;
      rst_pix_n = 1'bx;
    end
    #400;
    if (!$test$plusargs("no_reset")) begin
      rst_core_n = 1'b1;
      rst_pix_n = 1'b1;
    end
    $display("xcheck: reset released at %0t", $time);
    repeat (64) begin
      @(negedge clk_core);
      check("mem_wr_valid", mem_wr_valid, 1);
      check("mem_rd_req_valid", mem_rd_req_valid, 1);
      check("mem_rd_rsp_ready", mem_rd_rsp_ready, 1);
      check("axil_awready", axil_awready, 1);
      check("axil_wready", axil_wready, 1);
      check("axil_bvalid", axil_bvalid, 1);
      check("axil_arready", axil_arready, 1);
      check("axil_rvalid", axil_rvalid, 1);
      check("scan_out", scan_out, 8);
      @(negedge clk_pix);
      check("phy_tx_clk_lane", phy_tx_clk_lane, 14);
      check("phy_tx_data DE/HS/VS", {phy_tx_data[48:46], phy_tx_data[20:18]}, 6);
    end
    $display("xcheck: %0d checks, %0d unknown bits", checked, errors);
    if (errors == 0 && checked > 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL");
    $finish;
  end

endmodule
