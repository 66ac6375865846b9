// Ingress byte realigner
module tso_pack (
  input  wire         clk,
  input  wire         core_rst,
  input  wire         bt_valid,
  input  wire [255:0] bt_data,
  input  wire [4:0]   bt_lane,
  input  wire [5:0]   bt_count,
  input  wire [16:0]  bt_off,
  input  wire [16:0]  bt_end,
  input  wire         bt_last,
  input  wire         cs_seg_end,
  input  wire [5:0]   cs_seg_bytes,
  output reg  [1:0]   pk_wr_valid,
  output reg  [9:0]   pk_wr_addr0,
  output reg  [9:0]   pk_wr_addr1,
  output reg  [255:0] pk_wr_data0,
  output wire [255:0] pk_wr_data1,
  output reg  [1:0]   pk_wr_commit,
  output reg  [10:0]  pk_wptr,
  output reg          pk_rot_valid,
  output wire [255:0] pk_rot_data,
  output reg  [31:0]  pk_rot_mask,
  output reg  [7:0]   pk_rot_off,
  output reg  [7:0]   pk_rot_end,
  output reg          pk_rot_last,
  // The next values of the rotated beat registers and their load, for the parser's own copy
  output wire         pk_rot_load,
  output wire [255:0] pk_rot_data_next,
  output wire [31:0]  pk_rot_mask_next,
  output wire [7:0]   pk_rot_off_next,
  output wire [7:0]   pk_rot_end_next,
  output wire         pk_rot_last_next
);

  integer i;

  // Dense lane of the first byte and rotation amount
  wire [4:0] dense;
  wire [4:0] shift;
  assign dense = bt_off[4:0];
  assign shift = dense - bt_lane;

  // Rotate the beat so that each byte sits at its dense lane
  wire [255:0] rot_1;
  wire [255:0] rot_2;
  wire [255:0] rot_4;
  wire [255:0] rot_8;
  wire [255:0] rot_16;
  assign rot_1 = shift[0] ? {bt_data[247:0], bt_data[255:248]} : bt_data;
  assign rot_2 = shift[1] ? {rot_1[239:0], rot_1[255:240]} : rot_1;
  assign rot_4 = shift[2] ? {rot_2[223:0], rot_2[255:224]} : rot_2;
  assign rot_8 = shift[3] ? {rot_4[191:0], rot_4[255:192]} : rot_4;
  assign rot_16 = shift[4] ? {rot_8[127:0], rot_8[255:128]} : rot_8;

  // Partial dense beat is the last merged or the last rotated beat
  reg  [255:0] rot_q;
  reg          prev_full;
  wire [255:0] partial;
  assign partial = prev_full ? rot_q : pk_wr_data0;
  assign pk_wr_data1 = rot_q;
  assign pk_rot_data = rot_q;

  // Merge lanes below the first dense lane from the partial beat
  reg [255:0] merged;
  always @* begin
    for (i = 0; i < 32; i = i + 1) begin
      if (i < dense)
        merged[8*i +: 8] = partial[8*i +: 8];
      else
        merged[8*i +: 8] = rot_16[8*i +: 8];
    end
  end

  // Lane mask of the beat in dense lanes
  reg  [31:0] count_mask;
  wire [31:0] mask_1;
  wire [31:0] mask_2;
  wire [31:0] mask_4;
  wire [31:0] mask_8;
  wire [31:0] mask_16;
  always @* begin
    for (i = 0; i < 32; i = i + 1)
      count_mask[i] = (i < bt_count);
  end
  assign mask_1 = dense[0] ? {count_mask[30:0], count_mask[31]} : count_mask;
  assign mask_2 = dense[1] ? {mask_1[29:0], mask_1[31:30]} : mask_1;
  assign mask_4 = dense[2] ? {mask_2[27:0], mask_2[31:28]} : mask_2;
  assign mask_8 = dense[3] ? {mask_4[23:0], mask_4[31:24]} : mask_4;
  assign mask_16 = dense[4] ? {mask_8[15:0], mask_8[31:16]} : mask_8;

  // Beat addresses touched by this beat
  wire [5:0]  fill_total;
  wire        fills;
  wire        wraps;
  wire        fresh;
  wire [9:0]  wptr_dec;
  wire [9:0]  addr_first;
  wire [10:0] wptr_next;
  assign fill_total = {1'b0, dense} + bt_count;
  assign fills = fill_total[5];
  assign wraps = fill_total[5] & (|fill_total[4:0]);
  assign fresh = (dense == 5'd0) & (bt_count != 6'd0);
  assign wptr_dec = pk_wptr[9:0] - 10'd1;
  assign addr_first = fresh ? pk_wptr[9:0] : wptr_dec;
  assign wptr_next = pk_wptr + {10'd0, fresh} + {10'd0, wraps};

  // Place commit tokens on the write holding each segment end
  wire [5:0] cut_total;
  wire       cut_high;
  wire       ends;
  wire       commit0;
  wire       commit1;
  wire       same_beat;
  assign cut_total = {1'b0, dense} + cs_seg_bytes;
  assign cut_high = (cut_total > 6'd32);
  assign ends = cs_seg_end | bt_last;
  assign commit0 = (cs_seg_end & ~cut_high) | (bt_last & ~wraps);
  assign commit1 = (cs_seg_end & cut_high) | (bt_last & wraps);
  assign same_beat = cs_seg_end & bt_last & (cut_high == wraps);

  // A second segment end in the same dense beat repeats write 0 in the next cycle, which never carries a beat because a frame end is always followed by an idle input cycle.
  reg defer;

  always @(posedge clk) begin
    if (core_rst) begin
      pk_wr_valid <= 2'b00;
      pk_wr_commit <= 2'b00;
      pk_wptr <= 11'd0;
      pk_rot_valid <= 1'b0;
      defer <= 1'b0;
    end else begin
      pk_rot_valid <= bt_valid;
      defer <= bt_valid & same_beat;
      if (bt_valid) begin
        pk_wr_valid <= {wraps & ends, fills | ends};
        pk_wr_commit <= {commit1, commit0};
        pk_wptr <= wptr_next;
      end else if (defer) begin
        pk_wr_valid <= 2'b01;
        pk_wr_commit <= 2'b01;
      end else begin
        pk_wr_valid <= 2'b00;
        pk_wr_commit <= 2'b00;
      end
    end
  end

  assign pk_rot_load = bt_valid;
  assign pk_rot_data_next = rot_16;
  assign pk_rot_mask_next = mask_16;
  assign pk_rot_off_next = (|bt_off[16:8]) ? 8'hFF : bt_off[7:0];
  assign pk_rot_end_next = (|bt_end[16:8]) ? 8'hFF : bt_end[7:0];
  assign pk_rot_last_next = bt_last;

  always @(posedge clk) begin
    if (bt_valid) begin
      pk_wr_addr0 <= addr_first;
      pk_wr_addr1 <= addr_first + 10'd1;
      pk_wr_data0 <= merged;
      rot_q <= rot_16;
      prev_full <= fills;
      pk_rot_mask <= mask_16;
      pk_rot_off <= pk_rot_off_next;
      pk_rot_end <= pk_rot_end_next;
      pk_rot_last <= bt_last;
    end
  end

endmodule
