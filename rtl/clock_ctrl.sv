// Regional clock gates of core_clk with their wake flops and the core reset synchronizer.
module clock_ctrl
  import sines_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,
  input  logic scan_mode,
  input  logic [NUM_REGIONS-1:0] wake_req,
  output logic clk_free,
  output logic [NUM_REGIONS-1:0] region_clk,
  output logic [NUM_REGIONS-1:0] region_en,
  output logic [NUM_LINKS-1:0] link_en,
  output logic lap_en,
  output logic rst
);

  logic [NUM_REGIONS-1:0] gate_enable;

  // UNGATED BRANCH
  assign clk_free = core_clk;

  reset_sync u_reset_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst(rst)
  );

  // WAKE FLOPS
  // Each wake flop drives its gate enable with no logic between, because it is clocked about 200 ps after
  // the gate. They reset to awake so that the synchronous reset reaches every region. Copies with the same
  // input serve the handshakes between regions, and one more for each link and for the local access port
  // drives its rx_ready pin, so that the flops next to the gates carry no other load. The rx_ready copies
  // reset to asleep instead, because a ready that a sleeping region left high is cleared only at the second
  // edge of the reset.
  always_ff @(posedge clk_free) begin
    if (rst) begin
      gate_enable <= '1;
      region_en <= '1;
      link_en <= '0;
      lap_en <= 1'b0;
    end else begin
      gate_enable <= wake_req;
      region_en <= wake_req;
      link_en <= {{(NUM_LINKS / 2){wake_req[REGION_SOUTH]}}, {(NUM_LINKS / 2){wake_req[REGION_NORTH]}}};
      lap_en <= wake_req[REGION_SWITCH];
    end
  end

  // REGIONAL GATES
  clock_gate #(.DRIVE(4)) u_gate_north (
    .clk(core_clk),
    .en(gate_enable[REGION_NORTH]),
    .test_en(scan_en),
    .gclk(region_clk[REGION_NORTH])
  );

  clock_gate #(.DRIVE(4)) u_gate_south (
    .clk(core_clk),
    .en(gate_enable[REGION_SOUTH]),
    .test_en(scan_en),
    .gclk(region_clk[REGION_SOUTH])
  );

  clock_gate #(.DRIVE(4)) u_gate_switch (
    .clk(core_clk),
    .en(gate_enable[REGION_SWITCH]),
    .test_en(scan_en),
    .gclk(region_clk[REGION_SWITCH])
  );

  clock_gate #(.DRIVE(4)) u_gate_host (
    .clk(core_clk),
    .en(gate_enable[REGION_HOST]),
    .test_en(scan_en),
    .gclk(region_clk[REGION_HOST])
  );

  clock_gate #(.DRIVE(4)) u_gate_download (
    .clk(core_clk),
    .en(gate_enable[REGION_DOWNLOAD]),
    .test_en(scan_en),
    .gclk(region_clk[REGION_DOWNLOAD])
  );

endmodule
