-- CONSTANTS

const
  BUCKETS: 2;                 -- per way
  SLOTS: 2;                   -- per bucket
  STASH_DEPTH: 1;
  KEYS: 2;
  TAGS: 4;                    -- result buffer entries
  QUEUE_DEPTH: 4;             -- re-probe queue
  JOB_WRITES: 2;              -- writes of one command
  REQUEST_DELAY: 2;           -- edges from reprobe_req to the top's choice for S0
  GRANT_HOLDOFF: 3;           -- REQUEST_DELAY + 1, the round trip of a grant
  LINE_RATE_GAP: 2;           -- at line rate, lookup slots between two other slots

  -- Variants that reproduce the counterexamples. All false is the rule as specified.
  WRITE_WAITS_FOR_LOOKUPS: false;   -- no write while any lookup is between its read and its compare
  WRITE_IGNORES_QUEUE: false;       -- writes go on while the re-probe queue is not empty
  WRITE_IGNORES_REPROBE: false;     -- writes go on while a re-probe is between its read and its compare
  WRITE_WAITS_FOR_STALE: false;     -- no write while the lookup at the compare is already stale

-- TYPES

type
  Way: 0..1;
  Bucket: 0..BUCKETS-1;
  Slot: 0..SLOTS-1;
  Place: 0..2*BUCKETS*SLOTS-1;
  StashIndex: 0..STASH_DEPTH-1;
  Key: 0..KEYS-1;
  Tag: 0..TAGS-1;
  QueueIndex: 0..QUEUE_DEPTH-1;
  QueueCount: 0..QUEUE_DEPTH;
  WriteCount: 0..JOB_WRITES;
  Holdoff: 0..GRANT_HOLDOFF;
  Gap: 0..LINE_RATE_GAP;
  TagCount: 0..TAGS;

  Entry: record
    valid: boolean;
    key: Key;
  end;

  SlotKind: enum { SLOT_NONE, SLOT_LOOKUP, SLOT_GRANT, SLOT_COMMAND };

  Request: record                        -- S0
    kind: SlotKind;
    key: Key;
    tag: Tag;
    present: boolean;                    -- ghost, present since issue
    absent: boolean;                     -- ghost, absent since issue
  end;

  StageKind: enum { STAGE_NONE, STAGE_LOOKUP, STAGE_REPROBE, STAGE_PROBE };

  Stage: record                          -- S1 and S2
    kind: StageKind;
    key: Key;
    tag: Tag;
    hit: boolean;
    stale: boolean;
    present: boolean;
    absent: boolean;
  end;

  Queued: record
    key: Key;
    tag: Tag;
    present: boolean;
    absent: boolean;
  end;

  BufferState: enum { BUF_FREE, BUF_WAITING, BUF_DONE };

  EnginePhase: enum { ENG_IDLE, ENG_CHOOSE, ENG_READ, ENG_WRITE };
  WriteKind: enum { ADD_SLOT, REMOVE_SLOT, ADD_STASH, REMOVE_STASH };

  Engine: record
    phase: EnginePhase;
    left: WriteCount;
    kind: WriteKind;
    key: Key;
    place: Place;
    index: StashIndex;
  end;

-- STATE

var
  table: array[Place] of Entry;
  stash: array[StashIndex] of Entry;
  s0: Request;
  s1: Stage;
  s2: Stage;
  queue: array[QueueIndex] of Queued;
  queue_count: QueueCount;
  reprobe_req: boolean;
  reprobe_seen: array[0..REQUEST_DELAY-1] of boolean;   -- on its way to the top
  engine: Engine;
  buffer: array[Tag] of BufferState;     -- entry 0 is the oldest, tags count from it
  allocated: TagCount;
  in_flight: boolean;                    -- top, command sent and not done
  holdoff: Holdoff;
  gap: Gap;
  line_rate: boolean;                    -- top sends a key in every slot it can
  present: array[Key] of boolean;        -- ghost

-- HASHES AND PLACES

-- Both keys use way 0 bucket 0. Key 0 has way 1 bucket 0 and key 1 way 1 bucket 1, so some
-- writes make one key's lookups stale and not the other's.
function home(w: Way; k: Key): Bucket;
begin
  return w = 0 ? 0 : k;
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

function in_buckets(p: Place; k: Key): boolean;
begin
  return home(way_of(p), k) = bucket_of(p);
end;

function holds(p: Place; k: Key): boolean;
begin
  return table[p].valid & table[p].key = k;
