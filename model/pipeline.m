const
  HOST_COUNT: 2;
  LINE_COUNT: 3;
  WAY_COUNT: 2;
  ENTRY_COUNT: 3;
  OPERATION_LIMIT: 4;

  -- each switch set to false removes one ordering rule, to show its collision
  SAME_SET_INTERLOCK: true;
  VICTIM_NOT_PENDING: true;
  VICTIM_RESERVE: true;
  WRITE_BUFFER_FORWARD: true;
  RETIRE_MASK: true;

type
  host_t: scalarset(HOST_COUNT);
  line_t: scalarset(LINE_COUNT);
  way_t: 0..WAY_COUNT - 1;
  entry_t: 0..ENTRY_COUNT - 1;
  pick_t: 0..ENTRY_COUNT;
  free_count_t: 0..ENTRY_COUNT;
  mask_t: array [host_t] of boolean;

  kind_t: enum { MemRd, MemRdShared, MemRdOwn, Release, Atomic };
  entry_state_t: enum { Free, Looking, Snooping, Ready, East, Reading };
  owner_t: enum { ForRead, ForAtomic, ForVictim };

  way_record_t: record
    valid: boolean;
    line: line_t;
    presence: mask_t;
    exclusive: boolean;
  end;
  row_t: array [way_t] of way_record_t;

  operation_t: record
    valid: boolean;
    kind: kind_t;
    host: host_t;
    line: line_t;
    entry: entry_t;
    reserve: boolean;
  end;

  stage_t: record
    operation: operation_t;
    row: row_t;
  end;

  entry_record_t: record
    state: entry_state_t;
    owner: owner_t;
    kind: kind_t;
    host: host_t;
    line: line_t;
    outstanding: mask_t;
  end;

  response_t: record
    valid: boolean;
    entry: entry_t;
    host: host_t;
  end;

var
  request_buffer: operation_t;
  release_buffer: operation_t;
  atomic_buffer: operation_t;
  retry: operation_t;
  lookup: stage_t;
  decide: stage_t;
  update: stage_t;
  write_buffer: stage_t;
  bank: row_t;
  entries: array [entry_t] of entry_record_t;
  response: response_t;

  -- ghost state: the filter as every decided operation left it, and what hosts hold
  filter: row_t;
  holders: array [line_t] of mask_t;
  exclusive: array [line_t] of boolean;
  reading: array [host_t] of boolean;
  releasing: array [host_t] of boolean;
  release_line: array [host_t] of line_t;
  budget: 0..OPERATION_LIMIT;
  draining: boolean;
  drained: boolean;

-- helpers

procedure clear_operation(var operation: operation_t);
begin
  operation.valid := false;
  undefine operation.kind;
  undefine operation.host;
  undefine operation.line;
  undefine operation.entry;
  operation.reserve := false;
end;

procedure clear_row(var row: row_t);
begin
  for w: way_t do
    row[w].valid := false;
    undefine row[w].line;
    row[w].exclusive := false;
    for h: host_t do row[w].presence[h] := false; end;
  end;
end;

procedure clear_stage(var stage: stage_t);
begin
  clear_operation(stage.operation);
  undefine stage.row;
end;

procedure free_entry(e: entry_t);
begin
  entries[e].state := Free;
  undefine entries[e].owner;
  undefine entries[e].kind;
  undefine entries[e].host;
  undefine entries[e].line;
  for h: host_t do entries[e].outstanding[h] := false; end;
end;

function any_host(mask: mask_t): boolean;
begin
  return exists h: host_t do mask[h] end;
end;

function installs(kind: kind_t): boolean;
begin
  return kind = MemRdShared | kind = MemRdOwn;
end;

-- a shared or ownership read holds back the host's releases of its line until the host holds it, an
-- uncached read none
function release_held(h: host_t; l: line_t): boolean;
begin
  return (request_buffer.valid & request_buffer.host = h & request_buffer.line = l
          & installs(request_buffer.kind))
       | (retry.valid & retry.host = h & retry.line = l & installs(retry.kind))
       | (exists e: entry_t do
            (entries[e].state = Looking | entries[e].state = Snooping | entries[e].state = Ready)
            & entries[e].owner = ForRead & entries[e].host = h & entries[e].line = l
            & installs(entries[e].kind)
          end);
