module progress_gate (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire [111:0] slot_height,
    input  wire         slot_desc,
    input  wire [3:0]   slot_desc_slot,
    input  wire [3:0]   mark_valid,
    input  wire [15:0]  mark_slot,
    input  wire [27:0]  mark_rows,
    output wire [111:0] rows_done,
    output wire [15:0]  slot_complete
);

    integer i;
    integer j;
    integer s;

    // clamp each mark to its slot height
    reg [27:0] clamped_rows;
    reg [3:0]  reaches_height;

    always @(*) begin
        for (i = 0; i < 4; i = i + 1) begin
            reaches_height[i] = mark_rows[7*i +: 7] >= slot_height[7*mark_slot[4*i +: 4] +: 7];
            if (reaches_height[i]) begin
                clamped_rows[7*i +: 7] = slot_height[7*mark_slot[4*i +: 4] +: 7];
            end else begin
                clamped_rows[7*i +: 7] = mark_rows[7*i +: 7];
            end
        end
    end

    reg [3:0]  staged_valid;
    reg [15:0] staged_slot;
    reg [27:0] staged_rows;
    reg [3:0]  staged_full;

    always @(posedge clk) begin
        if (rst) begin
            staged_valid <= 4'd0;
        end else begin
            staged_valid <= mark_valid;
        end
    end

    // every reader of a lane masks it with that lane's staged_valid
    wire staged_clk;

    clock_gate u_staged_gate (
        .clk         (clk),
        .enable      (|mark_valid),
        .test_enable (scan_en),
        .gated_clk   (staged_clk)
    );

    always @(posedge staged_clk) begin
        staged_slot <= mark_slot;
        staged_rows <= clamped_rows;
        staged_full <= reaches_height;
    end

    // order the staged marks once, for all slots
    reg [3:0] beats [0:3];

    always @(*) begin
        for (i = 0; i < 4; i = i + 1) begin
            for (j = 0; j < 4; j = j + 1) begin
                if (j < i) begin
                    beats[i][j] = staged_rows[7*i +: 7] > staged_rows[7*j +: 7];
                end else begin
                    beats[i][j] = staged_rows[7*i +: 7] >= staged_rows[7*j +: 7];
                end
            end
        end
    end

    // rows done and complete per slot
    reg [6:0]  done [0:15];
    reg [15:0] complete;
    reg [3:0]  match;
    reg [3:0]  wins;
    reg [6:0]  raised [0:15];
    reg [15:0] raise;
    reg [15:0] fills;

    always @(*) begin
        for (s = 0; s < 16; s = s + 1) begin
            for (i = 0; i < 4; i = i + 1) begin
                match[i] = staged_valid[i] & (staged_slot[4*i +: 4] == s[3:0]);
            end
            raised[s] = 7'd0;
            fills[s]  = 1'b0;
            for (i = 0; i < 4; i = i + 1) begin
                wins[i] = match[i] & (staged_rows[7*i +: 7] > done[s]);
                for (j = 0; j < 4; j = j + 1) begin
                    if (j != i) begin
                        wins[i] = wins[i] & (~match[j] | beats[i][j]);
                    end
                end
                raised[s] = raised[s] | ({7{wins[i]}} & staged_rows[7*i +: 7]);
                fills[s]  = fills[s] | (wins[i] & staged_full[i]);
            end
            raise[s] = |wins;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            for (s = 0; s < 16; s = s + 1) begin
                done[s] <= 7'd0;
            end
            complete <= 16'd0;
        end else begin
            for (s = 0; s < 16; s = s + 1) begin
                if (slot_desc & (slot_desc_slot == s[3:0])) begin
                    done[s]     <= 7'd0;
                    complete[s] <= 1'b0;
                end else begin
                    if (raise[s]) begin
                        done[s] <= raised[s];
                    end
                    if (fills[s]) begin
                        complete[s] <= 1'b1;
                    end
                end
            end
        end
    end

    // a slot being described reads as cleared in that cycle, as the slot
    // table already shows the new picture
    genvar g;
    generate
        for (g = 0; g < 16; g = g + 1) begin : g_slot
            localparam [3:0] SLOT = g;
            wire cleared = slot_desc & (slot_desc_slot == SLOT);
            assign rows_done[7*g +: 7] = done[g] & {7{~cleared}};
            assign slot_complete[g]    = complete[g] & ~cleared;
        end
    endgenerate

endmodule
