// Alyssum-DLI top-level testbench

`timescale 1ns/1ps

module alyssum_dli_tb;
  import dli_bench_pkg::*;

  // Register map
  localparam logic [11:0] REG_ID                 = 12'h000;
  localparam logic [11:0] REG_CONTROL            = 12'h004;
  localparam logic [11:0] REG_TRAIN              = 12'h008;
  localparam logic [11:0] REG_STATUS             = 12'h00C;
  localparam logic [11:0] REG_DESKEW_LINK0       = 12'h010;
  localparam logic [11:0] REG_DESKEW_LINK1       = 12'h014;
  localparam logic [11:0] REG_REPLAY_OFFSET      = 12'h018;
  localparam logic [11:0] REG_CAPTURE_BASE       = 12'h020;
  localparam logic [11:0] REG_CAPTURE_STRIDE     = 12'h024;
  localparam logic [11:0] REG_CAPTURE_SLOTS      = 12'h028;
  localparam logic [11:0] REG_CAPTURE_FRAMES     = 12'h02C;
  localparam logic [11:0] REG_CAPTURE_LINES      = 12'h030;
  localparam logic [11:0] REG_CAPTURE_INCOMPLETE = 12'h034;
  localparam logic [11:0] REG_CAPTURE_LAST       = 12'h038;
  localparam logic [11:0] REG_REPLAY_BASE        = 12'h040;
  localparam logic [11:0] REG_REPLAY_STRIDE      = 12'h044;
  localparam logic [11:0] REG_REPLAY_FRAMES      = 12'h048;
  localparam logic [11:0] REG_REPLAY_ENTRIES     = 12'h04C;
  localparam logic [11:0] REG_REPLAY_UNDERRUNS   = 12'h050;
  localparam logic [11:0] REG_REPLAY_PLAYED      = 12'h054;
  localparam logic [11:0] REG_REPLAY_SLIPS       = 12'h058;

  localparam logic [31:0] ID_VALUE = 32'h444C_4931;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  localparam int STATUS_FRAMER0   = 0;
  localparam int STATUS_FRAMER1   = 1;
  localparam int STATUS_LOCKED    = 2;
  localparam int STATUS_TRAINING  = 3;
  localparam int STATUS_FAILED    = 4;
  localparam int STATUS_AMBIGUOUS = 5;
  localparam int STATUS_CAPTURE   = 6;
  localparam int STATUS_REPLAY    = 7;
  localparam int STATUS_IN_RESET  = 8;

  //------------------------------------------------------------------
  // Clocks, resets and the device
  //------------------------------------------------------------------

  real    core_period_ns = 12.195;
  real    pixel_period_ns = 13.333;
  string  test_name = "workload";
  int     seed = 1;
  real    watchdog_us = 2000.0;

  logic   clk_core = 1'b0;
  logic   clk_pix = 1'b0;
  logic   rst_core_n = 1'b1;
  logic   rst_pix_n = 1'b1;
  longint core_edge = 0;
  longint pixel_edge = 0;
  bit     clocks_ready = 0;

  logic [55:0]  phy_rx_data;
  logic [13:0]  phy_rx_clk_lane;
  logic [55:0]  phy_tx_data;
  logic [13:0]  phy_tx_clk_lane;
  logic         mem_wr_valid;
  logic         mem_wr_ready;
  logic [31:3]  mem_wr_addr;
  logic [63:0]  mem_wr_data;
  logic         mem_rd_req_valid;
  logic         mem_rd_req_ready;
  logic [31:3]  mem_rd_req_addr;
  logic         mem_rd_rsp_valid;
  logic         mem_rd_rsp_ready;
  logic [63:0]  mem_rd_rsp_data;
  logic         axil_awvalid;
  logic         axil_awready;
  logic [11:0]  axil_awaddr;
  logic [2:0]   axil_awprot;
  logic         axil_wvalid;
  logic         axil_wready;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  logic         axil_bvalid;
  logic         axil_bready;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid;
  logic         axil_arready;
  logic [11:0]  axil_araddr;
  logic [2:0]   axil_arprot;
  logic         axil_rvalid;
  logic         axil_rready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         axil_phase;
  logic [151:0] pt_req_in;
  logic [151:0] pt_req_out;
  logic [151:0] pt_rsp_in;
  logic [151:0] pt_rsp_out;
  logic [7:0]   scan_out;

  logic         feed_valid;
  longint       feed_index;
  logic [55:0]  feed_words;
  logic [1:0]   feed_kind;
  logic         panel_valid;
  longint       panel_slot;
  logic [55:0]  panel_words;
  logic         panel_in_reset;
  logic         beat_valid;
  logic [31:0]  beat_address;
  logic [63:0]  beat_data;

  alyssum_dli dut (
    .clk_pix          (clk_pix),
    .rst_pix_n        (rst_pix_n),
    .phy_rx_data      (phy_rx_data),
    .phy_rx_clk_lane  (phy_rx_clk_lane),
    .phy_tx_data      (phy_tx_data),
    .phy_tx_clk_lane  (phy_tx_clk_lane),
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .mem_wr_valid     (mem_wr_valid),
    .mem_wr_ready     (mem_wr_ready),
    .mem_wr_addr      (mem_wr_addr),
    .mem_wr_data      (mem_wr_data),
    .mem_rd_req_valid (mem_rd_req_valid),
    .mem_rd_req_ready (mem_rd_req_ready),
    .mem_rd_req_addr  (mem_rd_req_addr),
    .mem_rd_rsp_valid (mem_rd_rsp_valid),
    .mem_rd_rsp_ready (mem_rd_rsp_ready),
    .mem_rd_rsp_data  (mem_rd_rsp_data),
    .axil_awvalid     (axil_awvalid),
    .axil_awready     (axil_awready),
    .axil_awaddr      (axil_awaddr),
    .axil_awprot      (axil_awprot),
    .axil_wvalid      (axil_wvalid),
    .axil_wready      (axil_wready),
    .axil_wdata       (axil_wdata),
    .axil_wstrb       (axil_wstrb),
    .axil_bvalid      (axil_bvalid),
    .axil_bready      (axil_bready),
    .axil_bresp       (axil_bresp),
    .axil_arvalid     (axil_arvalid),
    .axil_arready     (axil_arready),
    .axil_araddr      (axil_araddr),
    .axil_arprot      (axil_arprot),
    .axil_rvalid      (axil_rvalid),
    .axil_rready      (axil_rready),
    .axil_rdata       (axil_rdata),
    .axil_rresp       (axil_rresp),
    .axil_phase       (axil_phase),
    .pt_req_in        (pt_req_in),
    .pt_req_out       (pt_req_out),
    .pt_rsp_in        (pt_rsp_in),
    .pt_rsp_out       (pt_rsp_out),
    .scan_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out)
  );

  openldi_phy u_phy (
    .clk_pix         (clk_pix),
    .rst_pix_n       (rst_pix_n),
    .pixel_edge      (pixel_edge),
    .phy_rx_data     (phy_rx_data),
    .phy_rx_clk_lane (phy_rx_clk_lane),
    .phy_tx_data     (phy_tx_data),
    .phy_tx_clk_lane (phy_tx_clk_lane),
    .feed_valid      (feed_valid),
    .feed_index      (feed_index),
    .feed_words      (feed_words),
    .feed_kind       (feed_kind),
    .panel_valid     (panel_valid),
    .panel_slot      (panel_slot),
    .panel_words     (panel_words),
    .panel_in_reset  (panel_in_reset)
  );

  write_link_partner u_write (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .core_edge    (core_edge),
    .mem_wr_valid (mem_wr_valid),
    .mem_wr_ready (mem_wr_ready),
    .mem_wr_addr  (mem_wr_addr),
    .mem_wr_data  (mem_wr_data),
    .beat_valid   (beat_valid),
    .beat_address (beat_address),
    .beat_data    (beat_data)
  );

  read_link_partner u_read (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .core_edge        (core_edge),
    .mem_rd_req_valid (mem_rd_req_valid),
    .mem_rd_req_ready (mem_rd_req_ready),
    .mem_rd_req_addr  (mem_rd_req_addr),
    .mem_rd_rsp_valid (mem_rd_rsp_valid),
    .mem_rd_rsp_ready (mem_rd_rsp_ready),
    .mem_rd_rsp_data  (mem_rd_rsp_data)
  );

  axil_master u_axi (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .core_edge    (core_edge),
    .axil_phase   (axil_phase),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_awprot  (axil_awprot),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_arprot  (axil_arprot),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp)
  );

  dli_scoreboard u_board (
    .clk_pix         (clk_pix),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .pixel_edge      (pixel_edge),
    .feed_valid      (feed_valid),
    .feed_index      (feed_index),
    .feed_words      (feed_words),
    .feed_kind       (feed_kind),
    .panel_valid     (panel_valid),
    .panel_slot      (panel_slot),
    .panel_words     (panel_words),
    .panel_in_reset  (panel_in_reset),
    .beat_valid      (beat_valid),
    .beat_address    (beat_address),
    .beat_data       (beat_data)
  );

  // Read the run's settings
  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("pix_ns=%f", pixel_period_ns));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    clocks_ready = 1;
  end

  // Run both clocks, the pixel clock from a phase that the seed picks
  initial begin
    wait (clocks_ready);
    forever begin
      #(core_period_ns / 2.0) clk_core = 1'b1;
      #(core_period_ns / 2.0) clk_core = 1'b0;
    end
  end

  initial begin
    wait (clocks_ready);
    #(0.37 + real'(seed % 7) * 1.13);
    forever begin
      #(pixel_period_ns / 2.0) clk_pix = 1'b1;
      #(pixel_period_ns / 2.0) clk_pix = 1'b0;
    end
  end

  always @(posedge clk_core) core_edge++;
  always @(posedge clk_pix) pixel_edge++;

  //------------------------------------------------------------------
  // Pass-through buses, checked on every cycle
  //------------------------------------------------------------------

  logic [151:0] request_sent [4];
  logic [151:0] response_sent [4];
  int           pass_errors = 0;
  longint       pass_checked = 0;
  bench_random  pass_random;

  function automatic logic [151:0] random_bus();
    logic [159:0] value;
    for (int i = 0; i < 5; i++) value[i*32 +: 32] = pass_random.next32();
    return value[151:0];
  endfunction

  initial begin
    pass_random = new(64'h7054 + 64'(seed));
    pt_req_in = '0;
    pt_rsp_in = '0;
  end

  always @(negedge clk_core) begin
    logic [151:0] request;
    logic [151:0] response;
    if (core_edge >= 3) begin
      pass_checked++;
      if (pt_req_out !== request_sent[(core_edge - 2) % 4]) begin
        pass_errors++;
        $display("%0t ERROR pass-through: pt_req_out %h, expected %h", $time, pt_req_out,
                 request_sent[(core_edge - 2) % 4]);
      end
      if (pt_rsp_out !== response_sent[(core_edge - 2) % 4]) begin
        pass_errors++;
        $display("%0t ERROR pass-through: pt_rsp_out %h, expected %h", $time, pt_rsp_out,
                 response_sent[(core_edge - 2) % 4]);
      end
    end
    request = random_bus();
    response = random_bus();
    request_sent[core_edge % 4] = request;
    response_sent[core_edge % 4] = response;
    pt_req_in <= request;
    pt_rsp_in <= response;
  end

  //------------------------------------------------------------------
  // Reporting
  //------------------------------------------------------------------

  int errors = 0;

  function automatic int total_errors();
    return errors + pass_errors + u_phy.errors + u_axi.errors + u_write.errors + u_read.errors + u_board.errors;
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("%0t ERROR %s: %s", $time, test_name, text);
  endfunction

  function automatic void step(string text);
    $display("%0t [%s] %s", $time, test_name, text);
  endfunction

  task automatic finish_run();
    step($sformatf("%0d core cycles, %0d pixel clocks, %0d frames and %0d slots judged on the panel", core_edge,
                   pixel_edge, u_board.output_frames, u_board.slot_checks));
    step($sformatf("%0d write beats, %0d read requests", u_write.beats, u_read.requests));
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", total_errors());
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Stop early once the log has enough to go on
  int max_errors = 40;

  initial void'($value$plusargs("max_errors=%d", max_errors));

  always @(posedge clk_core) begin
    if (total_errors() > max_errors) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Give up on a run that stops making progress
  initial begin
    wait (clocks_ready);
    forever begin
      #1000.0;
      if ($realtime > watchdog_us * 1000.0) begin
        $display("%0t ERROR watchdog: run %s did not finish within %0.0f us", $time, test_name, watchdog_us);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  //------------------------------------------------------------------
  // Register access
  //------------------------------------------------------------------

  // Hand the AXI master to one process at a time, in order of arrival
  int   axi_ticket_next = 0;
  int   axi_ticket_serving = 0;
  event axi_turn;

  // Wait on one shared event rather than on the ticket expression. Verilator gives every inlined call of
  // wait (expression) a trigger of its own and evaluates all of them in every time step.
  task automatic axi_claim();
    int ticket;
    ticket = axi_ticket_next;
    axi_ticket_next++;
    while (axi_ticket_serving != ticket) @(axi_turn);
  endtask

  task automatic axi_release();
    axi_ticket_serving++;
    ->axi_turn;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                           input logic [1:0] want = OKAY);
    logic [1:0] response;
    axi_claim();
    u_axi.write(address, data, strobe, response);
    axi_release();
    if (response !== want)
      fail($sformatf("write of %h to %h answered %b, expected %b", data, address, response, want));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, input logic [1:0] want = OKAY);
    logic [1:0] response;
    axi_claim();
    u_axi.read(address, data, response);
    axi_release();
    if (response !== want) fail($sformatf("read of %h answered %b, expected %b", address, response, want));
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] expected, input string name,
                           input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s reads %h, expected %h (mask %h)", name, value, expected, mask));
  endtask

  //------------------------------------------------------------------
  // Settings that the model follows
  //------------------------------------------------------------------

  task automatic set_control(input bit capture, input bit jeida, input bit select_replay);
    reg_write(REG_CONTROL, {29'd0, select_replay, jeida, capture});
    u_board.note_select(int'(select_replay));
    u_board.note_jeida(int'(jeida));
    u_board.note_capture(capture);
  endtask

  task automatic set_offset(input int offset);
    reg_write(REG_REPLAY_OFFSET, offset);
    u_board.note_offset(offset);
  endtask

  task automatic program_capture(input logic [31:0] base, input logic [31:0] stride, input int slots);
    reg_write(REG_CAPTURE_BASE, base);
    reg_write(REG_CAPTURE_STRIDE, stride);
    reg_write(REG_CAPTURE_SLOTS, slots);
    u_board.capture_base = base & 32'hFFFF_FFF8;
    u_board.capture_stride = stride & 32'hFFFF_FFF8;
    u_board.capture_slots = slots & 32'h3FF;
  endtask

  task automatic program_replay(input logic [31:0] base, input logic [31:0] stride, input int frames,
                                input int entries);
    reg_write(REG_REPLAY_BASE, base);
    reg_write(REG_REPLAY_STRIDE, stride);
    reg_write(REG_REPLAY_FRAMES, frames);
    reg_write(REG_REPLAY_ENTRIES, entries);
    u_board.replay_base = base & 32'hFFFF_FFF8;
    u_board.replay_stride = stride & 32'hFFFF_FFF8;
    u_board.replay_frames = frames & 32'h3FF;
    u_board.replay_entries = entries & 32'hFF_FFFF;
    u_read.replay_base = base & 32'hFFFF_FFF8;
    u_read.replay_stride = stride & 32'hFFFF_FFF8;
    u_read.replay_frames = frames & 32'h3FF;
    u_read.replay_entries = entries & 32'hFF_FFFF;
  endtask

  task automatic set_replay_entries(input int entries);
    reg_write(REG_REPLAY_ENTRIES, entries);
    u_board.replay_entries = entries & 32'hFF_FFFF;
    u_read.replay_entries = entries & 32'hFF_FFFF;
  endtask

  //------------------------------------------------------------------
  // Waiting on the stream
  //------------------------------------------------------------------

  task automatic wait_pixels(input int count);
    repeat (count) @(posedge clk_pix);
  endtask

  task automatic wait_cores(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // Wait until the PHY is about to send the pair at this line and column
  task automatic wait_position(input int line, input int column);
    forever begin
      @(posedge clk_pix);
      if (u_phy.kind == KIND_VIDEO && u_phy.y == line && u_phy.x == column) break;
    end
  endtask

  // Wait for the next frame's middle, where writes cannot meet a VSYNC
  task automatic wait_mid_frame();
    wait_position(u_phy.frame_lines / 2, 0);
  endtask

  task automatic wait_frames(input int count);
    repeat (count) wait_mid_frame();
  endtask

  //------------------------------------------------------------------
  // Resets
  //------------------------------------------------------------------

  longint core_release_edge = 0;

  // Assert both resets just after time 0 so that every asynchronous reset sees its edge
  task automatic power_up(input real length_ns);
    #0.5;
    rst_core_n = 1'b0;
    rst_pix_n = 1'b0;
    #(length_ns);
    rst_pix_n = 1'b1;
    rst_core_n = 1'b1;
    core_release_edge = core_edge;
    step($sformatf("both resets released after %0.1f ns", length_ns));
  endtask

  task automatic core_reset(input real length_ns, input bit flip_phase = 0);
    u_board.core_reset_begin();
    rst_core_n = 1'b0;
    if (flip_phase) u_axi.phase_select = !u_axi.phase_select;
    #(length_ns);
    rst_core_n = 1'b1;
    core_release_edge = core_edge;
    u_board.core_reset_end();
  endtask

  task automatic pixel_reset(input real length_ns);
    u_board.pixel_reset_begin();
    rst_pix_n = 1'b0;
    #(length_ns);
    rst_pix_n = 1'b1;
    u_board.pixel_reset_end();
  endtask

  // Assert both resets at the same instant and release them together
  task automatic both_reset(input real length_ns);
    u_board.core_reset_begin();
    u_board.pixel_reset_begin();
    rst_core_n = 1'b0;
    rst_pix_n = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
    rst_pix_n = 1'b1;
    core_release_edge = core_edge;
    u_board.core_reset_end();
    u_board.pixel_reset_end();
  endtask

  //------------------------------------------------------------------
  // Training
  //------------------------------------------------------------------

  // Set word lags of the eight data lanes and the bit phase of each link
  task automatic set_skew(input int lags [8], input int phase0, input int phase1);
    foreach (lags[k]) u_phy.lag[k] = lags[k];
    u_phy.bit_phase[0] = phase0;
    u_phy.bit_phase[1] = phase1;
  endtask

  function automatic logic [31:0] expected_deskew(int link);
    logic [31:0] value;
    int          latest;
    latest = u_phy.highest_lag();
    value = '0;
    for (int k = 0; k < 4; k++) value[8*k +: 5] = 5'(latest - u_phy.lag[4*link + k]);
    return value;
  endfunction

  int live_latency = -1;

  task automatic train(input int words, input string label, input int pattern = KIND_PRBS,
                       input int bad_lane = -1, input bit expect_lock = 1, input bit restart = 0,
                       input bit write_start = 1);
    logic [31:0] status;
    logic [31:0] before0;
    logic [31:0] before1;
    int          burst;
    int          polls;

    // Let the last frame leave the pipeline before the panel must hold DE, HS and VS low
    u_board.live_enable = 0;
    u_phy.kind = KIND_NOISE;
    wait_pixels(24);
    u_board.checking = 0;
    u_board.latency_search = 0;
    u_board.latency_known = 0;
    u_board.sync_quiet = 1;
    reg_read(REG_DESKEW_LINK0, before0);
    reg_read(REG_DESKEW_LINK1, before1);

    // Start training and see it reported at once
    if (write_start) reg_write(REG_TRAIN, 32'h8000_0000 | 32'(words & 8'hFF));
    reg_read(REG_STATUS, status);
    if (!status[STATUS_TRAINING] || status[STATUS_LOCKED])
      fail($sformatf("%s: STATUS %h before the burst, expected TRAINING 1 and DESKEW_LOCKED 0", label, status));
    wait_pixels(8);

    // Send the burst
    burst = 8 + 24 + ((words == 0) ? 256 : words) + 4 + 24;
    step($sformatf("%s: burst of %0d words, WORDS %0d, lags %p, bit phases %0d and %0d", label, burst, words,
                   u_phy.lag, u_phy.bit_phase[0], u_phy.bit_phase[1]));
    u_phy.bad_lane = bad_lane;
    u_phy.kind = pattern;
    if (restart) begin
      wait_pixels(burst / 2);
      reg_write(REG_TRAIN, 32'h8000_0000 | 32'(words & 8'hFF));
      step($sformatf("%s: TRAIN.START written again in the middle of the burst", label));
    end
    wait_pixels(burst);
    u_phy.kind = KIND_NOISE;
    u_phy.bad_lane = -1;

    // Wait for the end of training
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while (status[STATUS_TRAINING] && polls < 60);
    if (status[STATUS_TRAINING]) fail($sformatf("%s: training never ended, STATUS %h", label, status));
    if (!status[STATUS_FRAMER0] || !status[STATUS_FRAMER1])
      fail($sformatf("%s: framers not locked, STATUS %h", label, status));

    if (expect_lock) begin
      if (!status[STATUS_LOCKED]) fail($sformatf("%s: deskew did not lock, STATUS %h", label, status));
      reg_check(REG_DESKEW_LINK0, expected_deskew(0), $sformatf("%s: DESKEW_LINK0", label), 32'h1F1F_1F1F);
      reg_check(REG_DESKEW_LINK1, expected_deskew(1), $sformatf("%s: DESKEW_LINK1", label), 32'h1F1F_1F1F);
      u_board.latency_search = 1;
      for (int i = 0; i < 400 && !u_board.latency_known; i++) @(posedge clk_pix);
      if (!u_board.latency_known) begin
        fail($sformatf("%s: live output never matched the input at one latency on all eight lanes", label));
      end else begin
        live_latency = u_board.latency;
        step($sformatf("%s: locked, STATUS %h, live latency %0d pixel clocks from the latest lane", label, status,
                       live_latency));
        if (live_latency > 7) fail($sformatf("%s: live latency %0d exceeds 7", label, live_latency));
      end
    end else begin
      if (status[STATUS_LOCKED]) fail($sformatf("%s: deskew locked on a bad burst, STATUS %h", label, status));
      reg_check(REG_DESKEW_LINK0, before0, $sformatf("%s: DESKEW_LINK0 kept", label), 32'h1F1F_1F1F);
      reg_check(REG_DESKEW_LINK1, before1, $sformatf("%s: DESKEW_LINK1 kept", label), 32'h1F1F_1F1F);
      step($sformatf("%s: not locked as expected, STATUS %h", label, status));
    end
  endtask

  // Send a burst of zeros and see training keep waiting with no result
  task automatic train_zero_burst(input int words, input string label);
    logic [31:0] status;
    logic [31:0] before0;
    logic [31:0] before1;
    int          burst;
    int          beats;
    u_board.live_enable = 0;
    u_phy.kind = KIND_NOISE;
    wait_pixels(24);
    u_board.checking = 0;
    u_board.latency_search = 0;
    u_board.latency_known = 0;
    u_board.sync_quiet = 1;
    reg_read(REG_DESKEW_LINK0, before0);
    reg_read(REG_DESKEW_LINK1, before1);
    reg_write(REG_TRAIN, 32'h8000_0000 | 32'(words & 8'hFF));
    wait_pixels(8);

    // Send the zeros for as long as a real burst would last
    beats = u_write.beats;
    burst = 8 + 24 + words + 4 + 24;
    step($sformatf("%s: %0d words of zeros, WORDS %0d", label, burst, words));
    u_phy.kind = KIND_ZERO;
    wait_pixels(burst);
    u_phy.kind = KIND_NOISE;

    // Offer video frames with capture armed while training waits
    u_board.live_enable = 0;
    u_phy.line_length = 48;
    u_phy.frame_lines = 12;
    u_phy.x = 0;
    u_phy.y = 0;
    u_phy.kind = KIND_VIDEO;
    reg_write(REG_CONTROL, 32'h0000_0001);
    for (int i = 0; i < 6; i++) begin
      wait_pixels(200);
      reg_read(REG_STATUS, status);
      if (!status[STATUS_TRAINING] || status[STATUS_LOCKED] || status[STATUS_FAILED] || status[STATUS_AMBIGUOUS])
        fail($sformatf("%s: STATUS %h, expected TRAINING 1 with no lock and no result", label, status));
    end
    reg_write(REG_CONTROL, 32'h0000_0000);
    u_phy.kind = KIND_NOISE;
    if (u_write.beats != beats)
      fail($sformatf("%s: %0d write beats while training waited", label, u_write.beats - beats));
    reg_check(REG_CAPTURE_FRAMES, 0, $sformatf("%s: CAPTURE_FRAMES", label));
    reg_check(REG_DESKEW_LINK0, before0, $sformatf("%s: DESKEW_LINK0 kept", label), 32'h1F1F_1F1F);
    reg_check(REG_DESKEW_LINK1, before1, $sformatf("%s: DESKEW_LINK1 kept", label), 32'h1F1F_1F1F);
    step($sformatf("%s: training still waits after 1200 pixel clocks, STATUS %h", label, status));
  endtask

  // Loop three lanes back by seven words at staggered points of a burst of WORDS 1, giving TRAIN_AMBIGUOUS.
  // A slip at word s of link 0 lane 0 repeats burst words s-4 to s+2 in that lane. From eight
  // following words, a window of W and a count of one word, the reference is about word
  // 8 + ceil(W/2) of link 0 lane 0, between 12 and 20 for W from 8 to 24, and the slips at
  // words 13, 20 and 27 repeat words 9 to 29. Before its slip a looped lane leads link 0 lane 0
  // by 3 words and after it lags by 4, both inside the window for any W of 8 or more, so every
  // lane keeps at least one match and TRAIN_FAILED stays 0.
  task automatic train_looped(input string label);
    int          loop_lanes [3] = '{2, 5, 7};
    int          slips [3] = '{13, 20, 27};
    int          lags [8];
    int          saved [8];
    logic [31:0] status;
    foreach (saved[k]) saved[k] = u_phy.lag[k];
    foreach (lags[k]) lags[k] = 3;
    foreach (loop_lanes[i]) lags[loop_lanes[i]] = 0;

    // Stop judging the panel before the lags move
    u_board.checking = 0;
    u_board.latency_search = 0;
    set_skew(lags, u_phy.bit_phase[0], u_phy.bit_phase[1]);

    // Lift each looped lane's lag by 7 when link 0 lane 0, at lag 3, carries its slip word
    fork
      begin
        wait (u_phy.kind == KIND_PRBS);
        for (int j = 1; j <= slips[2] + 3; j++) begin
          @(posedge clk_pix);
          foreach (slips[i]) if (j == slips[i] + 3) u_phy.lag[loop_lanes[i]] = 7;
        end
      end
    join_none
    train(1, label, KIND_PRBS, -1, 0);
    reg_read(REG_STATUS, status);
    if (!status[STATUS_AMBIGUOUS] || status[STATUS_FAILED] || status[STATUS_LOCKED])
      fail($sformatf("%s: STATUS %h, expected TRAIN_AMBIGUOUS alone and unlocked", label, status));
    set_skew(saved, u_phy.bit_phase[0], u_phy.bit_phase[1]);
  endtask

  // Train 19 times with link 0 lane 0 at lag 10 and each other lane stepping through lags 1 to 19, so
  // that every correlator of lanes 1 to 7 must match once. The lags span 9 words each way, which is the
  // reach of the documented build with DESKEW_WINDOW 19.
  task automatic train_offset_sweep();
    int lags [8];
    for (int trial = 0; trial < 19; trial++) begin
      u_board.checking = 0;
      u_board.latency_search = 0;
      lags[0] = 10;
      for (int k = 1; k < 8; k++) lags[k] = 1 + (trial + 3 * k) % 19;
      set_skew(lags, u_phy.bit_phase[0], u_phy.bit_phase[1]);
      train(8, $sformatf("offset sweep %0d", trial));
    end
    u_board.checking = 0;
  endtask

  task automatic start_video(input int length, input int lines);
    u_board.sync_quiet = 0;
    u_board.live_enable = 1;
    u_phy.line_length = length;
    u_phy.frame_lines = lines;
    u_phy.x = 0;
    u_phy.y = 0;
    u_phy.kind = KIND_VIDEO;
  endtask

  // Switch the ECU's mapping at the top of the next frame, inside vertical blanking
  task automatic stream_mapping(input bit jeida);
    wait_position(0, 0);
    u_phy.jeida = jeida;
  endtask

  //------------------------------------------------------------------
  // Checkpoints
  //------------------------------------------------------------------

  task automatic check_capture_done(input string label);
    logic [31:0] value;
    u_board.capture_judge(u_board.last_fed);
    reg_read(REG_CAPTURE_INCOMPLETE, value);
    if (value != 32'(u_board.incomplete_seen))
      fail($sformatf("%s: CAPTURE_INCOMPLETE %0d, but %0d frames were cut short", label, value,
                     u_board.incomplete_seen));
    if (u_board.incomplete_seen > 0)
      reg_check(REG_CAPTURE_LAST, u_board.last_incomplete_slot, $sformatf("%s: CAPTURE_LAST_INCOMPLETE", label),
                32'h1FF);
    step($sformatf("%s: capture checked, %0d frames recorded, %0d beats, %0d cut short", label,
                   u_board.capture_frames.size(), u_board.capture_beats, u_board.incomplete_seen));
  endtask

  task automatic check_replay_done(input string label);
    logic [31:0] played;
    logic [31:0] value;
    reg_read(REG_REPLAY_PLAYED, played);
    if (played != 32'(u_board.played_total))
      fail($sformatf("%s: REPLAY_PLAYED %0d, but %0d replay samples were taken", label, played,
                     u_board.played_total));
    if (played != 32'(u_read.frames_started))
      fail($sformatf("%s: REPLAY_PLAYED %0d, but %0d frames were requested", label, played, u_read.frames_started));
    if (u_read.frame_now >= 0 && u_read.entry_now != u_read.frame_entries)
      fail($sformatf("%s: frame %0d was requested only up to entry %0d", label, u_read.frame_now, u_read.entry_now));
    reg_read(REG_REPLAY_UNDERRUNS, value);
    if (u_board.underruns_uncertain ? value < 32'(u_board.underruns_seen) : value != 32'(u_board.underruns_seen))
      fail($sformatf("%s: REPLAY_UNDERRUNS %0d, but %0d underruns were seen on the panel", label, value,
                     u_board.underruns_seen));
    reg_check(REG_REPLAY_SLIPS, u_board.slips_seen, $sformatf("%s: REPLAY_SLIPS", label));
    step($sformatf("%s: replay checked, %0d frames played, %0d shown replayed, %0d underruns, %0d slips", label,
                   played, u_board.replay_shown, u_board.underruns_seen, u_board.slips_seen));
  endtask

  // Read the frame and line counters in the middle of a line
  task automatic check_capture_counters(input int line);
    wait_position(line, u_phy.line_length / 2 + 8);
    reg_check(REG_CAPTURE_FRAMES, u_board.capture_frames_in_session(), $sformatf("CAPTURE_FRAMES in line %0d", line));
    reg_check(REG_CAPTURE_LINES, line, $sformatf("CAPTURE_LINES in line %0d", line), 32'hFFFF);
  endtask

  //------------------------------------------------------------------
  // Common start
  //------------------------------------------------------------------

  int default_lags [8] = '{4, 6, 3, 5, 2, 7, 4, 5};

  // Take other lane lags from +lags=LLLLLLLL, one digit per lane from link 0 lane 0
  function automatic void read_lags();
    string text;
    if ($value$plusargs("lags=%s", text) && text.len() == 8)
      foreach (default_lags[k]) default_lags[k] = text.getc(k) - "0";
  endfunction

  task automatic bring_up(input real reset_ns = 400.0);
    read_lags();
    set_skew(default_lags, 1, 4);
    u_phy.kind = KIND_NOISE;
    power_up(reset_ns);
    wait_pixels(16);
    reg_check(REG_ID, ID_VALUE, "ID");
  endtask

  //------------------------------------------------------------------
  // Workload
  //------------------------------------------------------------------

  bit poll_stop = 0;

  // Keep the register file busy with reads while the stream runs
  task automatic poll_registers();
    logic [31:0] value;
    logic [11:0] addresses [6] = '{REG_STATUS, REG_CAPTURE_LINES, REG_CAPTURE_FRAMES, REG_REPLAY_PLAYED,
                                   REG_DESKEW_LINK0, REG_REPLAY_UNDERRUNS};
    int          i;
    i = 0;
    while (!poll_stop) begin
      reg_read(addresses[i % 6], value);
      i++;
      wait_cores(6);
    end
  endtask

  task automatic run_workload();
    int          lags [8] = '{5, 3, 4, 2, 5, 2, 4, 3};
    int          capture_figure;
    int          replay_figure;
    logic [31:0] status;
    watchdog_us = 400.0;
    set_skew(lags, 3, 1);
    u_phy.kind = KIND_NOISE;
    power_up(400.0);
    wait_pixels(16);
    reg_check(REG_ID, ID_VALUE, "ID");
    u_read.latency = 8;
    program_capture(32'h0100_0000, 32'h0000_2000, 4);
    program_replay(32'h0200_0000, 32'h0000_2000, 3, 768);
    set_offset(3);
    train(32, "training");
    step($sformatf("link 0 lane 0 is the latest lane, so its applied deskew is %0d", expected_deskew(0) & 32'h1F));

    // Run capture and replay together on 64 by 12 frames
    start_video(64, 12);
    fork
      poll_registers();
    join_none
    wait_position(6, 0);
    u_read.start_measure(768);
    set_control(1, 0, 1);
    step("capture and replay enabled; the first replayed frame is fetched into an empty ring");

    // Stall the write link to leave a backlog, then drain it
    wait_position(2, 0);
    u_write.stalled = 1;
    step("write link stalled for 880 pixel clocks");
    wait_pixels(880);
    u_write.start_measure(768);
    u_write.stalled = 0;
    step("write link released with the backlog in the capture ring");
    for (int i = 0; i < 4000 && !(u_write.measure_done && u_read.measure_done); i++) @(posedge clk_core);
    if (!u_write.measure_done) fail("the write link window of 768 beats never completed");
    if (!u_read.measure_done) fail("the read link window of 768 responses never completed");

    // Switch both directions to JEIDA for the later frames
    wait_mid_frame();
    reg_read(REG_STATUS, status);
    if (!status[STATUS_CAPTURE] || !status[STATUS_REPLAY])
      fail($sformatf("STATUS %h while capture and replay run, expected CAPTURE_ACTIVE and REPLAY_ACTIVE", status));
    set_control(1, 1, 1);
    stream_mapping(1);
    step("JEIDA selected for the next frames");
    wait_frames(3);
    set_control(0, 1, 0);
    step("capture and replay stopped");
    wait_frames(3);
    poll_stop = 1;
    wait_pixels(40);
    reg_read(REG_STATUS, status);
    if (status[STATUS_CAPTURE] || status[STATUS_REPLAY])
      fail($sformatf("STATUS %h after capture and replay ended, expected both idle", status));
    check_capture_done("workload");
    check_replay_done("workload");

    // Report the figures
    capture_figure = u_write.measured_figure();
    replay_figure = u_read.measured_figure();
    step($sformatf("capture window %0d beats in %0d cycles, replay window %0d responses in %0d cycles",
                   u_write.measure_window, u_write.measure_last - u_write.measure_first + 1,
                   u_read.measure_window, u_read.measure_last - u_read.measure_first + 1));
    $display("FIGURE capture_pairs_per_kcycle %0d", capture_figure);
    $display("FIGURE replay_pairs_per_kcycle %0d", replay_figure);
    $display("FIGURE live_latency_pixclk %0d", live_latency);
    if (capture_figure != 1000)
      fail($sformatf("capture drains %0d pairs per 1000 core cycles, not 1000", capture_figure));
    if (replay_figure != 1000)
      fail($sformatf("replay refills %0d pairs per 1000 core cycles, not 1000", replay_figure));
  endtask

  //------------------------------------------------------------------
  // Training
  //------------------------------------------------------------------

  task automatic run_training();
    int          review_lags [8] = '{2, 3, 2, 2, 1, 1, 1, 1};
    int          wide_lags [8] = '{3, 0, 6, 4, 7, 2, 5, 1};
    logic [31:0] status;
    watchdog_us = 500.0;
    set_skew(review_lags, 2, 5);
    u_phy.kind = KIND_NOISE;
    power_up(400.0);
    wait_pixels(16);
    reg_check(REG_ID, ID_VALUE, "ID");
    reg_check(REG_DESKEW_LINK0, 0, "DESKEW_LINK0 after reset");
    reg_check(REG_DESKEW_LINK1, 0, "DESKEW_LINK1 after reset");

    // Arm capture and replay so that a false VSYNC during the burst would show
    program_capture(32'h0010_0000, 32'h0000_2000, 2);
    program_replay(32'h0040_0000, 32'h0000_2000, 2, 200);
    set_offset(5);
    set_control(1, 0, 1);
    step("capture and replay armed before training");

    // Train with link 0 at lags 2, 3, 2, 2 and link 1 at 1, 1, 1, 1
    train(32, "first training");
    reg_read(REG_STATUS, status);
    if (status[STATUS_FAILED] || status[STATUS_AMBIGUOUS])
      fail($sformatf("STATUS %h after a good first training", status));
    if (u_write.beats != 0) fail($sformatf("%0d write beats during training", u_write.beats));
    if (u_read.requests != 0) fail($sformatf("%0d read requests during training", u_read.requests));
    reg_check(REG_CAPTURE_FRAMES, 0, "CAPTURE_FRAMES after training");
    reg_check(REG_CAPTURE_LINES, 0, "CAPTURE_LINES after training");
    reg_check(REG_REPLAY_PLAYED, 0, "REPLAY_PLAYED after training");
    step("no VSYNC event, counter step or replay sample during the burst");

    // Check frames with pairs taken from one pixel clock
    start_video(48, 12);
    check_capture_counters(3);
    step("first frame: live pairs and captured entries checked");
    wait_frames(2);
    set_control(1, 0, 0);
    wait_frames(1);
    set_control(0, 0, 0);
    wait_frames(3);
    check_capture_done("first training");
    check_replay_done("first training");

    // A lane with no match
    train(32, "failed training", KIND_PRBS, 6, 0);
    reg_read(REG_STATUS, status);
    if (!status[STATUS_FAILED]) fail($sformatf("STATUS %h, expected TRAIN_FAILED", status));

    // An all-zero burst never follows PRBS7, so training waits for a real burst
    train_zero_burst(32, "all-zero burst");
    train(32, "real burst after the all-zero burst, no new TRAIN.START", KIND_PRBS, -1, 1, 0, 0);

    // Every lane but link 0 lane 0 at each offset of the window
    train_offset_sweep();
    train(1, "training with WORDS 1");

    // Three lanes that loop back seven words, one of which holds the reference word twice
    train_looped("looped lanes, WORDS 1");

    // Retrain with new skews, WORDS 0 for 256 words, and a restart in the burst
    set_skew(wide_lags, 6, 0);
    train(0, "second training", KIND_PRBS, -1, 1, 1);
    reg_check(REG_TRAIN, 0, "TRAIN after WORDS 0");
    start_video(48, 12);
    wait_mid_frame();
    set_control(1, 0, 1);
    wait_frames(1);
    set_control(1, 0, 0);
    wait_frames(1);
    set_control(0, 0, 0);
    wait_frames(3);
    check_capture_done("second training");
    check_replay_done("second training");
  endtask

  //------------------------------------------------------------------
  // Capture
  //------------------------------------------------------------------

  task automatic run_capture();
    logic [31:0] status;
    string       cases;
    watchdog_us = 500.0;
    bring_up();
    program_capture(32'h0020_0000, 32'h0000_1000, 3);
    train(16, "training");
    start_video(40, 10);

    // VESA into three slots, wrapping
    wait_mid_frame();
    set_control(1, 0, 0);
    step("capture enabled in VESA, 3 slots of 512 entries");
    for (int f = 0; f < 4; f++) begin
      wait_position(0, 0);
      check_capture_counters(1 + 2 * f);
    end

    // JEIDA from the next VSYNC, with the ECU switching at the same frame
    wait_mid_frame();
    set_control(1, 1, 0);
    stream_mapping(1);
    step("JEIDA selected");
    for (int f = 0; f < 3; f++) begin
      wait_position(0, 0);
      check_capture_counters(2 + 2 * f);
    end
    wait_mid_frame();
    reg_read(REG_STATUS, status);
    if (!status[STATUS_CAPTURE]) fail($sformatf("STATUS %h while capturing, expected CAPTURE_ACTIVE", status));
    set_control(0, 1, 0);
    step("capture disabled; the frame in progress finishes");
    wait_frames(2);
    reg_read(REG_STATUS, status);
    if (status[STATUS_CAPTURE]) fail($sformatf("STATUS %h after capture ended, expected CAPTURE_ACTIVE 0", status));
    check_capture_done("VESA and JEIDA");

    // CAPTURE_SLOTS 0 means one slot; counters restart at enable
    program_capture(32'h0030_0000, 32'h0000_1000, 0);
    wait_mid_frame();
    set_control(1, 1, 0);
    step("capture enabled again with CAPTURE_SLOTS 0");
    for (int f = 0; f < 3; f++) begin
      wait_position(0, 0);
      check_capture_counters(3 + f);
    end
    wait_mid_frame();
    set_control(0, 0, 0);
    stream_mapping(0);
    wait_frames(2);
    check_capture_done("one slot");

    // Lower CAPTURE_SLOTS from 4 to 2 while slot 3 fills, so the next frame wraps to slot 0
    program_capture(32'h0034_0000, 32'h0000_1000, 4);
    wait_mid_frame();
    set_control(1, 0, 0);
    wait_frames(4);
    reg_write(REG_CAPTURE_SLOTS, 2);
    u_board.capture_slots = 2;
    step("CAPTURE_SLOTS lowered to 2 in the frame of slot 3");
    wait_frames(2);
    set_control(0, 0, 0);
    wait_frames(2);
    check_capture_done("slots lowered");

    // Slot counts above 512 read back as written
    reg_write(REG_CAPTURE_SLOTS, 32'hFFFF_FFFF);
    reg_check(REG_CAPTURE_SLOTS, 32'h3FF, "CAPTURE_SLOTS");

    // Go on to the cases that +case lists
    if ($value$plusargs("case=%s", cases)) run_capture_cases(cases);
  endtask

  // Compare the panel's VSYNC pair and the pair after it with the ECU's words
  task automatic check_vsync_pairs(input longint number, input string label, output longint index,
                                   inout int changed);
    logic [55:0] words;
    logic [55:0] expected;
    bit          found;
    int          bad;
    string       text;
    panel_at_vsync(number, words, index, found);
    if (!found) begin
      fail($sformatf("%s: VSYNC %0d never reached the panel", label, number));
      return;
    end
    bad = 0;
    text = "";
    for (int i = 0; i < 2; i++) begin
      if (i == 1) begin
        @(posedge clk_pix);
        words = panel_words;
        if (!panel_valid || panel_slot != index + u_board.latency + 1)
          fail($sformatf("%s: no panel slot right after the VSYNC pair", label));
      end
      expected = u_board.live_expected(index + i);
      if ((words & ~SPARE_MASK) != expected) begin
        bad++;
        text = {text, $sformatf(", pair %0d sent %h where %h is due", i, words, expected)};
      end
    end
    changed += bad;
    if (bad > 0)
      fail($sformatf("%s: %0d of the VSYNC pair and the pair after it differ from the ECU's words%s", label, bad,
                     text));
  endtask

  // Check that capture entries 0 and 1 of each listed frame reached the scoreboard
  task automatic check_first_entries(input longint vsyncs [$], input string label);
    foreach (vsyncs[i]) begin
      int written;
      written = -1;
      foreach (u_board.capture_frames[k])
        if (u_board.capture_frames[k].vsync == vsyncs[i]) written = u_board.capture_frames[k].written;
      if (written < 2)
        fail($sformatf("%s: the frame of the switch at %0d has %0d capture entries written", label, vsyncs[i],
                       written));
    end
  endtask

  function automatic string mapping_name(bit jeida);
    return jeida ? "JEIDA" : "VESA";
  endfunction

  // Switch JEIDA on both sides at the next VSYNC and check the pairs from that VSYNC on
  task automatic switch_mapping(input bit jeida, input int number, inout longint vsyncs [$], inout int changed);
    string  label;
    longint index;
    label = $sformatf("switch %0d to %s", number, mapping_name(jeida));
    wait_mid_frame();
    set_control(1, jeida, 0);
    wait_position(0, u_phy.line_length / 2);
    u_phy.jeida = jeida;
    check_vsync_pairs(u_board.input_vsyncs + 1, label, index, changed);
    vsyncs.push_back(index);
    step($sformatf("%s at the VSYNC pair of input pair %0d", label, index));
  endtask

  // Switch the mapping with the deskew locked and video running, then once right after a training
  task automatic capture_jeida_switch();
    longint vsyncs [$];
    longint index;
    int     changed;
    int     switches;
    bit     jeida;
    changed = 0;
    switches = 0;
    jeida = 0;
    program_capture(32'h0038_0000, 32'h0000_1000, 2);
    u_phy.blank_colour = 1;
    wait_mid_frame();
    set_control(1, 0, 0);
    step("capture on, colour bits in every blanking pair");
    wait_frames(1);

    // Six switches, each followed by a frame in the same mapping
    for (int k = 0; k < 6; k++) begin
      jeida = !jeida;
      switches++;
      switch_mapping(jeida, switches, vsyncs, changed);
      wait_frames(1);
    end
    wait_mid_frame();
    set_control(0, jeida, 0);
    wait_frames(2);
    check_capture_done("JEIDA switches");

    // Write JEIDA after the lock and before the first VSYNC
    train(16, "JEIDA switch: training");
    jeida = !jeida;
    switches++;
    set_control(1, jeida, 0);
    step($sformatf("switch %0d to %s written after the training, before the first VSYNC", switches,
                   mapping_name(jeida)));
    wait_pixels(48);
    start_video(40, 10);
    wait_position(0, u_phy.line_length / 2);
    u_phy.jeida = jeida;
    check_vsync_pairs(u_board.input_vsyncs + 1, $sformatf("switch %0d, first VSYNC after the training", switches),
                      index, changed);
    vsyncs.push_back(index);
    wait_frames(1);

    // Return to VESA for the cases that follow
    switches++;
    switch_mapping(0, switches, vsyncs, changed);
    wait_frames(1);
    set_control(0, 0, 0);
    wait_frames(2);
    u_phy.blank_colour = 0;
    check_capture_done("JEIDA after training");
    check_first_entries(vsyncs, "JEIDA switch");
    step($sformatf("%0d switches, %0d pairs at a VSYNC changed on the panel", switches, changed));
  endtask

  // Read CAPTURE_LINES and CAPTURE_FRAMES in the middle of a line
  task automatic check_lines_at(input int line, input int lines, input int frames, input string label);
    wait_position(line, u_phy.line_length / 2 + 8);
    reg_check(REG_CAPTURE_LINES, lines, $sformatf("%s: CAPTURE_LINES in line %0d", label, line), 32'hFFFF);
    reg_check(REG_CAPTURE_FRAMES, frames, $sformatf("%s: CAPTURE_FRAMES in line %0d", label, line));
  endtask

  // Clear and set CAPTURE_ENABLE inside a captured frame and between captured frames. VS rises with HS at
  // the first pair of line 0, so every line of a frame of ten counts, the VSYNC line included.
  task automatic capture_lines_restart();
    logic [31:0] status;
    program_capture(32'h003C_0000, 32'h0000_1000, 3);
    wait_mid_frame();
    u_phy.vsync_with_hs = 1;
    set_control(1, 0, 0);
    step("capture on, VS rising with HS at the start of each frame of 10 lines");

    // Clear in the fourth line and set again in the sixth, with the frame still being captured
    check_lines_at(2, 3, 1, "first frame");
    wait_position(3, u_phy.line_length / 2);
    set_control(0, 0, 0);
    wait_position(5, u_phy.line_length / 2);
    set_control(1, 0, 0);
    step("CAPTURE_ENABLE cleared in line 3 and set again in line 5");
    check_lines_at(6, 7, 0, "enable set inside the frame");
    reg_read(REG_STATUS, status);
    if (!status[STATUS_CAPTURE])
      fail($sformatf("STATUS %h in the frame that was cleared and set, expected CAPTURE_ACTIVE", status));
    check_lines_at(9, 10, 0, "enable set inside the frame");

    // The next frame starts the new session
    check_lines_at(1, 2, 1, "frame after the restart");

    // Stop, and see the count of the last frame kept
    wait_position(5, 0);
    set_control(0, 0, 0);
    check_lines_at(2, 10, 1, "after the last captured frame");
    reg_read(REG_STATUS, status);
    if (status[STATUS_CAPTURE])
      fail($sformatf("STATUS %h after capture stopped, expected CAPTURE_ACTIVE 0", status));
    step("capture stopped; CAPTURE_LINES keeps 10");

    // Set with no frame being captured, which clears the count until the next frame starts
    wait_position(4, u_phy.line_length / 2);
    set_control(1, 0, 0);
    check_lines_at(6, 0, 0, "enable set between frames");
    check_lines_at(9, 0, 0, "enable set between frames");
    check_lines_at(1, 2, 1, "first frame after the set");
    step("a set between frames clears CAPTURE_LINES");

    wait_position(5, 0);
    set_control(0, 0, 0);
    wait_frames(2);
    u_phy.vsync_with_hs = 0;
    check_capture_done("CAPTURE_LINES restart");
  endtask

  // Run each capture case that +case lists
  task automatic run_capture_cases(input string text);
    string names [$];
    split_list(text, names);
    if (names.size() == 0) fail("+case lists no case");
    foreach (names[i]) begin
      step($sformatf("case %s", names[i]));
      watchdog_us = $realtime / 1000.0 + 300.0;
      case (names[i])
        "jeida_switch":  capture_jeida_switch();
        "lines_restart": capture_lines_restart();
        default:         fail($sformatf("unknown case %s", names[i]));
      endcase
    end
  endtask

  //------------------------------------------------------------------
  // Replay
  //------------------------------------------------------------------

  task automatic run_replay();
    int counts [$];
    watchdog_us = 1200.0;
    bring_up();
    program_replay(32'h0300_0000, 32'h0000_1000, 3, 300);
    set_offset(0);
    train(16, "training");
    start_video(40, 10);

    // Offsets 0, 37 and 123, three recorded frames, wrapping
    wait_mid_frame();
    set_control(0, 0, 1);
    step("replay selected, offset 0, 300 entries per frame");
    wait_frames(3);
    set_offset(37);
    step("offset 37 from the next VSYNC");
    wait_mid_frame();
    set_offset(123);
    step("offset 123, so the frame plays past the next VSYNC");

    wait_mid_frame();
    set_control(0, 0, 0);
    step("live selected");
    wait_frames(3);

    // Frames longer than the live frame slip
    set_offset(5);
    program_replay(32'h0300_0000, 32'h0000_1000, 3, 430);
    wait_mid_frame();
    set_control(0, 0, 1);
    step("replay of 430 entries in frames of 400 pixel clocks");
    wait_frames(2);
    set_control(0, 0, 0);
    wait_frames(3);
    if (u_board.slips_seen == 0) fail("the long frames produced no slip");

    // One frame of one entry
    program_replay(32'h0380_0000, 32'h0000_1000, 0, 0);
    wait_mid_frame();
    set_control(0, 0, 1);
    step("REPLAY_FRAMES 0 and REPLAY_ENTRIES 0");
    wait_frames(3);
    set_control(0, 0, 0);
    wait_frames(3);
    check_replay_done("replay");

    // An offset past the next VSYNC, then the return to live
    program_replay(32'h0300_0000, 32'h0000_1000, 3, 300);
    wait_mid_frame();
    set_offset(420);
    set_control(0, 0, 1);
    step("offset 420, beyond the frame of 400 pixel clocks");
    wait_frames(2);
    set_control(0, 0, 0);
    step("live selected; the last replayed frame plays inside the next frame, then live resumes");
    wait_frames(4);
    check_replay_done("offset past VSYNC");

    replay_pointer_wrap();
    replay_long_frame();
    replay_backlog();

    // Return to live with the frames waiting that +waiting lists
    read_waiting(counts, "");
    foreach (counts[i]) replay_return(counts[i], 0);
  endtask

  // Nine frames of 227 entries after a core reset leave the tenth frame, of 1,100 entries, to cross
  // entry 2,048 of the session at its entry 5. The ring holds 1,024 entries, so the read reaches that
  // entry while the frame's last request is still to come.
  task automatic replay_pointer_wrap();
    wait_mid_frame();
    core_reset(320.0);
    program_replay(32'h0360_0000, 32'h0000_4000, 12, 227);
    set_offset(4);
    start_video(32, 8);
    wait_mid_frame();
    set_control(0, 0, 1);
    step("core reset, then nine frames of 227 entries in frames of 256 pixel clocks");
    wait_frames(9);
    set_replay_entries(1100);
    wait_mid_frame();
    set_control(0, 0, 0);
    step("tenth frame of 1100 entries, then live");
    wait_frames(6);
    check_replay_done("pointer wrap");
  endtask

  // One frame of 2^19 + 6 entries. Its requests must run on past entry 5 in one address sequence, which the
  // read link checks, and 400 core cycles after the first one at least 256 entries must have been requested.
  // The frame is cut by a core reset once it plays, because playing it whole would take over 500,000 pixel
  // clocks.
  task automatic replay_long_frame();
    localparam int LONG_ENTRIES = (1 << 19) + 6;
    longint started;
    int     shown;

    // Take one frame
    wait_mid_frame();
    program_replay(32'h0340_0000, 32'h0100_0000, 2, LONG_ENTRIES);
    started = u_read.frames_started;
    shown = u_board.replay_shown;
    set_control(0, 0, 1);
    step($sformatf("one replayed frame of %0d entries", LONG_ENTRIES));
    for (int i = 0; i < 4000 && u_read.frames_started == started; i++) @(posedge clk_core);
    set_control(0, 0, 0);
    if (u_read.frames_started != started + 1)
      fail($sformatf("long frame: %0d frames requested after one replay sample", u_read.frames_started - started));

    // Count its requests
    wait_cores(400);
    step($sformatf("long frame: %0d entries of recorded frame %0d requested in 400 core cycles", u_read.entry_now,
                   u_read.frame_now));
    if (u_read.frame_now != 0 || u_read.entry_now < 256)
      fail($sformatf("long frame: requests stopped at entry %0d of recorded frame %0d, expected 256 or more of frame 0",
                     u_read.entry_now, u_read.frame_now));

    // Cut it on the panel
    for (int i = 0; i < 4000 && u_board.replay_shown == shown; i++) @(posedge clk_pix);
    if (u_board.replay_shown == shown) fail("long frame: the replayed frame never started on the panel");
    wait_pixels(64);
    step($sformatf("long frame: core reset at entry %0d on the panel", u_board.entry_next));
    core_reset(320.0);
    wait_frames(2);
    check_replay_done("long frame");
  endtask

  // Frames of 60 entries, taken at every VSYNC of 36-pixel-clock frames, slip and pile up until sixteen
  // wait and samples are refused. Each frame still follows the last on the panel. The VSYNCs then pause
  // while REPLAY_ENTRIES drops to 1, and frames must still be taken as the waiting ones play out. The
  // panel is judged only before the pause, because the model takes every sample.
  task automatic replay_backlog();
    logic [31:0] played_before;
    logic [31:0] played;
    logic [31:0] played_last;
    longint      requested_before;
    longint      vsyncs;
    int          completed;
    int          taken;
    u_phy.kind = KIND_NOISE;
    wait_pixels(24);
    program_replay(32'h0370_0000, 32'h0000_0200, 40, 60);
    set_offset(0);
    set_control(0, 0, 1);
    reg_read(REG_REPLAY_PLAYED, played_before);
    requested_before = u_read.frames_started;
    completed = u_board.replay_completed;
    wait_pixels(24);
    vsyncs = u_board.input_vsyncs;
    start_video(12, 3);
    step("frames of 60 entries at every VSYNC of frames of 36 pixel clocks");
    for (int block = 0; block < 3; block++) begin
      wait_pixels(20 * 36);
      reg_read(REG_REPLAY_PLAYED, played);
      step($sformatf("%0d VSYNCs: %0d frames taken, %0d shown whole", u_board.input_vsyncs - vsyncs,
                     played - played_before, u_board.replay_completed - completed));
    end

    // Compare the frames taken with the samples, and with the frames shown whole
    completed = u_board.replay_completed - completed;
    vsyncs = u_board.input_vsyncs - vsyncs;
    taken = int'(played - played_before);
    if (taken >= vsyncs)
      fail($sformatf("backlog: all %0d replay samples were taken, so sixteen frames never waited", vsyncs));
    if (taken > completed + 18 || taken < completed + 14)
      fail($sformatf("backlog: %0d frames taken and %0d shown whole, expected sixteen more taken, within two",
                     taken, completed));

    // Pause the VSYNCs, let the requests catch up, and lower REPLAY_ENTRIES to 1
    u_board.checking = 0;
    u_phy.kind = KIND_NOISE;
    wait_pixels(40);
    reg_read(REG_REPLAY_PLAYED, played);
    taken = int'(played - played_before);
    for (int i = 0; i < 4000 && u_read.frames_started - requested_before < taken; i++) @(posedge clk_core);
    if (u_read.frames_started - requested_before != taken)
      fail($sformatf("backlog: %0d frames taken, but %0d requested", taken, u_read.frames_started - requested_before));
    step($sformatf("backlog: %0d of %0d samples taken, %0d frames shown whole", taken, vsyncs, completed));
    set_replay_entries(1);

    // Resume, and see a frame taken in every four VSYNCs while the waiting frames play
    start_video(12, 3);
    played_last = played;
    for (int block = 0; block < 8; block++) begin
      wait_pixels(4 * 36);
      reg_read(REG_REPLAY_PLAYED, played);
      if (played == played_last)
        fail($sformatf("backlog: no frame taken in four VSYNCs, with REPLAY_PLAYED at %0d", played));
      played_last = played;
    end
    step($sformatf("backlog: %0d frames taken in 32 VSYNCs after REPLAY_ENTRIES 1", played - played_before - taken));
    u_phy.kind = KIND_NOISE;
    wait_pixels(40);
    both_reset(320.0);
    check_replay_done("backlog");
  endtask

  //------------------------------------------------------------------
  // Return to live with frames waiting behind a slipped frame
  //------------------------------------------------------------------

  // Wait for the panel slot of an input VSYNC and give its pair
  task automatic panel_at_vsync(input longint number, output logic [55:0] words, output longint index,
                                output bit found);
    longint limit;
    found = 0;
    limit = 3 * longint'(u_phy.line_length * u_phy.frame_lines);
    for (longint i = 0; i < limit && !found; i++) begin
      @(posedge clk_pix);
      if (panel_valid && u_board.vsync_number.exists(panel_slot - u_board.latency)
          && u_board.vsync_number[panel_slot - u_board.latency] == number) begin
        words = panel_words;
        index = panel_slot - u_board.latency;
        found = 1;
      end
    end
  endtask

  // Give the recorded frame whose first entry a panel pair carries, or -1
  function automatic int first_entry_frame(logic [55:0] words);
    logic [31:0] address;
    for (int f = 0; f < u_board.frames_effective(); f++) begin
      address = u_board.replay_base + 32'(f) * u_board.replay_stride;
      if (words == encode_entry(recording_entry(address, u_board.content_seed), 0)) return f;
    end
    return -1;
  endfunction

  // Read +waiting=N, or a list such as +waiting=1,2,4,8,16
  function automatic void read_waiting(output int counts [$], input string fallback);
    string text;
    string item;
    int    start;
    text = fallback;
    void'($value$plusargs("waiting=%s", text));
    counts.delete();
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text.getc(i) == ",") begin
        if (i > start) begin
          item = text.substr(start, i - 1);
          counts.push_back(item.atoi());
        end
        start = i + 1;
      end
    end
  endfunction

  typedef struct {
    int     taken;
    int     refused;
    int     playing;
    int     behind;
    longint last_end;
    bit     unclear;
  } session_plan_t;

  // Lay out a session of samples with offset 0, in pixel clocks from the first release. Each taken frame
  // starts at its release or right after the frame before it, and a sample that finds the limit of taken
  // frames not yet played out is not taken. A frame end within the margin of a sample leaves the count
  // unclear, since the core counts a frame only until it has been read into the replay FIFO.
  function automatic session_plan_t plan_session(int samples, int frame, int entries, int limit, int margin);
    session_plan_t plan;
    longint        ends [$];
    longint        now;
    longint        start;
    int            held_early;
    int            held_late;
    int            held;
    plan = '{default: 0};
    for (int k = 1; k <= samples; k++) begin
      now = longint'(k - 2) * frame;
      held = 0;
      held_early = 0;
      held_late = 0;
      foreach (ends[j]) begin
        if (ends[j] > now) held++;
        if (ends[j] > now - margin) held_early++;
        if (ends[j] > now + margin) held_late++;
      end
      if ((held_early >= limit) != (held_late >= limit)) plan.unclear = 1;
      if (held >= limit) begin
        plan.refused++;
      end else begin
        start = longint'(k - 1) * frame;
        if (ends.size() > 0 && ends[$] > start) start = ends[$];
        ends.push_back(start + entries);
      end
    end
    plan.taken = ends.size();
    now = longint'(samples) * frame;
    plan.playing = 1;
    foreach (ends[j]) if (ends[j] <= now) plan.playing++;
    plan.behind = plan.taken - plan.playing;
    plan.last_end = ends[$];
    return plan;
  endfunction

  task automatic run_replay_backlog();
    int counts [$];
    read_waiting(counts, "2");
    if (counts.size() == 0) begin
      fail("+waiting lists no count");
      return;
    end
    bring_up();
    foreach (counts[i]) replay_return(counts[i], i == 0);
  endtask

  // Return to live with frames waiting behind a slipped frame. The samples are counted so that the given
  // number of frames would wait behind the one playing at the return if every sample were taken. From
  // fifteen on some samples find sixteen taken frames held and are refused.
  task automatic replay_return(input int waiting, input bit fresh);
    localparam int          LINE = 40;
    localparam int          LINES = 10;
    localparam int          FRAME = LINE * LINES;
    localparam int          ENTRIES = 610;
    // Sixty-four recorded frames, so that no session of up to 47 frames wraps to frame 0, where a stale
    // frame at the start of the next session would pass for frame 0
    localparam int          RECORDED = 64;
    localparam int          LIVE_FRAMES = 4;
    localparam int          HELD_LIMIT = 16;
    localparam logic [31:0] BASE = 32'h0600_0000;
    localparam logic [31:0] STRIDE = 32'h0000_1400;
    session_plan_t plan;
    string         label;
    int            samples;
    int            playing;
    int            frame;
    int            active_frames;
    int            completed;
    int            refused;
    longint        first_sample;
    longint        back_to_live;
    longint        expected_live;
    longint        resumed;
    longint        session_sample;
    longint        index;
    logic [55:0]   words;
    logic [31:0]   status;
    logic [31:0]   played;
    logic [31:0]   played_before;
    logic [31:0]   slips;
    logic [31:0]   slips_live;
    bit            found;

    label = $sformatf("%0d waiting", waiting);
    if (waiting < 1 || waiting > HELD_LIMIT) begin
      fail($sformatf("+waiting=%0d is outside 1 to %0d", waiting, HELD_LIMIT));
      return;
    end

    // Find the fewest samples that would leave that many frames behind the one playing at the return.
    // Frame i starts (i - 1) * ENTRIES slots after the first release and the return comes samples * FRAME
    // slots after it. A frame that would start on the return VSYNC itself is avoided.
    samples = 1;
    do begin
      samples++;
      playing = samples * FRAME / ENTRIES + 1;
    end while (samples < 80 && (samples - playing != waiting || (samples * FRAME) % ENTRIES == 0));
    plan = plan_session(samples, FRAME, ENTRIES, HELD_LIMIT, 48);
    if (samples - playing != waiting || plan.unclear || plan.last_end % FRAME < 8
        || plan.last_end % FRAME > FRAME - 8) begin
      fail($sformatf("%s: no number of samples gives a clear session", label));
      return;
    end
    watchdog_us = $realtime / 1000.0 + 100.0
                  + real'((samples + 4 * waiting + 24) * FRAME) * pixel_period_ns / 1000.0;

    // Start from reset with the links trained
    if (!fresh) both_reset(320.0);
    program_replay(BASE, STRIDE, RECORDED, ENTRIES);
    set_offset(0);
    train(16, $sformatf("%s: training", label));
    start_video(LINE, LINES);
    u_board.held_limit = HELD_LIMIT;
    refused = u_board.refused_samples;
    completed = u_board.replay_completed;
    reg_read(REG_REPLAY_PLAYED, played_before);

    // Replay frames longer than the live frame, so that each one after the first slips, and read
    // REPLAY_PLAYED in every frame
    wait_mid_frame();
    set_control(0, 0, 1);
    first_sample = u_board.input_vsyncs + 1;
    step($sformatf("%s: %0d-entry frames in frames of %0d pixel clocks, %0d samples from VSYNC %0d", label,
                   ENTRIES, FRAME, samples, first_sample));
    for (int k = 0; k < samples; k++) begin
      wait_mid_frame();
      reg_read(REG_REPLAY_PLAYED, played);
      u_board.note_played_read(u_board.input_vsyncs, int'(played));
    end
    if (u_board.input_vsyncs != first_sample + samples - 1)
      fail($sformatf("%s: live selected after VSYNC %0d, expected after VSYNC %0d", label, u_board.input_vsyncs,
                     first_sample + samples - 1));
    set_control(0, 0, 0);
    back_to_live = first_sample + samples + 1;

    // The last taken frame ends plan.last_end slots after the first release and blanking lasts only to
    // the next VSYNC
    expected_live = first_sample + 1 + (plan.last_end + FRAME - 1) / FRAME;
    step($sformatf("%s: live selected; at VSYNC %0d frame %0d of the session plays and %0d wait behind it", label,
                   back_to_live, plan.playing, plan.behind));
    step($sformatf("%s: %0d samples taken and %0d refused; live pixels are due at VSYNC %0d", label, plan.taken,
                   plan.refused, expected_live));
    if (u_board.refused_samples - refused != plan.refused)
      fail($sformatf("%s: the panel model refused %0d samples, the plan %0d", label,
                     u_board.refused_samples - refused, plan.refused));

    // Find the first VSYNC that carries the live pair
    resumed = -1;
    for (longint number = back_to_live; number <= expected_live + 1 && resumed < 0; number++) begin
      panel_at_vsync(number, words, index, found);
      if (!found) begin
        fail($sformatf("%s: VSYNC %0d never reached the panel", label, number));
        break;
      end
      if ((words & ~SPARE_MASK) == u_board.live_expected(index)) resumed = number;
    end
    if (resumed < 0) begin
      fail($sformatf("%s: live pixels had not resumed by VSYNC %0d, %0d frames after the return", label,
                     expected_live + 1, expected_live + 1 - back_to_live));
    end else begin
      step($sformatf("%s: live pixels resumed at VSYNC %0d, %0d frames after the return", label, resumed,
                     resumed - back_to_live));
      if (resumed < expected_live)
        fail($sformatf("%s: live pixels resumed at VSYNC %0d, before the waiting frames had played (due at VSYNC %0d)",
                       label, resumed, expected_live));
      else if (resumed > expected_live)
        fail($sformatf("%s: live pixels resumed at VSYNC %0d, after the VSYNC that follows the last frame (%0d)",
                       label, resumed, expected_live));
    end
    if (u_board.replay_completed - completed != plan.taken)
      fail($sformatf("%s: %0d frames played whole, but %0d were taken", label, u_board.replay_completed - completed,
                     plan.taken));

    // Check that the session has ended and the slips have stopped
    wait_mid_frame();
    reg_read(REG_STATUS, status);
    reg_read(REG_REPLAY_SLIPS, slips_live);
    reg_read(REG_REPLAY_PLAYED, played);
    step($sformatf("%s: first live frame: STATUS %h, REPLAY_SLIPS %0d, REPLAY_PLAYED %0d", label, status, slips_live,
                   played - played_before));
    if (status[STATUS_REPLAY])
      fail($sformatf("%s: STATUS %h: REPLAY_ACTIVE is still 1 in the first live frame (VSYNC %0d)", label, status,
                     u_board.input_vsyncs));
    if (slips_live != 32'(plan.taken - 1))
      fail($sformatf("%s: REPLAY_SLIPS %0d in the first live frame, expected %0d, one for each taken frame after the first",
                     label, slips_live, plan.taken - 1));
    if (played - played_before != 32'(plan.taken))
      fail($sformatf("%s: REPLAY_PLAYED rose by %0d in the session, but %0d frames were taken", label,
                     played - played_before, plan.taken));
    active_frames = 0;
    for (int k = 1; k <= LIVE_FRAMES; k++) begin
      wait_mid_frame();
      reg_read(REG_STATUS, status);
      reg_read(REG_REPLAY_SLIPS, slips);
      if (status[STATUS_REPLAY]) active_frames++;
      if (slips != slips_live)
        fail($sformatf("%s: REPLAY_SLIPS went from %0d to %0d by live frame %0d (VSYNC %0d)", label, slips_live,
                       slips, k + 1, u_board.input_vsyncs));
      slips_live = slips;
    end
    if (active_frames > 0)
      fail($sformatf("%s: REPLAY_ACTIVE was still 1 in %0d of the next %0d live frames, STATUS %h", label,
                     active_frames, LIVE_FRAMES, status));
    step($sformatf("%s: %0d more live frames: REPLAY_ACTIVE 1 in %0d, REPLAY_SLIPS %0d", label, LIVE_FRAMES,
                   active_frames, slips));

    // A new session must start from recorded frame 0
    wait_mid_frame();
    set_control(0, 0, 1);
    session_sample = u_board.input_vsyncs + 1;
    wait_mid_frame();
    set_control(0, 0, 0);
    panel_at_vsync(session_sample + 1, words, index, found);
    frame = first_entry_frame(words);
    if (!found)
      fail($sformatf("%s: VSYNC %0d never reached the panel", label, session_sample + 1));
    else if (frame < 0)
      fail($sformatf("%s: the new session's first slot carries %h, the first entry of no recorded frame", label,
                     words));
    else if (frame != 0)
      fail($sformatf("%s: the new session starts with recorded frame %0d, expected frame 0", label, frame));
    else
      step($sformatf("%s: the new session starts with recorded frame 0 at VSYNC %0d", label, session_sample + 1));

    // Let it play out and return to live
    wait_frames(LIVE_FRAMES);
    reg_read(REG_STATUS, status);
    if (status[STATUS_REPLAY])
      fail($sformatf("%s: STATUS %h: REPLAY_ACTIVE is still 1 %0d frames after a one-frame session", label, status,
                     LIVE_FRAMES));
    check_replay_done($sformatf("%s: return to live", label));
    if (u_board.played_reads_vsync.size() != 0)
      fail($sformatf("%s: %0d REPLAY_PLAYED reads were never matched to a sample", label,
                     u_board.played_reads_vsync.size()));
    u_board.held_limit = 0;
  endtask

  //------------------------------------------------------------------
  // Live or replay written around VSYNC
  //------------------------------------------------------------------

  task automatic run_select();
    logic [31:0] played;
    string       cases;
    watchdog_us = 600.0;
    bring_up();
    program_capture(32'h0040_0000, 32'h0000_1000, 2);
    program_replay(32'h0050_0000, 32'h0000_1000, 4, 200);
    set_offset(10);
    train(16, "training");
    start_video(40, 10);
    wait_mid_frame();
    set_control(1, 0, 0);

    // Write REPLAY_SELECT one AXI cycle later at each VSYNC, from 40 pixel clocks before it on,
    // switching between replay and live every second frame
    for (int k = 0; k < 40; k++) begin
      wait_position(u_phy.frame_lines - 1, u_phy.line_length / 2);
      wait_cores(2 * k);
      set_control(1, 0, (k / 2) % 2 == 0);
      wait_mid_frame();
      reg_read(REG_REPLAY_PLAYED, played);
      u_board.note_played_read(u_board.input_vsyncs, int'(played));
      if (k % 8 == 7)
        step($sformatf("%0d writes around VSYNC, %0d frames shown live, %0d replayed", k + 1, u_board.live_shown,
                       u_board.replay_shown));
    end
    wait_mid_frame();
    set_control(0, 0, 0);
    wait_frames(3);
    check_capture_done("select");
    check_replay_done("select");
    if (u_board.played_reads_vsync.size() != 0)
      fail($sformatf("%0d REPLAY_PLAYED reads were never matched to a sample", u_board.played_reads_vsync.size()));

    // Go on to the release cases that +case lists
    if ($value$plusargs("case=%s", cases)) run_review_cases(cases, 0);
  endtask

  //------------------------------------------------------------------
  // Release timing at the edges of the offset range and across a core reset
  //------------------------------------------------------------------

  localparam int REVIEW_LINE = 40;
  localparam int REVIEW_LINES = 10;
  localparam int REVIEW_FRAME = REVIEW_LINE * REVIEW_LINES;

  // Split a comma-separated plusarg list into its items
  function automatic void split_list(input string text, output string items [$]);
    int start;
    items.delete();
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text.getc(i) == ",") begin
        if (i > start) items.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  // Reset both domains, train and start frames of 400 pixel clocks
  task automatic review_start(input string label, input bit fresh, input int offset, input int entries);
    watchdog_us = $realtime / 1000.0 + 100.0 + real'(40 * REVIEW_FRAME) * pixel_period_ns / 1000.0;
    if (!fresh) both_reset(320.0);
    program_replay(32'h0700_0000, 32'h0000_1000, 8, entries);
    set_offset(offset);
    train(16, $sformatf("%s: training", label));
    start_video(REVIEW_LINE, REVIEW_LINES);
  endtask

  // Find the first VSYNC from the given one on that carries the live pair
  task automatic first_live_vsync(input longint from, input longint limit, output longint resumed);
    logic [55:0] words;
    longint      index;
    bit          found;
    resumed = -1;
    for (longint number = from; number <= limit && resumed < 0; number++) begin
      panel_at_vsync(number, words, index, found);
      if (!found) begin
        fail($sformatf("VSYNC %0d never reached the panel", number));
        break;
      end
      if ((words & ~SPARE_MASK) == u_board.live_expected(index)) resumed = number;
    end
  endtask

  // Take the given number of replay samples, lowering the offset after the first replayed frame has
  // started if asked, then select live and see live pixels resume at the expected VSYNC
  task automatic review_session(input string label, input int samples, input int lowered, input int live_after);
    longint first_sample;
    longint live_sample;
    longint resumed;
    wait_mid_frame();
    set_control(0, 0, 1);
    first_sample = u_board.input_vsyncs + 1;
    step($sformatf("%s: %0d replay samples from VSYNC %0d", label, samples, first_sample));
    for (int k = 0; k < samples; k++) begin
      wait_mid_frame();
      if (k == 1 && lowered >= 0) begin
        set_offset(lowered);
        step($sformatf("%s: offset %0d from VSYNC %0d", label, lowered, u_board.input_vsyncs + 1));
      end
    end
    set_control(0, 0, 0);
    live_sample = first_sample + samples;
    step($sformatf("%s: live sampled at VSYNC %0d, live pixels due at VSYNC %0d", label, live_sample,
                   live_sample + live_after));
    first_live_vsync(live_sample + 1, live_sample + live_after + 1, resumed);
    if (resumed < 0)
      fail($sformatf("%s: live pixels had not resumed by VSYNC %0d", label, live_sample + live_after + 1));
    else if (resumed != live_sample + live_after)
      fail($sformatf("%s: live pixels resumed at VSYNC %0d, expected VSYNC %0d", label, resumed,
                     live_sample + live_after));
    else
      step($sformatf("%s: live pixels resumed at VSYNC %0d", label, resumed));
  endtask

  // Check the counters and STATUS in live frames, then see a one-frame session start at recorded frame 0
  task automatic review_finish(input string label);
    logic [31:0] status;
    logic [55:0] words;
    longint      index;
    longint      session_sample;
    int          frame;
    bit          found;
    wait_frames(2);
    set_offset(0);
    reg_read(REG_STATUS, status);
    if (status[STATUS_REPLAY])
      fail($sformatf("%s: STATUS %h: REPLAY_ACTIVE is still 1 two frames after live resumed", label, status));
    check_replay_done(label);

    wait_mid_frame();
    set_control(0, 0, 1);
    session_sample = u_board.input_vsyncs + 1;
    wait_mid_frame();
    set_control(0, 0, 0);
    panel_at_vsync(session_sample + 1, words, index, found);
    frame = first_entry_frame(words);
    if (!found)
      fail($sformatf("%s: VSYNC %0d never reached the panel", label, session_sample + 1));
    else if (frame != 0)
      fail($sformatf("%s: the next session starts with %h, the first entry of recorded frame %0d, expected frame 0",
                     label, words, frame));
    else
      step($sformatf("%s: the next session starts with recorded frame 0", label));
    wait_frames(3);
    check_replay_done($sformatf("%s: next session", label));
  endtask

  // Offsets of exactly one and two live frames put the last release on a live VSYNC. The blanking that
  // follows the last frame must last to the next VSYNC.
  task automatic review_offset_frame(input bit fresh);
    int offsets [2] = '{REVIEW_FRAME, 2 * REVIEW_FRAME};
    foreach (offsets[i]) begin
      string label;
      label = $sformatf("offset_frame %0d", offsets[i]);
      review_start(label, fresh && i == 0, offsets[i], 300);
      review_session(label, 4, -1, (offsets[i] + 300 + REVIEW_FRAME - 1) / REVIEW_FRAME);
      review_finish(label);
    end
  endtask

  // Lowering the offset by exactly one live frame makes two releases fall due in one slot. The second
  // frame must follow the first as a slip, and every later frame must keep its place.
  task automatic review_two_due(input bit fresh);
    int offsets [2] = '{REVIEW_FRAME, REVIEW_FRAME + 200};
    foreach (offsets[i]) begin
      string label;
      label = $sformatf("two_due %0d to %0d", offsets[i], offsets[i] - REVIEW_FRAME);
      review_start(label, fresh && i == 0, offsets[i], 310);
      review_session(label, 4, offsets[i] - REVIEW_FRAME, 2);
      review_finish(label);
    end
  endtask

  // An offset of 850 exceeds two live frames, so each release must be made at the third live VSYNC of
  // its frame, up to the last one after the live sample
  task automatic review_third_vsync(input bit fresh);
    review_start("third_vsync", fresh, 850, 300);
    review_session("third_vsync", 4, -1, 3);
    review_finish("third_vsync");
  endtask

  // A core reset while a frame waits behind a slipped frame must leave REPLAY_SLIPS at 0, right after
  // the reset and after the next VSYNCs
  task automatic review_slips_reset(input bit fresh);
    logic [31:0] slips;
    review_start("slips_reset", fresh, 0, 610);
    wait_mid_frame();
    set_control(0, 0, 1);
    wait_frames(4);
    reg_read(REG_REPLAY_SLIPS, slips);
    step($sformatf("slips_reset: REPLAY_SLIPS %0d with a frame waiting, core reset", slips));
    if (slips == 0) fail("slips_reset: no slip before the core reset");

    // Stop judging the panel at the reset, since this case checks the counter alone
    u_board.checking = 0;
    core_reset(320.0);
    reg_read(REG_REPLAY_SLIPS, slips);
    if (slips != 0) fail($sformatf("slips_reset: REPLAY_SLIPS %0d right after the core reset, expected 0", slips));
    for (int k = 1; k <= 3; k++) begin
      wait_mid_frame();
      reg_read(REG_REPLAY_SLIPS, slips);
      if (slips != 0)
        fail($sformatf("slips_reset: REPLAY_SLIPS %0d in live frame %0d after the core reset, expected 0", slips, k));
    end
    step($sformatf("slips_reset: REPLAY_SLIPS %0d three frames after the core reset", slips));
  endtask

  // Check REPLAY_UNDERRUNS across a core reset while a frame plays
  task automatic review_underruns_reset(input bit fresh);
    logic [31:0] value;
    review_start("underruns_reset", fresh, 0, 610);
    wait_mid_frame();
    set_control(0, 0, 1);
    wait_frames(4);
    reg_read(REG_REPLAY_UNDERRUNS, value);
    step($sformatf("underruns_reset: REPLAY_UNDERRUNS %0d before the core reset", value));
    u_board.checking = 0;
    core_reset(320.0);
    reg_read(REG_REPLAY_UNDERRUNS, value);
    step($sformatf("underruns_reset: REPLAY_UNDERRUNS %0d right after the core reset", value));
    for (int k = 1; k <= 3; k++) begin
      wait_mid_frame();
      reg_read(REG_REPLAY_UNDERRUNS, value);
      step($sformatf("underruns_reset: REPLAY_UNDERRUNS %0d in live frame %0d after the core reset", value, k));
      if (value != 0) fail($sformatf("underruns_reset: REPLAY_UNDERRUNS %0d in live frame %0d, expected 0", value, k));
    end
  endtask

  // Stall the read link across the first release after a core reset, so that the frame taken after the reset
  // underruns, and check that REPLAY_UNDERRUNS holds exactly the empty slots of that frame seen on the panel
  task automatic review_underrun_after_reset(input bit fresh);
    localparam int ENTRIES = 300;
    localparam int STALL_SLOTS = 40;
    logic [31:0] value;
    logic [31:0] frame_address;
    logic [55:0] words;
    logic [55:0] expected;
    longint      sample;
    longint      index;
    longint      first_slot;
    int          entry;
    int          empty;
    bit          found;

    review_start("underrun_after_reset", fresh, 0, 610);
    wait_mid_frame();
    set_control(0, 0, 1);
    wait_frames(4);

    // Reset the core while a frame plays
    u_board.checking = 0;
    core_reset(320.0);
    reg_read(REG_REPLAY_UNDERRUNS, value);
    step($sformatf("underrun_after_reset: REPLAY_UNDERRUNS %0d right after the core reset", value));
    if (value != 0)
      fail($sformatf("underrun_after_reset: REPLAY_UNDERRUNS %0d right after the core reset, expected 0", value));

    // Select replay again before the VSYNC that ends the flushed frame
    u_read.stalled = 1;
    program_replay(32'h0780_0000, 32'h0000_1000, 8, ENTRIES);
    set_control(0, 0, 1);
    sample = u_board.input_vsyncs + 1;
    step($sformatf("underrun_after_reset: replay sampled at VSYNC %0d, released at VSYNC %0d, read link stalled",
                   sample, sample + 1));
    wait_mid_frame();
    set_control(0, 0, 0);
    reg_read(REG_REPLAY_UNDERRUNS, value);
    step($sformatf("underrun_after_reset: REPLAY_UNDERRUNS %0d after the flushed frame", value));
    if (value != 0)
      fail($sformatf("underrun_after_reset: REPLAY_UNDERRUNS %0d after the flushed frame, expected 0", value));

    // Count the slots from the release to the frame's last entry that carry blanking. The stall is lifted
    // 40 slots after the release, as seen on the panel.
    panel_at_vsync(sample + 1, words, index, found);
    if (!found) begin
      u_read.stalled = 0;
      fail($sformatf("underrun_after_reset: VSYNC %0d never reached the panel", sample + 1));
      return;
    end
    first_slot = index + u_board.latency;
    frame_address = u_read.frame_address(0);
    entry = 0;
    empty = 0;
    for (int k = 0; entry < ENTRIES && k < 2 * REVIEW_FRAME; k++) begin
      if (k > 0) begin
        @(posedge clk_pix);
        words = panel_words;
      end
      if (k == STALL_SLOTS) u_read.stalled = 0;
      expected = encode_entry(recording_entry(frame_address + 32'(entry) * 8, u_read.content_seed), 0);
      if (words == expected) begin
        entry++;
      end else if (words == '0) begin
        empty++;
      end else begin
        fail($sformatf("underrun_after_reset: panel slot %0d carries %h, expected blanking or entry %0d (%h)",
                       first_slot + k, words, entry, expected));
        break;
      end
    end
    u_read.stalled = 0;
    step($sformatf("underrun_after_reset: recorded frame 0 played %0d entries from panel slot %0d with %0d empty slots",
                   entry, first_slot, empty));
    if (entry < ENTRIES)
      fail($sformatf("underrun_after_reset: recorded frame 0 ended at entry %0d of %0d", entry, ENTRIES));
    if (empty == 0) fail("underrun_after_reset: no slot of the frame was empty");

    // Read the count once the VSYNC event that follows the frame has reached the core
    wait_mid_frame();
    reg_read(REG_REPLAY_UNDERRUNS, value);
    step($sformatf("underrun_after_reset: REPLAY_UNDERRUNS %0d after VSYNC %0d, %0d empty slots counted on the panel",
                   value, u_board.input_vsyncs, empty));
    if (value != 32'(empty))
      fail($sformatf("underrun_after_reset: REPLAY_UNDERRUNS %0d, expected the %0d empty slots of the frame", value,
                     empty));
  endtask

  // Lower the offset twice so that three releases fall due in one slot
  task automatic review_three_due(input bit fresh);
    longint first_sample;
    review_start("three_due", fresh, 2 * REVIEW_FRAME, 310);
    wait_mid_frame();
    set_control(0, 0, 1);
    first_sample = u_board.input_vsyncs + 1;
    step($sformatf("three_due: replay samples from VSYNC %0d", first_sample));
    wait_mid_frame();
    wait_mid_frame();
    set_offset(REVIEW_FRAME);
    step($sformatf("three_due: offset %0d from VSYNC %0d", REVIEW_FRAME, u_board.input_vsyncs + 1));
    wait_mid_frame();
    set_offset(0);
    step($sformatf("three_due: offset 0 from VSYNC %0d", u_board.input_vsyncs + 1));
    wait_mid_frame();
    wait_mid_frame();
    set_control(0, 0, 0);
    step($sformatf("three_due: live sampled at VSYNC %0d", u_board.input_vsyncs + 1));
    wait_frames(4);
    review_finish("three_due");
  endtask

  //------------------------------------------------------------------
  // Replay frame numbering across register writes
  //------------------------------------------------------------------

  localparam int RULE_FRAMES = 0;
  localparam int RULE_BASE = 1;
  localparam int RULE_STRIDE = 2;
  localparam int RULE_ENTRIES = 3;
  localparam int RULE_REPORTS = 4;
  localparam int RACE_REACH = 20;

  typedef struct {
    int          kind;
    longint      accepted;
    longint      completed;
    logic [31:0] value;
  } rule_change_t;

  typedef struct {
    logic [31:0] address;
    int          entries;
    longint      offered;
    int          number;
  } fetched_frame_t;

  rule_change_t   rule_changes [$];
  logic [31:0]    rule_initial [4];
  fetched_frame_t fetched [$];
  int             session_starts [$];
  int             rule_numbered = 0;
  int             rule_measured = 0;
  int             rule_previous = -1;
  int             rule_breaks = 0;
  bit             fetch_watch = 0;
  string          rule_label = "";
  logic [31:0]    first_entry_address [logic [55:0]];
  logic [31:0]    panel_starts [$];

  // Group accepted read requests into frames. A frame is a run of consecutive addresses, so every recording
  // here keeps its stride above its frame length.
  function automatic void collect_fetches();
    logic [31:0] address;
    longint      offered;
    while (u_read.taken_log.size() > 0) begin
      address = u_read.taken_log[0].address;
      offered = u_read.taken_log[0].offered;
      void'(u_read.taken_log.pop_front());
      if (fetched.size() > 0 && address == fetched[$].address + 32'(fetched[$].entries) * 8) begin
        fetched[$].entries++;
      end else begin
        fetched.push_back('{address: address, entries: 1, offered: offered, number: -1});
        first_entry_address[encode_entry(recording_entry(address, u_read.content_seed), 0)] = address;
      end
    end
  endfunction

  // Note every panel slot that carries the first entry of a fetched frame
  always @(posedge clk_pix) begin
    if (fetch_watch && panel_valid && !panel_in_reset && first_entry_address.exists(panel_words))
      panel_starts.push_back(first_entry_address[panel_words]);
  end

  task automatic rule_start(input int frames, input logic [31:0] base, input logic [31:0] stride, input int entries);
    rule_changes.delete();
    rule_initial[RULE_FRAMES] = 32'(frames);
    rule_initial[RULE_BASE] = base;
    rule_initial[RULE_STRIDE] = stride;
    rule_initial[RULE_ENTRIES] = 32'(entries);
    u_read.taken_log.delete();
    u_read.keep_taken = 1;
    fetched.delete();
    session_starts.delete();
    first_entry_address.delete();
    panel_starts.delete();
    rule_numbered = 0;
    rule_measured = 0;
    rule_previous = -1;
    rule_breaks = 0;
    fetch_watch = 1;
  endtask

  // Write one replay setting and keep the core edges at which the write was accepted and answered
  task automatic rule_write(input int kind, input logic [31:0] value);
    logic [11:0] address;
    case (kind)
      RULE_FRAMES: address = REG_REPLAY_FRAMES;
      RULE_BASE:   address = REG_REPLAY_BASE;
      RULE_STRIDE: address = REG_REPLAY_STRIDE;
      default:     address = REG_REPLAY_ENTRIES;
    endcase
    reg_write(address, value);
    rule_changes.push_back('{kind: kind, accepted: u_axi.last_address_edge, completed: u_axi.last_response_edge,
                             value: value});
  endtask

  // Set REPLAY_FRAMES in the bench models before the write, so that they are ready for either count
  task automatic rule_frames_write(input int frames);
    u_board.replay_frames = frames & 32'h3FF;
    u_read.replay_frames = frames & 32'h3FF;
    rule_write(RULE_FRAMES, frames);
  endtask

  function automatic logic [31:0] rule_effective(input int kind, input logic [31:0] value);
    case (kind)
      RULE_FRAMES:  return (value[9:0] == 0) ? 1 : (value[9:0] > 512) ? 512 : 32'(value[9:0]);
      RULE_ENTRIES: return (value[23:0] == 0) ? 1 : 32'(value[23:0]);
      default:      return value & 32'hFFFF_FFF8;
    endcase
  endfunction

  // Give the values that a frame whose first request was offered at the given core edge may have read. A write
  // answered within 16 core cycles before that edge may apply to the frame or only to the next one.
  function automatic void rule_values(input int kind, input longint offered, output logic [31:0] values [$]);
    logic [31:0] settled;
    settled = rule_initial[kind];
    values.delete();
    foreach (rule_changes[i]) begin
      if (rule_changes[i].kind == kind && rule_changes[i].accepted <= offered) begin
        if (rule_changes[i].completed < offered - 16) settled = rule_changes[i].value;
        else values.push_back(rule_changes[i].value);
      end
    end
    values.push_front(settled);
    foreach (values[i]) values[i] = rule_effective(kind, values[i]);
  endfunction

  function automatic string value_list(input logic [31:0] values [$], input bit hex);
    string text;
    text = "";
    foreach (values[i]) text = {text, (i > 0) ? " or " : "", hex ? $sformatf("%h", values[i]) : $sformatf("%0d", values[i])};
    return text;
  endfunction

  function automatic void rule_break(input string text);
    rule_breaks++;
    if (rule_breaks <= RULE_REPORTS) fail($sformatf("%s: %s", rule_label, text));
  endfunction

  // Number a fetched frame. It must start at REPLAY_BASE + f x REPLAY_STRIDE, where f follows the previous
  // frame under one count it may have read, or is 0 at the start of a session.
  function automatic void rule_number(input int k);
    logic [31:0] counts [$];
    logic [31:0] bases [$];
    logic [31:0] strides [$];
    string       allowed;
    int          number;
    int          found;
    longint      seen;
    foreach (session_starts[i]) if (session_starts[i] == k) rule_previous = -1;
    rule_values(RULE_FRAMES, fetched[k].offered, counts);
    rule_values(RULE_BASE, fetched[k].offered, bases);
    rule_values(RULE_STRIDE, fetched[k].offered, strides);
    found = -1;
    allowed = "";
    foreach (counts[c]) begin
      number = (rule_previous < 0 || rule_previous + 1 >= int'(counts[c])) ? 0 : rule_previous + 1;
      allowed = {allowed, (c > 0) ? " or " : "", $sformatf("%0d (REPLAY_FRAMES %0d)", number, counts[c])};
      foreach (bases[b])
        foreach (strides[s])
          if (fetched[k].address == bases[b] + 32'(number) * strides[s]) found = number;
    end
    if (found < 0) begin
      seen = -1;
      if (strides[0] != 0 && fetched[k].address >= bases[0] && (fetched[k].address - bases[0]) % strides[0] == 0)
        seen = longint'((fetched[k].address - bases[0]) / strides[0]);
      rule_break($sformatf("fetch %0d starts at %h (frame %0d of base %h, stride %h) %s, expected frame %s at base %s, stride %s",
                                  k, fetched[k].address, seen, bases[0], strides[0],
                                  (rule_previous < 0) ? "at a session start" : $sformatf("after frame %0d", rule_previous),
                                  allowed, value_list(bases, 1), value_list(strides, 1)));
      found = (seen >= 0 && seen < 512) ? int'(seen) : -1;
    end
    fetched[k].number = found;
    rule_previous = found;
  endfunction

  // Check the length of a fetched frame against the REPLAY_ENTRIES values it may have read
  function automatic void rule_length(input int k);
    logic [31:0] lengths [$];
    bit          ok;
    rule_values(RULE_ENTRIES, fetched[k].offered, lengths);
    ok = 0;
    foreach (lengths[i]) if (fetched[k].entries == int'(lengths[i])) ok = 1;
    if (!ok)
      rule_break($sformatf("fetch %0d (frame %0d at %h) has %0d entries, expected %s", k, fetched[k].number,
                                  fetched[k].address, fetched[k].entries, value_list(lengths, 0)));
  endfunction

  // Judge the frames fetched so far. The last frame's length is judged only once the fetch has ended.
  function automatic void rule_judge(input bit ended);
    collect_fetches();
    while (rule_numbered < fetched.size()) begin
      rule_number(rule_numbered);
      rule_numbered++;
    end
    while (rule_measured < fetched.size() - (ended ? 0 : 1)) begin
      rule_length(rule_measured);
      rule_measured++;
    end
  endfunction

  always @(negedge clk_core) if (fetch_watch) rule_judge(0);

  function automatic string fetched_numbers(input int from, input int upto);
    string text;
    text = "";
    for (int k = from; k < upto && k < fetched.size(); k++)
      text = {text, (k > from) ? " " : "", $sformatf("%0d", fetched[k].number)};
    return text;
  endfunction

  // Wait for the given number of frames to have been fetched and numbered
  task automatic wait_fetched(input int count, output bit ok);
    int limit;
    limit = 3 * int'(real'(u_phy.line_length * u_phy.frame_lines) * pixel_period_ns / core_period_ns);
    for (int i = 0; i < limit && fetched.size() < count; i++) begin
      @(negedge clk_core);
      #0.1;
    end
    ok = fetched.size() >= count;
    if (!ok) fail($sformatf("%s: %0d frames fetched, waited for %0d", rule_label, fetched.size(), count));
  endtask

  // Judge the whole fetch and check that the panel started the fetched frames in fetch order
  task automatic rule_finish();
    logic [31:0] played;
    int          mismatch;
    string       label;
    label = rule_label;
    rule_judge(1);
    fetch_watch = 0;
    u_read.keep_taken = 0;
    if (rule_breaks > RULE_REPORTS) fail($sformatf("%s: %0d more fetched frames broke the rule", label,
                                                   rule_breaks - RULE_REPORTS));
    mismatch = -1;
    foreach (panel_starts[k]) if (mismatch < 0 && k < fetched.size() && panel_starts[k] != fetched[k].address) mismatch = k;
    if (mismatch >= 0)
      fail($sformatf("%s: frame %0d on the panel starts with the first entry at %h, but fetch %0d started at %h", label,
                     mismatch, panel_starts[mismatch], mismatch, fetched[mismatch].address));
    else if (panel_starts.size() != fetched.size())
      fail($sformatf("%s: %0d frames fetched, but %0d of them started on the panel", label, fetched.size(),
                     panel_starts.size()));
    reg_read(REG_REPLAY_PLAYED, played);
    if (played != 32'(fetched.size()))
      fail($sformatf("%s: REPLAY_PLAYED %0d, but %0d frames were fetched", label, played, fetched.size()));
    step($sformatf("%s: %0d frames fetched and started on the panel in order, REPLAY_PLAYED %0d, %0d broke the rule",
                   label, fetched.size(), played, rule_breaks));
  endtask

  // Lower REPLAY_FRAMES from 6 to 1, 2 and 3 while recorded frame 4 is fetched, one session each. The next
  // frame must be frame 0 and every later one must lie below the new count.
  task automatic rule_frames_lowered();
    int lowered [3] = '{1, 2, 3};
    int first;
    foreach (lowered[i]) begin
      string label;
      label = $sformatf("frames_lowered 6 to %0d", lowered[i]);
      rule_frames_write(6);
      wait_mid_frame();
      first = fetched.size();
      session_starts.push_back(first);
      set_control(0, 0, 1);
      wait_frames(5);
      step($sformatf("%s: frames %s fetched, REPLAY_FRAMES written %0d", label, fetched_numbers(first, fetched.size()),
                     lowered[i]));
      rule_frames_write(lowered[i]);
      wait_frames(4);
      set_control(0, 0, 0);
      wait_frames(2);
      step($sformatf("%s: session fetched frames %s", label, fetched_numbers(first, fetched.size())));
    end
  endtask

  // Write a replay setting to be accepted the given number of core cycles before the first request of the next
  // frame, placed one live frame after the first request of the latest frame. Give the index of that frame, the
  // distance reached on the port, and how much later than placed the request came.
  task automatic race_write(input int kind, input logic [31:0] value, input int distance, output int raced,
                            output int reached, output int late, output bit ok);
    longint placed;
    int     count;

    // Pass over one frame where the distance would fall on the wrong parity. The AXI master's clock rises only
    // on every second core edge, and a trial that spans a whole number of 3-frame cycles keeps the parity.
    ok = 1;
    for (int skip = 0; skip < 2 && ok; skip++) begin
      placed = fetched[$].offered
               + longint'(real'(u_phy.line_length * u_phy.frame_lines) * pixel_period_ns / core_period_ns + 0.5);
      if ((placed - distance) % 2 == longint'(u_axi.phase_select) || skip == 1) break;
      wait_fetched(fetched.size() + 1, ok);
    end
    count = fetched.size();
    raced = count;
    do begin
      @(posedge clk_core);
      #0.1;
    end while (core_edge < placed - distance - 2);
    rule_write(kind, value);
    if (ok) wait_fetched(count + 1, ok);
    reached = ok ? int'(fetched[count].offered - rule_changes[$].accepted) : -1;
    late = ok ? int'(fetched[count].offered - placed) : 0;
  endtask

  // Raise REPLAY_FRAMES from 1 to 3 with the write accepted 0 to 20 core cycles before the first request of a
  // frame. The frame may read either count, but its address must match its number, and the numbering must go
  // on from it. Then race REPLAY_BASE, REPLAY_STRIDE and REPLAY_ENTRIES the same way.
  task automatic rule_frames_race();
    localparam int TRIALS = 60;
    int          attempts [RACE_REACH + 1];
    int          held [RACE_REACH + 1];
    int          bias [RACE_REACH + 1];
    bit          covered [RACE_REACH + 1];
    logic [31:0] other [4];
    string       names [4];
    string       missing;
    string       reached_list;
    int          missed;
    int          target;
    int          reached;
    int          late;
    int          count;
    int          raced;
    int          trials;
    bit          ok;

    // The panel model takes its frame number at the sample, before the raced count is known, so the panel is
    // judged here by the order in which it starts the fetched frames
    u_board.checking = 0;
    wait_mid_frame();
    session_starts.push_back(0);
    set_control(0, 0, 1);
    step("frames_race: REPLAY_FRAMES 1, 30-entry frames in live frames of 100 pixel clocks");
    wait_fetched(3, ok);
    step($sformatf("frames_race: frames %s fetched", fetched_numbers(0, fetched.size())));

    // Race the raising write until every distance has been reached on the port
    count = 1;
    missed = RACE_REACH + 1;
    foreach (attempts[d]) begin
      attempts[d] = 0;
      held[d] = 0;
      bias[d] = 0;
      covered[d] = 0;
    end
    for (trials = 0; ok && trials < TRIALS && missed > 0; trials++) begin
      target = -1;
      foreach (covered[d]) if (!covered[d] && (target < 0 || attempts[d] < attempts[target])) target = d;
      attempts[target]++;

      // Return the count to 1 in the middle of a frame 0 that read count 3
      if (count == 3) begin
        while (core_edge < fetched[$].offered + 40) @(posedge clk_core);
        rule_frames_write(1);
      end
      u_board.replay_frames = 3;
      u_read.replay_frames = 3;
      race_write(RULE_FRAMES, 3, target + bias[target], raced, reached, late, ok);
      count = 3;
      if (!ok) break;
      if (late >= 2) held[target]++;

      // Aim the next trial at this distance off by the error seen. The first request can fall one core edge from
      // where it was placed, and the trials repeat the same phase of the live frame.
      if (reached >= 0 && reached != target && bias[target] + target - reached >= -3
          && bias[target] + target - reached <= 3)
        bias[target] += target - reached;
      if (reached >= 0 && reached <= RACE_REACH && !covered[reached]) begin
        covered[reached] = 1;
        missed--;
      end

      // Run on to the next frame 0
      for (int j = 0; j < 6 && ok && (fetched.size() == raced + 1 || fetched[$].number != 0); j++) begin
        wait_fetched(fetched.size() + 1, ok);
      end
      step($sformatf("frames_race: REPLAY_FRAMES 3 accepted %0d core cycles before the first request, frames %s",
                     reached, fetched_numbers(raced - 1, fetched.size())));
    end
    missing = "";
    foreach (covered[d]) begin
      if (!covered[d] && held[d] < attempts[d]) missing = {missing, $sformatf(" %0d", d)};
      else if (!covered[d]) step($sformatf("frames_race: distance %0d never reached, the request was held each time", d));
    end
    if (missing != "")
      fail($sformatf("frames_race: no write reached distances%s in %0d trials", missing, trials));
    else
      step($sformatf("frames_race: %0d trials covered distances 0 to %0d", trials, RACE_REACH));

    // Race each of the other settings once at every distance, with the order check of the read link off
    u_read.order_check = 0;
    other[RULE_BASE] = 32'h0768_0000;
    other[RULE_STRIDE] = 32'h0000_1400;
    other[RULE_ENTRIES] = 24;
    names[RULE_BASE] = "REPLAY_BASE";
    names[RULE_STRIDE] = "REPLAY_STRIDE";
    names[RULE_ENTRIES] = "REPLAY_ENTRIES";
    for (int kind = RULE_BASE; kind <= RULE_ENTRIES && ok; kind++) begin
      reached_list = "";
      for (int d = 0; d <= RACE_REACH && ok; d++) begin
        race_write(kind, (d % 2 == 0) ? other[kind] : rule_initial[kind], d, raced, reached, late, ok);
        reached_list = {reached_list, $sformatf(" %0d", reached)};
      end
      step($sformatf("frames_race: %s raced at distances%s", names[kind], reached_list));
    end

    wait_mid_frame();
    set_control(0, 0, 0);
    wait_frames(3);
    u_read.order_check = 1;
  endtask

  // Let sixteen frames wait behind a stalled read link, select live for two VSYNCs and replay again while the
  // samples are refused. Once the link runs, the first sample taken starts a session at recorded frame 0.
  task automatic rule_refused_restart();
    localparam int HELD = 16;
    logic [31:0] played;
    int          waits;
    bit          ok;
    u_board.checking = 0;

    // Fill the sixteen places with the read link stalled
    u_read.stalled = 1;
    wait_mid_frame();
    session_starts.push_back(0);
    set_control(0, 0, 1);
    step("refused_restart: REPLAY_FRAMES 24, read link stalled, replay selected for 18 VSYNCs");
    wait_frames(HELD + 2);
    reg_read(REG_REPLAY_PLAYED, played);
    step($sformatf("refused_restart: REPLAY_PLAYED %0d, live selected for two VSYNCs", played));
    if (played != HELD) fail($sformatf("refused_restart: REPLAY_PLAYED %0d with the read link stalled, expected %0d",
                                       played, HELD));

    // Two live samples, then replay samples that find sixteen waiting
    set_control(0, 0, 0);
    wait_frames(2);
    set_control(0, 0, 1);
    wait_frames(2);
    reg_read(REG_REPLAY_PLAYED, played);
    if (played != HELD) fail($sformatf("refused_restart: REPLAY_PLAYED %0d after replay samples with %0d waiting",
                                       played, HELD));
    session_starts.push_back(HELD);

    // Let the waiting frames in, then the next session's frames
    u_read.stalled = 0;
    step("refused_restart: read link running");
    for (waits = 0; waits < 20 && fetched.size() < HELD + 4; waits++) wait_mid_frame();
    wait_fetched(HELD + 4, ok);
    set_control(0, 0, 0);
    wait_frames(4);
    step($sformatf("refused_restart: fetched frames %s, then %s", fetched_numbers(0, HELD),
                   fetched_numbers(HELD, fetched.size())));
  endtask

  // Run one numbering case from reset on its own recording and live frame size. The fetch record starts
  // after training, so that no case inherits frames or writes from another.
  task automatic rule_case(input string name, input bit fresh);
    logic [31:0] base;
    int          frames;
    int          entries;
    int          line;
    int          budget;
    case (name)
      "frames_lowered": begin
        base = 32'h0740_0000;
        frames = 6;
        entries = 150;
        line = 40;
        budget = 45;
      end
      "frames_race": begin
        base = 32'h0760_0000;
        frames = 1;
        entries = 30;
        line = 20;
        budget = 320;
      end
      default: begin
        base = 32'h0780_0000;
        frames = 24;
        entries = 30;
        line = 20;
        budget = 60;
      end
    endcase
    watchdog_us = $realtime / 1000.0 + 100.0 + real'(budget * line * 5) * pixel_period_ns / 1000.0;
    if (!fresh) both_reset(320.0);
    u_read.stalled = 0;
    u_read.ready_percent = 100;
    u_read.order_check = 1;
    program_replay(base, 32'h0000_1000, frames, entries);
    set_offset(0);
    train(16, $sformatf("%s: training", name));
    start_video(line, 5);
    rule_label = name;
    rule_start(frames, base, 32'h0000_1000, entries);

    case (name)
      "frames_lowered": rule_frames_lowered();
      "frames_race":    rule_frames_race();
      default:          rule_refused_restart();
    endcase
    rule_finish();
    if (name == "frames_lowered") check_replay_done(name);
  endtask

  // Run each case that +case lists, from reset unless the run has just started
  task automatic run_review_cases(input string text, input bit fresh);
    string names [$];
    split_list(text, names);
    if (names.size() == 0) fail("+case lists no case");
    foreach (names[i]) begin
      bit first;
      first = fresh && i == 0;
      step($sformatf("case %s", names[i]));
      case (names[i])
        "offset_frame": review_offset_frame(first);
        "two_due":      review_two_due(first);
        "third_vsync":  review_third_vsync(first);
        "slips_reset":  review_slips_reset(first);
        "underruns_reset": review_underruns_reset(first);
        "underrun_after_reset": review_underrun_after_reset(first);
        "three_due":    review_three_due(first);
        "frames_lowered", "frames_race", "refused_restart": rule_case(names[i], first);
        default:        fail($sformatf("unknown case %s", names[i]));
      endcase
    end
  endtask

  task automatic run_release_review();
    string text;
    text = "offset_frame,two_due,third_vsync,slips_reset";
    void'($value$plusargs("case=%s", text));
    bring_up();
    run_review_cases(text, 1);
  endtask

  //------------------------------------------------------------------
  // Registers
  //------------------------------------------------------------------

  typedef struct {
    logic [11:0] address;
    string       name;
    logic [31:0] mask;
  } register_t;

  // Write a register with the address, data and response channels offset in time
  task automatic ordered_write(input logic [11:0] address, input logic [31:0] data, input int address_delay,
                               input int data_delay, input int response_delay);
    logic [1:0] response;
    axi_claim();
    u_axi.write(address, data, 4'hF, response, address_delay, data_delay, response_delay);
    axi_release();
    if (response !== OKAY) fail($sformatf("ordered write to %h answered %b", address, response));
  endtask

  // Offer a read and a write of one register in the same AXI cycle
  task automatic meeting_access(input logic [11:0] address, input logic [31:0] old_value, input logic [31:0] new_value,
                                input logic [31:0] mask, input string name);
    logic [31:0] data;
    logic [1:0]  read_response;
    logic [1:0]  write_response;
    axi_claim();
    fork
      u_axi.write(address, new_value, 4'hF, write_response);
      u_axi.read(address, data, read_response);
    join
    axi_release();
    if (read_response !== OKAY || write_response !== OKAY)
      fail($sformatf("%s: read and write in one cycle answered %b and %b", name, read_response, write_response));
    if ((data & mask) !== (old_value & mask))
      fail($sformatf("%s: read meeting a write returned %h, expected the old value %h", name, data, old_value & mask));
    reg_check(address, new_value & mask, $sformatf("%s after the meeting write", name));
  endtask

  // Read right after a core reset ends and check that nothing was taken early
  task automatic first_access_after_core_reset(input string label);
    logic [31:0] value;
    logic [1:0]  response;
    axi_claim();
    u_axi.read(REG_ID, value, response);
    axi_release();
    if (response !== OKAY || value !== ID_VALUE)
      fail($sformatf("%s: ID read in the first AXI cycle after the reset gave %h, %b", label, value, response));
    if (u_axi.last_address_edge <= core_release_edge + 2)
      fail($sformatf("%s: read address taken on core edge %0d, before the synchronized reset ended (release at %0d)",
                     label, u_axi.last_address_edge, core_release_edge));
  endtask

  task automatic run_registers();
    register_t   writable [10];
    register_t   readonly [11];
    logic [11:0] unmapped [12] = '{12'h01C, 12'h03C, 12'h05C, 12'h060, 12'h07C, 12'h080, 12'h0FC, 12'h100,
                                   12'h204, 12'h404, 12'h804, 12'hFFC};
    logic [31:0] value;
    logic [31:0] pattern;
    logic [31:0] status;
    logic [1:0]  response;
    bench_random rng;
    watchdog_us = 300.0;
    rng = new(64'(seed) + 64'h5245_4700);
    writable = '{'{REG_CONTROL, "CONTROL", 32'h0000_0007},
                 '{REG_TRAIN, "TRAIN", 32'h0000_00FF},
                 '{REG_REPLAY_OFFSET, "REPLAY_OFFSET", 32'h00FF_FFFF},
                 '{REG_CAPTURE_BASE, "CAPTURE_BASE", 32'hFFFF_FFF8},
                 '{REG_CAPTURE_STRIDE, "CAPTURE_STRIDE", 32'hFFFF_FFF8},
                 '{REG_CAPTURE_SLOTS, "CAPTURE_SLOTS", 32'h0000_03FF},
                 '{REG_REPLAY_BASE, "REPLAY_BASE", 32'hFFFF_FFF8},
                 '{REG_REPLAY_STRIDE, "REPLAY_STRIDE", 32'hFFFF_FFF8},
                 '{REG_REPLAY_FRAMES, "REPLAY_FRAMES", 32'h0000_03FF},
                 '{REG_REPLAY_ENTRIES, "REPLAY_ENTRIES", 32'h00FF_FFFF}};
    readonly = '{'{REG_ID, "ID", ID_VALUE},
                 '{REG_STATUS, "STATUS", 32'h0000_0003},
                 '{REG_DESKEW_LINK0, "DESKEW_LINK0", 0},
                 '{REG_DESKEW_LINK1, "DESKEW_LINK1", 0},
                 '{REG_CAPTURE_FRAMES, "CAPTURE_FRAMES", 0},
                 '{REG_CAPTURE_LINES, "CAPTURE_LINES", 0},
                 '{REG_CAPTURE_INCOMPLETE, "CAPTURE_INCOMPLETE", 0},
                 '{REG_CAPTURE_LAST, "CAPTURE_LAST_INCOMPLETE", 0},
                 '{REG_REPLAY_UNDERRUNS, "REPLAY_UNDERRUNS", 0},
                 '{REG_REPLAY_PLAYED, "REPLAY_PLAYED", 0},
                 '{REG_REPLAY_SLIPS, "REPLAY_SLIPS", 0}};
    bring_up();

    // Reset values; the read-only ones keep theirs under writes of their complement
    foreach (writable[i])
      reg_check(writable[i].address, (writable[i].address == REG_TRAIN) ? 32'd64 : 32'd0,
                $sformatf("%s after reset", writable[i].name));
    foreach (readonly[i]) begin
      reg_check(readonly[i].address, readonly[i].mask, $sformatf("%s after reset", readonly[i].name));
      reg_write(readonly[i].address, ~readonly[i].mask);
      reg_check(readonly[i].address, readonly[i].mask, $sformatf("%s after a write", readonly[i].name));
    end
    step("reset values checked; read-only registers ignore writes");

    // Every writable field, with reserved bits reading 0
    foreach (writable[i]) begin
      pattern = (writable[i].address == REG_TRAIN) ? 32'h7FFF_FFFF : 32'hFFFF_FFFF;
      reg_write(writable[i].address, pattern);
      reg_check(writable[i].address, pattern & writable[i].mask, $sformatf("%s all ones", writable[i].name));
      pattern = rng.next32();
      if (writable[i].address == REG_TRAIN) pattern[31] = 1'b0;
      reg_write(writable[i].address, pattern);
      reg_check(writable[i].address, pattern & writable[i].mask, $sformatf("%s random", writable[i].name));
      reg_write(writable[i].address, 0);
      reg_check(writable[i].address, 0, $sformatf("%s zero", writable[i].name));
    end
    step("read-write fields and reserved bits checked");

    // Byte strobes over a random value and its complement, each byte written with its inverse, so that
    // every bit must both hold and flip at 0 and at 1
    foreach (writable[i]) begin
      logic [31:0] background;
      logic [31:0] expected;
      background = rng.next32();
      for (int pass = 0; pass < 2; pass++) begin
        if (pass == 1) background = ~background;
        if (writable[i].address == REG_TRAIN) background[31] = 1'b0;
        reg_write(writable[i].address, background);
        expected = background;
        for (int lane = 0; lane < 4; lane++) begin
          pattern = ~background;
          if (writable[i].address == REG_TRAIN) pattern[31] = 1'b0;
          reg_write(writable[i].address, pattern, 4'(1 << lane));
          expected[lane*8 +: 8] = pattern[lane*8 +: 8];
          reg_check(writable[i].address, expected & writable[i].mask,
                    $sformatf("%s after strobe %b", writable[i].name, 4'(1 << lane)));
        end
      end
      reg_write(writable[i].address, 0, 4'b0000);
      reg_check(writable[i].address, expected & writable[i].mask, $sformatf("%s after strobe 0000", writable[i].name));
      reg_write(writable[i].address, 0);
    end
    step("byte strobes checked");

    // Addresses with no register
    reg_write(REG_REPLAY_OFFSET, 32'h0012_3456);
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], value, SLVERR);
      if (value !== 0) fail($sformatf("read of unmapped %h returned %h", unmapped[i], value));
      reg_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
    end
    reg_check(REG_REPLAY_OFFSET, 32'h0012_3456, "REPLAY_OFFSET after writes to unmapped addresses");
    reg_check(REG_CONTROL, 0, "CONTROL after writes to unmapped addresses");
    reg_check(REG_CAPTURE_BASE, 0, "CAPTURE_BASE after writes to unmapped addresses");
    step("SLVERR and zero data at unmapped addresses");

    // Address and data in either order, and late ready on B and R
    ordered_write(REG_CAPTURE_STRIDE, 32'h0000_1238, 4, 0, 0);
    reg_check(REG_CAPTURE_STRIDE, 32'h0000_1238, "CAPTURE_STRIDE, data before address");
    ordered_write(REG_CAPTURE_STRIDE, 32'h0000_4560, 0, 5, 0);
    reg_check(REG_CAPTURE_STRIDE, 32'h0000_4560, "CAPTURE_STRIDE, address before data");
    ordered_write(REG_CAPTURE_STRIDE, 32'h0000_7778, 2, 2, 6);
    reg_check(REG_CAPTURE_STRIDE, 32'h0000_7778, "CAPTURE_STRIDE, late response ready");
    axi_claim();
    u_axi.read(REG_CAPTURE_STRIDE, value, response, 5);
    axi_release();
    if (value !== 32'h0000_7778 || response !== OKAY)
      fail($sformatf("read with late rready returned %h, %b", value, response));
    step("write channels in either order and late ready checked");

    // A read and a write of one register in one cycle
    meeting_access(REG_CAPTURE_BASE, 0, 32'hCAFE_0A08, 32'hFFFF_FFF8, "CAPTURE_BASE");
    meeting_access(REG_REPLAY_ENTRIES, 0, 32'h0000_0321, 32'h00FF_FFFF, "REPLAY_ENTRIES");
    meeting_access(REG_REPLAY_OFFSET, 32'h0012_3456, 32'h0000_0077, 32'h00FF_FFFF, "REPLAY_OFFSET");
    step("reads meeting writes return the old value");

    // Core resets, each moving the AXI clock to the other phase
    for (int p = 0; p < 4; p++) begin
      reg_write(REG_REPLAY_BASE, 32'h1234_5678 + 32'(p) * 8);
      wait_cores(p);
      core_reset(320.0, 1);
      first_access_after_core_reset($sformatf("core reset %0d", p));
      reg_check(REG_REPLAY_BASE, 0, "REPLAY_BASE after a core reset");
      reg_check(REG_TRAIN, 64, "TRAIN after a core reset");
      reg_write(REG_CAPTURE_SLOTS, 32'h0000_0155 + 32'(p));
      reg_check(REG_CAPTURE_SLOTS, 32'h0000_0155 + 32'(p), "CAPTURE_SLOTS after a core reset");
      meeting_access(REG_REPLAY_FRAMES, 0, 32'h0000_0203, 32'h3FF, "REPLAY_FRAMES after a core reset");
      step($sformatf("core reset %0d: the AXI clock now rises on %s core edges", p,
                     u_axi.phase_select ? "odd" : "even"));
    end

    // A write in the first AXI cycle after a core reset
    core_reset(320.0, 1);
    reg_write(REG_REPLAY_STRIDE, 32'h0000_0AB8);
    if (u_axi.last_address_edge <= core_release_edge + 2)
      fail("write address taken before the synchronized core reset ended");
    reg_check(REG_REPLAY_STRIDE, 32'h0000_0AB8, "REPLAY_STRIDE written in the first cycle after a reset");
    step("write in the first AXI cycle after a core reset taken");

    // TRAIN.START reads 0 and starts training; a burst then ends it
    reg_write(REG_TRAIN, 32'h8000_0020);
    reg_check(REG_TRAIN, 32'h0000_0020, "TRAIN with START written");
    reg_read(REG_STATUS, status);
    if (!status[STATUS_TRAINING]) fail($sformatf("STATUS %h after TRAIN.START", status));
    wait_pixels(8);
    u_phy.kind = KIND_PRBS;
    wait_pixels(8 + 24 + 32 + 4 + 24);
    u_phy.kind = KIND_NOISE;
    for (int i = 0; i < 60; i++) begin
      reg_read(REG_STATUS, status);
      if (!status[STATUS_TRAINING]) break;
    end
    if (status !== 32'h0000_0007) fail($sformatf("STATUS %h after training, expected 00000007", status));
    reg_check(REG_DESKEW_LINK0, expected_deskew(0), "DESKEW_LINK0", 32'h1F1F_1F1F);
    reg_check(REG_DESKEW_LINK1, expected_deskew(1), "DESKEW_LINK1", 32'h1F1F_1F1F);
    step("TRAIN.START reads 0, training ends and locks");
  endtask

  //------------------------------------------------------------------
  // Pass-through buses and link stalls
  //------------------------------------------------------------------

  // Stall both links at each core edge of a burst, counted from its first transfer. Each trial holds both
  // links through two VSYNCs, so that the requests of two frames follow each other in one burst and the
  // drain burst carries the captured part of two frames, and then stalls each link at one offset and at
  // every period after it.
  task automatic stall_sweep(input int period);
    for (int offset = 1; offset <= period; offset++) begin
      int cycles;
      cycles = 1 + offset % 2;

      // Hold both links once the last bursts are done and before the next VSYNC event
      wait_position(u_phy.frame_lines - 2, 0);
      u_read.stalled = 1;
      u_write.stalled = 1;

      // Release them once the second frame has been taken
      wait_position(0, 0);
      wait_position(0, 0);
      wait_position(2, 0);
      u_read.arm_stall(offset, cycles, period);
      u_write.arm_stall(offset, cycles, period);
      u_read.stalled = 0;
      u_write.stalled = 0;
      if (offset % 6 == 0)
        step($sformatf("stall sweep at offset %0d: %0d read and %0d write cycles stalled with a transfer waiting",
                       offset, u_read.window_waits, u_write.window_waits));
    end
  endtask

  task automatic run_links();
    watchdog_us = 400.0;
    bring_up();
    u_write.ready_percent = 93;
    u_read.ready_percent = 90;
    u_read.response_percent = 90;
    u_read.latency = 3;
    u_read.latency_spread = 12;
    program_capture(32'h0400_0000, 32'h0000_2000, 2);
    program_replay(32'h0500_0000, 32'h0000_1000, 2, 300);
    set_offset(9);
    train(16, "training");
    start_video(48, 12);
    wait_mid_frame();
    set_control(1, 0, 1);
    step("capture and replay with random gaps on both links");
    wait_frames(2);

    // Hold each link stalled for a while
    u_write.stalled = 1;
    wait_cores(300);
    u_write.stalled = 0;
    step("write link held for 300 cycles");
    wait_mid_frame();
    u_read.stalled = 1;
    wait_cores(100);
    u_read.stalled = 0;
    step("read link held for 100 cycles");
    wait_frames(3);
    set_control(1, 0, 0);
    wait_frames(1);
    set_control(0, 0, 0);
    wait_frames(3);
    check_capture_done("links");
    check_replay_done("links");

    // One session of 34 short frames with a stride of ones, so that the frame address sum carries
    // through every level for frame indexes up to 33
    program_replay(32'h1357_9BD8, 32'h0007_FFF8, 40, 6);
    set_offset(2);
    wait_mid_frame();
    start_video(24, 6);
    wait_frames(2);
    set_control(0, 0, 1);
    step("34 frames of 6 entries, REPLAY_STRIDE 0007FFF8");
    wait_frames(34);
    set_control(0, 0, 0);
    wait_frames(3);
    check_replay_done("long session");

    // Stall sweep over bursts of two frames of 20 entries each way. A stride of 20 entries cuts every
    // captured frame short, so that each drain burst ends before the next hold.
    u_read.ready_percent = 100;
    u_read.response_percent = 100;
    u_read.latency_spread = 0;
    u_write.ready_percent = 100;
    wait_mid_frame();
    program_capture(32'h0440_0000, 32'h0000_00A0, 3);
    program_replay(32'h0540_0000, 32'h0000_0400, 5, 20);
    set_offset(90);
    wait_mid_frame();
    set_control(1, 0, 1);
    step("stall sweep: capture of 20 entries a frame and replay of 20-entry frames at offset 90");
    stall_sweep(24);
    wait_mid_frame();
    set_control(1, 0, 0);
    wait_frames(2);
    set_control(0, 0, 0);
    wait_frames(3);
    check_capture_done("stall sweep");
    check_replay_done("stall sweep");
    if (u_read.window_waits == 0) fail("no read request waited in a stall window");
    if (u_write.window_waits == 0) fail("no write beat waited in a stall window");
    step($sformatf("pass-through buses checked on %0d cycles", pass_checked));
  endtask

  //------------------------------------------------------------------
  // Capture overflow and replay underrun
  //------------------------------------------------------------------

  task automatic run_overflow();
    int cut_before;
    watchdog_us = 500.0;
    bring_up();
    program_capture(32'h0600_0000, 32'h0000_2000, 3);
    train(16, "training");
    start_video(48, 12);

    // Stall the write link until the capture ring fills
    wait_mid_frame();
    set_control(1, 0, 0);
    wait_position(2, 0);
    wait_position(2, 0);
    u_write.stalled = 1;
    step("write link stalled for 1100 pixel clocks");
    wait_pixels(1100);
    u_write.stalled = 0;
    wait_frames(3);
    set_control(0, 0, 0);
    wait_frames(2);
    check_capture_done("overflow");
    if (u_board.incomplete_seen == 0) fail("the stalled write link cut no frame short");

    // Frames longer than the stride
    cut_before = u_board.incomplete_seen;
    program_capture(32'h0680_0000, 32'h0000_0FA0, 2);
    wait_mid_frame();
    set_control(1, 0, 0);
    step("stride of 500 entries for frames of 576");
    wait_frames(2);
    set_control(0, 0, 0);
    wait_frames(2);
    check_capture_done("stride");
    if (u_board.incomplete_seen < cut_before + 2) fail("frames longer than the stride were not counted as cut short");

    // Starve the read link across a release
    program_replay(32'h0700_0000, 32'h0000_1000, 2, 400);
    set_offset(6);
    u_board.underrun_allowed = 1;
    wait_mid_frame();
    set_control(0, 0, 1);
    u_read.stalled = 1;
    step("read link starved while the first replayed frame is due");
    wait_mid_frame();
    wait_position(2, 0);
    u_read.stalled = 0;
    wait_mid_frame();
    set_control(0, 0, 0);
    wait_frames(3);
    check_replay_done("underrun");
    if (u_board.underruns_seen == 0) fail("the starved read link caused no underrun");
  endtask

  //------------------------------------------------------------------
  // Each reset alone in mid-traffic
  //------------------------------------------------------------------

  task automatic run_reset_alone();
    int          shown;
    logic [31:0] status;
    logic [31:0] value;
    logic [1:0]  response;
    watchdog_us = 900.0;
    bring_up();
    u_read.latency = 24;
    program_capture(32'h0800_0000, 32'h0000_4000, 4);
    program_replay(32'h0900_0000, 32'h0000_4000, 2, 1150);
    set_offset(20);
    train(16, "training");
    start_video(64, 20);

    // JEIDA on both sides, then one replayed frame longer than the ring
    wait_mid_frame();
    set_control(1, 1, 0);
    stream_mapping(1);
    wait_mid_frame();
    set_control(1, 1, 1);
    wait_mid_frame();
    set_control(1, 1, 0);
    step("JEIDA set; one replayed frame of 1150 entries follows");
    wait_position(0, 0);
    wait_position(1, 16);
    u_write.stalled = 1;
    wait_cores(40);
    if (u_read.owed.size() == 0) fail("no read request was outstanding before the core reset");
    if (mem_wr_valid !== 1'b1) fail("no write beat was pending before the core reset");
    step($sformatf("core reset with %0d reads outstanding and a write beat pending", u_read.owed.size()));
    core_reset(400.0);

    // Access in the first AXI cycle, then the registers at their reset values
    axi_claim();
    u_axi.read(REG_CONTROL, value, response);
    axi_release();
    if (response !== OKAY || value !== 0)
      fail($sformatf("CONTROL read in the first AXI cycle after the core reset gave %h, %b", value, response));
    if (u_axi.last_address_edge <= core_release_edge + 2) fail("read taken before the synchronized core reset ended");
    u_write.stalled = 0;
    reg_check(REG_REPLAY_OFFSET, 0, "REPLAY_OFFSET after the core reset");
    reg_check(REG_CAPTURE_FRAMES, 0, "CAPTURE_FRAMES after the core reset");
    reg_read(REG_STATUS, status);
    if (!status[STATUS_LOCKED]) fail($sformatf("STATUS %h: the core reset disturbed the deskew lock", status));
    step("registers back at reset values; the live path kept running");

    // Capture and replay again: the pixel domain now decodes VESA with offset 0
    program_capture(32'h0A00_0000, 32'h0000_4000, 4);
    program_replay(32'h0B00_0000, 32'h0000_4000, 2, 1150);
    wait_mid_frame();
    set_control(1, 0, 0);
    wait_mid_frame();
    set_control(1, 0, 1);
    wait_mid_frame();
    set_control(1, 0, 0);
    wait_frames(2);
    set_control(0, 0, 0);
    wait_frames(2);
    check_capture_done("core reset");
    check_replay_done("core reset");

    // Reset the pixel domain in the middle of a frame with replay and JEIDA set
    program_replay(32'h0B00_0000, 32'h0000_4000, 2, 600);
    wait_mid_frame();
    set_control(1, 1, 0);
    set_offset(33);
    wait_mid_frame();
    set_control(1, 1, 1);
    wait_mid_frame();
    set_control(1, 1, 0);
    wait_position(0, 0);
    wait_position(13, 0);
    set_control(1, 1, 1);
    wait_pixels(6);
    step("pixel reset in the middle of a frame, with JEIDA, REPLAY_SELECT and offset 33 set");
    fork
      pixel_reset(1000.0);
      begin
        #500.0;
        reg_read(REG_STATUS, status);
        if (!status[STATUS_IN_RESET])
          fail($sformatf("STATUS %h during the pixel reset, expected PIXEL_IN_RESET", status));
      end
    join
    reg_read(REG_STATUS, status);
    wait_pixels(24);
    reg_read(REG_STATUS, status);
    if (!status[STATUS_FRAMER0] || !status[STATUS_FRAMER1] || status[STATUS_LOCKED] || status[STATUS_IN_RESET])
      fail($sformatf("STATUS %h after the pixel reset, expected framers locked and deskew unlocked", status));
    reg_check(REG_DESKEW_LINK0, 0, "DESKEW_LINK0 after the pixel reset", 32'h1F1F_1F1F);
    reg_check(REG_CONTROL, 32'h7, "CONTROL after the pixel reset");
    shown = u_board.replay_shown;
    train(16, "training after the pixel reset");
    start_video(64, 20);
    step("live frame, then a replayed frame in JEIDA with offset 33");
    wait_frames(2);
    set_control(1, 1, 0);
    wait_frames(2);
    set_control(0, 1, 0);
    wait_frames(2);
    if (u_board.replay_shown < shown + 2) fail("fewer than two frames were replayed after the pixel reset");
    check_capture_done("pixel reset");
    check_replay_done("pixel reset");

    // Reset the pixel domain 40 pixel clocks after a VSYNC that takes a replay sample, while the
    // read link, at a latency of 120 core cycles, still owes every response of the frame's fetch
    u_read.latency = 120;
    wait_mid_frame();
    set_control(0, 1, 1);
    wait_position(0, 0);
    wait_position(0, u_phy.line_length / 2);
    wait_pixels(40);
    step($sformatf("pixel reset with %0d read responses owed", u_read.owed.size()));
    if (u_read.owed.size() == 0) fail("no read response was owed at the pixel reset");
    pixel_reset(320.0);
    u_read.end_session();
    shown = u_board.replay_shown;
    train(16, "training after the pixel reset with responses owed");
    start_video(64, 20);
    wait_frames(3);
    set_control(0, 1, 0);
    wait_frames(3);
    if (u_board.replay_shown < shown + 2) fail("fewer than two frames were replayed after the pixel reset");
    check_replay_done("pixel reset with responses owed");
  endtask

  //------------------------------------------------------------------
  // Resets of minimum length swept over the cycles of FIFO transfers
  //------------------------------------------------------------------

  task automatic sweep_setup(input bit train_first);
    program_capture(32'h0C00_0000, 32'h0000_1000, 4);
    program_replay(32'h0D00_0000, 32'h0000_1000, 3, 200);
    set_offset(7);
    if (train_first) begin
      train(8, "training");
      start_video(40, 8);
    end
    wait_mid_frame();
    set_control(1, 0, 0);
  endtask

  task automatic run_reset_sweep();
    string kinds;
    int    count;
    kinds = "core";
    count = 10;
    void'($value$plusargs("kinds=%s", kinds));
    void'($value$plusargs("positions=%d", count));
    watchdog_us = 2500.0;
    read_lags();
    set_skew(default_lags, 1, 4);
    u_phy.kind = KIND_NOISE;
    power_up(320.0);
    wait_pixels(16);
    reg_check(REG_ID, ID_VALUE, "ID after the power-up reset of 320 ns");
    sweep_setup(1);
    for (int kind = 0; kind < 3; kind++) begin
      string name;
      name = (kind == 0) ? "core" : (kind == 1) ? "pixel" : "both";
      if (!((kind == 0 && kinds == "core") || (kind != 0 && kinds != "core"))) continue;
      for (int i = 0; i < count; i++) begin
        real delay;

        // One replayed frame, reset while it streams through the replay FIFO
        wait_mid_frame();
        set_control(1, 0, 1);
        wait_mid_frame();
        set_control(1, 0, 0);
        wait_position(0, 0);
        wait_position(2, 0);
        delay = real'(i) * core_period_ns;
        #(delay);
        step($sformatf("%s reset of 320 ns, %0d core cycles into the sweep", name, i));
        case (kind)
          0: core_reset(320.0);
          1: pixel_reset(320.0);
          default: both_reset(320.0);
        endcase

        // Recover and check a frame
        if (kind == 0) begin
          sweep_setup(0);
        end else if (kind == 1) begin
          train(8, "retraining");
          start_video(40, 8);
        end else begin
          sweep_setup(1);
        end
        wait_frames(2);
      end
    end
    wait_mid_frame();
    set_control(0, 0, 0);
    wait_frames(3);
    check_capture_done("sweep");
    check_replay_done("sweep");
  endtask

  // Run each test from an initial block of its own. Verilator builds each initial block as one C++ routine, and
  // one routine for the whole bench took too long to compile.
  function automatic bit known_test(string name);
    return name inside {"workload", "training", "capture", "replay", "select", "registers", "links", "overflow",
                        "reset_alone", "reset_sweep", "replay_backlog", "release_review"};
  endfunction

  initial begin
    wait (clocks_ready);
    step($sformatf("core clock %0.3f ns, pixel clock %0.3f ns, seed %0d", core_period_ns, pixel_period_ns, seed));
    if (!known_test(test_name)) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

  initial begin wait (clocks_ready); if (test_name == "workload")       begin #0; run_workload();       finish_run(); end end
  initial begin wait (clocks_ready); if (test_name == "training")       begin #0; run_training();       finish_run(); end end
  initial begin wait (clocks_ready); if (test_name == "capture")        begin #0; run_capture();        finish_run(); end end
  initial begin wait (clocks_ready); if (test_name == "replay")         begin #0; run_replay();         finish_run(); end end
  initial begin wait (clocks_ready); if (test_name == "select")         begin #0; run_select();         finish_run(); end end
  initial begin wait (clocks_ready); if (test_name == "registers")      begin #0; run_registers();      finish_run(); end end
  initial begin wait (clocks_ready); if (test_name == "links")          begin #0; run_links();          finish_run(); end end
  initial begin wait (clocks_ready); if (test_name == "overflow")       begin #0; run_overflow();       finish_run(); end end
  initial begin wait (clocks_ready); if (test_name == "reset_alone")    begin #0; run_reset_alone();    finish_run(); end end
  initial begin wait (clocks_ready); if (test_name == "reset_sweep")    begin #0; run_reset_sweep();    finish_run(); end end
  initial begin wait (clocks_ready); if (test_name == "replay_backlog") begin #0; run_replay_backlog(); finish_run(); end end
  initial begin wait (clocks_ready); if (test_name == "release_review") begin #0; run_release_review(); finish_run(); end end

endmodule
