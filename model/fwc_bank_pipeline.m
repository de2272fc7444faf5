-- Fluorite-FWC bank pipeline

const
  SLOTS: 2;
  LINES: 2;
  HALVES: 2;
  IDS: 2;
  QUEUE: 2;
  PARK: 1;
  FILL_BEATS: 2;
  REQUESTS: 3;

  -- A drain starts when the directory sends it, not from the queue head,
  -- because a held store ahead of it can wait for a fetch that the flash
  -- back end keeps behind the drain.
  DRAIN_STARTS_AT_ONCE: true;

  -- A page must not be drained while a fill line of its slot is still in
  -- the fill buffer or the pipeline. Either the fetch counts as running
  -- until its last fill line is written, or the bank holds the drain start
  -- until no fill of that slot is left.
  FETCH_ENDS_AT_LAST_WRITE: false;
  DRAIN_WAITS_FOR_FILL: true;

  -- The fill buffer must not fill up with first halves that wait for each
  -- other. Either the bank fills a beat alone when the other half of its
  -- line is not there, or the back end sends the two beats of a line back
  -- to back.
  FILL_BY_HALF: true;
  LINE_BEATS_TOGETHER: false;

type
  Slot: scalarset(SLOTS);
  LineIndex: 0..LINES-1;
  Half: 0..HALVES-1;
  Id: scalarset(IDS);
  Data: 0..1;
  Line: array[Half] of Data;
  Mask: array[Half] of boolean;
  Beat: 0..2*LINES;

  Kind: enum { STORE, READ, FILL, DRAIN };

  Operation: record
    kind: Kind;
    slot: Slot;
    line: LineIndex;
    data: Line;
    enable: Mask;
    id: Id;
  end;

  Stage: record
    valid: boolean;
    operation: Operation;
    line: Line;
    mask: Mask;
  end;

  ParkedRead: record
    slot: Slot;
    line: LineIndex;
    id: Id;
  end;

  FillBeat: record
    slot: Slot;
    line: LineIndex;
    half: Half;
    data: Data;
  end;

  SlotState: enum { FREE, OPEN, DRAINING };
  FetchPhase: enum { IDLE, QUEUED, RUNNING, WRITING };

  Fetch: record
    phase: FetchPhase;
    behind_drain: boolean;
    next: Beat;
  end;

  DrainStep: 0..2*LINES+1;

var
  odd: boolean;

  input: record
    valid: boolean;
    operation: Operation;
  end;

  queue: record
    count: 0..QUEUE;
    entry: array[0..QUEUE-1] of Operation;
  end;

  -- read issued in the last even cycle, macro output in the odd cycle
  first: record
    valid: boolean;
    operation: Operation;
  end;

  -- line and mask registered (even cycle), then merged (odd cycle)
  second: Stage;

  page: array[Slot] of array[LineIndex] of Line;
  mask: array[Slot] of array[LineIndex] of Mask;

  parked: record
    count: 0..PARK;
    entry: array[0..PARK-1] of ParkedRead;
  end;

  fill: record
    count: 0..FILL_BEATS;
    beat: array[0..FILL_BEATS-1] of FillBeat;
  end;

  state: array[Slot] of SlotState;
  fetch: array[Slot] of Fetch;

  drain: record
    active: boolean;
    started: boolean;
    slot: Slot;
    step: DrainStep;
    words: 0..LINES;
    beat_ready: boolean;
    clearing: LineIndex;
    line: array[LineIndex] of Line;
    mask: array[LineIndex] of Mask;
  end;

  -- reference
  memory: array[Slot] of array[LineIndex] of Line;
  written: array[Slot] of array[LineIndex] of Mask;
  expected: array[Id] of Line;
  live: array[Id] of boolean;
  issued: 0..REQUESTS;

-- masks, tables and stages

function full(m: Mask): boolean;
begin
  return forall h: Half do m[h] end;
end;