end;

function stash_holds(i: StashIndex; k: Key): boolean;
begin
  return stash[i].valid & stash[i].key = k;
end;

function copies(k: Key): 0..2*BUCKETS*SLOTS+STASH_DEPTH;
var n: 0..2*BUCKETS*SLOTS+STASH_DEPTH;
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

-- The SRAM read and the stash compare see the same edge.
function visible(k: Key): boolean;
begin
  return (exists p: Place do in_buckets(p, k) & holds(p, k) endexists)
       | (exists i: StashIndex do stash_holds(i, k) endexists);
end;

function empty_entry(): Entry;
var e: Entry;
begin
  undefine e;
  e.valid := false;
  return e;
end;

function idle_stage(): Stage;
var s: Stage;
begin
  undefine s;
  s.kind := STAGE_NONE;
  return s;
end;

function idle_request(): Request;
var r: Request;
begin
  undefine r;
  r.kind := SLOT_NONE;
  return r;
end;

-- GHOST

-- A lookup in flight keeps whether its key has been present or absent all along.
procedure ghost_set(k: Key; now: boolean);
begin
  present[k] := now;
  if s0.kind = SLOT_LOOKUP & s0.key = k then
    s0.present := s0.present & now;
    s0.absent := s0.absent & !now;
  end;
  if (s1.kind = STAGE_LOOKUP | s1.kind = STAGE_REPROBE) & s1.key = k then
    s1.present := s1.present & now;
    s1.absent := s1.absent & !now;
  end;
  if (s2.kind = STAGE_LOOKUP | s2.kind = STAGE_REPROBE) & s2.key = k then
    s2.present := s2.present & now;
    s2.absent := s2.absent & !now;
  end;
  for q: QueueIndex do
    if q < queue_count & queue[q].key = k then
      queue[q].present := queue[q].present & now;
      queue[q].absent := queue[q].absent & !now;
    end;
  end;
end;

-- ENGINE

function looking(s: Stage): boolean;
begin
  return s.kind = STAGE_LOOKUP | s.kind = STAGE_REPROBE;
end;

-- The shard's SRAMs are free for the engine when S0 holds nothing for this shard, or a grant
-- that no re-probe claims.
function engine_cycle(): boolean;
begin
  return s0.kind = SLOT_NONE | (s0.kind = SLOT_GRANT & queue_count = 0);
end;

function may_write(): boolean;
begin
  if !WRITE_IGNORES_QUEUE & queue_count > 0 then
    return false;
  end;
  if WRITE_WAITS_FOR_LOOKUPS & (looking(s1) | looking(s2)) then
    return false;
  end;
  if !WRITE_IGNORES_REPROBE & (s1.kind = STAGE_REPROBE | s2.kind = STAGE_REPROBE) then
    return false;
  end;
  if WRITE_WAITS_FOR_STALE & looking(s2) & s2.stale then
    return false;
  end;
  return true;
end;

procedure mark_stale_bucket(p: Place);
begin
  if looking(s1) & in_buckets(p, s1.key) then
    s1.stale := true;
  end;
  if looking(s2) & in_buckets(p, s2.key) then
    s2.stale := true;
  end;
end;

procedure mark_stale_all();
begin
  if looking(s1) then
    s1.stale := true;
  end;
  if looking(s2) then
    s2.stale := true;
  end;
end;

-- A write keeps every present key visible. That the engine's own write order does so is
-- checked by the message model, so any such write is allowed here.
procedure engine_write();
var k: Key;
var before: 0..2*BUCKETS*SLOTS+STASH_DEPTH;
begin
  k := engine.key;
  before := copies(k);
  switch engine.kind
  case ADD_SLOT:
    table[engine.place].valid := true;
    table[engine.place].key := k;
    mark_stale_bucket(engine.place);
  case REMOVE_SLOT:
    table[engine.place] := empty_entry();
    mark_stale_bucket(engine.place);
  case ADD_STASH:
    stash[engine.index].valid := true;
    stash[engine.index].key := k;
    mark_stale_all();
  case REMOVE_STASH:
    stash[engine.index] := empty_entry();
    mark_stale_all();
  endswitch;
  if before = 0 then
    ghost_set(k, true);
  elsif copies(k) = 0 then
    ghost_set(k, false);
  end;
end;

