-- SIZES
const
  SEQ_MOD: 8;
  WINDOW: 3;
  BUFFER_DEPTH: 2;
  COUNT_MOD: 4;
  PACKETS: 2;
  MAX_LENGTH: 2;
  CHANNEL_DEPTH: 2;
  MAX_RESETS: 1;
  CHANNEL_SLOTS: CHANNEL_DEPTH + MAX_RESETS;
  MAX_FAULTS: 0;
  MAX_EPOCH: 3;

  -- The first count after an init leaves out the flits still held. With CREDIT_FIX false it restarts
  -- at the buffer depth, which overflows a buffer that still holds flits of the previous epoch.
  CREDIT_FIX: true;

type
  end_t: 0..1;
  seq_t: 0..SEQ_MOD-1;
  class_t: 0..1;
  count_t: 0..COUNT_MOD-1;
  packet_t: 0..PACKETS;
  index_t: 0..MAX_LENGTH-1;
  length_t: 1..MAX_LENGTH;
  epoch_t: 0..MAX_EPOCH;
  depth_t: 0..BUFFER_DEPTH;
  slot_t: 0..BUFFER_DEPTH-1;
  channel_count_t: 0..CHANNEL_SLOTS;
  channel_slot_t: 0..CHANNEL_SLOTS-1;
  link_state_t: enum {INIT1, INIT2, UP};
  -- TICK and TOCK are no signals. They mark the time that a reset's quiet period lasts.
  kind_t: enum {FLIT, FRAME, TICK, TOCK};

  -- Flit contents as the checks see them (epoch is a ghost field).
  flit_t: record
    class: class_t;
    packet: packet_t;
    index: index_t;
    length: length_t;
    abort: boolean;
    epoch: epoch_t;
  end;

  message_t: record
    kind: kind_t;
    damaged: boolean;
    seq: seq_t;
    flit: flit_t;
    init: boolean;
    nak: boolean;
    ack: seq_t;
    credits: array [class_t] of count_t;
    epoch: epoch_t;
  end;

  channel_t: record
    count: channel_count_t;
    slot: array [channel_slot_t] of message_t;
  end;

  end_state_t: record
    state: link_state_t;
    quiet: boolean;
    epoch: epoch_t;

    -- transmit side
    next_seq: seq_t;
    ack_seq: seq_t;
    replaying: boolean;
    replay_seq: seq_t;
    window: array [seq_t] of flit_t;
    in_packet: boolean;
    packet_class: class_t;
    packet_index: index_t;
    packet_length: length_t;
    class_count: array [class_t] of packet_t;
    sent: array [class_t] of count_t;
    limit: array [class_t] of count_t;

    -- receive side
    expected_seq: seq_t;
    episode: boolean;
    nak_due: boolean;
    changed: boolean;
    rx_in_packet: boolean;
    rx_last: flit_t;
    buffer: array [class_t] of array [slot_t] of flit_t;
    buffer_count: array [class_t] of depth_t;
    released: array [class_t] of count_t;

    -- ghost checks
    paired_epoch: epoch_t;
    check_epoch: array [class_t] of epoch_t;
    check_packet: array [class_t] of packet_t;
    check_index: array [class_t] of index_t;
  end;

var
  node: array [end_t] of end_state_t;
  channel: array [end_t] of channel_t;
  resets: 0..MAX_RESETS;
  faults: 0..MAX_FAULTS;

-- FUNCTIONS AND PROCEDURES
function distance(first: seq_t; second: seq_t): seq_t;
begin
  return (second + SEQ_MOD - first) % SEQ_MOD;
end;

function available(limit: count_t; sent: count_t): count_t;
begin
  return (limit + COUNT_MOD - sent) % COUNT_MOD;
end;

function unacked(e: end_t): seq_t;
begin
  return distance(node[e].ack_seq, node[e].next_seq);
end;

function other(e: end_t): end_t;
begin
  return 1 - e;
end;

procedure push_message(e: end_t; message: message_t);
begin
  assert channel[e].count < CHANNEL_SLOTS "channel overflow";
  channel[e].slot[channel[e].count] := message;
  channel[e].count := channel[e].count + 1;
end;

procedure pop_message(e: end_t);
begin
  for i: channel_slot_t do
    if i < channel[e].count - 1 then
      channel[e].slot[i] := channel[e].slot[i + 1];
    end;
  end;
  undefine channel[e].slot[channel[e].count - 1];
  channel[e].count := channel[e].count - 1;
end;

