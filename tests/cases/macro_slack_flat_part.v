// Partition stand-in with an SRAM read path

module gemv_part (clk, data, result);
    input clk;
    input data;
    output result;

    wire [63:0] read;

    fakeram_256x64 ram (.clk(clk), .ce_in(data), .we_in(data),
        .addr_in({data, data, data, data, data, data, data, data}), .rd_out(read));
    BUFx2_ASAP7_75t_R drive (.A(read[0]), .Y(result));

endmodule
