-- ----------------------------------------------------------------------------
-- rsq_pipeline.m
-- Calendar, reassembly and output walker, cycle by cycle
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes
-- ============================================================================

const
  -- CONFIG 1 checks the calendar, CONFIG 2 reassembly and the output walker
  CONFIG       : 1;

  -- fault 1 drops the walk tail bypass, fault 2 the nearer-insert block,
  -- fault 3 the prefetch tail bypass, fault 4 files a late cell at the
  -- tail of the bucket under the walk, fault 5 puts a late cell that is
  -- not filed before the queue's head at its end, fault 6 releases the
  -- head while a late cell filed before it is written, and fault 7 drops
  -- the merge stall of the late queue
  BUG          : 0;

  BUCKETS      : CONFIG = 1 ? 8 : 4;
  CELLS        : CONFIG = 1 ? 4 : 3;
  CONTEXTS     : CONFIG = 1 ? 1 : 2;
  MAX_THRESH   : CONFIG = 1 ? 5 : 1;
  MAX_AGE      : CONFIG = 1 ? 4 : 0;
  LONG_PACKETS : CONFIG = 1 ? 0 : 1;
  DROPS        : CONFIG = 1 ? 0 : 1;

  TIME_MOD     : 8 * BUCKETS;

  -- A late cell reaches the write stage at most MAX_AGE + 2 cycles behind
  -- time_now, so late times that fall further behind are held there. No
  -- compare with a new late cell changes, and the times cannot wrap.
  LATE_FLOOR   : MAX_AGE + 3;

  -- The merge stops in the cycle in which the count reaches the stall
  -- point, with two cells still in the insert stages, so the stall point
  -- is the depth less two.
  LATE_DEPTH   : 3;
  LATE_STALL   : LATE_DEPTH - 2;

  FIFO_DEPTH   : 4;
  CREDITS      : 1;
  GUARD        : 2;
  CELL_LIMIT   : 2;

type
  time_t   : 0..TIME_MOD-1;
  bucket_t : 0..BUCKETS-1;
  cell_t   : 0..CELLS-1;
  ctx_t    : scalarset(CONTEXTS);
  count_t  : 0..CELLS;
  slot_t   : 0..FIFO_DEPTH-1;
  fill_t   : 0..FIFO_DEPTH;

  desc_t : record
    ctx : ctx_t;
    sop : boolean;
    eop : boolean;
  end;

  source_t : enum { FROM_LINK, FROM_FORWARD, FROM_END };
  state_t  : enum { CTX_IDLE, CTX_OPEN, CTX_DISCARD };

  -- insert pipeline
  stage1_t : record
    valid : boolean;
    cell  : cell_t;
    time  : time_t;
    desc  : desc_t;
    tail  : cell_t;
  end;

  stage2_t : record
    valid  : boolean;
    cell   : cell_t;
    time   : time_t;
    desc   : desc_t;
    late   : boolean;
    bucket : bucket_t;
    empty  : boolean;
    tail   : cell_t;
  end;

  write_t : record
    valid  : boolean;
    bucket : bucket_t;
    empty  : boolean;
    cell   : cell_t;
    desc   : desc_t;
  end;

  head_tail_t : record
    head : cell_t;
    desc : desc_t;
    tail : cell_t;
  end;

  link_t : record
    next : cell_t;
    desc : desc_t;
  end;

  walk_t : record
    time    : time_t;
    walking : boolean;
    cell    : cell_t;
    desc    : desc_t;
    source  : source_t;
    tail    : cell_t;
    forward : link_t;
  end;

  late_entry_t : record
    cell : cell_t;
    desc : desc_t;
    time : time_t;
  end;

  prefetch_t : record
    valid  : boolean;
    bucket : bucket_t;
    time   : time_t;
    head   : cell_t;
    desc   : desc_t;
    tail   : cell_t;
  end;

  lookup_t : record
    valid  : boolean;
    bucket : bucket_t;
    time   : time_t;
  end;

  -- reassembly
  release_t : record
    valid : boolean;
    drop  : boolean;
    cell  : cell_t;
    desc  : desc_t;
  end;

  context_t : record
    head : cell_t;
    tail : cell_t;
  end;

  context_write_t : record
    valid : boolean;
    ctx   : ctx_t;
    data  : context_t;
  end;

  entry_t : record
    head  : cell_t;
    count : count_t;
    errored : boolean;
  end;

  walker_t : record
    valid : boolean;
    cell  : cell_t;
    go    : boolean;
    left  : count_t;
    errored : boolean;
    first : boolean;
  end;

  -- reference lists
  expect_t : record
    cell : cell_t;
    read : boolean;
    sop  : boolean;
    eop  : boolean;
  end;

  packet_t : record
    count : count_t;
    cells : array[0..CELLS-1] of cell_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  time_now  : time_t;
  threshold : 0..MAX_THRESH;
  stall     : boolean;

  stage1    : stage1_t;
  stage2    : stage2_t;
  last      : write_t;

  bitmap    : array[bucket_t] of boolean;
  ht        : array[bucket_t] of head_tail_t;
  tail_ram  : array[bucket_t] of cell_t;
  link      : array[cell_t] of link_t;
  link_read : link_t;

  walk      : walk_t;
  walk_wait : boolean;

  -- The queue has room for every cell of a run, so that an entry past
  -- LATE_DEPTH is seen by the invariant rather than lost.
  late_queue: array[0..CELLS-1] of late_entry_t;
  late_count: count_t;

  prefetch  : prefetch_t;
  lookup    : lookup_t;
  ht_read   : head_tail_t;

  release0  : release_t;
  release1  : release_t;
  ctx_ram   : array[ctx_t] of context_t;
  ctx_read  : context_t;
  ctx_last  : context_write_t;
  ctx_state : array[ctx_t] of state_t;
  ctx_count : array[ctx_t] of count_t;
  plink     : array[cell_t] of cell_t;
  plink_read: cell_t;

  fifo      : array[slot_t] of entry_t;
  fifo_fill : fill_t;

  walker    : walker_t;
  credits   : 0..CREDITS;
  announce  : boolean;
  announce_cell : cell_t;

  -- reference state
  allocated : array[cell_t] of boolean;
  cell_time : array[cell_t] of time_t;
  order     : array[0..CELLS-1] of cell_t;
  order_fill: count_t;
  late_fill : count_t;
  packets   : array[ctx_t] of packet_t;
  expect    : array[0..CELLS-1] of expect_t;
  expect_fill : count_t;
  in_flight : 0..CREDITS;
  merged    : 0..CELLS;
  drops     : 0..DROPS;

