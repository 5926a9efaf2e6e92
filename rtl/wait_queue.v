module wait_queue #(
    parameter DEPTH = 12
) (
    input  wire         clk,
    input  wire         rst,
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

    reg [35:0]      entry_request [0:DEPTH-1];
    reg [6:0]       entry_needed  [0:DEPTH-1];
    reg [DEPTH-1:0] entry_valid;
    reg [DEPTH-1:0] entry_ready;

    // gate check of every entry
    reg [DEPTH-1:0] entry_open;
    reg [3:0]       slot;

    always @(*) begin
        for (i = 0; i < DEPTH; i = i + 1) begin
            slot = entry_request[i][26:23];
            entry_open[i] = entry_valid[i] & (slot_complete[slot] | (rows_done[7*slot +: 7] > entry_needed[i]));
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
            queued_request = queued_request | ({36{take[i]}} & entry_request[i]);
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

    always @(posedge clk) begin
        for (i = 0; i < DEPTH - 1; i = i + 1) begin
            if (load[i]) begin
                entry_request[i] <= arrival_request;
                entry_needed[i]  <= arrival_needed;
            end else if (shift[i]) begin
                entry_request[i] <= entry_request[i+1];
                entry_needed[i]  <= entry_needed[i+1];
            end
        end
        if (load[DEPTH-1]) begin
            entry_request[DEPTH-1] <= arrival_request;
            entry_needed[DEPTH-1]  <= arrival_needed;
        end
    end

endmodule
