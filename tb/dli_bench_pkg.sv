// Alyssum-DLI bench package

`timescale 1ns/1ps

package dli_bench_pkg;

  // Pixel as {VS, HS, DE, red, green, blue}, the layout of one half of a ring entry
  typedef logic [26:0] pixel_t;

  localparam logic [6:0] CLOCK_WORD = 7'b1100011;

  // Stream kinds that the PHY sends
  localparam int KIND_NOISE = 0;
  localparam int KIND_VIDEO = 1;
  localparam int KIND_PRBS  = 2;
  localparam int KIND_ZERO  = 3;

  // Bit positions of DE, VS, HS and lane 3 bit 6 in the 56-bit word of a pair
  localparam int DE0 = 20;
  localparam int VS0 = 19;
  localparam int HS0 = 18;
  localparam int DE1 = 48;
  localparam int VS1 = 47;
  localparam int HS1 = 46;
  localparam int SPARE0 = 27;
  localparam int SPARE1 = 55;

  localparam logic [55:0] SYNC_MASK  = (56'd1 << DE0) | (56'd1 << VS0) | (56'd1 << HS0)
                                     | (56'd1 << DE1) | (56'd1 << VS1) | (56'd1 << HS1);
  localparam logic [55:0] SPARE_MASK = (56'd1 << SPARE0) | (56'd1 << SPARE1);

  // Map one pixel onto four lane words, lane 0 in bits [6:0]
  function automatic logic [27:0] encode_pixel(pixel_t p, bit jeida);
    logic [7:0] r;
    logic [7:0] g;
    logic [7:0] b;
    logic [6:0] l0;
    logic [6:0] l1;
    logic [6:0] l2;
    logic [6:0] l3;
    b = p[7:0];
    g = p[15:8];
    r = p[23:16];
    if (!jeida) begin
      l0 = {g[0], r[5:0]};
      l1 = {b[1:0], g[5:1]};
      l2 = {p[24], p[26], p[25], b[5:2]};
      l3 = {1'b0, b[7:6], g[7:6], r[7:6]};
    end else begin
      l0 = {g[2], r[7:2]};
      l1 = {b[3:2], g[7:3]};
      l2 = {p[24], p[26], p[25], b[7:4]};
      l3 = {1'b0, b[1:0], g[1:0], r[1:0]};
    end
    return {l3, l2, l1, l0};
  endfunction

  // Recover one pixel from four lane words
  function automatic pixel_t decode_pixel(logic [27:0] w, bit jeida);
    logic [6:0] l0;
    logic [6:0] l1;
    logic [6:0] l2;
    logic [6:0] l3;
    logic [7:0] r;
    logic [7:0] g;
    logic [7:0] b;
    l0 = w[6:0];
    l1 = w[13:7];
    l2 = w[20:14];
    l3 = w[27:21];
    if (!jeida) begin
      r = {l3[1:0], l0[5:0]};
      g = {l3[3:2], l1[4:0], l0[6]};
      b = {l3[5:4], l2[3:0], l1[6:5]};
    end else begin
      r = {l0[5:0], l3[1:0]};
      g = {l1[4:0], l0[6], l3[3:2]};
      b = {l2[3:0], l1[6:5], l3[5:4]};
    end
    return {l2[5], l2[4], l2[6], r, g, b};
  endfunction

  function automatic logic [55:0] encode_entry(logic [63:0] entry, bit jeida);
    return {encode_pixel(entry[58:32], jeida), encode_pixel(entry[26:0], jeida)};
  endfunction

  function automatic logic [63:0] decode_words(logic [55:0] words, bit jeida);
    return {5'd0, decode_pixel(words[55:28], jeida), 5'd0, decode_pixel(words[27:0], jeida)};
  endfunction

  // Mix a 64-bit value (splitmix64 finalizer)
  function automatic logic [63:0] mix64(logic [63:0] x);
    logic [63:0] z;
    z = x + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  // Give the replay recording's entry at a byte address. Pixel 0 DE is forced high
  // so that no entry looks like blanking, and the ignored bits carry garbage.
  function automatic logic [63:0] recording_entry(logic [31:0] address, logic [63:0] seed);
    logic [63:0] value;
    value = mix64({32'd0, address} ^ seed);
    value[24] = 1'b1;
    return value;
  endfunction

  function automatic logic [63:0] clean_entry(logic [63:0] entry);
    return entry & 64'h07FF_FFFF_07FF_FFFF;
  endfunction

  // Random numbers, one stream per user
  class bench_random;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = mix64(seed) | 64'd1;
    endfunction

    function logic [31:0] next32();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[47:16];
    endfunction

    function int below(int limit);
      return int'(next32() % limit);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

endpackage
