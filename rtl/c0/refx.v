module refx #(
    parameter WAIT_DEPTH = 8
) (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         fab_clk,
    input  wire         fab_rst_n,

    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out,

    input  wire         cp0_req_valid,
    output wire         cp0_req_ready,
    input  wire [47:0]  cp0_req_data,
    output wire         cp0_ret_valid,
    output wire [3:0]   cp0_ret_tag,
    output wire [4:0]   cp0_ret_index,
    output wire         cp0_ret_last,
    output wire [255:0] cp0_ret_data,
    input  wire         cp0_wr_valid,
    output wire         cp0_wr_ready,
    input  wire         cp0_wr_mark,
    input  wire [31:0]  cp0_wr_addr,
    input  wire [255:0] cp0_wr_data,
    output wire         cp0_job_valid,
    input  wire         cp0_job_ready,
    output wire [63:0]  cp0_job_data,

    input  wire         cp1_req_valid,
    output wire         cp1_req_ready,
    input  wire [47:0]  cp1_req_data,
    output wire         cp1_ret_valid,
    output wire [3:0]   cp1_ret_tag,
    output wire [4:0]   cp1_ret_index,
    output wire         cp1_ret_last,
    output wire [255:0] cp1_ret_data,
    input  wire         cp1_wr_valid,
    output wire         cp1_wr_ready,
    input  wire         cp1_wr_mark,
    input  wire [31:0]  cp1_wr_addr,
    input  wire [255:0] cp1_wr_data,
    output wire         cp1_job_valid,
    input  wire         cp1_job_ready,
    output wire [63:0]  cp1_job_data,

    input  wire         cp2_req_valid,
    output wire         cp2_req_ready,
    input  wire [47:0]  cp2_req_data,
    output wire         cp2_ret_valid,
    output wire [3:0]   cp2_ret_tag,
    output wire [4:0]   cp2_ret_index,
    output wire         cp2_ret_last,
    output wire [255:0] cp2_ret_data,
    input  wire         cp2_wr_valid,
    output wire         cp2_wr_ready,
    input  wire         cp2_wr_mark,
    input  wire [31:0]  cp2_wr_addr,
    input  wire [255:0] cp2_wr_data,
    output wire         cp2_job_valid,
    input  wire         cp2_job_ready,
    output wire [63:0]  cp2_job_data,

    input  wire         cp3_req_valid,
    output wire         cp3_req_ready,
    input  wire [47:0]  cp3_req_data,
    output wire         cp3_ret_valid,
    output wire [3:0]   cp3_ret_tag,
    output wire [4:0]   cp3_ret_index,
    output wire         cp3_ret_last,
    output wire [255:0] cp3_ret_data,
    input  wire         cp3_wr_valid,
    output wire         cp3_wr_ready,
    input  wire         cp3_wr_mark,
    input  wire [31:0]  cp3_wr_addr,
    input  wire [255:0] cp3_wr_data,
    output wire         cp3_job_valid,
    input  wire         cp3_job_ready,
    output wire [63:0]  cp3_job_data,

    input  wire         cfg_valid,
    output wire         cfg_ready,
    input  wire [127:0] cfg_data,
    input  wire [15:0]  cfg_keep,
    input  wire         cfg_last,
    output wire         cfg_sts_valid,
    input  wire         cfg_sts_ready,
    output wire [63:0]  cfg_sts_data,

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

    // resets
    wire core_rst;
    wire fab_rst;

    reset_sync u_core_reset (
        .clk       (core_clk),
        .raw_rst_n (core_rst_n),
        .rst       (core_rst)
    );

    reset_sync u_fab_reset (
        .clk       (fab_clk),
        .raw_rst_n (fab_rst_n),
        .rst       (fab_rst)
    );

    // chains are stitched after placement
    assign scan_out = 8'd0;

    // slot table and consumers
    wire [31:0]  slot_gen;
    wire [111:0] slot_height;
    wire         slot_desc;
    wire [3:0]   slot_desc_slot;
    wire         desc_take;
    wire [3:0]   desc_slot;
    wire [31:0]  slot_gen_next;
    wire [15:0]  prot_live;
    wire [15:0]  prot_live_next;
    wire [111:0] prot_row_next;
    wire [79:0]  consumer_count;
    wire [111:0] consumer_slowest;
    wire [111:0] rows_done;
    wire [15:0]  slot_complete;

    // miss seam
    wire [3:0]   read_allow;
    wire [3:0]   read_grant;
    wire [3:0]   read_done;
    wire [3:0]   miss_valid;
    wire [15:0]  miss_slot;
    wire [7:0]   miss_gen;
    wire [7:0]   miss_plane;
    wire [35:0]  miss_x;
    wire [43:0]  miss_y;
    wire [7:0]   miss_mask;
    wire [7:0]   miss_port;
    wire [15:0]  miss_tag;
    wire [19:0]  miss_index0;
    wire [19:0]  miss_index1;

    // fill seam
    wire         fill_valid;
    wire [1:0]   fill_bank;
    wire [3:0]   fill_slot;
    wire [1:0]   fill_gen;
    wire [1:0]   fill_plane;
    wire [8:0]   fill_x;
    wire [10:0]  fill_y;
    wire         fill_alloc;
    wire [255:0] fill_line0;
    wire [255:0] fill_line1;
    wire [3:0]   fill_wait_valid;
    wire [15:0]  fill_wait_tag;
    wire [7:0]   fill_wait_mask;
    wire [19:0]  fill_wait_index0;
    wire [19:0]  fill_wait_index1;
    wire         fill_grant;

    // port requests to the arbiters
    wire [3:0]    offer_valid;
    wire [7:0]    offer_bank;
    wire [23:0]   offer_set;
    wire [35:0]   offer_x;
    wire [43:0]   offer_y;
    wire [15:0]   offer_slot;
    wire [7:0]    offer_plane;
    wire [7:0]    offer_gen;
    wire [7:0]    offer_mask;
    wire [15:0]   offer_tag;
    wire [19:0]   offer_index0;
    wire [19:0]   offer_index1;
    wire [3:0]    offer_grant;
    wire [3:0]    bank_closing;
    wire [3:0]    offer_passed;
    wire [3:0]    write_valid;
    wire [7:0]    write_bank;
    wire [23:0]   write_set;
    wire [35:0]   write_x;
    wire [43:0]   write_y;
    wire [15:0]   write_slot;
    wire [7:0]    write_plane;
    wire [7:0]    write_gen;
    wire [7:0]    write_mask;
    wire [1023:0] write_line;
    wire [1023:0] write_late_line;
    wire [3:0]    write_grant;
    wire [3:0]    mark_valid;
    wire [15:0]   mark_slot;
    wire [27:0]   mark_rows;

    // operation buses to the banks
    wire [3:0]    op_valid;
    wire [7:0]    op_kind;
    wire [3:0]    op_clear;
    wire [3:0]    op_alloc;
    wire [23:0]   op_set;
    wire [31:0]   op_x;
    wire [43:0]   op_y;
    wire [15:0]   op_slot;
    wire [7:0]    op_plane;
    wire [7:0]    op_gen;
    wire [7:0]    op_mask;
    wire [3:0]    op_line_valid;
    wire [1023:0] op_line;

    // return buses from the banks
    wire [7:0]    look_hit;
    wire [3:0]    bank_ret_valid;
    wire [1023:0] bank_ret_data;
    wire [15:0]   ret_bus_valid;
    wire [63:0]   ret_bus_tag;
    wire [79:0]   ret_bus_index;

    // core ports
    wire [3:0]    req_valid = {cp3_req_valid, cp2_req_valid, cp1_req_valid, cp0_req_valid};
    wire [3:0]    req_ready;
    wire [143:0]  req_data = {cp3_req_data[35:0], cp2_req_data[35:0], cp1_req_data[35:0], cp0_req_data[35:0]};
    wire [3:0]    ret_valid;
    wire [15:0]   ret_tag;
    wire [19:0]   ret_index;
    wire [3:0]    ret_last;
    wire [1023:0] ret_data;
    wire [3:0]    wr_valid = {cp3_wr_valid, cp2_wr_valid, cp1_wr_valid, cp0_wr_valid};
    wire [3:0]    wr_ready;
    wire [3:0]    wr_mark = {cp3_wr_mark, cp2_wr_mark, cp1_wr_mark, cp0_wr_mark};
    wire [107:0]  wr_addr = {cp3_wr_addr[26:0], cp2_wr_addr[26:0], cp1_wr_addr[26:0], cp0_wr_addr[26:0]};
    wire [1023:0] wr_data = {cp3_wr_data, cp2_wr_data, cp1_wr_data, cp0_wr_data};

    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : g_port
            core_port #(
                .WAIT_DEPTH (WAIT_DEPTH)
            ) u_port (
                .clk             (core_clk),
                .rst             (core_rst),
                .scan_en         (scan_en),
                .req_valid       (req_valid[port]),
                .req_ready       (req_ready[port]),
                .req_data        (req_data[36*port +: 36]),
                .ret_valid       (ret_valid[port]),
                .ret_tag         (ret_tag[4*port +: 4]),
                .ret_index       (ret_index[5*port +: 5]),
                .ret_last        (ret_last[port]),
                .ret_data        (ret_data[256*port +: 256]),
                .wr_valid        (wr_valid[port]),
                .wr_ready        (wr_ready[port]),
                .wr_mark         (wr_mark[port]),
                .wr_addr         (wr_addr[27*port +: 27]),
                .wr_data         (wr_data[256*port +: 256]),
                .rows_done       (rows_done),
                .slot_complete   (slot_complete),
                .slot_gen        (slot_gen),
                .desc_take       (desc_take),
                .desc_slot       (desc_slot),
                .offer_valid     (offer_valid[port]),
                .offer_bank      (offer_bank[2*port +: 2]),
                .offer_set       (offer_set[6*port +: 6]),
                .offer_x         (offer_x[9*port +: 9]),
                .offer_y         (offer_y[11*port +: 11]),
                .offer_slot      (offer_slot[4*port +: 4]),
                .offer_plane     (offer_plane[2*port +: 2]),
                .offer_gen       (offer_gen[2*port +: 2]),
                .offer_mask      (offer_mask[2*port +: 2]),
                .offer_tag       (offer_tag[4*port +: 4]),
                .offer_index0    (offer_index0[5*port +: 5]),
                .offer_index1    (offer_index1[5*port +: 5]),
                .offer_grant     (offer_grant[port]),
                .bank_closing    (bank_closing),
                .offer_passed    (offer_passed[port]),
                .write_valid     (write_valid[port]),
                .write_bank      (write_bank[2*port +: 2]),
                .write_set       (write_set[6*port +: 6]),
                .write_x         (write_x[9*port +: 9]),
                .write_y         (write_y[11*port +: 11]),
                .write_slot      (write_slot[4*port +: 4]),
                .write_plane     (write_plane[2*port +: 2]),
                .write_gen       (write_gen[2*port +: 2]),
                .write_mask      (write_mask[2*port +: 2]),
                .write_line      (write_line[256*port +: 256]),
                .write_late_line (write_late_line[256*port +: 256]),
                .write_grant     (write_grant[port]),
                .mark_valid      (mark_valid[port]),
                .mark_slot       (mark_slot[4*port +: 4]),
                .mark_rows       (mark_rows[7*port +: 7]),
                .bus_valid       (ret_bus_valid[4*port +: 4]),
                .bus_tag         (ret_bus_tag[16*port +: 16]),
                .bus_index       (ret_bus_index[20*port +: 20]),
                .bus_data        (bank_ret_data)
            );
        end
    endgenerate

    assign {cp3_req_ready, cp2_req_ready, cp1_req_ready, cp0_req_ready} = req_ready;
    assign {cp3_wr_ready, cp2_wr_ready, cp1_wr_ready, cp0_wr_ready} = wr_ready;
    assign {cp3_ret_valid, cp2_ret_valid, cp1_ret_valid, cp0_ret_valid} = ret_valid;
    assign {cp3_ret_last, cp2_ret_last, cp1_ret_last, cp0_ret_last} = ret_last;
    assign {cp3_ret_tag, cp2_ret_tag, cp1_ret_tag, cp0_ret_tag} = ret_tag;
    assign {cp3_ret_index, cp2_ret_index, cp1_ret_index, cp0_ret_index} = ret_index;
    assign {cp3_ret_data, cp2_ret_data, cp1_ret_data, cp0_ret_data} = ret_data;

    // progress gate
    progress_gate u_gate (
        .clk            (core_clk),
        .rst            (core_rst),
        .scan_en        (scan_en),
        .slot_height    (slot_height),
        .slot_desc      (slot_desc),
        .slot_desc_slot (slot_desc_slot),
        .mark_valid     (mark_valid),
        .mark_slot      (mark_slot),
        .mark_rows      (mark_rows),
        .rows_done      (rows_done),
        .slot_complete  (slot_complete)
    );

    // arbiters and crossbar
    bank_xbar u_xbar (
        .clk              (core_clk),
        .rst              (core_rst),
        .scan_en          (scan_en),
        .slot_desc        (slot_desc),
        .read_allow       (read_allow),
        .offer_valid      (offer_valid),
        .offer_bank       (offer_bank),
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
        .offer_grant      (offer_grant),
        .bank_closing     (bank_closing),
        .offer_passed     (offer_passed),
        .write_valid      (write_valid),
        .write_bank       (write_bank),
        .write_set        (write_set),
        .write_x          (write_x),
        .write_y          (write_y),
        .write_slot       (write_slot),
        .write_plane      (write_plane),
        .write_gen        (write_gen),
        .write_mask       (write_mask),
        .write_line       (write_line),
        .write_late_line  (write_late_line),
        .write_grant      (write_grant),
        .fill_valid       (fill_valid),
        .fill_bank        (fill_bank),
        .fill_slot        (fill_slot),
        .fill_gen         (fill_gen),
        .fill_plane       (fill_plane),
        .fill_x           (fill_x),
        .fill_y           (fill_y),
        .fill_alloc       (fill_alloc),
        .fill_line0       (fill_line0),
        .fill_line1       (fill_line1),
        .fill_wait_valid  (fill_wait_valid),
        .fill_wait_tag    (fill_wait_tag),
        .fill_wait_mask   (fill_wait_mask),
        .fill_wait_index0 (fill_wait_index0),
        .fill_wait_index1 (fill_wait_index1),
        .fill_grant       (fill_grant),
        .read_grant       (read_grant),
        .read_done        (read_done),
        .miss_valid       (miss_valid),
        .miss_slot        (miss_slot),
        .miss_gen         (miss_gen),
        .miss_plane       (miss_plane),
        .miss_x           (miss_x),
        .miss_y           (miss_y),
        .miss_mask        (miss_mask),
        .miss_port        (miss_port),
        .miss_tag         (miss_tag),
        .miss_index0      (miss_index0),
        .miss_index1      (miss_index1),
        .op_valid         (op_valid),
        .op_kind          (op_kind),
        .op_clear         (op_clear),
        .op_alloc         (op_alloc),
        .op_set           (op_set),
        .op_x             (op_x),
        .op_y             (op_y),
        .op_slot          (op_slot),
        .op_plane         (op_plane),
        .op_gen           (op_gen),
        .op_mask          (op_mask),
        .op_line_valid    (op_line_valid),
        .op_line          (op_line),
        .look_hit         (look_hit),
        .bank_ret_valid   (bank_ret_valid),
        .ret_bus_valid    (ret_bus_valid),
        .ret_bus_tag      (ret_bus_tag),
        .ret_bus_index    (ret_bus_index)
    );

    // banks
    genvar index;
    generate
        for (index = 0; index < 4; index = index + 1) begin : g_bank
            bank u_bank (
                .clk            (core_clk),
                .rst            (core_rst),
                .scan_en        (scan_en),
                .op_valid       (op_valid[index]),
                .op_kind        (op_kind[2*index +: 2]),
                .op_clear       (op_clear[index]),
                .op_alloc       (op_alloc[index]),
                .op_set         (op_set[6*index +: 6]),
                .op_x           (op_x[8*index +: 8]),
                .op_y           (op_y[11*index +: 11]),
                .op_slot        (op_slot[4*index +: 4]),
                .op_plane       (op_plane[2*index +: 2]),
                .op_gen         (op_gen[2*index +: 2]),
                .op_mask        (op_mask[2*index +: 2]),
                .op_line_valid  (op_line_valid[index]),
                .op_line        (op_line[256*index +: 256]),
                .slot_gen_next  (slot_gen_next),
                .prot_live_next (prot_live_next),
                .prot_row_next  (prot_row_next),
                .look_hit       (look_hit[2*index +: 2]),
                .ret_valid      (bank_ret_valid[index]),
                .ret_data       (bank_ret_data[256*index +: 256])
            );
        end
    endgenerate

    // configuration
    wire         desc_valid;
    wire         desc_ready;
    wire [1:0]   desc_view;
    wire [6:0]   desc_height;
    wire [15:0]  desc_refs;
    wire [77:0]  desc_base;
    wire [29:0]  desc_stride;
    wire [3:0]   margin;
    wire         status_valid;
    wire         status_ready;
    wire [7:0]   status_index;
    wire         status_clear;

    assign desc_take = desc_valid & desc_ready;

    config_parser u_parser (
        .clk          (core_clk),
        .rst          (core_rst),
        .scan_en      (scan_en),
        .cfg_valid    (cfg_valid),
        .cfg_ready    (cfg_ready),
        .cfg_data     (cfg_data),
        .cfg_keep     (cfg_keep),
        .cfg_last     (cfg_last),
        .desc_valid   (desc_valid),
        .desc_ready   (desc_ready),
        .desc_slot    (desc_slot),
        .desc_view    (desc_view),
        .desc_height  (desc_height),
        .desc_refs    (desc_refs),
        .desc_base    (desc_base),
        .desc_stride  (desc_stride),
        .margin       (margin),
        .status_valid (status_valid),
        .status_ready (status_ready),
        .status_index (status_index),
        .status_clear (status_clear)
    );

    wire [3:0]   lookup_slot;
    wire [1:0]   lookup_plane;
    wire [25:0]  lookup_base;
    wire [9:0]   lookup_stride;

    slot_table u_slots (
        .clk            (core_clk),
        .rst            (core_rst),
        .scan_en        (scan_en),
        .desc_valid     (desc_valid),
        .desc_ready     (desc_ready),
        .desc_slot      (desc_slot),
        .desc_height    (desc_height),
        .desc_base      (desc_base),
        .desc_stride    (desc_stride),
        .slot_gen       (slot_gen),
        .slot_gen_next  (slot_gen_next),
        .slot_height    (slot_height),
        .slot_desc      (slot_desc),
        .slot_desc_slot (slot_desc_slot),
        .lookup_slot    (lookup_slot),
        .lookup_plane   (lookup_plane),
        .lookup_base    (lookup_base),
        .lookup_stride  (lookup_stride)
    );

    // scheduler
    wire [3:0]   job_valid;
    wire [3:0]   job_ready = {cp3_job_ready, cp2_job_ready, cp1_job_ready, cp0_job_ready};
    wire [255:0] job_data;

    scheduler u_scheduler (
        .clk         (core_clk),
        .rst         (core_rst),
        .scan_en     (scan_en),
        .desc_valid  (desc_valid),
        .desc_ready  (desc_ready),
        .desc_slot   (desc_slot),
        .desc_view   (desc_view),
        .desc_height (desc_height),
        .desc_refs   (desc_refs),
        .job_valid   (job_valid),
        .job_ready   (job_ready),
        .job_data    (job_data)
    );

    assign {cp3_job_valid, cp2_job_valid, cp1_job_valid, cp0_job_valid} = job_valid;
    assign {cp3_job_data, cp2_job_data, cp1_job_data, cp0_job_data} = job_data;

    consumer_table u_consumers (
        .clk              (core_clk),
        .rst              (core_rst),
        .desc_valid       (desc_valid),
        .desc_ready       (desc_ready),
        .desc_slot        (desc_slot),
        .desc_refs        (desc_refs),
        .margin           (margin),
        .rows_done        (rows_done),
        .slot_complete    (slot_complete),
        .prot_live        (prot_live),
        .prot_live_next   (prot_live_next),
        .prot_row_next    (prot_row_next),
        .consumer_count   (consumer_count),
        .consumer_slowest (consumer_slowest)
    );

    // miss unit and memory reads
    wire         read_error;
    wire         late_fill;
    wire [4:0]   miss_in_use;

    miss_unit u_miss (
        .clk              (core_clk),
        .rst              (core_rst),
        .fab_clk          (fab_clk),
        .fab_rst          (fab_rst),
        .scan_en          (scan_en),
        .read_grant       (read_grant),
        .read_done        (read_done),
        .read_allow       (read_allow),
        .miss_valid       (miss_valid),
        .miss_slot        (miss_slot),
        .miss_gen         (miss_gen),
        .miss_plane       (miss_plane),
        .miss_x           (miss_x),
        .miss_y           (miss_y),
        .miss_mask        (miss_mask),
        .miss_port        (miss_port),
        .miss_tag         (miss_tag),
        .miss_index0      (miss_index0),
        .miss_index1      (miss_index1),
        .fill_valid       (fill_valid),
        .fill_bank        (fill_bank),
        .fill_slot        (fill_slot),
        .fill_gen         (fill_gen),
        .fill_plane       (fill_plane),
        .fill_x           (fill_x),
        .fill_y           (fill_y),
        .fill_alloc       (fill_alloc),
        .fill_line0       (fill_line0),
        .fill_line1       (fill_line1),
        .fill_wait_valid  (fill_wait_valid),
        .fill_wait_tag    (fill_wait_tag),
        .fill_wait_mask   (fill_wait_mask),
        .fill_wait_index0 (fill_wait_index0),
        .fill_wait_index1 (fill_wait_index1),
        .fill_grant       (fill_grant),
        .prot_live        (prot_live),
        .slot_gen         (slot_gen),
        .lookup_slot      (lookup_slot),
        .lookup_plane     (lookup_plane),
        .lookup_base      (lookup_base),
        .lookup_stride    (lookup_stride),
        .read_error       (read_error),
        .late_fill        (late_fill),
        .miss_in_use      (miss_in_use),
        .axi_arvalid      (axi_arvalid),
        .axi_arready      (axi_arready),
        .axi_arid         (axi_arid),
        .axi_araddr       (axi_araddr),
        .axi_arlen        (axi_arlen),
        .axi_arsize       (axi_arsize),
        .axi_arburst      (axi_arburst),
        .axi_rvalid       (axi_rvalid),
        .axi_rready       (axi_rready),
        .axi_rid          (axi_rid),
        .axi_rdata        (axi_rdata),
        .axi_rresp        (axi_rresp),
        .axi_rlast        (axi_rlast)
    );

    // status
    status_regs u_status (
        .clk              (core_clk),
        .rst              (core_rst),
        .status_valid     (status_valid),
        .status_ready     (status_ready),
        .status_index     (status_index),
        .status_clear     (status_clear),
        .cfg_sts_valid    (cfg_sts_valid),
        .cfg_sts_ready    (cfg_sts_ready),
        .cfg_sts_data     (cfg_sts_data),
        .read_error       (read_error),
        .late_fill        (late_fill),
        .miss_in_use      (miss_in_use),
        .rows_done        (rows_done),
        .slot_complete    (slot_complete),
        .slot_gen         (slot_gen),
        .consumer_count   (consumer_count),
        .consumer_slowest (consumer_slowest),
        .slot_height      (slot_height)
    );

endmodule
