task automatic case_status_repair();
  int delivered_before;
  int waited;

  wait_up(1000);
  drain_and_check(3000);

  // ONE FULL COMMAND PACKET, HELD IN SIDE 1
  // Side 0 spends all its command credits, and side 1 acknowledges the packet in good frames.
  force_length = 8;
  sink_stop = 2'b10;
  traffic_on = 2'b01;
  step(100);
  traffic_on = 2'b00;
  step(100);

  // SIDE 1 DRAINS, AND EVERY FRAME WITH ITS NEW COUNTS ARRIVES DAMAGED
  frame_spoil = 2'b10;
  sink_stop = 2'b00;
  waited = 0;
  while ((region_en[1] || wake[1]) && waited < 1000) begin
    step(1);
    waited++;
  end
  frame_spoil = 2'b00;
  if (region_en[1] || CREDIT_W'(peer_cmd_limit[0] - sent[0][CLASS_CMD]) != '0) begin
    $error("side 1 did not settle with side 0 out of command credits");
    errors++;
  end

  // SIDE 0 WAITS FOR CREDITS
  // A sender that waits keeps its region awake and so repeats its unchanged frame. Side 1 must send its
  // counts again in answer.
  delivered_before = delivered[1];
  keep_awake = 2'b01;
  traffic_on = 2'b01;
  waited = 0;
  while (delivered[1] == delivered_before && waited < 400) begin
    step(1);
    waited++;
  end
  if (delivered[1] == delivered_before) begin
    $error("command held %0d cycles for counts that side 1 sent damaged", waited);
    errors++;
  end
  traffic_on = 2'b00;
  keep_awake = 2'b00;
  force_length = -1;
  drain_and_check(3000);

  // IDLE
  // The pair settles, with no frame sent and both regions asleep.
  for (int i = 0; i < 2000; i++) begin
    step(1);
    if (so_valid != '0 || region_en != '0) begin
      $error("idle link pair active at cycle %0d (frames %b, regions %b)", cycle, so_valid, region_en);
      errors++;
      break;
    end
  end
endtask
