-- Messages between host, clp_top, two lanes, clp_remap, the DRAM channels and
-- the remap's backing store. Lane 0 holds two lines and two pages of two
-- slots. Lane 1 holds one line and gets no page, so its line is poisoned
-- when written. All three lines share one remap set of two ways.
--
-- A copy of a line is kept only as new (0) or superseded (1) against the
-- host's last write of that line.

const
  -- false: a flush writes back the mappings but leaves open pages in the lanes
  FLUSH_DRAINS_LANES: true;

  -- false: rst_dram_n leaves the read beats owed by a DRAM channel in flight
  FRONT_END_SHARES_DRAM_RESET: true;

  -- false: rst_dram_n leaves the response owed by the backing store in flight
  BACKING_STORE_SHARES_DRAM_RESET: true;

  -- false: after rst_core_n alone a lane's clk_dram side hands owed beats to later reads
  DRAM_SIDE_DISCARDS_OWED: true;

  -- false: after rst_core_n alone the remap's clk_dram side hands an owed response to a later fetch
  REMAP_DISCARDS_OWED: true;

  -- true: one rst_core_n alone or rst_dram_n alone may come in mid-traffic
  RESETS_ALONE: false;

  READ_LIMIT: 2;
  CREDITS: 2;
  WRITES_IN_FLIGHT: 2;
  SLOTS: 2;
  QUEUE_SIZE: 3;
  CHANNEL_SIZE: 2;
  FETCHES_OWED: 2;
  RESET_LIMIT: 1;

  -- host operations in one run
  WRITE_BUDGET: 2;
  READ_BUDGET: 2;
  FLUSH_BUDGET: 1;

type
  Lane: 0..1;
  Line: scalarset(2);
  Page: scalarset(2);
  Buffer: scalarset(2);
  Way: scalarset(2);
  Slot: 0..SLOTS-1;
  Fill: 0..SLOTS;
  Version: 0..1;
  Epoch: 0..RESET_LIMIT;

  -- lane 1 has one line, so line is undefined there
  Address: record
    lane: Lane;
    line: Line;
  end;

  Copy: record
    addr: Address;
    version: Version;
  end;
  PageData: array [Slot] of Copy;

  EntryKind: enum { NEVER, STORED, POISONED };
  Entry: record
    kind: EntryKind;
    page: Page;
    slot: Slot;
    version: Version;
  end;

  Status: enum { OK, POISON, ABORTED };
  ReadState: enum { MAPPED, FROM_DRAM, DONE };
  LaneRead: record
    state: ReadState;
    addr: Address;
    entry: Entry;
    aborted: boolean;
    epoch: Epoch;
    status: Status;
    zero: boolean;
    foreign: boolean;
    version: Version;
  end;

  BufferState: enum { FREE, OPEN, DRAINING };
  PageBuffer: record
    state: BufferState;
    page: Page;
    fill: Fill;
    slots: PageData;
  end;

  ReadRequest: record
    page: Page;
    slot: Slot;
    epoch: Epoch;
  end;

  OpKind: enum { LOOKUP, UPDATE };
  RemapOp: record
    kind: OpKind;
    addr: Address;
    entry: Entry;
  end;

  WayEntry: record
    valid: boolean;
    addr: Address;
    entry: Entry;
    dirty: boolean;
  end;

  Fetch: record
    addr: Address;
    entry: Entry;
    epoch: Epoch;
  end;

  Expect: record
    known: boolean;
    written: boolean;
    version: Version;
  end;

  HostRead: record
    addr: Address;
    expect: Expect;
    abortable: boolean;
  end;

  FlushState: enum { IDLE, WAIT_WRITES, LANES, REMAP };

var
  -- top: order FIFO, mapping credits, hazard scoreboard, flush
  order: array [0..READ_LIMIT-1] of HostRead;
  ordered: 0..READ_LIMIT;
  credits: array [Lane] of 0..CREDITS;
  board: array [Lane] of array [0..WRITES_IN_FLIGHT-1] of Address;
  boarded: array [Lane] of 0..WRITES_IN_FLIGHT;
  flush: FlushState;
  lane_flush: array [Lane] of boolean;

  -- write hub line on lw_
  hub: array [Lane] of Copy;

  -- lanes
  buffers: array [Lane] of array [Buffer] of PageBuffer;
  reads: array [Lane] of array [0..CREDITS-1] of LaneRead;
  mapped: array [Lane] of 0..CREDITS;
  discard: array [Lane] of 0..CHANNEL_SIZE;

  -- DRAM channels: read requests not yet answered, and the pages written
  channel: array [Lane] of array [0..CHANNEL_SIZE-1] of ReadRequest;
  queued: array [Lane] of 0..CHANNEL_SIZE;
  dram: array [Lane] of array [Page] of PageData;

  -- remap
  ops: array [0..QUEUE_SIZE-1] of RemapOp;
  opcount: 0..QUEUE_SIZE;
  ways: array [Way] of WayEntry;
  plru: Way;
  waiting: boolean;
  waiting_addr: Address;
  waiting_epoch: Epoch;
  wb_valid: boolean;
  wb_addr: Address;
  wb_entry: Entry;
  free: array [Lane] of array [Page] of boolean;
  remap_flush: boolean;

  -- fetch responses owed on rm_, backing store
  fetches: array [0..FETCHES_OWED-1] of Fetch;
  fetching: 0..FETCHES_OWED;
  rm_discard: 0..FETCHES_OWED;
  backing_lane0: array [Line] of Entry;
  backing_lane1: Entry;

  -- checker state
  written_lane0: array [Line] of boolean;
  written_lane1: boolean;
  known_lane0: array [Line] of boolean;
  known_lane1: boolean;
  pushed: array [Lane] of array [Page] of boolean;
  flushed: boolean;
  resets: Epoch;
  writes_left: 0..WRITE_BUDGET;
  reads_left: 0..READ_BUDGET;
  flushes_left: 0..FLUSH_BUDGET;

