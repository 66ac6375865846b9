// Descriptor and payload ingress
module tso_desc_in (
  input  wire         clk,
  input  wire         core_rst,
  input  wire         core_rst_any,
  input  wire         cfg_enable,
  input  wire         desc_valid,
  output wire         desc_ready,
  // hdr_len, num_buffers and the upper flag bits are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [127:0] desc_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [255:0] s_axis_tdata,
  input  wire [31:0]  s_axis_tkeep,
  input  wire         s_axis_tlast,
  input  wire         s_axis_tvalid,
  output wire         s_axis_tready,
  input  wire [10:0]  pk_wptr,
  input  wire [10:0]  sg_rel_ptr,
  input  wire         bf_wq_ok,
  input  wire         cs_space_ok,
  input  wire         sg_slot_release,
  input  wire         pr_busy,
  input  wire         pr_done,
  input  wire         pr_drop,
  input  wire [7:0]   pr_need_end,
  output wire         fs_valid,
  output reg  [5:0]   fs_slot,
  output reg          fs_gso,
  output reg          fs_v6,
  output reg  [16:0]  fs_len,
  output reg  [15:0]  fs_gso_size,
  output reg          fs_needs_csum,
  output reg  [15:0]  fs_csum_start,
  output reg  [15:0]  fs_csum_offset,
  output wire         bt_valid,
  output wire [255:0] bt_data,
  output wire [4:0]   bt_lane,
  output wire [5:0]   bt_count,
  output wire [16:0]  bt_off,
  output wire [16:0]  bt_end,
  output wire         bt_last,
  output wire         bt_err,
  output reg          ev_frame_in,
  output reg          ev_desc_drop,
  output reg  [3:0]   ev_desc_reason,
  output reg  [6:0]   st_slots,
  output reg  [10:0]  st_buf_beats,
  output reg          st_in_idle
);

  // Descriptor entry: {len_big, len, csum_offset, csum_start, gso_size, gso_type, needs_csum}
  localparam DW = 74;

  // Capture descriptor fields
  wire [DW-1:0] desc_entry;
  assign desc_entry = {(|desc_data[127:113]), desc_data[112:96], desc_data[79:64], desc_data[63:48], desc_data[47:32], desc_data[14:8], desc_data[0]};

  // Descriptor queue, two entries
  reg  [DW-1:0] dq_head;
  reg  [DW-1:0] dq_tail;
  reg  [1:0]    dq_count;
  reg           dq_ready;
  wire          dq_push;
  wire          dq_pop;
  reg  [1:0]    dq_count_next;

  assign desc_ready = dq_ready & ~core_rst_any;
  assign dq_push = desc_valid & desc_ready;

  always @* begin
    dq_count_next = dq_count;
    if (dq_push & ~dq_pop)
      dq_count_next = dq_count + 2'd1;
    if (dq_pop & ~dq_push)
      dq_count_next = dq_count - 2'd1;
  end

  always @(posedge clk) begin
    if (core_rst) begin
      dq_count <= 2'd0;
      dq_ready <= 1'b0;
    end else begin
      dq_count <= dq_count_next;
      dq_ready <= cfg_enable & (dq_count_next != 2'd2);
    end
  end

  always @(posedge clk) begin
    if (dq_pop & (dq_count == 2'd2))
      dq_head <= dq_tail;
    if (dq_push & ((dq_count == 2'd0) | ((dq_count == 2'd1) & dq_pop)))
      dq_head <= desc_entry;
    if (dq_push & (((dq_count == 2'd1) & ~dq_pop) | ((dq_count == 2'd2) & dq_pop)))
      dq_tail <= desc_entry;
  end

  // Head fields
  wire        hd_needs;
  wire [6:0]  hd_type;
  wire [15:0] hd_gso_size;
  wire [15:0] hd_csum_start;
  wire [15:0] hd_csum_offset;
  wire [16:0] hd_len;
  wire        hd_len_big;
  assign hd_needs = dq_head[0];
  assign hd_type = dq_head[7:1];
  assign hd_gso_size = dq_head[23:8];
  assign hd_csum_start = dq_head[39:24];
  assign hd_csum_offset = dq_head[55:40];
  assign hd_len = dq_head[72:56];
  assign hd_len_big = dq_head[73];

  // Check the head descriptor
  wire        hd_gso;
  wire        hd_plain;
  wire [17:0] hd_csum_end;
  wire        bad_len;
  wire        bad_type;
  wire        bad_needs;
  wire        bad_size;
  wire        bad_csum;
  reg  [3:0]  hd_code;
  assign hd_gso = (hd_type == 7'd1) | (hd_type == 7'd4);
  assign hd_plain = (hd_type == 7'd0);
  assign hd_csum_end = {2'b00, hd_csum_start} + {2'b00, hd_csum_offset} + 18'd2;
  assign bad_len = hd_len_big | (hd_len < 17'd14) | (hd_gso ? (hd_len > 17'd65557) : (hd_len > 17'd9216));
  assign bad_type = ~(hd_plain | hd_gso);
  assign bad_needs = hd_gso & ~hd_needs;
  assign bad_size = hd_gso & (hd_gso_size < 16'd64);
  assign bad_csum = hd_plain & hd_needs & (hd_csum_end > {1'b0, hd_len});

  always @* begin
    hd_code = 4'd0;
    if (bad_csum)
      hd_code = 4'd9;
    if (bad_size)
      hd_code = 4'd3;
    if (bad_needs)
      hd_code = 4'd2;
    if (bad_type)
      hd_code = 4'd4;
    if (bad_len)
      hd_code = 4'd1;
  end

  // Judge the head descriptor in the cycle that it reaches the head
  wire       chk_valid;
  wire [3:0] chk_code;
  assign chk_valid = (dq_count != 2'd0);
  assign chk_code = hd_code;

  // Input FIFO, two entries: {data, first lane, byte count, tlast}
  localparam IW = 268;

  wire [31:0] keep_first_hot;
  wire [31:0] keep_last_hot;
  wire [4:0]  keep_first;
  wire [4:0]  keep_last;
  wire [5:0]  keep_count;
  assign keep_first_hot = s_axis_tkeep & ~{s_axis_tkeep[30:0], 1'b0};
  assign keep_last_hot = s_axis_tkeep & ~{1'b0, s_axis_tkeep[31:1]};
  assign keep_first[0] = |(keep_first_hot & 32'hAAAAAAAA);
  assign keep_first[1] = |(keep_first_hot & 32'hCCCCCCCC);
  assign keep_first[2] = |(keep_first_hot & 32'hF0F0F0F0);
  assign keep_first[3] = |(keep_first_hot & 32'hFF00FF00);
  assign keep_first[4] = |(keep_first_hot & 32'hFFFF0000);
  assign keep_last[0] = |(keep_last_hot & 32'hAAAAAAAA);
  assign keep_last[1] = |(keep_last_hot & 32'hCCCCCCCC);
  assign keep_last[2] = |(keep_last_hot & 32'hF0F0F0F0);
  assign keep_last[3] = |(keep_last_hot & 32'hFF00FF00);
  assign keep_last[4] = |(keep_last_hot & 32'hFFFF0000);
  assign keep_count = {1'b0, keep_last} - {1'b0, keep_first} + 6'd1;

  wire [IW-1:0] in_entry;
  assign in_entry = {s_axis_tdata, keep_first, keep_count, s_axis_tlast};

  reg  [IW-1:0] in_head;
  reg  [IW-1:0] in_tail;
  reg  [1:0]    in_count;
  reg           in_ready;
  wire          in_push;
  wire          in_pop;
  reg  [1:0]    in_count_next;

  assign s_axis_tready = in_ready & ~core_rst_any;
  assign in_push = s_axis_tvalid & s_axis_tready;

  always @* begin
    in_count_next = in_count;
    if (in_push & ~in_pop)
      in_count_next = in_count + 2'd1;
    if (in_pop & ~in_push)
      in_count_next = in_count - 2'd1;
  end

  always @(posedge clk) begin
    if (core_rst) begin
      in_count <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      in_count <= in_count_next;
      in_ready <= (in_count_next != 2'd2);
    end
  end

  always @(posedge clk) begin
    if (in_pop & (in_count == 2'd2))
      in_head <= in_tail;
    if (in_push & ((in_count == 2'd0) | ((in_count == 2'd1) & in_pop)))
      in_head <= in_entry;
    if (in_push & (((in_count == 2'd1) & ~in_pop) | ((in_count == 2'd2) & in_pop)))
      in_tail <= in_entry;
  end

  wire         ih_valid;
  wire [255:0] ih_data;
  wire [4:0]   ih_lane;
  wire [5:0]   ih_count;
  wire         ih_last;
  assign ih_valid = (in_count != 2'd0);
  assign ih_data = in_head[267:12];
  assign ih_lane = in_head[11:7];
  assign ih_count = in_head[6:1];
  assign ih_last = in_head[0];

  // Frame state
  reg         active;
  reg         fwd;
  reg         h_known;
  reg         drop_pend;
  reg [16:0]  off;
  reg [16:0]  left;
  reg [5:0]   slot_next;
  reg         space_ok;
  reg         fs_pend;
  reg         issued;

  // Annotate the head beat: bytes below len are forwarded
  wire        left_small;
  wire        reach_len;
  wire [5:0]  fwd_count;
  wire        early_end;
  wire        late_end;
  wire [16:0] beat_end;
  wire        gso_wait;
  wire        resources;
  wire        fwd_go;
  wire        marker;
  wire        disc_go;
  wire        start;
  wire        start_ok;
  assign left_small = ~|left[16:6];
  assign reach_len = left_small & (left[5:0] <= ih_count);
  assign fwd_count = marker ? 6'd0 : (reach_len ? left[5:0] : ih_count);
  assign early_end = ih_last & ~reach_len;
  assign late_end = reach_len & ~(ih_last & (left[5:0] == ih_count));
  assign beat_end = off + {11'd0, fwd_count};

  // Hold a GSO beat holding offset 117 or beyond until the parser reports the header end. A beat that starts below the parser's
  // next needed byte is taken anyway, which avoids a deadlock, because it ends at least 40 bytes ahead of the first cut.
  // The raw byte count keeps the adder off the stall path, and stalling a beat cut short by len is harmless.
  // A frame that ends before its first possible cut (H + gso_size, with H at least 54 and at least l4 + 20) is never held.
  wire [7:0] reach;
  reg        no_cut;
  wire [7:0] header_least;
  assign reach = {1'b0, off[6:0]} + {2'b00, ih_count};
  assign header_least = (pr_need_end > 8'd47) ? pr_need_end + 8'd7 : 8'd54;
  assign gso_wait = fs_gso & ~h_known & ~pr_done & ~no_cut & ((|off[16:7]) | (reach > 8'd117)) & (off >= {9'd0, pr_need_end});

  always @(posedge clk)
    no_cut <= ({1'b0, fs_len} <= {9'd0, header_least} + {2'b00, fs_gso_size});
  assign resources = space_ok & bf_wq_ok & cs_space_ok;
  assign marker = active & fwd & drop_pend & resources;
  assign fwd_go = active & fwd & ih_valid & ~drop_pend & resources & ~gso_wait & (issued | fs_valid);
  assign disc_go = active & ~fwd & ih_valid;
  assign in_pop = fwd_go | disc_go;

  assign bt_valid = fwd_go | marker;
  assign bt_data = ih_data;
  assign bt_lane = ih_lane;
  assign bt_count = fwd_count;
  assign bt_off = off;
  assign bt_end = beat_end;
  assign bt_last = marker | ih_last | reach_len;
  assign bt_err = ~marker & (early_end | late_end);

  // Start a frame from the checked head descriptor
  // A frame can start while the parser still works on the one before. Its start message waits until the
  // parser is free, and its beats wait for the message, so that a frame that leaves nothing costs the
  // next frame no cycle of its own start.
  assign start_ok = (chk_code != 4'd0) | ~st_slots[6];
  assign start = ~active & chk_valid & start_ok;
  assign dq_pop = start;

  // Hold the start message for the parser
  assign fs_valid = fs_pend & ~pr_busy;

  always @(posedge clk) begin
    if (core_rst) begin
      fs_pend <= 1'b0;
      issued <= 1'b0;
    end else if (start) begin
      fs_pend <= (chk_code == 4'd0);
      issued <= 1'b0;
    end else if (fs_valid) begin
      fs_pend <= 1'b0;
      issued <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (core_rst) begin
      active <= 1'b0;
      fwd <= 1'b0;
      h_known <= 1'b0;
      drop_pend <= 1'b0;
    end else begin
      if (start) begin
        active <= 1'b1;
        fwd <= (chk_code == 4'd0);
        h_known <= 1'b0;
        drop_pend <= 1'b0;
      end else begin
        if ((fwd_go | disc_go) & ih_last)
          active <= 1'b0;
        if (marker | (fwd_go & (ih_last | reach_len)))
          fwd <= 1'b0;
        // Take the parser's reports only after the frame's start message, because until then they are an earlier frame's
        if (pr_done & issued)
          h_known <= 1'b1;
        if (marker | (fwd_go & (ih_last | reach_len)))
          drop_pend <= 1'b0;
        else if (pr_drop & fwd & issued)
          drop_pend <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (start) begin
      off <= 17'd0;
      left <= hd_len;
    end else if (fwd_go) begin
      off <= beat_end;
      left <= left - {11'd0, fwd_count};
    end
  end

  always @(posedge clk) begin
    if (start & (chk_code == 4'd0)) begin
      fs_slot <= slot_next;
      fs_gso <= hd_gso;
      fs_v6 <= (hd_type == 7'd4);
      fs_len <= hd_len;
      fs_gso_size <= hd_gso_size;
      fs_needs_csum <= hd_needs;
      fs_csum_start <= hd_csum_start;
      fs_csum_offset <= hd_csum_offset;
    end
  end

  // Slots in flight
  wire slot_take;
  assign slot_take = start & (chk_code == 4'd0);

  always @(posedge clk) begin
    if (core_rst) begin
      slot_next <= 6'd0;
      st_slots <= 7'd0;
    end else begin
      if (slot_take)
        slot_next <= slot_next + 6'd1;
      if (slot_take & ~sg_slot_release)
        st_slots <= st_slots + 7'd1;
      if (~slot_take & sg_slot_release)
        st_slots <= st_slots - 7'd1;
    end
  end

  // Buffer space, one beat of lag covered by the margin of two
  wire [10:0] buf_used;
  assign buf_used = pk_wptr - sg_rel_ptr;

  always @(posedge clk) begin
    if (core_rst) begin
      space_ok <= 1'b0;
      st_buf_beats <= 11'd0;
    end else begin
      space_ok <= ~buf_used[10] & ~&buf_used[9:0];
      st_buf_beats <= buf_used;
    end
  end

  // Events and idle status
  always @(posedge clk) begin
    if (core_rst) begin
      ev_frame_in <= 1'b0;
      ev_desc_drop <= 1'b0;
      ev_desc_reason <= 4'd0;
      st_in_idle <= 1'b0;
    end else begin
      ev_frame_in <= dq_push;
      ev_desc_drop <= start & (chk_code != 4'd0);
      if (start & (chk_code != 4'd0))
        ev_desc_reason <= chk_code;
      st_in_idle <= ~active & (dq_count == 2'd0) & (in_count == 2'd0) & ~pr_busy & (st_slots == 7'd0);
    end
  end

endmodule
