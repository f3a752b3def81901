-- ===========================================================================
-- region_protocol.m: region protocol against an out-of-order media
-- ===========================================================================

-- ---------------------------------------------------------------------------
-- Size
-- ---------------------------------------------------------------------------

const
  REGIONS      : 2;
  LINES        : 3;
  WAYS         : 2;
  POINTERS     : 2;
  COPY_SLOTS   : 1;
  PIPE_DEPTH   : 2;
  PARK_SLOTS   : 2;
  EGRESS_DEPTH : 3;
  MEDIA_DEPTH  : 3;
  HOST_BUDGET  : 3;
  OPEN_BUDGET  : 2;
  RETIRE_BUDGET : 1;

-- Rule choices. The values below are the ones the model passes with, and the
-- flow flips each one to show the failure that it prevents.

  PARK_BEHIND_OWN_ONLY  : true;
  HOLD_REPLAY_IN_QUEUE  : true;
  ABORT_WAITS_INFLIGHT  : true;
  PASS_WAITS_OLD_COPIES : true;
  RELEASE_ON_RETIRE     : true;

  PHYS_LINES   : LINES + POINTERS + 1 + REGIONS;
  DISCARD_LINE : LINES + POINTERS;

type
  Region   : 0..REGIONS-1;
  Line     : 0..LINES-1;
  Way      : 0..WAYS-1;
  Pointer  : 0..POINTERS-1;
  Slot     : 0..COPY_SLOTS-1;
  Phys     : 0..PHYS_LINES-1;
  Seq      : 0..HOST_BUDGET;
  Epoch    : 0..OPEN_BUDGET;

  RegionState : enum { IDLE, OPEN, DRAIN, PTR, COMMITTED, FAILED, ABORTING };
  EntryState  : enum { INVALID, LIVE, COPYING, RETIRED };
  HostOp      : enum { READ, WRITE, REGION_READ, REGION_WRITE };
  MediaOp     : enum { M_READ, M_WRITE, M_COPY, M_PTR };
  Outcome     : enum { GO, PARK, FAIL_CONFLICT, FAIL_OVERFLOW };

  RegionRecord : record
    state     : RegionState;
    live      : 0..WAYS;
    inflight  : 0..HOST_BUDGET;
    epoch     : Epoch;
  end;

  Entry : record
    state  : EntryState;
    line   : Line;
    ptr    : Pointer;
    owner  : Region;
  end;

  Request : record
    op      : HostOp;
    line    : Line;
    region  : Region;
    seq     : Seq;
    stamped : boolean;
    epoch   : Epoch;
    replay  : boolean;
  end;

  Parked : record
    req       : Request;
    released  : boolean;
    replaying : boolean;
  end;

  MediaRequest : record
    op     : MediaOp;
    addr   : Phys;
    source : Phys;
    data   : Seq;
    check  : boolean;
    slot   : Slot;
    region : Region;
  end;

var
  region      : array [Region] of RegionRecord;
  table       : array [Way] of Entry;
  free        : array [Pointer] of boolean;
  copyWay     : array [Slot] of Way;
  pipe        : array [0..PIPE_DEPTH-1] of Request;
  pipeCount   : 0..PIPE_DEPTH;
  park        : array [0..PARK_SLOTS-1] of Parked;
  parkCount   : 0..PARK_SLOTS;
  egress      : array [0..EGRESS_DEPTH-1] of MediaRequest;
  egressCount : 0..EGRESS_DEPTH;
  media       : array [0..MEDIA_DEPTH-1] of MediaRequest;
  mediaCount  : 0..MEDIA_DEPTH;
  memory      : array [0..DISCARD_LINE-1] of Seq;
  logical     : array [Line] of Seq;
  pending     : array [Region] of array [Line] of Seq;
  lastShadow  : array [Region] of array [Line] of Seq;
  accepted    : Seq;
  opensLeft   : 0..OPEN_BUDGET;
  retiresLeft : 0..RETIRE_BUDGET;
  lost        : array [Line] of boolean;
  unseen      : array [Region] of boolean;
  copyOld     : array [Slot] of boolean;

-- ---------------------------------------------------------------------------
-- Queues
-- ---------------------------------------------------------------------------

procedure PushEgress(m : MediaRequest);
begin
  assert egressCount < EGRESS_DEPTH "egress overflow";
  egress[egressCount] := m;
  egressCount := egressCount + 1;
end;

