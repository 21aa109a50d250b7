task automatic case_replay_toggle();
  int replays_before [2];

  wait_up(1000);
  traffic_on = 2'b11;
  step(1000);

  // READY TOGGLING EVERY CYCLE, WITH DAMAGED AND LOST FLITS
  replays_before[0] = replays[0];
  replays_before[1] = replays[1];
  flit_damage_percent = 3;
  flit_loss_percent = 2;
  ready_toggle = 1'b1;
  step(8000);
  for (int s = 0; s < 2; s++) begin
    if (replays[s] - replays_before[s] < 10) begin
      $error("side %0d: only %0d replays while the ready toggled", s, replays[s] - replays_before[s]);
      errors++;
    end
  end

  // READY HELD HIGH, REPLAYS AT FULL RATE
  // Once its first word is out, each replay must send its words back to back.
  ready_toggle = 1'b0;
  replays_before[0] = replays[0];
  replays_before[1] = replays[1];
  replay_rate_check = 1'b1;
  step(8000);
  replay_rate_check = 1'b0;
  for (int s = 0; s < 2; s++) begin
    if (replays[s] - replays_before[s] < 10) begin
      $error("side %0d: only %0d replays with the ready high", s, replays[s] - replays_before[s]);
      errors++;
    end
  end
  if (rate_checked_words < 100) begin
    $error("only %0d replayed words were checked for rate", rate_checked_words);
    errors++;
  end

  errors_off();
  step(2000);
  drain_and_check(3000);
endtask