-- addresses
function Lane0(l: Line): Address;
var a: Address;
begin
  a.lane := 0;
  a.line := l;
  return a;
end;

function Lane1(): Address;
var a: Address;
begin
  a.lane := 1;
  undefine a.line;
  return a;
end;

function Same(a: Address; b: Address): boolean;
begin
  if a.lane != b.lane then return false; end;
  if a.lane = 1 then return true; end;
  return a.line = b.line;
end;

function Written(a: Address): boolean;
begin
  if a.lane = 1 then return written_lane1; else return written_lane0[a.line]; end;
end;

function Known(a: Address): boolean;
begin
  if a.lane = 1 then return known_lane1; else return known_lane0[a.line]; end;
end;

procedure SetWritten(a: Address);
begin
  if a.lane = 1 then
    written_lane1 := true;
    known_lane1 := true;
  else
    written_lane0[a.line] := true;
    known_lane0[a.line] := true;
  end;
end;

function Backing(a: Address): Entry;
begin
  if a.lane = 1 then return backing_lane1; else return backing_lane0[a.line]; end;
end;

procedure SetBacking(a: Address; e: Entry);
begin
  if a.lane = 1 then backing_lane1 := e; else backing_lane0[a.line] := e; end;
end;

function Boarded(a: Address): boolean;
begin
  for i := 0 to WRITES_IN_FLIGHT - 1 do
    if i < boarded[a.lane] then
      if Same(board[a.lane][i], a) then return true; end;
    end;
  end;
  return false;
end;

-- a host write supersedes every copy of its line
procedure AgeCopy(var c: Copy; a: Address);
begin
  if !isundefined(c.addr.lane) then
    if Same(c.addr, a) then c.version := 1; end;
  end;
end;

procedure AgeEntry(var e: Entry);
begin
  if !isundefined(e.kind) then
    if e.kind = POISONED then e.version := 1; end;
  end;
end;

procedure Supersede(a: Address);
begin
  for l: Lane do
    AgeCopy(hub[l], a);
    for b: Buffer do
      for s: Slot do AgeCopy(buffers[l][b].slots[s], a); end;
    end;
    for i := 0 to CREDITS - 1 do
      if i < mapped[l] then
        if Same(reads[l][i].addr, a) then
          AgeEntry(reads[l][i].entry);
          if reads[l][i].state = DONE & !isundefined(reads[l][i].version) then
            reads[l][i].version := 1;
          end;
        end;
      end;
    end;
    for p: Page do
      for s: Slot do AgeCopy(dram[l][p][s], a); end;
    end;
  end;
  for i := 0 to QUEUE_SIZE - 1 do
    if i < opcount then
      if ops[i].kind = UPDATE & Same(ops[i].addr, a) then AgeEntry(ops[i].entry); end;
    end;
  end;
  for w: Way do
    if ways[w].valid then
      if Same(ways[w].addr, a) then AgeEntry(ways[w].entry); end;
    end;
  end;
  if wb_valid then
    if Same(wb_addr, a) then AgeEntry(wb_entry); end;
  end;
  for i := 0 to FETCHES_OWED - 1 do
    if i < fetching then
      if Same(fetches[i].addr, a) then AgeEntry(fetches[i].entry); end;
    end;
  end;
  if a.lane = 1 then
    AgeEntry(backing_lane1);
  else
    AgeEntry(backing_lane0[a.line]);
  end;
  for i := 0 to READ_LIMIT - 1 do
    if i < ordered then
      if Same(order[i].addr, a) & order[i].expect.known then
        if order[i].expect.written then order[i].expect.version := 1; end;
      end;
    end;
  end;
end;

-- Bits that no mapping can reach any more are forgotten, so that states
-- differ only in what a read can still see.
function Points(e: Entry; p: Page; s: Slot): boolean;
begin
  if isundefined(e.kind) then return false; end;
  if e.kind != STORED then return false; end;
  return e.page = p & e.slot = s;
end;