function same_line(a: Operation; b: Operation): boolean;
begin
  return a.slot = b.slot & a.line = b.line;
end;

function writes(k: Kind): boolean;
begin
  return k = STORE | k = FILL;
end;

-- mask that a read of this line issued now would see
function mask_seen(s: Slot; l: LineIndex): Mask;
var m: Mask;
begin
  m := mask[s][l];
  if second.valid & writes(second.operation.kind)
     & second.operation.slot = s & second.operation.line = l then
    for h: Half do
      if second.operation.enable[h] then
        m[h] := true;
      end;
    end;
  end;
  return m;
end;

function second_misses(): boolean;
begin
  return second.valid & second.operation.kind = READ & !full(second.mask);
end;

function is_parked(s: Slot; l: LineIndex): boolean;
begin
  return exists i: 0..PARK-1 do
    i < parked.count & parked.entry[i].slot = s & parked.entry[i].line = l
  end;
end;

function has_parked(s: Slot): boolean;
begin
  return exists i: 0..PARK-1 do
    i < parked.count & parked.entry[i].slot = s
  end;
end;

function in_bank(s: Slot): boolean;
begin
  return (input.valid & input.operation.slot = s)
    | (exists i: 0..QUEUE-1 do i < queue.count & queue.entry[i].slot = s end)
    | (first.valid & first.operation.slot = s)
    | (second.valid & second.operation.slot = s);
end;

function fill_waiting(s: Slot): boolean;
begin
  return exists i: 0..FILL_BEATS-1 do i < fill.count & fill.beat[i].slot = s end;
end;

function drain_queued(): boolean;
begin
  return (input.valid & input.operation.kind = DRAIN)
    | exists i: 0..QUEUE-1 do i < queue.count & queue.entry[i].kind = DRAIN end;
end;

-- an open slot, or a fill of a slot whose drain has not started
function may_touch(o: Operation): boolean;
begin
  return state[o.slot] = OPEN
    | (o.kind = FILL & state[o.slot] = DRAINING
       & !(drain.active & drain.started & drain.slot = o.slot));
end;

function fill_in_bank(s: Slot): boolean;
begin
  return fill_waiting(s)
    | (first.valid & first.operation.kind = FILL & first.operation.slot = s)
    | (second.valid & second.operation.kind = FILL & second.operation.slot = s);
end;

function fetch_running(s: Slot): boolean;
begin
  if FETCH_ENDS_AT_LAST_WRITE then
    return fetch[s].phase != IDLE;
  else
    return fetch[s].phase = QUEUED | fetch[s].phase = RUNNING;
  end;
end;

-- index of a fill line with both beats present, or FILL_BEATS
function complete_fill(): 0..FILL_BEATS;
begin
  for i: 0..FILL_BEATS-1 do
    if i < fill.count & fill.beat[i].half = 0 then
      for j: 0..FILL_BEATS-1 do
        if j < fill.count & fill.beat[j].half = 1
           & fill.beat[j].slot = fill.beat[i].slot & fill.beat[j].line = fill.beat[i].line then
          return i;
        end;
      end;
    end;
  end;
  return FILL_BEATS;
end;

procedure remove_fill_beat(i: 0..FILL_BEATS-1);
var j: 0..FILL_BEATS;
begin
  j := i;
  while j + 1 < FILL_BEATS do
    fill.beat[j] := fill.beat[j+1];
    j := j + 1;
  end;
  undefine fill.beat[FILL_BEATS-1];
  fill.count := fill.count - 1;
end;

procedure pop_queue();
begin
  for i: 0..QUEUE-2 do
    queue.entry[i] := queue.entry[i+1];
  end;
  undefine queue.entry[QUEUE-1];
  queue.count := queue.count - 1;
end;

procedure push_queue(o: Operation);
begin
  assert queue.count < QUEUE "request queue overflows";
  queue.entry[queue.count] := o;
  queue.count := queue.count + 1;