procedure PopPipe();
begin
  for i : 0..PIPE_DEPTH-2 do
    if i + 1 < pipeCount then
      pipe[i] := pipe[i+1];
    end;
  end;
  pipeCount := pipeCount - 1;
  undefine pipe[pipeCount];
end;

procedure PushPipe(r : Request);
begin
  assert pipeCount < PIPE_DEPTH "pipeline overflow";
  pipe[pipeCount] := r;
  pipeCount := pipeCount + 1;
end;

procedure RemovePark(index : 0..PARK_SLOTS-1);
begin
  for i : 0..PARK_SLOTS-2 do
    if i >= index & i + 1 < parkCount then
      park[i] := park[i+1];
    end;
  end;
  parkCount := parkCount - 1;
  undefine park[parkCount];
end;

procedure AppendPark(r : Request);
begin
  if parkCount >= PARK_SLOTS then
    error "parking queue overflow";
  end;
  park[parkCount].req := r;
  park[parkCount].req.replay := false;
  park[parkCount].released := false;
  park[parkCount].replaying := false;
  parkCount := parkCount + 1;
end;

-- Every line of the model falls in one set, so a freed entry, a retired way
-- or a write leaving the queue releases every write that is still waiting.
procedure ReleaseSet();
begin
  for i : 0..PARK_SLOTS-1 do
    if i < parkCount then
      if !park[i].replaying then
        park[i].released := true;
      end;
    end;
  end;
end;

procedure ReleaseRegion(r : Region);
begin
  for i : 0..PARK_SLOTS-1 do
    if i < parkCount then
      if park[i].req.region = r & !park[i].replaying then
        park[i].released := true;
      end;
    end;
  end;
end;

function ReservedSlots() : 0..PIPE_DEPTH + PARK_SLOTS;
var n : 0..PIPE_DEPTH + PARK_SLOTS;
begin
  n := parkCount;
  for i : 0..PIPE_DEPTH-1 do
    if i < pipeCount then
      if !(HOLD_REPLAY_IN_QUEUE & pipe[i].replay) then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- ---------------------------------------------------------------------------
-- Regions
-- ---------------------------------------------------------------------------

procedure FailRegion(r : Region);
begin
  assert region[r].state = OPEN | region[r].state = DRAIN "failure outside OPEN and DRAIN";
  region[r].state := FAILED;
  for x : Line do
    undefine pending[r][x];
  end;
  ReleaseRegion(r);
end;

procedure FreeEntry(w : Way);
var r : Region;
begin
  r := table[w].owner;
  assert !free[table[w].ptr] "pointer freed twice";
  free[table[w].ptr] := true;
  assert region[r].live > 0 "live count underflow";
  region[r].live := region[r].live - 1;
  table[w].state := INVALID;
  undefine table[w].line;
  undefine table[w].ptr;
  undefine table[w].owner;
  ReleaseSet();
end;

function Committed(r : Region) : boolean;
begin
  return region[r].state = COMMITTED;
end;

function Waitable(w : Way; writer : Region) : boolean;
var s : RegionState;
begin
  s := region[table[w].owner].state;
  return table[w].state = COPYING
       | s = PTR | s = COMMITTED | s = FAILED | s = ABORTING
       | (region[writer].state = OPEN & s = DRAIN);
end;

function Holds(w : Way) : boolean;
begin
  return table[w].state = LIVE | table[w].state = COPYING;
end;

function Walked(r : Region) : boolean;
begin
  return region[r].state = COMMITTED | region[r].state = FAILED | region[r].state = ABORTING;
end;

function FindEntry(x : Line) : 0..WAYS;
begin
  for w : Way do
    if Holds(w) then
      if table[w].line = x then
        return w;
      end;
    end;
  end;
  return WAYS;
end;

-- ---------------------------------------------------------------------------
-- Route decision
-- ---------------------------------------------------------------------------

procedure DecideRead(req : Request);
var
  w        : 0..WAYS;
  m        : MediaRequest;
  expected : Seq;
  checked  : boolean;
