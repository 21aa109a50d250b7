module vt_mix_slvt (a, b, y);
  input a;
  input b;
  output y;
  wire [3:0] n;

  // Three of five cells SLVT
  NAND2xp5_ASAP7_75t_SL u_0 (
    .A(a),
    .B(b),
    .Y(n[0])
  );
  INVx1_ASAP7_75t_SL u_1 (
    .A(n[0]),
    .Y(n[1])
  );
  INVx1_ASAP7_75t_SL u_2 (
    .A(n[1]),
    .Y(n[2])
  );
  BUFx2_ASAP7_75t_R u_3 (
    .A(n[2]),
    .Y(n[3])
  );
  BUFx2_ASAP7_75t_L u_4 (
    .A(n[3]),
    .Y(y)
  );

endmodule
