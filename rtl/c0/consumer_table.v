module consumer_table (
    input  wire         clk,
    input  wire         rst,

    input  wire         desc_valid,
    input  wire         desc_ready,
    input  wire [3:0]   desc_slot,
    input  wire [15:0]  desc_refs,

    input  wire [3:0]   margin,
    input  wire [111:0] rows_done,
    input  wire [15:0]  slot_complete,

    output wire [15:0]  prot_live,
    output reg  [15:0]  prot_live_next,
    output reg  [111:0] prot_row_next,
    output reg  [79:0]  consumer_count,
    output reg  [111:0] consumer_slowest
);

    // bit 16 * s + c: the picture in slot c is a pending consumer of slot s
    reg  [255:0] pending;
    reg  [15:0]  fresh_first;
    reg  [15:0]  fresh_second;
    reg  [15:0]  zero_second;
    wire [15:0]  zero_first;
    reg  [111:0] rows_seen;
    reg  [119:0] order;

    wire desc_take = desc_valid & desc_ready;

    assign zero_first = desc_take ? desc_refs : 16'b0;

    function integer pair_index;
        input integer low;
        input integer high;
        begin
            pair_index = low * 15 - (low * (low - 1)) / 2 + high - low - 1;
        end
    endfunction

    // consumers
    always @(posedge clk) begin : consumer_set
        integer consumer;
        integer slot;

        for (consumer = 0; consumer < 16; consumer = consumer + 1) begin
            for (slot = 0; slot < 16; slot = slot + 1) begin
                if (rst) begin
                    pending[16*slot + consumer] <= 1'b0;
                end else if (desc_take & (desc_slot == consumer[3:0])) begin
                    pending[16*slot + consumer] <= desc_refs[slot];
                end else if (slot_complete[consumer] & ~fresh_first[consumer] & ~fresh_second[consumer]) begin
                    pending[16*slot + consumer] <= 1'b0;
                end
            end
        end
    end

    // The progress gate must show rows done and the complete bit of a
    // described slot cleared at most two cycles after slot_desc. Until then
    // the old values of the new consumer are ignored and its rows count as 0.
    always @(posedge clk) begin : fresh_consumers
        integer consumer;

        for (consumer = 0; consumer < 16; consumer = consumer + 1) begin
            if (rst) begin
                fresh_first[consumer]  <= 1'b0;
                fresh_second[consumer] <= 1'b0;
            end else begin
                fresh_first[consumer]  <= desc_take & (desc_slot == consumer[3:0]);
                fresh_second[consumer] <= fresh_first[consumer];
            end
        end
    end

    genvar slot_index;
    generate
        for (slot_index = 0; slot_index < 16; slot_index = slot_index + 1) begin : g_live
            assign prot_live[slot_index] = |pending[16*slot_index +: 16];
        end
    endgenerate

    // next protection state
    // Each bank registers prot_live and prot_row from these values, because the table is placed at the west end,
    // far from the east banks. prot_live_next must equal the OR of what pending loads in the same cycle.
    always @(*) begin : live_next
        integer consumer;
        integer slot;
        reg     held;

        for (slot = 0; slot < 16; slot = slot + 1) begin
            prot_live_next[slot] = desc_take & desc_refs[slot];
            for (consumer = 0; consumer < 16; consumer = consumer + 1) begin
                held = ~(desc_take & (desc_slot == consumer[3:0])) &
                       ~(slot_complete[consumer] & ~fresh_first[consumer] & ~fresh_second[consumer]);
                prot_live_next[slot] = prot_live_next[slot] | (held & pending[16*slot + consumer]);
            end
            prot_live_next[slot] = prot_live_next[slot] & ~rst;
        end
    end

    // slowest consumer, first stage: rows and their order
    reg [111:0] rows_now;

    always @(*) begin : rows_mask
        integer consumer;

        for (consumer = 0; consumer < 16; consumer = consumer + 1) begin
            if (fresh_first[consumer] | fresh_second[consumer]) begin
                rows_now[7*consumer +: 7] = 7'd0;
            end else begin
                rows_now[7*consumer +: 7] = rows_done[7*consumer +: 7];
            end
        end
    end

    always @(posedge clk) begin : rows_order
        integer low;
        integer high;

        rows_seen <= rows_now;
        for (low = 0; low < 16; low = low + 1) begin
            for (high = low + 1; high < 16; high = high + 1) begin
                order[pair_index(low, high)] <= rows_now[7*low +: 7] <= rows_now[7*high +: 7];
            end
        end
    end

    // second stage: pick the slowest of each slot set
    // The set is one cycle newer than the rows. Rows only grow, apart from
    // a new consumer, whose references are held at 0 until its own rows
    // read 0 here, so the result can only be lower than the true minimum.
    reg [111:0] slowest_now;

    always @(*) begin : slowest_pick
        integer slot;
        integer consumer;
        integer other;
        reg     wins;

        for (slot = 0; slot < 16; slot = slot + 1) begin
            slowest_now[7*slot +: 7] = 7'd0;
            for (consumer = 0; consumer < 16; consumer = consumer + 1) begin
                wins = pending[16*slot + consumer];
                for (other = 0; other < 16; other = other + 1) begin
                    if (other > consumer) begin
                        wins = wins & (~pending[16*slot + other] | order[pair_index(consumer, other)]);
                    end else if (other < consumer) begin
                        wins = wins & (~pending[16*slot + other] | ~order[pair_index(other, consumer)]);
                    end
                end
                slowest_now[7*slot +: 7] = slowest_now[7*slot +: 7] | ({7{wins}} & rows_seen[7*consumer +: 7]);
            end
        end
    end

    // third stage: margin; a new consumer zeroes its references at once
    always @(posedge clk) begin
        if (rst) begin
            zero_second <= 16'b0;
        end else begin
            zero_second <= zero_first;
        end
    end

    // protected row, registered in each bank
    always @(*) begin : protection_next
        integer slot;

        for (slot = 0; slot < 16; slot = slot + 1) begin
            if (rst | zero_first[slot] | zero_second[slot]) begin
                prot_row_next[7*slot +: 7] = 7'd0;
            end else if (consumer_slowest[7*slot +: 7] > {3'b0, margin}) begin
                prot_row_next[7*slot +: 7] = consumer_slowest[7*slot +: 7] - {3'b0, margin};
            end else begin
                prot_row_next[7*slot +: 7] = 7'd0;
            end
        end
    end

    always @(posedge clk) begin : protection
        integer slot;

        for (slot = 0; slot < 16; slot = slot + 1) begin
            if (rst | zero_first[slot] | zero_second[slot]) begin
                consumer_slowest[7*slot +: 7] <= 7'd0;
            end else begin
                consumer_slowest[7*slot +: 7] <= slowest_now[7*slot +: 7];
            end
        end
    end

    // counts
    reg [79:0] count_now;

    always @(*) begin : count_pending
        integer slot;
        integer consumer;

        for (slot = 0; slot < 16; slot = slot + 1) begin
            count_now[5*slot +: 5] = 5'd0;
            for (consumer = 0; consumer < 16; consumer = consumer + 1) begin
                count_now[5*slot +: 5] = count_now[5*slot +: 5] + {4'b0, pending[16*slot + consumer]};
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            consumer_count <= 80'b0;
        end else begin
            consumer_count <= count_now;
        end
    end

endmodule
