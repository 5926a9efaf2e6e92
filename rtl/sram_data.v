module sram_data (
    input  wire         clk,
    input  wire         ce,
    input  wire         we,
    input  wire [7:0]   addr,
    input  wire [255:0] wdata,
    output wire [255:0] rdata
);

    // low half of the line
    fakeram_256x128 u_low (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata[127:0]),
        .rd_out  (rdata[127:0])
    );

    // high half of the line
    fakeram_256x128 u_high (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata[255:128]),
        .rd_out  (rdata[255:128])
    );

endmodule
