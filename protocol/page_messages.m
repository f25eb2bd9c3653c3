-- ============================================================================
-- page_messages.m : page protocol messages between lane, grants and movers
-- ============================================================================

-- ============================================================================
-- Sizes and rule set
-- ============================================================================

-- VARIANT selects one earlier rule set, so that each counterexample stays
-- reproducible. Zero is the rule set of the specification.
--   1  close applied ahead of the page's last line write
--   2  write response frees the frame whatever happened during the spill
--   3  release frees the frame of an OPEN, SPILLING or PREFETCHING page
--   4  no release of the pages above a closing first transmission
--   5  no WRITE_OUTSTANDING bit
--   6  reserve spill must requeue its prefetch in a scheduler entry
--   7  open ignores release pending and PREFETCHING
--   8  failed spill keeps DDR copy valid
--   9  LOST applied ahead of the page's last line write
--  10  grant cancels a spill whose page has release pending
--  11  pages above released at the close of a first transmission only
const
  VARIANT : 0;
  PAGES   : 2;
  FRAMES  : 2;
  RESERVE : 1;
  ENTRIES : 1;
  SPILLS  : 2;
  QUEUE   : 2;

type
  Page       : 0..PAGES-1;
  Frame      : 0..FRAMES-1;
  FrameCount : 0..FRAMES;
  EntryIndex : 0..ENTRIES-1;
  SpillIndex : 0..SPILLS-1;
  SpillCount : 0..SPILLS;
  QueueIndex : 0..QUEUE-1;
  QueueCount : 0..QUEUE;

  PageState : enum { FREE, OPEN, ONCHIP, SPILLING, INDDR, PREFETCHING };

  -- soft bits as the checker sees them, with their owning page and whether
  -- they are the latest of its transport block (an undefined owner is garbage)
  Data : record
    owner : Page;
    fresh : boolean;
  end;

  Descriptor : record
    state     : PageState;
    frame     : Frame;
    ddr_valid : boolean;
    grant     : boolean;
    release   : boolean;
    write_out : boolean;
    queued    : boolean;
  end;

  Op : enum { OPEN_REQ, CLOSE_REQ, LOST_REQ };

  Request : record
    op      : Op;
    page    : Page;
    combine : boolean;
    last    : boolean;
  end;

  Status : enum { OKAY, FAIL, ABORT };

  SpillPhase : enum { SPILL_READ, SPILL_RESPONSE, SPILL_REPORT };

  SpillJob : record
    page   : Page;
    frame  : Frame;
    phase  : SpillPhase;
    status : Status;
  end;

  FetchPhase : enum { FETCH_WAIT, FETCH_READ, FETCH_REPORT };

  FetchEntry : record
    valid  : boolean;
    page   : Page;
    frame  : Frame;
    phase  : FetchPhase;
    status : Status;
  end;

  LanePhase : enum { LANE_IDLE, LANE_WAIT_OPEN, LANE_WRITE, LANE_WRITTEN, LANE_NEXT };

  Lane : record
    phase    : LanePhase;
    combine  : boolean;
    length   : 1..PAGES;
    page     : Page;
    frame    : Frame;
    opened   : array [Page] of boolean;
    writing  : boolean;
    wr_page  : Page;
    wr_frame : Frame;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  desc       : array [Page] of Descriptor;
  frame_free : array [Frame] of boolean;
  frame_data : array [Frame] of Data;
  ddr_data   : array [Page] of Data;

  queue       : array [QueueIndex] of Request;
  queue_count : QueueCount;

  spill       : array [SpillIndex] of SpillJob;
  spill_count : SpillCount;

  entry : array [EntryIndex] of FetchEntry;

  lane : Lane;

  -- checker state, per page: a zero prior expected because the current block
  -- has no data yet, and a grant announced whose retransmission has not opened
  expect_zero : array [Page] of boolean;
  awaited     : array [Page] of boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function FreeCount() : FrameCount;
var n : FrameCount;
begin
  n := 0;
  for f : Frame do
    if frame_free[f] then n := n + 1; end;
  end;
  return n;
end;

function Holds(p : Page) : boolean;
begin
  return desc[p].state = OPEN | desc[p].state = ONCHIP
       | desc[p].state = SPILLING | desc[p].state = PREFETCHING;
end;

function HoldsFrame(p : Page; f : Frame) : boolean;
begin
  if Holds(p) then
    return desc[p].frame = f;
  end;
  return false;
