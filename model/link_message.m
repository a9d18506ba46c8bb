-- Link message model

const
  SEQ_MOD: 4;
  WINDOW: 2;
  DATA_MOD: 4;
  BLOCK: 2;
  QUEUE: 3;
  LANE_DEPTH: 1;
  SESSIONS: 2;
  CREDIT_AT_START: true;
  TRIGGER_TRAFFIC: true;
  BLOCK_TRAFFIC: true;
  HANDSHAKE: true;
  CORRUPTION: true;
  RESTARTS: true;
  LANE_LOSS: true;
  PROGRESS: true;
  UP_AT_START: false;
  DROP_EVERY_CHANNEL: false;
  REWIND_EVERY_CHANNEL: false;

type
  end_t: 0..1;
  chan_t: 0..1;
  seq_t: 0..SEQ_MOD-1;
  data_t: 0..DATA_MOD-1;
  session_t: 0..SESSIONS-1;
  kind_t: enum {PKT, IDL, RTR, RSM, STU, ERR};
  ptype_t: enum {DAT, EOB, ACK};
  mode_t: enum {START, UP};

  msg_t: record
    kind: kind_t;
    chan: chan_t;
    ptype: ptype_t;
    seq: seq_t;
    data: data_t;
    point: array [chan_t] of seq_t;
    replay: array [chan_t] of boolean;
    mask: array [chan_t] of boolean;
    taking: array [chan_t] of boolean;
    session: session_t;
    held: session_t;
    valid: boolean;
    ready: boolean;
  end;

  lane_t: record
    count: 0..LANE_DEPTH;
    slot: array [0..LANE_DEPTH-1] of msg_t;
  end;

  entry_t: record
    ptype: ptype_t;
    data: data_t;
  end;

  tx_t: record
    oldest: seq_t;
    next: seq_t;
    write: seq_t;
    generated: data_t;
    buffer: array [seq_t] of entry_t;
  end;

  rx_t: record
    expect: seq_t;
    data: data_t;
  end;

  node_t: record
    mode: mode_t;
    session: session_t;
    valid: boolean;
    held: session_t;
    agree: boolean;
    tx: array [chan_t] of tx_t;
    rsm_pending: boolean;
    rsm_point: array [chan_t] of seq_t;
    rsm_replay: array [chan_t] of boolean;
    block_count: 0..BLOCK;
    block_wait: boolean;
    rx: array [chan_t] of rx_t;
    dropping: array [chan_t] of boolean;
    slot_drop: boolean;
    ack_due: boolean;
    rtr_sent: boolean;
    queue: 0..QUEUE;
    partial: 0..BLOCK;
    ack_owed: 0..2;
  end;

var
  node: array [end_t] of node_t;
  lane: array [end_t] of lane_t;
  faults: boolean;
  restarted: boolean;

-- sequence arithmetic
function plus(a: seq_t; b: 0..SEQ_MOD): seq_t;
begin
  return (a + b) % SEQ_MOD;
end;

function distance(origin: seq_t; target: seq_t): seq_t;
begin
  return (target + SEQ_MOD - origin) % SEQ_MOD;
end;

function peer(e: end_t): end_t;
begin
  return 1 - e;
end;

-- lane access
function lane_free(e: end_t): boolean;
begin
  return lane[e].count < LANE_DEPTH;
end;

procedure push(e: end_t; m: msg_t);
begin
  assert lane[e].count < LANE_DEPTH "push to a full lane";
  lane[e].slot[lane[e].count] := m;
  lane[e].count := lane[e].count + 1;
end;

procedure pop(e: end_t);
var
  i: 0..LANE_DEPTH;
begin
  i := 1;
  while i < LANE_DEPTH do
    lane[e].slot[i-1] := lane[e].slot[i];
    i := i + 1;
  end;
  undefine lane[e].slot[LANE_DEPTH-1];
  lane[e].count := lane[e].count - 1;
end;

procedure flush(e: end_t);
begin
  undefine lane[e].slot;
  lane[e].count := 0;
end;

-- Timers run for at least one round trip, so a timer expires only after the
-- lane out is empty and the peer has sent what it owed.
function round_trip(e: end_t): boolean;
begin
  return lane[e].count = 0 & !node[peer(e)].rsm_pending
         & (lane[peer(e)].count = 0 | (lane[peer(e)].slot[0].kind != RSM & lane[peer(e)].slot[0].kind != IDL));
