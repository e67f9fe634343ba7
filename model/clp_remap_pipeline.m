-- clp_remap op queue and stages 1 to 5, one rule firing per clk_core cycle.
-- Three lines share set 0 and one line (far) is alone in set 4. Both sets
-- belong to lane 0, so every mapping goes to one lane.
--
-- An entry is kept only as new (0) or superseded (1) against the newest
-- update of its line. A line never written starts with the zero entry, new,
-- in the backing store. The backing store serves rm_ in order, so a fetch
-- takes the store as it is when the fetch is sent.

const
  -- false: an op whose tag row was read before an allocation's tag write goes
  -- on with that row
  REPLAY_STALE_OPS: true;

  -- false: only ops of the allocating set are replayed, and an op of another
  -- set already in stage 2 goes ahead of them
  REPLAY_IN_ORDER: true;

  -- true: demand the 7-cycle hit even behind an allocation or a miss
  HIT_BOUND_STRICT: false;

  LOOKUP_LIMIT: 2;
  UPDATE_LIMIT: 2;
  QUEUE_SIZE: 3;
  REPLAY_SIZE: 2;

  -- cycle 1 is the first cycle after the lk_ handshake, stage 5 is reached
  -- in cycle 5, one repeater follows, the lane's mp_ input sees it in cycle 7
  HIT_CYCLES: 7;
  AGE_LATE: 6;

type
  Line: scalarset(3);
  Way: scalarset(2);
  SetIndex: 0..1;
  Version: 0..1;
  Ahead: 0..1;
  Age: 1..AGE_LATE;
  Arrival: enum { IDLE, LOOKUP_IN, UPDATE_IN };
  Kind: enum { LOOKUP, UPDATE };
  Work: enum { HIT, ALLOCATE, WRITE, FETCH_WAIT };

  Address: record
    far: boolean;
    line: Line;
  end;

  TagCell: record
    valid: boolean;
    tag: Line;
  end;
  Row: array [Way] of TagCell;

  Cell: record
    version: Version;
    dirty: boolean;
    owner: Address;
  end;

  Op: record
    kind: Kind;
    addr: Address;
    version: Version;
    expect: Version;
    ahead: Ahead;
    age: Age;
    excused: boolean;
    row: Row;
    hit: boolean;
    way: Way;
    work: Work;
  end;

var
  -- op queue, replay queue and stages 2 to 5
  queue: array [0..QUEUE_SIZE-1] of Op;
  queued: 0..QUEUE_SIZE;
  replay: array [0..REPLAY_SIZE-1] of Op;
  replayed: 0..REPLAY_SIZE;
  s2: Op;
  s3: Op;
  s4: Op;
  s5: Op;

  -- tag rows (set 1 is set 4), data ways, pseudo-LRU
  tags: array [SetIndex] of Row;
  ways: array [SetIndex] of array [Way] of Cell;
  plru: array [SetIndex] of Way;

  -- write-back buffer, fetch on rm_, backing store
  wb_valid: boolean;
  wb_addr: Address;
  wb_version: Version;
  fetching: boolean;
  fetched: boolean;
  fetched_addr: Address;
  fetched_version: Version;
  store_near: array [Line] of Version;
  store_far: Version;

  -- scoreboard and order checks
  in_flight_near: array [Line] of 0..UPDATE_LIMIT;
  in_flight_far: 0..UPDATE_LIMIT;
  lookups: 0..LOOKUP_LIMIT;
  updates: 0..UPDATE_LIMIT;

-- addresses
function Near(l: Line): Address;
var a: Address;
begin
  a.far := false;
  a.line := l;
  return a;
end;

function Far(): Address;
var a: Address;
begin
  a.far := true;
  undefine a.line;
  return a;
end;

function Same(a: Address; b: Address): boolean;
begin
  if a.far | b.far then return a.far = b.far; end;
  return a.line = b.line;
end;

function SetOf(a: Address): SetIndex;
begin
  if a.far then return 1; else return 0; end;
end;

