-- ============================================================================
-- page_pipeline.m : descriptor read-modify-write pipeline and issue loop
-- ============================================================================

-- ============================================================================
-- Sizes and rule set
-- ============================================================================

-- COMPARE selects the in-flight index compare at request select:
--   0  none
--   1  against the read and modify stages only
--   2  against the read, modify and write-back stages
-- PORT_STALL set to 0 drops the single-port stall of the descriptor SRAM.
const
  COMPARE    : 2;
  PORT_STALL : 1;
  PAGES      : 2;
  FRAMES     : 1;
  ENTRIES    : 1;
  LINES      : 2;
  PAIRS      : 2;

type
  Page     : 0..PAGES-1;
  Frame    : 0..FRAMES-1;
  Entry    : 0..ENTRIES-1;
  Line     : 0..LINES-1;
  Pair     : 0..PAIRS-1;
  Lines    : 0..LINES;
  Deadline : 0..1;

  PageState : enum { FREE, OPEN, ONCHIP, SPILLING, INDDR, PREFETCHING };

  Descriptor : record
    state     : PageState;
    frame     : Frame;
    ddr_valid : boolean;
    grant     : boolean;
    release   : boolean;
    write_out : boolean;
  end;

  Agent : enum { LANE, GRANT, SPILL, SCHEDULER };

  Kind : enum { OPEN_PAGE, CLOSE_PAGE, PREFETCH, RELEASE,
                SPILL_START, SPILL_DONE, FETCH_START, FETCH_DONE };

  Op : record
    valid : boolean;
    agent : Agent;
    kind  : Kind;
    page  : Page;
    entry : Entry;
  end;

  -- stage registers, with the SRAM read data held in the modify stage
  Stage : record
    op   : Op;
    data : Descriptor;
  end;

  EntryPhase : enum { ENTRY_WAIT, ENTRY_READ, ENTRY_ISSUE, ENTRY_DONE };

  SchedulerEntry : record
    valid    : boolean;
    page     : Page;
    frame    : Frame;
    phase    : EntryPhase;
    line     : Lines;
    deadline : Deadline;
  end;

  SpillSlot : record
    valid : boolean;
    page  : Page;
    done  : boolean;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- descriptor SRAM and the architectural value of every descriptor
  sram      : array [Page] of Descriptor;
  committed : array [Page] of Descriptor;

  -- agent request registers
  request : array [Agent] of Op;

  -- pipeline: read (address at the SRAM), modify (read data), write-back
  read_stage   : Op;
  modify_stage : Stage;
  write_stage  : Stage;

  frame_free : array [Frame] of boolean;
  spill_slot : SpillSlot;
  lane_open  : array [Page] of boolean;

  -- scheduler tables
  entry      : array [Entry] of SchedulerEntry;
  older      : array [Entry] of array [Entry] of boolean;
  queued     : array [Page] of boolean;
  pair_claim : array [Pair] of boolean;

  -- frame and line written by the issue loop in the last cycle
  line_written : boolean;
  line_frame   : Frame;
  line_page    : Page;

-- ============================================================================
-- Page rules, applied in the modify stage
-- ============================================================================

function Holds(d : Descriptor) : boolean;
begin
  return d.state = OPEN | d.state = ONCHIP | d.state = SPILLING | d.state = PREFETCHING;
end;

function Same(a : Descriptor; b : Descriptor) : boolean;
begin
  if a.state != b.state | a.ddr_valid != b.ddr_valid | a.grant != b.grant
   | a.release != b.release | a.write_out != b.write_out then
    return false;
  end;
  if Holds(a) then return a.frame = b.frame; end;
  return true;
end;

function FirstFree() : Frame;
var f : Frame;
begin
  for g : Frame do
    if isundefined(f) & frame_free[g] then f := g; end;
  end;
  return f;
end;

function AnyFree() : boolean;
begin
  return exists f : Frame do frame_free[f] end;
end;

procedure Free(var d : Descriptor);
begin
  if Holds(d) then
    assert !frame_free[d.frame] "frame freed twice";
    frame_free[d.frame] := true;
  end;
  d.state := FREE;
  undefine d.frame;
  d.ddr_valid := false;
  d.grant := false;
  d.release := false;
end;

procedure Take(var d : Descriptor; state : PageState);
var f : Frame;
begin
  f := FirstFree();
  frame_free[f] := false;
  d.state := state;
  d.frame := f;
end;