end;

-- receiver drop state
function any_drop(e: end_t): boolean;
begin
  return node[e].slot_drop | exists c: chan_t do node[e].dropping[c] end;
end;

procedure stop_dropping(e: end_t);
begin
  for c: chan_t do
    node[e].dropping[c] := false;
  end;
  node[e].slot_drop := false;
  node[e].rtr_sent := false;
end;

-- sequence state
procedure clear_state(e: end_t);
begin
  for c: chan_t do
    node[e].tx[c].oldest := 0;
    node[e].tx[c].next := 0;
    node[e].tx[c].write := 0;
    node[e].tx[c].generated := 0;
    undefine node[e].tx[c].buffer;
    node[e].rx[c].expect := 0;
    node[e].rx[c].data := 0;
  end;
  node[e].rsm_pending := false;
  undefine node[e].rsm_point;
  undefine node[e].rsm_replay;
  stop_dropping(e);
  node[e].ack_due := false;
  node[e].block_count := 0;
  node[e].queue := node[e].queue - node[e].partial;
  node[e].partial := 0;
  node[e].block_wait := HANDSHAKE & CREDIT_AT_START & e = 0;
  if HANDSHAKE & CREDIT_AT_START & e = 1 then
    node[e].ack_owed := 1;
  else
    node[e].ack_owed := 0;
  end;
end;

procedure enter_start(e: end_t);
begin
  node[e].mode := START;
  node[e].agree := false;
  stop_dropping(e);
  node[e].ack_due := false;
  node[e].rsm_pending := false;
  undefine node[e].rsm_point;
  undefine node[e].rsm_replay;
end;

procedure enter_up(e: end_t);
begin
  node[e].mode := UP;
  stop_dropping(e);
  for c: chan_t do
    node[e].tx[c].next := node[e].tx[c].oldest;
    node[e].rsm_point[c] := node[e].tx[c].oldest;
    node[e].rsm_replay[c] := true;
  end;
  node[e].rsm_pending := true;
end;

-- acknowledgment
function in_window(e: end_t; c: chan_t; point: seq_t): boolean;
begin
  return distance(node[e].tx[c].oldest, point)
         <= distance(node[e].tx[c].oldest, node[e].tx[c].write);
end;

procedure release(e: end_t; c: chan_t; point: seq_t);
var
  s: seq_t;
  lag: data_t;
begin
  while node[e].tx[c].oldest != point do
    s := node[e].tx[c].oldest;
    lag := (node[peer(e)].rx[c].data + DATA_MOD - node[e].tx[c].buffer[s].data) % DATA_MOD;
    assert lag >= 1 & lag <= WINDOW + 1 "acknowledgment frees a packet the far end did not receive";
    undefine node[e].tx[c].buffer[s];
    node[e].tx[c].oldest := plus(s, 1);
  end;
  if distance(node[e].tx[c].oldest, node[e].tx[c].next)
     > distance(node[e].tx[c].oldest, node[e].tx[c].write) then
    node[e].tx[c].next := node[e].tx[c].oldest;
  end;
end;

-- packet acceptance
procedure accept(e: end_t; m: msg_t);
var
  c: chan_t;
begin
  c := m.chan;
  assert m.data = node[e].rx[c].data "packet delivered out of order or twice";
  node[e].rx[c].expect := plus(node[e].rx[c].expect, 1);
  node[e].rx[c].data := (node[e].rx[c].data + 1) % DATA_MOD;
  if c = 1 then
    switch m.ptype
    case DAT:
      if HANDSHAKE then
        assert node[e].queue < QUEUE "readout queue overflow";
        node[e].queue := node[e].queue + 1;
        node[e].partial := node[e].partial + 1;
      end;
    case EOB:
      assert node[e].ack_owed < 2 "second block before its acknowledgment";
      node[e].partial := 0;
      node[e].ack_owed := node[e].ack_owed + 1;
    case ACK:
      assert node[e].block_wait "block ACK while no block waits";
      node[e].block_wait := false;
    end;
  end;
end;

