-- SIZES

const
  CLUSTERS: 2;
  BANKS: 2;
  ROWS: 1;
  ENGINES: 2;
  ENTRIES: 4;                -- CLUSTERS * BANKS * ROWS
  MAX_DWELL: 2;
  EPOCHS: 3;                 -- epoch numbers modulo 3
  POSTS: 5;                  -- requests posted in one run
  SLOTS: 2;                  -- result slots in the collector

type
  id_t: 0..ENTRIES-1;
  cluster_t: 0..CLUSTERS-1;
  bank_t: 0..BANKS-1;
  engine_t: 0..ENGINES-1;
  dwell_t: 1..MAX_DWELL;
  passes_t: 0..MAX_DWELL;
  epoch_t: 0..EPOCHS-1;
  slots_t: 0..SLOTS;
  posts_t: 0..POSTS;
  age_t: 0..2;

  stage_t: enum { FREE, WAITING, RESIDENT };
  phase_t: enum { NEW, SERVED, DUE, MISSED };
  frame_t: enum { LATCH, GAP, EARLY, LATE };
  place_t: enum { NOWHERE, IN_BANK, IN_ENGINE };
  kind_t: enum { WRITE_BACK, RESULT };

  entry_t: record
    stage: stage_t;
    dwell: dwell_t;
    passes: passes_t;
    phase: phase_t;
    last: epoch_t;           -- epoch of the last pass
    picked: age_t;           -- latches since the last pick
    final: boolean;
    returned: boolean;       -- result is in the collector
    lapped: boolean;
  end;

  slot_t: record
    place: place_t;
    passes: passes_t;        -- passes recorded in the bank copy
  end;

  hold_t: record             -- one context register of an engine
    slot: id_t;
    passes: passes_t;
    missed: boolean;
    kind: kind_t;
  end;

  engine_state_t: record
    next: hold_t;            -- loaded in the gap
    active: hold_t;          -- running the pass
    done: hold_t;            -- passed, to be written back or returned
  end;

  issue_t: record
    slot: id_t;
    missed: boolean;
  end;

var
  frame: frame_t;
  epoch_valid: boolean;
  epoch: epoch_t;
  moved: boolean;            -- the latched epoch moved at the last latch
  pointer: id_t;
  posts: posts_t;
  reserved: slots_t;
  held: slots_t;
  table: array [id_t] of entry_t;
  bank: array [id_t] of slot_t;
  engines: array [cluster_t] of array [engine_t] of engine_state_t;
  issues: array [cluster_t] of array [engine_t] of issue_t;

-- ID FIELDS

function cluster_of(id: id_t): cluster_t;
begin
  return id % CLUSTERS;
end;

function bank_of(id: id_t): bank_t;
begin
  return (id / CLUSTERS) % BANKS;
end;

-- A request that has had a pass ranks before a new one, because a full
-- table can lap every entry within one pass.
function older(a: id_t; b: id_t): boolean;
begin
  if (table[a].phase != NEW) != (table[b].phase != NEW) then
    return table[a].phase != NEW;
  end;
  if table[a].lapped != table[b].lapped then
    return table[a].lapped;
  end;
  return (a + ENTRIES - pointer) % ENTRIES < (b + ENTRIES - pointer) % ENTRIES;
end;

function ends(id: id_t): boolean;
begin
  return table[id].phase = MISSED | table[id].passes + 1 = table[id].dwell;
end;

function eligible(id: id_t): boolean;
begin
  return table[id].stage = RESIDENT & !table[id].final
       & (isundefined(table[id].picked) | table[id].picked != 1)
       & table[id].phase != SERVED;
end;

function holders(id: id_t): 0..3 * CLUSTERS * ENGINES;
var count: 0..3 * CLUSTERS * ENGINES;
begin
  count := 0;
  for c: cluster_t do
    for e: engine_t do
      if !isundefined(engines[c][e].next.slot) & engines[c][e].next.slot = id then count := count + 1; end;
      if !isundefined(engines[c][e].active.slot) & engines[c][e].active.slot = id then count := count + 1; end;
      if !isundefined(engines[c][e].done.slot) & engines[c][e].done.slot = id then count := count + 1; end;
    end;
  end;
  return count;
end;

