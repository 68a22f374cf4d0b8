const
  HOST_COUNT: 2;
  LINE_COUNT: 3;
  WAY_COUNT: 2;
  ENTRY_COUNT: 3;
  REQUEST_DEPTH: 1;
  RELEASE_DEPTH: 1;
  BUFFER_DEPTH: REQUEST_DEPTH + RELEASE_DEPTH;
  ATOMIC_LIMIT: 1;
  OPERATION_LIMIT: 6;

  -- each switch set to false removes one ordering rule, to show its collision
  SEPARATE_RELEASE_POOL: true;
  GENERATION_CHECK: true;
  VICTIM_NOT_PENDING: true;
  RESET_ONLY_WHEN_UNHELD: true;
  HOST_DROPS_SNOOPED_FILL: true;
  UNCACHED_READ_ALLOWS_RELEASE: true;

type
  host_t: scalarset(HOST_COUNT);
  line_t: scalarset(LINE_COUNT);
  way_t: scalarset(WAY_COUNT);
  entry_t: 0..ENTRY_COUNT - 1;
  slot_t: 0..BUFFER_DEPTH - 1;
  count_t: 0..BUFFER_DEPTH;
  snoop_slot_t: 0..ENTRY_COUNT - 1;
  snoop_count_t: 0..ENTRY_COUNT;
  free_count_t: 0..ENTRY_COUNT;

  opcode_t: enum { MemRd, MemRdShared, MemRdOwn, MemWrBack, MemClnEvct };
  holding_t: enum { Invalid, Shared, Exclusive };
  kind_t: enum { HostRead, Atomic, Victim };
  mask_t: array [host_t] of boolean;

  header_t: record
    opcode: opcode_t;
    host: host_t;
    line: line_t;
    current: boolean;
  end;

  buffer_t: record
    count: count_t;
    slots: array [slot_t] of header_t;
  end;

  entry_record_t: record
    valid: boolean;
    generation: boolean;
    kind: kind_t;
    opcode: opcode_t;
    host: host_t;
    line: line_t;
    outstanding: mask_t;
  end;

  way_record_t: record
    valid: boolean;
    line: line_t;
    presence: mask_t;
    exclusive: boolean;
  end;

  snoop_t: record
    entry: entry_t;
    generation: boolean;
    line: line_t;
  end;

  snoop_queue_t: record
    count: snoop_count_t;
    slots: array [snoop_slot_t] of snoop_t;
  end;

  copy_t: record
    holding: holding_t;
    current: boolean;
  end;

  host_record_t: record
    copies: array [line_t] of copy_t;
    reading: boolean;
    read_opcode: opcode_t;
    read_line: line_t;
    snooped: boolean;
    filled: boolean;
    fill_current: boolean;
    releasing: boolean;
    release_line: line_t;
    snoops: snoop_queue_t;
  end;

  repeat_t: record
    valid: boolean;
    host: host_t;
    entry: entry_t;
    generation: boolean;
  end;

var
  requests: buffer_t;
  releases: buffer_t;
  atomic_waiting: boolean;
  atomic_line: line_t;
  atomics_active: 0..ATOMIC_LIMIT;
  entries: array [entry_t] of entry_record_t;
  filter: array [way_t] of way_record_t;
  hosts: array [host_t] of host_record_t;
  repeated: repeat_t;
  draining: boolean;
  budget: 0..OPERATION_LIMIT;
  memory_current: array [line_t] of boolean;

-- buffers

procedure push(var buffer: buffer_t; header: header_t);
begin
  assert buffer.count < BUFFER_DEPTH "M2S buffer overflow";
  buffer.slots[buffer.count] := header;
  buffer.count := buffer.count + 1;
end;

procedure pop(var buffer: buffer_t);
begin
  for i: slot_t do
    if i + 1 < buffer.count then
      buffer.slots[i] := buffer.slots[i + 1];
    end;
  end;
  buffer.count := buffer.count - 1;
  undefine buffer.slots[buffer.count];
