// BIST scheduler

module gemv_bist_sched (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         bist_go,
    output wire         bist_finish,
    output wire         bist_failed,

    output reg          bist_start,
    input  wire [3:0]   part_bist_done,
    input  wire [15:0]  part_bist_fail,
    input  wire [127:0] part_bist_addr,

    output reg  [15:0]  result_fail,
    output reg  [127:0] result_addr
);

    // Start all partitions together
    always @(posedge clk) begin
        if (!rst_n) begin
            bist_start <= 1'b0;
        end else begin
            bist_start <= bist_go;
        end
    end

    // Partition boundary registers
    reg [3:0]   done_q;
    reg [15:0]  fail_q;
    reg [127:0] addr_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            done_q <= 4'd0;
        end else begin
            done_q <= part_bist_done;
        end
    end

    always @(posedge clk) begin
        fail_q <= part_bist_fail;
        addr_q <= part_bist_addr;
    end

    // Wait for every partition to finish
    // bist_done still shows the previous pass for a few cycles after the
    // start, so a partition counts as finished only after it has been seen low.
    reg       running;
    reg [3:0] seen_low;

    assign bist_finish = running & (&seen_low) & (&done_q);
    assign bist_failed = |fail_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            running  <= 1'b0;
            seen_low <= 4'd0;
        end else if (bist_go) begin
            running  <= 1'b1;
            seen_low <= 4'd0;
        end else if (running) begin
            seen_low <= seen_low | ~done_q;
            if (bist_finish) begin
                running <= 1'b0;
            end
        end
    end

    // Collect results as the pass runs
    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : gen_result
            always @(posedge clk) begin
                if (!rst_n || bist_go) begin
                    result_fail[4*p +: 4]  <= 4'd0;
                    result_addr[32*p +: 32] <= 32'd0;
                end else if (running && seen_low[p]) begin
                    result_fail[4*p +: 4]  <= fail_q[4*p +: 4];
                    result_addr[32*p +: 32] <= addr_q[32*p +: 32];
                end
            end
        end
    endgenerate

endmodule
