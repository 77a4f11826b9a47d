const
  VC_COUNT: 2;
  SLOT_COUNT: 3;
  CREDIT_INIT: 1;
  SEQ_MOD: 4;
  TAG_MOD: 2 * SEQ_MOD;
  LINK_MOD: 8;
  DIE_DEPTH: 1;
  FAR_DEPTH: 1;
  ACK_DEPTH: 1;
  ERRORS: 2;

type
  channel_t: 0..VC_COUNT - 1;
  slot_t: 0..SLOT_COUNT - 1;
  count_t: 0..SLOT_COUNT;
  tag_t: 0..TAG_MOD - 1;
  link_t: 0..LINK_MOD - 1;

  -- tag is the adapter's SEQ with one more bit on top, which only the checks read
  flit_t: record
    tag: tag_t;
    channel: channel_t;
    shared: boolean;
  end;

  kind_t: record
    channel: channel_t;
    shared: boolean;
  end;

  die_message_t: record
    flit: flit_t;
    bad: boolean;
  end;

  ingress_t: record
    valid: boolean;
    flit: flit_t;
    bad: boolean;
    taken: boolean;
    allocated: boolean;
    overrun: boolean;
    slot: slot_t;
    speculative: boolean;
    doomed: boolean;
  end;

  buffer_slot_t: record
    held: boolean;
    flit: flit_t;
  end;

  ring_entry_t: record
    slot: slot_t;
    channel: channel_t;
    shared: boolean;
  end;

  far_message_t: record
    link: link_t;
    flit: flit_t;
    bad: boolean;
  end;

  ack_word_t: record
    nak: boolean;
    number: link_t;
  end;

  credit_t: record
    channel: channel_t;
    shared: boolean;
    initial: boolean;
  end;

var
  errors_left: 0..ERRORS;

  -- die adapter
  die_reserved: array[channel_t] of 0..1;
  die_shared: 0..CREDIT_INIT;
  window: array[slot_t] of kind_t;
  window_count: count_t;
  window_base: tag_t;
  resend_from: count_t;

  die_link: array[0..DIE_DEPTH - 1] of die_message_t;
  die_count: 0..DIE_DEPTH;

  -- ingress and allocator
  expected: tag_t;
  receiving: ingress_t;
  pending: ingress_t;
  buffer: array[slot_t] of buffer_slot_t;

  -- read scheduler and ledger
  ring: array[slot_t] of ring_entry_t;
  ring_count: count_t;
  ring_base: link_t;
  acked: count_t;
  send: count_t;
  fresh: count_t;
  reading: boolean;
  read_entry: slot_t;
  replay_pending: boolean;
  replay_entry: count_t;

  far_link: array[0..FAR_DEPTH - 1] of far_message_t;
  far_count: 0..FAR_DEPTH;

  -- far side
  far_expected: link_t;
  far_tag: tag_t;
  far_nak: boolean;

  ack_link: array[0..ACK_DEPTH - 1] of ack_word_t;
  ack_count: 0..ACK_DEPTH;

  credit_link: array[0..SLOT_COUNT - 1] of credit_t;
  credit_count: count_t;

function region_fits(slot: slot_t; channel: channel_t; shared: boolean): boolean;
begin
  if shared then
    return slot >= VC_COUNT;
  else
    return slot = channel;
  end;
end;

function holders(slot: slot_t): 0..SLOT_COUNT + 2;
var count: 0..SLOT_COUNT + 2;
begin
  count := 0;
  if receiving.valid & receiving.allocated & receiving.slot = slot then
    count := count + 1;
  end;
  if pending.valid & pending.allocated & pending.slot = slot then
    count := count + 1;
  end;
  for i: slot_t do
    if i < ring_count & ring[i].slot = slot then
      count := count + 1;
    end;
  end;
  return count;
end;

function credits_in_flight(channel: channel_t; shared: boolean; initial: boolean): count_t;
var count: count_t;
begin
  count := 0;
  for i: slot_t do
    if i < credit_count & credit_link[i].initial = initial & credit_link[i].shared = shared
       & (shared | credit_link[i].channel = channel) then
      count := count + 1;
    end;
  end;
  return count;
end;

function slots_in_use(channel: channel_t; shared: boolean): count_t;
var count: count_t;
begin
  count := 0;
  for s: slot_t do
    if buffer[s].held & region_fits(s, channel, shared) then
      count := count + 1;
    end;
  end;
  return count;
end;