end;

function entry_pending(line: line_t): boolean;
begin
  return exists e: entry_t do entries[e].state != Free & entries[e].line = line end;
end;

function way_of(row: row_t; line: line_t): pick_t;
begin
  for w: way_t do
    if row[w].valid & row[w].line = line then
      return w;
    end;
  end;
  return WAY_COUNT;
end;

function free_way(row: row_t): pick_t;
begin
  for w: way_t do
    if !row[w].valid then
      return w;
    end;
  end;
  return WAY_COUNT;
end;

function victim_allowed(row: row_t; w: way_t): boolean;
begin
  return row[w].valid & !(VICTIM_NOT_PENDING & entry_pending(row[w].line));
end;

-- stage D outcome for the operation now in D

function decide_needs_victim_choice(): boolean;
begin
  return decide.operation.valid & installs(decide.operation.kind)
       & way_of(decide.row, decide.operation.line) = WAY_COUNT
       & free_way(decide.row) = WAY_COUNT
       & (exists w: way_t do victim_allowed(decide.row, w) end);
end;

function decide_victim_line_valid(w: way_t): boolean;
begin
  return decide_needs_victim_choice() & any_host(decide.row[w].presence);
end;

function first_free(skip: pick_t): pick_t;
begin
  for e: entry_t do
    if entries[e].state = Free & e != skip then
      return e;
    end;
  end;
  return ENTRY_COUNT;
end;

function free_entries(): free_count_t;
var count: free_count_t;
begin
  count := 0;
  for e: entry_t do
    if entries[e].state = Free then
      count := count + 1;
    end;
  end;
  return count;
end;

-- stage C

function retiring(e: entry_t): boolean;
begin
  return entries[e].state = East
       | (response.valid & response.entry = e & entries[e].owner = ForVictim
          & forall h: host_t do entries[e].outstanding[h] = (h = response.host) end);
end;

function conflict(line: line_t; victim_way: way_t): boolean;
begin
  return (exists e: entry_t do entries[e].state != Free & entries[e].line = line
            & !(RETIRE_MASK & retiring(e)) end)
       | (decide_victim_line_valid(victim_way) & decide.row[victim_way].line = line);
end;

function interlocked(): boolean;
begin
  return SAME_SET_INTERLOCK & (lookup.operation.valid | decide.operation.valid);
end;

function reserved(): free_count_t;
var count: free_count_t;
begin
  count := 0;
  if lookup.operation.valid & lookup.operation.reserve then count := count + 1; end;
  if decide.operation.valid & decide.operation.reserve then count := count + 1; end;
  return count;
end;

function may_enter(operation: operation_t; victim_way: way_t): boolean;
var need: free_count_t;
begin
  if !operation.valid | interlocked() then
    return false;
  end;
  if operation.kind = Release then
    return true;
  end;
  if conflict(operation.line, victim_way) then
    return false;
  end;
  need := 1;
  if VICTIM_RESERVE & installs(operation.kind) then
    need := 2;
  end;
  return free_entries() >= reserved() + need;
end;

function request_side(): operation_t;
begin
  if retry.valid then
    return retry;
  else
    return request_buffer;
  end;
end;

function choice_valid(take_atomic: boolean; victim_way: way_t): boolean;
var request_ready: boolean;
var atomic_ready: boolean;
begin
  if decide_needs_victim_choice() then
    if !victim_allowed(decide.row, victim_way) then return false; end;
  elsif victim_way != 0 then
    return false;
  end;
  if may_enter(release_buffer, victim_way) then
    return !take_atomic;
  end;
  request_ready := may_enter(request_side(), victim_way);
  atomic_ready := may_enter(atomic_buffer, victim_way);
  if take_atomic then
    return atomic_ready;
  else
    return !atomic_ready | request_ready;
  end;
