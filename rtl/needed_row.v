module needed_row (
    input  wire [10:0] y,
    input  wire [2:0]  height,
    input  wire [1:0]  plane,
    input  wire        carry,
    output wire [6:0]  row
);

    wire [8:0]  chroma;
    wire [2:0]  unused_fraction;

    assign {chroma, unused_fraction} = {1'b0, y} + {9'd0, height} + {11'd0, carry};

    wire [8:0]  luma   = {1'b0, chroma[8:1]};
    wire [8:0]  full   = (plane == 2'd0) ? luma : chroma;

    // rows past 127 can only be released by the complete bit
    assign row = (full[8:7] != 2'b00) ? 7'd127 : full[6:0];

endmodule
