// Live or replay injection select

module injection_select (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        core_reset,
    input  logic [53:0] live_pair,
    input  logic        settings_valid,
    input  logic        settings_jeida,
    input  logic        settings_replay_select,
    input  logic [23:0] settings_offset,
    input  logic        settings_refusal,
    input  logic        deskew_locked,
    input  logic        arriving_vsync,
    output logic        decode_jeida,
    output logic        encode_jeida,
    input  logic [55:0] replay_data,
    input  logic        replay_empty,
    output logic        replay_pop,
    output logic [53:0] out_pair,
    output logic        event_valid,
    input  logic        event_ready,
    output logic        event_replay,
    output logic [15:0] event_underruns,
    output logic [7:0]  event_slips
);

    logic        replay_choice;
    logic        jeida_received;
    logic [23:0] offset_received;
    logic        offset_received_zero;
    logic        refusal_received;
    logic        refusal_notice;
    logic        sample_dropped;
    logic        sample_released;

    logic        vertical_sync_previous;
    logic        live_vsync;
    logic        arriving_live_vsync;
    logic        live_jeida;

    logic        mode_current;
    logic        mode_next;
    logic        frame_replay;
    logic        live_suppressed;
    logic        suppress_slot;

    logic [1:0]  release_armed;
    logic [23:0] release_countdown [2];
    logic [1:0]  release_late;
    logic [1:0]  timer_due;
    logic [1:0]  timer_busy;
    logic [1:0]  timer_forced;
    logic [1:0]  timer_release;
    logic        timed_release;
    logic        vsync_release;
    logic        load_index;
    logic        release_due;
    logic [1:0]  release_number;
    logic        release_pending;
    logic [4:0]  release_count;
    logic [5:0]  count_sum;
    logic [4:0]  count_next;
    logic        release_taken;

    logic        head_last;
    logic        head_first;
    logic        playing;
    logic        continuing;
    logic        frame_flushed;
    logic        starting;
    logic        active;
    logic        discard;
    logic        underrun;
    logic        underrun_counted;
    logic [1:0]  slip;

    logic        underrun_seen;
    logic [1:0]  slip_seen;
    logic        vsync_seen;
    logic [15:0] underrun_total;
    logic [7:0]  slip_total;
    logic [16:0] underrun_sum;
    logic [8:0]  slip_step;
    logic [8:0]  slip_sum;
    logic        event_taken;

    // Keep the received settings
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            replay_choice <= 1'b0;
            jeida_received <= 1'b0;
            offset_received <= '0;
            offset_received_zero <= 1'b1;
            refusal_received <= 1'b0;
        end else if (settings_valid) begin
            replay_choice <= settings_replay_select;
            jeida_received <= settings_jeida;
            offset_received <= settings_offset;
            offset_received_zero <= (settings_offset == 24'd0);
            refusal_received <= settings_refusal;
        end
    end

    // Find the live VSYNC
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            vertical_sync_previous <= 1'b0;
        end else begin
            vertical_sync_previous <= live_pair[26];
        end
    end

    assign live_vsync = live_pair[26] & ~vertical_sync_previous & deskew_locked;

    // Apply the mapping from the VSYNC pair on while locked, at once while not. VS has the same lane bit in
    // both mappings, so the VSYNC is found at the unpackers' input and the VSYNC pair is decoded in the new
    // mapping. The packers take the mapping of the pair that they encode, two registers later.
    assign arriving_live_vsync = arriving_vsync & ~live_pair[26] & deskew_locked;
    assign decode_jeida = (arriving_live_vsync || !deskew_locked) ? jeida_received : live_jeida;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            live_jeida <= 1'b0;
            encode_jeida <= 1'b0;
        end else begin
            live_jeida <= decode_jeida;
            encode_jeida <= live_jeida;
        end
    end

    // Step the frame modes at each VSYNC
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode_current <= 1'b0;
            mode_next <= 1'b0;
        end else if (live_vsync) begin
            mode_current <= mode_next;
            mode_next <= replay_choice;
        end
    end

    assign frame_replay = live_vsync ? mode_next : mode_current;

    // Release nothing at the next VSYNC for a sample that the replay engine refused or that a core reset
    // dropped. A refusal toggle arrives well within the frame after the VSYNC that took the sample.
    assign refusal_notice = settings_valid & ~core_reset & (settings_refusal ^ refusal_received);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_dropped <= 1'b0;
        end else if (core_reset || refusal_notice) begin
            sample_dropped <= 1'b1;
        end else if (live_vsync) begin
            sample_dropped <= 1'b0;
        end
    end

    // Time each release from its VSYNC. Two timers cover an offset of up to two frames. A timer that has
    // passed one VSYNC (release_late) and is still counting at the next is released there and freed, so at a
    // VSYNC at most one timer is busy and not late, and the timed release of that VSYNC always finds a free one.
    // Both can be busy after it, with an offset above one live frame.
    for (genvar i = 0; i < 2; i++) begin : g_release_timer
        assign timer_due[i] = release_armed[i] & (release_countdown[i] == 24'd0);
        assign timer_busy[i] = release_armed[i] & ~timer_due[i];
        assign timer_forced[i] = timer_busy[i] & release_late[i] & live_vsync;
        assign timer_release[i] = timer_due[i] | timer_forced[i];
    end

    assign sample_released = live_vsync & mode_next & ~sample_dropped;
    assign timed_release = sample_released & ~offset_received_zero;
    assign vsync_release = sample_released & offset_received_zero;
    assign load_index = timer_busy[0] & ~timer_forced[0];

    // Count the releases of this slot, up to three
    assign release_due = (|timer_release) | vsync_release;
    assign release_number = {1'b0, timer_release[0]} + {1'b0, timer_release[1]} + {1'b0, vsync_release};

    for (genvar i = 0; i < 2; i++) begin : g_release_count
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                release_armed[i] <= 1'b0;
                release_late[i] <= 1'b0;
                release_countdown[i] <= '0;
            end else if (core_reset) begin
                release_armed[i] <= 1'b0;
            end else if (timed_release && load_index == 1'(i)) begin
                release_armed[i] <= 1'b1;
                release_late[i] <= 1'b0;
                release_countdown[i] <= offset_received - 24'd1;
            end else if (timer_forced[i]) begin
                release_armed[i] <= 1'b0;
            end else if (release_armed[i]) begin
                release_armed[i] <= (release_countdown[i] != 24'd0);
                release_late[i] <= release_late[i] | live_vsync;
                release_countdown[i] <= release_countdown[i] - 24'd1;
            end
        end
    end

    // Play the released frames
    assign head_first = replay_data[54];
    assign head_last = replay_data[55];

    // End a frame that a core reset flushed at the next VSYNC. Any other frame plays on through an underrun.
    assign continuing = playing & ~(live_vsync & frame_flushed);
    assign starting = ~continuing & (release_pending | release_due);
    assign active = continuing | starting;
    assign underrun = active & replay_empty;
    assign slip = release_number - {1'b0, starting & ~release_pending};
    assign release_taken = starting & release_pending;

    // Drop leftover entries of an ended frame while nothing plays
    assign discard = ~active & ~replay_empty & ~head_first;
    assign replay_pop = (active & ~replay_empty) | discard;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            playing <= 1'b0;
            frame_flushed <= 1'b0;
        end else begin
            playing <= active & ~(~replay_empty & head_last);
            frame_flushed <= core_reset | (frame_flushed & ~live_vsync);
        end
    end

    // Count the releases owed behind the playing frame, up to 16, the most taken frames that the replay engine
    // holds. release_pending repeats a nonzero count from a flop of its own, so that the slot decision does not
    // wait for a compare.
    assign count_sum = {1'b0, release_count} + {4'd0, slip} - {5'd0, release_taken};
    assign count_next = (count_sum > 6'd16) ? 5'd16 : count_sum[4:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_count <= '0;
            release_pending <= 1'b0;
        end else if (core_reset) begin
            release_count <= '0;
            release_pending <= 1'b0;
        end else begin
            release_count <= count_next;
            release_pending <= (count_next != 5'd0);
        end
    end

    // Blank a live frame that a replayed frame overran
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            live_suppressed <= 1'b0;
        end else if (live_vsync) begin
            live_suppressed <= continuing | release_pending | (|release_armed);
        end
    end

    // A timer due in the VSYNC slot itself holds the frame too, because its frame ends inside it
    assign suppress_slot = live_vsync ? (continuing | release_pending | (|release_armed)) : live_suppressed;

    // Select the pair for this slot
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_pair <= '0;
        end else if (active) begin
            out_pair <= replay_empty ? 54'd0 : replay_data[53:0];
        end else if (frame_replay || suppress_slot) begin
            out_pair <= '0;
        end else begin
            out_pair <= live_pair;
        end
    end

    // Count underruns and slips one edge late, which keeps the slot decision off the adders. The slots of a
    // frame that a core reset flushed are not counted: its entries were dropped with the replay FIFO, so it plays
    // on empty until its VSYNC, and the replay engine restarted its counts with the reset. Nor is a slot of the
    // reset itself, which the clear below would otherwise miss by one edge.
    assign underrun_counted = underrun & ~(continuing & frame_flushed) & ~core_reset;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            underrun_seen <= 1'b0;
            slip_seen <= '0;
            vsync_seen <= 1'b0;
        end else begin
            underrun_seen <= underrun_counted;
            slip_seen <= slip;
            vsync_seen <= live_vsync;
        end
    end

    // Restart the totals with the VSYNC slot itself, which opens the next frame. A core reset clears them,
    // because the replay engine restarts its counters from 0 and the frames counted here are dropped.
    assign slip_step = {1'b0, slip_total} + {7'd0, slip_seen};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            underrun_total <= '0;
            slip_total <= '0;
        end else if (core_reset) begin
            underrun_total <= '0;
            slip_total <= '0;
        end else if (vsync_seen) begin
            underrun_total <= {15'd0, underrun_seen};
            slip_total <= {6'd0, slip_seen};
        end else begin
            underrun_total <= underrun_total + {15'd0, underrun_seen & ~(&underrun_total)};
            slip_total <= slip_step[7:0] | {8{slip_step[8]}};
        end
    end

    // Raise the event one edge after the VSYNC, adding the counts of an event not yet taken
    assign event_taken = event_valid & event_ready;
    assign underrun_sum = {1'b0, event_underruns} + {1'b0, underrun_total};
    assign slip_sum = {1'b0, event_slips} + {1'b0, slip_total};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_valid <= 1'b0;
            event_replay <= 1'b0;
            event_underruns <= '0;
            event_slips <= '0;
        end else if (vsync_seen) begin
            event_valid <= 1'b1;
            event_replay <= mode_next;
            if (event_taken) begin
                event_underruns <= underrun_total;
                event_slips <= slip_total;
            end else begin
                event_underruns <= underrun_sum[15:0] | {16{underrun_sum[16]}};
                event_slips <= slip_sum[7:0] | {8{slip_sum[8]}};
            end
        end else if (event_taken) begin
            event_valid <= 1'b0;
            event_underruns <= '0;
            event_slips <= '0;
        end
    end

endmodule