end;

function IsLatest(d : Data; p : Page) : boolean;
begin
  if isundefined(d.owner) then return false; end;
  return d.owner = p & d.fresh;
end;

function EntryFree() : boolean;
begin
  return exists e : EntryIndex do !entry[e].valid end;
end;

function WriteInFlight(p : Page) : boolean;
begin
  if lane.writing then return lane.wr_page = p; end;
  return false;
end;

procedure MakeStale(var d : Data; p : Page);
begin
  if !isundefined(d.owner) then
    if d.owner = p then d.fresh := false; end;
  end;
end;

-- every copy of page p stops being the latest
procedure StaleCopies(p : Page);
begin
  for f : Frame do MakeStale(frame_data[f], p); end;
  MakeStale(ddr_data[p], p);
end;

procedure Garbage(var d : Data);
begin
  undefine d;
end;

-- ============================================================================
-- Frame allocator
-- ============================================================================

procedure FreeFrame(f : Frame);
begin
  if frame_free[f] then
    error "frame freed twice";
  end;
  frame_free[f] := true;
  undefine frame_data[f];
end;

-- the checker forgets a copy that can no longer be used
procedure ClearDdrValid(p : Page);
begin
  desc[p].ddr_valid := false;
  undefine ddr_data[p];
end;

procedure TakeFrame(f : Frame);
begin
  assert frame_free[f] "allocated frame not free";
  frame_free[f] := false;
end;

-- FREE keeps only WRITE_OUTSTANDING and the scheduler link
procedure MakeFree(p : Page);
begin
  if Holds(p) then FreeFrame(desc[p].frame); end;
  desc[p].state := FREE;
  undefine desc[p].frame;
  ClearDdrValid(p);
  desc[p].grant := false;
  desc[p].release := false;
end;

procedure InsertEntry(p : Page);
var done : boolean;
begin
  done := false;
  for e : EntryIndex do
    if !done & !entry[e].valid then
      entry[e].valid := true;
      entry[e].page := p;
      entry[e].phase := FETCH_WAIT;
      undefine entry[e].frame;
      undefine entry[e].status;
      done := true;
    end;
  end;
  assert done "no free scheduler entry";
  desc[p].queued := true;
end;

procedure DropEntry(e : EntryIndex);
begin
  desc[entry[e].page].queued := false;
  undefine entry[e];
  entry[e].valid := false;
end;

-- ============================================================================
-- Release (grant, LOST, release of the pages above a first transmission)
-- ============================================================================

procedure Release(p : Page);
begin
  switch desc[p].state
  case FREE:
    desc[p].grant := false;
  case ONCHIP, INDDR:
    MakeFree(p);
  case OPEN, SPILLING, PREFETCHING:
    if VARIANT = 3 then
      MakeFree(p);
    else
      desc[p].release := true;
    end;
  end;
end;

-- ============================================================================
-- Lane side of pg_ responses
-- ============================================================================

procedure LaneResponse(p : Page; hit : boolean; f : Frame);
begin
  if lane.phase != LANE_WAIT_OPEN | lane.page != p then
    error "response the lane does not expect";
  end;

  if hit then
    if !lane.combine then
      error "HIT for an open with combine = 0";
    end;
    if expect_zero[p] then
      error "combined with data of an older transport block";
    end;
    if !IsLatest(frame_data[f], p) then
      error "combined with data that is not the latest";
    end;
  else
    if lane.combine & !expect_zero[p] then
      error "combined with a zero prior while data exists";
    end;
  end;

  lane.frame := f;
  lane.opened[p] := true;
  lane.phase := LANE_WRITE;
end;

-- ============================================================================
-- Top: serving the head of pg_
-- ============================================================================

function CanServeOpen(r : Request) : boolean;
var d : Descriptor;
begin
  d := desc[r.page];
  if d.release & VARIANT != 7 then return false; end;
  switch d.state
  case FREE, INDDR:
    if d.state = INDDR & r.combine then return false; end;
    return FreeCount() > 0;
  case PREFETCHING:
    return VARIANT = 7 & !r.combine;
  else
    return true;
  end;
end;

