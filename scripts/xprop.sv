`timescale 1ns / 10ps

module xprop;

    localparam RESET_EDGES = 16;
    localparam IDLE_CYCLES = 200;

    reg core_clk = 1'b0;
    reg fab_clk = 1'b0;
    reg core_rst_n = 1'b0;
    reg fab_rst_n = 1'b0;
    reg released = 1'b0;

    // valid and ready inputs
    reg [3:0] cp_req_valid = 4'bx;
    reg [3:0] cp_wr_valid = 4'bx;
    reg [3:0] cp_job_ready = 4'bx;
    reg cfg_valid = 1'bx;
    reg cfg_sts_ready = 1'bx;
    reg axi_arready = 1'bx;
    reg axi_rvalid = 1'bx;

    // control outputs
    wire [3:0] cp_req_ready;
    wire [3:0] cp_wr_ready;
    wire [3:0] cp_ret_valid;
    wire [3:0] cp_ret_last;
    wire [3:0] cp_job_valid;
    wire cfg_ready;
    wire cfg_sts_valid;
    wire axi_arvalid;
    wire axi_rready;

    // Every data input is left unknown for the whole run, since no control output may depend on it while idle.
    refx dut (
        .core_clk      (core_clk),
        .fab_clk       (fab_clk),
        .core_rst_n    (core_rst_n),
        .fab_rst_n     (fab_rst_n),
        .scan_en       (1'b0),
        .scan_in       (8'bx),
        .scan_out      (),
        .cp0_req_valid (cp_req_valid[0]),
        .cp0_req_ready (cp_req_ready[0]),
        .cp0_req_data  (48'bx),
        .cp0_ret_valid (cp_ret_valid[0]),
        .cp0_ret_tag   (),
        .cp0_ret_index (),
        .cp0_ret_last  (cp_ret_last[0]),
        .cp0_ret_data  (),
        .cp0_wr_valid  (cp_wr_valid[0]),
        .cp0_wr_ready  (cp_wr_ready[0]),
        .cp0_wr_mark   (1'bx),
        .cp0_wr_addr   (32'bx),
        .cp0_wr_data   (256'bx),
        .cp0_job_valid (cp_job_valid[0]),
        .cp0_job_ready (cp_job_ready[0]),
        .cp0_job_data  (),
        .cp1_req_valid (cp_req_valid[1]),
        .cp1_req_ready (cp_req_ready[1]),
        .cp1_req_data  (48'bx),
        .cp1_ret_valid (cp_ret_valid[1]),
        .cp1_ret_tag   (),
        .cp1_ret_index (),
        .cp1_ret_last  (cp_ret_last[1]),
        .cp1_ret_data  (),
        .cp1_wr_valid  (cp_wr_valid[1]),
        .cp1_wr_ready  (cp_wr_ready[1]),
        .cp1_wr_mark   (1'bx),
        .cp1_wr_addr   (32'bx),
        .cp1_wr_data   (256'bx),
        .cp1_job_valid (cp_job_valid[1]),
        .cp1_job_ready (cp_job_ready[1]),
        .cp1_job_data  (),
        .cp2_req_valid (cp_req_valid[2]),
        .cp2_req_ready (cp_req_ready[2]),
        .cp2_req_data  (48'bx),
        .cp2_ret_valid (cp_ret_valid[2]),
        .cp2_ret_tag   (),
        .cp2_ret_index (),
        .cp2_ret_last  (cp_ret_last[2]),
        .cp2_ret_data  (),
        .cp2_wr_valid  (cp_wr_valid[2]),
        .cp2_wr_ready  (cp_wr_ready[2]),
        .cp2_wr_mark   (1'bx),
        .cp2_wr_addr   (32'bx),
        .cp2_wr_data   (256'bx),
        .cp2_job_valid (cp_job_valid[2]),
        .cp2_job_ready (cp_job_ready[2]),
        .cp2_job_data  (),
        .cp3_req_valid (cp_req_valid[3]),
        .cp3_req_ready (cp_req_ready[3]),
        .cp3_req_data  (48'bx),
        .cp3_ret_valid (cp_ret_valid[3]),
        .cp3_ret_tag   (),
        .cp3_ret_index (),
        .cp3_ret_last  (cp_ret_last[3]),
        .cp3_ret_data  (),
        .cp3_wr_valid  (cp_wr_valid[3]),
        .cp3_wr_ready  (cp_wr_ready[3]),
        .cp3_wr_mark   (1'bx),
        .cp3_wr_addr   (32'bx),
        .cp3_wr_data   (256'bx),
        .cp3_job_valid (cp_job_valid[3]),
        .cp3_job_ready (cp_job_ready[3]),
        .cp3_job_data  (),
        .cfg_valid     (cfg_valid),
        .cfg_ready     (cfg_ready),
        .cfg_data      (128'bx),
        .cfg_keep      (16'bx),
        .cfg_last      (1'bx),
        .cfg_sts_valid (cfg_sts_valid),
        .cfg_sts_ready (cfg_sts_ready),
        .cfg_sts_data  (),
        .axi_arvalid   (axi_arvalid),
        .axi_arready   (axi_arready),
        .axi_arid      (),
        .axi_araddr    (),
        .axi_arlen     (),
        .axi_arsize    (),
        .axi_arburst   (),
        .axi_rvalid    (axi_rvalid),
        .axi_rready    (axi_rready),
        .axi_rid       (4'bx),
        .axi_rdata     (256'bx),
        .axi_rresp     (2'bx),
        .axi_rlast     (1'bx)
    );

    // clocks, with the fabric clock started off the core clock's edges
    always #0.5 core_clk = ~core_clk;

    initial begin
        #0.2;
        forever #0.625 fab_clk = ~fab_clk;
    end

    integer core_edges = 0;
    integer fab_edges = 0;
    integer core_cycles = 0;
    integer unknown = 0;

    always @(posedge core_clk) core_edges = core_edges + 1;
    always @(posedge fab_clk) fab_edges = fab_edges + 1;

    // The valid and ready inputs stay unknown while the reset pins are low, and are held low from the release on,
    // so that no output register is cleared by a transfer in place of its reset.
    initial begin
        wait (core_edges >= RESET_EDGES && fab_edges >= RESET_EDGES);
        #0.1;
        core_rst_n = 1'b1;
        fab_rst_n = 1'b1;
        cp_req_valid = 4'b0000;
        cp_wr_valid = 4'b0000;
        cp_job_ready = 4'b0000;
        cfg_valid = 1'b0;
        cfg_sts_ready = 1'b0;
        axi_arready = 1'b0;
        axi_rvalid = 1'b0;
        released = 1'b1;
        $display("xprop: resets released after %0d core and %0d fabric edges", core_edges, fab_edges);
    end

    // checks, in the middle of each cycle of the output's own clock
    task report(input [8*16-1:0] name, input integer cycle);
        begin
            unknown = unknown + 1;
            if (unknown <= 20) begin
                $display("xprop: %0s unknown in core cycle %0d after the release", name, cycle);
            end
        end
    endtask

    always @(negedge core_clk) begin
        if (released) begin
            if ($isunknown(cp_req_ready)) report("cpN_req_ready", core_cycles);
            if ($isunknown(cp_wr_ready)) report("cpN_wr_ready", core_cycles);
            if ($isunknown(cp_ret_valid)) report("cpN_ret_valid", core_cycles);
            if ($isunknown(cp_ret_last)) report("cpN_ret_last", core_cycles);
            if ($isunknown(cp_job_valid)) report("cpN_job_valid", core_cycles);
            if ($isunknown(cfg_ready)) report("cfg_ready", core_cycles);
            if ($isunknown(cfg_sts_valid)) report("cfg_sts_valid", core_cycles);
`ifdef XPROP_LATE_FILL
            if ($isunknown(dut.u_status.late_fill_flag)) report("late_fill_flag", core_cycles);
`endif
            core_cycles = core_cycles + 1;
            if (core_cycles == IDLE_CYCLES) begin
                if (unknown) begin
                    $error("xprop: FAIL: %0d unknown samples of control outputs after the reset", unknown);
                end else begin
                    $display("xprop: PASS: every control output known in %0d cycles after the reset", IDLE_CYCLES);
                end
                $finish;
            end
        end
    end

`ifdef XPROP_LATE_FILL
    // The late fill flag exists only in the patched RTL, so a run on any other RTL stops at elaboration.
    initial begin
        #0.1;
        if (!$isunknown(dut.u_status.late_fill_flag)) begin
            $display("xprop: FAIL: late_fill_flag known before the reset");
            $finish;
        end else begin
            $display("xprop: late_fill_flag unknown before the reset");
        end
    end

`endif
    always @(negedge fab_clk) begin
        if (released) begin
            if ($isunknown(axi_arvalid)) report("axi_arvalid", core_cycles);
            if ($isunknown(axi_rready)) report("axi_rready", core_cycles);
        end
    end

endmodule
