// Plain checksum start check

module pend_empty_check #(
    parameter GAP = 2,
    parameter RECORD = 1,
    parameter COVERS = 0
) (
    input wire          clk,
    input wire          core_rst,
    input wire          bt_valid,
    input wire [5:0]    bt_count,
    input wire [16:0]   bt_off,
    input wire [16:0]   bt_end,
    input wire          bt_last,
    input wire          bt_err,
    input wire          fs_valid,
    input wire          fs_gso,
    input wire          fs_needs_csum,
    input wire [15:0]   fs_csum_start,
    input wire [16:0]   fs_len,
    input wire [15:0]   fs_gso_size,
    input wire          pr_done,
    input wire          pr_cut,
    input wire [16:0]   pr_cut_at,
    input wire [255:0]  pk_rot_data,
    input wire [31:0]   pk_rot_mask,
    input wire          pr_tp_we,
    input wire [5:0]    pr_tp_slot,
    input wire [1023:0] pr_tp_data,
    input wire          pr_rec_we,
    input wire [5:0]    pr_rec_slot,
    input wire [83:0]   pr_rec_data,
    input wire          pr_byp_valid,
    input wire [5:0]    pr_byp_slot,
    input wire [1023:0] pr_byp_hdr,
    input wire [83:0]   pr_byp_rec,
    input wire          pr_byp_early,
    input wire          pr_byp_sums,
    input wire          bf_commit_ready,
    input wire          up_busy,
    input wire          eg_beat_sent,
    input wire          eg_empty
);

    wire          cs_seg_end;
    wire [5:0]    cs_seg_bytes;
    wire          cs_space_ok;
    wire          cs_info_valid;
    wire [16:0]   cs_info_end;
    wire          cs_info_last;
    wire          cs_info_err;
    wire          cs_sum_valid;
    wire [31:0]   cs_sum;
    wire          sg_info_pop;
    wire          sg_sum_pop;
    wire          sg_commit_take;
    wire [10:0]   sg_rel_ptr;
    wire          sg_slot_release;
    wire          ev_seg_out;
    wire          ev_frame_out;
    wire          ev_len_err;
    wire          st_out_idle;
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
    wire [255:0]  sg_hdr_data;
    wire [15:0]   sg_ip_csum;
    wire [15:0]   sg_csum;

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

    tso_segmenter #(
        .HEADER_CONTEXTS (1)
    ) u_segmenter (
        .clk (clk), .core_rst (core_rst), .scan_en (1'b0),
        .pr_tp_we (pr_tp_we), .pr_tp_slot (pr_tp_slot), .pr_tp_data (pr_tp_data),
        .pr_rec_we (pr_rec_we), .pr_rec_slot (pr_rec_slot), .pr_rec_data (pr_rec_data),
        .pr_byp_valid (pr_byp_valid), .pr_byp_slot (pr_byp_slot), .pr_byp_hdr (pr_byp_hdr),
        .pr_byp_rec (pr_byp_rec), .pr_byp_early (pr_byp_early), .pr_byp_sums (pr_byp_sums),
        .cs_info_valid (cs_info_valid), .cs_info_end (cs_info_end), .cs_info_last (cs_info_last),
        .cs_info_err (cs_info_err), .sg_info_pop (sg_info_pop), .cs_sum_valid (cs_sum_valid),
        .cs_sum (cs_sum), .sg_sum_pop (sg_sum_pop), .bf_commit_ready (bf_commit_ready),
        .sg_commit_take (sg_commit_take), .sg_rel_ptr (sg_rel_ptr), .sg_slot_release (sg_slot_release),
        .ev_seg_out (ev_seg_out), .ev_frame_out (ev_frame_out), .ev_len_err (ev_len_err),
        .st_out_idle (st_out_idle), .sg_cmd_valid (sg_cmd_valid), .sg_cmd_read (sg_cmd_read),
        .sg_cmd_addr (sg_cmd_addr), .sg_cmd_shift (sg_cmd_shift), .sg_cmd_hdr_lanes (sg_cmd_hdr_lanes),
        .sg_cmd_keep_lanes (sg_cmd_keep_lanes), .sg_cmd_last (sg_cmd_last), .sg_cmd_ctx (sg_cmd_ctx),
        .sg_cmd_beat (sg_cmd_beat), .sg_cmd_csum_hi (sg_cmd_csum_hi), .sg_cmd_csum_hi_lane (sg_cmd_csum_hi_lane),
        .sg_cmd_csum_lo (sg_cmd_csum_lo), .sg_cmd_csum_lo_lane (sg_cmd_csum_lo_lane),
        .sg_cmd_ip_hi (sg_cmd_ip_hi), .sg_cmd_ip_hi_lane (sg_cmd_ip_hi_lane), .sg_cmd_ip_lo (sg_cmd_ip_lo),
        .sg_cmd_ip_lo_lane (sg_cmd_ip_lo_lane), .up_hdr_ctx (2'd0), .up_hdr_beat (2'd0),
        .sg_hdr_data (sg_hdr_data), .up_merge_ctx (2'd0), .sg_ip_csum (sg_ip_csum), .sg_csum (sg_csum),
        .up_busy (up_busy), .eg_beat_sent (eg_beat_sent), .eg_empty (eg_empty)
    );

    // Follow the frames and the parser's current record
    wire         reset_seen;
    wire         started;
    wire [6:0]   frames_started;
    wire [6:0]   frames_ended_all;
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
        .frames_ended (frames_ended_all), .releases (releases), .current_slot (current_slot),
        .written (written), .cut_seen (cut_seen), .early_before (early_before),
        .start_before (start_before), .fields_before (fields_before), .fields (fields),
        .fields_valid (fields_valid), .cut_slots (cut_slots)
    );

    // Keep the recent frame ends
    wire [5:0] frames_ended = frames_ended_all[5:0];
    wire       end_now = bt_valid & bt_last;
    reg  [1:0] end_history;

    always @(posedge clk) begin
        if (core_rst)
            end_history <= 2'd0;
        else
            end_history <= {end_history[0], end_now};
    end

    // Assume what bypass_timing_check proves of the units ahead
    wire shown = pr_byp_early | pr_byp_valid | pr_byp_sums;
    wire [5:0] after_older = frames_ended - {5'd0, end_history[0]};

    always @* begin
        if (reset_seen) begin
            assume (!bt_valid || cs_space_ok);
            assume (!shown || (pr_byp_slot == frames_ended) || (pr_byp_slot == frames_ended - 6'd1));
            if (GAP > 0)
                assume (!(shown && end_history[0] && (pr_byp_slot == frames_ended)));
            if (GAP > 1)
                assume (!(shown && end_history[1] && (pr_byp_slot == after_older)));
            assume (pr_rec_slot == pr_byp_slot);
        end
    end

    wire [6:0] open_frames = frames_started - frames_ended_all;
    wire [6:0] current_frame = frames_started - 7'd1;
    wire [5:0] frame_slot = u_segmenter.frame_slot;
    wire [1:0] frame_fields = {u_segmenter.frame_drop, u_segmenter.frame_gso};
    wire       cut_head = u_segmenter.frame_have && u_segmenter.cs_info_valid && !u_segmenter.cs_info_last;

    // Assume what record_upstream_check proves of the parser and record_lap_check of the
    // segmenter's record path
    always @* begin
        if (reset_seen && RECORD) begin
            assume (open_frames <= 7'd1);
            assume (!fs_valid || (open_frames == 7'd0));
            assume (!cut_now || (started && !fs_valid && (current_frame == frames_ended_all)));
            if (!core_rst && u_segmenter.frame_have && cut_slots[frame_slot])
                assume (u_segmenter.frame_gso && !u_segmenter.frame_drop);
        end
    end

    // Assume that a cut at the info head is a GSO frame that is not dropped
    always @* begin
        if (reset_seen && RECORD)
            if (cut_head)
                assume (u_segmenter.frame_gso && !u_segmenter.frame_drop);
    end

    // Tag each info entry with the frame it belongs to
    reg [191:0] tags;
    wire [4:0] write_index0 = u_csum.info_wp;
    wire [4:0] write_index1 = u_csum.info_wp + 5'd1;

    always @(posedge clk) begin
        if (u_csum.info_push0)
            tags[6*write_index0 +: 6] <= frames_ended;
        if (u_csum.info_push1)
            tags[6*write_index1 +: 6] <= frames_ended;
    end

    wire [4:0] head_index = u_csum.info_rp;

    // Assume what info_tag_check proves of a cut at the head of the info FIFO
    always @* begin
        if (reset_seen && !core_rst && RECORD)
            if (u_csum.cs_info_valid && !u_csum.cs_info_last)
                assume (cut_slots[tags[6*head_index +: 6]]);
    end

    // Show that the assumptions leave every kind of start reachable
    always @* begin
        if (reset_seen && COVERS) begin
            cover (u_segmenter.do_start && !u_segmenter.discard && u_segmenter.kind_plain && u_segmenter.cur_ncsum);
            cover (u_segmenter.do_start && !u_segmenter.discard && u_segmenter.kind_plain && !u_segmenter.cur_ncsum);
            cover (u_segmenter.do_start && !u_segmenter.discard && !u_segmenter.kind_plain);
            cover (u_segmenter.do_start && u_segmenter.discard);
            cover (u_segmenter.do_start && cut_head);
        end
    end

endmodule

// Guarded state inside the segmenter
module pend_empty_start (
    input wire clk,
    input wire core_rst,
    input wire cur_ncsum,
    input wire cs_sum_valid,
    input wire common_ok,
    input wire discard,
    input wire kind_plain,
    input wire credit_ok,
    input wire pend_empty
);

    reg reset_seen = 1'b0;

    always @(posedge clk)
        if (core_rst)
            reset_seen <= 1'b1;

    // The guard of plain_ok is 0 only in this state
    always @*
        if (reset_seen)
            assert (!(common_ok && !discard && kind_plain && credit_ok && cur_ncsum && cs_sum_valid && !pend_empty));

endmodule

bind tso_segmenter pend_empty_start u_pend_empty_start (.*);
