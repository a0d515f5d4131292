-- Release pipeline of one partition, one rule firing per clock
--
-- The write stage (cycle 8), scoreboard and head (cycle 9), read stage (cycle 10),
-- output FIFO, the partition's out_ready flop, the top's egress slice and both
-- credit registers are stepped together on every edge. Granule arrivals at the
-- write stage and the fabric's ready are the only free inputs. The controller
-- issues a tag as soon as its credit arrives, and the returned granule may reach
-- the write stage from the next cycle on.

const
  ENTRIES: 4;
  FIFO_PLACES: 3;
  SKID_PLACES: 2;

  -- cycles of fabric ready high after which the egress must keep up
  STEADY_CYCLES: 3;

  -- broken variants, each kept to show that a check can fail
  COUNT_READ_STAGE: true;
  POP_REGISTERED: true;
  READY_COUNTS_FLIGHT: true;
  WRITE_REGISTERED_TWICE: false;
  NO_LANE_SWAP: false;
  FABRIC_STALLS_FOREVER: false;

type
  tag_t: 0..ENTRIES-1;
  bank_t: 0..1;
  row_t: 0..ENTRIES/2-1;
  lap_t: 0..1;
  lanes_t: 0..2;
  owner_t: enum { ISSUED, WRITING, VALID, RETURNING };
  arrival_t: array[bank_t] of 0..ENTRIES/2;

  write_t: record
    valid: boolean;
    row: row_t;
    data: lap_t;
  end;

  pair_t: record
    count: lanes_t;
    tag: array[0..1] of tag_t;
  end;

var
  -- partition
  write_stage: array[bank_t] of write_t;
  late_write: array[bank_t] of write_t;
  memory: array[bank_t] of array[row_t] of lap_t;
  valid: array[tag_t] of boolean;
  head: tag_t;
  read_stage: pair_t;
  fifo: array[0..FIFO_PLACES-1] of pair_t;
  fifo_count: 0..FIFO_PLACES;
  release_part: lanes_t;
  pop_ready: boolean;

  -- top, where ready_seen is the slice's own copy of pop_ready
  main: pair_t;
  skid: array[0..SKID_PLACES-1] of pair_t;
  skid_count: 0..SKID_PLACES;
  out_ready: boolean;
  ready_seen: boolean;
  release_top: lanes_t;

  -- controller
  next_tag: tag_t;
  lap: array[tag_t] of lap_t;

  -- checker
  owner: array[tag_t] of owner_t;
  expected: tag_t;
  ready_streak: 0..STEADY_CYCLES;
  fresh: array[tag_t] of boolean;

procedure clear_pair(var p: pair_t);
begin
  p.count := 0;
  undefine p.tag;
end;

procedure clear_write(var w: write_t);
begin
  w.valid := false;
  undefine w.row;
  undefine w.data;
end;

function pairs_below(): 0..FIFO_PLACES + 1;
begin
  if COUNT_READ_STAGE & read_stage.count > 0 then
    return fifo_count + 1;
  else
    return fifo_count;
  end;
end;

