const
  CANDS: 3;
  ENTRIES: 2;
  TILES: 3;                         -- all in one set, whose two ways share one tag word
  LOCK_MAX: 4;

  LATE_STAGE: false;                -- one more register stage before the PMT stage
  INVALIDATE: true;                 -- invalidate commands and their drain
  FIX_HELD_WORDS: true;
  FIX_RMW: true;
  FIX_COMPLETION_BYPASS: true;
  FIX_RESERVATION: true;
  FIX_DRAIN_PARKED: true;
  FIX_UPDATE_BYPASS: true;

type
  Cand: scalarset(CANDS);
  Entry: 0..ENTRIES-1;
  EntryOrNone: 0..ENTRIES;
  Tile: 0..TILES-1;
  TileOrNone: 0..TILES;
  Way: 0..1;
  Rank: 0..CANDS-1;
  Gen: 0..1;
  Count: 0..LOCK_MAX;

  CandState: enum { Idle, Queued, Looking, Parked, Waiting, Complete, Streaming };
  HoldKind: enum { Ready, Merged };
  EntryState: enum { Free, Fetching, Written };
  Outcome: enum { Hit, Merge, Allocate, Park };

  WayTag: record
    valid: boolean;
    key: Tile;
  end;
  TagWord: array [Way] of WayTag;
  CandMask: array [Cand] of boolean;

  Quad: record
    valid: boolean;
    cand: Cand;
    word: TagWord;                  -- held tag word
  end;

  -- decision of the PMT stage, applied at the next edge
  Decision: record
    valid: boolean;
    cand: Cand;
    outcome: Outcome;
    way: Way;
    entry: Entry;
    set_full: boolean;              -- parked on a set with no victim
    word: TagWord;                  -- held word, kept without the RMW
  end;

  CandRecord: record
    state: CandState;
    retry: boolean;                 -- a parked candidate being looked up again
    tile: Tile;
    hold: HoldKind;
    way: Way;
    entry: Entry;
    gen: Gen;
    age: Rank;
    stamp: Rank;
    watched: boolean;
  end;

  EntryRecord: record
    state: EntryState;
    tile: Tile;
    way: Way;
    sent: boolean;
    beats: 0..2;
    waiter: array [Cand] of boolean;
    word: TagWord;                  -- word seen at allocation, kept without the RMW
    watched: boolean;
  end;

  DataRecord: record
    key: Tile;
    gen: Gen;
    beats: 0..2;
  end;

var
  cand: array [Cand] of CandRecord;
  pmt: array [Entry] of EntryRecord;
  tag: TagWord;
  data: array [Way] of DataRecord;
  lock: array [Way] of Count;
  queue: array [Rank] of Cand;
  queued: 0..CANDS;
  compare: Quad;
  late: Quad;
  stage: Quad;                       -- PMT stage
  update: Decision;                  -- update stage
  writer_busy: boolean;              -- RMW read done, write next
  writer_entry: Entry;
  writer_word: TagWord;
  noc: array [Entry] of 0..2;
  gen: Gen;
  drain: boolean;
  reserved: boolean;
  reserve_way: Way;
  reserve_owner: Cand;
  armed: boolean;
  armed_owner: Cand;

-- HELPERS

function Busy(c: Cand): boolean;
begin
  return cand[c].state != Idle;
end;

function IsParked(c: Cand): boolean;
begin
  return cand[c].state = Parked | ((cand[c].state = Queued | cand[c].state = Looking) & cand[c].retry);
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
  return Busy(c) & !isundefined(cand[c].hold) & cand[c].way = w;
end;

function BlockedFor(c: Cand; w: Way): boolean;
begin
  return FIX_RESERVATION & reserved & reserve_way = w & reserve_owner != c;
end;

-- UPDATE-STAGE BYPASS
-- The PMT stage reads the tables as the update stage will leave them.

function Ahead(): boolean;
begin
  return FIX_UPDATE_BYPASS & update.valid;
end;

function AheadTakes(w: Way): boolean;
begin
  return Ahead() & update.outcome != Park & update.way = w;
end;

function AheadAllocates(e: Entry): boolean;
begin
  return Ahead() & update.outcome = Allocate & update.entry = e;
end;

function ParkedView(d: Cand): boolean;
begin
  if Ahead() & update.cand = d then
    return update.outcome = Park;
  end;
  return IsParked(d);
end;