function Referenced(l: Lane; p: Page; s: Slot): boolean;
begin
  for i := 0 to CREDITS - 1 do
    if i < mapped[l] then
      if reads[l][i].state = MAPPED & !reads[l][i].aborted then
        if Points(reads[l][i].entry, p, s) then return true; end;
      end;
    end;
  end;
  for i := 0 to CHANNEL_SIZE - 1 do
    if i < queued[l] then
      if channel[l][i].page = p & channel[l][i].slot = s then return true; end;
    end;
  end;
  for i := 0 to QUEUE_SIZE - 1 do
    if i < opcount then
      if ops[i].kind = UPDATE & ops[i].addr.lane = l then
        if Points(ops[i].entry, p, s) then return true; end;
      end;
    end;
  end;
  for w: Way do
    if ways[w].valid then
      if ways[w].addr.lane = l & Points(ways[w].entry, p, s) then return true; end;
    end;
  end;
  if wb_valid then
    if wb_addr.lane = l & Points(wb_entry, p, s) then return true; end;
  end;
  for i := 0 to FETCHES_OWED - 1 do
    if i < fetching then
      if fetches[i].addr.lane = l & Points(fetches[i].entry, p, s) then return true; end;
    end;
  end;
  if l = 1 then return Points(backing_lane1, p, s); end;
  for x: Line do
    if Points(backing_lane0[x], p, s) then return true; end;
  end;
  return false;
end;

procedure Collect();
begin
  for l: Lane do
    for p: Page do
      for s: Slot do
        if !Referenced(l, p, s) then
          undefine dram[l][p][s];
          for b: Buffer do
            if buffers[l][b].state != FREE then
              if buffers[l][b].page = p then undefine buffers[l][b].slots[s]; end;
            end;
          end;
        end;
      end;
    end;
  end;
end;

-- the mapping that the remap holds for a line
function Mapping(a: Address): Entry;
var e: Entry;
begin
  for w: Way do
    if ways[w].valid then
      if Same(ways[w].addr, a) then return ways[w].entry; end;
    end;
  end;
  if wb_valid then
    if Same(wb_addr, a) then return wb_entry; end;
  end;
  e := Backing(a);
  return e;
end;

-- where the lane's read issue takes a page from
function ReadsBuffer(l: Lane; b: Buffer; p: Page): boolean;
begin
  if buffers[l][b].state = FREE then return false; end;
  return buffers[l][b].page = p;
end;

function InBuffer(l: Lane; p: Page): boolean;
begin
  for b: Buffer do
    if ReadsBuffer(l, b, p) then return true; end;
  end;
  return false;
end;

function Located(l: Lane; p: Page; s: Slot): Copy;
begin
  for b: Buffer do
    if ReadsBuffer(l, b, p) then return buffers[l][b].slots[s]; end;
  end;
  return dram[l][p][s];
end;

-- ownership: the mapping of a settled line points at its newest bits
function Owned(a: Address): boolean;
var e: Entry;
var c: Copy;
begin
  if !Known(a) | Boarded(a) then return true; end;
  e := Mapping(a);
  if !Written(a) then return e.kind = NEVER; end;
  if e.kind = NEVER then return false; end;
  if e.kind = POISONED then return e.version = 0; end;
  c := Located(a.lane, e.page, e.slot);
  if isundefined(c.addr.lane) then return false; end;
  return Same(c.addr, a) & c.version = 0;
end;

function Distinct(x: Line; y: Line): boolean;
var a: Address;
var b: Address;
var e: Entry;
var f: Entry;
begin
  if x = y then return true; end;
  a := Lane0(x);
  b := Lane0(y);
  if !Known(a) | !Known(b) | Boarded(a) | Boarded(b) then return true; end;
  e := Mapping(a);
  f := Mapping(b);
  if e.kind != STORED | f.kind != STORED then return true; end;
  return e.page != f.page | e.slot != f.slot;
end;

-- lane helpers
function OpenBuffer(l: Lane): 0..1;
begin
  for b: Buffer do
    if buffers[l][b].state = OPEN then return 1; end;
  end;
  return 0;
end;

function FreeBuffers(l: Lane): 0..2;
var n: 0..2;
begin
  n := 0;
  for b: Buffer do
    if buffers[l][b].state = FREE then n := n + 1; end;
  end;
  return n;
end;

procedure ClearBuffer(var pb: PageBuffer);
begin
  pb.state := FREE;
  undefine pb.page;
  undefine pb.fill;
  undefine pb.slots;
end;

procedure Seal(l: Lane);
begin
  for b: Buffer do
    if buffers[l][b].state = OPEN then
      buffers[l][b].state := DRAINING;
      undefine buffers[l][b].fill;
    end;
  end;
end;

procedure PushUpdate(a: Address; e: Entry);
begin
  assert opcount < QUEUE_SIZE "op queue overflow";
  ops[opcount].kind := UPDATE;
  ops[opcount].addr := a;
  ops[opcount].entry := e;
  opcount := opcount + 1;
end;

