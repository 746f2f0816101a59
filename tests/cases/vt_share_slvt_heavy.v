// Netlist with too many SLVT cells

module vt_case (a, b, y);
    input a;
    input b;
    output y;

    wire [3:0] node;

    NAND2xp5_ASAP7_75t_SL first (.A(a), .B(b), .Y(node[0]));
    INVx1_ASAP7_75t_SL second (.A(node[0]), .Y(node[1]));
    BUFx2_ASAP7_75t_R third (.A(node[1]), .Y(node[2]));
    INVx1_ASAP7_75t_SL fourth (.A(node[2]), .Y(node[3]));
    BUFx2_ASAP7_75t_L fifth (.A(node[3]), .Y(y));
    TAPCELL_ASAP7_75t_R tap ();

endmodule
