module clock_late_port (core_clk, enable, d, q, late_d, late_q);
  input core_clk;
  input enable;
  input [9:0] d;
  output [9:0] q;
  input late_d;
  output late_q;
  wire [4:0] region_clk;
  wire [1:0] late_clk;
  wire [9:0] qn;
  wire late_qn;

  ICGx4_ASAP7_75t_R \u_clock_ctrl.u_gate_north.u_icg  (
    .GCLK(region_clk[0]),
    .CLK(core_clk),
    .ENA(enable),
    .SE(1'b0)
  );
  ICGx4_ASAP7_75t_R \u_clock_ctrl.u_gate_south.u_icg  (
    .GCLK(region_clk[1]),
    .CLK(core_clk),
    .ENA(enable),
    .SE(1'b0)
  );
  ICGx4_ASAP7_75t_R \u_clock_ctrl.u_gate_switch.u_icg  (
    .GCLK(region_clk[2]),
    .CLK(core_clk),
    .ENA(enable),
    .SE(1'b0)
  );
  ICGx4_ASAP7_75t_R \u_clock_ctrl.u_gate_host.u_icg  (
    .GCLK(region_clk[3]),
    .CLK(core_clk),
    .ENA(enable),
    .SE(1'b0)
  );
  ICGx4_ASAP7_75t_R \u_clock_ctrl.u_gate_download.u_icg  (
    .GCLK(region_clk[4]),
    .CLK(core_clk),
    .ENA(enable),
    .SE(1'b0)
  );

  DFFHQNx1_ASAP7_75t_R \flop[0]  (
    .QN(qn[0]),
    .D(d[0]),
    .CLK(region_clk[0])
  );
  INVx1_ASAP7_75t_R \out[0]  (
    .A(qn[0]),
    .Y(q[0])
  );
  DFFHQNx1_ASAP7_75t_R \flop[1]  (
    .QN(qn[1]),
    .D(d[1]),
    .CLK(region_clk[0])
  );
  INVx1_ASAP7_75t_R \out[1]  (
    .A(qn[1]),
    .Y(q[1])
  );
  DFFHQNx1_ASAP7_75t_R \flop[2]  (
    .QN(qn[2]),
    .D(d[2]),
    .CLK(region_clk[1])
  );
  INVx1_ASAP7_75t_R \out[2]  (
    .A(qn[2]),
    .Y(q[2])
  );
  DFFHQNx1_ASAP7_75t_R \flop[3]  (
    .QN(qn[3]),
    .D(d[3]),
    .CLK(region_clk[1])
  );
  INVx1_ASAP7_75t_R \out[3]  (
    .A(qn[3]),
    .Y(q[3])
  );
  DFFHQNx1_ASAP7_75t_R \flop[4]  (
    .QN(qn[4]),
    .D(d[4]),
    .CLK(region_clk[2])
  );
  INVx1_ASAP7_75t_R \out[4]  (
    .A(qn[4]),
    .Y(q[4])
  );
  DFFHQNx1_ASAP7_75t_R \flop[5]  (
    .QN(qn[5]),
    .D(d[5]),
    .CLK(region_clk[2])
  );
  INVx1_ASAP7_75t_R \out[5]  (
    .A(qn[5]),
    .Y(q[5])
  );
  DFFHQNx1_ASAP7_75t_R \flop[6]  (
    .QN(qn[6]),
    .D(d[6]),
    .CLK(region_clk[3])
  );
  INVx1_ASAP7_75t_R \out[6]  (
    .A(qn[6]),
    .Y(q[6])
  );
  DFFHQNx1_ASAP7_75t_R \flop[7]  (
    .QN(qn[7]),
    .D(d[7]),
    .CLK(region_clk[3])
  );
  INVx1_ASAP7_75t_R \out[7]  (
    .A(qn[7]),
    .Y(q[7])
  );
  DFFHQNx1_ASAP7_75t_R \flop[8]  (
    .QN(qn[8]),
    .D(d[8]),
    .CLK(region_clk[4])
  );
  INVx1_ASAP7_75t_R \out[8]  (
    .A(qn[8]),
    .Y(q[8])
  );
  DFFHQNx1_ASAP7_75t_R \flop[9]  (
    .QN(qn[9]),
    .D(d[9]),
    .CLK(region_clk[4])
  );
  INVx1_ASAP7_75t_R \out[9]  (
    .A(qn[9]),
    .Y(q[9])
  );

  // Late port flop behind two buffers
  BUFx2_ASAP7_75t_R \late_buffer[0]  (
    .A(region_clk[4]),
    .Y(late_clk[0])
  );
  BUFx2_ASAP7_75t_R \late_buffer[1]  (
    .A(late_clk[0]),
    .Y(late_clk[1])
  );
  DFFHQNx1_ASAP7_75t_R late_flop (
    .QN(late_qn),
    .D(late_d),
    .CLK(late_clk[1])
  );
  INVx1_ASAP7_75t_R late_out (
    .A(late_qn),
    .Y(late_q)
  );

endmodule
