module sram_tag (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        ce,
    input  wire        we,
    input  wire [6:0]  addr,
    input  wire [63:0] wdata,
    output wire [63:0] rdata
);

    wire tag_clk;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (ce),
        .test_enable (scan_en),
        .gated_clk   (tag_clk)
    );

    fakeram7_128x64 u_tag (
        .clk     (tag_clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