-- ============================================================================
-- Functions
-- ============================================================================

function signed_diff(a : time_t; b : time_t) : -(TIME_MOD/2)..TIME_MOD/2-1;
var d : time_t;
begin
  d := (a - b + TIME_MOD) % TIME_MOD;
  if d >= TIME_MOD / 2 then
    return d - TIME_MOD;
  end;
  return d;
end;

function distance(x : bucket_t; base : bucket_t) : bucket_t;
begin
  return (x - base + BUCKETS) % BUCKETS;
end;

function bucket_of(t : time_t) : bucket_t;
begin
  return t % BUCKETS;
end;

-- correct a head and tail read for a write on the same or a later edge
procedure apply_write(var data : head_tail_t; write : write_t; bucket : bucket_t);
begin
  if write.valid & write.bucket = bucket then
    if write.empty then
      data.head := write.cell;
      data.desc := write.desc;
    end;
    data.tail := write.cell;
  end;
end;

procedure expect_push(cell : cell_t; read : boolean; sop : boolean; eop : boolean);
begin
  assert expect_fill < CELLS "expected output list overflow";
  expect[expect_fill].cell := cell;
  expect[expect_fill].read := read;
  expect[expect_fill].sop  := sop;
  expect[expect_fill].eop  := eop;
  expect_fill := expect_fill + 1;
end;

-- reference packet of a context, sent or freed as a whole
procedure expect_packet(ctx : ctx_t; read : boolean);
begin
  for i : 0..CELLS-1 do
    if i < packets[ctx].count then
      expect_push(packets[ctx].cells[i], read, i = 0, i = packets[ctx].count - 1);
    end;
  end;
  packets[ctx].count := 0;
  undefine packets[ctx].cells;
end;

procedure packet_append(ctx : ctx_t; cell : cell_t);
begin
  assert packets[ctx].count < CELLS "packet list overflow";
  packets[ctx].cells[packets[ctx].count] := cell;
  packets[ctx].count := packets[ctx].count + 1;
end;

procedure fifo_push(head : cell_t; count : count_t; errored : boolean);
begin
  assert fifo_fill < FIFO_DEPTH "packet FIFO overflow";
  fifo[fifo_fill].head  := head;
  fifo[fifo_fill].count := count;
  fifo[fifo_fill].errored := errored;
  fifo_fill := fifo_fill + 1;
end;

-- calendar order: late cells first, then every other cell after every cell
-- due no later, so equal times keep merge order
procedure order_insert(cell : cell_t; time : time_t; base : time_t);
var position : count_t;
begin
  position := order_fill;
  for i : 0..CELLS-1 do
    if i >= late_fill & i < order_fill & position = order_fill then
      if signed_diff(cell_time[order[i]], base) > signed_diff(time, base) then
        position := i;
      end;
    end;
  end;
  for i := CELLS-1 to 1 by -1 do
    if i > position & i <= order_fill then
      order[i] := order[i-1];
    end;
  end;
  order[position] := cell;
  cell_time[cell] := time;
  order_fill := order_fill + 1;
end;

-- late cells in filing-time order, equal times in merge order
procedure order_late(cell : cell_t; time : time_t);
var position : count_t;
begin
  position := late_fill;
  for i : 0..CELLS-1 do
    if i < late_fill & position = late_fill then
      if signed_diff(cell_time[order[i]], time) > 0 then
        position := i;
      end;
    end;
  end;
  for i := CELLS-1 to 1 by -1 do
    if i > position & i <= order_fill then
      order[i] := order[i-1];
    end;
  end;
  order[position] := cell;
  cell_time[cell] := time;
  late_fill := late_fill + 1;
  order_fill := order_fill + 1;
end;

procedure order_pop(cell : cell_t);
begin
  assert order_fill > 0 & order[0] = cell "release out of calendar order";
  if late_fill > 0 then
    late_fill := late_fill - 1;
  end;
  for i : 0..CELLS-2 do
    if i + 1 < order_fill then
      order[i] := order[i+1];
    end;
  end;
  order_fill := order_fill - 1;
  undefine order[order_fill];
  undefine cell_time[cell];
end;

