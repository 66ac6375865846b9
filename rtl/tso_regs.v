// Control, status and counter registers

module tso_regs (
    input  wire        clk,
    input  wire        core_rst,
    input  wire        ring_rst_core,
    input  wire        scan_en,

    input  wire        rn_req,
    input  wire [11:0] rn_addr,
    input  wire        rn_write,
    input  wire [31:0] rn_wdata,
    output reg         rg_ack,
    output reg         rg_err,
    output reg  [31:0] rg_rdata,

    output reg         cfg_enable,

    input  wire        ev_frame_in,
    input  wire        ev_desc_drop,
    input  wire [3:0]  ev_desc_reason,
    input  wire        ev_parse_drop,
    input  wire [3:0]  ev_parse_reason,
    input  wire        ev_seg_out,
    input  wire        ev_frame_out,
    input  wire        ev_len_err,

    input  wire [6:0]  st_slots,
    input  wire [10:0] st_buf_beats,
    input  wire        st_in_idle,
    input  wire        st_out_idle
);

    localparam [31:0] ID_VALUE = 32'h54534F01;

    reg  [31:0] scratch;
    reg  [31:0] frames_in;
    reg  [31:0] frames_out;
    reg  [31:0] segments_out;
    reg  [31:0] drops;
    reg  [31:0] length_errors;
    reg  [3:0]  drop_reason;
    reg  [31:0] read_value;
    wire        req_sync;

    // Bring the request into the core domain
    tso_sync #(
        .WIDTH (1)
    ) u_req_sync (
        .clk (clk),
        .d   (rn_req),
        .q   (req_sync)
    );

    // Start one access per request edge
    wire access = req_sync & ~rg_ack & ~ring_rst_core;

    // Decode the word address
    wire [3:0] index = rn_addr[5:2];
    wire       word_aligned = (rn_addr[11:6] == 6'd0) & (rn_addr[1:0] == 2'd0);
    wire       address_valid = word_aligned & (index <= 4'd9);
    wire       select_control = word_aligned & (index == 4'd1);
    wire       select_scratch = word_aligned & (index == 4'd3);

    // Form the write strobes
    wire write_access = access & rn_write;
    wire write_control = write_access & select_control;
    wire write_scratch = write_access & select_scratch;
    wire clear = write_control & rn_wdata[1];

    // Select the read data
    always @(*) begin
        case (index)
            4'd0: read_value = ID_VALUE;
            4'd1: read_value = {31'd0, cfg_enable};
            4'd2: read_value = {5'd0, st_buf_beats, 1'b0, st_slots, 7'd0, st_in_idle & st_out_idle};
            4'd3: read_value = scratch;
            4'd4: read_value = frames_in;
            4'd5: read_value = frames_out;
            4'd6: read_value = segments_out;
            4'd7: read_value = drops;
            4'd8: read_value = length_errors;
            4'd9: read_value = {28'd0, drop_reason};
            default: read_value = 32'd0;
        endcase
    end

    // Answer the ring side, with an error while the core is in reset
    // The ring reset clears only the acknowledge. The error flag and the read data keep the last access's
    // values, because the ring side still sends them for a few ring_clk edges after this side is in reset.
    always @(posedge clk) begin
        if (ring_rst_core) begin
            rg_ack <= 1'b0;
        end else if (access) begin
            rg_ack <= 1'b1;
            rg_err <= core_rst | ~address_valid;
        end else if (~req_sync) begin
            rg_ack <= 1'b0;
        end
    end

    // Hold the read data for the ring side
    wire read_data_enable = access;
    wire read_data_clk;

    tso_clock_gate u_read_data_gate (
        .clk     (clk),
        .enable  (read_data_enable),
        .scan_en (scan_en),
        .gclk    (read_data_clk)
    );

    always @(posedge read_data_clk) begin
        if (core_rst | rn_write | ~address_valid) begin
            rg_rdata <= 32'd0;
        end else begin
            rg_rdata <= read_value;
        end
    end

    // Update CONTROL
    always @(posedge clk) begin
        if (core_rst) begin
            cfg_enable <= 1'b1;
        end else if (write_control) begin
            cfg_enable <= rn_wdata[0];
        end
    end

    // Update SCRATCH
    wire scratch_enable = write_scratch | core_rst;
    wire scratch_clk;

    tso_clock_gate u_scratch_gate (
        .clk     (clk),
        .enable  (scratch_enable),
        .scan_en (scan_en),
        .gclk    (scratch_clk)
    );

    always @(posedge scratch_clk) begin
        if (core_rst) begin
            scratch <= 32'd0;
        end else begin
            scratch <= rn_wdata;
        end
    end

    // Count accepted descriptors
    wire frames_in_enable = ev_frame_in | clear | core_rst;
    wire frames_in_clk;

    tso_clock_gate u_frames_in_gate (
        .clk     (clk),
        .enable  (frames_in_enable),
        .scan_en (scan_en),
        .gclk    (frames_in_clk)
    );

    always @(posedge frames_in_clk) begin
        if (core_rst | clear) begin
            frames_in <= 32'd0;
        end else begin
            frames_in <= frames_in + 32'd1;
        end
    end

    // Count completed frames
    wire frames_out_enable = ev_frame_out | clear | core_rst;
    wire frames_out_clk;

    tso_clock_gate u_frames_out_gate (
        .clk     (clk),
        .enable  (frames_out_enable),
        .scan_en (scan_en),
        .gclk    (frames_out_clk)
    );

    always @(posedge frames_out_clk) begin
        if (core_rst | clear) begin
            frames_out <= 32'd0;
        end else begin
            frames_out <= frames_out + 32'd1;
        end
    end

    // Count output segments
    wire segments_out_enable = ev_seg_out | clear | core_rst;
    wire segments_out_clk;

    tso_clock_gate u_segments_out_gate (
        .clk     (clk),
        .enable  (segments_out_enable),
        .scan_en (scan_en),
        .gclk    (segments_out_clk)
    );

    always @(posedge segments_out_clk) begin
        if (core_rst | clear) begin
            segments_out <= 32'd0;
        end else begin
            segments_out <= segments_out + 32'd1;
        end
    end

    // Count drops, two when a descriptor and a parse drop meet
    wire [1:0] drop_increment = {ev_desc_drop & ev_parse_drop, ev_desc_drop ^ ev_parse_drop};
    wire       drops_enable = ev_desc_drop | ev_parse_drop | clear | core_rst;
    wire       drops_clk;

    tso_clock_gate u_drops_gate (
        .clk     (clk),
        .enable  (drops_enable),
        .scan_en (scan_en),
        .gclk    (drops_clk)
    );

    always @(posedge drops_clk) begin
        if (core_rst | clear) begin
            drops <= 32'd0;
        end else begin
            drops <= drops + {30'd0, drop_increment};
        end
    end

    // Count length errors
    wire length_errors_enable = ev_len_err | clear | core_rst;
    wire length_errors_clk;

    tso_clock_gate u_length_errors_gate (
        .clk     (clk),
        .enable  (length_errors_enable),
        .scan_en (scan_en),
        .gclk    (length_errors_clk)
    );

    always @(posedge length_errors_clk) begin
        if (core_rst | clear) begin
            length_errors <= 32'd0;
        end else begin
            length_errors <= length_errors + 32'd1;
        end
    end

    // Keep the last drop reason
    // A descriptor drop belongs to a later frame than a parse drop in the same cycle, so it wins.
    always @(posedge clk) begin
        if (core_rst) begin
            drop_reason <= 4'd0;
        end else if (ev_desc_drop) begin
            drop_reason <= ev_desc_reason;
        end else if (ev_parse_drop) begin
            drop_reason <= ev_parse_reason;
        end
    end

endmodule
