// Reset X-propagation bench

`timescale 1ps/1fs
`include "gemv_defs.vh"

module xprop_reset_tb;

    localparam integer CLK_PERIOD = 943;
    localparam integer CORE_RESET_CYCLES = 8;
    localparam integer AXI_RESET_CYCLES = 4;
    localparam integer IDLE_CYCLES = 64;

    reg          clk = 1'b0;
    reg          aclk = 1'b0;
    reg          rst_n = 1'b0;
    reg          aresetn = 1'b0;
    reg  [11:0]  awaddr = 12'd0;
    reg          awvalid = 1'b0;
    reg  [31:0]  wdata = 32'd0;
    reg  [3:0]   wstrb = 4'd0;
    reg          wvalid = 1'b0;
    reg  [11:0]  araddr = 12'd0;
    reg          arvalid = 1'b0;

    wire         w_ready;
    wire         act_ready;
    wire         res_valid;
    wire [255:0] res_data;
    wire         awready;
    wire         wready;
    wire [1:0]   bresp;
    wire         bvalid;
    wire         arready;
    wire [31:0]  rdata;
    wire [1:0]   rresp;
    wire         rvalid;
    wire         irq;
    wire [95:0]  scan_out;

    integer      checked = 0;
    integer      unknown = 0;
    reg          judging = 1'b0;
    integer      wait_cycles;

    gemv_top dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .aclk          (aclk),
        .aresetn       (aresetn),
        .w_valid       (1'b0),
        .w_ready       (w_ready),
        .w_data        ({160 * `LANE_GROUPS{1'b0}}),
        .act_valid     (1'b0),
        .act_ready     (act_ready),
        .act_data      (64'd0),
        .res_valid     (res_valid),
        .res_ready     (1'b1),
        .res_data      (res_data),
        .s_axi_awaddr  (awaddr),
        .s_axi_awvalid (awvalid),
        .s_axi_awready (awready),
        .s_axi_wdata   (wdata),
        .s_axi_wstrb   (wstrb),
        .s_axi_wvalid  (wvalid),
        .s_axi_wready  (wready),
        .s_axi_bresp   (bresp),
        .s_axi_bvalid  (bvalid),
        .s_axi_bready  (1'b1),
        .s_axi_araddr  (araddr),
        .s_axi_arvalid (arvalid),
        .s_axi_arready (arready),
        .s_axi_rdata   (rdata),
        .s_axi_rresp   (rresp),
        .s_axi_rvalid  (rvalid),
        .s_axi_rready  (1'b1),
        .irq           (irq),
        .scan_clk      (1'b0),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (96'd0),
        .scan_out      (scan_out)
    );

    // Run aclk at half the rate, rising with clk
    always #(CLK_PERIOD / 2.0) clk = ~clk;
    always @(posedge clk) aclk <= ~aclk;

    // Judge the control outputs just before every rising clk edge
    always @(negedge clk) begin
        if (judging) begin
            #(CLK_PERIOD / 4);
            checked = checked + 1;
            if ((^{w_ready, act_ready, res_valid, awready, wready, bvalid, arready, rvalid, irq}) === 1'bx) begin
                unknown = unknown + 1;
                if (unknown <= 10)
                    $display("xprop: %0t unknown control output: w_ready %b act_ready %b res_valid %b awready %b wready %b bvalid %b arready %b rvalid %b irq %b",
                             $time, w_ready, act_ready, res_valid, awready, wready, bvalid, arready, rvalid, irq);
            end
            if (bvalid === 1'b1 && ^bresp === 1'bx) begin
                unknown = unknown + 1;
                $display("xprop: %0t bresp %b while bvalid", $time, bresp);
            end
            if (rvalid === 1'b1 && ^rresp === 1'bx) begin
                unknown = unknown + 1;
                $display("xprop: %0t rresp %b while rvalid", $time, rresp);
            end
        end
    end

    // Wait for a rising aclk edge and step clear of it
    task aclk_edge;
        begin
            @(posedge aclk);
            #(CLK_PERIOD / 4);
        end
    endtask

    initial begin
        $timeformat(-12, 0, " ps", 1);
        $display("xprop: both resets low from time 0, state unknown");

        // Release each reset after its minimum length
        fork
            begin
                repeat (AXI_RESET_CYCLES) @(posedge aclk);
                #(CLK_PERIOD / 4);
                aresetn = 1'b1;
                $display("xprop: aresetn released at %0t after %0d aclk cycles", $time, AXI_RESET_CYCLES);
            end
            begin
                repeat (CORE_RESET_CYCLES) @(posedge clk);
                #(CLK_PERIOD / 4);
                rst_n = 1'b1;
                $display("xprop: rst_n released at %0t after %0d clk cycles", $time, CORE_RESET_CYCLES);
            end
        join
        judging = 1'b1;

        // Stay idle
        repeat (IDLE_CYCLES) @(posedge clk);
        $display("xprop: %0d idle cycles checked", checked);

        // Write IRQ_ENABLE, then read STATUS, so that bresp and rresp are seen
        aclk_edge;
        awaddr = 12'h008;
        awvalid = 1'b1;
        wdata = 32'd0;
        wstrb = 4'hf;
        wvalid = 1'b1;
        for (wait_cycles = 0; wait_cycles < 32 && !(awready === 1'b1 && wready === 1'b1); wait_cycles = wait_cycles + 1)
            aclk_edge;
        aclk_edge;
        awvalid = 1'b0;
        wvalid = 1'b0;
        if (wait_cycles == 32)
            $display("xprop: write to IRQ_ENABLE not accepted");
        repeat (8) aclk_edge;
        araddr = 12'h004;
        arvalid = 1'b1;
        for (wait_cycles = 0; wait_cycles < 32 && arready !== 1'b1; wait_cycles = wait_cycles + 1)
            aclk_edge;
        aclk_edge;
        arvalid = 1'b0;
        if (wait_cycles == 32)
            $display("xprop: read of STATUS not accepted");
        repeat (8) aclk_edge;
        $display("xprop: one write and one read done, %0d cycles checked", checked);

        if (unknown == 0)
            $display("CHECK PASS xprop reset: no unknown control output in %0d cycles", checked);
        else
            $display("CHECK FAIL xprop reset: %0d unknown samples in %0d cycles", unknown, checked);
        $finish;
    end

    // Stop a hung handshake
    initial begin
        #(CLK_PERIOD * 2000);
        $display("CHECK ERROR: time-out in the bench, %0d unknown samples so far", unknown);
        $finish;
    end

endmodule