procedure StoreLine(l: Lane; b: Buffer);
var s: Slot;
var e: Entry;
begin
  s := buffers[l][b].fill;
  buffers[l][b].slots[s] := hub[l];
  buffers[l][b].fill := s + 1;
  e.kind := STORED;
  e.page := buffers[l][b].page;
  e.slot := s;
  undefine e.version;
  PushUpdate(hub[l].addr, e);
  undefine hub[l];
end;

procedure OpenPage(l: Lane; p: Page);
var done: boolean;
begin
  assert free[l][p] "page not on the free list";
  free[l][p] := false;
  done := false;
  for b: Buffer do
    if !done & buffers[l][b].state = FREE then
      buffers[l][b].state := OPEN;
      buffers[l][b].page := p;
      buffers[l][b].fill := 0;
      done := true;
      StoreLine(l, b);
    end;
  end;
  assert done "no free page buffer";
end;

procedure Poison(l: Lane);
var e: Entry;
begin
  e.kind := POISONED;
  undefine e.page;
  undefine e.slot;
  e.version := hub[l].version;
  PushUpdate(hub[l].addr, e);
  undefine hub[l];
end;

function ListEmpty(l: Lane): boolean;
begin
  for p: Page do
    if free[l][p] then return false; end;
  end;
  return true;
end;

-- remap helpers
procedure DeliverMapping(a: Address; e: Entry; aborted: boolean);
var l: Lane;
var n: 0..CREDITS;
begin
  l := a.lane;
  n := mapped[l];
  assert n < CREDITS "mapping arrived at a full lane queue";
  reads[l][n].state := MAPPED;
  reads[l][n].addr := a;
  reads[l][n].aborted := aborted;
  if !aborted then reads[l][n].entry := e; end;
  mapped[l] := n + 1;
end;

-- ack_ reaches the scoreboard, which frees the oldest write of that lane
procedure Acknowledge(a: Address);
var l: Lane;
begin
  l := a.lane;
  assert boarded[l] > 0 "acknowledgment with no write in flight";
  assert Same(board[l][0], a) "acknowledgment out of update order";
  for i := 0 to WRITES_IN_FLIGHT - 1 do
    if i + 1 < WRITES_IN_FLIGHT then board[l][i] := board[l][i + 1]; end;
  end;
  undefine board[l][WRITES_IN_FLIGHT - 1];
  boarded[l] := boarded[l] - 1;
end;

function Other(w: Way): Way;
begin
  for v: Way do
    if v != w then return v; end;
  end;
  error "two ways";
end;

function Victim(): Way;
var v: Way;
begin
  v := plru;
  for w: Way do
    if !ways[w].valid then v := w; end;
  end;
  return v;
end;

-- a dirty victim needs the write-back buffer
function CanAllocate(): boolean;
var v: Way;
begin
  v := Victim();
  if !ways[v].valid then return true; end;
  return !(ways[v].dirty & wb_valid);
end;

procedure Allocate(a: Address; e: Entry; dirty: boolean);
var v: Way;
begin
  v := Victim();
  if ways[v].valid then
    if ways[v].dirty then
      assert !wb_valid "write-back buffer full";
      wb_valid := true;
      wb_addr := ways[v].addr;
      wb_entry := ways[v].entry;
    end;
  end;
  ways[v].valid := true;
  ways[v].addr := a;
  ways[v].entry := e;
  ways[v].dirty := dirty;
  plru := Other(v);
end;

function Hit(a: Address): boolean;
begin
  for w: Way do
    if ways[w].valid then
      if Same(ways[w].addr, a) then return true; end;
    end;
  end;
  return false;
end;

function FirstOp(): 0..QUEUE_SIZE;
begin
  for i := 0 to QUEUE_SIZE - 1 do
    if i < opcount then
      if ops[i].kind = LOOKUP then return i; end;
    end;
  end;
  return 0;
end;

procedure DropOp(n: 0..QUEUE_SIZE);
begin
  for i := 0 to QUEUE_SIZE - 1 do
    if i >= n & i + 1 < QUEUE_SIZE then ops[i] := ops[i + 1]; end;
  end;
  undefine ops[QUEUE_SIZE - 1];
  opcount := opcount - 1;
end;

-- the backing store answers fetches in order, after every earlier write-back
procedure SendFetch(a: Address);
begin
  assert fetching < FETCHES_OWED "fetch overflow";
  fetches[fetching].addr := a;
  fetches[fetching].entry := Backing(a);
  fetches[fetching].epoch := resets;
  fetching := fetching + 1;
end;

function Settled(): boolean;
begin
  for l: Lane do
    if boarded[l] != 0 then return false; end;
  end;
  return true;
end;

-- nothing in flight, so a planned reset loses nothing
function Quiet(): boolean;
begin
  if ordered != 0 | opcount != 0 | waiting then return false; end;
  for l: Lane do
    if mapped[l] != 0 | !isundefined(hub[l].addr.lane) then return false; end;
  end;
  return Settled();
end;

