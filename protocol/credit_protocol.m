-- Credit and ordering protocol of one channel
--
-- One controller and one partition exchange granules, credits and ready, with
-- memory BIST and core reset on the side. Each rule is one message or one event,
-- so every interleaving of the two pseudo-channels, the credit returns and the
-- fabric is explored. Time enters only through the guard that ends the BIST drain
-- window, which stands for the fixed number of cycles the partition waits.

const
  ENTRIES: 4;
  DECODER_DEPTH: 3;
  FIFO_PLACES: 3;
  FAULTS: 1;

  -- broken variants, each kept to show that a check can fail
  OLD_DUPLICATE_RULE: false;
  BIST_RESETS_HEAD: false;
  BIST_SKIPS_DRAIN: false;
  REFUSAL_KEEPS_READY_LOW: false;
  ONE_CREDIT_PER_RELEASE: false;

  -- copies that arrive after their entry was released, which no input check can see
  LATE_DUPLICATES: false;

type
  tag_t: 0..ENTRIES-1;
  wire_tag_t: 0..2*ENTRIES-1;
  pc_t: 0..1;
  row_t: 0..ENTRIES/2-1;
  lap_t: 0..1;
  count_t: 0..ENTRIES;
  owner_t: enum { CREDIT, ISSUED, DECODING, VALID, RETURNING };
  bist_t: enum { IDLE, DRAIN, TEST };

  slot_t: record
    tag: tag_t;
    lap: lap_t;
    legal: boolean;
  end;

  decoder_t: record
    count: 0..DECODER_DEPTH;
    slot: array[0..DECODER_DEPTH-1] of slot_t;
  end;

var
  -- controller
  next_tag: tag_t;
  credits: count_t;
  lap: array[tag_t] of lap_t;
  ready_seen: boolean;

  -- partition
  ready: boolean;
  reserved: array[tag_t] of boolean;
  valid: array[tag_t] of boolean;
  bank: array[pc_t] of array[row_t] of lap_t;
  head: tag_t;
  decoder: array[pc_t] of decoder_t;
  fifo_used: 0..FIFO_PLACES;
  returning: count_t;
  protocol_error: boolean;
  bist: bist_t;
  arrived_in_drain: boolean;

  -- checker
  owner: array[tag_t] of owner_t;
  faults_left: 0..FAULTS;
  quiet: boolean;

function count_owner(o: owner_t): count_t;
var n: count_t;
begin
  n := 0;
  for t: tag_t do
    if owner[t] = o then
      n := n + 1;
    end;
  end;
  return n;
end;

function outstanding(): count_t;
begin
  return count_owner(ISSUED) + count_owner(DECODING) + count_owner(VALID);
end;

function decoders_empty(): boolean;
begin
  return decoder[0].count = 0 & decoder[1].count = 0;
end;

function scoreboard_empty(): boolean;
begin
  return forall t: tag_t do !valid[t] & !reserved[t] end;
end;

procedure clear_decoders();
begin
  for p: pc_t do
    decoder[p].count := 0;
    for i: 0..DECODER_DEPTH-1 do
      undefine decoder[p].slot[i];
    end;
  end;
end;

-- Partition input (cycle 1). The sender's view of ready stands for the
-- partition's own ready delayed by two cycles, which is the same value.
procedure arrive(tag: wire_tag_t; pc: pc_t; data: lap_t; legal: boolean; sent_ready: boolean);
var pass: boolean;
var free: boolean;
var n: 0..DECODER_DEPTH;
begin
  if bist = DRAIN then
    arrived_in_drain := true;
  end;

  pass := sent_ready & tag < ENTRIES & tag % 2 = pc;
  if pass then
    if OLD_DUPLICATE_RULE then
      free := !valid[tag];
    else
      free := !reserved[tag];
    end;
    pass := free;
  end;

  if pass then
    reserved[tag] := true;
    n := decoder[pc].count;
    assert n < DECODER_DEPTH "decoder model too shallow";
    decoder[pc].slot[n].tag := tag;
    decoder[pc].slot[n].lap := data;
    decoder[pc].slot[n].legal := legal;
    decoder[pc].count := n + 1;
  else
    protocol_error := true;
  end;

  if legal then
    assert pass "compliant granule refused at the input";
    owner[tag] := DECODING;
  end;