function Matches(c: TagCell; a: Address): boolean;
begin
  if !c.valid then return false; end;
  if a.far then return true; end;
  return c.tag = a.line;
end;

function Holder(s: SetIndex; c: TagCell): Address;
begin
  if s = 1 then return Far(); else return Near(c.tag); end;
end;

function Other(w: Way): Way;
begin
  for v: Way do
    if v != w then return v; end;
  end;
  error "two ways";
end;

function Occupied(o: Op): boolean;
begin
  return !isundefined(o.kind);
end;

-- backing store and scoreboard by address
function Stored(a: Address): Version;
begin
  if a.far then return store_far; else return store_near[a.line]; end;
end;

procedure Store(a: Address; v: Version);
begin
  if a.far then store_far := v; else store_near[a.line] := v; end;
end;

function InFlight(a: Address): 0..UPDATE_LIMIT;
begin
  if a.far then return in_flight_far; else return in_flight_near[a.line]; end;
end;

procedure Track(a: Address; up: boolean);
begin
  if a.far then
    if up then in_flight_far := in_flight_far + 1; else in_flight_far := in_flight_far - 1; end;
  else
    if up then
      in_flight_near[a.line] := in_flight_near[a.line] + 1;
    else
      in_flight_near[a.line] := in_flight_near[a.line] - 1;
    end;
  end;
end;

-- entry that the backing store will hold once the write-back buffer drains
function Backing(a: Address): Version;
begin
  if wb_valid then
    if Same(wb_addr, a) then return wb_version; end;
  end;
  return Stored(a);
end;

-- entry that a lookup of a would return
function Current(a: Address): Version;
var s: SetIndex;
begin
  s := SetOf(a);
  if Occupied(s4) then
    if s4.work = WRITE & Same(s4.addr, a) then return s4.version; end;
  end;
  for w: Way do
    if Matches(tags[s][w], a) then
      return ways[s][w].version;
    end;
  end;
  return Backing(a);
end;

-- a new update of a supersedes every copy of a
procedure AgeOp(var o: Op; a: Address);
begin
  if Occupied(o) then
    if Same(o.addr, a) then
      if !isundefined(o.version) then o.version := 1; end;
      if o.kind = LOOKUP then o.expect := 1; end;
    end;
  end;
end;

procedure Supersede(a: Address);
begin
  for i := 0 to QUEUE_SIZE - 1 do
    if i < queued then AgeOp(queue[i], a); end;
  end;
  for i := 0 to REPLAY_SIZE - 1 do
    if i < replayed then AgeOp(replay[i], a); end;
  end;
  AgeOp(s2, a);
  AgeOp(s3, a);
  AgeOp(s4, a);
  AgeOp(s5, a);
  for s: SetIndex do
    for w: Way do
      if !isundefined(ways[s][w].owner.far) then
        if Same(ways[s][w].owner, a) then ways[s][w].version := 1; end;
      end;
    end;
  end;
  if wb_valid then
    if Same(wb_addr, a) then wb_version := 1; end;
  end;
  if fetching then
    if Same(fetched_addr, a) then fetched_version := 1; end;
  end;
  Store(a, 1);
end;

-- the cycle count of an excused lookup is dropped unless the strict bound is checked
procedure Excuse(var o: Op);
begin
  if Occupied(o) then
    if o.kind = LOOKUP then
      o.excused := true;
      if !HIT_BOUND_STRICT then undefine o.age; end;
    end;
  end;
end;

function Excused(o: Op): boolean;
begin
  if Occupied(o) then
    if o.kind = LOOKUP then return o.excused; end;
  end;
  return false;
end;

procedure Count(var o: Op);
begin
  if Occupied(o) then
    if o.kind = LOOKUP & !isundefined(o.age) then
      if o.age < AGE_LATE then o.age := o.age + 1; end;
    end;
  end;
end;

-- an op of kind k left stage 5, so later ops of that kind move up
procedure MoveUp(var o: Op; k: Kind);
begin
  if Occupied(o) then
    if o.kind = k & o.ahead > 0 then o.ahead := o.ahead - 1; end;
  end;
