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
    output logic        jeida,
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

    logic        mode_current;
    logic        mode_next;
    logic        frame_replay;
    logic        live_suppressed;
    logic        suppress_slot;

    logic [1:0]  release_armed;
    logic [23:0] release_countdown [2];
    logic [1:0]  timer_due;
    logic [1:0]  timer_busy;
    logic        timer_oldest;
    logic        timed_release;
    logic        forced_release;
    logic        load_index;
    logic        release_due;
    logic        release_pending;
    logic [4:0]  release_count;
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
    logic        slip;

    logic        underrun_seen;
    logic        slip_seen;
    logic        vsync_seen;
    logic [15:0] underrun_total;
    logic [7:0]  slip_total;
    logic [16:0] underrun_sum;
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

    // Apply the mapping at the VSYNC while locked, at once while not
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            jeida <= 1'b0;
        end else if (live_vsync || !deskew_locked) begin
            jeida <= jeida_received;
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

    // Time each release from its VSYNC. Two timers cover an offset of up to two frames, and a release
    // still waiting for a timer at a third VSYNC is made at once.
    for (genvar i = 0; i < 2; i++) begin : g_release_timer
        assign timer_due[i] = release_armed[i] & (release_countdown[i] == 24'd0);
        assign timer_busy[i] = release_armed[i] & ~timer_due[i];
    end

    assign sample_released = live_vsync & mode_next & ~sample_dropped;
    assign timed_release = sample_released & ~offset_received_zero;
    assign forced_release = timed_release & (&timer_busy);
    assign load_index = forced_release ? timer_oldest : timer_busy[0];
    assign release_due = (|timer_due) | (sample_released & offset_received_zero) | forced_release;

    for (genvar i = 0; i < 2; i++) begin : g_release_count
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                release_armed[i] <= 1'b0;
                release_countdown[i] <= '0;
            end else if (core_reset) begin
                release_armed[i] <= 1'b0;
            end else if (timed_release && load_index == 1'(i)) begin
                release_armed[i] <= 1'b1;
                release_countdown[i] <= offset_received - 24'd1;
            end else if (release_armed[i]) begin
                release_armed[i] <= (release_countdown[i] != 24'd0);
                release_countdown[i] <= release_countdown[i] - 24'd1;
            end
        end
    end

    // Track the timer loaded first
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            timer_oldest <= 1'b0;
        end else if (timed_release) begin
            timer_oldest <= timer_busy[~load_index] ? ~load_index : load_index;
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
    assign slip = release_due & (continuing | release_pending);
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
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_count <= '0;
            release_pending <= 1'b0;
        end else if (core_reset) begin
            release_count <= '0;
            release_pending <= 1'b0;
        end else if (slip && !release_taken) begin
            release_count <= release_count + {4'd0, ~release_count[4]};
            release_pending <= 1'b1;
        end else if (release_taken && !slip) begin
            release_count <= release_count - 5'd1;
            release_pending <= (release_count != 5'd1);
        end
    end

    // Blank a live frame that a replayed frame overran
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            live_suppressed <= 1'b0;
        end else if (live_vsync) begin
            live_suppressed <= continuing | release_pending | (|timer_busy);
        end
    end

    assign suppress_slot = live_vsync ? (continuing | release_pending | (|timer_busy)) : live_suppressed;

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

    // Count underruns and slips one edge late, which keeps the slot decision off the adders.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            underrun_seen <= 1'b0;
            slip_seen <= 1'b0;
            vsync_seen <= 1'b0;
        end else begin
            underrun_seen <= underrun;
            slip_seen <= slip;
            vsync_seen <= live_vsync;
        end
    end

    // Restart the totals with the VSYNC slot itself, which opens the next frame
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            underrun_total <= '0;
            slip_total <= '0;
        end else if (vsync_seen) begin
            underrun_total <= {15'd0, underrun_seen};
            slip_total <= {7'd0, slip_seen};
        end else begin
            underrun_total <= underrun_total + {15'd0, underrun_seen & ~(&underrun_total)};
            slip_total <= slip_total + {7'd0, slip_seen & ~(&slip_total)};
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
