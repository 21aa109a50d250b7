task automatic case_credit_reinit();
  wait_up(1000);

  // FILL SIDE 1'S BUFFERS
  sink_stop = 2'b10;
  traffic_on = 2'b01;
  step(600);
  traffic_on = 2'b00;
  step(50);
  if (sw_rx_valid[1] != 2'b11) begin
    $error("side 1 buffers not filled");
    errors++;
  end

  // RESET SIDE 0, SIDE 1 RE-INITIALIZES ON ITS I1
  // The first counts of side 1 after the init must leave out the flits it still holds, or side 0 overflows
  // its buffers.
  reset_side(0, 2);
  wait_up(1000);
  traffic_on = 2'b01;
  step(300);
  for (int c = 0; c < 2; c++) begin
    automatic int held = int'(g_side[1].u_link.u_rx.count[c]);
    automatic int available = int'(CREDIT_W'(((c != 0) ? peer_rsp_limit[0] : peer_cmd_limit[0]) - sent[0][c]));
    if (available != RX_DEPTH - held) begin
      $error("class %0d: side 0 may send %0d flits into %0d free entries", c, available, RX_DEPTH - held);
      errors++;
    end
  end

  // DRAIN THE OLD FLITS, THEN NEW TRAFFIC
  sink_stop = 2'b00;
  step(2000);
  drain_and_check(3000);
endtask
