-- Link transmit pipeline model

const
  SEQ_MOD: 4;
  WINDOW: 2;
  DATA_MOD: 8;
  TRIGGER_LIMIT: 2;
  TRIGGER_TIMING: true;
  TIMEOUTS: true;
  -- 1 for IDL only, 2 for IDL and RTR
  LAST_EVENT: 2;
  -- true for the rule before review row R39, under which every IDL clears
  -- the offer and hides the RSM
  ACK_CLEARS_OFFER: false;

type
  chan_t: 0..1;
  seq_t: 0..SEQ_MOD-1;
  data_t: 0..DATA_MOD-1;
  event_t: 0..3;
  phy_t: 0..2;

  tag_t: record
    valid: boolean;
    chan: chan_t;
    seq: seq_t;
    data: data_t;
    current: boolean;
  end;

  pointer_t: record
    oldest: seq_t;
    next: seq_t;
    write: seq_t;
    generated: data_t;
  end;

var
  queue: array [chan_t] of boolean;
  queue_data: array [chan_t] of data_t;
  ram: array [chan_t] of array [seq_t] of data_t;
  pointer: array [chan_t] of pointer_t;
  store: tag_t;
  select: tag_t;
  read: tag_t;
  offer: tag_t;
  shown: tag_t;
  taken: boolean;
  taken_chan: chan_t;
  kept: boolean;
  shown_rsm: boolean;
  shown_rsm_point: array [chan_t] of seq_t;
  set_taken: boolean;
  rsm_kept: boolean;
  rsm_pending: boolean;
  room: array [chan_t] of boolean;
  pick: boolean;
  pick_chan: chan_t;
  was_pending: boolean;

  -- reference state
  expect: array [chan_t] of seq_t;
  sent: array [chan_t] of seq_t;
  trigger_age: 0..TRIGGER_LIMIT;
  trigger_watch: boolean;

function plus(a: seq_t; b: 0..SEQ_MOD): seq_t;
begin
  return (a + b) % SEQ_MOD;
end;

function distance(origin: seq_t; target: seq_t): seq_t;
begin
  return (target + SEQ_MOD - origin) % SEQ_MOD;
end;

function between(low: seq_t; point: seq_t; high: seq_t): boolean;
begin
  return distance(low, point) <= distance(low, high);
end;

function pending(c: chan_t): boolean;
begin
  return pointer[c].next != pointer[c].write;
end;

function any_pending(): boolean;
begin
  return pending(0) | pending(1);
end;

function wanted(): chan_t;
begin
  if pending(0) then
    return 0;
  end;
  return 1;
end;

function first(c: chan_t): boolean;
begin
  return c = 0 | !was_pending;
end;

function in_flight(c: chan_t): boolean;
begin
  return pointer[c].oldest != pointer[c].next;
end;

function stored_data(c: chan_t; s: seq_t): data_t;
begin
  return (pointer[c].generated + DATA_MOD * SEQ_MOD - distance(s, pointer[c].write)) % DATA_MOD;
end;

startstate
begin
  for c: chan_t do
    queue[c] := false;
    undefine queue_data[c];
    undefine ram[c];
    pointer[c].oldest := 0;
    pointer[c].next := 0;
    pointer[c].write := 0;
    pointer[c].generated := 0;
    expect[c] := 0;
    sent[c] := 0;
    room[c] := true;
  end;
  undefine store;
  store.valid := false;
  undefine select;
  select.valid := false;
  undefine read;
  read.valid := false;
  undefine offer;
  offer.valid := false;
  undefine shown;
  shown.valid := false;
  taken := false;
  undefine taken_chan;
  kept := false;
  shown_rsm := false;
  undefine shown_rsm_point;
  set_taken := false;
  rsm_kept := false;
  rsm_pending := false;
  pick := false;
  undefine pick_chan;
  was_pending := false;
  trigger_age := 0;
  trigger_watch := false;
end;

-- One lane clock cycle. The inputs are the PHY taking the packet or the RSM
-- shown to it, a packet arriving in each transmit queue, and either no event,
-- an IDL acknowledgment or an RTR with one point per channel, which rewinds
-- the channels in its mask and acknowledges the others, or an
-- acknowledgment time-out, whose points flag the channels that expired.
procedure cycle(phy: phy_t; arrive0: boolean; arrive1: boolean; event: event_t; point0: seq_t; point1: seq_t;
                mask0: boolean; mask1: boolean);
