-- CONSTANTS

const
  BUCKETS: 2;                 -- per way
  SLOTS: 2;                   -- per bucket
  STASH_DEPTH: 1;
  KEYS: 7;
  KICK_LIMIT: 5;              -- path entries
  LOOKUPS: 1;

  -- Variants that reproduce the counterexamples. All false is the engine as specified.
  WALK_REVISIT: false;        -- victim is always the preferred slot, even one on the path
  MOVE_FROM_PATH: false;      -- moves copy the entries seen by the walk instead of re-reading them
  HELD_PROBE_KEPT: false;     -- a command held behind a drain keeps the probe of its own slot

-- TYPES

type
  Way: 0..1;
  Bucket: 0..BUCKETS-1;
  Slot: 0..SLOTS-1;
  Place: 0..2*BUCKETS*SLOTS-1;
  StashIndex: 0..STASH_DEPTH-1;
  Key: scalarset(KEYS);
  Action: scalarset(2);
  PathIndex: 0..KICK_LIMIT-1;
  PathLength: 0..KICK_LIMIT;
  LookupId: 0..LOOKUPS-1;
  Count: 0..2*BUCKETS*SLOTS+STASH_DEPTH;

  Entry: record
    valid: boolean;
    key: Key;
    action: Action;
  end;

  Op: enum { OP_INSERT, OP_DELETE, OP_DRAIN };
  Status: enum { ST_INSERTED, ST_UPDATED, ST_STASHED, ST_FULL, ST_DELETED, ST_NOT_FOUND };
  Found: enum { IN_NONE, IN_TABLE, IN_STASH };

  Probe: record
    found: Found;
    place: Place;
    index: StashIndex;
    free: boolean;
    free_place: Place;
  end;

  Command: record
    valid: boolean;
    op: Op;
    key: Key;
    action: Action;
    probe: Probe;
  end;

  EnginePhase: enum { ENG_IDLE, ENG_DECIDE, ENG_MOVE, ENG_PLACE, ENG_CLEAR };

  Engine: record
    phase: EnginePhase;
    op: Op;
    key: Key;
    action: Action;
    probe: Probe;                        -- only a held command's own probe
    path: array[PathIndex] of Place;
    seen: array[PathIndex] of Entry;     -- only with MOVE_FROM_PATH
    length: PathLength;
    free: boolean;                       -- walk ended on a free slot
    final: Place;
    target: Place;                       -- where the key itself goes
    stash_index: StashIndex;
    move: PathIndex;
    held: Command;
    wrote: boolean;                      -- ghost, this command has written
  end;

  LookupPhase: enum { LK_IDLE, LK_WINDOW, LK_QUEUED };

  Lookup: record
    phase: LookupPhase;
    key: Key;
    hit: boolean;
    stale: boolean;
    reprobe: boolean;
  end;

  Top: record
    in_flight: boolean;
    op: Op;
    was_present: boolean;
  end;

-- STATE

var
  table: array[Place] of Entry;
  stash: array[StashIndex] of Entry;
  blocked: array[StashIndex] of boolean; -- drain of the entry failed
  engine: Engine;
  lookup: array[LookupId] of Lookup;
  top: Top;
  alternate: array[Key] of Bucket;       -- way-1 bucket, fixed at the start
  present: array[Key] of boolean;        -- ghost, the table as software sees it
  expected: array[Key] of Action;

-- HASHES AND PLACES

-- Every key has way-0 bucket 0. One key has way-1 bucket 1 and the others way-1 bucket 0, so a
-- new key's buckets can hold four others. This gives walks of one and three kickouts that end on
-- a free slot, and walks of four that meet their own path and end in the stash. FULL needs six
-- keys of the common kind.
function home(w: Way; k: Key): Bucket;
begin
  return w = 0 ? 0 : alternate[k];
end;

function place_of(w: Way; b: Bucket; s: Slot): Place;
begin
  return (w * BUCKETS + b) * SLOTS + s;
end;

function way_of(p: Place): Way;
begin
  return p / (BUCKETS * SLOTS);
end;

function bucket_of(p: Place): Bucket;
begin
  return (p / SLOTS) % BUCKETS;
end;

