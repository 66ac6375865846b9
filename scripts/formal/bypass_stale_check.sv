// Stale bypass guard check

module bypass_stale_check (
    input wire       clk,
    input wire       core_rst,
    input wire       bypass_stale,
    input wire [5:0] stale_slot,
    input wire [5:0] frame_slot,
    input wire [5:0] pr_byp_slot
);

    reg reset_seen = 1'b0;

    // Judge only states that follow a core reset
    always @(posedge clk)
        if (core_rst)
            reset_seen <= 1'b1;

    // The guard in bypass_match is 0 only in this state, so a design that never reaches it cannot
    // tell the guard from a constant 1.
    always @*
        if (reset_seen)
            assert (!(bypass_stale && (pr_byp_slot == stale_slot) && (pr_byp_slot == frame_slot)));

endmodule

bind tso_segmenter bypass_stale_check u_bypass_stale_check (.*);