begin
  m.op := (req.op = WRITE ? M_WRITE : M_READ);
  m.addr := req.line;
  w := FindEntry(req.line);
  if w < WAYS then
    if table[w].state = LIVE then
      if Committed(table[w].owner)
         | (req.op = REGION_READ & table[w].owner = req.region) then
        m.addr := LINES + table[w].ptr;
      end;
    end;
  end;
  m.source := m.addr;

  -- reference view at the decision
  expected := logical[req.line];
  checked := true;
  if req.op = REGION_READ then
    switch region[req.region].state
    case OPEN, DRAIN, PTR:
      if !isundefined(pending[req.region][req.line]) then
        expected := pending[req.region][req.line];
      end;
    case FAILED, ABORTING:
      checked := false;
    end;
  end;

  -- a line whose entry was lost reads its home line
  if lost[req.line] then
    checked := false;
  end;

  if req.op = WRITE then
    logical[req.line] := req.seq;
    m.data := req.seq;
    m.check := false;
  else
    m.data := expected;
    m.check := checked;
  end;

  -- own write still parked: the read cannot see it
  if req.op = REGION_READ
     & (region[req.region].state = OPEN | region[req.region].state = DRAIN) then
    for i : 0..PARK_SLOTS-1 do
      if i < parkCount then
        if park[i].req.region = req.region & park[i].req.line = req.line
           & region[req.region].state != FAILED then
          FailRegion(req.region);
        end;
      end;
    end;
  end;

  PushEgress(m);
end;

function WriteOutcome(req : Request; self : 0..PARK_SLOTS) : Outcome;
var
  r       : Region;
  w       : 0..WAYS;
  anyFree : boolean;
  anyWait : boolean;
begin
  r := req.region;

  for i : 0..PARK_SLOTS-1 do
    if i < parkCount & i != self then
      if park[i].req.seq < req.seq
         & (!PARK_BEHIND_OWN_ONLY | park[i].req.region = r) then
        return PARK;
      end;
    end;
  end;

  w := FindEntry(req.line);
  if w < WAYS then
    if table[w].owner = r & table[w].state = LIVE then
      return GO;
    elsif Waitable(w, r) then
      return PARK;
    else
      return FAIL_CONFLICT;
    end;
  end;

  anyFree := false;
  anyWait := false;
  for v : Way do
    if table[v].state = INVALID then
      anyFree := true;
    elsif table[v].state != RETIRED & Waitable(v, r) then
      anyWait := true;
    end;
  end;
  if anyFree then
    return GO;
  elsif anyWait then
    return PARK;
  else
    return FAIL_OVERFLOW;
  end;
end;

procedure SendWrite(req : Request; target : Phys);
var m : MediaRequest;
begin
  m.op := M_WRITE;
  m.addr := target;
  m.source := target;
  m.data := req.seq;
  m.check := false;
  PushEgress(m);
end;

procedure DecideRegionWrite(req : Request; self : 0..PARK_SLOTS; var parked : boolean);
var
  r       : Region;
  w       : 0..WAYS;
  outcome : Outcome;
  open    : boolean;
begin
  r := req.region;
  parked := false;
  open := req.stamped & (region[r].state = OPEN | region[r].state = DRAIN);

  if !open then
    SendWrite(req, DISCARD_LINE);
  else
    outcome := WriteOutcome(req, self);
    switch outcome
    case PARK:
      parked := true;
    case FAIL_CONFLICT, FAIL_OVERFLOW:
      FailRegion(r);
      SendWrite(req, DISCARD_LINE);
    case GO:
      w := FindEntry(req.line);
      if w = WAYS then
        w := (table[0].state = INVALID ? 0 : 1);
        assert table[w].state = INVALID "no free way";
        assert !unseen[r] "entry allocated for a region under a walker pass";
        table[w].state := LIVE;
        table[w].line := req.line;
        table[w].owner := r;
        table[w].ptr := (free[0] ? 0 : 1);
        assert free[table[w].ptr] "shadow line granted twice";
        free[table[w].ptr] := false;
        region[r].live := region[r].live + 1;
      end;
      assert req.epoch = region[r].epoch "write of an earlier opening reached the shadow pool";
      if !isundefined(lastShadow[r][req.line]) then
        assert lastShadow[r][req.line] < req.seq "region writes to one line out of order";
      end;
      lastShadow[r][req.line] := req.seq;
      pending[r][req.line] := req.seq;
      SendWrite(req, LINES + table[w].ptr);
    end;
  end;

  if !parked & req.stamped then
    assert region[r].inflight > 0 "in-flight count underflow";
    region[r].inflight := region[r].inflight - 1;
  end;
end;

-- ---------------------------------------------------------------------------
-- Reset
-- ---------------------------------------------------------------------------