procedure ServeOpen(r : Request);
var p : Page; f : Frame; hit : boolean;
begin
  p := r.page;
  hit := false;

  switch desc[p].state
  case OPEN:
    error "OPEN of a page that is already open";
  case FREE, INDDR:
    for g : Frame do
      if isundefined(f) & frame_free[g] then f := g; end;
    end;
    TakeFrame(f);
  case ONCHIP, SPILLING, PREFETCHING:
    f := desc[p].frame;
    hit := r.combine;
  end;

  -- A new transport block starts at page 0, and its first transmission can
  -- be cut before it closes, so the older block's pages go at this open.
  if !r.combine & p = 0 & VARIANT != 4 & VARIANT != 11 then
    for q : Page do
      if q > 0 then Release(q); end;
    end;
  end;

  -- HIT keeps WRITE_OUTSTANDING of a cancelled spill
  desc[p].state := OPEN;
  desc[p].frame := f;
  ClearDdrValid(p);
  desc[p].grant := false;
  if r.combine then awaited[p] := false; end;

  LaneResponse(p, hit, f);
end;

function CanServeClose(r : Request) : boolean;
begin
  if VARIANT = 1 then return true; end;
  return !WriteInFlight(r.page);
end;

procedure ServeClose(r : Request);
var p : Page;
begin
  p := r.page;
  if desc[p].state != OPEN then
    error "CLOSE of a page that is not open";
  end;

  if desc[p].release then
    MakeFree(p);
  else
    desc[p].state := ONCHIP;
  end;

  if r.last & !r.combine & VARIANT = 11 then
    for q : Page do
      if q > p then Release(q); end;
    end;
  end;
end;

function CanServeLost(r : Request) : boolean;
begin
  if VARIANT = 9 then return true; end;
  return !WriteInFlight(r.page);
end;

procedure ServeLost(r : Request);
begin
  if desc[r.page].state = OPEN then
    MakeFree(r.page);
  else
    Release(r.page);
  end;
end;

function CanServe() : boolean;
var r : Request;
begin
  if queue_count = 0 then return false; end;
  r := queue[0];
  switch r.op
  case OPEN_REQ:  return CanServeOpen(r);
  case CLOSE_REQ: return CanServeClose(r);
  case LOST_REQ:  return CanServeLost(r);
  end;
end;

procedure Pop();
begin
  for i : QueueIndex do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure Push(op : Op; p : Page; combine : boolean; last : boolean);
begin
  assert queue_count < QUEUE "pg_ request queue overflow";
  queue[queue_count].op := op;
  queue[queue_count].page := p;
  queue[queue_count].combine := combine;
  queue[queue_count].last := last;
  queue_count := queue_count + 1;
end;

rule "serve pg_ request"
  CanServe()
==>
var r : Request;
begin
  r := queue[0];
  Pop();
  switch r.op
  case OPEN_REQ:  ServeOpen(r);
  case CLOSE_REQ: ServeClose(r);
  case LOST_REQ:  ServeLost(r);
  end;
end;

-- a late OPEN asks for its own fetch while it waits
rule "late page fetch request"
  queue_count > 0 &
  queue[0].op = OPEN_REQ & queue[0].combine &
  desc[queue[0].page].state = INDDR &
  !desc[queue[0].page].queued &
  (!desc[queue[0].page].release | VARIANT = 7) &
  EntryFree()
==>
begin
  InsertEntry(queue[0].page);
end;

-- ============================================================================
-- Lane
-- ============================================================================

ruleset combine : boolean; length : 1..PAGES do
  rule "lane starts a transmission"
    lane.phase = LANE_IDLE & queue_count < QUEUE
  ==>
  begin
    -- a first transmission starts a new transport block
    if !combine then
      for p : Page do
        expect_zero[p] := true;
        StaleCopies(p);
      end;
    end;

    lane.combine := combine;
    lane.length := length;
    lane.page := 0;
    for p : Page do lane.opened[p] := false; end;
    Push(OPEN_REQ, 0, combine, false);
    lane.phase := LANE_WAIT_OPEN;
  end;
end;

rule "lane writes the page"
  lane.phase = LANE_WRITE & !lane.writing
==>
begin
  expect_zero[lane.page] := false;
  StaleCopies(lane.page);
  lane.writing := true;
  lane.wr_page := lane.page;
  lane.wr_frame := lane.frame;
  lane.phase := LANE_WRITTEN;
end;

rule "lane closes the page"
  lane.phase = LANE_WRITTEN & queue_count < QUEUE
