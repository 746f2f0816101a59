// Memory BIST collar

module gemv_bist_collar (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        select,

    input  wire        func_ce,
    input  wire        func_we,
    input  wire [7:0]  func_addr,
    input  wire [63:0] func_wdata,

    input  wire        bist_ce,
    input  wire        bist_we,
    input  wire [7:0]  bist_addr,
    input  wire        bist_wbit,
    input  wire        bist_check,
    input  wire        bist_ebit,
    input  wire        bist_clear,

    output wire        mem_ce,
    output wire        mem_we,
    output wire [7:0]  mem_addr,
    output wire [63:0] mem_wdata,
    input  wire [63:0] mem_rdata,

    output reg         fail,
    output reg  [7:0]  fail_addr
);

    // Macro pin muxes
    assign mem_ce    = select ? bist_ce : func_ce;
    assign mem_we    = select ? bist_we : func_we;
    assign mem_addr  = select ? bist_addr : func_addr;
    assign mem_wdata = select ? {64{bist_wbit}} : func_wdata;

    // Track the read in flight
    reg       check_q;
    reg       ebit_q;
    reg [7:0] addr_q;

    always @(posedge clk) begin
        if (!rst_n)
            check_q <= 1'b0;
        else
            check_q <= select & bist_check;
    end

    always @(posedge clk) begin
        ebit_q <= bist_ebit;
        addr_q <= bist_addr;
    end

    // Compare against the background
    wire mismatch = check_q & (mem_rdata != {64{ebit_q}});

    // Keep the first failing address
    always @(posedge clk) begin
        if (!rst_n || bist_clear) begin
            fail      <= 1'b0;
            fail_addr <= 8'd0;
        end else if (mismatch && !fail) begin
            fail      <= 1'b1;
            fail_addr <= addr_q;
        end
    end

endmodule
