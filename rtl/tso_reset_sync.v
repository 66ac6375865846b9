// Reset synchronizer

module tso_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire scan_mode,
    output wire rst,
    output wire rst_any
);

    reg stage1;
    reg stage2;
    reg held;

    // Synchronize the reset pin
    always @(posedge clk) begin
        stage1 <= ~rst_n_in;
        stage2 <= stage1;
    end

    // The logic resets one cycle after the synchronizer output, so that rst_any can drop the ready outputs a cycle ahead while stage1 still feeds only stage2.
    always @(posedge clk) begin
        held <= stage2;
    end

    // Bypass the synchronizer in test so the reset pin is controllable
    assign rst = scan_mode ? ~rst_n_in : held;
    assign rst_any = scan_mode ? ~rst_n_in : (stage2 | held);

endmodule
