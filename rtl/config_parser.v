module config_parser (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         cfg_valid,
    output wire         cfg_ready,
    input  wire [127:0] cfg_data,
    input  wire [15:0]  cfg_keep,
    input  wire         cfg_last,

    output reg          desc_valid,
    input  wire         desc_ready,
    output wire [3:0]   desc_slot,
    output wire [1:0]   desc_view,
    output wire [6:0]   desc_height,
    output reg  [15:0]  desc_refs,
    output wire [77:0]  desc_base,
    output wire [29:0]  desc_stride,

    output reg  [3:0]   margin,

    output reg          status_valid,
    input  wire         status_ready,
    output wire [7:0]   status_index,
    output wire         status_clear
);

    localparam [7:0] TYPE_DESCRIPTION = 8'h01;
    localparam [7:0] TYPE_SETTINGS    = 8'h02;
    localparam [7:0] TYPE_STATUS      = 8'h03;

    reg  [1:0]   beat_count;
    reg  [7:0]   packet_type;
    reg  [79:0]  payload_low;
    reg  [127:0] payload_high;
    wire [207:0] payload = {payload_high, payload_low};

    wire take = cfg_valid & cfg_ready;

    assign cfg_ready = ~rst & (~desc_valid | desc_ready) & (~status_valid | status_ready);

    always @(posedge clk) begin
        if (rst) begin
            beat_count <= 2'd0;
        end else if (take) begin
            if (cfg_last) begin
                beat_count <= 2'd0;
            end else if (beat_count != 2'd2) begin
                beat_count <= beat_count + 2'd1;
            end
        end
    end

    // payload gather
    // Only the first two beats can hold any of the 26 bytes that are used,
    // so the realigned payload is beat 0 from byte 6 followed by beat 1.
    wire first_beat  = take & (beat_count == 2'd0);
    wire second_beat = take & (beat_count == 2'd1);
    wire low_clk;
    wire high_clk;

    clock_gate u_low_gate (
        .clk         (clk),
        .enable      (first_beat),
        .test_enable (scan_en),
        .gated_clk   (low_clk)
    );

    clock_gate u_high_gate (
        .clk         (clk),
        .enable      (second_beat),
        .test_enable (scan_en),
        .gated_clk   (high_clk)
    );

    always @(posedge low_clk) begin
        packet_type <= cfg_data[7:0];
        payload_low <= cfg_data[127:48];
    end

    always @(posedge high_clk) begin
        payload_high <= cfg_data;
    end

    // length checks at the last beat
    wire [7:0] this_type  = (beat_count == 2'd0) ? cfg_data[7:0] : packet_type;
    wire       has_byte1  = (beat_count != 2'd0) | cfg_keep[7];
    wire       has_byte0  = (beat_count != 2'd0) | cfg_keep[6];
    wire       has_byte25 = (beat_count == 2'd2) | ((beat_count == 2'd1) & cfg_keep[15]);
    wire       packet_end = take & cfg_last;

    wire act_description = packet_end & (this_type == TYPE_DESCRIPTION) & has_byte25;
    wire act_settings    = packet_end & (this_type == TYPE_SETTINGS) & has_byte0;
    wire act_status      = packet_end & (this_type == TYPE_STATUS) & has_byte1;

    always @(posedge clk) begin
        if (rst) begin
            desc_valid <= 1'b0;
        end else if (act_description) begin
            desc_valid <= 1'b1;
        end else if (desc_ready) begin
            desc_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            status_valid <= 1'b0;
        end else if (act_status) begin
            status_valid <= 1'b1;
        end else if (status_ready) begin
            status_valid <= 1'b0;
        end
    end

    // a settings packet with one byte finds that byte in cfg_data, since
    // the gather register loads at the end of the cycle
    always @(posedge clk) begin
        if (rst) begin
            margin <= 4'd1;
        end else if (act_settings) begin
            margin <= (beat_count == 2'd0) ? cfg_data[51:48] : payload[3:0];
        end
    end

    // description fields
    always @(*) begin : reference_decode
        integer reference;

        desc_refs = 16'b0;
        for (reference = 0; reference < 4; reference = reference + 1) begin
            if (payload[8*(2+reference) + 7]) begin
                desc_refs[payload[8*(2+reference) +: 4]] = 1'b1;
            end
        end
    end

    assign desc_slot   = payload[3:0];
    assign desc_view   = payload[5:4];
    assign desc_height = payload[14:8];
    assign desc_base   = {payload[159:134], payload[127:102], payload[95:70]};
    assign desc_stride = {payload[201:192], payload[185:176], payload[169:160]};

    assign status_index = payload[7:0];
    assign status_clear = payload[8];

endmodule