procedure clear_entry(id: id_t);
begin
  table[id].stage := FREE;
  undefine table[id].dwell;
  undefine table[id].passes;
  undefine table[id].phase;
  undefine table[id].last;
  undefine table[id].picked;
  undefine table[id].final;
  undefine table[id].returned;
  undefine table[id].lapped;
end;

-- LATCH AND PICKS

procedure latch(move: boolean);
var tokens: slots_t;
var best: id_t;
var found: boolean;
var marks: array [cluster_t] of array [bank_t] of boolean;
begin
  for id: id_t do
    if table[id].stage != FREE & !isundefined(table[id].picked) then
      if table[id].picked < 2 then
        table[id].picked := table[id].picked + 1;
      else
        undefine table[id].picked;
      end;
    end;
    if table[id].stage != FREE & !isundefined(table[id].picked) then
      if table[id].picked = 2 & table[id].final then
        assert table[id].returned "entry leaves the table before its result is in the collector";
        clear_entry(id);
      elsif table[id].picked = 2 then
        undefine table[id].picked;
      end;
    end;
  end;

  if move then
    if !epoch_valid then
      epoch_valid := true;
    else
      epoch := (epoch + 1) % EPOCHS;
      for id: id_t do
        if table[id].stage = RESIDENT & !table[id].final then
          if table[id].phase = SERVED then
            table[id].phase := DUE;
          elsif table[id].phase = DUE then
            table[id].phase := MISSED;
          end;
        end;
      end;
    end;
  end;
  moved := move;

  if !epoch_valid then
    return;
  end;

  -- Room tokens are spent in strobe order, lower cluster first.
  tokens := SLOTS - held - reserved;
  for c: cluster_t do
    for b: bank_t do
      marks[c][b] := false;
    end;
  end;
  for e: engine_t do
    for c: cluster_t do
      found := false;
      for id: id_t do
        if cluster_of(id) = c & eligible(id) & !marks[c][bank_of(id)]
           & (isundefined(table[id].picked) | table[id].picked != 0)
           & (!ends(id) | tokens > 0) then
          if !found | older(id, best) then
            best := id;
            found := true;
          end;
        end;
      end;
      if found then
        marks[c][bank_of(best)] := true;
        issues[c][e].slot := best;
        issues[c][e].missed := table[best].phase = MISSED;
        if ends(best) then
          tokens := tokens - 1;
          reserved := reserved + 1;
          table[best].final := true;
          table[best].returned := false;
        end;
        table[best].picked := 0;
        if table[best].phase != MISSED then
          if table[best].phase = DUE then
            assert (table[best].last + 1) % EPOCHS = epoch "pass not on the epoch after the last";
          end;
          table[best].passes := table[best].passes + 1;
          table[best].phase := SERVED;
          table[best].last := epoch;
        end;
      end;
    end;
  end;
end;

ruleset move: boolean do
  rule "latch"
    frame = LATCH & !(move & moved)
  ==>
  begin
    latch(move);
    frame := GAP;
  end;
end;

-- GAP: ISSUES AND CONTEXT LOADS

ruleset c: cluster_t; e: engine_t do
  rule "issue and load"
    frame = GAP & !isundefined(issues[c][e].slot)
  ==>
  var id: id_t;
  begin
    id := issues[c][e].slot;
    assert bank[id].place = IN_BANK "load of a context that is not in its bank";
    assert isundefined(engines[c][e].next.slot) "engine already holds a next context";
    if issues[c][e].missed then
      assert bank[id].passes = table[id].passes "missed issue loads a stale context";
    else
      assert bank[id].passes + 1 = table[id].passes "load of a stale context";
    end;
    engines[c][e].next.slot := id;
    engines[c][e].next.passes := bank[id].passes;
    engines[c][e].next.missed := issues[c][e].missed;
    bank[id].place := IN_ENGINE;
    undefine bank[id].passes;
    undefine issues[c][e];
  end;
end;

rule "pass start"
  frame = GAP
  & forall c: cluster_t do forall e: engine_t do isundefined(issues[c][e].slot) end end
