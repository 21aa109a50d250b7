module port_macro (core_clk, tx_ready, rdata);
  input core_clk;
  input tx_ready;
  output [63:0] rdata;
  wire pending_qn;
  wire pending_d;
  wire read_enable;

  DFFHQNx1_ASAP7_75t_R \pending_reg  (
    .CLK(core_clk),
    .D(pending_d),
    .QN(pending_qn)
  );
  INVx1_ASAP7_75t_R \pending_loop  (
    .A(pending_qn),
    .Y(pending_d)
  );
  // Ready into the read enable in the cycle
  NOR2x1_ASAP7_75t_R \read_gate  (
    .A(pending_qn),
    .B(tx_ready),
    .Y(read_enable)
  );
  fakeregfile_64x64 \u_rb  (
    .wclk(core_clk),
    .rclk(core_clk),
    .wen_in(1'b0),
    .waddr_in(6'b000000),
    .wdata_in(64'b0),
    .wmask_in(64'b0),
    .ren_in(read_enable),
    .raddr_in(6'b000000),
    .rdata_out(rdata)
  );
endmodule
