// Egress realigner
module tso_unpack (
  input  wire          clk,
  input  wire          core_rst,
  input  wire          sg_cmd_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [9:0]    sg_cmd_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [4:0]    sg_cmd_shift,
  input  wire [5:0]    sg_cmd_hdr_lanes,
  input  wire [5:0]    sg_cmd_keep_lanes,
  input  wire          sg_cmd_last,
  input  wire [1:0]    sg_cmd_ctx,
  input  wire [1:0]    sg_cmd_beat,
  input  wire          sg_cmd_csum_hi,
  input  wire [4:0]    sg_cmd_csum_hi_lane,
  input  wire          sg_cmd_csum_lo,
  input  wire [4:0]    sg_cmd_csum_lo_lane,
  input  wire          sg_cmd_ip_hi,
  input  wire [4:0]    sg_cmd_ip_hi_lane,
  input  wire          sg_cmd_ip_lo,
  input  wire [4:0]    sg_cmd_ip_lo_lane,
  output wire [1:0]    up_hdr_ctx,
  output wire [1:0]    up_hdr_beat,
  input  wire [255:0]  sg_hdr_data,
  output wire [1:0]    up_merge_ctx,
  input  wire [15:0]   sg_ip_csum,
  input  wire [15:0]   sg_csum,
  input  wire [1023:0] bf_rd_data,
  output wire          up_beat_valid,
  output wire [255:0]  up_beat_data,
  output wire [31:0]   up_beat_keep,
  output wire          up_beat_last,
  output wire          up_busy
);

  integer i;
  integer lane;

  // Stage 1: the buffer read is under way
  reg       s1_valid;
  reg [1:0] s1_group;
  reg [4:0] s1_shift;
  reg [5:0] s1_hdr_lanes;
  reg [5:0] s1_keep_lanes;
  reg       s1_last;
  reg [1:0] s1_ctx;
  reg [1:0] s1_beat;
  reg [5:0] s1_csum_hi;
  reg [5:0] s1_csum_lo;
  reg [5:0] s1_ip_hi;
  reg [5:0] s1_ip_lo;

  always @(posedge clk) begin
    if (core_rst)
      s1_valid <= 1'b0;
    else
      s1_valid <= sg_cmd_valid;
  end

  always @(posedge clk) begin
    if (sg_cmd_valid) begin
      s1_group <= sg_cmd_addr[1:0];
      s1_shift <= sg_cmd_shift;
      s1_hdr_lanes <= sg_cmd_hdr_lanes;
      s1_keep_lanes <= sg_cmd_keep_lanes;
      s1_last <= sg_cmd_last;
      s1_ctx <= sg_cmd_ctx;
      s1_beat <= sg_cmd_beat;
      s1_csum_hi <= {sg_cmd_csum_hi, sg_cmd_csum_hi_lane};
      s1_csum_lo <= {sg_cmd_csum_lo, sg_cmd_csum_lo_lane};
      s1_ip_hi <= {sg_cmd_ip_hi, sg_cmd_ip_hi_lane};
      s1_ip_lo <= {sg_cmd_ip_lo, sg_cmd_ip_lo_lane};
    end
  end

  assign up_hdr_ctx = s1_ctx;
  assign up_hdr_beat = s1_beat;

  // Stage 2: read data and header beat registered
  reg         s2_valid;
  reg [1:0]   s2_group;
  reg [4:0]   s2_shift;
  reg [31:0]  s2_hdr_mask;
  reg [31:0]  s2_keep;
  reg         s2_last;
  reg [1:0]   s2_ctx;
  reg [255:0] s2_hdr;
  reg [5:0]   s2_csum_hi;
  reg [5:0]   s2_csum_lo;
  reg [5:0]   s2_ip_hi;
  reg [5:0]   s2_ip_lo;

  always @(posedge clk) begin
    if (core_rst)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  always @(posedge clk) begin
    if (s1_valid) begin
      s2_group <= s1_group;
      s2_shift <= s1_shift;
      s2_last <= s1_last;
      s2_ctx <= s1_ctx;
      s2_csum_hi <= s1_csum_hi;
      s2_csum_lo <= s1_csum_lo;
      s2_ip_hi <= s1_ip_hi;
      s2_ip_lo <= s1_ip_lo;
      for (lane = 0; lane < 32; lane = lane + 1) begin
        s2_hdr_mask[lane] <= (lane < s1_hdr_lanes);
        s2_keep[lane] <= (lane < s1_keep_lanes);
      end
    end
  end

  // Capture only the header lanes, to keep the wide register quiet
  always @(posedge clk) begin
    if (s1_valid & (s1_hdr_lanes != 6'd0))
      s2_hdr <= sg_hdr_data;
  end

  assign up_merge_ctx = s2_ctx;
  assign up_busy = s1_valid | s2_valid;

  // Pick the current beat and the one before it
  wire [1:0]   prev_group = s2_group - 2'd1;
  wire [255:0] current  = bf_rd_data[256*s2_group +: 256];
  wire [255:0] previous = bf_rd_data[256*prev_group +: 256];

  // Shift the pair so that lane l takes byte shift + l
  wire [503:0] pair     = {current[247:0], previous};
  wire [375:0] shift_16 = s2_shift[4] ? pair[503:128] : pair[375:0];
  wire [311:0] shift_8  = s2_shift[3] ? shift_16[375:64] : shift_16[311:0];
  wire [279:0] shift_4  = s2_shift[2] ? shift_8[311:32] : shift_8[279:0];
  wire [263:0] shift_2  = s2_shift[1] ? shift_4[279:16] : shift_4[263:0];
  wire [255:0] shift_1  = s2_shift[0] ? shift_2[263:8] : shift_2[255:0];
  wire         aligned  = (s2_shift == 5'd0);
  wire [255:0] payload  = aligned ? current : shift_1;

  // Merge header, checksums and payload
  reg [255:0] merged;
  reg         patch;
  reg [7:0]   patch_byte;
  always @* begin
    for (i = 0; i < 32; i = i + 1) begin
      patch = 1'b0;
      patch_byte = 8'd0;
      if (s2_csum_hi[5] & (s2_csum_hi[4:0] == i[4:0])) begin
        patch = 1'b1;
        patch_byte = patch_byte | sg_csum[15:8];
      end
      if (s2_csum_lo[5] & (s2_csum_lo[4:0] == i[4:0])) begin
        patch = 1'b1;
        patch_byte = patch_byte | sg_csum[7:0];
      end
      if (s2_ip_hi[5] & (s2_ip_hi[4:0] == i[4:0])) begin
        patch = 1'b1;
        patch_byte = patch_byte | sg_ip_csum[15:8];
      end
      if (s2_ip_lo[5] & (s2_ip_lo[4:0] == i[4:0])) begin
        patch = 1'b1;
        patch_byte = patch_byte | sg_ip_csum[7:0];
      end
      if (~s2_keep[i])
        merged[8*i +: 8] = 8'd0;
      else if (patch)
        merged[8*i +: 8] = patch_byte;
      else if (s2_hdr_mask[i])
        merged[8*i +: 8] = s2_hdr[8*i +: 8];
      else
        merged[8*i +: 8] = payload[8*i +: 8];
    end
  end

  assign up_beat_valid = s2_valid;
  assign up_beat_data = merged;
  assign up_beat_keep = s2_keep;
  assign up_beat_last = s2_last;

endmodule
