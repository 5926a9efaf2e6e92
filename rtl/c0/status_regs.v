module status_regs (
    input  wire         clk,
    input  wire         rst,

    input  wire         status_valid,
    output wire         status_ready,
    input  wire [7:0]   status_index,
    input  wire         status_clear,

    output wire         cfg_sts_valid,
    input  wire         cfg_sts_ready,
    output reg  [63:0]  cfg_sts_data,

    input  wire         read_error,
    input  wire         late_fill,
    input  wire [4:0]   miss_in_use,
    input  wire [111:0] rows_done,
    input  wire [15:0]  slot_complete,
    input  wire [31:0]  slot_gen,
    input  wire [79:0]  consumer_count,
    input  wire [111:0] consumer_slowest,
    input  wire [111:0] slot_height
);

    reg  word_valid;
    reg  read_error_flag;
    reg  late_fill_flag;
    reg  [63:0] word;

    wire status_take  = status_valid & status_ready;
    wire sticky_clear = status_take & status_clear & (status_index == 8'h00);

    // the parser's ready must not depend on cfg_sts_ready: the two port
    // budgets together leave too little of the cycle for that path
    assign status_ready  = ~word_valid;
    assign cfg_sts_valid = word_valid & ~rst;

    // sticky flags
    always @(posedge clk) begin
        if (rst) begin
            read_error_flag <= 1'b0;
        end else if (read_error) begin
            read_error_flag <= 1'b1;
        end else if (sticky_clear) begin
            read_error_flag <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            late_fill_flag <= 1'b0;
        end else if (late_fill) begin
            late_fill_flag <= 1'b1;
        end else if (sticky_clear) begin
            late_fill_flag <= 1'b0;
        end
    end

    // word select
    wire [3:0] slot = status_index[3:0];

    always @(*) begin
        word = 64'b0;
        if (status_index == 8'h00) begin
            word[0]    = read_error_flag;
            word[1]    = late_fill_flag;
            word[12:8] = miss_in_use;
        end else if (status_index[7:4] == 4'h1) begin
            word[6:0]   = rows_done[7*slot +: 7];
            word[7]     = slot_complete[slot];
            word[9:8]   = slot_gen[2*slot +: 2];
            word[14:10] = consumer_count[5*slot +: 5];
            word[21:15] = consumer_slowest[7*slot +: 7];
            word[28:22] = slot_height[7*slot +: 7];
        end
    end

    // output register
    always @(posedge clk) begin
        if (rst) begin
            word_valid <= 1'b0;
        end else if (status_take) begin
            word_valid <= 1'b1;
        end else if (cfg_sts_ready) begin
            word_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (status_take) begin
            cfg_sts_data <= word;
        end
    end

endmodule
