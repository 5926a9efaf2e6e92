module write_intake (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire [31:0]  slot_gen,
    input  wire         desc_take,
    input  wire [3:0]   desc_slot,
    input  wire         wr_valid,
    output wire         wr_ready,
    input  wire         wr_mark,
    input  wire [26:0]  wr_addr,
    input  wire [255:0] wr_data,
    output wire         write_valid,
    output wire [1:0]   write_bank,
    output wire [5:0]   write_set,
    output wire [8:0]   write_x,
    output wire [10:0]  write_y,
    output wire [3:0]   write_slot,
    output wire [1:0]   write_plane,
    output wire [1:0]   write_gen,
    output wire [1:0]   write_mask,
    output wire [255:0] write_line,
    output wire [255:0] write_late_line,
    input  wire         write_grant,
    output wire         mark_valid,
    output wire [3:0]   mark_slot,
    output wire [6:0]   mark_rows
);

    // four entries in arrival order
    wire [3:0]    entry_mark;
    wire [107:0]  entry_addr;
    wire [1023:0] entry_line;
    reg [1:0]   head;
    reg [2:0]   count;

    assign wr_ready = ~rst & (count != 3'd4);

    wire       push = wr_valid & wr_ready;
    wire [1:0] tail = head + count[1:0];
    wire [1:0] next = head + 2'd1;

    // head operation
    wire        have_head = count != 3'd0;
    wire        have_next = count[2] | count[1];
    wire [26:0] head_addr = entry_addr[27*head +: 27];
    wire [26:0] next_addr = entry_addr[27*next +: 27];

    // An entry that waits here when a description of its slot is taken
    // belongs to the slot's earlier picture, so it is dropped at the head, a
    // line or a mark alike. Its stale bit is set with the slot table's new
    // generation, and an entry taken in the description's cycle is the new
    // picture's.
    wire [3:0]  entry_stale;
    wire        head_stale = entry_stale[head];
    wire        head_line  = have_head & ~entry_mark[head] & ~head_stale;
    wire        drop       = have_head & head_stale;
    wire        head_odd  = head_addr[0];

    wire pair = head_line & have_next & ~entry_mark[next] & ~head_odd & next_addr[0] & (next_addr[26:1] == head_addr[26:1]);

    // an even line alone at the head waits one cycle for its partner
    reg  aged;
    reg  [1:0] late_entry;
    wire alone_even = head_line & ~head_odd & ~have_next;

    assign write_valid = head_line & (~alone_even | aged);
    assign write_mask  = pair ? 2'b11 : {head_odd, ~head_odd};

    wire [8:0]  head_x     = head_addr[9:1];
    wire [10:0] head_y     = head_addr[20:10];
    wire [1:0]  head_plane = head_addr[22:21];
    wire [3:0]  head_slot  = head_addr[26:23];

    assign write_bank  = {head_x[0] ^ head_y[1] ^ head_y[2] ^ head_slot[0] ^ head_plane[1], head_y[0] ^ head_slot[1] ^ head_plane[0]};
    assign write_set   = {head_x[3:1] ^ head_x[6:4] ^ head_slot[2:0], head_y[3:1] ^ head_y[6:4] ^ {head_plane, head_slot[3]}};
    assign write_x     = head_x;
    assign write_y     = head_y;
    assign write_slot  = head_slot;
    assign write_plane = head_plane;
    assign write_gen   = slot_gen[2*head_slot +: 2];

    // the odd line follows in the cycle after the grant
    assign write_line      = entry_line[256*head +: 256];
    assign write_late_line = entry_line[256*late_entry +: 256];

    // marks
    assign mark_valid = have_head & entry_mark[head] & ~head_stale;
    assign mark_slot  = head_addr[26:23];
    assign mark_rows  = head_addr[6:0];

    wire granted = write_valid & write_grant;
    wire [2:0] pop = (mark_valid | drop) ? 3'd1 : (granted ? (pair ? 3'd2 : 3'd1) : 3'd0);

    always @(posedge clk) begin
        if (rst) begin
            head  <= 2'd0;
            count <= 3'd0;
            aged  <= 1'b0;
        end else begin
            head  <= head + pop[1:0];
            count <= count + {2'b00, push} - pop;
            aged  <= alone_even & ~granted;
        end
    end

    always @(posedge clk) begin
        if (granted) begin
            late_entry <= pair ? next : head;
        end
    end

    // entry storage, gated clocks for the address and for the line
    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : g_entry
            wire        addr_clk;
            reg         mark;
            reg [26:0]  addr;
            wire        line_clk;
            reg [255:0] line;

            clock_gate u_addr_gate (
                .clk         (clk),
                .enable      (push & (tail == e)),
                .test_enable (scan_en),
                .gated_clk   (addr_clk)
            );

            always @(posedge addr_clk) begin
                mark <= wr_mark;
                addr <= wr_addr;
            end

            assign entry_mark[e]          = mark;
            assign entry_addr[27*e +: 27] = addr;

            wire stale_clk;
            reg  stale;

            clock_gate u_stale_gate (
                .clk         (clk),
                .enable      ((push & (tail == e)) | desc_take),
                .test_enable (scan_en),
                .gated_clk   (stale_clk)
            );

            always @(posedge stale_clk) begin
                stale <= ~(push & (tail == e)) & (stale | (addr[26:23] == desc_slot));
            end

            assign entry_stale[e] = stale;

            clock_gate u_line_gate (
                .clk         (clk),
                .enable      (push & ~wr_mark & (tail == e)),
                .test_enable (scan_en),
                .gated_clk   (line_clk)
            );

            always @(posedge line_clk) begin
                line <= wr_data;
            end

            assign entry_line[256*e +: 256] = line;
        end
    endgenerate

endmodule
