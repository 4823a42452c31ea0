-- Bank pipeline cycle model

-- Keys 0 and 1 share set 0 of bank 0, which has one way. Key 2 is in bank 1,
-- whose set always hits.
const
  KEYS: 3;
  QUEUE: 2;
  ENTRIES: 3;
  SLOTS: 2;
  HOLD: 2;
  EGRESS_SLOTS: 3;
  WAITER_LIMIT: 4;
  LOCK_WAIT: 3;
  KEEP_CYCLES: 3;
  COMMANDS: 5;
  EVENTS: 1 + ENTRIES + SLOTS + COMMANDS;
  MAX_OUTSTANDING: QUEUE + WAITER_LIMIT + EGRESS_SLOTS;

type
  Key: 0..KEYS-1;
  BankKey: 0..1;
  Entry: 0..ENTRIES-1;
  Slot: 0..SLOTS-1;
  Bank: 0..1;
  HoldIndex: 0..HOLD-1;
  HoldCount: 0..HOLD;
  Input: 0..KEYS;
  QueueIndex: 0..QUEUE-1;
  QueueCount: 0..QUEUE;
  Event: 0..EVENTS-1;

  Line: record
    valid: boolean;
    key: BankKey;
    fresh: boolean;
    dirty: boolean;
  end;

  AccessKind: enum { TNONE, TLOOKUP, TFILLREAD, TFILLWRITE, TCMDREAD, TCMDWRITE };
  Access: record
    kind: AccessKind;
    key: BankKey;
    hit: boolean;
    entry: Entry;
  end;

  EntryState: enum { EFREE, EWAITWRITE, EREAD, EDATA, EFILLREAD, EFILLSLOT,
                     EFILLREQUEST, EFILLWRITE, EKEPT };
  MissEntry: record
    state: EntryState;
    key: BankKey;
    fresh: boolean;
    waiters: 0..WAITER_LIMIT;
    keep: 0..KEEP_CYCLES;
    command: boolean;
  end;

  SlotState: enum { SFREE, SQUEUED, SISSUED };
  WriteSlot: record
    state: SlotState;
    key: BankKey;
    fresh: boolean;
    command: boolean;
    after: Slot;
  end;

  Opcode: enum { MAPTI, MOVI, INVALL };
  CommandState: enum { CIDLE, CWAIT, CDRAIN, CREADREQUEST, CREAD, CFILLREQUEST,
                       CFILL, CWRITEREQUEST, CWRITE, CRESPONSE };
  Command: record
    state: CommandState;
    op: Opcode;
    key: BankKey;
    wait: 0..LOCK_WAIT;
    filled: boolean;
  end;

  GrantKind: enum { GNONE, GDELIVER, GRESUME, GFILL, GISSUE };

var
  -- ingress queue, oldest first
  queue: array [QueueIndex] of Key;
  queue_count: QueueCount;

  -- bank 0 stages A, R, C and hold queue
  stage_a: Access;
  stage_r: Access;
  stage_c: Access;
  hold: array [HoldIndex] of BankKey;
  hold_count: HoldCount;

  -- bank 1 stages and hold queue
  other_a: boolean;
  other_r: boolean;
  other_c: boolean;
  other_hold: HoldCount;

  lock_valid: array [Bank] of boolean;
  lock_copy: array [Bank] of boolean;

  -- registered hold requests and reports, and loads that may be held
  hold_request: array [Bank] of boolean;
  hold_entered: boolean;
  loaded_held: array [Bank] of boolean;

  line: Line;
  memory: array [BankKey] of boolean;
  entry: array [Entry] of MissEntry;
  slot: array [Slot] of WriteSlot;
  command: Command;

  -- deliveries on their way to stage E
  deliver_a: boolean;
  deliver_r: boolean;
  deliver_c: boolean;

  -- egress and steering credits
  egress_count: 0..EGRESS_SLOTS;
  egress_free: 0..EGRESS_SLOTS;
  miss_credits: 0..ENTRIES;
  waiters_used: 0..WAITER_LIMIT;
  outstanding: 0..MAX_OUTSTANDING;

