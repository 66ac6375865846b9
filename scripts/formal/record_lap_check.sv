// Segmenter record lap check

module record_lap_check #(
    parameter WRITES = 1,
    parameter STAGE = 0,
    parameter LEMMAS = 1,
    parameter COVERS = 0
) (
    input wire          clk,
    input wire          core_rst,
    input wire          fs_valid,
    input wire          cut_now,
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
    input wire          cs_info_valid,
    input wire [16:0]   cs_info_end,
    input wire          cs_info_last,
    input wire          cs_info_err,
    input wire          cs_sum_valid,
    input wire [31:0]   cs_sum,
    input wire          bf_commit_ready,
    input wire          up_busy,
    input wire          eg_beat_sent,
    input wire          eg_empty
);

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

    record_ghost u_ghost (
        .clk (clk), .core_rst (core_rst), .fs_valid (fs_valid), .bt_valid (1'b0), .bt_last (1'b0),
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

    // Assume what record_upstream_check proves of the parser
    always @* begin
        if (reset_seen) begin
            assume (!shown || pr_byp_early);
            assume (!(early_before && !start_before) || (pr_byp_early && (pr_byp_rec[1:0] == fields_before)));
            assume (!shown || started);
            assume (!started || (pr_byp_slot == current_slot));
            if (WRITES)
                assume (!pr_rec_we || (pr_byp_early && !written));
            assume ((pr_rec_slot == pr_byp_slot) && (pr_rec_data == pr_byp_rec));
            assume (!pr_byp_early || !pr_byp_rec[1] || pr_byp_rec[0]);
            assume (!fs_valid || written || pr_rec_we);
            assume (!fs_valid || !started || pr_byp_early);
            assume (!fs_valid || (in_flight + 7'd1 <= 7'd64));
            assume (!cut_now || (started && !fs_valid));
            assume (!((cut_seen || cut_now) && pr_byp_early) || (pr_byp_rec[1:0] == 2'b01));
        end
    end

    // Model the record stage as a register loaded on the read strobe
    reg [1:0] stage_fields;

    always @(posedge clk)
        if (u_segmenter.rec_read_done || u_segmenter.ahead_read_done || core_rst)
            stage_fields <= u_segmenter.rec_rdata[1:0];

    always @* begin
        if (reset_seen) begin
            if (STAGE)
                assert (u_segmenter.rec_stage[1:0] == stage_fields);
            else
                assume (u_segmenter.rec_stage[1:0] == stage_fields);
        end
    end

    // Check that the frame takes the fields its own frame showed on the bypass
    wire [5:0] frame_slot = u_segmenter.frame_slot;
    wire [6:0] frame_number = {u_segmenter.frame_lap, u_segmenter.frame_slot};
    wire [1:0] frame_fields = {u_segmenter.frame_drop, u_segmenter.frame_gso};

    always @* begin
        if (reset_seen && !core_rst && !STAGE) begin
            if (u_segmenter.frame_have)
                assert (fields_valid[frame_slot] && (frame_fields == fields[2*frame_slot +: 2]));
            if (u_segmenter.frame_have && cut_slots[frame_slot])
                assert (u_segmenter.frame_gso && !u_segmenter.frame_drop);
        end
    end

    // Note whether the frame count has passed one lap since the reset
    reg  lapped_before;
    wire lapped = lapped_before | frames_started[6];

    always @(posedge clk)
        if (core_rst)
            lapped_before <= 1'b0;
        else
            lapped_before <= lapped;

    // Expect each slot's lap bit and record from the last frame that took the slot
    reg [63:0] lap_bad;
    reg [63:0] record_bad;
    reg [63:0] dropped_bad;
    reg [63:0] kind_bad;
    reg [63:0] cut_bad;
    reg [5:0]  distance;
    reg [6:0]  last_taker;
    reg        last_written;
    reg [27:0] word;
    integer    s;

    always @* begin
        for (s = 0; s < 64; s = s + 1) begin
            distance = current_slot - s[5:0];
            last_taker = frames_started - 7'd1 - {1'b0, distance};
            last_written = !((s[5:0] == current_slot) && !written);
            lap_bad[s] = (u_segmenter.rec_lap[s] != (last_taker[6] ^ !last_written));
            word = u_segmenter.record[0].u_sram.u_macro.memory[s];
            cut_bad[s] = cut_slots[s] && fields_valid[s] && (fields[2*s +: 2] != 2'b01);
            record_bad[s] = (lapped || (s[5:0] < frames_started[5:0])) && last_written
                          && !(fields_valid[s] && (word[1:0] == fields[2*s +: 2]));
            dropped_bad[s] = (lapped || (s[5:0] < frames_started[5:0])) && last_written
                           && (u_segmenter.rec_dropped[s] != word[1]);
            kind_bad[s] = fields_valid[s] && fields[2*s + 1] && !fields[2*s];
        end
    end

    // Prove these lemmas with the frame check, so that induction closes
    wire [6:0] ahead = frames_started - frame_number;
    wire [5:0] next_slot = u_segmenter.next_slot;

    always @* begin
        if (reset_seen && !core_rst && LEMMAS && !STAGE) begin
            assert (started || ((frames_started == 7'd0) && written && (fields_valid == 64'd0)));
            assert (releases == frame_number - {6'd0, sg_slot_release});
            assert (!sg_slot_release || (in_flight != 7'd0));
            assert (ahead <= 7'd64);
            assert (!u_segmenter.frame_have || (ahead != 7'd0));
            assert (lapped || (frame_number <= frames_started));
            assert (lap_bad == 64'd0);
            assert (record_bad == 64'd0);
            assert (cut_bad == 64'd0);
            assert (started ? (cut_slots[current_slot] == cut_seen) : (cut_slots == 64'd0));
            assert (!(started && fields_valid[current_slot]) || (pr_byp_early && (fields[2*current_slot +: 2] == pr_byp_rec[1:0])));
            assert (!(started && written) || fields_valid[current_slot]);
            assert (!u_segmenter.rec_read_done || (!u_segmenter.frame_have && (ahead != 7'd0) && fields_valid[frame_slot]
                    && (u_segmenter.rec_rdata[1:0] == fields[2*frame_slot +: 2])));
            assert (!u_segmenter.rec_stage_ok || ((ahead != 7'd0) && fields_valid[frame_slot]
                    && (stage_fields == fields[2*frame_slot +: 2])));
            assert (dropped_bad == 64'd0);
            assert (kind_bad == 64'd0);
            assert (!u_segmenter.ahead_read_done || (u_segmenter.frame_have && (ahead >= 7'd2) && fields_valid[next_slot]
                    && (u_segmenter.rec_rdata[1:0] == fields[2*next_slot +: 2])));
            assert (!u_segmenter.ahead_ok || (u_segmenter.frame_have && (ahead >= 7'd2) && fields_valid[next_slot]
                    && (stage_fields == fields[2*next_slot +: 2])));
            assert (!(u_segmenter.ahead_read_done && u_segmenter.ahead_ok));
            assert (!(u_segmenter.rec_read_done || u_segmenter.rec_stage_ok) || !(u_segmenter.ahead_read_done || u_segmenter.ahead_ok));
        end
    end

    // Show that both sources of the fields are taken
    always @* begin
        if (reset_seen && COVERS) begin
            cover (u_segmenter.take_fields && u_segmenter.rec_stage_ok);
            cover (u_segmenter.take_fields && !u_segmenter.rec_stage_ok);
        end
    end

endmodule
