// Bequia-TSO transmit offload engine

module tso_top #(
    parameter HEADER_CONTEXTS = 1
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         desc_valid,
    output wire         desc_ready,
    input  wire [127:0] desc_data,

    input  wire [255:0] s_axis_tdata,
    input  wire [31:0]  s_axis_tkeep,
    input  wire         s_axis_tlast,
    input  wire         s_axis_tvalid,
    output wire         s_axis_tready,

    output wire [255:0] m_axis_tdata,
    output wire [31:0]  m_axis_tkeep,
    output wire         m_axis_tlast,
    output wire         m_axis_tvalid,
    input  wire         m_axis_tready,

    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire         ring_in_valid,
    input  wire [31:0]  ring_in_data,
    output wire         ring_out_valid,
    output wire [31:0]  ring_out_data,

    input  wire         scan_mode,
    input  wire         scan_en,
    // Chains are stitched by the flow, so the RTL leaves scan_in open.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [7:0]   scan_out
);

    // Resets
    wire core_rst;
    wire core_rst_any;
    wire ring_rst;
    wire ring_rst_any;
    wire ring_rst_core;

    // Synchronize the resets
    // The core side of the handshake has no early use for the ring reset, so it leaves rst_any open.
    /* verilator lint_off PINCONNECTEMPTY */
    tso_reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .scan_mode (scan_mode),
        .rst       (core_rst),
        .rst_any   (core_rst_any)
    );

    tso_reset_sync u_ring_reset_sync (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .scan_mode (scan_mode),
        .rst       (ring_rst),
        .rst_any   (ring_rst_any)
    );

    tso_reset_sync u_ring_core_reset_sync (
        .clk       (clk),
        .rst_n_in  (ring_rst_n),
        .scan_mode (scan_mode),
        .rst       (ring_rst_core),
        .rst_any   ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Tie off the scan outputs until the chains are stitched
    assign scan_out = 8'd0;

    // Descriptor ingress outputs
    wire          fs_valid;
    wire [5:0]    fs_slot;
    wire          fs_gso;
    wire          fs_v6;
    wire [16:0]   fs_len;
    wire [15:0]   fs_gso_size;
    wire          fs_needs_csum;
    wire [15:0]   fs_csum_start;
    wire [15:0]   fs_csum_offset;
    wire          bt_valid;
    wire [255:0]  bt_data;
    wire [4:0]    bt_lane;
    wire [5:0]    bt_count;
    wire [16:0]   bt_off;
    wire [16:0]   bt_end;
    wire          bt_last;
    wire          bt_err;
    wire          ev_frame_in;
    wire          ev_desc_drop;
    wire [3:0]    ev_desc_reason;
    wire [6:0]    st_slots;
    wire [10:0]   st_buf_beats;
    wire          st_in_idle;

    // Packer outputs
    wire [1:0]    pk_wr_valid;
    wire [9:0]    pk_wr_addr0;
    wire [9:0]    pk_wr_addr1;
    wire [255:0]  pk_wr_data0;
    wire [255:0]  pk_wr_data1;
    wire [1:0]    pk_wr_commit;
    wire [10:0]   pk_wptr;
    wire          pk_rot_valid;
    wire [255:0]  pk_rot_data;
    wire [31:0]   pk_rot_mask;
    wire [7:0]    pk_rot_off;
    wire [7:0]    pk_rot_end;
    wire          pk_rot_last;
    wire          pk_rot_load;
    wire [255:0]  pk_rot_data_next;
    wire [31:0]   pk_rot_mask_next;
    wire [7:0]    pk_rot_off_next;
    wire [7:0]    pk_rot_end_next;
    wire          pk_rot_last_next;
    wire          pr_rot_valid;
    wire [255:0]  pr_rot_data;
    wire [31:0]   pr_rot_mask;
    wire [7:0]    pr_rot_off;
    wire [7:0]    pr_rot_have;
    wire          pr_rot_ended;
    wire [31:12]  pr_rot_hdr0_we;

    // Checksum unit outputs
    wire          cs_seg_end;
    wire [5:0]    cs_seg_bytes;
    wire          cs_space_ok;
    wire          cs_info_valid;
    wire [16:0]   cs_info_end;
    wire          cs_info_last;
    wire          cs_info_err;
    wire          cs_sum_valid;
    wire [31:0]   cs_sum;

    // Parser outputs
    wire          pr_busy;
    wire          pr_done;
    wire          pr_drop;
    wire [7:0]    pr_need_end;
    wire          pr_cut;
    wire [16:0]   pr_cut_at;
    wire          pr_tp_we;
    wire [5:0]    pr_tp_slot;
    wire [1023:0] pr_tp_data;
    wire          pr_rec_we;
    wire [5:0]    pr_rec_slot;
    wire [83:0]   pr_rec_data;
    wire          pr_byp_valid;
    wire [5:0]    pr_byp_slot;
    wire [1023:0] pr_byp_hdr;
    wire [83:0]   pr_byp_rec;
    wire          pr_byp_early;
    wire          pr_byp_sums;
    wire          pr_sums_next;
    wire [3:0]    pr_byp_l4_code;
    wire [6:0]    pr_byp_l3;
    wire [6:0]    pr_byp_l4;
    wire [7:0]    pr_byp_h;
    wire          ev_parse_drop;
    wire [3:0]    ev_parse_reason;

    // Payload buffer outputs
    wire          bf_wq_ok;
    wire          bf_commit_ready;
    wire [1023:0] bf_rd_data;

    // Segmenter outputs
    wire          sg_cmd_valid;
    wire          sg_cmd_read;
    wire [9:0]    sg_cmd_addr;
    wire [4:0]    sg_cmd_shift;
    wire [5:0]    sg_cmd_hdr_lanes;
    wire [5:0]    sg_cmd_keep_lanes;
    wire          sg_cmd_last;
    wire [1:0]    sg_cmd_ctx;
    wire [1:0]    sg_cmd_beat;
    wire          sg_cmd_csum_hi;
    wire [4:0]    sg_cmd_csum_hi_lane;
    wire          sg_cmd_csum_lo;
    wire [4:0]    sg_cmd_csum_lo_lane;
    wire          sg_cmd_ip_hi;
    wire [4:0]    sg_cmd_ip_hi_lane;
    wire          sg_cmd_ip_lo;
    wire [4:0]    sg_cmd_ip_lo_lane;
    wire          sg_commit_take;
    wire [255:0]  sg_hdr_data;
    wire [15:0]   sg_ip_csum;
    wire [15:0]   sg_csum;
    wire          sg_info_pop;
    wire          sg_sum_pop;
    wire [10:0]   sg_rel_ptr;
    wire          sg_slot_release;
    wire          ev_seg_out;
    wire          ev_frame_out;
    wire          ev_len_err;
    wire          st_out_idle;

    // Egress realigner and egress outputs
    wire [1:0]    up_hdr_ctx;
    wire [1:0]    up_hdr_beat;
    wire [1:0]    up_merge_ctx;
    wire          up_beat_valid;
    wire [255:0]  up_beat_data;
    wire [31:0]   up_beat_keep;
    wire          up_beat_last;
    wire          up_busy;
    wire          eg_beat_sent;
    wire          eg_empty;

    // Ring node and register handshake
    wire          rn_req;
    wire [11:0]   rn_addr;
    wire          rn_write;
    wire [31:0]   rn_wdata;
    wire          rg_ack;
    wire          rg_err;
    wire [31:0]   rg_rdata;
    wire          cfg_enable;

    // Descriptor ingress
    tso_desc_in u_desc_in (
        .clk             (clk),
        .core_rst        (core_rst),
        .core_rst_any    (core_rst_any),
        .cfg_enable      (cfg_enable),
        .desc_valid      (desc_valid),
        .desc_ready      (desc_ready),
        .desc_data       (desc_data),
        .s_axis_tdata    (s_axis_tdata),
        .s_axis_tkeep    (s_axis_tkeep),
        .s_axis_tlast    (s_axis_tlast),
        .s_axis_tvalid   (s_axis_tvalid),
        .s_axis_tready   (s_axis_tready),
        .pk_wptr         (pk_wptr),
        .sg_rel_ptr      (sg_rel_ptr),
        .bf_wq_ok        (bf_wq_ok),
        .cs_space_ok     (cs_space_ok),
        .sg_slot_release (sg_slot_release),
        .pr_busy         (pr_busy),
        .pr_done         (pr_done),
        .pr_drop         (pr_drop),
        .pr_need_end     (pr_need_end),
        .fs_valid        (fs_valid),
        .fs_slot         (fs_slot),
        .fs_gso          (fs_gso),
        .fs_v6           (fs_v6),
        .fs_len          (fs_len),
        .fs_gso_size     (fs_gso_size),
        .fs_needs_csum   (fs_needs_csum),
        .fs_csum_start   (fs_csum_start),
        .fs_csum_offset  (fs_csum_offset),
        .bt_valid        (bt_valid),
        .bt_data         (bt_data),
        .bt_lane         (bt_lane),
        .bt_count        (bt_count),
        .bt_off          (bt_off),
        .bt_end          (bt_end),
        .bt_last         (bt_last),
        .bt_err          (bt_err),
        .ev_frame_in     (ev_frame_in),
        .ev_desc_drop    (ev_desc_drop),
        .ev_desc_reason  (ev_desc_reason),
        .st_slots        (st_slots),
        .st_buf_beats    (st_buf_beats),
        .st_in_idle      (st_in_idle)
    );

    // Ingress realigner
    tso_pack u_pack (
        .clk          (clk),
        .core_rst     (core_rst),
        .bt_valid     (bt_valid),
        .bt_data      (bt_data),
        .bt_lane      (bt_lane),
        .bt_count     (bt_count),
        .bt_off       (bt_off),
        .bt_end       (bt_end),
        .bt_last      (bt_last),
        .cs_seg_end   (cs_seg_end),
        .cs_seg_bytes (cs_seg_bytes),
        .pk_wr_valid  (pk_wr_valid),
        .pk_wr_addr0  (pk_wr_addr0),
        .pk_wr_addr1  (pk_wr_addr1),
        .pk_wr_data0  (pk_wr_data0),
        .pk_wr_data1  (pk_wr_data1),
        .pk_wr_commit (pk_wr_commit),
        .pk_wptr      (pk_wptr),
        .pk_rot_valid (pk_rot_valid),
        .pk_rot_data  (pk_rot_data),
        .pk_rot_mask  (pk_rot_mask),
        .pk_rot_off   (pk_rot_off),
        .pk_rot_end   (pk_rot_end),
        .pk_rot_last  (pk_rot_last),
        .pk_rot_load      (pk_rot_load),
        .pk_rot_data_next (pk_rot_data_next),
        .pk_rot_mask_next (pk_rot_mask_next),
        .pk_rot_off_next  (pk_rot_off_next),
        .pk_rot_end_next  (pk_rot_end_next),
        .pk_rot_last_next (pk_rot_last_next)
    );

    // The parser's copy of the rotated beat registers
    tso_rot_copy u_parser_rot (
        .clk           (clk),
        .core_rst      (core_rst),
        .fs_valid      (fs_valid),
        .rot_load      (pk_rot_load),
        .rot_data_next (pk_rot_data_next),
        .rot_mask_next (pk_rot_mask_next),
        .rot_off_next  (pk_rot_off_next),
        .rot_end_next  (pk_rot_end_next),
        .rot_last_next (pk_rot_last_next),
        .rot_valid     (pr_rot_valid),
        .rot_data      (pr_rot_data),
        .rot_mask      (pr_rot_mask),
        .rot_off       (pr_rot_off),
        .rot_have      (pr_rot_have),
        .rot_ended     (pr_rot_ended),
        .rot_hdr0_we   (pr_rot_hdr0_we)
    );

    // Checksum unit
    tso_csum u_csum (
        .clk           (clk),
        .core_rst      (core_rst),
        .bt_valid      (bt_valid),
        .bt_count      (bt_count),
        .bt_off        (bt_off),
        .bt_end        (bt_end),
        .bt_last       (bt_last),
        .bt_err        (bt_err),
        .fs_valid      (fs_valid),
        .fs_gso        (fs_gso),
        .fs_needs_csum (fs_needs_csum),
        .fs_csum_start (fs_csum_start),
        .fs_len        (fs_len),
        .fs_gso_size   (fs_gso_size),
        .pr_done       (pr_done),
        .pr_cut        (pr_cut),
        .pr_cut_at     (pr_cut_at),
        .pk_rot_data   (pk_rot_data),
        .pk_rot_mask   (pk_rot_mask),
        .cs_seg_end    (cs_seg_end),
        .cs_seg_bytes  (cs_seg_bytes),
        .cs_space_ok   (cs_space_ok),
        .cs_info_valid (cs_info_valid),
        .cs_info_end   (cs_info_end),
        .cs_info_last  (cs_info_last),
        .cs_info_err   (cs_info_err),
        .sg_info_pop   (sg_info_pop),
        .cs_sum_valid  (cs_sum_valid),
        .cs_sum        (cs_sum),
        .sg_sum_pop    (sg_sum_pop)
    );

    // Header parser
    tso_parser u_parser (
        .clk             (clk),
        .core_rst        (core_rst),
        .scan_en         (scan_en),
        .fs_valid        (fs_valid),
        .fs_slot         (fs_slot),
        .fs_gso          (fs_gso),
        .fs_v6           (fs_v6),
        .fs_len          (fs_len),
        .fs_gso_size     (fs_gso_size),
        .fs_needs_csum   (fs_needs_csum),
        .fs_csum_start   (fs_csum_start),
        .fs_csum_offset  (fs_csum_offset),
        .pk_rot_valid    (pr_rot_valid),
        .pk_rot_data     (pr_rot_data),
        .pk_rot_mask     (pr_rot_mask),
        .pk_rot_off      (pr_rot_off),
        .pk_rot_have     (pr_rot_have),
        .pk_rot_ended    (pr_rot_ended),
        .pk_rot_hdr0_we  (pr_rot_hdr0_we),
        .pr_busy         (pr_busy),
        .pr_done         (pr_done),
        .pr_drop         (pr_drop),
        .pr_need_end     (pr_need_end),
        .pr_cut          (pr_cut),
        .pr_cut_at       (pr_cut_at),
        .pr_tp_we        (pr_tp_we),
        .pr_tp_slot      (pr_tp_slot),
        .pr_tp_data      (pr_tp_data),
        .pr_rec_we       (pr_rec_we),
        .pr_rec_slot     (pr_rec_slot),
        .pr_rec_data     (pr_rec_data),
        .pr_byp_valid    (pr_byp_valid),
        .pr_byp_slot     (pr_byp_slot),
        .pr_byp_hdr      (pr_byp_hdr),
        .pr_byp_rec      (pr_byp_rec),
        .pr_byp_early    (pr_byp_early),
        .pr_byp_sums     (pr_byp_sums),
        .pr_sums_next    (pr_sums_next),
        .pr_byp_l4_code  (pr_byp_l4_code),
        .pr_byp_l3       (pr_byp_l3),
        .pr_byp_l4       (pr_byp_l4),
        .pr_byp_h        (pr_byp_h),
        .ev_parse_drop   (ev_parse_drop),
        .ev_parse_reason (ev_parse_reason)
    );

    // Payload buffer
    tso_buffer u_buffer (
        .clk             (clk),
        .core_rst        (core_rst),
        .scan_en         (scan_en),
        .pk_wr_valid     (pk_wr_valid),
        .pk_wr_addr0     (pk_wr_addr0),
        .pk_wr_addr1     (pk_wr_addr1),
        .pk_wr_data0     (pk_wr_data0),
        .pk_wr_data1     (pk_wr_data1),
        .pk_wr_commit    (pk_wr_commit),
        .bf_wq_ok        (bf_wq_ok),
        .sg_cmd_valid    (sg_cmd_valid),
        .sg_cmd_read     (sg_cmd_read),
        .sg_cmd_addr     (sg_cmd_addr),
        .sg_commit_take  (sg_commit_take),
        .bf_commit_ready (bf_commit_ready),
        .bf_rd_data      (bf_rd_data)
    );

    // Segmenter with its header contexts
    tso_segmenter #(
        .HEADER_CONTEXTS (HEADER_CONTEXTS)
    ) u_segmenter (
        .clk                 (clk),
        .core_rst            (core_rst),
        .scan_en             (scan_en),
        .pr_tp_we            (pr_tp_we),
        .pr_tp_slot          (pr_tp_slot),
        .pr_tp_data          (pr_tp_data),
        .pr_rec_we           (pr_rec_we),
        .pr_rec_slot         (pr_rec_slot),
        .pr_rec_data         (pr_rec_data),
        .pr_byp_valid        (pr_byp_valid),
        .pr_byp_slot         (pr_byp_slot),
        .pr_byp_hdr          (pr_byp_hdr),
        .pr_byp_rec          (pr_byp_rec),
        .pr_byp_early        (pr_byp_early),
        .pr_byp_sums         (pr_byp_sums),
        .pr_sums_next        (pr_sums_next),
        .pr_byp_l4_code      (pr_byp_l4_code),
        .pr_byp_l3           (pr_byp_l3),
        .pr_byp_l4           (pr_byp_l4),
        .pr_byp_h            (pr_byp_h),
        .cs_info_valid       (cs_info_valid),
        .cs_info_end         (cs_info_end),
        .cs_info_last        (cs_info_last),
        .cs_info_err         (cs_info_err),
        .sg_info_pop         (sg_info_pop),
        .cs_sum_valid        (cs_sum_valid),
        .cs_sum              (cs_sum),
        .sg_sum_pop          (sg_sum_pop),
        .bf_commit_ready     (bf_commit_ready),
        .sg_commit_take      (sg_commit_take),
        .sg_rel_ptr          (sg_rel_ptr),
        .sg_slot_release     (sg_slot_release),
        .ev_seg_out          (ev_seg_out),
        .ev_frame_out        (ev_frame_out),
        .ev_len_err          (ev_len_err),
        .st_out_idle         (st_out_idle),
        .sg_cmd_valid        (sg_cmd_valid),
        .sg_cmd_read         (sg_cmd_read),
        .sg_cmd_addr         (sg_cmd_addr),
        .sg_cmd_shift        (sg_cmd_shift),
        .sg_cmd_hdr_lanes    (sg_cmd_hdr_lanes),
        .sg_cmd_keep_lanes   (sg_cmd_keep_lanes),
        .sg_cmd_last         (sg_cmd_last),
        .sg_cmd_ctx          (sg_cmd_ctx),
        .sg_cmd_beat         (sg_cmd_beat),
        .sg_cmd_csum_hi      (sg_cmd_csum_hi),
        .sg_cmd_csum_hi_lane (sg_cmd_csum_hi_lane),
        .sg_cmd_csum_lo      (sg_cmd_csum_lo),
        .sg_cmd_csum_lo_lane (sg_cmd_csum_lo_lane),
        .sg_cmd_ip_hi        (sg_cmd_ip_hi),
        .sg_cmd_ip_hi_lane   (sg_cmd_ip_hi_lane),
        .sg_cmd_ip_lo        (sg_cmd_ip_lo),
        .sg_cmd_ip_lo_lane   (sg_cmd_ip_lo_lane),
        .up_hdr_ctx          (up_hdr_ctx),
        .up_hdr_beat         (up_hdr_beat),
        .sg_hdr_data         (sg_hdr_data),
        .up_merge_ctx        (up_merge_ctx),
        .sg_ip_csum          (sg_ip_csum),
        .sg_csum             (sg_csum),
        .up_busy             (up_busy),
        .eg_beat_sent        (eg_beat_sent),
        .eg_empty            (eg_empty)
    );

    // Egress realigner
    tso_unpack u_unpack (
        .clk                 (clk),
        .core_rst            (core_rst),
        .sg_cmd_valid        (sg_cmd_valid),
        .sg_cmd_addr         (sg_cmd_addr),
        .sg_cmd_shift        (sg_cmd_shift),
        .sg_cmd_hdr_lanes    (sg_cmd_hdr_lanes),
        .sg_cmd_keep_lanes   (sg_cmd_keep_lanes),
        .sg_cmd_last         (sg_cmd_last),
        .sg_cmd_ctx          (sg_cmd_ctx),
        .sg_cmd_beat         (sg_cmd_beat),
        .sg_cmd_csum_hi      (sg_cmd_csum_hi),
        .sg_cmd_csum_hi_lane (sg_cmd_csum_hi_lane),
        .sg_cmd_csum_lo      (sg_cmd_csum_lo),
        .sg_cmd_csum_lo_lane (sg_cmd_csum_lo_lane),
        .sg_cmd_ip_hi        (sg_cmd_ip_hi),
        .sg_cmd_ip_hi_lane   (sg_cmd_ip_hi_lane),
        .sg_cmd_ip_lo        (sg_cmd_ip_lo),
        .sg_cmd_ip_lo_lane   (sg_cmd_ip_lo_lane),
        .up_hdr_ctx          (up_hdr_ctx),
        .up_hdr_beat         (up_hdr_beat),
        .sg_hdr_data         (sg_hdr_data),
        .up_merge_ctx        (up_merge_ctx),
        .sg_ip_csum          (sg_ip_csum),
        .sg_csum             (sg_csum),
        .bf_rd_data          (bf_rd_data),
        .up_beat_valid       (up_beat_valid),
        .up_beat_data        (up_beat_data),
        .up_beat_keep        (up_beat_keep),
        .up_beat_last        (up_beat_last),
        .up_busy             (up_busy)
    );

    // Egress
    tso_egress u_egress (
        .clk           (clk),
        .core_rst      (core_rst),
        .scan_en       (scan_en),
        .up_beat_valid (up_beat_valid),
        .up_beat_data  (up_beat_data),
        .up_beat_keep  (up_beat_keep),
        .up_beat_last  (up_beat_last),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tkeep  (m_axis_tkeep),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .eg_beat_sent  (eg_beat_sent),
        .eg_empty      (eg_empty)
    );

    // Register ring node
    tso_ring_node u_ring_node (
        .ring_clk       (ring_clk),
        .ring_rst       (ring_rst),
        .ring_rst_any   (ring_rst_any),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .rn_req         (rn_req),
        .rn_addr        (rn_addr),
        .rn_write       (rn_write),
        .rn_wdata       (rn_wdata),
        .rg_ack         (rg_ack),
        .rg_err         (rg_err),
        .rg_rdata       (rg_rdata)
    );

    // Registers
    tso_regs u_regs (
        .clk             (clk),
        .core_rst        (core_rst),
        .ring_rst_core   (ring_rst_core),
        .scan_en         (scan_en),
        .rn_req          (rn_req),
        .rn_addr         (rn_addr),
        .rn_write        (rn_write),
        .rn_wdata        (rn_wdata),
        .rg_ack          (rg_ack),
        .rg_err          (rg_err),
        .rg_rdata        (rg_rdata),
        .cfg_enable      (cfg_enable),
        .ev_frame_in     (ev_frame_in),
        .ev_desc_drop    (ev_desc_drop),
        .ev_desc_reason  (ev_desc_reason),
        .ev_parse_drop   (ev_parse_drop),
        .ev_parse_reason (ev_parse_reason),
        .ev_seg_out      (ev_seg_out),
        .ev_frame_out    (ev_frame_out),
        .ev_len_err      (ev_len_err),
        .st_slots        (st_slots),
        .st_buf_beats    (st_buf_beats),
        .st_in_idle      (st_in_idle),
        .st_out_idle     (st_out_idle)
    );

endmodule
