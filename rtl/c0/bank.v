module bank (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         op_valid,
    input  wire [1:0]   op_kind,
    input  wire         op_clear,
    input  wire         op_alloc,
    input  wire [5:0]   op_set,
    input  wire [7:0]   op_x,
    input  wire [10:0]  op_y,
    input  wire [3:0]   op_slot,
    input  wire [1:0]   op_plane,
    input  wire [1:0]   op_gen,
    input  wire [1:0]   op_mask,
    input  wire         op_line_valid,
    input  wire [255:0] op_line,
    input  wire [31:0]  slot_gen_next,
    input  wire [15:0]  prot_live_next,
    input  wire [111:0] prot_row_next,
    output reg  [1:0]   look_hit,
    output reg          ret_valid,
    output reg  [255:0] ret_data
);

    localparam KIND_READ  = 2'd0;
    localparam KIND_WRITE = 2'd1;
    localparam KIND_FILL  = 2'd2;
    localparam KIND_SWEEP = 2'd3;

    // lookup stage
    reg        look_valid;
    reg [1:0]  look_kind;
    reg        look_clear;
    reg        look_alloc;
    reg [5:0]  look_set;
    reg [7:0]  look_x;
    reg [10:0] look_y;
    reg [3:0]  look_slot;
    reg [1:0]  look_plane;
    reg [1:0]  look_gen;
    reg [1:0]  look_mask;

    always @(posedge clk) begin
        if (rst) begin
            look_valid <= 1'b0;
        end else begin
            look_valid <= op_valid;
        end
    end

    wire look_clk;

    clock_gate u_look_gate (
        .clk         (clk),
        .enable      (op_valid),
        .test_enable (scan_en),
        .gated_clk   (look_clk)
    );

    always @(posedge look_clk) begin
        look_kind  <= op_kind;
        look_clear <= op_clear;
        look_alloc <= op_alloc;
        look_set   <= op_set;
        look_x     <= op_x;
        look_y     <= op_y;
        look_slot  <= op_slot;
        look_plane <= op_plane;
        look_gen   <= op_gen;
        look_mask  <= op_mask;
    end

    // macros
    wire         tag_write;
    wire [63:0]  tag_wdata;
    wire [63:0]  tag_rdata;
    wire         data_ce;
    wire         data_we;
    wire [7:0]   data_addr;
    wire [255:0] data_rdata;
    reg  [255:0] line_stage;
    reg  [255:0] forward_stage;

    sram_tag u_tag (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (op_valid | tag_write),
        .we      (tag_write),
        .addr    (tag_write ? {1'b0, look_set} : {1'b0, op_set}),
        .wdata   (tag_wdata),
        .rdata   (tag_rdata)
    );

    sram_data u_data (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (data_ce),
        .we      (data_we),
        .addr    (data_addr),
        .wdata   (line_stage),
        .rdata   (data_rdata)
    );

    // way fields
    wire [31:0] word0 = tag_rdata[31:0];
    wire [31:0] word1 = tag_rdata[63:32];
    wire        recent = word0[29];

    wire [1:0]  valid0 = word0[1:0];
    wire [1:0]  gen0   = word0[3:2];
    wire [3:0]  slot0  = word0[7:4];
    wire [1:0]  plane0 = word0[9:8];
    wire [7:0]  xtag0  = word0[17:10];
    wire [10:0] y0     = word0[28:18];

    wire [1:0]  valid1 = word1[1:0];
    wire [1:0]  gen1   = word1[3:2];
    wire [3:0]  slot1  = word1[7:4];
    wire [1:0]  plane1 = word1[9:8];
    wire [7:0]  xtag1  = word1[17:10];
    wire [10:0] y1     = word1[28:18];

    // pair compare
    wire same0 = (slot0 == look_slot) & (gen0 == look_gen) & (plane0 == look_plane) & (xtag0 == look_x) & (y0 == look_y);
    wire same1 = (slot1 == look_slot) & (gen1 == look_gen) & (plane1 == look_plane) & (xtag1 == look_x) & (y1 == look_y);

    wire holds0 = same0 & (|valid0);
    wire holds1 = same1 & (|valid1);
    wire empty0 = ~(|valid0);
    wire empty1 = ~(|valid1);

    wire hit_even = (same0 & valid0[0]) | (same1 & valid1[0]);
    wire hit_odd  = (same0 & valid0[1]) | (same1 & valid1[1]);
    wire hit_way  = holds1;

    // protection
    // The bank keeps its own copy of the slot state, loaded from the tables' next values, so that the victim
    // choice reads registers in the bank's channel rather than the tables at the west end.
    reg [31:0]  slot_gen;
    reg [15:0]  prot_live;
    reg [111:0] prot_row;

    always @(posedge clk) begin
        slot_gen  <= slot_gen_next;
        prot_live <= prot_live_next;
        prot_row  <= prot_row_next;
    end

    wire [7:0] row0 = (plane0 == 2'd0) ? {1'b0, y0[10:4]} : y0[10:3];
    wire [7:0] row1 = (plane1 == 2'd0) ? {1'b0, y1[10:4]} : y1[10:3];

    wire prot0 = prot_live[slot0] & (gen0 == slot_gen[2*slot0 +: 2]) & (row0 >= {1'b0, prot_row[7*slot0 +: 7]});
    wire prot1 = prot_live[slot1] & (gen1 == slot_gen[2*slot1 +: 2]) & (row1 >= {1'b0, prot_row[7*slot1 +: 7]});

    // victim choice
    wire both_full     = ~empty0 & ~empty1;
    wire pick_by_age   = ~prot0 & ~prot1 & ~recent;
    wire pick_by_prot  = prot0 & ~prot1;
    wire choose1       = holds1 | (~holds0 & ((~empty0 & empty1) | (both_full & (pick_by_age | pick_by_prot))));
    wire way_found     = holds0 | holds1 | empty0 | empty1 | ~prot0 | ~prot1;

    wire look_read  = look_valid & (look_kind == KIND_READ);
    wire look_fill  = look_valid & (look_kind == KIND_FILL);
    wire look_sweep = look_valid & (look_kind == KIND_SWEEP);
    wire look_place = look_valid & ((look_kind == KIND_WRITE) | ((look_kind == KIND_FILL) & look_alloc)) & way_found;

    // new tag word
    wire        keep_lines   = choose1 ? holds1 : holds0;
    wire [1:0]  kept_valid   = choose1 ? valid1 : valid0;
    wire [1:0]  placed_valid = (keep_lines ? kept_valid : 2'b00) | look_mask;
    wire [28:0] placed_fields = {look_y, look_x, look_plane, look_slot, look_gen, placed_valid};

    wire [31:0] placed0 = choose1 ? {word0[31:30], 1'b1, word0[28:0]} : {3'b000, placed_fields};
    wire [31:0] placed1 = choose1 ? {3'b000, placed_fields} : word1;

    wire stale0 = gen0 != slot_gen[2*slot0 +: 2];
    wire stale1 = gen1 != slot_gen[2*slot1 +: 2];

    wire [31:0] swept0 = {word0[31:2], stale0 ? 2'b00 : valid0};
    wire [31:0] swept1 = {word1[31:2], stale1 ? 2'b00 : valid1};

    assign tag_write = look_sweep | look_place;
    assign tag_wdata = look_sweep ? (look_clear ? 64'd0 : {swept1, swept0}) : {placed1, placed0};

    // data access
    wire first_odd  = ~look_mask[0];
    wire first_hit  = look_mask[0] ? hit_even : hit_odd;
    wire read_first = look_read & first_hit;
    wire write_even = look_place & look_mask[0];

    reg       second_read;
    reg       second_write;
    reg       second_way;
    reg [5:0] second_set;
    reg       first_read_done;
    reg       forward_first;
    reg       second_read_done;
    reg       forward_second;

    always @(posedge clk) begin
        if (rst) begin
            second_read      <= 1'b0;
            second_write     <= 1'b0;
            first_read_done  <= 1'b0;
            forward_first    <= 1'b0;
            second_read_done <= 1'b0;
            forward_second   <= 1'b0;
        end else begin
            second_read      <= look_read & (&look_mask) & hit_odd;
            second_write     <= look_place & look_mask[1];
            first_read_done  <= read_first;
            forward_first    <= look_fill;
            second_read_done <= second_read;
            forward_second   <= forward_first;
        end
    end

    // These are read only after a valid lookup, by the second access and
    // by the arbiter's miss check.
    wire second_clk;

    clock_gate u_second_gate (
        .clk         (clk),
        .enable      (look_valid),
        .test_enable (scan_en),
        .gated_clk   (second_clk)
    );

    always @(posedge second_clk) begin
        second_way <= look_read ? hit_way : choose1;
        second_set <= look_set;
        look_hit   <= {hit_odd, hit_even};
    end

    wire second_access = second_read | second_write;
    wire first_way     = look_read ? hit_way : choose1;
    wire first_x0      = look_read & first_odd;

    assign data_ce   = second_access | read_first | write_even;
    assign data_we   = second_access ? second_write : write_even;
    assign data_addr = second_access ? {second_set, second_way, 1'b1} : {look_set, first_way, first_x0};

    // line staging
    wire line_clk;
    wire forward_clk;
    wire ret_clk;

    clock_gate u_line_gate (
        .clk         (clk),
        .enable      (op_line_valid),
        .test_enable (scan_en),
        .gated_clk   (line_clk)
    );

    always @(posedge line_clk) begin
        line_stage <= op_line;
    end

    clock_gate u_forward_gate (
        .clk         (clk),
        .enable      (look_fill | forward_first),
        .test_enable (scan_en),
        .gated_clk   (forward_clk)
    );

    always @(posedge forward_clk) begin
        forward_stage <= line_stage;
    end

    // output register
    wire from_forward = forward_first | forward_second;
    wire ret_load     = first_read_done | second_read_done | from_forward;

    always @(posedge clk) begin
        if (rst) begin
            ret_valid <= 1'b0;
        end else begin
            ret_valid <= ret_load;
        end
    end

    clock_gate u_ret_gate (
        .clk         (clk),
        .enable      (ret_load),
        .test_enable (scan_en),
        .gated_clk   (ret_clk)
    );

    always @(posedge ret_clk) begin
        ret_data <= from_forward ? forward_stage : data_rdata;
    end

endmodule
