// Capture writer

module capture_writer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        pixel_reset,
    input  logic [53:0] fifo_data,
    input  logic        fifo_empty,
    output logic        fifo_pop,
    input  logic        capture_enable,
    input  logic [28:0] capture_base,
    input  logic [28:0] capture_stride,
    input  logic [9:0]  capture_slots,
    output logic        capture_active,
    output logic [31:0] capture_frames,
    output logic [15:0] capture_lines,
    output logic [31:0] capture_incomplete,
    output logic [8:0]  capture_last_incomplete,
    output logic [1:0]  ring_write_enable,
    output logic [8:0]  ring_write_address,
    output logic [63:0] ring_write_data,
    output logic [1:0]  ring_read_enable,
    output logic [8:0]  ring_read_address,
    input  logic [31:0] ring_read_data_b0_lo,
    input  logic [31:0] ring_read_data_b0_hi,
    input  logic [31:0] ring_read_data_b1_lo,
    input  logic [31:0] ring_read_data_b1_hi,
    output logic        mem_wr_valid,
    input  logic        mem_wr_ready,
    output logic [28:0] mem_wr_addr,
    output logic [63:0] mem_wr_data
);

    // Entries between the ring read and the port stage, at most one fewer than the queue holds, so
    // that equal queue pointers always mean empty
    localparam int CREDITS = 7;

    logic        in_valid;
    logic [53:0] in_pair;
    logic        previous_vs;
    logic        previous_hs;
    logic        enable_previous;
    logic        vsync_edge;
    logic        hsync_edge;
    logic        enable_rise;

    logic [29:0] stride_less_two;
    logic [29:0] stride_less_258;
    logic [21:0] stride_high_less_one;
    logic        stride_zero;
    logic [9:0]  slot_count;

    logic        frame_active;
    logic        discarding;
    logic [8:0]  slot;
    logic [8:0]  next_slot;
    logic [8:0]  following_slot;
    logic        slot_step;
    logic [9:0]  slot_candidate;
    logic        modulo_busy;
    logic [3:0]  modulo_count;
    logic [9:0]  modulo_dividend;
    logic [9:0]  modulo_divisor;
    // The remainder stays below the slot count, so its top bit is never used
    /* verilator lint_off UNUSEDSIGNAL */
    logic [9:0]  modulo_remainder;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [9:0]  modulo_trial;
    logic [9:0]  modulo_next;
    logic        setting_clk;
    logic [28:0] frame_base_setting;
    logic [28:0] frame_stride_setting;
    logic [7:0]  room_low;
    logic [21:0] room_high;
    logic [21:0] room_high_less_one;
    logic        start;
    logic        in_frame_entry;
    logic        first_fits;
    logic        next_fits;
    logic        write_entry;
    logic        cut;
    logic [8:0]  entry_slot;

    logic        start_pulse;
    logic        rise_pulse;
    logic        line_restart;
    logic        line_step;
    logic        cut_pulse;
    logic [8:0]  cut_slot;

    logic [10:0] write_pointer;
    logic [10:0] commit_pointer;
    logic [10:0] read_pointer;
    logic        ring_full;
    logic        read_fire;
    logic [3:0]  occupancy;
    logic [3:0]  occupancy_next;
    logic        room;

    logic        sram_valid;
    logic        sram_bank;
    logic        read_valid;
    logic        read_bank;
    logic [31:0] read_b0_lo;
    logic [31:0] read_b0_hi;
    logic [31:0] read_b1_lo;
    logic [31:0] read_b1_hi;
    logic [63:0] read_entry;
    logic [8:0]  read_slot;
    logic [28:0] partial [10];
    logic [28:0] level_1_sum [3];
    logic [28:0] level_1_carry [3];
    logic [28:0] level_2_sum [2];
    logic [28:0] level_2_carry [2];
    logic [28:0] level_3_sum;
    logic [28:0] level_3_carry;
    logic [28:0] level_4_sum;
    logic [28:0] level_4_carry;
    logic [28:0] level_5_sum;
    logic [28:0] level_5_carry;

    logic        align_clk;
    logic        align_valid;
    logic        align_first;
    logic [53:0] align_pair;
    logic [28:0] align_sum;
    logic [28:0] align_carry;
    logic [28:0] frame_address;

    logic        beat_clk;
    logic        beat_valid;
    logic [28:0] beat_address;
    logic [53:0] beat_pair;

    logic [2:0]  skid_write_pointer;
    logic [2:0]  skid_read_pointer;
    logic        skid_empty;
    logic        skid_push;
    logic        skid_pop;
    logic [28:0] skid_address [8];
    logic [53:0] skid_pair [8];
    logic        link_push;
    logic [28:0] push_address;
    logic [53:0] push_pair;
    logic        held_clk;
    logic        link_held;
    logic [28:0] held_address;
    logic [53:0] held_pair;
    logic [53:0] output_pair;

    // Reduce three vectors to a sum and a carry vector
    function automatic logic [57:0] compress(input logic [28:0] a, input logic [28:0] b, input logic [28:0] c);
        logic [28:0] sum;
        logic [28:0] carry;
        sum = a ^ b ^ c;
        carry = {(a[27:0] & b[27:0]) | (a[27:0] & c[27:0]) | (b[27:0] & c[27:0]), 1'b0};
        return {carry, sum};
    endfunction

    // Pop the capture FIFO whenever it holds a pair
    assign fifo_pop = ~fifo_empty;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= ~fifo_empty;
        end
    end

    always_ff @(posedge clk) begin
        in_pair <= fifo_data;
    end

    // Register the settings that the frame logic compares against
    assign stride_less_258 = {1'b0, capture_stride} - 30'd258;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stride_less_two <= '1;
            stride_high_less_one <= '1;
            stride_zero <= 1'b1;
            slot_count <= 10'd1;
        end else begin
            stride_less_two <= {1'b0, capture_stride} - 30'd2;
            stride_high_less_one <= stride_less_258[29:8];
            stride_zero <= (capture_stride == 29'd0);
            if (capture_slots[9]) begin
                slot_count <= 10'd512;
            end else if (capture_slots[8:0] == 9'd0) begin
                slot_count <= 10'd1;
            end else begin
                slot_count <= capture_slots;
            end
        end
    end

    // Find VSYNC and HS edges on pixel 0
    assign vsync_edge = in_valid & in_pair[26] & ~previous_vs;
    assign hsync_edge = in_valid & in_pair[25] & ~previous_hs;
    assign enable_rise = capture_enable & ~enable_previous;

    // Start high so that a stream joined inside a VSYNC pulse shows no edge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            previous_vs <= 1'b1;
            previous_hs <= 1'b1;
        end else if (pixel_reset) begin
            previous_vs <= 1'b1;
            previous_hs <= 1'b1;
        end else if (in_valid) begin
            previous_vs <= in_pair[26];
            previous_hs <= in_pair[25];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_previous <= 1'b0;
        end else begin
            enable_previous <= capture_enable;
        end
    end

    // Decide whether the pair goes into the ring
    assign ring_full = (write_pointer ^ read_pointer) == 11'h400;
    assign start = vsync_edge & capture_enable & ~pixel_reset;
    assign in_frame_entry = in_valid & frame_active & ~discarding & ~vsync_edge & ~pixel_reset;
    assign first_fits = ~stride_zero & ~ring_full;
    assign next_fits = ~room_high[21] & ~ring_full;
    assign write_entry = (start & first_fits) | (in_frame_entry & next_fits);
    assign cut = (start & ~first_fits) | (in_frame_entry & ~next_fits) | (pixel_reset & frame_active & ~discarding);
    assign next_slot = enable_rise ? 9'd0 : following_slot;
    assign entry_slot = start ? next_slot : slot;

    // Track the frame in capture. The room count holds the entries left in the slot less one and turns
    // negative when none are left, so the stride check reads one sign bit. It is split at bit 8, and the
    // upper part's decrement is prepared a cycle ahead, because a borrow reaches it at most once in 256
    // writes and a 30-bit borrow chain does not fit the cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_active <= 1'b0;
            discarding <= 1'b0;
            slot <= '0;
            room_low <= '1;
            room_high <= '1;
            room_high_less_one <= '1;
        end else begin
            if (pixel_reset) begin
                frame_active <= 1'b0;
            end else if (vsync_edge) begin
                frame_active <= capture_enable;
            end
            if (start) begin
                discarding <= ~first_fits;
            end else if (cut) begin
                discarding <= 1'b1;
            end
            if (start) begin
                slot <= next_slot;
            end
            if (start) begin
                room_low <= stride_less_two[7:0];
                room_high <= stride_less_two[29:8];
                room_high_less_one <= stride_high_less_one;
            end else begin
                room_high_less_one <= room_high - 22'd1;
                if (write_entry && room_low == 8'd0) begin
                    room_low <= 8'hFF;
                    room_high <= room_high_less_one;
                end else if (write_entry) begin
                    room_low <= room_low - 8'd1;
                end
            end
        end
    end

    // Choose the slot of the following frame as (slot + 1) modulo the slot count read at this frame's
    // start. A count lowered below the current slot takes a ten-step remainder, which is done long
    // before the next frame of any real video.
    assign slot_candidate = {1'b0, slot} + 10'd1;
    assign modulo_trial = {modulo_remainder[8:0], modulo_dividend[9]};
    assign modulo_next = (modulo_trial >= modulo_divisor) ? modulo_trial - modulo_divisor : modulo_trial;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_step <= 1'b0;
            following_slot <= '0;
            modulo_busy <= 1'b0;
            modulo_count <= '0;
            modulo_dividend <= '0;
            modulo_divisor <= 10'd1;
            modulo_remainder <= '0;
        end else begin
            slot_step <= start;
            if (enable_rise) begin
                following_slot <= '0;
                modulo_busy <= 1'b0;
            end else if (slot_step) begin
                if (slot_candidate < slot_count) begin
                    following_slot <= slot_candidate[8:0];
                end else if (slot_candidate == slot_count) begin
                    following_slot <= '0;
                end else begin
                    modulo_busy <= 1'b1;
                    modulo_count <= 4'd9;
                    modulo_dividend <= slot_candidate;
                    modulo_divisor <= slot_count;
                    modulo_remainder <= '0;
                end
            end else if (modulo_busy) begin
                modulo_dividend <= {modulo_dividend[8:0], 1'b0};
                modulo_remainder <= modulo_next;
                modulo_count <= modulo_count - 4'd1;
                if (modulo_count == 4'd0) begin
                    modulo_busy <= 1'b0;
                    following_slot <= modulo_next[8:0];
                end
            end
        end
    end

    // Keep the base and stride read at the frame start for the drain
    clock_gate u_setting_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (setting_clk)
    );

    always_ff @(posedge setting_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_base_setting <= '0;
            frame_stride_setting <= '0;
        end else begin
            frame_base_setting <= capture_base;
            frame_stride_setting <= capture_stride;
        end
    end

    // Register the counter steps
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_pulse <= 1'b0;
            rise_pulse <= 1'b0;
            line_restart <= 1'b0;
            line_step <= 1'b0;
            cut_pulse <= 1'b0;
            cut_slot <= '0;
        end else begin
            start_pulse <= start;
            rise_pulse <= enable_rise;
            line_restart <= start | (enable_rise & ~frame_active);
            line_step <= hsync_edge & (start | (in_valid & frame_active & ~vsync_edge & ~pixel_reset));
            cut_pulse <= cut;
            cut_slot <= entry_slot;
        end
    end

    // Count frames, lines and cut frames
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_frames <= '0;
            capture_lines <= '0;
            capture_incomplete <= '0;
            capture_last_incomplete <= '0;
        end else begin
            if (rise_pulse) begin
                capture_frames <= {31'd0, start_pulse};
            end else if (start_pulse && capture_frames != 32'hFFFF_FFFF) begin
                capture_frames <= capture_frames + 32'd1;
            end
            if (line_restart) begin
                capture_lines <= {15'd0, line_step};
            end else if (line_step && capture_lines != 16'hFFFF) begin
                capture_lines <= capture_lines + 16'd1;
            end
            if (cut_pulse && capture_incomplete != 32'hFFFF_FFFF) begin
                capture_incomplete <= capture_incomplete + 32'd1;
            end
            if (cut_pulse) begin
                capture_last_incomplete <= cut_slot;
            end
        end
    end

    assign capture_active = frame_active;

    // Write the ring from registers, first-of-frame flag and slot in the spare bits
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_write_enable <= '0;
            write_pointer <= '0;
            commit_pointer <= '0;
        end else begin
            ring_write_enable <= {write_entry & write_pointer[9], write_entry & ~write_pointer[9]};
            write_pointer <= write_pointer + {10'd0, write_entry};
            commit_pointer <= write_pointer;
        end
    end

    always_ff @(posedge clk) begin
        ring_write_address <= write_pointer[8:0];
        ring_write_data <= {entry_slot[4:0], in_pair[53:27], start, entry_slot[8:5], in_pair[26:0]};
    end

    // Read the ring while an entry is committed and a credit is free
    assign read_fire = room & (read_pointer != commit_pointer);
    assign ring_read_enable = {read_fire & read_pointer[9], read_fire & ~read_pointer[9]};
    assign ring_read_address = read_pointer[8:0];

    assign occupancy_next = occupancy + {3'd0, read_fire} - {3'd0, link_push};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= '0;
            occupancy <= '0;
            room <= 1'b0;
            sram_valid <= 1'b0;
            sram_bank <= 1'b0;
            read_valid <= 1'b0;
            read_bank <= 1'b0;
        end else begin
            read_pointer <= read_pointer + {10'd0, read_fire};
            occupancy <= occupancy_next;
            room <= occupancy_next < 4'(CREDITS);
            sram_valid <= read_fire;
            sram_bank <= read_pointer[9];
            read_valid <= sram_valid;
            read_bank <= sram_bank;
        end
    end

    // Take every read data bit straight into a flop
    always_ff @(posedge clk) begin
        read_b0_lo <= ring_read_data_b0_lo;
        read_b0_hi <= ring_read_data_b0_hi;
        read_b1_lo <= ring_read_data_b1_lo;
        read_b1_hi <= ring_read_data_b1_hi;
    end

    // Select the bank and start the slot address as base plus slot times stride. The settings are those
    // of the latest frame start, which match unless they were written while older frames wait in the ring.
    assign read_entry = read_bank ? {read_b1_hi, read_b1_lo} : {read_b0_hi, read_b0_lo};
    assign read_slot = {read_entry[30:27], read_entry[63:59]};

    assign partial[0] = frame_base_setting;
    for (genvar i = 0; i < 9; i++) begin : gen_partial
        assign partial[i + 1] = read_slot[i] ? frame_stride_setting << i : 29'd0;
    end

    // Reduce the ten terms to two in five carry-save levels
    assign {level_1_carry[0], level_1_sum[0]} = compress(partial[0], partial[1], partial[2]);
    assign {level_1_carry[1], level_1_sum[1]} = compress(partial[3], partial[4], partial[5]);
    assign {level_1_carry[2], level_1_sum[2]} = compress(partial[6], partial[7], partial[8]);
    assign {level_2_carry[0], level_2_sum[0]} = compress(level_1_sum[0], level_1_carry[0], level_1_sum[1]);
    assign {level_2_carry[1], level_2_sum[1]} = compress(level_1_carry[1], level_1_sum[2], level_1_carry[2]);
    assign {level_3_carry, level_3_sum} = compress(level_2_sum[0], level_2_carry[0], level_2_sum[1]);
    assign {level_4_carry, level_4_sum} = compress(level_2_carry[1], partial[9], level_3_sum);
    assign {level_5_carry, level_5_sum} = compress(level_3_carry, level_4_sum, level_4_carry);

    clock_gate u_align_gate (
        .clk         (clk),
        .enable      (read_valid),
        .test_enable (scan_en),
        .gated_clk   (align_clk)
    );

    always_ff @(posedge align_clk) begin
        align_first <= read_entry[31];
        align_pair <= {read_entry[58:32], read_entry[26:0]};
        align_sum <= level_5_sum;
        align_carry <= level_5_carry;
    end

    // Address each beat, from the slot base on the first entry of a frame
    assign frame_address = align_sum + align_carry;

    clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (align_valid),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
        beat_address <= align_first ? frame_address : beat_address + 29'd1;
        beat_pair <= align_pair;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            align_valid <= 1'b0;
            beat_valid <= 1'b0;
        end else begin
            align_valid <= read_valid;
            beat_valid <= align_valid;
        end
    end

    // Queue beats that the port stage does not take at once
    assign skid_empty = skid_write_pointer == skid_read_pointer;
    assign link_push = ~link_held & (~skid_empty | beat_valid);
    assign skid_push = beat_valid & ~(link_push & skid_empty);
    assign skid_pop = link_push & ~skid_empty;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_write_pointer <= '0;
            skid_read_pointer <= '0;
        end else begin
            skid_write_pointer <= skid_write_pointer + {2'd0, skid_push};
            skid_read_pointer <= skid_read_pointer + {2'd0, skid_pop};
        end
    end

    for (genvar i = 0; i < 8; i++) begin : gen_skid
        logic        entry_clk;
        logic [28:0] entry_address;
        logic [53:0] entry_pair;

        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (skid_push & (skid_write_pointer == 3'(i))),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_address <= beat_address;
            entry_pair <= beat_pair;
        end

        assign skid_address[i] = entry_address;
        assign skid_pair[i] = entry_pair;
    end

    // Keep the latest beat pushed into the port stage, which is its held entry
    assign push_address = skid_empty ? beat_address : skid_address[skid_read_pointer];
    assign push_pair = skid_empty ? beat_pair : skid_pair[skid_read_pointer];

    clock_gate u_held_gate (
        .clk         (clk),
        .enable      (link_push),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk or negedge rst_n) begin
        if (!rst_n) begin
            held_address <= '0;
            held_pair <= '0;
        end else begin
            held_address <= push_address;
            held_pair <= push_pair;
        end
    end

    // Drive the write link from a two-entry port stage. A beat pushed while the port is stalled is held,
    // and none is pushed while one is held, so mem_wr_ready reaches only these flops.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_wr_valid <= 1'b0;
            link_held <= 1'b0;
        end else begin
            mem_wr_valid <= (mem_wr_valid & ~mem_wr_ready) | link_held | link_push;
            link_held <= mem_wr_valid & ~mem_wr_ready & (link_held | link_push);
        end
    end

    // Load the port registers through a D-input enable rather than a clock gate, because the ready port
    // arrives too late for a gate enable, whose clock pin sits ahead of the registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_wr_addr <= '0;
            output_pair <= '0;
        end else if (!mem_wr_valid || mem_wr_ready) begin
            mem_wr_addr <= link_held ? held_address : push_address;
            output_pair <= link_held ? held_pair : push_pair;
        end
    end

    assign mem_wr_data = {5'd0, output_pair[53:27], 5'd0, output_pair[26:0]};

endmodule
