const
  CANDS: 3;
  ENTRIES: 2;
  QUADS: 2;
  LOCK_MAX: 4;

  -- Tiles below SET0_TILES map to set 0 and the rest to set 1, whose way is the last.
  -- A footprint meets a set at most once, as the set index guarantees.
  SET0_WAYS: 2;
  SET0_TILES: 3;
  SET1_WAYS: 0;
  SET1_TILES: 0;
  WAYS: SET0_WAYS + SET1_WAYS;
  TILES: SET0_TILES + SET1_TILES;

  FIX_RESERVATION: true;
  FIX_DRAIN_PARKED: true;
  FIX_WRITTEN_STATE: true;
  FIX_GIVE_BACK: true;

type
  Cand: scalarset(CANDS);
  Entry: scalarset(ENTRIES);
  Tile: 0..TILES-1;
  TileOrNone: 0..TILES;
  Way: 0..WAYS-1;
  Set: 0..1;
  Quad: 0..QUADS-1;
  Rank: 0..CANDS-1;
  Gen: 0..1;
  Count: 0..LOCK_MAX;

  CandState: enum { Idle, Issued, Parked, Retrying, Waiting, Complete, Streaming };
  HoldKind: enum { Ready, Merged };
  EntryState: enum { Free, Fetching, Written };
  Outcome: enum { Merge, WrittenHit, TagHit, Miss };

  CandRecord: record
    state: CandState;
    tiles: 1..QUADS;
    tile: array [Quad] of Tile;
    next: 0..QUADS;                 -- lookup index, then stream index
    hold: array [Quad] of HoldKind;
    way: array [Quad] of Way;
    entry: array [Quad] of Entry;
    outstanding: 0..QUADS;
    gen: Gen;
    age: Rank;
    stamp: Rank;                    -- completion order
    watched: boolean;               -- held the starved set at the first park
  end;

  EntryRecord: record
    state: EntryState;
    tile: Tile;
    way: Way;
    sent: boolean;                  -- AR issued
    beats: 0..2;
    waiter: array [Cand] of boolean;
    watched: boolean;
  end;

  TagRecord: record
    valid: boolean;
    key: Tile;
  end;

  DataRecord: record
    key: Tile;
    gen: Gen;
    beats: 0..2;
  end;

var
  cand: array [Cand] of CandRecord;
  pmt: array [Entry] of EntryRecord;
  tag: array [Way] of TagRecord;
  data: array [Way] of DataRecord;
  lock: array [Way] of Count;
  queue: array [Rank] of Cand;       -- lookups in issue order
  queued: 0..CANDS;
  noc: array [Entry] of 0..2;        -- R beats still in the NoC
  gen: Gen;
  drain: boolean;
  reserved: boolean;
  reserve_way: Way;
  reserve_owner: Cand;
  armed: boolean;                    -- starvation watch running
  armed_owner: Cand;
  armed_set: Set;

-- HELPERS

function SetOfTile(t: Tile): Set;
begin
  if t < SET0_TILES then return 0; else return 1; end;
end;

function SetOfWay(w: Way): Set;
begin
  if w < SET0_WAYS then return 0; else return 1; end;
end;

function Busy(c: Cand): boolean;
begin
  return cand[c].state != Idle;
end;

function IsParked(c: Cand): boolean;
begin
  return cand[c].state = Parked | cand[c].state = Retrying;
end;

function OlderParked(c: Cand): boolean;
begin
  return exists d: Cand do d != c & IsParked(d) & cand[d].age < cand[c].age end;
end;

function Refilling(w: Way): boolean;
begin
  return exists e: Entry do pmt[e].state != Free & pmt[e].way = w end;
end;

function Holds(c: Cand; w: Way): boolean;
begin
  return Busy(c) & exists q: Quad do !isundefined(cand[c].hold[q]) & cand[c].way[q] = w end;
end;

function BlockedFor(c: Cand; w: Way): boolean;
begin
  return FIX_RESERVATION & reserved & reserve_way = w & reserve_owner != c;
end;

function Victim(c: Cand; s: Set; w: Way): boolean;
begin
  return SetOfWay(w) = s & lock[w] = 0 & !BlockedFor(c, w);
end;

function FreeEntry(): boolean;
begin
  return exists e: Entry do pmt[e].state = Free end;
end;

function MatchEntry(t: Tile; s: EntryState): boolean;
begin
  return exists e: Entry do pmt[e].state = s & pmt[e].tile = t & !BlockedFor(queue[0], pmt[e].way) end;
