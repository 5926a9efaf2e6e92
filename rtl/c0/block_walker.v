module block_walker (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire [31:0] slot_gen,
    input  wire        issue_valid,
    input  wire [35:0] issue_request,
    output wire        issue_ready,
    output wire        offer_valid,
    output wire [1:0]  offer_bank,
    output wire [5:0]  offer_set,
    output wire [8:0]  offer_x,
    output wire [10:0] offer_y,
    output wire [3:0]  offer_slot,
    output wire [1:0]  offer_plane,
    output wire [1:0]  offer_gen,
    output wire [1:0]  offer_mask,
    output wire [3:0]  offer_tag,
    output wire [4:0]  offer_index0,
    output wire [4:0]  offer_index1,
    input  wire        offer_grant,
    input  wire [3:0]  bank_closing,
    input  wire        offer_passed
);

    integer i;

    // walk state
    reg        busy;
    reg [8:0]  start_x;
    reg        start_odd;
    reg [1:0]  width;
    reg [2:0]  height;
    reg [3:0]  slot;
    reg [1:0]  plane;
    reg [3:0]  tag;
    reg [1:0]  gen;
    reg [8:0]  pair_x;
    reg [10:0] line_y;
    reg [4:0]  row_base;
    reg [1:0]  pair;
    reg [2:0]  row;

    // operation buffer
    reg  [3:0]   entry_valid;
    wire [207:0] entry_op;
    wire         full = &entry_valid;

    assign issue_ready = ~busy & ~full;

    // a new request starts its walk at once
    wire [3:0] issue_slot = issue_request[26:23];

    wire [8:0]  walk_start_x   = busy ? start_x : issue_request[9:1];
    wire        walk_start_odd = busy ? start_odd : issue_request[0];
    wire [1:0]  walk_width     = busy ? width : issue_request[28:27];
    wire [2:0]  walk_height    = busy ? height : issue_request[31:29];
    wire [3:0]  walk_slot      = busy ? slot : issue_slot;
    wire [1:0]  walk_plane     = busy ? plane : issue_request[22:21];
    wire [3:0]  walk_tag       = busy ? tag : issue_request[35:32];
    wire [1:0]  walk_gen       = busy ? gen : slot_gen[2*issue_slot +: 2];
    wire [8:0]  walk_pair_x    = busy ? pair_x : issue_request[9:1];
    wire [10:0] walk_line_y    = busy ? line_y : issue_request[20:10];
    wire [4:0]  walk_row_base  = busy ? row_base : 5'd0;
    wire [1:0]  walk_pair      = busy ? pair : 2'd0;
    wire [2:0]  walk_row       = busy ? row : 3'd0;

    // operation of this step
    wire [2:0] odd_column  = {walk_pair, ~walk_start_odd};
    wire       even_inside = (odd_column != 3'd0) & (odd_column <= {1'b0, walk_width} + 3'd1);
    wire       odd_inside  = odd_column <= {1'b0, walk_width};
    wire [4:0] index1      = walk_row_base + {2'b00, odd_column};
    wire [4:0] index0      = index1 - 5'd1;

    wire [1:0] bank = {walk_pair_x[0] ^ walk_line_y[1] ^ walk_line_y[2] ^ walk_slot[0] ^ walk_plane[1], walk_line_y[0] ^ walk_slot[1] ^ walk_plane[0]};
    wire [5:0] set  = {walk_pair_x[3:1] ^ walk_pair_x[6:4] ^ walk_slot[2:0], walk_line_y[3:1] ^ walk_line_y[6:4] ^ {walk_plane, walk_slot[3]}};

    wire [51:0] step_op = {bank, set, walk_pair_x, walk_line_y, walk_slot, walk_plane, walk_gen, odd_inside, even_inside, walk_tag, index0, index1};

    // next step
    wire [2:0] span      = {2'b00, walk_start_odd} + {1'b0, walk_width};
    wire       row_end   = {walk_pair, 1'b1} >= span;
    wire       walk_end  = row_end & (walk_row == walk_height);
    wire       emit      = busy ? ~full : issue_valid;

    always @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
        end else if (emit) begin
            busy <= ~walk_end;
        end
    end

    wire walk_clk;

    clock_gate u_walk_gate (
        .clk         (clk),
        .enable      (emit),
        .test_enable (scan_en),
        .gated_clk   (walk_clk)
    );

    always @(posedge walk_clk) begin
        start_x   <= walk_start_x;
        start_odd <= walk_start_odd;
        width     <= walk_width;
        height    <= walk_height;
        slot      <= walk_slot;
        plane     <= walk_plane;
        tag       <= walk_tag;
        gen       <= walk_gen;
        if (row_end) begin
            pair     <= 2'd0;
            pair_x   <= walk_start_x;
            line_y   <= walk_line_y + 11'd1;
            row_base <= walk_row_base + {3'b000, walk_width} + 5'd1;
            row      <= walk_row + 3'd1;
        end else begin
            pair     <= walk_pair + 2'd1;
            pair_x   <= walk_pair_x + 9'd1;
            line_y   <= walk_line_y;
            row_base <= walk_row_base;
            row      <= walk_row;
        end
    end

    // free entry for the step
    reg [1:0] free_entry;

    always @(*) begin
        free_entry = 2'd0;
        for (i = 3; i >= 0; i = i - 1) begin
            if (~entry_valid[i]) begin
                free_entry = i[1:0];
            end
        end
    end

    // The offer shows a buffer entry named by one of two index registers,
    // which take turns. The current one holds its entry until the bank
    // grants it, while the other is loaded with the next entry of the
    // buffer, so a grant only flips which one is current. A bank that grants
    // a two-cycle operation grants nothing in the next cycle, so for that
    // cycle the other entry is shown if it is a one-line operation. A
    // two-line detour would claim the return slot that the held operation
    // needs. After the bank grants another requester while the port is held
    // back for its own fill or return slot, no detour is shown until the
    // current entry is granted. Each detour that misses brings another fill
    // that can hold the port back, and the wait would have no bound. The
    // crossbar reports such a grant one cycle late, so one more detour can
    // start in the cycle of the grant, and a report that covers a cycle in
    // which the detour was shown is ignored.
    reg         current;
    reg         detour;
    reg         passed_over;
    reg         last_detour;
    reg  [1:0]  held_valid;
    reg  [3:0]  held_entry;
    wire        shown = current ^ detour;
    wire        other = ~current;
    wire [1:0]  current_entry = held_entry[2*current +: 2];
    wire [1:0]  other_entry   = held_entry[2*other +: 2];
    wire [1:0]  shown_entry   = held_entry[2*shown +: 2];
    wire [51:0] current_op    = entry_op[52*current_entry +: 52];
    wire [51:0] other_op      = entry_op[52*other_entry +: 52];
    reg  [1:0]  candidate;
    reg         candidate_found;
    reg  [1:0]  probe;

    always @(*) begin
        candidate       = current_entry;
        candidate_found = 1'b0;
        for (i = 3; i >= 1; i = i - 1) begin
            probe = current_entry + i[1:0];
            if (entry_valid[probe]) begin
                candidate       = probe;
                candidate_found = 1'b1;
            end
        end
    end

    wire granted      = offer_valid & offer_grant;
    wire other_load   = ~held_valid[other] & (candidate_found | emit);
    wire no_detour    = passed_over | (~last_detour & offer_passed);
    wire detour_start = ~detour & ~no_detour & held_valid[current] & ~granted & bank_closing[current_op[51:50]]
                      & held_valid[other] & ~(&other_op[15:14]);
    wire flip         = ~detour & (~held_valid[current] | granted);

    assign offer_valid = held_valid[shown];

    always @(posedge clk) begin
        if (rst) begin
            entry_valid <= 4'd0;
            held_valid  <= 2'd0;
            held_entry  <= 4'd0;
            current     <= 1'b0;
            detour      <= 1'b0;
            passed_over <= 1'b0;
            last_detour <= 1'b0;
        end else begin
            for (i = 0; i < 4; i = i + 1) begin
                if (emit & (free_entry == i[1:0])) begin
                    entry_valid[i] <= 1'b1;
                end else if (granted & (shown_entry == i[1:0])) begin
                    entry_valid[i] <= 1'b0;
                end
            end
            detour <= detour_start;
            passed_over <= no_detour & ~flip;
            last_detour <= detour;
            if (flip) begin
                current <= other;
            end
            for (i = 0; i < 2; i = i + 1) begin
                if (i[0] == current) begin
                    held_valid[i] <= held_valid[i] & ~(granted & ~detour);
                end else begin
                    held_valid[i] <= (held_valid[i] | other_load) & ~(granted & detour);
                    if (other_load) begin
                        held_entry[2*i +: 2] <= candidate_found ? candidate : free_entry;
                    end
                end
            end
        end
    end

    // buffer entries, one gated clock each
    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : g_entry
            localparam [1:0] ENTRY = e;

            wire       entry_clk;
            reg [51:0] op;

            clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (emit & (free_entry == ENTRY)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                op <= step_op;
            end

            assign entry_op[52*e +: 52] = op;
        end
    endgenerate

    wire [51:0] shown_op = entry_op[52*shown_entry +: 52];

    assign offer_bank   = shown_op[51:50];
    assign offer_set    = shown_op[49:44];
    assign offer_x      = shown_op[43:35];
    assign offer_y      = shown_op[34:24];
    assign offer_slot   = shown_op[23:20];
    assign offer_plane  = shown_op[19:18];
    assign offer_gen    = shown_op[17:16];
    assign offer_mask   = shown_op[15:14];
    assign offer_tag    = shown_op[13:10];
    assign offer_index0 = shown_op[9:5];
    assign offer_index1 = shown_op[4:0];

endmodule
