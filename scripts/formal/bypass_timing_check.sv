// Parser bypass timing check

module bypass_timing_check #(
    parameter GAP = 2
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

    // Count the frame ends written to the info FIFO
    wire end_now = bt_valid & bt_last;
    reg  [5:0] frames_ended;
    reg  [2:0] end_history;

    always @(posedge clk) begin
        if (core_rst) begin
            frames_ended <= 6'd0;
            end_history <= 3'd0;
        end else begin
            frames_ended <= frames_ended + {5'd0, end_now};
            end_history <= {end_history[1:0], end_now};
        end
    end

    // Judge only states that follow a core reset
    reg reset_seen = 1'b0;

    always @(posedge clk)
        if (core_rst)
            reset_seen <= 1'b1;

    // Check the guarantees that the segmenter relies on. The bypass names the newest frame and
    // appears no sooner than GAP edges after the previous frame end.
    wire shown = pr_byp_early | pr_byp_valid | pr_byp_sums;
    wire [5:0] after_one = frames_ended - {5'd0, end_history[0]};
    wire [5:0] after_two = after_one - {5'd0, end_history[1]};

    always @* begin
        if (reset_seen) begin
            assert (!bt_valid || cs_space_ok);
            assert (!shown || (pr_byp_slot == frames_ended) || (pr_byp_slot == frames_ended - 6'd1));
            if (GAP > 0)
                assert (!(shown && end_history[0] && (pr_byp_slot == frames_ended)));
            if (GAP > 1)
                assert (!(shown && end_history[1] && (pr_byp_slot == after_one)));
            if (GAP > 2)
                assert (!(shown && end_history[2] && (pr_byp_slot == after_two)));
            assert (pr_rec_slot == pr_byp_slot);
        end
    end

endmodule