-- One clock edge. Every right-hand side below reads the state before the edge.
procedure clock(fabric_ready: boolean; arrival: arrival_t);
var take: boolean;
var pop: boolean;
var lanes: lanes_t;
var t: tag_t;
var b: bank_t;
var data: lap_t;
var swap: boolean;
var new_pair: pair_t;
var new_fifo: array[0..FIFO_PLACES-1] of pair_t;
var new_count: 0..FIFO_PLACES + 1;
var accept: boolean;
var main_free: boolean;
var new_main: pair_t;
var new_skid: array[0..SKID_PLACES-1] of pair_t;
var new_skid_count: 0..SKID_PLACES + 1;
var held: 0..SKID_PLACES + 2;
var bank_write: array[bank_t] of write_t;
var credits: lanes_t;
begin
  -- egress pins, same-cycle handshake, tag order at the fabric
  take := fabric_ready & !FABRIC_STALLS_FOREVER & main.count > 0;
  if take then
    for i: 0..1 do
      if i < main.count then
        assert main.tag[i] = expected "granule lost or out of order at the fabric";
        expected := (expected + 1) % ENTRIES;
      end;
    end;
  end;

  -- partition to slice, ready latency one
  if POP_REGISTERED then
    pop := pop_ready & fifo_count > 0;
  else
    pop := out_ready & fifo_count > 0;
  end;
  accept := ready_seen & fifo_count > 0;
  assert pop = accept "pair lost or taken twice between the partition and the slice";

  -- steady state with the fabric always ready
  if ready_streak = STEADY_CYCLES then
    assert fifo_count = 0 | pop "output FIFO holds a pair that is not popped";
    assert !valid[head] | pairs_below() < FIFO_PLACES "release stalled by a full FIFO";
    assert out_ready "slice ready low with the fabric ready";
  end;

  -- release check and head (cycle 9), no bypass from this cycle's pop
  lanes := 0;
  if valid[head] & pairs_below() < FIFO_PLACES then
    if valid[(head + 1) % ENTRIES] then
      lanes := 2;
    else
      lanes := 1;
    end;
  end;

  -- bank writes sampled at this edge
  for k: bank_t do
    if WRITE_REGISTERED_TWICE then
      bank_write[k] := late_write[k];
    else
      bank_write[k] := write_stage[k];
    end;
  end;

  -- read addresses sampled at this edge, macro returns the old word on a collision
  clear_pair(new_pair);
  new_pair.count := lanes;
  swap := head % 2 = 1 & !NO_LANE_SWAP;
  for i: 0..1 do
    if i < lanes then
      t := (head + i) % ENTRIES;
      assert owner[t] = VALID "released entry is not valid";
      b := t % 2;
      data := memory[b][t / 2];
      assert data = lap[t] "read returns data from another lap";
      assert !(bank_write[b].valid & bank_write[b].row = t / 2) "read sampled on the same edge as its write";
      valid[t] := false;
      owner[t] := RETURNING;
    end;
  end;
  for i: 0..1 do
    if i < lanes then
      -- lane i carries the word read from this bank
      if swap then
        b := 1 - i;
      else
        b := i;
      end;
      if head % 2 = b then
        new_pair.tag[i] := head;
      else
        new_pair.tag[i] := (head + 1) % ENTRIES;
      end;
    end;
  end;
  head := (head + lanes) % ENTRIES;

  -- bank write and valid (cycle 8)
  for k: tag_t do
    fresh[k] := false;
  end;
  for k: bank_t do
    if bank_write[k].valid then
      memory[k][bank_write[k].row] := bank_write[k].data;
    end;
    if write_stage[k].valid then
      t := write_stage[k].row * 2 + k;
      assert owner[t] = WRITING "write to an entry not owned by the write stage";
      valid[t] := true;
      fresh[t] := true;
      owner[t] := VALID;
    end;
  end;
  for k: bank_t do
    late_write[k] := write_stage[k];
    if !WRITE_REGISTERED_TWICE then
      clear_write(late_write[k]);
    end;
  end;

  -- output FIFO: pop by the registered out_ready, push from the read stage
  new_count := 0;
  for i: 0..FIFO_PLACES-1 do
    clear_pair(new_fifo[i]);
  end;
  for i: 0..FIFO_PLACES-1 do
    if i < fifo_count & !(pop & i = 0) then
      new_fifo[new_count] := fifo[i];
      new_count := new_count + 1;
    end;
  end;
  if read_stage.count > 0 then
    assert new_count < FIFO_PLACES "output FIFO overflow";
    new_fifo[new_count] := read_stage;
    new_count := new_count + 1;
  end;

  -- egress slice: the main entry drives the pins, the skid entries keep order
  main_free := main.count = 0 | take;
  new_main := main;
  new_skid_count := 0;
  for i: 0..SKID_PLACES-1 do
    clear_pair(new_skid[i]);
  end;
  for i: 0..SKID_PLACES-1 do
    if i < skid_count & !(main_free & i = 0) then
      new_skid[new_skid_count] := skid[i];
      new_skid_count := new_skid_count + 1;
    end;
  end;
  if main_free then
    if skid_count > 0 then
      new_main := skid[0];
    elsif accept then
      new_main := fifo[0];
    else
      clear_pair(new_main);
    end;
  end;
  if accept & !(main_free & skid_count = 0) then
    assert new_skid_count < SKID_PLACES "egress slice overflow";
    new_skid[new_skid_count] := fifo[0];
    new_skid_count := new_skid_count + 1;
  end;

  -- A pair can still arrive in each of the next two cycles, one for the ready
  -- now and one for the ready being set, so the places held after this edge
  -- plus the ready now must leave one place free.
  held := new_skid_count;
  if new_main.count > 0 then
    held := held + 1;
  end;
  if READY_COUNTS_FLIGHT & out_ready then
    held := held + 1;
  end;
  pop_ready := out_ready;
  ready_seen := out_ready;
  out_ready := held <= SKID_PLACES;

  fifo := new_fifo;
  fifo_count := new_count;
  read_stage := new_pair;
  main := new_main;
  skid := new_skid;
  skid_count := new_skid_count;

  -- credits: partition register, top register, then the controller reissues at once
  credits := release_top;
  release_top := release_part;
  release_part := lanes;
  for i: 0..1 do
    if i < credits then
      assert owner[next_tag] = RETURNING "credit returned for an entry still in use";
      owner[next_tag] := ISSUED;
      lap[next_tag] := 1 - lap[next_tag];
      next_tag := (next_tag + 1) % ENTRIES;
    end;
  end;

  -- returns reach the write stage, at most one per bank
  for k: bank_t do
    clear_write(write_stage[k]);
    if arrival[k] > 0 then
      t := (arrival[k] - 1) * 2 + k;
      write_stage[k].valid := true;
      write_stage[k].row := arrival[k] - 1;
      write_stage[k].data := lap[t];
      owner[t] := WRITING;
    end;
  end;

  if fabric_ready & !FABRIC_STALLS_FOREVER then
    if ready_streak < STEADY_CYCLES then
      ready_streak := ready_streak + 1;
    end;
  else
    ready_streak := 0;
  end;