var
  point: array [chan_t] of seq_t;
  mask: array [chan_t] of boolean;
  rewound: array [chan_t] of boolean;
  acknowledged: array [chan_t] of boolean;
  arrive: array [chan_t] of boolean;
  next_pointer: array [chan_t] of pointer_t;
  next_read: tag_t;
  next_select: tag_t;
  next_offer: tag_t;
  next_rsm: boolean;
  load: boolean;
  load_chan: chan_t;
  choose: boolean;
  choose_chan: chan_t;
  direct_early: boolean;
  bypass: boolean;
  c: chan_t;
  s: seq_t;
  hold: boolean;
  ready: boolean;
  moved: array [chan_t] of boolean;
  ack_moves: boolean;
  rsm_shift: boolean;
  take_now: boolean;
  take: boolean;
  os_take: boolean;
  next_shown: tag_t;
  next_kept: boolean;
  take_chan: chan_t;
begin
  take := phy = 1;
  os_take := phy = 2;
  point[0] := point0;
  point[1] := point1;
  mask[0] := mask0;
  mask[1] := mask1;
  for c: chan_t do
    rewound[c] := event = 3 | (event = 2 & mask[c]);
    acknowledged[c] := event = 1 | (event = 2 & !mask[c]);
  end;
  arrive[0] := arrive0;
  arrive[1] := arrive1;
  next_pointer := pointer;
  next_rsm := rsm_pending;

  -- act on the take registered in the cycle before
  take_now := taken & kept;
  if take_now then
    next_pointer[taken_chan].next := plus(pointer[taken_chan].next, 1);
  end;

  -- check the packet handed to the PHY
  undefine take_chan;
  if take then
    take_chan := shown.chan;
    c := shown.chan;
    s := shown.seq;
    assert !rsm_pending "packet taken while an RSM waits";
    assert s = expect[c] "packet out of sequence order";
    assert shown.data = stored_data(c, s) "stale packet data sent";
    expect[c] := plus(s, 1);
    if distance(pointer[c].oldest, plus(s, 1)) > distance(pointer[c].oldest, sent[c]) then
      sent[c] := plus(s, 1);
    end;
    if c = 0 then
      trigger_watch := false;
    end;
  end;

  -- mark the next pointers that this cycle moves
  ack_moves := false;
  for c: chan_t do
    if event = 1 & !between(point[c], pointer[c].next, pointer[c].write) then
      ack_moves := true;
    end;
    moved[c] := event >= 2
                | (take_now & taken_chan = c)
                | (event = 1 & !between(point[c], pointer[c].next, pointer[c].write));
  end;

  -- An RSM is hidden, and a take of it dropped, in a cycle that may change
  -- its points.
  rsm_shift := event >= 2 | (event = 1 & (ack_moves | ACK_CLEARS_OFFER));

  -- A take counts only when no rewind and no acknowledgment moves the next
  -- pointer of its channel in the cycle of the take. An RTR acts on the
  -- channels outside its mask as an acknowledgment.
  next_kept := false;
  if take then
    next_kept := !rewound[take_chan]
                 & (!acknowledged[take_chan]
                    | between(point[take_chan], pointer[take_chan].next, pointer[take_chan].write));
  end;

  -- check the replay points of an RSM taken for good
  if os_take & !rsm_shift & !isundefined(shown_rsm_point[0]) then
    for c: chan_t do
      assert shown_rsm_point[c] = pointer[c].next "RSM sent with stale replay points";
    end;
  end;

  -- A registered RSM take clears the RSM unless a rewind or an
  -- acknowledgment that moved a next pointer came in the cycle of the take.
  if set_taken & rsm_kept then
    next_rsm := false;
  end;

  -- apply acknowledgment or rewind
  if event = 1 | event = 2 then
    for c: chan_t do
      next_pointer[c].oldest := point[c];
      if rewound[c] then
        next_pointer[c].next := point[c];
        expect[c] := point[c];
      else
        if !between(point[c], next_pointer[c].next, pointer[c].write) then
          next_pointer[c].next := point[c];
        end;
        if !between(point[c], expect[c], pointer[c].write) then
          expect[c] := point[c];
        end;
      end;
    end;
    if event = 2 then
      next_rsm := true;
      trigger_watch := false;
    end;
  elsif event = 3 then
    for c: chan_t do
      if point[c] = 1 then
        next_pointer[c].next := pointer[c].oldest;
      else
        next_pointer[c].next := pointer[c].next;
      end;
      expect[c] := next_pointer[c].next;
    end;
    next_rsm := true;
    trigger_watch := false;
  end;

  -- Store the packet chosen in the cycle before, and choose the next from
  -- the registers, trigger first. A channel that stores in this cycle is not
  -- chosen, because its queue head is a cycle old.
  load := pick;
  undefine load_chan;
  if load then
    load_chan := pick_chan;
    assert queue[load_chan] "chosen queue head missing";
  end;
  choose := false;
  undefine choose_chan;
  for c: chan_t do
    if !choose & queue[c] & room[c] & !(load & load_chan = c) then
      choose := true;
      choose_chan := c;
    end;
  end;
  -- A trigger chosen while its channel had a packet to send still takes the
  -- direct path as it leaves the queue if that packet has gone. A trigger
  -- that took it when chosen is in the offer register, not yet stored.
  direct_early := offer.valid & offer.chan = 0 & offer.seq = pointer[0].write;
  bypass := !pending(0) & event < 2 & ((choose & choose_chan = 0) | (load & load_chan = 0 & !direct_early));

  -- select the offer
  next_read.valid := false;
  undefine next_read.chan;
  undefine next_read.seq;
  undefine next_read.data;
  undefine next_read.current;
  next_offer := offer;
  hold := offer.valid & !(take_now & taken_chan = offer.chan) & first(offer.chan);
  ready := read.valid & read.current & !take_now & first(read.chan);
  if event >= 2 then
    next_offer.valid := false;
  elsif bypass then
    next_offer.valid := true;
    next_offer.chan := 0;
    next_offer.seq := pointer[0].write;
    next_offer.data := queue_data[0];
  elsif ACK_CLEARS_OFFER & event = 1 then
    next_offer.valid := false;
  elsif offer.valid & moved[offer.chan] then
    next_offer.valid := false;
  elsif hold then
    next_offer := offer;
  elsif ready & !moved[read.chan] then
    next_offer := read;
    undefine next_offer.current;
  else
    next_offer.valid := false;
  end;

  -- read the packet selected in the cycle before
  if select.valid then
    next_read := select;
    next_read.current := select.current & !moved[select.chan];
    c := select.chan;
    s := select.seq;
    if (store.valid & store.chan = c & store.seq = s) | isundefined(ram[c][s]) then
      undefine next_read.data;
    else
      next_read.data := ram[c][s];
    end;
  end;

  -- write the packet stored in the cycle before
  if store.valid then
    ram[store.chan][store.seq] := store.data;
  end;

  -- select the next packet to read, highest priority first
  undefine next_select;
  next_select.valid := any_pending();
  if next_select.valid then
    next_select.chan := wanted();
    next_select.seq := pointer[wanted()].next;
    next_select.current := !moved[wanted()];
  end;

  if !next_offer.valid then
    undefine next_offer.chan;
    undefine next_offer.seq;
    undefine next_offer.data;
  end;
  undefine next_offer.current;

  -- take the packet from its queue, to be written in the next cycle
  store.valid := load;
  if load then
    c := load_chan;
    store.chan := c;
    store.seq := pointer[c].write;
    store.data := queue_data[c];
    next_pointer[c].write := plus(pointer[c].write, 1);
    next_pointer[c].generated := (pointer[c].generated + 1) % DATA_MOD;
    queue[c] := false;
    undefine queue_data[c];
  end;
  -- time every trigger chosen, or leaving its queue, with nothing older to send
  if TRIGGER_TIMING & !pending(0) & !rsm_pending & event < 2
     & ((choose & choose_chan = 0) | (load & load_chan = 0)) then
    trigger_watch := true;
    trigger_age := 0;
  end;

  pick := choose;
  if choose then
    pick_chan := choose_chan;
  else
    undefine pick_chan;
  end;

  -- accept new queue entries
  for c: chan_t do
    if arrive[c] & !queue[c] then
      queue[c] := true;
      queue_data[c] := next_pointer[c].generated;
    end;
  end;

  if !load then
    undefine store.chan;
    undefine store.seq;
    undefine store.data;
  end;

  -- forget freed entries
  for c: chan_t do
    s := pointer[c].oldest;
    while s != next_pointer[c].oldest do
      undefine ram[c][s];
      s := plus(s, 1);
    end;
  end;

  -- register the window check one packet early and the priority check
  for c: chan_t do
    room[c] := distance(pointer[c].oldest, pointer[c].write) < WINDOW - 1;
  end;
  was_pending := pending(0);

  -- show the offer to the PHY a cycle later, unless its pointer moved
  undefine next_shown;
  next_shown.valid := offer.valid & !rsm_pending & !moved[offer.chan];
  if next_shown.valid then
    next_shown.chan := offer.chan;
    next_shown.seq := offer.seq;
    next_shown.data := offer.data;
  end;

  -- A shown packet stays shown until it is taken, unless a rewind acts, its
  -- channel's next pointer moves or a packet of a higher-priority channel
  -- takes its place.
  if shown.valid & !take & event < 2 & !moved[shown.chan] then
    assert next_shown.valid
           & (next_shown.chan < shown.chan | (next_shown.chan = shown.chan & next_shown.seq = shown.seq))
           "shown packet withdrawn before its take";
  end;

  shown := next_shown;
  shown_rsm := rsm_pending & !rsm_shift;
  -- Leave the points of an RSM unchecked when a take acts in the cycle it is
  -- registered. The set then holds the point from before the take for one
  -- cycle, which the PHY cannot take, because it takes at most once a slot.
  undefine shown_rsm_point;
  if shown_rsm & !take_now then
    for c: chan_t do
      shown_rsm_point[c] := pointer[c].next;
    end;
  end;

  -- register the takes
  taken := take;
  if take then
    taken_chan := take_chan;
  else
    undefine taken_chan;
  end;
  kept := next_kept;
  set_taken := os_take;
  rsm_kept := os_take & !rsm_shift;

  pointer := next_pointer;
  select := next_select;
  read := next_read;
  offer := next_offer;
  rsm_pending := next_rsm;

  -- time the trigger short path
  if trigger_watch then
    if shown.valid & shown.chan = 0 then
      trigger_watch := false;
      trigger_age := 0;
    else
      assert trigger_age < TRIGGER_LIMIT "trigger packet not offered within two cycles";
      trigger_age := trigger_age + 1;
    end;
  else
    trigger_age := 0;
  end;