end;

procedure unpark(i: 0..PARK-1);
var j: 0..PARK;
begin
  j := i;
  while j + 1 < PARK do
    parked.entry[j] := parked.entry[j+1];
    j := j + 1;
  end;
  undefine parked.entry[PARK-1];
  parked.count := parked.count - 1;
end;

procedure respond(i: Id; d: Line);
begin
  for h: Half do
    if isundefined(d[h]) then
      error "a response carries a byte that was never written or fetched";
    end;
  end;
  assert live[i] "response for an ID with no live read";
  assert d = expected[i] "read returns data other than the stores before it";
  live[i] := false;
  undefine expected[i];
end;

procedure start_drain(s: Slot);
begin
  assert !drain.active "second drain in one bank";
  assert state[s] = DRAINING "drain of a slot that is not draining";
  drain.active := true;
  drain.started := !DRAIN_WAITS_FOR_FILL;
  drain.slot := s;
  drain.step := 0;
  drain.words := 0;
  drain.beat_ready := false;
  undefine drain.clearing;
  undefine drain.line;
  undefine drain.mask;
end;

-- check the drained page against the reference, then free the slot
procedure finish_drain();
var s: Slot;
begin
  s := drain.slot;
  for l: LineIndex do
    for h: Half do
      if drain.mask[l][h] then
        if isundefined(drain.line[l][h]) then
          error "drain sends a byte that was never written or fetched";
        end;
        assert drain.line[l][h] = memory[s][l][h] "drain sends data other than the stores";
      else
        assert !written[s][l][h] "drain drops a stored byte";
      end;
    end;
  end;

  for l: LineIndex do
    for h: Half do
      assert !mask[s][l][h] "drained slot keeps a mask bit";
    end;
  end;

  state[s] := FREE;
  for l: LineIndex do
    for h: Half do
      memory[s][l][h] := 0;
      written[s][l][h] := false;
    end;
  end;
  undefine page[s];
  drain.active := false;
  drain.started := false;
  undefine drain.slot;
  undefine drain.step;
  undefine drain.words;
  undefine drain.line;
  undefine drain.mask;
  for t: Slot do
    fetch[t].behind_drain := false;
  end;
end;

-------------------------------------------------------------------------------
-- one core cycle

procedure clock(fill_slot: Slot; fill_now: boolean; accept: boolean);
var page_use: array[Slot] of array[Half] of 0..3;
    mask_reads: 0..3;
    mask_writes: 0..3;
    issue: Operation;
    issuing: boolean;
    held: boolean;
    i: 0..FILL_BEATS;
    k: 0..PARK;
    s: Slot;
    l: LineIndex;
    captured: Stage;
    b: FillBeat;