==>
var last : boolean;
begin
  last := lane.page + 1 = lane.length;
  Push(CLOSE_REQ, lane.page, lane.combine, last);
  undefine lane.frame;
  if last then
    lane.phase := LANE_IDLE;
    undefine lane.combine;
    undefine lane.length;
    undefine lane.page;
    undefine lane.opened;
  else
    lane.phase := LANE_NEXT;
  end;
end;

rule "lane opens the next page"
  lane.phase = LANE_NEXT & queue_count < QUEUE
==>
begin
  lane.page := lane.page + 1;
  Push(OPEN_REQ, lane.page, lane.combine, false);
  lane.phase := LANE_WAIT_OPEN;
end;

-- clk_dem reset: every page opened by this transmission is reported lost
rule "lane demapper reset"
  (lane.phase = LANE_WRITE | lane.phase = LANE_WRITTEN | lane.phase = LANE_NEXT) &
  queue_count = 0
==>
begin
  for p : Page do
    if lane.opened[p] then
      Push(LOST_REQ, p, lane.combine, false);
      expect_zero[p] := true;
    end;
  end;
  lane.phase := LANE_IDLE;
  undefine lane.combine;
  undefine lane.length;
  undefine lane.page;
  undefine lane.frame;
  undefine lane.opened;
end;

rule "lane line write reaches the pair"
  lane.writing
==>
begin
  frame_data[lane.wr_frame].owner := lane.wr_page;
  frame_data[lane.wr_frame].fresh := true;
  lane.writing := false;
  undefine lane.wr_page;
  undefine lane.wr_frame;
end;

-- ============================================================================
-- Grants
-- ============================================================================

ruleset p : Page do
  rule "prefetch grant"
    !awaited[p] &
    !(VARIANT = 6 & desc[p].state = INDDR & !desc[p].queued & !EntryFree())
  ==>
  begin
    awaited[p] := true;

    -- a page with release pending ends FREE, so its grant is ignored
    if desc[p].release & VARIANT != 10 then
      return;
    end;

    switch desc[p].state
    case FREE:
    case OPEN, ONCHIP, PREFETCHING:
      desc[p].grant := true;
    case SPILLING:
      desc[p].grant := true;
      if VARIANT != 2 then
        desc[p].state := ONCHIP;
      end;
    case INDDR:
      desc[p].grant := true;
      if !desc[p].queued & EntryFree() then
        InsertEntry(p);
      end;
    end;
  end;

  -- a release follows the decode, so it needs an idle lane
  rule "release grant"
    !awaited[p] & lane.phase = LANE_IDLE
  ==>
  begin
    Release(p);
    expect_zero[p] := true;
  end;
end;

-- ============================================================================
-- Spill engine
-- ============================================================================

function Spillable(p : Page) : boolean;
var d : Descriptor;
begin
  d := desc[p];
  return d.state = ONCHIP & !d.release & (!d.write_out | VARIANT = 5);
end;

procedure StartSpill(p : Page);
begin
  desc[p].state := SPILLING;
  desc[p].write_out := true;
  desc[p].ddr_valid := true;
  spill[spill_count].page := p;
  spill[spill_count].frame := desc[p].frame;
  spill[spill_count].phase := SPILL_READ;
  undefine spill[spill_count].status;
  spill_count := spill_count + 1;
end;

-- the copy in DDR is still the latest, so no write is needed
procedure DropToDdr(p : Page);
begin
  FreeFrame(desc[p].frame);
  undefine desc[p].frame;
  desc[p].state := INDDR;
end;

ruleset p : Page do
  rule "spill start"
    Spillable(p) & !desc[p].grant & !desc[p].ddr_valid &
    spill_count < SPILLS & FreeCount() < FRAMES
  ==>
  begin
    StartSpill(p);
  end;

  rule "free without write"
    Spillable(p) & !desc[p].grant & desc[p].ddr_valid &
    FreeCount() < FRAMES
  ==>
  begin
    DropToDdr(p);
  end;

  -- deadlines are not modelled, so any granted page may be the latest
  rule "reserve spill of a granted page"
    Spillable(p) & desc[p].grant & FreeCount() <= RESERVE &
    (desc[p].ddr_valid | spill_count < SPILLS) &
    (VARIANT != 6 | (EntryFree() & !desc[p].queued))
  ==>
  begin
    if VARIANT = 6 then
      InsertEntry(p);
    end;
    if desc[p].ddr_valid then
      DropToDdr(p);
    else
      StartSpill(p);
    end;
  end;