end;

function quiet(): boolean;
begin
  return !request_buffer.valid & !release_buffer.valid & !atomic_buffer.valid & !retry.valid
       & !lookup.operation.valid & !decide.operation.valid
       & (forall e: entry_t do entries[e].state = Free end)
       & !response.valid;
end;

startstate
begin
  clear_operation(request_buffer);
  clear_operation(release_buffer);
  clear_operation(atomic_buffer);
  clear_operation(retry);
  clear_stage(lookup);
  clear_stage(decide);
  clear_stage(update);
  clear_stage(write_buffer);
  clear_row(bank);
  clear_row(filter);
  for e: entry_t do free_entry(e); end;
  response.valid := false;
  undefine response.entry;
  undefine response.host;
  for l: line_t do
    for h: host_t do holders[l][h] := false; end;
    exclusive[l] := false;
  end;
  for h: host_t do
    reading[h] := false;
    releasing[h] := false;
    undefine release_line[h];
  end;
  budget := OPERATION_LIMIT;
  draining := false;
  drained := false;
end;

-- hosts and the atomic requester

ruleset h: host_t; l: line_t; kind: kind_t do
  rule "host sends request"
    !draining & budget > 0 & !request_buffer.valid & !reading[h]
    & (kind = MemRd | kind = MemRdOwn | (kind = MemRdShared & !holders[l][h]))
  ==>
  begin
    request_buffer.valid := true;
    request_buffer.kind := kind;
    request_buffer.host := h;
    request_buffer.line := l;
    reading[h] := true;
    budget := budget - 1;
  end;
end;

ruleset h: host_t; l: line_t do
  rule "host sends release"
    !draining & holders[l][h] & !releasing[h] & !release_held(h, l) & !release_buffer.valid
  ==>
  begin
    release_buffer.valid := true;
    release_buffer.kind := Release;
    release_buffer.host := h;
    release_buffer.line := l;
    holders[l][h] := false;
    releasing[h] := true;
    release_line[h] := l;
  end;
end;

ruleset l: line_t do
  rule "atomic arrives"
    !draining & budget > 0 & !atomic_buffer.valid
  ==>
  begin
    atomic_buffer.valid := true;
    atomic_buffer.kind := Atomic;
    atomic_buffer.line := l;
    budget := budget - 1;
  end;
end;

-- a host answers only after its own release of the line has been decided
ruleset h: host_t; e: entry_t do
  rule "host answers BISnpInv"
    !response.valid & entries[e].state = Snooping & entries[e].outstanding[h]
    & !(releasing[h] & release_line[h] = entries[e].line)
  ==>
  begin
    holders[entries[e].line][h] := false;
    response.valid := true;
    response.entry := e;
    response.host := h;
  end;
end;

-- one clock edge