procedure send_flit(e: end_t; seq: seq_t; flit: flit_t);
var message: message_t;
begin
  undefine message;
  message.kind := FLIT;
  message.damaged := false;
  message.seq := seq;
  message.flit := flit;
  push_message(e, message);
end;

procedure send_frame(e: end_t);
var message: message_t;
begin
  undefine message;
  message.kind := FRAME;
  message.damaged := false;
  message.epoch := node[e].epoch;
  switch node[e].state
    case INIT1:
      message.init := true;
      message.nak := false;
    case INIT2:
      message.init := true;
      message.nak := true;
    case UP:
      message.init := false;
      message.nak := node[e].nak_due;
      message.ack := node[e].expected_seq;
      for c: class_t do
        message.credits[c] := (node[e].released[c] + BUFFER_DEPTH) % COUNT_MOD;
      end;
      node[e].nak_due := false;
      node[e].changed := false;
  end;
  push_message(e, message);
end;

procedure push_buffer(e: end_t; flit: flit_t);
var c: class_t;
begin
  c := flit.class;
  assert node[e].buffer_count[c] < BUFFER_DEPTH "receive buffer overflow";
  node[e].buffer[c][node[e].buffer_count[c]] := flit;
  node[e].buffer_count[c] := node[e].buffer_count[c] + 1;
end;

-- INIT AND RESET
procedure clear_transmit(e: end_t);
begin
  node[e].next_seq := 0;
  node[e].ack_seq := 0;
  node[e].replaying := false;
  undefine node[e].replay_seq;
  undefine node[e].window;
  node[e].in_packet := false;
  undefine node[e].packet_class;
  undefine node[e].packet_index;
  undefine node[e].packet_length;
  for c: class_t do
    node[e].class_count[c] := 0;
    node[e].sent[c] := 0;
    node[e].limit[c] := 0;
  end;
end;

-- A packet cut short by the init is completed with abort flits, so the switch sees its full length.
procedure pad_partial_packet(e: end_t);
var flit: flit_t;
begin
  if node[e].rx_in_packet then
    flit := node[e].rx_last;
    while flit.index < flit.length - 1 do
      flit.index := flit.index + 1;
      flit.abort := true;
      push_buffer(e, flit);
    end;
  end;
  node[e].rx_in_packet := false;
  undefine node[e].rx_last;
end;

procedure enter_init(e: end_t);
begin
  assert node[e].epoch < MAX_EPOCH "epoch count too small";
  node[e].state := INIT1;
  node[e].epoch := node[e].epoch + 1;
  clear_transmit(e);
  pad_partial_packet(e);
  node[e].expected_seq := 0;
  node[e].episode := false;
  node[e].nak_due := false;
  node[e].changed := false;
  undefine node[e].paired_epoch;
  for c: class_t do
    if CREDIT_FIX then
      node[e].released[c] := (COUNT_MOD - node[e].buffer_count[c]) % COUNT_MOD;
    else
      node[e].released[c] := 0;
    end;
  end;
end;

procedure send_mark(e: end_t; kind: kind_t);
var message: message_t;
begin
  undefine message;
  message.kind := kind;
  push_message(e, message);
end;

-- After a reset an end ignores frames for longer than a round trip, so none sent before the peer saw
-- the reset is taken. TICK goes out at the reset and the peer answers it with TOCK at once.
procedure reset_end(e: end_t);
begin
  node[e].quiet := true;
  send_mark(e, TICK);
  for c: class_t do
    undefine node[e].buffer[c];
    node[e].buffer_count[c] := 0;
  end;
  node[e].rx_in_packet := false;
  enter_init(e);
end;

-- RECEIVE
procedure receive_flit(e: end_t; message: message_t);
var flit: flit_t;
begin
  flit := message.flit;
  if node[e].state != UP then
    -- drained while not up
  elsif message.damaged then
    if !node[e].episode then
      node[e].episode := true;
      node[e].nak_due := true;
    end;
  elsif message.seq != node[e].expected_seq then
    -- duplicate after replay
  else
    assert flit.epoch = node[e].paired_epoch "flit from another init epoch accepted";
    node[e].episode := false;
    node[e].expected_seq := (node[e].expected_seq + 1) % SEQ_MOD;
    node[e].changed := true;
    push_buffer(e, flit);
    if flit.index = flit.length - 1 then
      node[e].rx_in_packet := false;
      undefine node[e].rx_last;
    else
      node[e].rx_in_packet := true;
      node[e].rx_last := flit;
    end;
  end;
end;

