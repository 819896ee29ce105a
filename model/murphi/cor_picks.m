-- SIZES

const
  CLUSTERS: 2;
  BANKS: 2;
  ROWS: 2;
  ENGINES: 2;
  ENTRIES: 8;                -- CLUSTERS * BANKS * ROWS
  MAX_DWELL: 2;
  EPOCHS: 3;                 -- epoch numbers modulo 3
  POSTS: 5;
  SLOTS: 2;

  -- Room tokens pass from lower to higher clusters within one strobe.
  TOKEN_CHAIN: true;
  -- No request is placed from the latch to the last pick strobe.
  HOLD_POSTS: true;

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
  age_t: 0..1;
  cycle_t: 0..ENGINES;       -- 0 is the latch, k the strobe of engine k - 1

  stage_t: enum { FREE, WAITING, RESIDENT };
  phase_t: enum { NEW, SERVED, DUE, MISSED };

  entry_t: record
    stage: stage_t;
    dwell: dwell_t;
    passes: passes_t;
    phase: phase_t;
    last: epoch_t;
    picked: age_t;           -- 0 this latch, 1 in flight
    final: boolean;
    returned: boolean;
    lapped: boolean;
  end;

var
  window: boolean;           -- between the latch and the last strobe
  cycle: cycle_t;
  epoch_valid: boolean;
  epoch: epoch_t;
  moved: boolean;
  pointer: id_t;
  posts: posts_t;
  reserved: slots_t;
  held: slots_t;
  tokens: slots_t;
  table: array [id_t] of entry_t;
  marks: array [cluster_t] of array [bank_t] of boolean;
  expected: array [cluster_t] of array [engine_t] of id_t;   -- order at the latch
  placed_in_window: boolean;

-- ID FIELDS AND ORDER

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
       & isundefined(table[id].picked)
       & table[id].phase != SERVED;
end;

function awaited(): 0..ENTRIES;
var count: 0..ENTRIES;
begin
  count := 0;
  for id: id_t do
    if table[id].stage = RESIDENT & table[id].final & !table[id].returned then
      count := count + 1;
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

-- REFERENCE ORDER AT THE LATCH

procedure reference();
var left: slots_t;
var best: id_t;
var found: boolean;
var taken: array [id_t] of boolean;
var used: array [cluster_t] of array [bank_t] of boolean;
begin
  left := tokens;
  for id: id_t do taken[id] := false; end;
  for c: cluster_t do for b: bank_t do used[c][b] := false; end; end;
  undefine expected;
  for e: engine_t do
    for c: cluster_t do
      found := false;
      for id: id_t do
        if cluster_of(id) = c & eligible(id) & !taken[id] & !used[c][bank_of(id)]
           & (!ends(id) | left > 0) then
          if !found | older(id, best) then
            best := id;
            found := true;
          end;
        end;
      end;
      if found then
        expected[c][e] := best;
        taken[best] := true;
        used[c][bank_of(best)] := true;
        if ends(best) then left := left - 1; end;
      end;
    end;
  end;
end;

-- LATCH

ruleset move: boolean do
  -- Results of the last pass reach the collector in its first 128 cycles.
  rule "latch"
    !window & !(move & moved)
    & forall id: id_t do
        !(table[id].stage = RESIDENT & !isundefined(table[id].picked) & table[id].picked = 1
          & table[id].final & !table[id].returned)
      end
  ==>
  begin
    for id: id_t do
      if table[id].stage != FREE & !isundefined(table[id].picked) then
        if table[id].picked = 0 then
          table[id].picked := 1;
        elsif table[id].final then
          assert table[id].returned "entry leaves the table before its result is in the collector";
          clear_entry(id);
        else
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

    for c: cluster_t do for b: bank_t do marks[c][b] := false; end; end;
    tokens := SLOTS - held - reserved;
    placed_in_window := false;
    if epoch_valid then
      reference();
      window := true;
      cycle := 1;
    else
      undefine expected;
    end;
  end;