function OlderParkedView(c: Cand): boolean;
begin
  return exists d: Cand do d != c & ParkedView(d) & cand[d].age < cand[c].age end;
end;

function RefillingView(w: Way): boolean;
begin
  return Refilling(w) | (Ahead() & update.outcome = Allocate & update.way = w);
end;

function ZeroView(w: Way): boolean;
begin
  return lock[w] = 0 & !AheadTakes(w);
end;

function FreeView(e: Entry): boolean;
begin
  return pmt[e].state = Free & !AheadAllocates(e);
end;

-- a held or stored word can still make the way valid
function Seen(w: Way): boolean;
begin
  return (compare.valid & compare.word[w].valid) | (late.valid & late.word[w].valid) |
         (stage.valid & stage.word[w].valid) | (writer_busy & writer_word[w].valid) |
         exists e: Entry do pmt[e].state != Free & !isundefined(pmt[e].word[w].valid) & pmt[e].word[w].valid end;
end;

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
  if lock[w] = 0 & !tag[w].valid & !Seen(w) then
    undefine data[w];
  end;
end;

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

procedure MarkComplete(c: Cand);
var n: 0..CANDS;
begin
  n := 0;
  for d: Cand do
    if cand[d].state = Complete | cand[d].state = Streaming then
      n := n + 1;
    end;
  end;
  cand[c].stamp := n;
  cand[c].state := Complete;
end;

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

procedure ClearQuad(var q: Quad);
begin
  undefine q;
  q.valid := false;
end;

-- COMPLETION

procedure SendCompletion(e: Entry; mask: CandMask);
begin
  for c: Cand do
    if mask[c] then
      pmt[e].waiter[c] := false;
      if isundefined(cand[c].hold) | cand[c].hold != Merged | cand[c].entry != e then
        error "completion for a candidate that is not waiting on the entry";
      end;
      cand[c].hold := Ready;
      undefine cand[c].entry;
      if cand[c].state = Waiting then
        MarkComplete(c);
      end;
    end;
  end;
end;

-- PARK

procedure Disarm();
begin
  armed := false;
  undefine armed_owner;
  for d: Cand do
    cand[d].watched := false;
  end;
  for e: Entry do
    pmt[e].watched := false;
  end;
end;

-- The quad decided in this cycle takes its count at the next edge and never sees
-- the reservation, so it is watched as a holder.
procedure ParkCandidate(c: Cand; set_full: boolean);
begin
  cand[c].state := Parked;
  cand[c].retry := false;

  if !OlderParked(c) & set_full & !armed then
    armed := true;
    armed_owner := c;
    for d: Cand do
      cand[d].watched := d != c & Busy(d) &
                         (!isundefined(cand[d].hold) | (update.valid & update.cand = d & update.outcome != Park));
    end;
    for e: Entry do
      pmt[e].watched := pmt[e].state != Free;
    end;
  end;

  -- reserve a way of the full set
  if FIX_RESERVATION & set_full & !reserved & !OlderParked(c) then
    reserved := true;
    reserve_owner := c;
    if lock[1] < lock[0] then
      reserve_way := 1;
    else
      reserve_way := 0;
    end;
  end;
end;

procedure LookupDone(c: Cand);
begin
  cand[c].retry := false;
  if reserved & reserve_owner = c then
    reserved := false;
    undefine reserve_owner;
    undefine reserve_way;
  end;
  if armed & armed_owner = c then
    Disarm();
  end;
  if cand[c].hold = Merged then
    cand[c].state := Waiting;
  else
    MarkComplete(c);
  end;
end;

-- PMT STAGE
-- Decides from the tables and the update stage's decision, and changes no table.

procedure Decide(var next: Decision);
var c: Cand;
    t: Tile;
    done: boolean;