-- Helpers

function bank_of(k: Key): Bank;
begin
  if k = 2 then
    return 1;
  endif;
  return 0;
end;

function cached(k: BankKey): boolean;
begin
  return line.valid & line.key = k;
end;

function has_data(e: Entry): boolean;
begin
  return entry[e].state = EDATA | entry[e].state = EFILLREAD |
         entry[e].state = EFILLSLOT | entry[e].state = EFILLREQUEST |
         entry[e].state = EFILLWRITE | entry[e].state = EKEPT;
end;

-- An entry takes merges until its keep phase ends
function takes_merge(e: Entry; k: BankKey): boolean;
begin
  if entry[e].state = EFREE then
    return false;
  endif;
  if entry[e].key != k then
    return false;
  endif;
  return entry[e].state != EKEPT | entry[e].keep > 0;
end;

function fill_busy(): boolean;
begin
  return exists e: Entry do
    entry[e].state = EFILLREAD | entry[e].state = EFILLSLOT |
    entry[e].state = EFILLREQUEST | entry[e].state = EFILLWRITE
  end;
end;

function write_pending(k: BankKey): boolean;
begin
  return exists s: Slot do slot[s].state != SFREE & slot[s].key = k end;
end;

function free_slot_exists(): boolean;
begin
  return exists s: Slot do slot[s].state = SFREE end;
end;

function lookups_in_bank0(): 0..HOLD+3;
var
  n: 0..HOLD+3;
begin
  n := hold_count;
  if stage_a.kind = TLOOKUP then n := n + 1; endif;
  if stage_r.kind = TLOOKUP then n := n + 1; endif;
  if stage_c.kind = TLOOKUP then n := n + 1; endif;
  return n;
end;

function lookups_in_bank1(): 0..HOLD+3;
var
  n: 0..HOLD+3;
begin
  n := other_hold;
  if other_a then n := n + 1; endif;
  if other_r then n := n + 1; endif;
  if other_c then n := n + 1; endif;
  return n;
end;

function staged_lookups(): 0..6;
var
  n: 0..6;
begin
  n := 0;
  if stage_a.kind = TLOOKUP then n := n + 1; endif;
  if stage_r.kind = TLOOKUP then n := n + 1; endif;
  if stage_c.kind = TLOOKUP then n := n + 1; endif;
  if other_a then n := n + 1; endif;
  if other_r then n := n + 1; endif;
  if other_c then n := n + 1; endif;
  return n;
end;

function waiting(): 0..ENTRIES*WAITER_LIMIT;
var
  n: 0..ENTRIES*WAITER_LIMIT;
begin
  n := 0;
  for e: Entry do
    if entry[e].state != EFREE then
      n := n + entry[e].waiters;
    endif;
  endfor;
  return n;
end;

function delivering(): 0..3;
var
  n: 0..3;
begin
  n := 0;
  if deliver_a then n := n + 1; endif;
  if deliver_r then n := n + 1; endif;
  if deliver_c then n := n + 1; endif;
  return n;
end;

function entries_used(): 0..ENTRIES;
var
  n: 0..ENTRIES;
begin
  n := 0;
  for e: Entry do
    if entry[e].state != EFREE then n := n + 1; endif;
  endfor;
  return n;
end;

procedure clear_access(var a: Access);
begin
  a.kind := TNONE;
  undefine a.key;
  undefine a.hit;
  undefine a.entry;
end;

procedure free_entry(e: Entry);
begin
  entry[e].state := EFREE;
  undefine entry[e].key;
  undefine entry[e].fresh;
  undefine entry[e].waiters;
  undefine entry[e].keep;
  undefine entry[e].command;
end;

