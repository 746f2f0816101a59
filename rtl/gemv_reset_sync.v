// Reset synchronizer

module gemv_reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    output wire rst_out_n
);

    // No asynchronous clear here: every flop behind this output has a
    // synchronous reset, so assertion is taken through both stages as well.
    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        stage1 <= rst_in_n;
        stage2 <= stage1;
    end

    assign rst_out_n = stage2;

endmodule
