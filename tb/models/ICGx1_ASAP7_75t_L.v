module ICGx1_ASAP7_75t_L (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);

    reg open;

    always_latch begin
        if (!CLK) begin
            open = ENA | SE;
        end
    end

    assign GCLK = CLK & open;

endmodule
