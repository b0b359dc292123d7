// Replay engine

module replay_engine (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        pixel_reset,
    input  logic        event_valid,
    input  logic        event_replay,
    input  logic [15:0] event_underruns,
    input  logic [7:0]  event_slips,
    input  logic [28:0] replay_base,
    input  logic [28:0] replay_stride,
    input  logic [9:0]  replay_frames,
    input  logic [23:0] replay_entries,
    output logic        replay_active,
    output logic        refusal_toggle,
    output logic [31:0] replay_played,
    output logic [31:0] replay_underruns,
    output logic [31:0] replay_slips,
    output logic        mem_rd_req_valid,
    input  logic        mem_rd_req_ready,
    output logic [28:0] mem_rd_req_addr,
    input  logic        mem_rd_rsp_valid,
    output logic        mem_rd_rsp_ready,
    input  logic [63:0] mem_rd_rsp_data,
    output logic [1:0]  ring_write_enable,
    output logic [8:0]  ring_write_address,
    output logic [63:0] ring_write_data,
    output logic [1:0]  ring_read_enable,
    output logic [8:0]  ring_read_address,
    input  logic [31:0] ring_read_data_b0_lo,
    input  logic [31:0] ring_read_data_b0_hi,
    input  logic [31:0] ring_read_data_b1_lo,
    input  logic [31:0] ring_read_data_b1_hi,
    output logic        fifo_write_enable,
    output logic [55:0] fifo_write_data,
    input  logic        fifo_full
);

    // Granted frames waiting to be fetched or read, and entries between a ring read and the replay FIFO
    localparam int GRANTS = 16;
    localparam int CREDITS = 4;

    logic [8:0]  frames_last;
    logic [23:0] entries_last;

    logic        event_seen;
    logic        event_sample;
    logic [15:0] event_underrun_count;
    logic [7:0]  event_slip_count;
    logic        count_step;
    logic        count_played;
    logic [16:0] underrun_low;
    logic [16:0] slip_low;
    logic        counter_clk;

    logic        session;
    logic        session_taken;
    logic        grant_restart [GRANTS];
    logic        grant_last_known [GRANTS];
    logic [10:0] grant_last_pointer [GRANTS];
    logic [4:0]  grant_write;
    logic [4:0]  grant_head;
    logic [4:0]  grant_request;
    logic [4:0]  grant_request_next;
    logic        grant_full;
    logic        grant_add;
    logic        grant_waiting;
    logic [GRANTS-1:0] last_load;
    logic [10:0] last_request_pointer;

    logic [10:0] request_pointer;
    logic [10:0] offered_pointer;
    logic [10:0] write_pointer;
    logic [10:0] read_pointer;
    logic [10:0] stale_limit;
    logic        ring_room;
    logic        discarding;
    logic        request_issue;
    logic        request_held;
    logic        request_first;
    logic        request_last;
    logic [23:0] request_entry;
    logic [23:0] request_limit;
    logic [23:0] frame_entries_last;
    logic [3:0]  base_stale;
    logic        frame_restart;
    logic [8:0]  frame_index;
    logic [8:0]  following_index;
    logic [8:0]  index_stage_1;
    logic [8:0]  index_stage_2;
    logic [8:0]  next_frame_index;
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
    logic [28:0] base_sum;
    logic [15:0] base_low;
    logic [13:0] base_high_sum;
    logic [13:0] base_high_carry;
    logic [28:0] base_carry;
    logic [28:0] next_frame_base;
    logic [28:0] start_address;
    logic [28:0] issue_address;
    logic [28:0] request_address;
    logic        address_clk;

    logic        response_valid;
    logic [63:0] response_data;
    logic        response_write;

    logic        read_enable;
    logic        read_first;
    logic        read_last;
    logic        credit;
    logic [2:0]  reserved;
    logic [2:0]  reserved_next;

    logic        sram_valid;
    logic        sram_bank;
    logic        sram_first;
    logic        sram_last;
    logic        dout_valid;
    logic        dout_bank;
    logic        dout_first;
    logic        dout_last;
    logic [31:0] dout_b0_lo;
    logic [31:0] dout_b0_hi;
    logic [31:0] dout_b1_lo;
    logic [31:0] dout_b1_hi;
    // Spare bits of an entry are ignored when read
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] dout_entry;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [55:0] dout_beat;

    logic [1:0]  skid_write_pointer;
    logic [1:0]  skid_read_pointer;
    logic [2:0]  skid_count;
    logic        skid_empty;
    logic        skid_push;
    logic        skid_pop;
    logic [55:0] skid_beat [CREDITS];

    // Reduce three vectors to a sum and a carry vector
    function automatic logic [57:0] compress(input logic [28:0] a, input logic [28:0] b, input logic [28:0] c);
        logic [28:0] sum;
        logic [28:0] carry;
        sum = a ^ b ^ c;
        carry = {(a[27:0] & b[27:0]) | (a[27:0] & c[27:0]) | (b[27:0] & c[27:0]), 1'b0};
        return {carry, sum};
    endfunction

    // Register the frame and entry limits, 0 meaning 1
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frames_last <= '0;
            entries_last <= '0;
        end else begin
            if (replay_frames[9]) begin
                frames_last <= 9'd511;
            end else if (replay_frames[8:0] == 9'd0) begin
                frames_last <= 9'd0;
            end else begin
                frames_last <= replay_frames[8:0] - 9'd1;
            end
            if (replay_entries == 24'd0) begin
                entries_last <= 24'd0;
            end else begin
                entries_last <= replay_entries - 24'd1;
            end
        end
    end

    // Grant a frame for each replay sample and end the session on a live sample. A refused sample takes no
    // frame, so the numbering restarts at the first sample taken after a live sample.
    assign grant_full = (grant_write - grant_head) == 5'(GRANTS);
    assign grant_add = event_valid & event_replay & ~grant_full & ~pixel_reset;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            session <= 1'b0;
            session_taken <= 1'b0;
            grant_write <= '0;
        end else if (pixel_reset) begin
            session <= 1'b0;
            session_taken <= 1'b0;
            grant_write <= grant_request;
        end else if (event_valid) begin
            session <= event_replay;
            session_taken <= event_replay & (session_taken | grant_add);
            grant_write <= grant_write + {4'd0, grant_add};
        end
    end

    // Toggle for each refused sample. The register file sends the toggle to the pixel domain with the
    // settings, so that a refused sample releases no frame there.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            refusal_toggle <= 1'b0;
        end else if (pixel_reset) begin
            refusal_toggle <= 1'b0;
        end else if (event_valid && event_replay && grant_full) begin
            refusal_toggle <= ~refusal_toggle;
        end
    end

    // Note each grant's last request one cycle after it is issued. Each grant clock gate then takes its enable
    // from a flop: from the issue logic the enable missed setup at the slow corner, since the gates take the
    // clock about 1.9 ns ahead of the registers. The last entry is read from the ring at the earliest three
    // cycles after its request is issued, so the slot is known before it can be read.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_load <= '0;
            last_request_pointer <= '0;
        end else begin
            last_load <= {GRANTS{request_issue & request_last}} & (GRANTS'(1) << grant_request[3:0]);
            last_request_pointer <= request_pointer;
        end
    end

    // Each grant keeps its restart bit and, once its last request is loaded, the slot of its last entry
    for (genvar i = 0; i < GRANTS; i++) begin : gen_grant
        logic        last_clk;
        logic [10:0] last_pointer;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                grant_restart[i] <= 1'b0;
                grant_last_known[i] <= 1'b0;
            end else if (grant_add && grant_write[3:0] == 4'(i)) begin
                grant_restart[i] <= ~session_taken;
                grant_last_known[i] <= 1'b0;
            end else if (last_load[i]) begin
                grant_last_known[i] <= 1'b1;
            end
        end

        clock_gate u_last_gate (
            .clk         (clk),
            .enable      (last_load[i]),
            .test_enable (scan_en),
            .gated_clk   (last_clk)
        );

        always_ff @(posedge last_clk or negedge rst_n) begin
            if (!rst_n) begin
                last_pointer <= '0;
            end else begin
                last_pointer <= last_request_pointer;
            end
        end

        assign grant_last_pointer[i] = last_pointer;
    end

    assign replay_active = session | (grant_write != grant_head);

    // Count frames taken, underruns and slips, the low halves first and the carries a cycle later
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_seen <= 1'b0;
            event_sample <= 1'b0;
            event_underrun_count <= '0;
            event_slip_count <= '0;
            count_step <= 1'b0;
            count_played <= 1'b0;
            underrun_low <= '0;
            slip_low <= '0;
        end else begin
            event_seen <= event_valid;
            event_sample <= grant_add;
            event_underrun_count <= event_underruns;
            event_slip_count <= event_slips;
            count_step <= event_seen;
            count_played <= event_sample;
            underrun_low <= {1'b0, replay_underruns[15:0]} + {1'b0, event_underrun_count};
            slip_low <= {1'b0, replay_slips[15:0]} + {9'd0, event_slip_count};
        end
    end

    clock_gate u_counter_gate (
        .clk         (clk),
        .enable      (count_step),
        .test_enable (scan_en),
        .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
        if (!rst_n) begin
            replay_played <= '0;
            replay_underruns <= '0;
            replay_slips <= '0;
        end else begin
            if (count_played && replay_played != 32'hFFFF_FFFF) begin
                replay_played <= replay_played + 32'd1;
            end
            if (underrun_low[16] && replay_underruns[31:16] == 16'hFFFF) begin
                replay_underruns <= 32'hFFFF_FFFF;
            end else begin
                replay_underruns <= {replay_underruns[31:16] + {15'd0, underrun_low[16]}, underrun_low[15:0]};
            end
            if (slip_low[16] && replay_slips[31:16] == 16'hFFFF) begin
                replay_slips <= 32'hFFFF_FFFF;
            end else begin
                replay_slips <= {replay_slips[31:16] + {15'd0, slip_low[16]}, slip_low[15:0]};
            end
        end
    end

    // Keep the slots reserved from each request load to its ring read within the ring
    assign ring_room = (request_pointer - read_pointer) < 11'd1024;
    assign grant_waiting = grant_request != grant_write;
    assign request_issue = ~request_held & grant_waiting & ~discarding & ~pixel_reset & ring_room
                           & ~(request_first & (|base_stale));
    assign request_limit = request_first ? entries_last : frame_entries_last;
    assign request_last = request_entry == request_limit;
    assign frame_restart = grant_restart[grant_request[3:0]];
    assign start_address = frame_restart ? replay_base : next_frame_base;

    // Step the request cursor, taking the next grant index from a register of its own
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_pointer <= '0;
            grant_request <= '0;
            grant_request_next <= 5'd1;
            request_entry <= '0;
            request_first <= 1'b1;
            base_stale <= '0;
        end else if (pixel_reset) begin
            request_pointer <= offered_pointer;
            request_entry <= '0;
            request_first <= 1'b1;
            base_stale <= '0;
        end else begin
            base_stale <= {base_stale[2:0], request_issue & request_first};
            if (request_issue) begin
                request_pointer <= request_pointer + 11'd1;
                request_first <= request_last;
                if (request_last) begin
                    request_entry <= '0;
                    grant_request <= grant_request_next;
                    grant_request_next <= grant_request_next + 5'd1;
                end else begin
                    request_entry <= request_entry + 24'd1;
                end
            end
        end
    end

    // Read the frame index and length at the first request of each frame
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_index <= '0;
            frame_entries_last <= '0;
        end else if (request_issue && request_first) begin
            frame_index <= frame_restart ? 9'd0 : next_frame_index;
            frame_entries_last <= entries_last;
        end
    end

    // Form the next frame's start as base plus index times stride over four cycles, and hold
    // the first request of a frame until the sum has caught up. The index travels beside the sum, so that a
    // frame count written at any time gives each frame an address and a number from one value.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            following_index <= '0;
        end else if (frame_index >= frames_last) begin
            following_index <= '0;
        end else begin
            following_index <= frame_index + 9'd1;
        end
    end

    assign partial[0] = replay_base;
    for (genvar i = 0; i < 9; i++) begin : gen_partial
        assign partial[i + 1] = following_index[i] ? replay_stride << i : 29'd0;
    end

    assign {level_1_carry[0], level_1_sum[0]} = compress(partial[0], partial[1], partial[2]);
    assign {level_1_carry[1], level_1_sum[1]} = compress(partial[3], partial[4], partial[5]);
    assign {level_1_carry[2], level_1_sum[2]} = compress(partial[6], partial[7], partial[8]);
    assign {level_2_carry[0], level_2_sum[0]} = compress(level_1_sum[0], level_1_carry[0], level_1_sum[1]);
    assign {level_2_carry[1], level_2_sum[1]} = compress(level_1_carry[1], level_1_sum[2], level_1_carry[2]);
    assign {level_3_carry, level_3_sum} = compress(level_2_sum[0], level_2_carry[0], level_2_sum[1]);
    assign {level_4_carry, level_4_sum} = compress(level_2_carry[1], partial[9], level_3_sum);
    assign {level_5_carry, level_5_sum} = compress(level_3_carry, level_4_sum, level_4_carry);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            base_sum <= '0;
            base_carry <= '0;
            base_low <= '0;
            base_high_sum <= '0;
            base_high_carry <= '0;
            next_frame_base <= '0;
            index_stage_1 <= '0;
            index_stage_2 <= '0;
            next_frame_index <= '0;
        end else begin
            base_sum <= level_5_sum;
            base_carry <= level_5_carry;
            base_low <= {1'b0, base_sum[14:0]} + {1'b0, base_carry[14:0]};
            base_high_sum <= base_sum[28:15];
            base_high_carry <= base_carry[28:15];
            next_frame_base <= {base_high_sum + base_high_carry + {13'd0, base_low[15]}, base_low[14:0]};
            index_stage_1 <= following_index;
            index_stage_2 <= index_stage_1;
            next_frame_index <= index_stage_2;
        end
    end

    // Keep the address of the latest request, which also serves as the held entry of the port stage
    assign issue_address = request_first ? start_address : request_address + 29'd1;

    clock_gate u_address_gate (
        .clk         (clk),
        .enable      (request_issue),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk or negedge rst_n) begin
        if (!rst_n) begin
            request_address <= '0;
        end else begin
            request_address <= issue_address;
        end
    end

    // Offer requests from a two-entry port stage. A request issued while the port is stalled is held, and
    // no request is issued while one is held, so mem_rd_req_ready reaches only these flops. On a pixel
    // reset the held request is dropped and the offered one stays until it is accepted.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_rd_req_valid <= 1'b0;
            request_held <= 1'b0;
        end else begin
            mem_rd_req_valid <= (mem_rd_req_valid & ~mem_rd_req_ready) | (request_held & ~pixel_reset)
                                | request_issue;
            request_held <= mem_rd_req_valid & ~mem_rd_req_ready & (request_held | request_issue) & ~pixel_reset;
        end
    end

    // Load the port address through a D-input enable rather than a clock gate, because the ready port
    // arrives too late for a gate enable, whose clock pin sits ahead of the registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_rd_req_addr <= '0;
        end else if (!mem_rd_req_valid || mem_rd_req_ready) begin
            mem_rd_req_addr <= request_held ? request_address : issue_address;
        end
    end

    // Register each response at the port, with ready high except in reset
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_rd_rsp_ready <= 1'b0;
            response_valid <= 1'b0;
        end else begin
            mem_rd_rsp_ready <= 1'b1;
            response_valid <= mem_rd_rsp_valid & mem_rd_rsp_ready;
        end
    end

    always_ff @(posedge clk) begin
        response_data <= mem_rd_rsp_data;
    end

    // Write kept responses at the write pointer, which also steps over discarded ones
    assign response_write = response_valid & ~discarding & ~pixel_reset;
    assign ring_write_enable = {response_write & write_pointer[9], response_write & ~write_pointer[9]};
    assign ring_write_address = write_pointer[8:0];
    assign ring_write_data = response_data;

    // End the session on a pixel reset. The ring is emptied by moving the read pointer to the request
    // pointer, and the write pointer then steps over each owed response until it reaches that point.
    // A held request never reaches the port, so it is taken off the request pointer.
    assign offered_pointer = request_pointer - {10'd0, request_held};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            stale_limit <= '0;
            discarding <= 1'b0;
        end else begin
            write_pointer <= write_pointer + {10'd0, response_valid};
            if (pixel_reset) begin
                stale_limit <= offered_pointer;
                discarding <= 1'b1;
            end else if (write_pointer == stale_limit) begin
                discarding <= 1'b0;
            end
        end
    end

    // Read while the ring holds an entry. The bank read enable must settle in one cycle, so it uses
    // registered pointers and flags only.
    assign read_enable = (read_pointer != write_pointer) & credit & ~discarding & ~pixel_reset;
    assign ring_read_enable = {read_enable & read_pointer[9], read_enable & ~read_pointer[9]};
    assign ring_read_address = read_pointer[8:0];
    assign read_last = grant_last_known[grant_head[3:0]] & (read_pointer == grant_last_pointer[grant_head[3:0]]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= '0;
            read_first <= 1'b1;
            grant_head <= '0;
        end else if (pixel_reset) begin
            read_pointer <= offered_pointer;
            read_first <= 1'b1;
            grant_head <= grant_request;
        end else if (read_enable) begin
            read_pointer <= read_pointer + 11'd1;
            read_first <= read_last;
            if (read_last) begin
                grant_head <= grant_head + 5'd1;
            end
        end
    end

    // Reserve a credit at the read, return it at the push into the replay FIFO
    assign reserved_next = reserved + {2'd0, read_enable} - {2'd0, fifo_write_enable};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reserved <= '0;
            credit <= 1'b0;
        end else if (pixel_reset) begin
            reserved <= '0;
            credit <= 1'b0;
        end else begin
            reserved <= reserved_next;
            credit <= reserved_next < 3'(CREDITS);
        end
    end

    // Carry the flags beside the macro output and the dout1 flops
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_valid <= 1'b0;
            sram_bank <= 1'b0;
            sram_first <= 1'b0;
            sram_last <= 1'b0;
            dout_valid <= 1'b0;
            dout_bank <= 1'b0;
            dout_first <= 1'b0;
            dout_last <= 1'b0;
        end else begin
            sram_valid <= read_enable;
            sram_bank <= read_pointer[9];
            sram_first <= read_first;
            sram_last <= read_last;
            dout_valid <= sram_valid & ~pixel_reset;
            dout_bank <= sram_bank;
            dout_first <= sram_first;
            dout_last <= sram_last;
        end
    end

    always_ff @(posedge clk) begin
        dout_b0_lo <= ring_read_data_b0_lo;
        dout_b0_hi <= ring_read_data_b0_hi;
        dout_b1_lo <= ring_read_data_b1_lo;
        dout_b1_hi <= ring_read_data_b1_hi;
    end

    assign dout_entry = dout_bank ? {dout_b1_hi, dout_b1_lo} : {dout_b0_hi, dout_b0_lo};
    assign dout_beat = {dout_last, dout_first, dout_entry[58:32], dout_entry[26:0]};

    // Push into the replay FIFO, holding beats in a small queue while it is full
    assign skid_empty = skid_count == 3'd0;
    assign fifo_write_enable = (~skid_empty | dout_valid) & ~fifo_full & ~pixel_reset;
    assign fifo_write_data = skid_empty ? dout_beat : skid_beat[skid_read_pointer];
    assign skid_push = dout_valid & ~pixel_reset & ~(fifo_write_enable & skid_empty);
    assign skid_pop = fifo_write_enable & ~skid_empty;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_write_pointer <= '0;
            skid_read_pointer <= '0;
            skid_count <= '0;
        end else if (pixel_reset) begin
            skid_write_pointer <= '0;
            skid_read_pointer <= '0;
            skid_count <= '0;
        end else begin
            skid_write_pointer <= skid_write_pointer + {1'b0, skid_push};
            skid_read_pointer <= skid_read_pointer + {1'b0, skid_pop};
            skid_count <= skid_count + {2'd0, skid_push} - {2'd0, skid_pop};
        end
    end

    for (genvar i = 0; i < CREDITS; i++) begin : gen_skid
        logic        entry_clk;
        logic [55:0] entry_beat;

        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (skid_push & (skid_write_pointer == 2'(i))),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_beat <= dout_beat;
        end

        assign skid_beat[i] = entry_beat;
    end

endmodule