-- time is kept relative to time_now, so every cycle moves all times and
-- bucket numbers back by one and rotates the bucket tables to match
procedure back_time(var t : time_t);
begin
  if !isundefined(t) then
    t := (t + TIME_MOD - 1) % TIME_MOD;
  end;
end;

-- late times stop at the floor
procedure back_late_time(var t : time_t);
begin
  back_time(t);
  if signed_diff(t, time_now) < -LATE_FLOOR then
    t := (time_now + TIME_MOD - LATE_FLOOR) % TIME_MOD;
  end;
end;

procedure back_bucket(var b : bucket_t);
begin
  if !isundefined(b) then
    b := (b + BUCKETS - 1) % BUCKETS;
  end;
end;

procedure shift_time();
var
  bits  : array[bucket_t] of boolean;
  heads : array[bucket_t] of head_tail_t;
  tails : array[bucket_t] of cell_t;
begin
  back_time(stage1.time);
  back_time(stage2.time);
  back_bucket(stage2.bucket);
  back_bucket(last.bucket);
  back_time(walk.time);
  back_time(prefetch.time);
  back_bucket(prefetch.bucket);
  back_time(lookup.time);
  back_bucket(lookup.bucket);
  for i : 0..CELLS-1 do
    if i < late_count then
      back_late_time(late_queue[i].time);
    end;
    if i < late_fill then
      back_late_time(cell_time[order[i]]);
    elsif i < order_fill then
      back_time(cell_time[order[i]]);
    end;
  end;
  bits  := bitmap;
  heads := ht;
  tails := tail_ram;
  for b : bucket_t do
    bitmap[b]   := bits[(b + 1) % BUCKETS];
    ht[b]       := heads[(b + 1) % BUCKETS];
    if isundefined(tails[(b + 1) % BUCKETS]) then
      undefine tail_ram[b];
    else
      tail_ram[b] := tails[(b + 1) % BUCKETS];
    end;
  end;
end;

-- place of a late cell, behind every entry filed at or before its time
procedure late_insert(cell : cell_t; desc : desc_t; time : time_t);
var position : count_t;
begin
  position := late_count;
  for i : 0..CELLS-1 do
    if i < late_count & position = late_count then
      if signed_diff(late_queue[i].time, time) > 0 then
        position := i;
      end;
    end;
  end;

  -- fault 5 keeps only the compare with the head
  if BUG = 5 & position > 0 then
    position := late_count;
  end;

  for i := CELLS-1 to 1 by -1 do
    if i > position & i <= late_count then
      late_queue[i] := late_queue[i-1];
    end;
  end;
  late_queue[position].cell := cell;
  late_queue[position].desc := desc;
  late_queue[position].time := time;
  late_count := late_count + 1;
end;

procedure late_pop();
begin
  for i : 0..CELLS-2 do
    if i + 1 < late_count then
      late_queue[i] := late_queue[i+1];
    end;
  end;
  late_count := late_count - 1;
  undefine late_queue[late_count];
end;

function fifo_hold() : boolean;
var need : 0..8;
begin
  need := 2;
  if release0.valid then need := need + 2; end;
  if release1.valid then need := need + 2; end;
  return FIFO_DEPTH - fifo_fill < need;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

procedure cycle(in_valid : boolean; var new_cell : cell_t; age : 0..MAX_AGE;
                var new_desc : desc_t; credit_back : boolean; next_threshold : 0..MAX_THRESH;
                inject : boolean; var drop_ctx : ctx_t);
var
  horizon     : time_t;
  horizon_next: time_t;
  hold        : boolean;

  -- input stage
  new_time    : time_t;

  -- stage 1
  late1       : boolean;
  bucket1     : bucket_t;
  hit2        : boolean;
  hit_last    : boolean;
  next2       : stage2_t;
  set1        : boolean;

  -- stage 2
  late_write  : boolean;
  write_valid : boolean;
  write_bucket: bucket_t;
  write_time  : time_t;
  write_empty : boolean;
  write_tail  : cell_t;
  write       : write_t;
  append_walk : boolean;
  append_pre  : boolean;
  empty_new   : boolean;

  -- walk and late queue
  late_busy   : boolean;
  late_first  : boolean;
  late_release: boolean;
  released    : boolean;
  rel_cell    : cell_t;
  rel_desc    : desc_t;
  finished    : boolean;
  take        : boolean;
  blocked     : boolean;
  nxt         : walk_t;
  old_tail    : cell_t;
  next_cell   : cell_t;
  next_desc   : desc_t;
  moved       : boolean;
  clear_bucket: boolean;
  candidate   : time_t;
  first_time  : time_t;
  have_first  : boolean;

  -- prefetch
  base        : -1..BUCKETS-1;
  search_ok   : boolean;
  search_b    : bucket_t;
  read_data   : head_tail_t;
  kinds       : array[0..3] of 0..3;
  buckets     : array[0..3] of bucket_t;
  keys        : array[0..3] of bucket_t;
  items       : 0..4;
  e_key       : bucket_t;
  e_pos       : 0..4;
  n_prefetch  : prefetch_t;
  n_lookup    : lookup_t;
  keep_p      : boolean;

  -- reassembly
  ctx_data    : context_t;
  ctx         : ctx_t;
  st          : state_t;
  cnt         : count_t;
  ctx_write   : context_write_t;
  plink_valid : boolean;
  plink_row   : cell_t;
  plink_data  : cell_t;
  n_release0  : release_t;

  -- output walker
  issue       : boolean;
  n_walker    : walker_t;
  entry       : entry_t;
  popped      : boolean;
  n_credits   : 0..CREDITS;
  n_announce  : boolean;
  freed_cell  : cell_t;
  freed       : boolean;
