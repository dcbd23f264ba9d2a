-- ----------------------------------------------------------------------------
-- rsq_cells.m
-- Message model of resequencing and reassembly
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes
-- ============================================================================

const
  CONTEXTS        : 2;
  SOURCE_PACKETS  : 2;
  TOTAL_PACKETS   : 2;
  MAX_CELLS       : 3;
  FLIGHT          : 3;
  PLANE_DELAY     : 4;
  SLOTS           : 4;
  RESERVE         : 1;
  CELL_LIMIT      : 3;
  PACKET_FIFO     : 2;
  BUCKETS         : 4;
  GUARD           : 1;
  CLAMP           : BUCKETS - GUARD;
  MARGIN          : 1;
  WINDOW          : 2;
  DELAY_CAP       : CLAMP - MARGIN;
  TIME_WRAP       : 8;

  -- Once the lag reaches RETIME_LAG, the walk time moves on by one
  -- revolution and keeps its bucket, so the lag never wraps.
  RETIME_LAG      : 3 * BUCKETS - GUARD - 1;
  AGE_CAP         : RETIME_LAG + 1;

  -- Fault to inject: 0 none, 1 threshold applied at insert, 2 no eviction,
  -- 3 no walk-lag stall, 4 walk lag read modulo the time wrap, 5 late cell
  -- at the tail of the bucket under the walk, 6 late cell at the end of the
  -- late cells, 7 late cell at the end of the late cells unless it was
  -- sent before all of them.
  BUG             : 0;

  -- A cell in a plane that the walk has passed takes the capped age at
  -- once, or with KEEP_PASSED_AGE only once it is due. Keeping the age lets
  -- late cells change places in the planes, at several times the states.
  KEEP_PASSED_AGE : false;

-- ============================================================================
-- Types
-- ============================================================================

type
  slot_t     : scalarset(SLOTS);
  context_t  : scalarset(CONTEXTS);
  index_t    : 0 .. MAX_CELLS - 1;
  tag_t      : 0 .. SOURCE_PACKETS - 1;
  count_t    : 0 .. SOURCE_PACKETS;
  age_t      : 0 .. AGE_CAP;
  delay_t    : 0 .. DELAY_CAP;
  lag_t      : 0 .. RETIME_LAG;
  stamp_t    : -RETIME_LAG .. RETIME_LAG;
  bucket_t   : 0 .. BUCKETS - 1;
  arrivals_t : 0 .. (1 << FLIGHT) - 1;
  owner_t    : enum { FREE, CALENDAR, CONTEXT, OUTPUT };
  state_t    : enum { IDLE, OPEN, DISCARDING };

  cell_t : record
    context : context_t;
    tag     : tag_t;
    index   : index_t;
    eop     : boolean;
  end;

  -- late_before counts the waiting late cells that were sent before the
  -- cell, which is its place among them. Sources send one cell a tick, so
  -- send order is timestamp order, even once an age has stopped at its cap.
  flight_entry_t : record
    cell        : cell_t;
    age         : age_t;
    late_before : 0 .. SLOTS;
  end;

  -- late and stamp serve the checks only: the insert's late decision and
  -- the cell's timestamp less the walk time, in ticks, down to a floor.
  slot_entry_t : record
    owner : owner_t;
    cell  : cell_t;
    late  : boolean;
    stamp : stamp_t;
  end;

  list_t : record
    count : 0 .. SLOTS;
    entry : array [0 .. SLOTS - 1] of slot_t;
  end;

  -- next_tag serves the checks only: the source packet that the context
  -- must open next.
  context_entry_t : record
    state    : state_t;
    count    : 0 .. CELL_LIMIT;
    cell     : array [0 .. CELL_LIMIT - 1] of slot_t;
    next_tag : count_t;
  end;

  output_entry_t : record
    slot    : slot_t;
    last    : boolean;
    drop    : boolean;
    evicted : boolean;
  end;

  source_t : record
    index : index_t;
    sent  : count_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  source       : array [context_t] of source_t;
  packets_left : 0 .. TOTAL_PACKETS;
  flight       : record
                   count : 0 .. FLIGHT;
                   entry : array [0 .. FLIGHT - 1] of flight_entry_t;
                 end;
  slot         : array [slot_t] of slot_entry_t;
  bucket       : array [bucket_t] of list_t;
  late_cells   : list_t;
  context      : array [context_t] of context_entry_t;
  output       : record
                   count : 0 .. SLOTS;
                   entry : array [0 .. SLOTS - 1] of output_entry_t;
                 end;
  output_ready : boolean;
  lag          : lag_t;
  phase        : 0 .. WINDOW - 1;
  d0           : delay_t;
  d1           : delay_t;
  overtaken    : boolean;
  settled      : boolean;