end;

startstate "after reset"
begin
  for k: bank_t do
    clear_write(write_stage[k]);
    clear_write(late_write[k]);
    for r: row_t do
      memory[k][r] := 0;
    end;
  end;
  for t: tag_t do
    valid[t] := false;
    lap[t] := 1;
    owner[t] := ISSUED;
    fresh[t] := false;
  end;
  head := 0;
  clear_pair(read_stage);
  for i: 0..FIFO_PLACES-1 do
    clear_pair(fifo[i]);
  end;
  fifo_count := 0;
  release_part := 0;
  pop_ready := false;
  clear_pair(main);
  for i: 0..SKID_PLACES-1 do
    clear_pair(skid[i]);
  end;
  skid_count := 0;
  out_ready := false;
  ready_seen := false;
  release_top := 0;
  next_tag := 0;
  expected := 0;
  ready_streak := 0;
end;

ruleset fabric_ready: boolean; arrival0: 0..ENTRIES/2; arrival1: 0..ENTRIES/2 do
  rule "clock"
    (arrival0 = 0 | owner[(arrival0 - 1) * 2] = ISSUED)
    & (arrival1 = 0 | owner[(arrival1 - 1) * 2 + 1] = ISSUED)
  ==>
  var arrival: arrival_t;
  begin
    arrival[0] := arrival0;
    arrival[1] := arrival1;
    clock(fabric_ready, arrival);
  end;
end;

cover "first read one edge after its write"
  fresh[head] & pairs_below() < FIFO_PLACES;

liveness "pipeline drains"
  fifo_count = 0 & main.count = 0 & skid_count = 0 & read_stage.count = 0
  & forall t: tag_t do !valid[t] end;
