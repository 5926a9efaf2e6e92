module wait_queue #(
    parameter DEPTH = 12
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire [111:0] rows_done,
    input  wire [15:0]  slot_complete,
    input  wire         arrival_valid,
    input  wire [35:0]  arrival_request,
    input  wire [6:0]   arrival_needed,
    input  wire         arrival_open,
    input  wire         issue_ready,
    output wire         issue_valid,
    output wire [35:0]  issue_request
);

    integer i;

    wire [36*DEPTH-1:0] entry_request;
    wire [7*DEPTH-1:0]  entry_needed;
    reg  [DEPTH-1:0]    entry_valid;
    reg  [DEPTH-1:0]    entry_ready;

    // gate check of every entry
    reg [DEPTH-1:0] entry_open;
    reg [3:0]       slot;

    always @(*) begin
        for (i = 0; i < DEPTH; i = i + 1) begin
            slot = entry_request[36*i+23 +: 4];
            entry_open[i] = entry_valid[i] & (slot_complete[slot] | (rows_done[7*slot +: 7] > entry_needed[7*i +: 7]));
        end
    end

    // oldest ready entry
    reg [DEPTH-1:0] take;
    reg [DEPTH-1:0] shift;
    reg             older;

    always @(*) begin
        older = 1'b0;
        for (i = 0; i < DEPTH; i = i + 1) begin
            take[i]  = issue_ready & entry_ready[i] & ~older;
            older    = older | entry_ready[i];
            shift[i] = issue_ready & older;
        end
    end

    wire any_ready = |entry_ready;
    wire bypass    = issue_ready & ~any_ready & arrival_valid & arrival_open;
    wire park      = arrival_valid & ~bypass;

    reg [35:0] queued_request;

    always @(*) begin
        queued_request = 36'd0;
        for (i = 0; i < DEPTH; i = i + 1) begin
            queued_request = queued_request | ({36{take[i]}} & entry_request[36*i +: 36]);
        end
    end

    assign issue_valid   = (issue_ready & any_ready) | bypass;
    assign issue_request = any_ready ? queued_request : arrival_request;

    // compact behind the issued entry, append the arrival
    reg [DEPTH-1:0] kept_valid;
    reg [DEPTH-1:0] kept_open;
    reg [DEPTH-1:0] load;

    always @(*) begin
        for (i = 0; i < DEPTH - 1; i = i + 1) begin
            kept_valid[i] = shift[i] ? entry_valid[i+1] : entry_valid[i];
            kept_open[i]  = shift[i] ? entry_open[i+1] : entry_open[i];
        end
        kept_valid[DEPTH-1] = entry_valid[DEPTH-1] & ~shift[DEPTH-1];
        kept_open[DEPTH-1]  = entry_open[DEPTH-1] & ~shift[DEPTH-1];
        for (i = 0; i < DEPTH; i = i + 1) begin
            if (i == 0) begin
                load[i] = park & ~kept_valid[i];
            end else begin
                load[i] = park & ~kept_valid[i] & kept_valid[i-1];
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            entry_valid <= {DEPTH{1'b0}};
            entry_ready <= {DEPTH{1'b0}};
        end else begin
            entry_valid <= kept_valid | load;
            entry_ready <= (kept_open & ~load) | (load & {DEPTH{arrival_open}});
        end
    end

    // entry storage, one gated clock per entry
    // The last entry never shifts, so the arrival stands in for the entry
    // behind it and its load mux folds away.
    wire [36*DEPTH-1:0] behind_request = {arrival_request, entry_request[36*DEPTH-1:36]};
    wire [7*DEPTH-1:0]  behind_needed  = {arrival_needed, entry_needed[7*DEPTH-1:7]};
    wire [DEPTH-1:0]    entry_load     = load | {1'b0, shift[DEPTH-2:0]};

    genvar e;
    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
            wire       entry_clk;
            reg [35:0] request;
            reg [6:0]  needed;

            clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (entry_load[e]),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                request <= load[e] ? arrival_request : behind_request[36*e +: 36];
                needed  <= load[e] ? arrival_needed : behind_needed[7*e +: 7];
            end

            assign entry_request[36*e +: 36] = request;
            assign entry_needed[7*e +: 7]    = needed;
        end
    endgenerate

endmodule