-- ============================================================================
-- Threshold and walk lag
-- ============================================================================

function Threshold() : 0 .. CLAMP;
var
  highest : delay_t;
begin
  highest := d0 > d1 ? d0 : d1;
  if MARGIN + highest > CLAMP then
    return CLAMP;
  endif;
  return MARGIN + highest;
end;

-- Fault 4 has no retime and reads the lag as the difference of two time
-- registers, which wraps at TIME_WRAP.
function ReadLag(value : lag_t) : -(TIME_WRAP / 2) .. RETIME_LAG;
begin
  if BUG = 4 & value >= TIME_WRAP / 2 then
    return value - TIME_WRAP;
  endif;
  return value;
end;

function NextLag() : lag_t;
begin
  if BUG = 4 then
    return lag < RETIME_LAG ? lag + 1 : lag;
  endif;
  return lag + 1 < RETIME_LAG ? lag + 1 : lag + 1 - BUCKETS;
end;

function StalledAt(value : lag_t) : boolean;
begin
  return BUG != 3 & ReadLag(value) > CLAMP;
end;

function Due() : boolean;
begin
  if BUG = 1 then
    return ReadLag(lag) >= 0;
  endif;
  return ReadLag(lag) >= Threshold();
end;

-- ============================================================================
-- Counts
-- ============================================================================

function FreeSlots() : 0 .. SLOTS;
var
  count : 0 .. SLOTS;
begin
  count := 0;
  for s : slot_t do
    if slot[s].owner = FREE then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function QueuedPackets() : 0 .. SLOTS;
var
  count : 0 .. SLOTS;
begin
  count := 0;
  for i := 0 to SLOTS - 1 do
    if i < output.count then
      if output.entry[i].last then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

function EvictionPending() : boolean;
begin
  for i := 0 to SLOTS - 1 do
    if i < output.count then
      if output.entry[i].evicted then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function Arrives(arrivals : arrivals_t; i : 0 .. FLIGHT - 1) : boolean;
begin
  return ((arrivals >> i) & 1) = 1;
end;

-- ============================================================================
-- Enables
-- ============================================================================

-- One release can queue two packets, a dropped one and a complete one, so
-- the walk holds until the packet FIFO has two free entries.
function CanRelease() : boolean;
begin
  return (late_cells.count > 0 | bucket[0].count > 0) & Due() & QueuedPackets() <= PACKET_FIFO - 2;
end;

function CanAdvance() : boolean;
begin
  return late_cells.count = 0 & bucket[0].count = 0 & Due() & ReadLag(lag) >= 1;
end;

function CanEvict(c : context_t) : boolean;
begin
  if BUG = 2 | context[c].state != OPEN then
    return false;
  endif;

  -- Fullest open context only
  for other : context_t do
    if context[other].state = OPEN & context[other].count > context[c].count then
      return false;
    endif;
  endfor;

  return FreeSlots() < RESERVE & !EvictionPending() & QueuedPackets() < PACKET_FIFO;
end;

-- Errored packets are freed without an output credit, so they leave while
-- the output is held.
function CanOutput() : boolean;
begin
  return output.count > 0 & (output_ready | output.entry[0].drop);
end;

