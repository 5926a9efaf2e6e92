module return_path (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_en,
    input  wire          count_valid,
    input  wire [3:0]    count_tag,
    input  wire [5:0]    count_lines,
    input  wire [3:0]    bus_valid,
    input  wire [15:0]   bus_tag,
    input  wire [19:0]   bus_index,
    input  wire [1023:0] bus_data,
    output wire          ret_valid,
    output reg  [3:0]    ret_tag,
    output reg  [4:0]    ret_index,
    output reg           ret_last,
    output reg  [255:0]  ret_data
);

    integer b;
    integer t;

    // select the bank that returns a line to this port
    reg [3:0]   line_tag;
    reg [4:0]   line_index;
    reg [255:0] line_data;

    always @(*) begin
        line_tag   = 4'd0;
        line_index = 5'd0;
        line_data  = 256'd0;
        for (b = 0; b < 4; b = b + 1) begin
            line_tag   = line_tag | ({4{bus_valid[b]}} & bus_tag[4*b +: 4]);
            line_index = line_index | ({5{bus_valid[b]}} & bus_index[5*b +: 5]);
            line_data  = line_data | ({256{bus_valid[b]}} & bus_data[256*b +: 256]);
        end
    end

    wire line_valid = |bus_valid;

    // lines still due per tag
    reg  [5:0]  due [0:15];
    reg  [15:0] due_one;
    wire        due_clk;

    clock_gate u_due_gate (
        .clk         (clk),
        .enable      (rst | count_valid | line_valid),
        .test_enable (scan_en),
        .gated_clk   (due_clk)
    );

    always @(posedge due_clk) begin
        if (rst) begin
            for (t = 0; t < 16; t = t + 1) begin
                due[t] <= 6'd0;
            end
            due_one <= 16'd0;
        end else begin
            for (t = 0; t < 16; t = t + 1) begin
                if (count_valid & (count_tag == t[3:0])) begin
                    due[t]     <= count_lines;
                    due_one[t] <= count_lines == 6'd1;
                end else if (line_valid & (line_tag == t[3:0])) begin
                    due[t]     <= due[t] - 6'd1;
                    due_one[t] <= due[t] == 6'd2;
                end
            end
        end
    end

    // return register
    reg  returning;
    wire ret_clk;

    always @(posedge clk) begin
        if (rst) begin
            returning <= 1'b0;
        end else begin
            returning <= line_valid;
        end
    end

    // low from the first cycle of reset, before the register clears
    assign ret_valid = returning & ~rst;

    always @(posedge clk) begin
        ret_tag   <= line_tag;
        ret_index <= line_index;
        ret_last  <= due_one[line_tag];
    end

    clock_gate u_ret_gate (
        .clk         (clk),
        .enable      (line_valid),
        .test_enable (scan_en),
        .gated_clk   (ret_clk)
    );

    always @(posedge ret_clk) begin
        ret_data <= line_data;
    end

endmodule
