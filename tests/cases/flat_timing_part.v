// Partition stand-in with a slow output

module gemv_part (clk, data, result);
    input clk;
    input data;
    output result;

    wire [29:0] chain;

    DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(data), .QN(chain[0]));
    BUFx2_ASAP7_75t_R delay0 (.A(chain[0]), .Y(chain[1]));
    BUFx2_ASAP7_75t_R delay1 (.A(chain[1]), .Y(chain[2]));
    BUFx2_ASAP7_75t_R delay2 (.A(chain[2]), .Y(chain[3]));
    BUFx2_ASAP7_75t_R delay3 (.A(chain[3]), .Y(chain[4]));
    BUFx2_ASAP7_75t_R delay4 (.A(chain[4]), .Y(chain[5]));
    BUFx2_ASAP7_75t_R delay5 (.A(chain[5]), .Y(chain[6]));
    BUFx2_ASAP7_75t_R delay6 (.A(chain[6]), .Y(chain[7]));
    BUFx2_ASAP7_75t_R delay7 (.A(chain[7]), .Y(chain[8]));
    BUFx2_ASAP7_75t_R delay8 (.A(chain[8]), .Y(chain[9]));
    BUFx2_ASAP7_75t_R delay9 (.A(chain[9]), .Y(chain[10]));
    BUFx2_ASAP7_75t_R delay10 (.A(chain[10]), .Y(chain[11]));
    BUFx2_ASAP7_75t_R delay11 (.A(chain[11]), .Y(chain[12]));
    BUFx2_ASAP7_75t_R delay12 (.A(chain[12]), .Y(chain[13]));
    BUFx2_ASAP7_75t_R delay13 (.A(chain[13]), .Y(chain[14]));
    BUFx2_ASAP7_75t_R delay14 (.A(chain[14]), .Y(chain[15]));
    BUFx2_ASAP7_75t_R delay15 (.A(chain[15]), .Y(chain[16]));
    BUFx2_ASAP7_75t_R delay16 (.A(chain[16]), .Y(chain[17]));
    BUFx2_ASAP7_75t_R delay17 (.A(chain[17]), .Y(chain[18]));
    BUFx2_ASAP7_75t_R delay18 (.A(chain[18]), .Y(chain[19]));
    BUFx2_ASAP7_75t_R delay19 (.A(chain[19]), .Y(chain[20]));
    BUFx2_ASAP7_75t_R delay20 (.A(chain[20]), .Y(chain[21]));
    BUFx2_ASAP7_75t_R delay21 (.A(chain[21]), .Y(chain[22]));
    BUFx2_ASAP7_75t_R delay22 (.A(chain[22]), .Y(chain[23]));
    BUFx2_ASAP7_75t_R delay23 (.A(chain[23]), .Y(chain[24]));
    BUFx2_ASAP7_75t_R delay24 (.A(chain[24]), .Y(chain[25]));
    BUFx2_ASAP7_75t_R delay25 (.A(chain[25]), .Y(chain[26]));
    BUFx2_ASAP7_75t_R delay26 (.A(chain[26]), .Y(chain[27]));
    BUFx2_ASAP7_75t_R delay27 (.A(chain[27]), .Y(chain[28]));
    BUFx2_ASAP7_75t_R delay28 (.A(chain[28]), .Y(chain[29]));
    BUFx2_ASAP7_75t_R delay29 (.A(chain[29]), .Y(result));

endmodule
