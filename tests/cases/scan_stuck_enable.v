module scan_case (core_clk, scan_en, scan_mode, scan_in, scan_out, d, q);
  input core_clk;
  input scan_en;
  input scan_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input [4:0] d;
  output [4:0] q;
  wire [4:0] qn;
  wire held;
  wire turned;

  SDFHx1_ASAP7_75t_R \flop[0]  (
    .QN(qn[0]),
    .D(d[0]),
    .SE(scan_en),
    .SI(scan_in[0]),
    .CLK(core_clk)
  );
  INVx1_ASAP7_75t_R \out[0]  (
    .A(qn[0]),
    .Y(q[0])
  );
  HB1xp67_ASAP7_75t_R hold_0 (
    .A(qn[0]),
    .Y(held)
  );
  SDFHx1_ASAP7_75t_R \flop[1]  (
    .QN(qn[1]),
    .D(d[1]),
    .SE(scan_en),
    .SI(held),
    .CLK(core_clk)
  );
  INVx1_ASAP7_75t_R \out[1]  (
    .A(qn[1]),
    .Y(q[1])
  );
  INVx1_ASAP7_75t_R turn_1 (
    .A(qn[1]),
    .Y(turned)
  );
  SDFHx1_ASAP7_75t_R \flop[2]  (
    .QN(qn[2]),
    .D(d[2]),
    .SE(scan_en),
    .SI(turned),
    .CLK(core_clk)
  );
  INVx1_ASAP7_75t_R \out[2]  (
    .A(qn[2]),
    .Y(q[2])
  );
  BUFx2_ASAP7_75t_R tail_0 (
    .A(qn[2]),
    .Y(scan_out[0])
  );
  SDFHx1_ASAP7_75t_R \flop[3]  (
    .QN(qn[3]),
    .D(d[3]),
    .SE(scan_en),
    .SI(scan_in[1]),
    .CLK(core_clk)
  );
  INVx1_ASAP7_75t_R \out[3]  (
    .A(qn[3]),
    .Y(q[3])
  );
  // Scan enable tied low, so chain 1 shifts functional data
  SDFHx1_ASAP7_75t_R \flop[4]  (
    .QN(qn[4]),
    .D(d[4]),
    .SE(1'b0),
    .SI(qn[3]),
    .CLK(core_clk)
  );
  INVx1_ASAP7_75t_R \out[4]  (
    .A(qn[4]),
    .Y(q[4])
  );
  assign scan_out[1] = qn[4];

endmodule