begin
  horizon := (time_now + TIME_MOD - threshold) % TIME_MOD;
  hold    := fifo_hold();

  -- ==========================================================================
  -- Output walker
  -- ==========================================================================

  -- announce rule
  issue := walker.valid & walker.go;
  assert announce = (issue & !walker.errored) "announce without read or read without announce";
  if announce then
    assert announce_cell = walker.cell "announced bank differs from read";
  end;

  freed := false;
  if issue then
    assert allocated[walker.cell] "request for a free cell";
    assert expect_fill > 0 "request with no packet expected";
    assert expect[0].cell = walker.cell "wrong cell sent";
    assert expect[0].read = !walker.errored "read and free confused";
    assert expect[0].sop = walker.first "sop wrong";
    assert expect[0].eop = (walker.left = 0) "eop wrong";
    for i : 0..CELLS-2 do
      if i + 1 < expect_fill then
        expect[i] := expect[i+1];
      end;
    end;
    expect_fill := expect_fill - 1;
    undefine expect[expect_fill];
    freed := true;
    freed_cell := walker.cell;
    if !walker.errored then
      in_flight := in_flight + 1;
    end;
  end;

  n_credits := credits;
  if credit_back then
    in_flight := in_flight - 1;
    n_credits := n_credits + 1;
  end;

  popped := false;
  undefine n_walker;
  n_walker.valid := false;
  if walker.valid & !walker.go then
    n_walker := walker;
  elsif walker.valid & walker.left > 0 then
    n_walker.valid := true;
    n_walker.cell  := plink_read;
    n_walker.left  := walker.left - 1;
    n_walker.errored := walker.errored;
    n_walker.first := false;
  elsif fifo_fill > 0 then
    entry := fifo[0];
    popped := true;
    n_walker.valid := true;
    n_walker.cell  := entry.head;
    n_walker.left  := entry.count - 1;
    n_walker.errored := entry.errored;
    n_walker.first := true;
  end;

  -- a read commits its credit one cycle ahead, with the announce
  n_announce := false;
  if n_walker.valid then
    n_walker.go := n_walker.errored | n_credits > 0;
    if n_walker.go & !n_walker.errored then
      n_credits := n_credits - 1;
      n_announce := true;
    end;
  end;

  -- ==========================================================================
  -- Reassembly, second stage
  -- ==========================================================================

  undefine ctx_write;
  ctx_write.valid := false;
  plink_valid := false;
  if release1.valid then
    ctx := release1.desc.ctx;
    if ctx_last.valid & ctx_last.ctx = ctx then
      ctx_data := ctx_last.data;
    else
      ctx_data := ctx_read;
    end;
    st  := ctx_state[ctx];
    cnt := ctx_count[ctx];

    if release1.drop then
      if st = CTX_OPEN then
        fifo_push(ctx_data.head, cnt, true);
        expect_packet(ctx, false);
        ctx_state[ctx] := CTX_DISCARD;
        ctx_count[ctx] := 0;
      end;
    elsif release1.desc.sop then
      if st = CTX_OPEN then
        fifo_push(ctx_data.head, cnt, true);
        expect_packet(ctx, false);
      end;
      packet_append(ctx, release1.cell);
      if release1.desc.eop then
        fifo_push(release1.cell, 1, false);
        expect_packet(ctx, true);
        ctx_state[ctx] := CTX_IDLE;
        ctx_count[ctx] := 0;
      else
        ctx_write.valid := true;
        ctx_write.ctx := ctx;
        ctx_write.data.head := release1.cell;
        ctx_write.data.tail := release1.cell;
        ctx_state[ctx] := CTX_OPEN;
        ctx_count[ctx] := 1;
      end;
    elsif st = CTX_OPEN then
      plink_valid := true;
      plink_row   := ctx_data.tail;
      plink_data  := release1.cell;
      packet_append(ctx, release1.cell);
      if cnt + 1 > CELL_LIMIT then
        fifo_push(ctx_data.head, cnt + 1, true);
        expect_packet(ctx, false);
        ctx_count[ctx] := 0;
        if release1.desc.eop then
          ctx_state[ctx] := CTX_IDLE;
        else
          ctx_state[ctx] := CTX_DISCARD;
        end;
      elsif release1.desc.eop then
        fifo_push(ctx_data.head, cnt + 1, false);
        expect_packet(ctx, true);
        ctx_state[ctx] := CTX_IDLE;
        ctx_count[ctx] := 0;
      else
        ctx_write.valid := true;
        ctx_write.ctx := ctx;
        ctx_write.data.head := ctx_data.head;
        ctx_write.data.tail := release1.cell;
        ctx_count[ctx] := cnt + 1;
      end;
    else
      fifo_push(release1.cell, 1, true);
      expect_push(release1.cell, false, true, true);
      if st = CTX_DISCARD & release1.desc.eop then
        ctx_state[ctx] := CTX_IDLE;
      end;
    end;
  end;

  -- ==========================================================================
  -- Insert, second stage (write)
  -- ==========================================================================

  -- a late cell writes no bucket and goes to the late queue
  late_write  := stage2.valid & stage2.late & BUG != 4;
  write_valid := stage2.valid & !late_write;
  undefine write_bucket;
  undefine write_time;
  undefine write_empty;
  undefine write_tail;
  if write_valid then
    if stage2.late then
      -- fault 4 files a late cell in the bucket that the walk holds now
      write_bucket := bucket_of(walk.time);
      write_time   := walk.time;
      if walk.walking then
        write_empty := false;
        write_tail  := walk.tail;
      elsif prefetch.valid & prefetch.bucket = write_bucket then
        write_empty := false;
        write_tail  := prefetch.tail;
      else
        write_empty := true;
      end;
    else
      write_bucket := stage2.bucket;
      write_time   := stage2.time;
      write_empty  := stage2.empty;
      if !stage2.empty then
        write_tail := stage2.tail;
      end;
    end;
    assert signed_diff(write_time, walk.time) >= 0 & signed_diff(write_time, walk.time) < BUCKETS "timestamp aliases an older bucket";
  end;

  undefine write;
  write.valid := write_valid;
  if write_valid then
    write.bucket := write_bucket;
    write.empty  := write_empty;
    write.cell   := stage2.cell;
    write.desc   := stage2.desc;
  end;

  append_walk := write_valid & !write_empty & walk.walking & write_bucket = bucket_of(walk.time)
                 & BUG != 1;
  append_pre  := write_valid & !write_empty & !append_walk & prefetch.valid & write_bucket = prefetch.bucket;
  empty_new   := write_valid & write_empty;
  if append_walk then
    assert write_tail = walk.tail "append to the walk bucket behind a stale tail";
  end;
  if append_pre then
    assert write_tail = prefetch.tail "append to the prefetched bucket behind a stale tail";
  end;

  -- ==========================================================================
  -- Walk
  -- ==========================================================================

  late_busy  := late_count > 0;
  late_first := late_write & late_busy & BUG != 6
                & signed_diff(stage2.time, late_queue[0].time) < 0;

  released := false;
  finished := false;
  take     := false;
  nxt := walk;
  undefine nxt.forward;
  moved    := false;
  clear_bucket := false;
  undefine rel_cell;
  undefine rel_desc;

  if walk.walking then
    -- the last cell waits while an insert to this bucket is one stage away
    if walk.source = FROM_END & !append_walk & stage1.valid
       & signed_diff(stage1.time, walk.time) = 0 then
      blocked := true;
    else
      blocked := false;
    end;

    if append_walk then
      nxt.tail := stage2.cell;
    end;

    if hold | inject | blocked | walk_wait | late_busy then
      next_cell := walk.cell;
      next_desc := walk.desc;
      moved := true;
    else
      released := true;
      rel_cell := walk.cell;
      rel_desc := walk.desc;
      if walk.source = FROM_LINK then
        next_cell := link_read.next;
        next_desc := link_read.desc;
        moved := true;
      elsif walk.source = FROM_FORWARD then
        next_cell := walk.forward.next;
        next_desc := walk.forward.desc;
        moved := true;
      elsif append_walk then
        next_cell := stage2.cell;
        next_desc := stage2.desc;
        moved := true;
      else
        finished := true;
        clear_bucket := true;
      end;
    end;

    -- a cell that stays takes its source again against the tail
    if moved then
      nxt.cell := next_cell;
      nxt.desc := next_desc;
      if next_cell = nxt.tail then
        nxt.source := FROM_END;
      elsif append_walk & next_cell = walk.tail then
        nxt.source := FROM_FORWARD;
        nxt.forward.next := stage2.cell;
        nxt.forward.desc := stage2.desc;
      else
        nxt.source := FROM_LINK;
      end;
    end;
  end;

  -- The head of the late queue is released in place of the walk's cell. A
  -- late cell in the write stage filed before the head goes first, so the
  -- head stays for that cycle.
  late_release := late_busy & !(hold | inject | walk_wait | late_first);
  if late_release then
    for i : 1..CELLS-1 do
      if i < late_count then
        assert signed_diff(late_queue[i].time, late_queue[0].time) >= 0
          "late cell leaves ahead of a late cell filed before it";
      end;
    end;
    if late_write then
      assert signed_diff(stage2.time, late_queue[0].time) >= 0
        "late cell leaves ahead of a late cell filed before it";
    end;
    released := true;
    rel_cell := late_queue[0].cell;
    rel_desc := late_queue[0].desc;
  end;

  -- Enter the prefetched bucket, or move the walk time over empty buckets.
  -- No bucket is taken while the late queue holds a cell, and a late insert
  -- in flight blocks the take as any insert does.
  if !walk.walking | finished then
    blocked := late_busy | late_write | (stage1.valid & signed_diff(stage1.time, walk.time) < 0);
    if stage1.valid & signed_diff(stage1.time, walk.time) >= 0
       & prefetch.valid & signed_diff(stage1.time, prefetch.time) < 0 & BUG != 2 then
      blocked := true;
    end;
    if empty_new & prefetch.valid & signed_diff(write_time, prefetch.time) < 0 & BUG != 2 then
      blocked := true;
    end;
    if prefetch.valid & signed_diff(horizon, prefetch.time) >= 0 & !blocked then
      take := true;
      nxt.walking := true;
      nxt.time := prefetch.time;
      nxt.cell := prefetch.head;
      nxt.desc := prefetch.desc;
      if append_pre then
        nxt.tail := stage2.cell;
      else
        nxt.tail := prefetch.tail;
      end;
      if nxt.cell = nxt.tail then
        nxt.source := FROM_END;
      elsif append_pre & nxt.cell = prefetch.tail then
        nxt.source := FROM_FORWARD;
        nxt.forward.next := stage2.cell;
        nxt.forward.desc := stage2.desc;
      else
        nxt.source := FROM_LINK;
      end;
    else
      undefine nxt;
      nxt.walking := false;
      nxt.time := walk.time;
    end;
  end;

  -- ==========================================================================
  -- Prefetch and search
  -- ==========================================================================

  if lookup.valid then
    base := distance(lookup.bucket, bucket_of(walk.time));
  elsif prefetch.valid then
    base := distance(prefetch.bucket, bucket_of(walk.time));
  elsif walk.walking then
    base := 0;
  else
    base := -1;
  end;
  search_ok := false;
  undefine search_b;
  for d := BUCKETS-1 to 0 by -1 do
    if d > base & bitmap[(bucket_of(walk.time) + d) % BUCKETS] then
      search_ok := true;
      search_b := (bucket_of(walk.time) + d) % BUCKETS;
    end;
  end;

  -- move the walk time over empty due buckets, never past a known cell or
  -- an insert in flight, and not while late cells wait
  if !nxt.walking & !late_busy & !late_write then
    have_first := false;
    undefine first_time;
    if prefetch.valid & !take then
      have_first := true;
      first_time := prefetch.time;
    elsif lookup.valid then
      have_first := true;
      first_time := lookup.time;
    elsif search_ok then
      have_first := true;
      first_time := (walk.time + distance(search_b, bucket_of(walk.time))) % TIME_MOD;
    end;
    candidate := (horizon + 1) % TIME_MOD;
    if have_first & signed_diff(first_time, candidate) < 0 then
      candidate := first_time;
    end;
    if stage1.valid & signed_diff(stage1.time, candidate) < 0 then
      candidate := stage1.time;
    end;
    if empty_new & signed_diff(write_time, candidate) < 0 then
      candidate := write_time;
    end;
    if signed_diff(candidate, nxt.time) > 0 then
      nxt.time := candidate;
    end;
  end;

  -- lookup data, corrected for the writes of this edge and the next
  read_data := ht_read;
  if lookup.valid then
    apply_write(read_data, last, lookup.bucket);
    apply_write(read_data, write, lookup.bucket);
  end;

  -- ordered list of the next buckets: 0 prefetch, 1 lookup, 2 search
  items := 0;
  undefine kinds;
  undefine buckets;
  undefine keys;
  keep_p := prefetch.valid & !take;
  if keep_p then
    kinds[items] := 0;
    buckets[items] := prefetch.bucket;
    keys[items] := distance(prefetch.bucket, bucket_of(walk.time));
    items := items + 1;
  end;
  if lookup.valid then
    kinds[items] := 1;
    buckets[items] := lookup.bucket;
    keys[items] := distance(lookup.bucket, bucket_of(walk.time));
    items := items + 1;
  end;
  if search_ok & !(empty_new & search_b = write_bucket) then
    kinds[items] := 2;
    buckets[items] := search_b;
    keys[items] := distance(search_b, bucket_of(walk.time));
    items := items + 1;
  end;

  -- an empty bucket filled now goes in by distance, kind 3
  if empty_new then
    e_key := distance(write_bucket, bucket_of(walk.time));
    e_pos := items;
    for i := 3 to 0 by -1 do
      if i < items then
        if keys[i] > e_key then
          e_pos := i;
        end;
      end;
    end;
    for i := 3 to 1 by -1 do
      if i > e_pos & i <= items then
        kinds[i] := kinds[i-1];
        buckets[i] := buckets[i-1];
        keys[i] := keys[i-1];
      end;
    end;
    kinds[e_pos] := 3;
    buckets[e_pos] := write_bucket;
    keys[e_pos] := e_key;
    items := items + 1;
  end;

  undefine n_prefetch;
  n_prefetch.valid := false;
  undefine n_lookup;
  n_lookup.valid := false;
  if items > 0 then
    if kinds[0] = 0 then
      n_prefetch := prefetch;
      if append_pre & BUG != 3 then
        n_prefetch.tail := stage2.cell;
      end;
    elsif kinds[0] = 1 then
      n_prefetch.valid  := true;
      n_prefetch.bucket := lookup.bucket;
      n_prefetch.time   := lookup.time;
      n_prefetch.head   := read_data.head;
      n_prefetch.desc   := read_data.desc;
      n_prefetch.tail   := read_data.tail;
    elsif kinds[0] = 3 then
      n_prefetch.valid  := true;
      n_prefetch.bucket := write_bucket;
      n_prefetch.time   := write_time;
      n_prefetch.head   := stage2.cell;
      n_prefetch.desc   := stage2.desc;
      n_prefetch.tail   := stage2.cell;
    end;
    -- a search result with no data yet becomes the lookup
    if kinds[0] = 2 then
      n_lookup.valid  := true;
      n_lookup.bucket := buckets[0];
    elsif items > 1 then
      n_lookup.valid  := true;
      n_lookup.bucket := buckets[1];
    end;
    if n_lookup.valid then
      n_lookup.time := (walk.time + distance(n_lookup.bucket, bucket_of(walk.time))) % TIME_MOD;
    end;
  end;

  -- ==========================================================================
  -- Reassembly, first stage
  -- ==========================================================================

  undefine n_release0;
  n_release0.valid := false;
  if released then
    order_pop(rel_cell);
    n_release0.valid := true;
    n_release0.drop  := false;
    n_release0.cell  := rel_cell;
    n_release0.desc  := rel_desc;
  elsif inject then
    n_release0.valid    := true;
    n_release0.drop     := true;
    n_release0.desc.ctx := drop_ctx;
  end;

  -- ==========================================================================
  -- Insert, first stage (classify)
  -- ==========================================================================

  undefine next2;
  next2.valid := false;
  set1 := false;
  if stage1.valid then
    late1 := signed_diff(stage1.time, walk.time) < 0;
    next2.valid := true;
    next2.cell  := stage1.cell;
    next2.time  := stage1.time;
    next2.desc  := stage1.desc;
    next2.late  := late1;
    if !late1 then
      bucket1  := bucket_of(stage1.time);
      hit2     := write_valid & write_bucket = bucket1;
      hit_last := last.valid & last.bucket = bucket1;
      next2.bucket := bucket1;
      next2.empty  := !(bitmap[bucket1] | hit2);
      if hit2 then
        next2.tail := stage2.cell;
      elsif bitmap[bucket1] then
        if hit_last then
          next2.tail := last.cell;
        else
          next2.tail := stage1.tail;
        end;
      end;
      set1 := next2.empty;
    end;
  end;

  -- ==========================================================================
  -- Input stage
  -- ==========================================================================

  if in_valid then
    new_time := (time_now + TIME_MOD - age) % TIME_MOD;
    allocated[new_cell] := true;
  end;

  -- ==========================================================================
  -- Registered reads, then writes
  -- ==========================================================================

  -- table reads see the contents before this edge's writes
  if nxt.walking & nxt.source = FROM_LINK then
    link_read := link[nxt.cell];
  else
    undefine link_read;
  end;
  if n_lookup.valid then
    ht_read := ht[n_lookup.bucket];
  else
    undefine ht_read;
  end;
  if n_walker.valid & n_walker.left > 0 then
    plink_read := plink[n_walker.cell];
  else
    undefine plink_read;
  end;
  if release0.valid & ctx_state[release0.desc.ctx] = CTX_OPEN then
    ctx_read := ctx_ram[release0.desc.ctx];
  else
    undefine ctx_read;
  end;
  undefine stage1;
  stage1.valid := in_valid;
  if in_valid then
    stage1.cell := new_cell;
    stage1.time := new_time;
    stage1.desc := new_desc;
    if !isundefined(tail_ram[bucket_of(new_time)]) then
      stage1.tail := tail_ram[bucket_of(new_time)];
    end;
  end;

  -- insert writes
  if write_valid then
    tail_ram[write_bucket] := stage2.cell;
    if write_empty then
      ht[write_bucket].head := stage2.cell;
      ht[write_bucket].desc := stage2.desc;
    else
      link[write_tail].next := stage2.cell;
      link[write_tail].desc := stage2.desc;
    end;
    ht[write_bucket].tail := stage2.cell;
    bitmap[write_bucket] := true;
  end;

  -- late queue, the head leaving before the new cell is placed
  if late_release then
    late_pop();
  end;
  if late_write then
    late_insert(stage2.cell, stage2.desc, stage2.time);
  end;

  if stage2.valid & stage2.late then
    order_late(stage2.cell, stage2.time);
  elsif stage2.valid then
    order_insert(stage2.cell, write_time, walk.time);
  end;
  if set1 then
    bitmap[bucket1] := true;
  end;
  if clear_bucket then
    bitmap[bucket_of(walk.time)] := false;
    undefine ht[bucket_of(walk.time)];
    undefine tail_ram[bucket_of(walk.time)];
  end;
  if released then
    undefine link[rel_cell];
  end;

  -- reassembly writes
  if ctx_write.valid then
    ctx_ram[ctx_write.ctx] := ctx_write.data;
  end;
  if release1.valid & ctx_state[release1.desc.ctx] != CTX_OPEN then
    undefine ctx_ram[release1.desc.ctx];
  end;
  if plink_valid then
    plink[plink_row] := plink_data;
  end;
  ctx_last := ctx_write;

  -- output walker frees
  if popped then
    for i : 0..FIFO_DEPTH-2 do
      if i + 1 < fifo_fill then
        fifo[i] := fifo[i+1];
      end;
    end;
    fifo_fill := fifo_fill - 1;
    undefine fifo[fifo_fill];
  end;
  if freed then
    allocated[freed_cell] := false;
    undefine plink[freed_cell];
    undefine cell_time[freed_cell];
  end;

  -- registers
  stall := signed_diff(time_now, walk.time) > BUCKETS - GUARD
           | (late_count >= LATE_STALL & BUG != 7);

  -- The due test is registered from the next cycle's horizon, and a bucket
  -- taken now has passed it already. It also holds the late queue while
  -- the walk has no bucket.
  horizon_next := (time_now + 1 + TIME_MOD - next_threshold) % TIME_MOD;
  walk_wait := (nxt.walking | late_count > 0) & !take
               & signed_diff(horizon_next, nxt.time) < 0;

  last := write;
  stage2 := next2;
  walk := nxt;
  prefetch := n_prefetch;
  lookup := n_lookup;
  release1 := release0;
  release0 := n_release0;
  walker := n_walker;
  credits := n_credits;
  announce := n_announce;
  if n_announce then
    announce_cell := n_walker.cell;
  else
    undefine announce_cell;
  end;
  threshold := next_threshold;

  -- a long hold leaves every bucket overdue, so the walk time moves on by
  -- whole revolutions to keep the time differences from wrapping
  if signed_diff(time_now, walk.time) >= 2 * BUCKETS - 1 + MAX_THRESH then
    assert !stage1.valid & !stage2.valid "insert in flight during a long hold";
    walk.time := (walk.time + BUCKETS) % TIME_MOD;
    if prefetch.valid then
      prefetch.time := (prefetch.time + BUCKETS) % TIME_MOD;
    end;
    if lookup.valid then
      lookup.time := (lookup.time + BUCKETS) % TIME_MOD;
    end;
    for i : 0..CELLS-1 do
      if i >= late_fill & i < order_fill then
        cell_time[order[i]] := (cell_time[order[i]] + BUCKETS) % TIME_MOD;
      end;
    end;
  end;

  shift_time();
