module miss_unit (
    input  wire         clk,
    input  wire         rst,
    input  wire         fab_clk,
    input  wire         fab_rst,
    input  wire         scan_en,

    input  wire [3:0]   read_grant,
    input  wire [3:0]   read_done,
    output wire [3:0]   read_allow,

    input  wire [3:0]   miss_valid,
    input  wire [15:0]  miss_slot,
    input  wire [7:0]   miss_gen,
    input  wire [7:0]   miss_plane,
    input  wire [35:0]  miss_x,
    input  wire [43:0]  miss_y,
    input  wire [7:0]   miss_mask,
    input  wire [7:0]   miss_port,
    input  wire [15:0]  miss_tag,
    input  wire [19:0]  miss_index0,
    input  wire [19:0]  miss_index1,

    output reg          fill_valid,
    output wire [1:0]   fill_bank,
    output reg  [3:0]   fill_slot,
    output reg  [1:0]   fill_gen,
    output reg  [1:0]   fill_plane,
    output reg  [8:0]   fill_x,
    output reg  [10:0]  fill_y,
    output wire         fill_alloc,
    output wire [255:0] fill_line0,
    output reg  [255:0] fill_line1,
    output wire [3:0]   fill_wait_valid,
    output wire [15:0]  fill_wait_tag,
    output wire [7:0]   fill_wait_mask,
    output wire [19:0]  fill_wait_index0,
    output wire [19:0]  fill_wait_index1,
    input  wire         fill_grant,

    input  wire [15:0]  prot_live,
    input  wire [31:0]  slot_gen,

    output wire [3:0]   lookup_slot,
    output wire [1:0]   lookup_plane,
    input  wire [25:0]  lookup_base,
    input  wire [9:0]   lookup_stride,

    output reg          read_error,
    output wire         late_fill,
    output reg  [4:0]   miss_in_use,

    output wire         axi_arvalid,
    input  wire         axi_arready,
    output wire [3:0]   axi_arid,
    output wire [31:0]  axi_araddr,
    output wire [7:0]   axi_arlen,
    output wire [2:0]   axi_arsize,
    output wire [1:0]   axi_arburst,
    input  wire         axi_rvalid,
    output wire         axi_rready,
    input  wire [3:0]   axi_rid,
    input  wire [255:0] axi_rdata,
    input  wire [1:0]   axi_rresp,
    input  wire         axi_rlast
);

    // resets across the crossing
    wire fab_rst_sync;
    wire core_rst_sync;

    sync_bit u_fab_rst_sync (
        .clk (clk),
        .d   (fab_rst),
        .q   (fab_rst_sync)
    );

    sync_bit u_core_rst_sync (
        .clk (fab_clk),
        .d   (rst),
        .q   (core_rst_sync)
    );

    wire core_side_clear = rst | fab_rst_sync;
    wire fab_side_clear  = fab_rst | core_rst_sync;

    // entry state
    reg  [15:0]  busy;
    reg  [15:0]  issued;
    reg  [15:0]  presented;
    reg  [15:0]  beat0_error;
    reg  [3:0]   entry_slot   [0:15];
    reg  [1:0]   entry_gen    [0:15];
    reg  [1:0]   entry_plane  [0:15];
    reg  [8:0]   entry_x      [0:15];
    reg  [10:0]  entry_y      [0:15];
    reg  [3:0]   wait_valid   [0:15];
    reg  [15:0]  wait_tag     [0:15];
    reg  [7:0]   wait_mask    [0:15];
    reg  [19:0]  wait_index0  [0:15];
    reg  [19:0]  wait_index1  [0:15];

    // missed reads, registered as they arrive
    reg  [3:0]   held_valid;
    reg  [15:0]  held_slot;
    reg  [7:0]   held_gen;
    reg  [7:0]   held_plane;
    reg  [35:0]  held_x;
    reg  [43:0]  held_y;
    reg  [7:0]   held_mask;
    reg  [7:0]   held_port;
    reg  [15:0]  held_tag;
    reg  [19:0]  held_index0;
    reg  [19:0]  held_index1;

    always @(posedge clk) begin
        if (rst) begin
            held_valid <= 4'b0;
        end else begin
            held_valid <= miss_valid;
        end
    end

    always @(posedge clk) begin
        held_slot   <= miss_slot;
        held_gen    <= miss_gen;
        held_plane  <= miss_plane;
        held_x      <= miss_x;
        held_y      <= miss_y;
        held_mask   <= miss_mask;
        held_port   <= miss_port;
        held_tag    <= miss_tag;
        held_index0 <= miss_index0;
        held_index1 <= miss_index1;
    end

    // merge or allocate
    reg  [15:0] same_pair;
    reg  [15:0] merge_target;
    reg  [15:0] alloc_target;
    reg  [3:0]  merge_found;
    reg  [3:0]  free_found;

    always @(*) begin : merge_select
        integer entry;
        integer bank;
        integer way;

        for (entry = 0; entry < 16; entry = entry + 1) begin
            bank = entry / 4;
            same_pair[entry] = busy[entry] & ~presented[entry]
                & (entry_slot[entry]  == held_slot[4*bank +: 4])
                & (entry_gen[entry]   == held_gen[2*bank +: 2])
                & (entry_plane[entry] == held_plane[2*bank +: 2])
                & (entry_x[entry]     == held_x[9*bank +: 9])
                & (entry_y[entry]     == held_y[11*bank +: 11])
                & ~wait_valid[entry][held_port[2*bank +: 2]];
        end

        for (bank = 0; bank < 4; bank = bank + 1) begin
            merge_found[bank] = 1'b0;
            free_found[bank]  = 1'b0;
            for (way = 0; way < 4; way = way + 1) begin
                entry = 4 * bank + way;
                merge_target[entry] = held_valid[bank] & same_pair[entry] & ~merge_found[bank];
                merge_found[bank]   = merge_found[bank] | same_pair[entry];
                alloc_target[entry] = ~busy[entry] & ~free_found[bank];
                free_found[bank]    = free_found[bank] | ~busy[entry];
            end
            for (way = 0; way < 4; way = way + 1) begin
                entry = 4 * bank + way;
                alloc_target[entry] = alloc_target[entry] & held_valid[bank] & ~merge_found[bank];
            end
        end
    end

    always @(posedge clk) begin : waiter_write
        integer entry;
        integer bank;
        integer port;

        for (entry = 0; entry < 16; entry = entry + 1) begin
            bank = entry / 4;
            if (alloc_target[entry]) begin
                entry_slot[entry]  <= held_slot[4*bank +: 4];
                entry_gen[entry]   <= held_gen[2*bank +: 2];
                entry_plane[entry] <= held_plane[2*bank +: 2];
                entry_x[entry]     <= held_x[9*bank +: 9];
                entry_y[entry]     <= held_y[11*bank +: 11];
            end
            for (port = 0; port < 4; port = port + 1) begin
                if ((merge_target[entry] | alloc_target[entry]) & (held_port[2*bank +: 2] == port[1:0])) begin
                    wait_tag[entry][4*port +: 4]    <= held_tag[4*bank +: 4];
                    wait_mask[entry][2*port +: 2]   <= held_mask[2*bank +: 2];
                    wait_index0[entry][5*port +: 5] <= held_index0[5*bank +: 5];
                    wait_index1[entry][5*port +: 5] <= held_index1[5*bank +: 5];
                end
            end
        end
    end

    always @(posedge clk) begin : waiter_valid
        integer entry;
        integer bank;

        for (entry = 0; entry < 16; entry = entry + 1) begin
            bank = entry / 4;
            if (rst) begin
                wait_valid[entry] <= 4'b0;
            end else if (alloc_target[entry]) begin
                wait_valid[entry] <= 4'b1 << held_port[2*bank +: 2];
            end else if (merge_target[entry]) begin
                wait_valid[entry] <= wait_valid[entry] | (4'b1 << held_port[2*bank +: 2]);
            end
        end
    end

    // reservations
    reg  [2:0] reserved [0:3];
    reg  [3:0] allow;

    always @(posedge clk) begin : reservation_count
        integer bank;

        for (bank = 0; bank < 4; bank = bank + 1) begin
            if (rst) begin
                reserved[bank] <= 3'd0;
            end else begin
                reserved[bank] <= reserved[bank] + {2'b0, read_grant[bank]}
                    - {2'b0, read_done[bank]} - {2'b0, held_valid[bank]};
            end
        end
    end

    always @(*) begin : allow_check
        integer bank;
        integer way;
        reg [2:0] busy_count;

        for (bank = 0; bank < 4; bank = bank + 1) begin
            busy_count = 3'd0;
            for (way = 0; way < 4; way = way + 1) begin
                busy_count = busy_count + {2'b0, busy[4*bank + way]};
            end
            allow[bank] = ({1'b0, busy_count} + {1'b0, reserved[bank]}) < 4'd4;
        end
    end

    assign read_allow = allow;

    // address pipeline
    reg  [15:0] issue_pick;
    reg         issue_found;
    reg  [3:0]  issue_pick_entry;

    always @(*) begin : issue_select
        integer entry;

        issue_pick       = 16'b0;
        issue_found      = 1'b0;
        issue_pick_entry = 4'd0;
        for (entry = 0; entry < 16; entry = entry + 1) begin
            if (busy[entry] & ~issued[entry] & ~issue_found) begin
                issue_pick[entry] = 1'b1;
                issue_pick_entry  = entry[3:0];
            end
            issue_found = issue_found | (busy[entry] & ~issued[entry]);
        end
    end

    reg         lookup_valid;
    reg  [3:0]  lookup_entry;
    reg  [3:0]  lookup_slot_held;
    reg  [1:0]  lookup_plane_held;
    reg         product_valid;
    reg  [3:0]  product_entry;
    reg  [25:0] product_base;
    reg  [8:0]  product_x;
    reg  [10:0] product_y;
    reg  [9:0]  product_stride;
    reg         sum_valid;
    reg  [3:0]  sum_entry;
    reg  [25:0] sum_base;
    reg  [8:0]  sum_x;
    reg  [15:0] sum_low;
    reg  [15:0] sum_high;

    wire [25:0] request_addr;
    wire        request_ready;
    wire        request_failed;

    always @(posedge clk) begin
        if (core_side_clear) begin
            lookup_valid  <= 1'b0;
            product_valid <= 1'b0;
            sum_valid     <= 1'b0;
        end else begin
            lookup_valid  <= issue_found;
            product_valid <= lookup_valid;
            sum_valid     <= product_valid;
        end
    end

    always @(posedge clk) begin
        lookup_entry      <= issue_pick_entry;
        lookup_slot_held  <= entry_slot[issue_pick_entry];
        lookup_plane_held <= entry_plane[issue_pick_entry];
        product_entry     <= lookup_entry;
        product_base      <= lookup_base;
        product_x         <= entry_x[lookup_entry];
        product_y         <= entry_y[lookup_entry];
        product_stride    <= lookup_stride;
        sum_entry         <= product_entry;
        sum_base          <= product_base;
        sum_x             <= product_x;
        sum_low           <= product_y * product_stride[4:0];
        sum_high          <= product_y * product_stride[9:5];
    end

    assign lookup_slot    = lookup_slot_held;
    assign lookup_plane   = lookup_plane_held;
    assign request_addr   = sum_base + {17'b0, sum_x} + {10'b0, sum_low} + {5'b0, sum_high, 5'b0};
    assign request_failed = sum_valid & ~request_ready;

    // crossing to the fabric side
    wire         fab_req_valid;
    wire         fab_req_ready;
    wire [29:0]  fab_req_data;
    wire         fab_beat_valid;
    wire         fab_beat_ready;
    wire [262:0] fab_beat_data;
    wire         beat_valid;
    wire         beat_ready;
    wire [262:0] beat_data;

    cdc_fifo #(
        .WIDTH (30),
        .DEPTH (4)
    ) u_request_fifo (
        .wr_clk   (clk),
        .wr_rst   (core_side_clear),
        .wr_valid (sum_valid),
        .wr_ready (request_ready),
        .wr_data  ({request_addr, sum_entry}),
        .rd_clk   (fab_clk),
        .rd_rst   (fab_side_clear),
        .rd_valid (fab_req_valid),
        .rd_ready (fab_req_ready),
        .rd_data  (fab_req_data),
        .scan_en  (scan_en)
    );

    axi_reader u_axi_reader (
        .clk           (fab_clk),
        .rst           (fab_rst),
        .core_rst_sync (core_rst_sync),
        .req_valid     (fab_req_valid),
        .req_ready     (fab_req_ready),
        .req_data      (fab_req_data),
        .beat_valid    (fab_beat_valid),
        .beat_ready    (fab_beat_ready),
        .beat_data     (fab_beat_data),
        .axi_arvalid   (axi_arvalid),
        .axi_arready   (axi_arready),
        .axi_arid      (axi_arid),
        .axi_araddr    (axi_araddr),
        .axi_arlen     (axi_arlen),
        .axi_arsize    (axi_arsize),
        .axi_arburst   (axi_arburst),
        .axi_rvalid    (axi_rvalid),
        .axi_rready    (axi_rready),
        .axi_rid       (axi_rid),
        .axi_rdata     (axi_rdata),
        .axi_rresp     (axi_rresp),
        .axi_rlast     (axi_rlast)
    );

    cdc_fifo #(
        .WIDTH (263),
        .DEPTH (8)
    ) u_beat_fifo (
        .wr_clk   (fab_clk),
        .wr_rst   (fab_side_clear),
        .wr_valid (fab_beat_valid),
        .wr_ready (fab_beat_ready),
        .wr_data  (fab_beat_data),
        .rd_clk   (clk),
        .rd_rst   (core_side_clear),
        .rd_valid (beat_valid),
        .rd_ready (beat_ready),
        .rd_data  (beat_data),
        .scan_en  (scan_en)
    );

    // returning beats
    wire [3:0]  beat_id    = beat_data[262:259];
    wire        beat_last  = beat_data[258];
    wire        beat_bad   = beat_data[257:256] != 2'b00;
    wire        beat0_take = beat_valid & ~beat_last;
    wire        fill_load  = beat_valid & beat_last & ~fill_valid;

    assign beat_ready = ~beat_last | ~fill_valid;

    // beat 0 buffers
    wire [4095:0] beat0_lines;

    genvar line_index;
    generate
        for (line_index = 0; line_index < 16; line_index = line_index + 1) begin : g_beat0
            localparam [3:0] ID = line_index;

            wire        line_clk;
            reg [255:0] line;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (beat0_take & (beat_id == ID)),
                .test_enable (scan_en),
                .gated_clk   (line_clk)
            );

            always @(posedge line_clk) begin
                line <= beat_data[255:0];
            end

            assign beat0_lines[256*line_index +: 256] = line;
        end
    endgenerate

    always @(posedge clk) begin
        if (beat0_take) begin
            beat0_error[beat_id] <= beat_bad;
        end
    end

    // fill presentation
    reg  [3:0] fill_entry;
    reg        fill_error;
    wire       fill_line1_clk;

    clock_gate u_fill_gate (
        .clk         (clk),
        .enable      (fill_load),
        .test_enable (scan_en),
        .gated_clk   (fill_line1_clk)
    );

    // the line 1 register is also read in the cycle after the grant, so it
    // only reloads with the next fill
    always @(posedge fill_line1_clk) begin
        fill_line1 <= beat_data[255:0];
    end

    always @(posedge clk) begin
        if (rst) begin
            fill_valid <= 1'b0;
        end else if (fill_load) begin
            fill_valid <= 1'b1;
        end else if (fill_grant) begin
            fill_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            fill_entry <= 4'd0;
            fill_error <= 1'b0;
            fill_slot  <= 4'd0;
            fill_gen   <= 2'd0;
        end else if (fill_load) begin
            fill_entry <= beat_id;
            fill_error <= beat0_error[beat_id] | beat_bad;
            fill_slot  <= entry_slot[beat_id];
            fill_gen   <= entry_gen[beat_id];
        end
    end

    always @(posedge clk) begin
        if (fill_load) begin
            fill_plane <= entry_plane[beat_id];
            fill_x     <= entry_x[beat_id];
            fill_y     <= entry_y[beat_id];
        end
    end

    // kept as its own net so that stepping b0 can also take it to the
    // late_fill flag by a metal change
    (* keep *) wire fill_unreferenced;

    assign fill_unreferenced = ~prot_live[fill_slot] | (slot_gen[2*fill_slot +: 2] != fill_gen);

    assign fill_bank        = fill_entry[3:2];
    assign fill_alloc       = ~fill_error & ~fill_unreferenced;
    assign late_fill        = fill_grant & fill_unreferenced;
    assign fill_line0       = beat0_lines[256*fill_entry +: 256];
    assign fill_wait_valid  = wait_valid[fill_entry];
    assign fill_wait_tag    = wait_tag[fill_entry];
    assign fill_wait_mask   = wait_mask[fill_entry];
    assign fill_wait_index0 = wait_index0[fill_entry];
    assign fill_wait_index1 = wait_index1[fill_entry];

    // entry life
    always @(posedge clk) begin : entry_state
        integer entry;

        for (entry = 0; entry < 16; entry = entry + 1) begin
            if (rst) begin
                busy[entry]      <= 1'b0;
                issued[entry]    <= 1'b0;
                presented[entry] <= 1'b0;
            end else begin
                if (alloc_target[entry]) begin
                    busy[entry]      <= 1'b1;
                    issued[entry]    <= 1'b0;
                    presented[entry] <= 1'b0;
                end

                if (fill_grant & (fill_entry == entry[3:0])) begin
                    busy[entry] <= 1'b0;
                end

                if (fill_load & (beat_id == entry[3:0])) begin
                    presented[entry] <= 1'b1;
                end

                if (issue_pick[entry] & ~fab_rst_sync) begin
                    issued[entry] <= 1'b1;
                end

                if (request_failed & (sum_entry == entry[3:0])) begin
                    issued[entry] <= 1'b0;
                end

                // a fabric reset loses every read that has not reached the
                // fill register, so those entries read again
                if (fab_rst_sync & ~presented[entry]) begin
                    issued[entry] <= 1'b0;
                end
            end
        end
    end

    // status
    reg [4:0] in_use;

    always @(*) begin : count_busy
        integer entry;

        in_use = 5'd0;
        for (entry = 0; entry < 16; entry = entry + 1) begin
            in_use = in_use + {4'b0, busy[entry]};
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            read_error  <= 1'b0;
            miss_in_use <= 5'd0;
        end else begin
            read_error  <= beat_valid & beat_ready & beat_bad;
            miss_in_use <= in_use;
        end
    end

endmodule
