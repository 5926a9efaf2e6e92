module bank_xbar (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_en,
    input  wire          slot_desc,
    input  wire [3:0]    read_allow,
    input  wire [3:0]    offer_valid,
    input  wire [7:0]    offer_bank,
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
    output wire [3:0]    offer_grant,
    output wire [3:0]    bank_closing,
    output wire [3:0]    offer_passed,
    input  wire [3:0]    write_valid,
    input  wire [7:0]    write_bank,
    input  wire [23:0]   write_set,
    input  wire [35:0]   write_x,
    input  wire [43:0]   write_y,
    input  wire [15:0]   write_slot,
    input  wire [7:0]    write_plane,
    input  wire [7:0]    write_gen,
    input  wire [7:0]    write_mask,
    input  wire [1023:0] write_line,
    input  wire [1023:0] write_late_line,
    output wire [3:0]    write_grant,
    input  wire          fill_valid,
    input  wire [1:0]    fill_bank,
    input  wire [3:0]    fill_slot,
    input  wire [1:0]    fill_gen,
    input  wire [1:0]    fill_plane,
    input  wire [8:0]    fill_x,
    input  wire [10:0]   fill_y,
    input  wire          fill_alloc,
    input  wire [255:0]  fill_line0,
    input  wire [255:0]  fill_line1,
    input  wire [3:0]    fill_wait_valid,
    input  wire [15:0]   fill_wait_tag,
    input  wire [7:0]    fill_wait_mask,
    input  wire [19:0]   fill_wait_index0,
    input  wire [19:0]   fill_wait_index1,
    output wire          fill_grant,
    output wire [3:0]    read_grant,
    output wire [3:0]    read_done,
    output wire [3:0]    miss_valid,
    output wire [15:0]   miss_slot,
    output wire [7:0]    miss_gen,
    output wire [7:0]    miss_plane,
    output wire [35:0]   miss_x,
    output wire [43:0]   miss_y,
    output wire [7:0]    miss_mask,
    output wire [7:0]    miss_port,
    output wire [15:0]   miss_tag,
    output wire [19:0]   miss_index0,
    output wire [19:0]   miss_index1,
    output wire [3:0]    op_valid,
    output wire [7:0]    op_kind,
    output wire [3:0]    op_clear,
    output wire [3:0]    op_alloc,
    output wire [23:0]   op_set,
    output wire [31:0]   op_x,
    output wire [43:0]   op_y,
    output wire [15:0]   op_slot,
    output wire [7:0]    op_plane,
    output wire [7:0]    op_gen,
    output wire [7:0]    op_mask,
    output wire [3:0]    op_line_valid,
    output wire [1023:0] op_line,
    input  wire [7:0]    look_hit,
    input  wire [3:0]    bank_ret_valid,
    output wire [15:0]   ret_bus_valid,
    output wire [63:0]   ret_bus_tag,
    output wire [79:0]   ret_bus_index
);

    integer i;

    // return slot claims: a grant to a port can only collide with the
    // second line of that port's grant in the cycle before
    reg  [3:0] second_claim;
    reg  [3:0] fill_hold;
    reg        fill_seen;
    reg        fill_second;
    wire [3:0] read_ok = ~second_claim & ~fill_hold;
    reg  [3:0] second_claim_next;
    reg        fill_ok;

    always @(*) begin
        fill_ok = 1'b1;
        for (i = 0; i < 4; i = i + 1) begin
            second_claim_next[i] = (offer_grant[i] & (&offer_mask[2*i +: 2])) | (fill_grant & fill_wait_valid[i] & fill_wait_mask[2*i+1]);
            fill_ok = fill_ok & ~(fill_wait_valid[i] & fill_wait_mask[2*i] & second_claim[i]);
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            second_claim <= 4'd0;
            fill_hold    <= 4'd0;
            fill_seen    <= 1'b0;
            fill_second  <= 1'b0;
        end else begin
            second_claim <= second_claim_next;
            fill_hold    <= fill_wait_valid & {4{fill_valid & ~fill_grant}};
            fill_seen    <= fill_valid & ~fill_grant;
            fill_second  <= fill_grant;
        end
    end

    // fill pair in the cache
    wire [5:0] fill_set = {fill_x[3:1] ^ fill_x[6:4] ^ fill_slot[2:0], fill_y[3:1] ^ fill_y[6:4] ^ {fill_plane, fill_slot[3]}};
    wire [255:0] fill_line = fill_second ? fill_line1 : fill_line0;

    // arbiters
    wire [15:0] read_granted;
    wire [15:0] write_granted;
    wire [3:0]  fill_granted;
    wire [15:0]  port_valid;
    wire [63:0]  port_tag;
    wire [79:0]  port_index;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            localparam [1:0] BANK = b;
            integer port;
            reg [3:0] read_request;
            reg [3:0] write_request;

            always @(*) begin
                for (port = 0; port < 4; port = port + 1) begin
                    read_request[port]  = offer_valid[port] & read_ok[port] & (offer_bank[2*port +: 2] == BANK);
                    write_request[port] = write_valid[port] & (write_bank[2*port +: 2] == BANK);
                end
            end

            bank_arbiter u_arbiter (
                .clk              (clk),
                .rst              (rst),
                .scan_en          (scan_en),
                .slot_desc        (slot_desc),
                .read_allow       (read_allow[b]),
                .read_request     (read_request),
                .write_request    (write_request),
                .fill_request     (fill_valid & fill_seen & fill_ok & (fill_bank == BANK)),
                .offer_set        (offer_set),
                .offer_x          (offer_x),
                .offer_y          (offer_y),
                .offer_slot       (offer_slot),
                .offer_plane      (offer_plane),
                .offer_gen        (offer_gen),
                .offer_mask       (offer_mask),
                .offer_tag        (offer_tag),
                .offer_index0     (offer_index0),
                .offer_index1     (offer_index1),
                .write_set        (write_set),
                .write_x          (write_x),
                .write_y          (write_y),
                .write_slot       (write_slot),
                .write_plane      (write_plane),
                .write_gen        (write_gen),
                .write_mask       (write_mask),
                .write_line       (write_line),
                .write_late_line  (write_late_line),
                .fill_set         (fill_set),
                .fill_x           (fill_x),
                .fill_y           (fill_y),
                .fill_slot        (fill_slot),
                .fill_plane       (fill_plane),
                .fill_gen         (fill_gen),
                .fill_alloc       (fill_alloc),
                .fill_line        (fill_line),
                .fill_wait_valid  (fill_wait_valid),
                .fill_wait_tag    (fill_wait_tag),
                .fill_wait_mask   (fill_wait_mask),
                .fill_wait_index0 (fill_wait_index0),
                .fill_wait_index1 (fill_wait_index1),
                .read_granted     (read_granted[4*b +: 4]),
                .write_granted    (write_granted[4*b +: 4]),
                .fill_granted     (fill_granted[b]),
                .closing          (bank_closing[b]),
                .op_valid         (op_valid[b]),
                .op_kind          (op_kind[2*b +: 2]),
                .op_clear         (op_clear[b]),
                .op_alloc         (op_alloc[b]),
                .op_set           (op_set[6*b +: 6]),
                .op_x             (op_x[8*b +: 8]),
                .op_y             (op_y[11*b +: 11]),
                .op_slot          (op_slot[4*b +: 4]),
                .op_plane         (op_plane[2*b +: 2]),
                .op_gen           (op_gen[2*b +: 2]),
                .op_mask          (op_mask[2*b +: 2]),
                .op_line_valid    (op_line_valid[b]),
                .op_line          (op_line[256*b +: 256]),
                .look_hit         (look_hit[2*b +: 2]),
                .bank_ret_valid   (bank_ret_valid[b]),
                .ret_port_valid   (port_valid[4*b +: 4]),
                .ret_port_tag     (port_tag[16*b +: 16]),
                .ret_port_index   (port_index[20*b +: 20]),
                .read_done        (read_done[b]),
                .miss_valid       (miss_valid[b]),
                .miss_slot        (miss_slot[4*b +: 4]),
                .miss_gen         (miss_gen[2*b +: 2]),
                .miss_plane       (miss_plane[2*b +: 2]),
                .miss_x           (miss_x[9*b +: 9]),
                .miss_y           (miss_y[11*b +: 11]),
                .miss_mask        (miss_mask[2*b +: 2]),
                .miss_port        (miss_port[2*b +: 2]),
                .miss_tag         (miss_tag[4*b +: 4]),
                .miss_index0      (miss_index0[5*b +: 5]),
                .miss_index1      (miss_index1[5*b +: 5])
            );

            assign read_grant[b] = |read_granted[4*b +: 4];
        end
    endgenerate

    // passed offers
    // The flag is raised one cycle late, from registered copies of the hold and of the offer's bank and from
    // op_valid, which is the bank's grant of the cycle before. Taken from this cycle's grants, it loaded the
    // arbitration nets enough for the line gates' enables to miss setup.
    reg  [3:0] held_back;
    reg  [7:0] held_bank;

    always @(posedge clk) begin
        if (rst) begin
            held_back <= 4'd0;
            held_bank <= 8'd0;
        end else begin
            held_back <= offer_valid & ~read_ok;
            held_bank <= offer_bank;
        end
    end

    // grants back to the ports
    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_port
            assign offer_grant[p] = read_granted[p] | read_granted[4+p] | read_granted[8+p] | read_granted[12+p];
            assign write_grant[p] = write_granted[p] | write_granted[4+p] | write_granted[8+p] | write_granted[12+p];
            assign offer_passed[p] = held_back[p] & op_valid[held_bank[2*p +: 2]];
            for (b = 0; b < 4; b = b + 1) begin : g_bus
                assign ret_bus_valid[4*p+b]            = port_valid[4*b+p];
                assign ret_bus_tag[16*p+4*b +: 4]      = port_tag[16*b+4*p +: 4];
                assign ret_bus_index[20*p+5*b +: 5]    = port_index[20*b+5*p +: 5];
            end
        end
    endgenerate

    assign fill_grant = |fill_granted;

endmodule