-- rst_core_n: every clk_core flop, and the tag sweep
procedure CoreReset(planned: boolean);
begin
  undefine order;
  ordered := 0;
  for l: Lane do
    credits[l] := CREDITS;
    undefine board[l];
    boarded[l] := 0;
    lane_flush[l] := false;
    undefine hub[l];
    for b: Buffer do ClearBuffer(buffers[l][b]); end;
    undefine reads[l];
    mapped[l] := 0;
    for p: Page do free[l][p] := false; end;
    if DRAM_SIDE_DISCARDS_OWED then discard[l] := queued[l]; end;
  end;
  flush := IDLE;
  undefine ops;
  opcount := 0;
  for w: Way do
    ways[w].valid := false;
    undefine ways[w].addr;
    undefine ways[w].entry;
    undefine ways[w].dirty;
  end;
  if REMAP_DISCARDS_OWED then rm_discard := fetching; end;
  waiting := false;
  undefine waiting_addr;
  undefine waiting_epoch;
  wb_valid := false;
  undefine wb_addr;
  undefine wb_entry;
  remap_flush := false;
  if !planned then
    for x: Line do known_lane0[x] := false; end;
    known_lane1 := false;
  end;
end;

-- rst_dram_n alone
procedure DramReset();
var none: Entry;
begin
  undefine none;
  for l: Lane do
    for i := 0 to CREDITS - 1 do
      if i < mapped[l] then
        if reads[l][i].state = FROM_DRAM then
          reads[l][i].state := DONE;
          reads[l][i].status := ABORTED;
          undefine reads[l][i].epoch;
        end;
      end;
    end;
    discard[l] := 0;

    -- accepted page writes are kept, owed read beats go with the front end
    if FRONT_END_SHARES_DRAM_RESET then
      undefine channel[l];
      queued[l] := 0;
    end;
  end;

  -- a fetch in flight is lost, and its lookup answers ABORTED
  if waiting then
    DeliverMapping(waiting_addr, none, true);
    waiting := false;
    undefine waiting_addr;
    undefine waiting_epoch;
  end;
  if BACKING_STORE_SHARES_DRAM_RESET then
    undefine fetches;
    fetching := 0;
  end;
  rm_discard := 0;

  for i := 0 to READ_LIMIT - 1 do
    if i < ordered then order[i].abortable := true; end;
  end;
end;

startstate
begin
  undefine order;
  ordered := 0;
  for l: Lane do
    credits[l] := CREDITS;
    undefine board[l];
    boarded[l] := 0;
    lane_flush[l] := false;
    undefine hub[l];
    for b: Buffer do ClearBuffer(buffers[l][b]); end;
    undefine reads[l];
    mapped[l] := 0;
    discard[l] := 0;
    undefine channel[l];
    queued[l] := 0;
    undefine dram[l];
    for p: Page do
      free[l][p] := false;
      pushed[l][p] := false;
    end;
  end;
  flush := IDLE;
  undefine ops;
  opcount := 0;
  for w: Way do
    ways[w].valid := false;
    undefine ways[w].addr;
    undefine ways[w].entry;
    undefine ways[w].dirty;
    plru := w;
  end;
  waiting := false;
  undefine waiting_addr;
  undefine waiting_epoch;
  wb_valid := false;
  undefine wb_addr;
  undefine wb_entry;
  remap_flush := false;
  undefine fetches;
  fetching := 0;
  rm_discard := 0;
  for x: Line do
    backing_lane0[x].kind := NEVER;
    undefine backing_lane0[x].page;
    undefine backing_lane0[x].slot;
    undefine backing_lane0[x].version;
    written_lane0[x] := false;
    known_lane0[x] := true;
  end;
  backing_lane1.kind := NEVER;
  undefine backing_lane1.page;
  undefine backing_lane1.slot;
  undefine backing_lane1.version;
  written_lane1 := false;
  known_lane1 := true;
  flushed := false;
  resets := 0;
  writes_left := WRITE_BUDGET;
  reads_left := READ_BUDGET;
  flushes_left := FLUSH_BUDGET;
end;

-- host operations
function CanWrite(a: Address): boolean;
begin
  return writes_left > 0 & flush = IDLE & boarded[a.lane] < WRITES_IN_FLIGHT & isundefined(hub[a.lane].addr.lane);
end;

procedure HostWrites(a: Address);
var l: Lane;
begin
  l := a.lane;
  Supersede(a);
  hub[l].addr := a;
  hub[l].version := 0;
  board[l][boarded[l]] := a;
  boarded[l] := boarded[l] + 1;
  SetWritten(a);
  writes_left := writes_left - 1;
  flushed := false;
end;

-- a read is held while its line has a write in flight or its lane has no credit
function CanRead(a: Address): boolean;
begin
  return reads_left > 0 & flush = IDLE & ordered < READ_LIMIT & credits[a.lane] > 0 & !Boarded(a) & opcount < QUEUE_SIZE;
end;

procedure HostReads(a: Address);
begin
  ops[opcount].kind := LOOKUP;
  ops[opcount].addr := a;
  opcount := opcount + 1;
  order[ordered].addr := a;
  order[ordered].abortable := false;
  order[ordered].expect.known := Known(a);
  if Known(a) then
    order[ordered].expect.written := Written(a);
    if Written(a) then order[ordered].expect.version := 0; end;
  end;
  ordered := ordered + 1;
  credits[a.lane] := credits[a.lane] - 1;
  reads_left := reads_left - 1;
  flushed := false;