end;

function Rank(phase : SpillPhase) : 0..2;
begin
  switch phase
  case SPILL_READ:     return 0;
  case SPILL_RESPONSE: return 1;
  case SPILL_REPORT:   return 2;
  end;
end;

-- AXI keeps one ID, so spills read, write and report in start order
function SpillMayAdvance(s : SpillIndex; phase : SpillPhase) : boolean;
begin
  if s >= spill_count then return false; end;
  if spill[s].phase != phase then return false; end;
  if s = 0 then return true; end;
  return Rank(spill[s - 1].phase) > Rank(phase);
end;

ruleset s : SpillIndex do
  -- reading the frame and writing the burst are one step, because no
  -- reader of the DDR copy can run before the write response
  rule "spill reads the frame and writes the burst"
    SpillMayAdvance(s, SPILL_READ)
  ==>
  var p : Page;
  begin
    p := spill[s].page;
    if desc[p].ddr_valid then
      if !HoldsFrame(p, spill[s].frame) then
        error "spill reads a frame that its page no longer holds";
      end;
      ddr_data[p] := frame_data[spill[s].frame];
    else
      undefine ddr_data[p];
    end;
    spill[s].phase := SPILL_RESPONSE;
  end;

  ruleset okay : boolean do
    rule "spill write response"
      SpillMayAdvance(s, SPILL_RESPONSE)
    ==>
    begin
      if okay then
        spill[s].status := OKAY;
      else
        spill[s].status := FAIL;
        Garbage(ddr_data[spill[s].page]);
      end;
      spill[s].phase := SPILL_REPORT;
    end;
  end;
end;

rule "spill done report"
  spill_count > 0 & spill[0].phase = SPILL_REPORT
==>
var job : SpillJob; p : Page;
begin
  job := spill[0];
  p := job.page;
  for s : SpillIndex do
    if s + 1 < spill_count then spill[s] := spill[s + 1]; end;
  end;
  spill_count := spill_count - 1;
  undefine spill[spill_count];

  if !desc[p].write_out & VARIANT != 5 then
    error "spill report for a page without a write outstanding";
  end;
  if desc[p].state = INDDR | desc[p].state = PREFETCHING then
    if VARIANT != 5 & VARIANT != 2 then
      error "spill report for a page that is not on chip";
    end;
  end;
  desc[p].write_out := false;

  if job.status = OKAY then
    if VARIANT = 2 & (desc[p].state = SPILLING | desc[p].state = OPEN) then
      DropToDdr(p);
      if desc[p].grant & !desc[p].queued & EntryFree() then
        InsertEntry(p);
      end;
    elsif desc[p].state = SPILLING & desc[p].ddr_valid then
      if desc[p].release then
        MakeFree(p);
      else
        DropToDdr(p);
      end;
    end;
  else
    if desc[p].state = SPILLING then
      if desc[p].release then
        MakeFree(p);
      else
        desc[p].state := ONCHIP;
      end;
    end;
    if VARIANT != 8 then
      ClearDdrValid(p);
    end;
  end;
end;

-- ============================================================================
-- Prefetch scheduler and fetch path
-- ============================================================================

ruleset e : EntryIndex do
  rule "fetch start"
    entry[e].valid & entry[e].phase = FETCH_WAIT &
    desc[entry[e].page].state != SPILLING &
    !(desc[entry[e].page].state = INDDR & FreeCount() <= RESERVE)
  ==>
  var p : Page; f : Frame;
  begin
    p := entry[e].page;
    if desc[p].state = PREFETCHING then
      error "second fetch of one page";
    end;
    if desc[p].state != INDDR then
      DropEntry(e);
    else
      if !desc[p].ddr_valid then
        error "fetch of a page without a valid DDR copy";
      end;
      for g : Frame do
        if isundefined(f) & frame_free[g] then f := g; end;
      end;
      TakeFrame(f);
      desc[p].state := PREFETCHING;
      desc[p].frame := f;
      entry[e].frame := f;
      entry[e].phase := FETCH_READ;
    end;
  end;

  ruleset okay : boolean do
    rule "fetch read burst"
      entry[e].valid & entry[e].phase = FETCH_READ
    ==>
    begin
      if okay then
        frame_data[entry[e].frame] := ddr_data[entry[e].page];
        entry[e].status := OKAY;
      else
        Garbage(frame_data[entry[e].frame]);
        entry[e].status := FAIL;
      end;
      entry[e].phase := FETCH_REPORT;
    end;
  end;

  rule "fetch done report"
    entry[e].valid & entry[e].phase = FETCH_REPORT
  ==>
  var p : Page; status : Status;
  begin
    p := entry[e].page;
    status := entry[e].status;
    DropEntry(e);

    if desc[p].state != PREFETCHING then
      if VARIANT = 7 & desc[p].state = OPEN then
        if desc[p].release then MakeFree(p); end;
      else
        error "fetch report for a page that is not being fetched";
      end;
    else
      switch status
      case OKAY:
        if desc[p].release then
          MakeFree(p);
        else
          desc[p].state := ONCHIP;
        end;
      case FAIL:
        MakeFree(p);
        expect_zero[p] := true;
      case ABORT:
        if desc[p].release then
          MakeFree(p);
        else
          FreeFrame(desc[p].frame);
          undefine desc[p].frame;
          desc[p].state := INDDR;
        end;
      end;
    end;
  end;