end;

-- The PHY takes at most once a slot. The model lets it take in any cycle but
-- the one after a take.
function phy_allowed(phy: phy_t): boolean;
begin
  return phy = 0
         | (!(taken | set_taken) & ((phy = 1 & shown.valid) | (phy = 2 & shown_rsm)));
end;

ruleset phy: phy_t; arrive0: boolean; arrive1: boolean do
  rule "cycle"
    phy_allowed(phy)
  ==>
  begin
    cycle(phy, arrive0, arrive1, 0, 0, 0, true, true);
  end;
endruleset;

ruleset phy: phy_t; arrive0: boolean; arrive1: boolean; point0: seq_t; point1: seq_t do
  rule "cycle with an IDL"
    phy_allowed(phy)
    & between(pointer[0].oldest, point0, sent[0])
    & between(pointer[1].oldest, point1, sent[1])
  ==>
  begin
    cycle(phy, arrive0, arrive1, 1, point0, point1, true, true);
  end;
endruleset;

-- Mask 1 rewinds channel 0, 2 channel 1 and 3 both.
ruleset phy: phy_t; arrive0: boolean; arrive1: boolean; point0: seq_t; point1: seq_t; mask: 1..3 do
  rule "cycle with an RTR"
    LAST_EVENT >= 2 & phy_allowed(phy)
    & between(pointer[0].oldest, point0, sent[0])
    & between(pointer[1].oldest, point1, sent[1])
  ==>
  begin
    cycle(phy, arrive0, arrive1, 2, point0, point1, mask != 2, mask != 1);
  end;
endruleset;

ruleset phy: phy_t; arrive0: boolean; arrive1: boolean; expired0: boolean; expired1: boolean do
  rule "cycle with a time-out"
    TIMEOUTS & phy_allowed(phy)
    & (expired0 | expired1) & !rsm_pending
    & (!expired0 | in_flight(0)) & (!expired1 | in_flight(1))
  ==>
  begin
    cycle(phy, arrive0, arrive1, 3, (expired0 ? 1 : 0), (expired1 ? 1 : 0), true, true);
  end;
endruleset;

invariant "window never exceeded"
  forall c: chan_t do
    distance(pointer[c].oldest, pointer[c].write) <= WINDOW
  end;

invariant "next to send inside the window"
  forall c: chan_t do
    between(pointer[c].oldest, pointer[c].next, pointer[c].write)
  end;

invariant "pipeline and reference agree on the next packet"
  forall c: chan_t do
    (taken & kept & taken_chan = c) -> expect[c] = plus(pointer[c].next, 1)
  end
  & forall c: chan_t do
    !(taken & kept & taken_chan = c) -> expect[c] = pointer[c].next
  end;

liveness "every stored packet handed to the PHY"
  forall c: chan_t do
    !queue[c] & !pending(c)
  end
  & !rsm_pending;