procedure allocate(e: Entry; k: BankKey; waiters: 0..1; by_command: boolean);
begin
  entry[e].key := k;
  entry[e].waiters := waiters;
  entry[e].keep := 0;
  entry[e].command := by_command;
  if write_pending(k) then
    entry[e].state := EWAITWRITE;
  else
    entry[e].state := EREAD;
  endif;
end;

procedure queue_write(k: BankKey; fresh: boolean; by_command: boolean);
var
  done: boolean;
begin
  done := false;
  for s: Slot do
    if !done & slot[s].state = SFREE then
      slot[s].state := SQUEUED;
      slot[s].key := k;
      slot[s].fresh := fresh;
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

-- Make every copy of a key stale before the command writes the new mapping
procedure remap(k: BankKey);
begin
  memory[k] := false;
  if line.valid & line.key = k then
    line.fresh := false;
  endif;
  for e: Entry do
    if entry[e].state != EFREE & entry[e].key = k & !isundefined(entry[e].fresh) then
      entry[e].fresh := false;
    endif;
  endfor;
  for s: Slot do
    if slot[s].state != SFREE & slot[s].key = k then
      slot[s].fresh := false;
    endif;
  endfor;
end;

-- A lookup of a locked set needs a hold entry, and a second one when the last
-- edge loaded its bank with a lookup that may also be held
function hold_room(b: Bank): boolean;
var
  room: 0..HOLD;
begin
  if b = 0 then
    room := HOLD - hold_count;
  else
    room := HOLD - other_hold;
  endif;
  if loaded_held[b] then
    return room >= 2;
  endif;
  return room >= 1;
end;

-- A lookup of a set that is not locked now passes stage A, since the bank
-- checks it against the lock copy of this cycle
function can_issue(k: Key; op: AccessKind): boolean;
var
  b: Bank;
begin
  b := bank_of(k);
  if b = 0 & op != TNONE then
    return false;
  endif;
  return !lock_valid[b] | hold_room(b);
end;

function command_needs_slot(): boolean;
begin
  switch command.op
  case MAPTI:
    return true;
  case INVALL:
    return line.valid & line.dirty;
  else
    return false;
  endswitch;
end;

-- Events of one cycle: none, a read response per entry, a write response per
-- slot, or the start of a command

function event_ok(ev: Event): boolean;
begin
  if ev = 0 then
    return true;
  elsif ev <= ENTRIES then
    return entry[ev - 1].state = EREAD;
  elsif ev <= ENTRIES + SLOTS then
    return slot[ev - 1 - ENTRIES].state = SISSUED;
  else
    return command.state = CIDLE;
  endif;
end;

-- Clock

