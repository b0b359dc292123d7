// Alyssum-DLI reference and scoreboard

`timescale 1ns/1ps

module dli_scoreboard
  import dli_bench_pkg::*;
(
  input  logic        clk_pix,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  longint      pixel_edge,
  input  logic        feed_valid,
  input  longint      feed_index,
  input  logic [55:0] feed_words,
  input  logic [1:0]  feed_kind,
  input  logic        panel_valid,
  input  longint      panel_slot,
  input  logic [55:0] panel_words,
  input  logic        panel_in_reset,
  input  logic        beat_valid,
  input  logic [31:0] beat_address,
  input  logic [63:0] beat_data
);

  localparam int HISTORY = 65536;
  localparam int SOURCE_LIVE = 0;
  localparam int SOURCE_REPLAY = 1;
  localparam int SOURCE_EITHER = 2;
  localparam int MODE_LIVE = 0;
  localparam int MODE_REPLAY = 1;
  localparam int MODE_SPOILED = 2;

  int errors = 0;
  bit verbose = 0;

  initial verbose = $test$plusargs("verbose");

  function automatic void fail(string text);
    errors++;
    $display("%0t ERROR scoreboard: %s", $time, text);
  endfunction

  // A pixel-domain setting as a list of changes, each stamped with the pixel
  // edge at which its write completed
  class setting_timeline;
    longint edges [$];
    int     values [$];
    int     settled;

    function new(int value);
      settled = value;
    endfunction

    function void note(longint edge_number, int value);
      edges.push_back(edge_number);
      values.push_back(value);
    endfunction

    // Give the value seen at a VSYNC, and whether a later value may be seen instead
    function int at(longint vsync, output bit ambiguous, output int other);
      while (edges.size() > 0 && edges[0] < vsync - 16) begin
        settled = values[0];
        void'(edges.pop_front());
        void'(values.pop_front());
      end
      ambiguous = 0;
      other = settled;
      foreach (edges[i]) begin
        if (edges[i] <= vsync + 12 && values[i] != settled) begin
          ambiguous = 1;
          other = values[i];
        end
      end
      return settled;
    endfunction
  endclass

  setting_timeline select_setting;
  setting_timeline jeida_setting;
  setting_timeline offset_setting;

  initial begin
    select_setting = new(0);
    jeida_setting = new(0);
    offset_setting = new(0);
  end

  // Input pairs by the edge that samples their last bit on the latest lane
  logic [55:0] history_words [HISTORY];
  logic [1:0]  history_kind [HISTORY];
  longint      history_index [HISTORY];

  bit     live_enable = 0;
  longint input_vsyncs = 0;
  longint vsync_number [longint];
  longint last_fed = -1;

  function automatic bit known(longint index);
    return index >= 0 && history_index[index % HISTORY] == index;
  endfunction

  function automatic logic [55:0] words_at(longint index);
    return history_words[index % HISTORY];
  endfunction

  //------------------------------------------------------------------
  // Capture model
  //------------------------------------------------------------------

  typedef struct {
    longint      vsync;
    longint      last;
    int          slot;
    logic [31:0] address;
    int          limit;
    bit          jeida;
    int          written;
    bit          forced_incomplete;
    bit          closed;
    int          session;
  } capture_frame_t;

  capture_frame_t capture_frames [$];
  int             capture_current = -1;
  bit             capture_enabled = 0;
  longint         capture_change_edge = -1000000;
  bit             capture_pending_value = 0;
  bit             capture_restart = 0;
  logic [31:0]    capture_base = 0;
  logic [31:0]    capture_stride = 0;
  int             capture_slots = 1;
  int             capture_session = 0;
  int             capture_started = 0;
  longint         capture_beats = 0;
  int             incomplete_seen = 0;
  int             last_incomplete_slot = 0;
  int             frames_judged = 0;
  int             stray_beats = 0;

  // Record an enable or disable written through CONTROL. A change from 0 to 1 starts a new session at the
  // next VSYNC, also when it follows a clear inside a frame that is still being captured.
  function automatic void note_capture(bit enable);
    if (enable != capture_pending_value) capture_change_edge = pixel_edge;
    if (enable && !capture_pending_value) capture_restart = 1;
    capture_pending_value = enable;
  endfunction

  function automatic int slots_effective();
    if (capture_slots == 0) return 1;
    if (capture_slots > 512) return 512;
    return capture_slots;
  endfunction

  // Open a capture frame at a live VSYNC
  function automatic void capture_vsync(longint index);
    capture_frame_t f;
    if (capture_frames.size() > 0 && capture_frames[$].last < 0) capture_frames[$].last = index - 1;
    if (index - capture_change_edge < 40 && index - capture_change_edge > -40)
      fail($sformatf("bench wrote CAPTURE_ENABLE %0d pixel clocks from a VSYNC", index - capture_change_edge));
    if (capture_pending_value && capture_restart) begin
      capture_enabled = 1;
      capture_session++;
      capture_started = 0;
    end else if (!capture_pending_value) begin
      capture_enabled = 0;
    end
    capture_restart = 0;
    if (!capture_enabled) return;
    f.vsync = index;
    f.last = -1;
    f.slot = capture_started % slots_effective();
    f.address = capture_base + 32'(f.slot) * capture_stride;
    f.limit = int'(capture_stride >> 3);
    f.jeida = jeida_at(index);
    f.written = 0;
    f.forced_incomplete = 0;
    f.closed = 0;
    f.session = capture_session;
    capture_started++;
    capture_frames.push_back(f);
  endfunction

  function automatic bit jeida_at(longint index);
    bit ambiguous;
    int other;
    int value;
    value = jeida_setting.at(index, ambiguous, other);
    if (ambiguous) fail("bench wrote JEIDA within 16 pixel clocks of a VSYNC");
    return value[0];
  endfunction

  function automatic logic [63:0] capture_expected(int k, int entry);
    longint index;
    index = capture_frames[k].vsync + entry;
    if (!known(index)) begin
      fail($sformatf("capture entry %0d of the frame at %0d has no recorded input", entry, capture_frames[k].vsync));
      return 'x;
    end
    return decode_words(words_at(index), capture_frames[k].jeida);
  endfunction

  function automatic bit capture_accepts(int k, int entry);
    capture_frame_t f;
    f = capture_frames[k];
    if (f.closed) return 0;
    if (entry >= f.limit) return 0;
    if (f.last >= 0 && f.vsync + entry > f.last) return 0;
    return 1;
  endfunction

  // Judge every write beat against the expected entries, in order
  function automatic void capture_beat(logic [31:0] address, logic [63:0] data);
    int          k;
    int          found;
    logic [63:0] expected;
    capture_beats++;
    found = -1;
    if (capture_current >= 0 && capture_accepts(capture_current, capture_frames[capture_current].written)
        && address == capture_frames[capture_current].address + 32'(capture_frames[capture_current].written) * 8) begin
      found = capture_current;
    end else begin
      for (k = capture_current + 1; k < capture_frames.size(); k++) begin
        if (!capture_frames[k].closed && capture_frames[k].written == 0 && address == capture_frames[k].address) begin
          found = k;
          break;
        end
      end
      if (found >= 0) capture_current = found;
    end
    if (found < 0) begin
      if (stray_beats == 0)
        fail($sformatf("write beat at %h (data %h) matches no expected capture entry", address, data));
      stray_beats++;
      return;
    end
    if (stray_beats > 1) $display("%0t note: %0d write beats in a row matched no expected entry", $time, stray_beats);
    stray_beats = 0;
    expected = capture_expected(found, capture_frames[found].written);
    if (data !== expected)
      fail($sformatf("capture entry %0d of slot %0d at %h: expected %h, written %h", capture_frames[found].written,
                     capture_frames[found].slot, address, expected, data));
    capture_frames[found].written++;
  endfunction

  // Settle the frames that have ended and count the ones cut short
  function automatic void capture_judge(longint upto);
    for (int k = frames_judged; k < capture_frames.size(); k++) begin
      capture_frame_t f;
      int             length;
      bit             complete;
      f = capture_frames[k];
      if (f.last < 0 || f.last >= upto) break;
      length = int'(f.last - f.vsync + 1);
      complete = !f.forced_incomplete && length <= f.limit && f.written == length;
      if (!complete && !f.closed) begin
        incomplete_seen++;
        last_incomplete_slot = f.slot;
      end
      frames_judged = k + 1;
    end
  endfunction

  function automatic int capture_frames_in_session();
    int count;
    count = 0;
    foreach (capture_frames[k]) if (capture_frames[k].session == capture_session) count++;
    return count;
  endfunction

  //------------------------------------------------------------------
  // Panel model
  //------------------------------------------------------------------

  typedef struct {
    int          index;
    longint      release_slot;
    int          entries;
    bit          aborted;
    logic [31:0] base;
    logic [31:0] stride;
    int          vsyncs_waited;
  } replay_frame_t;

  bit          sync_quiet = 1;
  bit          checking = 0;
  bit          latency_search = 0;
  bit          latency_known = 0;
  int          latency = 0;
  int          streak [16];
  bit          underrun_allowed = 0;

  logic [31:0] replay_base = 0;
  logic [31:0] replay_stride = 0;
  int          replay_frames = 1;
  int          replay_entries = 1;
  logic [63:0] content_seed = 64'h0123_4567_89AB_CDEF;

  int            pending_source = SOURCE_LIVE;
  replay_frame_t pending_frame;
  bit            pending_refused = 0;
  bit            underruns_uncertain = 0;
  int            pending_counted = SOURCE_LIVE;
  bit            pending_aborted = 0;
  int            frame_mode = MODE_LIVE;
  replay_frame_t replay_queue [$];
  replay_frame_t replay_now;
  bit            playing = 0;
  int            entry_next = 0;
  bit            session_active = 0;
  int            session_index = 0;
  longint        output_frames = 0;
  int            replay_shown = 0;
  int            replay_completed = 0;
  int            live_shown = 0;
  int            underruns_seen = 0;
  int            slips_seen = 0;
  longint        slot_checks = 0;
  int            frame_jeida = 0;

  // Refuse a replay sample that finds this many taken frames not yet played out (0 takes every sample)
  int            held_limit = 0;
  int            refused_samples = 0;

  // Samples of REPLAY_SELECT by VSYNC number, and the count that REPLAY_PLAYED should hold
  int     played_after [longint];
  longint played_reset_mark = 0;
  int     played_total = 0;
  longint played_reads_vsync [$];
  int     played_reads_value [$];

  function automatic int frames_effective();
    if (replay_frames == 0) return 1;
    if (replay_frames > 512) return 512;
    return replay_frames;
  endfunction

  function automatic logic [63:0] replay_entry(replay_frame_t f, int entry);
    return recording_entry(f.base + 32'(f.index) * f.stride + 32'(entry) * 8, content_seed);
  endfunction

  function automatic bit replay_busy();
    if (playing && !replay_now.aborted) return 1;
    foreach (replay_queue[i]) if (!replay_queue[i].aborted) return 1;
    return 0;
  endfunction

  function automatic logic [55:0] live_expected(longint index);
    logic [55:0] w;
    w = words_at(index) & ~SPARE_MASK;
    if (sync_quiet) w = w & ~SYNC_MASK;
    return w;
  endfunction

  function automatic void note_select(int value);
    select_setting.note(pixel_edge, value);
  endfunction

  function automatic void note_jeida(int value);
    jeida_setting.note(pixel_edge, value);
  endfunction

  function automatic void note_offset(int value);
    offset_setting.note(pixel_edge, value);
  endfunction

  // Record a REPLAY_PLAYED read taken in the frame after a VSYNC
  function automatic void note_played_read(longint vsync, int value);
    played_reads_vsync.push_back(vsync);
    played_reads_value.push_back(value);
  endfunction

  function automatic void check_played_reads();
    while (played_reads_vsync.size() > 0 && played_after.exists(played_reads_vsync[0])) begin
      if (played_after[played_reads_vsync[0]] != played_reads_value[0])
        fail($sformatf("REPLAY_PLAYED read %0d after VSYNC %0d, but %0d replay samples were taken by then",
                       played_reads_value[0], played_reads_vsync[0], played_after[played_reads_vsync[0]]));
      void'(played_reads_vsync.pop_front());
      void'(played_reads_value.pop_front());
    end
  endfunction

  // Give the recording frame that a replay sample takes, as the core's session does
  function automatic replay_frame_t session_take();
    replay_frame_t f;
    if (!session_active) session_index = 0;
    else if (session_index + 1 >= frames_effective()) session_index = 0;
    else session_index++;
    session_active = 1;
    f.index = session_index;
    f.release_slot = 0;
    f.entries = (replay_entries == 0) ? 1 : replay_entries;
    f.aborted = 0;
    f.base = replay_base;
    f.stride = replay_stride;
    f.vsyncs_waited = 0;
    return f;
  endfunction

  // Count the taken frames that have not played out, with the previous sample's frame if it was taken
  function automatic int frames_held(bit previous_taken);
    int count;
    count = previous_taken ? 1 : 0;
    if (playing && !replay_now.aborted) count++;
    foreach (replay_queue[i]) if (!replay_queue[i].aborted) count++;
    return count;
  endfunction

  // Start a frame on the panel at the slot of a live VSYNC pair
  function automatic void frame_start(longint slot, longint index, logic [55:0] seen);
    int            source;
    bit            refused;
    int            held;
    bit            ambiguous;
    int            other;
    int            sample;
    int            offset;
    replay_frame_t f;
    longint        number;
    number = vsync_number[index];
    output_frames++;

    // Drop frames that a core reset cut off
    if (playing && replay_now.aborted) playing = 0;
    while (replay_queue.size() > 0 && replay_queue[0].aborted) void'(replay_queue.pop_front());

    // Make a release that still waits at the third live VSYNC of its frame
    foreach (replay_queue[i]) begin
      replay_queue[i].vsyncs_waited++;
      if (replay_queue[i].vsyncs_waited >= 2 && replay_queue[i].release_slot > slot)
        replay_queue[i].release_slot = slot;
    end

    // Resolve a sample that a write near the VSYNC left open
    source = pending_source;
    f = pending_frame;
    refused = pending_refused;
    if (source == SOURCE_EITHER) begin
      if (replay_busy()) begin
        fail("bench cannot tell the source of a frame while a replay still plays");
        source = SOURCE_LIVE;
      end else if ((seen & ~SPARE_MASK) == live_expected(index)) begin
        source = SOURCE_LIVE;
      end else if (seen == '0) begin
        source = SOURCE_REPLAY;
      end else begin
        fail($sformatf("frame at VSYNC %0d starts with %h, neither live nor blanking", number, seen));
        source = SOURCE_LIVE;
      end
      if (source == SOURCE_REPLAY) f = session_take();
      else session_active = 0;
    end

    // A pixel reset drops the sample from the panel's view but not from the core's count
    if (pending_counted == SOURCE_EITHER) pending_counted = source;
    if (number - 1 > played_reset_mark) begin
      if (pending_counted == SOURCE_REPLAY) played_total++;
      played_after[number - 1] = played_total;
      check_played_reads();
    end

    // Take this VSYNC's samples
    offset = offset_setting.at(index, ambiguous, other);
    if (ambiguous) fail("bench wrote REPLAY_OFFSET within 16 pixel clocks of a VSYNC");
    frame_jeida = jeida_setting.at(index, ambiguous, other);
    if (ambiguous) fail("bench wrote JEIDA within 16 pixel clocks of a VSYNC");
    sample = select_setting.at(index, ambiguous, other);
    pending_refused = 0;
    if (ambiguous) begin
      pending_source = SOURCE_EITHER;
    end else begin
      pending_source = sample;
      if (sample == SOURCE_REPLAY && held_limit > 0) begin
        held = frames_held(source == SOURCE_REPLAY && !refused);

        // The core counts a frame until it has been read into the replay FIFO, some way ahead of the
        // panel, so a count at the limit is unclear while the playing frame is close to its end
        if (held == held_limit && playing && replay_now.entries - entry_next < 48)
          fail($sformatf("bench cannot tell whether the sample at VSYNC %0d finds %0d frames held", number,
                         held_limit));
        pending_refused = held >= held_limit;
      end
      if (pending_refused) refused_samples++;
      else if (sample == SOURCE_REPLAY) pending_frame = session_take();
      else session_active = 0;
    end
    pending_counted = pending_refused ? SOURCE_LIVE : pending_source;

    if (source == SOURCE_LIVE) begin
      frame_mode = replay_busy() ? MODE_SPOILED : MODE_LIVE;
      live_shown++;
    end else if (refused) begin
      frame_mode = MODE_REPLAY;
    end else begin
      f.release_slot = slot + offset;
      f.aborted = pending_aborted;
      replay_queue.push_back(f);
      frame_mode = MODE_REPLAY;
      replay_shown++;
      if (f.aborted) underruns_uncertain = 1;
    end
    pending_aborted = 0;
    if (verbose)
      $display("%0t frame at VSYNC %0d, slot %0d: %s%s, next sample %0d%s, offset %0d, JEIDA %0d", $time, number,
               slot, (source == SOURCE_LIVE) ? "live" : refused ? "replay with no frame taken"
               : $sformatf("replay of recorded frame %0d from slot %0d", f.index, f.release_slot),
               (frame_mode == MODE_SPOILED) ? " (blank after the replay)" : "", pending_source,
               pending_refused ? " (refused)" : "", offset, frame_jeida);
  endfunction

  // Report the first slot of a run of mismatches, and the length of the run when it ends
  int panel_bad_run = 0;
  bit panel_bad_now = 0;

  function automatic void panel_fail(string text);
    if (panel_bad_run == 0) fail(text);
    panel_bad_run++;
    panel_bad_now = 1;
  endfunction

  // Judge one slot on the panel
  function automatic void panel_slot_judge(longint slot, logic [55:0] seen);
    panel_bad_now = 0;
    panel_judge(slot, seen);
    if (!panel_bad_now && panel_bad_run > 0) begin
      if (panel_bad_run > 1) $display("%0t note: the last %0d panel slots did not match", $time, panel_bad_run);
      panel_bad_run = 0;
    end
  endfunction

  function automatic void panel_judge(longint slot, logic [55:0] seen);
    longint      index;
    logic [55:0] expected;
    int          k;
    index = slot - latency;
    if (vsync_number.exists(index)) frame_start(slot, index, seen);
    slot_checks++;

    if (!playing && replay_queue.size() > 0 && replay_queue[0].release_slot <= slot) begin
      replay_now = replay_queue.pop_front();
      playing = 1;
      entry_next = 0;
      if (replay_now.release_slot < slot && !replay_now.aborted) slips_seen++;
    end

    if (playing) begin
      expected = encode_entry(replay_entry(replay_now, entry_next), frame_jeida[0]);
      if (seen == expected) begin
        entry_next++;
        if (entry_next == replay_now.entries) begin
          playing = 0;
          replay_completed++;
        end
      end else if (seen == '0 && (underrun_allowed || replay_now.aborted)) begin
        if (!replay_now.aborted) underruns_seen++;
      end else begin
        panel_fail($sformatf("panel slot %0d: expected entry %0d of recorded frame %0d (%h), seen %h%s", slot,
                             entry_next, replay_now.index, expected, seen, (seen == '0) ? " (underrun)" : ""));
        entry_next++;
        if (entry_next == replay_now.entries) playing = 0;
      end
      return;
    end

    if (frame_mode == MODE_LIVE) begin
      if (!known(index)) begin
        panel_fail($sformatf("panel slot %0d has no recorded input at %0d", slot, index));
        return;
      end
      expected = live_expected(index);
      if ((seen & ~SPARE_MASK) != expected)
        panel_fail($sformatf("panel slot %0d: expected live pair %h, seen %h", slot, expected, seen));
    end else begin
      if (seen != '0) panel_fail($sformatf("panel slot %0d: expected blanking, seen %h", slot, seen));
    end
  endfunction

  // Look for the live latency over random input
  function automatic void latency_slot(longint slot, logic [55:0] seen);
    logic [55:0] mask;
    mask = ~(SPARE_MASK | SYNC_MASK);
    for (int l = 0; l < 16; l++) begin
      longint index;
      index = slot - l;
      if (known(index) && history_kind[index % HISTORY] != 2'(KIND_PRBS) && (words_at(index) & mask) != '0
          && (words_at(index) & mask) == (seen & mask))
        streak[l]++;
      else
        streak[l] = 0;
      if (streak[l] >= 24) begin
        latency = l;
        latency_known = 1;
        latency_search = 0;
        checking = 1;
        foreach (streak[i]) streak[i] = 0;
        break;
      end
    end
  endfunction

  //------------------------------------------------------------------
  // Resets
  //------------------------------------------------------------------

  // Apply what a core reset does to the model. REPLAY_UNDERRUNS restarts from 0, so only frames that the
  // reset cuts off leave its count open.
  function automatic void core_reset_begin();
    underruns_uncertain = 0;
    foreach (capture_frames[k]) begin
      if (capture_frames[k].last < 0) capture_frames[k].last = last_fed;
      capture_frames[k].closed = 1;
    end
    frames_judged = capture_frames.size();
    capture_current = capture_frames.size() - 1;
    capture_enabled = 0;
    capture_pending_value = 0;
    capture_restart = 0;
    incomplete_seen = 0;
    last_incomplete_slot = 0;
    if (playing) begin
      replay_now.aborted = 1;
      underruns_uncertain = 1;
    end
    foreach (replay_queue[i]) begin
      replay_queue[i].aborted = 1;
      underruns_uncertain = 1;
    end
    if (pending_source != SOURCE_LIVE) pending_aborted = 1;
    session_active = 0;
    underruns_seen = 0;
    slips_seen = 0;
    played_total = 0;
    played_reset_mark = input_vsyncs;
  endfunction

  // Hold DE, HS and VS to low from the end of a pixel reset until the links lock again. The
  // slot sampled just before the reset is judged after it starts, so this waits for the end.
  function automatic void pixel_reset_end();
    sync_quiet = 1;
  endfunction

  // The registers send their reset values across when the core reset ends
  function automatic void core_reset_end();
    select_setting.note(pixel_edge + 4, 0);
    jeida_setting.note(pixel_edge + 4, 0);
    offset_setting.note(pixel_edge + 4, 0);
  endfunction

  function automatic void pixel_reset_begin();
    checking = 0;
    latency_known = 0;
    latency_search = 0;
    live_enable = 0;
    playing = 0;
    replay_queue.delete();
    pending_source = SOURCE_LIVE;
    pending_refused = 0;
    pending_aborted = 0;
    frame_mode = MODE_LIVE;
    session_active = 0;
    if (capture_frames.size() > 0 && capture_frames[$].last < 0) begin
      capture_frames[$].last = pixel_edge;
      capture_frames[$].forced_incomplete = 1;
    end
  endfunction


  //------------------------------------------------------------------
  // Processes
  //------------------------------------------------------------------

  // Store each input pair and find live VSYNCs
  always @(posedge clk_pix) begin
    longint index;
    if (feed_valid) begin
      index = feed_index;
      history_words[index % HISTORY] = feed_words;
      history_kind[index % HISTORY] = feed_kind;
      history_index[index % HISTORY] = index;
      last_fed = index;
      if (live_enable && feed_kind == 2'(KIND_VIDEO) && known(index - 1)
          && history_kind[(index - 1) % HISTORY] == 2'(KIND_VIDEO)
          && feed_words[VS0] && !words_at(index - 1)[VS0]) begin
        input_vsyncs++;
        vsync_number[index] = input_vsyncs;
        capture_vsync(index);
      end
    end
  end

  // Judge each panel slot that the PHY received
  always @(posedge clk_pix) begin
    if (panel_valid) begin
      if (panel_in_reset) begin
        if (panel_words != '0) fail($sformatf("panel carries %h during the pixel reset", panel_words));
      end else begin
        if (sync_quiet && (panel_words & SYNC_MASK) != '0)
          fail($sformatf("DE, HS or VS high on the panel while they must be held low: %h", panel_words));
        if (latency_search) latency_slot(panel_slot, panel_words);
        else if (checking) panel_slot_judge(panel_slot, panel_words);
      end
    end
  end

  // Judge write beats on the core clock
  always @(posedge clk_core) begin
    if (beat_valid && rst_core_n === 1'b1) capture_beat(beat_address, beat_data);
  end

endmodule