-- The model times out only a packet that can no longer complete: its
-- source has sent the eop and no cell of the context is still on its way.
-- A timeout of a packet that would complete is left out, so eviction alone
-- must clear a buffer filled by open packets.
function Orphaned(c : context_t) : boolean;
begin
  if context[c].state != OPEN | source[c].index != 0 then
    return false;
  endif;

  -- Cells still in a plane
  for i := 0 to FLIGHT - 1 do
    if i < flight.count then
      if flight.entry[i].cell.context = c then
        return false;
      endif;
    endif;
  endfor;

  -- Cells still in the calendar
  for s : slot_t do
    if slot[s].owner = CALENDAR then
      if slot[s].cell.context = c then
        return false;
      endif;
    endif;
  endfor;

  return QueuedPackets() < PACKET_FIFO;
end;

-- Time waits until the walk, eviction and output have done all they can.
-- The answer is kept in the state, so each tick choice reads one bit.
procedure Settle();
begin
  settled := !CanRelease() & !CanAdvance() & !CanOutput()
    & forall c : context_t do !CanEvict(c) endforall;
end;

-- A plane delivers within PLANE_DELAY ticks unless the merge cannot take
-- the cell. When more cells are due than the merge can take, any of them
-- may wait.
function ArrivalsAllowed(arrivals : arrivals_t; emitting : boolean) : boolean;
var
  held    : 0 .. FLIGHT;
  room    : 0 .. SLOTS;
  taken   : 0 .. FLIGHT;
  due     : 0 .. FLIGHT;
  due_in  : 0 .. FLIGHT;
  age     : age_t;
begin
  held := emitting ? flight.count + 1 : flight.count;
  room := StalledAt(NextLag()) ? 0 : FreeSlots();
  taken := 0;
  due := 0;
  due_in := 0;

  for i := 0 to FLIGHT - 1 do
    if Arrives(arrivals, i) & i >= held then
      return false;
    endif;

    if i < held then
      if i < flight.count then
        age := flight.entry[i].age < AGE_CAP ? flight.entry[i].age + 1 : AGE_CAP;
      else
        age := 0;
      endif;

      if Arrives(arrivals, i) then
        taken := taken + 1;
      endif;
      if age >= PLANE_DELAY then
        due := due + 1;
        if Arrives(arrivals, i) then
          due_in := due_in + 1;
        endif;
      endif;
    endif;
  endfor;

  if taken > room then
    return false;
  endif;
  return due_in >= (due < room ? due : room);
end;

-- ============================================================================
-- Slots and lists
-- ============================================================================

-- Free slots are alike, so the merge takes the first one found.
function FirstFreeSlot() : slot_t;
begin
  for s : slot_t do
    if slot[s].owner = FREE then
      return s;
    endif;
  endfor;
  error "merge without a free slot";
end;

procedure FreeSlot(s : slot_t);
begin
  assert slot[s].owner != FREE "free of a free slot";
  slot[s].owner := FREE;
  undefine slot[s].cell;
  undefine slot[s].late;
  undefine slot[s].stamp;
end;

procedure Append(var list : list_t; s : slot_t);
begin
  list.entry[list.count] := s;
  list.count := list.count + 1;
end;

procedure Place(var list : list_t; s : slot_t; position : 0 .. SLOTS);
begin
  for i := SLOTS - 1 to 1 by -1 do
    if i > position & i <= list.count then
      list.entry[i] := list.entry[i - 1];
    endif;
  endfor;
  list.entry[position] := s;
  list.count := list.count + 1;
end;

-- Source order within a context
function SentBefore(first : cell_t; second : cell_t) : boolean;
begin
  return first.tag < second.tag | (first.tag = second.tag & first.index < second.index);
end;

-- A cell that leaves ahead of an older cell of its context still in a
-- plane, as the rule for late cells allows, may break its packet. The data
-- checks then stop, and their records are cleared to keep the state space
-- small.
procedure NoteOvertaken();
begin
  overtaken := true;
  for c : context_t do
    context[c].next_tag := 0;
  endfor;
end;

-- A cell still in a plane whose time the walk has passed will be late. Its
-- age then only needs to stay above any lag, so it is set to the cap.
procedure MarkPassedCells();
begin
  for i := 0 to FLIGHT - 1 do
    if i < flight.count then
      if flight.entry[i].age > lag & (!KEEP_PASSED_AGE | flight.entry[i].age >= PLANE_DELAY) then
        flight.entry[i].age := AGE_CAP;
      endif;
    endif;
  endfor;