function holds(p: Place; k: Key): boolean;
begin
  return table[p].valid & table[p].key = k;
end;

function stash_holds(i: StashIndex; k: Key): boolean;
begin
  return stash[i].valid & stash[i].key = k;
end;

function has_free(w: Way; b: Bucket): boolean;
begin
  return exists s: Slot do !table[place_of(w, b, s)].valid endexists;
end;

function first_free(w: Way; b: Bucket): Place;
begin
  for s: Slot do
    if !table[place_of(w, b, s)].valid then
      return place_of(w, b, s);
    end;
  end;
  error "no free slot";
end;

function stash_has_free(): boolean;
begin
  return exists i: StashIndex do !stash[i].valid endexists;
end;

function stash_first_free(): StashIndex;
begin
  for i: StashIndex do
    if !stash[i].valid then
      return i;
    end;
  end;
  error "stash full";
end;

function copies(k: Key): Count;
var n: Count;
begin
  n := 0;
  for p: Place do
    if holds(p, k) then
      n := n + 1;
    end;
  end;
  for i: StashIndex do
    if stash_holds(i, k) then
      n := n + 1;
    end;
  end;
  return n;
end;

function visible(k: Key): boolean;
begin
  return (exists w: Way do exists s: Slot do holds(place_of(w, home(w, k), s), k) endexists endexists)
       | (exists i: StashIndex do stash_holds(i, k) endexists);
end;

function entry(k: Key; a: Action): Entry;
var e: Entry;
begin
  e.valid := true;
  e.key := k;
  e.action := a;
  return e;
end;

function empty_entry(): Entry;
var e: Entry;
begin
  undefine e;
  e.valid := false;
  return e;
end;

-- PROBE

-- Same priority as the slot compare: way 0 slot 0, way 0 slot 1, way 1 slot 0, way 1 slot 1, stash.
function probe(k: Key): Probe;
var result: Probe;
var p: Place;
begin
  undefine result;
  result.found := IN_NONE;
  result.free := false;
  for w: Way do
    for s: Slot do
      p := place_of(w, home(w, k), s);
      if result.found = IN_NONE & holds(p, k) then
        result.found := IN_TABLE;
        result.place := p;
      end;
      if !result.free & !table[p].valid then
        result.free := true;
        result.free_place := p;
      end;
    end;
  end;
  for i: StashIndex do
    if result.found = IN_NONE & stash_holds(i, k) then
      result.found := IN_STASH;
      result.index := i;
    end;
  end;
  return result;
end;

-- WRITES

procedure write_slot(p: Place; e: Entry);
begin
  table[p] := e;
  for l: LookupId do
    if lookup[l].phase = LK_WINDOW & home(way_of(p), lookup[l].key) = bucket_of(p) then
      lookup[l].stale := true;
    end;
  end;
  engine.wrote := true;
end;

procedure write_stash(i: StashIndex; e: Entry);
begin
  stash[i] := e;
  blocked[i] := false;
  for l: LookupId do
    if lookup[l].phase = LK_WINDOW then
      lookup[l].stale := true;
    end;
  end;
  engine.wrote := true;
end;

-- STATUS TO THE TOP

procedure deliver_status(s: Status);
begin
  if !top.in_flight then
    error "status with no command in flight";
  end;
  if top.op = OP_INSERT then
    if top.was_present then
      assert s = ST_UPDATED "INSERT of a present key is not UPDATED";
    else
      assert s = ST_INSERTED | s = ST_STASHED | s = ST_FULL "INSERT of a new key has a wrong status";
    end;
  else
    if top.was_present then
      assert s = ST_DELETED "DELETE of a present key is not DELETED";
    else
      assert s = ST_NOT_FOUND "DELETE of an absent key finds something";
    end;
  end;
  undefine top;
  top.in_flight := false;
end;

-- WALK

function on_path(p: Place): boolean;
begin
  return exists i: PathIndex do i < engine.length & engine.path[i] = p endexists;
end;