end;

function CanWriteLane0(x: Line): boolean;
var a: Address;
begin
  a := Lane0(x);
  return CanWrite(a);
end;

function CanWriteLane1(): boolean;
var a: Address;
begin
  a := Lane1();
  return CanWrite(a);
end;

function CanReadLane0(x: Line): boolean;
var a: Address;
begin
  a := Lane0(x);
  return CanRead(a);
end;

function CanReadLane1(): boolean;
var a: Address;
begin
  a := Lane1();
  return CanRead(a);
end;

ruleset x: Line do
  rule "host writes a lane 0 line"
    CanWriteLane0(x)
  ==>
  var a: Address;
  begin
    a := Lane0(x);
    HostWrites(a);
  end;

  rule "host reads a lane 0 line"
    CanReadLane0(x)
  ==>
  var a: Address;
  begin
    a := Lane0(x);
    HostReads(a);
  end;
end;

rule "host writes the lane 1 line"
  CanWriteLane1()
==>
var a: Address;
begin
  a := Lane1();
  HostWrites(a);
end;

rule "host reads the lane 1 line"
  CanReadLane1()
==>
var a: Address;
begin
  a := Lane1();
  HostReads(a);
end;

-- Lane 0 gets each page once, pushed to an empty list. Lane 1 gets none, so
-- its line is poisoned whenever written.
function MayPush(l: Lane; p: Page): boolean;
begin
  return l = 0 & !pushed[l][p];
end;

ruleset l: Lane; p: Page do
  rule "host pushes a free page"
    flush = IDLE & MayPush(l, p) & ListEmpty(l)
  ==>
  begin
    free[l][p] := true;
    pushed[l][p] := true;
  end;
end;

rule "host writes FLUSH"
  flush = IDLE & flushes_left > 0
==>
begin
  flushes_left := flushes_left - 1;
  flush := WAIT_WRITES;
  flushed := false;
end;

rule "planned core reset after a flush"
  flushed & Quiet()
==>
begin
  CoreReset(true);
  flushed := false;
  Collect();
end;

rule "rst_core_n alone in mid-traffic"
  RESETS_ALONE & resets < RESET_LIMIT
==>
begin
  CoreReset(false);
  resets := resets + 1;
  Collect();
end;

rule "rst_dram_n alone in mid-traffic"
  RESETS_ALONE & resets < RESET_LIMIT
==>
begin
  DramReset();
  resets := resets + 1;
  Collect();
end;

-- flush sequence of the top
function LaneDrained(l: Lane): boolean;
begin
  for b: Buffer do
    if buffers[l][b].state != FREE then return false; end;
  end;
  return true;
end;

rule "flush: every write acknowledged"
  flush = WAIT_WRITES & Settled()
==>
begin
  if FLUSH_DRAINS_LANES then
    for l: Lane do lane_flush[l] := true; end;
    flush := LANES;
  else
    remap_flush := true;
    flush := REMAP;
  end;
end;

ruleset l: Lane do
  rule "lane seals its open page for a flush"
    lane_flush[l] & OpenBuffer(l) = 1 & FreeBuffers(l) = 1
  ==>
  begin
    Seal(l);
  end;
end;

rule "flush: every lane drained"
  flush = LANES & LaneDrained(0) & LaneDrained(1)
==>
begin
  for l: Lane do lane_flush[l] := false; end;
  remap_flush := true;
  flush := REMAP;
end;

ruleset w: Way do
  rule "remap flush moves a dirty entry to the write-back buffer"
    remap_flush & !wb_valid & ways[w].valid & ways[w].dirty
  ==>
  begin
    wb_valid := true;
    wb_addr := ways[w].addr;
    wb_entry := ways[w].entry;
    ways[w].dirty := false;
  end;
end;

function NoDirty(): boolean;
begin
  for w: Way do
    if ways[w].valid then
      if ways[w].dirty then return false; end;
    end;
  end;
  return true;
end;

rule "flush: every dirty entry written back"
  flush = REMAP & !wb_valid & NoDirty()
==>
begin
  remap_flush := false;
  flush := IDLE;
  flushed := true;
end;

-- packer: the update leaves on up_ with the line
function Packing(l: Lane): boolean;
begin
  return !isundefined(hub[l].addr.lane) & opcount < QUEUE_SIZE;
end;

ruleset l: Lane; b: Buffer do
  rule "lane stores a line in its open page"
    Packing(l) & buffers[l][b].state = OPEN & buffers[l][b].fill < SLOTS
  ==>
  begin
    StoreLine(l, b);
  end;
end;

