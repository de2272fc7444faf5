-- Fluorite-FWC messages

const
  PAGES: 2;
  SLOTS: 2;
  LINES: 2;
  BYTES: 1;
  IDS: 2;
  BUFFERS: 2;
  WINDOW: 2;
  SEQS: 6;
  RESTARTS: 3;
  WIRE: 2;
  QUEUE: 2;
  PARK: 1;
  COMMANDS: 2;
  FREE_TARGET: 1;
  REQUESTS: 2;
  RESETS: 1;
  LOSSES: 1;
  TIMEOUTS: true;

  -- A drain starts in its bank when the directory picks it, not from the
  -- request queue, because a store held at the queue head behind a parked
  -- read would otherwise wait for a fetch queued behind the drain.
  DRAIN_STARTS_AT_ONCE: true;

  -- Flits on the wire at a core reset arrive before the first RESTART, so
  -- they are dropped. A RESTART_ACK sent before the reset can then never
  -- match the new RESTART 0.
  RESET_CLEARS_WIRE: true;

type
  Page: scalarset(PAGES);
  Slot: scalarset(SLOTS);
  LineIndex: 0..LINES-1;
  ByteIndex: 0..BYTES-1;
  Id: scalarset(IDS);
  Seq: 0..SEQS-1;
  RestartNumber: 0..RESTARTS-1;
  Tag: 0..2*SEQS-1;
  Data: 0..1;
  Line: array[ByteIndex] of Data;
  Mask: array[ByteIndex] of boolean;
  PageData: array[LineIndex] of Line;

  Operation: enum { STORE, READ, DRAIN };

  Request: record
    operation: Operation;
    page: Page;
    line: LineIndex;
    data: Line;
    enable: Mask;
    id: Id;
    tag: Tag;
  end;

  Response: record
    id: Id;
    data: Line;
  end;

  Kind: enum { DATA, CONTROL, RESTART, RESTART_ACK };

  HostFlit: record
    kind: Kind;
    seq: Seq;
    ack: Seq;
    number: RestartNumber;
    request: Request;
  end;

  BlockFlit: record
    kind: Kind;
    seq: Seq;
    ack: Seq;
    limit: Seq;
    number: RestartNumber;
    response: Response;
  end;

  BankEntry: record
    operation: Operation;
    slot: Slot;
    line: LineIndex;
    data: Line;
    enable: Mask;
    id: Id;
  end;

  ParkedRead: record
    slot: Slot;
    line: LineIndex;
    id: Id;
  end;

  Command: record
    drain: boolean;
    page: Page;
    slot: Slot;
  end;

  SlotState: enum { FREE, OPEN, DRAINING };

  OpenPage: record
    state: SlotState;
    page: Page;
    fetching: boolean;
    fetch_wanted: boolean;
    drain_started: boolean;
    line: PageData;
    mask: array[LineIndex] of Mask;
  end;

  Fetch: record
    active: boolean;
    next: LineIndex;
    line: PageData;
  end;

  Mode: enum { RESTARTING, RUNNING };

var
  -- link, both directions
  to_block: record
    count: 0..WIRE;
    flit: array[0..WIRE-1] of HostFlit;
  end;
  to_host: record
    count: 0..WIRE;
    flit: array[0..WIRE-1] of BlockFlit;
  end;

  -- host
  host_next: Seq;
  host_base: Seq;
  host_send: Seq;
  host_limit: Seq;
  host_expect: Seq;
  host_ack_due: boolean;
  host_restart_ack: RestartNumber;
  host_window: array[0..BUFFERS-1] of Request;
  host_live: array[Id] of boolean;
  host_issued: 0..REQUESTS;
  host_tag: Tag;

  -- block link ends
  mode: Mode;
  restart_sent: RestartNumber;
  expect: Seq;
  accepted: record
    count: 0..BUFFERS;
    request: array[0..BUFFERS-1] of Request;
  end;
  trailer_due: boolean;
  tx_next: Seq;
  tx_base: Seq;
  tx_send: Seq;
  tx_window: array[0..WINDOW-1] of Response;
  ready: array[Id] of boolean;
  ready_data: array[Id] of Line;
  block_tag: Tag;

  -- directory and bank
  lookup: array[Page] of Slot;
  slot: array[Slot] of OpenPage;
  queue: record
    count: 0..QUEUE;
    entry: array[0..QUEUE-1] of BankEntry;
  end;
  parked: record
    count: 0..PARK;
    entry: array[0..PARK-1] of ParkedRead;
  end;

  -- flash back end
  commands: record
    count: 0..COMMANDS;
    entry: array[0..COMMANDS-1] of Command;
  end;
  fetch: array[Slot] of Fetch;
  flash: array[Page] of PageData;

  -- reference
  memory: array[Page] of PageData;
  expected: array[Id] of Line;
  resets_left: 0..RESETS;
  losses_left: 0..LOSSES;