end;

-- Start condition, evaluated when the drain window ends
procedure bist_decide();
var drained: boolean;
begin
  drained := !arrived_in_drain;
  arrived_in_drain := false;
  if scoreboard_empty() & decoders_empty() & fifo_used = 0 & drained then
    bist := TEST;
  else
    bist := IDLE;
    if !REFUSAL_KEEPS_READY_LOW then
      ready := true;
    end;
  end;
end;

procedure reset_all();
begin
  next_tag := 0;
  credits := ENTRIES;
  ready_seen := false;
  ready := true;
  for t: tag_t do
    reserved[t] := false;
    valid[t] := false;
    owner[t] := CREDIT;
  end;
  for p: pc_t do
    for r: row_t do
      undefine bank[p][r];
    end;
  end;
  head := 0;
  clear_decoders();
  fifo_used := 0;
  returning := 0;
  bist := IDLE;
  arrived_in_drain := false;
end;

startstate "power up"
begin
  for t: tag_t do
    lap[t] := 0;
  end;
  protocol_error := false;
  faults_left := FAULTS;
  quiet := false;
  reset_all();
end;

-- Controller

rule "controller issues next tag"
  credits > 0
==>
begin
  assert owner[next_tag] = CREDIT "controller issues a tag it holds no credit for";
  owner[next_tag] := ISSUED;
  lap[next_tag] := 1 - lap[next_tag];
  next_tag := (next_tag + 1) % ENTRIES;
  credits := credits - 1;
end;

ruleset t: tag_t do
  rule "controller sends return"
    owner[t] = ISSUED & ready_seen
  ==>
  begin
    arrive(t, t % 2, lap[t], true, ready_seen);
  end;
end;

rule "credit reaches controller"
  returning > 0
==>
var t: tag_t;
begin
  t := (next_tag + credits) % ENTRIES;
  assert owner[t] = RETURNING "credit returned for an entry still in use";
  owner[t] := CREDIT;
  credits := credits + 1;
  returning := returning - 1;
end;

rule "ready reaches controller"
  ready_seen != ready
==>
begin
  ready_seen := ready;
end;

-- Protocol errors, at most FAULTS per run

ruleset t: tag_t; data: lap_t do
  rule "duplicate of a held tag"
    faults_left > 0 & !quiet & ready_seen & (owner[t] = DECODING | owner[t] = VALID)
  ==>
  begin
    faults_left := faults_left - 1;
    arrive(t, t % 2, data, false, ready_seen);
  end;

  rule "duplicate after release"
    LATE_DUPLICATES & faults_left > 0 & !quiet & ready_seen & owner[t] = RETURNING
  ==>
  begin
    faults_left := faults_left - 1;
    arrive(t, t % 2, data, false, ready_seen);
  end;

  rule "tag on the wrong pseudo-channel"
    faults_left > 0 & !quiet & ready_seen
  ==>
  begin
    faults_left := faults_left - 1;
    arrive(t, 1 - t % 2, data, false, ready_seen);
  end;

  rule "tag out of range"
    faults_left > 0 & !quiet & ready_seen
  ==>
  begin
    faults_left := faults_left - 1;
    arrive(t + ENTRIES, t % 2, data, false, ready_seen);
  end;

  rule "send while ready low"
    faults_left > 0 & !quiet & !ready_seen
  ==>
  begin
    faults_left := faults_left - 1;
    arrive(t, t % 2, data, false, ready_seen);
  end;
end;

-- Partition