end;

-- pages spilled under the reserve rule or rolled back wait here for an entry
ruleset p : Page do
  rule "descriptor scan inserts a granted page"
    VARIANT != 6 &
    desc[p].state = INDDR & desc[p].grant & !desc[p].queued &
    EntryFree() & FreeCount() > RESERVE
  ==>
  begin
    InsertEntry(p);
  end;
end;

-- ============================================================================
-- AXI reset
-- ============================================================================

rule "AXI reset"
  (exists s : SpillIndex do
     s < spill_count & spill[s].phase != SPILL_REPORT end) |
  (exists e : EntryIndex do
     entry[e].valid & entry[e].phase = FETCH_READ end)
==>
begin
  for s : SpillIndex do
    if s < spill_count then
      if spill[s].phase = SPILL_RESPONSE then
        Garbage(ddr_data[spill[s].page]);
      end;
      if spill[s].phase != SPILL_REPORT then
        spill[s].status := ABORT;
        spill[s].phase := SPILL_REPORT;
      end;
    end;
  end;
  for e : EntryIndex do
    if entry[e].valid & entry[e].phase = FETCH_READ then
      Garbage(frame_data[entry[e].frame]);
      entry[e].status := ABORT;
      entry[e].phase := FETCH_REPORT;
    end;
  end;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate
begin
  for p : Page do
    undefine desc[p];
    desc[p].state := FREE;
    desc[p].ddr_valid := false;
    desc[p].grant := false;
    desc[p].release := false;
    desc[p].write_out := false;
    desc[p].queued := false;
    undefine ddr_data[p];
    expect_zero[p] := true;
    awaited[p] := false;
  end;
  for f : Frame do
    frame_free[f] := true;
    undefine frame_data[f];
  end;
  undefine queue;
  queue_count := 0;
  undefine spill;
  spill_count := 0;
  for e : EntryIndex do
    undefine entry[e];
    entry[e].valid := false;
  end;
  undefine lane;
  lane.phase := LANE_IDLE;
  lane.writing := false;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "a frame belongs to at most one page"
  forall f : Frame do
    forall p : Page do
      forall q : Page do
        (p != q & HoldsFrame(p, f)) -> !HoldsFrame(q, f)
      end
    end
  end;

invariant "a held frame is not free"
  forall p : Page do
    Holds(p) -> !frame_free[desc[p].frame]
  end;

invariant "no frame leaks"
  forall f : Frame do
    !frame_free[f] -> exists p : Page do HoldsFrame(p, f) end
  end;

invariant "line writes land in the open page"
  lane.writing ->
    (desc[lane.wr_page].state = OPEN & desc[lane.wr_page].frame = lane.wr_frame);

invariant "a fetch writes a frame of its own page"
  forall e : EntryIndex do
    (entry[e].valid & entry[e].phase != FETCH_WAIT) ->
      HoldsFrame(entry[e].page, entry[e].frame)
  end;

invariant "a page in DDR has a valid copy"
  forall p : Page do
    (desc[p].state = INDDR | desc[p].state = PREFETCHING) -> desc[p].ddr_valid
  end;

invariant "scheduler link matches the entry table"
  forall p : Page do
    desc[p].queued = exists e : EntryIndex do entry[e].valid & entry[e].page = p end
  end;

liveness "the lane always finishes its transmission"
  lane.phase = LANE_IDLE;