-- start-up exchange
procedure take_stu(e: end_t; m: msg_t);
begin
  if node[e].valid & (node[e].held != m.session | !m.valid | m.held != node[e].session) then
    clear_state(e);
    node[e].valid := false;
  end;
  if !node[e].valid then
    node[e].valid := true;
    node[e].held := m.session;
  end;
  node[e].agree := m.valid & m.held = node[e].session;
end;

procedure receive(e: end_t; m: msg_t);
var
  c: chan_t;
  ahead: seq_t;
begin
  if node[e].mode = UP then
    switch m.kind
    case ERR:
      -- A discarded slot names no channel. The older rules start dropping
      -- on it, the current one waits for the gap or the time-out.
      if DROP_EVERY_CHANNEL | REWIND_EVERY_CHANNEL then
        node[e].slot_drop := true;
      end;
    case PKT:
      -- Take an in-sequence packet even while dropping. DROP_EVERY_CHANNEL
      -- restores the rule that discards every packet until the RSM.
      c := m.chan;
      ahead := distance(node[e].rx[c].expect, m.seq);
      if !(DROP_EVERY_CHANNEL & any_drop(e)) then
        if ahead = 0 then
          accept(e, m);
          node[e].ack_due := true;
        elsif ahead < WINDOW then
          -- A channel that starts dropping makes a new RTR due at once.
          if !node[e].dropping[c] & !(DROP_EVERY_CHANNEL | REWIND_EVERY_CHANNEL) then
            node[e].rtr_sent := false;
          end;
          node[e].dropping[c] := true;
        else
          node[e].ack_due := true;
        end;
      end;
    case IDL:
      -- The lane keeps order, so a point outside the window cannot arrive.
      for c: chan_t do
        assert in_window(e, c, m.point[c]) "acknowledgment outside the window";
        release(e, c, m.point[c]);
      end;
    case RTR:
      -- Rewind the masked channels and free the others as an IDL does.
      for c: chan_t do
        assert in_window(e, c, m.point[c]) "retransmit request outside the window";
      end;
      -- check that no packet taken on a channel without a gap is sent again
      for c: chan_t do
        if m.mask[c] & m.taking[c] & node[e].tx[c].next != m.point[c] then
          assert node[peer(e)].rx[c].expect = m.point[c]
            "RTR sends again a packet taken on a channel without a gap";
        end;
      end;
      for c: chan_t do
        release(e, c, m.point[c]);
        if m.mask[c] then
          node[e].tx[c].next := m.point[c];
        end;
        node[e].rsm_point[c] := node[e].tx[c].next;
        node[e].rsm_replay[c] := m.mask[c];
      end;
      node[e].rsm_pending := true;
    case RSM:
      for c: chan_t do
        assert !m.replay[c] | distance(m.point[c], node[e].rx[c].expect) <= WINDOW
          "resend marker skips packets";
      end;
      stop_dropping(e);
    case STU:
      if !(m.valid & m.ready & node[e].valid & node[e].held = m.session & m.held = node[e].session) then
        enter_start(e);
        take_stu(e, m);
      else
        for c: chan_t do
          node[e].tx[c].next := node[e].tx[c].oldest;
          node[e].rsm_point[c] := node[e].tx[c].oldest;
          node[e].rsm_replay[c] := true;
        end;
        node[e].rsm_pending := true;
      end;
    end;
  else
    switch m.kind
    case STU:
      take_stu(e, m);
      if node[e].agree & m.ready then
        enter_up(e);
      end;
    case RSM:
      if node[e].agree then
        enter_up(e);
      end;
    case PKT, IDL, RTR, ERR:
    end;
  end;
end;

-- start state
startstate
begin
  faults := true;
  restarted := false;
  for e: end_t do
    node[e].mode := START;
    node[e].session := 0;
    node[e].valid := false;
    undefine node[e].held;
    node[e].agree := false;
    node[e].queue := 0;
    node[e].partial := 0;
    clear_state(e);
    lane[e].count := 0;
    undefine lane[e].slot;
    if UP_AT_START then
      node[e].mode := UP;
      node[e].valid := true;
      node[e].held := 0;
      node[e].agree := true;
    end;
  end;
end;

