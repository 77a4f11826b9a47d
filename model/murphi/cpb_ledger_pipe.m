const
  VC_COUNT: 2;
  SLOT_COUNT: 4;
  RING: SLOT_COUNT;
  SEQ_MOD: 3 * RING;
  WORDS: 8;
  BEATS: 4;
  FIFO_DEPTH: 3;
  ERRORS: 2;
  LATENCY_LIMIT: 11;
  WATCHES: 2;

type
  channel_t: 0..VC_COUNT - 1;
  slot_t: 0..SLOT_COUNT - 1;
  seq_t: 0..SEQ_MOD - 1;
  entry_t: 0..RING - 1;
  word_t: 0..WORDS - 1;
  beat_t: 0..BEATS - 1;
  phase_t: 0..3;
  fifo_count_t: 0..FIFO_DEPTH;

  kind_t: record
    channel: channel_t;
    shared: boolean;
  end;

  ring_entry_t: record
    slot: slot_t;
    channel: channel_t;
    shared: boolean;
  end;

  commit_t: record
    valid: boolean;
    slot: slot_t;
    channel: channel_t;
    shared: boolean;
  end;

  -- flit names the freed flit, a ghost for the latency check
  free_t: record
    valid: boolean;
    slot: slot_t;
    channel: channel_t;
    shared: boolean;
    flit: seq_t;
  end;

  credit_t: record
    valid: boolean;
    channel: channel_t;
    shared: boolean;
    initial: boolean;
    flit: seq_t;
  end;

  beat_tag_t: record
    valid: boolean;
    flit: seq_t;
    beat: beat_t;
  end;

  init_state_t: enum { INIT_LOAD, INIT_RESERVED, INIT_SHARED, INIT_DONE };

  watch_t: record
    valid: boolean;
    flit: seq_t;
    elapsed: 0..LATENCY_LIMIT;
    bound: 0..LATENCY_LIMIT;
  end;

var
  -- root_phase of the CK_ROOT cycle now running, so the edge that ends phase 3 is a CK_D4 edge
  phase: phase_t;
  wide: boolean;
  errors_left: 0..ERRORS;

  -- read scheduler, CK_D2
  ring: array[entry_t] of ring_entry_t;
  head_seq: seq_t;
  send_seq: seq_t;
  tail_seq: seq_t;
  reading: boolean;
  word: word_t;
  replay_pending: boolean;
  free: free_t;
  free_second: free_t;

  -- egress gearbox, CK_D4
  flight: array[0..1] of beat_tag_t;
  fifo: array[0..FIFO_DEPTH - 1] of beat_tag_t;
  fifo_count: fifo_count_t;
  tx: beat_tag_t;
  sent_seq: seq_t;

  -- credit ledger
  ack_valid: boolean;
  ack_nak: boolean;
  ack_number: seq_t;
  ack_sent: seq_t;
  acked_seq: seq_t;
  replay: boolean;
  init_state: init_state_t;
  init_channel: channel_t;
  init_mask: array[slot_t] of boolean;
  init_left: 0..SLOT_COUNT - VC_COUNT;
  credit: credit_t;

  -- write side and die
  commit: commit_t;
  allocator_free: array[slot_t] of boolean;
  die_reserved: array[channel_t] of 0..1;
  die_shared: 0..SLOT_COUNT - VC_COUNT;
  window: array[slot_t] of kind_t;
  window_count: 0..SLOT_COUNT;
  initial_received: 0..SLOT_COUNT;

  -- buffer reads: the slot of the flit being read, and a read issued on one
  -- CK_D2 edge that the macro performs on the next
  read_slot: slot_t;
  perform_valid: boolean;
  perform_slot: slot_t;

  -- far side
  far_expected: seq_t;
  far_nak: boolean;
  far_next_beat: beat_t;
  far_flit: seq_t;

  -- latency check
  read_high: seq_t;
  resending: boolean;
  watches: array[0..WATCHES - 1] of watch_t;

function distance(upper: seq_t; lower: seq_t): seq_t;
begin
  return (upper + SEQ_MOD - lower) % SEQ_MOD;
end;

function slots(): 0..SLOT_COUNT;
begin
  return wide ? SLOT_COUNT : SLOT_COUNT - 1;
end;

function credit_init(): 0..SLOT_COUNT;
begin
  return slots() - VC_COUNT;
end;