end;

function TagHitWay(t: Tile; w: Way): boolean;
begin
  return SetOfWay(w) = SetOfTile(t) & tag[w].valid & tag[w].key = t & !Refilling(w) & !BlockedFor(queue[0], w);
end;

function HeadTile(): Tile;
begin
  return cand[queue[0]].tile[cand[queue[0]].next];
end;

function LookupOutcome(): Outcome;
var t: Tile;
begin
  t := HeadTile();
  if MatchEntry(t, Fetching) | (!FIX_WRITTEN_STATE & MatchEntry(t, Written)) then
    return Merge;
  elsif MatchEntry(t, Written) then
    return WrittenHit;
  elsif exists w: Way do TagHitWay(t, w) end then
    return TagHit;
  else
    return Miss;
  end;
end;

function HeadLooking(): boolean;
begin
  return queued > 0 & cand[queue[0]].next < cand[queue[0]].tiles;
end;

-- LOCK COUNTS

procedure TakeLock(w: Way);
begin
  if lock[w] = LOCK_MAX then
    error "lock count overflow";
  end;
  lock[w] := lock[w] + 1;
end;

procedure DropLock(w: Way);
begin
  if lock[w] = 0 then
    error "lock count underflow";
  end;
  lock[w] := lock[w] - 1;

  -- dead data
  if lock[w] = 0 & !tag[w].valid then
    undefine data[w];
  end;
end;

-- QUEUE AND RANKS

procedure PopQueue();
begin
  for i: Rank do
    if i < queued - 1 then
      queue[i] := queue[i + 1];
    end;
  end;
  queued := queued - 1;
  undefine queue[queued];
end;

procedure PushQueue(c: Cand);
begin
  queue[queued] := c;
  queued := queued + 1;
end;

function CompleteCount(): 0..CANDS;
var n: 0..CANDS;
begin
  n := 0;
  for d: Cand do
    if cand[d].state = Complete | cand[d].state = Streaming then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure MarkComplete(c: Cand);
begin
  cand[c].stamp := CompleteCount();
  cand[c].state := Complete;
end;

-- PARK AND GIVE BACK

procedure GiveBack(c: Cand);
begin
  for q: Quad do
    if !isundefined(cand[c].hold[q]) then
      if cand[c].hold[q] = Merged then
        pmt[cand[c].entry[q]].waiter[c] := false;
        cand[c].outstanding := cand[c].outstanding - 1;
      end;
      DropLock(cand[c].way[q]);
      undefine cand[c].hold[q];
      undefine cand[c].way[q];
      undefine cand[c].entry[q];
    end;
  end;
  cand[c].next := 0;
end;

procedure Disarm(c: Cand);
begin
  if armed & armed_owner = c then
    armed := false;
    undefine armed_owner;
    undefine armed_set;
    for d: Cand do
      cand[d].watched := false;
    end;
    for e: Entry do
      pmt[e].watched := false;
    end;
  end;
end;

procedure Park(c: Cand; set_full: boolean; s: Set);
var retry: boolean;
begin
  retry := cand[c].state = Retrying;

  -- starvation watch
  if armed & armed_owner = c & retry & set_full & armed_set = s then
    if !(exists d: Cand do cand[d].watched end) & !(exists e: Entry do pmt[e].watched end) then
      error "oldest parked candidate starved: every holder it met has gone, and its set is full again";
    end;
  end;

  if FIX_GIVE_BACK then
    GiveBack(c);
    cand[c].watched := false;
  end;
  cand[c].state := Parked;
  PopQueue();

  if armed & armed_owner = c & set_full & armed_set != s then
    Disarm(c);
  end;
  if !OlderParked(c) & set_full & !armed then
    armed := true;
    armed_owner := c;
    armed_set := s;
    for d: Cand do
      cand[d].watched := d != c & exists w: Way do SetOfWay(w) = s & Holds(d, w) end;
    end;
    for e: Entry do
      pmt[e].watched := pmt[e].state != Free;
    end;
  end;

  -- reserve a way of the full set
  if FIX_RESERVATION & set_full & !reserved & !OlderParked(c) then
    reserved := true;
    reserve_owner := c;
    for w: Way do
      if SetOfWay(w) = s & (isundefined(reserve_way) | lock[w] < lock[reserve_way]) then
        reserve_way := w;
      end;
    end;
  end;
end;