begin
  c := stage.cand;
  t := cand[c].tile;
  done := false;
  undefine next;
  next.valid := true;
  next.cand := c;
  next.set_full := false;

  -- entry match: merge or written hit
  for e: Entry do
    if !done & ((pmt[e].state != Free & pmt[e].tile = t) | (AheadAllocates(e) & cand[update.cand].tile = t)) then
      if AheadAllocates(e) then
        next.outcome := Merge;
        next.way := update.way;
        next.entry := e;
      else
        if pmt[e].state = Fetching then
          next.outcome := Merge;
          next.entry := e;
        else
          next.outcome := Hit;
        end;
        next.way := pmt[e].way;
      end;
      -- the models may reserve a refilling way, and its count must not rise
      if BlockedFor(c, next.way) then
        next.outcome := Park;
        undefine next.way;
        undefine next.entry;
      end;
      done := true;
    end;
  end;

  -- tag hit on the held word, which parks on a way reserved for another candidate
  for w: Way do
    if !done & stage.word[w].valid & stage.word[w].key = t & !RefillingView(w) then
      if BlockedFor(c, w) then
        next.outcome := Park;
      else
        next.outcome := Hit;
        next.way := w;
      end;
      done := true;
    end;
  end;

  -- miss
  if !done & !OlderParkedView(c) & exists e: Entry do FreeView(e) end then
    for w: Way do
      if !done & ZeroView(w) & !BlockedFor(c, w) then
        for e: Entry do
          if !done & FreeView(e) then
            next.outcome := Allocate;
            next.way := w;
            next.entry := e;
            if !FIX_RMW then
              next.word := stage.word;
            end;
            done := true;
          end;
        end;
      end;
    end;
    if !done then
      next.outcome := Park;
      next.set_full := true;
      done := true;
    end;
  end;

  if !done then
    next.outcome := Park;
  end;

  -- starvation watch, on the tables that the decision read
  if next.outcome = Park & next.set_full & armed & armed_owner = c then
    if !(exists d: Cand do cand[d].watched end) & !(exists e: Entry do pmt[e].watched end) then
      error "oldest parked candidate starved: every holder it met has gone, and its set is full again";
    end;
  end;
end;

-- UPDATE STAGE
-- Applies the decision to the PMT, the locks and the reorder entry. A merge onto
-- an entry that completes in this cycle is completed with it.

procedure Apply(u: Decision; completed: EntryOrNone);
var c: Cand;
    e: Entry;
    w: Way;
begin
  c := u.cand;
  switch u.outcome
  case Hit:
    cand[c].hold := Ready;
    cand[c].way := u.way;
    TakeLock(u.way);
    LookupDone(c);

  case Merge:
    e := u.entry;
    if FIX_UPDATE_BYPASS & completed = e then
      cand[c].hold := Ready;
    else
      pmt[e].waiter[c] := true;
      cand[c].hold := Merged;
      cand[c].entry := e;
    end;
    cand[c].way := u.way;
    TakeLock(u.way);
    LookupDone(c);

  case Allocate:
    e := u.entry;
    w := u.way;
    if pmt[e].state != Free then
      error "a live entry is allocated again";
    end;
    if Refilling(w) | exists d: Cand do Holds(d, w) end then
      error "victim way is held";
    end;
    if OlderParked(c) then
      error "allocation while an older candidate is parked";
    end;
    pmt[e].state := Fetching;
    pmt[e].tile := cand[c].tile;
    pmt[e].way := w;
    pmt[e].sent := false;
    pmt[e].beats := 0;
    for d: Cand do
      pmt[e].waiter[d] := d = c;
    end;
    if !FIX_RMW then
      pmt[e].word := u.word;
    end;
    pmt[e].watched := false;
    TakeLock(w);
    TakeLock(w);
    cand[c].hold := Merged;
    cand[c].entry := e;
    cand[c].way := w;
    LookupDone(c);

  case Park:
    ParkCandidate(c, u.set_full);
  end;
end;

-- TAG WRITE

procedure UpdateHeld(w: Way; t: Tile);
begin
  if FIX_HELD_WORDS then
    if compare.valid then
      compare.word[w].valid := true;
      compare.word[w].key := t;
    end;
    if late.valid then
      late.word[w].valid := true;
      late.word[w].key := t;
    end;
    if stage.valid then
      stage.word[w].valid := true;
      stage.word[w].key := t;
    end;
  end;
end;

procedure WriteTag(e: Entry; word: TagWord);
var w: Way;
begin
  if exists c: Cand do pmt[e].waiter[c] end then
    error "entry freed with a waiter bit set";
  end;
  w := pmt[e].way;
  tag := word;
  tag[w].valid := true;
  tag[w].key := pmt[e].tile;
  UpdateHeld(w, pmt[e].tile);
  undefine pmt[e];
  pmt[e].state := Free;
  pmt[e].watched := false;
  DropLock(w);
end;

-- ONE CYCLE

procedure Cycle(accept: boolean; new: Cand; new_tile: Tile; beat: EntryOrNone; window_ready: boolean; retry: boolean; invalidate: boolean);
var port_busy: boolean;
    done: boolean;
    last: boolean;
    mask: CandMask;
    e: Entry;
    w: Way;
    s: Cand;
    next: Decision;
    applied: Decision;
    completed: EntryOrNone;
