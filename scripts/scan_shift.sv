`timescale 1ns/10ps

module scan_shift;

    localparam PATTERN_BITS = 128;
    localparam HALF_PERIOD = 5.0;

    reg test_clk = 1'b1;
    reg [7:0] scan_in = 8'd0;
    wire [7:0] scan_out;

    reg [PATTERN_BITS-1:0] patterns [0:7];
    string pattern_file;
    integer cycles;
    integer cycle;
    integer chain;

    // The tester drives one clock on both clock ports and holds the resets high. Functional inputs are left open,
    // so that no chain can depend on them.
    refx dut (
        .core_clk   (test_clk),
        .fab_clk    (test_clk),
        .core_rst_n (1'b1),
        .fab_rst_n  (1'b1),
        .scan_en    (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    always #(HALF_PERIOD) test_clk = ~test_clk;

    // scan_out is sampled and scan_in changed on the falling edge, half a period from either rising edge
    initial begin
        if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
            $fatal(1, "scan_shift: +patterns= and +cycles= are needed");
        end
        $readmemb(pattern_file, patterns);
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(negedge test_clk);
            $display("shift %0d %b", cycle, scan_out);
            for (chain = 0; chain < 8; chain = chain + 1) begin
                scan_in[chain] = cycle < PATTERN_BITS ? patterns[chain][PATTERN_BITS-1-cycle] : 1'b0;
            end
        end
        $display("scan_shift: end of shift after %0d cycles", cycles);
        $finish;
    end

endmodule