end;

function is_read(opcode: opcode_t): boolean;
begin
  return opcode = MemRd | opcode = MemRdShared | opcode = MemRdOwn;
end;

function release_space(): boolean;
begin
  if SEPARATE_RELEASE_POOL then
    return releases.count < RELEASE_DEPTH;
  else
    return requests.count < REQUEST_DEPTH + RELEASE_DEPTH;
  end;
end;

function request_space(): boolean;
begin
  if SEPARATE_RELEASE_POOL then
    return requests.count < REQUEST_DEPTH;
  else
    return requests.count < REQUEST_DEPTH + RELEASE_DEPTH;
  end;
end;

-- a shared or ownership read holds back the host's releases of its line, an uncached read none
function release_held(h: host_t; line: line_t): boolean;
begin
  return hosts[h].reading & hosts[h].read_line = line
       & (hosts[h].read_opcode != MemRd | !UNCACHED_READ_ALLOWS_RELEASE);
end;

function writeback_in_flight(line: line_t): boolean;
begin
  return (exists i: slot_t do i < releases.count & releases.slots[i].opcode = MemWrBack
            & releases.slots[i].line = line end)
       | (exists i: slot_t do i < requests.count & requests.slots[i].opcode = MemWrBack
            & requests.slots[i].line = line end);
end;

-- conflict table and snoop filter

function pending(line: line_t): boolean;
begin
  return exists e: entry_t do entries[e].valid & entries[e].line = line end;
end;

-- a repeated BIRsp is assumed to arrive before its entry is allocated twice more
function allocatable(e: entry_t): boolean;
begin
  return !entries[e].valid
       & !(GENERATION_CHECK & repeated.valid & repeated.entry = e
           & repeated.generation != entries[e].generation);
end;

function resident(line: line_t): boolean;
begin
  return exists w: way_t do filter[w].valid & filter[w].line = line end;
end;

function any_host(mask: mask_t): boolean;
begin
  return exists h: host_t do mask[h] end;
end;

function matches(e: entry_t; h: host_t; generation: boolean): boolean;
begin
  return entries[e].valid & entries[e].outstanding[h]
       & (!GENERATION_CHECK | entries[e].generation = generation);
end;

function allocatable_count(): free_count_t;
var count: free_count_t;
begin
  count := 0;
  for e: entry_t do
    if allocatable(e) then
      count := count + 1;
    end;
  end;
  return count;
end;

-- lowest allocatable entry, skipping the one already taken
function pick(taken: entry_t; skip: boolean): entry_t;
begin
  for e: entry_t do
    if allocatable(e) & !(skip & e = taken) then
      return e;
    end;
  end;
  error "no entry to allocate";
end;

procedure allocate(e: entry_t);
begin
  entries[e].valid := true;
  entries[e].generation := !entries[e].generation;
end;

procedure release_entry(e: entry_t);
begin
  entries[e].valid := false;
  undefine entries[e].kind;
  undefine entries[e].opcode;
  undefine entries[e].host;
  undefine entries[e].line;
  for h: host_t do entries[e].outstanding[h] := false; end;
end;

procedure invalidate_way(w: way_t);
begin
  filter[w].valid := false;
  undefine filter[w].line;
  filter[w].exclusive := false;
  for h: host_t do filter[w].presence[h] := false; end;
end;

procedure send_snoops(e: entry_t; targets: mask_t);
begin
  for h: host_t do
    if targets[h] then
      if hosts[h].snoops.count = ENTRY_COUNT then
        error "BISnp queue overflow";
      end;
      hosts[h].snoops.slots[hosts[h].snoops.count].entry := e;
      hosts[h].snoops.slots[hosts[h].snoops.count].generation := entries[e].generation;
      hosts[h].snoops.slots[hosts[h].snoops.count].line := entries[e].line;
      hosts[h].snoops.count := hosts[h].snoops.count + 1;
    end;
  end;
  entries[e].outstanding := targets;