-- The walk only reads, and nothing else writes while it runs, so it is one step here.
procedure walk(k: Key);
var w: Way;
var b: Bucket;
var s: Slot;
var p: Place;
var n: PathLength;
var done: boolean;
begin
  engine.length := 0;
  engine.free := false;
  w := 0;
  b := home(0, k);
  n := 0;
  done := false;
  while !done do
    s := (n / 2) % 2;
    if on_path(place_of(w, b, s)) then
      cover true "walk meets its own path";
      if !WALK_REVISIT then
        s := 1 - s;
      end;
    end;
    p := place_of(w, b, s);
    if !WALK_REVISIT & on_path(p) then
      done := true;
    else
      assert table[p].valid "walk reaches an empty slot";
      engine.path[n] := p;
      if MOVE_FROM_PATH then
        engine.seen[n] := table[p];
      end;
      engine.length := n + 1;
      w := 1 - w;
      b := home(w, table[p].key);
      if has_free(w, b) then
        engine.free := true;
        engine.final := first_free(w, b);
        done := true;
      elsif n + 1 = KICK_LIMIT then
        done := true;
      else
        n := n + 1;
      end;
    end;
  end;
end;

-- ENGINE

-- Writes wait while a re-probe is queued or in flight, so the queue stays bounded and a
-- re-probe is never stale.
function may_write(): boolean;
begin
  return forall l: LookupId do
           lookup[l].phase != LK_QUEUED & !(lookup[l].phase = LK_WINDOW & lookup[l].reprobe)
         endforall;
end;

procedure go_idle();
var held: Command;
begin
  held := engine.held;
  undefine engine;
  engine.phase := ENG_IDLE;
  engine.length := 0;
  engine.free := false;
  engine.wrote := false;
  engine.held := held;
end;

procedure start_command(c: Command);
begin
  engine.phase := ENG_DECIDE;
  engine.op := c.op;
  engine.key := c.key;
  if c.op = OP_INSERT then
    engine.action := c.action;
  end;
  engine.probe := c.probe;
  engine.wrote := false;
end;

procedure finish(s: Status);
begin
  deliver_status(s);
  go_idle();
end;

procedure start_moves();
begin
  engine.target := engine.path[0];
  engine.move := engine.length - 1;
  engine.phase := ENG_MOVE;
end;

rule "engine decides"
  engine.phase = ENG_DECIDE & may_write()
==>
var pr: Probe;
begin
  if isundefined(engine.probe.found) then
    pr := probe(engine.key);
  else
    pr := engine.probe;
  end;
  undefine engine.probe;

  if engine.op = OP_DELETE then
    switch pr.found
    case IN_TABLE:
      assert holds(pr.place, engine.key) "DELETE clears another key";
      write_slot(pr.place, empty_entry());
      present[engine.key] := false;
      undefine expected[engine.key];
      for i: StashIndex do
        blocked[i] := false;
      end;
      finish(ST_DELETED);
    case IN_STASH:
      assert stash_holds(pr.index, engine.key) "DELETE clears another stash entry";
      write_stash(pr.index, empty_entry());
      cover true "DELETE clears a stash entry";
      present[engine.key] := false;
      undefine expected[engine.key];
      finish(ST_DELETED);
    else
      finish(ST_NOT_FOUND);
    endswitch;
    return;
  end;

  switch pr.found
  case IN_TABLE:
    assert holds(pr.place, engine.key) "update writes another key";
    write_slot(pr.place, entry(engine.key, engine.action));
    expected[engine.key] := engine.action;
    finish(ST_UPDATED);
  case IN_STASH:
    assert stash_holds(pr.index, engine.key) "update writes another stash entry";
    write_stash(pr.index, entry(engine.key, engine.action));
    cover true "INSERT updates a stashed key";
    expected[engine.key] := engine.action;
    finish(ST_UPDATED);
  else
    if pr.free then
      assert !table[pr.free_place].valid "fill overwrites an entry";
      write_slot(pr.free_place, entry(engine.key, engine.action));
      present[engine.key] := true;
      expected[engine.key] := engine.action;
      finish(ST_INSERTED);
    else
      walk(engine.key);
      if engine.free then
        start_moves();
      elsif stash_has_free() then
        engine.stash_index := stash_first_free();
        start_moves();
      else
        assert !engine.wrote "FULL after a write";
        cover true "INSERT fails with FULL";
        finish(ST_FULL);
      end;
    end;
  endswitch;
end;