end;

procedure Departed(k: Kind);
begin
  for i := 0 to QUEUE_SIZE - 1 do
    if i < queued then MoveUp(queue[i], k); end;
  end;
  for i := 0 to REPLAY_SIZE - 1 do
    if i < replayed then MoveUp(replay[i], k); end;
  end;
  MoveUp(s2, k);
  MoveUp(s3, k);
  MoveUp(s4, k);
end;

procedure PushReplay(o: Op);
begin
  assert replayed < REPLAY_SIZE "replay queue overflow";
  replay[replayed] := o;
  undefine replay[replayed].row;
  undefine replay[replayed].hit;
  undefine replay[replayed].way;
  undefine replay[replayed].work;
  replayed := replayed + 1;
end;

procedure ToStage5();
begin
  if s4.kind = LOOKUP then
    assert s4.version = s4.expect "lookup did not return the last update before it";
  else
    undefine s4.hit;
  end;
  s5 := s4;
  undefine s5.version;
  undefine s5.expect;
  undefine s5.row;
  undefine s5.way;
  undefine s5.work;
  undefine s4;
end;

-- stage 5: mapping to the lane or acknowledgment to the scoreboard
procedure Retire();
begin
  if s5.kind = LOOKUP then
    assert s5.ahead = 0 "mappings of lane 0 out of lookup order";
    lookups := lookups - 1;
    if s5.hit & (HIT_BOUND_STRICT | !s5.excused) then
      assert s5.age + 2 <= HIT_CYCLES "hit reached the lane after cycle 7";
    end;
  else
    assert s5.ahead = 0 "acknowledgments out of update order";
    updates := updates - 1;
    Track(s5.addr, false);
  end;
  Departed(s5.kind);
  undefine s5;
end;

-- one clk_core cycle
procedure Cycle(arrive: Arrival; a: Address; send: boolean; serve: boolean);
var
  tag_write: boolean;
  written_set: SetIndex;
  set: SetIndex;
  victim: Way;
  found: boolean;
  blocked: boolean;
  delaying: boolean;
  pick: 0..QUEUE_SIZE;
