task automatic case_reinit_mid_packet();
  int aborted_before;
  int waited = 0;
  wait_up(1000);
  aborted_before = aborted_packets[1];

  // START A DOWNLOAD PACKET
  force_length = 8;
  traffic_on = 2'b01;
  while (!(in_packet[0] && packet_index[0] >= 3) && waited < 1000) begin
    step(1);
    waited++;
  end
  adapter_block[0] = 1'b1;
  traffic_on = 2'b00;
  step(10);

  // RESET SIDE 0 IN MID-PACKET
  // Side 1 completes the 9-flit packet with abort flits, so its receiver sees the full length and drops it.
  reset_side(0, 2);
  step(10);
  adapter_block[0] = 1'b0;
  wait_up(1000);
  step(100);
  if (aborted_packets[1] == aborted_before) begin
    $error("side 1 delivered no aborted packet after the re-init in mid-packet");
    errors++;
  end

  // WHOLE PACKETS AFTERWARDS
  force_length = -1;
  traffic_on = 2'b11;
  step(2000);
  drain_and_check(3000);
endtask