end;

-- data tracking

procedure write_value(line: line_t);
begin
  memory_current[line] := false;
  for h: host_t do
    if hosts[h].copies[line].holding != Invalid then
      hosts[h].copies[line].current := false;
    end;
    if hosts[h].filled & hosts[h].read_line = line then
      hosts[h].fill_current := false;
    end;
  end;
  for i: slot_t do
    if i < releases.count & releases.slots[i].opcode = MemWrBack & releases.slots[i].line = line then
      releases.slots[i].current := false;
    end;
    if i < requests.count & requests.slots[i].opcode = MemWrBack & requests.slots[i].line = line then
      requests.slots[i].current := false;
    end;
  end;
end;

-- performing at the east edge

procedure perform_host_read(opcode: opcode_t; h: host_t; line: line_t);
begin
  if opcode != MemRd then
    assert memory_current[line] "coherent read returns a stale value";
  end;
  hosts[h].filled := true;
  hosts[h].fill_current := memory_current[line];
end;

procedure perform_atomic(line: line_t);
begin
  assert forall h: host_t do hosts[h].copies[line].holding = Invalid end
    "atomic reads memory while a host holds the line";
  assert memory_current[line] "atomic reads a stale value";
  write_value(line);
  memory_current[line] := true;
  atomics_active := atomics_active - 1;
end;

procedure complete_entry(e: entry_t);
begin
  switch entries[e].kind
  case HostRead:
    perform_host_read(entries[e].opcode, entries[e].host, entries[e].line);
  case Atomic:
    perform_atomic(entries[e].line);
  case Victim:
  end;
  release_entry(e);
end;

procedure take_response(e: entry_t; h: host_t);
begin
  entries[e].outstanding[h] := false;
  if !any_host(entries[e].outstanding) then
    complete_entry(e);
  end;
end;

function quiet(): boolean;
begin
  return requests.count = 0 & releases.count = 0 & !atomic_waiting & atomics_active = 0
       & !repeated.valid
       & (forall e: entry_t do !entries[e].valid end)
       & (forall h: host_t do !hosts[h].reading & !hosts[h].releasing & hosts[h].snoops.count = 0 end);
end;

startstate
begin
  requests.count := 0;
  releases.count := 0;
  undefine requests.slots;
  undefine releases.slots;
  atomic_waiting := false;
  undefine atomic_line;
  atomics_active := 0;
  for e: entry_t do
    entries[e].generation := false;
    release_entry(e);
  end;
  for w: way_t do invalidate_way(w); end;
  for h: host_t do
    for l: line_t do
      hosts[h].copies[l].holding := Invalid;
      undefine hosts[h].copies[l].current;
    end;
    hosts[h].reading := false;
    undefine hosts[h].read_opcode;
    undefine hosts[h].read_line;
    hosts[h].snooped := false;
    hosts[h].filled := false;
    undefine hosts[h].fill_current;
    hosts[h].releasing := false;
    undefine hosts[h].release_line;
    hosts[h].snoops.count := 0;
    undefine hosts[h].snoops.slots;
  end;
  repeated.valid := false;
  undefine repeated.host;
  undefine repeated.entry;
  undefine repeated.generation;
  draining := false;
  budget := OPERATION_LIMIT;
  for l: line_t do
    memory_current[l] := true;
  end;
end;

-- hosts