startstate "reset"
begin
  for r : Region do
    region[r].state := IDLE;
    region[r].live := 0;
    region[r].inflight := 0;
    region[r].epoch := 0;
    for x : Line do
      undefine pending[r][x];
      undefine lastShadow[r][x];
    end;
  end;
  for w : Way do
    table[w].state := INVALID;
    undefine table[w].line;
    undefine table[w].ptr;
    undefine table[w].owner;
  end;
  for p : Pointer do
    free[p] := true;
  end;
  for s : Slot do
    undefine copyWay[s];
  end;
  undefine pipe;
  undefine park;
  undefine egress;
  undefine media;
  pipeCount := 0;
  parkCount := 0;
  egressCount := 0;
  mediaCount := 0;
  for p : 0..DISCARD_LINE-1 do
    memory[p] := 0;
  end;
  for x : Line do
    logical[x] := 0;
  end;
  accepted := 0;
  opensLeft := OPEN_BUDGET;
  retiresLeft := RETIRE_BUDGET;
  for x : Line do
    lost[x] := false;
  end;
  for r : Region do
    unseen[r] := false;
  end;
  for s : Slot do
    copyOld[s] := false;
  end;
end;

-- ---------------------------------------------------------------------------
-- Host requests
-- ---------------------------------------------------------------------------

ruleset op : HostOp; x : Line; r : Region do
  rule "host request"
    accepted < HOST_BUDGET & pipeCount < PIPE_DEPTH
    & ReservedSlots() < PARK_SLOTS
    & ((op != READ & op != WRITE) | r = 0)
  ==>
  var req : Request;
  begin
    accepted := accepted + 1;
    req.op := op;
    req.line := x;
    req.seq := accepted;
    req.replay := false;
    req.stamped := false;
    if op = REGION_READ | op = REGION_WRITE then
      req.region := r;
    end;
    if op = REGION_WRITE then
      req.stamped := region[r].state = OPEN;
      req.epoch := region[r].epoch;
      if req.stamped then
        region[r].inflight := region[r].inflight + 1;
      end;
    end;
    PushPipe(req);
  end;
end;

rule "route decided"
  pipeCount > 0 & egressCount < EGRESS_DEPTH
==>
var
  req    : Request;
  self   : 0..PARK_SLOTS;
  parked : boolean;
begin
  req := pipe[0];
  PopPipe();

  if req.op != REGION_WRITE then
    DecideRead(req);
  else
    -- a held replay still owns its queue entry
    self := PARK_SLOTS;
    if req.replay & HOLD_REPLAY_IN_QUEUE then
      for i : 0..PARK_SLOTS-1 do
        if i < parkCount then
          if park[i].req.seq = req.seq then
            self := i;
          end;
        end;
      end;
      assert self < PARK_SLOTS "replay lost its queue entry";
    end;

    DecideRegionWrite(req, self, parked);

    if parked then
      if self < PARK_SLOTS then
        park[self].replaying := false;
        park[self].released := false;
      else
        AppendPark(req);
      end;
    else
      if self < PARK_SLOTS then
        RemovePark(self);
      end;
      if req.replay then
        ReleaseSet();
      end;
    end;
  end;
end;

-- Released writes enter the ingress in queue order.
rule "parked write replayed"
  pipeCount < PIPE_DEPTH
  & exists i : 0..PARK_SLOTS-1 do i < parkCount & park[i].released end
==>
var first : 0..PARK_SLOTS;
begin
  first := PARK_SLOTS;
  for i : 0..PARK_SLOTS-1 do
    if i < parkCount & first = PARK_SLOTS then
      if park[i].released then
        first := i;
      end;
    end;
  end;
  PushPipe(park[first].req);
  pipe[pipeCount-1].replay := true;
  if HOLD_REPLAY_IN_QUEUE then
    park[first].released := false;
    park[first].replaying := true;
  else
    RemovePark(first);
    ReleaseSet();
  end;
end;

-- ---------------------------------------------------------------------------
-- Firmware
-- ---------------------------------------------------------------------------

ruleset r : Region do
  rule "APB OPEN"
    region[r].state = IDLE & opensLeft > 0
  ==>
  begin
    opensLeft := opensLeft - 1;
    region[r].state := OPEN;
    region[r].live := 0;
    region[r].epoch := region[r].epoch + 1;
    for x : Line do
      undefine lastShadow[r][x];
    end;
  end;

  rule "APB COMMIT"
    region[r].state = OPEN
  ==>
  begin
    region[r].state := DRAIN;
  end;

  rule "APB ABORT"
    region[r].state = OPEN | region[r].state = FAILED
  ==>
  begin
    region[r].state := ABORTING;
    for x : Line do
      undefine pending[r][x];
    end;
    ReleaseRegion(r);
  end;
