// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

    localparam integer CHAINS = `SCAN_CHAINS;
    localparam integer EXTRA = 40;
    localparam integer MAX_CYCLES = 400;

    reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;
    reg               shift_clk = 1'b0;
    reg  [15:0]       lengths [0:CHAINS-1];
    reg               stream [0:CHAINS-1][0:MAX_CYCLES-1];
    reg  [15:0]       lfsr [0:CHAINS-1];
    integer           longest;
    integer           cycles;
    integer           cycle;
    integer           chain;
    integer           checked [0:CHAINS-1];
    integer           wrong [0:CHAINS-1];
    integer           failed;
    reg               expected;

`ifdef SCAN_TOP
    gemv_top dut (
        .clk       (1'b0),
        .rst_n     (1'b1),
        .aclk      (1'b0),
        .aresetn   (1'b1),
        .scan_clk  (shift_clk),
        .test_mode (1'b1),
        .scan_en   (1'b1),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );
`else
    gemv_part dut (
        .clk       (shift_clk),
        .rst_n     (1'b1),
        .test_mode (1'b1),
        .scan_en   (1'b1),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );
`endif

    // Shift at 100 MHz
    always #5 shift_clk = ~shift_clk;

    // Pick the bit of a chain at a cycle: alternating, then a walking one,
    // then a pseudo-random run, so that no shift of the stream matches it
    function pattern(input integer index, input integer at);
        begin
            if (at < 16)
                pattern = at[0];
            else if (at < EXTRA)
                pattern = (at == 17 + index % 20);
            else begin
                lfsr[index] = {lfsr[index][14:0], lfsr[index][15] ^ lfsr[index][13] ^ lfsr[index][12] ^ lfsr[index][10]};
                pattern = lfsr[index][0];
            end
        end
    endfunction

    initial begin
        $readmemh(`SCAN_LENGTHS, lengths);
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (^lengths[chain] === 1'bx || lengths[chain] == 0) begin
                $display("CHECK ERROR: no length for chain %0d in %s", chain, `SCAN_LENGTHS);
                $finish;
            end
            if (lengths[chain] > longest)
                longest = lengths[chain];
            lfsr[chain] = chain + 16'h1d;
            checked[chain] = 0;
            wrong[chain] = 0;
        end
        cycles = longest + EXTRA;
        if (cycles > MAX_CYCLES) begin
            $display("CHECK ERROR: chains of %0d flops need more than %0d cycles", longest, MAX_CYCLES);
            $finish;
        end
        $display("scan: %0d chains, longest %0d flops, shifting %0d cycles", CHAINS, longest, cycles);

        // Drive the first bit ahead of the first edge
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            stream[chain][0] = pattern(chain, 0);
            scan_in[chain] = stream[chain][0];
        end

        // After each edge, compare the output with the bit sent a chain length earlier, then drive the next bit
        for (cycle = 1; cycle <= cycles; cycle = cycle + 1) begin
            @(negedge shift_clk);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle >= lengths[chain]) begin
                    expected = stream[chain][cycle - lengths[chain]] ^ lengths[chain][0];
                    checked[chain] = checked[chain] + 1;
                    if (scan_out[chain] !== expected) begin
                        wrong[chain] = wrong[chain] + 1;
                        if (wrong[chain] <= 3)
                            $display("scan: chain %0d cycle %0d out %b, expected %b", chain, cycle, scan_out[chain], expected);
                    end
                end
                if (cycle < cycles) begin
                    stream[chain][cycle] = pattern(chain, cycle);
                    scan_in[chain] = stream[chain][cycle];
                end
            end
            if (cycle % 100 == 0)
                $display("scan: %0d cycles shifted", cycle);
        end

        failed = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("scan: chain %0d  %0d flops  %0d bits compared  %0d wrong", chain, lengths[chain], checked[chain], wrong[chain]);
            if (wrong[chain] != 0)
                failed = failed + 1;
        end
        if (failed == 0)
            $display("CHECK PASS scan shift: %0d chains", CHAINS);
        else
            $display("CHECK FAIL scan shift: %0d of %0d chains wrong", failed, CHAINS);
        $finish;
    end

endmodule
