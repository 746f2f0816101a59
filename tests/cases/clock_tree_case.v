// Clock buffer driving a row of flops

module clock_case (clk, data, result);
    input clk;
    input data;
    output result;

    wire leaf;
    wire [16:0] chain;

    BUFx2_ASAP7_75t_R root (.A(clk), .Y(leaf));
    assign chain[0] = data;
    DFFHQNx1_ASAP7_75t_R stage0 (.CLK(leaf), .D(chain[0]), .QN(chain[1]));
    DFFHQNx1_ASAP7_75t_R stage1 (.CLK(leaf), .D(chain[1]), .QN(chain[2]));
    DFFHQNx1_ASAP7_75t_R stage2 (.CLK(leaf), .D(chain[2]), .QN(chain[3]));
    DFFHQNx1_ASAP7_75t_R stage3 (.CLK(leaf), .D(chain[3]), .QN(chain[4]));
    DFFHQNx1_ASAP7_75t_R stage4 (.CLK(leaf), .D(chain[4]), .QN(chain[5]));
    DFFHQNx1_ASAP7_75t_R stage5 (.CLK(leaf), .D(chain[5]), .QN(chain[6]));
    DFFHQNx1_ASAP7_75t_R stage6 (.CLK(leaf), .D(chain[6]), .QN(chain[7]));
    DFFHQNx1_ASAP7_75t_R stage7 (.CLK(leaf), .D(chain[7]), .QN(chain[8]));
    DFFHQNx1_ASAP7_75t_R stage8 (.CLK(leaf), .D(chain[8]), .QN(chain[9]));
    DFFHQNx1_ASAP7_75t_R stage9 (.CLK(leaf), .D(chain[9]), .QN(chain[10]));
    DFFHQNx1_ASAP7_75t_R stage10 (.CLK(leaf), .D(chain[10]), .QN(chain[11]));
    DFFHQNx1_ASAP7_75t_R stage11 (.CLK(leaf), .D(chain[11]), .QN(chain[12]));
    DFFHQNx1_ASAP7_75t_R stage12 (.CLK(leaf), .D(chain[12]), .QN(chain[13]));
    DFFHQNx1_ASAP7_75t_R stage13 (.CLK(leaf), .D(chain[13]), .QN(chain[14]));
    DFFHQNx1_ASAP7_75t_R stage14 (.CLK(leaf), .D(chain[14]), .QN(chain[15]));
    DFFHQNx1_ASAP7_75t_R stage15 (.CLK(leaf), .D(chain[15]), .QN(chain[16]));
    assign result = chain[16];

endmodule
