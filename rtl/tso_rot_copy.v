// Parser's copy of the packer's rotated beat registers
// The packer sits by the ingress pins and the parser by the segmenter, about 200 um apart. The
// parser's header decode read the packer's registers across that distance, which took about
// 200 ps of every such path after placement. The copy loads the same values in the same cycles
// (the packer's next values under the same load and reset), so the placer can put it by the
// parser and move the long wires to the copy's inputs, behind the short rotator.
// In place of the beat's end and last flag, it holds the parser's byte count and end flag as they
// stand once the beat is taken, and it holds the write enables of the header bytes that the
// network decision reads, so that the parser's same-cycle decisions start at a register.
module tso_rot_copy (
  input  wire         clk,
  input  wire         core_rst,
  input  wire         fs_valid,
  input  wire         rot_load,
  input  wire [255:0] rot_data_next,
  input  wire [31:0]  rot_mask_next,
  input  wire [7:0]   rot_off_next,
  input  wire [7:0]   rot_end_next,
  input  wire         rot_last_next,
  output reg          rot_valid,
  output reg  [255:0] rot_data,
  output reg  [31:0]  rot_mask,
  output reg  [7:0]   rot_off,
  output reg  [7:0]   rot_have,
  output reg          rot_ended,
  output reg  [31:12] rot_hdr0_we
);

  always @(posedge clk) begin
    if (core_rst)
      rot_valid <= 1'b0;
    else
      rot_valid <= rot_load;
  end

  // Bytes of the frame received, and whether its last beat has come, counting the beat in the
  // register: a beat's end and last flag, else the count and flag kept, both cleared at a frame start
  always @(posedge clk) begin
    if (core_rst) begin
      rot_have <= 8'd0;
      rot_ended <= 1'b0;
    end else begin
      if (rot_load)
        rot_have <= rot_end_next;
      else if (fs_valid)
        rot_have <= 8'd0;
      rot_ended <= (rot_ended & ~fs_valid) | (rot_load & rot_last_next);
    end
  end

  // Header bytes 12 to 31, which the network decision reads, and which the beat in the register
  // writes: lanes at or above its first dense lane, when that lane starts the header's first beat
  integer lane;
  always @(posedge clk) begin
    for (lane = 12; lane < 32; lane = lane + 1) begin
      if (core_rst)
        rot_hdr0_we[lane] <= 1'b0;
      else
        rot_hdr0_we[lane] <= rot_load & (rot_off_next[7:5] == 3'd0) & rot_mask_next[lane] & (lane[4:0] >= rot_off_next[4:0]);
    end
  end

  always @(posedge clk) begin
    if (rot_load) begin
      rot_data <= rot_data_next;
      rot_mask <= rot_mask_next;
      rot_off <= rot_off_next;
    end
  end

endmodule