begin
  port_busy := false;
  last := false;
  completed := ENTRIES;

  -- R beat
  if beat < ENTRIES then
    e := beat;
    noc[e] := noc[e] - 1;
    if pmt[e].state != Fetching | !pmt[e].sent | pmt[e].beats = 2 then
      error "R beat for an entry that is not fetching";
    end;
    w := pmt[e].way;
    if exists d: Cand do Holds(d, w) & cand[d].hold = Ready end then
      error "fill overwrites a tile that a window holds";
    end;
    data[w].key := pmt[e].tile;
    data[w].gen := gen;
    data[w].beats := pmt[e].beats + 1;
    pmt[e].beats := pmt[e].beats + 1;
    last := pmt[e].beats = 2;
    if last then
      completed := e;
      for c: Cand do
        mask[c] := pmt[e].waiter[c];
      end;
    end;
  end;

  -- completion seen by the PMT stage of this cycle
  if last & FIX_COMPLETION_BYPASS then
    pmt[e].state := Written;
    undefine pmt[e].sent;
    undefine pmt[e].beats;
    SendCompletion(e, mask);
  end;

  -- PMT stage
  undefine next;
  next.valid := false;
  if stage.valid then
    Decide(next);
  end;

  if last & !FIX_COMPLETION_BYPASS then
    pmt[e].state := Written;
    undefine pmt[e].sent;
    undefine pmt[e].beats;
    SendCompletion(e, mask);
  end;

  -- update stage: register the new decision, apply the previous one
  applied := update;
  update := next;
  if applied.valid then
    Apply(applied, completed);
  end;

  -- tag write, one per word in flight
  if writer_busy then
    WriteTag(writer_entry, writer_word);
    writer_busy := false;
    undefine writer_entry;
    undefine writer_word;
    port_busy := true;
  else
    done := false;
    for f: Entry do
      if !done & pmt[f].state = Written then
        done := true;
        port_busy := true;
        if FIX_RMW then
          writer_busy := true;
          writer_entry := f;
          writer_word := tag;
        else
          WriteTag(f, pmt[f].word);
        end;
      end;
    end;
  end;

  -- AR
  done := false;
  for f: Entry do
    if !done & pmt[f].state = Fetching & !pmt[f].sent then
      pmt[f].sent := true;
      noc[f] := 2;
      done := true;
    end;
  end;

  -- assembler
  done := false;
  for c: Cand do
    if !done & cand[c].state = Streaming & window_ready then
      if isundefined(data[cand[c].way].key) | data[cand[c].way].key != cand[c].tile |
         data[cand[c].way].gen != cand[c].gen | data[cand[c].way].beats != 2 then
        error "window reads a tile of another key or frame";
      end;
      DropLock(cand[c].way);
      FreeCand(c);
      done := true;
    end;
  end;
  for c: Cand do
    if !done & cand[c].state = Complete & cand[c].stamp = 0 & !(exists d: Cand do cand[d].state = Streaming end) then
      cand[c].state := Streaming;
      done := true;
    end;
  end;

  -- invalidate: drain, apply, clear tags
  if invalidate then
    drain := true;
  end;
  if drain & !port_busy & queued = 0 & !compare.valid & !late.valid & !stage.valid & !update.valid & !writer_busy &
     !(exists f: Entry do pmt[f].state != Free end) &
     (!FIX_DRAIN_PARKED | !(exists c: Cand do cand[c].state = Parked end)) then
    gen := 1 - gen;
    undefine tag;
    for v: Way do
      tag[v].valid := false;
      if lock[v] = 0 then
        undefine data[v];
      end;
    end;
    drain := false;
    port_busy := true;
  end;

  -- pipeline advance, issue, tag read
  if LATE_STAGE then
    stage := late;
    late := compare;
  else
    stage := compare;
  end;
  ClearQuad(compare);
  if !port_busy & queued > 0 then
    s := queue[0];
    PopQueue();
    compare.valid := true;
    compare.cand := s;
    compare.word := tag;
    cand[s].state := Looking;
  end;

  -- retry oldest parked
  if retry then
    done := false;
    for c: Cand do
      if !done & cand[c].state = Parked & !OlderParked(c) then
        cand[c].state := Queued;
        cand[c].retry := true;
        undefine cand[c].hold;
        undefine cand[c].way;
        undefine cand[c].entry;
        PushQueue(c);
        done := true;
      end;
    end;
  end;

  -- accept
  if accept then
    cand[new].state := Queued;
    cand[new].retry := false;
    cand[new].tile := new_tile;
    cand[new].gen := gen;
    cand[new].watched := false;
    cand[new].age := 0;
    for d: Cand do
      if d != new & Busy(d) then
        cand[new].age := cand[new].age + 1;
      end;
    end;
    PushQueue(new);
  end;