-- sequence numbers

function before(a: Seq; b: Seq): boolean;
var distance: 0..SEQS-1;
begin
  distance := (b + SEQS - a) % SEQS;
  return distance >= 1 & distance <= SEQS / 2 - 1;
end;

function within(a: Seq; low: Seq; high: Seq): boolean;
begin
  return (a + SEQS - low) % SEQS <= (high + SEQS - low) % SEQS;
end;

function next_seq(a: Seq): Seq;
begin
  return (a + 1) % SEQS;
end;

function limit(): Seq;
begin
  return (expect + BUFFERS - accepted.count) % SEQS;
end;

function full_line(m: Mask): boolean;
begin
  return forall b: ByteIndex do m[b] end;
end;

-- wire

procedure send_to_block(f: HostFlit);
begin
  assert to_block.count < WIRE "wire to block overflows";
  to_block.flit[to_block.count] := f;
  to_block.count := to_block.count + 1;
end;

procedure send_to_host(f: BlockFlit);
begin
  assert to_host.count < WIRE "wire to host overflows";
  to_host.flit[to_host.count] := f;
  to_host.count := to_host.count + 1;
end;

procedure pop_to_block();
begin
  for i: 0..WIRE-2 do
    to_block.flit[i] := to_block.flit[i+1];
  end;
  undefine to_block.flit[WIRE-1];
  to_block.count := to_block.count - 1;
end;

procedure pop_to_host();
begin
  for i: 0..WIRE-2 do
    to_host.flit[i] := to_host.flit[i+1];
  end;
  undefine to_host.flit[WIRE-1];
  to_host.count := to_host.count - 1;
end;

function ack_in_flight(n: RestartNumber): boolean;
begin
  if !isundefined(host_restart_ack) then
    if host_restart_ack = n then return true; end;
  end;
  return exists i: 0..WIRE-1 do
    i < to_block.count & to_block.flit[i].kind = RESTART_ACK & to_block.flit[i].number = n
  end;
end;

-- host

procedure host_take_ack(a: Seq);
begin
  if !within(a, host_base, host_next) then
    error "host received an acknowledge of a flit it never sent";
  end;
  while host_base != a do
    undefine host_window[host_base % BUFFERS];
    host_base := next_seq(host_base);
  end;
  if !within(host_send, host_base, host_next) then
    host_send := host_base;
  end;
end;

procedure host_transmit(s: Seq);
var f: HostFlit;
begin
  undefine f;
  f.kind := DATA;
  f.seq := s;
  f.ack := host_expect;
  f.request := host_window[s % BUFFERS];
  send_to_block(f);
  host_ack_due := false;
end;

procedure host_restart(n: RestartNumber; l: Seq);
begin
  host_next := 0;
  host_base := 0;
  host_send := 0;
  host_expect := 0;
  host_limit := l;
  host_ack_due := false;
  host_restart_ack := n;
  undefine host_window;
  host_tag := 0;
  for i: Id do
    host_live[i] := false;
    undefine expected[i];
  end;
end;

-- block link ends

procedure block_take_ack(a: Seq);
begin
  if !within(a, tx_base, tx_next) then
    error "block received an acknowledge of a flit it never sent";
  end;
  while tx_base != a do
    undefine tx_window[tx_base % WINDOW];
    tx_base := next_seq(tx_base);
  end;
  if !within(tx_send, tx_base, tx_next) then
    tx_send := tx_base;
  end;
end;

procedure block_trailer(var f: BlockFlit);
begin
  f.ack := expect;
  f.limit := limit();
  trailer_due := false;
end;

procedure block_accept(r: Request);
begin
  assert r.tag = block_tag "a request is lost or doubled on the link";
  block_tag := (block_tag + 1) % (2 * SEQS);
  accepted.request[accepted.count] := r;
  accepted.count := accepted.count + 1;
  expect := next_seq(expect);
  trailer_due := true;

  -- record what the request must see
  if r.operation = STORE then
    for b: ByteIndex do
      if r.enable[b] then
        memory[r.page][r.line][b] := r.data[b];
      end;
    end;
  else
    expected[r.id] := memory[r.page][r.line];
  end;