procedure engine_next();
begin
  undefine engine.kind;
  undefine engine.key;
  undefine engine.place;
  undefine engine.index;
  if engine.left = 0 then
    engine.phase := ENG_IDLE;
    undefine engine.left;
    in_flight := false;
  else
    engine.phase := ENG_CHOOSE;
  end;
end;

-- The command's next write is chosen before the clock moves on. Its read cycle comes first.
ruleset k: Key; p: Place do
  rule "engine chooses a slot write"
    engine.phase = ENG_CHOOSE
    & ((!table[p].valid & in_buckets(p, k) & copies(k) <= 1) | holds(p, k))
  ==>
  begin
    engine.kind := table[p].valid ? REMOVE_SLOT : ADD_SLOT;
    engine.key := k;
    engine.place := p;
    engine.left := engine.left - 1;
    engine.phase := ENG_READ;
  end;
end;

ruleset k: Key; i: StashIndex do
  rule "engine chooses a stash write"
    engine.phase = ENG_CHOOSE
    & ((!stash[i].valid & copies(k) <= 1) | stash_holds(i, k))
  ==>
  begin
    engine.kind := stash[i].valid ? REMOVE_STASH : ADD_STASH;
    engine.key := k;
    engine.index := i;
    engine.left := engine.left - 1;
    engine.phase := ENG_READ;
  end;
end;

rule "engine ends the command"
  engine.phase = ENG_CHOOSE
==>
begin
  engine.left := 0;
  engine_next();
end;

-- CLOCK

function tag_free(): boolean;
begin
  return allocated < TAGS;
end;

-- The oldest entry leaves one cycle after its result, and every tag in flight moves down by one.
procedure retire();
begin
  if allocated = 0 | buffer[0] != BUF_DONE then
    return;
  end;
  for t: Tag do
    if t + 1 < allocated then
      buffer[t] := buffer[t + 1];
    end;
  end;
  allocated := allocated - 1;
  buffer[allocated] := BUF_FREE;
  if s0.kind = SLOT_LOOKUP then
    s0.tag := s0.tag - 1;
  end;
  if looking(s1) then
    s1.tag := s1.tag - 1;
  end;
  if looking(s2) then
    s2.tag := s2.tag - 1;
  end;
  for q: QueueIndex do
    if q < queue_count then
      queue[q].tag := queue[q].tag - 1;
    end;
  end;
end;

function forced_grant(): boolean;
begin
  return reprobe_seen[REQUEST_DELAY-1] & holdoff = 0;
end;

-- What the top may put into S0 at this edge.
function allowed(choice: SlotKind; k: Key): boolean;
begin
  if choice != SLOT_LOOKUP & k != 0 then
    return false;
  end;
  if forced_grant() then
    return choice = SLOT_GRANT;
  end;
  switch choice
  case SLOT_LOOKUP:
    return tag_free();
  case SLOT_COMMAND:
    return !in_flight & (!line_rate | gap = 0 | !tag_free());
  case SLOT_GRANT:
    return !line_rate | gap = 0 | !tag_free();
  else
    return !line_rate | !tag_free();
  endswitch;
end;

procedure respond(s: Stage);
begin
  if buffer[s.tag] != BUF_WAITING then
    error "response for a tag that is not waiting";
  end;
  if s.present then
    assert s.hit "present key missed";
  end;
  if s.absent then
    assert !s.hit "absent key hit";
  end;
  buffer[s.tag] := BUF_DONE;
end;

procedure push_reprobe(s: Stage);
begin
  if queue_count = QUEUE_DEPTH then
    error "re-probe queue overflow";
  end;
  queue[queue_count].key := s.key;
  queue[queue_count].tag := s.tag;
  queue[queue_count].present := s.present;
  queue[queue_count].absent := s.absent;
  queue_count := queue_count + 1;
end;

function read_stage(kind: StageKind; k: Key; t: Tag; p: boolean; a: boolean): Stage;
var s: Stage;
begin
  s.kind := kind;
  s.key := k;
  s.tag := t;
  s.hit := visible(k);
  s.stale := false;
  s.present := p;
  s.absent := a;
  return s;
end;