end;

-- inputs that change nothing are left out
function Useful(window_ready: boolean; retry: boolean): boolean;
begin
  return (!window_ready | exists c: Cand do cand[c].state = Streaming end) &
         (!retry | exists c: Cand do cand[c].state = Parked end);
end;

-- Each firing is one core_clk cycle, and its parameters are the inputs of that cycle.
ruleset new: Cand; new_tile: Tile; beat: EntryOrNone; window_ready: boolean; retry: boolean; invalidate: boolean do
  rule "cycle, accept"
    cand[new].state = Idle & !drain & !invalidate &
    (beat = ENTRIES | noc[beat] > 0) & Useful(window_ready, retry)
  ==>
  begin
    Cycle(true, new, new_tile, beat, window_ready, retry, invalidate);
  end;
end;

ruleset beat: EntryOrNone; window_ready: boolean; retry: boolean; invalidate: boolean do
  rule "cycle"
    (beat = ENTRIES | noc[beat] > 0) & !(invalidate & (drain | !INVALIDATE)) & Useful(window_ready, retry)
  ==>
  var none: Cand;
      tile: Tile;
  begin
    undefine none;
    undefine tile;
    Cycle(false, none, tile, beat, window_ready, retry, invalidate);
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
  ClearQuad(compare);
  ClearQuad(late);
  ClearQuad(stage);
  undefine update;
  update.valid := false;
  writer_busy := false;
  undefine writer_entry;
  undefine writer_word;
  gen := 0;
  drain := false;
  reserved := false;
  undefine reserve_way;
  undefine reserve_owner;
  armed := false;
  undefine armed_owner;
end;

-- INVARIANTS

function HolderCount(w: Way): 0..LOCK_MAX * 2;
var n: 0..LOCK_MAX * 2;
begin
  n := 0;
  for e: Entry do
    if pmt[e].state != Free & pmt[e].way = w then
      n := n + 1;
    end;
  end;
  for c: Cand do
    if Holds(c, w) then
      n := n + 1;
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

invariant "a tile is valid in at most one way"
  !tag[0].valid | !tag[1].valid | Refilling(0) | Refilling(1) | tag[0].key != tag[1].key;

-- DEADLOCK

ruleset c: Cand do
  liveness "every accepted candidate is released" cand[c].state = Idle;
end;

-- SITUATIONS

cover "D2: tag write updates a held word"
  writer_busy & (compare.valid | stage.valid);
cover "D3: merge in the cycle of the last beat"
  stage.valid & exists e: Entry do pmt[e].state = Fetching & pmt[e].beats = 1 & noc[e] = 1 & pmt[e].tile = cand[stage.cand].tile end;
cover "D4: two allocations from words read before either write"
  (forall e: Entry do pmt[e].state = Fetching end) & pmt[0].way != pmt[1].way;
cover "D5: hit released before an older parked candidate"
  exists c: Cand do exists d: Cand do cand[c].state = Streaming & cand[d].state = Parked & cand[d].age < cand[c].age end end;
cover "reservation held"
  reserved;
-- met at once by a run without invalidates
cover "drain waits on a parked candidate"
  !INVALIDATE | drain & queued = 0 & !(exists e: Entry do pmt[e].state != Free end) & exists c: Cand do cand[c].state = Parked end;
cover "update stage: a quad behind the allocation of its own tile"
  update.valid & update.outcome = Allocate & stage.valid & cand[stage.cand].tile = cand[update.cand].tile;
cover "update stage: a hit on a way with no count, with a quad behind it"
  update.valid & update.outcome = Hit & lock[update.way] = 0 & stage.valid;
cover "update stage: a merge completed with its entry"
  update.valid & update.outcome = Merge & pmt[update.entry].state = Fetching & pmt[update.entry].beats = 1 &
  noc[update.entry] = 1;
cover "update stage: a park ahead of a younger quad"
  update.valid & update.outcome = Park & stage.valid & cand[stage.cand].age > cand[update.cand].age;