function credits_spent(channel: channel_t; shared: boolean): count_t;
var count: count_t;
begin
  count := 0;
  for i: slot_t do
    if i < window_count & window[i].shared = shared & (shared | window[i].channel = channel) then
      count := count + 1;
    end;
  end;
  return count;
end;

function returned_credits(): count_t;
var count: count_t;
begin
  count := 0;
  for i: slot_t do
    if i < credit_count & !credit_link[i].initial then
      count := count + 1;
    end;
  end;
  return count;
end;

-- queues

procedure push_die(tag: tag_t; kind: kind_t; bad: boolean);
begin
  assert die_count < DIE_DEPTH "die link overflow";
  if bad then
    errors_left := errors_left - 1;
  end;
  die_link[die_count].flit.tag := tag;
  die_link[die_count].flit.channel := kind.channel;
  die_link[die_count].flit.shared := kind.shared;
  die_link[die_count].bad := bad;
  die_count := die_count + 1;
end;

procedure pop_die();
begin
  for i: 0..DIE_DEPTH - 1 do
    if i < die_count - 1 then
      die_link[i] := die_link[i + 1];
    end;
  end;
  die_count := die_count - 1;
  undefine die_link[die_count];
end;

procedure pop_far();
begin
  for i: 0..FAR_DEPTH - 1 do
    if i < far_count - 1 then
      far_link[i] := far_link[i + 1];
    end;
  end;
  far_count := far_count - 1;
  undefine far_link[far_count];
end;

procedure pop_ack();
begin
  for i: 0..ACK_DEPTH - 1 do
    if i < ack_count - 1 then
      ack_link[i] := ack_link[i + 1];
    end;
  end;
  ack_count := ack_count - 1;
  undefine ack_link[ack_count];
end;

procedure pop_credit();
begin
  for i: slot_t do
    if i < credit_count - 1 then
      credit_link[i] := credit_link[i + 1];
    end;
  end;
  credit_count := credit_count - 1;
  undefine credit_link[credit_count];
end;

-- die adapter

procedure request_retry();
var offset: tag_t;
begin
  offset := (expected + TAG_MOD - window_base) % TAG_MOD;
  assert offset <= window_count "retry request names a flit that the adapter no longer holds";
  cover "retry while a resend is under way" resend_from < window_count & resend_from > offset;
  resend_from := offset;
end;

ruleset channel: channel_t; bad: boolean do
  rule "adapter sends a new flit"
    resend_from = window_count & window_count < SLOT_COUNT & die_count < DIE_DEPTH
    & (die_reserved[channel] > 0 | die_shared > 0) & (!bad | errors_left > 0)
  ==>
  var kind: kind_t;
  begin
    kind.channel := channel;
    kind.shared := die_reserved[channel] = 0;
    if kind.shared then
      die_shared := die_shared - 1;
    else
      die_reserved[channel] := die_reserved[channel] - 1;
    end;
    window[window_count] := kind;
    push_die((window_base + window_count) % TAG_MOD, kind, bad);
    window_count := window_count + 1;
    resend_from := window_count;
  end;
end;

ruleset bad: boolean do
  rule "adapter resends a flit"
    resend_from < window_count & die_count < DIE_DEPTH & (!bad | errors_left > 0)
  ==>
  begin
    cover "corrupted resend" bad;
    push_die((window_base + resend_from) % TAG_MOD, window[resend_from], bad);
    resend_from := resend_from + 1;
  end;
end;

rule "adapter takes a credit"
  credit_count > 0
==>
var credit: credit_t;
begin
  credit := credit_link[0];
  pop_credit();

  if !credit.initial then
    assert window_count > 0 "credit returned for no flit";
    assert window[0].channel = credit.channel & window[0].shared = credit.shared
      "credit returned with another channel or kind than the oldest flit";
    cover "reserved credit returned" !credit.shared;
    cover "shared credit returned" credit.shared;
    for i := 0 to SLOT_COUNT - 2 do
      window[i] := window[i + 1];
    end;
    undefine window[SLOT_COUNT - 1];
    window_count := window_count - 1;
    window_base := (window_base + 1) % TAG_MOD;
    cover "adapter numbers wrap" window_base = 0;
    if resend_from > 0 then
      resend_from := resend_from - 1;
    end;
  end;

  if credit.shared then
    assert die_shared < CREDIT_INIT "more shared credits than shared slots";
    die_shared := die_shared + 1;
  else
    assert die_reserved[credit.channel] = 0 "more reserved credits than reserved slots";
    die_reserved[credit.channel] := 1;
  end;
