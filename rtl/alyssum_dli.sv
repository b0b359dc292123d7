// Alyssum-DLI top

module alyssum_dli #(
    parameter int DESKEW_WINDOW = 19
) (
    input  logic         clk_pix,
    input  logic         rst_pix_n,
    input  logic [55:0]  phy_rx_data,
    input  logic [13:0]  phy_rx_clk_lane,
    output logic [55:0]  phy_tx_data,
    output logic [13:0]  phy_tx_clk_lane,
    input  logic         clk_core,
    input  logic         rst_core_n,
    output logic         mem_wr_valid,
    input  logic         mem_wr_ready,
    output logic [31:3]  mem_wr_addr,
    output logic [63:0]  mem_wr_data,
    output logic         mem_rd_req_valid,
    input  logic         mem_rd_req_ready,
    output logic [31:3]  mem_rd_req_addr,
    input  logic         mem_rd_rsp_valid,
    output logic         mem_rd_rsp_ready,
    input  logic [63:0]  mem_rd_rsp_data,
    input  logic         axil_awvalid,
    output logic         axil_awready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0]  axil_awaddr,
    input  logic [2:0]   axil_awprot,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         axil_wvalid,
    output logic         axil_wready,
    input  logic [31:0]  axil_wdata,
    input  logic [3:0]   axil_wstrb,
    output logic         axil_bvalid,
    input  logic         axil_bready,
    output logic [1:0]   axil_bresp,
    input  logic         axil_arvalid,
    output logic         axil_arready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0]  axil_araddr,
    input  logic [2:0]   axil_arprot,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic         axil_rvalid,
    input  logic         axil_rready,
    output logic [31:0]  axil_rdata,
    output logic [1:0]   axil_rresp,
    input  logic         axil_phase,
    input  logic [151:0] pt_req_in,
    output logic [151:0] pt_req_out,
    input  logic [151:0] pt_rsp_in,
    output logic [151:0] pt_rsp_out,
    input  logic         scan_mode,
    input  logic         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]   scan_out
);

    localparam int WINDOW = DESKEW_WINDOW;

    // Resets and clocks
    // Each synchronized reset is also the data of its copy in the other domain
    /* verilator lint_off SYNCASYNCNET */
    logic                  rst_pix_sync_n;
    logic                  rst_core_sync_n;
    /* verilator lint_on SYNCASYNCNET */
    logic                  core_running_at_pix;
    logic                  pix_running_at_core;
    logic                  core_reset_at_pix;
    logic                  pix_reset_at_core;
    logic                  axi_clock_enable;
    logic                  axi_gate_enable;
    logic                  clk_axi;

    // Pixel domain
    logic [27:0]           framed_data_0;
    logic [27:0]           framed_data_1;
    logic [1:0]            framer_locked;
    logic [6:0]            deskewed_word [8];
    logic [6:0]            lane0_middle_word;
    logic [8*WINDOW-1:0]   matched;
    logic                  correlate_run;
    logic                  correlate_clear;
    logic                  correlate_enable;
    logic [6:0]            correlate_reference;
    logic [10:0]           threshold;
    logic [39:0]           lane_delay;
    logic                  deskew_blank;
    logic                  deskew_locked;
    logic                  deskew_training;
    logic                  deskew_failed;
    logic                  deskew_ambiguous;
    logic                  train_start;
    logic                  select_settings_valid;
    logic                  select_replay;
    logic                  decode_jeida;
    logic                  encode_jeida;
    logic                  arriving_vsync;
    logic [53:0]           live_pair;
    logic [53:0]           out_pair;
    logic                  event_valid;
    logic                  event_ready;
    logic                  event_source_ready;
    logic                  event_replay;
    logic [15:0]           event_underruns;
    logic [7:0]            event_slips;
    logic [45:0]           pixel_status;

    // Crossings
    logic                  capture_fifo_pop;
    logic [53:0]           capture_fifo_data;
    logic                  capture_fifo_empty;
    logic                  replay_fifo_push;
    logic [55:0]           replay_fifo_write_data;
    logic                  replay_fifo_full;
    logic                  replay_fifo_pop;
    logic [55:0]           replay_fifo_data;
    logic                  replay_fifo_empty;
    logic                  settings_valid;
    logic                  settings_ready;
    logic [35:0]           settings_data;
    logic                  settings_arrived;
    logic [35:0]           settings_received;
    logic                  event_arrived;
    logic [24:0]           event_received;
    logic                  status_arrived;
    logic [45:0]           status_received;

    // Core and AXI domains
    logic                  capture_enable;
    logic [28:0]           capture_base;
    logic [28:0]           capture_stride;
    logic [9:0]            capture_slots;
    logic                  capture_active;
    logic [31:0]           capture_frames;
    logic [15:0]           capture_lines;
    logic [31:0]           capture_incomplete;
    logic [8:0]            capture_last_incomplete;
    logic [28:0]           replay_base;
    logic [28:0]           replay_stride;
    logic [9:0]            replay_frames;
    logic [23:0]           replay_entries;
    logic                  replay_active;
    logic                  refusal_toggle;
    logic                  select_refusal;
    logic [31:0]           replay_played;
    logic [31:0]           replay_underruns;
    logic [31:0]           replay_slips;

    // Rings
    logic [1:0]            cap_write_enable;
    logic [8:0]            cap_write_address;
    logic [63:0]           cap_write_data;
    logic [1:0]            cap_read_enable;
    logic [8:0]            cap_read_address;
    logic [31:0]           cap_read_data_b0_lo;
    logic [31:0]           cap_read_data_b0_hi;
    logic [31:0]           cap_read_data_b1_lo;
    logic [31:0]           cap_read_data_b1_hi;
    logic [1:0]            rep_write_enable;
    logic [8:0]            rep_write_address;
    logic [63:0]           rep_write_data;
    logic [1:0]            rep_read_enable;
    logic [8:0]            rep_read_address;
    logic [31:0]           rep_read_data_b0_lo;
    logic [31:0]           rep_read_data_b0_hi;
    logic [31:0]           rep_read_data_b1_lo;
    logic [31:0]           rep_read_data_b1_hi;

    // Synchronize each reset in its own domain
    reset_sync u_reset_sync_pix (
        .clk       (clk_pix),
        .rst_n_in  (rst_pix_n),
        .scan_mode (scan_mode),
        .rst_n_out (rst_pix_sync_n)
    );

    reset_sync u_reset_sync_core (
        .clk       (clk_core),
        .rst_n_in  (rst_core_n),
        .scan_mode (scan_mode),
        .rst_n_out (rst_core_sync_n)
    );

    // Copy each synchronized reset into the other domain, reading as in reset until known
    sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_core_reset_to_pix (
        .clk   (clk_pix),
        .rst_n (rst_pix_sync_n),
        .d     (rst_core_sync_n),
        .q     (core_running_at_pix)
    );

    sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_pix_reset_to_core (
        .clk   (clk_core),
        .rst_n (rst_core_sync_n),
        .d     (rst_pix_sync_n),
        .q     (pix_running_at_core)
    );

    assign core_reset_at_pix = ~core_running_at_pix;
    assign pix_reset_at_core = ~pix_running_at_core;

    // Open the AXI clock on the master's edge
    always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
        if (!rst_core_sync_n) begin
            axi_clock_enable <= 1'b0;
        end else begin
            axi_clock_enable <= axil_phase;
        end
    end

    // Keep the gate open while the core is in reset, so that the AXI registers see clock edges during the
    // reset and a simulation from a zero start resets them. It closes on the edge that ends the reset.
    assign axi_gate_enable = axi_clock_enable | ~rst_core_sync_n;

    clock_gate u_axi_clock_gate (
        .clk         (clk_core),
        .enable      (axi_gate_enable),
        .test_enable (scan_en),
        .gated_clk   (clk_axi)
    );

    // Frame both links
    link_framer u_link_framer_0 (
        .clk         (clk_pix),
        .rst_n       (rst_pix_sync_n),
        .rx_clk_lane (phy_rx_clk_lane[6:0]),
        .rx_data     (phy_rx_data[27:0]),
        .framed_data (framed_data_0),
        .locked      (framer_locked[0])
    );

    link_framer u_link_framer_1 (
        .clk         (clk_pix),
        .rst_n       (rst_pix_sync_n),
        .rx_clk_lane (phy_rx_clk_lane[13:7]),
        .rx_data     (phy_rx_data[55:28]),
        .framed_data (framed_data_1),
        .locked      (framer_locked[1])
    );

    // Deskew the eight data lanes, lane 0 also giving its middle word
    /* verilator lint_off PINCONNECTEMPTY */
    lane_deskew #(
        .WINDOW (WINDOW)
    ) u_lane_deskew_0 (
        .clk              (clk_pix),
        .rst_n            (rst_pix_sync_n),
        .scan_en          (scan_en),
        .word_in          (framed_data_0[6:0]),
        .delay            (lane_delay[4:0]),
        .word_out         (deskewed_word[0]),
        .middle_word      (lane0_middle_word),
        .correlate_run    (correlate_run),
        .correlate_clear  (correlate_clear),
        .correlate_enable (correlate_enable),
        .reference        (correlate_reference),
        .threshold        (threshold),
        .matched          (matched[0*WINDOW +: WINDOW])
    );

    lane_deskew #(
        .WINDOW (WINDOW)
    ) u_lane_deskew_1 (
        .clk              (clk_pix),
        .rst_n            (rst_pix_sync_n),
        .scan_en          (scan_en),
        .word_in          (framed_data_0[13:7]),
        .delay            (lane_delay[9:5]),
        .word_out         (deskewed_word[1]),
        .middle_word      (),
        .correlate_run    (correlate_run),
        .correlate_clear  (correlate_clear),
        .correlate_enable (correlate_enable),
        .reference        (correlate_reference),
        .threshold        (threshold),
        .matched          (matched[1*WINDOW +: WINDOW])
    );

    lane_deskew #(
        .WINDOW (WINDOW)
    ) u_lane_deskew_2 (
        .clk              (clk_pix),
        .rst_n            (rst_pix_sync_n),
        .scan_en          (scan_en),
        .word_in          (framed_data_0[20:14]),
        .delay            (lane_delay[14:10]),
        .word_out         (deskewed_word[2]),
        .middle_word      (),
        .correlate_run    (correlate_run),
        .correlate_clear  (correlate_clear),
        .correlate_enable (correlate_enable),
        .reference        (correlate_reference),
        .threshold        (threshold),
        .matched          (matched[2*WINDOW +: WINDOW])
    );

    lane_deskew #(
        .WINDOW (WINDOW)
    ) u_lane_deskew_3 (
        .clk              (clk_pix),
        .rst_n            (rst_pix_sync_n),
        .scan_en          (scan_en),
        .word_in          (framed_data_0[27:21]),
        .delay            (lane_delay[19:15]),
        .word_out         (deskewed_word[3]),
        .middle_word      (),
        .correlate_run    (correlate_run),
        .correlate_clear  (correlate_clear),
        .correlate_enable (correlate_enable),
        .reference        (correlate_reference),
        .threshold        (threshold),
        .matched          (matched[3*WINDOW +: WINDOW])
    );

    lane_deskew #(
        .WINDOW (WINDOW)
    ) u_lane_deskew_4 (
        .clk              (clk_pix),
        .rst_n            (rst_pix_sync_n),
        .scan_en          (scan_en),
        .word_in          (framed_data_1[6:0]),
        .delay            (lane_delay[24:20]),
        .word_out         (deskewed_word[4]),
        .middle_word      (),
        .correlate_run    (correlate_run),
        .correlate_clear  (correlate_clear),
        .correlate_enable (correlate_enable),
        .reference        (correlate_reference),
        .threshold        (threshold),
        .matched          (matched[4*WINDOW +: WINDOW])
    );

    lane_deskew #(
        .WINDOW (WINDOW)
    ) u_lane_deskew_5 (
        .clk              (clk_pix),
        .rst_n            (rst_pix_sync_n),
        .scan_en          (scan_en),
        .word_in          (framed_data_1[13:7]),
        .delay            (lane_delay[29:25]),
        .word_out         (deskewed_word[5]),
        .middle_word      (),
        .correlate_run    (correlate_run),
        .correlate_clear  (correlate_clear),
        .correlate_enable (correlate_enable),
        .reference        (correlate_reference),
        .threshold        (threshold),
        .matched          (matched[5*WINDOW +: WINDOW])
    );

    lane_deskew #(
        .WINDOW (WINDOW)
    ) u_lane_deskew_6 (
        .clk              (clk_pix),
        .rst_n            (rst_pix_sync_n),
        .scan_en          (scan_en),
        .word_in          (framed_data_1[20:14]),
        .delay            (lane_delay[34:30]),
        .word_out         (deskewed_word[6]),
        .middle_word      (),
        .correlate_run    (correlate_run),
        .correlate_clear  (correlate_clear),
        .correlate_enable (correlate_enable),
        .reference        (correlate_reference),
        .threshold        (threshold),
        .matched          (matched[6*WINDOW +: WINDOW])
    );

    lane_deskew #(
        .WINDOW (WINDOW)
    ) u_lane_deskew_7 (
        .clk              (clk_pix),
        .rst_n            (rst_pix_sync_n),
        .scan_en          (scan_en),
        .word_in          (framed_data_1[27:21]),
        .delay            (lane_delay[39:35]),
        .word_out         (deskewed_word[7]),
        .middle_word      (),
        .correlate_run    (correlate_run),
        .correlate_clear  (correlate_clear),
        .correlate_enable (correlate_enable),
        .reference        (correlate_reference),
        .threshold        (threshold),
        .matched          (matched[7*WINDOW +: WINDOW])
    );

    /* verilator lint_on PINCONNECTEMPTY */

    // Train on the burst with one reference for both links
    assign train_start = settings_arrived & settings_received[34];

    deskew_control #(
        .WINDOW (WINDOW)
    ) u_deskew_control (
        .clk               (clk_pix),
        .rst_n             (rst_pix_sync_n),
        .train_start       (train_start),
        .train_words       (settings_received[33:26]),
        .lane0_word        (framed_data_0[6:0]),
        .lane0_middle_word (lane0_middle_word),
        .matched           (matched),
        .correlate_run     (correlate_run),
        .correlate_clear   (correlate_clear),
        .correlate_enable  (correlate_enable),
        .reference         (correlate_reference),
        .threshold         (threshold),
        .delay             (lane_delay),
        .blank             (deskew_blank),
        .locked            (deskew_locked),
        .training          (deskew_training),
        .failed            (deskew_failed),
        .ambiguous         (deskew_ambiguous)
    );

    // Decode the live pixels
    link_unpacker u_link_unpacker_0 (
        .clk            (clk_pix),
        .rst_n          (rst_pix_sync_n),
        .jeida          (decode_jeida),
        .blank          (deskew_blank),
        .lanes          ({deskewed_word[3], deskewed_word[2], deskewed_word[1], deskewed_word[0]}),
        .arriving_vsync (arriving_vsync),
        .pixel          (live_pair[26:0])
    );

    /* verilator lint_off PINCONNECTEMPTY */
    link_unpacker u_link_unpacker_1 (
        .clk            (clk_pix),
        .rst_n          (rst_pix_sync_n),
        .jeida          (decode_jeida),
        .blank          (deskew_blank),
        .lanes          ({deskewed_word[7], deskewed_word[6], deskewed_word[5], deskewed_word[4]}),
        .arriving_vsync (),
        .pixel          (live_pair[53:27])
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Choose live or replayed pixels per frame. While the core is in reset the select is given its
    // received settings again with the choice cleared, so that it takes the choice as live until the
    // register file sends its values again.
    assign select_settings_valid = settings_arrived | core_reset_at_pix;
    assign select_replay = settings_received[1] & ~core_reset_at_pix;
    assign select_refusal = settings_received[35] & ~core_reset_at_pix;

    injection_select u_injection_select (
        .clk                    (clk_pix),
        .rst_n                  (rst_pix_sync_n),
        .core_reset             (core_reset_at_pix),
        .live_pair              (live_pair),
        .settings_valid         (select_settings_valid),
        .settings_jeida         (settings_received[0]),
        .settings_replay_select (select_replay),
        .settings_offset        (settings_received[25:2]),
        .settings_refusal       (select_refusal),
        .deskew_locked          (deskew_locked),
        .arriving_vsync         (arriving_vsync),
        .decode_jeida           (decode_jeida),
        .encode_jeida           (encode_jeida),
        .replay_data            (replay_fifo_data),
        .replay_empty           (replay_fifo_empty),
        .replay_pop             (replay_fifo_pop),
        .out_pair               (out_pair),
        .event_valid            (event_valid),
        .event_ready            (event_ready),
        .event_replay           (event_replay),
        .event_underruns        (event_underruns),
        .event_slips            (event_slips)
    );

    // Encode the panel words
    link_packer u_link_packer_0 (
        .clk         (clk_pix),
        .rst_n       (rst_pix_sync_n),
        .jeida       (encode_jeida),
        .pixel       (out_pair[26:0]),
        .tx_data     (phy_tx_data[27:0]),
        .tx_clk_lane (phy_tx_clk_lane[6:0])
    );

    link_packer u_link_packer_1 (
        .clk         (clk_pix),
        .rst_n       (rst_pix_sync_n),
        .jeida       (encode_jeida),
        .pixel       (out_pair[53:27]),
        .tx_data     (phy_tx_data[55:28]),
        .tx_clk_lane (phy_tx_clk_lane[13:7])
    );

    // Carry live pairs to the core, pushed on every pixel clock
    /* verilator lint_off PINCONNECTEMPTY */
    async_fifo #(
        .WIDTH (54),
        .DEPTH (16)
    ) u_capture_fifo (
        .write_clk        (clk_pix),
        .write_rst_n      (rst_pix_sync_n),
        .write_peer_reset (core_reset_at_pix),
        .write_enable     (1'b1),
        .write_data       (live_pair),
        .write_full       (),
        .read_clk         (clk_core),
        .read_rst_n       (rst_core_sync_n),
        .read_peer_reset  (pix_reset_at_core),
        .read_enable      (capture_fifo_pop),
        .read_data        (capture_fifo_data),
        .read_empty       (capture_fifo_empty)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Carry replayed pairs to the pixel domain
    async_fifo #(
        .WIDTH (56),
        .DEPTH (16)
    ) u_replay_fifo (
        .write_clk        (clk_core),
        .write_rst_n      (rst_core_sync_n),
        .write_peer_reset (pix_reset_at_core),
        .write_enable     (replay_fifo_push),
        .write_data       (replay_fifo_write_data),
        .write_full       (replay_fifo_full),
        .read_clk         (clk_pix),
        .read_rst_n       (rst_pix_sync_n),
        .read_peer_reset  (core_reset_at_pix),
        .read_enable      (replay_fifo_pop),
        .read_data        (replay_fifo_data),
        .read_empty       (replay_fifo_empty)
    );

    // Send the pixel-domain settings from the register file
    bus_handshake #(
        .WIDTH (36)
    ) u_settings_handshake (
        .source_clk        (clk_axi),
        .source_rst_n      (rst_core_sync_n),
        .source_peer_reset (pix_reset_at_core),
        .source_valid      (settings_valid),
        .source_ready      (settings_ready),
        .source_data       (settings_data),
        .dest_clk          (clk_pix),
        .dest_rst_n        (rst_pix_sync_n),
        .dest_peer_reset   (core_reset_at_pix),
        .dest_valid        (settings_arrived),
        .dest_data         (settings_received)
    );

    // Send each VSYNC event with its choice and counts to the replay engine. An event raised
    // while the core is in reset is taken and dropped, so that a stale replay sample never
    // starts a session after the core reset.
    assign event_ready = event_source_ready | core_reset_at_pix;

    bus_handshake #(
        .WIDTH (25)
    ) u_event_handshake (
        .source_clk        (clk_pix),
        .source_rst_n      (rst_pix_sync_n),
        .source_peer_reset (core_reset_at_pix),
        .source_valid      (event_valid),
        .source_ready      (event_source_ready),
        .source_data       ({event_replay, event_underruns, event_slips}),
        .dest_clk          (clk_core),
        .dest_rst_n        (rst_core_sync_n),
        .dest_peer_reset   (pix_reset_at_core),
        .dest_valid        (event_arrived),
        .dest_data         (event_received)
    );

    // Send the pixel status to the register file, one sample after another
    assign pixel_status = {deskew_ambiguous, deskew_failed, deskew_training, deskew_locked, framer_locked, lane_delay};

    /* verilator lint_off PINCONNECTEMPTY */
    bus_handshake #(
        .WIDTH (46)
    ) u_status_handshake (
        .source_clk        (clk_pix),
        .source_rst_n      (rst_pix_sync_n),
        .source_peer_reset (core_reset_at_pix),
        .source_valid      (1'b1),
        .source_ready      (),
        .source_data       (pixel_status),
        .dest_clk          (clk_axi),
        .dest_rst_n        (rst_core_sync_n),
        .dest_peer_reset   (pix_reset_at_core),
        .dest_valid        (status_arrived),
        .dest_data         (status_received)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Register file
    axil_regs u_axil_regs (
        .clk                     (clk_axi),
        .rst_n                   (rst_core_sync_n),
        .scan_en                 (scan_en),
        .axil_awvalid            (axil_awvalid),
        .axil_awready            (axil_awready),
        .axil_awaddr             (axil_awaddr[11:2]),
        .axil_wvalid             (axil_wvalid),
        .axil_wready             (axil_wready),
        .axil_wdata              (axil_wdata),
        .axil_wstrb              (axil_wstrb),
        .axil_bvalid             (axil_bvalid),
        .axil_bready             (axil_bready),
        .axil_bresp              (axil_bresp),
        .axil_arvalid            (axil_arvalid),
        .axil_arready            (axil_arready),
        .axil_araddr             (axil_araddr[11:2]),
        .axil_rvalid             (axil_rvalid),
        .axil_rready             (axil_rready),
        .axil_rdata              (axil_rdata),
        .axil_rresp              (axil_rresp),
        .settings_valid          (settings_valid),
        .settings_ready          (settings_ready),
        .settings_data           (settings_data),
        .pixel_reset             (pix_reset_at_core),
        .refusal_toggle          (refusal_toggle),
        .status_valid            (status_arrived),
        .status_data             (status_received),
        .capture_enable          (capture_enable),
        .capture_base            (capture_base),
        .capture_stride          (capture_stride),
        .capture_slots           (capture_slots),
        .replay_base             (replay_base),
        .replay_stride           (replay_stride),
        .replay_frames           (replay_frames),
        .replay_entries          (replay_entries),
        .capture_active          (capture_active),
        .capture_frames          (capture_frames),
        .capture_lines           (capture_lines),
        .capture_incomplete      (capture_incomplete),
        .capture_last_incomplete (capture_last_incomplete),
        .replay_active           (replay_active),
        .replay_underruns        (replay_underruns),
        .replay_played           (replay_played),
        .replay_slips            (replay_slips)
    );

    // Capture ring and write link
    capture_writer u_capture_writer (
        .clk                     (clk_core),
        .rst_n                   (rst_core_sync_n),
        .scan_en                 (scan_en),
        .pixel_reset             (pix_reset_at_core),
        .fifo_data               (capture_fifo_data),
        .fifo_empty              (capture_fifo_empty),
        .fifo_pop                (capture_fifo_pop),
        .capture_enable          (capture_enable),
        .capture_base            (capture_base),
        .capture_stride          (capture_stride),
        .capture_slots           (capture_slots),
        .capture_active          (capture_active),
        .capture_frames          (capture_frames),
        .capture_lines           (capture_lines),
        .capture_incomplete      (capture_incomplete),
        .capture_last_incomplete (capture_last_incomplete),
        .ring_write_enable       (cap_write_enable),
        .ring_write_address      (cap_write_address),
        .ring_write_data         (cap_write_data),
        .ring_read_enable        (cap_read_enable),
        .ring_read_address       (cap_read_address),
        .ring_read_data_b0_lo    (cap_read_data_b0_lo),
        .ring_read_data_b0_hi    (cap_read_data_b0_hi),
        .ring_read_data_b1_lo    (cap_read_data_b1_lo),
        .ring_read_data_b1_hi    (cap_read_data_b1_hi),
        .mem_wr_valid            (mem_wr_valid),
        .mem_wr_ready            (mem_wr_ready),
        .mem_wr_addr             (mem_wr_addr),
        .mem_wr_data             (mem_wr_data)
    );

    // Replay ring and read link
    replay_engine u_replay_engine (
        .clk                  (clk_core),
        .rst_n                (rst_core_sync_n),
        .scan_en              (scan_en),
        .pixel_reset          (pix_reset_at_core),
        .event_valid          (event_arrived),
        .event_replay         (event_received[24]),
        .event_underruns      (event_received[23:8]),
        .event_slips          (event_received[7:0]),
        .replay_base          (replay_base),
        .replay_stride        (replay_stride),
        .replay_frames        (replay_frames),
        .replay_entries       (replay_entries),
        .replay_active        (replay_active),
        .refusal_toggle       (refusal_toggle),
        .replay_played        (replay_played),
        .replay_underruns     (replay_underruns),
        .replay_slips         (replay_slips),
        .mem_rd_req_valid     (mem_rd_req_valid),
        .mem_rd_req_ready     (mem_rd_req_ready),
        .mem_rd_req_addr      (mem_rd_req_addr),
        .mem_rd_rsp_valid     (mem_rd_rsp_valid),
        .mem_rd_rsp_ready     (mem_rd_rsp_ready),
        .mem_rd_rsp_data      (mem_rd_rsp_data),
        .ring_write_enable    (rep_write_enable),
        .ring_write_address   (rep_write_address),
        .ring_write_data      (rep_write_data),
        .ring_read_enable     (rep_read_enable),
        .ring_read_address    (rep_read_address),
        .ring_read_data_b0_lo (rep_read_data_b0_lo),
        .ring_read_data_b0_hi (rep_read_data_b0_hi),
        .ring_read_data_b1_lo (rep_read_data_b1_lo),
        .ring_read_data_b1_hi (rep_read_data_b1_hi),
        .fifo_write_enable    (replay_fifo_push),
        .fifo_write_data      (replay_fifo_write_data),
        .fifo_full            (replay_fifo_full)
    );

    // Ring macros, bank 0 and bank 1 of each ring, low and high words
    sram_512x32 u_cap_b0_lo (
        .clk           (clk_core),
        .write_enable  (cap_write_enable[0]),
        .write_address (cap_write_address),
        .write_data    (cap_write_data[31:0]),
        .read_enable   (cap_read_enable[0]),
        .read_address  (cap_read_address),
        .read_data     (cap_read_data_b0_lo)
    );

    sram_512x32 u_cap_b0_hi (
        .clk           (clk_core),
        .write_enable  (cap_write_enable[0]),
        .write_address (cap_write_address),
        .write_data    (cap_write_data[63:32]),
        .read_enable   (cap_read_enable[0]),
        .read_address  (cap_read_address),
        .read_data     (cap_read_data_b0_hi)
    );

    sram_512x32 u_cap_b1_lo (
        .clk           (clk_core),
        .write_enable  (cap_write_enable[1]),
        .write_address (cap_write_address),
        .write_data    (cap_write_data[31:0]),
        .read_enable   (cap_read_enable[1]),
        .read_address  (cap_read_address),
        .read_data     (cap_read_data_b1_lo)
    );

    sram_512x32 u_cap_b1_hi (
        .clk           (clk_core),
        .write_enable  (cap_write_enable[1]),
        .write_address (cap_write_address),
        .write_data    (cap_write_data[63:32]),
        .read_enable   (cap_read_enable[1]),
        .read_address  (cap_read_address),
        .read_data     (cap_read_data_b1_hi)
    );

    sram_512x32 u_rep_b0_lo (
        .clk           (clk_core),
        .write_enable  (rep_write_enable[0]),
        .write_address (rep_write_address),
        .write_data    (rep_write_data[31:0]),
        .read_enable   (rep_read_enable[0]),
        .read_address  (rep_read_address),
        .read_data     (rep_read_data_b0_lo)
    );

    sram_512x32 u_rep_b0_hi (
        .clk           (clk_core),
        .write_enable  (rep_write_enable[0]),
        .write_address (rep_write_address),
        .write_data    (rep_write_data[63:32]),
        .read_enable   (rep_read_enable[0]),
        .read_address  (rep_read_address),
        .read_data     (rep_read_data_b0_hi)
    );

    sram_512x32 u_rep_b1_lo (
        .clk           (clk_core),
        .write_enable  (rep_write_enable[1]),
        .write_address (rep_write_address),
        .write_data    (rep_write_data[31:0]),
        .read_enable   (rep_read_enable[1]),
        .read_address  (rep_read_address),
        .read_data     (rep_read_data_b1_lo)
    );

    sram_512x32 u_rep_b1_hi (
        .clk           (clk_core),
        .write_enable  (rep_write_enable[1]),
        .write_address (rep_write_address),
        .write_data    (rep_write_data[63:32]),
        .read_enable   (rep_read_enable[1]),
        .read_address  (rep_read_address),
        .read_data     (rep_read_data_b1_hi)
    );

    // Pass-through buses
    pass_through u_pass_through (
        .clk          (clk_core),
        .request_in   (pt_req_in),
        .request_out  (pt_req_out),
        .response_in  (pt_rsp_in),
        .response_out (pt_rsp_out)
    );

    // Hold the scan outputs low until the chains are stitched
    assign scan_out = 8'd0;

endmodule