procedure take_counts(e: end_t; message: message_t);
var old_available: count_t;
begin
  assert distance(node[e].ack_seq, message.ack) <= unacked(e) "ack outside the window";
  node[e].ack_seq := message.ack;
  for c: class_t do
    assert available(message.credits[c], node[e].sent[c]) <= BUFFER_DEPTH "credits beyond the peer's buffer";
    node[e].limit[c] := message.credits[c];
  end;
  if message.nak & unacked(e) > 0 then
    node[e].replaying := true;
    node[e].replay_seq := node[e].ack_seq;
  end;
  if node[e].replaying & node[e].replay_seq = node[e].next_seq then
    node[e].replaying := false;
    undefine node[e].replay_seq;
  end;
end;

procedure go_up(e: end_t; message: message_t);
begin
  node[e].state := UP;
  node[e].paired_epoch := message.epoch;
  node[e].changed := true;
end;

procedure receive_frame(e: end_t; message: message_t);
begin
  if message.damaged | node[e].quiet then
    -- dropped by its CRC or ignored after a reset
  elsif message.init & !message.nak then
    switch node[e].state
      case INIT1:
        node[e].state := INIT2;
      case INIT2:
        -- repeat of the peer's I1
      case UP:
        enter_init(e);
    end;
  elsif message.init & message.nak then
    switch node[e].state
      case INIT1:
        node[e].state := INIT2;
      case INIT2:
        go_up(e, message);
      case UP:
        -- repeat of the peer's I2
    end;
  else
    switch node[e].state
      case INIT1:
        -- counts of an epoch that this end has left
      case INIT2:
        go_up(e, message);
        take_counts(e, message);
      case UP:
        take_counts(e, message);
    end;
  end;
end;

-- RULES
startstate
  for e: end_t do
    undefine node[e];
    node[e].epoch := 0;
    for c: class_t do
      node[e].buffer_count[c] := 0;
      node[e].check_epoch[c] := 0;
      node[e].check_packet[c] := 0;
      node[e].check_index[c] := 0;
    end;
    node[e].rx_in_packet := false;
    node[e].quiet := false;
    enter_init(e);
    channel[e].count := 0;
    undefine channel[e].slot;
  end;
  resets := 0;
  faults := 0;
end;