end;

-- Stamps of very old cells stop at the floor
procedure ShiftStamps(amount : 1 .. BUCKETS);
begin
  for s : slot_t do
    if slot[s].owner = CALENDAR then
      if slot[s].stamp - amount > -RETIME_LAG then
        slot[s].stamp := slot[s].stamp - amount;
      else
        slot[s].stamp := -RETIME_LAG;
      endif;
    endif;
  endfor;
end;

-- ============================================================================
-- Packet FIFO and output
-- ============================================================================

procedure PushPacket(c : context_t; drop : boolean; evicted : boolean);
var
  n : 0 .. SLOTS;
begin
  for i := 0 to CELL_LIMIT - 1 do
    if i < context[c].count then
      assert slot[context[c].cell[i]].owner = CONTEXT "queued cell not held by its context";
      n := output.count;
      slot[context[c].cell[i]].owner := OUTPUT;
      output.entry[n].slot := context[c].cell[i];
      output.entry[n].last := i = context[c].count - 1;
      output.entry[n].drop := drop;
      output.entry[n].evicted := evicted;
      output.count := n + 1;
    endif;
  endfor;
  context[c].count := 0;
  undefine context[c].cell;
end;

procedure CheckComplete(c : context_t);
var
  tag : tag_t;
begin
  tag := slot[context[c].cell[0]].cell.tag;
  for i := 0 to CELL_LIMIT - 1 do
    if i < context[c].count then
      alias member : slot[context[c].cell[i]].cell do
        assert member.context = c "packet holds a cell of another context";
        assert member.tag = tag "packet holds cells of two source packets";
        assert member.index = i "packet cells out of order";
        assert member.eop = (i = context[c].count - 1) "packet ends at the wrong cell";
      endalias;
    endif;
  endfor;
end;

-- ============================================================================
-- Reassembly
-- ============================================================================

procedure Discard(s : slot_t);
begin
  assert slot[s].owner = CONTEXT "discard of a slot that reassembly does not hold";
  FreeSlot(s);
end;

procedure Open(c : context_t; s : slot_t);
begin
  if !overtaken then
    assert slot[s].cell.tag = context[c].next_tag "a source packet was skipped";
    context[c].next_tag := slot[s].cell.tag + 1;
  endif;

  context[c].state := OPEN;
  context[c].count := 1;
  context[c].cell[0] := s;

  -- Single-cell packet
  if slot[s].cell.eop then
    if !overtaken then
      CheckComplete(c);
    endif;
    PushPacket(c, false, false);
    context[c].state := IDLE;
  endif;
end;

procedure Reassemble(s : slot_t);
var
  c   : context_t;
  sop : boolean;
  eop : boolean;
begin
  c := slot[s].cell.context;
  sop := slot[s].cell.index = 0;
  eop := slot[s].cell.eop;
  slot[s].owner := CONTEXT;
  undefine slot[s].late;
  undefine slot[s].stamp;

  switch context[c].state
  case IDLE:
    if sop then
      Open(c, s);
    else
      assert overtaken "cell without sop reaches an idle context";
      Discard(s);
    endif;

  case OPEN:
    if sop then
      assert overtaken "open packet dropped by a new sop";
      PushPacket(c, true, false);
      Open(c, s);

    elsif context[c].count = CELL_LIMIT then
      assert overtaken "packet over the cell limit";
      PushPacket(c, true, false);
      Discard(s);
      context[c].state := eop ? IDLE : DISCARDING;

    else
      if !overtaken then
        assert slot[s].cell.tag = slot[context[c].cell[0]].cell.tag "cell joins another source packet";
        assert slot[s].cell.index = context[c].count "cell appended out of order";
      endif;
      context[c].cell[context[c].count] := s;
      context[c].count := context[c].count + 1;

      -- Packet complete
      if eop then
        if !overtaken then
          CheckComplete(c);
        endif;
        PushPacket(c, false, false);
        context[c].state := IDLE;
      endif;
    endif;

  case DISCARDING:
    if sop then
      Open(c, s);
    else
      if !overtaken then
        assert slot[s].cell.tag + 1 = context[c].next_tag "cell of a live packet discarded";
      endif;
      Discard(s);
      if eop then
        context[c].state := IDLE;
      endif;
    endif;
  endswitch;
