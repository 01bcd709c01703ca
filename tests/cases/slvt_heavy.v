// slvt_heavy.v: eight logic cells, three of them SLVT (37.5%), written by hand for check-slvt-bad
module slvt_heavy (a, b, c, y, z);
 input a;
 input b;
 input c;
 output y;
 output z;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;

 NAND2x1_ASAP7_75t_SL u_nand (.A(a),
    .B(b),
    .Y(n1));
 INVx1_ASAP7_75t_L u_invert (.A(n1),
    .Y(n2));
 XOR2x2_ASAP7_75t_L u_xor (.A(n2),
    .B(c),
    .Y(n3));
 AND2x2_ASAP7_75t_SL u_and (.A(n3),
    .B(a),
    .Y(n4));
 OR2x2_ASAP7_75t_L u_or (.A(n4),
    .B(b),
    .Y(n5));
 BUFx2_ASAP7_75t_SL u_buffer (.A(n5),
    .Y(n6));
 BUFx4_ASAP7_75t_L output1 (.A(n6),
    .Y(y));
 INVx2_ASAP7_75t_L output2 (.A(n3),
    .Y(z));
 TAPCELL_ASAP7_75t_L tap1 ();
 TAPCELL_ASAP7_75t_L tap2 ();
 FILLERxp5_ASAP7_75t_L fill1 ();
 FILLERxp5_ASAP7_75t_L fill2 ();
endmodule
