module axi_reader (
    input  wire         clk,
    input  wire         rst,
    input  wire         core_rst_sync,

    input  wire         req_valid,
    output wire         req_ready,
    input  wire [29:0]  req_data,

    output wire         beat_valid,
    input  wire         beat_ready,
    output wire [262:0] beat_data,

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

    reg        ar_valid;
    reg        ar_stale;
    reg [3:0]  ar_id;
    reg [25:0] ar_addr;
    reg [15:0] outstanding;
    reg [15:0] orphan;

    wire [3:0] req_id;
    wire       id_free;
    wire       ar_load;
    wire       ar_done;
    wire       r_take;
    wire       r_drop;

    // address channel
    assign req_id    = req_data[3:0];
    assign id_free   = ~outstanding[req_id] & ~(ar_valid & (ar_id == req_id));
    assign req_ready = id_free & (~ar_valid | axi_arready);
    assign ar_load   = req_valid & req_ready;
    assign ar_done   = ar_valid & axi_arready;

    always @(posedge clk) begin
        if (rst) begin
            ar_valid <= 1'b0;
        end else if (ar_load) begin
            ar_valid <= 1'b1;
        end else if (ar_done) begin
            ar_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (ar_load) begin
            ar_id   <= req_id;
            ar_addr <= req_data[29:4];
        end
    end

    // a read held on the bus across a core reset still goes out, and its
    // beats are dropped
    always @(posedge clk) begin
        if (rst) begin
            ar_stale <= 1'b0;
        end else if (ar_load) begin
            ar_stale <= 1'b0;
        end else if (core_rst_sync & ar_valid) begin
            ar_stale <= 1'b1;
        end
    end

    assign axi_arvalid = ar_valid & ~rst;
    assign axi_arid    = ar_id;
    assign axi_araddr  = {ar_addr, 6'b0};
    assign axi_arlen   = 8'd1;
    assign axi_arsize  = 3'd5;
    assign axi_arburst = 2'd1;

    // data channel
    assign axi_rready = ~rst & (core_rst_sync | beat_ready);
    assign r_take     = axi_rvalid & axi_rready;
    assign r_drop     = core_rst_sync | orphan[axi_rid];
    assign beat_valid = axi_rvalid & ~rst & ~r_drop;
    assign beat_data  = {axi_rid, axi_rlast, axi_rresp, axi_rdata};

    // reads in flight per id
    integer id;

    always @(posedge clk) begin
        if (rst) begin
            outstanding <= 16'b0;
            orphan      <= 16'b0;
        end else begin
            for (id = 0; id < 16; id = id + 1) begin
                if (core_rst_sync & outstanding[id]) begin
                    orphan[id] <= 1'b1;
                end

                if (r_take & axi_rlast & (axi_rid == id[3:0])) begin
                    outstanding[id] <= 1'b0;
                    orphan[id]      <= 1'b0;
                end

                if (ar_done & (ar_id == id[3:0])) begin
                    outstanding[id] <= 1'b1;
                    orphan[id]      <= ar_stale | core_rst_sync;
                end
            end
        end
    end

endmodule
