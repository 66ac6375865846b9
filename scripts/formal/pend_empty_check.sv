// Plain checksum start check

module pend_empty_check #(
    parameter BYPASS_GAP = 2
) (
    input wire          clk,
    input wire          core_rst,
    input wire          scan_en,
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
    input wire [16:0]   cs_info_end,
    input wire [31:0]   cs_sum,
    input wire          bf_commit_ready,
    input wire [1:0]    up_hdr_ctx,
    input wire [1:0]    up_hdr_beat,
    input wire [1:0]    up_merge_ctx,
    input wire          up_busy,
    input wire          eg_beat_sent,
    input wire          eg_empty,
    input wire [1:0]    seg_ends,
    input wire          seg_last,
    input wire          seg_err
);

    wire sg_info_pop;
    wire sg_sum_pop;
    wire common_ok;
    wire discard;
    wire kind_plain;
    wire credit_ok;
    wire pend_empty;
    wire frame_have;
    wire frame_gso;
    wire frame_drop;
    wire frame_ncsum;

    // Info and sum FIFO heads of the checksum unit
    reg  [31:0] info_last = 32'd0;
    reg  [31:0] info_err = 32'd0;
    reg  [4:0]  info_wp = 5'd0;
    reg  [4:0]  info_rp = 5'd0;
    reg  [5:0]  info_count = 6'd0;
    reg  [1:0]  sum_due_1 = 2'd0;
    reg  [1:0]  sum_due_2 = 2'd0;
    reg  [5:0]  sum_count = 6'd0;

    wire cs_info_valid = (info_count != 6'd0);
    wire cs_info_last = info_last[info_rp];
    wire cs_info_err = info_err[info_rp];
    wire cs_sum_valid = (sum_count != 6'd0);

    tso_segmenter dut (
        .clk               (clk),
        .core_rst          (core_rst),
        .scan_en           (scan_en),
        .pr_tp_we          (pr_tp_we),
        .pr_tp_slot        (pr_tp_slot),
        .pr_tp_data        (pr_tp_data),
        .pr_rec_we         (pr_rec_we),
        .pr_rec_slot       (pr_rec_slot),
        .pr_rec_data       (pr_rec_data),
        .pr_byp_valid      (pr_byp_valid),
        .pr_byp_slot       (pr_byp_slot),
        .pr_byp_hdr        (pr_byp_hdr),
        .pr_byp_rec        (pr_byp_rec),
        .pr_byp_early      (pr_byp_early),
        .pr_byp_sums       (pr_byp_sums),
        .cs_info_valid     (cs_info_valid),
        .cs_info_end       (cs_info_end),
        .cs_info_last      (cs_info_last),
        .cs_info_err       (cs_info_err),
        .sg_info_pop       (sg_info_pop),
        .cs_sum_valid      (cs_sum_valid),
        .cs_sum            (cs_sum),
        .sg_sum_pop        (sg_sum_pop),
        .bf_commit_ready   (bf_commit_ready),
        .up_hdr_ctx        (up_hdr_ctx),
        .up_hdr_beat       (up_hdr_beat),
        .up_merge_ctx      (up_merge_ctx),
        .up_busy           (up_busy),
        .eg_beat_sent      (eg_beat_sent),
        .eg_empty          (eg_empty),
        .common_ok         (common_ok),
        .discard           (discard),
        .kind_plain        (kind_plain),
        .credit_ok         (credit_ok),
        .pend_empty        (pend_empty),
        .frame_have        (frame_have),
        .frame_gso         (frame_gso),
        .frame_drop        (frame_drop),
        .frame_ncsum       (frame_ncsum)
    );

    // Hold the scan enable low
    always @*
        assume (!scan_en);

    // A beat ends at most two segments, a cut and then the frame end
    wire push_two = (seg_ends == 2'd2);
    wire push_any = (seg_ends != 2'd0);
    wire first_last = seg_last & ~push_two;
    wire first_err = seg_err & first_last;
    wire info_pop = sg_info_pop & cs_info_valid;
    wire sum_pop = sg_sum_pop & cs_sum_valid;

    always @* begin
        assume (seg_ends != 2'd3);
        assume (info_count + {4'd0, seg_ends} <= 6'd32);
        assume (sum_count + {4'd0, sum_due_2} <= 6'd32);
    end

    // Write the entries and pop the heads
    always @(posedge clk) begin
        if (core_rst) begin
            info_wp <= 5'd0;
            info_rp <= 5'd0;
            info_count <= 6'd0;
            sum_due_1 <= 2'd0;
            sum_due_2 <= 2'd0;
            sum_count <= 6'd0;
        end else begin
            if (push_any) begin
                info_last[info_wp] <= first_last;
                info_err[info_wp] <= first_err;
            end
            if (push_two) begin
                info_last[info_wp + 5'd1] <= 1'b1;
                info_err[info_wp + 5'd1] <= seg_err;
            end
            info_wp <= info_wp + {3'd0, seg_ends};
            info_rp <= info_rp + {4'd0, info_pop};
            info_count <= info_count + {4'd0, seg_ends} - {5'd0, info_pop};
            sum_due_1 <= seg_ends;
            sum_due_2 <= sum_due_1;
            sum_count <= sum_count + {4'd0, sum_due_2} - {5'd0, sum_pop};
        end
    end

    // Count the frames whose end entry is written, and keep the last two edges that wrote one
    reg [5:0] frames_ended = 6'd0;
    reg [1:0] end_history = 2'd0;
    wire end_now = push_two | (push_any & seg_last);

    always @(posedge clk) begin
        if (core_rst) begin
            frames_ended <= 6'd0;
            end_history <= 2'd0;
        end else begin
            frames_ended <= frames_ended + {5'd0, end_now};
            end_history <= {end_history[0], end_now};
        end
    end

    // The next frame's bypass appears only after its frame start, which follows the previous frame end
    wire [5:0] after_newest = frames_ended;
    wire [5:0] after_older = frames_ended - {5'd0, end_history[0]};
    wire       bypass_shown = pr_byp_early | pr_byp_sums | pr_byp_valid;

    always @* begin
        if (bypass_shown & end_history[0] & (pr_byp_slot == after_newest))
            assume (BYPASS_GAP < 1);
        if (bypass_shown & end_history[1] & (pr_byp_slot == after_older))
            assume (BYPASS_GAP < 2);
    end

    // Only a GSO frame that the parser accepted has a cut
    always @*
        if (frame_have & cs_info_valid & ~cs_info_last)
            assume (frame_gso & ~frame_drop);

    // Judge only states that follow a core reset
    reg reset_seen = 1'b0;

    always @(posedge clk)
        if (core_rst)
            reset_seen <= 1'b1;

    // The guard of plain_ok is 0 only in this state, so a design that never reaches it cannot tell
    // the guard from a constant 1.
    always @*
        if (reset_seen)
            assert (!(common_ok & ~discard & kind_plain & credit_ok & frame_ncsum & cs_sum_valid & ~pend_empty));

endmodule
