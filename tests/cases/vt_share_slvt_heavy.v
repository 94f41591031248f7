// three of five logic cells are SLVT, so check_vt_share.py must fail
module vt_share_case (a, b, y);
 input a;
 input b;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;

 TAPCELL_ASAP7_75t_R tap ();
 NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
 INVx1_ASAP7_75t_SL u_invert (.A(n1), .Y(n2));
 BUFx2_ASAP7_75t_L u_buffer (.A(n2), .Y(n3));
 NOR2x1_ASAP7_75t_SL u_nor (.A(n3), .B(a), .Y(n4));
 AND2x2_ASAP7_75t_R u_and (.A(n4), .B(b), .Y(y));
endmodule
