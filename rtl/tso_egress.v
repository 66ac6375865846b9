// MAC stream output
module tso_egress (
  input  wire         clk,
  input  wire         core_rst,
  input  wire         scan_en,
  input  wire         up_beat_valid,
  input  wire [255:0] up_beat_data,
  input  wire [31:0]  up_beat_keep,
  input  wire         up_beat_last,
  output reg  [255:0] m_axis_tdata,
  output reg  [31:0]  m_axis_tkeep,
  output reg          m_axis_tlast,
  output reg          m_axis_tvalid,
  input  wire         m_axis_tready,
  output wire         eg_beat_sent,
  output wire         eg_empty
);

  // The segmenter holds one credit per place here: the output register and four skid entries.
  localparam DEPTH = 4;
  localparam WIDTH = 289;

  wire [WIDTH-1:0] skid [0:DEPTH-1];
  reg [1:0]       skid_head;
  reg [1:0]       skid_tail;
  reg [2:0]       skid_count;

  wire [287:0]     beat_in   = {up_beat_keep, up_beat_data};
  wire [WIDTH-1:0] skid_out  = skid[skid_head];
  wire             skid_empty = (skid_count == 3'd0);

  assign eg_beat_sent = m_axis_tvalid & m_axis_tready;
  assign eg_empty = ~m_axis_tvalid & skid_empty;

  // Decide where the beats go
  wire out_free  = ~m_axis_tvalid | m_axis_tready;
  wire load_skid = out_free & ~skid_empty;
  wire load_in   = out_free & skid_empty & up_beat_valid;
  wire push      = up_beat_valid & ~load_in;

  // Load the output register
  always @(posedge clk) begin
    if (core_rst) begin
      m_axis_tvalid <= 1'b0;
    end else if (out_free) begin
      m_axis_tvalid <= load_skid | load_in;
    end
  end

  always @(posedge clk) begin
    if (load_skid)
      m_axis_tdata <= skid_out[255:0];
    else if (load_in)
      m_axis_tdata <= up_beat_data;
  end

  // Reset keep and last so that no control output is unknown after reset
  always @(posedge clk) begin
    if (core_rst) begin
      m_axis_tkeep <= 32'd0;
      m_axis_tlast <= 1'b0;
    end else if (load_skid) begin
      m_axis_tkeep <= skid_out[287:256];
      m_axis_tlast <= skid_out[288];
    end else if (load_in) begin
      m_axis_tkeep <= up_beat_keep;
      m_axis_tlast <= up_beat_last;
    end
  end

  // Move the skid pointers
  always @(posedge clk) begin
    if (core_rst) begin
      skid_head <= 2'd0;
      skid_tail <= 2'd0;
      skid_count <= 3'd0;
    end else begin
      if (load_skid)
        skid_head <= skid_head + 2'd1;
      if (push)
        skid_tail <= skid_tail + 2'd1;
      skid_count <= skid_count + {2'b00, push} - {2'b00, load_skid};
    end
  end

  // Store skid entries, data and keep gated per 32 bits
  genvar g, s;
  generate
    for (g = 0; g < DEPTH; g = g + 1) begin : entry
      wire take = push & (skid_tail == g);
      reg [WIDTH-1:0] entry_q;
      assign skid[g] = entry_q;
      always @(posedge clk) begin
        if (take)
          entry_q[288] <= up_beat_last;
      end
      for (s = 0; s < 9; s = s + 1) begin : slice
        wire gclk;
        tso_clock_gate u_gate (
          .clk     (clk),
          .enable  (take | core_rst),
          .scan_en (scan_en),
          .gclk    (gclk)
        );
        always @(posedge gclk)
          entry[g].entry_q[32*s +: 32] <= beat_in[32*s +: 32];
      end
    end
  endgenerate

endmodule