procedure ToDdr(var d : Descriptor);
begin
  assert !frame_free[d.frame] "frame freed twice";
  frame_free[d.frame] := true;
  undefine d.frame;
  d.state := INDDR;
end;

function EntryFree() : boolean;
begin
  return exists e : Entry do !entry[e].valid end;
end;

-- the age matrix row of a new entry is written from the deadlines in place
procedure Insert(p : Page; deadline : Deadline);
var e : Entry;
begin
  for g : Entry do
    if isundefined(e) & !entry[g].valid then e := g; end;
  end;
  entry[e].valid := true;
  entry[e].page := p;
  entry[e].phase := ENTRY_WAIT;
  undefine entry[e].frame;
  entry[e].line := 0;
  entry[e].deadline := deadline;
  for g : Entry do
    if g != e & entry[g].valid then
      older[g][e] := entry[g].deadline <= deadline;
      older[e][g] := !older[g][e];
    end;
  end;
  queued[p] := true;
end;

procedure Remove(e : Entry);
begin
  queued[entry[e].page] := false;
  undefine entry[e];
  entry[e].valid := false;
  for g : Entry do
    older[e][g] := false;
    older[g][e] := false;
  end;
end;

-- new descriptor for op from d, with side effects on the other tables
procedure Apply(op : Op; var d : Descriptor; deadline : Deadline);
begin
  switch op.kind
  case OPEN_PAGE:
    if !d.release then
      switch d.state
      case FREE:
        if AnyFree() then
          Take(d, OPEN);
          lane_open[op.page] := true;
        end;
      case ONCHIP, SPILLING:
        d.state := OPEN;
        d.ddr_valid := false;
        d.grant := false;
        lane_open[op.page] := true;
      case OPEN:
        error "OPEN of an open page";
      else
      end;
    end;

  case CLOSE_PAGE:
    if d.state != OPEN then
      error "CLOSE of a page that is not open";
    end;
    lane_open[op.page] := false;
    if d.release then
      Free(d);
    else
      d.state := ONCHIP;
    end;

  case PREFETCH:
    if !d.release then
      switch d.state
      case OPEN, ONCHIP, PREFETCHING:
        d.grant := true;
      case SPILLING:
        d.grant := true;
        d.state := ONCHIP;
      case INDDR:
        d.grant := true;
        if !queued[op.page] & EntryFree() then
          Insert(op.page, deadline);
        end;
      else
      end;
    end;

  case RELEASE:
    switch d.state
    case ONCHIP, INDDR:
      Free(d);
    case OPEN, SPILLING, PREFETCHING:
      d.release := true;
    else
    end;

  case SPILL_START:
    if d.state = ONCHIP & !d.grant & !d.release & !d.write_out & !spill_slot.valid then
      if d.ddr_valid then
        ToDdr(d);
      else
        d.write_out := true;
        d.state := SPILLING;
        d.ddr_valid := true;
        spill_slot.valid := true;
        spill_slot.page := op.page;
        spill_slot.done := false;
      end;
    end;

  case SPILL_DONE:
    if !d.write_out then
      error "spill report for a page without a write outstanding";
    end;
    d.write_out := false;
    if d.state = SPILLING & d.ddr_valid then
      if d.release then
        Free(d);
      else
        ToDdr(d);
      end;
    end;
    undefine spill_slot;
    spill_slot.valid := false;

  case FETCH_START:
    if d.state = INDDR & AnyFree() then
      Take(d, PREFETCHING);
      entry[op.entry].frame := d.frame;
      entry[op.entry].phase := ENTRY_READ;
    elsif d.state != INDDR then
      Remove(op.entry);
    end;

  case FETCH_DONE:
    if d.state != PREFETCHING then
      error "fetch report for a page that is not being fetched";
    end;
    if d.release then
      Free(d);
    else
      d.state := ONCHIP;
    end;
    Remove(op.entry);
  end;
end;

-- ============================================================================
-- Agents raise requests between edges
-- ============================================================================

-- Agents ask only for a change that the committed descriptor makes useful,
-- to keep the state space small. The change may be stale when it is applied.

-- lane, spill engine and scheduler wait for the result of their last op
function Waiting(a : Agent) : boolean;
begin
  if request[a].valid then return true; end;
  if read_stage.valid & read_stage.agent = a then return true; end;
  return modify_stage.op.valid & modify_stage.op.agent = a;
end;