-- A move re-reads its victim with the destination word and writes in the next engine cycle.
-- Nothing else writes in between, so the read and the write are one step here.
rule "engine moves one entry"
  engine.phase = ENG_MOVE & may_write()
==>
var k: PathIndex;
var e: Entry;
begin
  k := engine.move;
  if MOVE_FROM_PATH then
    e := engine.seen[k];
  else
    e := table[engine.path[k]];
  end;
  assert e.valid "move of an empty slot";
  if k = engine.length - 1 then
    if engine.free then
      write_slot(engine.final, e);
    else
      write_stash(engine.stash_index, e);
    end;
  else
    write_slot(engine.path[k + 1], e);
  end;
  if k = 0 then
    engine.phase := ENG_PLACE;
    undefine engine.move;
  else
    engine.move := k - 1;
  end;
end;

rule "engine places the key"
  engine.phase = ENG_PLACE & may_write()
==>
var status: Status;
begin
  write_slot(engine.target, entry(engine.key, engine.action));
  if engine.op = OP_DRAIN then
    engine.phase := ENG_CLEAR;
    undefine engine.path;
    undefine engine.seen;
    undefine engine.final;
    undefine engine.target;
    engine.length := 0;
    engine.free := false;
  else
    present[engine.key] := true;
    expected[engine.key] := engine.action;
    status := engine.free ? ST_INSERTED : ST_STASHED;
    finish(status);
  end;
end;

-- The stash copy is cleared one step after the table copy is written, so a lookup in flight
-- sees at least one of them.
rule "engine clears the drained stash entry"
  engine.phase = ENG_CLEAR & may_write()
==>
var c: Command;
begin
  assert stash_holds(engine.stash_index, engine.key) "drain clears another stash entry";
  write_stash(engine.stash_index, empty_entry());
  c := engine.held;
  undefine engine.held;
  engine.held.valid := false;
  go_idle();
  if c.valid then
    start_command(c);
  end;
end;

-- Read-only like the walk, so a command can still arrive before the first write.
ruleset i: StashIndex do
  rule "engine starts a drain"
    engine.phase = ENG_IDLE & stash[i].valid & !blocked[i]
    & forall j: StashIndex do j < i -> !(stash[j].valid & !blocked[j]) endforall
  ==>
  var pr: Probe;
  begin
    engine.op := OP_DRAIN;
    engine.key := stash[i].key;
    engine.action := stash[i].action;
    engine.stash_index := i;
    pr := probe(engine.key);
    assert pr.found = IN_STASH "stash entry also in the table";
    if pr.free then
      engine.target := pr.free_place;
      engine.phase := ENG_PLACE;
    else
      walk(engine.key);
      if engine.free then
        start_moves();
      else
        blocked[i] := true;
        go_idle();
      end;
    end;
  end;
end;

-- COMMANDS

-- The probe is the read in the command's own issue slot.
procedure deliver_command(op: Op; k: Key; a: Action);
var c: Command;
begin
  undefine c;
  c.valid := true;
  c.op := op;
  c.key := k;
  if op = OP_INSERT then
    c.action := a;
  end;
  top.in_flight := true;
  top.op := op;
  top.was_present := present[k];

  switch engine.phase
  case ENG_IDLE:
    start_command(c);
  else
    if engine.op = OP_DRAIN & !engine.held.valid then
      if HELD_PROBE_KEPT then
        c.probe := probe(k);
      end;
      engine.held := c;
    else
      error "command while the engine runs a command";
    end;
  endswitch;
end;

ruleset k: Key; a: Action do
  rule "top sends INSERT"
    !top.in_flight
  ==>
  begin
    deliver_command(OP_INSERT, k, a);
  end;
end;

ruleset k: Key do
  rule "top sends DELETE"
    !top.in_flight
  ==>
  var a: Action;
  begin
    undefine a;
    deliver_command(OP_DELETE, k, a);
  end;
end;

-- LOOKUPS