end;

-- ============================================================================
-- Merge and insert
-- ============================================================================

procedure Insert(s : slot_t; i : 0 .. FLIGHT - 1);
var
  delay    : age_t;
  position : -(TIME_WRAP / 2) - AGE_CAP .. RETIME_LAG + CLAMP;
  late     : boolean;
  stamp    : -AGE_CAP .. RETIME_LAG;
  place    : 0 .. SLOTS;
begin
  assert slot[s].owner = CALENDAR "insert of a slot that was not merged";

  -- Bucket from the walk
  delay := flight.entry[i].age;
  stamp := lag - delay;
  position := ReadLag(lag) - delay;
  late := position < 0;

  -- Threshold at insert, clamped per cell
  if BUG = 1 & !late then
    position := position + Threshold();
    if position > BUCKETS - 1 then
      position := BUCKETS - 1;
    endif;
  endif;

  assert late = (stamp < 0) "late count disagrees with the walk time";

  slot[s].late := late;
  slot[s].stamp := stamp > -RETIME_LAG ? stamp : -RETIME_LAG;

  -- Late cells go to the read position, in timestamp order among
  -- themselves
  if late & BUG = 5 then
    Append(bucket[0], s);
  elsif late then
    place := flight.entry[i].late_before;
    if BUG = 6 | (BUG = 7 & place > 0) then
      place := late_cells.count;
    endif;
    Place(late_cells, s, place);

    -- Cells sent after it count it
    for j := 0 to FLIGHT - 1 do
      if j > i & j < flight.count then
        flight.entry[j].late_before := flight.entry[j].late_before + 1;
      endif;
    endfor;
  else
    Append(bucket[position % BUCKETS], s);
  endif;
end;

procedure Merge(i : 0 .. FLIGHT - 1);
var
  s     : slot_t;
  delay : age_t;
begin
  s := FirstFreeSlot();
  delay := flight.entry[i].age;

  -- Window maximum
  if delay > DELAY_CAP then
    d0 := DELAY_CAP;
  elsif delay > d0 then
    d0 := delay;
  endif;

  slot[s].owner := CALENDAR;
  slot[s].cell := flight.entry[i].cell;
  Insert(s, i);
end;

-- ============================================================================
-- Walk
-- ============================================================================

procedure Pop(var list : list_t);
begin
  for i := 0 to SLOTS - 2 do
    if i + 1 < list.count then
      list.entry[i] := list.entry[i + 1];
    endif;
  endfor;
  list.count := list.count - 1;
  undefine list.entry[list.count];
end;

procedure Release();
var
  s : slot_t;
begin
  if late_cells.count > 0 then
    s := late_cells.entry[0];
    Pop(late_cells);

    -- The head is the first sent of the late cells, so every cell that
    -- counts a late cell counts it.
    for i := 0 to FLIGHT - 1 do
      if i < flight.count then
        if flight.entry[i].late_before > 0 then
          flight.entry[i].late_before := flight.entry[i].late_before - 1;
        endif;
      endif;
    endfor;
  else
    s := bucket[0].entry[0];
    Pop(bucket[0]);
  endif;
  assert slot[s].owner = CALENDAR "release of a slot that is not in the calendar";

  -- Time checks
  assert slot[s].stamp <= 0 "cell released before the walk reached its time";
  assert lag - slot[s].stamp >= Threshold() "cell released younger than the threshold";

  -- Order checks in source order
  for other : slot_t do
    if other != s & slot[other].owner = CALENDAR then
      assert !(slot[other].cell.context = slot[s].cell.context
               & SentBefore(slot[other].cell, slot[s].cell))
        "younger cell overtakes an older one";
    endif;
  endfor;

  -- An older cell of the context still in a plane will arrive late
  for i := 0 to FLIGHT - 1 do
    if i < flight.count then
      if flight.entry[i].cell.context = slot[s].cell.context
         & SentBefore(flight.entry[i].cell, slot[s].cell) then
        NoteOvertaken();
      endif;
    endif;
  endfor;

  Reassemble(s);