end;

-- ingress and allocator

function candidate(): boolean;
begin
  return pending.valid & pending.taken & pending.allocated & !pending.doomed;
end;

function header_target(): tag_t;
begin
  if candidate() then
    return (expected + 1) % TAG_MOD;
  else
    return expected;
  end;
end;

procedure take_header(match: boolean; channel: channel_t; shared: boolean);
begin
  receiving.valid := true;
  receiving.flit := die_link[0].flit;
  receiving.bad := die_link[0].bad;
  receiving.speculative := candidate();
  receiving.doomed := false;
  receiving.taken := match;
  receiving.allocated := false;
  receiving.overrun := false;
  if match then
    for s: slot_t do
      if !receiving.allocated & !buffer[s].held & region_fits(s, channel, shared) then
        receiving.allocated := true;
        receiving.slot := s;
      end;
    end;
    receiving.overrun := !receiving.allocated;
    if receiving.allocated then
      buffer[receiving.slot].held := true;
      buffer[receiving.slot].flit.tag := die_link[0].flit.tag;
      buffer[receiving.slot].flit.channel := channel;
      buffer[receiving.slot].flit.shared := shared;
    end;
  end;
  pop_die();
end;

rule "ingress takes a good header"
  die_count > 0 & !receiving.valid & !die_link[0].bad
==>
begin
  take_header(die_link[0].flit.tag % SEQ_MOD = header_target() % SEQ_MOD,
              die_link[0].flit.channel, die_link[0].flit.shared);
end;

-- a bad flit may carry any header, so only the outcome of the compare and the kind asked for matter
ruleset reading_as: 0..2 * VC_COUNT do
  rule "ingress takes a corrupted header"
    die_count > 0 & !receiving.valid & die_link[0].bad
  ==>
  begin
    if reading_as = 2 * VC_COUNT then
      take_header(false, 0, false);
    else
      take_header(true, reading_as / 2, reading_as % 2 = 1);
    end;
  end;
end;

rule "ingress takes the last beat"
  receiving.valid & !pending.valid
==>
begin
  pending := receiving;
  undefine receiving;
  receiving.valid := false;
end;

rule "ingress reaches the verdict"
  pending.valid
==>
var bad: boolean;
var commit: boolean;
begin
  assert !(pending.overrun & !pending.bad & !pending.doomed) "a good flit found no free slot of its kind";
  bad := pending.bad | pending.overrun;
  commit := pending.taken & !bad & !pending.doomed;

  cover "bad flit while later flits are dropped" pending.bad & pending.doomed;
  cover "corrupted header asks for another channel's slot" pending.bad & pending.allocated & buffer[pending.slot].flit.channel != pending.flit.channel;
  cover "resend dropped as a duplicate" !pending.bad & !pending.taken & (expected + TAG_MOD - pending.flit.tag) % TAG_MOD <= SLOT_COUNT & expected != pending.flit.tag;
  cover "later flit dropped until the resend" !pending.bad & !pending.taken & (pending.flit.tag + TAG_MOD - expected) % TAG_MOD <= SLOT_COUNT & expected != pending.flit.tag;

  if commit then
    assert pending.flit.tag = expected "flit committed out of the adapter's order";
    cover "speculative flit committed" pending.speculative;
    assert ring_count < SLOT_COUNT "ring overflow";
    ring[ring_count].slot := pending.slot;
    ring[ring_count].channel := buffer[pending.slot].flit.channel;
    ring[ring_count].shared := buffer[pending.slot].flit.shared;
    ring_count := ring_count + 1;
    expected := (expected + 1) % TAG_MOD;
  else
    if pending.allocated then
      buffer[pending.slot].held := false;
      undefine buffer[pending.slot].flit;
    end;
    if bad then
      request_retry();
    end;
  end;

  -- the flit behind a bad one gives its slot back at once, so that the resend finds it free
  if !commit & receiving.valid & receiving.speculative then
    receiving.doomed := true;
    if receiving.allocated then
      cover "dropped flit gives its slot back early" true;
      buffer[receiving.slot].held := false;
      undefine buffer[receiving.slot].flit;
      receiving.allocated := false;
      undefine receiving.slot;
    end;
  end;

  undefine pending;
  pending.valid := false;
end;

-- read scheduler and egress

rule "egress starts a read"
  !reading & send < ring_count & far_count < FAR_DEPTH