ruleset h: host_t; l: line_t do

  rule "host sends MemRdShared"
    !draining & budget > 0 & !hosts[h].reading & hosts[h].copies[l].holding = Invalid & request_space()
  ==>
  var header: header_t;
  begin
    header.opcode := MemRdShared;
    header.host := h;
    header.line := l;
    push(requests, header);
    hosts[h].reading := true;
    budget := budget - 1;
    hosts[h].read_opcode := MemRdShared;
    hosts[h].read_line := l;
  end;

  rule "host sends MemRdOwn"
    !draining & budget > 0 & !hosts[h].reading & request_space()
    & (hosts[h].copies[l].holding = Invalid | hosts[h].copies[l].holding = Shared)
  ==>
  var header: header_t;
  begin
    header.opcode := MemRdOwn;
    header.host := h;
    header.line := l;
    push(requests, header);
    hosts[h].reading := true;
    budget := budget - 1;
    hosts[h].read_opcode := MemRdOwn;
    hosts[h].read_line := l;
  end;

  rule "host sends MemRd"
    !draining & budget > 0 & !hosts[h].reading & request_space()
  ==>
  var header: header_t;
  begin
    header.opcode := MemRd;
    header.host := h;
    header.line := l;
    push(requests, header);
    hosts[h].reading := true;
    budget := budget - 1;
    hosts[h].read_opcode := MemRd;
    hosts[h].read_line := l;
  end;

  rule "host releases"
    !draining & hosts[h].copies[l].holding != Invalid & !hosts[h].releasing & !release_held(h, l)
    & release_space()
  ==>
  var header: header_t;
  begin
    header.host := h;
    header.line := l;
    if hosts[h].copies[l].holding = Exclusive then
      header.opcode := MemWrBack;
      header.current := hosts[h].copies[l].current;
    else
      header.opcode := MemClnEvct;
    end;
    if SEPARATE_RELEASE_POOL then
      push(releases, header);
    else
      push(requests, header);
    end;
    hosts[h].copies[l].holding := Invalid;
    undefine hosts[h].copies[l].current;
    hosts[h].releasing := true;
    hosts[h].release_line := l;
  end;

end;

ruleset h: host_t do

  -- an owner writes the line as soon as it has the data, so every exclusive copy is dirty
  rule "host takes read data"
    hosts[h].filled
  ==>
  begin
    if hosts[h].read_opcode != MemRd & !(HOST_DROPS_SNOOPED_FILL & hosts[h].snooped) then
      hosts[h].copies[hosts[h].read_line].holding := Shared;
      hosts[h].copies[hosts[h].read_line].current := hosts[h].fill_current;
      if hosts[h].read_opcode = MemRdOwn then
        assert hosts[h].fill_current "ownership read returns a stale value";
        write_value(hosts[h].read_line);
        hosts[h].copies[hosts[h].read_line].holding := Exclusive;
        hosts[h].copies[hosts[h].read_line].current := true;
      end;
    end;
    hosts[h].reading := false;
    hosts[h].filled := false;
    hosts[h].snooped := false;
    undefine hosts[h].read_opcode;
    undefine hosts[h].read_line;
    undefine hosts[h].fill_current;
  end;

end;

-- a dirty holder writes back first and answers once the writeback has gone east
-- a faulty host may send a BIRsp twice, and the copy arrives at any later time
ruleset h: host_t; twice: boolean do

  rule "host answers BISnpInv"
    hosts[h].snoops.count > 0
    & !(twice & (repeated.valid
                 | hosts[h].copies[hosts[h].snoops.slots[0].line].holding = Exclusive))
    & !(hosts[h].releasing & hosts[h].release_line = hosts[h].snoops.slots[0].line)
    & (hosts[h].copies[hosts[h].snoops.slots[0].line].holding != Exclusive
       | (!hosts[h].releasing & release_space() & !release_held(h, hosts[h].snoops.slots[0].line)))
  ==>
  var snoop: snoop_t;
  var header: header_t;
  begin
    snoop := hosts[h].snoops.slots[0];
    if hosts[h].copies[snoop.line].holding = Exclusive then
      header.opcode := MemWrBack;
      header.host := h;
      header.line := snoop.line;
      header.current := hosts[h].copies[snoop.line].current;
      if SEPARATE_RELEASE_POOL then
        push(releases, header);
      else
        push(requests, header);
      end;
      hosts[h].copies[snoop.line].holding := Invalid;
      undefine hosts[h].copies[snoop.line].current;
      hosts[h].releasing := true;
      hosts[h].release_line := snoop.line;
    else
      hosts[h].copies[snoop.line].holding := Invalid;
      undefine hosts[h].copies[snoop.line].current;
      if hosts[h].reading & hosts[h].read_line = snoop.line then
        hosts[h].snooped := true;
      end;
      for i: snoop_slot_t do
        if i + 1 < hosts[h].snoops.count then
          hosts[h].snoops.slots[i] := hosts[h].snoops.slots[i + 1];
        end;
      end;
      hosts[h].snoops.count := hosts[h].snoops.count - 1;
      undefine hosts[h].snoops.slots[hosts[h].snoops.count];

      if twice then
        repeated.valid := true;
        repeated.host := h;
        repeated.entry := snoop.entry;
        repeated.generation := snoop.generation;
      end;
      if matches(snoop.entry, h, snoop.generation) then
        take_response(snoop.entry, h);
      else
        error "BIRsp matches no outstanding snoop";
      end;
    end;
  end;

