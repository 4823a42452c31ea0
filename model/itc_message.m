-- Translation cache message model

const
  KEYS: 3;
  WAYS: 2;
  ENTRIES: 2;
  SLOTS: 2;
  LOOKUPS: 2;

type
  Key: scalarset(KEYS);
  Way: 0..WAYS-1;
  Entry: 0..ENTRIES-1;
  Slot: 0..SLOTS-1;
  Lookup: scalarset(LOOKUPS);

  -- A mapping is fresh when it equals the newest one of its key
  Mapping: record
    fresh: boolean;
    mapped: boolean;
  end;

  Line: record
    valid: boolean;
    key: Key;
    data: Mapping;
    dirty: boolean;
  end;

  EntryState: enum { EFREE, EWAITWRITE, EREAD, EDATA, EKEPT };
  MissEntry: record
    state: EntryState;
    key: Key;
    data: Mapping;
    command: boolean;
  end;

  SlotState: enum { SFREE, SQUEUED, SISSUED };
  WriteSlot: record
    state: SlotState;
    key: Key;
    data: Mapping;
    command: boolean;
    after: Slot;
  end;

  LookupState: enum { LFREE, LPENDING, LWAITING, LOUT };
  Interrupt: record
    state: LookupState;
    key: Key;
    epoch: boolean;
    entry: Entry;
    data: Mapping;
  end;

  Opcode: enum { MAPTI, DISCARD, MOVI, INV, SYNC };
  CommandState: enum { CIDLE, CDRAIN, CFILL, CWRITE, CSYNC };
  Command: record
    state: CommandState;
    op: Opcode;
    key: Key;
    filled: boolean;
  end;

  ReadResponse: record
    valid: boolean;
    data: Mapping;
  end;

  FillReport: record
    valid: boolean;
    installed: boolean;
  end;

var
  line: array [Way] of Line;
  victim: Way;
  memory: array [Key] of Mapping;
  entry: array [Entry] of MissEntry;
  slot: array [Slot] of WriteSlot;
  lookup: array [Lookup] of Interrupt;
  command: Command;
  locked: boolean;
  epoch: boolean;
  draining: boolean;
  synced: array [Key] of boolean;

  -- AXI channels, one message per ID
  ar: array [Entry] of boolean;
  r: array [Entry] of ReadResponse;
  aw: array [Slot] of boolean;
  b: array [Slot] of boolean;

  -- command and miss engine messages
  fill_request: boolean;
  fill_report: FillReport;

-- Helpers

function cached(k: Key): boolean;
begin
  return exists w: Way do line[w].valid & line[w].key = k end;
end;

function write_pending(k: Key): boolean;
begin
  return exists s: Slot do slot[s].state != SFREE & slot[s].key = k end;
end;

-- Lookups here read the set and search the miss buffer in one step, so no
-- lookup can have read the set before a fill's write and none merges into a
-- kept entry. The pipeline model covers the keep phase.
function merge_entry(k: Key): boolean;
begin
  return exists e: Entry do
    entry[e].state != EFREE & entry[e].state != EKEPT & entry[e].key = k
  end;
end;

function free_entry_exists(): boolean;
begin
  return exists e: Entry do entry[e].state = EFREE end;
end;

function free_slot_exists(): boolean;
begin
  return exists s: Slot do slot[s].state = SFREE end;
end;

function has_waiters(e: Entry): boolean;
begin
  return exists l: Lookup do lookup[l].state = LWAITING & lookup[l].entry = e end;
end;

procedure touch(w: Way);
begin
  victim := (w + 1) % WAYS;
end;

procedure clear_line(w: Way);
begin
  line[w].valid := false;
  undefine line[w].key;
  undefine line[w].data;
  undefine line[w].dirty;
end;

procedure allocate(e: Entry; k: Key; by_command: boolean);
begin
  entry[e].key := k;
  entry[e].command := by_command;
  if write_pending(k) then
    entry[e].state := EWAITWRITE;
  else
    entry[e].state := EREAD;
    ar[e] := true;
  endif;
end;

-- Queue a write behind any earlier write of the same key
procedure queue_write(k: Key; d: Mapping; by_command: boolean);
var
  done: boolean;