function region_fits(slot: slot_t; channel: channel_t; shared: boolean): boolean;
begin
  if shared then
    return slot >= VC_COUNT & slot < slots();
  else
    return slot = channel;
  end;
end;

function beat_credit(): fifo_count_t;
var count: fifo_count_t;
begin
  count := FIFO_DEPTH - fifo_count;
  for i: 0..1 do
    if flight[i].valid then
      count := count - 1;
    end;
  end;
  return count;
end;

-- a replay lasts until every flit that it resends has been read
function in_replay(): boolean;
begin
  return replay | replay_pending | reading & resending | !reading & send_seq != read_high;
end;

function initial_kind(index: 0..SLOT_COUNT - 1): kind_t;
var kind: kind_t;
begin
  if index < VC_COUNT then
    kind.channel := index;
    kind.shared := false;
  else
    kind.channel := 0;
    kind.shared := true;
  end;
  return kind;
end;

function spent(channel: channel_t; shared: boolean): 0..SLOT_COUNT;
var count: 0..SLOT_COUNT;
begin
  count := 0;
  for i: slot_t do
    if i < window_count & window[i].shared = shared & (shared | window[i].channel = channel) then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure die_takes_credit();
var kind: kind_t;
begin
  if credit.initial then
    assert initial_received < slots() "more initial credits than slots";
    kind := initial_kind(initial_received);
    assert kind.channel = credit.channel & kind.shared = credit.shared "initial credits out of order";
    initial_received := initial_received + 1;
  else
    assert initial_received = slots() "returned credit between initial credits";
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
  end;

  if credit.shared then
    assert die_shared < credit_init() "more shared credits than shared slots";
    die_shared := die_shared + 1;
  else
    assert die_reserved[credit.channel] = 0 "more reserved credits than reserved slots";
    die_reserved[credit.channel] := 1;
  end;
end;

-- flit numbers matter only through their differences, so after every edge
-- they are renumbered from the oldest flit in the ring and states that differ
-- only by a common offset merge, while the arithmetic still wraps
procedure renumber(var number: seq_t; offset: seq_t);
begin
  if !isundefined(number) then
    number := (number + SEQ_MOD - offset) % SEQ_MOD;
  end;
end;

procedure renumber_all();
var offset: seq_t;
var rotated: array[entry_t] of ring_entry_t;
begin
  offset := head_seq;
  if offset != 0 then
    for i: entry_t do
      rotated[i] := ring[(i + offset) % RING];
    end;
    ring := rotated;
    renumber(head_seq, offset);
    renumber(send_seq, offset);
    renumber(tail_seq, offset);
    renumber(sent_seq, offset);
    renumber(acked_seq, offset);
    renumber(ack_number, offset);
    renumber(ack_sent, offset);
    renumber(free.flit, offset);
    renumber(free_second.flit, offset);
    renumber(credit.flit, offset);
    for i: 0..1 do
      renumber(flight[i].flit, offset);
    end;
    for i: 0..FIFO_DEPTH - 1 do
      renumber(fifo[i].flit, offset);
    end;
    renumber(tx.flit, offset);
    renumber(far_expected, offset);
    renumber(far_flit, offset);
    renumber(read_high, offset);
    for i: 0..WATCHES - 1 do
      renumber(watches[i].flit, offset);
    end;
  end;
end;

-- one CK_ROOT edge, on which a CK_D4 edge also takes the environment's
-- commit, PCS ready, far word (none, ACK of the last flit taken, or NAK) and
-- whether the flit that the far side completes is corrupted
ruleset commit_choice: 0..2 * VC_COUNT;
        far_choice: 0..2;
        pcs_ready: boolean;
        corrupt: boolean do
rule "edge"
  (phase = 3 | commit_choice = 0 & far_choice = 0 & pcs_ready & !corrupt)
  & (far_choice != 1 | !far_nak)
  & (far_choice != 2 | far_nak)
  & (!corrupt | errors_left > 0 & pcs_ready & tx.valid & tx.beat = BEATS - 1)
==>
var d4_edge: boolean;
var d2_edge: boolean;
var decision_edge: boolean;

var decided: seq_t;
var decided_replay: boolean;
var outstanding: seq_t;
var offset: seq_t;