-- Both ways and the stash are sampled at one edge, so the read is one step and is checked
-- against the table as software sees it at that instant.
procedure read_buckets(l: LookupId);
var k: Key;
var p: Place;
var hit: boolean;
var action: Action;
begin
  k := lookup[l].key;
  hit := false;
  for w: Way do
    for s: Slot do
      p := place_of(w, home(w, k), s);
      if !hit & holds(p, k) then
        hit := true;
        action := table[p].action;
      end;
    end;
  end;
  for i: StashIndex do
    if !hit & stash_holds(i, k) then
      hit := true;
      action := stash[i].action;
    end;
  end;
  if present[k] then
    assert hit "present key missed";
    assert action = expected[k] "hit returns a wrong action";
  else
    assert !hit "absent key hit";
  end;
  lookup[l].hit := hit;
  lookup[l].stale := false;
  lookup[l].phase := LK_WINDOW;
end;

ruleset l: LookupId; k: Key do
  rule "lookup reads"
    lookup[l].phase = LK_IDLE
  ==>
  begin
    lookup[l].key := k;
    lookup[l].reprobe := false;
    read_buckets(l);
  end;
end;

ruleset l: LookupId do
  rule "lookup compares"
    lookup[l].phase = LK_WINDOW
  ==>
  begin
    if !lookup[l].hit & lookup[l].stale then
      assert !lookup[l].reprobe "re-probe is stale";
      lookup[l].phase := LK_QUEUED;
      undefine lookup[l].hit;
      undefine lookup[l].stale;
    else
      undefine lookup[l];
      lookup[l].phase := LK_IDLE;
    end;
  end;

  rule "re-probe reads"
    lookup[l].phase = LK_QUEUED
  ==>
  begin
    lookup[l].reprobe := true;
    read_buckets(l);
  end;
end;

-- START

ruleset odd: Key do
startstate "empty table"
begin
  for k: Key do
    alternate[k] := k = odd ? 1 : 0;
  end;
  for p: Place do
    table[p] := empty_entry();
  end;
  for i: StashIndex do
    stash[i] := empty_entry();
    blocked[i] := false;
  end;
  undefine engine;
  engine.held.valid := false;
  go_idle();
  for l: LookupId do
    undefine lookup[l];
    lookup[l].phase := LK_IDLE;
  end;
  undefine top;
  top.in_flight := false;
  for k: Key do
    present[k] := false;
    undefine expected[k];
  end;
end;
end;

-- PROPERTIES

invariant "every entry sits in one of its own buckets"
  forall p: Place do
    table[p].valid -> home(way_of(p), table[p].key) = bucket_of(p)
  endforall;

invariant "every present key is visible"
  forall k: Key do
    present[k] -> visible(k)
  endforall;

invariant "every copy is of a present key and carries its action"
  (forall p: Place do
     table[p].valid -> (present[table[p].key] & table[p].action = expected[table[p].key])
   endforall)
  & (forall i: StashIndex do
       stash[i].valid -> (present[stash[i].key] & stash[i].action = expected[stash[i].key])
     endforall);

invariant "one copy of each key between commands"
  engine.phase = ENG_IDLE -> forall k: Key do copies(k) <= 1 endforall;

invariant "at most two copies during a command"
  forall k: Key do copies(k) <= 2 endforall;

liveness "lookups and commands finish"
  !top.in_flight & engine.phase = ENG_IDLE
  & forall l: LookupId do lookup[l].phase = LK_IDLE endforall;

cover "walk of one kickout ends on a free slot"
  engine.phase = ENG_MOVE & engine.free & engine.length = 1;

cover "walk of three kickouts ends on a free slot"
  engine.phase = ENG_MOVE & engine.free & engine.length = 3;

cover "walk of four kickouts ends in the stash"
  engine.phase = ENG_MOVE & !engine.free & engine.length = 4;

cover "walk ends in the stash"
  engine.phase = ENG_MOVE & !engine.free;

cover "drain fills a free slot"
  engine.phase = ENG_PLACE & engine.op = OP_DRAIN & engine.length = 0;

cover "drain walks"
  engine.phase = ENG_MOVE & engine.op = OP_DRAIN;

cover "drain is blocked"
  exists i: StashIndex do stash[i].valid & blocked[i] endexists;

cover "command waits behind a drain"
  engine.held.valid;

cover "stale miss waits for a re-probe"
  exists l: LookupId do lookup[l].phase = LK_QUEUED endexists;