begin
  done := false;
  for s: Slot do
    if !done & slot[s].state = SFREE then
      slot[s].state := SQUEUED;
      slot[s].key := k;
      slot[s].data := d;
      slot[s].command := by_command;
      for t: Slot do
        if t != s & slot[t].state != SFREE & slot[t].key = k then
          slot[s].after := t;
        endif;
      endfor;
      done := true;
    endif;
  endfor;
  assert done "write with no free slot";
end;

-- Make every copy of a key stale, then return the new mapping
procedure remap(k: Key; mapped: boolean; var d: Mapping);
begin
  memory[k].fresh := false;
  for w: Way do
    if line[w].valid & line[w].key = k then
      line[w].data.fresh := false;
    endif;
  endfor;
  for e: Entry do
    if entry[e].state != EFREE & entry[e].key = k then
      if !isundefined(entry[e].data.fresh) then
        entry[e].data.fresh := false;
      endif;
      if r[e].valid then
        r[e].data.fresh := false;
      endif;
    endif;
  endfor;
  for s: Slot do
    if slot[s].state != SFREE & slot[s].key = k then
      slot[s].data.fresh := false;
    endif;
  endfor;
  for l: Lookup do
    if lookup[l].state = LOUT & lookup[l].key = k then
      lookup[l].data.fresh := false;
    endif;
  endfor;
  synced[k] := false;
  d.fresh := true;
  d.mapped := mapped;
end;

function way_of(k: Key): Way;
begin
  for w: Way do
    if line[w].valid & line[w].key = k then
      return w;
    endif;
  endfor;
  error "key not cached";
end;

-- First invalid way, else the PLRU victim
function fill_way(): Way;
begin
  for w: Way do
    if !line[w].valid then
      return w;
    endif;
  endfor;
  return victim;
end;

function fill_can_go(e: Entry): boolean;
var
  w: Way;
begin
  if !entry[e].data.mapped | cached(entry[e].key) then
    return true;
  endif;
  w := fill_way();
  return !(line[w].valid & line[w].dirty) | free_slot_exists();
end;

-- Ingress

ruleset l: Lookup; k: Key do
  rule "accept lookup"
    lookup[l].state = LFREE & !draining
  ==>
  begin
    lookup[l].state := LPENDING;
    lookup[l].key := k;
    lookup[l].epoch := epoch;
  end;
end;

-- Bank lookup, held while the set is locked

ruleset l: Lookup do
  rule "lookup at stage C"
    lookup[l].state = LPENDING & !locked &
    (cached(lookup[l].key) | merge_entry(lookup[l].key) | free_entry_exists())
  ==>
  var
    k: Key;
    done: boolean;
  begin
    k := lookup[l].key;
    done := false;
    for w: Way do
      if line[w].valid & line[w].key = k then
        lookup[l].state := LOUT;
        lookup[l].data := line[w].data;
        touch(w);
        done := true;
      endif;
    endfor;
    for e: Entry do
      if !done & entry[e].state != EFREE & entry[e].state != EKEPT & entry[e].key = k then
        lookup[l].state := LWAITING;
        lookup[l].entry := e;
        done := true;
      endif;
    endfor;
    for e: Entry do
      if !done & entry[e].state = EFREE then
        allocate(e, k, false);
        lookup[l].state := LWAITING;
        lookup[l].entry := e;
        done := true;
      endif;
    endfor;
  end;
end;

-- Miss engine