end;

-- PICK STROBES
-- Every cluster picks in the same cycle. Bank marks of earlier strobes of the
-- same cluster are seen, as is the one-cycle pick-and-mark step.

rule "strobe"
  window
==>
var e: engine_t;
var best: id_t;
var found: boolean;
var start: slots_t;
var spent: slots_t;
var pick: array [cluster_t] of id_t;
begin
  e := cycle - 1;
  start := tokens;
  spent := 0;
  undefine pick;
  for c: cluster_t do
    found := false;
    for id: id_t do
      if cluster_of(id) = c & eligible(id) & !marks[c][bank_of(id)]
         & (!ends(id) | (TOKEN_CHAIN & start - spent > 0) | (!TOKEN_CHAIN & start > 0)) then
        if !found | older(id, best) then
          best := id;
          found := true;
        end;
      end;
    end;
    if found then
      pick[c] := best;
      if ends(best) then
        spent := spent + 1;
      end;
    end;
  end;

  for c: cluster_t do
    if isundefined(pick[c]) then
      assert isundefined(expected[c][e]) "engine sits out while an older request is eligible";
    else
      best := pick[c];
      if ends(best) then
        assert held + reserved < SLOTS "room reserved twice";
      end;
      assert !isundefined(expected[c][e]) & expected[c][e] = best "pick differs from the order at the latch";
      marks[c][bank_of(best)] := true;
      assert table[best].phase != SERVED "second pass in one epoch";
      table[best].picked := 0;
      if ends(best) then
        reserved := reserved + 1;
        table[best].final := true;
        table[best].returned := false;
      end;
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
  if spent > start then
    tokens := 0;
  else
    tokens := start - spent;
  end;

  if cycle = ENGINES then
    window := false;
    undefine cycle;
    undefine tokens;
    undefine marks;
    undefine expected;
  else
    cycle := cycle + 1;
  end;
end;

-- BETWEEN LATCHES: POSTS, FIRST CONTEXTS, RESULTS, DRAINS

procedure place(dwell: dwell_t);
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

ruleset dwell: dwell_t do
  rule "post"
    posts > 0 & exists id: id_t do table[id].stage = FREE end
    & (!window | (!HOLD_POSTS & !placed_in_window))
  ==>
  begin
    if window then
      placed_in_window := true;
    end;
    place(dwell);
  end;
end;

ruleset id: id_t do
  rule "first-context write"
    !window & table[id].stage = WAITING
  ==>
  begin
    table[id].stage := RESIDENT;
  end;

  rule "result reaches the collector"
    !window & table[id].stage = RESIDENT & !isundefined(table[id].picked)
    & table[id].picked = 1 & table[id].final & !table[id].returned
  ==>
  begin
    table[id].returned := true;
    reserved := reserved - 1;
    held := held + 1;
  end;
end;

rule "result leaves"
  !window & held > 0
==>
begin
  held := held - 1;
end;

startstate
begin
  window := false;
  undefine cycle;
  epoch_valid := false;
  epoch := 0;
  moved := false;
  pointer := 0;
  posts := POSTS;
  reserved := 0;
  held := 0;
  undefine tokens;
  for id: id_t do clear_entry(id); end;
  undefine marks;
  undefine expected;
  placed_in_window := false;
end;

-- PROPERTIES

invariant "results fit the collector"
  held + reserved <= SLOTS;

invariant "a due request is served or marked missed"
  forall id: id_t do
    (table[id].stage = RESIDENT & !table[id].final & table[id].phase != MISSED & table[id].passes > 0)
      -> (table[id].last = epoch | (table[id].last + 1) % EPOCHS = epoch)
  end;

invariant "every reservation belongs to an ending request"
  reserved = awaited();

liveness "every request ends"
  posts = 0 & forall id: id_t do table[id].stage = FREE end;
