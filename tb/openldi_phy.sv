// OpenLDI PHY model

`timescale 1ns/1ps

module openldi_phy
  import dli_bench_pkg::*;
(
  input  logic        clk_pix,
  input  logic        rst_pix_n,
  input  longint      pixel_edge,
  output logic [55:0] phy_rx_data,
  output logic [13:0] phy_rx_clk_lane,
  input  logic [55:0] phy_tx_data,
  input  logic [13:0] phy_tx_clk_lane,
  output logic        feed_valid,
  output longint      feed_index,
  output logic [55:0] feed_words,
  output logic [1:0]  feed_kind,
  output logic        panel_valid,
  output longint      panel_slot,
  output logic [55:0] panel_words,
  output logic        panel_in_reset
);

  // Stream settings, written by the test
  int  kind = KIND_NOISE;
  bit  jeida = 0;
  int  lag [8] = '{default: 3};
  int  bit_phase [2] = '{0, 0};
  int  bad_lane = -1;
  int  line_length = 48;
  int  frame_lines = 12;

  // Frame layout options: VS rising with HS at the start of line 0, and colour bits in blanking pairs
  bit  vsync_with_hs = 0;
  bit  blank_colour = 0;

  // Frame position of the next pair
  int x = 0;
  int y = 0;

  int           errors = 0;
  bench_random  rng;
  logic [6:0]   lane_history [8][32];
  logic [6:0]   delayed_previous [8];
  logic [6:0]   prbs_history;

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng = new(64'(seed) + 64'h5048_5900);
    prbs_history = 7'h5A;
    foreach (delayed_previous[k]) delayed_previous[k] = 7'd0;
    foreach (lane_history[k, i]) lane_history[k][i] = 7'd0;
    phy_rx_data = '0;
    phy_rx_clk_lane = {CLOCK_WORD, CLOCK_WORD};
    feed_valid = 1'b0;
    feed_index = 0;
    feed_words = '0;
    feed_kind = 2'd0;
    panel_valid = 1'b0;
    panel_slot = 0;
    panel_words = '0;
    panel_in_reset = 1'b1;
  end

  function automatic void fail(string text);
    errors++;
    $display("%0t ERROR phy: %s", $time, text);
  endfunction

  function automatic int highest_lag();
    int m;
    m = 0;
    foreach (lag[k]) if (lag[k] > m) m = lag[k];
    return m;
  endfunction

  // Give the next PRBS7 word, earlier bit in bit 6
  function automatic logic [6:0] prbs_word();
    logic [6:0] w;
    logic       b;
    for (int i = 6; i >= 0; i--) begin
      b = prbs_history[5] ^ prbs_history[6];
      prbs_history = {prbs_history[5:0], b};
      w[i] = b;
    end
    return w;
  endfunction

  function automatic pixel_t random_pixel(bit de, bit hs, bit vs);
    logic [31:0] r;
    r = rng.next32();
    return {vs, hs, de, r[23:0]};
  endfunction

  // Build the source words of the next pair
  function automatic logic [55:0] next_pair_words();
    logic [55:0] words;
    pixel_t      p0;
    pixel_t      p1;
    bit          de;
    bit          hs;
    bit          vs;
    logic [6:0]  w;
    logic [31:0] r;
    case (kind)
      KIND_VIDEO: begin
        hs = (x < 4);
        if (vsync_with_hs) vs = (y < 2);
        else vs = (y == 0 && x >= line_length / 2) || (y == 1) || (y == 2 && x < line_length / 2);
        de = (y >= 3) && (x >= 8) && (x < line_length - 4);
        if (de) begin
          p0 = random_pixel(1'b1, hs, vs);
          p1 = random_pixel(1'b1, hs, vs);
        end else if (blank_colour) begin
          p0 = random_pixel(1'b0, hs, vs);
          p1 = random_pixel(1'b0, hs, vs);
        end else begin
          p0 = {vs, hs, 1'b0, 24'd0};
          p1 = {vs, hs, 1'b0, 24'd0};
        end
        words = {encode_pixel(p1, jeida), encode_pixel(p0, jeida)};
        if (de) begin
          r = rng.next32();
          words[SPARE0] = r[3];
          words[SPARE1] = r[5];
        end
        x++;
        if (x == line_length) begin
          x = 0;
          y++;
          if (y == frame_lines) y = 0;
        end
      end
      KIND_PRBS: begin
        w = prbs_word();
        for (int k = 0; k < 8; k++) words[k*7 +: 7] = w;
        r = rng.next32();
        if (bad_lane >= 0) words[bad_lane*7 +: 7] = r[6:0];
      end
      KIND_ZERO: begin
        words = '0;
      end
      default: begin
        p0 = random_pixel(1'b0, 1'b0, 1'b0);
        p1 = random_pixel(1'b0, 1'b0, 1'b0);
        words = {encode_pixel(p1, jeida), encode_pixel(p0, jeida)};
      end
    endcase
    return words;
  endfunction

  // Serialize each lane with its lag and its link's bit phase
  always @(negedge clk_pix) begin
    longint      t;
    logic [55:0] words;
    logic [6:0]  now_word;
    int          p;
    logic [6:0]  clock_word;
    t = pixel_edge + 1;
    words = next_pair_words();
    for (int k = 0; k < 8; k++) begin
      lane_history[k][t % 32] = words[k*7 +: 7];
      now_word = (t - lag[k] >= 0) ? lane_history[k][(t - lag[k]) % 32] : 7'd0;
      p = bit_phase[k / 4];
      phy_rx_data[k*7 +: 7] <= 7'((({delayed_previous[k], now_word}) >> (7 - p)) & 14'h7F);
      delayed_previous[k] = now_word;
    end
    for (int n = 0; n < 2; n++) begin
      p = bit_phase[n];
      clock_word = 7'((({CLOCK_WORD, CLOCK_WORD}) >> (7 - p)) & 14'h7F);
      phy_rx_clk_lane[n*7 +: 7] <= clock_word;
    end
    feed_valid <= 1'b1;
    feed_index <= t + longint'(highest_lag()) + 1;
    feed_words <= words;
    feed_kind <= 2'(kind);
  end

  // Receive the panel's words, judging the clock lanes and the spare bit from the first reset on
  bit reset_seen = 0;

  always @(negedge clk_pix) begin
    if (rst_pix_n === 1'b0) reset_seen = 1;
    if (reset_seen) begin
      if (phy_tx_clk_lane !== {CLOCK_WORD, CLOCK_WORD}) fail($sformatf("clock lanes carry %b", phy_tx_clk_lane));
      if (rst_pix_n === 1'b1 && $isunknown(phy_tx_data)) fail($sformatf("panel words are unknown: %h", phy_tx_data));
      if (phy_tx_data[SPARE0] === 1'b1 || phy_tx_data[SPARE1] === 1'b1) fail("bit 6 of lane 3 is not 0 on the panel");
    end
    panel_valid <= reset_seen && !$isunknown(phy_tx_data);
    panel_slot <= pixel_edge;
    panel_words <= phy_tx_data;
    panel_in_reset <= rst_pix_n !== 1'b1;
  end

endmodule