ruleset p: pc_t do
  rule "decoder writes bank"
    decoder[p].count > 0
  ==>
  var s: slot_t;
  var n: 0..DECODER_DEPTH;
  begin
    s := decoder[p].slot[0];
    n := decoder[p].count;
    for i: 0..DECODER_DEPTH-2 do
      if i + 1 < n then
        decoder[p].slot[i] := decoder[p].slot[i + 1];
      end;
    end;
    undefine decoder[p].slot[n - 1];
    decoder[p].count := n - 1;

    assert bist != TEST "bank written while it belongs to BIST";
    if s.legal then
      assert owner[s.tag] = DECODING "write finds its entry in the wrong state";
      owner[s.tag] := VALID;
    else
      assert owner[s.tag] = DECODING | owner[s.tag] = VALID "duplicate written to an entry the partition no longer holds";
    end;

    bank[s.tag % 2][s.tag / 2] := s.lap;
    valid[s.tag] := true;
  end;
end;

rule "release at head"
  valid[head] & fifo_used < FIFO_PLACES
==>
var n: 1..2;
var t: tag_t;
begin
  assert bist != TEST "release while the banks belong to BIST";
  if valid[(head + 1) % ENTRIES] then
    n := 2;
  else
    n := 1;
  end;

  for i: 0..1 do
    if i < n then
      t := (head + i) % ENTRIES;
      assert owner[t] = VALID "released entry is not a valid one";
      assert (next_tag + ENTRIES - outstanding()) % ENTRIES = t "release out of issue order";
      assert bank[t % 2][t / 2] = lap[t] "released data is not from this lap";
      valid[t] := false;
      reserved[t] := false;
      undefine bank[t % 2][t / 2];
      owner[t] := RETURNING;
    end;
  end;

  head := (head + n) % ENTRIES;
  fifo_used := fifo_used + 1;
  if ONE_CREDIT_PER_RELEASE then
    returning := returning + 1;
  else
    returning := returning + n;
  end;
end;

rule "fabric takes a pair"
  fifo_used > 0
==>
begin
  fifo_used := fifo_used - 1;
end;

-- Memory BIST

rule "BIST start"
  bist = IDLE & !quiet
==>
begin
  ready := false;
  arrived_in_drain := false;
  if BIST_SKIPS_DRAIN then
    bist_decide();
  else
    bist := DRAIN;
  end;
end;

-- The window is a fixed count in hardware. It ends only after the controller has
-- seen ready low and every granule it sent before that has been written.
rule "BIST drain window ends"
  bist = DRAIN & !ready_seen & decoders_empty()
==>
begin
  bist_decide();
end;

rule "BIST ends"
  bist = TEST
==>
begin
  for t: tag_t do
    valid[t] := false;
    reserved[t] := false;
  end;
  for p: pc_t do
    for r: row_t do
      undefine bank[p][r];
    end;
  end;
  if BIST_RESETS_HEAD then
    head := 0;
  end;
  ready := true;
  bist := IDLE;
end;

-- Environment

rule "core reset"
  !quiet
==>
begin
  reset_all();
end;

rule "no more resets, BIST starts or faults"
  !quiet
==>
begin
  quiet := true;
end;

-- Ownership and credits

invariant "credits are conserved"
  credits + outstanding() + returning = ENTRIES
  & count_owner(CREDIT) = credits
  & count_owner(RETURNING) = returning;

invariant "controller credits are the tags after its next tag"
  forall i: 0..ENTRIES-1 do
    i < credits -> owner[(next_tag + i) % ENTRIES] = CREDIT
  end;

invariant "scoreboard matches ownership"
  forall t: tag_t do
    reserved[t] = (owner[t] = DECODING | owner[t] = VALID)
    & valid[t] = (owner[t] = VALID)
  end;

-- Order

invariant "head is the oldest outstanding tag"
  (head + outstanding()) % ENTRIES = next_tag;

-- BIST

invariant "ready low while the banks belong to BIST"
  bist = TEST -> !ready & !ready_seen;

invariant "scoreboard and pipeline empty during BIST"
  bist = TEST -> scoreboard_empty() & decoders_empty();

-- Protocol errors

invariant "no protocol error without a fault"
  protocol_error -> faults_left < FAULTS;

-- Deadlock

liveness "every issued tag is released and traffic resumes"
  !quiet | (credits = ENTRIES & fifo_used = 0 & bist = IDLE & ready_seen);
