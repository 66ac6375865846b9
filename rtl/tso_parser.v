// Header parser and record builder
module tso_parser (
  input  wire          clk,
  input  wire          core_rst,
  input  wire          scan_en,
  input  wire          fs_valid,
  input  wire [5:0]    fs_slot,
  input  wire          fs_gso,
  input  wire          fs_v6,
  input  wire [16:0]   fs_len,
  input  wire [15:0]   fs_gso_size,
  input  wire          fs_needs_csum,
  // The checksum insert position is below 9216, so only 14 bits are used
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [15:0]   fs_csum_start,
  input  wire [15:0]   fs_csum_offset,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire          pk_rot_valid,
  input  wire [255:0]  pk_rot_data,
  input  wire [31:0]   pk_rot_mask,
  input  wire [7:0]    pk_rot_off,
  input  wire [7:0]    pk_rot_have,
  input  wire          pk_rot_ended,
  input  wire [31:12]  pk_rot_hdr0_we,
  output reg           pr_busy,
  output reg           pr_done,
  output reg           pr_drop,
  output reg           pr_cut,
  output reg  [16:0]   pr_cut_at,
  output reg  [7:0]    pr_need_end,
  output reg           pr_tp_we,
  output wire [5:0]    pr_tp_slot,
  output wire [1023:0] pr_tp_data,
  output reg           pr_rec_we,
  output wire [5:0]    pr_rec_slot,
  output wire [83:0]   pr_rec_data,
  output reg           pr_byp_valid,
  output wire [5:0]    pr_byp_slot,
  output wire [1023:0] pr_byp_hdr,
  output wire [83:0]   pr_byp_rec,
  output reg           pr_byp_early,
  output reg           pr_byp_sums,
  output wire [3:0]    pr_byp_l4_code,
  output wire [6:0]    pr_byp_l3,
  output wire [6:0]    pr_byp_l4,
  output wire [7:0]    pr_byp_h,
  output wire          pr_sums_next,
  output reg           ev_parse_drop,
  output reg  [3:0]    ev_parse_reason
);

  integer n;
  integer m;

  // Frame parameters, latched at frame start
  reg [5:0]  fr_slot;
  reg        fr_v6;
  reg        fr_needs;
  reg [16:0] fr_len;
  reg [13:0] fr_gso_size;
  reg [16:0] fr_size_14;
  reg [15:0] fr_len_14;
  reg [17:0] fr_len_size_14;
  reg [9:0]  fr_size_14_up;
  reg [8:0]  fr_len_14_down;
  reg [10:0] fr_len_size_14_down;
  reg        fr_limit_neg;
  reg        fr_limit_big;
  reg [7:0]  fr_limit;
  reg        fr_len_over_14;
  reg        fr_len_over_18;

  wire [16:0] size_limit;
  assign size_limit = 17'd9216 - {1'b0, fs_gso_size};

  // Keep the upper bits of each length 128 up or down as well, ready for the header offset
  wire [16:0] fs_size_142;
  wire [15:0] fs_len_142;
  wire [17:0] fs_len_size_142;
  assign fs_size_142 = {1'b0, fs_gso_size} + 17'd142;
  assign fs_len_142 = fs_len[15:0] - 16'd142;
  assign fs_len_size_142 = {1'b0, fs_len} - {2'b00, fs_gso_size} - 18'd142;

  always @(posedge clk) begin
    if (fs_valid) begin
      fr_slot <= fs_slot;
      fr_v6 <= fs_v6;
      fr_needs <= fs_needs_csum;
      fr_len <= fs_len;
      fr_gso_size <= fs_gso_size[13:0];
      fr_size_14 <= {1'b0, fs_gso_size} + 17'd14;
      fr_len_14 <= fs_len[15:0] - 16'd14;
      fr_len_size_14 <= {1'b0, fs_len} - {2'b00, fs_gso_size} - 18'd14;
      fr_size_14_up <= fs_size_142[16:7];
      fr_len_14_down <= fs_len_142[15:7];
      fr_len_size_14_down <= fs_len_size_142[17:7];
      fr_limit_neg <= size_limit[16];
      fr_limit_big <= ~size_limit[16] & (|size_limit[15:8]);
      fr_limit <= size_limit[7:0];
      fr_len_over_14 <= (fs_len > 17'd65549);
      fr_len_over_18 <= (fs_len > 17'd65553);
    end
  end

  assign pr_tp_slot = fr_slot;
  assign pr_rec_slot = fr_slot;
  assign pr_byp_slot = fr_slot;

  // Frame progress
  reg        l3_done;
  reg        l4_done;
  reg        size_drop;
  reg        decided;
  reg        dropped;
  reg [7:0]  have;
  wire [7:0] have_next;
  wire       ended_next;
  // The byte count and end flag with the beat in the rotated beat register counted, which the
  // copy of that register keeps
  assign have_next = pk_rot_have;
  assign ended_next = pk_rot_ended;

  // Header register write enables
  wire [1023:0] hdr;
  wire [1023:0] hdr_next;
  wire [127:0]  hdr_we;
  wire          rot_take;
  wire [2:0]    rot_beat;
  wire [2:0]    rot_wrap_beat;
  assign rot_take = pk_rot_valid & pr_busy & ~pk_rot_off[7];
  assign rot_beat = {1'b0, pk_rot_off[6:5]};
  assign rot_wrap_beat = rot_beat + 3'd1;

  // Lanes at or above the first dense lane belong to the first beat
  reg [31:0] lane_upper;
  always @* begin
    for (m = 0; m < 32; m = m + 1)
      lane_upper[m] = (m >= pk_rot_off[4:0]);
  end

  genvar g;
  genvar h;
  // Bytes 12 to 31 take their write enables from the copy of the rotated beat, which works them out
  // a cycle ahead. hdr_dec holds those bytes as they stand at the next edge of a busy parser: the
  // network decision reads them, and only while busy.
  // Bytes 15, 19, 26 and 30 are not read
  /* verilator lint_off UNUSEDSIGNAL */
  wire [255:96] hdr_dec;
  /* verilator lint_on UNUSEDSIGNAL */
  generate
    for (g = 0; g < 128; g = g + 1) begin : g_hdr_byte
      localparam [31:0] LANE = g % 32;
      localparam [31:0] BEAT = g / 32;
      if (g >= 12 && g < 32) begin : g_early
        assign hdr_we[g] = pr_busy & pk_rot_hdr0_we[g];
        assign hdr_dec[8*g +: 8] = pk_rot_hdr0_we[g] ? pk_rot_data[8*LANE +: 8] : hdr[8*g +: 8];
      end else begin : g_late
        assign hdr_we[g] = rot_take & pk_rot_mask[LANE] & (lane_upper[LANE] ? (rot_beat == BEAT[2:0]) : (rot_wrap_beat == BEAT[2:0]));
      end
      assign hdr_next[8*g +: 8] = hdr_we[g] ? pk_rot_data[8*LANE +: 8] : hdr[8*g +: 8];
    end
  endgenerate

  // Header register, gated in groups of four bytes
  generate
    for (g = 0; g < 32; g = g + 1) begin : g_hdr
      wire       hdr_gclk;
      reg [31:0] hdr_group;
      tso_clock_gate u_hdr_gate (
        .clk     (clk),
        .enable  (|hdr_we[4*g +: 4]),
        .scan_en (scan_en),
        .gclk    (hdr_gclk)
      );
      always @(posedge hdr_gclk)
        hdr_group <= hdr_next[32*g +: 32];
      assign hdr[32*g +: 32] = hdr_group;
    end
  endgenerate

  assign pr_tp_data = hdr;
  assign pr_byp_hdr = hdr;

  // Link layer: up to two VLAN tags
  wire [15:0] type_12;
  wire [15:0] type_16;
  wire        vlan_12;
  wire        vlan_16;
  wire [1:0]  tags;
  assign type_12 = {hdr_dec[8*12 +: 8], hdr_dec[8*13 +: 8]};
  assign type_16 = {hdr_dec[8*16 +: 8], hdr_dec[8*17 +: 8]};
  assign vlan_12 = (type_12 == 16'h8100) | (type_12 == 16'h88A8);
  assign vlan_16 = (type_16 == 16'h8100) | (type_16 == 16'h88A8);
  assign tags = vlan_12 ? (vlan_16 ? 2'd2 : 2'd1) : 2'd0;

  // Check the network header at each possible l3 in parallel, then pick by the tag count
  wire [2:0]  opt_ok;
  wire [2:0]  opt_ready;
  wire [11:0] opt_ihl;
  generate
    for (g = 0; g < 3; g = g + 1) begin : g_l3
      localparam integer BASE = 14 + 4 * g;
      localparam [31:0] NEED_V6 = BASE + 7;
      localparam [31:0] NEED_V4 = BASE + 10;
      wire [15:0] net_type;
      wire [7:0]  ip_b0;
      wire [7:0]  ip_b6;
      wire [7:0]  ip_b7;
      wire [7:0]  ip_b9;
      wire        v4_ok;
      wire        v6_ok;
      assign net_type = {hdr_dec[8*(BASE-2) +: 8], hdr_dec[8*(BASE-1) +: 8]};
      assign ip_b0 = hdr_dec[8*BASE +: 8];
      assign ip_b6 = hdr_dec[8*(BASE+6) +: 8];
      assign ip_b7 = hdr_dec[8*(BASE+7) +: 8];
      assign ip_b9 = hdr_dec[8*(BASE+9) +: 8];
      assign v4_ok = (net_type == 16'h0800) & (ip_b0[7:4] == 4'd4) & (ip_b0[3:0] >= 4'd5) & (ip_b9 == 8'd6) & (ip_b6[5:0] == 6'd0) & (ip_b7 == 8'd0);
      assign v6_ok = (net_type == 16'h86DD) & (ip_b0[7:4] == 4'd6) & (ip_b6 == 8'd6);
      assign opt_ok[g] = fr_v6 ? v6_ok : v4_ok;
      assign opt_ready[g] = fr_v6 ? (have_next >= NEED_V6[7:0]) : (have_next >= NEED_V4[7:0]);
      assign opt_ihl[4*g +: 4] = ip_b0[3:0];
    end
  endgenerate

  // A frame that has ended short of its data offset (l4 + 13 bytes), compared for each tag count and IHL
  wire [2:0] opt_short;
  generate
    for (g = 0; g < 3; g = g + 1) begin : g_short
      wire [15:0] v4_short;
      for (h = 0; h < 16; h = h + 1) begin : g_ihl
        localparam [7:0] NEED = 27 + 4 * (g + h);
        assign v4_short[h] = (have_next < NEED);
      end
      localparam [7:0] NEED_V6 = 27 + 4 * (g + 10);
      assign opt_short[g] = fr_v6 ? (have_next < NEED_V6) : v4_short[opt_ihl[4*g +: 4]];
    end
  endgenerate

  wire       net_ok;
  wire       net_ready;
  wire [3:0] net_ihl;
  wire [4:0] l4_words;
  assign net_ok = opt_ok[tags];
  assign net_ready = opt_ready[tags];
  assign net_ihl = opt_ihl[4*tags +: 4];
  wire doff_missing;
  assign doff_missing = opt_short[tags];

  // l4 = 14 + 4 * l4_words
  wire [7:0] l3_now;
  wire [7:0] l4_now;
  assign l4_words = {3'd0, tags} + (fr_v6 ? 5'd10 : {1'b0, net_ihl});
  assign l3_now = 8'd14 + {4'd0, tags, 2'b00};
  assign l4_now = 8'd14 + {1'b0, l4_words, 2'b00};

  reg [1:0]  lk_tags;
  reg [3:0]  lk_ihl;
  reg [4:0]  lk_words;
  reg [7:0]  lk_l3;
  reg [7:0]  lk_l4;
  reg [7:0]  lk_need;
  reg [3:0]  lk_l4_code;
  reg [16:0] lk_cut_base;
  reg [15:0] lk_tcp_len;
  reg [17:0] lk_rest;

  // Transport layer: data offset at l4 + 12, FIN and PSH at l4 + 13
  reg [1:0] fin_psh;
  always @* begin
    fin_psh = 2'd0;
    for (n = 5; n < 18; n = n + 1) begin
      if (lk_words == n[4:0])
        fin_psh = {hdr_next[8*(27+4*n)+3], hdr_next[8*(27+4*n)]};
    end
  end

  // Read the data offset from the rotated beat that brings it, or from the header register when
  // it came earlier. The byte lies at l4 + 12 = lk_need - 1, and came earlier when the bytes
  // counted before the beat pass it. Both sources are picked by one-hot registers loaded with the
  // position at the network step, so the decision does not wait for the header's write enables:
  // doff_lane names the lane of the rotated beat, 4 * j + 2 for bit j, and doff_at the header byte,
  // 46 + 4 * k for bit k, which covers the 13 data offset positions of a frame that passes the
  // network step (l4 words from 5 to 17). The transport step reads the nibble only after such a step.
  reg  [7:0]  doff_lane;
  reg  [12:0] doff_at;
  reg  [3:0]  doff_rot;
  reg  [3:0]  doff_held;
  wire [3:0]  doff_nibble;
  integer pick;
  integer lane;
  always @* begin
    doff_rot = 4'd0;
    for (pick = 0; pick < 8; pick = pick + 1)
      doff_rot = doff_rot | ({4{doff_lane[pick]}} & pk_rot_data[8 * (4 * pick + 2) + 4 +: 4]);
    doff_held = 4'd0;
    for (pick = 0; pick < 13; pick = pick + 1)
      doff_held = doff_held | ({4{doff_at[pick]}} & hdr[8 * (46 + 4 * pick) + 4 +: 4]);
  end
  assign doff_nibble = (have < lk_need) ? doff_rot : doff_held;

  // Decide on the transport header in the cycle that its data offset arrives
  reg        tcp_seen;
  reg [3:0]  tcp_doff;
  wire       tcp_look;
  wire       tcp_bytes;
  assign tcp_bytes = (have_next >= lk_need);
  assign tcp_look = pr_busy & l3_done & ~tcp_seen & ~decided & (tcp_bytes | ended_next);

  always @(posedge clk) begin
    if (core_rst | fs_valid)
      tcp_seen <= 1'b0;
    else if (tcp_look)
      tcp_seen <= 1'b1;
    if (tcp_look)
      tcp_doff <= doff_nibble;
  end

  wire [3:0]  doff;
  wire [7:0]  hdr_end;
  wire [16:0] cut_at;
  wire        tcp_ready;
  wire        over_128;
  wire        over_len;
  wire        over_size;
  assign doff = tcp_look ? doff_nibble : tcp_doff;

  // The header end and the first cut load only in the transport step, where doff is the nibble.
  // The cut adds 4 * doff to bits [5:2] and picks bits [16:6] between the base and its increment
  // by the carry; the increment is written out bit by bit, since synthesis turns a mux of an
  // increment back into an adder behind the carry.
  wire [4:0]  cut_nib;
  wire [10:0] cut_base_up;
  assign hdr_end = lk_l4 + {2'b00, doff_nibble, 2'b00};
  assign cut_nib = {1'b0, lk_cut_base[5:2]} + {1'b0, doff_nibble};
  generate
    for (g = 0; g < 11; g = g + 1) begin : g_cut_up
      if (g == 0) begin : g_first
        assign cut_base_up[g] = ~lk_cut_base[6];
      end else begin : g_rest
        assign cut_base_up[g] = lk_cut_base[6 + g] ^ (&lk_cut_base[6 +: g]);
      end
    end
  endgenerate
  assign cut_at = {cut_nib[4] ? cut_base_up : lk_cut_base[16:6], cut_nib[3:0], lk_cut_base[1:0]};
  assign tcp_ready = tcp_bytes;

  // The header end's compares for each of the 16 data offsets, worked out from registers and
  // have_next while the nibble's mux settles, so that the nibble only picks one of each. Each
  // compare is of a distance from l4 against 4 * doff; l4 + 60 stays below 256, since l4 is at
  // most 14 + 4 * 17 = 82. The compares are only read in the transport step, where doff is the
  // nibble.
  // An adder and its compares behind the mux left the record load 75 ps short after the first
  // closing round.
  wire [8:0]  dist_have;
  wire [8:0]  dist_len;
  wire [8:0]  dist_limit;
  wire [8:0]  dist_128;
  wire [15:0] end_over_128;
  wire [15:0] end_over_len;
  wire [15:0] end_over_limit;
  wire [15:0] end_in;
  wire [15:0] end_short;
  assign dist_have = {1'b0, have_next} - {1'b0, lk_l4};
  assign dist_len = {1'b0, fr_len[7:0]} - {1'b0, lk_l4};
  assign dist_limit = {1'b0, fr_limit} - {1'b0, lk_l4};
  assign dist_128 = 9'd128 - {1'b0, lk_l4};
  generate
    for (g = 0; g < 16; g = g + 1) begin : g_doff
      localparam [7:0] OFFSET = 4 * g;
      assign end_in[g] = ~dist_have[8] & (dist_have[7:0] >= OFFSET);
      assign end_over_len[g] = dist_len[8] | (dist_len[7:0] < OFFSET);
      assign end_over_limit[g] = dist_limit[8] | (dist_limit[7:0] < OFFSET);
      assign end_over_128[g] = dist_128[8] | (dist_128[7:0] < OFFSET);
      assign end_short[g] = (|lk_cut_base[16:9]) | ({2'b00, have_next} < {1'b0, lk_cut_base[8:0]} + {2'b00, OFFSET});
    end
  endgenerate
  assign over_128 = end_over_128[doff_nibble];
  assign over_len = ~|fr_len[16:8] & end_over_len[doff_nibble];
  assign over_size = fr_limit_neg | (~fr_limit_big & end_over_limit[doff_nibble]) | ((lk_tags == 2'd0) & fr_len_over_14) | ((lk_tags == 2'd1) & fr_len_over_18);

  reg [7:0]  tc_end;

  // Parse decisions
  wire       header_in;
  wire       net_step;
  wire       wait_step;
  wire       have_all;
  wire       have_all_next;
  wire       drop_now;
  reg [3:0]  drop_code;
  wire       net_drop;
  wire       tcp_drop;
  wire       wait_drop;
  assign net_step = pr_busy & ~l3_done & ~decided & (net_ready | ended_next);
  assign have_all = (have >= tc_end);
  assign have_all_next = (have_next >= tc_end);
  assign wait_step = pr_busy & l4_done & ~decided & (have_all_next | ended_next);

  // The reason of a drop, from the step that drops
  always @* begin
    drop_code = 4'd0;
    if (net_step & net_drop)
      drop_code = 4'd5;
    if (tcp_look) begin
      if (~tcp_ready | (doff_nibble < 4'd5))
        drop_code = 4'd5;
      else if (over_128)
        drop_code = 4'd6;
      else if (over_len | (ended_next & ~header_in))
        drop_code = 4'd7;
    end
    if (wait_step) begin
      if (~have_all_next)
        drop_code = 4'd7;
      else if (size_drop)
        drop_code = 4'd8;
    end
  end

  // The drop of each step, without its step term. The three steps exclude one another: the
  // network step waits for l3_done to be clear, the transport step for it to be set and for
  // tcp_seen to be clear, and the wait step for l4_done, which follows tcp_seen. So the loads of
  // each step read its own drop alone.
  assign net_drop = ~(net_ready & net_ok) | (ended_next & doff_missing);
  assign tcp_drop = ~tcp_ready | (doff_nibble < 4'd5) | over_128 | over_len | (ended_next & ~header_in);
  assign wait_drop = ~have_all_next | size_drop;
  assign drop_now = (net_step & net_drop) | (tcp_look & tcp_drop) | (wait_step & wait_drop);

  // Accept in the transport step when the whole header is in by the end of the cycle, else wait for it
  wire accept_early;
  wire tcp_pass;
  wire accept;
  assign header_in = end_in[doff_nibble];
  assign accept_early = tcp_look & ~over_size & header_in;
  assign tcp_pass = tcp_look & ~tcp_drop;
  assign accept = (wait_step & ~wait_drop) | (accept_early & ~tcp_drop);

  // Add or take 4 * l4_words in five bits, and pick the upper bits between two registers by the
  // carry or borrow. A full-width adder behind the header decode missed timing after placement,
  // and synthesis turns a mux of an increment back into the adder.
  wire [5:0]  cut_low;
  wire [5:0]  tcp_low;
  wire [5:0]  rest_low;
  assign cut_low = {1'b0, fr_size_14[6:2]} + {1'b0, l4_words};
  assign tcp_low = {1'b0, fr_len_14[6:2]} - {1'b0, l4_words};
  assign rest_low = {1'b0, fr_len_size_14[6:2]} - {1'b0, l4_words};

  always @(posedge clk) begin
    if (net_step) begin
      lk_tags <= tags;
      lk_ihl <= fr_v6 ? 4'd0 : net_ihl;
      lk_words <= l4_words;
      lk_l3 <= l3_now;
      lk_l4 <= l4_now;
      lk_need <= 8'd27 + {1'b0, l4_words, 2'b00};
      for (lane = 0; lane < 8; lane = lane + 1)
        doff_lane[lane] <= (l4_words[2:0] + 3'd6 == lane[2:0]);
      for (lane = 0; lane < 13; lane = lane + 1)
        doff_at[lane] <= (l4_words == 5'd5 + lane[4:0]);
      lk_l4_code <= l4_words[3:0] - 4'd5;
    end
    if (net_step) begin
      lk_cut_base <= {cut_low[5] ? fr_size_14_up : fr_size_14[16:7], cut_low[4:0], fr_size_14[1:0]};
      lk_tcp_len <= {tcp_low[5] ? fr_len_14_down : fr_len_14[15:7], tcp_low[4:0], fr_len_14[1:0]};
      lk_rest <= {rest_low[5] ? fr_len_size_14_down : fr_len_size_14[17:7], rest_low[4:0], fr_len_size_14[1:0]};
    end
    if (tcp_look)
      tc_end <= hdr_end;
    if (tcp_look)
      pr_cut_at <= cut_at;
  end

  // Frame state
  wire sums_done;
  wire cut_short;

  always @(posedge clk) begin
    if (core_rst) begin
      pr_busy <= 1'b0;
      l3_done <= 1'b0;
      l4_done <= 1'b0;
      size_drop <= 1'b0;
      decided <= 1'b0;
      dropped <= 1'b0;
      have <= 8'd0;
      pr_done <= 1'b0;
      pr_drop <= 1'b0;
      pr_cut <= 1'b0;
      ev_parse_drop <= 1'b0;
      ev_parse_reason <= 4'd0;
      pr_need_end <= 8'd32;
    end else begin
      pr_done <= (net_step & net_drop) | tcp_look;
      pr_drop <= drop_now;
      pr_cut <= tcp_pass & ~over_size;
      ev_parse_drop <= drop_now;
      if (drop_now)
        ev_parse_reason <= drop_code;
      if (fs_valid) begin
        pr_busy <= fs_gso;
        l3_done <= 1'b0;
        l4_done <= 1'b0;
        size_drop <= 1'b0;
        decided <= 1'b0;
        dropped <= 1'b0;
        have <= 8'd0;
        pr_need_end <= 8'd32;
      end else begin
        have <= have_next;
        if (net_step & ~net_drop) begin
          l3_done <= 1'b1;
          pr_need_end <= 8'd27 + {1'b0, l4_words, 2'b00};
        end
        if (tcp_pass) begin
          l4_done <= 1'b1;
          size_drop <= over_size;
        end
        if (drop_now | accept)
          decided <= 1'b1;
        if (drop_now)
          dropped <= 1'b1;
        if (drop_now | cut_short | pr_rec_we)
          pr_busy <= 1'b0;
      end
    end
  end

  // Word classes: [0, l4) for A0, IPv4 header for K2, TCP header for K1. The prefix classes are
  // registered with the network decision, so the prefix sums can start in the next cycle.
  reg [63:0] cls_a0;
  reg [63:0] cls_ip;
  reg [63:0] cls_tcp;
  reg        cls_tcp_ok;
  // Bytes below 34 always precede l4, so their A0 class is fixed
  generate
    for (g = 0; g < 64; g = g + 1) begin : g_word
      localparam [7:0] POS = 2 * g;
      always @(posedge clk) begin
        if (net_step) begin
          cls_a0[g] <= (POS < 8'd34) | (POS < l4_now);
          cls_ip[g] <= ~fr_v6 & (POS >= l3_now) & (POS < l4_now) & (POS != l3_now + 8'd2) & (POS != l3_now + 8'd4) & (POS != l3_now + 8'd10);
        end
        cls_tcp[g] <= (POS >= lk_l4) & (POS < tc_end) & (POS != lk_l4 + 8'd4) & (POS != lk_l4 + 8'd6) & (POS != lk_l4 + 8'd12);
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (core_rst | fs_valid)
      cls_tcp_ok <= 1'b0;
    else
      cls_tcp_ok <= l4_done;
  end

  // Header sums: one 32-byte beat of the header register per cycle. The first pass covers [0, l4) for A0 and K2 and
  // needs only the network parse, so the segmenter can start a first segment before the TCP header is summed.
  reg  [1:0]   sum_beat;
  reg          sum_pass;
  reg          sum_seq_done;
  wire [2:0]   beat_top;
  reg  [3:0]   sum_sel;
  wire         beat_last;
  wire         beat_ready;
  wire         beat_go;
  wire         net_beat_last;
  wire         net_beat_ready;
  wire         tcp_beat_last;
  wire         tcp_beat_ready;
  assign beat_top = {1'b0, sum_beat} + 3'd1;
  assign net_beat_last = ({beat_top, 5'd0} >= lk_l4);
  assign net_beat_ready = l3_done & ((have_next >= {beat_top, 5'd0}) | (have_next >= lk_l4));
  assign tcp_beat_last = ({beat_top, 5'd0} >= tc_end);
  assign tcp_beat_ready = cls_tcp_ok & ~size_drop & ((have >= {beat_top, 5'd0}) | have_all);
  assign beat_last = sum_pass ? tcp_beat_last : net_beat_last;
  assign beat_ready = sum_pass ? tcp_beat_ready : net_beat_ready;
  assign beat_go = pr_busy & ~dropped & ~sum_seq_done & beat_ready;

  // Take a prefix beat in the cycle that its last byte arrives. Bytes not yet in the header register
  // are taken from the rotated beat, by a mask registered from the byte count, so that the sum does not
  // wait for the header's write enables.
  reg  [95:0]  from_rot;
  wire [767:0] mixed;
  generate
    for (g = 0; g < 96; g = g + 1) begin : g_mixed
      localparam [7:0] POS = g;
      always @(posedge clk)
        from_rot[g] <= (have_next <= POS);
      assign mixed[8*g +: 8] = from_rot[g] ? pk_rot_data[8*(g % 32) +: 8] : hdr[8*g +: 8];
    end
  endgenerate

  // Sum the prefix's last beat together with the one before when both complete in the same cycle
  wire         pair_high;
  wire [255:0] pair_bytes;
  wire         pair_go;
  assign pair_high = (lk_l4 > 8'd64);
  assign pair_bytes = pair_high ? mixed[767:512] : mixed[511:256];
  assign pair_go = beat_go & ~sum_pass & (pair_high ? sum_sel[1] : sum_sel[0]) & (have_next >= lk_l4);

  // Select the beat and its classes with a one-hot copy of sum_beat, so no decode sits ahead of the 256 data muxes
  wire [255:0] beat_bytes;
  wire [15:0]  beat_a0;
  wire [15:0]  beat_ip;
  wire [15:0]  beat_tcp;
  wire [3:0]   pass_sel;
  assign pass_sel = 4'd1 << lk_l4[6:5];
  assign beat_bytes = ({256{sum_sel[0]}} & mixed[255:0]) | ({256{sum_sel[1]}} & mixed[511:256]) | ({256{sum_sel[2]}} & mixed[767:512]) | ({256{sum_sel[3]}} & hdr[1023:768]);
  assign beat_a0 = {16{sum_sel[0]}} | ({16{sum_sel[1]}} & cls_a0[31:16]) | ({16{sum_sel[2]}} & cls_a0[47:32]) | ({16{sum_sel[3]}} & cls_a0[63:48]);
  assign beat_ip = ({16{sum_sel[0]}} & cls_ip[15:0]) | ({16{sum_sel[1]}} & cls_ip[31:16]) | ({16{sum_sel[2]}} & cls_ip[47:32]) | ({16{sum_sel[3]}} & cls_ip[63:48]);
  assign beat_tcp = ({16{sum_sel[0]}} & cls_tcp[15:0]) | ({16{sum_sel[1]}} & cls_tcp[31:16]) | ({16{sum_sel[2]}} & cls_tcp[47:32]) | ({16{sum_sel[3]}} & cls_tcp[63:48]);

  // Compress four vectors to a sum and a carry vector, with the late input d in the last XOR
  function [39:0] compress4;
    input [19:0] a;
    input [19:0] b;
    input [19:0] c;
    input [19:0] d;
    reg [19:0] sum1;
    reg [19:0] carry1;
    begin
      sum1 = a ^ b ^ c;
      carry1 = ((a & b) | (a & c) | (b & c)) << 1;
      compress4[19:0] = (carry1 ^ d) ^ sum1;
      compress4[39:20] = ((carry1 & d) | (sum1 & (carry1 | d))) << 1;
    end
  endfunction

  // Reduce sixteen masked big-endian words to carry-save form. The sum is below 2^20, so no carry is lost.
  function [39:0] word_csa16;
    input [255:0] bytes;
    input [15:0]  mask;
    reg [319:0] words;
    reg [159:0] level1;
    reg [79:0]  level2;
    integer k;
    begin
      for (k = 0; k < 16; k = k + 1)
        words[20*k +: 20] = mask[k] ? {4'd0, bytes[16*k +: 8], bytes[16*k+8 +: 8]} : 20'd0;
      for (k = 0; k < 4; k = k + 1)
        level1[40*k +: 40] = compress4(words[80*k +: 20], words[80*k+20 +: 20], words[80*k+40 +: 20], words[80*k+60 +: 20]);
      for (k = 0; k < 2; k = k + 1)
        level2[40*k +: 40] = compress4(level1[80*k +: 20], level1[80*k+40 +: 20], level1[80*k+20 +: 20], level1[80*k+60 +: 20]);
      word_csa16 = compress4(level2[0 +: 20], level2[40 +: 20], level2[20 +: 20], level2[60 +: 20]);
    end
  endfunction

  // Sum stage 1: each class of the beat in carry-save form
  reg        hs_valid;
  reg        hs_last;
  reg        hs_net_last;
  reg        hs_pass;
  reg [19:0] hs_a0_sum;
  reg [19:0] hs_a0_carry;
  reg [19:0] hs_ip_sum;
  reg [19:0] hs_ip_carry;
  reg [19:0] hs_tcp_sum;
  reg [19:0] hs_tcp_carry;
  reg        hs_pair;
  wire       net_take;
  wire       pair_take;
  reg [19:0] hs2_a0_sum;
  reg [19:0] hs2_a0_carry;
  reg [19:0] hs2_ip_sum;
  reg [19:0] hs2_ip_carry;

  // A prefix beat, and the second beat of a pair, in the cycle in which hs_valid & ~hs_pass and
  // hs_pair are loaded
  assign net_take = ~core_rst & ~fs_valid & beat_go & ~sum_pass;
  assign pair_take = ~core_rst & ~fs_valid & pair_go;

  always @(posedge clk) begin
    if (core_rst | fs_valid) begin
      hs_valid <= 1'b0;
      hs_net_last <= 1'b0;
      hs_pair <= 1'b0;
      sum_beat <= 2'd0;
      sum_sel <= 4'd1;
      sum_pass <= 1'b0;
      sum_seq_done <= 1'b0;
    end else begin
      hs_valid <= beat_go;
      hs_net_last <= beat_go & ~sum_pass & (beat_last | pair_go);
      hs_pair <= pair_go;
      if (beat_go) begin
        sum_beat <= sum_beat + 2'd1;
        sum_sel <= {sum_sel[2:0], sum_sel[3]};
        if ((beat_last | pair_go) & ~sum_pass) begin
          sum_pass <= 1'b1;
          sum_beat <= lk_l4[6:5];
          sum_sel <= pass_sel;
        end
        if (beat_last & sum_pass)
          sum_seq_done <= 1'b1;
      end
    end
    hs_last <= beat_last | pair_go;
    hs_pass <= sum_pass;
    // The prefix sums are held at zero unless they are a prefix beat's or a pair's, so that their
    // readers need no gate of their own
    {hs2_a0_carry, hs2_a0_sum} <= pair_take ? word_csa16(pair_bytes, pair_high ? cls_a0[47:32] : cls_a0[31:16]) : 40'd0;
    {hs2_ip_carry, hs2_ip_sum} <= pair_take ? word_csa16(pair_bytes, pair_high ? cls_ip[47:32] : cls_ip[31:16]) : 40'd0;
    {hs_a0_carry, hs_a0_sum} <= net_take ? word_csa16(beat_bytes, beat_a0) : 40'd0;
    {hs_ip_carry, hs_ip_sum} <= net_take ? word_csa16(beat_bytes, beat_ip) : 40'd0;
    {hs_tcp_carry, hs_tcp_sum} <= word_csa16(beat_bytes, beat_tcp);
  end

  // Sum stage 2: accumulate each class in its own pass; the last TCP beat adds the length correction
  reg  [22:0] acc_a0;
  reg  [22:0] acc_ip;
  reg  [22:0] acc_tcp;
  reg         net_acc_done;
  reg         tcp_acc_done;
  reg  [1:0]  a0_flags;
  wire        single;
  reg  [15:0] a0_rest_term;
  reg  [15:0] a0_doff_term;
  wire [15:0] tcp_extra;

  // Track the A0 correction from the data offset on. It is complete once the frame is accepted.
  // The payload after the first segment is lk_rest - 4 * doff, and its complement is kept as the
  // complement of lk_rest plus 4 * doff, which keeps the subtraction off the path.
  assign single = lk_rest[17] | (~|lk_rest[16:6] & (lk_rest[5:0] <= {doff, 2'b00}));
  always @(posedge clk) begin
    a0_flags <= single ? 2'd0 : fin_psh;
    a0_rest_term <= single ? 16'hFFFF : ~lk_rest[15:0];
    a0_doff_term <= single ? 16'd0 : {10'd0, doff, 2'b00};
  end
  assign tcp_extra = ~lk_tcp_len;

  // Compress three accumulator terms to a sum and a carry vector
  function [45:0] compress3;
    input [22:0] a;
    input [22:0] b;
    input [22:0] c;
    begin
      compress3[22:0] = a ^ b ^ c;
      compress3[45:23] = ((a & b) | (a & c) | (b & c)) << 1;
    end
  endfunction

  // Add two vectors with a Kogge-Stone carry tree
  function [22:0] add23;
    input [22:0] a;
    input [22:0] b;
    reg [22:0] carry_gen;
    reg [22:0] carry_prop;
    integer span;
    integer k;
    begin
      carry_gen = a & b;
      carry_prop = a ^ b;
      for (span = 1; span < 23; span = 2 * span) begin
        for (k = 22; k >= span; k = k - 1) begin
          carry_gen[k] = carry_gen[k] | (carry_prop[k] & carry_gen[k-span]);
          carry_prop[k] = carry_prop[k] & carry_prop[k-span];
        end
      end
      add23 = a ^ b ^ {carry_gen[21:0], 1'b0};
    end
  endfunction

  // Reduce each accumulator update to two vectors, with the second beat of a pair
  // The second beat's sums are zero unless hs_pair is set
  wire [19:0] hs2_a0_pick_sum   = hs2_a0_sum;
  wire [19:0] hs2_a0_pick_carry = hs2_a0_carry;
  wire [19:0] hs2_ip_pick_sum   = hs2_ip_sum;
  wire [19:0] hs2_ip_pick_carry = hs2_ip_carry;
  wire [45:0] a0_terms;
  wire [45:0] ip_terms;
  wire [45:0] tcp_partial;
  wire [45:0] tcp_terms;
  wire [45:0] a0_pair_sum;
  wire [45:0] a0_pair_terms;
  wire [45:0] ip_pair_sum;
  wire [45:0] ip_pair_terms;
  assign a0_pair_sum = compress3(acc_a0, {3'd0, hs_a0_sum}, {3'd0, hs_a0_carry});
  assign a0_pair_terms = compress3(a0_pair_sum[22:0], a0_pair_sum[45:23], {3'd0, hs2_a0_pick_sum});
  assign a0_terms = compress3(a0_pair_terms[22:0], a0_pair_terms[45:23], {3'd0, hs2_a0_pick_carry});
  assign ip_pair_sum = compress3(acc_ip, {3'd0, hs_ip_sum}, {3'd0, hs_ip_carry});
  assign ip_pair_terms = compress3(ip_pair_sum[22:0], ip_pair_sum[45:23], {3'd0, hs2_ip_pick_sum});
  assign ip_terms = compress3(ip_pair_terms[22:0], ip_pair_terms[45:23], {3'd0, hs2_ip_pick_carry});
  assign tcp_partial = compress3(acc_tcp, {3'd0, hs_tcp_sum}, {3'd0, hs_tcp_carry});
  assign tcp_terms = compress3(tcp_partial[22:0], tcp_partial[45:23], hs_last ? {7'd0, tcp_extra} : 23'd0);

  always @(posedge clk) begin
    if (core_rst | fs_valid) begin
      acc_a0 <= 23'd0;
      acc_ip <= 23'd0;
      acc_tcp <= 23'd0;
      net_acc_done <= 1'b0;
      tcp_acc_done <= 1'b0;
    end else begin
      if (hs_valid & hs_last & ~hs_pass)
        net_acc_done <= 1'b1;
      if (hs_valid & hs_last & hs_pass)
        tcp_acc_done <= 1'b1;
      if (hs_valid & ~hs_pass) begin
        acc_a0 <= add23(a0_terms[22:0], a0_terms[45:23]);
        acc_ip <= add23(ip_terms[22:0], ip_terms[45:23]);
      end
      if (hs_valid & hs_pass)
        acc_tcp <= add23(tcp_terms[22:0], tcp_terms[45:23]);
    end
  end

  // Fold to 16 bits in ones' complement
  function [15:0] fold23;
    input [22:0] value;
    reg [16:0] partial;
    begin
      partial = {1'b0, value[15:0]} + {10'd0, value[22:16]};
      fold23 = partial[15:0] + {15'd0, partial[16]};
    end
  endfunction

  // Add three 16-bit vectors in ones' complement to a sum and a carry vector
  function [31:0] ones_csa;
    input [15:0] a;
    input [15:0] b;
    input [15:0] c;
    reg [15:0] majority;
    begin
      majority = (a & b) | (a & c) | (b & c);
      ones_csa[15:0] = a ^ b ^ c;
      ones_csa[31:16] = {majority[14:0], majority[15]};
    end
  endfunction

  // Add two 16-bit vectors with end-around carry on a Kogge-Stone tree. The result is zero only when both are.
  function [15:0] ones_add;
    input [15:0] a;
    input [15:0] b;
    reg [15:0] carry_gen;
    reg [15:0] carry_prop;
    reg [15:0] carry_in;
    integer span;
    integer k;
    begin
      carry_gen = a & b;
      carry_prop = a ^ b;
      for (span = 1; span < 16; span = 2 * span) begin
        for (k = 15; k >= span; k = k - 1) begin
          carry_gen[k] = carry_gen[k] | (carry_prop[k] & carry_gen[k-span]);
          carry_prop[k] = carry_prop[k] & carry_prop[k-span];
        end
      end
      carry_in = {carry_gen[14:0] | (carry_prop[14:0] & {15{carry_gen[15]}}), carry_gen[15]};
      ones_add = a ^ b ^ carry_in;
    end
  endfunction

  // Publish A0 and K2 once the frame is accepted, in the cycle of the last prefix beat at the earliest; K1 follows
  reg  net_sent;
  reg  tcp_sent;
  wire net_final;
  wire net_go;
  // The last prefix beat in flight has a flop of its own, which keeps the wide fanout of hs_pass off
  // the segmenter's start decision
  assign net_final = net_acc_done | hs_net_last;
  assign net_go = pr_busy & net_final & ~net_sent & decided & ~dropped;

  // Tell the segmenter a cycle ahead that the sums of an accepted frame are published
  assign pr_sums_next = pr_busy & net_final & ~net_sent & decided & ~dropped;
  assign sums_done = pr_busy & tcp_acc_done & ~tcp_sent & (net_sent | net_go) & ~dropped;

  // Write the record of a frame that ends inside its first segment, short of len, without waiting for its sums
  // Such a frame sends nothing, so the next frame need not wait for them. It is found in the cycle of the accept
  // too, from the first cut of each data offset, so that the parser is free at the next edge.
  wire cut_before;
  assign cut_before = (decided | wait_step) ? ({9'd0, have_next} < pr_cut_at) : end_short[doff_nibble];
  assign cut_short = pr_busy & ~dropped & (decided | accept) & ~tcp_sent & ~sums_done & ended_next
                   & (have_next != 8'hFF) & cut_before & ({9'd0, have_next} < fr_len);

  always @(posedge clk) begin
    if (core_rst | fs_valid) begin
      net_sent <= 1'b0;
      tcp_sent <= 1'b0;
    end else begin
      if (net_go)
        net_sent <= 1'b1;
      if (sums_done)
        tcp_sent <= 1'b1;
    end
  end

  // Take the beat in flight when it is a prefix beat
  wire [19:0] net_a0_sum;
  wire [19:0] net_a0_carry;
  wire [19:0] net_ip_sum;
  wire [19:0] net_ip_carry;
  // The prefix sums are zero unless hs_valid & ~hs_pass, and the pair's unless hs_pair is set
  assign net_a0_sum = hs_a0_sum;
  assign net_a0_carry = hs_a0_carry;
  assign net_ip_sum = hs_ip_sum;
  assign net_ip_carry = hs_ip_carry;
  wire [19:0] pair_a0_sum;
  wire [19:0] pair_a0_carry;
  wire [19:0] pair_ip_sum;
  wire [19:0] pair_ip_carry;
  assign pair_a0_sum = hs2_a0_pick_sum;
  assign pair_a0_carry = hs2_a0_pick_carry;
  assign pair_ip_sum = hs2_ip_pick_sum;
  assign pair_ip_carry = hs2_ip_pick_carry;

  // A0 adds the complements of the prefix sum and the correction. A complement of a short term is never zero, so A0 is never zero either.
  wire [31:0] a0_level1a;
  wire [31:0] a0_level1b;
  wire [31:0] a0_level1c;
  wire [31:0] a0_level1d;
  wire [31:0] a0_level2a;
  wire [31:0] a0_level2b;
  wire [31:0] a0_level2c;
  wire [31:0] a0_level3a;
  wire [31:0] a0_level3b;
  wire [31:0] a0_level4;
  wire [31:0] a0_level5;
  wire [15:0] a0_value;
  assign a0_level1a = ones_csa(~acc_a0[15:0], ~{9'd0, acc_a0[22:16]}, a0_rest_term);
  assign a0_level1b = ones_csa(~{12'd0, a0_flags[1], 2'b00, a0_flags[0]}, ~net_a0_sum[15:0], ~net_a0_carry[15:0]);
  assign a0_level1c = ones_csa(a0_doff_term, ~{12'd0, net_a0_sum[19:16]}, ~{12'd0, net_a0_carry[19:16]});
  assign a0_level1d = ones_csa(~pair_a0_sum[15:0], ~pair_a0_carry[15:0], ~{12'd0, pair_a0_sum[19:16]});
  assign a0_level2a = ones_csa(a0_level1a[15:0], a0_level1a[31:16], a0_level1b[15:0]);
  assign a0_level2b = ones_csa(a0_level1b[31:16], a0_level1c[15:0], a0_level1c[31:16]);
  assign a0_level2c = ones_csa(a0_level1d[15:0], a0_level1d[31:16], ~{12'd0, pair_a0_carry[19:16]});
  assign a0_level3a = ones_csa(a0_level2a[15:0], a0_level2a[31:16], a0_level2b[15:0]);
  assign a0_level3b = ones_csa(a0_level2b[31:16], a0_level2c[15:0], a0_level2c[31:16]);
  assign a0_level4 = ones_csa(a0_level3a[15:0], a0_level3a[31:16], a0_level3b[15:0]);
  assign a0_level5 = ones_csa(a0_level4[15:0], a0_level4[31:16], a0_level3b[31:16]);
  assign a0_value = ones_add(a0_level5[15:0], a0_level5[31:16]);

  // Sum the IPv4 words for K2. The result is zero only when every word is, as with a fold of the binary sum.
  wire [31:0] k2_level1a;
  wire [31:0] k2_level1b;
  wire [31:0] k2_level1c;
  wire [31:0] k2_level2a;
  wire [31:0] k2_level2b;
  wire [31:0] k2_level2;
  wire [31:0] k2_level3;
  wire [15:0] k2_value;
  assign k2_level1a = ones_csa(acc_ip[15:0], {9'd0, acc_ip[22:16]}, net_ip_sum[15:0]);
  assign k2_level1b = ones_csa(net_ip_carry[15:0], {12'd0, net_ip_sum[19:16]}, {12'd0, net_ip_carry[19:16]});
  assign k2_level1c = ones_csa(pair_ip_sum[15:0], pair_ip_carry[15:0], {12'd0, pair_ip_sum[19:16]});
  assign k2_level2a = ones_csa(k2_level1a[15:0], k2_level1a[31:16], k2_level1b[15:0]);
  assign k2_level2b = ones_csa(k2_level1b[31:16], k2_level1c[15:0], k2_level1c[31:16]);
  assign k2_level2 = ones_csa(k2_level2a[15:0], k2_level2a[31:16], k2_level2b[15:0]);
  assign k2_level3 = ones_csa(k2_level2[15:0], k2_level2[31:16], k2_level2b[31:16]);
  wire [31:0] k2_level4;
  assign k2_level4 = ones_csa(k2_level3[15:0], k2_level3[31:16], {12'd0, pair_ip_carry[19:16]});
  assign k2_value = ones_add(k2_level4[15:0], k2_level4[31:16]);

  // Record staging
  // Each field group loads through an enable, not a clock gate: a gate's enable is due a whole
  // gated branch earlier, and the decision behind these enables missed that by about 60 ps once
  // the clock tree was built.
  reg [28:0] rec_fields;
  reg [15:0] rec_a0;
  reg [15:0] rec_k1;
  reg [15:0] rec_k2;
  reg [28:0] fields_next;
  wire       fields_load;
  wire       plain_start;
  assign plain_start = fs_valid & ~fs_gso;
  assign fields_load = plain_start | drop_now | wait_step | accept_early;

  always @* begin
    fields_next = 29'd0;
    if (plain_start) begin
      fields_next[2] = fs_needs_csum;
      fields_next[27:14] = fs_csum_start[13:0] + fs_csum_offset[13:0];
      fields_next[28] = fs_csum_start[0];
    end else begin
      fields_next[0] = 1'b1;
      fields_next[1] = drop_now;
      fields_next[2] = fr_needs;
      fields_next[3] = fr_v6;
      fields_next[5:4] = lk_tags;
      fields_next[9:6] = lk_ihl;
      fields_next[13:10] = doff;
      fields_next[27:14] = fr_gso_size;
    end
  end

  // Plain and dropped frames get zero sums. A frame cut short leaves nothing, so its record keeps the sums that stand,
  // which keeps the accept's decision off these load enables.
  wire net_sums_load;
  wire tcp_sums_load;
  assign net_sums_load = net_go | plain_start | drop_now;
  assign tcp_sums_load = sums_done | plain_start | drop_now;

  always @(posedge clk)
    if (fields_load)
      rec_fields <= fields_next;

  always @(posedge clk)
    if (net_sums_load) begin
      rec_a0 <= net_go ? a0_value : 16'd0;
      rec_k2 <= net_go ? k2_value : 16'd0;
    end

  always @(posedge clk)
    if (tcp_sums_load)
      rec_k1 <= sums_done ? fold23(acc_tcp) : 16'd0;

  assign pr_rec_data = {7'd0, rec_k2, rec_k1, rec_a0, rec_fields};
  assign pr_byp_rec = pr_rec_data;

  // Header offsets for the segmenter's first segment, which it would otherwise decode from the record
  assign pr_byp_l4_code = lk_l4_code;
  assign pr_byp_l3 = lk_l3[6:0];
  assign pr_byp_l4 = lk_l4[6:0];
  assign pr_byp_h = tc_end;

  // Record, template and bypass strobes
  // A frame that leaves nothing writes its record at the edge after its decision, while its slot and fields still
  // stand, because the next frame's start message can come in that cycle.
  reg rec_pending;

  always @(posedge clk) begin
    if (core_rst) begin
      pr_tp_we <= 1'b0;
      pr_rec_we <= 1'b0;
      pr_byp_valid <= 1'b0;
      pr_byp_early <= 1'b0;
      pr_byp_sums <= 1'b0;
      rec_pending <= 1'b0;
    end else begin
      pr_tp_we <= accept;
      rec_pending <= plain_start;
      pr_rec_we <= rec_pending | sums_done | drop_now | cut_short;
      if (fs_valid) begin
        pr_byp_valid <= 1'b0;
        pr_byp_early <= ~fs_gso;
        pr_byp_sums <= 1'b0;
      end else begin
        if (drop_now | accept)
          pr_byp_early <= 1'b1;
        if (rec_pending | net_go | sums_done | drop_now | cut_short)
          pr_byp_sums <= 1'b1;
        if (rec_pending | sums_done | drop_now | cut_short)
          pr_byp_valid <= 1'b1;
      end
    end
  end

endmodule