end;

procedure respond(i: Id; d: Line);
begin
  for b: ByteIndex do
    if isundefined(d[b]) then
      error "a response carries a byte that was never written or fetched";
    end;
  end;
  assert !ready[i] "two responses for one ID";
  assert d = expected[i] "read returns data other than the stores before it";
  ready[i] := true;
  ready_data[i] := d;
end;

-- bank queue and parked reads

procedure pop_queue();
begin
  for i: 0..QUEUE-2 do
    queue.entry[i] := queue.entry[i+1];
  end;
  undefine queue.entry[QUEUE-1];
  queue.count := queue.count - 1;
end;

procedure push_queue(e: BankEntry);
begin
  assert queue.count < QUEUE "bank queue overflows";
  queue.entry[queue.count] := e;
  queue.count := queue.count + 1;
end;

function is_parked(s: Slot; l: LineIndex): boolean;
begin
  return exists i: 0..PARK-1 do
    i < parked.count & parked.entry[i].slot = s & parked.entry[i].line = l
  end;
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

function has_parked(s: Slot): boolean;
begin
  return exists i: 0..PARK-1 do
    i < parked.count & parked.entry[i].slot = s
  end;
end;

function has_queued(s: Slot): boolean;
begin
  return exists i: 0..QUEUE-1 do
    i < queue.count & queue.entry[i].slot = s
  end;
end;

-- flash commands

procedure push_command(d: boolean; p: Page; s: Slot);
begin
  assert commands.count < COMMANDS "command queue overflows";
  commands.entry[commands.count].drain := d;
  commands.entry[commands.count].page := p;
  commands.entry[commands.count].slot := s;
  commands.count := commands.count + 1;
end;

procedure pop_command();
begin
  for i: 0..COMMANDS-2 do
    commands.entry[i] := commands.entry[i+1];
  end;
  undefine commands.entry[COMMANDS-1];
  commands.count := commands.count - 1;
end;

-- directory

