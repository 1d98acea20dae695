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

 TAPCELL_ASAP7_75t_L tap_0 ();
 TAPCELL_ASAP7_75t_L tap_1 ();
 FILLER_ASAP7_75t_L fill_0 ();
 FILLER_ASAP7_75t_L fill_1 ();
 FILLERxp5_ASAP7_75t_L fill_2 ();
 DECAPx2_ASAP7_75t_L decap_0 ();
 NAND2xp5_ASAP7_75t_SL u0 (.A(a),
    .B(b),
    .Y(n1));
 NOR2xp33_ASAP7_75t_SL u1 (.A(n1),
    .B(c),
    .Y(n2));
 INVx1_ASAP7_75t_SL u2 (.A(n2),
    .Y(n3));
 BUFx2_ASAP7_75t_SL u3 (.A(n3),
    .Y(y));
 AND2x2_ASAP7_75t_L u4 (.A(a),
    .B(c),
    .Y(n4));
 OR2x2_ASAP7_75t_L u5 (.A(n4),
    .B(b),
    .Y(n5));
 INVx1_ASAP7_75t_L u6 (.A(n5),
    .Y(z));
 TIEHIx1_ASAP7_75t_L u7 (.H());
 TIELOx1_ASAP7_75t_L u8 (.L());
 BUFx2_ASAP7_75t_L u9 (.A(n5),
    .Y());
endmodule
