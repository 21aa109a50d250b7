task automatic case_wake_single();
  int delivered_before;
  int waited;

  wait_up(1000);
  drain_and_check(3000);

  // ONE-FLIT PACKETS INTO A SLEEPING LINK
  // The raw valid falls as such a flit is captured, and its head must still reach the switch in the cycle
  // after its buffer write.
  force_length = 0;
  delivered_before = delivered[0];
  for (int packet = 0; packet < 8; packet++) begin
    if (region_en != '0) begin
      $error("regions %b awake before packet %0d", region_en, packet);
      errors++;
    end
    traffic_on = 2'b10;
    waited = 0;
    while (!out_valid[1] && waited < 100) begin
      step(1);
      waited++;
    end
    traffic_on = 2'b00;
    step(300);
  end
  force_length = -1;
  drain_and_check(3000);
  if (delivered[0] - delivered_before != 8) begin
    $error("%0d of 8 one-flit packets delivered", delivered[0] - delivered_before);
    errors++;
  end
endtask
