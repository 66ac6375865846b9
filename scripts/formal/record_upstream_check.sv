// Parser record guarantee check

module record_upstream_check #(
    parameter GROUP = 0,
    parameter COVERS = 0
) (
    input wire          clk,
    input wire          core_rst,
    input wire          core_rst_any,
    input wire          cfg_enable,
    input wire          desc_valid,
    input wire [127:0]  desc_data,
    input wire [255:0]  s_axis_tdata,
    input wire [31:0]   s_axis_tkeep,
    input wire          s_axis_tlast,
    input wire          s_axis_tvalid,
    input wire [10:0]   sg_rel_ptr,
    input wire          bf_wq_ok,
    input wire          sg_slot_release,
    input wire          sg_info_pop,
    input wire          sg_sum_pop
);

    wire          desc_ready;
    wire          s_axis_tready;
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
    wire          cs_seg_end;
    wire [5:0]    cs_seg_bytes;
    wire          cs_space_ok;
    wire          cs_info_valid;
    wire [16:0]   cs_info_end;
    wire          cs_info_last;
    wire          cs_info_err;
    wire          cs_sum_valid;
    wire [31:0]   cs_sum;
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
    wire          ev_parse_drop;
    wire [3:0]    ev_parse_reason;

    tso_desc_in u_desc_in (
        .clk (clk), .core_rst (core_rst), .core_rst_any (core_rst_any), .cfg_enable (cfg_enable),
        .desc_valid (desc_valid), .desc_ready (desc_ready), .desc_data (desc_data),
        .s_axis_tdata (s_axis_tdata), .s_axis_tkeep (s_axis_tkeep), .s_axis_tlast (s_axis_tlast),
        .s_axis_tvalid (s_axis_tvalid), .s_axis_tready (s_axis_tready),
        .pk_wptr (pk_wptr), .sg_rel_ptr (sg_rel_ptr), .bf_wq_ok (bf_wq_ok), .cs_space_ok (cs_space_ok),
        .sg_slot_release (sg_slot_release), .pr_busy (pr_busy), .pr_done (pr_done), .pr_drop (pr_drop),
        .pr_need_end (pr_need_end), .fs_valid (fs_valid), .fs_slot (fs_slot), .fs_gso (fs_gso),
        .fs_v6 (fs_v6), .fs_len (fs_len), .fs_gso_size (fs_gso_size), .fs_needs_csum (fs_needs_csum),
        .fs_csum_start (fs_csum_start), .fs_csum_offset (fs_csum_offset), .bt_valid (bt_valid),
        .bt_data (bt_data), .bt_lane (bt_lane), .bt_count (bt_count), .bt_off (bt_off), .bt_end (bt_end),
        .bt_last (bt_last), .bt_err (bt_err), .ev_frame_in (ev_frame_in), .ev_desc_drop (ev_desc_drop),
        .ev_desc_reason (ev_desc_reason), .st_slots (st_slots), .st_buf_beats (st_buf_beats),
        .st_in_idle (st_in_idle)
    );

    tso_pack u_pack (
        .clk (clk), .core_rst (core_rst), .bt_valid (bt_valid), .bt_data (bt_data), .bt_lane (bt_lane),
        .bt_count (bt_count), .bt_off (bt_off), .bt_end (bt_end), .bt_last (bt_last),
        .cs_seg_end (cs_seg_end), .cs_seg_bytes (cs_seg_bytes), .pk_wr_valid (pk_wr_valid),
        .pk_wr_addr0 (pk_wr_addr0), .pk_wr_addr1 (pk_wr_addr1), .pk_wr_data0 (pk_wr_data0),
        .pk_wr_data1 (pk_wr_data1), .pk_wr_commit (pk_wr_commit), .pk_wptr (pk_wptr),
        .pk_rot_valid (pk_rot_valid), .pk_rot_data (pk_rot_data), .pk_rot_mask (pk_rot_mask),
        .pk_rot_off (pk_rot_off), .pk_rot_end (pk_rot_end), .pk_rot_last (pk_rot_last),
        .pk_rot_load (pk_rot_load), .pk_rot_data_next (pk_rot_data_next), .pk_rot_mask_next (pk_rot_mask_next),
        .pk_rot_off_next (pk_rot_off_next), .pk_rot_end_next (pk_rot_end_next), .pk_rot_last_next (pk_rot_last_next)
    );

    tso_rot_copy u_parser_rot (
        .clk (clk), .core_rst (core_rst), .fs_valid (fs_valid), .rot_load (pk_rot_load), .rot_data_next (pk_rot_data_next),
        .rot_mask_next (pk_rot_mask_next), .rot_off_next (pk_rot_off_next), .rot_end_next (pk_rot_end_next),
        .rot_last_next (pk_rot_last_next), .rot_valid (pr_rot_valid), .rot_data (pr_rot_data),
        .rot_mask (pr_rot_mask), .rot_off (pr_rot_off), .rot_have (pr_rot_have), .rot_ended (pr_rot_ended),
        .rot_hdr0_we (pr_rot_hdr0_we)
    );

    tso_csum u_csum (
        .clk (clk), .core_rst (core_rst), .bt_valid (bt_valid), .bt_count (bt_count), .bt_off (bt_off),
        .bt_end (bt_end), .bt_last (bt_last), .bt_err (bt_err), .fs_valid (fs_valid), .fs_gso (fs_gso),
        .fs_needs_csum (fs_needs_csum), .fs_csum_start (fs_csum_start), .fs_len (fs_len),
        .fs_gso_size (fs_gso_size), .pr_done (pr_done), .pr_cut (pr_cut), .pr_cut_at (pr_cut_at),
        .pk_rot_data (pk_rot_data), .pk_rot_mask (pk_rot_mask), .cs_seg_end (cs_seg_end),
        .cs_seg_bytes (cs_seg_bytes), .cs_space_ok (cs_space_ok), .cs_info_valid (cs_info_valid),
        .cs_info_end (cs_info_end), .cs_info_last (cs_info_last), .cs_info_err (cs_info_err),
        .sg_info_pop (sg_info_pop), .cs_sum_valid (cs_sum_valid), .cs_sum (cs_sum), .sg_sum_pop (sg_sum_pop)
    );

    tso_parser u_parser (
        .clk (clk), .core_rst (core_rst), .scan_en (1'b0), .fs_valid (fs_valid), .fs_slot (fs_slot),
        .fs_gso (fs_gso), .fs_v6 (fs_v6), .fs_len (fs_len), .fs_gso_size (fs_gso_size),
        .fs_needs_csum (fs_needs_csum), .fs_csum_start (fs_csum_start), .fs_csum_offset (fs_csum_offset),
        .pk_rot_valid (pr_rot_valid), .pk_rot_data (pr_rot_data), .pk_rot_mask (pr_rot_mask),
        .pk_rot_off (pr_rot_off), .pk_rot_have (pr_rot_have), .pk_rot_ended (pr_rot_ended),
        .pk_rot_hdr0_we (pr_rot_hdr0_we),
        .pr_busy (pr_busy), .pr_done (pr_done), .pr_drop (pr_drop), .pr_cut (pr_cut), .pr_cut_at (pr_cut_at),
        .pr_need_end (pr_need_end), .pr_tp_we (pr_tp_we), .pr_tp_slot (pr_tp_slot), .pr_tp_data (pr_tp_data),
        .pr_rec_we (pr_rec_we), .pr_rec_slot (pr_rec_slot), .pr_rec_data (pr_rec_data),
        .pr_byp_valid (pr_byp_valid), .pr_byp_slot (pr_byp_slot), .pr_byp_hdr (pr_byp_hdr),
        .pr_byp_rec (pr_byp_rec), .pr_byp_early (pr_byp_early), .pr_byp_sums (pr_byp_sums),
        .ev_parse_drop (ev_parse_drop), .ev_parse_reason (ev_parse_reason)
    );

    // Follow the frames and the parser's current record
    wire         reset_seen;
    wire         started;
    wire [6:0]   frames_started;
    wire [6:0]   frames_ended;
    wire [6:0]   releases;
    wire [5:0]   current_slot;
    wire         written;
    wire         cut_seen;
    wire         early_before;
    wire         start_before;
    wire [1:0]   fields_before;
    wire [127:0] fields;
    wire [63:0]  fields_valid;
    wire [63:0]  cut_slots;
    wire         cut_now = bt_valid & cs_seg_end;

    record_ghost u_ghost (
        .clk (clk), .core_rst (core_rst), .fs_valid (fs_valid), .bt_valid (bt_valid), .bt_last (bt_last),
        .cut_now (cut_now), .pr_byp_early (pr_byp_early), .pr_byp_slot (pr_byp_slot),
        .byp_fields (pr_byp_rec[1:0]), .pr_rec_we (pr_rec_we), .sg_slot_release (sg_slot_release),
        .reset_seen (reset_seen), .started (started), .frames_started (frames_started),
        .frames_ended (frames_ended), .releases (releases), .current_slot (current_slot),
        .written (written), .cut_seen (cut_seen), .early_before (early_before),
        .start_before (start_before), .fields_before (fields_before), .fields (fields),
        .fields_valid (fields_valid), .cut_slots (cut_slots)
    );

    wire       shown = pr_byp_early | pr_byp_valid | pr_byp_sums;
    wire [6:0] in_flight = frames_started - releases;
    wire [6:0] open_frames = frames_started - frames_ended;
    wire [6:0] current_frame = frames_started - 7'd1;

    // Check what the segmenter relies on from the parser's records. The slot count and the
    // fields of a frame with a cut are proved in tasks of their own.
    always @* begin
        if (reset_seen && (GROUP == 0)) begin
            assert (!shown || pr_byp_early);
            assert (!(early_before && !start_before) || (pr_byp_early && (pr_byp_rec[1:0] == fields_before)));
            assert (!shown || started);
            assert (!started || (pr_byp_slot == current_slot));
            assert (!pr_rec_we || (pr_byp_early && !written));
            assert ((pr_rec_slot == pr_byp_slot) && (pr_rec_data == pr_byp_rec));
            assert (!fs_valid || written || pr_rec_we);
            assert (!fs_valid || !started || pr_byp_early);
            assert (open_frames <= 7'd1);
            assert (!fs_valid || (open_frames == 7'd0));
            assert (!cut_now || (started && !fs_valid && (current_frame == frames_ended)));
        end
        if (reset_seen && (GROUP == 1)) begin
            // The segmenter releases a slot only while a started frame is in flight, which record_lap_check proves
            assume (!sg_slot_release || (in_flight != 7'd0));
            assert (u_desc_in.st_slots == in_flight + {6'd0, u_desc_in.fs_pend});
            assert (!u_desc_in.fs_pend || (u_desc_in.active && u_desc_in.fwd && !u_desc_in.issued && !u_desc_in.drop_pend));
            assert ({1'b0, in_flight} + {7'd0, u_desc_in.fs_pend} <= 8'd64);
            assert (!fs_valid || (in_flight + 7'd1 <= 7'd64));
        end
        if (reset_seen && (GROUP == 2)) begin
            assert (!((cut_seen || cut_now) && pr_byp_early) || (pr_byp_rec[1:0] == 2'b01));
            assert (!(shown || pr_rec_we) || (pr_byp_rec[1:0] != 2'b10));
        end
    end

    // Model the gated record fields as a register loaded on their clock enable
    reg [1:0] fields_model;

    always @(posedge clk)
        if (u_parser.fields_load)
            fields_model <= u_parser.fields_next[1:0];
        else if (core_rst)
            fields_model <= u_parser.rec_fields[1:0];

    always @* begin
        if (reset_seen && (GROUP == 2))
            assume (u_parser.rec_fields[1:0] == fields_model);
        if (reset_seen && (GROUP == 4))
            assert (u_parser.rec_fields[1:0] == fields_model);
    end

    // Show that cut frames, their records, the next frame and dropped frames are reachable
    always @* begin
        if (reset_seen && COVERS) begin
            cover (cut_now && pr_byp_early && (pr_byp_rec[1:0] == 2'b01));
            cover (cut_now && !pr_byp_early);
            cover (cut_seen && pr_rec_we);
            cover (cut_seen && fs_valid);
            cover (pr_byp_early && (pr_byp_rec[1:0] == 2'b11));
            cover (fs_valid && (in_flight == 7'd2));
        end
    end

endmodule