ruleset e: Entry do
  rule "read waits for write"
    entry[e].state = EWAITWRITE & !write_pending(entry[e].key)
  ==>
  begin
    entry[e].state := EREAD;
    ar[e] := true;
  end;

  rule "receive R"
    r[e].valid
  ==>
  begin
    switch entry[e].state
    case EREAD:
      entry[e].data := r[e].data;
      entry[e].state := EDATA;
    else
      error "R response in unexpected entry state";
    endswitch;
    r[e].valid := false;
    undefine r[e].data;
  end;

  rule "deliver waiter"
    (entry[e].state = EDATA | entry[e].state = EKEPT) & has_waiters(e)
  ==>
  var
    done: boolean;
  begin
    done := false;
    for l: Lookup do
      if !done & lookup[l].state = LWAITING & lookup[l].entry = e then
        lookup[l].state := LOUT;
        undefine lookup[l].entry;
        lookup[l].data := entry[e].data;
        done := true;
      endif;
    endfor;
  end;

  rule "fill"
    entry[e].state = EDATA & fill_can_go(e)
  ==>
  var
    k: Key;
    w: Way;
    installed: boolean;
  begin
    k := entry[e].key;
    installed := false;
    if entry[e].data.mapped then
      installed := true;
      if !cached(k) then
        w := fill_way();
        if line[w].valid & line[w].dirty then
          queue_write(line[w].key, line[w].data, false);
        endif;
        line[w].valid := true;
        line[w].key := k;
        line[w].data := entry[e].data;
        line[w].dirty := false;
        touch(w);
      endif;
    endif;
    entry[e].state := EKEPT;
    if entry[e].command then
      assert !fill_report.valid "second fill report";
      fill_report.valid := true;
      fill_report.installed := installed;
    endif;
  end;

  rule "free entry"
    entry[e].state = EKEPT & !has_waiters(e)
  ==>
  begin
    entry[e].state := EFREE;
    undefine entry[e].key;
    undefine entry[e].data;
    undefine entry[e].command;
  end;
end;

rule "command fill request"
  fill_request & free_entry_exists()
==>
var
  done: boolean;
begin
  done := false;
  for e: Entry do
    if !done & entry[e].state = EFREE then
      allocate(e, command.key, true);
      done := true;
    endif;
  endfor;
  fill_request := false;
end;

ruleset s: Slot do
  rule "issue write"
    slot[s].state = SQUEUED & isundefined(slot[s].after)
  ==>
  begin
    slot[s].state := SISSUED;
    aw[s] := true;
  end;

  rule "receive B"
    b[s]
  ==>
  begin
    switch slot[s].state
    case SISSUED:
      slot[s].state := SFREE;
      undefine slot[s].key;
      undefine slot[s].data;
      undefine slot[s].command;
      for t: Slot do
        if !isundefined(slot[t].after) then
          if slot[t].after = s then
            undefine slot[t].after;
          endif;
        endif;
      endfor;
    else
      error "B response in unexpected slot state";
    endswitch;
    b[s] := false;
  end;
end;

-- Memory and interconnect, any order across IDs

ruleset e: Entry do
  rule "memory serves read"
    ar[e]
  ==>
  begin
    ar[e] := false;
    r[e].valid := true;
    r[e].data := memory[entry[e].key];
  end;
end;

ruleset s: Slot do
  rule "memory serves write"
    aw[s]
  ==>
  begin
    aw[s] := false;
    memory[slot[s].key] := slot[s].data;
    b[s] := true;
  end;
end;

-- Egress

ruleset l: Lookup do
  rule "output"
    lookup[l].state = LOUT
  ==>
  begin
    if !lookup[l].data.fresh & synced[lookup[l].key] then
      error "stale mapping delivered after SYNC";
    endif;
    lookup[l].state := LFREE;
    undefine lookup[l].key;
    undefine lookup[l].epoch;
    undefine lookup[l].data;
  end;
end;

-- Command processor

rule "start SYNC"
  command.state = CIDLE & !draining
==>
begin
  command.op := SYNC;
  epoch := !epoch;
  command.state := CSYNC;
end;

ruleset op: Opcode; k: Key do
  rule "start command"
    command.state = CIDLE & op != SYNC & !draining
  ==>
  begin
    command.op := op;
    command.key := k;
    command.filled := false;
    locked := true;
    command.state := CDRAIN;
  end;
end;

rule "complete SYNC"
  command.state = CSYNC &
  !exists l: Lookup do lookup[l].state != LFREE & lookup[l].epoch != epoch end
==>
begin
  for k: Key do
    synced[k] := true;
  endfor;
  command.state := CIDLE;
  undefine command.op;
end;

-- The set is the only set, so every entry and write is of a key in it
rule "command reads set"
  command.state = CDRAIN &
  (forall e: Entry do entry[e].state = EFREE end) &
  (forall s: Slot do slot[s].state = SFREE end)
==>
var
  k: Key;
  d: Mapping;
  w: Way;
