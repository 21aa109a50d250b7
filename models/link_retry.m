-- SIZES
const
  SEQ_MOD: 8;
  SLOTS: 4;
  WINDOW: 3;
  FLITS: 6;
  STATUS_DELAY: 2;
  MAX_FAULTS: 2;

type
  seq_t: 0..SEQ_MOD-1;
  slot_t: 0..SLOTS-1;
  flit_id_t: 0..FLITS;
  delay_t: 1..STATUS_DELAY;

  entry_t: record
    id: flit_id_t;
    abort: boolean;
  end;

  frame_t: record
    valid: boolean;
    nak: boolean;
    ack: seq_t;
  end;

var
  -- transmit registers, named as in link_tx
  next_seq: seq_t;
  oldest_seq: seq_t;
  memory: array [slot_t] of entry_t;
  abort_mark: array [slot_t] of boolean;
  hold_valid: boolean;
  hold_seq: seq_t;
  hold_entry: entry_t;
  tx_valid: boolean;
  tx_seq: seq_t;
  tx_entry: entry_t;
  replaying: boolean;
  replay_seq: seq_t;
  read_valid: boolean;
  read_seq: seq_t;
  read_entry: entry_t;
  read_abort: boolean;
  replay_count: 0..2;
  replay_word: array [0..1] of record seq: seq_t; entry: entry_t; end;

  -- switch output
  offered: flit_id_t;
  sent_abort: array [flit_id_t] of boolean;

  -- receiver at the wire and its status path
  expected_seq: seq_t;
  delivered: flit_id_t;
  episode: boolean;
  nak_due: boolean;
  status: array [delay_t] of frame_t;
  faults: 0..MAX_FAULTS;

function distance(first: seq_t; second: seq_t): seq_t;
begin
  return (second + SEQ_MOD - first) % SEQ_MOD;
end;

startstate
begin
  next_seq := 0;
  oldest_seq := 0;
  undefine memory;
  for s: slot_t do
    abort_mark[s] := false;
  end;
  hold_valid := false;
  undefine hold_seq;
  undefine hold_entry;
  tx_valid := false;
  undefine tx_seq;
  undefine tx_entry;
  replaying := false;
  undefine replay_seq;
  read_valid := false;
  undefine read_seq;
  undefine read_entry;
  undefine read_abort;
  replay_count := 0;
  undefine replay_word;
  offered := 0;
  undefine sent_abort;
  expected_seq := 0;
  delivered := 0;
  episode := false;
  nak_due := false;
  for d: delay_t do
    status[d].valid := false;
    undefine status[d].nak;
    undefine status[d].ack;
  end;
  faults := 0;
end;