procedure FinishLookup(c: Cand);
begin
  if reserved & reserve_owner = c then
    reserved := false;
    undefine reserve_owner;
    undefine reserve_way;
  end;
  Disarm(c);
  PopQueue();
  if cand[c].outstanding = 0 then
    MarkComplete(c);
  else
    cand[c].state := Waiting;
  end;
end;

-- FREE A CANDIDATE

procedure FreeCand(c: Cand);
var age: Rank;
    stamp: Rank;
begin
  age := cand[c].age;
  stamp := cand[c].stamp;
  undefine cand[c];
  cand[c].state := Idle;
  cand[c].watched := false;
  for d: Cand do
    if Busy(d) & cand[d].age > age then
      cand[d].age := cand[d].age - 1;
    end;
    if (cand[d].state = Complete | cand[d].state = Streaming) & cand[d].stamp > stamp then
      cand[d].stamp := cand[d].stamp - 1;
    end;
  end;
end;

-- COMPLETION

procedure SendCompletion(e: Entry);
begin
  pmt[e].state := Written;
  undefine pmt[e].sent;
  undefine pmt[e].beats;
  for c: Cand do
    if pmt[e].waiter[c] then
      pmt[e].waiter[c] := false;
      if !(cand[c].state = Issued | cand[c].state = Retrying | cand[c].state = Waiting | cand[c].state = Parked) then
        error "completion for a candidate that is not waiting";
      end;
      if !(exists q: Quad do !isundefined(cand[c].hold[q]) & cand[c].hold[q] = Merged & cand[c].entry[q] = e end) then
        error "completion for a candidate without a waiter bit";
      end;
      for q: Quad do
        if !isundefined(cand[c].hold[q]) & cand[c].hold[q] = Merged & cand[c].entry[q] = e then
          cand[c].hold[q] := Ready;
          undefine cand[c].entry[q];
          cand[c].outstanding := cand[c].outstanding - 1;
        end;
      end;
      if cand[c].state = Waiting & cand[c].outstanding = 0 then
        MarkComplete(c);
      end;
    end;
  end;
end;

startstate "empty engine"
begin
  undefine cand;
  for c: Cand do
    cand[c].state := Idle;
    cand[c].watched := false;
  end;
  undefine pmt;
  for e: Entry do
    pmt[e].state := Free;
    pmt[e].watched := false;
    noc[e] := 0;
  end;
  undefine tag;
  undefine data;
  for w: Way do
    tag[w].valid := false;
    lock[w] := 0;
  end;
  undefine queue;
  queued := 0;
  gen := 0;
  drain := false;
  reserved := false;
  undefine reserve_way;
  undefine reserve_owner;
  armed := false;
  undefine armed_owner;
  undefine armed_set;
end;

-- ACCEPT

ruleset c: Cand; first: Tile; second: TileOrNone do
  rule "accept candidate"
    cand[c].state = Idle & !drain &
    (second = TILES | SetOfTile(second) != SetOfTile(first))
  ==>
  var n: 0..CANDS;
  begin
    n := 0;
    for d: Cand do
      if Busy(d) then
        n := n + 1;
      end;
    end;
    cand[c].state := Issued;
    cand[c].tile[0] := first;
    if second = TILES then
      cand[c].tiles := 1;
    else
      cand[c].tiles := 2;
      cand[c].tile[1] := second;
    end;
    cand[c].next := 0;
    cand[c].outstanding := 0;
    cand[c].gen := gen;
    cand[c].age := n;
    cand[c].watched := false;
    PushQueue(c);
  end;
end;

-- LOOKUP

rule "look up: merge, hit or park"
  queued > 0 & (!HeadLooking() | LookupOutcome() != Miss |
                OlderParked(queue[0]) | !FreeEntry() |
                !(exists w: Way do Victim(queue[0], SetOfTile(HeadTile()), w) end))
==>
var c: Cand;
    q: Quad;
    t: Tile;
    s: Set;
    o: Outcome;
