module scheduler (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         desc_valid,
    output wire         desc_ready,
    input  wire [3:0]   desc_slot,
    input  wire [1:0]   desc_view,
    input  wire [6:0]   desc_height,
    input  wire [15:0]  desc_refs,

    output wire [3:0]   job_valid,
    input  wire [3:0]   job_ready,
    output wire [255:0] job_data
);

    reg  [3:0]  active;
    wire [15:0] view_slot;
    wire [27:0] last_row;
    wire [63:0] view_refs;
    reg  [6:0]  sent      [0:3];
    reg  [6:0]  job_row   [0:3];
    reg  [3:0]  job_last;
    reg  [3:0]  held;
    reg  [3:0]  job_pending;

    wire desc_take = desc_valid & desc_ready;

    assign desc_ready = ~active[desc_view];
    assign job_valid  = job_pending & {4{~rst}};

    // row order across views
    always @(*) begin : dependency_check
        integer view;
        integer other;
        reg [15:0] refs;

        for (view = 0; view < 4; view = view + 1) begin
            held[view] = 1'b0;
            refs = view_refs[16*view +: 16];
            for (other = 0; other < 4; other = other + 1) begin
                if ((other != view) & active[other] & refs[view_slot[4*other +: 4]]
                        & (sent[other] <= sent[view])) begin
                    held[view] = 1'b1;
                end
            end
        end
    end

    always @(posedge clk) begin : view_state
        integer view;

        for (view = 0; view < 4; view = view + 1) begin
            if (rst) begin
                active[view]    <= 1'b0;
                job_pending[view] <= 1'b0;
            end else if (desc_take & (desc_view == view[1:0])) begin
                active[view] <= 1'b1;
            end else if (job_pending[view]) begin
                if (job_ready[view]) begin
                    job_pending[view] <= 1'b0;
                    if (job_last[view]) begin
                        active[view] <= 1'b0;
                    end
                end
            end else if (active[view] & ~held[view]) begin
                job_pending[view] <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin : view_fields
        integer view;

        for (view = 0; view < 4; view = view + 1) begin
            if (desc_take & (desc_view == view[1:0])) begin
                sent[view] <= 7'd0;
            end else if (job_pending[view] & job_ready[view]) begin
                sent[view] <= sent[view] + 7'd1;
            end

            if (~job_pending[view]) begin
                job_row[view]  <= sent[view];
                job_last[view] <= sent[view] == last_row[7*view +: 7];
            end
        end
    end

    // picture of each view, one gated clock per view
    genvar picture_index;
    generate
        for (picture_index = 0; picture_index < 4; picture_index = picture_index + 1) begin : g_picture
            localparam [1:0] VIEW = picture_index;

            wire        picture_clk;
            reg  [3:0]  slot;
            reg  [6:0]  last;
            reg  [15:0] refs;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (desc_take & (desc_view == VIEW)),
                .test_enable (scan_en),
                .gated_clk   (picture_clk)
            );

            always @(posedge picture_clk) begin
                slot <= desc_slot;
                last <= desc_height - 7'd1;
                refs <= desc_refs;
            end

            assign view_slot[4*picture_index +: 4]   = slot;
            assign last_row[7*picture_index +: 7]    = last;
            assign view_refs[16*picture_index +: 16] = refs;
        end
    endgenerate

    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : g_job
            assign job_data[64*port +: 64] = {52'b0, job_last[port], job_row[port], view_slot[4*port +: 4]};
        end
    endgenerate

endmodule
