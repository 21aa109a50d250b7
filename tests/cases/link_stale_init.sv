task automatic case_stale_init();
  int reinit_before;

  // HOLD FRAMES AND RESTART BOTH ENDS
  status_hold = 2'b11;
  rst = 2'b11;
  step(2);
  rst = 2'b00;
  step(80);

  // ONE I1 EACH WAY
  frame_release[1] = 1;
  frame_release[0] = 1;
  step(20);

  // RESET SIDE 1 AFTER ITS I2
  // Its first I1 after the reset is lost, and the frames that side 0 sent before the reset are still in
  // flight. Side 0 must still see the reset and re-initialize.
  reinit_before = reinit_count[0];
  frame_drop[1] = 1;
  reset_side(1, 2);

  // DELIVER THE STALE FRAMES
  status_hold = 2'b00;
  wait_up(1000);
  step(200);
  if (reinit_count[0] == reinit_before) begin
    $error("side 0 stayed up across the reset of side 1");
    errors++;
  end

  // TRAFFIC AFTERWARDS
  traffic_on = 2'b11;
  step(2000);
  drain_and_check(3000);
endtask