==>
begin
  reading := true;
  read_entry := send;
  send := send + 1;
  if fresh < send then
    fresh := send;
  end;
end;

ruleset bad: boolean do
  rule "egress sends the flit"
    reading & (!bad | errors_left > 0)
  ==>
  var slot: slot_t;
  begin
    slot := ring[read_entry].slot;
    assert buffer[slot].held "read of a free slot";
    assert far_count < FAR_DEPTH "far link overflow";
    far_link[far_count].link := (ring_base + read_entry) % LINK_MOD;
    far_link[far_count].flit := buffer[slot].flit;
    far_link[far_count].bad := bad;
    if bad then
      errors_left := errors_left - 1;
    end;
    far_count := far_count + 1;

    reading := false;
    undefine read_entry;
    if replay_pending then
      send := replay_entry;
      replay_pending := false;
      undefine replay_entry;
    end;
  end;
end;

-- far side

rule "far side receives a flit"
  far_count > 0
==>
var message: far_message_t;
var distance: link_t;
var offset: tag_t;
begin
  message := far_link[0];
  pop_far();

  if message.bad then
    far_nak := true;
  else
    distance := (message.link + LINK_MOD - far_expected) % LINK_MOD;
    if distance = 0 then
      assert message.flit.tag = far_tag "far side received a flit out of the adapter's order";
      offset := (far_tag + TAG_MOD - window_base) % TAG_MOD;
      assert offset < window_count "far side received a flit that the adapter has retired";
      assert window[offset].channel = message.flit.channel & window[offset].shared = message.flit.shared
        "far side received other data than the adapter sent";
      far_expected := (far_expected + 1) % LINK_MOD;
      far_tag := (far_tag + 1) % TAG_MOD;
      far_nak := false;
    elsif distance <= SLOT_COUNT then
      assert far_nak "a flit was lost on the far link";
    else
      assert distance >= LINK_MOD - SLOT_COUNT "far link number outside the window";
    end;
  end;
end;

rule "far side sends its acknowledgement word"
  ack_count < ACK_DEPTH
==>
begin
  ack_link[ack_count].nak := far_nak;
  if far_nak then
    ack_link[ack_count].number := far_expected;
  else
    ack_link[ack_count].number := (far_expected + LINK_MOD - 1) % LINK_MOD;
  end;
  ack_count := ack_count + 1;
end;

-- credit ledger

procedure acknowledge_up_to(entry: count_t);
begin
  acked := entry;
  if send < acked then
    send := acked;
  end;
  if replay_pending & replay_entry < acked then
    replay_entry := acked;
  end;
end;

rule "ledger takes an acknowledgement word"
  ack_count > 0
==>
var word: ack_word_t;
var entry: link_t;
begin
  word := ack_link[0];
  pop_ack();

  entry := (word.number + LINK_MOD - ring_base) % LINK_MOD;
  if word.nak then
    if acked <= entry & entry < fresh then
      cover "NAK during a replay" send < fresh;
      cover "NAK during a read" reading;
      acknowledge_up_to(entry);
      if reading then
        replay_pending := true;
        replay_entry := entry;
      else
        send := entry;
      end;
    elsif entry = fresh then
      cover "NAK for the next new number" acked < fresh;
      acknowledge_up_to(fresh);
    else
      error "NAK for a flit that was never sent";
    end;
  else
    if acked <= entry & entry < fresh then
      cover "ACK during a replay" send < fresh;
      cover "ACK skips flits waiting for the replay" send <= entry | (replay_pending & replay_entry <= entry);
      acknowledge_up_to(entry + 1);
    else
      cover "stale ACK ignored" true;
      assert (word.number + 1) % LINK_MOD = (ring_base + acked) % LINK_MOD
        "ACK for a flit that was never sent";
    end;
  end;
end;

rule "ledger frees the oldest acknowledged flit"
  acked > 0 & !(reading & read_entry = 0)
==>
var slot: slot_t;
begin
  slot := ring[0].slot;
  assert buffer[slot].held "free of a free slot";
  buffer[slot].held := false;
  undefine buffer[slot].flit;

  assert credit_count < SLOT_COUNT "credit link overflow";
  credit_link[credit_count].channel := ring[0].channel;
  credit_link[credit_count].shared := ring[0].shared;
  credit_link[credit_count].initial := false;
  credit_count := credit_count + 1;

  for i := 0 to SLOT_COUNT - 2 do
    ring[i] := ring[i + 1];
  end;
  undefine ring[SLOT_COUNT - 1];
  ring_count := ring_count - 1;
  acked := acked - 1;
  send := send - 1;
  fresh := fresh - 1;
  ring_base := (ring_base + 1) % LINK_MOD;
  cover "link numbers wrap" ring_base = 0;
  if reading then
    read_entry := read_entry - 1;
  end;
  if replay_pending then
    replay_entry := replay_entry - 1;
  end;