end;

-- ============================================================================
-- Cycles
-- ============================================================================

ruleset credit_back : boolean; next_threshold : 0..MAX_THRESH do

  rule "idle"
    (!credit_back | in_flight > 0)
    & next_threshold + 1 >= threshold & next_threshold <= threshold + 1
  ==>
  var no_cell : cell_t; no_desc : desc_t; no_ctx : ctx_t;
  begin
    undefine no_cell;
    undefine no_desc;
    undefine no_ctx;
    cycle(false, no_cell, 0, no_desc, credit_back, next_threshold, false, no_ctx);
  end;

  -- A drop for an open context is always offered, because eviction or the
  -- timeout closes it in the design. Any other drop counts against DROPS.
  ruleset drop_ctx : ctx_t do
  rule "drop"
    (!credit_back | in_flight > 0)
    & next_threshold + 1 >= threshold & next_threshold <= threshold + 1
    & !fifo_hold() & (drops < DROPS | ctx_state[drop_ctx] = CTX_OPEN)
  ==>
  var no_cell : cell_t; no_desc : desc_t;
  begin
    undefine no_cell;
    undefine no_desc;
    if ctx_state[drop_ctx] != CTX_OPEN then
      drops := drops + 1;
    end;
    cycle(false, no_cell, 0, no_desc, credit_back, next_threshold, true, drop_ctx);
  end;
  end;

  -- Each cell is merged once and takes its merge number as id, so every run
  -- can drain and no slot is reused.
  ruleset age : 0..MAX_AGE; new_ctx : ctx_t; sop : boolean; eop : boolean do
  rule "insert"
    (!credit_back | in_flight > 0)
    & next_threshold + 1 >= threshold & next_threshold <= threshold + 1
    & merged < CELLS & !stall & (LONG_PACKETS = 1 | (sop & eop))
  ==>
  var new_cell : cell_t; new_desc : desc_t; no_ctx : ctx_t;
  begin
    new_cell := merged;
    merged := merged + 1;
    new_desc.ctx := new_ctx;
    new_desc.sop := sop;
    new_desc.eop := eop;
    undefine no_ctx;
    cycle(true, new_cell, age, new_desc, credit_back, next_threshold, false, no_ctx);
  end;

  end;

