module core_port #(
    parameter WAIT_DEPTH = 8
) (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_en,
    input  wire          req_valid,
    output wire          req_ready,
    input  wire [35:0]   req_data,
    output wire          ret_valid,
    output wire [3:0]    ret_tag,
    output wire [4:0]    ret_index,
    output wire          ret_last,
    output wire [255:0]  ret_data,
    input  wire          wr_valid,
    output wire          wr_ready,
    input  wire          wr_mark,
    input  wire [26:0]   wr_addr,
    input  wire [255:0]  wr_data,
    input  wire [111:0]  rows_done,
    input  wire [15:0]   slot_complete,
    input  wire [31:0]   slot_gen,
    input  wire          desc_take,
    input  wire [3:0]    desc_slot,
    output wire          offer_valid,
    output wire [1:0]    offer_bank,
    output wire [5:0]    offer_set,
    output wire [8:0]    offer_x,
    output wire [10:0]   offer_y,
    output wire [3:0]    offer_slot,
    output wire [1:0]    offer_plane,
    output wire [1:0]    offer_gen,
    output wire [1:0]    offer_mask,
    output wire [3:0]    offer_tag,
    output wire [4:0]    offer_index0,
    output wire [4:0]    offer_index1,
    input  wire          offer_grant,
    input  wire [3:0]    bank_closing,
    input  wire          offer_passed,
    output wire          write_valid,
    output wire [1:0]    write_bank,
    output wire [5:0]    write_set,
    output wire [8:0]    write_x,
    output wire [10:0]   write_y,
    output wire [3:0]    write_slot,
    output wire [1:0]    write_plane,
    output wire [1:0]    write_gen,
    output wire [1:0]    write_mask,
    output wire [255:0]  write_line,
    output wire [255:0]  write_late_line,
    input  wire          write_grant,
    output wire          mark_valid,
    output wire [3:0]    mark_slot,
    output wire [6:0]    mark_rows,
    input  wire [3:0]    bus_valid,
    input  wire [15:0]   bus_tag,
    input  wire [19:0]   bus_index,
    input  wire [1023:0] bus_data
);

    // queue room counts every request past the pins until it is issued
    localparam [4:0] ROOM = WAIT_DEPTH[4:0];

    reg  [4:0] reserved;
    wire       accept = req_valid & req_ready;
    wire       issue_valid;
    wire       issue_ready;
    wire [35:0] issue_request;

    assign req_ready = ~rst & (reserved < ROOM);

    always @(posedge clk) begin
        if (rst) begin
            reserved <= 5'd0;
        end else begin
            reserved <= reserved + {4'd0, accept} - {4'd0, issue_valid};
        end
    end

    // request register
    reg        request_valid;
    reg [35:0] request;

    always @(posedge clk) begin
        if (rst) begin
            request_valid <= 1'b0;
        end else begin
            request_valid <= accept;
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            request <= req_data;
        end
    end

    wire [10:0] request_y      = request[20:10];
    wire [1:0]  request_plane  = request[22:21];
    wire [3:0]  request_slot   = request[26:23];
    wire [1:0]  request_width  = request[28:27];
    wire [2:0]  request_height = request[31:29];
    wire [3:0]  request_tag    = request[35:32];

    // needed row and gate check
    wire [6:0] needed;

    needed_row u_needed_row (
        .y      (request_y),
        .height (request_height),
        .plane  (request_plane),
        .carry  (1'b0),
        .row    (needed)
    );

    wire request_open = slot_complete[request_slot] | (rows_done[7*request_slot +: 7] > needed);

    reg        arrival_valid;
    reg [35:0] arrival_request;
    reg [6:0]  arrival_needed;
    reg        arrival_open;

    always @(posedge clk) begin
        if (rst) begin
            arrival_valid <= 1'b0;
        end else begin
            arrival_valid <= request_valid;
        end
    end

    always @(posedge clk) begin
        arrival_request <= request;
        arrival_needed  <= needed;
        arrival_open    <= request_open;
    end

    wait_queue #(
        .DEPTH (WAIT_DEPTH)
    ) u_wait_queue (
        .clk             (clk),
        .rst             (rst),
        .rows_done       (rows_done),
        .slot_complete   (slot_complete),
        .arrival_valid   (arrival_valid),
        .arrival_request (arrival_request),
        .arrival_needed  (arrival_needed),
        .arrival_open    (arrival_open),
        .issue_ready     (issue_ready),
        .issue_valid     (issue_valid),
        .issue_request   (issue_request)
    );

    block_walker u_block_walker (
        .clk           (clk),
        .rst           (rst),
        .slot_gen      (slot_gen),
        .issue_valid   (issue_valid),
        .issue_request (issue_request),
        .issue_ready   (issue_ready),
        .offer_valid   (offer_valid),
        .offer_bank    (offer_bank),
        .offer_set     (offer_set),
        .offer_x       (offer_x),
        .offer_y       (offer_y),
        .offer_slot    (offer_slot),
        .offer_plane   (offer_plane),
        .offer_gen     (offer_gen),
        .offer_mask    (offer_mask),
        .offer_tag     (offer_tag),
        .offer_index0  (offer_index0),
        .offer_index1  (offer_index1),
        .offer_grant   (offer_grant),
        .bank_closing  (bank_closing),
        .offer_passed  (offer_passed)
    );

    // lines due for the tag
    wire [2:0] columns = {1'b0, request_width} + 3'd1;
    wire [3:0] rows    = {1'b0, request_height} + 4'd1;
    wire [5:0] lines   = columns * rows;

    return_path u_return_path (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .count_valid (request_valid),
        .count_tag   (request_tag),
        .count_lines (lines),
        .bus_valid   (bus_valid),
        .bus_tag     (bus_tag),
        .bus_index   (bus_index),
        .bus_data    (bus_data),
        .ret_valid   (ret_valid),
        .ret_tag     (ret_tag),
        .ret_index   (ret_index),
        .ret_last    (ret_last),
        .ret_data    (ret_data)
    );

    write_intake u_write_intake (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .slot_gen        (slot_gen),
        .desc_take       (desc_take),
        .desc_slot       (desc_slot),
        .wr_valid        (wr_valid),
        .wr_ready        (wr_ready),
        .wr_mark         (wr_mark),
        .wr_addr         (wr_addr),
        .wr_data         (wr_data),
        .write_valid     (write_valid),
        .write_bank      (write_bank),
        .write_set       (write_set),
        .write_x         (write_x),
        .write_y         (write_y),
        .write_slot      (write_slot),
        .write_plane     (write_plane),
        .write_gen       (write_gen),
        .write_mask      (write_mask),
        .write_line      (write_line),
        .write_late_line (write_late_line),
        .write_grant     (write_grant),
        .mark_valid      (mark_valid),
        .mark_slot       (mark_slot),
        .mark_rows       (mark_rows)
    );

endmodule