end;

procedure Advance();
begin
  assert bucket[0].count = 0 & late_cells.count = 0 "walk leaves an occupied bucket";
  for b := 0 to BUCKETS - 2 do
    bucket[b] := bucket[b + 1];
  endfor;
  bucket[BUCKETS - 1].count := 0;
  undefine bucket[BUCKETS - 1].entry;

  lag := lag - 1;
  ShiftStamps(1);
  MarkPassedCells();
end;

-- ============================================================================
-- Time and source
-- ============================================================================

procedure Tick(next_output_ready : boolean);
begin
  -- Plane ages
  for i := 0 to FLIGHT - 1 do
    if i < flight.count then
      if flight.entry[i].age < AGE_CAP then
        flight.entry[i].age := flight.entry[i].age + 1;
      endif;
    endif;
  endfor;

  -- Walk lag and retime. Fault 4 holds the lag at the top of its range
  -- instead, which keeps the state space finite.
  if BUG = 4 & lag = RETIME_LAG then
    ShiftStamps(1);
  else
    lag := lag + 1;
  endif;
  if BUG != 4 & lag = RETIME_LAG then
    lag := lag - BUCKETS;
    ShiftStamps(BUCKETS);
  endif;

  -- Window edge
  if phase = WINDOW - 1 then
    phase := 0;
    d1 := d0;
    d0 := 0;
  else
    phase := phase + 1;
  endif;

  output_ready := next_output_ready;
end;

procedure Emit(c : context_t; eop : boolean);
var
  n : 0 .. FLIGHT;
begin
  n := flight.count;
  flight.entry[n].cell.context := c;
  flight.entry[n].cell.tag := source[c].sent;
  flight.entry[n].cell.index := source[c].index;
  flight.entry[n].cell.eop := eop;
  flight.entry[n].age := 0;
  flight.entry[n].late_before := late_cells.count;
  flight.count := n + 1;

  if source[c].index = 0 then
    packets_left := packets_left - 1;
  endif;
  if eop then
    source[c].index := 0;
    source[c].sent := source[c].sent + 1;
  else
    source[c].index := source[c].index + 1;
  endif;
end;

procedure Arrive(arrivals : arrivals_t);
var
  kept : 0 .. FLIGHT;
begin
  -- Merge in plane order
  for i := 0 to FLIGHT - 1 do
    if i < flight.count then
      if Arrives(arrivals, i) then
        Merge(i);
      endif;
    endif;
  endfor;

  -- Close the gaps
  kept := 0;
  for i := 0 to FLIGHT - 1 do
    if i < flight.count then
      if !Arrives(arrivals, i) then
        flight.entry[kept] := flight.entry[i];
        kept := kept + 1;
      endif;
    endif;
  endfor;
  for i := 0 to FLIGHT - 1 do
    if i >= kept then
      undefine flight.entry[i];
    endif;
  endfor;
  flight.count := kept;

  MarkPassedCells();
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "reset"
begin
  for c : context_t do
    source[c].index := 0;
    source[c].sent := 0;
    context[c].state := IDLE;
    context[c].count := 0;
    undefine context[c].cell;
    context[c].next_tag := 0;
  endfor;
  packets_left := TOTAL_PACKETS;

  flight.count := 0;
  undefine flight.entry;

  for s : slot_t do
    slot[s].owner := FREE;
    undefine slot[s].cell;
    undefine slot[s].late;
    undefine slot[s].stamp;
  endfor;

  for b : bucket_t do
    bucket[b].count := 0;
    undefine bucket[b].entry;
  endfor;
  late_cells.count := 0;
  undefine late_cells.entry;

  output.count := 0;
  undefine output.entry;

  output_ready := true;
  lag := 0;
  phase := 0;
  d0 := 0;
  d1 := 0;
  overtaken := false;
  Settle();
end;

-- ============================================================================
-- Rules
-- ============================================================================

