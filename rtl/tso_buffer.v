// Payload buffer
module tso_buffer (
  input  wire          clk,
  input  wire          core_rst,
  input  wire          scan_en,
  input  wire [1:0]    pk_wr_valid,
  input  wire [9:0]    pk_wr_addr0,
  input  wire [9:0]    pk_wr_addr1,
  input  wire [255:0]  pk_wr_data0,
  input  wire [255:0]  pk_wr_data1,
  input  wire [1:0]    pk_wr_commit,
  output reg           bf_wq_ok,
  input  wire          sg_cmd_valid,
  input  wire          sg_cmd_read,
  input  wire [9:0]    sg_cmd_addr,
  input  wire          sg_commit_take,
  output wire          bf_commit_ready,
  output wire [1023:0] bf_rd_data
);

  localparam DEPTH = 8;

  // Queue storage
  reg  [9:0]   queue_addr   [0:DEPTH-1];
  wire [255:0] queue_data   [0:DEPTH-1];
  reg          queue_commit [0:DEPTH-1];
  reg  [2:0]   head;
  reg  [DEPTH-1:0] head_mark;
  reg  [3:0]   count;
  reg  [6:0]   tokens;

  reg  [2:0] tail;
  wire [2:0] tail_next = tail + 3'd1;

  // Select the two oldest stored entries. Even and odd entries form two banks, so the
  // oldest two always come from different banks and each bank needs only a 4:1 select.
  wire [1:0]   even_index = head[2:1] + {1'b0, head[0]};
  wire [1:0]   odd_index  = head[2:1];
  /* verilator lint_off UNUSEDSIGNAL */
  wire [9:0]   even_addr   = queue_addr[{even_index, 1'b0}];
  wire [9:0]   odd_addr    = queue_addr[{odd_index, 1'b1}];
  /* verilator lint_on UNUSEDSIGNAL */
  wire [255:0] even_data   = queue_data[{even_index, 1'b0}];
  wire [255:0] odd_data    = queue_data[{odd_index, 1'b1}];
  wire [7:0]   stored0_row    = head[0] ? odd_addr[9:2] : even_addr[9:2];
  wire [255:0] stored0_data   = head[0] ? odd_data : even_data;
  wire [7:0]   stored1_row    = head[0] ? even_addr[9:2] : odd_addr[9:2];
  wire [255:0] stored1_data   = head[0] ? even_data : odd_data;

  // Select group and commit flag of the oldest two through a one-hot copy of the head,
  // which keeps the commit path off the heavily loaded data selects.
  reg  [2:0] meta0;
  reg  [2:0] meta1;
  integer e;
  always @* begin
    meta0 = 3'd0;
    meta1 = 3'd0;
    for (e = 0; e < DEPTH; e = e + 1) begin
      meta0 = meta0 | ({3{head_mark[e]}} & {queue_addr[e][1:0], queue_commit[e]});
      meta1 = meta1 | ({3{head_mark[(e + DEPTH - 1) % DEPTH]}} & {queue_addr[e][1:0], queue_commit[e]});
    end
  end

  // Form the two write candidates, oldest first
  wire queue_empty = (count == 4'd0);
  wire queue_one   = (count == 4'd1);
  wire in0_valid   = pk_wr_valid[0];
  wire in1_valid   = pk_wr_valid[1] & pk_wr_valid[0];

  wire         cand0_valid  = ~queue_empty | in0_valid;
  wire [1:0]   cand0_group  = queue_empty ? pk_wr_addr0[1:0] : meta0[2:1];
  wire         cand0_commit = queue_empty ? pk_wr_commit[0] : meta0[0];
  wire [7:0]   cand0_row    = queue_empty ? pk_wr_addr0[9:2] : stored0_row;
  wire [255:0] cand0_data   = queue_empty ? pk_wr_data0 : stored0_data;

  wire         cand1_valid  = queue_empty ? in1_valid : (queue_one ? in0_valid : 1'b1);
  wire [1:0]   cand1_group  = queue_empty ? pk_wr_addr1[1:0] : (queue_one ? pk_wr_addr0[1:0] : meta1[2:1]);
  wire         cand1_commit = queue_empty ? pk_wr_commit[1] : (queue_one ? pk_wr_commit[0] : meta1[0]);
  wire [7:0]   cand1_row    = queue_empty ? pk_wr_addr1[9:2] : (queue_one ? pk_wr_addr0[9:2] : stored1_row);
  wire [255:0] cand1_data   = queue_empty ? pk_wr_data1 : (queue_one ? pk_wr_data0 : stored1_data);

  // Arbitrate the groups, reads first
  wire       read_active = sg_cmd_valid & sg_cmd_read;
  wire [1:0] read_group  = sg_cmd_addr[1:0];
  wire write0 = cand0_valid & ~(read_active & (cand0_group == read_group));
  wire write1 = write0 & cand1_valid & (cand1_group != cand0_group) & ~(read_active & (cand1_group == read_group));

  wire commit0 = write0 & cand0_commit;
  wire commit1 = write1 & cand1_commit;
  assign bf_commit_ready = (tokens != 7'd0) | commit0 | commit1;

  // Update pointers, count and tokens, with the late arbitration results as final selects
  wire [1:0] pushes     = {1'b0, in0_valid} + {1'b0, in1_valid};
  wire [3:0] count_in   = count + {2'b00, pushes};
  wire [3:0] count_next = write1 ? count_in - 4'd2 : (write0 ? count_in - 4'd1 : count_in);
  wire [6:0] tokens_up  = tokens + {6'd0, commit0} + {6'd0, commit1};
  always @(posedge clk) begin
    if (core_rst) begin
      head <= 3'd0;
      tail <= 3'd0;
      head_mark <= {{(DEPTH-1){1'b0}}, 1'b1};
      count <= 4'd0;
      tokens <= 7'd0;
      bf_wq_ok <= 1'b0;
    end else begin
      if (write1) begin
        head <= head + 3'd2;
        head_mark <= {head_mark[DEPTH-3:0], head_mark[DEPTH-1:DEPTH-2]};
      end else if (write0) begin
        head <= head + 3'd1;
        head_mark <= {head_mark[DEPTH-2:0], head_mark[DEPTH-1]};
      end
      tail <= tail + {1'b0, pushes};
      count <= count_next;
      tokens <= sg_commit_take ? tokens_up - 7'd1 : tokens_up;
      bf_wq_ok <= (count_next <= 4'd4);
    end
  end

  // Store incoming requests at the tail. Request 0 goes to the bank of the tail and
  // request 1 to the other bank, so each bank shares one input select.
  wire [255:0] even_in_data   = tail[0] ? pk_wr_data1 : pk_wr_data0;
  wire [9:0]   even_in_addr   = tail[0] ? pk_wr_addr1 : pk_wr_addr0;
  wire         even_in_commit = tail[0] ? pk_wr_commit[1] : pk_wr_commit[0];
  wire [255:0] odd_in_data    = tail[0] ? pk_wr_data0 : pk_wr_data1;
  wire [9:0]   odd_in_addr    = tail[0] ? pk_wr_addr0 : pk_wr_addr1;
  wire         odd_in_commit  = tail[0] ? pk_wr_commit[0] : pk_wr_commit[1];

  genvar g, s;
  generate
    for (g = 0; g < DEPTH; g = g + 1) begin : entry
      wire take = (in0_valid & (tail == g)) | (in1_valid & (tail_next == g));
      wire [255:0] data_in = (g % 2 == 0) ? even_in_data : odd_in_data;
      reg  [255:0] data_q;
      assign queue_data[g] = data_q;
      always @(posedge clk) begin
        if (take) begin
          queue_addr[g] <= (g % 2 == 0) ? even_in_addr : odd_in_addr;
          queue_commit[g] <= (g % 2 == 0) ? even_in_commit : odd_in_commit;
        end
      end
      for (s = 0; s < 8; s = s + 1) begin : slice
        wire gclk;
        tso_clock_gate u_gate (
          .clk     (clk),
          .enable  (take | core_rst),
          .scan_en (scan_en),
          .gclk    (gclk)
        );
        always @(posedge gclk)
          entry[g].data_q[32*s +: 32] <= data_in[32*s +: 32];
      end
    end
  endgenerate

  // Drive the bank groups
  reg       read_done;
  reg [1:0] read_done_group;
  always @(posedge clk) begin
    if (core_rst) begin
      read_done <= 1'b0;
      read_done_group <= 2'd0;
    end else begin
      read_done <= read_active;
      read_done_group <= read_group;
    end
  end

  generate
    for (g = 0; g < 4; g = g + 1) begin : group
      wire         write_this0 = write0 & (cand0_group == g);
      wire         write_this1 = write1 & (cand1_group == g);
      wire         read_this   = read_active & (read_group == g);
      wire         bank_ce     = read_this | write_this0 | write_this1;
      wire         bank_we     = ~read_this & (write_this0 | write_this1);
      wire [7:0]   bank_addr   = read_this ? sg_cmd_addr[9:2] : (write_this0 ? cand0_row : cand1_row);
      wire [255:0] bank_wdata  = write_this0 ? cand0_data : cand1_data;
      wire [255:0] bank_rdata;
      for (s = 0; s < 4; s = s + 1) begin : bank
        tso_sram_256x64 u_sram (
          .clk   (clk),
          .ce    (bank_ce),
          .we    (bank_we),
          .addr  (bank_addr),
          .wdata (bank_wdata[64*s +: 64]),
          .rdata (bank_rdata[64*s +: 64])
        );
      end

      // Register the read data of this group
      reg [255:0] read_q;
      for (s = 0; s < 8; s = s + 1) begin : slice
        wire gclk;
        tso_clock_gate u_gate (
          .clk     (clk),
          .enable  ((read_done & (read_done_group == g)) | core_rst),
          .scan_en (scan_en),
          .gclk    (gclk)
        );
        always @(posedge gclk)
          read_q[32*s +: 32] <= bank_rdata[32*s +: 32];
      end
      assign bf_rd_data[256*g +: 256] = read_q;
    end
  endgenerate

endmodule