begin
  c := queue[0];
  if !HeadLooking() then
    FinishLookup(c);
  else
    q := cand[c].next;
    t := HeadTile();
    s := SetOfTile(t);
    o := LookupOutcome();
    if o = Merge then
      for e: Entry do
        if pmt[e].state != Free & pmt[e].tile = t then
          pmt[e].waiter[c] := true;
          cand[c].hold[q] := Merged;
          cand[c].entry[q] := e;
          cand[c].way[q] := pmt[e].way;
          cand[c].outstanding := cand[c].outstanding + 1;
          TakeLock(pmt[e].way);
        end;
      end;
      cand[c].next := q + 1;
    elsif o = WrittenHit then
      for e: Entry do
        if pmt[e].state = Written & pmt[e].tile = t then
          cand[c].hold[q] := Ready;
          cand[c].way[q] := pmt[e].way;
          TakeLock(pmt[e].way);
        end;
      end;
      cand[c].next := q + 1;
    elsif o = TagHit then
      for w: Way do
        if TagHitWay(t, w) then
          cand[c].hold[q] := Ready;
          cand[c].way[q] := w;
          TakeLock(w);
        end;
      end;
      cand[c].next := q + 1;
    else
      Park(c, !OlderParked(c) & !(exists w: Way do Victim(c, s, w) end), s);
    end;
  end;
end;

ruleset w: Way; e: Entry do
  rule "look up: allocate"
    HeadLooking() & LookupOutcome() = Miss & !OlderParked(queue[0]) &
    pmt[e].state = Free & Victim(queue[0], SetOfTile(HeadTile()), w)
  ==>
  var c: Cand;
      q: Quad;
  begin
    c := queue[0];
    q := cand[c].next;

    -- ownership
    if Refilling(w) | exists d: Cand do Holds(d, w) end then
      error "victim way is held";
    end;
    if exists d: Cand do d != c & IsParked(d) & cand[d].age < cand[c].age end then
      error "allocation out of candidate order";
    end;

    pmt[e].state := Fetching;
    pmt[e].tile := HeadTile();
    pmt[e].way := w;
    pmt[e].sent := false;
    pmt[e].beats := 0;
    for d: Cand do
      pmt[e].waiter[d] := d = c;
    end;
    pmt[e].watched := false;
    TakeLock(w);
    TakeLock(w);
    cand[c].hold[q] := Merged;
    cand[c].entry[q] := e;
    cand[c].way[q] := w;
    cand[c].outstanding := cand[c].outstanding + 1;
    cand[c].next := q + 1;
    if reserved & reserve_owner = c & SetOfWay(reserve_way) = SetOfWay(w) then
      reserved := false;
      undefine reserve_owner;
      undefine reserve_way;
    end;
  end;
end;

-- AXI

ruleset e: Entry do
  rule "AR issue"
    pmt[e].state = Fetching & !pmt[e].sent
  ==>
  begin
    pmt[e].sent := true;
    noc[e] := 2;
  end;

  rule "R beat"
    noc[e] > 0
  ==>
  var w: Way;
  begin
    noc[e] := noc[e] - 1;
    if pmt[e].state != Fetching | !pmt[e].sent | pmt[e].beats = 2 then
      error "R beat for an entry that is not fetching";
    end;
    w := pmt[e].way;

    -- data
    if exists d: Cand do Busy(d) & exists q: Quad do
         !isundefined(cand[d].hold[q]) & cand[d].hold[q] = Ready & cand[d].way[q] = w end end then
      error "fill overwrites a tile that a window holds";
    end;

    data[w].key := pmt[e].tile;
    data[w].gen := gen;
    if pmt[e].beats = 0 then
      data[w].beats := 1;
    else
      data[w].beats := 2;
    end;
    pmt[e].beats := pmt[e].beats + 1;
    if pmt[e].beats = 2 then
      SendCompletion(e);
    end;
  end;

  -- TAG WRITE AND FREE

  rule "tag write, free entry"
    pmt[e].state = Written
  ==>
  var w: Way;
  begin
    if exists c: Cand do pmt[e].waiter[c] end then
      error "entry freed with a waiter bit set";
    end;
    w := pmt[e].way;
    tag[w].valid := true;
    tag[w].key := pmt[e].tile;
    undefine pmt[e];
    pmt[e].state := Free;
    pmt[e].watched := false;
    DropLock(w);
  end;
end;

-- RELEASE AND STREAM