ruleset p : Page do
  rule "lane requests OPEN"
    !Waiting(LANE) & !lane_open[p] & !committed[p].release &
    (committed[p].state = FREE | committed[p].state = ONCHIP | committed[p].state = SPILLING)
  ==>
  begin
    request[LANE].valid := true;
    request[LANE].agent := LANE;
    request[LANE].kind := OPEN_PAGE;
    request[LANE].page := p;
  end;

  rule "lane requests CLOSE"
    !Waiting(LANE) & lane_open[p]
  ==>
  begin
    request[LANE].valid := true;
    request[LANE].agent := LANE;
    request[LANE].kind := CLOSE_PAGE;
    request[LANE].page := p;
  end;

  ruleset release : boolean do
    rule "grant"
      !request[GRANT].valid &
      (release -> (committed[p].state != FREE & !committed[p].release)) &
      (!release -> (!committed[p].grant & !committed[p].release &
                    (committed[p].state = ONCHIP | committed[p].state = SPILLING
                     | committed[p].state = INDDR)))
    ==>
    begin
      request[GRANT].valid := true;
      request[GRANT].agent := GRANT;
      if release then
        request[GRANT].kind := RELEASE;
      else
        request[GRANT].kind := PREFETCH;
      end;
      request[GRANT].page := p;
    end;
  end;

  rule "spill engine requests a start"
    !Waiting(SPILL) & !spill_slot.valid &
    committed[p].state = ONCHIP & !committed[p].grant & !committed[p].release &
    !committed[p].write_out
  ==>
  begin
    request[SPILL].valid := true;
    request[SPILL].agent := SPILL;
    request[SPILL].kind := SPILL_START;
    request[SPILL].page := p;
  end;
end;

rule "spill write response"
  spill_slot.valid & !spill_slot.done
==>
begin
  spill_slot.done := true;
end;

rule "spill engine requests its done report"
  !Waiting(SPILL) & spill_slot.valid & spill_slot.done
==>
begin
  request[SPILL].valid := true;
  request[SPILL].agent := SPILL;
  request[SPILL].kind := SPILL_DONE;
  request[SPILL].page := spill_slot.page;
end;

ruleset e : Entry do
  rule "scheduler requests a fetch start"
    !Waiting(SCHEDULER) & entry[e].valid & entry[e].phase = ENTRY_WAIT
  ==>
  begin
    request[SCHEDULER].valid := true;
    request[SCHEDULER].agent := SCHEDULER;
    request[SCHEDULER].kind := FETCH_START;
    request[SCHEDULER].page := entry[e].page;
    request[SCHEDULER].entry := e;
  end;

  rule "fetch read burst arrives in staging"
    entry[e].valid & entry[e].phase = ENTRY_READ
  ==>
  begin
    entry[e].phase := ENTRY_ISSUE;
  end;

  rule "scheduler requests a fetch done report"
    !Waiting(SCHEDULER) & entry[e].valid & entry[e].phase = ENTRY_DONE
  ==>
  begin
    request[SCHEDULER].valid := true;
    request[SCHEDULER].agent := SCHEDULER;
    request[SCHEDULER].kind := FETCH_DONE;
    request[SCHEDULER].page := entry[e].page;
    request[SCHEDULER].entry := e;
  end;
end;

-- ============================================================================
-- Clock edge
-- ============================================================================

function InFlight(p : Page) : boolean;
begin
  if COMPARE = 0 then return false; end;
  if read_stage.valid & read_stage.page = p then return true; end;
  if modify_stage.op.valid & modify_stage.op.page = p then return true; end;
  if COMPARE = 2 & write_stage.op.valid & write_stage.op.page = p then return true; end;
  return false;
end;

-- Both descriptors sit in one single-port macro. The op in the modify stage
-- writes at the edge after next, the same edge at which a newly selected op
-- would read, so selection waits for one cycle.
function PortBusy() : boolean;
begin
  return PORT_STALL = 1 & modify_stage.op.valid;
end;

function Eligible(a : Agent) : boolean;
begin
  return request[a].valid & !InFlight(request[a].page) & !PortBusy();
end;

function NextPair(e : Entry) : Pair;
begin
  return entry[e].line % PAIRS;
end;

function Ready(e : Entry) : boolean;
begin
  return entry[e].valid & entry[e].phase = ENTRY_ISSUE & !pair_claim[NextPair(e)];
end;