ruleset e: end_t do

  rule "reset"
    resets < MAX_RESETS & channel[e].count < CHANNEL_SLOTS
  ==>
  begin
    resets := resets + 1;
    reset_end(e);
  end;

  -- A change or a nak is sent at once. The repeat timer is abstracted as any time at which no message of
  -- this end is in flight, because its interval is longer than the channel's latency.
  rule "send frame"
    channel[e].count < CHANNEL_DEPTH
    & (channel[e].count = 0 | node[e].state = UP & (node[e].changed | node[e].nak_due))
  ==>
  begin
    send_frame(e);
  end;

  -- Only end 0 sends packets, because the two directions share nothing but the frames and the init.
  ruleset c: class_t; length: length_t; abort: boolean do
    rule "start packet"
      e = 0 & node[e].state = UP & !node[e].replaying & !node[e].in_packet
      & channel[e].count < CHANNEL_DEPTH & unacked(e) < WINDOW
      & node[e].class_count[0] + node[e].class_count[1] < PACKETS
      & available(node[e].limit[c], node[e].sent[c]) >= length
      & (abort -> length = 1)
    ==>
    var flit: flit_t;
    begin
      flit.class := c;
      flit.packet := node[e].class_count[c];
      flit.index := 0;
      flit.length := length;
      flit.abort := abort;
      flit.epoch := node[e].epoch;
      node[e].sent[c] := (node[e].sent[c] + length) % COUNT_MOD;
      node[e].class_count[c] := node[e].class_count[c] + 1;
      node[e].window[node[e].next_seq] := flit;
      send_flit(e, node[e].next_seq, flit);
      node[e].next_seq := (node[e].next_seq + 1) % SEQ_MOD;
      if length > 1 then
        node[e].in_packet := true;
        node[e].packet_class := c;
        node[e].packet_index := 0;
        node[e].packet_length := length;
      end;
    end;
  end;

  ruleset abort: boolean do
    rule "continue packet"
      node[e].state = UP & !node[e].replaying & node[e].in_packet
      & channel[e].count < CHANNEL_DEPTH & unacked(e) < WINDOW
      & (abort -> node[e].packet_index + 2 = node[e].packet_length)
    ==>
    var flit: flit_t;
    begin
      flit.class := node[e].packet_class;
      flit.packet := node[e].class_count[flit.class] - 1;
      flit.index := node[e].packet_index + 1;
      flit.length := node[e].packet_length;
      flit.abort := abort;
      flit.epoch := node[e].epoch;
      node[e].window[node[e].next_seq] := flit;
      send_flit(e, node[e].next_seq, flit);
      node[e].next_seq := (node[e].next_seq + 1) % SEQ_MOD;
      if flit.index = flit.length - 1 then
        node[e].in_packet := false;
        undefine node[e].packet_class;
        undefine node[e].packet_index;
        undefine node[e].packet_length;
      else
        node[e].packet_index := flit.index;
      end;
    end;
  end;

  rule "replay flit"
    node[e].state = UP & node[e].replaying & channel[e].count < CHANNEL_DEPTH
  ==>
  begin
    send_flit(e, node[e].replay_seq, node[e].window[node[e].replay_seq]);
    node[e].replay_seq := (node[e].replay_seq + 1) % SEQ_MOD;
    if node[e].replay_seq = node[e].next_seq then
      node[e].replaying := false;
      undefine node[e].replay_seq;
    end;
  end;

  -- The replay timer is longer than a round trip, so it fires only while no frame is in flight to this end.
  rule "replay timer"
    node[e].state = UP & !node[e].replaying & unacked(e) > 0
    & forall i: channel_slot_t do i < channel[other(e)].count -> channel[other(e)].slot[i].kind != FRAME end
  ==>
  begin
    node[e].replaying := true;
    node[e].replay_seq := node[e].ack_seq;
  end;

  rule "receive"
    channel[other(e)].count > 0
  ==>
  var message: message_t;
  begin
    message := channel[other(e)].slot[0];
    pop_message(other(e));
    switch message.kind
      case FLIT:
        receive_flit(e, message);
      case FRAME:
        receive_frame(e, message);
      case TICK:
        send_mark(e, TOCK);
      case TOCK:
        node[e].quiet := false;
    end;
  end;

  rule "lose message"
    channel[e].count > 0 & faults < MAX_FAULTS & (channel[e].slot[0].kind = FLIT | channel[e].slot[0].kind = FRAME)
  ==>
  begin
    faults := faults + 1;
    pop_message(e);
  end;

  rule "damage message"
    channel[e].count > 0 & faults < MAX_FAULTS & (channel[e].slot[0].kind = FLIT | channel[e].slot[0].kind = FRAME)
    & !channel[e].slot[0].damaged
  ==>
  begin
    faults := faults + 1;
    channel[e].slot[0].damaged := true;
  end;

  -- The switch takes the head of a receive buffer, and the ghost checks follow each class's stream.
  ruleset c: class_t do
    rule "switch pop"
      node[e].buffer_count[c] > 0
    ==>
    var flit: flit_t;
    begin
      flit := node[e].buffer[c][0];
      if flit.epoch != node[e].check_epoch[c] then
        node[e].check_epoch[c] := flit.epoch;
        node[e].check_packet[c] := 0;
        node[e].check_index[c] := 0;
      end;
      assert flit.packet = node[e].check_packet[c] & flit.index = node[e].check_index[c]
        "flit lost, repeated or out of order";
      if flit.index = flit.length - 1 then
        node[e].check_packet[c] := node[e].check_packet[c] + 1;
        node[e].check_index[c] := 0;
      else
        node[e].check_index[c] := flit.index + 1;
      end;
      for i: slot_t do
        if i < node[e].buffer_count[c] - 1 then
          node[e].buffer[c][i] := node[e].buffer[c][i + 1];
        end;
      end;
      undefine node[e].buffer[c][node[e].buffer_count[c] - 1];
      node[e].buffer_count[c] := node[e].buffer_count[c] - 1;
      node[e].released[c] := (node[e].released[c] + 1) % COUNT_MOD;
      node[e].changed := node[e].state = UP;
    end;
  end;

end;

-- PROPERTIES
function quiet(): boolean;
begin
  for e: end_t do
    if node[e].state != UP | channel[e].count != 0 | unacked(e) != 0 | node[e].in_packet
       | node[e].buffer_count[0] != 0 | node[e].buffer_count[1] != 0 then
      return false;
    end;
  end;
  return true;
end;

invariant "every packet of the epoch delivered once the link is quiet"
  quiet() ->
  forall e: end_t do
    forall c: class_t do
      node[e].class_count[c] > 0 ->
        node[other(e)].check_epoch[c] = node[e].epoch & node[other(e)].check_packet[c] = node[e].class_count[c]
    end
  end;