ruleset e: end_t do

  -- deliver head message
  rule "receive"
    lane[peer(e)].count > 0
  ==>
  var
    m: msg_t;
    fresh: boolean;
  begin
    m := lane[peer(e)].slot[0];
    pop(peer(e));
    fresh := false;
    if m.kind = PKT then
      fresh := node[e].mode = UP & m.seq = node[e].rx[m.chan].expect;
    end;
    receive(e, m);

    -- check the take of an intact in-sequence packet
    if fresh then
      assert node[e].rx[m.chan].expect != m.seq "in-sequence packet discarded";
    end;
  end;

  -- generate trigger packet
  rule "generate trigger"
    TRIGGER_TRAFFIC & e = 0 & node[e].mode = UP
    & distance(node[e].tx[0].oldest, node[e].tx[0].write) < WINDOW
  ==>
  var
    w: seq_t;
  begin
    w := node[e].tx[0].write;
    node[e].tx[0].buffer[w].ptype := DAT;
    node[e].tx[0].buffer[w].data := node[e].tx[0].generated;
    node[e].tx[0].generated := (node[e].tx[0].generated + 1) % DATA_MOD;
    node[e].tx[0].write := plus(w, 1);
  end;

  -- generate readout packet or EOB
  rule "generate readout"
    BLOCK_TRAFFIC & e = 0 & node[e].mode = UP & !node[e].block_wait
    & distance(node[e].tx[1].oldest, node[e].tx[1].write) < WINDOW
  ==>
  var
    w: seq_t;
  begin
    w := node[e].tx[1].write;
    if !HANDSHAKE | node[e].block_count < BLOCK then
      node[e].tx[1].buffer[w].ptype := DAT;
      if HANDSHAKE then
        node[e].block_count := node[e].block_count + 1;
      end;
    else
      node[e].tx[1].buffer[w].ptype := EOB;
      node[e].block_count := 0;
      node[e].block_wait := true;
    end;
    node[e].tx[1].buffer[w].data := node[e].tx[1].generated;
    node[e].tx[1].generated := (node[e].tx[1].generated + 1) % DATA_MOD;
    node[e].tx[1].write := plus(w, 1);
  end;

  -- generate block ACK
  rule "generate ACK"
    e = 1 & node[e].mode = UP & node[e].ack_owed > 0
    & QUEUE - node[e].queue >= BLOCK
    & distance(node[e].tx[1].oldest, node[e].tx[1].write) < WINDOW
  ==>
  var
    w: seq_t;
  begin
    w := node[e].tx[1].write;
    node[e].tx[1].buffer[w].ptype := ACK;
    node[e].tx[1].buffer[w].data := node[e].tx[1].generated;
    node[e].tx[1].generated := (node[e].tx[1].generated + 1) % DATA_MOD;
    node[e].tx[1].write := plus(w, 1);
    node[e].ack_owed := node[e].ack_owed - 1;
  end;

  -- Drain the readout queue only while an ACK waits for room. An earlier
  -- drain only makes an overflow less likely, so the check loses nothing.
  rule "drain queue"
    node[e].queue > node[e].partial & node[e].ack_owed > 0
    & QUEUE - node[e].queue < BLOCK
  ==>
  begin
    node[e].queue := node[e].queue - 1;
  end;

  -- send packet in priority order
  rule "send packet"
    node[e].mode = UP & !node[e].rsm_pending & lane_free(e)
    & (node[e].tx[0].next != node[e].tx[0].write | node[e].tx[1].next != node[e].tx[1].write)
  ==>
  var
    c: chan_t;
    s: seq_t;
    m: msg_t;
  begin
    if node[e].tx[0].next != node[e].tx[0].write then
      c := 0;
    else
      c := 1;
    end;
    s := node[e].tx[c].next;
    undefine m;
    m.kind := PKT;
    m.chan := c;
    m.seq := s;
    m.ptype := node[e].tx[c].buffer[s].ptype;
    m.data := node[e].tx[c].buffer[s].data;
    push(e, m);
    node[e].tx[c].next := plus(s, 1);
  end;

  -- send resend marker
  rule "send RSM"
    node[e].mode = UP & node[e].rsm_pending & lane_free(e)
  ==>
  var
    m: msg_t;
  begin
    undefine m;
    m.kind := RSM;
    m.point := node[e].rsm_point;
    m.replay := node[e].rsm_replay;
    push(e, m);
    node[e].rsm_pending := false;
    undefine node[e].rsm_point;
    undefine node[e].rsm_replay;
  end;

  -- send acknowledgment
  rule "send IDL"
    node[e].mode = UP & node[e].ack_due & lane_free(e)
  ==>
  var
    m: msg_t;
  begin
    undefine m;
    m.kind := IDL;
    for c: chan_t do
      m.point[c] := node[e].rx[c].expect;
    end;
    push(e, m);
    node[e].ack_due := false;
  end;

  -- send or repeat retransmit request
  rule "send RTR"
    node[e].mode = UP & any_drop(e) & lane_free(e)
    & (!node[e].rtr_sent | round_trip(e))
  ==>
  var
    m: msg_t;
  begin
    undefine m;
    m.kind := RTR;
    -- The taking flags exist in the model alone, to check the rewind.
    for c: chan_t do
      m.point[c] := node[e].rx[c].expect;
      m.mask[c] := node[e].dropping[c] | DROP_EVERY_CHANNEL | REWIND_EVERY_CHANNEL;
      m.taking[c] := !node[e].dropping[c] & !DROP_EVERY_CHANNEL;
    end;
    push(e, m);
    node[e].rtr_sent := true;
  end;

  -- Replay a channel on its own acknowledgment time-out. The other channels
  -- go on from their next packet, which the RSM names without a replay.
  ruleset x: chan_t do
    rule "acknowledgment time-out"
      node[e].mode = UP & !node[e].rsm_pending & round_trip(e) & !node[peer(e)].ack_due
      & node[e].tx[x].oldest != node[e].tx[x].next
    ==>
    begin
      for c: chan_t do
        if c = x then
          node[e].tx[c].next := node[e].tx[c].oldest;
        end;
        node[e].rsm_point[c] := node[e].tx[c].next;
        node[e].rsm_replay[c] := c = x;
      end;
      node[e].rsm_pending := true;
    end;
  endruleset;

  -- send start-up set
  rule "send STU"
    node[e].mode = START & lane_free(e)
  ==>
  var
    m: msg_t;
  begin
    undefine m;
    m.kind := STU;
    m.session := node[e].session;
    m.valid := node[e].valid;
    if node[e].valid then
      m.held := node[e].held;
    end;
    m.ready := node[e].agree;
    push(e, m);
  end;

  -- lose head message
  rule "lose message"
    faults & lane[e].count > 0
  ==>
  begin
    pop(e);
  end;

  -- corrupt head message
  rule "corrupt message"
    CORRUPTION & faults & lane[e].count > 0 & lane[e].slot[0].kind != ERR
  ==>
  begin
    undefine lane[e].slot[0];
    lane[e].slot[0].kind := ERR;
  end;

  -- lose lock on the lane into the peer
  rule "lane down"
    LANE_LOSS & faults
  ==>
  begin
    flush(e);
    enter_start(peer(e));
  end;

  -- restart with a new session
  rule "restart"
    RESTARTS & faults & !restarted
  ==>
  begin
    flush(e);
    flush(peer(e));
    restarted := true;
    node[e].session := (node[e].session + 1) % SESSIONS;
    node[e].valid := false;
    undefine node[e].held;
    node[e].queue := 0;
    node[e].partial := 0;
    clear_state(e);
    enter_start(e);
    enter_start(peer(e));
  end;

endruleset;

-- stop injecting faults
rule "faults off"
  PROGRESS & faults
==>
begin
  faults := false;
end;

invariant "window never exceeded"
  forall e: end_t do forall c: chan_t do
    distance(node[e].tx[c].oldest, node[e].tx[c].write) <= WINDOW
  end end;

invariant "next to send inside the window"
  forall e: end_t do forall c: chan_t do
    distance(node[e].tx[c].oldest, node[e].tx[c].next)
      <= distance(node[e].tx[c].oldest, node[e].tx[c].write)
  end end;

invariant "ACK owed only when a block is complete"
  forall e: end_t do node[e].ack_owed <= 1 end;

liveness "link up with every packet acknowledged"
  faults
  | forall e: end_t do
      node[e].mode = UP & !node[e].rsm_pending & !any_drop(e) & node[e].ack_owed = 0
      & forall c: chan_t do node[e].tx[c].oldest = node[e].tx[c].write end
    end
    & !node[0].block_wait;
