// Top stand-in whose w_ready register has no reset

`include "gemv_defs.vh"

module gemv_top (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         aclk,
    input  wire         aresetn,
    input  wire         w_valid,
    output wire         w_ready,
    input  wire [160*`LANE_GROUPS-1:0] w_data,
    input  wire         act_valid,
    output wire         act_ready,
    input  wire [63:0]  act_data,
    output wire         res_valid,
    input  wire         res_ready,
    output wire [255:0] res_data,
    input  wire [11:0]  s_axi_awaddr,
    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    output wire [1:0]   s_axi_bresp,
    output wire         s_axi_bvalid,
    input  wire         s_axi_bready,
    input  wire [11:0]  s_axi_araddr,
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    output wire [31:0]  s_axi_rdata,
    output wire [1:0]   s_axi_rresp,
    output wire         s_axi_rvalid,
    input  wire         s_axi_rready,
    output wire         irq,
    input  wire         scan_clk,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [95:0]  scan_in,
    output wire [95:0]  scan_out
);

    reg ready_q;

    always @(posedge clk) begin
        ready_q <= ready_q | w_valid;
    end

    assign w_ready = ready_q;
    assign act_ready = 1'b0;
    assign res_valid = 1'b0;
    assign res_data = 256'd0;
    assign s_axi_awready = 1'b0;
    assign s_axi_wready = 1'b0;
    assign s_axi_bresp = 2'd0;
    assign s_axi_bvalid = 1'b0;
    assign s_axi_arready = 1'b0;
    assign s_axi_rdata = 32'd0;
    assign s_axi_rresp = 2'd0;
    assign s_axi_rvalid = 1'b0;
    assign irq = 1'b0;
    assign scan_out = 96'd0;

endmodule
