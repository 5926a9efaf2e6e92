module scheduler (
    input  wire         clk,
    input  wire         rst,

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
    reg  [3:0]  view_slot [0:3];
    reg  [6:0]  last_row  [0:3];
    reg  [15:0] view_refs [0:3];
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

        for (view = 0; view < 4; view = view + 1) begin
            held[view] = 1'b0;
            for (other = 0; other < 4; other = other + 1) begin
                if ((other != view) & active[other] & view_refs[view][view_slot[other]]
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
                view_slot[view] <= desc_slot;
                last_row[view]  <= desc_height - 7'd1;
                view_refs[view] <= desc_refs;
                sent[view]      <= 7'd0;
            end else if (job_pending[view] & job_ready[view]) begin
                sent[view] <= sent[view] + 7'd1;
            end

            if (~job_pending[view]) begin
                job_row[view]  <= sent[view];
                job_last[view] <= sent[view] == last_row[view];
            end
        end
    end

    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : g_job
            assign job_data[64*port +: 64] = {52'b0, job_last[port], job_row[port], view_slot[port]};
        end
    endgenerate

endmodule