ruleset input: Input; ev: Event; out_ready: boolean do
  rule "cycle"
    event_ok(ev)
  ==>
  var
    op: AccessKind;
    op_entry: Entry;
    grant: GrantKind;
    grant_bank: Bank;
    deliver_entry: Entry;
    fill_entry: Entry;
    issue_index: QueueIndex;
    issue_key: Key;
    resume_key: BankKey;
    arrivals: 0..3;
    found: boolean;
    entered: boolean;
    lock_before: array [Bank] of boolean;
    request_next: array [Bank] of boolean;
    command_before: CommandState;
    k: BankKey;
    e0: Entry;
  begin
    lock_before := lock_valid;
    command_before := command.state;
    request_next[0] := hold_count > 0 & !lock_copy[0];
    request_next[1] := other_hold > 0 & !lock_copy[1];

    -- Pick the bank 0 operation
    op := TNONE;
    found := false;
    for e: Entry do
      if !found & entry[e].state = EFILLREQUEST then
        op := TFILLWRITE;
        op_entry := e;
        found := true;
      endif;
    endfor;
    if !found & !fill_busy() then
      for e: Entry do
        if !found & entry[e].state = EDATA then
          op := TFILLREAD;
          op_entry := e;
          found := true;
        endif;
      endfor;
    endif;
    if !found & command.state = CREADREQUEST then
      op := TCMDREAD;
      found := true;
    endif;
    if !found & command.state = CWRITEREQUEST & (!command_needs_slot() | free_slot_exists()) then
      op := TCMDWRITE;
      found := true;
    endif;

    -- Grant one of delivery, resume, command fill, issue
    grant := GNONE;
    for e: Entry do
      if grant = GNONE & has_data(e) & entry[e].waiters > 0 & egress_free >= 1 then
        grant := GDELIVER;
        deliver_entry := e;
      endif;
    endfor;
    if grant = GNONE & hold_request[0] & op = TNONE & egress_free >= 2 then
      grant := GRESUME;
      grant_bank := 0;
    endif;
    if grant = GNONE & hold_request[1] & egress_free >= 2 then
      grant := GRESUME;
      grant_bank := 1;
    endif;
    if grant = GNONE & command.state = CFILLREQUEST & miss_credits >= 1 then
      grant := GFILL;
    endif;
    if grant = GNONE & queue_count > 0 & egress_free >= 2 & miss_credits >= 1 &
       waiters_used < WAITER_LIMIT then
      for i: QueueIndex do
        if grant = GNONE & i < queue_count then
          if can_issue(queue[i], op) then
            grant := GISSUE;
            issue_index := i;
            issue_key := queue[i];
            grant_bank := bank_of(issue_key);
          endif;
        endif;
      endfor;
    endif;

    -- Note what the bank request registers take at this edge
    for b: Bank do
      loaded_held[b] := false;
    endfor;
    if grant = GRESUME then
      loaded_held[grant_bank] := true;
      request_next[grant_bank] := false;
    elsif grant = GISSUE then
      loaded_held[grant_bank] := lock_valid[grant_bank];
    endif;

    -- Read the hold queue head for a resume
    if grant = GRESUME then
      if grant_bank = 0 then
        if hold_count = 0 then
          error "resume from an empty hold queue";
        endif;
        resume_key := hold[0];
        for i: HoldIndex do
          if i + 1 < hold_count then
            hold[i] := hold[i + 1];
          endif;
        endfor;
        undefine hold[hold_count - 1];
        hold_count := hold_count - 1;
      else
        if other_hold = 0 then
          error "resume from an empty hold queue in bank 1";
        endif;
        other_hold := other_hold - 1;
      endif;
    endif;

    -- Stage C of bank 0
    arrivals := 0;
    switch stage_c.kind
    case TLOOKUP:
      if stage_c.hit then
        arrivals := arrivals + 1;
        miss_credits := miss_credits + 1;
        waiters_used := waiters_used - 1;
      else
        egress_free := egress_free + 1;
        found := false;
        for e: Entry do
          if !found & takes_merge(e, stage_c.key) then
            entry[e].waiters := entry[e].waiters + 1;
            miss_credits := miss_credits + 1;
            found := true;
          endif;
        endfor;
        for e: Entry do
          if !found & entry[e].state = EFREE then
            allocate(e, stage_c.key, 1, false);
            found := true;
          endif;
        endfor;
        if !found then
          error "miss with no free entry";
        endif;
      endif;
    case TFILLREAD:
      e0 := stage_c.entry;
      if cached(entry[e0].key) then
        error "fill of a key already cached";
      endif;
      if line.valid & line.dirty then
        if free_slot_exists() then
          queue_write(line.key, line.fresh, false);
          entry[e0].state := EFILLREQUEST;
        else
          entry[e0].state := EFILLSLOT;
        endif;
      else
        entry[e0].state := EFILLREQUEST;
      endif;
    case TCMDREAD:
      if command.state != CREAD then
        error "set read with no command";
      endif;
      switch command.op
      case MAPTI:
        command.state := CWRITEREQUEST;
      case MOVI:
        if cached(command.key) then
          command.state := CWRITEREQUEST;
        elsif !command.filled then
          command.state := CFILLREQUEST;
        else
          error "MOVI key lost after its fill";
        endif;
      case INVALL:
        if line.valid then
          command.state := CWRITEREQUEST;
        else
          command.state := CRESPONSE;
        endif;
      endswitch;
    else
    endswitch;
    clear_access(stage_c);

    -- Stage C of bank 1, which always hits
    if other_c then
      arrivals := arrivals + 1;
      miss_credits := miss_credits + 1;
      waiters_used := waiters_used - 1;
    endif;

    -- Deliveries reach stage E with the latency of an issue
    if deliver_c then
      arrivals := arrivals + 1;
    endif;
    deliver_c := deliver_r;
    deliver_r := deliver_a;
    deliver_a := false;

    -- Return the slot of a lookup held at the last edge
    if hold_entered then
      egress_free := egress_free + 1;
    endif;

    -- Output handshake, then stage E
    if out_ready & egress_count > 0 then
      egress_count := egress_count - 1;
      egress_free := egress_free + 1;
      outstanding := outstanding - 1;
    endif;
    if arrivals > 1 then
      error "two results at stage E";
    endif;
    if egress_count + arrivals > EGRESS_SLOTS then
      error "egress overflow";
    endif;
    egress_count := egress_count + arrivals;

    -- Stage R to C
    stage_c := stage_r;
    clear_access(stage_r);
    other_c := other_r;
    other_r := false;

    -- Stage A of bank 0, lock check or bank operation
    entered := false;
    switch stage_a.kind
    case TLOOKUP:
      if lock_copy[0] then
        if hold_count = HOLD then
          error "hold queue overflow";
        endif;
        hold[hold_count] := stage_a.key;
        hold_count := hold_count + 1;
        entered := true;
      else
        stage_r := stage_a;
        stage_r.hit := cached(stage_a.key);
      endif;
    case TFILLREAD:
      stage_r := stage_a;
    case TFILLWRITE:
      e0 := stage_a.entry;
      line.valid := true;
      line.key := entry[e0].key;
      line.fresh := entry[e0].fresh;
      line.dirty := false;
      entry[e0].state := EKEPT;
      entry[e0].keep := KEEP_CYCLES;
      if entry[e0].command then
        if command.state != CFILL then
          error "fill report with no command fill";
        endif;
        command.filled := true;
        command.state := CDRAIN;
      endif;
      stage_r := stage_a;
    case TCMDREAD:
      stage_r := stage_a;
    case TCMDWRITE:
      switch command.op
      case MAPTI:
        k := command.key;
        remap(k);
        if cached(k) then
          line.fresh := true;
          line.dirty := false;
        endif;
        queue_write(k, true, true);
      case MOVI:
        remap(command.key);
        line.fresh := true;
        line.dirty := true;
      case INVALL:
        if line.valid & line.dirty then
          queue_write(line.key, line.fresh, true);
        endif;
        line.valid := false;
        undefine line.key;
        undefine line.fresh;
        undefine line.dirty;
      endswitch;
      command.state := CRESPONSE;
      stage_r := stage_a;
    else
    endswitch;
    clear_access(stage_a);

    -- Stage A of bank 1
    if other_a then
      if lock_copy[1] then
        if other_hold = HOLD then
          error "hold queue overflow in bank 1";
        endif;
        other_hold := other_hold + 1;
        entered := true;
      else
        other_r := true;
      endif;
      other_a := false;
    endif;

    -- Load the bank request registers
    if op != TNONE then
      stage_a.kind := op;
      if op = TFILLREAD | op = TFILLWRITE then
        stage_a.entry := op_entry;
        if op = TFILLREAD then
          entry[op_entry].state := EFILLREAD;
        else
          entry[op_entry].state := EFILLWRITE;
        endif;
      elsif op = TCMDREAD then
        command.state := CREAD;
      else
        command.state := CWRITE;
      endif;
    endif;
    switch grant
    case GDELIVER:
      entry[deliver_entry].waiters := entry[deliver_entry].waiters - 1;
      waiters_used := waiters_used - 1;
      egress_free := egress_free - 1;
      deliver_a := true;
    case GRESUME:
      egress_free := egress_free - 1;
      if grant_bank = 0 then
        if stage_a.kind != TNONE then
          error "two accesses in bank 0 request register";
        endif;
        stage_a.kind := TLOOKUP;
        stage_a.key := resume_key;
      else
        other_a := true;
      endif;
    case GFILL:
      miss_credits := miss_credits - 1;
      found := false;
      for e: Entry do
        if !found & entry[e].state = EFREE then
          allocate(e, command.key, 0, true);
          found := true;
        endif;
      endfor;
      assert found "command fill with no free entry";
      command.state := CFILL;
    case GISSUE:
      egress_free := egress_free - 1;
      miss_credits := miss_credits - 1;
      waiters_used := waiters_used + 1;
      if grant_bank = 0 then
        if stage_a.kind != TNONE then
          error "two accesses in bank 0 request register";
        endif;
        stage_a.kind := TLOOKUP;
        stage_a.key := issue_key;
      else
        other_a := true;
      endif;
      for i: QueueIndex do
        if i >= issue_index & i + 1 < queue_count then
          queue[i] := queue[i + 1];
        endif;
      endfor;
      undefine queue[queue_count - 1];
      queue_count := queue_count - 1;
    else
    endswitch;

    -- Miss engine
    for e: Entry do
      switch entry[e].state
      case EWAITWRITE:
        if !write_pending(entry[e].key) then
          entry[e].state := EREAD;
        endif;
      case EFILLSLOT:
        if free_slot_exists() then
          queue_write(line.key, line.fresh, false);
          entry[e].state := EFILLREQUEST;
        endif;
      case EKEPT:
        if entry[e].keep > 0 then
          entry[e].keep := entry[e].keep - 1;
        elsif entry[e].waiters = 0 then
          free_entry(e);
          miss_credits := miss_credits + 1;
        endif;
      else
      endswitch;
    endfor;
    for s: Slot do
      if slot[s].state = SQUEUED & isundefined(slot[s].after) then
        slot[s].state := SISSUED;
      endif;
    endfor;

    -- Read and write responses
    if ev >= 1 & ev <= ENTRIES then
      e0 := ev - 1;
      if entry[e0].state != EREAD then
        error "R response in unexpected entry state";
      endif;
      entry[e0].fresh := memory[entry[e0].key];
      entry[e0].state := EDATA;
    elsif ev > ENTRIES & ev <= ENTRIES + SLOTS then
      if slot[ev - 1 - ENTRIES].state != SISSUED then
        error "B response in unexpected slot state";
      endif;
      alias s: slot[ev - 1 - ENTRIES] do
        memory[s.key] := s.fresh;
        s.state := SFREE;
        undefine s.key;
        undefine s.fresh;
        undefine s.command;
        undefine s.after;
      end;
      for t: Slot do
        if !isundefined(slot[t].after) then
          if slot[t].after = ev - 1 - ENTRIES then
            undefine slot[t].after;
          endif;
        endif;
      endfor;
    endif;

    -- Command processor
    switch command_before
    case CIDLE:
      if ev > ENTRIES + SLOTS then
        -- Keep the commands of key 1 last, because the wide run drops them by
        -- lowering COMMANDS.
        switch ev - 1 - ENTRIES - SLOTS
        case 0: command.op := MAPTI; command.key := 0;
        case 1: command.op := MOVI; command.key := 0;
        case 2: command.op := INVALL;
        case 3: command.op := MAPTI; command.key := 1;
        else command.op := MOVI; command.key := 1;
        endswitch;
        command.filled := false;
        command.wait := LOCK_WAIT;
        command.state := CWAIT;
        lock_valid[0] := true;
        if command.op = INVALL then
          lock_valid[1] := true;
        endif;
      endif;
    case CWAIT:
      if command.wait > 1 then
        command.wait := command.wait - 1;
      else
        command.wait := 0;
        command.state := CDRAIN;
      endif;
    case CDRAIN:
      if (forall e: Entry do entry[e].state = EFREE end) &
         (forall s: Slot do slot[s].state = SFREE end) then
        command.state := CREADREQUEST;
      endif;
    case CRESPONSE:
      if !exists s: Slot do slot[s].state != SFREE & slot[s].command end then
        command.state := CIDLE;
        undefine command.op;
        undefine command.key;
        undefine command.wait;
        undefine command.filled;
        lock_valid[0] := false;
        lock_valid[1] := false;
      endif;
    else
    endswitch;

    -- Registered lock copies, hold requests and hold report
    lock_copy := lock_before;
    hold_request := request_next;
    hold_entered := entered;

    -- Ingress, which takes a lookup into the entry freed in this cycle
    if input != KEYS & queue_count < QUEUE then
      queue[queue_count] := input;
      queue_count := queue_count + 1;
      outstanding := outstanding + 1;
    endif;
  end;
