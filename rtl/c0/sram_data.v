module sram_data (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         ce,
    input  wire         we,
    input  wire [7:0]   addr,
    input  wire [255:0] wdata,
    output wire [255:0] rdata
);

    // Each macro has its own gate, because the macro charges its clock pin
    // on every edge even with ce_in low. Read data holds while ce is low.
    wire low_clk;
    wire high_clk;

    // low half of the line
    clock_gate u_low_gate (
        .clk         (clk),
        .enable      (ce),
        .test_enable (scan_en),
        .gated_clk   (low_clk)
    );

    fakeram_256x128 u_low (
        .clk     (low_clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata[127:0]),
        .rd_out  (rdata[127:0])
    );

    // high half of the line
    clock_gate u_high_gate (
        .clk         (clk),
        .enable      (ce),
        .test_enable (scan_en),
        .gated_clk   (high_clk)
    );

    fakeram_256x128 u_high (
        .clk     (high_clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata[255:128]),
        .rd_out  (rdata[255:128])
    );

endmodule