var next_send: seq_t;
var issue: boolean;
var issue_flit: seq_t;
var issue_slot: slot_t;
var next_reading: boolean;
var next_word: word_t;
var next_send_seq: seq_t;
var next_replay_pending: boolean;
var next_head: seq_t;
var next_tail: seq_t;
var next_ring: array[entry_t] of ring_entry_t;
var next_free: free_t;
var next_free_second: free_t;
var second_seq: seq_t;
var head_busy: boolean;
var second_busy: boolean;
var free_now: boolean;
var free_two: boolean;
var earlier: 0..SLOT_COUNT + 2;
var next_commit: commit_t;
var next_credit: credit_t;

var kind: kind_t;
var found: boolean;
var commit_slot: slot_t;
var performing: boolean;
var performing_slot: slot_t;
var transfer: beat_tag_t;
var arriving: beat_tag_t;

begin
  d4_edge := phase = 3;
  d2_edge := phase = 1 | phase = 3;
  decision_edge := phase = 1;

  -- decision in the CK_D2 cycle after the sampling edge, with its bypass
  decided := acked_seq;
  decided_replay := false;
  if decision_edge & ack_valid then
    outstanding := distance(ack_sent, acked_seq);
    offset := distance(ack_number, acked_seq);
    if ack_nak then
      if offset < outstanding then
        decided := ack_number;
        decided_replay := true;
        cover "NAK during a read" reading;
      elsif offset = outstanding then
        decided := ack_number;
        cover "NAK of the next new flit" offset > 0;
      end;
    else
      if offset < outstanding then
        decided := (ack_number + 1) % SEQ_MOD;
        cover "ACK during a replay" in_replay();
      else
        cover "stale ACK ignored" true;
      end;
    end;
  end;

  -- die takes the credit on the output
  if credit.valid then
    die_takes_credit();
  end;

  -- latency watches age
  for i: 0..WATCHES - 1 do
    if watches[i].valid then
      assert watches[i].elapsed < LATENCY_LIMIT "ACK to credit latency over the limit outside a replay";
      watches[i].elapsed := watches[i].elapsed + 1;
    end;
  end;

  next_ring := ring;
  next_head := head_seq;
  next_tail := tail_seq;
  next_free := free;
  next_free_second := free_second;
  next_reading := reading;
  if reading then
    next_word := word;
  else
    undefine next_word;
  end;
  next_send_seq := send_seq;
  next_replay_pending := replay_pending;
  next_commit := commit;
  issue := false;

  if d2_edge then
    -- macro performs the read issued on the last CK_D2 edge
    performing := perform_valid;
    if perform_valid then
      performing_slot := perform_slot;
    end;
    perform_valid := false;
    undefine perform_slot;

    -- commit
    if commit.valid then
      assert distance(tail_seq, head_seq) < RING "commit into a full ring";
      next_ring[tail_seq % RING].slot := commit.slot;
      next_ring[tail_seq % RING].channel := commit.channel;
      next_ring[tail_seq % RING].shared := commit.shared;
      next_tail := (tail_seq + 1) % SEQ_MOD;
    end;

    -- read engine
    if reading then
      if d4_edge then
        if beat_credit() > 0 then
          issue := true;
          next_word := word + 1;
        else
          cover "read waits for a beat credit" true;
        end;
      elsif word % 2 = 0 then
        issue := true;
        next_word := word + 1;
        if word + 1 = WORDS - 1 then
          next_reading := false;
          undefine next_word;
          next_send_seq := (send_seq + 1) % SEQ_MOD;
        end;
      end;
      issue_flit := send_seq;
      if replay then
        next_replay_pending := true;
        cover "replay waits for the end of a read" true;
      end;
    else
      next_send := send_seq;
      if replay | replay_pending then
        next_send := decided;
        next_replay_pending := false;
      elsif distance(decided, send_seq) >= 1 & distance(decided, send_seq) <= RING then
        next_send := decided;
        cover "idle read pointer follows an acknowledgement" true;
      end;
      next_send_seq := next_send;
      if d4_edge & next_send != tail_seq & beat_credit() > 0 then
        issue := true;
        next_reading := true;
        next_word := 0;
        issue_flit := next_send;
        read_slot := ring[next_send % RING].slot;
        resending := next_send != read_high;
        if !resending then
          read_high := (read_high + 1) % SEQ_MOD;
        end;
        cover "resend starts" resending;
      end;
    end;

    if issue then
      assert distance(issue_flit, head_seq) < distance(tail_seq, head_seq) "read of a flit that is not in the ring";
      issue_slot := ring[issue_flit % RING].slot;
      assert issue_slot = read_slot "read of another slot than the flit's";
      perform_valid := true;
      perform_slot := issue_slot;
    end;

    -- free the two oldest acknowledged flits unless they are being read
    second_seq := (head_seq + 1) % SEQ_MOD;
    head_busy := reading & send_seq = head_seq;
    second_busy := reading & send_seq = second_seq;
    free_now := head_seq != decided & !head_busy;
    free_two := free_now & second_seq != decided & !second_busy;
    if head_seq != decided & head_busy then
      cover "free waits for the read of the same flit" true;
      assert in_replay() "free held by a read outside a replay";
    end;
    if free_now & second_seq != decided & second_busy then
      cover "second free waits for the read of the same flit" true;
      assert in_replay() "free held by a read outside a replay";
    end;

    if free_now then
      assert !(issue & issue_flit = head_seq) "flit freed on the edge that reads it";
      assert !(next_reading & next_send_seq = head_seq) "flit freed while it is being read";
      next_free.valid := true;
      next_free.slot := ring[head_seq % RING].slot;
      next_free.channel := ring[head_seq % RING].channel;
      next_free.shared := ring[head_seq % RING].shared;
      next_free.flit := head_seq;
      undefine next_ring[head_seq % RING];
      next_head := second_seq;
    else
      undefine next_free;
      next_free.valid := false;
    end;

    if free_two then
      assert !(issue & issue_flit = second_seq) "flit freed on the edge that reads it";
      assert !(next_reading & next_send_seq = second_seq) "flit freed while it is being read";
      cover "two flits freed in one CK_D2 cycle" true;
      next_free_second.valid := true;
      next_free_second.slot := ring[second_seq % RING].slot;
      next_free_second.channel := ring[second_seq % RING].channel;
      next_free_second.shared := ring[second_seq % RING].shared;
      next_free_second.flit := second_seq;
      undefine next_ring[second_seq % RING];
      next_head := (second_seq + 1) % SEQ_MOD;
    else
      undefine next_free_second;
      next_free_second.valid := false;
    end;

    -- the allocator takes both frees on the next CK_D2 edge
    if free.valid then
      allocator_free[free.slot] := true;
    end;
    if free_second.valid then
      allocator_free[free_second.slot] := true;
    end;
  end;

  -- write side: a flit of a kind that the die holds a credit for is
  -- written into a free slot and committed
  if d2_edge then
    undefine next_commit;
    next_commit.valid := false;
  end;
  if d4_edge then
    if commit_choice > 0 then
      kind.channel := (commit_choice - 1) % VC_COUNT;
      kind.shared := commit_choice > VC_COUNT;
      found := false;
      for s: slot_t do
        if !found & allocator_free[s] & region_fits(s, kind.channel, kind.shared) then
          found := true;
          commit_slot := s;
        end;
      end;
      if kind.shared then
        found := found & die_shared > 0;
      else
        found := found & die_reserved[kind.channel] > 0;
      end;
      if found then
        assert !(reading & read_slot = commit_slot) "slot written while a flit is read from it";
        assert !(issue & issue_slot = commit_slot) "slot written on the edge that reads it";
        assert !(performing & performing_slot = commit_slot) "slot written on the edge that the macro reads it";
        if kind.shared then
          die_shared := die_shared - 1;
        else
          die_reserved[kind.channel] := 0;
        end;
        window[window_count] := kind;
        window_count := window_count + 1;
        allocator_free[commit_slot] := false;
        next_commit.valid := true;
        next_commit.slot := commit_slot;
        next_commit.channel := kind.channel;
        next_commit.shared := kind.shared;
      end;
    end;
  end;

  -- credit output register, first free in the first CK_ROOT cycle and second free in the second
  undefine next_credit;
  next_credit.valid := false;
  if (phase = 0 | phase = 2) & free.valid then
    next_credit.valid := true;
    next_credit.channel := free.channel;
    next_credit.shared := free.shared;
    next_credit.initial := false;
    next_credit.flit := free.flit;
  elsif (phase = 1 | phase = 3) & free_second.valid then
    next_credit.valid := true;
    next_credit.channel := free_second.channel;
    next_credit.shared := free_second.shared;
    next_credit.initial := false;
    next_credit.flit := free_second.flit;
  else
    switch init_state
    case INIT_LOAD:
      for s: slot_t do
        init_mask[s] := region_fits(s, 0, false);
      end;
      init_channel := 0;
      init_state := INIT_RESERVED;
    case INIT_RESERVED:
      found := false;
      for s: slot_t do
        if !found & init_mask[s] then
          found := true;
          init_mask[s] := false;
        end;
      end;
      if found then
        next_credit.valid := true;
        next_credit.channel := init_channel;
        next_credit.shared := false;
        next_credit.initial := true;
      elsif init_channel < VC_COUNT - 1 then
        init_channel := init_channel + 1;
        for s: slot_t do
          init_mask[s] := region_fits(s, init_channel, false);
        end;
      else
        for s: slot_t do
          init_mask[s] := region_fits(s, 0, true);
        end;
        init_left := credit_init();
        init_state := INIT_SHARED;
      end;
    case INIT_SHARED:
      found := false;
      if init_left > 0 then
        for s: slot_t do
          if !found & init_mask[s] then
            found := true;
            init_mask[s] := false;
          end;
        end;
      end;
      if found then
        init_left := init_left - 1;
        next_credit.valid := true;
        next_credit.channel := 0;
        next_credit.shared := true;
        next_credit.initial := true;
      else
        init_state := INIT_DONE;
        undefine init_channel;
        undefine init_mask;
        undefine init_left;
      end;
    case INIT_DONE:
    end;
  end;

  -- first credit of a watched ACK word
  if next_credit.valid & !next_credit.initial then
    for i: 0..WATCHES - 1 do
      if watches[i].valid & watches[i].flit = next_credit.flit then
        assert watches[i].elapsed <= watches[i].bound "ACK to credit latency over the larger of 3 and 1 + earlier credits";
        undefine watches[i];
        watches[i].valid := false;
      end;
    end;
  end;

  -- egress and far side on a CK_D4 edge
  if d4_edge then
    undefine transfer;
    transfer.valid := false;
    if tx.valid & pcs_ready then
      transfer := tx;
    end;

    arriving := flight[1];
    if pcs_ready then
      if fifo_count > 0 then
        tx := fifo[0];
        for i := 0 to FIFO_DEPTH - 2 do
          fifo[i] := fifo[i + 1];
        end;
        undefine fifo[FIFO_DEPTH - 1];
        fifo_count := fifo_count - 1;
      elsif arriving.valid then
        tx := arriving;
        undefine arriving;
        arriving.valid := false;
        cover "beat bypasses the FIFO" true;
      else
        undefine tx;
        tx.valid := false;
      end;
    end;
    if arriving.valid then
      assert fifo_count < FIFO_DEPTH "beat FIFO overflow";
      fifo[fifo_count] := arriving;
      fifo_count := fifo_count + 1;
    end;

    flight[1] := flight[0];
    if issue then
      flight[0].valid := true;
      flight[0].flit := issue_flit;
      flight[0].beat := next_word / 2;
    else
      undefine flight[0];
      flight[0].valid := false;
    end;

    -- word sampled on this edge, from the far side's state before it
    ack_sent := sent_seq;
    ack_valid := far_choice != 0;
    if far_choice = 1 then
      ack_nak := false;
      ack_number := (far_expected + SEQ_MOD - 1) % SEQ_MOD;
    elsif far_choice = 2 then
      ack_nak := true;
      ack_number := far_expected;
    else
      undefine ack_nak;
      undefine ack_number;
    end;

    if transfer.valid then
      assert transfer.beat = far_next_beat "beats of a flit out of order";
      if transfer.beat > 0 then
        assert transfer.flit = far_flit "flit interrupted on the PCS stream";
      end;
      far_next_beat := (transfer.beat + 1) % BEATS;
      if transfer.beat = BEATS - 1 then
        undefine far_flit;
      else
        far_flit := transfer.flit;
      end;
      if transfer.beat = 0 & transfer.flit = sent_seq then
        sent_seq := (sent_seq + 1) % SEQ_MOD;
      end;

      -- far side takes a flit with its last beat
      if transfer.beat = BEATS - 1 then
        if corrupt then
          errors_left := errors_left - 1;
          far_nak := true;
        elsif transfer.flit = far_expected then
          far_expected := (far_expected + 1) % SEQ_MOD;
          far_nak := false;
        elsif distance(transfer.flit, far_expected) <= RING then
          assert far_nak "a flit was skipped on the far link";
        end;
      end;
    end;
  end;

  -- decision results
  if decision_edge then
    if ack_valid & decided != acked_seq & !decided_replay & !in_replay() then
      -- earlier credits still to leave after the sampling edge are those in
      -- both free registers and one per acknowledged flit left in the ring
      earlier := distance(acked_seq, head_seq) + (free.valid ? 1 : 0) + (free_second.valid ? 1 : 0);
      cover "latency with an earlier free waiting" earlier > 0;
      found := false;
      for i: 0..WATCHES - 1 do
        if !found & !watches[i].valid then
          found := true;
          watches[i].valid := true;
          watches[i].flit := acked_seq;
          watches[i].elapsed := 2;
          watches[i].bound := earlier + 1 > 3 ? earlier + 1 : 3;
        end;
      end;
      assert found "too many ACK words waiting for their first credit";
    end;
    acked_seq := decided;
    replay := decided_replay;
  elsif d2_edge then
    replay := false;
  end;

  ring := next_ring;
  head_seq := next_head;
  tail_seq := next_tail;
  free := next_free;
  free_second := next_free_second;
  reading := next_reading;
  if next_reading then
    word := next_word;
  else
    undefine word;
    undefine read_slot;
    resending := false;
  end;
  send_seq := next_send_seq;
  replay_pending := next_replay_pending;
  commit := next_commit;
  credit := next_credit;
  phase := (phase + 1) % 4;
  renumber_all();
