module reset_sync (
    input  wire clk,
    input  wire raw_rst_n,
    output wire rst
);

    // flops have synchronous resets only, so both edges of the raw
    // reset are taken through the chain
    reg first_n;
    reg second_n;
    reg third_n;

    always @(posedge clk) begin
        first_n  <= raw_rst_n;
        second_n <= first_n;
        third_n  <= second_n;
    end

    assign rst = ~third_n;

endmodule
