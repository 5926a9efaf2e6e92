module cdc_fifo #(
    parameter WIDTH = 8,
    parameter DEPTH = 4
) (
    input  wire             wr_clk,
    input  wire             wr_rst,
    input  wire             wr_valid,
    output wire             wr_ready,
    input  wire [WIDTH-1:0] wr_data,

    input  wire             rd_clk,
    input  wire             rd_rst,
    output wire             rd_valid,
    input  wire             rd_ready,
    output wire [WIDTH-1:0] rd_data,

    input  wire             scan_en
);

    // wr_rst and rd_rst must each be the OR of the own domain reset and a
    // synchronized copy of the other domain reset. Both resets last at least
    // 16 cycles of either clock, so both sides sit at pointer zero together
    // for longer than the two synchronizer stages, and every synchronizer
    // holds zero before either side leaves reset. Neither side can then see
    // a stale pointer of the other after the reset.

    function integer address_bits;
        input integer depth;
        integer value;
        begin
            address_bits = 0;
            value = 1;
            while (value < depth) begin
                address_bits = address_bits + 1;
                value = value * 2;
            end
        end
    endfunction

    localparam ADDR = address_bits(DEPTH);

    reg  [ADDR:0] wr_bin;
    reg  [ADDR:0] wr_gray;
    reg  [ADDR:0] rd_bin;
    reg  [ADDR:0] rd_gray;
    wire [ADDR:0] rd_gray_at_wr;
    wire [ADDR:0] wr_gray_at_rd;

    wire          wr_full;
    wire          push;
    wire [ADDR:0] wr_bin_next;
    wire          rd_empty;
    wire          pop;
    wire [ADDR:0] rd_bin_next;

    // pointer crossings
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index <= ADDR; bit_index = bit_index + 1) begin : g_sync
            sync_bit u_rd_to_wr (
                .clk (wr_clk),
                .d   (rd_gray[bit_index]),
                .q   (rd_gray_at_wr[bit_index])
            );

            sync_bit u_wr_to_rd (
                .clk (rd_clk),
                .d   (wr_gray[bit_index]),
                .q   (wr_gray_at_rd[bit_index])
            );
        end
    endgenerate

    // write side
    generate
        if (ADDR > 1) begin : g_full_wide
            assign wr_full = (wr_gray == {~rd_gray_at_wr[ADDR:ADDR-1], rd_gray_at_wr[ADDR-2:0]});
        end else begin : g_full_narrow
            assign wr_full = (wr_gray == ~rd_gray_at_wr);
        end
    endgenerate

    assign wr_ready    = ~wr_rst & ~wr_full;
    assign push        = wr_valid & wr_ready;
    assign wr_bin_next = wr_bin + {{ADDR{1'b0}}, push};

    always @(posedge wr_clk) begin
        if (wr_rst) begin
            wr_bin  <= {(ADDR + 1){1'b0}};
            wr_gray <= {(ADDR + 1){1'b0}};
        end else begin
            wr_bin  <= wr_bin_next;
            wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
        end
    end

    // storage
    wire [DEPTH*WIDTH-1:0] storage;

    genvar word_index;
    generate
        for (word_index = 0; word_index < DEPTH; word_index = word_index + 1) begin : g_word
            localparam [ADDR-1:0] WORD = word_index;

            wire            word_clk;
            reg [WIDTH-1:0] word;

            clock_gate u_gate (
                .clk         (wr_clk),
                .enable      (push & (wr_bin[ADDR-1:0] == WORD)),
                .test_enable (scan_en),
                .gated_clk   (word_clk)
            );

            always @(posedge word_clk) begin
                word <= wr_data;
            end

            assign storage[word_index*WIDTH +: WIDTH] = word;
        end
    endgenerate

    // read side
    assign rd_empty    = (rd_gray == wr_gray_at_rd);
    assign rd_valid    = ~rd_rst & ~rd_empty;
    assign pop         = rd_valid & rd_ready;
    assign rd_bin_next = rd_bin + {{ADDR{1'b0}}, pop};
    assign rd_data     = storage[rd_bin[ADDR-1:0]*WIDTH +: WIDTH];

    always @(posedge rd_clk) begin
        if (rd_rst) begin
            rd_bin  <= {(ADDR + 1){1'b0}};
            rd_gray <= {(ADDR + 1){1'b0}};
        end else begin
            rd_bin  <= rd_bin_next;
            rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
        end
    end

endmodule
