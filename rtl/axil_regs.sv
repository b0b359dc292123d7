// AXI4-Lite register file

module axil_regs (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        axil_awvalid,
    output logic        axil_awready,
    input  logic [11:2] axil_awaddr,
    input  logic        axil_wvalid,
    output logic        axil_wready,
    input  logic [31:0] axil_wdata,
    input  logic [3:0]  axil_wstrb,
    output logic        axil_bvalid,
    input  logic        axil_bready,
    output logic [1:0]  axil_bresp,
    input  logic        axil_arvalid,
    output logic        axil_arready,
    input  logic [11:2] axil_araddr,
    output logic        axil_rvalid,
    input  logic        axil_rready,
    output logic [31:0] axil_rdata,
    output logic [1:0]  axil_rresp,
    output logic        settings_valid,
    input  logic        settings_ready,
    output logic [35:0] settings_data,
    input  logic        pixel_reset,
    input  logic        refusal_toggle,
    input  logic        status_valid,
    input  logic [45:0] status_data,
    output logic        capture_enable,
    output logic [28:0] capture_base,
    output logic [28:0] capture_stride,
    output logic [9:0]  capture_slots,
    output logic [28:0] replay_base,
    output logic [28:0] replay_stride,
    output logic [9:0]  replay_frames,
    output logic [23:0] replay_entries,
    input  logic        capture_active,
    input  logic [31:0] capture_frames,
    input  logic [15:0] capture_lines,
    input  logic [31:0] capture_incomplete,
    input  logic [8:0]  capture_last_incomplete,
    input  logic        replay_active,
    input  logic [31:0] replay_underruns,
    input  logic [31:0] replay_played,
    input  logic [31:0] replay_slips
);

    // Word addresses
    localparam logic [9:0] ADDR_ID = 10'd0;
    localparam logic [9:0] ADDR_CONTROL = 10'd1;
    localparam logic [9:0] ADDR_TRAIN = 10'd2;
    localparam logic [9:0] ADDR_STATUS = 10'd3;
    localparam logic [9:0] ADDR_DESKEW_LINK0 = 10'd4;
    localparam logic [9:0] ADDR_DESKEW_LINK1 = 10'd5;
    localparam logic [9:0] ADDR_REPLAY_OFFSET = 10'd6;
    localparam logic [9:0] ADDR_CAPTURE_BASE = 10'd8;
    localparam logic [9:0] ADDR_CAPTURE_STRIDE = 10'd9;
    localparam logic [9:0] ADDR_CAPTURE_SLOTS = 10'd10;
    localparam logic [9:0] ADDR_CAPTURE_FRAMES = 10'd11;
    localparam logic [9:0] ADDR_CAPTURE_LINES = 10'd12;
    localparam logic [9:0] ADDR_CAPTURE_INCOMPLETE = 10'd13;
    localparam logic [9:0] ADDR_CAPTURE_LAST_INCOMPLETE = 10'd14;
    localparam logic [9:0] ADDR_REPLAY_BASE = 10'd16;
    localparam logic [9:0] ADDR_REPLAY_STRIDE = 10'd17;
    localparam logic [9:0] ADDR_REPLAY_FRAMES = 10'd18;
    localparam logic [9:0] ADDR_REPLAY_ENTRIES = 10'd19;
    localparam logic [9:0] ADDR_REPLAY_UNDERRUNS = 10'd20;
    localparam logic [9:0] ADDR_REPLAY_PLAYED = 10'd21;
    localparam logic [9:0] ADDR_REPLAY_SLIPS = 10'd22;

    localparam logic [31:0] ID_VALUE = 32'h444C_4931;
    localparam logic [1:0] RESP_OKAY = 2'b00;
    localparam logic [1:0] RESP_SLVERR = 2'b10;

    logic        address_held;
    logic        data_held;
    logic [9:0]  write_address;
    logic        write_data_clk;
    logic [31:0] write_data;
    logic [3:0]  write_strobe;
    logic        write_now;
    logic [31:0] strobe_mask;
    logic        address_held_next;
    logic        data_held_next;
    logic        bvalid_next;

    logic        read_held;
    logic [9:0]  read_address;
    logic        rvalid_next;
    logic        read_held_next;
    logic        read_data_clk;
    logic [31:0] read_value;
    logic        read_mapped;

    logic        write_control;
    logic        write_train;
    logic        write_offset;
    logic        write_capture_base;
    logic        write_capture_stride;
    logic        write_capture_slots;
    logic        write_replay_base;
    logic        write_replay_stride;
    logic        write_replay_frames;
    logic        write_replay_entries;
    logic        write_start;

    logic        jeida;
    logic        replay_select;
    logic [7:0]  train_words;
    logic [23:0] replay_offset;
    logic        offset_clk;
    logic        capture_base_clk;
    logic        capture_stride_clk;
    logic        replay_base_clk;
    logic        replay_stride_clk;
    logic        replay_entries_clk;

    logic        settings_pending;
    logic        refusal_seen;
    logic        refusal_changed;
    logic        start_pending;
    logic        settings_taken;
    logic        pixel_reset_previous;
    logic        pixel_reset_end;

    logic        status_fresh;
    logic        training_override;
    logic [8:0]  status_bits;
    logic [39:0] lane_delay;

    // Report whether a word address holds a register
    function automatic logic mapped(input logic [9:0] address);
        logic hit;
        hit = (address <= ADDR_REPLAY_OFFSET);
        hit = hit | ((address >= ADDR_CAPTURE_BASE) & (address <= ADDR_CAPTURE_LAST_INCOMPLETE));
        hit = hit | ((address >= ADDR_REPLAY_BASE) & (address <= ADDR_REPLAY_SLIPS));
        return hit;
    endfunction

    // Take write address and data in either order, one write at a time
    assign write_now = address_held & data_held;
    assign address_held_next = (address_held | (axil_awvalid & axil_awready)) & ~write_now;
    assign data_held_next = (data_held | (axil_wvalid & axil_wready)) & ~write_now;
    assign bvalid_next = write_now | (axil_bvalid & ~axil_bready);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            address_held <= 1'b0;
            data_held <= 1'b0;
            axil_awready <= 1'b0;
            axil_wready <= 1'b0;
            axil_bvalid <= 1'b0;
            axil_bresp <= RESP_OKAY;
            write_address <= '0;
        end else begin
            address_held <= address_held_next;
            data_held <= data_held_next;
            axil_awready <= ~address_held_next & ~bvalid_next;
            axil_wready <= ~data_held_next & ~bvalid_next;
            axil_bvalid <= bvalid_next;
            if (write_now) begin
                axil_bresp <= mapped(write_address) ? RESP_OKAY : RESP_SLVERR;
            end
            if (axil_awvalid && axil_awready) begin
                write_address <= axil_awaddr;
            end
        end
    end

    clock_gate u_write_data_gate (
        .clk         (clk),
        .enable      (axil_wvalid & axil_wready),
        .test_enable (scan_en),
        .gated_clk   (write_data_clk)
    );

    always_ff @(posedge write_data_clk) begin
        write_data <= axil_wdata;
        write_strobe <= axil_wstrb;
    end

    // Decode the register written
    assign write_control = write_now & (write_address == ADDR_CONTROL);
    assign write_train = write_now & (write_address == ADDR_TRAIN);
    assign write_offset = write_now & (write_address == ADDR_REPLAY_OFFSET);
    assign write_capture_base = write_now & (write_address == ADDR_CAPTURE_BASE);
    assign write_capture_stride = write_now & (write_address == ADDR_CAPTURE_STRIDE);
    assign write_capture_slots = write_now & (write_address == ADDR_CAPTURE_SLOTS);
    assign write_replay_base = write_now & (write_address == ADDR_REPLAY_BASE);
    assign write_replay_stride = write_now & (write_address == ADDR_REPLAY_STRIDE);
    assign write_replay_frames = write_now & (write_address == ADDR_REPLAY_FRAMES);
    assign write_replay_entries = write_now & (write_address == ADDR_REPLAY_ENTRIES);
    assign write_start = write_train & write_strobe[3] & write_data[31];

    // Control and training words
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_enable <= 1'b0;
            jeida <= 1'b0;
            replay_select <= 1'b0;
            train_words <= 8'd64;
            capture_slots <= '0;
            replay_frames <= '0;
        end else begin
            if (write_control && write_strobe[0]) begin
                capture_enable <= write_data[0];
                jeida <= write_data[1];
                replay_select <= write_data[2];
            end
            if (write_train && write_strobe[0]) begin
                train_words <= write_data[7:0];
            end
            if (write_capture_slots) begin
                capture_slots <= (capture_slots & ~strobe_mask[9:0]) | (write_data[9:0] & strobe_mask[9:0]);
            end
            if (write_replay_frames) begin
                replay_frames <= (replay_frames & ~strobe_mask[9:0]) | (write_data[9:0] & strobe_mask[9:0]);
            end
        end
    end

    // Expand the byte strobes to bits
    assign strobe_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

    // Wide settings, each on its own gated clock
    clock_gate u_offset_gate (
        .clk         (clk),
        .enable      (write_offset),
        .test_enable (scan_en),
        .gated_clk   (offset_clk)
    );

    always_ff @(posedge offset_clk or negedge rst_n) begin
        if (!rst_n) begin
            replay_offset <= '0;
        end else begin
            replay_offset <= (replay_offset & ~strobe_mask[23:0]) | (write_data[23:0] & strobe_mask[23:0]);
        end
    end

    clock_gate u_capture_base_gate (
        .clk         (clk),
        .enable      (write_capture_base),
        .test_enable (scan_en),
        .gated_clk   (capture_base_clk)
    );

    always_ff @(posedge capture_base_clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_base <= '0;
        end else begin
            capture_base <= (capture_base & ~strobe_mask[31:3]) | (write_data[31:3] & strobe_mask[31:3]);
        end
    end

    clock_gate u_capture_stride_gate (
        .clk         (clk),
        .enable      (write_capture_stride),
        .test_enable (scan_en),
        .gated_clk   (capture_stride_clk)
    );

    always_ff @(posedge capture_stride_clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_stride <= '0;
        end else begin
            capture_stride <= (capture_stride & ~strobe_mask[31:3]) | (write_data[31:3] & strobe_mask[31:3]);
        end
    end

    clock_gate u_replay_base_gate (
        .clk         (clk),
        .enable      (write_replay_base),
        .test_enable (scan_en),
        .gated_clk   (replay_base_clk)
    );

    always_ff @(posedge replay_base_clk or negedge rst_n) begin
        if (!rst_n) begin
            replay_base <= '0;
        end else begin
            replay_base <= (replay_base & ~strobe_mask[31:3]) | (write_data[31:3] & strobe_mask[31:3]);
        end
    end

    clock_gate u_replay_stride_gate (
        .clk         (clk),
        .enable      (write_replay_stride),
        .test_enable (scan_en),
        .gated_clk   (replay_stride_clk)
    );

    always_ff @(posedge replay_stride_clk or negedge rst_n) begin
        if (!rst_n) begin
            replay_stride <= '0;
        end else begin
            replay_stride <= (replay_stride & ~strobe_mask[31:3]) | (write_data[31:3] & strobe_mask[31:3]);
        end
    end

    clock_gate u_replay_entries_gate (
        .clk         (clk),
        .enable      (write_replay_entries),
        .test_enable (scan_en),
        .gated_clk   (replay_entries_clk)
    );

    always_ff @(posedge replay_entries_clk or negedge rst_n) begin
        if (!rst_n) begin
            replay_entries <= '0;
        end else begin
            replay_entries <= (replay_entries & ~strobe_mask[23:0]) | (write_data[23:0] & strobe_mask[23:0]);
        end
    end

    // Send the pixel-domain settings after a change, a refused sample, a core reset and a pixel reset
    assign settings_taken = settings_valid & settings_ready;
    assign pixel_reset_end = pixel_reset_previous & ~pixel_reset;
    assign refusal_changed = refusal_toggle ^ refusal_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settings_pending <= 1'b1;
            start_pending <= 1'b0;
            pixel_reset_previous <= 1'b0;
            refusal_seen <= 1'b0;
        end else begin
            pixel_reset_previous <= pixel_reset;
            refusal_seen <= refusal_toggle;
            if (write_control || write_train || write_offset || pixel_reset_end || refusal_changed) begin
                settings_pending <= 1'b1;
            end else if (settings_taken) begin
                settings_pending <= 1'b0;
            end
            if (write_start) begin
                start_pending <= 1'b1;
            end else if (settings_taken) begin
                start_pending <= 1'b0;
            end
        end
    end

    assign settings_valid = settings_pending;
    assign settings_data = {refusal_seen, start_pending, train_words, replay_offset, replay_select, jeida};

    // Show pixel status only once a sample has arrived since the pixel reset
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_fresh <= 1'b0;
            training_override <= 1'b0;
        end else begin
            if (pixel_reset) begin
                status_fresh <= 1'b0;
            end else if (status_valid) begin
                status_fresh <= 1'b1;
            end
            if (write_start) begin
                training_override <= 1'b1;
            end else if (pixel_reset && !start_pending) begin
                training_override <= 1'b0;
            end else if (status_valid && status_data[43] && !start_pending) begin
                training_override <= 1'b0;
            end
        end
    end

    // Report training from the TRAIN.START write on, before the pixel domain answers
    assign status_bits[1:0] = status_fresh ? status_data[41:40] : 2'b00;
    assign status_bits[2] = status_fresh & status_data[42] & ~training_override;
    assign status_bits[3] = (status_fresh & status_data[43]) | training_override;
    assign status_bits[5:4] = status_fresh ? status_data[45:44] : 2'b00;
    assign status_bits[6] = capture_active;
    assign status_bits[7] = replay_active;
    assign status_bits[8] = pixel_reset;
    assign lane_delay = status_fresh ? status_data[39:0] : 40'd0;

    // Answer one read at a time with data taken in the cycle after the address
    assign read_held_next = axil_arvalid & axil_arready;
    assign rvalid_next = read_held | (axil_rvalid & ~axil_rready);
    assign read_mapped = mapped(read_address);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_held <= 1'b0;
            read_address <= '0;
            axil_arready <= 1'b0;
            axil_rvalid <= 1'b0;
            axil_rresp <= RESP_OKAY;
        end else begin
            read_held <= read_held_next;
            axil_arready <= ~read_held_next & ~rvalid_next;
            axil_rvalid <= rvalid_next;
            if (axil_arvalid && axil_arready) begin
                read_address <= axil_araddr;
            end
            if (read_held) begin
                axil_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
            end
        end
    end

    always_comb begin
        case (read_address)
            ADDR_ID: read_value = ID_VALUE;
            ADDR_CONTROL: read_value = {29'd0, replay_select, jeida, capture_enable};
            ADDR_TRAIN: read_value = {24'd0, train_words};
            ADDR_STATUS: read_value = {23'd0, status_bits};
            ADDR_DESKEW_LINK0: read_value = {3'd0, lane_delay[19:15], 3'd0, lane_delay[14:10], 3'd0, lane_delay[9:5], 3'd0, lane_delay[4:0]};
            ADDR_DESKEW_LINK1: read_value = {3'd0, lane_delay[39:35], 3'd0, lane_delay[34:30], 3'd0, lane_delay[29:25], 3'd0, lane_delay[24:20]};
            ADDR_REPLAY_OFFSET: read_value = {8'd0, replay_offset};
            ADDR_CAPTURE_BASE: read_value = {capture_base, 3'd0};
            ADDR_CAPTURE_STRIDE: read_value = {capture_stride, 3'd0};
            ADDR_CAPTURE_SLOTS: read_value = {22'd0, capture_slots};
            ADDR_CAPTURE_FRAMES: read_value = capture_frames;
            ADDR_CAPTURE_LINES: read_value = {16'd0, capture_lines};
            ADDR_CAPTURE_INCOMPLETE: read_value = capture_incomplete;
            ADDR_CAPTURE_LAST_INCOMPLETE: read_value = {23'd0, capture_last_incomplete};
            ADDR_REPLAY_BASE: read_value = {replay_base, 3'd0};
            ADDR_REPLAY_STRIDE: read_value = {replay_stride, 3'd0};
            ADDR_REPLAY_FRAMES: read_value = {22'd0, replay_frames};
            ADDR_REPLAY_ENTRIES: read_value = {8'd0, replay_entries};
            ADDR_REPLAY_UNDERRUNS: read_value = replay_underruns;
            ADDR_REPLAY_PLAYED: read_value = replay_played;
            ADDR_REPLAY_SLIPS: read_value = replay_slips;
            default: read_value = 32'd0;
        endcase
    end

    clock_gate u_read_data_gate (
        .clk         (clk),
        .enable      (read_held),
        .test_enable (scan_en),
        .gated_clk   (read_data_clk)
    );

    always_ff @(posedge read_data_clk or negedge rst_n) begin
        if (!rst_n) begin
            axil_rdata <= '0;
        end else begin
            axil_rdata <= read_value;
        end
    end

endmodule