ruleset take_atomic: boolean; victim_way: way_t do
  rule "clock"
    choice_valid(take_atomic, victim_way)
  ==>
  var operation: operation_t;
  var row: row_t;
  var changed: boolean;
  var hit: pick_t;
  var targets: mask_t;
  var victim: pick_t;
  var taken: pick_t;
  var next_lookup: stage_t;
  var next_decide: stage_t;
  var next_update: stage_t;
  var chosen: operation_t;
  var from_release: boolean;
  var from_retry: boolean;
  var port_busy: boolean;
  var retried: boolean;
  begin
    clear_stage(next_lookup);
    clear_stage(next_decide);
    clear_stage(next_update);
    clear_operation(chosen);
    victim := ENTRY_COUNT;

    -- stage C choice, made before any state changes
    from_release := false;
    from_retry := false;
    if may_enter(release_buffer, victim_way) then
      chosen := release_buffer;
      from_release := true;
    elsif take_atomic then
      chosen := atomic_buffer;
    elsif may_enter(request_side(), victim_way) then
      chosen := request_side();
      from_retry := retry.valid;
    end;
    -- the speculative read takes the bank whenever C holds a head
    port_busy := release_buffer.valid | retry.valid | request_buffer.valid | atomic_buffer.valid;

    -- east departures and DDR read data, one cycle each
    for e: entry_t do
      if entries[e].state = East then
        free_entry(e);
      elsif entries[e].state = Reading then
        entries[e].state := East;
      end;
    end;

    -- entries that had their last BIRsp in the previous cycle
    for e: entry_t do
      if entries[e].state = Ready then
        if entries[e].owner = ForRead then
          assert !(entries[e].kind = MemRdOwn
                   & exists g: host_t do holders[entries[e].line][g] & g != entries[e].host end)
            "ownership read completes while another host holds the line";
          if entries[e].kind = MemRdOwn then
            exclusive[entries[e].line] := true;
          else
            exclusive[entries[e].line] := false;
          end;
          holders[entries[e].line][entries[e].host] := true;
          reading[entries[e].host] := false;
          entries[e].state := East;
        else
          assert !any_host(holders[entries[e].line]) "atomic reads memory while a host holds the line";
          entries[e].state := Reading;
        end;
      end;
    end;

    -- BIRsp
    if response.valid then
      assert entries[response.entry].state = Snooping & entries[response.entry].outstanding[response.host]
        "BIRsp matches no outstanding snoop";
      entries[response.entry].outstanding[response.host] := false;
      if !any_host(entries[response.entry].outstanding) then
        if entries[response.entry].owner = ForVictim then
          free_entry(response.entry);
        else
          entries[response.entry].state := Ready;
        end;
      end;
      response.valid := false;
      undefine response.entry;
      undefine response.host;
    end;

    -- stage D
    if decide.operation.valid then
      operation := decide.operation;
      row := decide.row;
      assert row = filter "lookup uses a stale row";
      changed := false;
      for h: host_t do targets[h] := false; end;
      hit := way_of(row, operation.line);

      switch operation.kind
      case Release:
        if hit != WAY_COUNT & row[hit].presence[operation.host] then
          row[hit].presence[operation.host] := false;
          if !any_host(row[hit].presence) then
            row[hit].valid := false;
            undefine row[hit].line;
            row[hit].exclusive := false;
          end;
          changed := true;
        end;
        releasing[operation.host] := false;
        undefine release_line[operation.host];

      case Atomic:
        if hit != WAY_COUNT then
          targets := row[hit].presence;
          row[hit].valid := false;
          undefine row[hit].line;
          row[hit].exclusive := false;
          for h: host_t do row[hit].presence[h] := false; end;
          changed := true;
        end;
        if any_host(targets) then
          entries[operation.entry].state := Snooping;
          entries[operation.entry].outstanding := targets;
        else
          assert !any_host(holders[operation.line]) "atomic reads memory while a host holds the line";
          entries[operation.entry].state := Reading;
        end;

      case MemRd:
        entries[operation.entry].state := East;
        reading[operation.host] := false;

      case MemRdShared, MemRdOwn:
        retried := false;
        if hit != WAY_COUNT then
          for h: host_t do
            targets[h] := row[hit].presence[h] & h != operation.host
              & (operation.kind = MemRdOwn | row[hit].exclusive);
          end;
          if operation.kind = MemRdOwn | row[hit].exclusive then
            for h: host_t do row[hit].presence[h] := false; end;
          end;
        elsif free_way(row) != WAY_COUNT then
          hit := free_way(row);
          row[hit].valid := true;
          row[hit].line := operation.line;
        elsif decide_needs_victim_choice() then
          hit := victim_way;
          if any_host(row[hit].presence) then
            victim := first_free(operation.entry);
            if victim = ENTRY_COUNT then
              error "no entry for the victim";
            end;
            entries[victim].state := Snooping;
            entries[victim].owner := ForVictim;
            entries[victim].line := row[hit].line;
            entries[victim].outstanding := row[hit].presence;
          end;
          row[hit].line := operation.line;
          for h: host_t do row[hit].presence[h] := false; end;
        else
          retried := true;
        end;

        if retried then
          -- every way pending: back to C without an entry
          free_entry(operation.entry);
          retry := operation;
          undefine retry.entry;
          retry.reserve := false;
        else
          row[hit].presence[operation.host] := true;
          row[hit].exclusive := operation.kind = MemRdOwn;
          changed := true;
          if any_host(targets) then
            entries[operation.entry].state := Snooping;
            entries[operation.entry].outstanding := targets;
          else
            assert !(operation.kind = MemRdOwn
                     & exists g: host_t do holders[operation.line][g] & g != operation.host end)
              "ownership read completes while another host holds the line";
            exclusive[operation.line] := operation.kind = MemRdOwn;
            holders[operation.line][operation.host] := true;
            reading[operation.host] := false;
            entries[operation.entry].state := East;
          end;
        end;
      end;

      if changed then
        filter := row;
        next_update.operation := operation;
        next_update.row := row;
      end;
    end;

    -- stage L: merge rows from updates in flight
    if lookup.operation.valid then
      next_decide.operation := lookup.operation;
      if update.operation.valid then
        next_decide.row := update.row;
      elsif WRITE_BUFFER_FORWARD & write_buffer.operation.valid then
        next_decide.row := write_buffer.row;
      else
        next_decide.row := lookup.row;
      end;
    end;

    -- stage U and the write buffer
    if update.operation.valid then
      if port_busy then
        write_buffer := update;
      else
        bank := update.row;
        clear_stage(write_buffer);
      end;
    elsif write_buffer.operation.valid & !port_busy then
      bank := write_buffer.row;
      clear_stage(write_buffer);
    end;

    -- stage C: allocate and read the bank
    if chosen.valid then
      next_lookup.operation := chosen;
      next_lookup.row := bank;
      if chosen.kind != Release then
        taken := first_free(victim);
        assert taken != ENTRY_COUNT "no entry to allocate";
        next_lookup.operation.entry := taken;
        next_lookup.operation.reserve := VICTIM_RESERVE & installs(chosen.kind);
        entries[taken].state := Looking;
        entries[taken].kind := chosen.kind;
        entries[taken].line := chosen.line;
        if chosen.kind = Atomic then
          entries[taken].owner := ForAtomic;
        else
          entries[taken].owner := ForRead;
          entries[taken].host := chosen.host;
        end;
      end;
      if from_release then
        clear_operation(release_buffer);
      elsif chosen.kind = Atomic then
        clear_operation(atomic_buffer);
      elsif from_retry then
        clear_operation(retry);
      else
        clear_operation(request_buffer);
      end;
    end;

      lookup := next_lookup;
    decide := next_decide;
    update := next_update;
  end;