end;

-- atomic requester

ruleset l: line_t do
  rule "atomic arrives"
    !draining & budget > 0 & !atomic_waiting & atomics_active < ATOMIC_LIMIT
  ==>
  begin
    atomic_waiting := true;
    budget := budget - 1;
    atomic_line := l;
    atomics_active := atomics_active + 1;
  end;
end;

-- unit, stage C and on

rule "release enters C"
  (SEPARATE_RELEASE_POOL & releases.count > 0)
  | (!SEPARATE_RELEASE_POOL & requests.count > 0 & !is_read(requests.slots[0].opcode))
==>
var header: header_t;
begin
  if SEPARATE_RELEASE_POOL then
    header := releases.slots[0];
    pop(releases);
  else
    header := requests.slots[0];
    pop(requests);
  end;

  for w: way_t do
    if filter[w].valid & filter[w].line = header.line then
      filter[w].presence[header.host] := false;
      if !any_host(filter[w].presence) then
        invalidate_way(w);
      end;
    end;
  end;

  if header.opcode = MemWrBack then
    memory_current[header.line] := header.current;
  end;
  hosts[header.host].releasing := false;
  undefine hosts[header.host].release_line;
end;

ruleset w: way_t do
  rule "request enters C"
    requests.count > 0 & is_read(requests.slots[0].opcode)
    & (!SEPARATE_RELEASE_POOL | releases.count = 0)
    & !pending(requests.slots[0].line)
    & allocatable_count() >= (requests.slots[0].opcode = MemRd ? 1 : 2)
    & (requests.slots[0].opcode = MemRd | resident(requests.slots[0].line)
       | (exists x: way_t do !filter[x].valid end & !filter[w].valid)
       | ((forall x: way_t do filter[x].valid end)
          & !(VICTIM_NOT_PENDING & pending(filter[w].line))))
  ==>
  var header: header_t;
  var targets: mask_t;
  var e: entry_t;
  var v: entry_t;
  begin
    header := requests.slots[0];
    pop(requests);
    e := pick(0, false);
    allocate(e);
    for h: host_t do targets[h] := false; end;

    -- lookup and new presence
    if header.opcode != MemRd then
      if resident(header.line) then
        for x: way_t do
          if filter[x].valid & filter[x].line = header.line then
            for h: host_t do
              targets[h] := filter[x].presence[h] & h != header.host
                & (header.opcode = MemRdOwn | filter[x].exclusive);
            end;
            if header.opcode = MemRdOwn | filter[x].exclusive then
              for h: host_t do filter[x].presence[h] := false; end;
            end;
            filter[x].presence[header.host] := true;
            filter[x].exclusive := header.opcode = MemRdOwn;
          end;
        end;
      else
        if filter[w].valid & any_host(filter[w].presence) then
          v := pick(e, true);
          allocate(v);
          entries[v].kind := Victim;
          entries[v].line := filter[w].line;
          send_snoops(v, filter[w].presence);
        end;
        invalidate_way(w);
        filter[w].valid := true;
        filter[w].line := header.line;
        filter[w].presence[header.host] := true;
        filter[w].exclusive := header.opcode = MemRdOwn;
      end;
    end;

    -- east at once, or wait for BIRsp
    if any_host(targets) then
      entries[e].kind := HostRead;
      entries[e].opcode := header.opcode;
      entries[e].host := header.host;
      entries[e].line := header.line;
      send_snoops(e, targets);
    else
      perform_host_read(header.opcode, header.host, header.line);
      release_entry(e);
    end;
  end;