end;

-- ---------------------------------------------------------------------------
-- Commit sequencer and region completion
-- ---------------------------------------------------------------------------

ruleset r : Region do
  rule "PTR_WRITE queued"
    region[r].state = DRAIN & region[r].inflight = 0 & egressCount < EGRESS_DEPTH
  ==>
  var m : MediaRequest;
  begin
    region[r].state := PTR;
    m.op := M_PTR;
    m.addr := DISCARD_LINE + 1 + r;
    m.source := m.addr;
    m.data := 0;
    m.check := false;
    m.region := r;
    PushEgress(m);
  end;

  rule "copy-back complete"
    region[r].state = COMMITTED & region[r].live = 0
    & forall s : Slot do isundefined(copyWay[s]) | table[copyWay[s]].owner != r end
  ==>
  begin
    region[r].state := IDLE;
    unseen[r] := false;
  end;

  rule "abort complete"
    region[r].state = ABORTING & region[r].live = 0
    & (region[r].inflight = 0 | !ABORT_WAITS_INFLIGHT)
  ==>
  begin
    region[r].state := IDLE;
    unseen[r] := false;
  end;
end;

-- A walker pass reads every set in turn. No entry is allocated for a region
-- once it is walked (checked at the allocation), so a pass that finds no
-- entry of a region is taken as one step at its end, and any entry that the
-- walker acts on during the pass marks its region. The next pass starts at
-- once.
rule "walker pass ends"
  exists r : Region do Walked(r) end
==>
begin
  for r : Region do
    if unseen[r]
       & (!PASS_WAITS_OLD_COPIES | forall s : Slot do !copyOld[s] end)
       & forall w : Way do !(Holds(w) & table[w].owner = r) end
       & (region[r].state = COMMITTED
          | (region[r].state = ABORTING & (region[r].inflight = 0 | !ABORT_WAITS_INFLIGHT))) then
      region[r].state := IDLE;
      region[r].live := 0;
    end;
    unseen[r] := Walked(r);
  end;
  for s : Slot do
    copyOld[s] := !isundefined(copyWay[s]);
  end;
end;

-- ---------------------------------------------------------------------------
-- Walker
-- ---------------------------------------------------------------------------

ruleset w : Way; s : Slot do
  rule "walker issues COPY"
    table[w].state = LIVE & Committed(table[w].owner)
    & isundefined(copyWay[s]) & egressCount < EGRESS_DEPTH
  ==>
  var m : MediaRequest;
  begin
    unseen[table[w].owner] := false;
    table[w].state := COPYING;
    copyWay[s] := w;
    copyOld[s] := false;
    m.op := M_COPY;
    m.addr := table[w].line;
    m.source := LINES + table[w].ptr;
    m.data := 0;
    m.check := false;
    m.slot := s;
    PushEgress(m);
  end;
end;

ruleset w : Way do
  rule "walker frees entry"
    table[w].state = LIVE
    & (region[table[w].owner].state = FAILED | region[table[w].owner].state = ABORTING)
  ==>
  begin
    unseen[table[w].owner] := false;
    FreeEntry(w);
  end;
end;

-- A double-bit error retires the way with no change of any count. The entry
-- of a LIVE way is lost and its line reads its home line. A COPYING way's
-- copy is still outstanding and completes from its slot. The writes parked
-- on the set are released, because a write parked on the lost entry would
-- otherwise wait for an entry that is never freed.
ruleset w : Way do
  rule "double-bit error retires a way"
    retiresLeft > 0 & Holds(w)
  ==>
  begin
    retiresLeft := retiresLeft - 1;
    if table[w].state = LIVE then
      lost[table[w].line] := true;
    end;
    table[w].state := RETIRED;
    if RELEASE_ON_RETIRE then
      ReleaseSet();
    end;
  end;
end;

-- The error may never come. Giving up the budget leaves a state in which it
-- cannot, so a deadlock that only the error would break is still reported.
rule "no further double-bit error"
  retiresLeft > 0
==>
begin
  retiresLeft := 0;
end;

-- ---------------------------------------------------------------------------
-- Media
-- ---------------------------------------------------------------------------

rule "media takes request"
  egressCount > 0 & mediaCount < MEDIA_DEPTH