-- One rule is one clock edge. The choices are the switch's valid and abort mark, the adapter's ready, the
-- replay timer, a damaged flit on the wire, a lost status frame, and whether the receiver sends a frame.
ruleset sw_valid: boolean; sw_abort: boolean; tx_ready: boolean; timer_expired: boolean;
        damage: boolean; lose: boolean; repeat_frame: boolean do
  rule "clock"
    (sw_valid -> offered < FLITS) & (!sw_valid -> !sw_abort)
    & ((damage | lose) -> faults < MAX_FAULTS) & !(damage & lose)
    & (damage -> tx_valid & tx_ready) & (lose -> (nak_due | repeat_frame))
  ==>
  var
    frame: frame_t;
    unacked: seq_t;
    ack_in_window: boolean;
    oldest_next: seq_t;
    replay_start: boolean;
    sw_tx_ready: boolean;
    accept: boolean;
    advance: boolean;
    load_read: boolean;
    load_hold: boolean;
    load_switch: boolean;
    issue_read: boolean;
    push: boolean;
    load_seq: seq_t;
    load_entry: entry_t;
    new_entry: entry_t;
    transfer: boolean;
    wire_seq: seq_t;
    wire_entry: entry_t;
    emit: boolean;
    finish: boolean;
  begin
    -- COMBINATIONAL, FROM THE REGISTERS BEFORE THE EDGE
    frame := status[STATUS_DELAY];
    unacked := distance(oldest_seq, next_seq);
    ack_in_window := frame.valid & distance(oldest_seq, frame.ack) <= unacked;
    assert !frame.valid | ack_in_window "ack outside the window";
    oldest_next := ack_in_window ? frame.ack : oldest_seq;
    replay_start := (ack_in_window & frame.nak & frame.ack != next_seq)
                  | (timer_expired & !replaying & unacked != 0);
    sw_tx_ready := !hold_valid & !replaying & unacked != WINDOW;
    accept := sw_valid & sw_tx_ready;
    advance := !tx_valid | tx_ready;
    load_read := advance & replay_count != 0 & !replay_start;
    load_hold := advance & hold_valid & !replaying & !replay_start;
    load_switch := advance & accept & !hold_valid;
    -- A read is issued from the replay buffer's occupancy, never from the adapter's ready.
    issue_read := replaying & !replay_start & replay_seq != next_seq & (!read_valid | replay_count != 2);
    push := read_valid & !replay_start & (replay_count != 2 | load_read);
    finish := replaying & replay_seq = next_seq & !read_valid
              & (replay_count = 0 | (replay_count = 1 & load_read));
    new_entry.id := offered;
    new_entry.abort := sw_abort;
    if load_read then
      load_seq := replay_word[0].seq;
      load_entry := replay_word[0].entry;
    elsif load_hold then
      load_seq := hold_seq;
      load_entry := hold_entry;
    else
      load_seq := next_seq;
      load_entry := new_entry;
    end;
    transfer := tx_valid & tx_ready;
    if transfer then
      wire_seq := tx_seq;
      wire_entry := tx_entry;
    end;
    emit := nak_due | repeat_frame;

    -- RECEIVER AT THE WIRE
    for d: delay_t do
      if d < STATUS_DELAY then
        status[d + 1] := status[d];
      end;
    end;
    if emit & !lose then
      status[1].valid := true;
      status[1].nak := nak_due;
      status[1].ack := expected_seq;
    else
      status[1].valid := false;
      undefine status[1].nak;
      undefine status[1].ack;
    end;
    if lose then
      faults := faults + 1;
    end;
    if emit then
      nak_due := false;
    end;
    if transfer & damage then
      faults := faults + 1;
      if !episode then
        episode := true;
        nak_due := true;
      end;
    elsif transfer & wire_seq = expected_seq then
      assert wire_entry.id = delivered "flit lost, repeated or out of order";
      assert wire_entry.abort = sent_abort[delivered] "abort mark lost";
      delivered := delivered + 1;
      expected_seq := (expected_seq + 1) % SEQ_MOD;
      episode := false;
    end;

    -- TRANSMIT REGISTER
    if advance then
      tx_valid := load_read | load_hold | load_switch;
      if tx_valid then
        tx_seq := load_seq;
        tx_entry := load_entry;
      else
        undefine tx_seq;
        undefine tx_entry;
      end;
    end;

    -- REPLAY BUFFER, taking the word at the retry buffer's output
    if replay_start then
      replay_count := 0;
      undefine replay_word;
    else
      if load_read then
        if replay_count = 2 then
          replay_word[0] := replay_word[1];
        else
          undefine replay_word[0];
        end;
        undefine replay_word[1];
        replay_count := replay_count - 1;
      end;
      if push then
        replay_word[replay_count].seq := read_seq;
        replay_word[replay_count].entry.id := read_entry.id;
        replay_word[replay_count].entry.abort := read_abort;
        replay_count := replay_count + 1;
      end;
    end;

    -- REPLAY, reading the memory before this edge's write
    if replay_start then
      replaying := true;
      replay_seq := oldest_next;
      read_valid := false;
      undefine read_seq;
      undefine read_entry;
      undefine read_abort;
    else
      if issue_read then
        read_valid := true;
        read_seq := replay_seq;
        read_entry := memory[replay_seq % SLOTS];
        read_abort := abort_mark[replay_seq % SLOTS];
        replay_seq := (replay_seq + 1) % SEQ_MOD;
      elsif push then
        read_valid := false;
        undefine read_seq;
        undefine read_entry;
        undefine read_abort;
      end;
      if finish then
        replaying := false;
        undefine replay_seq;
      end;
    end;

    -- SEQUENCE, SKID AND RETRY BUFFER WRITE
    if replay_start | load_hold then
      hold_valid := false;
      undefine hold_seq;
      undefine hold_entry;
    elsif accept & !load_switch then
      hold_valid := true;
      hold_seq := next_seq;
      hold_entry := new_entry;
    end;
    if accept then
      memory[next_seq % SLOTS].id := offered;
      memory[next_seq % SLOTS].abort := false;
      abort_mark[next_seq % SLOTS] := sw_abort;
      sent_abort[offered] := sw_abort;
      offered := offered + 1;
      next_seq := (next_seq + 1) % SEQ_MOD;
    end;
    oldest_seq := oldest_next;
  end;
end;

-- PROPERTIES
invariant "replay words only during a replay"
  (replay_count != 0 | read_valid) -> replaying;

invariant "window within the retry buffer"
  distance(oldest_seq, next_seq) <= WINDOW;

invariant "acknowledged flits were delivered"
  distance(oldest_seq, expected_seq) <= distance(oldest_seq, next_seq);

liveness "every flit delivered and acknowledged"
  delivered = FLITS & oldest_seq = next_seq;