begin
  for t: Slot do for h: Half do page_use[t][h] := 0; end; end;
  mask_reads := 0;
  mask_writes := 0;

  -- drain starts once no fill of its slot is left in the bank
  if drain.active & !drain.started & !fill_in_bank(drain.slot) then
    drain.started := true;
  end;

  -- drain reads the victim's page macros on its own path
  if drain.started & drain.step < 2*LINES & !drain.beat_ready then
    s := drain.slot;
    l := drain.step / 2;
    -- copy the whole line, since stale bytes are undefined
    drain.line[l] := page[s][l];
    page_use[s][drain.step % 2] := page_use[s][drain.step % 2] + 1;
    drain.step := drain.step + 1;
    drain.beat_ready := true;

  -- mask beat follows the page beats once every mask word is read
  elsif drain.started & drain.step = 2*LINES & drain.words = LINES & !drain.beat_ready then
    drain.step := drain.step + 1;
    drain.beat_ready := true;
  end;

  if !odd then
    -- drain clears the mask word it read in the last odd cycle
    if drain.active & !isundefined(drain.clearing) then
      for h: Half do
        mask[drain.slot][drain.clearing][h] := false;
      end;
      undefine drain.clearing;
      mask_writes := mask_writes + 1;
    end;

    -- choose the operation that reads in this even cycle
    issuing := false;
    undefine issue;
    i := complete_fill();
    if i = FILL_BEATS & FILL_BY_HALF & fill.count > 0 then
      -- fill the oldest beat alone
      b := fill.beat[0];
      issue.kind := FILL;
      issue.slot := b.slot;
      issue.line := b.line;
      for h: Half do
        issue.enable[h] := h = b.half;
      end;
      issue.data[b.half] := b.data;
      remove_fill_beat(0);
      issuing := true;
    elsif i < FILL_BEATS then
      b := fill.beat[i];
      issue.kind := FILL;
      issue.slot := b.slot;
      issue.line := b.line;
      for h: Half do
        issue.enable[h] := true;
      end;
      issue.data[b.half] := b.data;
      remove_fill_beat(i);
      for j: 0..FILL_BEATS-1 do
        if j < fill.count then
          if fill.beat[j].slot = issue.slot & fill.beat[j].line = issue.line then
            issue.data[fill.beat[j].half] := fill.beat[j].data;
            i := j;
          end;
        end;
      end;
      remove_fill_beat(i);
      issuing := true;
    elsif queue.count > 0 then
      issue := queue.entry[0];
      switch issue.kind
      case STORE:
        held := is_parked(issue.slot, issue.line)
          | (second_misses() & same_line(second.operation, issue));
      case READ:
        held := !full(mask_seen(issue.slot, issue.line))
          & parked.count + (second_misses() ? 1 : 0) >= PARK;
      case DRAIN:
        held := false;
      end;
      if held then
        undefine issue;
      else
        pop_queue();
        if issue.kind = DRAIN then
          start_drain(issue.slot);
          undefine issue;
        else
          issuing := true;
        end;
      end;
    end;

    -- registered line of the last read: merge, hit check or park
    if second.valid then
      switch second.operation.kind
      case STORE:
        for h: Half do
          if second.operation.enable[h] then
            second.line[h] := second.operation.data[h];
            second.mask[h] := true;
          end;
        end;
      case FILL:
        for h: Half do
          if second.operation.enable[h] & !second.mask[h] then
            second.line[h] := second.operation.data[h];
          end;
          if second.operation.enable[h] then
            second.mask[h] := true;
          end;
        end;
        k := 0;
        while full(second.mask) & k < parked.count do
          if parked.entry[k].slot = second.operation.slot
             & parked.entry[k].line = second.operation.line then
            respond(parked.entry[k].id, second.line);
            unpark(k);
          else
            k := k + 1;
          end;
        end;
      case READ:
        if full(second.mask) then
          respond(second.operation.id, second.line);
        else
          assert parked.count < PARK "parked-read table overflows";
          parked.entry[parked.count].slot := second.operation.slot;
          parked.entry[parked.count].line := second.operation.line;
          parked.entry[parked.count].id := second.operation.id;
          parked.count := parked.count + 1;

          -- directory starts the fetch unless one is running
          s := second.operation.slot;
          if !fetch_running(s) then
            assert fetch[s].phase = IDLE | fetch[s].phase = WRITING "fetch phase";
            fetch[s].phase := QUEUED;
            fetch[s].behind_drain := drain.active | drain_queued();
            fetch[s].next := 0;
          end;
        end;
        undefine second;
        second.valid := false;
      end;
    end;

    if issuing then
      assert may_touch(issue) "operation on a slot that is not open";
      page_use[issue.slot][0] := page_use[issue.slot][0] + 1;
      page_use[issue.slot][1] := page_use[issue.slot][1] + 1;
      mask_reads := mask_reads + 1;
      first.valid := true;
      first.operation := issue;
    end;

  else
    -- drain reads a mask word in an odd cycle, while it reads the lines
    if drain.started & drain.words < LINES & isundefined(drain.clearing) then
      l := drain.words;
      drain.mask[l] := mask[drain.slot][l];
      drain.clearing := l;
      mask_reads := mask_reads + 1;
      drain.words := drain.words + 1;
    end;

    -- register the line read in the last even cycle, bypassing the merge
    if first.valid then
      undefine captured;
      captured.valid := true;
      captured.operation := first.operation;
      s := first.operation.slot;
      l := first.operation.line;
      if second.valid & same_line(second.operation, first.operation) then
        captured.line := second.line;
        captured.mask := second.mask;
      else
        captured.line := page[s][l];
        captured.mask := mask[s][l];
      end;
    else
      undefine captured;
      captured.valid := false;
    end;

    -- write the merged line to both macros and the mask
    if second.valid then
      s := second.operation.slot;
      l := second.operation.line;
      assert may_touch(second.operation) "write to a slot that is not open";
      page[s][l] := second.line;
      mask[s][l] := second.mask;
      page_use[s][0] := page_use[s][0] + 1;
      page_use[s][1] := page_use[s][1] + 1;
      mask_writes := mask_writes + 1;
      if second.operation.kind = FILL & l = LINES-1 & second.operation.enable[HALVES-1]
         & fetch[s].phase = WRITING then
        fetch[s].phase := IDLE;
        undefine fetch[s].next;
      end;
    end;

    second := captured;
    undefine first;
    first.valid := false;
  end;

  -- back end takes the drain beat offered since the last cycle
  if accept then
    assert drain.active & drain.beat_ready "drain beat accepted but none offered";
    drain.beat_ready := false;
    if drain.step = 2*LINES+1 then
      assert isundefined(drain.clearing) "slot freed before its last mask word is cleared";
      finish_drain();
    end;
  end;

  -- single-port page macros and the mask macro's two ports
  for t: Slot do for h: Half do
    assert page_use[t][h] <= 1 "two accesses to a single-port page macro in one cycle";
  end; end;
  assert mask_reads <= 1 "two reads on the mask read port in one cycle";
  assert mask_writes <= 1 "two writes on the mask write port in one cycle";

  -- a queued fetch starts once the drains ahead of it have finished
  for t: Slot do
    if fetch[t].phase = QUEUED & !fetch[t].behind_drain then
      fetch[t].phase := RUNNING;
    end;
  end;

  -- back end delivers a fetched beat
  if fill_now then
    s := fill_slot;
    assert fetch[s].phase = RUNNING & fill.count < FILL_BEATS "fill beat not expected";
    fill.beat[fill.count].slot := s;
    fill.beat[fill.count].line := fetch[s].next / 2;
    fill.beat[fill.count].half := fetch[s].next % 2;
    fill.beat[fill.count].data := 0;
    fill.count := fill.count + 1;
    fetch[s].next := fetch[s].next + 1;
    if fetch[s].next = 2*LINES then
      fetch[s].phase := WRITING;
    end;
  end;

  odd := !odd;