end;

rule "atomic enters C"
    atomic_waiting & (!SEPARATE_RELEASE_POOL | releases.count = 0)
    & !pending(atomic_line) & allocatable_count() >= 1
  ==>
  var targets: mask_t;
  var e: entry_t;
  begin
    e := pick(0, false);
    allocate(e);
    for h: host_t do targets[h] := false; end;
    for x: way_t do
      if filter[x].valid & filter[x].line = atomic_line then
        targets := filter[x].presence;
        invalidate_way(x);
      end;
    end;

    if any_host(targets) then
      entries[e].kind := Atomic;
      entries[e].line := atomic_line;
      send_snoops(e, targets);
    else
      perform_atomic(atomic_line);
      release_entry(e);
    end;
    atomic_waiting := false;
    undefine atomic_line;
  end;

rule "unit takes repeated BIRspI"
  repeated.valid
==>
begin
  if matches(repeated.entry, repeated.host, repeated.generation) then
    take_response(repeated.entry, repeated.host);
  end;
  repeated.valid := false;
  undefine repeated.host;
  undefine repeated.entry;
  undefine repeated.generation;
end;

-- core reset drops the snoop filter and restarts every generation at 0
rule "core reset"
  !draining & quiet()
  & (!RESET_ONLY_WHEN_UNHELD
     | forall h: host_t do forall l: line_t do hosts[h].copies[l].holding = Invalid end end)
  & ((exists w: way_t do filter[w].valid end) | (exists e: entry_t do entries[e].generation end))
==>
begin
  for w: way_t do invalidate_way(w); end;
  for e: entry_t do entries[e].generation := false; end;
end;

-- properties

invariant "a line held exclusively has no other holder"
  forall l: line_t do forall h: host_t do forall g: host_t do
    (h != g & hosts[h].copies[l].holding = Exclusive)
      -> hosts[g].copies[l].holding = Invalid
  end end end;

invariant "every holder is tracked or being snooped"
  forall l: line_t do forall h: host_t do
    hosts[h].copies[l].holding != Invalid
      -> ((exists w: way_t do filter[w].valid & filter[w].line = l & filter[w].presence[h] end)
          | (exists e: entry_t do entries[e].valid & entries[e].line = l & entries[e].outstanding[h] end))
  end end;

invariant "every copy holds the latest value"
  forall l: line_t do forall h: host_t do
    hosts[h].copies[l].holding != Invalid -> hosts[h].copies[l].current
  end end;

invariant "memory holds the latest value unless a copy is dirty"
  forall l: line_t do
    ((forall h: host_t do hosts[h].copies[l].holding != Exclusive end) & !writeback_in_flight(l))
      -> memory_current[l]
  end;

-- requests and atomics leave their buffers in arrival order, so this gives the order
invariant "one request or atomic per line is in flight"
  forall e: entry_t do forall f: entry_t do
    (e != f & entries[e].valid & entries[f].valid & entries[e].kind != Victim
       & entries[f].kind != Victim)
      -> entries[e].line != entries[f].line
  end end;

-- progress: once the hosts and the atomic requester stop sending, everything in flight
-- must complete, and the checker reports a state without a successor as a deadlock
rule "stop sending"
  !draining
==>
begin
  draining := true;
end;

rule "drained"
  draining & quiet()
==>
begin
end;