begin
  tag_write := false;
  undefine written_set;

  -- allocation, miss or replay ahead of a lookup
  delaying := false;
  if Occupied(s4) then
    if s4.work != HIT then delaying := true; end;
  end;
  if replayed > 0 | Excused(s2) | Excused(s3) | Excused(s4) then delaying := true; end;
  for i := 0 to QUEUE_SIZE - 1 do
    if i < queued then
      if Excused(queue[i]) then delaying := true; end;
    end;
  end;

  -- stage 5
  if Occupied(s5) then
    Retire();
  end;

  -- stage 4: one data-way access, or victim read with tag write
  if Occupied(s4) then
    set := SetOf(s4.addr);
    switch s4.work
    case HIT:
      if s4.kind = UPDATE then
        ways[set][s4.way].version := s4.version;
        ways[set][s4.way].dirty := true;
      else
        assert Same(ways[set][s4.way].owner, s4.addr) "hit on a way of another line";
        s4.version := ways[set][s4.way].version;
      end;
      ToStage5();
    case FETCH_WAIT:
      if fetched then
        assert Same(fetched_addr, s4.addr) "response for another line";
        s4.version := fetched_version;
        s4.work := ALLOCATE;
        fetching := false;
        fetched := false;
        undefine fetched_addr;
        undefine fetched_version;
      end;
    case ALLOCATE:
      victim := s4.way;
      found := false;
      if s4.row[victim].valid then
        if ways[set][victim].dirty then found := true; end;
      end;
      if !(found & wb_valid) then
        if found then
          assert Same(ways[set][victim].owner, Holder(set, s4.row[victim])) "victim tag and entry disagree";
          wb_valid := true;
          wb_addr := ways[set][victim].owner;
          wb_version := ways[set][victim].version;
        end;
        -- no write mask, so the row read in stage 2 is written back whole
        tags[set] := s4.row;
        tags[set][victim].valid := true;
        if set = 0 then tags[set][victim].tag := s4.addr.line; end;
        tag_write := true;
        written_set := set;
        s4.work := WRITE;
        undefine s4.row;
      end;
    case WRITE:
      ways[set][s4.way].version := s4.version;
      ways[set][s4.way].dirty := (s4.kind = UPDATE);
      ways[set][s4.way].owner := s4.addr;
      ToStage5();
    end;
  end;

  -- stage 3: tag compare, way select, pseudo-LRU
  if Occupied(s3) then
    set := SetOf(s3.addr);
    if REPLAY_STALE_OPS & tag_write & set = written_set then
      -- its row was read before this write
      PushReplay(s3);
      undefine s3;
      if Occupied(s2) then
        if REPLAY_IN_ORDER | SetOf(s2.addr) = written_set then
          PushReplay(s2);
          undefine s2;
        end;
      end;
    elsif !Occupied(s4) then
      found := false;
      for w: Way do
        if Matches(s3.row[w], s3.addr) then
          found := true;
          s3.way := w;
        end;
      end;
      if found then
        s3.hit := true;
        s3.work := HIT;
        undefine s3.row;
      else
        s3.hit := false;
        s3.way := plru[set];
        if s3.kind = UPDATE then
          s3.work := ALLOCATE;
        elsif wb_valid & Same(wb_addr, s3.addr) then
          s3.version := wb_version;
          s3.work := ALLOCATE;
        else
          assert !fetching "second fetch";
          fetching := true;
          fetched_addr := s3.addr;
          fetched_version := Stored(s3.addr);
          s3.work := FETCH_WAIT;
        end;
      end;
      plru[set] := Other(s3.way);
      s4 := s3;
      undefine s3;
    end;
  end;

  -- stage 2: tag row read, not while the port writes
  if Occupied(s2) & !tag_write & !Occupied(s3) then
    s2.row := tags[SetOf(s2.addr)];
    s3 := s2;
    undefine s2;
  end;

  -- replays first, then stage 1: the first waiting lookup, else the oldest update
  blocked := false;
  if Occupied(s4) then
    if s4.work = FETCH_WAIT then blocked := true; end;
  end;
  if !Occupied(s2) then
    if replayed > 0 then
      s2 := replay[0];
      for i := 0 to REPLAY_SIZE - 2 do
        replay[i] := replay[i + 1];
      end;
      undefine replay[REPLAY_SIZE - 1];
      replayed := replayed - 1;
    elsif queued > 0 & !blocked then
      pick := queued;
      for i := 0 to QUEUE_SIZE - 1 do
        if i < queued & pick = queued then
          if queue[i].kind = LOOKUP then pick := i; end;
        end;
      end;
      if pick = queued then pick := 0; end;
      s2 := queue[pick];
      for i := 0 to QUEUE_SIZE - 2 do
        if i >= pick then queue[i] := queue[i + 1]; end;
      end;
      undefine queue[QUEUE_SIZE - 1];
      queued := queued - 1;
    end;
  end;

  -- cycle count
  if delaying then
    for i := 0 to QUEUE_SIZE - 1 do
      if i < queued then Excuse(queue[i]); end;
    end;
    for i := 0 to REPLAY_SIZE - 1 do
      if i < replayed then Excuse(replay[i]); end;
    end;
    Excuse(s2);
    Excuse(s3);
    Excuse(s4);
    Excuse(s5);
  end;
  for i := 0 to QUEUE_SIZE - 1 do
    if i < queued then Count(queue[i]); end;
  end;
  for i := 0 to REPLAY_SIZE - 1 do
    if i < replayed then Count(replay[i]); end;
  end;
  Count(s2);
  Count(s3);
  Count(s4);
  Count(s5);

  -- lk_ or up_ handshake at the end of the cycle
  if arrive = UPDATE_IN then
    Supersede(a);
  end;
  if arrive != IDLE then
    queue[queued].addr := a;
    if arrive = LOOKUP_IN then
      queue[queued].kind := LOOKUP;
      queue[queued].expect := 0;
      queue[queued].ahead := lookups;
      queue[queued].age := 1;
      queue[queued].excused := false;
      lookups := lookups + 1;
    else
      queue[queued].kind := UPDATE;
      queue[queued].version := 0;
      queue[queued].ahead := updates;
      updates := updates + 1;
      Track(a, true);
    end;
    queued := queued + 1;
  end;

  -- rm_ side: a write-back leaves the buffer, a fetch response arrives
  if send & wb_valid then
    Store(wb_addr, wb_version);
    wb_valid := false;
    undefine wb_addr;
    undefine wb_version;
  end;
  if serve & fetching then
    fetched := true;
  end;