-- Each tick advances time, may let one cell enter a plane, and merges the
-- cells that arrive. The walk, eviction and output then run until they
-- stop, before the next tick.
ruleset arrivals : arrivals_t; next_output_ready : boolean do
  rule "tick"
    settled & ArrivalsAllowed(arrivals, false)
  ==>
  begin
    Tick(next_output_ready);
    Arrive(arrivals);
    Settle();
  endrule;
endruleset;

ruleset arrivals : arrivals_t; next_output_ready : boolean; c : context_t; eop : boolean do
  rule "tick and emit cell"
    settled & flight.count < FLIGHT
    & source[c].sent < SOURCE_PACKETS
    & (source[c].index > 0 | packets_left > 0)
    & (eop | source[c].index < MAX_CELLS - 1)
    & ArrivalsAllowed(arrivals, true)
  ==>
  begin
    Tick(next_output_ready);
    Emit(c, eop);
    Arrive(arrivals);
    Settle();
  endrule;
endruleset;

rule "release cell"
  CanRelease()
==>
begin
  Release();
  Settle();
endrule;

rule "advance walk"
  CanAdvance()
==>
begin
  Advance();
  Settle();
endrule;

ruleset c : context_t do
  rule "evict context"
    CanEvict(c)
  ==>
  begin
    PushPacket(c, true, true);
    context[c].state := DISCARDING;
    Settle();
  endrule;
endruleset;

ruleset c : context_t do
  rule "time out packet"
    Orphaned(c)
  ==>
  begin
    assert overtaken "packet orphaned although no cell was overtaken";
    PushPacket(c, true, false);
    context[c].state := DISCARDING;
    Settle();
  endrule;
endruleset;

rule "send or free head cell"
  CanOutput()
==>
var
  s : slot_t;
begin
  s := output.entry[0].slot;
  assert slot[s].owner = OUTPUT "output of a slot that no packet holds";
  FreeSlot(s);

  for i := 0 to SLOTS - 2 do
    if i + 1 < output.count then
      output.entry[i] := output.entry[i + 1];
    endif;
  endfor;
  output.count := output.count - 1;
  undefine output.entry[output.count];
  Settle();
endrule;

-- ============================================================================
-- Properties
-- ============================================================================

function OwnersAgree() : boolean;
var
  held : array [slot_t] of 0 .. 1;
begin
  for s : slot_t do
    held[s] := 0;
  endfor;

  -- Calendar
  for b : bucket_t do
    for i := 0 to SLOTS - 1 do
      if i < bucket[b].count then
        if slot[bucket[b].entry[i]].owner != CALENDAR | held[bucket[b].entry[i]] > 0 then
          return false;
        endif;
        held[bucket[b].entry[i]] := 1;
      endif;
    endfor;
  endfor;

  -- Late cells
  for i := 0 to SLOTS - 1 do
    if i < late_cells.count then
      if slot[late_cells.entry[i]].owner != CALENDAR | held[late_cells.entry[i]] > 0 then
        return false;
      endif;
      held[late_cells.entry[i]] := 1;
    endif;
  endfor;

  -- Contexts
  for c : context_t do
    for i := 0 to CELL_LIMIT - 1 do
      if i < context[c].count then
        if slot[context[c].cell[i]].owner != CONTEXT | held[context[c].cell[i]] > 0 then
          return false;
        endif;
        held[context[c].cell[i]] := 1;
      endif;
    endfor;
  endfor;

  -- Packet FIFO
  for i := 0 to SLOTS - 1 do
    if i < output.count then
      if slot[output.entry[i].slot].owner != OUTPUT | held[output.entry[i].slot] > 0 then
        return false;
      endif;
      held[output.entry[i].slot] := 1;
    endif;
  endfor;

  -- Free pool
  for s : slot_t do
    if (slot[s].owner = FREE) != (held[s] = 0) then
      return false;
    endif;
  endfor;
  return true;
end;

invariant "every slot has exactly one owner"
  OwnersAgree();

invariant "an open context holds cells"
  forall c : context_t do
    (context[c].state = OPEN) = (context[c].count > 0)
  endforall;

liveness "buffer drains"
  forall s : slot_t do
    slot[s].owner = FREE
  endforall;