end;
end;

-- two ports are checked in one run, a narrow one of three slots with up to
-- two corrupted flits and a wide one of four slots without errors, because
-- only the wide one lets an ACK word find an earlier free still waiting and
-- errors there take the run past its time limit
ruleset port_is_wide: boolean do
startstate "end of the functional reset"
begin
  phase := 3;
  wide := port_is_wide;
  errors_left := wide ? 0 : ERRORS;

  undefine ring;
  head_seq := 0;
  send_seq := 0;
  tail_seq := 0;
  reading := false;
  undefine word;
  replay_pending := false;
  undefine free;
  free.valid := false;
  undefine free_second;
  free_second.valid := false;

  undefine flight;
  for i: 0..1 do
    flight[i].valid := false;
  end;
  undefine fifo;
  fifo_count := 0;
  undefine tx;
  tx.valid := false;
  sent_seq := 0;

  ack_valid := false;
  undefine ack_nak;
  undefine ack_number;
  ack_sent := 0;
  acked_seq := 0;
  replay := false;
  init_state := INIT_LOAD;
  undefine init_channel;
  undefine init_mask;
  undefine init_left;
  undefine credit;
  credit.valid := false;

  undefine commit;
  commit.valid := false;
  for s: slot_t do
    allocator_free[s] := s < slots();
  end;
  for c: channel_t do
    die_reserved[c] := 0;
  end;
  die_shared := 0;
  undefine window;
  window_count := 0;
  initial_received := 0;

  undefine read_slot;
  perform_valid := false;
  undefine perform_slot;

  far_expected := 0;
  far_nak := false;
  far_next_beat := 0;
  undefine far_flit;

  read_high := 0;
  resending := false;
  undefine watches;
  for i: 0..WATCHES - 1 do
    watches[i].valid := false;
  end;
end;
end;

invariant "pointers are ordered"
  distance(acked_seq, head_seq) <= distance(sent_seq, head_seq)
  & distance(sent_seq, head_seq) <= distance(tail_seq, head_seq)
  & distance(send_seq, head_seq) <= distance(tail_seq, head_seq)
  & distance(tail_seq, head_seq) <= slots();

invariant "reserved credits balance"
  forall c: channel_t do
    die_reserved[c] + spent(c, false) + (initial_received <= c ? 1 : 0) = 1
  end;

invariant "shared credits balance"
  die_shared + spent(0, true)
  + (initial_received <= VC_COUNT ? credit_init() : slots() - initial_received) = credit_init();

invariant "every flit in the ring holds a credit that the die has spent"
  distance(tail_seq, head_seq) + (free.valid & (phase = 0 | phase = 2) ? 1 : 0)
  + (free_second.valid ? 1 : 0)
  + (credit.valid & !credit.initial ? 1 : 0) + (commit.valid ? 1 : 0) <= window_count;

liveness "every committed flit is freed and its credit returned"
  head_seq = tail_seq & window_count = 0 & !commit.valid;

liveness "the die can commit again"
  die_shared > 0 | exists c: channel_t do die_reserved[c] > 0 end;
