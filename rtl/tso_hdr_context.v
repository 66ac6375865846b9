// Header rewrite context
module tso_hdr_context (
  input  wire          clk,
  input  wire          core_rst,
  input  wire          scan_en,
  input  wire          hc_load_tmpl,
  input  wire          hc_load_byp,
  input  wire          hc_load_k1,
  input  wire          hc_load_sums,
  input  wire [15:0]   hc_byp_a0,
  input  wire [15:0]   hc_byp_k2,
  input  wire [1023:0] hc_tmpl_data,
  input  wire [1023:0] hc_byp_data,
  input  wire          hc_rec_v6,
  input  wire [1:0]    hc_rec_tags,
  input  wire [3:0]    hc_rec_l4_code,
  input  wire [15:0]   hc_rec_a0,
  input  wire [15:0]   hc_rec_k1,
  input  wire [15:0]   hc_byp_k1,
  input  wire [15:0]   hc_rec_k2,
  input  wire          hc_prep,
  input  wire [10:0]   hc_seg_k,
  input  wire [16:0]   hc_seg_kg,
  input  wire          hc_track,
  input  wire          hc_flight,
  input  wire          hc_snap,
  input  wire [15:0]   hc_info_end,
  input  wire          hc_info_last,
  input  wire [15:0]   hc_len_base,
  input  wire          hc_const_last,
  input  wire [1:0]    hc_beat,
  output wire [255:0]  hc_beat_data,
  output wire          hc_ready,
  output wire [15:0]   hc_tcp_const,
  output wire [15:0]   hc_a0,
  output reg  [15:0]   hc_ip_csum
);

  integer i;

  // Fold a 19-bit ones' complement sum to 16 bits
  function [15:0] fold19;
    input [18:0] value;
    reg   [16:0] once;
    begin
      once = {1'b0, value[15:0]} + {14'd0, value[18:16]};
      fold19 = once[15:0] + {15'd0, once[16]};
    end
  endfunction

  // Header bytes, 32 gates of 32 flops
  reg  [1023:0] header;
  wire          load = hc_load_tmpl | hc_load_byp;
  wire [1023:0] header_in = hc_load_byp ? hc_byp_data : hc_tmpl_data;
  genvar s;
  generate
    for (s = 0; s < 32; s = s + 1) begin : slice
      wire gclk;
      tso_clock_gate u_gate (
        .clk     (clk),
        .enable  (load | core_rst),
        .scan_en (scan_en),
        .gclk    (gclk)
      );
      always @(posedge gclk)
        header[32*s +: 32] <= header_in[32*s +: 32];
    end
  endgenerate

  // Frame values captured with the header
  reg        v6;
  reg [1:0]  tags;
  reg [3:0]  l4_code;
  reg [15:0] a0;
  reg [15:0] k1;
  reg [15:0] k2;
  always @(posedge clk) begin
    if (load) begin
      v6 <= hc_rec_v6;
      tags <= hc_rec_tags;
      l4_code <= hc_rec_l4_code;
    end
    if (load) begin
      a0 <= hc_rec_a0;
      k2 <= hc_rec_k2;
    end else if (hc_load_sums) begin
      a0 <= hc_byp_a0;
      k2 <= hc_byp_k2;
    end
    if (load)
      k1 <= hc_rec_k1;
    else if (hc_load_k1)
      k1 <= hc_byp_k1;
  end

  // Segment index and offset
  reg        seg_first;
  reg [10:0] seg_k;
  reg [16:0] seg_kg;
  reg [2:0]  prep_count;
  reg [2:0]  prep_next;
  reg        first_next;
  reg        ready;

  // Step the prepare count
  always @* begin
    prep_next = prep_count;
    if (core_rst)
      prep_next = 3'd0;
    else if (hc_prep)
      prep_next = 3'd1;
    else if (prep_count != 3'd7 && prep_count != 3'd0)
      prep_next = prep_count + 3'd1;
    first_next = hc_prep ? (hc_seg_k == 11'd0) : seg_first;
  end

  // Count the cycles since K1 was loaded
  // The sum steps below run every cycle, so a K1 that arrives after the prepare is in the
  // constants three cycles later.
  reg  [1:0] k1_age;
  wire [1:0] k1_age_next = (core_rst | load) ? 2'd3 : (hc_load_k1 ? 2'd0 : k1_age + {1'b0, k1_age != 2'd3});
  always @(posedge clk)
    k1_age <= k1_age_next;

  // A first segment needs only the header; later ones wait for the constants below.
  // The flag is registered to keep the header fanout of seg_first off the start decision.
  always @(posedge clk) begin
    prep_count <= prep_next;
    ready <= (prep_next != 3'd0) & (first_next | (((prep_next == 3'd7) | (prep_next == 3'd6)) & (k1_age_next == 2'd3)));
  end

  always @(posedge clk) begin
    if (hc_prep) begin
      seg_first <= (hc_seg_k == 11'd0);
      seg_k <= hc_seg_k;
      seg_kg <= hc_seg_kg;
    end
  end

  assign hc_ready = ready;

  // Extract the original fields
  reg [31:0] seq_live;
  reg [7:0]  offset_live;
  reg [7:0]  flags_live;
  reg [15:0] id_live;
  always @* begin
    seq_live = 32'd0;
    offset_live = 8'd0;
    flags_live = 8'd0;
    for (i = 0; i < 13; i = i + 1) begin
      if (l4_code == i[3:0]) begin
        seq_live = {header[8*(38+4*i) +: 8], header[8*(39+4*i) +: 8], header[8*(40+4*i) +: 8], header[8*(41+4*i) +: 8]};
        offset_live = header[8*(46+4*i) +: 8];
        flags_live = header[8*(47+4*i) +: 8];
      end
    end
    case (tags)
      2'd1: id_live = {header[8*22 +: 8], header[8*23 +: 8]};
      2'd2: id_live = {header[8*26 +: 8], header[8*27 +: 8]};
      default: id_live = {header[8*18 +: 8], header[8*19 +: 8]};
    endcase
  end

  // Step 1: original fields
  reg [31:0] seq_orig;
  reg [15:0] id_orig;
  reg [7:0]  flags_orig;
  reg [7:0]  offset_orig;
  always @(posedge clk) begin
    seq_orig <= seq_live;
    id_orig <= id_live;
    flags_orig <= flags_live;
    offset_orig <= offset_live;
  end

  // Step 2: sequence, ID and TCP length base of segment k
  wire [6:0] l4 = 7'd34 + {1'b0, l4_code, 2'b00};
  reg [31:0] seq_k;
  reg [15:0] id_k;
  reg [16:0] tcp_base;
  always @(posedge clk) begin
    seq_k <= seq_orig + {15'd0, seg_kg};
    id_k <= id_orig + {5'd0, seg_k};
    tcp_base <= seg_kg + {10'd0, l4};
  end

  // Step 3: partial sums of the TCP constant
  reg [17:0] tcp_sum_a;
  reg [17:0] tcp_sum_b;
  always @(posedge clk) begin
    tcp_sum_a <= {2'b00, k1} + {2'b00, seq_k[31:16]} + {2'b00, seq_k[15:0]};
    tcp_sum_b <= {2'b00, offset_orig, flags_orig & 8'h76} + {2'b00, ~tcp_base[15:0]} + (tcp_base[16] ? 18'h0FFFE : 18'h00000);
  end

  // Step 4: full sums with the FIN and PSH bits cleared or kept
  reg [18:0] tcp_sum_middle;
  reg [18:0] tcp_sum_last;
  always @(posedge clk) begin
    tcp_sum_middle <= {1'b0, tcp_sum_a} + {1'b0, tcp_sum_b};
    tcp_sum_last <= {1'b0, tcp_sum_a} + {1'b0, tcp_sum_b} + {11'd0, flags_orig & 8'h09};
  end

  // Step 5: fold
  reg [15:0] tcp_const_middle;
  reg [15:0] tcp_const_last;
  always @(posedge clk) begin
    tcp_const_middle <= fold19(tcp_sum_middle);
    tcp_const_last <= fold19(tcp_sum_last);
  end

  // Length stage follows the info head until the segment starts
  reg [15:0] length;
  reg        last;
  wire [15:0] length_in = hc_info_end[15:0] - hc_len_base[15:0];
  always @(posedge clk) begin
    if (hc_track) begin
      length <= length_in;
      last <= hc_info_last;
    end
  end

  // Pick the constant of a last segment from the info head, so it is ready at the start decision
  assign hc_tcp_const = hc_const_last ? tcp_const_last : tcp_const_middle;
  assign hc_a0 = a0;

  // Hold the rewritten fields of the segment in flight
  // The next segment of the frame is prepared while this one's header beats are still merged, so
  // the overlay reads these copies from the cycle after the start until the context is released.
  reg        flight_held;
  reg        flight_first;
  reg [31:0] flight_seq;
  reg [15:0] flight_id;
  always @(posedge clk) begin
    if (core_rst)
      flight_held <= 1'b0;
    else if (hc_snap)
      flight_held <= 1'b1;
    else if (~hc_flight)
      flight_held <= 1'b0;
  end

  always @(posedge clk) begin
    if (hc_snap) begin
      flight_first <= seg_first;
      flight_seq <= seq_k;
      flight_id <= id_k;
    end
  end

  wire        out_first = flight_held ? flight_first : seg_first;
  wire [31:0] out_seq   = flight_held ? flight_seq : seq_k;
  wire [15:0] out_id    = flight_held ? flight_id : id_k;

  // IPv4 header checksum over the new length and ID
  wire [15:0] id_now = out_first ? id_live : out_id;
  reg  [17:0] ip_sum;
  always @(posedge clk) begin
    ip_sum <= {2'b00, hc_load_sums ? hc_byp_k2 : k2} + {2'b00, id_now} + {2'b00, length};
    hc_ip_csum <= ~fold19({1'b0, ip_sum});
  end

  // Flags of this segment
  wire [7:0] flags_new = flags_live & ~(last ? 8'h00 : 8'h09) & ~(out_first ? 8'h00 : 8'h80);

  // Overlay the rewritten fields on beat hc_beat
  wire [6:0] length_pos = 7'd16 + {3'd0, tags, 2'b00} + (v6 ? 7'd2 : 7'd0);
  wire [6:0] id_pos     = 7'd18 + {3'd0, tags, 2'b00};
  wire [6:0] seq_pos    = l4 + 7'd4;
  wire [6:0] flags_pos  = l4 + 7'd13;
  reg  [255:0] beat;
  reg  [6:0]   pos;
  always @* begin
    for (i = 0; i < 32; i = i + 1) begin
      pos = {hc_beat, i[4:0]};
      beat[8*i +: 8] = header[{hc_beat, i[4:0], 3'b000} +: 8];
      if (pos == length_pos)
        beat[8*i +: 8] = length[15:8];
      if (pos == length_pos + 7'd1)
        beat[8*i +: 8] = length[7:0];
      if (~v6 & ~out_first & (pos == id_pos))
        beat[8*i +: 8] = out_id[15:8];
      if (~v6 & ~out_first & (pos == id_pos + 7'd1))
        beat[8*i +: 8] = out_id[7:0];
      if (~out_first & (pos == seq_pos))
        beat[8*i +: 8] = out_seq[31:24];
      if (~out_first & (pos == seq_pos + 7'd1))
        beat[8*i +: 8] = out_seq[23:16];
      if (~out_first & (pos == seq_pos + 7'd2))
        beat[8*i +: 8] = out_seq[15:8];
      if (~out_first & (pos == seq_pos + 7'd3))
        beat[8*i +: 8] = out_seq[7:0];
      if (pos == flags_pos)
        beat[8*i +: 8] = flags_new;
    end
  end

  assign hc_beat_data = beat;

endmodule
