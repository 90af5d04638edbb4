// Netlist with too many SLVT cells
module vt_mix_bad (a, b, y);
 input a;
 input b;
 output y;
 wire n1;
 wire n2;

 NAND2xp5_ASAP7_75t_SL _1_ (.A(a),
    .B(b),
    .Y(n1));
 INVx1_ASAP7_75t_SL _2_ (.A(n1),
    .Y(n2));
 BUFx2_ASAP7_75t_L _3_ (.A(n2),
    .Y(y));
endmodule
