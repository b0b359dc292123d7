// Read link memory partner

`timescale 1ns/1ps

module read_link_partner
  import dli_bench_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  longint      core_edge,
  input  logic        mem_rd_req_valid,
  output logic        mem_rd_req_ready,
  input  logic [31:3] mem_rd_req_addr,
  output logic        mem_rd_rsp_valid,
  input  logic        mem_rd_rsp_ready,
  output logic [63:0] mem_rd_rsp_data
);

  // Policy, written by the test
  int          latency = 6;
  int          latency_spread = 0;
  int          ready_percent = 100;
  int          response_percent = 100;
  bit          stalled = 0;
  logic [63:0] content_seed = 64'h0123_4567_89AB_CDEF;

  // Stall windows, in core edges from the first request of a frame that is taken once armed, and repeated
  // every stall_period edges when that is not 0
  int     stall_at = 1;
  int     stall_cycles = 1;
  int     stall_period = 0;
  bit     stall_armed = 0;
  longint stall_anchor = -1;
  longint window_waits = 0;

  // Recording layout, for the order check of requests, which a test may turn off
  bit          order_check = 1;
  logic [31:0] replay_base = 0;
  logic [31:0] replay_stride = 0;
  int          replay_frames = 1;
  int          replay_entries = 1;

  // Throughput window over responses
  bit     measure = 0;
  int     measure_window = 512;
  longint measure_first = 0;
  longint measure_last = 0;
  int     measure_count = 0;
  bit     measure_done = 0;

  longint requests = 0;
  longint responses = 0;
  longint frames_started = 0;
  int     frame_now = -1;
  int     entry_now = 0;
  int     frame_entries = 1;
  bit     out_of_order = 0;
  int     errors = 0;

  typedef struct {
    logic [31:0] address;
    longint      due;
  } owed_t;

  // Accepted requests, each with the core edge at which it first appeared on the port
  typedef struct {
    logic [31:0] address;
    longint      offered;
  } taken_t;

  bit          keep_taken = 0;
  taken_t      taken_log [$];
  longint      offer_edge = 0;

  owed_t       owed [$];
  bench_random rng;
  bit          offered = 0;
  logic [31:3] offered_address;
  int          running_edges = 0;

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng = new(64'(seed) + 64'h5244_0000);
    mem_rd_req_ready = 1'b0;
    mem_rd_rsp_valid = 1'b0;
    mem_rd_rsp_data = '0;
  end

  function automatic void fail(string text);
    errors++;
    $display("%0t ERROR read link: %s", $time, text);
  endfunction

  function automatic void start_measure(int window);
    measure = 1;
    measure_window = window;
    measure_count = 0;
    measure_done = 0;
  endfunction

  function automatic int measured_figure();
    return int'((longint'(measure_window) * 1000) / (measure_last - measure_first + 1));
  endfunction

  function automatic int frames_effective();
    if (replay_frames == 0) return 1;
    if (replay_frames > 512) return 512;
    return replay_frames;
  endfunction

  function automatic int entries_effective();
    return (replay_entries == 0) ? 1 : replay_entries;
  endfunction

  function automatic logic [31:0] frame_address(int frame);
    return replay_base + 32'(frame) * replay_stride;
  endfunction

  // Clear the request order tracking, as a core reset does
  function automatic void restart_order();
    frame_now = -1;
    entry_now = 0;
    frames_started = 0;
  endfunction

  // Expect frame 0 next, as after a pixel reset ends the session part way through a frame
  function automatic void end_session();
    frame_now = -1;
    entry_now = 0;
  endfunction

  // Give the frame after the given one, which wraps to 0 once the count is reached or passed
  function automatic int frame_after(int frame);
    return (frame + 1 >= frames_effective()) ? 0 : frame + 1;
  endfunction

  // Check that a request is the next entry of a frame, or entry 0 of the next or first frame, and say
  // whether it starts a frame
  function automatic bit check_request(logic [31:0] address);
    if (frame_now >= 0 && entry_now < frame_entries
        && address == frame_address(frame_now) + 32'(entry_now) * 8) begin
      entry_now++;
      out_of_order = 0;
      return 0;
    end else if ((frame_now < 0 || entry_now == frame_entries) && address == frame_address(0)) begin
      frame_now = 0;
      entry_now = 1;
      frame_entries = entries_effective();
      frames_started++;
    end else if (frame_now >= 0 && entry_now == frame_entries
                 && address == frame_address(frame_after(frame_now))) begin
      frame_now = frame_after(frame_now);
      entry_now = 1;
      frame_entries = entries_effective();
      frames_started++;
    end else begin
      if (!out_of_order)
        fail($sformatf("read request %h is out of order (frame %0d, entry %0d expected next)",
                       address, frame_now, entry_now));
      out_of_order = 1;
      return 0;
    end
    out_of_order = 0;
    return 1;
  endfunction

  // Place the stall window after the first request of the next frame
  function automatic void arm_stall(int at, int cycles, int period = 0);
    stall_at = at;
    stall_cycles = cycles;
    stall_period = period;
    stall_armed = 1;
    stall_anchor = -1;
  endfunction

  function automatic bit in_stall_window(longint edge_number);
    longint since;
    since = edge_number - stall_anchor - longint'(stall_at);
    if (stall_anchor < 0 || since < 0) return 0;
    if (stall_period > 0) since = since % longint'(stall_period);
    return since < longint'(stall_cycles);
  endfunction

  // Take requests and return responses half a cycle before the edge that moves them. Verilator 5.046
  // folds a flag that is cleared and then set from a class method inside a branch, so both
  // decisions are made in straight-line statements.
  always @(negedge clk_core) begin
    bit          ready;
    bit          present;
    bit          take;
    bit          window;
    bit          first;
    logic [31:0] address;
    window = in_stall_window(core_edge + 1);
    ready = rst_core_n === 1'b1 && !stalled && !window && rng.chance(ready_percent);
    take = ready && mem_rd_req_valid === 1'b1;
    if (window && mem_rd_req_valid === 1'b1) window_waits++;
    if (rst_core_n === 1'b1 && running_edges < 2) begin
      if (mem_rd_req_valid === 1'b1) fail("mem_rd_req_valid is high within two core edges of the end of a core reset");
      if (mem_rd_rsp_ready === 1'b1) fail("mem_rd_rsp_ready is high within two core edges of the end of a core reset");
    end
    if (rst_core_n !== 1'b1) begin
      if (mem_rd_req_valid === 1'b1) fail("mem_rd_req_valid is high while rst_core_n is low");
      if (mem_rd_rsp_ready === 1'b1) fail("mem_rd_rsp_ready is high while rst_core_n is low");
      owed.delete();
      offered = 0;
      restart_order();
    end else begin
      if ($isunknown(mem_rd_req_valid)) fail("mem_rd_req_valid is unknown");
      if (offered && (mem_rd_req_valid !== 1'b1 || mem_rd_req_addr !== offered_address))
        fail($sformatf("request %h was withdrawn or changed before it was accepted", {offered_address, 3'b000}));
      if (mem_rd_req_valid === 1'b1 && !offered) offer_edge = core_edge;
      offered = mem_rd_req_valid === 1'b1 && !take;
      offered_address = mem_rd_req_addr;
    end
    if (take) begin
      address = {mem_rd_req_addr, 3'b000};
      requests++;
      first = order_check ? check_request(address) : 0;
      if (keep_taken) taken_log.push_back('{address: address, offered: offer_edge});
      if (first && stall_armed) begin
        stall_anchor = core_edge + 1;
        stall_armed = 0;
      end
      owed.push_back('{address: address, due: core_edge + 2 + latency + rng.below(latency_spread + 1)});
    end
    present = rst_core_n === 1'b1 && owed.size() > 0 && owed[0].due <= core_edge + 1 && rng.chance(response_percent);
    if (present) begin
      if (mem_rd_rsp_ready !== 1'b1) begin
        fail($sformatf("response for %h offered while mem_rd_rsp_ready is low", owed[0].address));
      end else begin
        responses++;
        if (measure && !measure_done) begin
          if (measure_count == 0) measure_first = core_edge + 1;
          measure_count++;
          if (measure_count == measure_window) begin
            measure_last = core_edge + 1;
            measure_done = 1;
            measure = 0;
          end
        end
      end
      mem_rd_rsp_data <= recording_entry(owed[0].address, content_seed);
      if (mem_rd_rsp_ready === 1'b1) void'(owed.pop_front());
    end else begin
      mem_rd_rsp_data <= {rng.next32(), rng.next32()};
    end
    mem_rd_req_ready <= ready;
    mem_rd_rsp_valid <= present;
  end

  // Count the core edges since the end of the last core reset
  always @(posedge clk_core) running_edges = (rst_core_n === 1'b1) ? running_edges + 1 : 0;

endmodule