end;

function CanArrive(arrive: Arrival; a: Address): boolean;
begin
  switch arrive
  case IDLE:
    return true;
  case LOOKUP_IN:
    return lookups < LOOKUP_LIMIT & InFlight(a) = 0 & queued < QUEUE_SIZE;
  case UPDATE_IN:
    return updates < UPDATE_LIMIT & queued < QUEUE_SIZE;
  end;
end;

-- a write-back can leave or a response arrive only when there is one
function Useful(send: boolean; serve: boolean): boolean;
begin
  return (!send | wb_valid) & (!serve | (fetching & !fetched));
end;

function CanArriveNear(arrive: Arrival; l: Line): boolean;
var a: Address;
begin
  a := Near(l);
  return CanArrive(arrive, a);
end;

function CanArriveFar(arrive: Arrival): boolean;
var a: Address;
begin
  a := Far();
  return CanArrive(arrive, a);
end;

startstate
begin
  undefine queue;
  queued := 0;
  undefine replay;
  replayed := 0;
  undefine s2;
  undefine s3;
  undefine s4;
  undefine s5;
  -- state after the tag sweep
  for s: SetIndex do
    for w: Way do
      tags[s][w].valid := false;
      undefine tags[s][w].tag;
      plru[s] := w;
    end;
  end;
  undefine ways;
  wb_valid := false;
  undefine wb_addr;
  undefine wb_version;
  fetching := false;
  fetched := false;
  undefine fetched_addr;
  undefine fetched_version;
  for l: Line do
    store_near[l] := 0;
    in_flight_near[l] := 0;
  end;
  store_far := 0;
  in_flight_far := 0;
  lookups := 0;
  updates := 0;
end;

ruleset arrive: Arrival; l: Line; send: boolean; serve: boolean do
  rule "cycle, op of a set 0 line"
    arrive != IDLE & Useful(send, serve) & CanArriveNear(arrive, l)
  ==>
  var a: Address;
  begin
    a := Near(l);
    Cycle(arrive, a, send, serve);
  end;
end;

ruleset arrive: Arrival; send: boolean; serve: boolean do
  rule "cycle, op of the set 4 line or none"
    Useful(send, serve) & CanArriveFar(arrive)
  ==>
  var a: Address;
  begin
    a := Far();
    Cycle(arrive, a, send, serve);
  end;
end;

function Kept(far: boolean; l: Line): boolean;
var a: Address;
begin
  if far then a := Far(); else a := Near(l); end;
  return InFlight(a) != 0 | Current(a) = 0;
end;

invariant "one way per tag"
  forall s: SetIndex do
    forall w: Way do
      forall v: Way do
        w = v | !tags[s][w].valid | !tags[s][v].valid | (s = 0 & tags[s][w].tag != tags[s][v].tag)
      end
    end
  end;

invariant "no tag lost"
  forall l: Line do Kept(false, l) & Kept(true, l) end;

invariant "clean way matches backing store"
  forall s: SetIndex do
    forall w: Way do
      !tags[s][w].valid
      | (Occupied(s4) & s4.work = WRITE & SetOf(s4.addr) = s & s4.way = w)
      | ways[s][w].dirty
      | ways[s][w].version = Backing(ways[s][w].owner)
    end
  end;

liveness "every op answered"
  lookups = 0 & updates = 0;