ruleset choice: SlotKind; k: Key do
  rule "clock edge"
    engine.phase != ENG_CHOOSE & allowed(choice, k)
  ==>
  var next1: Stage;
  var head_entry: Queued;
  begin
    retire();

    -- engine access, decided from the registers before the edge
    if engine_cycle() then
      if engine.phase = ENG_READ then
        engine.phase := ENG_WRITE;
      elsif engine.phase = ENG_WRITE & may_write() then
        engine_write();
        engine_next();
      end;
    end;

    -- S0 to S1, the SRAM read
    switch s0.kind
    case SLOT_LOOKUP:
      next1 := read_stage(STAGE_LOOKUP, s0.key, s0.tag, s0.present, s0.absent);
    case SLOT_COMMAND:
      next1 := idle_stage();
      next1.kind := STAGE_PROBE;
    case SLOT_GRANT:
      if queue_count > 0 then
        head_entry := queue[0];
        for q: QueueIndex do
          if q + 1 < queue_count then
            queue[q] := queue[q + 1];
          end;
        end;
        undefine queue[queue_count - 1];
        queue_count := queue_count - 1;
        next1 := read_stage(STAGE_REPROBE, head_entry.key, head_entry.tag,
                            head_entry.present, head_entry.absent);
      else
        next1 := idle_stage();
      end;
    else
      next1 := idle_stage();
    endswitch;

    -- S2 to response or re-probe queue
    switch s2.kind
    case STAGE_LOOKUP, STAGE_REPROBE:
      if !s2.hit & s2.stale then
        assert s2.kind = STAGE_LOOKUP "re-probe is stale";
        push_reprobe(s2);
      else
        respond(s2);
      end;
    case STAGE_PROBE:
      if engine.phase != ENG_IDLE then
        error "command probe while the engine runs a command";
      end;
      engine.phase := ENG_CHOOSE;
      engine.left := JOB_WRITES;
    else
    endswitch;

    s2 := s1;
    s1 := next1;

    -- top issues into S0
    if holdoff > 0 then
      holdoff := holdoff - 1;
    end;
    if gap > 0 then
      gap := gap - 1;
    end;
    s0 := idle_request();
    switch choice
    case SLOT_LOOKUP:
      s0.kind := SLOT_LOOKUP;
      s0.key := k;
      s0.tag := allocated;
      s0.present := present[k];
      s0.absent := !present[k];
      buffer[allocated] := BUF_WAITING;
      allocated := allocated + 1;
    case SLOT_GRANT:
      s0.kind := SLOT_GRANT;
      holdoff := GRANT_HOLDOFF;
      gap := LINE_RATE_GAP;
    case SLOT_COMMAND:
      s0.kind := SLOT_COMMAND;
      in_flight := true;
      gap := LINE_RATE_GAP;
    else
    endswitch;

    for i := REQUEST_DELAY-1 to 1 by -1 do
      reprobe_seen[i] := reprobe_seen[i-1];
    end;
    reprobe_seen[0] := reprobe_req;
    reprobe_req := queue_count > 0;
  end;
end;

-- START

ruleset mode: boolean do
startstate "empty table"
begin
  for p: Place do
    table[p] := empty_entry();
  end;
  for i: StashIndex do
    stash[i] := empty_entry();
  end;
  s0 := idle_request();
  s1 := idle_stage();
  s2 := idle_stage();
  undefine queue;
  queue_count := 0;
  reprobe_req := false;
  for i: 0..REQUEST_DELAY-1 do
    reprobe_seen[i] := false;
  end;
  undefine engine;
  engine.phase := ENG_IDLE;
  for t: Tag do
    buffer[t] := BUF_FREE;
  end;
  allocated := 0;
  in_flight := false;
  holdoff := 0;
  gap := 0;
  line_rate := mode;
  for k: Key do
    present[k] := false;
  end;
end;
end;

-- PROPERTIES

invariant "every present key is visible"
  forall k: Key do present[k] -> visible(k) endforall;

invariant "the re-probe queue holds at most two entries"
  queue_count <= 2;

liveness "the oldest lookup gets its result"
  buffer[0] != BUF_WAITING;

liveness "every command finishes"
  engine.phase = ENG_IDLE;

cover "a stale miss waits for a re-probe"
  queue_count = 1;

cover "two lookups wait for a re-probe"
  queue_count = 2;

cover "a write at line rate"
  line_rate & engine.phase = ENG_WRITE & engine_cycle() & may_write();

cover "a key moves between ways"
  exists k: Key do
    (exists p: Place do way_of(p) = 0 & holds(p, k) endexists)
    & (exists p: Place do way_of(p) = 1 & holds(p, k) endexists)
  endexists;

cover "a key has a table copy and a stash copy"
  exists k: Key do
    (exists p: Place do holds(p, k) endexists) & (exists i: StashIndex do stash_holds(i, k) endexists)
  endexists;
