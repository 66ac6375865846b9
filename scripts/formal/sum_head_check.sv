// Sum FIFO head check

module sum_head_check #(
    parameter ROOM = 1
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

    wire        cs_seg_end;
    wire [5:0]  cs_seg_bytes;
    wire        cs_space_ok;
    wire        cs_info_valid;
    wire [16:0] cs_info_end;
    wire        cs_info_last;
    wire        cs_info_err;
    wire        cs_sum_valid;
    wire [31:0] cs_sum;

    tso_csum u_csum (.*);

    reg reset_seen = 1'b0;

    always @(posedge clk)
        if (core_rst)
            reset_seen <= 1'b1;

    // Take beats only with room, as the realigner does
    always @*
        if (reset_seen && ROOM)
            assume (!bt_valid || cs_space_ok);

    // Never write a second sum onto the head
    always @*
        if (reset_seen && !core_rst)
            assert (!(u_csum.sum_push1 && (u_csum.sum_wp1 == u_csum.sum_rp)));

endmodule
