// Ring error flag check

module ring_error_check (
    input wire         clk,
    input wire         rst_n,
    input wire         desc_valid,
    input wire [127:0] desc_data,
    input wire [255:0] s_axis_tdata,
    input wire [31:0]  s_axis_tkeep,
    input wire         s_axis_tlast,
    input wire         s_axis_tvalid,
    input wire         m_axis_tready,
    input wire         ring_clk,
    input wire         ring_rst_n,
    input wire         ring_in_valid,
    input wire [31:0]  ring_in_data,
    input wire         scan_mode,
    input wire         scan_en,
    input wire [7:0]   scan_in
);

    wire        rg_ack;
    wire        rg_err;
    wire        ring_rst;
    wire        response_start;
    wire        ring_out_valid;
    wire [31:0] ring_out_data;

    tso_top dut (
        .clk                           (clk),
        .rst_n                         (rst_n),
        .desc_valid                    (desc_valid),
        .desc_data                     (desc_data),
        .s_axis_tdata                  (s_axis_tdata),
        .s_axis_tkeep                  (s_axis_tkeep),
        .s_axis_tlast                  (s_axis_tlast),
        .s_axis_tvalid                 (s_axis_tvalid),
        .m_axis_tready                 (m_axis_tready),
        .ring_clk                      (ring_clk),
        .ring_rst_n                    (ring_rst_n),
        .ring_in_valid                 (ring_in_valid),
        .ring_in_data                  (ring_in_data),
        .ring_out_valid                (ring_out_valid),
        .ring_out_data                 (ring_out_data),
        .scan_mode                     (scan_mode),
        .scan_en                       (scan_en),
        .scan_in                       (scan_in),
        .rg_ack                        (rg_ack),
        .rg_err                        (rg_err),
        .ring_rst                      (ring_rst),
        .\u_ring_node.response_start   (response_start)
    );

    // Hold the test inputs low
    always @* begin
        assume (!scan_mode);
        assume (!scan_en);
    end

    // Sample the clocks and resets at every step
    reg       started = 1'b0;
    reg       clk_q = 1'b0;
    reg       ring_clk_q = 1'b0;
    reg       rst_n_q = 1'b0;
    reg       ring_rst_n_q = 1'b0;
    reg [3:0] clk_edges = 4'd0;
    reg       ring_edge_seen = 1'b0;
    reg [3:0] ring_low_edges = 4'd0;
    reg [4:0] core_low_edges = 5'd0;
    reg       ring_released = 1'b0;
    reg       core_released = 1'b0;

    wire clk_rise = clk & ~clk_q;
    wire ring_rise = ring_clk & ~ring_clk_q;
    wire ring_release = ring_rst_n & ~ring_rst_n_q;
    wire core_release = rst_n & ~rst_n_q;

    always @($global_clock) begin
        started <= 1'b1;
        clk_q <= clk;
        ring_clk_q <= ring_clk;
        rst_n_q <= rst_n;
        ring_rst_n_q <= ring_rst_n;
        if (ring_rise) begin
            ring_edge_seen <= 1'b1;
            clk_edges <= 4'd0;
        end else if (clk_rise && clk_edges != 4'd15) begin
            clk_edges <= clk_edges + 4'd1;
        end
        if (ring_rst_n)
            ring_low_edges <= 4'd0;
        else if (ring_rise && ring_low_edges != 4'd15)
            ring_low_edges <= ring_low_edges + 4'd1;
        if (rst_n)
            core_low_edges <= 5'd0;
        else if (clk_rise && core_low_edges != 5'd31)
            core_low_edges <= core_low_edges + 5'd1;
        if (ring_release)
            ring_released <= 1'b1;
        if (core_release)
            core_released <= 1'b1;
    end

    // Start with both resets asserted
    always @*
        if (!started) begin
            assume (!rst_n);
            assume (!ring_rst_n);
        end

    // Run clk at 4 or 5 rising edges per ring_clk period, as 0.909 ns against 4 ns gives
    wire [3:0] period_edges = clk_edges + {3'd0, clk_rise};
    always @*
        if (ring_rise && ring_edge_seen)
            assume (period_edges >= 4'd4 && period_edges <= 4'd5);

    // Hold each reset for its minimum length
    always @* begin
        if (ring_release)
            assume (ring_low_edges >= 4'd4);
        if (core_release)
            assume (core_low_edges >= 5'd8);
    end

    // Model the error flag of the last access
    reg  rg_ack_q = 1'b0;
    reg  access_err = 1'b0;
    wire access_now = rg_ack & ~rg_ack_q;
    wire access_err_now = access_now ? rg_err : access_err;

    always @($global_clock) begin
        rg_ack_q <= rg_ack;
        access_err <= access_err_now;
    end

    // Keep the values that the node sees just before each ring_clk edge
    reg load_q = 1'b0;
    reg err_q = 1'b0;
    reg access_err_q = 1'b0;

    always @($global_clock) begin
        load_q <= ~ring_rst & response_start;
        err_q <= rg_err;
        access_err_q <= access_err_now;
    end

    // Compare the error flag of each response word 0 once the first resets are over
    wire judged = ring_released & core_released & ring_rise & load_q;

    always @*
        if (judged)
            assert (err_q == access_err_q);

endmodule