==>
var id: id_t;
begin
  for c: cluster_t do
    for e: engine_t do
      assert isundefined(engines[c][e].done.slot) "engine starts a pass with a context not handed back";
      if !isundefined(engines[c][e].active.slot) then
        engines[c][e].done := engines[c][e].active;
        id := engines[c][e].done.slot;
        if engines[c][e].done.missed | engines[c][e].done.passes + 1 = table[id].dwell then
          engines[c][e].done.kind := RESULT;
          assert table[id].final "engine ends a request that the scheduler keeps";
        else
          engines[c][e].done.kind := WRITE_BACK;
          assert !table[id].final "scheduler ends a request that the engine writes back";
        end;
        if !engines[c][e].done.missed then
          engines[c][e].done.passes := engines[c][e].done.passes + 1;
        end;
      end;
      engines[c][e].active := engines[c][e].next;
      undefine engines[c][e].next;
    end;
  end;
  frame := EARLY;
end;

-- EARLY IN THE PASS: WRITE-BACKS AND RESULTS

ruleset c: cluster_t; e: engine_t do
  rule "write-back"
    frame = EARLY & !isundefined(engines[c][e].done.slot) & engines[c][e].done.kind = WRITE_BACK
  ==>
  var id: id_t;
  begin
    id := engines[c][e].done.slot;
    assert bank[id].place = IN_ENGINE "write-back to a slot that no engine holds";
    bank[id].place := IN_BANK;
    bank[id].passes := engines[c][e].done.passes;
    undefine engines[c][e].done;
  end;

  rule "result"
    frame = EARLY & !isundefined(engines[c][e].done.slot) & engines[c][e].done.kind = RESULT
  ==>
  var id: id_t;
  begin
    id := engines[c][e].done.slot;
    assert reserved > 0 "result without reserved room";
    assert table[id].stage = RESIDENT & table[id].final "result of a request that is not ending";
    reserved := reserved - 1;
    held := held + 1;
    table[id].returned := true;
    bank[id].place := NOWHERE;
    undefine engines[c][e].done;
  end;
end;

rule "early window ends"
  frame = EARLY
  & forall c: cluster_t do forall e: engine_t do isundefined(engines[c][e].done.slot) end end
==>
begin
  frame := LATE;
end;

-- LATE IN THE PASS: FIRST CONTEXTS

ruleset id: id_t do
  rule "first-context write"
    frame = LATE & table[id].stage = WAITING
  ==>
  begin
    assert bank[id].place = NOWHERE "first-context write over a live context";
    bank[id].place := IN_BANK;
    bank[id].passes := 0;
    table[id].stage := RESIDENT;
  end;
end;

rule "late window ends"
  frame = LATE
==>
begin
  frame := LATCH;
end;

-- POSTS AND THE RESULT STREAM
-- Both are taken late in the pass only. Allocation and room matter only at
-- the latch, so earlier posts and drains add interleavings and no outcomes.

ruleset dwell: dwell_t do
  rule "post"
    frame = LATE & posts > 0 & exists id: id_t do table[id].stage = FREE end
  ==>
  var id: id_t;
  begin
    id := pointer;
    while table[id].stage != FREE do
      table[id].lapped := true;
      id := (id + 1) % ENTRIES;
    end;
    table[id].stage := WAITING;
    table[id].dwell := dwell;
    table[id].passes := 0;
    table[id].phase := NEW;
    table[id].final := false;
    table[id].lapped := false;
    pointer := (id + 1) % ENTRIES;
    posts := posts - 1;
  end;
end;

rule "result leaves"
  frame = LATE & held > 0
==>
begin
  held := held - 1;
end;

startstate
begin
  frame := LATCH;
  epoch_valid := false;
  epoch := 0;
  moved := false;
  pointer := 0;
  posts := POSTS;
  reserved := 0;
  held := 0;
  for id: id_t do
    clear_entry(id);
    bank[id].place := NOWHERE;
    undefine bank[id].passes;
  end;
  undefine engines;
  undefine issues;
end;

-- PROPERTIES

invariant "a context is in its bank or in exactly one engine"
  forall id: id_t do
    (bank[id].place = IN_ENGINE -> holders(id) = 1)
    & (bank[id].place != IN_ENGINE -> holders(id) = 0)
  end;

invariant "a free entry has no context"
  forall id: id_t do
    table[id].stage = FREE -> bank[id].place = NOWHERE
  end;

invariant "results fit the collector"
  held + reserved <= SLOTS;

invariant "passes never exceed the dwell"
  forall id: id_t do
    table[id].stage = RESIDENT -> table[id].passes <= table[id].dwell
  end;

liveness "every request ends"
  posts = 0 & forall id: id_t do table[id].stage = FREE end;