end;

-- properties

invariant "a line held exclusively has no other holder"
  forall l: line_t do forall h: host_t do forall g: host_t do
    (exclusive[l] & h != g & holders[l][h]) -> !holders[l][g]
  end end end;

invariant "every holder is tracked or being snooped"
  forall l: line_t do forall h: host_t do
    holders[l][h]
      -> ((exists w: way_t do filter[w].valid & filter[w].line = l & filter[w].presence[h] end)
          | (exists e: entry_t do entries[e].state = Snooping & entries[e].line = l
               & entries[e].outstanding[h] end))
  end end;

-- a request or atomic holds its entry from C until it retires, so this gives the order
invariant "one request or atomic per line is in flight"
  forall e: entry_t do forall f: entry_t do
    (e != f & entries[e].state != Free & entries[f].state != Free
       & entries[e].owner != ForVictim & entries[f].owner != ForVictim)
      -> entries[e].line != entries[f].line
  end end;

invariant "the bank and its write buffer hold the filter once updates drain"
  (!decide.operation.valid & !update.operation.valid)
    -> ((write_buffer.operation.valid & write_buffer.row = filter)
        | (!write_buffer.operation.valid & bank = filter));

-- progress: once nothing new arrives, a state in which no rule changes anything is
-- reported as a deadlock unless everything has completed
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
  drained := !drained;
end;