function free_slots(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: Slot do
    if slot[s].state = FREE then n := n + 1; end;
  end;
  return n;
end;

function waits_for_slot(): boolean;
begin
  if accepted.count = 0 then return false; end;
  return isundefined(lookup[accepted.request[0].page]) & free_slots() = 0;
end;

procedure clear_slot(s: Slot);
begin
  slot[s].state := FREE;
  undefine slot[s].page;
  slot[s].fetching := false;
  slot[s].fetch_wanted := false;
  slot[s].drain_started := false;
  undefine slot[s].line;
  for l: LineIndex do
    for b: ByteIndex do
      slot[s].mask[l][b] := false;
    end;
  end;
end;

procedure clear_block();
begin
  mode := RESTARTING;
  undefine restart_sent;
  expect := 0;
  accepted.count := 0;
  undefine accepted.request;
  trailer_due := false;
  tx_next := 0;
  tx_base := 0;
  tx_send := 0;
  undefine tx_window;
  for i: Id do
    ready[i] := false;
    undefine ready_data[i];
  end;
  block_tag := 0;
  undefine lookup;
  for s: Slot do
    clear_slot(s);
    fetch[s].active := false;
    undefine fetch[s].next;
    undefine fetch[s].line;
  end;
  queue.count := 0;
  undefine queue.entry;
  parked.count := 0;
  undefine parked.entry;
  commands.count := 0;
  undefine commands.entry;
end;

ruleset resets: 0..RESETS do
  startstate "power up"
  begin
    to_block.count := 0;
    undefine to_block.flit;
    to_host.count := 0;
    undefine to_host.flit;

    host_next := 0;
    host_base := 0;
    host_send := 0;
    host_limit := 0;
    host_expect := 0;
    host_ack_due := false;
    undefine host_restart_ack;
    undefine host_window;
    for i: Id do
      host_live[i] := false;
      undefine expected[i];
    end;
    host_issued := 0;
    host_tag := 0;

    clear_block();
    for p: Page do
      for l: LineIndex do
        for b: ByteIndex do
          flash[p][l][b] := 0;
        end;
      end;
    end;
    memory := flash;
    resets_left := resets;
    losses_left := LOSSES;
  end;
end;

-------------------------------------------------------------------------------
-- host

ruleset page: Page; line: LineIndex; value: 0..(1 << BYTES)-1; enable: 1..(1 << BYTES)-1 do
  rule "host issues a store"
    host_issued < REQUESTS & host_send = host_next & before(host_next, host_limit)
    & to_block.count < WIRE & isundefined(host_restart_ack)
  ==>
  var r: Request;
  begin
    undefine r;
    r.operation := STORE;
    r.page := page;
    r.line := line;
    for b: ByteIndex do
      r.data[b] := (value >> b) % 2;
      r.enable[b] := (enable >> b) % 2 = 1;
    end;
    r.tag := host_tag;
    host_tag := (host_tag + 1) % (2 * SEQS);
    host_window[host_next % BUFFERS] := r;
    host_transmit(host_next);
    host_next := next_seq(host_next);
    host_send := host_next;
    host_issued := host_issued + 1;
  end;
end;

ruleset page: Page; line: LineIndex; id: Id do
  rule "host issues a read"
    host_issued < REQUESTS & host_send = host_next & before(host_next, host_limit)
    & to_block.count < WIRE & isundefined(host_restart_ack) & !host_live[id]
  ==>
  var r: Request;
  begin
    undefine r;
    r.operation := READ;
    r.page := page;
    r.line := line;
    r.id := id;
    r.tag := host_tag;
    host_tag := (host_tag + 1) % (2 * SEQS);
    host_live[id] := true;
    host_window[host_next % BUFFERS] := r;
    host_transmit(host_next);
    host_next := next_seq(host_next);
    host_send := host_next;
    host_issued := host_issued + 1;
  end;
end;

rule "host replays after a timeout"
  TIMEOUTS & host_send = host_next & host_base != host_next & to_block.count = 0
==>
begin
  host_send := host_base;
end;

rule "host sends again"
  host_send != host_next & to_block.count < WIRE & isundefined(host_restart_ack)
==>
begin
  host_transmit(host_send);
  host_send := next_seq(host_send);
end;

rule "host sends CONTROL"
  to_block.count < WIRE & host_ack_due & isundefined(host_restart_ack)
  & before(host_next, host_limit)
==>
var f: HostFlit;
begin
  undefine f;
  f.kind := CONTROL;
  f.ack := host_expect;
  send_to_block(f);
  host_ack_due := false;
end;

rule "host sends RESTART_ACK"
  !isundefined(host_restart_ack) & to_block.count < WIRE
==>
var f: HostFlit;
begin
  undefine f;
  f.kind := RESTART_ACK;
  f.number := host_restart_ack;
  send_to_block(f);
  undefine host_restart_ack;
end;

rule "host receives a flit"
  to_host.count > 0
==>
var f: BlockFlit;
begin
  f := to_host.flit[0];
  pop_to_host();
  switch f.kind
  case RESTART:
    host_restart(f.number, f.limit);
  case DATA, CONTROL:
    host_take_ack(f.ack);
    if before(f.limit, host_limit) then
      error "limit moved back";
    end;
    host_limit := f.limit;
    if f.kind = DATA & f.seq = host_expect then
      if !host_live[f.response.id] then
        error "response for an ID with no live read";
      end;
      assert f.response.data = expected[f.response.id] "host sees wrong read data";
      host_live[f.response.id] := false;
      undefine expected[f.response.id];
      host_expect := next_seq(host_expect);
    end;
    if f.kind = DATA then
      host_ack_due := true;
    end;
  else
    error "host received a flit type it never expects";
  end;
end;

rule "flit to block lost"
  to_block.count > 0 & losses_left > 0
==>
begin
  losses_left := losses_left - 1;
  pop_to_block();
end;

rule "flit to host lost"
  to_host.count > 0 & losses_left > 0
==>
begin
  losses_left := losses_left - 1;
  pop_to_host();
end;

-------------------------------------------------------------------------------
-- block receive

rule "block receives a flit"
  to_block.count > 0
==>
var f: HostFlit;
begin
  f := to_block.flit[0];
  pop_to_block();
  if accepted.count = BUFFERS then
    -- dropped for want of a buffer
    if mode = RUNNING & f.kind = DATA & f.seq = expect then
      error "the expected DATA flit finds no free flit buffer";
    end;
  elsif mode = RESTARTING then
    if f.kind = RESTART_ACK & !isundefined(restart_sent) then
      if f.number = restart_sent then
        mode := RUNNING;
        undefine restart_sent;
        trailer_due := true;
      end;
    end;
  else
    switch f.kind
    case DATA:
      block_take_ack(f.ack);
      if f.seq = expect then
        block_accept(f.request);
      end;
    case CONTROL:
      block_take_ack(f.ack);
    else
      error "block received a flit type it does not expect while running";
    end;
  end;
end;

-------------------------------------------------------------------------------
-- block transmit

rule "block sends RESTART"
  mode = RESTARTING & to_host.count < WIRE
  & (isundefined(restart_sent)
     | (to_host.count = 0 & !ack_in_flight((restart_sent + 1) % RESTARTS)))
==>
var f: BlockFlit;
begin
  undefine f;
  if isundefined(restart_sent) then
    restart_sent := 0;
  else
    restart_sent := (restart_sent + 1) % RESTARTS;
  end;
  f.kind := RESTART;
  f.number := restart_sent;
  f.ack := 0;
  f.limit := BUFFERS % SEQS;
  send_to_host(f);
end;

ruleset i: Id do
  rule "packer builds a DATA flit"
    mode = RUNNING & ready[i] & (tx_next + SEQS - tx_base) % SEQS < WINDOW
  ==>
  begin
    tx_window[tx_next % WINDOW].id := i;
    tx_window[tx_next % WINDOW].data := ready_data[i];
    ready[i] := false;
    undefine ready_data[i];
    tx_next := next_seq(tx_next);
  end;
end;

rule "block sends a DATA flit"
  mode = RUNNING & tx_send != tx_next & to_host.count < WIRE
==>
var f: BlockFlit;
begin
  undefine f;
  f.kind := DATA;
  f.seq := tx_send;
  f.response := tx_window[tx_send % WINDOW];
  block_trailer(f);
  send_to_host(f);
  tx_send := next_seq(tx_send);
end;

rule "block replays after a timeout"
  TIMEOUTS & mode = RUNNING & tx_send = tx_next & tx_base != tx_next & to_host.count = 0
==>
begin
  tx_send := tx_base;
end;

rule "block sends CONTROL"
  mode = RUNNING & to_host.count < WIRE
  & (trailer_due | (TIMEOUTS & to_host.count = 0 & to_block.count = 0))
==>
var f: BlockFlit;
begin
  undefine f;
  f.kind := CONTROL;
  block_trailer(f);
  send_to_host(f);
end;

rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  clear_block();
  memory := flash;
  if RESET_CLEARS_WIRE then
    to_block.count := 0;
    undefine to_block.flit;
    to_host.count := 0;
    undefine to_host.flit;
    undefine host_restart_ack;
  end;
end;

-------------------------------------------------------------------------------
-- directory

ruleset s: Slot do
  rule "directory dispatches"
    mode = RUNNING & accepted.count > 0 & queue.count < QUEUE
    & (isundefined(lookup[accepted.request[0].page])
       -> slot[s].state = FREE)
    & (!isundefined(lookup[accepted.request[0].page])
       -> lookup[accepted.request[0].page] = s)
  ==>
  var r: Request;
      e: BankEntry;
  begin
    r := accepted.request[0];
    if isundefined(lookup[r.page]) then
      slot[s].state := OPEN;
      slot[s].page := r.page;
      lookup[r.page] := s;
    end;
    assert slot[s].state = OPEN & slot[s].page = r.page "lookup names a slot of another page";

    undefine e;
    e.operation := r.operation;
    e.slot := s;
    e.line := r.line;
    if r.operation = STORE then
      e.data := r.data;
      e.enable := r.enable;
    else
      e.id := r.id;
    end;
    push_queue(e);

    for i: 0..BUFFERS-2 do
      accepted.request[i] := accepted.request[i+1];
    end;
    undefine accepted.request[BUFFERS-1];
    accepted.count := accepted.count - 1;
    trailer_due := true;
  end;
end;

ruleset s: Slot do
  rule "directory starts a fetch"
    slot[s].fetch_wanted & (slot[s].fetching | commands.count < COMMANDS)
  ==>
  begin
    assert slot[s].state = OPEN "fetch wanted for a slot that is not open";
    if !slot[s].fetching then
      push_command(false, slot[s].page, s);
      slot[s].fetching := true;
    end;
    slot[s].fetch_wanted := false;
  end;

  rule "directory starts a drain"
    slot[s].state = OPEN & !slot[s].fetching & !slot[s].fetch_wanted
    & !has_parked(s) & !has_queued(s)
    & (free_slots() < FREE_TARGET | waits_for_slot())
    & !(exists t: Slot do slot[t].state = DRAINING end)
    & commands.count < COMMANDS
    & (DRAIN_STARTS_AT_ONCE | queue.count < QUEUE)
  ==>
  var e: BankEntry;
  begin
    undefine lookup[slot[s].page];
    slot[s].state := DRAINING;
    push_command(true, slot[s].page, s);
    if DRAIN_STARTS_AT_ONCE then
      slot[s].drain_started := true;
    else
      undefine e;
      e.operation := DRAIN;
      e.slot := s;
      push_queue(e);
    end;
  end;
end;

-------------------------------------------------------------------------------
-- bank

rule "bank takes the queue head"
  queue.count > 0
  & !(queue.entry[0].operation = STORE & is_parked(queue.entry[0].slot, queue.entry[0].line))
  & !(queue.entry[0].operation = READ & parked.count = PARK
      & !full_line(slot[queue.entry[0].slot].mask[queue.entry[0].line]))
==>
var e: BankEntry;
begin
  e := queue.entry[0];
  pop_queue();
  switch e.operation
  case STORE:
    assert slot[e.slot].state = OPEN "store merges into a slot that is not open";
    for b: ByteIndex do
      if e.enable[b] then
        slot[e.slot].line[e.line][b] := e.data[b];
        slot[e.slot].mask[e.line][b] := true;
      end;
    end;
  case READ:
    assert slot[e.slot].state = OPEN "read of a slot that is not open";
    if full_line(slot[e.slot].mask[e.line]) then
      respond(e.id, slot[e.slot].line[e.line]);
    else
      parked.entry[parked.count].slot := e.slot;
      parked.entry[parked.count].line := e.line;
      parked.entry[parked.count].id := e.id;
      parked.count := parked.count + 1;
      slot[e.slot].fetch_wanted := true;
    end;
  case DRAIN:
    assert slot[e.slot].state = DRAINING "drain of a slot that is not draining";
    slot[e.slot].drain_started := true;
  end;
end;

ruleset s: Slot do
  rule "bank writes a fill line"
    fetch[s].active
  ==>
  var l: LineIndex;
      i: 0..PARK;
  begin
    if slot[s].state != OPEN | !slot[s].fetching then
      error "fill beat for a slot that is not fetching";
    end;
    l := fetch[s].next;
    for b: ByteIndex do
      if !slot[s].mask[l][b] then
        slot[s].line[l][b] := fetch[s].line[l][b];
        slot[s].mask[l][b] := true;
      end;
    end;
    undefine fetch[s].line[l];

    -- answer the reads parked on this line
    i := 0;
    while i < parked.count do
      if parked.entry[i].slot = s & parked.entry[i].line = l then
        respond(parked.entry[i].id, slot[s].line[l]);
        unpark(i);
      else
        i := i + 1;
      end;
    end;

    if l = LINES-1 then
      fetch[s].active := false;
      undefine fetch[s].next;
      slot[s].fetching := false;
    else
      fetch[s].next := l + 1;
    end;
  end;

  rule "bank drains to the back end"
    slot[s].state = DRAINING & slot[s].drain_started & commands.count > 0
    & commands.entry[0].drain & commands.entry[0].slot = s
  ==>
  var p: Page;
  begin
    p := commands.entry[0].page;
    assert p = slot[s].page "drain beats for another page";
    for l: LineIndex do
      for b: ByteIndex do
        if slot[s].mask[l][b] then
          flash[p][l][b] := slot[s].line[l][b];
        end;
      end;
    end;
    pop_command();
    clear_slot(s);
  end;
end;

-------------------------------------------------------------------------------
-- flash back end

rule "back end starts a fetch"
  commands.count > 0 & !commands.entry[0].drain
==>
var s: Slot;
begin
  s := commands.entry[0].slot;
  if fetch[s].active then
    error "second fetch into a slot that is still filling";
  end;
  fetch[s].active := true;
  fetch[s].next := 0;
  fetch[s].line := flash[commands.entry[0].page];
  pop_command();
end;

-------------------------------------------------------------------------------
-- properties

invariant "one slot per page"
  forall s: Slot do forall t: Slot do
    (s != t & slot[s].state = OPEN & slot[t].state = OPEN) -> slot[s].page != slot[t].page
  end end;

invariant "lookup names the open slot of its page"
  forall p: Page do
    !isundefined(lookup[p]) -> (slot[lookup[p]].state = OPEN & slot[lookup[p]].page = p)
  end;

invariant "every open slot is in the lookup"
  forall s: Slot do
    slot[s].state = OPEN -> (!isundefined(lookup[slot[s].page]) & lookup[slot[s].page] = s)
  end;

liveness "every request completes"
  host_base = host_next & forall i: Id do !host_live[i] end;