end;

startstate "after reset"
begin
  errors_left := ERRORS;

  undefine die_reserved;
  for c: channel_t do
    die_reserved[c] := 0;
  end;
  die_shared := 0;
  undefine window;
  window_count := 0;
  window_base := 0;
  resend_from := 0;

  undefine die_link;
  die_count := 0;

  expected := 0;
  undefine receiving;
  receiving.valid := false;
  undefine pending;
  pending.valid := false;
  undefine buffer;
  for s: slot_t do
    buffer[s].held := false;
  end;

  undefine ring;
  ring_count := 0;
  ring_base := 0;
  acked := 0;
  send := 0;
  fresh := 0;
  reading := false;
  undefine read_entry;
  replay_pending := false;
  undefine replay_entry;

  undefine far_link;
  far_count := 0;
  far_expected := 0;
  far_tag := 0;
  far_nak := false;
  undefine ack_link;
  ack_count := 0;

  -- initial credits: reserved ones in channel order, then the shared ones
  undefine credit_link;
  credit_count := 0;
  for c: channel_t do
    credit_link[credit_count].channel := c;
    credit_link[credit_count].shared := false;
    credit_link[credit_count].initial := true;
    credit_count := credit_count + 1;
  end;
  for i := 1 to CREDIT_INIT do
    credit_link[credit_count].channel := 0;
    credit_link[credit_count].shared := true;
    credit_link[credit_count].initial := true;
    credit_count := credit_count + 1;
  end;
end;

-- ownership

invariant "a slot holds at most one flit"
  forall s: slot_t do
    holders(s) = (buffer[s].held ? 1 : 0)
  end;

invariant "a committed flit sits in a slot of its own kind"
  forall i: slot_t do
    i < ring_count -> region_fits(ring[i].slot, ring[i].channel, ring[i].shared)
  end;

invariant "a good flit is written only to a slot of its own kind"
  (receiving.valid & !receiving.bad & receiving.allocated
     -> region_fits(receiving.slot, receiving.flit.channel, receiving.flit.shared))
  & (pending.valid & !pending.bad & pending.allocated
     -> region_fits(pending.slot, pending.flit.channel, pending.flit.shared));

invariant "reserved credits balance"
  forall c: channel_t do
    die_reserved[c] + credits_in_flight(c, false, true) + credits_spent(c, false) = 1
  end;

invariant "shared credits balance"
  die_shared + credits_in_flight(0, true, true) + credits_spent(0, true) = CREDIT_INIT;

invariant "die credits and slots in use balance while no flit is on its way"
  (die_count = 0 & !receiving.valid & !pending.valid & window_count = returned_credits() + ring_count)
  -> ((forall c: channel_t do
         die_reserved[c] + credits_in_flight(c, false, true) + credits_in_flight(c, false, false)
         + slots_in_use(c, false) = 1
       end)
      & die_shared + credits_in_flight(0, true, true) + credits_in_flight(0, true, false)
        + slots_in_use(0, true) = CREDIT_INIT);

-- data and order

invariant "committed flits are the adapter's flits in its order"
  forall i: slot_t do
    i < ring_count ->
      (buffer[ring[i].slot].flit.tag = (window_base + returned_credits() + i) % TAG_MOD
       & window[returned_credits() + i].channel = ring[i].channel
       & window[returned_credits() + i].shared = ring[i].shared)
  end;

invariant "ring pointers are ordered"
  acked <= send & send <= fresh & fresh <= ring_count
  & (replay_pending -> acked <= replay_entry & replay_entry <= fresh);

cover "free waits for a read of the same slot"
  acked > 0 & reading & read_entry = 0;

cover "every slot in use"
  forall s: slot_t do buffer[s].held end;

-- deadlock

liveness "the adapter can send a new flit"
  resend_from = window_count & die_count < DIE_DEPTH
  & (die_shared > 0 | exists c: channel_t do die_reserved[c] > 0 end);

liveness "every stored flit is delivered and its credit returned"
  window_count = 0 & ring_count = 0 & credit_count = 0;
