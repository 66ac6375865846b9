// Segment scheduler
module tso_segmenter #(
  parameter HEADER_CONTEXTS = 2
) (
  input  wire          clk,
  input  wire          core_rst,
  input  wire          scan_en,
  input  wire          pr_tp_we,
  input  wire [5:0]    pr_tp_slot,
  input  wire [1023:0] pr_tp_data,
  input  wire          pr_rec_we,
  input  wire [5:0]    pr_rec_slot,
  input  wire [83:0]   pr_rec_data,
  input  wire          pr_byp_valid,
  input  wire [5:0]    pr_byp_slot,
  input  wire [1023:0] pr_byp_hdr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [83:0]   pr_byp_rec,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire          pr_byp_early,
  input  wire          pr_byp_sums,
  input  wire          pr_sums_next,
  input  wire [3:0]    pr_byp_l4_code,
  input  wire [6:0]    pr_byp_l3,
  input  wire [6:0]    pr_byp_l4,
  input  wire [7:0]    pr_byp_h,
  input  wire          cs_info_valid,
  input  wire [16:0]   cs_info_end,
  input  wire          cs_info_last,
  input  wire          cs_info_err,
  output wire          sg_info_pop,
  input  wire          cs_sum_valid,
  input  wire [31:0]   cs_sum,
  output wire          sg_sum_pop,
  input  wire          bf_commit_ready,
  output wire          sg_commit_take,
  output reg  [10:0]   sg_rel_ptr,
  output reg           sg_slot_release,
  output reg           ev_seg_out,
  output reg           ev_frame_out,
  output reg           ev_len_err,
  output wire          st_out_idle,
  output reg           sg_cmd_valid,
  output reg           sg_cmd_read,
  output reg  [9:0]    sg_cmd_addr,
  output reg  [4:0]    sg_cmd_shift,
  output reg  [5:0]    sg_cmd_hdr_lanes,
  output reg  [5:0]    sg_cmd_keep_lanes,
  output reg           sg_cmd_last,
  output reg  [1:0]    sg_cmd_ctx,
  output reg  [1:0]    sg_cmd_beat,
  output reg           sg_cmd_csum_hi,
  output reg  [4:0]    sg_cmd_csum_hi_lane,
  output reg           sg_cmd_csum_lo,
  output reg  [4:0]    sg_cmd_csum_lo_lane,
  output reg           sg_cmd_ip_hi,
  output reg  [4:0]    sg_cmd_ip_hi_lane,
  output reg           sg_cmd_ip_lo,
  output reg  [4:0]    sg_cmd_ip_lo_lane,
  input  wire [1:0]    up_hdr_ctx,
  input  wire [1:0]    up_hdr_beat,
  output wire [255:0]  sg_hdr_data,
  input  wire [1:0]    up_merge_ctx,
  output wire [15:0]   sg_ip_csum,
  output reg  [15:0]   sg_csum,
  input  wire          up_busy,
  input  wire          eg_beat_sent,
  input  wire          eg_empty
);

  localparam N = HEADER_CONTEXTS;
  localparam [1:0] LAST_CONTEXT = N[1:0] - 2'd1;
  localparam CREDITS = 3'd5;

  localparam CTX_FREE    = 2'd0;
  localparam CTX_LOADING = 2'd1;
  localparam CTX_PREPPED = 2'd2;

  integer slot;
  integer c;

  // Fold an 18-bit ones' complement sum to 16 bits
  function [15:0] fold18;
    input [17:0] value;
    reg   [16:0] once;
    begin
      once = {1'b0, value[15:0]} + {15'd0, value[17:16]};
      fold18 = once[15:0] + {15'd0, once[16]};
    end
  endfunction

  // Template macros, parser writes first
  reg        tmpl_read_done;
  reg        tmpl_stage_ok;
  reg [1:0]  tmpl_target;
  reg [5:0]  frame_slot;
  wire       tmpl_read;
  wire [1023:0] tmpl_rdata;
  reg  [1023:0] tmpl_stage;
  genvar m, s;
  generate
    for (m = 0; m < 4; m = m + 1) begin : template
      tso_sram_64x256 u_sram (
        .clk   (clk),
        .ce    (pr_tp_we | tmpl_read),
        .we    (pr_tp_we),
        .addr  (pr_tp_we ? pr_tp_slot : frame_slot),
        .wdata (pr_tp_data[256*m +: 256]),
        .rdata (tmpl_rdata[256*m +: 256])
      );
    end
    for (s = 0; s < 32; s = s + 1) begin : template_stage
      wire gclk;
      tso_clock_gate u_gate (
        .clk     (clk),
        .enable  (tmpl_read_done | core_rst),
        .scan_en (scan_en),
        .gclk    (gclk)
      );
      always @(posedge gclk)
        tmpl_stage[32*s +: 32] <= tmpl_rdata[32*s +: 32];
    end
  endgenerate

  // Record macros, parser writes first
  // The record of the next frame is read ahead while the current one is sent, so that it can be
  // taken in the cycle that the current frame retires. A read is dropped when its frame is taken
  // from the bypass or its drop mark as the read completes, since that frame can also retire in
  // the same cycle and leave the stage to the next one.
  reg        rec_read_done;
  reg        rec_stage_ok;
  reg        ahead_read_done;
  reg        ahead_ok;
  wire       rec_read;
  wire       ahead_read;
  wire [5:0] read_slot;
  wire [83:0] rec_rdata;
  /* verilator lint_off UNUSEDSIGNAL */
  reg  [83:0] rec_stage;
  /* verilator lint_on UNUSEDSIGNAL */
  generate
    for (m = 0; m < 3; m = m + 1) begin : record
      tso_sram_64x28 u_sram (
        .clk   (clk),
        .ce    (pr_rec_we | rec_read | ahead_read),
        .we    (pr_rec_we),
        .addr  (pr_rec_we ? pr_rec_slot : read_slot),
        .wdata (pr_rec_data[28*m +: 28]),
        .rdata (rec_rdata[28*m +: 28])
      );
      wire gclk;
      tso_clock_gate u_gate (
        .clk     (clk),
        .enable  (rec_read_done | ahead_read_done | core_rst),
        .scan_en (scan_en),
        .gclk    (gclk)
      );
      always @(posedge gclk)
        rec_stage[28*m +: 28] <= rec_rdata[28*m +: 28];
    end
  endgenerate

  // Slots with a template written
  reg [63:0] tmpl_written;
  wire       frame_advance;
  always @(posedge clk) begin
    if (core_rst) begin
      tmpl_written <= 64'd0;
    end else begin
      for (slot = 0; slot < 64; slot = slot + 1) begin
        if (pr_tp_we & (pr_tp_slot == slot[5:0]))
          tmpl_written[slot] <= 1'b1;
        else if (frame_advance & (frame_slot == slot[5:0]))
          tmpl_written[slot] <= 1'b0;
      end
    end
  end

  // Lap of each slot's last record write
  // Each write flips the slot's bit, because the parser writes one record a frame in slot order.
  // A record counts only in the lap that wrote it, since a record can be written in or after the
  // cycle that its frame is retired and must not be taken for the slot's next frame.
  reg [63:0] rec_lap;
  reg        frame_lap;
  always @(posedge clk) begin
    if (core_rst) begin
      rec_lap <= {64{1'b1}};
    end else begin
      for (slot = 0; slot < 64; slot = slot + 1) begin
        if (pr_rec_we & (pr_rec_slot == slot[5:0]))
          rec_lap[slot] <= ~rec_lap[slot];
      end
    end
  end

  wire rec_current = (rec_lap[frame_slot] == frame_lap);

  // Bypass for the current slot, unless it is left over from the slot's previous frame
  reg  bypass_stale;
  reg  [5:0] stale_slot;
  wire bypass_match = (pr_byp_slot == frame_slot) & ~(bypass_stale & (pr_byp_slot == stale_slot));
  wire bypass_any   = bypass_match & (pr_byp_early | pr_byp_valid);
  always @(posedge clk) begin
    if (core_rst) begin
      bypass_stale <= 1'b0;
    end else if (frame_advance & (pr_byp_slot == frame_slot) & (pr_byp_early | pr_byp_valid)) begin
      bypass_stale <= 1'b1;
    end else if (~pr_byp_valid) begin
      bypass_stale <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (frame_advance)
      stale_slot <= frame_slot;
  end

  // Decode the offsets of a record as it enters the stage
  reg  [3:0]  stage_l4_code;
  reg  [6:0]  stage_l4;
  reg  [6:0]  stage_l3;
  reg  [7:0]  stage_h;
  wire        read_v6   = rec_rdata[3];
  wire [1:0]  read_tags = rec_rdata[5:4];
  wire [3:0]  read_ihl  = rec_rdata[9:6];
  wire [3:0]  read_doff = rec_rdata[13:10];
  wire [3:0]  read_l4_code = read_v6 ? 4'd5 + {2'b00, read_tags} : {2'b00, read_tags} + read_ihl - 4'd5;
  wire [6:0]  read_l4   = 7'd34 + {1'b0, read_l4_code, 2'b00};
  always @(posedge clk) begin
    if (rec_read_done | ahead_read_done) begin
      stage_l4_code <= read_l4_code;
      stage_l4 <= read_l4;
      stage_l3 <= 7'd14 + {3'd0, read_tags, 2'b00};
      stage_h <= {1'b0, read_l4} + {2'b00, read_doff, 2'b00};
    end
  end

  // Decode a record
  wire [76:0] rec_source = (rec_stage_ok | ahead_ok) ? rec_stage[76:0] : pr_byp_rec[76:0];
  wire        src_gso   = rec_source[0];
  wire        src_drop  = rec_source[1];
  wire        src_ncsum = rec_source[2];
  wire        src_v6    = rec_source[3];
  wire [1:0]  src_tags  = rec_source[5:4];
  wire [13:0] src_field = rec_source[27:14];
  wire        src_odd   = rec_source[28];
  wire        stage_sel = rec_stage_ok | ahead_ok;
  wire [3:0]  src_l4_code = stage_sel ? stage_l4_code : pr_byp_l4_code;
  wire [6:0]  src_l4    = stage_sel ? stage_l4 : pr_byp_l4;
  wire [6:0]  src_l3    = stage_sel ? stage_l3 : pr_byp_l3;
  wire [7:0]  src_h     = stage_sel ? stage_h : pr_byp_h;

  // Current frame
  reg        frame_have;
  reg        frame_full;
  reg        frame_gso;
  reg        frame_drop;
  reg        frame_ncsum;
  reg        frame_v6;
  reg [1:0]  frame_tags;
  reg [3:0]  frame_l4_code;
  reg [7:0]  frame_h;
  reg [13:0] frame_field;
  reg        frame_odd;
  reg [15:0] frame_a0;
  reg [15:0] frame_k1;
  reg [15:0] frame_k2;
  reg [10:0] frame_base;
  reg        frame_len_err;

  // Drop mark of each slot's last record
  // A dropped frame needs no field but the mark, so it is taken without a record read.
  reg [63:0] rec_dropped;
  always @(posedge clk) begin
    if (core_rst) begin
      rec_dropped <= 64'd0;
    end else begin
      for (slot = 0; slot < 64; slot = slot + 1) begin
        if (pr_rec_we & (pr_rec_slot == slot[5:0]))
          rec_dropped[slot] <= pr_rec_data[1];
      end
    end
  end

  // Next frame and its record
  wire [6:0] next_number  = {frame_lap, frame_slot} + 7'd1;
  wire [5:0] next_slot    = next_number[5:0];
  wire       next_current = (rec_lap[next_slot] == next_number[6]);
  wire       next_dropped = next_current & rec_dropped[next_slot];
  wire       frame_dropped = rec_current & rec_dropped[frame_slot];
  assign read_slot = frame_have ? next_slot : frame_slot;

  wire take_start  = ~frame_have & (rec_stage_ok | bypass_any);
  wire take_fields = take_start | (~frame_have & frame_dropped);
  wire take_consts = ~frame_full & (rec_stage_ok | (bypass_match & pr_byp_valid));
  wire advance_take;
  wire take_any    = take_fields | advance_take;
  wire take_drop   = (advance_take & ~ahead_ok) | (take_fields & ~rec_stage_ok & ~bypass_any);

  // Next segment to start
  reg [10:0] next_k;
  reg [16:0] next_kg;
  reg [16:0] next_kg_32;
  reg [16:0] next_start;
  reg [16:0] next_len_base;
  reg [11:0] next_c0;
  reg [11:0] next_first;

  // Frame as the start decision sees it: the taken fields, or those taken in this cycle, so that a
  // first segment can start in the cycle that its fields arrive
  wire        cur_gso     = frame_have ? frame_gso : src_gso;
  wire        cur_drop    = frame_have ? frame_drop : src_drop;
  wire        cur_ncsum   = frame_have ? frame_ncsum : src_ncsum;
  wire        cur_v6      = frame_have ? frame_v6 : src_v6;
  wire [1:0]  cur_tags    = frame_have ? frame_tags : src_tags;
  wire [3:0]  cur_l4_code = frame_have ? frame_l4_code : src_l4_code;
  wire [7:0]  cur_h       = frame_have ? frame_h : src_h;
  wire [13:0] cur_field   = frame_have ? frame_field : src_field;
  wire        cur_odd     = frame_have ? frame_odd : src_odd;
  wire [10:0] cur_k       = frame_have ? next_k : 11'd0;
  wire        cur_first   = ~frame_have | (next_k == 11'd0);
  wire [16:0] cur_kg      = frame_have ? next_kg : 17'd0;
  wire [16:0] cur_kg_32   = frame_have ? next_kg_32 : 17'd32;
  wire [16:0] cur_start   = frame_have ? next_start : (src_gso ? {9'd0, src_h} : 17'd0);
  wire [16:0] cur_len_base = frame_have ? next_len_base : {10'd0, src_v6 ? src_l4 : src_l3};
  wire [11:0] cur_c0      = frame_have ? next_c0 : 12'd0;
  wire [11:0] cur_first_beat = frame_have ? next_first : (src_gso ? {9'd0, src_h[7:5]} : 12'd0);

  // Start decision inputs
  reg  [1:0] ctx_state [0:3];
  reg  [3:0] ctx_hold;
  reg  [3:0] ctx_inuse;
  reg  [3:0] ctx_snap;
  reg  [1:0] start_ptr;
  wire [3:0] ctx_ready;
  reg        issue_active;
  reg  [2:0] credit;
  reg  [2:0] pend_count;
  wire       pend_space = (pend_count != 3'd4);
  wire       pend_empty = (pend_count == 3'd0);
  wire       credit_ok = (credit != 3'd0);

  wire kind_gso   = cur_gso & ~cur_drop;
  wire kind_plain = ~cur_gso & ~cur_drop;
  wire discard    = cur_drop | cs_info_err;
  wire [1:0] start_state = ctx_state[start_ptr];

  // Prepare the context of the next segment
  wire prep_idle    = kind_gso & (frame_have | take_start) & (start_state == CTX_FREE);
  // A first segment starts with A0 and K2, before K1 is known
  reg  [3:0] ctx_k1_wait;
  // A first segment can start a cycle before A0 and K2 arrive. The parser publishes them at the
  // next edge, so the context takes them from the bypass in the next cycle, its IPv4 checksum
  // reads K2 from the bypass in that cycle, and the segment's combine waits for it.
  reg  [3:0] ctx_sums_wait;
  wire byp_ready    = cur_first ? (pr_byp_sums | pr_sums_next) : pr_byp_valid;
  wire prep_held    = prep_idle & ctx_hold[start_ptr];
  wire prep_load    = prep_idle & ~ctx_hold[start_ptr] & ~ctx_inuse[start_ptr];
  wire prep_bypass  = prep_load & bypass_match & byp_ready;
  wire prep_fetch   = prep_load & ~prep_bypass & frame_full & tmpl_written[frame_slot] & ~pr_tp_we & ~tmpl_read_done & ~tmpl_stage_ok;
  assign tmpl_read  = prep_fetch;
  wire prep_arrive  = tmpl_stage_ok;
  wire prep_now_start = prep_held | prep_bypass;
  wire ctx_go = ((start_state == CTX_PREPPED) & ctx_ready[start_ptr] & ~ctx_inuse[start_ptr] & (~ctx_k1_wait[start_ptr] | cur_first)) | (prep_now_start & cur_first) | (prep_arrive & (tmpl_target == start_ptr) & cur_first);

  // Decide the start of the next segment or discard
  wire common_ok = (frame_have | take_start) & cs_info_valid & bf_commit_ready & ~issue_active & pend_space;
  wire plain_ok  = credit_ok & (~cur_ncsum | (pend_empty & cs_sum_valid));
  wire gso_ok    = credit_ok & ctx_go;
  wire discard_ok = ~kind_gso | (start_state != CTX_LOADING);
  wire do_start  = common_ok & (discard ? discard_ok : (kind_plain ? plain_ok : gso_ok));
  wire do_send   = do_start & ~discard;
  wire send_gso  = do_send & kind_gso;
  wire frame_end = cs_info_last | cur_drop;
  assign frame_advance = do_start & frame_end;
  assign advance_take = frame_advance & (ahead_ok | next_dropped);
  assign sg_info_pop = do_start;
  assign sg_commit_take = do_start;

  // Prepare only when no discard is being taken this cycle
  wire prep_load_bypass = prep_bypass & ~(do_start & discard);
  wire prep_held_go     = prep_held & ~(do_start & discard);

  // A fetch beside a discard reads the macro but loads no context, because the frame may be retired by it
  wire prep_fetch_go    = prep_fetch & ~(do_start & discard);

  // Read the record when the bypass is not there
  assign rec_read = ~frame_have & ~bypass_any & rec_current & ~rec_dropped[frame_slot] & ~pr_rec_we & ~rec_read_done & ~rec_stage_ok & ~ahead_read_done;
  assign ahead_read = frame_have & next_current & ~rec_dropped[next_slot] & ~pr_rec_we & ~ahead_read_done & ~ahead_ok & ~rec_read_done & ~rec_stage_ok;

  always @(posedge clk) begin
    if (core_rst) begin
      rec_read_done <= 1'b0;
      rec_stage_ok <= 1'b0;
      ahead_read_done <= 1'b0;
      ahead_ok <= 1'b0;
      tmpl_read_done <= 1'b0;
      tmpl_stage_ok <= 1'b0;
      tmpl_target <= 2'd0;
    end else begin
      rec_read_done <= rec_read | (ahead_read & frame_advance);
      rec_stage_ok <= (rec_read_done & ~take_fields) | (ahead_read_done & frame_advance);
      ahead_read_done <= ahead_read & ~frame_advance;
      ahead_ok <= (ahead_read_done & ~frame_advance) | (ahead_ok & ~frame_advance);
      tmpl_read_done <= prep_fetch_go;
      tmpl_stage_ok <= tmpl_read_done;
      if (prep_fetch_go)
        tmpl_target <= start_ptr;
    end
  end

  // Sizes derived from the end of the segment at the head of the info FIFO
  /* verilator lint_off UNUSEDSIGNAL */
  wire [16:0] end_minus_one = cs_info_end - 17'd1;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [16:0] krem_first    = cs_info_end - cur_kg_32;
  wire        plain_single  = (cs_info_end <= 17'd32);

  // Beats to release, one cycle after the start to keep the FIFO head out of the adders
  reg         done_valid;
  reg         done_now;
  reg         done_frame_end;
  reg  [16:0] done_end;
  reg  [10:0] done_base;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [16:0] done_round_up = done_end + 17'd31;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [10:0] done_beats    = done_frame_end ? done_round_up[15:5] : done_end[15:5];
  wire [10:0] release_to    = done_base + done_beats;

  // Buffer base of the current frame, which follows the previous frame's end at once, so a frame
  // can start in the cycle after the previous one retired
  wire [10:0] base_now = (done_valid & done_frame_end) ? release_to : frame_base;
  always @(posedge clk) begin
    if (core_rst)
      frame_base <= 11'd0;
    else
      frame_base <= base_now;
  end
  always @(posedge clk) begin
    if (core_rst)
      done_valid <= 1'b0;
    else
      done_valid <= do_start;
  end

  always @(posedge clk) begin
    if (do_start) begin
      done_now <= discard | (kind_plain & plain_single);
      done_frame_end <= frame_end;
      done_end <= cs_info_end;
      done_base <= base_now;
    end
  end

  // Capture the frame
  always @(posedge clk) begin
    if (core_rst) begin
      frame_have <= 1'b0;
      frame_full <= 1'b0;
      frame_slot <= 6'd0;
      frame_lap <= 1'b0;
      frame_len_err <= 1'b0;
    end else if (frame_advance) begin
      frame_have <= advance_take;
      frame_full <= advance_take & ahead_ok;
      {frame_lap, frame_slot} <= {frame_lap, frame_slot} + 7'd1;
      frame_len_err <= 1'b0;
    end else begin
      if (take_fields)
        frame_have <= 1'b1;
      if (take_consts)
        frame_full <= 1'b1;
      if (do_start & cs_info_err)
        frame_len_err <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (take_any) begin
      frame_gso <= src_gso | take_drop;
      frame_drop <= src_drop | take_drop;
      frame_ncsum <= src_ncsum;
      frame_v6 <= src_v6;
      frame_tags <= src_tags;
      frame_l4_code <= src_l4_code;
      frame_h <= src_h;
      frame_field <= src_field;
      frame_odd <= src_odd;
    end
    if (take_consts | (advance_take & ahead_ok)) begin
      frame_a0 <= rec_source[44:29];
      frame_k1 <= rec_source[60:45];
      frame_k2 <= rec_source[76:61];
    end
  end

  // Step the next segment
  wire [16:0] field_ext = {3'd0, cur_field};
  wire [16:0] kg_step   = cur_kg + field_ext;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [16:0] kg_up     = kg_step + 17'd31;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [16:0] start_step = cur_start + field_ext;
  always @(posedge clk) begin
    if (take_any & ~(send_gso & ~cs_info_last)) begin
      next_k <= 11'd0;
      next_kg <= 17'd0;
      next_kg_32 <= 17'd32;
      next_start <= src_gso ? {9'd0, src_h} : 17'd0;
      next_len_base <= {10'd0, src_v6 ? src_l4 : src_l3};
      next_c0 <= 12'd0;
      next_first <= src_gso ? {9'd0, src_h[7:5]} : 12'd0;
    end else if (send_gso & ~cs_info_last) begin
      next_k <= cur_k + 11'd1;
      next_kg <= kg_step;
      next_kg_32 <= kg_step + 17'd32;
      next_start <= start_step;
      next_len_base <= cur_len_base + field_ext;
      next_c0 <= kg_up[16:5];
      next_first <= start_step[16:5];
    end
  end

  // Context sources
  wire [1023:0] ctx_beat_all;
  wire [16*N-1:0] ctx_const_all;
  wire [16*N-1:0] ctx_a0_all;
  wire [16*N-1:0] ctx_ip_all;
  wire hc_rec_v6       = prep_load_bypass ? pr_byp_rec[3] : frame_v6;
  wire [1:0] hc_rec_tags = prep_load_bypass ? pr_byp_rec[5:4] : frame_tags;
  wire [3:0] hc_rec_l4_code = prep_load_bypass ? src_l4_code : frame_l4_code;
  wire [15:0] hc_rec_a0 = prep_load_bypass ? pr_byp_rec[44:29] : frame_a0;
  wire [15:0] hc_rec_k1 = prep_load_bypass ? pr_byp_rec[60:45] : frame_k1;
  wire [15:0] hc_rec_k2 = prep_load_bypass ? pr_byp_rec[76:61] : frame_k2;

  genvar x;
  generate
    for (x = 0; x < N; x = x + 1) begin : header_context
      wire [255:0] beat_data;
      wire [15:0]  tcp_const;
      wire [15:0]  a0;
      wire [15:0]  ip_csum;
      wire         here = (start_ptr == x);
      tso_hdr_context u_context (
        .clk            (clk),
        .core_rst       (core_rst),
        .scan_en        (scan_en),
        .hc_load_tmpl   (prep_arrive & (tmpl_target == x)),
        .hc_load_byp    (prep_load_bypass & here),
        .hc_load_k1     (ctx_k1_wait[x] & bypass_match & pr_byp_valid),
        .hc_load_sums   (ctx_sums_wait[x]),
        .hc_byp_a0      (pr_byp_rec[44:29]),
        .hc_byp_k2      (pr_byp_rec[76:61]),
        .hc_tmpl_data   (tmpl_stage),
        .hc_byp_data    (pr_byp_hdr),
        .hc_rec_v6      (hc_rec_v6),
        .hc_rec_tags    (hc_rec_tags),
        .hc_rec_l4_code (hc_rec_l4_code),
        .hc_rec_a0      (hc_rec_a0),
        .hc_rec_k1      (hc_rec_k1),
        .hc_byp_k1      (pr_byp_rec[60:45]),
        .hc_rec_k2      (hc_rec_k2),
        .hc_prep        (((prep_load_bypass | prep_held_go) & here) | (prep_arrive & (tmpl_target == x))),
        .hc_seg_k       (cur_k),
        .hc_seg_kg      (cur_kg),
        .hc_track       (here & ~ctx_inuse[x]),
        .hc_flight      (ctx_inuse[x]),
        .hc_snap        (ctx_snap[x]),
        .hc_info_end    (cs_info_end[15:0]),
        .hc_info_last   (cs_info_last),
        .hc_len_base    (cur_len_base[15:0]),
        .hc_const_last  (cs_info_last),
        .hc_beat        (up_hdr_beat),
        .hc_beat_data   (beat_data),
        .hc_ready       (ctx_ready[x]),
        .hc_tcp_const   (tcp_const),
        .hc_a0          (a0),
        .hc_ip_csum     (ip_csum)
      );
      assign ctx_beat_all[256*x +: 256] = beat_data;
      assign ctx_const_all[16*x +: 16] = tcp_const;
      assign ctx_a0_all[16*x +: 16] = a0;
      assign ctx_ip_all[16*x +: 16] = ip_csum;
    end
    for (x = N; x < 4; x = x + 1) begin : unused_context
      assign ctx_beat_all[256*x +: 256] = 256'd0;
      assign ctx_ready[x] = 1'b0;
    end
  endgenerate

  assign sg_hdr_data = ctx_beat_all[256*up_hdr_ctx +: 256];
  assign sg_ip_csum = ctx_ip_all[16*up_merge_ctx +: 16];

  // Context release after the merge of the segment's last header beat
  // A context is free for the next segment of its frame from the start on, and takes a new
  // header only once the last header beat of the segment in flight has been merged.
  reg [2:0] release_valid;
  reg [1:0] release_ctx [0:2];
  wire      issue_now;
  wire      issue_last_header;
  reg [1:0] issue_ctx;
  always @(posedge clk) begin
    if (core_rst) begin
      release_valid <= 3'd0;
    end else begin
      release_valid <= {release_valid[1:0], issue_now & issue_last_header};
    end
    release_ctx[0] <= issue_ctx;
    release_ctx[1] <= release_ctx[0];
    release_ctx[2] <= release_ctx[1];
  end

  wire [1:0] start_next = (start_ptr == LAST_CONTEXT) ? 2'd0 : start_ptr + 2'd1;
  always @(posedge clk) begin
    if (core_rst) begin
      ctx_k1_wait <= 4'd0;
      ctx_sums_wait <= 4'd0;
    end else begin
      for (c = 0; c < N; c = c + 1) begin
        if (prep_load_bypass & (start_ptr == c[1:0]))
          ctx_k1_wait[c] <= ~pr_byp_valid;
        else if ((prep_arrive & (tmpl_target == c[1:0])) | (bypass_match & pr_byp_valid))
          ctx_k1_wait[c] <= 1'b0;
        ctx_sums_wait[c] <= prep_load_bypass & (start_ptr == c[1:0]) & ~pr_byp_sums;
      end
    end
  end

  always @(posedge clk) begin
    if (core_rst) begin
      start_ptr <= 2'd0;
      ctx_hold <= 4'd0;
      ctx_inuse <= 4'd0;
      ctx_snap <= 4'd0;
      for (c = 0; c < 4; c = c + 1)
        ctx_state[c] <= CTX_FREE;
    end else begin
      if (send_gso)
        start_ptr <= start_next;
      for (c = 0; c < N; c = c + 1) begin
        ctx_snap[c] <= send_gso & (start_ptr == c[1:0]);
        if (send_gso & (start_ptr == c[1:0]))
          ctx_inuse[c] <= 1'b1;
        else if (release_valid[2] & (release_ctx[2] == c[1:0]))
          ctx_inuse[c] <= 1'b0;
        if (start_ptr == c[1:0]) begin
          if (send_gso)
            ctx_state[c] <= CTX_FREE;
          else if (do_start & discard & kind_gso & (start_state == CTX_PREPPED))
            ctx_state[c] <= CTX_FREE;
          else if (prep_fetch_go)
            ctx_state[c] <= CTX_LOADING;
          else if (prep_load_bypass | prep_held_go)
            ctx_state[c] <= CTX_PREPPED;
        end
        if (prep_arrive & (tmpl_target == c[1:0]) & ~(send_gso & (start_ptr == c[1:0])))
          ctx_state[c] <= CTX_PREPPED;
        if (frame_advance)
          ctx_hold[c] <= 1'b0;
        else if ((prep_arrive & (tmpl_target == c[1:0])) | (prep_load_bypass & (start_ptr == c[1:0])))
          ctx_hold[c] <= 1'b1;
      end
    end
  end

  // Issue state of the active segment
  reg [8:0]  issue_b;
  reg [11:0] issue_j;
  reg [9:0]  issue_addr;
  reg [16:0] issue_krem;
  reg [7:0]  issue_hrem;
  reg [11:0] issue_first;
  reg [11:0] issue_rlast;
  reg [4:0]  issue_shift;
  reg        issue_cs;
  reg [8:0]  issue_cs_hi_b;
  reg [4:0]  issue_cs_hi_lane;
  reg [8:0]  issue_cs_lo_b;
  reg [4:0]  issue_cs_lo_lane;
  reg        issue_ip;
  reg        issue_ip_b;
  reg [4:0]  issue_ip_lane;

  assign issue_now = issue_active & credit_ok;
  wire issue_last = (issue_krem <= 17'd32);
  assign issue_last_header = (issue_hrem != 8'd0) & (issue_hrem <= 8'd32);
  wire issue_read = (issue_j >= issue_first) & (issue_j <= issue_rlast);

  // Beat 0 of the segment
  wire [13:0] plain_pos   = cur_field;
  wire [13:0] plain_pos1  = cur_field + 14'd1;
  wire [6:0]  tcp_pos     = 7'd50 + {1'b0, cur_l4_code, 2'b00};
  wire [5:0]  ip_pos      = 6'd24 + {2'b00, cur_tags, 2'b00};
  wire [9:0]  gso_addr0   = base_now[9:0] + cur_c0[9:0];
  wire [7:0]  hrem_first  = (cur_h > 8'd32) ? cur_h - 8'd32 : 8'd0;

  always @(posedge clk) begin
    if (core_rst) begin
      sg_cmd_valid <= 1'b0;
      issue_active <= 1'b0;
      credit <= CREDITS;
      sg_rel_ptr <= 11'd0;
    end else begin
      sg_cmd_valid <= do_send | issue_now;
      credit <= credit - {2'b00, do_send | issue_now} + {2'b00, eg_beat_sent};
      if (do_send)
        issue_active <= ~(kind_plain & plain_single);
      else if (issue_now & issue_last)
        issue_active <= 1'b0;
      if ((done_valid & done_now) | (issue_now & issue_last))
        sg_rel_ptr <= release_to;
    end
  end

  always @(posedge clk) begin
    if (do_send) begin
      issue_b <= 9'd1;
      issue_j <= (kind_gso ? cur_c0 : 12'd0) + 12'd1;
      issue_addr <= (kind_gso ? gso_addr0 : base_now[9:0]) + 10'd1;
      issue_krem <= krem_first;
      issue_hrem <= kind_gso ? hrem_first : 8'd0;
      issue_first <= cur_first_beat;
      issue_rlast <= end_minus_one[16:5];
      issue_shift <= kind_gso ? cur_kg[4:0] : 5'd0;
      issue_ctx <= start_ptr;
      issue_cs <= kind_gso | cur_ncsum;
      issue_cs_hi_b <= kind_gso ? {7'd0, tcp_pos[6:5]} : plain_pos[13:5];
      issue_cs_hi_lane <= kind_gso ? tcp_pos[4:0] : plain_pos[4:0];
      issue_cs_lo_b <= kind_gso ? {7'd0, tcp_pos[6:5]} : plain_pos1[13:5];
      issue_cs_lo_lane <= kind_gso ? tcp_pos[4:0] + 5'd1 : plain_pos1[4:0];
      issue_ip <= kind_gso & ~cur_v6;
      issue_ip_b <= ip_pos[5];
      issue_ip_lane <= ip_pos[4:0];
    end else if (issue_now) begin
      issue_b <= issue_b + 9'd1;
      issue_j <= issue_j + 12'd1;
      issue_addr <= issue_addr + 10'd1;
      issue_krem <= issue_krem - 17'd32;
      issue_hrem <= (issue_hrem > 8'd32) ? issue_hrem - 8'd32 : 8'd0;
    end
  end

  // Command register
  always @(posedge clk) begin
    if (do_send) begin
      sg_cmd_read <= kind_gso ? (cur_c0 >= cur_first_beat) : 1'b1;
      sg_cmd_addr <= kind_gso ? gso_addr0 : base_now[9:0];
      sg_cmd_shift <= kind_gso ? cur_kg[4:0] : 5'd0;
      sg_cmd_hdr_lanes <= kind_gso ? 6'd32 : 6'd0;
      sg_cmd_keep_lanes <= (kind_plain & plain_single) ? cs_info_end[5:0] : 6'd32;
      sg_cmd_last <= kind_plain & plain_single;
      sg_cmd_ctx <= start_ptr;
      sg_cmd_beat <= 2'd0;
      sg_cmd_csum_hi <= kind_plain & cur_ncsum & (plain_pos[13:5] == 9'd0);
      sg_cmd_csum_hi_lane <= plain_pos[4:0];
      sg_cmd_csum_lo <= kind_plain & cur_ncsum & (plain_pos1[13:5] == 9'd0);
      sg_cmd_csum_lo_lane <= plain_pos1[4:0];
      sg_cmd_ip_hi <= kind_gso & ~cur_v6 & ~ip_pos[5];
      sg_cmd_ip_hi_lane <= ip_pos[4:0];
      sg_cmd_ip_lo <= kind_gso & ~cur_v6 & ~ip_pos[5];
      sg_cmd_ip_lo_lane <= ip_pos[4:0] + 5'd1;
    end else if (issue_now) begin
      sg_cmd_read <= issue_read;
      sg_cmd_addr <= issue_addr;
      sg_cmd_shift <= issue_shift;
      sg_cmd_hdr_lanes <= (issue_hrem >= 8'd32) ? 6'd32 : issue_hrem[5:0];
      sg_cmd_keep_lanes <= issue_last ? issue_krem[5:0] : 6'd32;
      sg_cmd_last <= issue_last;
      sg_cmd_ctx <= issue_ctx;
      sg_cmd_beat <= issue_b[1:0];
      sg_cmd_csum_hi <= issue_cs & (issue_b == issue_cs_hi_b);
      sg_cmd_csum_hi_lane <= issue_cs_hi_lane;
      sg_cmd_csum_lo <= issue_cs & (issue_b == issue_cs_lo_b);
      sg_cmd_csum_lo_lane <= issue_cs_lo_lane;
      sg_cmd_ip_hi <= issue_ip & (issue_b == {8'd0, issue_ip_b});
      sg_cmd_ip_hi_lane <= issue_ip_lane;
      sg_cmd_ip_lo <= issue_ip & (issue_b == {8'd0, issue_ip_b});
      sg_cmd_ip_lo_lane <= issue_ip_lane + 5'd1;
    end
  end

  // Segments waiting for their payload sum, oldest in entry 0
  localparam PEND_DISCARD = 2'd0;
  localparam PEND_GSO     = 2'd1;
  localparam PEND_PLAIN   = 2'd2;
  reg [1:0]  pend_kind   [0:3];
  reg        pend_swap   [0:3];
  reg        pend_first  [0:3];
  reg [1:0]  pend_ctx    [0:3];
  reg [16:0] pend_addend [0:3];
  wire       sums_held = pend_first[0] & (pend_kind[0] == PEND_GSO) & ctx_sums_wait[pend_ctx[0]];
  wire       combine = ~pend_empty & cs_sum_valid & ~sums_held;
  assign sg_sum_pop = combine;

  // Add the segment end to the TCP constant at the start, which leaves two words and the sum for step 1
  wire [15:0] start_const  = ctx_const_all[16*start_ptr +: 16];
  wire [16:0] start_addend = {1'b0, start_const} + cs_info_end;
  wire [2:0]  pend_slot    = pend_count - {2'b00, combine};

  always @(posedge clk) begin
    if (core_rst)
      pend_count <= 3'd0;
    else
      pend_count <= pend_count + {2'b00, do_start} - {2'b00, combine};
  end

  always @(posedge clk) begin
    for (c = 0; c < 4; c = c + 1) begin
      if (do_start & (pend_slot == c[2:0])) begin
        pend_kind[c] <= discard ? PEND_DISCARD : (kind_gso ? PEND_GSO : (cur_ncsum ? PEND_PLAIN : PEND_DISCARD));
        pend_swap[c] <= kind_gso ? cur_kg[0] : cur_odd;
        pend_first[c] <= cur_first;
        pend_ctx[c] <= start_ptr;
        pend_addend[c] <= start_addend;
      end else if (combine & (c < 3)) begin
        pend_kind[c] <= pend_kind[(c + 1) % 4];
        pend_swap[c] <= pend_swap[(c + 1) % 4];
        pend_first[c] <= pend_first[(c + 1) % 4];
        pend_ctx[c] <= pend_ctx[(c + 1) % 4];
        pend_addend[c] <= pend_addend[(c + 1) % 4];
      end
    end
  end

  // Finish step 1: combine the payload sum with the segment constant
  wire [1:0]  head_kind  = pend_kind[0];
  wire        head_first = pend_first[0];
  wire [16:0] head_addend = pend_addend[0];
  wire [1:0]  head_ctx   = pend_ctx[0];
  wire [31:0] sum_in = pend_swap[0] ? {cs_sum[23:16], cs_sum[31:24], cs_sum[7:0], cs_sum[15:8]} : cs_sum;
  wire [15:0] head_a0    = ctx_a0_all[16*head_ctx +: 16];
  wire        gso_head   = (head_kind == PEND_GSO);
  wire [15:0] addend_low = ~gso_head ? 16'd0 : (head_first ? head_a0 : head_addend[15:0]);
  wire        addend_carry = gso_head & ~head_first & head_addend[16];
  reg         combined_valid;
  reg  [17:0] combined;
  always @(posedge clk) begin
    if (core_rst)
      combined_valid <= 1'b0;
    else
      combined_valid <= combine & (head_kind != PEND_DISCARD);
  end

  always @(posedge clk) begin
    if (combine)
      combined <= {2'b00, sum_in[31:16]} + {2'b00, sum_in[15:0]} + {2'b00, addend_low} + {17'd0, addend_carry};
  end

  // Finish step 2: fold, complement, and send zero as 0xFFFF
  wire [15:0] folded = fold18(combined);
  always @(posedge clk) begin
    if (combined_valid)
      sg_csum <= (folded == 16'hFFFF) ? 16'hFFFF : ~folded;
  end

  // Events
  always @(posedge clk) begin
    if (core_rst) begin
      ev_seg_out <= 1'b0;
      ev_frame_out <= 1'b0;
      ev_len_err <= 1'b0;
      sg_slot_release <= 1'b0;
    end else begin
      ev_seg_out <= do_send;
      ev_frame_out <= do_send & cs_info_last & ~frame_len_err;
      ev_len_err <= do_start & cs_info_err & ~cur_drop & ~frame_len_err;
      sg_slot_release <= frame_advance;
    end
  end

  assign st_out_idle = ~issue_active & pend_empty & ~combined_valid & ~sg_cmd_valid & ~up_busy & eg_empty;

endmodule
