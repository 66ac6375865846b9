// Parser's copy of the packer's rotated beat registers
// The packer sits by the ingress pins and the parser by the segmenter, about 200 um apart. The
// parser's header decode read the packer's registers across that distance, which took about
// 200 ps of every such path after placement. The copy loads the same values in the same cycles
// (the packer's next values under the same load and reset), so the placer can put it by the
// parser and move the long wires to the copy's inputs, behind the short rotator.
module tso_rot_copy (
  input  wire         clk,
  input  wire         core_rst,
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
  output reg  [7:0]   rot_end,
  output reg          rot_last
);

  always @(posedge clk) begin
    if (core_rst)
      rot_valid <= 1'b0;
    else
      rot_valid <= rot_load;
  end

  always @(posedge clk) begin
    if (rot_load) begin
      rot_data <= rot_data_next;
      rot_mask <= rot_mask_next;
      rot_off <= rot_off_next;
      rot_end <= rot_end_next;
      rot_last <= rot_last_next;
    end
  end

endmodule
