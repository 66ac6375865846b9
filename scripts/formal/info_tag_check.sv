// Info entry frame check

module info_tag_check #(
    parameter GROUP = 0,
    parameter SLOT = 0,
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
    input wire          sg_info_pop,
    input wire          sg_sum_pop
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

    // Follow the frames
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
        .cut_now (cut_now), .pr_byp_early (1'b0), .pr_byp_slot (6'd0),
        .byp_fields (2'd0), .pr_rec_we (1'b0), .sg_slot_release (1'b0),
        .reset_seen (reset_seen), .started (started), .frames_started (frames_started),
        .frames_ended (frames_ended_all), .releases (releases), .current_slot (current_slot),
        .written (written), .cut_seen (cut_seen), .early_before (early_before),
        .start_before (start_before), .fields_before (fields_before), .fields (fields),
        .fields_valid (fields_valid), .cut_slots (cut_slots)
    );

    wire [5:0] frames_ended = frames_ended_all[5:0];
    wire [6:0] open_frames = frames_started - frames_ended_all;
    wire [6:0] current_frame = frames_started - 7'd1;

    // Assume what record_upstream_check and bypass_timing_check prove of the units ahead
    always @* begin
        if (reset_seen) begin
            assume (!bt_valid || cs_space_ok);
            assume (open_frames <= 7'd1);
            assume (!fs_valid || (open_frames == 7'd0));
            assume (!cut_now || (started && !fs_valid && (current_frame == frames_ended_all)));
        end
    end

    // Tag each info entry with the frame it belongs to
    reg  [191:0] tags;
    wire [4:0] write_index0 = u_csum.info_wp;
    wire [4:0] write_index1 = u_csum.info_wp + 5'd1;

    always @(posedge clk) begin
        if (u_csum.info_push0)
            tags[6*write_index0 +: 6] <= frames_ended;
        if (u_csum.info_push1)
            tags[6*write_index1 +: 6] <= frames_ended;
    end

    // Check each entry's frame against the newest frame end and the slot marks
    reg       tag_step_bad;
    reg       tag_far;
    reg       tag_early;
    reg       cut_unmarked;
    reg [4:0] index;
    integer   k;

    always @* begin
        tag_step_bad = 1'b0;
        tag_far = 1'b0;
        tag_early = 1'b0;
        cut_unmarked = 1'b0;
        for (k = 0; k < 32; k = k + 1) begin
            index = k[4:0] - u_csum.info_rp;
            if ({1'b0, index} < u_csum.info_count) begin
                if ((frames_ended - tags[6*k +: 6]) > (u_csum.info_count - {1'b0, index}))
                    tag_far = 1'b1;
                if ((tags[6*k +: 6] == frames_ended) && (open_frames != 7'd1))
                    tag_early = 1'b1;
                if (!u_csum.info_entry[19*k + 1] && (tags[6*k +: 6] == SLOT[5:0]) && !cut_slots[SLOT])
                    cut_unmarked = 1'b1;
            end
            if ({1'b0, index} + 6'd1 < u_csum.info_count) begin
                if (tags[6*((k + 1) % 32) +: 6] != tags[6*k +: 6] + {5'd0, u_csum.info_entry[19*k + 1]})
                    tag_step_bad = 1'b1;
            end
        end
    end

    wire [4:0] newest_index = u_csum.info_wp - 5'd1;
    wire       newest_last = u_csum.info_entry[19*newest_index + 1];

    wire [4:0] head_index = u_csum.info_rp;
    wire [1:0] head_entry = u_csum.info_entry[19*head_index +: 2];
    wire [5:0] head_tag = tags[6*head_index +: 6];

    // Prove the bookkeeping first, then assume it while the tag range is proved, and the range
    // while the marks are proved. The marks take one slot per task, because a free slot number
    // keeps the solver from closing the induction.
    always @* begin
        if (reset_seen && !core_rst) begin
            if (GROUP == 0) begin
                assert (!u_csum.cs_space_ok || (u_csum.info_count <= 6'd24));
                assert (u_csum.info_count <= 6'd26);
                assert (u_csum.info_wp == u_csum.info_rp + u_csum.info_count[4:0]);
                assert (u_csum.info_rp1 == u_csum.info_rp + 5'd1);
                assert (!u_csum.cs_info_valid || (u_csum.info_head_q[1:0] == head_entry));
                assert (!tag_step_bad);
                assert ((u_csum.info_count == 6'd0) || (tags[6*newest_index +: 6] + {5'd0, newest_last} == frames_ended));
                assert ((u_csum.info_count == 6'd0) || newest_last || (open_frames == 7'd1));
                assert (started || ((frames_started == 7'd0) && (cut_slots == 64'd0)));
            end else begin
                assume (!u_csum.cs_space_ok || (u_csum.info_count <= 6'd24));
                assume (u_csum.info_count <= 6'd26);
                assume (u_csum.info_wp == u_csum.info_rp + u_csum.info_count[4:0]);
                assume (u_csum.info_rp1 == u_csum.info_rp + 5'd1);
                assume (!u_csum.cs_info_valid || (u_csum.info_head_q[1:0] == head_entry));
                assume (!tag_step_bad);
                assume ((u_csum.info_count == 6'd0) || (tags[6*newest_index +: 6] + {5'd0, newest_last} == frames_ended));
                assume ((u_csum.info_count == 6'd0) || newest_last || (open_frames == 7'd1));
                assume (started || ((frames_started == 7'd0) && (cut_slots == 64'd0)));
            end
            if (COVERS)
                cover (u_csum.cs_info_valid && !u_csum.cs_info_last && (u_csum.info_count >= 6'd2));
            if (GROUP == 1) begin
                assert (!tag_far);
                assert (!tag_early);
            end else if (GROUP == 2) begin
                assume (!tag_early);
                assert (!cut_unmarked);
                assert (!(u_csum.cs_info_valid && !u_csum.cs_info_last && (head_tag == SLOT[5:0])) || cut_slots[SLOT]);
            end
        end
    end

endmodule
