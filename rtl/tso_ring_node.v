// Register ring node

module tso_ring_node (
    input  wire        ring_clk,
    input  wire        ring_rst,
    input  wire        ring_rst_any,

    input  wire        ring_in_valid,
    input  wire [31:0] ring_in_data,
    output reg         ring_out_valid,
    output reg  [31:0] ring_out_data,

    output reg         rn_req,
    output reg  [11:0] rn_addr,
    output reg         rn_write,
    output reg  [31:0] rn_wdata,
    input  wire        rg_ack,
    input  wire        rg_err,
    input  wire [31:0] rg_rdata
);

    reg        in_second;
    reg        take_second;
    reg        forward_second;
    reg        held_valid;
    reg        response_second;
    wire       ack_sync;

    // Bring the acknowledge into the ring domain
    tso_sync #(
        .WIDTH (1)
    ) u_ack_sync (
        .clk (ring_clk),
        .d   (rg_ack),
        .q   (ack_sync)
    );

    // Decode the first word of a message
    wire       in_first = ring_in_valid & ~in_second;
    wire       in_response = ring_in_data[31];
    wire [4:0] in_hop = ring_in_data[28:24];
    wire       in_take = in_first & ~in_response & (in_hop == 5'd0);
    wire       in_forward = in_first & ~in_take;
    wire       take_first;

    // Count the hop down on requests only
    wire [4:0]  forward_hop = in_response ? in_hop : (in_hop - 5'd1);
    wire [31:0] forward_first = {ring_in_data[31:29], forward_hop, ring_in_data[23:0]};

    // Claim the output for a response only when no message is passing through
    // Start no response once the ring reset reaches the second synchronizer stage. A response started
    // before then still sends its second word before ring_rst clears the output.
    wire forward_busy = in_forward | (forward_second & ring_in_valid);
    wire response_start = held_valid & rn_req & ack_sync & ~response_second & ~forward_busy & ~ring_rst_any;
    wire [31:0] response_first = {1'b1, rn_write, rg_err, 5'd0, 12'd0, rn_addr};

    // Hold at most one request, taking the next one as the current response starts
    assign take_first = in_take & (~held_valid | response_start);

    // Track the word position and the fate of the second word
    always @(posedge ring_clk) begin
        if (ring_rst) begin
            in_second <= 1'b0;
            take_second <= 1'b0;
            forward_second <= 1'b0;
        end else begin
            in_second <= in_first;
            take_second <= take_first;
            forward_second <= in_forward & ~response_second;
        end
    end

    // Capture a request for this node
    always @(posedge ring_clk) begin
        if (take_first) begin
            rn_addr <= ring_in_data[11:0];
            rn_write <= ring_in_data[30];
        end
        if (take_second & ring_in_valid) begin
            rn_wdata <= ring_in_data;
        end
    end

    // Run the request side of the handshake
    always @(posedge ring_clk) begin
        if (ring_rst) begin
            held_valid <= 1'b0;
            rn_req <= 1'b0;
            response_second <= 1'b0;
        end else begin
            if (take_second & ring_in_valid) begin
                held_valid <= 1'b1;
            end else if (response_start) begin
                held_valid <= 1'b0;
            end
            if (held_valid & ~rn_req & ~ack_sync) begin
                rn_req <= 1'b1;
            end else if (response_start) begin
                rn_req <= 1'b0;
            end
            response_second <= response_start;
        end
    end

    // Drive the ring output
    always @(posedge ring_clk) begin
        if (ring_rst) begin
            ring_out_valid <= 1'b0;
            ring_out_data <= 32'd0;
        end else if (response_second) begin
            ring_out_valid <= 1'b1;
            ring_out_data <= rg_rdata;
        end else if (forward_second & ring_in_valid) begin
            ring_out_valid <= 1'b1;
            ring_out_data <= ring_in_data;
        end else if (in_forward) begin
            ring_out_valid <= 1'b1;
            ring_out_data <= forward_first;
        end else if (response_start) begin
            ring_out_valid <= 1'b1;
            ring_out_data <= response_first;
        end else begin
            ring_out_valid <= 1'b0;
            ring_out_data <= 32'd0;
        end
    end

endmodule
