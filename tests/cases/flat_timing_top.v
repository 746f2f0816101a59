// Top stand-in that captures each partition output

module gemv_top (clk, data, result);
    input clk;
    input data;
    output [3:0] result;

    wire part0;
    wire part1;
    wire part2;
    wire part3;

    gemv_part u_part0 (.clk(clk), .data(data), .result(part0));
    DFFHQNx1_ASAP7_75t_R capture0 (.CLK(clk), .D(part0), .QN(result[0]));
    gemv_part u_part1 (.clk(clk), .data(data), .result(part1));
    DFFHQNx1_ASAP7_75t_R capture1 (.CLK(clk), .D(part1), .QN(result[1]));
    gemv_part u_part2 (.clk(clk), .data(data), .result(part2));
    DFFHQNx1_ASAP7_75t_R capture2 (.CLK(clk), .D(part2), .QN(result[2]));
    gemv_part u_part3 (.clk(clk), .data(data), .result(part3));
    DFFHQNx1_ASAP7_75t_R capture3 (.CLK(clk), .D(part3), .QN(result[3]));

endmodule
