// Scan clock mux

module gemv_clock_mux (
    input  wire clk_func,
    input  wire clk_test,
    input  wire test_mode,
    output wire clk_out
);

    assign clk_out = test_mode ? clk_test : clk_func;

endmodule