end;

-- the back end may deliver a beat of this fetch now
function may_fill(s: Slot): boolean;
begin
  if fetch[s].phase != RUNNING | fill.count = FILL_BEATS then
    return false;
  end;
  if LINE_BEATS_TOGETHER then
    -- a second half follows its first half at once
    if exists t: Slot do t != s & fetch[t].phase = RUNNING & fetch[t].next % 2 = 1 end then
      return false;
    end;
  end;
  return true;
end;

-- the directory may drain this slot now
function may_drain(s: Slot): boolean;
begin
  return state[s] = OPEN & !in_bank(s) & !has_parked(s) & !fetch_running(s)
    & !drain.active & !drain_queued();
end;

function done(): boolean;
begin
  return !input.valid & queue.count = 0 & !drain.active
    & forall i: Id do !live[i] end;
end;

-------------------------------------------------------------------------------

startstate "reset"
begin
  odd := false;
  undefine input;
  input.valid := false;
  queue.count := 0;
  undefine queue.entry;
  undefine first;
  first.valid := false;
  undefine second;
  second.valid := false;
  undefine page;
  for s: Slot do
    for l: LineIndex do
      for h: Half do
        mask[s][l][h] := false;
        memory[s][l][h] := 0;
        written[s][l][h] := false;
      end;
    end;
    state[s] := FREE;
    fetch[s].phase := IDLE;
    fetch[s].behind_drain := false;
    undefine fetch[s].next;
  end;
  parked.count := 0;
  undefine parked.entry;
  fill.count := 0;
  undefine fill.beat;
  undefine drain;
  drain.active := false;
  drain.started := false;
  for i: Id do
    live[i] := false;
    undefine expected[i];
  end;
  issued := 0;