-- winner is the arbiter's choice, claims the lanes' registered pair claims
ruleset winner : Agent; select : boolean; claims : 0..3; deadline : Deadline do
  rule "clock edge"
    (select -> Eligible(winner)) &
    (!select -> (winner = LANE & forall a : Agent do !Eligible(a) end)) &
    (deadline = 0 | (modify_stage.op.valid & modify_stage.op.kind = PREFETCH)) &
    (PAIRS = 2 | claims < 2) &
    (claims = 0 | exists e : Entry do entry[e].valid & entry[e].phase = ENTRY_ISSUE end)
  ==>
  var next : Descriptor; chosen : Entry;
  begin
    -- write-back
    if write_stage.op.valid then
      if read_stage.valid then
        error "descriptor SRAM read and write at one edge";
      end;
      sram[write_stage.op.page] := write_stage.data;
    end;

    -- modify: read data older than the last committed value means that
    -- this write-back will overwrite an earlier update
    undefine write_stage;
    write_stage.op.valid := false;
    if modify_stage.op.valid then
      if !Same(modify_stage.data, committed[modify_stage.op.page]) then
        error "descriptor update lost";
      end;
      next := modify_stage.data;
      Apply(modify_stage.op, next, deadline);
      write_stage.op := modify_stage.op;
      write_stage.data := next;
      committed[modify_stage.op.page] := next;
    end;

    -- read
    undefine modify_stage;
    modify_stage.op.valid := false;
    if read_stage.valid then
      modify_stage.op := read_stage;
      modify_stage.data := sram[read_stage.page];
    end;

    -- select
    undefine read_stage;
    read_stage.valid := false;
    if select then
      read_stage := request[winner];
      undefine request[winner];
      request[winner].valid := false;
    end;

    -- issue loop: earliest-deadline ready entry by the age matrix
    undefine line_frame;
    undefine line_page;
    line_written := false;
    for e : Entry do
      if Ready(e) & isundefined(chosen) then
        if forall g : Entry do (g != e & Ready(g)) -> older[e][g] end then
          chosen := e;
        end;
      end;
    end;
    if !isundefined(chosen) then
      for g : Entry do
        if g != chosen & Ready(g) & entry[g].deadline < entry[chosen].deadline then
          error "issue loop passed over an earlier deadline";
        end;
      end;
      line_written := true;
      line_frame := entry[chosen].frame;
      line_page := entry[chosen].page;
      entry[chosen].line := entry[chosen].line + 1;
      if entry[chosen].line = LINES then
        entry[chosen].phase := ENTRY_DONE;
      end;
    elsif exists e : Entry do Ready(e) end then
      error "issue loop selected no entry while one was ready";
    end;

    -- claims registered for the next cycle
    for q : Pair do
      pair_claim[q] := ((claims / (q + 1)) % 2) = 1;
    end;
  end;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate
begin
  for p : Page do
    undefine sram[p];
    sram[p].state := FREE;
    sram[p].ddr_valid := false;
    sram[p].grant := false;
    sram[p].release := false;
    sram[p].write_out := false;
    committed[p] := sram[p];
    lane_open[p] := false;
    queued[p] := false;
  end;
  for a : Agent do
    undefine request[a];
    request[a].valid := false;
  end;
  undefine read_stage;
  read_stage.valid := false;
  undefine modify_stage;
  modify_stage.op.valid := false;
  undefine write_stage;
  write_stage.op.valid := false;
  for f : Frame do frame_free[f] := true; end;
  undefine spill_slot;
  spill_slot.valid := false;
  for e : Entry do
    undefine entry[e];
    entry[e].valid := false;
  end;
  for e : Entry do
    for g : Entry do older[e][g] := false; end;
  end;
  for q : Pair do pair_claim[q] := false; end;
  line_written := false;
  undefine line_frame;
  undefine line_page;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "a frame belongs to at most one page"
  forall p : Page do
    forall q : Page do
      (p != q & Holds(committed[p]) & Holds(committed[q])) ->
        committed[p].frame != committed[q].frame
    end
  end;

invariant "a held frame is not free"
  forall p : Page do
    Holds(committed[p]) -> !frame_free[committed[p].frame]
  end;

invariant "a prefetch line lands in a frame its page holds"
  line_written ->
    (committed[line_page].state = PREFETCHING & committed[line_page].frame = line_frame);

invariant "a page in DDR has a valid copy"
  forall p : Page do
    (committed[p].state = INDDR | committed[p].state = PREFETCHING) -> committed[p].ddr_valid
  end;

invariant "the age matrix is antisymmetric"
  forall e : Entry do
    forall g : Entry do
      (e != g & entry[e].valid & entry[g].valid) -> older[e][g] != older[g][e]
    end
  end;
