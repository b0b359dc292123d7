// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int MAX_LENGTH = 4096;
    localparam int MARGIN = 16;

    logic       clk_pix = 1'b0;
    logic       clk_core = 1'b0;
    logic [7:0] scan_in = 8'd0;
    wire  [7:0] scan_out;

    always #25 clk_pix = ~clk_pix;
    always #25 clk_core = ~clk_core;

    // Hold the block in shift: scan mode and scan enable high, resets released at their ports
    alyssum_dli dut (
        .clk_pix          (clk_pix),
        .rst_pix_n        (1'b1),
        .phy_rx_data      (56'd0),
        .phy_rx_clk_lane  (14'd0),
        .phy_tx_data      (),
        .phy_tx_clk_lane  (),
        .clk_core         (clk_core),
        .rst_core_n       (1'b1),
        .mem_wr_valid     (),
        .mem_wr_ready     (1'b0),
        .mem_wr_addr      (),
        .mem_wr_data      (),
        .mem_rd_req_valid (),
        .mem_rd_req_ready (1'b0),
        .mem_rd_req_addr  (),
        .mem_rd_rsp_valid (1'b0),
        .mem_rd_rsp_ready (),
        .mem_rd_rsp_data  (64'd0),
        .axil_awvalid     (1'b0),
        .axil_awready     (),
        .axil_awaddr      (12'd0),
        .axil_awprot      (3'd0),
        .axil_wvalid      (1'b0),
        .axil_wready      (),
        .axil_wdata       (32'd0),
        .axil_wstrb       (4'd0),
        .axil_bvalid      (),
        .axil_bready      (1'b0),
        .axil_bresp       (),
        .axil_arvalid     (1'b0),
        .axil_arready     (),
        .axil_araddr      (12'd0),
        .axil_arprot      (3'd0),
        .axil_rvalid      (),
        .axil_rready      (1'b0),
        .axil_rdata       (),
        .axil_rresp       (),
        .axil_phase       (1'b0),
        .pt_req_in        (152'd0),
        .pt_req_out       (),
        .pt_rsp_in        (152'd0),
        .pt_rsp_out       (),
        .scan_mode        (1'b1),
        .scan_en          (1'b1),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
    );

    int   length [CHAINS];
    logic sent [CHAINS][2 * MAX_LENGTH + 2 * MARGIN];
    int   checked [CHAINS];
    int   errors [CHAINS];
    logic [30:0] prbs [CHAINS];

    // Walking one whose gap grows by one bit each time, so that no shift of the stream matches it
    function automatic logic walking_bit(int cycle);
        int position = 0;
        for (int gap = 1; position <= cycle; gap++) begin
            if (position == cycle) return 1'b1;
            position += gap;
        end
        return 1'b0;
    endfunction

    initial begin
        int longest;
        int phase;
        int cycles;
        int failed;
        int source;
        int value;
        logic bit_in;
        string name;

        // Read the chain lengths
        longest = 0;
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            name = $sformatf("length%0d=%%d", chain);
            if (!$value$plusargs(name, value) || value < 1 || value > MAX_LENGTH) begin
                $display("SCAN FAIL no valid +length%0d", chain);
                $finish;
            end
            length[chain] = value;
            if (length[chain] > longest) longest = length[chain];
            prbs[chain] = 31'h1234567 + 31'h0abcdef * chain;
            checked[chain] = 0;
            errors[chain] = 0;
        end
        phase = longest + MARGIN;
        cycles = 2 * phase + longest;
        $display("SCAN shifting %0d cycles: walking one for %0d, PRBS31 for %0d", cycles, phase, phase);

        // Compare each output before the rising edge, then drive the next input bit
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk_core);
            for (int chain = 0; chain < CHAINS; chain++) begin
                source = cycle - length[chain];
                if (source >= 0 && source < 2 * phase) begin
                    checked[chain]++;
                    if (scan_out[chain] !== sent[chain][source]) begin
                        if (errors[chain] < 4)
                            $display("SCAN chain %0d cycle %0d: scan_out %b, expected %b from cycle %0d",
                                chain, cycle, scan_out[chain], sent[chain][source], source);
                        errors[chain]++;
                    end
                end
                if (cycle < phase) begin
                    bit_in = walking_bit(cycle);
                end else begin
                    bit_in = prbs[chain][30] ^ prbs[chain][27];
                    prbs[chain] = {prbs[chain][29:0], bit_in};
                end
                if (cycle < 2 * phase) sent[chain][cycle] = bit_in;
                scan_in[chain] = cycle < 2 * phase ? bit_in : 1'b0;
            end
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("SCAN chain %0d length %0d: %0d bits checked, %0d mismatches", chain, length[chain],
                checked[chain], errors[chain]);
            if (errors[chain] != 0 || checked[chain] != 2 * phase) failed++;
        end
        if (failed) $display("SCAN FAIL %0d chains", failed);
        else $display("SCAN PASS");
        $finish;
    end

endmodule