end;

-- The directory loads the bank input register, at most once a cycle, and
-- the cycle moves it into the queue. The cycle's own choices are whether
-- the back end delivers a fetched beat (and for which slot) and whether it
-- takes the offered drain beat.

procedure load_queue();
begin
  if input.valid then
    push_queue(input.operation);
    undefine input;
    input.valid := false;
  end;
end;

ruleset ac: boolean do
  rule "cycle"
    ac -> (drain.active & drain.beat_ready)
  ==>
  var any: Slot;
  begin
    undefine any;
    clock(any, false, ac);
    load_queue();
  end;

  ruleset fs: Slot do
    rule "cycle with a fill beat"
      may_fill(fs) & (ac -> (drain.active & drain.beat_ready))
    ==>
    begin
      clock(fs, true, ac);
      load_queue();
    end;
  end;
end;

function may_send(s: Slot): boolean;
begin
  return !input.valid & issued < REQUESTS & queue.count < QUEUE & state[s] != DRAINING;
end;

ruleset s: Slot; l: LineIndex; d: 0..3; e: 1..3 do
  rule "directory sends a store"
    may_send(s) & ((e = 1) -> (d / 2 = 0)) & ((e = 2) -> (d % 2 = 0))
  ==>
  begin
    if state[s] = FREE then
      state[s] := OPEN;
    end;
    undefine input.operation;
    input.valid := true;
    input.operation.kind := STORE;
    input.operation.slot := s;
    input.operation.line := l;
    for h: Half do
      input.operation.enable[h] := (e >> h) % 2 = 1;
      if input.operation.enable[h] then
        input.operation.data[h] := (d >> h) % 2;
        memory[s][l][h] := input.operation.data[h];
        written[s][l][h] := true;
      end;
    end;
    issued := issued + 1;
  end;
end;

ruleset s: Slot; l: LineIndex; i: Id do
  rule "directory sends a read"
    may_send(s) & !live[i]
  ==>
  begin
    if state[s] = FREE then
      state[s] := OPEN;
    end;
    undefine input.operation;
    input.valid := true;
    input.operation.kind := READ;
    input.operation.slot := s;
    input.operation.line := l;
    input.operation.id := i;
    live[i] := true;
    expected[i] := memory[s][l];
    issued := issued + 1;
  end;
end;

ruleset s: Slot do
  rule "directory starts a drain"
    may_drain(s) & (DRAIN_STARTS_AT_ONCE | (!input.valid & queue.count < QUEUE))
  ==>
  begin
    state[s] := DRAINING;
    if DRAIN_STARTS_AT_ONCE then
      start_drain(s);
    else
      undefine input.operation;
      input.valid := true;
      input.operation.kind := DRAIN;
      input.operation.slot := s;
    end;
  end;
end;

-------------------------------------------------------------------------------
-- properties

invariant "only the drain touches a draining page"
  drain.started ->
    (!(first.valid & first.operation.slot = drain.slot)
     & !(second.valid & second.operation.slot = drain.slot)
     & !fill_waiting(drain.slot)
     & !has_parked(drain.slot));

liveness "every request completes and every drain finishes"
  done();