ruleset c: Cand do
  rule "release"
    cand[c].state = Complete & cand[c].stamp = 0 &
    !(exists d: Cand do cand[d].state = Streaming end)
  ==>
  begin
    if cand[c].outstanding != 0 | cand[c].next != cand[c].tiles then
      error "release of an incomplete candidate";
    end;
    cand[c].state := Streaming;
    cand[c].next := 0;
  end;

  rule "read tile, retire lock"
    cand[c].state = Streaming
  ==>
  var q: Quad;
      w: Way;
  begin
    q := cand[c].next;
    w := cand[c].way[q];
    if cand[c].hold[q] != Ready then
      error "window reads a tile that it does not hold";
    end;
    if isundefined(data[w].key) | data[w].key != cand[c].tile[q] | data[w].gen != cand[c].gen | data[w].beats != 2 then
      error "window reads a tile of another key or frame";
    end;
    DropLock(w);
    undefine cand[c].hold[q];
    undefine cand[c].way[q];
    if q + 1 = cand[c].tiles then
      FreeCand(c);
    else
      cand[c].next := q + 1;
    end;
  end;

  -- RETRY

  rule "retry oldest parked"
    cand[c].state = Parked & !OlderParked(c)
  ==>
  begin
    cand[c].state := Retrying;
    PushQueue(c);
  end;
end;

-- INVALIDATE

rule "invalidate request"
  !drain
==>
begin
  drain := true;
end;

rule "invalidate apply"
  drain & queued = 0 &
  !(exists e: Entry do pmt[e].state != Free end) &
  (!FIX_DRAIN_PARKED | !(exists c: Cand do IsParked(c) end))
==>
begin
  gen := 1 - gen;
  undefine tag;
  for w: Way do
    tag[w].valid := false;
    if lock[w] = 0 then
      undefine data[w];
    end;
  end;
  drain := false;
end;

-- INVARIANTS

function HolderCount(w: Way): Count;
var n: 0..LOCK_MAX * 2;
begin
  n := 0;
  for e: Entry do
    if pmt[e].state != Free & pmt[e].way = w then
      n := n + 1;
    end;
  end;
  for c: Cand do
    for q: Quad do
      if Busy(c) & !isundefined(cand[c].hold[q]) & cand[c].way[q] = w then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

invariant "lock count equals holders"
  forall w: Way do lock[w] = HolderCount(w) end;

invariant "a way is refilled by at most one entry"
  forall e: Entry do forall f: Entry do
    e = f | pmt[e].state = Free | pmt[f].state = Free | pmt[e].way != pmt[f].way
  end end;

invariant "a tile is fetched by at most one entry"
  forall e: Entry do forall f: Entry do
    e = f | pmt[e].state = Free | pmt[f].state = Free | pmt[e].tile != pmt[f].tile
  end end;

invariant "a valid tag names the tile in its data"
  forall w: Way do
    !tag[w].valid | Refilling(w) |
    (data[w].key = tag[w].key & data[w].gen = gen & data[w].beats = 2)
  end;

-- A victim keeps its old tag until the fill's tag write, and lookups ignore it meanwhile.
invariant "a tile is valid in at most one way"
  forall v: Way do forall w: Way do
    v = w | !tag[v].valid | !tag[w].valid | Refilling(v) | Refilling(w) | tag[v].key != tag[w].key
  end end;

invariant "releases follow completion order"
  forall c: Cand do forall d: Cand do
    c = d | !(cand[c].state = Complete | cand[c].state = Streaming) |
    !(cand[d].state = Complete | cand[d].state = Streaming) | cand[c].stamp != cand[d].stamp
  end end;

-- DEADLOCK

ruleset c: Cand do
  liveness "every accepted candidate is released" cand[c].state = Idle;
end;

-- SITUATIONS

cover "merge onto a fill with a beat in" exists e: Entry do pmt[e].state = Fetching & pmt[e].beats = 1 & exists c: Cand do pmt[e].waiter[c] & cand[c].age > 0 end end;
cover "written entry seen as a hit" exists e: Entry do pmt[e].state = Written & exists c: Cand do Holds(c, pmt[e].way) end end;
cover "both ways of set 0 refilled at once" SET0_WAYS = 1 | forall w: Way do SetOfWay(w) = 1 | Refilling(w) end;
cover "two candidates parked" exists c: Cand do exists d: Cand do c != d & cand[c].state = Parked & cand[d].state = Parked end end;
cover "parked with the PMT full" (exists c: Cand do cand[c].state = Parked end) & !FreeEntry();
cover "hit released before an older miss" exists c: Cand do exists d: Cand do cand[c].state = Streaming & cand[d].state = Waiting & cand[d].age < cand[c].age end end;
cover "reservation held" reserved;
cover "drain waits on a parked candidate" drain & queued = 0 & !(exists e: Entry do pmt[e].state != Free end) & exists c: Cand do cand[c].state = Parked end;
