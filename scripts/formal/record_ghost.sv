// Frame record bookkeeping

module record_ghost (
    input  wire         clk,
    input  wire         core_rst,
    input  wire         fs_valid,
    input  wire         bt_valid,
    input  wire         bt_last,
    input  wire         cut_now,
    input  wire         pr_byp_early,
    input  wire [5:0]   pr_byp_slot,
    input  wire [1:0]   byp_fields,
    input  wire         pr_rec_we,
    input  wire         sg_slot_release,
    output reg          reset_seen,
    output reg          started,
    output reg  [6:0]   frames_started,
    output reg  [6:0]   frames_ended,
    output reg  [6:0]   releases,
    output wire [5:0]   current_slot,
    output reg          written,
    output reg          cut_seen,
    output reg          early_before,
    output reg          start_before,
    output reg  [1:0]   fields_before,
    output reg  [127:0] fields,
    output reg  [63:0]  fields_valid,
    output reg  [63:0]  cut_slots
);

    integer s;

    // Judge only states that follow a core reset
    initial reset_seen = 1'b0;

    always @(posedge clk)
        if (core_rst)
            reset_seen <= 1'b1;

    assign current_slot = frames_started[5:0] - 6'd1;

    // Count frame starts, frame ends and slot releases
    always @(posedge clk) begin
        if (core_rst) begin
            started <= 1'b0;
            frames_started <= 7'd0;
            frames_ended <= 7'd0;
            releases <= 7'd0;
        end else begin
            started <= started | fs_valid;
            frames_started <= frames_started + {6'd0, fs_valid};
            frames_ended <= frames_ended + {6'd0, bt_valid & bt_last};
            releases <= releases + {6'd0, sg_slot_release};
        end
    end

    // Track the record write and the cuts of the parser's current frame
    // The frame before the first start counts as written, like the reset value of the record lap.
    always @(posedge clk) begin
        if (core_rst) begin
            written <= 1'b1;
            cut_seen <= 1'b0;
        end else if (fs_valid) begin
            written <= 1'b0;
            cut_seen <= 1'b0;
        end else begin
            written <= written | pr_rec_we;
            cut_seen <= cut_seen | cut_now;
        end
    end

    // Keep the last cycle's bypass fields
    always @(posedge clk) begin
        if (core_rst) begin
            early_before <= 1'b0;
            start_before <= 1'b0;
        end else begin
            early_before <= pr_byp_early;
            start_before <= fs_valid;
        end
        fields_before <= byp_fields;
    end

    // Keep the fields each slot's frame showed on the bypass
    always @(posedge clk) begin
        if (core_rst) begin
            fields_valid <= 64'd0;
        end else begin
            for (s = 0; s < 64; s = s + 1) begin
                if (fs_valid && (frames_started[5:0] == s[5:0]))
                    fields_valid[s] <= 1'b0;
                if (pr_byp_early && (pr_byp_slot == s[5:0]))
                    fields_valid[s] <= 1'b1;
            end
        end
        for (s = 0; s < 64; s = s + 1)
            if (pr_byp_early && (pr_byp_slot == s[5:0]))
                fields[2*s +: 2] <= byp_fields;
    end

    // Mark the slots whose frame has a cut
    always @(posedge clk) begin
        if (core_rst) begin
            cut_slots <= 64'd0;
        end else begin
            for (s = 0; s < 64; s = s + 1) begin
                if (fs_valid && (frames_started[5:0] == s[5:0]))
                    cut_slots[s] <= 1'b0;
                if (cut_now && !fs_valid && (current_slot == s[5:0]))
                    cut_slots[s] <= 1'b1;
            end
        end
    end

endmodule