begin
  k := command.key;
  command.state := CWRITE;
  switch command.op
  case MAPTI:
    remap(k, true, d);
    if cached(k) then
      w := way_of(k);
      line[w].data := d;
      line[w].dirty := false;
    endif;
    queue_write(k, d, true);
  case DISCARD:
    remap(k, false, d);
    if cached(k) then
      clear_line(way_of(k));
    endif;
    queue_write(k, d, true);
  case MOVI:
    if cached(k) then
      remap(k, true, d);
      w := way_of(k);
      line[w].data := d;
      line[w].dirty := true;
    elsif !command.filled then
      fill_request := true;
      command.state := CFILL;
    else
      error "MOVI key lost after its fill";
    endif;
  case INV:
    if cached(k) then
      w := way_of(k);
      if line[w].dirty then
        queue_write(k, line[w].data, true);
      endif;
      clear_line(w);
    endif;
  else
    error "unexpected command";
  endswitch;
end;

rule "receive fill report"
  fill_report.valid
==>
var
  k: Key;
  d: Mapping;
  w: Way;
begin
  if command.state != CFILL then
    error "fill report with no command fill";
  endif;
  -- Drain and read the set again, so the fill's entry is freed before the
  -- mapping changes
  if fill_report.installed then
    command.filled := true;
    command.state := CDRAIN;
  else
    command.state := CWRITE;
  endif;
  fill_report.valid := false;
  undefine fill_report.installed;
end;

rule "complete command"
  command.state = CWRITE &
  !exists s: Slot do slot[s].state != SFREE & slot[s].command end
==>
begin
  locked := false;
  command.state := CIDLE;
  undefine command.op;
  undefine command.key;
  undefine command.filled;
end;

-- Deadlock check
-- Traffic may stop in any state. From then on only a drained state may have
-- no rule to fire, so a stuck state is a deadlock.

function drained(): boolean;
begin
  return command.state = CIDLE &
    (forall l: Lookup do lookup[l].state = LFREE end) &
    (forall e: Entry do entry[e].state = EFREE end) &
    (forall s: Slot do slot[s].state = SFREE end);
end;

rule "stop traffic"
  !draining
==>
begin
  draining := true;
end;

rule "drained"
  draining & drained()
==>
begin
end;

-- Reset

startstate
begin
  for w: Way do
    clear_line(w);
  endfor;
  victim := 0;
  for k: Key do
    memory[k].fresh := true;
    memory[k].mapped := true;
    synced[k] := true;
  endfor;
  for e: Entry do
    entry[e].state := EFREE;
    undefine entry[e].key;
    undefine entry[e].data;
    undefine entry[e].command;
    ar[e] := false;
    r[e].valid := false;
    undefine r[e].data;
  endfor;
  for s: Slot do
    slot[s].state := SFREE;
    undefine slot[s].key;
    undefine slot[s].data;
    undefine slot[s].command;
    undefine slot[s].after;
    aw[s] := false;
    b[s] := false;
  endfor;
  for l: Lookup do
    lookup[l].state := LFREE;
    undefine lookup[l].key;
    undefine lookup[l].epoch;
    undefine lookup[l].entry;
    undefine lookup[l].data;
  endfor;
  command.state := CIDLE;
  undefine command.op;
  undefine command.key;
  undefine command.filled;
  locked := false;
  epoch := false;
  draining := false;
  fill_request := false;
  fill_report.valid := false;
  undefine fill_report.installed;
end;

-- Properties

invariant "cached copies hold the newest mapping"
  forall w: Way do line[w].valid -> line[w].data.fresh end;

invariant "one cached copy per key"
  forall v: Way do forall w: Way do
    (v != w & line[v].valid & line[w].valid) -> line[v].key != line[w].key
  end end;

invariant "no writeback lost"
  forall k: Key do
    memory[k].fresh |
    (exists w: Way do line[w].valid & line[w].key = k & line[w].dirty end) |
    (exists s: Slot do slot[s].state != SFREE & slot[s].key = k & slot[s].data.fresh end)
  end;

invariant "one write of a key on AXI"
  forall s: Slot do forall t: Slot do
    (s != t & slot[s].state = SISSUED & slot[t].state = SISSUED) -> slot[s].key != slot[t].key
  end end;

invariant "no read of a key while it is written"
  forall e: Entry do forall s: Slot do
    (entry[e].state = EREAD & slot[s].state != SFREE) -> entry[e].key != slot[s].key
  end end;