end;

-- Reset

startstate
begin
  for i: QueueIndex do
    undefine queue[i];
  endfor;
  queue_count := 0;
  clear_access(stage_a);
  clear_access(stage_r);
  clear_access(stage_c);
  for i: HoldIndex do
    undefine hold[i];
  endfor;
  hold_count := 0;
  other_a := false;
  other_r := false;
  other_c := false;
  other_hold := 0;
  for b: Bank do
    lock_valid[b] := false;
    lock_copy[b] := false;
    hold_request[b] := false;
    loaded_held[b] := false;
  endfor;
  hold_entered := false;
  line.valid := false;
  undefine line.key;
  undefine line.fresh;
  undefine line.dirty;
  for k: BankKey do
    memory[k] := true;
  endfor;
  for e: Entry do
    free_entry(e);
  endfor;
  for s: Slot do
    slot[s].state := SFREE;
    undefine slot[s].key;
    undefine slot[s].fresh;
    undefine slot[s].command;
    undefine slot[s].after;
  endfor;
  command.state := CIDLE;
  undefine command.op;
  undefine command.key;
  undefine command.wait;
  undefine command.filled;
  deliver_a := false;
  deliver_r := false;
  deliver_c := false;
  egress_count := 0;
  egress_free := EGRESS_SLOTS;
  miss_credits := ENTRIES;
  waiters_used := 0;
  outstanding := 0;
end;

-- Properties

invariant "no stale install"
  line.valid -> line.fresh;

invariant "no writeback lost"
  forall k: BankKey do
    memory[k] | (line.valid & line.key = k & line.dirty) |
    (exists s: Slot do slot[s].state != SFREE & slot[s].key = k & slot[s].fresh end)
  end;

invariant "every accepted lookup is somewhere once"
  outstanding = queue_count + lookups_in_bank0() + lookups_in_bank1() +
    waiting() + delivering() + egress_count;

-- Held lookups hold no slot once the bank has reported them
invariant "egress credits"
  egress_free + staged_lookups() + (hold_entered ? 1 : 0) + delivering() +
    egress_count = EGRESS_SLOTS;

invariant "miss credits"
  miss_credits + entries_used() + lookups_in_bank0() + lookups_in_bank1() = ENTRIES;

invariant "waiter budget"
  waiters_used = lookups_in_bank0() + lookups_in_bank1() + waiting();

invariant "one write of a key on AXI"
  forall s: Slot do forall t: Slot do
    (s != t & slot[s].state = SISSUED & slot[t].state = SISSUED) -> slot[s].key != slot[t].key
  end end;