-- a page is sealed when it is full or when the next line does not fit
ruleset l: Lane; p: Page do
  rule "lane seals its open page and opens a free page"
    Packing(l) & OpenBuffer(l) = 1 & FreeBuffers(l) = 1 & free[l][p]
  ==>
  begin
    Seal(l);
    OpenPage(l, p);
  end;

  rule "lane opens a free page"
    Packing(l) & OpenBuffer(l) = 0 & free[l][p]
  ==>
  begin
    OpenPage(l, p);
  end;
end;

ruleset l: Lane do
  rule "lane seals its open page, free list empty, line poisoned"
    Packing(l) & OpenBuffer(l) = 1 & FreeBuffers(l) = 1 & ListEmpty(l)
  ==>
  begin
    Seal(l);
    Poison(l);
  end;

  rule "lane has no page, free list empty, line poisoned"
    Packing(l) & OpenBuffer(l) = 0 & ListEmpty(l)
  ==>
  begin
    Poison(l);
  end;
end;

-- drain: all beats of a sealed page, in beat order
ruleset l: Lane; b: Buffer do
  rule "lane writes its sealed page to DRAM"
    buffers[l][b].state = DRAINING
  ==>
  begin
    dram[l][buffers[l][b].page] := buffers[l][b].slots;
    ClearBuffer(buffers[l][b]);
  end;
end;

-- the bits a read found, which the read hub checks against the request
procedure Take(var r: LaneRead; c: Copy);
begin
  r.foreign := true;
  if !isundefined(c.addr.lane) then
    if Same(c.addr, r.addr) then
      r.foreign := false;
      r.version := c.version;
    end;
  end;
  if r.foreign then undefine r.version; end;
end;

-- read issue, in mapping order
function NextIssue(l: Lane): 0..CREDITS;
begin
  for i := 0 to CREDITS - 1 do
    if i < mapped[l] then
      if reads[l][i].state = MAPPED then return i; end;
    end;
  end;
  return CREDITS;
end;

function CanIssue(l: Lane): boolean;
var i: 0..CREDITS;
begin
  i := NextIssue(l);
  if i = CREDITS then return false; end;
  if reads[l][i].aborted then return true; end;
  if reads[l][i].entry.kind != STORED then return true; end;
  return InBuffer(l, reads[l][i].entry.page) | queued[l] < CHANNEL_SIZE;
end;

ruleset l: Lane do
  rule "lane issues a read"
    CanIssue(l)
  ==>
  var i: 0..CREDITS;
  var n: 0..CHANNEL_SIZE;
  var e: Entry;
  var c: Copy;
  begin
    i := NextIssue(l);
    e := reads[l][i].entry;
    if reads[l][i].aborted then
      reads[l][i].state := DONE;
      reads[l][i].status := ABORTED;
    elsif e.kind = NEVER then
      reads[l][i].state := DONE;
      reads[l][i].status := OK;
      reads[l][i].zero := true;
      reads[l][i].foreign := false;
    elsif e.kind = POISONED then
      reads[l][i].state := DONE;
      reads[l][i].status := POISON;
      reads[l][i].zero := false;
      reads[l][i].foreign := false;
      reads[l][i].version := e.version;
    elsif InBuffer(l, e.page) then
      c := Located(l, e.page, e.slot);
      reads[l][i].state := DONE;
      reads[l][i].status := OK;
      reads[l][i].zero := false;
      Take(reads[l][i], c);
    else
      n := queued[l];
      channel[l][n].page := e.page;
      channel[l][n].slot := e.slot;
      channel[l][n].epoch := resets;
      queued[l] := n + 1;
      reads[l][i].state := FROM_DRAM;
      reads[l][i].epoch := resets;
    end;
    undefine reads[l][i].entry;
    undefine reads[l][i].aborted;
    Collect();
  end;
end;

-- DRAM channel: page writes and reads in the order accepted
function DramWaiter(l: Lane): 0..CREDITS;
begin
  for i := 0 to CREDITS - 1 do
    if i < mapped[l] then
      if reads[l][i].state = FROM_DRAM then return i; end;
    end;
  end;
  return CREDITS;
end;

procedure PopChannel(l: Lane);
begin
  for i := 0 to CHANNEL_SIZE - 1 do
    if i + 1 < CHANNEL_SIZE then channel[l][i] := channel[l][i + 1]; end;
  end;
  undefine channel[l][CHANNEL_SIZE - 1];
  queued[l] := queued[l] - 1;
end;

ruleset l: Lane do
  -- the beats of a read reach the lane's clk_dram side, which passes them to
  -- the oldest read waiting for DRAM unless they are owed to a reset
  rule "channel answers a read"
    queued[l] > 0 & (discard[l] > 0 | DramWaiter(l) < CREDITS)
  ==>
  var i: 0..CREDITS;
  var c: Copy;
  begin
    if discard[l] > 0 then
      discard[l] := discard[l] - 1;
    else
      i := DramWaiter(l);
      assert channel[l][0].epoch = reads[l][i].epoch "beat owed to an earlier request taken as data";
      c := dram[l][channel[l][0].page][channel[l][0].slot];
      reads[l][i].state := DONE;
      reads[l][i].status := OK;
      reads[l][i].zero := false;
      undefine reads[l][i].epoch;
      Take(reads[l][i], c);
    end;
    PopChannel(l);
    Collect();
  end;
