module bank_arbiter (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_en,
    input  wire          slot_desc,
    input  wire          read_allow,
    input  wire [3:0]    read_request,
    input  wire [3:0]    write_request,
    input  wire          fill_request,
    input  wire [23:0]   offer_set,
    input  wire [35:0]   offer_x,
    input  wire [43:0]   offer_y,
    input  wire [15:0]   offer_slot,
    input  wire [7:0]    offer_plane,
    input  wire [7:0]    offer_gen,
    input  wire [7:0]    offer_mask,
    input  wire [15:0]   offer_tag,
    input  wire [19:0]   offer_index0,
    input  wire [19:0]   offer_index1,
    input  wire [23:0]   write_set,
    input  wire [35:0]   write_x,
    input  wire [43:0]   write_y,
    input  wire [15:0]   write_slot,
    input  wire [7:0]    write_plane,
    input  wire [7:0]    write_gen,
    input  wire [7:0]    write_mask,
    input  wire [1023:0] write_line,
    input  wire [1023:0] write_late_line,
    input  wire [5:0]    fill_set,
    input  wire [8:0]    fill_x,
    input  wire [10:0]   fill_y,
    input  wire [3:0]    fill_slot,
    input  wire [1:0]    fill_plane,
    input  wire [1:0]    fill_gen,
    input  wire          fill_alloc,
    input  wire [255:0]  fill_line,
    input  wire [3:0]    fill_wait_valid,
    input  wire [15:0]   fill_wait_tag,
    input  wire [7:0]    fill_wait_mask,
    input  wire [19:0]   fill_wait_index0,
    input  wire [19:0]   fill_wait_index1,
    output wire [3:0]    read_granted,
    output wire [3:0]    write_granted,
    output wire          fill_granted,
    output wire          closing,
    output reg           op_valid,
    output reg  [1:0]    op_kind,
    output reg           op_clear,
    output reg           op_alloc,
    output reg  [5:0]    op_set,
    output wire [7:0]    op_x,
    output reg  [10:0]   op_y,
    output reg  [3:0]    op_slot,
    output reg  [1:0]    op_plane,
    output reg  [1:0]    op_gen,
    output reg  [1:0]    op_mask,
    output reg           op_line_valid,
    output reg  [255:0]  op_line,
    input  wire [1:0]    look_hit,
    input  wire          bank_ret_valid,
    output wire [3:0]    ret_port_valid,
    output wire [15:0]   ret_port_tag,
    output wire [19:0]   ret_port_index,
    output wire          read_done,
    output wire          miss_valid,
    output wire [3:0]    miss_slot,
    output wire [1:0]    miss_gen,
    output wire [1:0]    miss_plane,
    output wire [8:0]    miss_x,
    output wire [10:0]   miss_y,
    output wire [1:0]    miss_mask,
    output wire [1:0]    miss_port,
    output wire [3:0]    miss_tag,
    output wire [4:0]    miss_index0,
    output wire [4:0]    miss_index1
);

    localparam KIND_READ  = 2'd0;
    localparam KIND_WRITE = 2'd1;
    localparam KIND_FILL  = 2'd2;
    localparam KIND_SWEEP = 2'd3;

    integer i;

    // sweep and clear after reset
    reg       clearing;
    reg [6:0] sweep_left;
    reg [5:0] sweep_set;
    reg       hold;

    wire sweep_pending = sweep_left != 7'd0;

    // eligibility
    wire bank_open   = ~hold;
    wire normal_open = bank_open & ~clearing;

    wire [9:0] request;
    assign request[3:0] = read_request & {4{normal_open & read_allow}};
    assign request[7:4] = write_request & {4{normal_open}};
    assign request[8]   = fill_request & normal_open;
    assign request[9]   = sweep_pending & bank_open;

    // round robin
    // The read requesters also keep a turn of their own, moved by read grants alone, which orders them when the
    // pointer has passed them all. A read that is eligible only in the cycle after a fill's grant, when a miss
    // entry has just been freed, then goes to the next port in turn rather than to the lowest-numbered one.
    reg  [9:0] priority_mask;
    reg  [3:0] read_mask;
    wire [9:0] upper = request & priority_mask;
    wire [3:0] read_turn = request[3:0] & read_mask;
    reg  [9:0] upper_first;
    reg  [3:0] turn_first;
    reg  [9:0] request_first;
    reg  [9:0] above;
    reg        seen;
    reg        seen_turn;
    reg        seen_request;

    always @(*) begin
        seen         = 1'b0;
        seen_turn    = 1'b0;
        seen_request = 1'b0;
        for (i = 0; i < 10; i = i + 1) begin
            upper_first[i]   = upper[i] & ~seen;
            request_first[i] = request[i] & ~seen_request;
            seen             = seen | upper[i];
            seen_request     = seen_request | request[i];
        end
        for (i = 0; i < 4; i = i + 1) begin
            turn_first[i] = read_turn[i] & ~seen_turn;
            seen_turn     = seen_turn | read_turn[i];
        end
    end

    wire [9:0] grant = (|upper) ? upper_first : ((|read_turn) ? {6'd0, turn_first} : request_first);

    always @(*) begin
        for (i = 0; i < 10; i = i + 1) begin
            above[i] = |(grant & ((10'd1 << i) - 10'd1));
        end
    end

    wire any_grant = |request;

    always @(posedge clk) begin
        if (rst) begin
            priority_mask <= 10'h3ff;
            read_mask     <= 4'hf;
        end else if (any_grant) begin
            priority_mask <= above & ~grant;
            if (|grant[3:0]) begin
                read_mask <= above[3:0] & ~grant[3:0];
            end
        end
    end

    assign read_granted  = grant[3:0];
    assign write_granted = grant[7:4];
    assign fill_granted  = grant[8];

    wire sweep_granted = grant[9];
    wire read_two_line = |(grant[3:0] & {&offer_mask[7:6], &offer_mask[5:4], &offer_mask[3:2], &offer_mask[1:0]});
    wire long_grant    = (|grant[9:4]) | read_two_line;

    assign closing = long_grant;

    always @(posedge clk) begin
        if (rst) begin
            hold <= 1'b0;
        end else begin
            hold <= long_grant;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            clearing   <= 1'b1;
            sweep_left <= 7'd64;
            sweep_set  <= 6'd0;
        end else begin
            if (slot_desc) begin
                sweep_left <= 7'd64;
            end else if (sweep_granted) begin
                sweep_left <= sweep_left - 7'd1;
            end
            if (sweep_granted) begin
                sweep_set <= sweep_set + 6'd1;
                clearing  <= clearing & (sweep_left != 7'd1);
            end
        end
    end

    // operation bus
    reg [1:0]  next_kind;
    reg [5:0]  next_set;
    reg [8:0]  next_x;
    reg [10:0] next_y;
    reg [3:0]  next_slot;
    reg [1:0]  next_plane;
    reg [1:0]  next_gen;
    reg [1:0]  next_mask;
    reg [8:0]  op_x_full;

    always @(*) begin
        next_kind  = KIND_READ;
        next_set   = 6'd0;
        next_x     = 9'd0;
        next_y     = 11'd0;
        next_slot  = 4'd0;
        next_plane = 2'd0;
        next_gen   = 2'd0;
        next_mask  = 2'd0;
        for (i = 0; i < 4; i = i + 1) begin
            if (grant[i]) begin
                next_set   = next_set | offer_set[6*i +: 6];
                next_x     = next_x | offer_x[9*i +: 9];
                next_y     = next_y | offer_y[11*i +: 11];
                next_slot  = next_slot | offer_slot[4*i +: 4];
                next_plane = next_plane | offer_plane[2*i +: 2];
                next_gen   = next_gen | offer_gen[2*i +: 2];
                next_mask  = next_mask | offer_mask[2*i +: 2];
            end
            if (grant[4+i]) begin
                next_set   = next_set | write_set[6*i +: 6];
                next_x     = next_x | write_x[9*i +: 9];
                next_y     = next_y | write_y[11*i +: 11];
                next_slot  = next_slot | write_slot[4*i +: 4];
                next_plane = next_plane | write_plane[2*i +: 2];
                next_gen   = next_gen | write_gen[2*i +: 2];
                next_mask  = next_mask | write_mask[2*i +: 2];
            end
        end
        if (grant[8]) begin
            next_set   = next_set | fill_set;
            next_x     = next_x | fill_x;
            next_y     = next_y | fill_y;
            next_slot  = next_slot | fill_slot;
            next_plane = next_plane | fill_plane;
            next_gen   = next_gen | fill_gen;
            next_mask  = 2'b11;
        end
        if (grant[9]) begin
            next_set = sweep_set;
        end
        if (|grant[7:4]) begin
            next_kind = KIND_WRITE;
        end
        if (grant[8]) begin
            next_kind = KIND_FILL;
        end
        if (grant[9]) begin
            next_kind = KIND_SWEEP;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            op_valid <= 1'b0;
        end else begin
            op_valid <= any_grant;
        end
    end

    // The bank reads the operation bus only while op_valid is high.
    wire op_clk;

    clock_gate u_op_gate (
        .clk         (clk),
        .enable      (any_grant),
        .test_enable (scan_en),
        .gated_clk   (op_clk)
    );

    always @(posedge op_clk) begin
        op_kind   <= next_kind;
        op_clear  <= clearing;
        op_alloc  <= ~grant[8] | fill_alloc;
        op_set    <= next_set;
        op_x_full <= next_x;
        op_y      <= next_y;
        op_slot   <= next_slot;
        op_plane  <= next_plane;
        op_gen    <= next_gen;
        op_mask   <= next_mask;
    end

    assign op_x = op_x_full[8:1];

    // line 0 in the grant cycle, line 1 in the next
    reg  [4:0]   line_source;
    wire         line_load = (|grant[8:4]) | (|line_source);
    reg  [255:0] next_line;
    wire         line_clk;

    always @(*) begin
        next_line = 256'd0;
        for (i = 0; i < 4; i = i + 1) begin
            next_line = next_line | ({256{grant[4+i]}} & write_line[256*i +: 256]);
            next_line = next_line | ({256{line_source[i]}} & write_late_line[256*i +: 256]);
        end
        next_line = next_line | ({256{grant[8] | line_source[4]}} & fill_line);
    end

    always @(posedge clk) begin
        if (rst) begin
            line_source   <= 5'd0;
            op_line_valid <= 1'b0;
        end else begin
            line_source   <= grant[8:4];
            op_line_valid <= line_load;
        end
    end

    clock_gate u_line_gate (
        .clk         (clk),
        .enable      ((|request[8:4]) | (|line_source)),
        .test_enable (scan_en),
        .gated_clk   (line_clk)
    );

    always @(posedge line_clk) begin
        op_line <= next_line;
    end

    // return context at grant
    reg [3:0]  first_valid_next;
    reg [3:0]  second_valid_next;
    reg [15:0] tag_next;
    reg [19:0] first_index_next;
    reg [19:0] second_index_next;

    always @(*) begin
        for (i = 0; i < 4; i = i + 1) begin
            first_valid_next[i]  = grant[i] | (grant[8] & fill_wait_valid[i] & fill_wait_mask[2*i]);
            second_valid_next[i] = (grant[i] & (&offer_mask[2*i +: 2])) | (grant[8] & fill_wait_valid[i] & fill_wait_mask[2*i+1]);
            tag_next[4*i +: 4]   = grant[i] ? offer_tag[4*i +: 4] : fill_wait_tag[4*i +: 4];
            first_index_next[5*i +: 5]  = grant[i] ? (offer_mask[2*i] ? offer_index0[5*i +: 5] : offer_index1[5*i +: 5]) : fill_wait_index0[5*i +: 5];
            second_index_next[5*i +: 5] = grant[i] ? offer_index1[5*i +: 5] : fill_wait_index1[5*i +: 5];
        end
    end

    // return context pipeline, first line used four cycles after grant
    reg [3:0] first_valid  [1:4];
    reg [3:0] second_valid [1:5];

    always @(posedge clk) begin
        if (rst) begin
            for (i = 1; i <= 4; i = i + 1) begin
                first_valid[i] <= 4'd0;
            end
            for (i = 1; i <= 5; i = i + 1) begin
                second_valid[i] <= 4'd0;
            end
        end else begin
            first_valid[1]  <= first_valid_next;
            second_valid[1] <= second_valid_next;
            for (i = 2; i <= 4; i = i + 1) begin
                first_valid[i] <= first_valid[i-1];
            end
            for (i = 2; i <= 5; i = i + 1) begin
                second_valid[i] <= second_valid[i-1];
            end
        end
    end

    // A stage loads only when the stage before it holds a line for some
    // port. Each port reads its slice under its own valid bit, which moves
    // through the same stages, so a stale slice is never read.
    wire [5:1]   stage_load;
    wire [95:0]  stage_tag;
    wire [99:0]  stage_first;
    wire [119:0] stage_second;

    assign stage_load[1] = (|grant[3:0]) | grant[8];
    assign stage_load[2] = (|first_valid[1]) | (|second_valid[1]);
    assign stage_load[3] = (|first_valid[2]) | (|second_valid[2]);
    assign stage_load[4] = (|first_valid[3]) | (|second_valid[3]);
    assign stage_load[5] = |second_valid[4];

    assign stage_tag[15:0]    = tag_next;
    assign stage_first[19:0]  = first_index_next;
    assign stage_second[19:0] = second_index_next;

    genvar s;
    generate
        for (s = 1; s <= 5; s = s + 1) begin : g_stage
            wire       stage_clk;
            reg [15:0] tag;
            reg [19:0] second;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (stage_load[s]),
                .test_enable (scan_en),
                .gated_clk   (stage_clk)
            );

            always @(posedge stage_clk) begin
                tag    <= stage_tag[16*(s-1) +: 16];
                second <= stage_second[20*(s-1) +: 20];
            end

            assign stage_tag[16*s +: 16]    = tag;
            assign stage_second[20*s +: 20] = second;

            // the first line leaves after stage 4
            if (s <= 4) begin : g_first
                reg [19:0] first;

                always @(posedge stage_clk) begin
                    first <= stage_first[20*(s-1) +: 20];
                end

                assign stage_first[20*s +: 20] = first;
            end
        end
    endgenerate

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_port
            wire from_first  = first_valid[4][p];
            wire from_second = second_valid[5][p];
            assign ret_port_valid[p]        = bank_ret_valid & (from_first | from_second);
            assign ret_port_tag[4*p +: 4]   = ({4{from_first}} & stage_tag[64+4*p +: 4]) | ({4{from_second}} & stage_tag[80+4*p +: 4]);
            assign ret_port_index[5*p +: 5] = ({5{from_first}} & stage_first[80+5*p +: 5]) | ({5{from_second}} & stage_second[100+5*p +: 5]);
        end
    endgenerate

    // read context for the lookup result, three cycles after grant
    reg look_read [1:3];

    reg [1:0] granted_port;

    always @(*) begin
        granted_port = 2'd0;
        for (i = 0; i < 4; i = i + 1) begin
            if (grant[i]) begin
                granted_port = granted_port | i[1:0];
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            look_read[1] <= 1'b0;
            look_read[2] <= 1'b0;
            look_read[3] <= 1'b0;
        end else begin
            look_read[1] <= |grant[3:0];
            look_read[2] <= look_read[1];
            look_read[3] <= look_read[2];
        end
    end

    // requester {port, tag, mask, index0, index1} taken at the grant,
    // pair {slot, gen, plane, x, y} taken from the operation bus
    wire [3:1]  look_load;
    wire [71:0] look_requester;
    wire [83:0] look_pair;

    assign look_load[1] = |grant[3:0];
    assign look_load[2] = look_read[1];
    assign look_load[3] = look_read[2];

    assign look_requester[17:0] = {granted_port, offer_tag[4*granted_port +: 4], offer_mask[2*granted_port +: 2], offer_index0[5*granted_port +: 5], offer_index1[5*granted_port +: 5]};
    assign look_pair[27:0]      = {op_slot, op_gen, op_plane, op_x_full, op_y};

    // the miss unit takes this context only with miss_valid
    generate
        for (s = 1; s <= 3; s = s + 1) begin : g_look
            wire       look_clk;
            reg [17:0] requester;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (look_load[s]),
                .test_enable (scan_en),
                .gated_clk   (look_clk)
            );

            always @(posedge look_clk) begin
                requester <= look_requester[18*(s-1) +: 18];
            end

            assign look_requester[18*s +: 18] = requester;

            if (s >= 2) begin : g_pair
                reg [27:0] pair;

                always @(posedge look_clk) begin
                    pair <= look_pair[28*(s-2) +: 28];
                end

                assign look_pair[28*(s-1) +: 28] = pair;
            end
        end
    endgenerate

    wire [17:0] miss_requester = look_requester[71:54];
    wire [27:0] miss_pair      = look_pair[83:56];
    wire [1:0]  missing        = miss_requester[11:10] & ~look_hit;

    assign read_done   = look_read[3] & ~(|missing);
    assign miss_valid  = look_read[3] & (|missing);
    assign miss_slot   = miss_pair[27:24];
    assign miss_gen    = miss_pair[23:22];
    assign miss_plane  = miss_pair[21:20];
    assign miss_x      = miss_pair[19:11];
    assign miss_y      = miss_pair[10:0];
    assign miss_mask   = missing;
    assign miss_port   = miss_requester[17:16];
    assign miss_tag    = miss_requester[15:12];
    assign miss_index0 = miss_requester[9:5];
    assign miss_index1 = miss_requester[4:0];

endmodule