==>
begin
  media[mediaCount] := egress[0];
  mediaCount := mediaCount + 1;
  for i : 0..EGRESS_DEPTH-2 do
    if i + 1 < egressCount then
      egress[i] := egress[i+1];
    end;
  end;
  egressCount := egressCount - 1;
  undefine egress[egressCount];
end;

function Overlap(a : MediaRequest; b : MediaRequest) : boolean;
begin
  return a.addr = b.addr | a.addr = b.source | a.source = b.addr | a.source = b.source;
end;

function MayComplete(i : 0..MEDIA_DEPTH-1) : boolean;
begin
  if media[i].op = M_PTR & i > 0 then
    return false;
  end;
  for j : 0..MEDIA_DEPTH-1 do
    if j < i then
      if Overlap(media[j], media[i]) then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure CopyAcknowledge(s : Slot; shadow : Phys);
var w : Way;
begin
  if isundefined(copyWay[s]) then
    error "copy acknowledge for a free slot";
  end;
  w := copyWay[s];
  if table[w].state != COPYING & table[w].state != RETIRED then
    error "copy acknowledge for an entry that is not COPYING";
  end;
  assert LINES + table[w].ptr = shadow "copy acknowledge for another shadow line";
  undefine copyWay[s];
  copyOld[s] := false;
  FreeEntry(w);
end;

procedure PointerAcknowledge(r : Region);
begin
  if region[r].state != PTR then
    error "PTR_WRITE acknowledge for a region not in PTR";
  end;
  region[r].state := COMMITTED;
  for x : Line do
    if !isundefined(pending[r][x]) then
      logical[x] := pending[r][x];
      undefine pending[r][x];
    end;
  end;
end;

-- A request completes and is acknowledged in one step.
ruleset i : 0..MEDIA_DEPTH-1 do
  rule "media completes request"
    i < mediaCount & MayComplete(i)
  ==>
  var m : MediaRequest;
  begin
    m := media[i];
    for j : 0..MEDIA_DEPTH-2 do
      if j >= i & j + 1 < mediaCount then
        media[j] := media[j+1];
      end;
    end;
    mediaCount := mediaCount - 1;
    undefine media[mediaCount];

    switch m.op
    case M_WRITE:
      if m.addr < DISCARD_LINE then
        memory[m.addr] := m.data;
      end;
    case M_READ:
      if m.check then
        assert memory[m.addr] = m.data "read returned data other than its decision saw";
      end;
    case M_COPY:
      memory[m.addr] := memory[m.source];
      CopyAcknowledge(m.slot, m.source);
    case M_PTR:
      PointerAcknowledge(m.region);
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Quiescence
-- ---------------------------------------------------------------------------

-- The only state without a successor is the one in which every region is
-- IDLE and nothing is left to do. Any other stuck state is a deadlock.
rule "quiescent"
  pipeCount = 0 & parkCount = 0 & egressCount = 0 & mediaCount = 0
  & forall r : Region do region[r].state = IDLE end
==>
begin
  for x : Line do
    if !lost[x] then
      assert memory[x] = logical[x] "home line lost a committed write";
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Invariants
-- ---------------------------------------------------------------------------

invariant "shadow line owned once"
  forall v : Way do forall w : Way do
    (v != w & table[v].state != INVALID & table[w].state != INVALID)
    -> table[v].ptr != table[w].ptr
  end end;

invariant "owned shadow line not free"
  forall w : Way do
    table[w].state != INVALID -> !free[table[w].ptr]
  end;

invariant "free list complete"
  forall p : Pointer do
    free[p] | exists w : Way do table[w].state != INVALID & table[w].ptr = p end
  end;

invariant "one entry per line"
  forall v : Way do forall w : Way do
    (v != w & Holds(v) & Holds(w)) -> table[v].line != table[w].line
  end end;

-- A lost entry stays counted, so the count covers the entries
invariant "live count"
  forall r : Region do
    region[r].live >= (Holds(0) & table[0].owner = r ? 1 : 0)
                    + (Holds(1) & table[1].owner = r ? 1 : 0)
  end;

invariant "IDLE region holds no entry"
  forall w : Way do
    Holds(w) -> region[table[w].owner].state != IDLE
  end;

invariant "PTR_WRITE only for a region in PTR"
  forall i : 0..MEDIA_DEPTH-1 do
    (i < mediaCount & media[i].op = M_PTR) -> region[media[i].region].state = PTR
  end;