end;

-- read hub: lanes in request order onto hr_
ruleset l: Lane do
  rule "read hub returns a line on hr_"
    mapped[l] > 0 & ordered > 0 & order[0].addr.lane = l & reads[l][0].state = DONE
  ==>
  begin
    assert Same(reads[l][0].addr, order[0].addr) "response out of request order";
    if reads[l][0].status = ABORTED then
      assert order[0].abortable "ABORTED without a DRAM reset";
    elsif order[0].expect.known then
      if !order[0].expect.written then
        assert reads[l][0].zero & reads[l][0].status = OK "never-written line did not read as zero";
      else
        assert !reads[l][0].zero "written line read as zero";
        assert !reads[l][0].foreign "read returned the bits of another line or of no line";
        assert reads[l][0].version = order[0].expect.version "read did not return the last write before it";
      end;
    end;
    for i := 0 to CREDITS - 1 do
      if i + 1 < CREDITS then reads[l][i] := reads[l][i + 1]; end;
    end;
    undefine reads[l][CREDITS - 1];
    mapped[l] := mapped[l] - 1;
    credits[l] := credits[l] + 1;
    for i := 0 to READ_LIMIT - 1 do
      if i + 1 < READ_LIMIT then order[i] := order[i + 1]; end;
    end;
    undefine order[READ_LIMIT - 1];
    ordered := ordered - 1;
  end;
end;

-- remap: the first waiting lookup, else the oldest update
function CanTake(): boolean;
var i: 0..QUEUE_SIZE;
var a: Address;
begin
  if waiting | opcount = 0 then return false; end;
  i := FirstOp();
  a := ops[i].addr;
  if Hit(a) then return true; end;
  if ops[i].kind = UPDATE then return CanAllocate(); end;
  if wb_valid then
    if Same(wb_addr, a) then return CanAllocate(); end;
  end;
  return fetching < FETCHES_OWED;
end;

rule "remap takes an op"
  CanTake()
==>
var i: 0..QUEUE_SIZE;
var op: RemapOp;
var a: Address;
var none: Entry;
begin
  undefine none;
  i := FirstOp();
  op := ops[i];
  a := op.addr;
  DropOp(i);
  if Hit(a) then
    for w: Way do
      if ways[w].valid then
        if Same(ways[w].addr, a) then
          if op.kind = UPDATE then
            ways[w].entry := op.entry;
            ways[w].dirty := true;
          else
            DeliverMapping(a, ways[w].entry, false);
          end;
          plru := Other(w);
        end;
      end;
    end;
    if op.kind = UPDATE then Acknowledge(a); end;
  elsif op.kind = UPDATE then
    Allocate(a, op.entry, true);
    Acknowledge(a);
  elsif wb_valid & Same(wb_addr, a) then
    Allocate(a, wb_entry, false);
    DeliverMapping(a, wb_entry, false);
  else
    SendFetch(a);
    waiting := true;
    waiting_addr := a;
    waiting_epoch := resets;
  end;
  Collect();
end;

rule "write-back leaves on rm_"
  wb_valid
==>
begin
  SetBacking(wb_addr, wb_entry);
  wb_valid := false;
  undefine wb_addr;
  undefine wb_entry;
  Collect();
end;

rule "fetch response reaches the remap"
  fetching > 0 & (rm_discard > 0 | (waiting & CanAllocate()))
==>
begin
  if rm_discard > 0 then
    rm_discard := rm_discard - 1;
  else
    assert fetches[0].epoch = waiting_epoch "response owed to an earlier fetch taken for a later lookup";
    assert Same(fetches[0].addr, waiting_addr) "response for another line";
    Allocate(waiting_addr, fetches[0].entry, false);
    DeliverMapping(waiting_addr, fetches[0].entry, false);
    waiting := false;
    undefine waiting_addr;
    undefine waiting_epoch;
  end;
  for i := 0 to FETCHES_OWED - 1 do
    if i + 1 < FETCHES_OWED then fetches[i] := fetches[i + 1]; end;
  end;
  undefine fetches[FETCHES_OWED - 1];
  fetching := fetching - 1;
  Collect();
end;

-- properties
function OwnedLane0(x: Line): boolean;
var a: Address;
begin
  a := Lane0(x);
  return Owned(a);
end;

function OwnedLane1(): boolean;
var a: Address;
begin
  a := Lane1();
  return Owned(a);
end;

invariant "every settled line is where its mapping says"
  OwnedLane1() & forall x: Line do OwnedLane0(x) end;

invariant "no two lines own one slot"
  forall x: Line do forall y: Line do Distinct(x, y) end end;

-- the run has used its budget and drained, so stopping here is no deadlock
rule "run complete"
  writes_left = 0 & reads_left = 0 & flushes_left = 0 & Quiet() & flush = IDLE
==>
begin
end;

liveness "every read answered and every write settled"
  ordered = 0 & Settled();
