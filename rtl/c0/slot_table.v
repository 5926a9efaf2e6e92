module slot_table (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         desc_valid,
    input  wire         desc_ready,
    input  wire [3:0]   desc_slot,
    input  wire [6:0]   desc_height,
    input  wire [77:0]  desc_base,
    input  wire [29:0]  desc_stride,

    output wire [31:0]  slot_gen,
    output wire [31:0]  slot_gen_next,
    output wire [111:0] slot_height,
    output reg          slot_desc,
    output reg  [3:0]   slot_desc_slot,

    input  wire [3:0]   lookup_slot,
    input  wire [1:0]   lookup_plane,
    output wire [25:0]  lookup_base,
    output wire [9:0]   lookup_stride
);

    wire desc_take = desc_valid & desc_ready;

    // generation and height, one gated clock per slot
    genvar state_index;
    generate
        for (state_index = 0; state_index < 16; state_index = state_index + 1) begin : g_state
            localparam [3:0] SLOT = state_index;

            wire       state_clk;
            wire       state_load = desc_take & (desc_slot == SLOT);
            reg  [1:0] gen;
            reg  [6:0] height;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (rst | state_load),
                .test_enable (scan_en),
                .gated_clk   (state_clk)
            );

            always @(posedge state_clk) begin
                if (rst) begin
                    gen    <= 2'd0;
                    height <= 7'd0;
                end else begin
                    gen    <= gen + 2'd1;
                    height <= desc_height;
                end
            end

            assign slot_gen[2*state_index +: 2]      = gen;
            assign slot_gen_next[2*state_index +: 2] = rst ? 2'd0 : (state_load ? gen + 2'd1 : gen);
            assign slot_height[7*state_index +: 7]   = height;
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            slot_desc      <= 1'b0;
            slot_desc_slot <= 4'd0;
        end else begin
            slot_desc      <= desc_take;
            slot_desc_slot <= desc_slot;
        end
    end

    // plane layout, bases then strides
    wire [1727:0] layout;

    genvar slot_index;
    generate
        for (slot_index = 0; slot_index < 16; slot_index = slot_index + 1) begin : g_layout
            localparam [3:0] SLOT = slot_index;

            wire        layout_clk;
            reg [107:0] fields;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (desc_take & (desc_slot == SLOT)),
                .test_enable (scan_en),
                .gated_clk   (layout_clk)
            );

            always @(posedge layout_clk) begin
                fields <= {desc_stride, desc_base};
            end

            assign layout[108*slot_index +: 108] = fields;
        end
    endgenerate

    // plane 3 reads the Cr fields
    wire [107:0] slot_fields = layout[108*lookup_slot +: 108];
    wire [1:0]   plane       = (lookup_plane == 2'd3) ? 2'd2 : lookup_plane;

    assign lookup_base   = slot_fields[26*plane +: 26];
    assign lookup_stride = slot_fields[78 + 10*plane +: 10];

endmodule