end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "reset"
begin
  undefine time_now;
  time_now := 0;
  threshold := 0;
  stall := false;
  undefine stage1; stage1.valid := false;
  undefine stage2; stage2.valid := false;
  undefine last; last.valid := false;
  for b : bucket_t do bitmap[b] := false; end;
  undefine ht;
  undefine tail_ram;
  undefine link;
  undefine link_read;
  undefine walk;
  walk.time := 0;
  walk.walking := false;
  walk_wait := false;
  undefine late_queue;
  late_count := 0;
  undefine prefetch; prefetch.valid := false;
  undefine lookup; lookup.valid := false;
  undefine ht_read;
  undefine release0; release0.valid := false;
  undefine release1; release1.valid := false;
  undefine ctx_ram;
  undefine ctx_read;
  undefine ctx_last; ctx_last.valid := false;
  for x : ctx_t do ctx_state[x] := CTX_IDLE; ctx_count[x] := 0; end;
  undefine plink;
  undefine plink_read;
  undefine fifo;
  fifo_fill := 0;
  undefine walker; walker.valid := false;
  credits := CREDITS;
  announce := false;
  undefine announce_cell;
  for c : cell_t do allocated[c] := false; end;
  undefine cell_time;
  undefine order;
  order_fill := 0;
  late_fill := 0;
  for x : ctx_t do packets[x].count := 0; undefine packets[x].cells; end;
  undefine expect;
  expect_fill := 0;
  in_flight := 0;
  merged := 0;
  drops := 0;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "walk bucket occupied while held"
  walk.walking -> bitmap[bucket_of(walk.time)];

invariant "prefetched bucket occupied"
  prefetch.valid -> bitmap[prefetch.bucket];

invariant "drained buffer leaves no reference"
  (merged = CELLS & forall c : cell_t do !allocated[c] end)
  -> (order_fill = 0 & expect_fill = 0 & fifo_fill = 0 & !walker.valid & !walk.walking
      & late_count = 0 & forall x : ctx_t do ctx_state[x] != CTX_OPEN end);

invariant "late queue within its depth and in filing-time order"
  late_count <= LATE_DEPTH
  & forall i : 0..CELLS-2 do
      i + 1 < late_count -> signed_diff(late_queue[i].time, late_queue[i+1].time) <= 0
    end;

liveness "buffer drains"
  forall c : cell_t do !allocated[c] end;
