// Segment checksum unit
module tso_csum (
  input  wire         clk,
  input  wire         core_rst,
  input  wire         bt_valid,
  input  wire [5:0]   bt_count,
  input  wire [16:0]  bt_off,
  input  wire [16:0]  bt_end,
  input  wire         bt_last,
  input  wire         bt_err,
  input  wire         fs_valid,
  input  wire         fs_gso,
  input  wire         fs_needs_csum,
  input  wire [15:0]  fs_csum_start,
  input  wire [16:0]  fs_len,
  input  wire [15:0]  fs_gso_size,
  input  wire         pr_done,
  input  wire         pr_cut,
  input  wire [16:0]  pr_cut_at,
  input  wire [255:0] pk_rot_data,
  input  wire [31:0]  pk_rot_mask,
  output wire         cs_seg_end,
  output wire [5:0]   cs_seg_bytes,
  output reg          cs_space_ok,
  output wire         cs_info_valid,
  output wire [16:0]  cs_info_end,
  output wire         cs_info_last,
  output wire         cs_info_err,
  input  wire         sg_info_pop,
  output wire         cs_sum_valid,
  output wire [31:0]  cs_sum,
  input  wire         sg_sum_pop
);

  integer i;

  // Next boundary of the frame: a segment cut, or the start of a plain frame's summed region
  reg  [16:0] cut_pos;
  reg         cut_armed;
  reg         cut_start;
  reg         cut_in_len;
  reg  [16:0] pos_now;
  reg         armed_now;
  reg         start_now;
  reg         in_len_now;

  always @* begin
    pos_now = cut_pos;
    armed_now = cut_armed;
    start_now = cut_start;
    in_len_now = cut_in_len;
    if (fs_valid) begin
      pos_now = {1'b0, fs_csum_start};
      armed_now = ~fs_gso & fs_needs_csum;
      start_now = 1'b1;
      in_len_now = 1'b1;
    end else if (pr_done) begin
      pos_now = pr_cut_at;
      armed_now = pr_cut;
      start_now = 1'b0;
      in_len_now = (pr_cut_at < fs_len);
    end
  end

  // Find the boundary in the consumed beat
  wire [16:0] cut_dist;
  wire        hit;
  wire [16:0] pos_step;
  assign cut_dist = pos_now - bt_off;
  assign hit = bt_valid & armed_now & in_len_now & ~|cut_dist[16:6] & (|cut_dist[5:0]) & (cut_dist[5:0] <= bt_count);
  assign cs_seg_end = hit & ~start_now;
  assign cs_seg_bytes = cut_dist[5:0];
  assign pos_step = pos_now + {1'b0, fs_gso_size};

  always @(posedge clk) begin
    if (core_rst) begin
      cut_armed <= 1'b0;
      cut_start <= 1'b0;
      cut_in_len <= 1'b0;
    end else begin
      cut_armed <= armed_now & ~(hit & start_now);
      cut_start <= start_now;
      cut_in_len <= hit ? (pos_step < fs_len) : in_len_now;
    end
    cut_pos <= hit ? pos_step : pos_now;
  end

  // Lanes before the boundary, in dense lanes
  reg  [31:0] before_count;
  wire [31:0] before_1;
  wire [31:0] before_2;
  wire [31:0] before_4;
  wire [31:0] before_8;
  wire [31:0] before_16;
  wire [4:0]  dense;
  assign dense = bt_off[4:0];
  always @* begin
    for (i = 0; i < 32; i = i + 1)
      before_count[i] = ~hit | (i < cut_dist[5:0]);
  end
  assign before_1 = dense[0] ? {before_count[30:0], before_count[31]} : before_count;
  assign before_2 = dense[1] ? {before_1[29:0], before_1[31:30]} : before_1;
  assign before_4 = dense[2] ? {before_2[27:0], before_2[31:28]} : before_2;
  assign before_8 = dense[3] ? {before_4[23:0], before_4[31:24]} : before_4;
  assign before_16 = dense[4] ? {before_8[15:0], before_8[31:16]} : before_8;

  // Tree stage 1
  reg        s1_valid;
  reg        s1_hit;
  reg        s1_start;
  reg        s1_last;
  reg [31:0] s1_before;

  always @(posedge clk) begin
    if (core_rst)
      s1_valid <= 1'b0;
    else
      s1_valid <= bt_valid;
    s1_hit <= hit;
    s1_start <= start_now;
    s1_last <= bt_last;
    s1_before <= before_16;
  end

  // Add three words in carry-save form, carry word above the sum word.
  // The carry out of bit 11 is dropped because sixteen bytes sum to at most 4080.
  function [23:0] compress3;
    input [11:0] a;
    input [11:0] b;
    input [11:0] c;
    reg   [10:0] carry;
    begin
      carry = (a[10:0] & b[10:0]) | (a[10:0] & c[10:0]) | (b[10:0] & c[10:0]);
      compress3 = {carry, 1'b0, a ^ b ^ c};
    end
  endfunction

  // Reduce sixteen bytes to a carry and a sum word in six compressor levels.
  // The carry-propagate add is left to the accumulate stage, where there is slack.
  function [23:0] byte_sum16;
    input [127:0] bytes;
    reg [191:0] level0;
    reg [131:0] level1;
    reg [95:0]  level2;
    reg [71:0]  level3;
    reg [47:0]  level4;
    reg [35:0]  level5;
    integer k;
    begin
      for (k = 0; k < 16; k = k + 1)
        level0[12*k +: 12] = {4'd0, bytes[8*k +: 8]};

      // 16 words to 11
      for (k = 0; k < 5; k = k + 1)
        level1[24*k +: 24] = compress3(level0[36*k +: 12], level0[36*k+12 +: 12], level0[36*k+24 +: 12]);
      level1[120 +: 12] = level0[180 +: 12];

      // 11 words to 8
      for (k = 0; k < 3; k = k + 1)
        level2[24*k +: 24] = compress3(level1[36*k +: 12], level1[36*k+12 +: 12], level1[36*k+24 +: 12]);
      level2[72 +: 24] = level1[108 +: 24];

      // 8 words to 6
      for (k = 0; k < 2; k = k + 1)
        level3[24*k +: 24] = compress3(level2[36*k +: 12], level2[36*k+12 +: 12], level2[36*k+24 +: 12]);
      level3[48 +: 24] = level2[72 +: 24];

      // 6 words to 4
      for (k = 0; k < 2; k = k + 1)
        level4[24*k +: 24] = compress3(level3[36*k +: 12], level3[36*k+12 +: 12], level3[36*k+24 +: 12]);

      // 4 words to 3, then 2
      level5[0 +: 24] = compress3(level4[0 +: 12], level4[12 +: 12], level4[24 +: 12]);
      level5[24 +: 12] = level4[36 +: 12];
      byte_sum16 = compress3(level5[0 +: 12], level5[12 +: 12], level5[24 +: 12]);
    end
  endfunction

  // Tree stage 2: split bytes by parity and side of the boundary, even dense lanes being high bytes
  reg [127:0] high_before;
  reg [127:0] low_before;
  reg [127:0] high_after;
  reg [127:0] low_after;
  always @* begin
    for (i = 0; i < 16; i = i + 1) begin
      high_before[8*i +: 8] = (pk_rot_mask[2*i] & s1_before[2*i]) ? pk_rot_data[16*i +: 8] : 8'd0;
      low_before[8*i +: 8] = (pk_rot_mask[2*i+1] & s1_before[2*i+1]) ? pk_rot_data[16*i+8 +: 8] : 8'd0;
      high_after[8*i +: 8] = (pk_rot_mask[2*i] & ~s1_before[2*i]) ? pk_rot_data[16*i +: 8] : 8'd0;
      low_after[8*i +: 8] = (pk_rot_mask[2*i+1] & ~s1_before[2*i+1]) ? pk_rot_data[16*i+8 +: 8] : 8'd0;
    end
  end

  // Keep each group as a carry word over a sum word
  reg        s2_valid;
  reg        s2_hit;
  reg        s2_start;
  reg        s2_last;
  reg [23:0] s2_high_before;
  reg [23:0] s2_low_before;
  reg [23:0] s2_high_after;
  reg [23:0] s2_low_after;

  always @(posedge clk) begin
    if (core_rst)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
    s2_hit <= s1_hit;
    s2_start <= s1_start;
    s2_last <= s1_last;
    s2_high_before <= byte_sum16(high_before);
    s2_low_before <= byte_sum16(low_before);
    s2_high_after <= byte_sum16(high_after);
    s2_low_after <= byte_sum16(low_after);
  end

  // Accumulate the running segment sum
  reg  [31:0] acc;
  wire [19:0] part_after;
  wire [31:0] acc_total;
  wire        sum_push0;
  wire        sum_push1;
  wire [31:0] sum_data0;
  wire [31:0] sum_data1;
  assign part_after = {s2_high_after[11:0], 8'd0} + {s2_high_after[23:12], 8'd0} + {8'd0, s2_low_after[11:0]} + {8'd0, s2_low_after[23:12]};
  assign acc_total = acc + {12'd0, s2_high_before[11:0], 8'd0} + {12'd0, s2_high_before[23:12], 8'd0} + {20'd0, s2_low_before[11:0]} + {20'd0, s2_low_before[23:12]};
  assign sum_push0 = s2_valid & ((s2_hit & ~s2_start) | s2_last);
  assign sum_push1 = s2_valid & s2_hit & ~s2_start & s2_last;
  assign sum_data0 = (s2_hit & s2_start) ? {12'd0, part_after} : acc_total;
  assign sum_data1 = {12'd0, part_after};

  always @(posedge clk) begin
    if (core_rst)
      acc <= 32'd0;
    else if (s2_valid) begin
      if (s2_last)
        acc <= 32'd0;
      else if (s2_hit)
        acc <= {12'd0, part_after};
      else
        acc <= acc_total;
    end
  end

  // Info entries: the cut first, then the frame end
  wire        info_push0;
  wire        info_push1;
  wire [18:0] info_data0;
  wire [18:0] info_data1;
  assign info_push0 = bt_valid & (cs_seg_end | bt_last);
  assign info_push1 = bt_valid & cs_seg_end & bt_last;
  assign info_data0 = cs_seg_end ? {pos_now, 1'b0, 1'b0} : {bt_end, 1'b1, bt_err};
  assign info_data1 = {bt_end, 1'b1, bt_err};

  // Info FIFO; the two pushes land in different entry parities, so each entry has one data source
  wire [607:0] info_entry;
  wire [18:0]  info_head;
  reg  [4:0]  info_wp;
  reg  [4:0]  info_rp;
  reg  [4:0]  info_rp1;
  reg  [5:0]  info_count;
  wire        info_pop;
  wire [5:0]  info_count_next;
  wire [4:0]  info_wp1;
  wire [18:0] info_even;
  wire [18:0] info_odd;
  assign info_pop = sg_info_pop & cs_info_valid;
  assign info_wp1 = info_wp + 5'd1;
  assign info_count_next = info_count + {5'd0, info_push0} + {5'd0, info_push1} - {5'd0, info_pop};
  assign info_even = info_wp[0] ? info_data1 : info_data0;
  assign info_odd = info_wp[0] ? info_data0 : info_data1;
  assign cs_info_valid = (info_count != 6'd0);
  assign cs_info_end = info_head[18:2];
  assign cs_info_last = info_head[1];
  assign cs_info_err = info_head[0];

  always @(posedge clk) begin
    if (core_rst) begin
      info_wp <= 5'd0;
      info_rp <= 5'd0;
      info_rp1 <= 5'd1;
      info_count <= 6'd0;
    end else begin
      info_wp <= info_wp + {4'd0, info_push0} + {4'd0, info_push1};
      info_rp <= info_rp + {4'd0, info_pop};
      info_rp1 <= info_rp1 + {4'd0, info_pop};
      info_count <= info_count_next;
    end
  end

  // Sum FIFO, same organisation
  wire [1023:0] sum_entry;
  wire [31:0]   sum_head;
  reg  [4:0]  sum_wp;
  reg  [4:0]  sum_rp;
  reg  [4:0]  sum_rp1;
  reg  [5:0]  sum_count;
  wire        sum_pop;
  wire [5:0]  sum_count_next;
  wire [4:0]  sum_wp1;
  wire [31:0] sum_even;
  wire [31:0] sum_odd;
  assign sum_pop = sg_sum_pop & cs_sum_valid;
  assign sum_wp1 = sum_wp + 5'd1;
  assign sum_count_next = sum_count + {5'd0, sum_push0} + {5'd0, sum_push1} - {5'd0, sum_pop};
  assign sum_even = sum_wp[0] ? sum_data1 : sum_data0;
  assign sum_odd = sum_wp[0] ? sum_data0 : sum_data1;
  assign cs_sum_valid = (sum_count != 6'd0);
  assign cs_sum = sum_head;

  always @(posedge clk) begin
    if (core_rst) begin
      sum_wp <= 5'd0;
      sum_rp <= 5'd0;
      sum_rp1 <= 5'd1;
      sum_count <= 6'd0;
    end else begin
      sum_wp <= sum_wp + {4'd0, sum_push0} + {4'd0, sum_push1};
      sum_rp <= sum_rp + {4'd0, sum_pop};
      sum_rp1 <= sum_rp1 + {4'd0, sum_pop};
      sum_count <= sum_count_next;
    end
  end

  // FIFO storage
  genvar e;
  generate
    for (e = 0; e < 32; e = e + 1) begin : g_entry
      localparam [4:0] INDEX = e;
      reg  [18:0] info_q;
      reg  [31:0] sum_q;
      wire        info_we;
      wire        sum_we;
      assign info_we = (info_push0 & (info_wp == INDEX)) | (info_push1 & (info_wp1 == INDEX));
      assign sum_we = (sum_push0 & (sum_wp == INDEX)) | (sum_push1 & (sum_wp1 == INDEX));
      always @(posedge clk) begin
        if (info_we)
          info_q <= INDEX[0] ? info_odd : info_even;
        if (sum_we)
          sum_q <= INDEX[0] ? sum_odd : sum_even;
      end
      assign info_entry[19*e +: 19] = info_q;
      assign sum_entry[32*e +: 32] = sum_q;
    end
  endgenerate

  // Read the entries after the info and sum heads through binary mux trees
  reg [607:0]  info_select;
  reg [1023:0] sum_select;
  integer level;
  integer k;
  always @* begin
    info_select = info_entry;
    sum_select = sum_entry;
    for (level = 0; level < 5; level = level + 1) begin
      for (k = 0; k < (16 >> level); k = k + 1) begin
        info_select[19*k +: 19] = info_rp1[level] ? info_select[19*(2*k+1) +: 19] : info_select[19*(2*k) +: 19];
        sum_select[32*k +: 32] = sum_rp1[level] ? sum_select[32*(2*k+1) +: 32] : sum_select[32*(2*k) +: 32];
      end
    end
  end

  // Load the info head register with entry info_rp as it stands after this cycle's writes.
  // The segment start decodes the head in the same cycle and has no time left for the 32:1 mux.
  reg  [18:0] info_head_q;
  wire        write_rp;
  wire        write_rp1;
  wire        write_zero;
  wire [18:0] next_rp;
  wire [18:0] next_rp1;
  wire [18:0] next_zero;
  assign write_rp = (info_push0 & (info_wp == info_rp)) | (info_push1 & (info_wp1 == info_rp));
  assign write_rp1 = (info_push0 & (info_wp == info_rp1)) | (info_push1 & (info_wp1 == info_rp1));
  assign write_zero = (info_push0 & (info_wp == 5'd0)) | (info_push1 & (info_wp1 == 5'd0));
  assign next_rp = write_rp ? (info_rp[0] ? info_odd : info_even) : info_head_q;
  assign next_rp1 = write_rp1 ? (info_rp1[0] ? info_odd : info_even) : info_select[18:0];
  assign next_zero = write_zero ? info_even : info_entry[18:0];

  always @(posedge clk) begin
    if (core_rst)
      info_head_q <= next_zero;
    else if (info_pop)
      info_head_q <= next_rp1;
    else
      info_head_q <= next_rp;
  end
  assign info_head = info_head_q;

  // Load the sum head register the same way
  // The segmenter's combine adder follows the head in the same cycle.
  reg  [31:0] sum_head_q;
  wire        sum_write_rp;
  wire        sum_write_rp1;
  wire        sum_write_zero;
  wire [31:0] sum_next_rp;
  wire [31:0] sum_next_rp1;
  wire [31:0] sum_next_zero;
  assign sum_write_rp = (sum_push0 & (sum_wp == sum_rp)) | (sum_push1 & (sum_wp1 == sum_rp));
  assign sum_write_rp1 = (sum_push0 & (sum_wp == sum_rp1)) | (sum_push1 & (sum_wp1 == sum_rp1));
  assign sum_write_zero = (sum_push0 & (sum_wp == 5'd0)) | (sum_push1 & (sum_wp1 == 5'd0));
  assign sum_next_rp = sum_write_rp ? (sum_rp[0] ? sum_odd : sum_even) : sum_head_q;
  assign sum_next_rp1 = sum_write_rp1 ? (sum_rp1[0] ? sum_odd : sum_even) : sum_select[31:0];
  assign sum_next_zero = sum_write_zero ? sum_even : sum_entry[31:0];

  always @(posedge clk) begin
    if (core_rst)
      sum_head_q <= sum_next_zero;
    else if (sum_pop)
      sum_head_q <= sum_next_rp1;
    else
      sum_head_q <= sum_next_rp;
  end
  assign sum_head = sum_head_q;

  // Room for the beats in flight: two entries each for up to three beats
  always @(posedge clk) begin
    if (core_rst)
      cs_space_ok <= 1'b0;
    else
      cs_space_ok <= (info_count_next <= 6'd24) & (sum_count_next <= 6'd24);
  end

endmodule

